=================================================
Run 001: First Synthesis and the Bank Count
=================================================

Run 001 synthesized the full design at commit ``8be39a1`` at the slow
corner (SS, 0.63 V, 100 C) with the functional constraints, once with
``NUM_BANKS`` at 8 and once at 6. Both runs used the synthesis script in
``tools/`` with registers kept, same-polarity mapping and four threads. The
figures are taken from the synthesis reports. Cell area includes the macros,
counted at their Liberty area (the abstracts are about 2% larger), and the
macro views are typical only, so all timing figures here are estimates.

1 Results
=========

The following table compares the two bank counts.

=========================  ===========  ===========
Figure                     8 banks      6 banks
=========================  ===========  ===========
Cells                      66,952       56,740
Registers                  13,017       11,169
Cell area (um2)            18,503.5     15,710.9
Macro area (um2)           9,356.4      7,980.5
Standard-cell area (um2)   9,147.1      7,730.4
Estimated setup margin     +4 ps        +12 ps
=========================  ===========  ===========

About 13,000 of the 67,000 cells are the output inverters of the QN-only
flip-flops that same-polarity mapping requires, and the eight banks with their
crossbar queues hold a little more than half of the rest. The plan's estimate
of 50,000 placed cells did not count either.

2 Decision
==========

The design keeps 8 banks. Six banks come 10,212 cells nearer the 50,000
estimate, but they remove a quarter of the address-table bandwidth, and the
specification's throughput goal of 2.0 cycles per descriptor is the
eight-bank figure. At 8 banks the first testbench workload already measured
2.85 cycles per descriptor, so fewer banks would move the design further from
a binding goal to gain on an estimate. The locked cell ceiling of 100,000
leaves room for the eight-bank design, and the sign-off size check allows 1.5
times that.

3 Not Checked
=============

Placement, wires and the clock tree are not part of these figures. The
throughput at 6 banks was not simulated.
