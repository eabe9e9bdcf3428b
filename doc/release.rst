=====================
Sueca-TSU Release 1.1
=====================

Sueca-TSU is the hardware task dependence scheduler of one 16-core cluster,
one flat block in ASAP7 at 850 MHz with 18 SRAM macros in an L-shaped
outline. Release 1.1 hands the cluster team the block three times: as
frozen at sign-off, now with spare cells in its layout, after the late kit
ECO, and after a functional change made in the metal layers alone on the
late kit ECO's database. Each is handed over as GDS, LEF abstract, timing
models, netlist, SPEF and SDC. The frozen RTL is that of releases 1.0 to
1.0.2. The release is not signed off, because the sustained rate on the
linked stream still misses its goal (section 6). This release does no rate
work, and the rate is the same in all three designs.


1 Release
=========

Every figure of this note comes from run 023, unless another run is named.
Run 023 is a whole release run on a fresh clone of commit ``491679b``,
with an empty build folder, eight layout threads and four sign-off jobs:

::

    make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

It builds the frozen design from synthesis to GDS and hand-off views, signs
it off and runs the project's own checks, runs the late kit ECO on the
routed database with its views, checks and sign-off, and then makes the
metal-only change on the late kit ECO's database, with its own views,
checks and sign-off. Every step runs whatever an earlier one gave. It
started at 07:11:47 and ended at 10:35:58 (UTC), after 204 minutes.
``runs/signoff.csv`` holds the figures of all three configurations. Later
commits change only documents and run records.

The following table lists the changes since release 1.0.2. None of them
changes the frozen RTL, the outline, a macro, a pin, a clock or the grid.

============================================  ===========  ========
Change                                        Commit       Run
============================================  ===========  ========
Spare cells in the frozen layout: 56 groups   ``e7e2656``  021, 023
of 16 cells by cell density, tied, held and   ``cf849d5``
in the scan chains, at least two flip-flops
on each clock, with their own check
Macros balanced against the registers at SS   ``f7516f2``  021, 023
as well as at FF in the clock tree
Credit excess flag specified, as an RTL       ``d592376``  022, 023
patch and with a testbench of its own         ``255ee4e``
                                              ``f2aaa53``
Metal-only ECO stage, its sign-off            ``7d2b3d6``  022, 023
configuration and checks, all run by the      ``28321dd``
release run                                   ``886d90e``
============================================  ===========  ========

Release 1.0.2 is rebuilt by the same command on a checkout of commit
``1ef71c6`` (run 020), and release 1.0.1 on one of ``fed033b`` (run 016).


2 Sign-Off Verdicts
===================

The following table gives the verdict of the sign-off command for each
configuration in run 023.

===================  ==============  =============  ===========
Configuration        Verdict         Checks passed  Not passed
===================  ==============  =============  ===========
``sueca_tsu``        SIGNOFF OPEN    27             open: goals
``sueca_tsu_eco``    SIGNOFF OPEN    28             open: goals
``sueca_tsu_metal``  SIGNOFF OPEN    28             open: goals
===================  ==============  =============  ===========

The linked-stream goal has a row in ``signoff/pending`` for each
configuration, so the command reports it open rather than failed. Only
SIGNOFF PASS signs a configuration off. The metal configuration's frozen
check holds the metal database to the late kit ECO's: ports, pins, pin
order, outline, placement, base layers and clock tree, and the wires and
vias of M8 and M9. In run 023 it passed all 10 items with 0 changes, and its figures gave 0 cells added, removed, resized or moved and 97 nets rerouted.

``make signoff`` ran 44 steps, and 44 of them passed.
The project's own checks are the scan trace and shift of the final
netlists, the floorplan, spare, Vt and clock checks of the three databases,
the size and hold reports, the four-state reset simulation on the RTL and
the synthesized and final netlists, every bench run in the simulator with
the RTL's assertions, the access probe with the core model run, the
sweeper interval runs, the proof of the inverted clock-gate clock, the
reading of the three sets of views, the kit ECO's own checks, and the
metal ECO's: the flag's bench on the patched and the frozen RTL, the
register proof, the change record, the Vt and scan checks, the reset
simulation and the equivalence proof of its netlist. Each check that the
project writes has a kept bad case that must fail. The release run runs
these cases, apart from those of the floorplan check, the scan trace and
the proof of mutant 9, which CI or a manual run covers, and every one of
them failed as it must.


3 Credit Excess Flag
====================

The metal ECO adds ``STATUS.CREDIT_EXCESS``, bit 2 of the register at
0x00C, which Sueca-TSU Credit Excess Flag specifies. It is set when a
credit is counted or ignored while the count before its edge is at least
the core domain's copy of ``CREDIT_INIT``, is sticky, is cleared by writing
1, and is 0 after each core reset.

