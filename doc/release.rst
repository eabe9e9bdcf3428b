=====================
Sueca-TSU Release 1.3
=====================

Sueca-TSU is the hardware task dependence scheduler of one 16-core cluster,
one flat block in ASAP7 at 850 MHz with 18 SRAM macros in an L-shaped
outline. Release 1.3 hands the cluster team the same three designs as
release 1.2: the frozen design with spare cells in its layout, the late kit
ECO, and a functional change made in the metal layers alone on the late kit
ECO's database. Each is handed over as GDS, LEF abstract, timing models,
netlist, SPEF and SDC. The RTL now brings a task to the ready queue within
the bound behind completed readers that its lines still list, with any
number of running tasks that only write and at most one older running task
that reads, and the clock tree is built of stronger buffers. The release is
not signed off. In run 030 the sign-off command gave SIGNOFF OPEN for all
three designs with only the linked-stream goal open.


1 Release
=========

Every figure of this note comes from run 030, unless another run is named.
Run 030 is a whole release run on a fresh clone of commit ``38373f4``,
with an empty build folder, eight layout threads and eight sign-off jobs:

::

    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

It builds the frozen design from synthesis to GDS and hand-off views, signs
it off and runs the project's own checks, runs the late kit ECO on the
routed database with its views, checks and sign-off, and then makes the
metal-only change on the late kit ECO's database, with its own views,
checks and sign-off. Every step runs whatever an earlier one gave. It
started at 20:41 and ended at 00:11 (UTC), after 210 minutes.
``runs/signoff.csv`` holds the figures of all three configurations.

The following table lists the changes since release 1.2.

============================================  ===========  ========
Change                                        Commit       Run
============================================  ===========  ========
Held-net repair sets the scan enable free     ``852f26f``  026
while it repairs the tree, in the frozen      ``3279839``
flow and the kit ECO                          ``c6ba816``
Intake's list of the two oldest running       ``1bc66bc``  026
tasks, the reader node's floor and the
writer's early close behind completed
readers; the sweeper's single changed word,
pause, resume and paid pause
Bounds testbench: the latency cases must      ``1bc66bc``  026
pass, two listed misses with older tasks
running; sweeper bench cases of the forced
visit
Kit ECO: a full adder takes three cells       ``b22acf4``  026
Specification, interface, models, ECO notes   ``200b0c9``  026
and review of the change
Sweeper bench cases for the mutants that      ``e3914ff``  027
survived run 026                              ``6379876``
Clock tree of BUFx12 and BUFx16f buffers      ``0e16d2e``  027
under a BUFx24 root, leaves aimed at 60 ps    ``c436e44``
Intake's list holds only running tasks with   ``f6761e8``  030
an operand of mode in; bounds testbench:
``writer_running_2`` and
``writer_running_among`` must pass, two
listed misses with running tasks that read
No lockup latch follows a synchronizer's      ``1de9083``  030
first stage in the scan chains, and the scan  ``d76bbaa``
check fails on one
============================================  ===========  ========

Run 026, on commit ``200b0c9``, failed the project's clock check on the
core clock's skew and insertion delay in all three designs, which the new
clock tree mends (run 026, section 6). Run 029, on commit ``f6761e8``,
failed sign-off's crossing check in the frozen design on a lockup latch
behind a synchronizer's first stage, which the scan rule mends (run 030,
section 2). Release 1.2 is rebuilt by the same
command on a checkout of commit ``945c5d7`` (run 025).


2 Sign-Off Verdicts
===================

The following table gives the verdict of the sign-off command for each
configuration in run 030.

===================  ==============  =============  ============================
Configuration        Verdict         Checks passed  Not passed
===================  ==============  =============  ============================
``sueca_tsu``        SIGNOFF OPEN    27             open: goals
``sueca_tsu_eco``    SIGNOFF OPEN    28             open: goals
``sueca_tsu_metal``  SIGNOFF OPEN    28             open: goals
===================  ==============  =============  ============================

