=======================
Sueca-TSU Release 1.0.2
=======================

Sueca-TSU is the hardware task dependence scheduler of one 16-core cluster,
one flat block in ASAP7 at 850 MHz with 18 SRAM macros in an L-shaped
outline. Release 1.0.2 hands the cluster team the block twice, as frozen at
sign-off and after the late kit ECO, each as GDS, LEF abstract, timing
models, netlist, SPEF and SDC. It has the RTL of releases 1.0 and 1.0.1.
The frozen clock tree now leaves room for the ECO's later arrivals, the ECO
moves no frozen cell, and a second bench catches two of the mutants that
survived release 1.0.1. The release is not signed off, because the
sustained rate on the linked stream misses its goal after four attempts,
the last of which was modelled and found to need behaviour that the
testbench rules out (section 5).


1 Release
=========

Every figure of this note comes from run 020, unless another run is named.
Run 020 is a whole release run on a fresh clone of commit ``1ef71c6``, with
an empty build folder, eight layout threads and four sign-off jobs:

::

    make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

It builds the frozen design from synthesis to GDS and hand-off views, runs
the sign-off command on it and then the project's own checks, runs the ECO
on the routed database, builds and reads the ECO's views, checks the ECO's
clock tree, and signs the ECO off. Every step runs whatever an earlier one
gave. It started at 01:40:35 and ended at 04:00:28 (UTC), after 140 minutes.
Both configurations ran the benches of the same commit, and
``runs/signoff.csv`` holds the figures of both. Later commits change only
documents, run records and the wording of the pending rows.

The following table lists the changes since release 1.0.1. None of them
changes the RTL, the outline, a macro, a pin or the grid.

===========================================  ===========  ========
Change                                       Commit       Run
===========================================  ===========  ========
Clock gates in LVT before the clock tree is  ``8df8269``  019, 020
built, and a frozen insertion target of
284 ps that leaves room for the ECO's rise
ECO repair without buffer removal, so that   ``e449190``  018, 020
no frozen cell moves, and a check that       ``9065dc0``
stops the ECO if one does
Hold report reads one fast library per       ``816deff``  020
group and Vt
Sweeper bench, which both configurations     ``fd61387``  020
run as a second bench
Proof that the inverted clock of one bank    ``255f75f``  020
clock gate changes nothing at the bank's     ``5e35af2``
ports, run by ``make signoff``
Rate estimate of the fourth attempt, with    ``264ef83``  017
no change to the RTL
===========================================  ===========  ========

Release 1.0.1 is rebuilt by the same command on a checkout of commit
``fed033b``, whose release run is run 016.


2 Sign-Off Verdicts
===================

The following table gives the verdict of the sign-off command for each
configuration in run 020.

=================  ====================  =================  ==========================
Configuration      Verdict               Checks passed      Not passed
=================  ====================  =================  ==========================
``sueca_tsu``      SIGNOFF OPEN          27                 open: goals
``sueca_tsu_eco``  SIGNOFF OPEN          28                 open: goals
=================  ====================  =================  ==========================

The linked-stream goal has a row in ``signoff/pending`` for each
configuration, so the command reports it open rather than failed. Only
SIGNOFF PASS signs a configuration off.

``make signoff`` ran 30 steps, and all 30 of them passed. The project's
own checks are the scan trace and shift of the final netlist, the
floorplan, Vt and clock checks of both databases, the size and hold
reports, the four-state reset simulation on the RTL and the synthesized
netlist, every bench run in the simulator with the RTL's assertions, the
access probe with the core model run, the sweeper interval runs, the proof
of the inverted clock-gate clock (section 5), the reading of both sets of
views and the ECO's own checks. Each check that the project writes has a
kept bad case that must fail. The release run runs these cases, apart from
those of the floorplan check, the scan trace and the proof, which CI or a
manual run covers, and every one of them failed as it must.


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
and an SDC file for each of the ``func`` and ``shift`` modes. Each corner's
Liberty model is written in a session of its own. The ECO set is written
from the ECO database with the constrained kit, so its timing models and
parasitics carry the raised capacitance of M1 to M7, and its netlist links
against a Liberty without the banned cells. The GDS holds the SRAM macros as
empty cells, because the kit has no layout for them. The SPEF is extracted
as sign-off extracts it. In run 020 the netlist sessions read the same worst
hold as sign-off in every mode and corner of both sets, and the same worst
setup in the functional mode at SS. The reading check fails on negative
setup or hold in any mode and corner.


