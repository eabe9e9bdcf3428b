=======================
Sueca-TSU Release 1.0.1
=======================

Sueca-TSU is the hardware task dependence scheduler of one 16-core cluster,
one flat block in ASAP7 at 850 MHz with 18 SRAM macros in an L-shaped
outline. Release 1.0.1 hands the cluster team the block twice, as frozen at
sign-off and after the late kit ECO, each as GDS, LEF abstract, timing
models, netlist, SPEF and SDC. It changes the layout of release 1.0 and
none of its RTL. Hold is repaired in both modes, the clock tree meets the
project's clock check on both databases, the views' timing agrees with
sign-off, and the ECO moves only the cells that it changes. The release is
not signed off, because the sustained rate on the linked stream misses its
goal after three architectural attempts (section 5).


1 Release
=========

Every figure of this note comes from run 016, unless another run is named.
Run 016 is a whole release run on a fresh clone of commit ``fed033b``, with
an empty build folder, eight layout threads and four sign-off jobs:

::

    make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

It builds the frozen design from synthesis to GDS and hand-off views, runs
the sign-off command on it and then the project's own checks, runs the ECO
on the routed database, builds and reads the ECO's views, checks the ECO's
clock tree, and signs the ECO off. Every step runs whatever an earlier one
gave. It started at 20:56:35 and ended at 23:07:55 (UTC), after 131
minutes. Both configurations ran the bench of the same commit, and
``runs/signoff.csv`` holds the figures of both. Later commits change only
documents and run records.

The RTL was frozen at commit ``76451ad`` with the outline, the macro
placement, the pins and the power grid, and release 1.0 (run 014) carried
the throughput changes of runs 011 to 013. The following table lists the
changes since release 1.0. None of them changes the RTL, the outline, a
macro, a pin or the grid.

===========================================  ===========  ========
Change                                       Commit       Run
===========================================  ===========  ========
Hold repaired in both modes at SS and FF,    ``1de2e0a``  015
10 ps margin from the estimate's gap to      ``b164ae4``
sign-off, estimates from the extraction
rules
Scan chains ordered leaf by leaf after the   ``1de2e0a``  015
clock tree
APB tree balanced with plain buffers         ``1de2e0a``  015
Macro clocks one level above the leaves,     ``1de2e0a``  015
brought to the earliest register             ``174cadf``
Hold report by class, gap report, clock      ``5f6f065``  015, 016
check on the ECO's tree
ECO placement confined to the cells it       ``f57da02``  016
changes, change record and its check,        ``4ac4d5b``
frozen exceptions written from the record    ``10c2f52``
ECO repair in both modes, without moving     ``298c0dc``  015, 016
cells, with 20 ps of setup in hand           ``57a0f32``
Views' parasitics extracted as sign-off      ``79bab35``  016
extracts them, reading check judges slack    ``cb217d5``
                                             ``8dd4662``
===========================================  ===========  ========


2 Sign-Off Verdicts
===================

The following table gives the verdict of the sign-off command for each
configuration in run 016.

=================  ====================  =================  ==========================
Configuration      Verdict               Checks passed      Not passed
=================  ====================  =================  ==========================
``sueca_tsu``      SIGNOFF OPEN          27                 open: goals
``sueca_tsu_eco``  SIGNOFF OPEN          28                 open: goals
=================  ====================  =================  ==========================

The linked-stream goal has a row in ``signoff/pending`` for each
configuration, so the command reports it open rather than failed. Only
SIGNOFF PASS signs a configuration off.

``make signoff`` ran 29 steps, and all 29 of them passed. The
project's own checks are the scan trace and shift of the final netlist,
the floorplan, Vt and clock checks of both databases, the size and hold
reports, the four-state reset simulation on the RTL and the synthesized
netlist, every bench run in the simulator with the RTL's assertions, the
access probe with the core model run, the sweeper interval runs, the
reading of both sets of views and the ECO's own checks. Each check that the
project writes has a kept bad case that must fail. The release run runs
these cases, apart from those of the floorplan check and the scan trace,
which CI runs, and every one of them failed as it must.