The linked-stream goal has a row in ``signoff/pending`` for each
configuration, so the command reports it open rather than failed. Only
SIGNOFF PASS signs a configuration off. The metal configuration's frozen
check holds the metal database to the late kit ECO's: ports, pins, pin
order, outline, placement, base layers and clock tree, and the wires and
vias of M8 and M9, and passed. The frozen check does not apply to the
frozen configuration itself.

``make signoff`` ran 45 steps, and all 45 passed.
The project's own checks are the scan trace and shift of the final
netlists, the floorplan, spare, Vt and clock checks of the three databases,
the size and hold reports, the four-state reset simulation on the RTL and
the synthesized and final netlists, every bench run in the simulator with
the RTL's assertions, the bounds testbench, the access probe with the core
model run, the sweeper interval runs, the proof of the inverted clock-gate
clock, the reading of the three sets of views, the kit ECO's own checks,
and the metal ECO's: the flag's bench on the patched and the frozen RTL,
the register proof, the change record, the Vt and scan checks, the reset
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
them. The SPEF is extracted as sign-off extracts it. The reading check of
all three sets passed in run 030, and Sueca-TSU Hand-Off Views, section 4, compares
their worst slacks with sign-off. The reading check fails on negative setup
or hold in any mode and corner.


5 Targets and Results
=====================

The following table compares the specification's targets with the measured
figures of the three designs.

=====================================  ==================  ======================  ====================  ====================  ======
Target                                 Specification       Frozen                  Kit ECO               Metal ECO             Status
=====================================  ==================  ======================  ====================  ====================  ======
Setup at SS with OCV, both modes       1.176 ns            +67.1 ps                +33.8 ps              +33.8 ps              met
Hold at SS and FF, both modes          0                   +10.5 ps                +10.6 ps              +10.6 ps              met
Port budgets, desc/cmpl/disp/APB (ps)  450/450/590/4000    met in sign-off         met in sign-off       met in sign-off       met
Utilization over the L at RTL freeze   52%                 50.7% (run 004),        outline as frozen     outline as frozen     met
                                                           58.16% now
Signal layers                          M1 to M7            none above M7           none above M7         none above M7         met
Slew, capacitance and fanout limits    none over           none over               none over             none over             met
Static IR drop, bumps every 42 um      3% per rail         VDD 1.30%, VSS 1.44%    VDD 1.30%, VSS 1.44%  VDD 1.30%, VSS 1.44%  met
SLVT share of cells                    at most 25%         1.72%                   1.22%                 1.22%                 met
Core clock skew and insertion, SS      59 ps, 294 ps       43.3 ps, 255.6 ps       44.9 ps, 262.6 ps     44.8 ps, 262.6 ps     met
Banned cells of the late kit           none in the ECOs    919                     0                     0                     met
Descriptor to ready queue              at most 9 cycles    7                       7                     7                     met
Same, behind completed readers that    at most 9 cycles    7 or 8 with running     same RTL              same RTL              open
are still listed                                           writers or one older
                                                           running reader, up
                                                           to 41 with two
Completion to first dispatch           at most 10 cycles   8                       8                     8                     met
Completions at every edge, one link    120 of 120          5 of 5 cases            5 of 5 cases          5 of 5 cases          met
each, any successor distance           accepted
Sustained rate, linked stream          2.0 cycles          2.443 (seed 1), 2.418   2.443 (seed 1)        2.443 (seed 1)        open
                                                           to 2.466 over seeds 1
                                                           to 6
Sustained rate, unlinked stream        2.0 cycles          1.555                   1.555                 1.555                 met
Scan chains, balance                   8, within 10%       1,947 to 1,958          1,947 to 1,958        1,947 to 1,958        met
Cells, synthesized or reference        ceiling 100,000     88,483                  90,193                89,350                met
Placed cells                           ceiling 100,000     98,100                  99,895                99,895                met
Spare cells                            about 1% of placed  896 (0.9%)              896 kept              46 of 896 used        met
Metal ECO: cells added, moved,         none                n/a                     n/a                   none                  met
resized
Credit excess flag, own bench          11 cases            n/a                     n/a                   11 of 11              met
DRC, LVS, routing                      clean               clean                   clean                 clean                 met
Coverage, lines and branches           90%                 98.95%, 98.88%          98.95%, 98.88%        98.96%, 98.88%        met
Mutants caught, all and control        85%, 70%            96.7%, 95.0%            96.7%, 95.0%          96.7%, 95.0%          met
=====================================  ==================  ======================  ====================  ====================  ======