4 Targets and Results
=====================

The following table compares the specification's targets with the measured
figures of both designs.

=====================================  ==================  ======================  ======================  ======
Target                                 Specification       Frozen                  ECO                     Status
=====================================  ==================  ======================  ======================  ======
Setup at SS with OCV, both modes       1.176 ns            +64.1 ps                +27.4 ps                met
Hold at SS and FF, both modes          0                   +9.1 ps                 +9.2 ps                 met
APB clock                              10 ns               met in sign-off         met in sign-off         met
Port budgets, desc/cmpl/disp/APB (ps)  450/450/590/4000    met in sign-off         met in sign-off         met
Utilization over the L at RTL freeze   52%                 50.7% (run 004),        outline as frozen       met
                                                           55.71% now
Signal layers                          M1 to M7            none above M7           none above M7           met
Static IR drop, VDD and VSS            3% per rail         1.31%, 1.44%            1.31%, 1.44%            met
SLVT share of cells                    at most 25%         0.86%                   0.56%                   met
Core clock skew and insertion, SS      59 ps, 294 ps       48.0 ps, 278.3 ps       49.7 ps, 285.8 ps       met
Banned cells of the late kit           none in the ECO     923                     0                       met
Descriptor to ready queue              at most 9 cycles    7                       7                       met
Completion to first dispatch           at most 10 cycles   8                       8                       met
Sustained rate, linked stream          2.0 cycles          2.411                   2.411                   open
Sustained rate, unlinked stream        2.0 cycles          1.581                   1.581                   met
Scan chains, balance                   8, within 10%       1,853 to 1,854          1,853 to 1,854          met
Cells, synthesized or reference        ceiling 100,000     82,347                  84,943                  met
Placed cells                           ceiling 100,000     89,174                  91,819                  met
DRC, LVS, routing                      clean               clean                   clean                   met
Coverage, lines and branches           90%                 99.12%, 99.10%          99.12%, 99.10%          met
Mutants caught, all and control        85%, 70%            96.7%, 100%             96.7%, 100%             met
=====================================  ==================  ======================  ======================  ======

The utilization target applies at RTL freeze, after which the outline is
fixed. The design placed at 50.7% then, and the throughput changes added
cells inside the same outline since. The floorplan check allows the placed
design up to the placer's density of 62% and passed. The worst hold slack
of the frozen design is +9.1 ps at FF in both modes, and at SS it is
+24.3 ps. The clock check holds the frozen tree to 284 ps, so that the
ECO's rise on wires of raised capacitance (7.5 ps between the latest pins)
fits under the limit of 294 ps (Sueca-TSU Specification, section 9.1). The
mutant figures count both benches. The testbench alone, which is
what counts at a release, catches 90.0% and 100% (section 5).

The following table gives further figures of both designs.

=================================  ======================  ======================
Figure                             Frozen                  ECO
=================================  ======================  ======================
Cell area                          12,783.4 um2            13,111.5 um2
Hold buffers and delay cells       2,132                   not counted
Signal wire length                 655,966 um              662,190 um
Power at TT, workload run          116.1 mW                116.5 mW
=================================  ======================  ======================

The placed cells are the sign-off command's count, and the frozen design's
matches the size report, which the Sueca-TSU Specification, section 8.5,
gives by kind. The corrected estimate for this design in ASAP7 is the count
as built, about 90,000 placed cells or 6.0 per flip-flop, within the
ceiling of 100,000 that the specification sets at twice the estimate.