3 Hand-Off Views
================

Each design is handed over as one set of views, built and read back by the
targets in the following table. ``make signoff`` runs all four. The files,
their writing and the reading check are described in Sueca-TSU Hand-Off
Views.

======  =====================  ==========================  =========================
Set     Built by               Folder                      Read back by
======  =====================  ==========================  =========================
Frozen  ``make views``         ``build/sueca_tsu/views``   ``make views-read``
ECO     ``make eco-views``     ``build/eco/views``         ``make eco-views-read``
======  =====================  ==========================  =========================

Both sets hold the same file names: ``sueca_tsu.gds``, ``sueca_tsu.lef``,
``sueca_tsu.v``, a Liberty model and a SPEF file for the SS and FF corners,
and an SDC file for each of the ``func`` and ``shift`` modes. The ECO set is
written from the ECO database with the constrained kit, so its timing models
and parasitics carry the raised capacitance of M1 to M7, and its netlist
links against a Liberty without the banned cells. The GDS holds the SRAM
macros as empty cells, because the kit has no layout for them. The SPEF is
extracted as sign-off extracts it, and the reading sessions gave the same
worst hold as sign-off in every mode and corner of both sets in run 016.
The reading check fails on negative setup or hold in any mode and corner.


4 Targets and Results
=====================

The following table compares the specification's targets with the measured
figures of both designs.

=====================================  ==================  ======================  ======================  ======
Target                                 Specification       Frozen                  ECO                     Status
=====================================  ==================  ======================  ======================  ======
Setup at SS with OCV, both modes       1.176 ns            +64.9 ps                +35.0 ps                met
Hold at SS and FF, both modes          0                   +9.4 ps                 +9.5 ps                 met
APB clock                              10 ns               met in sign-off         met in sign-off         met
Port budgets, desc/cmpl/disp/APB (ps)  450/450/590/4000    met in sign-off         met in sign-off         met
Utilization over the L at RTL freeze   52%                 50.7% (run 004),        outline as frozen       met
                                                           55.71% now
Signal layers                          M1 to M7            none above M7           none above M7           met
Static IR drop, VDD and VSS            3% per rail         1.31%, 1.44%            1.31%, 1.44%            met
SLVT share of cells                    at most 25%         1.54%                   0.86%                   met
Core clock skew and insertion, SS      59 ps, 294 ps       51.0 ps, 287.2 ps       51.2 ps, 293.8 ps       met
Banned cells of the late kit           none in the ECO     923                     0                       met
Descriptor to ready queue              at most 9 cycles    7                       7                       met
Completion to first dispatch           at most 10 cycles   8                       8                       met
Sustained rate, linked stream          2.0 cycles          2.411                   2.411                   open
Sustained rate, unlinked stream        2.0 cycles          1.581                   1.581                   met
Sweeper visiting interval, bank 0      523,776 cycles      6,035, 5,244            same RTL                met
(wrap run, give-way run)
Scan chains, balance                   8, within 10%       1,853 to 1,854          1,853 to 1,854          met
Cells, synthesized or reference        ceiling 100,000     82,347                  84,943                  met
Placed cells                           ceiling 100,000     89,680                  92,417                  met
DRC, LVS, routing                      clean               clean                   clean                   met
Coverage, lines and branches           90%                 99.12%, 99.10%          99.12%, 99.10%          met
Mutants caught, all and control        85%, 70%            90.0%, 100%             90.0%, 100%             met
=====================================  ==================  ======================  ======================  ======

The utilization target applies at RTL freeze, after which the outline is
fixed. The design placed at 50.7% then, and the throughput changes added
cells inside the same outline since. The floorplan check allows the placed
design up to the placer's density of 62% and passed. The worst hold slack
of the frozen design is +9.4 ps at FF in both modes, and at SS it is
+23.8 ps. The sweeper interval bound is derived in the Sueca-TSU
Specification, section 5, and the give-way run holds every bank to the
tighter bound of 181,632 cycles.

The following table gives further figures of both designs.

