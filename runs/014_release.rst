=======================================
Run 014: Release Run of Commit bfd3a58
=======================================

Run 014 is the release run of Sueca-TSU 1.0. It is ``make signoff`` in a
fresh clone of commit ``bfd3a58`` with an empty build folder:

::

    make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

The layout ran on eight threads and the sign-off command with four jobs.
The run started at 13:04:53 and ended at 14:36:50 (UTC), after 92 minutes.
It built the frozen design from synthesis to GDS and hand-off views, signed
it off, ran the project's own checks and their bad cases, and then ran the
late kit ECO on the routed database, its views and its sign-off. The ECO's
sign-off failed on its frozen-placement exceptions and was stopped, and it
was run again alone on commit ``1eedbb7`` from 14:37:45 to 15:39:03
(section 2). The picture below was drawn by ``make picture`` after the
run.

.. image:: images/014_routed.png
   :width: 640


1 Layout Closure before the Run
===============================

The throughput changes of runs 011 to 013 added about 14,000 synthesized
cells inside the outline that was fixed at RTL freeze. Five changes of the
flow and its checks brought that layout to sign-off. They were checked with
sign-off runs that were not recorded.

An early whole sign-off of the throughput RTL ended with a setup slack of
0 ps on the token pick and 27 pins over the slew limit on the scan-enable
tree:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 27 pins over; worst rebuffer1317/A 0.3815 ns (at most 0.32)
   FAIL  record       10 of 18 items passed
           fail setup_slack_ns: 0, recorded as 0.067498 (within 0.0235)

Setup repair has kept 40 ps in hand since commit ``c7356dd``, because the
late kit ECO needs that margin. The scan-enable tree's repair has kept 25%
of the slew limit and 20% of the capacitance limit in hand since commit
``b0a89bc``, because its routed slew ran 19% over the limit at 14,900 pins.
Hold repair has kept 20 ps in hand since commit ``f58b203``, because a scan
hop in the APB domain ended at +3.0 ps.

With these margins the tree still failed, now on more pins:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 141 pins over; worst gen_bank[7].u_bank.gen_rec[0].u_gate.u_icg/SE 0.374 ns (at most 0.32)

Timing repair after the clock tree and at global route had merged the
tree's nets, so that one inverter drove 140 pins 17% over the limit. Commit
``bfd3a58`` keeps the scan-enable tree whole while timing repair runs and
repairs it again on the routes' estimates, after which the electrical
check passed all 13 items.

The throughput changes also placed the design at 55.7% over the core L,
which the floorplan check, holding it to 52% within 3 points, failed.
Commit ``6f00dfa`` lets utilization rise in the fixed outline from the
freeze target's lower edge up to the placer's density of 62%, and its bad
case still fails.


2 Sign-Off Verdicts
===================

The frozen design ended as follows:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1523 s
   PASS  slack        36 of 36 items passed, 1526 s
   PASS  mutants      2 of 2 items passed, 3609 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_cycles_per_desc: 2.411 (at most 2) [open: ...]
   SIGNOFF OPEN sueca_tsu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's first sign-off, inside ``make signoff``, failed its frozen
check:

.. code-block:: text

   FAIL  frozen       7 of 9 items passed, 353 s
           fail placement: 1 changes: load_slew5649 (was 142.344 70.2 R0, is 142.29 70.2 R0)
           fail listed: 1 frozen.except names that match no change: hold*

The exceptions of the frozen placement name the cells that the ECO may
move, and they followed the names of the earlier frozen database. In the
database of ``bfd3a58`` slew repair names its buffers ``load_slew*``, the
ECO's legalization shifted one of them by 0.054 um in its row, and no cell
named ``hold*`` moved. The run was stopped after this failure, and ``make
signoff`` counted the step failed (exit 143). Commit ``1eedbb7`` puts
``load_slew*`` in place of ``hold*`` and changes nothing else. The clone
was moved to that commit, which also carries the bench cases of
``693e285``, ``0161f66`` and ``ce53020``, and the ECO's sign-off was run
again alone on the same ECO database:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 348 s
   PASS  slack        36 of 36 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 3658 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_cycles_per_desc: 2.411 (at most 2) [open: ...]
   SIGNOFF OPEN sueca_tsu_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check of the ECO configuration passed but the throughput goal. The
ECO's own checks in ``make eco`` passed as well: no banned cell in the
netlist or the layout, macros, pins, outline and grid as frozen, SLVT
0.69% of 107,039 cells, 8 scan chains traced and shifted, and the netlist
proved equal to the RTL.


3 Project's Own Checks
======================

``make signoff`` counts every step, whatever an earlier one gave. It ended
with the following lines:

.. code-block:: text

   failed steps: clock-check eco-signoff
   25 passed, 2 failed

The following table gives each step's result.

======================  ======  =============================================
Step                    Result  Figure
======================  ======  =============================================
``gds``                 pass    merged GDS of the frozen design
``views``               pass    frozen views written in 98 s
``views-read``          pass    8 sessions, 0 misses
``signoff-run``         pass    SIGNOFF OPEN, goals open
``final-scan-check``    pass    14,826 scan flops in 8 chains of 1,853 to
                                1,854, 526 bits shifted through
