=================================
Run 030: Release 1.3, Release Run
=================================

Run 030 is the release run of release 1.3 with the reader filter of
intake's list of running tasks (commit ``f6761e8``) and the scan stitch
rule for synchronizers (commit ``1de9083``). It cloned commit ``38373f4``
into an empty folder, beside a copy of the locked limits, with an empty
build folder, and ran

::

    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

from 20:41 to 00:11 (UTC), 210 minutes. CI ran on the same commit beside
it for the first 12 minutes. The make run ended with
``45 passed, 0 failed``.


1 Verdicts
==========

::

    SIGNOFF OPEN sueca_tsu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sueca_tsu_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sueca_tsu_metal (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The open goal is the linked-stream rate, 2.443 cycles per descriptor with
seed 1 against 2.0, which has a row in ``signoff/pending`` for each
configuration. No configuration is signed off. The frozen check does not
apply to the frozen configuration itself.


2 Run 029
=========

Run 029 ran the same command on commit ``f6761e8`` from 19:40. Its frozen
sign-off failed one check:

::

    FAIL  crossings    6 of 7 items passed, 543 s
            fail synchroniser/u_config.cfg_req: u_config.load_req to u_config.u_sync_to_apb.stage1[1]: stage 1 of 2 (u_config.u_sync_to_apb.stage1[1]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_66, u_config.u_sync_to_apb.stage2[1]
    SIGNOFF FAIL sueca_tsu (not signed off): 26 passed; failed: crossings; open: goals

The scan stitch kept capture registers only off the end of a chain. On
the new placement it put the first stage of the APB domain's request
synchronizer last in the APB group of chain 0, ahead of the lockup latch
into the core domain, so the latch sampled it beside the second stage. The
reorder after the clock tree kept only each chain's last flop, so it could
have done the same. Commit ``1de9083`` keeps a synchronizer's first stage
off the end of every group of one clock and edge at stitch time, and the
reorder keeps each run's last flop. Commit ``d76bbaa`` adds the rule to the
project's scan check, which now fails at that pin on run 029's placed and
routed layouts, and passes on run 030's. Every other check of the frozen sign-off passed in run 029, and
the run was stopped before the ECOs.


3 Figures
=========

The following table gives the sign-off figures of the three designs beside
those of run 028. The setup figures are those of flip-flops. Sign-off's own
figure is 0 ps at a scan lockup latch that borrows 104 ps of its 4.96 ns.

=========================  =============  =============  =============  =============
Figure                     Frozen, 028    Frozen, 030    Kit ECO, 030   Metal ECO, 030
=========================  =============  =============  =============  =============
Setup, flip-flops, SS      +57.5 ps       +67.1 ps       +33.8 ps       +33.8 ps
Hold, worst of all         +10.4 ps       +10.5 ps       +10.6 ps       +10.6 ps
Cells, synthesized or      86,513         88,483         90,193         89,350
reference
Placed cells               95,416         98,100         99,895         99,895
Cell area                  13,549.9 um2   13,875.3 um2   14,140.4 um2   14,140.4 um2
Signal wire length         706,693 um     750,016 um     755,049 um     757,502 um
Power at TT                116.7 mW       117.7 mW       118.1 mW       118.1 mW
=========================  =============  =============  =============  =============

The project's clock check, at the core clock's 15,539 register and macro
pins, against 59 ps of skew and 284 ps (frozen) or 294 ps (ECOs) of
insertion:

=========  ==================  ==================  ==================
Corner     Frozen              Kit ECO             Metal ECO
=========  ==================  ==================  ==================
SS         43.3 ps, 255.6 ps   44.9 ps, 262.6 ps   44.8 ps, 262.6 ps
FF         33.9 ps, 168.9 ps   35.4 ps, 173.6 ps   35.5 ps, 173.7 ps
=========  ==================  ==================  ==================

The frozen design: SLVT 1.72% of 98,100 cells, 896 spare cells in 56
groups (farthest logic cell 49.4 um), scan chains of 1,947 to 1,958 flops
with 570 bits shifted through all 8, utilization 58.16% by the floorplan
check, and 3,092 hold cells by the hold report. Global routing ended with
195 tracks over the adjusted capacity, and detailed routing left no
violation. The kit ECO replaced 919 banned cells, removed 918 frozen cells,
added 2,713 cells, resized 1,524 and moved none of the frozen ones. It has
99,895 placed cells, 105 under the specification's ceiling of 100,000. The
metal ECO used 46 of the 896 spares and rerouted 86 nets, and added,
removed, moved or resized no cell.

The bounds testbench passed its ten cases. ``writer_running_2`` and
``writer_running_among``, listed misses before, gave 7 or 8 in every
round, and the new listed misses failed as they must:

::

    bounds-bench writer_running_2: pass, 1.0 s
    bounds-bench writer_running_among: pass, 0.8 s
    bounds-bench writer_reading_2: listed miss, fails, 0.8 s, first: cycle 509: round 0: writer behind 40 completed readers, desc_to_ready_cycles 41, bound 9
    bounds-bench writer_reading_among: listed miss, fails, 0.4 s, first: cycle 490: round 0: writer behind 40 completed readers, desc_to_ready_cycles 24, bound 9
    bounds-bench: 0 of 12 cases wrong, 2 listed misses, 9 s

Coverage and mutants passed in all three configurations, with the same two
survivors as before (mutants 9 and 101). The testbench's twelve runs gave
the same figures as run 028: ``desc_to_ready_cycles`` 7,
``cmpl_to_disp_cycles`` 8, 2.443 and 1.555 cycles per descriptor.

Before the run, the ten randomized runs of the testbench (random, stream,
races, workload, burst, sweep, exhaust, readonly, latency and deps) passed
with the RTL's assertions over seeds 2 to 12, 110 runs in all, on commit
``f6761e8``.


4 Not Run and Not Traced
========================

* The frozen views' writing session reports a hold WNS of -1.7 ps at FF
  (``views/slack_fast.rpt``), where sign-off and the reading check of the
  netlist give +10.5 ps. The kit and metal ECO sets report +0.4 and
  +0.2 ps there. The difference was not traced.

* ``make model``: the Murphi models do not describe the writer's early
  close or intake's list.
* The rate estimate of the reference model (run 017).
* The DRC deck draws 113 of the die's 561 windows; the others were not
  checked.

.. image:: images/030_routed.png
   :width: 480
