======================================
Run 002: First Placement on the L
======================================

Run 002 placed the first full netlist (66,952 cells, 8 banks) on the
L-shaped floorplan with scan flops swapped in and 8 chains stitched. It was
the first run of the floorplan generator on the real design, and it fixed the
outline.

1 Outline
=========

The plan's first estimate of 282 x 141 um assumed 7,000 um2 of standard
cells. Placement with scan flops, port buffers and taps used 20,821 um2 of
cells and macros, so the L of the first estimate (31,810 um2) would have been
65% full. The outline was therefore scaled to 322 x 161 um, whose L core holds
39,881 um2, for 52% at the specification's utilization.

2 Results
=========

The following table gives the figures after global placement at the slow
corner, with ideal clocks and estimated wires.

===============================  ==================
Figure                           Value
===============================  ==================
Setup WNS (SS)                   +49.0 ps
Setup TNS (SS)                   0
Utilization over the L           50.4%
Instances (taps included)        76,356
SLVT share                       2.3%
Unconstrained endpoints          0
Illegal macros                   0
Unconnected supply pins          0
===============================  ==================

The worst paths started in the address banks: the bank state register to
the registered liveness flag (+49.0 ps and +62.5 ps in two banks), a bank
macro's read data to the same flag (+103.3 ps), and the overflow free map to
the second-free-word register (+106.3 ps). None of them crosses the
crossbar, so the macro rows along the data flow keep the long wires off the
critical loops.

3 Not Checked
=============

The clock tree, hold timing and routing were not part of this run. The
figures rest on the typical-only SRAM views with their 10% derate, so they
are estimates.