``floorplan-check``     pass    55.71% over the core L
``vt-check``            pass    SLVT 1.13% of 104,230 cells
``clock-check``         fail    core_clk insertion 294.9 ps at SS, over 294
``size-report``         pass    104,230 placed cells
``vt-check-bad``        pass    bad case failed at 50% SLVT
``clock-check-bad``     pass    bad case failed on skew
``size-report-bad``     pass    bad case failed on a missing master
``views-read-bad``      pass    bad set failed with every expected miss
``reset-sim``           pass    RTL, 2,126 core edges, no unknown output
``reset-sim-bad``       pass    broken walker failed on ``cmpl_ready``
``reset-sim-netlist``   pass    synthesized netlist, as on the RTL
``sim-assert``          pass    12 of 12 bench runs with assertions
``sim-assert-bad``      pass    broken link engine failed on its assertion
``perf``                pass    6.853 task-table operations per descriptor,
                                within 8.0
``perf-bad``            pass    lowered bound failed
``perf-cores-bad``      pass    cores of 8 to 40 cycles failed at 1.480
``sim-wrap``            pass    bank 0 longest interval 6,035 (wrap) and
                                5,244 (give-way) cycles
``sim-wrap-bad``        pass    lowered limit failed
``eco``                 pass    924 banned instances replaced, 0 left,
                                netlist equal to the RTL
``eco-views``           pass    ECO views written in 98 s
``eco-views-read``      pass    8 sessions, 0 misses
``eco-signoff``         fail    frozen check failed, step stopped (exit
                                143)
======================  ======  =============================================


4 Results
=========

The following table compares the frozen design with run 007 and the ECO
with run 008. Runs 007 and 008 had the RTL before the throughput changes
and a different bench.

=================================  ===========  ===========  ===========  ===========
Figure                             Run 007      Run 014      Run 008      Run 014
                                   frozen       frozen       ECO          ECO
=================================  ===========  ===========  ===========  ===========
Setup slack, SS                    +67.5 ps     +69.5 ps     +87.3 ps     +26.9 ps
Hold slack, worst                  +8.0 ps      +1.2 ps      +8.8 ps      +5.4 ps
Static drop, VDD and VSS           1.30%,       1.31%,       1.30%,       1.31%,
                                   1.42%        1.44%        1.43%        1.44%
Core clock insertion, SS           277.7 ps     294.9 ps     not checked  not checked
Synthesized or reference cells     68,041       82,347       68,999       84,943
Placed cells                       83,641       104,230      n/a          107,039
Cell area                          11,385.6     13,875.8     11,620.1     14,215.0
                                   um2          um2          um2          um2
Utilization, placed                50.7% (004)  55.71%       as frozen    as frozen
Global-route overflow (tracks)     15           43           n/a          n/a
Power at TT                        111.5 mW     116.6 mW     112.3 mW     116.9 mW
Linked stream, cycles per desc.    2.959        2.411        2.959        2.411
Unlinked stream                    2.529        1.581        n/a          1.581
Mutants, all and control           28 of 30,    26 of 30,    not given    27 of 30,
                                   15 of 20     18 of 20                  20 of 20
Coverage, lines and branches       98.8%,       98.87%,      not given    99.12%,
                                   98.8%        98.92%                    99.10%
=================================  ===========  ===========  ===========  ===========

Run 007's linked figure is that of run 009 on its bench, and its unlinked
figure that of the earlier stream on its own. The ECO's bench is that of
``ce53020``, whose later cases raise its mutant and coverage figures. The
worst hold slack of both designs in run 014 lies in the shift mode at SS,
on the path from ``u_config.load_req`` into the first stage of the
synchronizer to the APB domain. At FF the frozen design has +16.7 ps in
the functional mode and +5.2 ps in the shift mode. The ECO's setup slack
fell to +26.9 ps, on the path from bank 3's record queue to the link
engine's token pick.

The access probe of the linked stream counted 6.853 task-table operations,
1.996 appends and 1.873 pool reads per descriptor. Intake waited for a bank
queue in 51.7% of cycles, for allocation in 2.4% and for payload writes in
4.4%, and never for the lookup tracker. The busiest task-table macro was
71.6% busy and the pool 58.0%.


5 Misses
========

The project's clock check failed on the insertion delay of ``core_clk`` at
SS:

.. code-block:: text

   slow    core_clk    14753    259.3    271.9    294.9     35.6
   FAIL slow core_clk: insertion delay 294.9 ps over 294.0 at u_task_table.gen_macro[3].u_rf.u_macro/rclk

Run 007 measured 277.7 ps. The throughput change added 1,761 flip-flops,
which deepened the tree, and hold repair added delay. A remedy is to hang
the task-table macros' clock pins on an earlier tap of the tree. The item
stands in ``signoff/pending`` under the key ``clock-check``.

The linked stream takes 2.411 cycles per descriptor against 2.0, and stays
open in ``signoff/pending`` for both configurations with that figure.

The ECO's first sign-off failed on its frozen-placement exceptions, as
section 2 gives, and passed that check when run again on commit
``1eedbb7``. The ECO's own summary reports no moved cell, so that shift was
seen only by the sign-off command.


6 Not Run
=========

``make ci`` and ``make model`` were not part of the run. The project's
clock check was not run on the ECO, whose clock tree is locked. The DRC
deck drew 113 of the die's 561 windows, and the others were not checked.
Commits ``693e285``, ``0161f66`` and ``ce53020`` added bench cases only.
The frozen configuration ran the bench of ``bfd3a58`` in this run, and
the later bench only in runs of the sign-off command with ``--only``,
which were not recorded (27 of 30 and 20 of 20 mutants, 99.12% of lines and
99.10% of branches, as the ECO's sign-off gave).
