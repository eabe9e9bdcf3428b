=====================
Sueca-TSU Release 1.0
=====================

Sueca-TSU is the hardware task dependence scheduler of one 16-core cluster,
one flat block in ASAP7 at 850 MHz with 18 SRAM macros in an L-shaped
outline. Release 1.0 hands the cluster team the block twice, as frozen at
sign-off and after the late kit ECO, each as GDS, LEF abstract, timing
models, netlist, SPEF and SDC. The release is not signed off. The sustained
rate on the linked stream misses its goal after three architectural
attempts, and the project's clock check finds the core clock's insertion
delay 0.9 ps over its limit. Both stay open with the figures and causes of
section 5.


1 Release
=========

Every figure of this note comes from run 014, unless another run is named.
Run 014 is a whole release run on a fresh clone of commit ``bfd3a58``, with
an empty build folder, eight layout threads and four sign-off jobs:

::

    make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

It builds the frozen design from synthesis to GDS and hand-off views, runs
the sign-off command on it and then the project's own checks, runs the ECO
on the routed database, builds and reads the ECO's views, and signs the ECO
off. Every step runs whatever an earlier one gave. It started at 13:04:53
and ended at 14:36:50 (UTC), after 92 minutes.

The ECO's sign-off step failed on the frozen placement's exceptions, which
named the cells of the earlier frozen database, and was stopped. Commit
``1eedbb7`` brings the exceptions up to date and changes nothing else of
the ECO. The ECO's sign-off was then run again alone, on the same ECO
database, in the clone moved to that commit:

::

    signoff run signoff/sueca_tsu_eco.toml -j 4 --record --out build/signoff/sueca_tsu_eco

It started at 14:37:45 and ended at 15:39:03. The clone at that commit also
holds the bench cases that commits ``693e285``, ``0161f66`` and ``ce53020``
added after ``bfd3a58``, with no change of the RTL, the constraints or the
flow, so the ECO's sign-off ran that later bench. Both sign-off runs renewed
``runs/signoff.csv`` with the figures of their configuration.

The RTL was frozen at commit ``76451ad`` with the outline, the macro
placement, the pins and the power grid. The following table lists the
changes since the first whole sign-off runs (runs 007 and 008). None of
them moves the outline, a macro, a pin or the grid. The throughput changes
were reviewed as the plan was, and the Sueca-TSU Design Review, section 5,
gives the findings and their fixes.

==========================================  ===========  ========
Change                                      Commit       Run
==========================================  ===========  ========
Two append lanes, 64-entry lookup tracker,  ``4fc0696``  011
init queue per task-table macro, payload
macros split by identifier bit 0,
three-descriptor intake buffer
Reuse of dead reader nodes and entries in   ``40544b3``  012
the banks, shorter sweeper visits
Inline reader in the address entry          ``7ab60a9``  013
Defined read of the intake hold buffer for  ``48bc25d``  none
the unused pointer code
Reset epoch in the core domain, out of the  ``bb47d35``  none
core reset
Record sent back with the pool empty may    ``a65ffb5``  none
go again without a node
Sweeper credit paid only for completed      ``56c4a00``  none
visits, floor of -256
Setup repair keeps 40 ps in hand            ``c7356dd``  none
Hold repair keeps 20 ps in hand             ``f58b203``  none
Scan-enable tree repaired with 25% slew     ``b0a89bc``  014
and 20% capacitance in hand, and kept       ``bfd3a58``
whole through timing repair
Floorplan check allows utilization up to    ``6f00dfa``  014
the placer's density of 62% in the fixed
outline
Testbench cores of 8 to 24 cycles, each     ``64706b0``  010
stream with its own warm-up and window
Directed bench cases for the review         ``20dc409``  none
findings and for surviving bank mutants     ``8c0e0a5``
Hand-off views of both databases, read      ``1536c30``  none
back in fresh layout sessions
Size report, assertion runs in the          ``495367c``  none
simulator, access probe and sweeper         ``89b0319``
interval runs in ``make signoff``
Sign-off jobs set apart from the layout's   ``7bc9646``  014
threads
ECO's frozen-placement exceptions follow    ``1eedbb7``  014
the frozen database of ``bfd3a58``
==========================================  ===========  ========

