================================
Sueca-TSU Integration Notes
================================

Sueca-TSU is one hard block per cluster, and the chip carries eight of them.
Each instance sits beside its cluster's interconnect router, which fills the
notch of the block's L-shaped outline. The block is delivered flat, with its
18 SRAM macros inside, as GDS, a LEF abstract, a Liberty timing model, a
netlist, SPEF and the SDC of each mode. This note gives what the cluster
needs to place, connect and time it. The behaviour at the ports is specified
in the Sueca-TSU Interface Specification.


1 Outline
=========

The outline is an L inside a 2:1 bounding box. The router's notch takes the
upper right corner, 40% of the width and half of the height. The following
table gives the outline. Coordinates are in um from the
lower left corner of the bounding box.

=====================  =====================================
Item                   Value
=====================  =====================================
Bounding box           322.0 x 161.0
Notch                  128.8 x 80.5, from (193.2, 80.5) to
                       (322.0, 161.0)
Outline vertices       (0, 0), (322.0, 0), (322.0, 80.5),
                       (193.2, 80.5), (193.2, 161.0), (0, 161.0)
Area of the L          41,473.6 um2
=====================  =====================================

No shape of the block enters the notch on any layer, so the router can be
placed and routed there without blockages from the block. The derivation of
the outline is given in the Sueca-TSU Specification, section Floorplan.


2 Pins
======

Every pin lies on the edge that faces its partner. The following table gives
the pin sides.

=================  ==========================================  ============
Interface          Pins                                        Edge
=================  ==========================================  ============
Descriptor         ``desc_valid``, ``desc_data[255:0]``,       Notch, lower
                   ``desc_ready``                              horizontal
Completion         ``cmpl_valid``, ``cmpl_data[15:0]``,        Notch,
                   ``cmpl_ready``                              vertical
Dispatch           ``disp_valid``, ``disp_data[95:0]``,        Left
                   ``disp_credit``
Configuration      APB bus, 81 pins                            Bottom
Clocks and resets  ``core_clk``, ``core_rst_n``,               Bottom
                   ``apb_pclk``, ``apb_presetn``
Scan               ``scan_en``, ``scan_in[7:0]``,              Bottom
                   ``scan_out[7:0]``
=================  ==========================================  ============