5 Open Items
============

Each open item is listed below with its figure and cause.

* **Sustained rate, linked stream.** The block takes 2.411 cycles per
  descriptor against 2.0 on the workload whose tasks have two live
  predecessors each. Three built attempts (runs 011 to 013) took it from
  3.094 to 2.425, and the sweeper credit fix to 2.411. The fourth attempt
  (run 017) was modelled first. The rate estimate, held to the probe of the
  built RTL, finds designs under 1.90 only with two successors per pool
  node and two decrements per cycle, with four append lanes, batched
  appends, a held entry per bank and no task-table init. Their
  specification and its review were written, and the testbench's exact
  checks then ruled them out. Its pool exhaustion case fixes the pool's
  capacity at 1,024 links, and its case of a walk behind queued writes
  fixes the walker at one link per cycle. The design that those checks admit
  is estimated at 1.945, and at 2.135 over 3,000 descriptors, so the RTL
  was not changed. The walker follows one link per cycle, which the
  requirements state as the rate, and the workload has two links per task,
  so the walker is full at exactly 2.0 (Sueca-TSU Specification, section
  4.6). The goal stands in ``signoff/pending`` for both configurations.
* **Surviving mutants at a release.** The sign-off command caught 29 of the
  30 mutants in all and 20 of the 20 in control logic, against bars of 85%
  and 70%. Two of the three survivors of release 1.0.1 are caught by the
  sweeper bench, which the sign-off command counts except at a release:
  22, bit 1 of bank 7's ``sw_run_q`` stuck at 0 in its compare with
  ``RUN_MAX`` (run ``long_visit``), and 26, ``sw_next`` stuck at 1 in the
  logic of bank 2's ``sw_forced_q`` (run ``low_free``). At a release only
  the design's own testbench counts, which catches 27 of 30.
* **Mutant 9.** Mutant 9 of the sign-off draw inverts the clock of the
  spot register's clock gate in address bank 0, so that register loads at
  the falling edge of ``core_clk``. ``make mutant-proof`` proves the
  address bank with this change sequentially equivalent to the unchanged
  bank. The proof compares every output of the bank and every pin of its
  address-table macro, in both phases of every clock cycle, with the
  macro's read data a free input to both. It covers every input sequence in
  which the bank's inputs change only at rising clock edges, as the
  rising-edge logic that drives them does, with ``scan_en`` low. Both banks
  start with every flip-flop and latch at zero, and reset is a free input.
  The clock gate is modelled by its cell function. The result is unbounded:
  the two-phase miter is unfolded to one step per cycle, reduced by signal
  correspondence and closed by induction. Every bank instance is therefore
  equivalent at its ports and macro pins, and so the block is equivalent at
  its ports. The same flow fails with a counterexample in cycle 131 when the
  lookup address register's clock gate is inverted instead. The sign-off
  command's own proof does not decide it, so it still lists 9 as a
  survivor.

The unlinked stream meets the goal at 1.581 cycles per descriptor.


6 Known Weaknesses
==================

The following weaknesses are known and are not expected to change in this
release:

* The ECO's setup slack is +27.4 ps, against +64.1 ps before it and +35.0 ps
  in release 1.0.1. Its worst path runs between two ungated registers, from
  ``gen_bank[1].u_bank.rec_rd_q[0]`` to ``u_link.token_slot[1]``, and the
  ECO's replacement cells add about 37 ps to it. The frozen flow keeps
  40 ps of setup in hand, which does not look ahead to those replacements
  (run 019).
* The ECO's repair sizes cells and adds buffers but takes none out, so that
  no frozen cell moves. That cost no slack on this database, and could on
  another one.
* A resized cell may move wherever legalization puts it (96 in run 020, by
  up to 3.7 um), and its frozen placement exception comes from the ECO's
  change record, so sign-off does not tell a needed move of a resized cell
  from a wrong one.
