=================================
Run 019: Clock Insertion Target
=================================

Run 019 rebuilt the frozen layout from the floorplan on, and the ECO on it,
to bring the frozen insertion delay under a target that leaves room for the
ECO's rise. No RTL changed since run 016, and synthesis is that of run 016.
Two builds ran, each with ``make gds THREADS=4``, the views, ``make
clock-check``, ``make hold-report``, ``make eco THREADS=4``, the ECO's views
and ``make eco-clock-check``: one of commit ``816deff``, before the change,
and one of commit ``8df8269``, the flow run of the change. The first gave
the frozen clock figures of run 016 and the ECO clock figures of run 018
again, to the tenth of a ps. The second then ran the sign-off command with
``--only slack,electrical`` and ``--only clocks`` on the frozen design, and
``--only slack`` and ``--only frozen,electrical,clocks`` on the ECO, with
four jobs. An earlier build of the same change, with the ECO of run 016 in
place of that of run 018, gave the same frozen clock arrivals, view slack
and sign-off figures.


1 The Latest Sinks
==================

The ECO keeps the frozen tree on wires of 10% more capacitance. In run 016
the latest clock pin at SS arrived at 287.2 ps in the frozen design and at
293.8 ps in the ECO, 0.2 ps under the clock check's limit of 294 ps. The
following table gives the register and macro clock pins of run 016's
frozen design at SS by the cells on their clock path, from the arrivals of
the hand-off views.

=====================  ======  ========  =========  ========
Path                   Pins    Min (ps)  Mean (ps)  Max (ps)
=====================  ======  ========  =========  ========
No gate                6,422   236.2     270.0      275.8
Gate, 5 to 6 buffers   7,790   261.8     274.2      286.7
Gate, 7 buffers        541     268.3     281.6      287.2
=====================  ======  ========  =========  ========

Every one of the 1,447 pins later than 280 ps sat behind a clock gate. The
latest ran through five tree buffers to a leaf, the gate, and two more
levels of the tree below the gate.

.. code-block:: text

   cell                                             in ps   out ps
   clkbuf_0_core_clk             BUFx12_ASAP7_75t_L    2.2     33.7
   clkbuf_1_1_0_core_clk         BUFx12_ASAP7_75t_L   43.5     77.4
   clkbuf_3_4__f_core_clk        BUFx12_ASAP7_75t_L   77.8    114.6
   clkbuf_4_1__f_core_clk        BUFx12_ASAP7_75t_L  129.2    166.0
   clkbuf_leaf_45_core_clk       BUFx12_ASAP7_75t_L  166.2    193.8
   ...gen_slot[0].u_gate.u_icg   ICGx1_ASAP7_75t_R   194.3    221.8
   clkbuf_0__015959_             BUFx12_ASAP7_75t_L  221.9    252.4
   clkbuf_leaf_0__015959_        BUFx12_ASAP7_75t_L  253.4    284.6
   ...gen_slot[0].slot_r[51]/CLK                     287.2

The gate is the clock-gate wrapper's RVT cell, the only RVT cell on a clock
path. The flow bars every clock gate from repair, so the gates stay as
synthesis leaves them. The 168 gates took a median 30.0 ps at SS (14.6 ps
at FF). Swapped to LVT in a timing session of run 016's routed database,
with nothing else changed, they brought the latest pin at SS to 279.9 ps.


2 The Change
============

The clock gates take the LVT flavour of the same size before the tree is
built (``flow/hooks/cts_pre.tcl``), so that the tree builder balances the
tree with them. The LVT gate takes a median 23.6 ps at SS and 12.3 ps at FF.
The tree builder's own estimate of the latency went from 283.2 to 307.8 ps
to 271.0 to 294.3 ps, and the tree has 838 buffers and delay cells in place
of 1,018. The latest pins are now ungated registers six buffers deep
(278.3 ps) as well as gated ones (277.0 ps).

The frozen clock check now holds 284 ps and the ECO's 294 ps, as section
9.1 of the specification derives. The frozen check fails on run 016's
arrivals.

.. code-block:: text

   FAIL slow core_clk: insertion delay 287.2 ps over 284.0 at
   u_crossbar.gen_queue[4].u_queue.gen_slot[0].slot_r[51]$_DFF_P_/CLK