=================================  ======================  ======================
Figure                             Frozen                  ECO
=================================  ======================  ======================
Cell area                          12,848.0 um2            13,189.0 um2
Hold buffers and delay cells       2,327                   not counted
Signal wire length                 656,246 um              662,477 um
Power at TT, workload run          116.5 mW                116.9 mW
=================================  ======================  ======================

The placed cells are the sign-off command's count, and the frozen design's
matches the size report, which the Sueca-TSU Specification, section 8.5,
gives by kind. The corrected estimate for this design in ASAP7 is the count
as built, about 90,000 placed cells or 6.0 per flip-flop, within the
ceiling of 100,000 that the locked limits set at twice the estimate.


5 Open Items
============

Each open item is listed below with its figure and cause.

* **Sustained rate, linked stream.** The block takes 2.411 cycles per
  descriptor against 2.0 on the workload whose tasks have two live
  predecessors each. The first sign-off design took 2.959 on the bench of
  run 009 and 3.094 on the present one (run 010), and the three attempts of
  runs 011 to 013, the link engine, the reuse of dead words and the inline
  reader, brought it to 2.425. The sweeper credit fix then gave 2.411 on the
  same seed. The access probe of run 014 counted 6.853 task-table
  operations and 1.873 pool reads per descriptor, and intake waited for a
  bank queue in 51.7% of cycles. Each group's producer line is read by
  every other task of the group at 3 bank cycles with a new reader node, so
  that line's bank gets about 10.5 cycles of reads in the 9 cycles of a
  group at 2.0. A finished lookup then waits for room in its bank's record
  queue, and the walker, which follows one successor link per cycle, is
  full at exactly 2.0 with two links per task. No remedy that was modelled
  reaches 2.0 (Sueca-TSU Specification, section 4.6). The goal stands in
  ``signoff/pending`` for both configurations.
* **Surviving mutants.** The sign-off command caught 27 of the 30 mutants
  in all and 20 of the 20 in control logic, against bars of 85% and 70%.
  The survivors are the following, and nothing at the ports can observe
  them:

  - 9 (all), ``rtl/tsu_clock_gate.sv:12``: the clock of a crossbar queue
    slot's gate inverted at the clock pin of bank 0's spot gate
  - 22 (all), ``rtl/tsu_addr_bank.sv:1237``: bit 1 of bank 7's
    ``sw_run_q`` stuck at 0 in its compare with ``RUN_MAX``
  - 26 (all), ``rtl/tsu_addr_bank.sv:1241``: ``sw_next`` stuck at 1 in
    ``sw_start || sw_next``, in the logic of bank 2's ``sw_forced_q``

The unlinked stream meets the goal at 1.581 cycles per descriptor.


6 Known Weaknesses
==================

The following weaknesses are known and are not expected to change in this
release:

* The ECO's clock tree is the frozen one, and the raised wire capacitance
  of the constrained kit brings its insertion delay to 293.8 ps at SS,
  against the clock check's limit of 294 ps.
* The ECO's setup slack is +35.0 ps, against +64.9 ps before it. Its worst path runs from ``u_intake.alloc_ptr[0]`` through the operand select into the write data of bank 7's macro (``wd_in[60]``), which the clock tree clocks at the early end of the registers.
* The ECO's repair still moves some frozen cells (69 in run 016, by up to 60.7 um), although
  its timing repair is told to move none. The step that moves them was not
  traced. The ECO puts them back at their frozen places before it
  legalizes, so only resized cells and cells that the ECO adds are placed
  anew, and the slack above is that of the cells put back.
* A resized cell may move wherever legalization puts it, and its frozen
  placement exception comes from the ECO's change record, so sign-off does
  not tell a needed move of a resized cell from a wrong one.
* The views are up to 40 ps pessimistic on port paths, where the writing
  session picks one reference register for both corners, and on 70
  half-cycle paths of the APB domain, whose cause was not traced
  (Sueca-TSU Hand-Off Views, section 4.3).
* The hold margin of 10 ps covers the largest gap between the flow's
  estimate and sign-off at FF (9.9 ps on the frozen layout). At SS the
  largest gap was 12.3 ps, on an endpoint with 38.8 ps of slack.