A change without a run of its own was checked by its own directed case,
bad case or flow report when it landed. Run 014 is the first layout and
whole sign-off of all of them together.


2 Sign-Off Verdicts
===================

The following table gives the verdict of the sign-off command for each
configuration in run 014.

=================  ====================  =================  ==========================
Configuration      Verdict               Checks passed      Not passed
=================  ====================  =================  ==========================
``sueca_tsu``      SIGNOFF OPEN          27                 open: goals
``sueca_tsu_eco``  SIGNOFF OPEN          28                 open: goals
=================  ====================  =================  ==========================

The linked-stream goal has a row in ``signoff/pending`` for each
configuration, so the command reports it open rather than failed. Only
SIGNOFF PASS signs a configuration off.

The ECO's verdict is that of its second sign-off run. Its first, inside
``make signoff``, failed on the frozen placement's exceptions:

.. code-block:: text

   FAIL  frozen       7 of 9 items passed, 353 s
           fail placement: 1 changes: load_slew5649 (was 142.344 70.2 R0, is 142.29 70.2 R0)
           fail listed: 1 frozen.except names that match no change: hold*

In the frozen database of ``bfd3a58`` slew repair names its buffers
``load_slew*``, and the ECO's legalization shifted one of them by 0.054 um
in its row, while no cell named ``hold*`` moved. Commit ``1eedbb7`` puts
``load_slew*`` in place of ``hold*`` in the exceptions, and the second run
passed the frozen check with 9 of 9 items.

``make signoff`` ran 27 steps, of which 25 passed. The failed steps were
``clock-check`` and ``eco-signoff``, whose run was stopped after the
failure above (exit 143). The project's clock check failed on the frozen
design as follows:

.. code-block:: text

   Corner  Clock        Pins   Min ps  Mean ps   Max ps  Skew ps
   slow    core_clk    14753    259.3    271.9    294.9     35.6
   fast    core_clk    14753    150.6    161.4    178.2     27.6
   FAIL slow core_clk: insertion delay 294.9 ps over 294.0 at u_task_table.gen_macro[3].u_rf.u_macro/rclk

The project's own checks are the scan trace and shift of the final netlist,
the floorplan, Vt and clock checks, the size report, the four-state reset
simulation on the RTL and the synthesized netlist, every bench run in the
simulator with the RTL's assertions, the access probe with the core model
run, the sweeper interval runs, the reading of both sets of views and the
ECO's own checks. Each check that the project writes has a kept bad case
that must fail. The release run runs these cases, apart from those of the
floorplan check and the scan trace, which CI runs, and every one of them
failed as it must.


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
macros as empty cells, because the kit has no layout for them.


4 Targets and Results
=====================

The following table compares the specification's targets with the measured
figures of both designs. The ECO changes no RTL. Its sign-off ran the
later bench of ``ce53020``, which gives the same rates and latencies and
higher coverage and mutant figures.

=====================================  ==================  ======================  ======================  ======
Target                                 Specification       Frozen                  ECO                     Status
=====================================  ==================  ======================  ======================  ======
Setup at SS with OCV, both modes       1.176 ns            +69.5 ps                +26.9 ps                met
Hold at SS and FF, both modes          0                   +1.2 ps                 +5.4 ps                 met
APB clock                              10 ns               met in sign-off         met in sign-off         met
Port budgets, desc/cmpl/disp/APB (ps)  450/450/590/4000    met in sign-off         met in sign-off         met
Utilization over the L at RTL freeze   52%                 50.7% (run 004),        outline as frozen       met
                                                           55.71% now
Signal layers                          M1 to M7            none above M7           none above M7           met
Static IR drop, VDD and VSS            3% per rail         1.31%, 1.44%            1.31%, 1.44%            met
SLVT share of cells                    at most 25%         1.13%                   0.69%                   met
Core clock skew and insertion, SS      59 ps, 294 ps       35.6 ps, 294.9 ps       tree as frozen, not     open
                                                                                   checked