The pins on the horizontal edges (the notch's lower edge and the bottom edge)
are on M5, and those on the vertical edges (the notch's vertical edge and the
left edge) are on M4. The exact pin positions are in the LEF abstract. The
reserved descriptor bits
``desc_data[255:208]`` have pins but are not read. They can be tied low or
left driven by the router. The completion bits ``cmpl_data[15:9]`` carry the
reset epoch, which each core returns as it received it in
``disp_data[89:83]``.

The pins on the two notch edges stop 0.072 um short of the edge, so that
they keep their spacing to the router's metal beyond it. The LEF abstract's
obstructions follow the L and leave an opening at each of these pins.

Every data input goes straight into a flip-flop and every data output comes
straight from a flip-flop. The budgets at the block's pins are given in the
following table. They are part of the timing model.

==========================  =========  ===========  ============
Ports                       Clock      Input delay  Output delay
==========================  =========  ===========  ============
``desc_*``, ``cmpl_*``      core_clk   450 ps       450 ps
``disp_*``                  core_clk   590 ps       590 ps
``apb_*``                   apb_pclk   4 ns         4 ns
==========================  =========  ===========  ============


3 Clocks
========

The block has two clocks. They are asynchronous to each other.

============  ==========  ===========  =====================================
Clock         Frequency   Period       Use
============  ==========  ===========  =====================================
``core_clk``  850 MHz     1.176 ns     Every unit except the APB slave
``apb_pclk``  100 MHz     10 ns        APB slave and configuration registers
============  ==========  ===========  =====================================

In scan shift both clocks are driven at 100 MHz from the tester, in phase.
The clock tree of each clock starts at its pin on the bottom edge. The
macros' clock pins are balanced with the register tree. The APB tree is
delayed at its root to arrive with the core tree, because in shift mode the
two are timed together. The timing model gives the insertion delay of each
clock.

The project's own clock check holds the core clock's skew over every register
and macro clock pin to 59 ps (5% of the period) and its insertion delay to
294 ps (a quarter of the period), so that the cluster can plan its own tree
around a known latency.


4 Resets
========

Each reset is asynchronous at its pin and active low. Inside the block each
passes a two-flop synchronizer, and every flip-flop resets synchronously. A
reset must therefore be held low for at least three edges of its own clock
while that clock runs. The block's reset behaviour is specified in the
Sueca-TSU Interface Specification, section Resets.

``core_rst_n`` discards every task in flight and restarts the credit counter
at ``CREDIT_INIT``. The cluster must reset the cores' dispatch queues with the
same reset, for the following reasons:

* A dispatch word still queued at a core after the reset would run a task
  that the block has discarded.
* A credit returned after the reset for a word dispatched before it would be
  counted on top of the restarted credits, so the cores' queues could
  overflow.

A core that finishes a discarded task after the reset can still return its
completion. The block drops it, because it carries the reset epoch of the
dispatch before the reset. The epoch is kept in the APB domain, so a reset of
both domains restarts it at 0, and the cores must then be reset as well.

The cores' queue reset must be asserted no later than ``core_rst_n`` and
released no later than the end of the block's initialization, which follows
the release of ``core_rst_n`` by more than 128 ``core_clk`` cycles. The
block dispatches nothing and ignores ``disp_credit`` until then.

``apb_presetn`` resets the configuration registers only. The core domain
keeps running on the configuration it holds. The core domain's
initialization loads the configuration from the APB domain, so it ends only
while ``apb_pclk`` runs and ``apb_presetn`` is high.


5 Power
=======

The block has one supply pair, VDD and VSS. The grid has M1 and M2 rails, an
M5 and M6 mesh that also crosses the macros' M4 supply pins, M7 straps, and
an M8 and M9 mesh of 1.8 um straps on a 6 um pitch. The chip's grid connects
on M9 over the block, at the bump sites. The drop figures assume a flip-chip
bump for each rail every 42 um in x and y over the whole L, the two rails
offset by half a pitch, with the VDD bumps centred at (9 + 42i, 9 + 42j) um.
Nothing of the grid enters the notch.

The static IR drop limit of 3% per rail belongs to this level, where the
whole limit has been spent. The chip's own grid down to the block's M9 mesh
needs its own share of the drop, which adds to the block's. Each macro is
budgeted as active, as the following table gives.

===================  =====  ================  ========
Macro                Count  Power each        Total
===================  =====  ================  ========
fakeram_256x64       10     3 mW              30 mW
fakeregfile_128x64   4      2 mW              8 mW
fakeram7_256x32      4      1.5 mW            6 mW
===================  =====  ================  ========

The macros draw 44 mW in total. The cells' share is taken from the sustained
workload's activity. Signals route on M1 to M7 only, and M8 and M9 carry
power.


6 Scan
======

The design uses full scan in 8 chains, balanced within 10%, with
``scan_in[i]`` and ``scan_out[i]`` at the ends of chain i. ``scan_en`` selects
shift and also enables every clock gate. The chains are stitched during
layout, so the RTL leaves ``scan_out`` tied low. A chain that passes from one
clock domain to the other does so through a lockup latch. In functional mode
``scan_en`` must be held low.


7 Hand-Off Views
================

The block is handed over twice, once as frozen at sign-off and once after
the late kit ECO. Both sets contain the views in the following table. The ECO
keeps the macro placement, the pins and the power grid of the frozen design
exactly, so the LEF abstracts of the two sets are the same in outline, pins
and obstructions.

==============  ======================================================
View            Contents
==============  ======================================================
GDS             Full layout, macros merged
LEF             Abstract with outline, pins and obstructions
Liberty         Timing model at the slow and fast corners
Netlist         Verilog netlist with scan chains
SPEF            Extracted parasitics of the routed block
SDC             Constraints of the modes ``func`` and ``shift``
==============  ======================================================

The hand-off views are built by ``make views``. The ECO set is built with
the constrained kit. It uses no full-adder or
majority cell, no AOI or OAI cell with a three-input group, and neither the
smallest SLVT inverter nor the smallest SLVT buffer, and its parasitics are
extracted with the raised capacitance of M1 to M7.