* The reset epoch is 7 bits and is kept in the core domain, outside the
  core reset. It advances at each core reset that follows a completed
  initialization, and is cleared only while both domains are in reset. A
  completion delayed across a multiple of 128 core resets is not told apart
  from a current one. After a reset of both domains the epoch restarts at 0,
  so the cores must be reset with the core domain whenever both domains are
  reset. A power-up with only the core reset asserted leaves the epoch
  unknown, so both resets must be asserted at power-up (Sueca-TSU
  Integration Notes, section 4).
* A credit returned after a core reset alone, for a word dispatched before
  it, is counted on top of the restarted credits. The cores' dispatch
  queues must therefore be reset with the core domain.
* The DRC deck draws 113 of the die's 561 windows in each run, and the
  others were not checked. The SRAM macros are black boxes in DRC and LVS,
  and the kit has no LVS deck, so LVS traced metal and vias to the cell pins
  and extracted no device.
* Equivalence of the netlists with the RTL is proved with ``scan_en`` held
  low, and without pairing the registers one to one, because scan insertion
  adds lockup latches (the prover's settings are listed in ``tools/``). The
  scan outputs are not compared, and scan mode is covered only by the
  simulation that shifts through every chain of the final netlist.
* The Murphi models leave out the ready queue's links, dispatch credits and
  payloads, configuration, both clock domains, resets and the reset epoch,
  the crossbar and the tracker's indexing, all but one bank in the pipeline
  model, the pool's write queue in the pipeline model, the sweeper's own
  cycles and credit, and the full width of the count (Sueca-TSU Dependence
  Protocol Models, section 8). The testbench, the RTL's assertions and the
  sweeper interval runs cover them.
* Five points of the bank's sweeper state machine are held unreachable by
  reading the RTL, without a formal proof.
* The RTL's assertions run only in ``make sim-assert``, in the simulator. The
  sign-off command's bench runs without them.
* The SRAM macros have typical views only. Every figure that rests on them
  is an estimate: the slack of the loops through the macros, the macros'
  power and, through it, the static drop.
* Power comes from the workload run, which runs both streams on the
  workload's cores and both again on the earlier cores of 8 to 40 cycles,
  each after a core reset. The linked stream runs below the specification's
  rate, and resets and warm-ups are included.
* The ECO's replacements of AOI and OAI cells and of the smallest SLVT
  inverter were exercised only by the replacement test, because the frozen
  design holds none of those cells.


7 What Was Run and What Was Not
===============================

Run 016 ran every step of ``make signoff`` on both configurations, as
section 2 lists. The following were not part of it:

* ``make ci``, whose early sign-off run and proof of the placed netlist
  against the RTL run on every landing rather than in the release run. CI
  passed in a clean clone with an empty HOME on commit ``fed033b`` and on
  ``7df8398``, which holds these notes (14 passed, 0 failed, 7.0 minutes
  each).
* ``make model``, last run on commit ``720a9a5``, where all six runs passed
  in 16.5 minutes.
* The rate estimate of the reference model and its check against the
  probe's counts. The remedies of the Sueca-TSU Specification, section 4.6,
  were modelled and not built.
* The comparison of the views with sign-off endpoint by endpoint, which was
  made on the run 014 database (Sueca-TSU Hand-Off Views, section 4). Run
  016 compares the worst slack of each mode and corner only.
* Timing of a scan capture mode, and test patterns. Neither is delivered.
* Power in the scan shift mode, and at any corner but TT.
* The layout picture, which ``make picture`` drew from the same layout in
  run 015.


8 Release 1.0
=============

Release 1.0 (run 014, commit ``bfd3a58``, with the ECO's sign-off on
``1eedbb7``) handed over the same RTL. Its frozen design placed 104,230
cells with 17,014 hold cells, ended at +1.2 ps of hold in the shift mode at
SS, and failed the project's clock check at 294.9 ps of insertion delay.
Its views' reading session read -5.7 ps of hold where sign-off gave +1.2
ps, and its ECO's frozen-placement exceptions named the flow's generated
cells. Release 1.0.1 fixes these, and runs 015 and 016 record how.