The utilization target applies at RTL freeze, after which the outline is
fixed. The design placed at 50.7% then, and the throughput changes, the
spare cells and the latency change added cells inside the same outline
since. The floorplan check allows the placed design up to the placer's
density of 62% and passed. The setup figures are those of flip-flops.
Sign-off's own figure is 0 ps in all three, at a scan lockup latch after a
falling-edge APB register that borrows 104 ps of its 4.96 ns. The worst
hold slack of every design lies at FF in both modes, and at SS it is
+26.9 ps frozen. The clock check holds the frozen tree to 284 ps, so that
the ECOs, which keep it on wires of raised capacitance, stay under the
limit of 294 ps (Sueca-TSU Specification, section 9.1). Sign-off's own
clock check, which measures the skew at the port registers and the clock
slew, passed. The metal ECO keeps the late kit ECO's placement, base
layers and clock tree, and its frozen check in sign-off passed. The mutant
figures count the testbench and the second benches, the sweeper and bounds
benches in all three configurations and the credit excess bench in the
metal one. The testbench alone catches 90.0% and 80.0%. The DRC deck draws
113 of the die's 561 windows in each run. The drop holds for the bump
array that the Sueca-TSU Integration Notes, section 6, require of the
chip. Figures that rest on the typical-only SRAM views, among them the
slack of the loops through the macros, the macros' power and the drop, are
estimates.

The following table gives further figures of the three designs.

====================================  ====================  ====================  ====================
Figure                                Frozen                Kit ECO               Metal ECO
====================================  ====================  ====================  ====================
Cell area                             13,875.3 um2          14,140.4 um2          14,140.4 um2
Hold buffers and delay cells          3,175                 not counted           not counted
Signal wire length                    750,016 um            755,049 um            757,502 um
Power at TT, workload run             117.7 mW              118.1 mW              118.1 mW
Cells added, removed, resized, moved  n/a                   2,713, 918, 1,524,    0, 0, 0, 0
                                                            205
Nets routed again                     n/a                   8,903                 86
====================================  ====================  ====================  ====================


6 Open Items
============

Each open item is listed below with its figure and cause.

* **Intake latency behind completed readers, in part.** The requirements
  bound ``desc_to_ready_cycles`` by 9 for a task without predecessors, bank
  conflicts or chain collisions. A writer now ends its records without
  reading the nodes of completed readers when intake's list of the two
  oldest running tasks with an operand of mode in shows them done, and a
  lookup waits at most one cycle for an idle sweeper visit. Behind 40 to 53
  completed readers the figure is 7 or 8 in every round of the bounds
  testbench with any number of running tasks that only write, ahead of the
  readers or among them, and with at most one older running task that
  reads. With two older running tasks that read other lines, or one
  accepted among the line's readers, the writer still reads the list node
  by node, and the figure reaches 41 and 24 behind 40 completed readers.
  Both cases are listed misses of ``make bounds-bench``
  (``writer_reading_2``, ``writer_reading_among``), and interface section
  6.3 states the conditions. A visit forced by the
  sweeper's credit or by a shortage of overflow words still holds the bank
  as a lookup does.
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
  ``signoff/pending`` for all three configurations. The latency change moved
  seed 1 from 2.402 to 2.443 and the mean of seeds 1 to 6 from 2.438 to
  2.443.
* **Surviving mutants.** The sign-off command caught 96.7% and 95.0% of the mutants
  in all three configurations, against bars of 85% and 70%, counting the
  second benches. The survivor besides mutant 9, mutant 101, leaves the
  pause flag out of the core reset of bank 4. A visit then resumes after a
  reset at a word of the list from before it. The bench's core reset case
  does not show it at the ports, and the RTL's assertion
  ``resumed_node_taken`` catches it in every case run with assertions
  (``make sweeper-bench``), but sign-off's bench runs without them.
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

The unlinked stream meets the goal at 1.555 cycles per descriptor.


7 Known Weaknesses
==================