A credit returned for a word that was dispatched before a core reset alone
is counted on top of the restarted credits, so the cores can then be sent
more words than they have room for. Software can now see that this
happened, and restore the credits.

No locked check of the testbench rejected the definition. The testbench
reads bit 2 of ``STATUS`` only in its read of the reset values, which the
flag passes, and masks it elsewhere, so it passes on the patched RTL and on
its netlists without seeing the flag. The flag's own bench runs eleven
cases on the patched RTL, which pass, and on the frozen RTL, where each of
them fails, as ``make signoff`` checks. The metal configuration runs it as
a second bench. The design review of the flag and the spare plan found one
serious fault, an APB reset alone followed by a write of ``CTRL``, whose
outcome is now specified and tested (Sueca-TSU Design Review, section 8).


4 Hand-Off Views
================

Each design is handed over as one set of views, built and read back by the
targets in the following table. ``make signoff`` runs all six. The files,
their writing and the reading check are described in Sueca-TSU Hand-Off
Views.

=========  ======================  ==========================  ==========================
Set        Built by                Folder                      Read back by
=========  ======================  ==========================  ==========================
Frozen     ``make views``          ``build/sueca_tsu/views``   ``make views-read``
Kit ECO    ``make eco-views``      ``build/eco/views``         ``make eco-views-read``
Metal ECO  ``make metal-views``    ``build/metal/views``       ``make metal-views-read``
=========  ======================  ==========================  ==========================

All three sets hold the same file names: ``sueca_tsu.gds``,
``sueca_tsu.lef``, ``sueca_tsu.v``, a Liberty model and a SPEF file for the
SS and FF corners, and an SDC file for each of the ``func`` and ``shift``
modes. Each corner's Liberty model is written in a session of its own. The
two ECO sets are written with the constrained kit. The metal ECO's abstract
is that of the late kit ECO, since the change keeps every pin and cell. The
GDS holds the SRAM macros as empty cells, because the kit has no layout for
them. The SPEF is extracted as sign-off extracts it. In run 023 the netlist
sessions of all three sets read the same worst hold as sign-off within
0.1 ps in every mode and corner, and the same worst setup in the functional
mode at SS. The reading check fails on negative setup or hold in any mode
and corner.


5 Targets and Results
=====================

The following table compares the specification's targets with the measured
figures of the three designs.

=====================================  ==================  ======================  ====================  ====================  ======
Target                                 Specification       Frozen                  Kit ECO               Metal ECO             Status
=====================================  ==================  ======================  ====================  ====================  ======
Setup at SS with OCV, both modes       1.176 ns            +64.5 ps                +36.6 ps              +36.6 ps              met
Hold at SS and FF, both modes          0                   +9.6 ps                 +9.8 ps               +9.8 ps               met
Port budgets, desc/cmpl/disp/APB (ps)  450/450/590/4000    met in sign-off         met in sign-off       met in sign-off       met
Utilization over the L at RTL freeze   52%                 50.7% (run 004),        outline as frozen     outline as frozen     met
                                                           56.01% now
Signal layers                          M1 to M7            none above M7           none above M7         none above M7         met
Static IR drop, bumps every 42 um      3% per rail         VDD 1.31%, VSS 1.44%    VDD 1.31%, VSS 1.44%  VDD 1.31%, VSS 1.44%  met
SLVT share of cells                    at most 25%         1.11%                   0.80%                 0.80%                 met
Core clock skew and insertion, SS      59 ps, 294 ps       43.2 ps, 265.5 ps       44.5 ps, 273.1 ps     44.5 ps, 273.1 ps     met
Banned cells of the late kit           none in the ECOs    923                     0                     0                     met
Descriptor to ready queue              at most 9 cycles    7                       7                     7                     met
Completion to first dispatch           at most 10 cycles   8                       8                     8                     met
Sustained rate, linked stream          2.0 cycles          2.411 (seed 1),         2.411 (seed 1)        2.411 (seed 1)        open
                                                           2.399 to 2.456 over
                                                           seeds 1 to 6 (run 024)
