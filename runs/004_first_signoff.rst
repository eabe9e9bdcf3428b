==============================================
Run 004: First Full Pass and Whole Sign-off
==============================================

Run 004 took the frozen RTL (commit ``76451ad``) from synthesis to a routed,
filled and merged GDS with the flow scripts as they stood before commit
``807a2f2`` took them in, and ran the whole sign-off command on it in both
modes. The flow took about six minutes on
eight threads and the sign-off run 87 minutes on four.

.. image:: images/004_routed.png
   :width: 640

1 Layout
========

The following table gives the flow's own figures at each stage, at the slow
corner for setup.

===============  ============  ============  ===========  ================
Stage            Setup WNS     Setup TNS     Overflow     Router markers
===============  ============  ============  ===========  ================
Clock tree       -69.0 ps      -143.9 ps     n/a          n/a
Global route     -18.1 ps      -44.6 ps      111 tracks   n/a
Final            +47.7 ps      0             n/a          0
===============  ============  ============  ===========  ================

Global routing ended with 111 tracks of overflow on 108 gcell edges and no
edge short of tracks, and detailed routing cleared them with no marker left.

2 Sign-off
==========

The verdict was SIGNOFF FAIL with 25 checks passed and four failed. The
failing lines of the report were these:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.13152 ns (at least 0), u_config.cfg_hold_credit_init[4]$_DFF_P_/QN
                to u_config.credit_init[4]$_SDFF_PP1_/D; 44 of 27409 endpoints miss, by 2.423 ns in all
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 9.6423 % (at most 3), 67.5 mV at u_pool.gen_macro[3].u_sram.u_macro (188.006, 137.592)
           fail drop/VSS: 9.3359 % (at most 3), 65.4 mV at u_task_table.gen_macro[2].u_rf.u_macro (98.252, 142.2)
   FAIL  goals        2 of 3 items passed
           fail bench_cycles_per_desc: 2.529 (at most 2)
   ERROR record       0 of 1 items passed

The following table gives the main figures of the run.

===================================  ===================
Figure                               Value
===================================  ===================
Setup slack, func, SS                +59.4 ps
Hold slack, func, FF                 +6.3 ps
Hold slack, shift, SS                -131.5 ps
Clock skew, core clock               49.5 ps
Clock insertion, core clock (SS)     253 ps
Port skew                            33.4 ps
Clock slew (TT)                      24.2 ps
Synthesized cells                    68,794
Placed cells                         84,116
Cell area                            11,385.7 um2
Macro area                           9,550.5 um2
Router markers / DRC / LVS           0 / pass / pass
Power (workload, TT)                 111.3 mW
Static drop, VDD / VSS               9.64% / 9.34%
Lines / branches covered             98.8% / 98.8%
Mutants caught, all / control        93.3% / 70.0%
===================================  ===================

3 Diagnosis
===========

Shift-mode hold fails on the 44 endpoints of the configuration crossing
(held words from the APB domain into the core shadow registers). In shift
mode both clocks are timed together, and the scan flops' data-pin checks
stay in force with the scan enable high. The APB tree reaches its registers
about 155 ps before the core tree reaches its own, so these short paths miss
hold by up to 132 ps. The flow repairs hold in functional mode only, where
these paths are bounded crossings. The fix is hold repair on the shift-mode
constraints too, which the delay cells then satisfy in both modes.

The static drop comes from the grid and its feed points together. The drop
is 17 to 25 mV even next to the feed points along the bottom and the left,
and it rises to 67 mV at the top between x = 100 and 190 um, where the feed
points left no VDD bump. Most of the 111 mW is macro power, so the macros in
the top row draw the largest currents furthest from a feed point.

The workload rate is the open goal of run 003. The record check needs a
first row in ``runs/signoff.csv``, written by a run with ``--record``.

4 Not Checked
=============

The hand-off timing views were written but not compared with the layout by
any check of the sign-off command, since the block has no top that reads
them. The project's own scripts were not part of this run.