The following weaknesses are known and are not expected to change in this
release. The first group is new in release 1.3.

* The writer's early close needs at most one running task with an operand
  of mode in older than the newest listed reader, accepted before the
  line's last writer (or before its oldest listed reader). Intake's list
  holds the two oldest such tasks, the writer itself among them when it
  reads another line, so a third is never seen. A task that reads another
  line counts as if it could be one of the line's readers, because the
  list holds ranks and not lines. A longer list costs compare logic in
  every bank, and the kit ECO has 105 cells in hand under the ceiling of
  100,000 placed cells.
* The bounds testbench's latency figures depend on the cores' completion
  delay and on where the sweeper is. Its completion cases wait 100 edges for
  the readers' lookups to end, which is not seen at the ports.
* A sweeper visit forced by its credit or by a shortage of overflow words
  still holds the bank until it ends, as a lookup does. A paid pause lets
  more lookups in before the credit forces a visit, so the visiting
  interval's bound rose to 199,040 cycles for lookups of up to 131 cycles,
  2.6 times inside the generation wrap (Sueca-TSU Specification, section
  5). The sweeper-interval runs measured the same longest intervals as
  before (6,035 and 5,238 cycles in bank 0).
* The Murphi models do not model the writer's early close, intake's list of
  the oldest running tasks with an operand of mode in, the reader node's
  floor, or the sweeper's pause and resume. The RTL's assertions and the
  sweeper bench cover them.
* The sweeper bench's timing cases rest on this RTL's bank timing.
  ``paid_visit`` catches mutant 22 by 8 cycles in 208, and
  ``paused_change`` catches mutant 102 in one round of bank 0.
* The linked stream's rate moved from 2.402 to 2.443 with seed 1. Over
  seeds 1 to 6 the mean moved from 2.438 to 2.443.
* Completions offered at every edge are accepted at every edge only while
  no walk start waits. A walk start that waits for an append to its task,
  or behind walks of more than one link per completion, delays every later
  completion of such a run by one edge, since the walker starts one walk per
  edge (Sueca-TSU Design Review, section 9). The bound of 25 cycles with a
  pending append becomes 26 when a later completion's walk start takes the
  successor's macro at the decrement's edge.
* The pipeline model keeps the decrement ahead of the walk start and has
  one decrement slot (Sueca-TSU Dependence Protocol Models, section 8).
* Sign-off's setup figure is 0 ps in all three designs, at a scan lockup
  latch after a falling-edge APB register that borrows 104 ps of its
  4.96 ns. The flip-flops' worst setup slack is given in section 5.
* The clock tree's leaves aim at a slew of 60 ps at the register clock
  pins, an option of the layout tool's own (Sueca-TSU tool set-up). Sign-off
  reads up to 35.8 ps frozen and 37.5 ps in the kit ECO at TT, against its
  limit of 60 ps.
* Runs 025 to 030 ran eight sign-off jobs, where earlier release runs ran
  four.

The following weaknesses are new in release 1.1.

* Hold cells rose from 2,005 to 2,917 with the spare layout (3,092 in run
  030, by the hold report), mostly on macro inputs, whose clock arrives
  ahead of the registers' after the balance. The rise was not traced
  further (run 021).
* The spare groups follow the cell density, so the sparse edges of the
  layout are served worst. The farthest logic cell lies 49.4 um from
  a group in run 030, against a limit of 65 um that was set from the
  layout itself.
* The metal change took 46 spares in run 030, and a spare lies up to
  93.0 um from the farthest pin that it joins, because the nearest free
  spares of a kind are scattered. The spare choice does not look at
  slack.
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

* The kit ECO's setup slack is +33.8 ps, against +67.1 ps before it.
  The ECO's replacement cells slow the paths that they sit on, and the
  frozen flow's 40 ps of setup in hand does not look ahead to them (run
  019).
* The ECO's repair sizes cells and adds buffers but takes none out, so that
  no frozen cell moves. That cost no slack on this database, and could on
  another one.
* A resized cell may move wherever legalization puts it (205, by up to
  1.6 um in run 030), and its frozen placement exception comes from the ECO's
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