Sustained rate, unlinked stream        2.0 cycles          1.581                   1.581                 1.581                 met
Scan chains, balance                   8, within 10%       1,863 to 1,875          1,863 to 1,875        1,863 to 1,875        met
Cells, synthesized or reference        ceiling 100,000     82,347                  84,943                84,027                met
Placed cells                           ceiling 100,000     91,158                  93,922                93,922                met
Spare cells                            about 1% of placed  896 (1.0%)              896 kept              896, 49 used          met
Metal ECO: cells added, moved,         none                n/a                     n/a                   0, 0, 0               met
resized
Credit excess flag, own bench          11 cases            n/a                     n/a                   11 of 11 pass         met
DRC, LVS, routing                      clean               clean                   clean                 clean                 met
Coverage, lines and branches           90%                 99.12%, 99.10%          99.12%, 99.10%        99.12%, 99.11%        met
Mutants caught, all and control        85%, 70%            96.7%, 100%             96.7%, 100%           96.7%, 100%           met
=====================================  ==================  ======================  ====================  ====================  ======

The utilization target applies at RTL freeze, after which the outline is
fixed. The design placed at 50.7% then, and the throughput changes and the
spare cells added cells inside the same outline since. The floorplan check
allows the placed design up to the placer's density of 62% and passed. The
worst hold slack of every design lies at FF in both modes, and at SS it is
+28.9 ps frozen. The clock check holds the frozen tree to 284 ps, so that
the ECOs, which keep it on wires of raised capacitance, stay under the
limit of 294 ps (Sueca-TSU Specification, section 9.1). The metal ECO keeps
the late kit ECO's placement, base layers and clock tree, and its frozen
check in sign-off passed. The mutant figures count the testbench and the
second benches, the sweeper bench in all three configurations and the
credit excess bench in the metal one. The testbench alone, which is what
counts at a release, catches 90.0% and 100% (27 of 30 and 20 of 20)
in each configuration. The DRC deck draws 113 of the die's
561 windows in each run. The drop holds for the bump array that the
Sueca-TSU Integration Notes, section 6, require of the chip. Figures that
rest on the typical-only SRAM views, among them the slack of the loops
through the macros, the macros' power and the drop, are estimates.

The following table gives further figures of the three designs.

====================================  ====================  ====================  ====================
Figure                                Frozen                Kit ECO               Metal ECO
====================================  ====================  ====================  ====================
Cell area                             13,015.2 um2          13,361.2 um2          13,361.2 um2
Hold buffers and delay cells          3,006                 not counted           not counted
Signal wire length                    661,586 um            668,136 um            671,698 um
Power at TT, workload run             116.4 mW              116.8 mW              116.8 mW
Cells added, removed, resized, moved  n/a                   3,687, 923, 1,176,    0, 0, 0, 0
                                                            224
Nets routed again                     n/a                   9414                  97
====================================  ====================  ====================  ====================


6 Open Items
============

Each open item is listed below with its figure and cause.

* **Sustained rate, linked stream.** The block misses 2.0 cycles per
  descriptor on the workload whose tasks have two live predecessors each, in
  all three designs, by the figures of section 5. Three built attempts (runs
  011 to 013) and a modelled fourth (run 017) did not reach it. The designs
  that the rate estimate puts under 1.90 need two successors per pool node and
  two decrements per cycle, which the testbench's pool exhaustion and walk
  timing cases rule out, and the design that those cases admit is estimated at
  1.945. The walker follows one link per cycle, which the requirements state
  as the rate, and the workload has two links per task, so the walker is full
  at exactly 2.0 (Sueca-TSU Specification, section 4.6). The goal stands in
  ``signoff/pending`` for all three configurations.
* **Surviving mutants at a release.** The sign-off command caught 29 of 30
  and 20 of 20 (96.7% and 100%) of the mutants in all three configurations,
  against bars of 85% and 70%, counting the second benches. At a release
  only the design's own testbench counts, which catches 90.0% and 100% (27
  of 30 and 20 of 20) in each. None of the metal configuration's mutants
  fell in the credit excess logic, and its survivor is the frozen design's
  mutant 9.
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


7 Known Weaknesses
==================

The following weaknesses are known and are not expected to change in this
release. The first group is new in release 1.1.

* Hold cells rose from 2,005 to 2,917 with the spare layout, mostly
  on macro inputs, whose clock now arrives ahead of the registers' at FF
  after the balance at SS. The rise was not traced further (run 021).
* The spare groups follow the cell density, so the sparse edges of the
  layout are served worst. The farthest logic cell lies 59.9 um from
  a group, against a limit of 65 um that was set from the layout itself.
* The metal change took 49 spares from 12 groups, and a spare lies up to
  106.3 um from the farthest pin that it joins, because the nearest
  free spares of a kind are scattered. The change's paths keep
  +274.5 ps of setup slack at SS, but the spare choice does
  not look at slack.