3 Figures Before and After
==========================

The following table gives the clock figures from the arrivals of the
hand-off views, the timing figures of the flow's reports in the functional
mode, the hold cells of ``make hold-report``, and the sign-off figures. The
sign-off figures before the change are those of run 016 for the frozen
design and of run 018 for the ECO.

==============================================  ==========  ===========
Figure                                          Before      ``8df8269``
==============================================  ==========  ===========
Frozen insertion, SS (ps)                       287.2       278.3
Frozen skew, SS (ps)                            51.0        48.0
Frozen insertion, FF (ps)                       173.6       172.6
Frozen skew, FF (ps)                            30.8        34.3
ECO insertion, SS (ps)                          293.7       285.8
ECO skew, SS (ps)                               51.0        49.7
ECO insertion, FF (ps)                          177.6       176.9
ECO skew, FF (ps)                               31.0        35.3
Setup at global route, SS (ps)                  +52.4       +47.9
Hold at global route, FF (ps)                   +10.5       +10.2
Setup on the final extraction, SS (ps)          +52.3       +51.0
Hold on the final extraction, FF (ps)           +10.1       +9.6
Hold cells                                      2,198       2,005
ECO setup on its extraction, SS (ps)            +23.2       +11.9
ECO hold on its extraction, FF (ps)             +10.1       +9.8
Sign-off setup, frozen (ps)                     +64.9       +64.1
Sign-off hold, frozen (ps)                      +9.4        +9.1
Sign-off setup, ECO (ps)                        +35.8       +27.4
Sign-off hold, ECO (ps)                         +9.6        +9.2
==============================================  ==========  ===========

The shift mode's hold at global route equals the functional mode's at both
corners in both builds, and every sign-off hold figure lies at FF in both
modes. The ECO's latest pin at SS rose by 7.6 ps (6.5 ps before), and no
pin by more than 9.3 ps (9.0 ps). At FF the LVT gate gains only 2.3 ps, and
the latest pin moved by 1.0 ps, while the skew there rose by 3.5 ps. The
hold cells fell by 193, most of them on register-to-register paths (485 to
230), while the macro inputs took 95 more. The layout places 89,174 cells
(89,680), of which 5,014 are setup and slew repair cells (4,433).

Sign-off's clock check passed on the frozen design, with the port
registers' skew at 11.8 ps at SS (at most 58.8 ps) and the largest clock
slew at 26.3 ps (at most 60 ps, 24.4 ps in run 016). On the ECO it passed
at 11.8 ps and 27.1 ps, and the ``frozen`` check passed with 1,018
placement exceptions (1,213 in run 018).

The ECO lost 8.4 ps of setup at sign-off. Its worst path runs from
``gen_bank[1].u_bank.rec_rd_q[0]`` to ``u_link.token_slot[1]``, between
ungated registers. In the frozen design that path is now the worst one, at
+64.1 ps on the views' extraction (+83.8 ps before), and the ECO's
replacement cells add 36.7 ps to it. The launch and capture clocks of the
path differ by about the same amount in both trees (34.6 ps against
36.1 ps), so the difference lies in the data path that repair left after
the new tree. The frozen flow's setup margin of 40 ps does not look ahead
to the ECO's replacements.

The following table gives the time of each step, in seconds. Both builds
ran the floorplan and placement again, since a make fragment that the
floorplan stage reads had changed.

=====================  ===========  ===========
Step                   ``816deff``  ``8df8269``
=====================  ===========  ===========
``gds``                278          292
views                  92           94
``clock-check``        2            3
``hold-report``        19           16
``eco``                281          251
ECO views              76           81
``eco-clock-check``    2            2
=====================  ===========  ===========

The sign-off runs took 616 s (frozen, slack and electrical), 1,503 s
(frozen, clocks), 633 s (ECO, slack) and 1,291 s (ECO, frozen, electrical
and clocks).


4 Not Run
=========

No whole sign-off ran on the new layout or its ECO. Routing, DRC, LVS, IR
drop, equivalence of the frozen netlist and the bench were not run. The
ECO's own equivalence step passed. The size figures of section 8.5 of the
specification are those of run 016.