* The layout tool reads the views up to about 33 ps more pessimistically
  than sign-off at the outputs and on the half-cycle paths of the APB
  domain, because of how it credits the shared clock path between opposite
  edges and how it takes an output delay's reference register. The
  sign-off command's timer reads the same files within 0.8 ps of sign-off
  (Sueca-TSU Hand-Off Views, section 4.4). The views pick one reference
  register for both corners, so 46 setup comparisons of APB inputs, each
  with more than 5.7 ns of slack, read up to 9.6 ps above sign-off.
* The port paths carry about 409 hold cells of about 41 ps each, because
  the minimum input delay of 0 counts from the reference register's early
  clock arrival while the port flop captures on its late arrival, 22 ps
  apart at FF and 40 ps at SS with the derates. The specification's port
  budgets allow no positive minimum. Sueca-TSU Integration Notes, section
  3.1, gives what the block assumes of the router's and the cores' clocks.
* The hold margin of 10 ps covers the largest gap between the flow's
  estimate and sign-off at FF (9.9 ps on the layout of run 015). At SS the
  largest gap was 12.3 ps, on an endpoint with 38.8 ps of slack.
* With the LVT clock gates the skew at FF rose from 30.8 ps to 34.3 ps,
  within the limit of 59 ps.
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
* The proof of mutant 9 is made on the address bank and reaches the block's
  ports by argument. Its clock gate is the cell's function written for the
  proof, and it starts from all zeros, as the sign-off command's own proofs
  do.
* The sweeper bench's checks rest on the bank timing of this RTL. The
  ``long_visit`` run catches mutant 22 by 8 cycles in 212.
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

Run 020 ran every step of ``make signoff`` on both configurations, as
section 2 lists. The following were not part of it:

* ``make ci``, whose early sign-off run and proof of the placed netlist
  against the RTL run on every landing rather than in the release run. CI
  passed in a clean clone with an empty HOME on commit ``1ef71c6`` while
  run 020 was running (14 passed, 0 failed, 10.5 minutes) and on commit
  ``448a425``, which holds these notes but for this line (14 passed, 0
  failed, 7.4 minutes).
* ``make model``, last run on commit ``720a9a5``, where all six runs passed
  in 16.5 minutes. The models describe the built RTL.
* The rate estimate of the reference model and its check against the
  probe's counts (run 017).
* The bad case of the proof of mutant 9, which took 565 s and failed as it
  must when it was written. The release run runs the proof itself.
* The comparison of the views with sign-off endpoint by endpoint, which was
  made on the frozen set of run 016 (run 018). Run 020 compares the worst
  slack of each mode and corner only.
* Timing of a scan capture mode, and test patterns. Neither is delivered.
* Power in the scan shift mode, and at any corner but TT.


8 Release 1.0.1
===============

Release 1.0.1 (run 016, commit ``fed033b``) handed over the same RTL. Its
frozen clock tree ended at 287.2 ps of insertion at SS, and the ECO's at
293.8 ps, 0.2 ps under the limit. Its ECO's setup repair moved 69 frozen
cells by up to 60.7 um, which the ECO then put back. Its sign-off caught 27
of the 30 mutants in all. Release 1.0.2 fixes or answers these, and runs
017 to 020 record how.


9 Release 1.0
=============

Release 1.0 (run 014, commit ``bfd3a58``, with the ECO's sign-off on
``1eedbb7``) handed over the same RTL. Its frozen design placed 104,230
cells with 17,014 hold cells, ended at +1.2 ps of hold in the shift mode at
SS, and failed the project's clock check at 294.9 ps of insertion delay.
Its views' reading session read -5.7 ps of hold where sign-off gave +1.2
ps, and its ECO's frozen-placement exceptions named the flow's generated
cells. Release 1.0.1 fixed these, and runs 015 and 016 record how.