Run 030 ran every step of ``make signoff`` on the three configurations, as
section 2 lists. The following were not part of it:

* ``make ci``, whose early sign-off run and proof of the placed netlist
  against the RTL run on every landing. CI passed in a clean clone with an
  empty HOME on commit ``38373f4``, the commit of run 030, beside the run
  (17 passed, 0 failed, 12.0 minutes), and its mutant run caught 29 of 30
  and 19 of 20.
* ``make sweeper-bench``, which runs the sweeper bench's seven cases with
  the RTL's assertions. It passed all seven on commit ``38373f4``.
* The testbench's ten randomized runs with the RTL's assertions over seeds
  2 to 12, which passed (110 runs) on commit ``f6761e8``, whose RTL and
  testbench are those of run 030.
* ``make model``, last run on commit ``720a9a5``, where all six runs passed.
  The models describe the RTL of release 1.1, and neither the walk start's
  priority, the credit excess flag nor the latency change is modelled.
* The bad case of the proof of mutant 9, which failed as it must when it
  was written.
* The rate estimate of the reference model (run 017).
* Timing of a scan capture mode, and test patterns. Neither is delivered.
* Power in the scan shift mode, and at any corner but TT.


9 Release 1.2
=============

Release 1.2 (run 025, commit ``945c5d7``) handed over the same three designs
on the RTL that takes completions offered at every edge for every distance
between a task's identifier and its successor's. All three configurations
failed sign-off's electrical check on the slew of one net of the scan
enable's tree (345 ps frozen and 362 ps in the ECOs against 320 ps), which
the held-net repair then mended, and the intake latency behind completed
readers reached 26 to 52 cycles. Its figures were frozen setup +59.6 ps,
kit ECO setup +43.4 ps, hold +9.6 ps and +9.8 ps, 92,392 and 95,181 placed
cells and a core clock skew of 37.9 ps and 39.3 ps at SS. Release 1.3
changes the address bank, intake, the held-net repair and the clock tree,
and runs 026 and 027 record how.


10 Release 1.1
==============

Release 1.1 (run 023, commit ``491679b``) handed over the same three
designs on the RTL of releases 1.0 to 1.1, whose walk start lost its macro
to a decrement, so that completions whose successors lay 3 identifiers above
them modulo 4 were taken at three in four edges. Its three configurations
were SIGNOFF OPEN with only the rate goal open, with frozen setup +64.5 ps,
kit ECO setup +36.6 ps, 91,158 and 93,922 placed cells and 2,917 hold cells.
Release 1.2 changes the walker and the task table's arbitration, and run 025
records how.


11 Release 1.0.2
================

Release 1.0.2 (run 020, commit ``1ef71c6``) handed over the frozen design
without spare cells and the late kit ECO, with the same RTL. Its frozen
setup slack was +64.1 ps and its ECO's +27.4 ps, with 89,174 and 91,819
placed cells, 2,005 hold cells and an insertion delay at SS of 278.3 ps
frozen and 285.8 ps in the ECO. Release 1.1 adds the spare cells and the
metal ECO on the same flow, and runs 021 to 023 record how.


12 Release 1.0.1
================

Release 1.0.1 (run 016, commit ``fed033b``) handed over the same RTL. Its
frozen clock tree ended at 287.2 ps of insertion at SS, and the ECO's at
293.8 ps, 0.2 ps under the limit. Its ECO's setup repair moved 69 frozen
cells by up to 60.7 um, which the ECO then put back. Its sign-off caught 27
of the 30 mutants in all. Release 1.0.2 fixes or answers these, and runs
017 to 020 record how.


13 Release 1.0
==============

Release 1.0 (run 014, commit ``bfd3a58``, with the ECO's sign-off on
``1eedbb7``) handed over the same RTL. Its frozen design placed 104,230
cells with 17,014 hold cells, ended at +1.2 ps of hold in the shift mode at
SS, and failed the project's clock check at 294.9 ps of insertion delay.
Its views' reading session read -5.7 ps of hold where sign-off gave +1.2
ps, and its ECO's frozen-placement exceptions named the flow's generated
cells. Release 1.0.1 fixed these, and runs 015 and 016 record how.