* The two new registers sit on spare flip-flops that keep their spare
  names in the layout. The project's equivalence proof reads a copy of the
  netlist in which they carry their RTL names, and the crossings entry of
  the new APB register is written from the change's spare table
  (Sueca-TSU Integration Notes, section 11.2).
* Unused spare gates and the tied D inputs of unused spare flip-flops
  cannot be tested by scan.
* The flag's bench finds the edge of a W1C clear through ``DROPPED``, so a
  design whose clear wins over a set for both bits at once would pass it.
  The document fixes that edge only between two APB edges.
* The metal stage has no retry for a detailed route that stops on a pin
  without access, and runs no antenna repair, since that would add diodes.
  Neither was needed on this change.

The following weaknesses carry over from release 1.0.2.

* The kit ECO's setup slack is +36.6 ps, against +64.5 ps before it.
  The ECO's replacement cells slow the paths that they sit on, and the
  frozen flow's 40 ps of setup in hand does not look ahead to them (run
  019).
* The ECO's repair sizes cells and adds buffers but takes none out, so that
  no frozen cell moves. That cost no slack on this database, and could on
  another one.
* A resized cell may move wherever legalization puts it (224, by up to 2.2 um in run
  023), and its frozen placement exception comes from the ECO's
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
* The port paths carry about 365 hold cells of about 41 ps each, because
  the minimum input delay of 0 counts from the reference register's early
  clock arrival while the port flop captures on its late arrival, 22 ps
  apart at FF and 40 ps at SS with the derates. The specification's port
  budgets allow no positive minimum. Sueca-TSU Integration Notes, section
  3.1, gives what the block assumes of the router's and the cores' clocks.
* The hold margin of 10 ps covers the largest gap between the flow's
  estimate and sign-off at FF (9.9 ps on the layout of run 015). At SS the
  largest gap was 12.3 ps, on an endpoint with 38.8 ps of slack.
* With the LVT clock gates and the macros balanced at both corners, the
  skew at SS is 43.2 ps frozen and 44.5 ps in the kit ECO, within the
  limit of 59 ps.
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
  queues must therefore be reset with the core domain. The metal ECO's flag
  shows it, and the frozen and kit ECO designs do not.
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
* The kit ECO's replacements of AOI and OAI cells and of the smallest SLVT
  inverter were exercised only by the replacement test, because the frozen
  design holds none of those cells.



8 What Was Run and What Was Not
===============================

Run 023 ran every step of ``make signoff`` on the three configurations, as
section 2 lists. The following were not part of it:

* ``make ci``, whose early sign-off run and proof of the placed netlist
  against the RTL run on every landing. CI passed in a clean clone with an empty HOME on commit ``491679b``
  before run 023 began (16 passed, 0 failed, 7.8 minutes).
* ``make model``, last run on commit ``720a9a5``, where all six runs passed.
  The models describe the frozen RTL, and the credit excess flag is not
  modelled.
* The bad case of the proof of mutant 9, which failed as it must when it
  was written.
* The rate estimate of the reference model (run 017).
* Timing of a scan capture mode, and test patterns. Neither is delivered.
* Power in the scan shift mode, and at any corner but TT.


9 Release 1.0.2
===============

Release 1.0.2 (run 020, commit ``1ef71c6``) handed over the frozen design
without spare cells and the late kit ECO, with the same RTL. Its frozen
setup slack was +64.1 ps and its ECO's +27.4 ps, with 89,174 and 91,819
placed cells, 2,005 hold cells and an insertion delay at SS of 278.3 ps
frozen and 285.8 ps in the ECO. Release 1.1 adds the spare cells and the
metal ECO on the same flow, and runs 021 to 023 record how.


10 Release 1.0.1
================

Release 1.0.1 (run 016, commit ``fed033b``) handed over the same RTL. Its
frozen clock tree ended at 287.2 ps of insertion at SS, and the ECO's at
293.8 ps, 0.2 ps under the limit. Its ECO's setup repair moved 69 frozen
cells by up to 60.7 um, which the ECO then put back. Its sign-off caught 27
of the 30 mutants in all. Release 1.0.2 fixes or answers these, and runs
017 to 020 record how.


11 Release 1.0
==============

Release 1.0 (run 014, commit ``bfd3a58``, with the ECO's sign-off on
``1eedbb7``) handed over the same RTL. Its frozen design placed 104,230
cells with 17,014 hold cells, ended at +1.2 ps of hold in the shift mode at
SS, and failed the project's clock check at 294.9 ps of insertion delay.
Its views' reading session read -5.7 ps of hold where sign-off gave +1.2
ps, and its ECO's frozen-placement exceptions named the flow's generated
cells. Release 1.0.1 fixed these, and runs 015 and 016 record how.