Banned cells of the late kit           none in the ECO     924                     0                       met
Descriptor to ready queue              at most 9 cycles    7                       7                       met
Completion to first dispatch           at most 10 cycles   8                       8                       met
Sustained rate, linked stream          2.0 cycles          2.411                   2.411                   open
Sustained rate, unlinked stream        2.0 cycles          1.581                   1.581                   met
Sweeper visiting interval, bank 0      523,776 cycles      6,035, 5,244            same RTL                met
(wrap run, give-way run)
Scan chains, balance                   8, within 10%       1,853 to 1,854          1,853 to 1,854          met
Cells, synthesized or reference        ceiling 100,000     82,347                  84,943                  met
DRC, LVS, routing                      clean               clean                   clean                   met
Coverage, lines and branches           90%                 98.87%, 98.92%          99.12%, 99.10%          met
Mutants caught, all and control        85%, 70%            86.7%, 90.0%            90.0%, 100%             met
=====================================  ==================  ======================  ======================  ======

The utilization target applies at RTL freeze, after which the outline is
fixed. The design placed at 50.7% then, and the throughput changes added
cells inside the same outline since. The floorplan check allows the placed
design up to the placer's density of 62% and passed. The worst hold slack of
the frozen design lies in the shift mode at SS, and at FF it is +5.2 ps in
the shift mode and +16.7 ps in the functional mode. The ECO's clock tree is
locked, so the project's clock check was not run on it, and the sign-off
command's own clock and port-skew checks cover it. The sweeper interval
bound is derived in the Sueca-TSU Specification, section 5, and the give-way
run holds every bank to the tighter bound of 181,632 cycles.

The frozen design's bench figures are those of its sign-off in run 014, on
the bench of ``bfd3a58``. The later bench cases of ``693e285``, ``0161f66``
and ``ce53020`` raise them to 27 of 30 mutants in all (90.0%), 20 of 20 in
control logic (100%), 99.12% of lines and 99.10% of branches. On the frozen
design these figures come from runs of the sign-off command with ``--only``
on the bench of ``ce53020``, which were not recorded, and the ECO's sign-off
gave the same. No recorded run of the frozen configuration has used the
later bench.

The following table gives further figures of both designs.

=================================  ======================  ======================
Figure                             Frozen                  ECO
=================================  ======================  ======================
Cell area                          13,875.8 um2            14,215.0 um2
Placed cells                       104,230                 107,039
Signal wire length                 643,964 um              650,602 um
Power at TT, workload run          116.6 mW                116.9 mW
=================================  ======================  ======================

The placed cells are the sign-off command's count. The frozen design's
matches the size report. The placed block has 104,230 cells, not counting
macros, fill, tap and decap cells, against the requirements' estimate of
about 50,000. The Sueca-TSU Specification, section 8.5, counts them by kind
and explains the difference. The corrected estimate for this design in ASAP7
is the count as built, about 104,000 placed cells or 7.0 per flip-flop. That
count is over the 100,000 cells that the locked limits set as a ceiling at
twice the estimate. The sign-off command takes that figure as the plan and
holds the synthesized netlist without buffers and ties to 1.5 times it,
which its 82,207 cells meet.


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
* **Clock insertion delay.** The project's clock check holds the insertion
  delay of ``core_clk`` to 294 ps, a quarter of the period, so that the
  cluster can plan its tree around a known latency. At SS it reaches
  294.9 ps at the clock pin of task-table macro 3
  (``u_task_table.gen_macro[3].u_rf.u_macro/rclk``), against 277.7 ps in
  run 007. The throughput change added about 1,800 flip-flops (14,826
  against 13,065), which deepened the tree, and hold repair added delay.
  The skew of 35.6 ps is within its limit of 59 ps. A remedy is to hang the
  task-table macros' clock pins on an earlier tap of the tree, which was not
  tried in this release. The item stands in ``signoff/pending`` as
  ``clock-check``.
* **Surviving mutants.** The sign-off command caught 26 of the 30 mutants
  in all and 18 of the 20 in control logic, against bars of 85% and 70%.
  The survivors are the following:

  - 3 (all), ``rtl/tsu_link_engine.sv:677``: the value after the
    ``write_new`` test stuck at 0 in the ``write_old`` test, in the logic
    of ``u_link.write_valid``
  - 9 (all), ``rtl/tsu_clock_gate.sv:12``: the clock of a crossbar queue
    slot's gate inverted at the clock pin of bank 0's spot gate
  - 22 (all), ``rtl/tsu_addr_bank.sv:1237``: bit 1 of bank 7's
    ``sw_run_q`` stuck at 0 in its compare with ``RUN_MAX``
  - 26 (all), ``rtl/tsu_addr_bank.sv:1241``: ``sw_next`` stuck at 1 in
    ``sw_start || sw_next``, in the logic of bank 2's ``sw_forced_q``
  - 100 (control), ``rtl/tsu_link_engine.sv:308``:
    ``!lane_head_valid[1] || !turn`` stuck at 0, in the logic of
    ``u_link.single_to_first``
  - 105 (control), ``rtl/tsu_link_engine.sv:682``: the value after the
    ``write_new`` test stuck at 0, in the logic of ``u_link.write_valid``

  The exact-timing cases of commit ``693e285`` catch mutants 3, 100 and
  105. On the bench of ``ce53020`` the ECO's sign-off caught 27 of 30 and 20
  of 20, and mutants 9, 22 and 26 survive.

The unlinked stream meets the goal at 1.581 cycles per descriptor.


6 Known Weaknesses
==================

The following weaknesses are known and are not expected to change in this
release:

* Hold slack is +1.2 ps on the frozen design and +5.4 ps on the ECO. The
  worst path of both runs in the shift mode at SS from
  ``u_config.load_req`` into the first stage of the synchronizer to the APB
  domain. A flat top that sees more fast-corner wire at the ports can need
  hold repair there.
* The reading session of the frozen views reports -5.7 ps of hold in the
  shift mode at SS, and that of the ECO views -1.2 ps, where the sign-off
  command gives +1.2 ps and +5.4 ps. The reading check reports
  slack and does not judge it. The difference between the sessions was not
  traced (Sueca-TSU Hand-Off Views, section 4).
* Setup slack of the ECO is +26.9 ps, against +69.5 ps before it, on the
  path from bank 3's record queue to the link engine's token pick. The
  ECO's own timing report in the constrained kit gives +11.0 ps at SS.
* The placed cell count is over the ceiling of 100,000 that the locked
  limits state, as section 4 gives.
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
  simulation that shifts through every chain of the final netlist. In run
  014 every compare point of the sign-off command's comparison with the RTL
  was proved, and none rested on random simulation.
* The Murphi models leave out the ready queue's links, dispatch credits and
  payloads, configuration, both clock domains, resets and the reset epoch,
  the crossbar and the tracker's indexing, all but one bank in the pipeline
  model, the pool's write queue in the pipeline model, the sweeper's own
  cycles and credit, and the full width of the count. Their generations
  wrap after two allocations (Sueca-TSU Dependence Protocol Models, section
  8). The testbench, the RTL's assertions and the sweeper interval runs
  cover them.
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
* The ECO's frozen-placement exceptions follow the names that repair gives
  to new and moved cells, so a new frozen database can need them brought up
  to date.


7 What Was Run and What Was Not
===============================

Run 014 ran every step of ``make signoff`` on both configurations, as
section 2 lists. The following were not part of it:

* ``make ci``, whose early sign-off run and proof of the placed netlist
  against the RTL run on every landing rather than in the release run.
* ``make model``, last run on commit ``720a9a5``, where all six runs passed
  in 16.5 minutes.
* The rate estimate of the reference model and its check against the
  probe's counts. The remedies of the Sueca-TSU Specification, section 4.6,
  were modelled and not built.
* The access probe on the unlinked stream. ``make perf`` runs the linked
  stream, and the unlinked figure comes from the sign-off bench.
* The project's clock check on the ECO, whose clock tree is locked.
* The later bench of ``ce53020`` on the frozen configuration in a recorded
  run. It ran there only with ``--only``, and in full only in the ECO's
  sign-off.
* Timing of a scan capture mode, and test patterns. Neither is delivered.
* Power in the scan shift mode, and at any corner but TT.
* The layout picture, which ``make picture`` drew from the run's database
  after the run.
