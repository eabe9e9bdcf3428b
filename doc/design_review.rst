==========================
Sueca-TSU Design Review
==========================

The implementation plan was reviewed before design work, against the
requirements and the locked limits, by readers who had no part in it. They
worked concrete cases through the plan and reported only faults that they
could show with a failing case. The plan was then fixed. This document keeps
the result.


1 Findings
==========

The following table gives each finding with its failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Bench
runs are named by their plusargs, and runs by their record in the run
table.

=====  ================================  ========  ================================  ================================
Item   Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ================================
R1     Four registration nodes head      Serious   Completions no longer touch the   Reference model rate estimate,
       every successor list. A                     banks. References are checked     bench ``+test=workload``
       completion costs 4 walker cycles            against the task word             (``cycles_per_desc``) and
       before its first successor,                 (identifier, generation, state)   ``+test=latency``
       completions run at one per 4 to             when read, and a sweeper removes  (``cmpl_to_disp_cycles``)
       6 cycles, the pool needs 7                  dead ones. Every macro group is
       accesses per cycle against 4,               budgeted.
       and the banks reach 100%.
R2     R1 reads A and opens group node   Serious   Group nodes removed. Readers are  Murphi message model (no leak,
       G. R1 completes and G is freed,             nodes in the entry's own bank,    no deadlock at exhaustion),
       but A's entry still names G. G              taken by the next writer or       bench ``+test=readonly``
       is reused as a link node and a              freed by the sweeper, which also
       later reader corrupts it.                   frees dead entries.
       Read-only lines leak their
       entries until intake stops.
R3     B reads X, written by A, and is   Serious   One read-modify-write stage per   Murphi pipeline model, bench
       accepted at the edge of A's                 task-table macro. The walk start  ``+test=races`` (completion
       completion. A's walk ends before            marks the task WALKING in the     swept from 3 edges before to 6
       B's link is appended, so B is               same stage that appends use,      edges after the dependent
       never dispatched, or waits for a            appends to a walking or           descriptor, and with the
       younger task that reuses A's                completed task are skipped, and   identifier reused)
       identifier.                                 generations stop a reused
                                                   identifier matching.
R4     (a) B's count reaches 0 from      Serious   A task's count starts with a      Murphi pipeline model, bench
       A1's completion before the link             token for its pending lookups,    ``+test=races`` (early release
       from A2 exists, so B runs before            removed after the last one. All   with a slow lookup, a task
       A2. (b) C reads two lines                   task-word updates pass one stage  reading several lines written by
       written by A, and two                       with same-word forwarding.        one task)
       back-to-back decrements of C's
       count read the same old value,
       so C is never released.
R5     A core reset with eight tasks on  Serious   A domain is in reset from the     Bench ``+test=resets`` (each
       the cores. The old task 0's                 edge at which its synchronized    reset alone in mid-traffic,
       completion walks the new task               reset asserts. A core reset       stale completions, credits
       0's list, and the cores return              discards all tasks, the cluster   restarting, first access after
       eight credits on top of the                 resets the cores' dispatch        each reset) and ``+test=apb``
       restarted eight. The ready                  queues with it, and a completion  (access during a core reset)
       outputs stay high for 2 to 3                for a task that is not
       edges after the pin asserts.                dispatched is dropped, counted
                                                   and flagged.
R6     The goal of 2 cycles per          Moderate  The goal is the eight-bank        First synthesis run record,
       descriptor cannot be met at 6               figure, and is locked again from  which states the bank count and
       banks, which the requirements               the requirements' 3 cycles if     why (run 001: 8 banks kept)
       accept at 3 cycles.                         fewer banks are chosen.
R7     The cell ceiling of 100,000       Moderate  No change. Cell counts are        First synthesis run record and
       passes up to 150,000 cells                  estimates, and the ceiling        the README's target table
       against a plan of 50,000.                   guards against gross growth. The  (run 001: 66,952 cells)
                                                   first synthesis holds the
                                                   planned size and records it.
R8     512 readers of one line wrap a    Moderate  Superseded by R2. Group counts    Bench ``+test=readonly``
       9-bit group count to 0 and                  no longer exist, and reader
       release the next writer early.              nodes are counted one by one.
R9     Hold buffers at the macro pins    Moderate  Hold padding goes only on         Routed timing of the bank and
       sit on the loop from read data              register-fed inputs ahead of the  walker loops at SS and FF in the
       back to the same macros, about              select that closes each loop.     first full pass (run 004, with
                                                                                     the loop report of each stage)
       70 ps at FF and 130 ps at SS,
       and cut the 0.846 ns loop budget
       to about 0.71 ns.
=====  ================================  ========  ================================  ================================

The review also recomputed and found sound the macro area of 9,550 um2, the
52% utilization over the 31,810 um2 L, the 282 x 141 um outline and its
notch, the word widths, the intake path of the plan, the SRAM timing of 240
ps read and 55 ps setup with the typical-view derate, the pin pitch on every
edge, the payload macro load, and the mode names and port prefixes in the
limits.


2 Changes After the Review
==========================

The following changes were made after the review and are documented in the
Sueca-TSU Specification. The first four are checked by the Murphi models.
None of them has had a separate review.

* Identifiers are given out in cyclic order, and the generation is the wrap
  count of the allocation pointer.
* A bank handles one lookup at a time, without forwarding between lookups.
* A 16-entry lookup tracker in the link engine holds each task's pending
  lookups and link count.
* The predecessor count is signed, so decrements can arrive before the
  token.
* The outline grew from 282 x 141 um to 322 x 161 um, with the same notch
  shares, after the first placement of the full netlist used 20,821 um2 of
  cells and macros against the 16,550 um2 of the estimate.


3 Findings in the Specification
===============================

Deriving the cycle counts of the RTL for the specification showed the
following faults. The fix column says which are open.

=====  ================================  ========  ================================  ================================
Item   Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ================================
S1     The link engine takes one record  Serious   Records without a predecessor     Bench ``+test=workload``
       per cycle, and every lookup                 are taken from every bank in the  (``cycles_per_desc``)
       emits at least one. Four-operand            cycle they arrive, and only
       descriptors need at least 4                 appends go one per cycle.
       cycles each against the goal of
       2.0.
S2     A task with 4 operands in 4       Serious   Fixed with S1. Every operand      Bench ``+test=latency``
       banks and no predecessors                   count reaches the ready queue at  (``desc_to_ready_cycles``)
       reaches the ready queue 3 edges             the same edge.
       after a one-operand task, so
       ``desc_to_ready_cycles`` is 11
       against the bound of 9.
S3     ``cmpl_ready`` rises 3 edges      Moderate  The completion port's ready is    Bench ``+test=resets``
       after the core reset is                     held low until initialization
       released, during the 128 cycles             ends.
       of initialization.
S4     The workload's reader nodes are   Serious   Open. The budget counts the       Bench ``+test=workload``
       never taken by a writer, so the             removals now, and the banks have  (``cycles_per_desc``)
       sweeper removes two per                     no margin at 2.0 cycles per
       descriptor, and the banks run               descriptor.
       near 100%.
=====  ================================  ========  ================================  ================================


4 Second Review of the Plan
===========================

A second reading of the plan, against the requirements, worked six cases
through it. Each case was then run on the design as it stood, with the
directed test, assertion or measurement given in the last column. Only the
completion across a core reset failed, and it was fixed. The other cases
pass, because the design already has the rule that the case asks for.

=====  ================================  ========  ================================  ================================
Item   Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ================================
C1     A task's first predecessor        Serious   None needed. The count is kept    Bench ``+test=races`` (second
       completes while its second                  in the task word from             lookup held behind seven others,
       lookup waits behind a bank                  allocation, with a token that     first or second writer completed
       conflict. With the links counted            only the last lookup's token      at 32 offsets), task-table
       in the link engine, the walker              operation removes. A decrement    assertion ``ready_at_zero``
       releases the task early, or the             never releases a task that is
       token write overwrites the                  still LINKING (section 2.5).
       decrement and the task hangs.
C2     The sweeper checks a dead         Serious   None needed. The sweeper shares   Bench ``+test=sweep`` (writer
       writer, a lookup stores a new               the bank's one state machine      and reader variants at offsets
       writer, and the sweeper writes              with the lookups, checks          over a whole sweeper pass), the
       back its old copy, so a later               liveness against flip-flops in    bank's double-free assertion
       reader misses the new writer. A             the cycle of its read, and gives
       writer and the sweeper can also             way to a lookup only with no
       free one reader node twice.                 unwritten change, restarting the
                                                   visit afterwards (section 2.8).
C3     The task table needs 10 writes    Moderate  None needed. Dispatch and walk    ``make perf``: 3.16 task-table
       and at least 8 reads per                    state are kept in flip-flops      operations per descriptor,
       descriptor against 8 of each at             (walker and intake), the          busiest macro 31.6% busy in the
       2 cycles, so the rate cannot                generation is written by the      workload window (run 006)
       reach 2.0.                                  init operation, and dead
                                                   references are found in the
                                                   banks, so the budget of section
                                                   4 holds.
C4     A completion from before a core   Serious   Fixed. Dispatch and completion    Bench ``+test=resets`` (old
       reset arrives after a new task              words carry a reset epoch that    completion after identifier 5 is
       with the same identifier has                the core reset does not clear,    reused, wrong epoch for a
       been dispatched, and completes              and a completion with another     dispatched task), reference
       it early.                                   epoch is dropped (section 7).     model self-check
C5     The walker reads a list node      Serious   None needed. A walk does not      Bench ``+test=burst``
       before the link engine has                  start while an append to that     (completion swept from 4 edges
       written its next pointer, and               task has pool writes pending      before to 10 after an append to
       follows an old pointer.                     (sections 2.6 and 2.7).           lists of 1 to 3 nodes), link
                                                                                     engine assertions
                                                                                     ``read_after_write`` and
                                                                                     ``read_pending_write``
C6     A bank kept busy by lookups       Serious   None needed. The sweeper's        ``make sim-wrap`` (526,336
       starves its sweeper, so a dead              credit forces one bank cycle in   allocations, readers pass a
       reference survives a full                   16 under any load (sections 2.8   writer reference left from the
       generation wrap and a task                  and 5).                           previous wrap, visiting
       waits for itself.                                                             interval per bank), bench
                                                                                     ``+test=readonly`` (bank 0 busy
                                                                                     for 8,000 descriptors)
=====  ================================  ========  ================================  ================================

The measurement for C3 also showed that the bench's workload made about
0.06 live successor links per task, against the two of the plan's budget,
because the lines it read were mostly written by tasks that had already
completed. The workload run now measures a linked stream with two live
predecessors per task (run 009). On it the task table does 6.68 operations
per descriptor, within the budget of 8, and the rate is 2.959 cycles per
descriptor.


5 Review of the Throughput Change
=================================

The changes for the sustained rate (two append lanes, the 64-entry lookup
tracker, one init queue per task-table macro, the payload split, the
three-entry intake buffer, in-place reuse in the banks, the inline reader and
the new workload core model) were reviewed in the same way, by one reader who
had no part in them and got only the requirements and the changed plan. The
reader worked cases through the plan and stopped at five serious faults.
Two of them were faults of the RTL as well as of the plan, and both were
fixed. The other three were text that a designer could read two ways, one of
which fails, and the RTL already followed the safe reading. The following
table gives the findings.

=====  ================================  ========  ================================  ================================
Item   Failing case                      Severity  Fix                               Covered by
=====  ================================  ========  ================================  ================================
T1     A bank gets a 2-cycle lookup      Serious   Fixed. A visit pays for its       ``make sim-wrap`` give-way run
       every third cycle. Each idle                cycles only when it completes,    (70,000 lookups, longest
       cycle the sweeper starts a                  and every cycle in which a        interval 5,238 cycles; the
       visit that needs more than one              lookup holds the bank earns       earlier RTL failed at 210,127
       cycle and gives way to the next             credit, so a visit that keeps     cycles against 181,632), bench
       lookup, which spends the credit             giving way is forced (sections    ``+test=sweep`` give-way case
       without progress. No visit is               2.8 and 5).
       forced, the rest of the bank is
       never swept, and after a
       generation wrap a task waits
       for itself.
T2     An APB reset alone clears the     Serious   Fixed. The epoch lives in the     Bench ``+test=resets`` (APB
       epoch counter. The next core                core domain outside the core      reset alone, then core reset,
       reset loads the epoch of tasks              reset, advances at each core      stale completion dropped;
       still running, and one of their             reset after an initialization,    failed on the earlier RTL),
       completions is accepted for a               and clears only when the APB      ``make reset-sim`` fourth phase
       new task with the same                      domain is in reset too
       identifier.                                 (section 7; Interface
                                                   Specification, section 8).
T3     A single pool node is reserved    Serious   Text fixed. The reservation is    Bench ``+test=burst`` single-
       by an append that waits for its             made anew in every cycle in       offer case (fails when both
       grant, and then by the other                which an append is presented      lanes take one offer), assertion
       lane, so two appends take one               and takes effect at its grant,    ``reserved_nodes_apart`` in
       node.                                       and the lanes never take the      ``make sim-assert``
                                                   same offer (section 2.4).
T4     A walk start granted in the       Serious   Text fixed. An append counts as   Bench ``+test=races`` walk-
       cycle after an append's grant               pending from its grant: the       after-append case (completion
       reads the tail node before the              walker's first read waits while   swept over offsets 2 to 10;
       append has rewritten it, so the             the append is in its result       fails without the result-stage
       new successor is never                      stage or any of its writes is     term), assertion
       decremented.                                queued (sections 2.6 and 2.7).    ``read_after_write``
T5     An append to a predecessor        Serious   Text fixed. An append waits       Bench ``+test=races`` held-init
       whose init is still queued is               while the init of its             case (fails without the
       rejected against the word of the            predecessor or of its own task    predecessor's init check)
       identifier's previous task, so              is queued (section 2.7).
       the successor runs before its
       writer.
T6     The budget does not show the      Moderate  Section 4 rewritten: a walker     Runs 011 to 013, rate estimate
       goal: the walker is missing and             row (full at 2.0 with two links   ``--check`` and ``--design
       is full at two links per task,              per task), the bank sum with      built``
       the bank sum leaves out chain               chain reads and the sweeper, and
       reads, and no run measures all              one measurement of the final
       the changes together.                       RTL on both streams.
T7     After a core reset alone, a       Moderate  None in the RTL. The integration  Bench ``+test=resets``
       credit returned for a word                  notes require the cores'
       dispatched before the reset is              dispatch queues to be reset with
       counted on top of the restarted             the core domain (Sueca-TSU
       credits.                                    Integration Notes, section 4.2).
T8     Section 4 has a reader read a     Minor     Text fixed in the rewrite of      None needed
       live head node behind a dead                section 4.
       writer, which section 2.2 does
       not allow.
T9     "The new entry takes the word"    Minor     Text fixed: the last entry's      None needed
       can mean the freed node's word              word is taken (section 2.2).
       or the last entry's.
T10    Section 2.3 moves the ready       Minor     Text fixed: only an urgent link   None needed
       queue's link write to the top,              write goes ahead of the walker
       while section 2.9 relies on the             (sections 2.3 and 2.9).
       walker having the top two
       priorities.
=====  ================================  ========  ================================  ================================

The linked stream still misses the rate after the change (2.425 cycles per
descriptor against 2.0, run 013). Its causes and the remedies that were
modelled but not built are given in section 4.6 of the Sueca-TSU
Specification. The unlinked stream meets it (1.597).

Finding T1 also shows that the answer to C6 of section 4 was incomplete. The
credit did force one bank cycle in 16, but a visit that gave way spent it
without progress, and the sweep and wrap runs of that time did not reach
that case. The give-way run now does.


6 Findings on Release 1.0
=========================

The following table gives the findings on the layout and hand-off of
release 1.0 (run 014) and how release 1.0.1 covers them. None changes the
RTL.

=====  ================================  ========  ================================  ================================
ID     Failing case                      Severity  Fix                               Test or run
=====  ================================  ========  ================================  ================================
R1     The release figures came from     Moderate  One release run of both           Run 016
       three commits: the frozen                   configurations on one commit,
       sign-off, the ECO's second                  with the same bench.
       sign-off and the documents.
R2     Hold repair ran in the            Serious   Repair in both modes at both      Runs 015 and 016,
       functional mode alone with                  corners, with a 10 ps margin      ``make hold-report``
       20 ps on every path, which                  from the estimate's gap to
       added 17,014 hold cells and                 sign-off, scan chains ordered by
       left +1.2 ps in the shift mode.             clock leaf, and the APB tree of
                                                   plain buffers (Sueca-TSU
                                                   Specification, section 9).
R3     The clock check failed on the     Serious   Macro clocks hung one level       ``make clock-check`` and
       frozen design (294.9 ps                     above the leaves and brought to   ``make eco-clock-check``,
       insertion at a task-table                   the earliest register, and the    run 016
       macro) and was not run on the               check run on the ECO too.
       ECO.
R4     The views' reading session        Serious   Parasitics extracted as           ``make views-read-bad``
       read -5.7 ps of hold where                  sign-off extracts them, and a     (case ``views_bad_slack``),
       sign-off gave +1.2 ps, and the              reading check that fails on       run 016
       check did not judge slack.                  negative slack.
R5     The ECO's frozen exceptions       Moderate  Frozen cells locked while the     ``make eco-changes-bad``
       named the flow's generated                  ECO legalizes, and exceptions     (case ``eco_moved``), run 016
       cells, and its legalization                 written from its change record.
       could move cells it did not
       change.
=====  ================================  ========  ================================  ================================


7 Review of the Fourth Rate Attempt
===================================

The fourth attempt at the linked stream's rate (run 017) specified four
append lanes, two successors per pool node with a pending successor in the
task word, batched appends, one held entry per address bank and no
task-table init, in the plan of commit ``6d0e2e9``. That plan was reviewed
in the same way, against the requirements alone. The design was withdrawn
before any RTL was written, because the testbench's exact checks reject two
successors per node and two decrements per cycle (run 017), so no finding
has a fix in the RTL or a directed case. The following table gives the
findings and what each would have needed.

=====  ================================  ========  ================================
ID     Failing case                      Severity  Fix it would need
=====  ================================  ========  ================================
F1     An append that writes a node at   Serious   Hand the node's successors to
       the completion's edge makes the             the walk start by forwarding,
       walk wait for its queued write,             and end a queue entry's match
       and the first release comes 11              at its write edge.
       cycles after the completion
       against the limit of 10.
F2     A lookup that reaches an empty    Serious   Write the held entry back in the
       bank queue while the held entry             cycle without a compare.
       has a deferred change loses two
       cycles, which gives 9 cycles
       from acceptance to ready, with
       no margin.
F3     The changes add about 18,700      Serious   Drop the held entry and size the
       placed cells (108,400 in all)               write queue from the appends
       against the ceiling of 100,000,             that can be in flight.
       and 62.4% placed utilization in
       the fixed outline.
F4     At most four appends can be in    Minor     Size the write queue at 8 or 12
       flight, since a taken offer is              entries.
       withdrawn for a cycle, so the
       16-entry write queue is sized
       for a case that cannot occur.
F5     The ready queue's holding         Minor     Give the depth, at least 6.
       buffer has no stated depth, and
       two grants per cycle can bring
       5 or 6 tasks to it.
F6     A lane that takes a later record  Minor     Take a record only after every
       of a lookup ahead of an earlier             earlier record of its bank.
       one can let the writer's token
       run before its first link is
       counted.
F7     Tokens switch off the second      Serious   Budget the decrement ports and
       decrement port, which leaves it             measure the rate over 3,000
       above 80% at the goal, and the              descriptors or more.
       rate over 3,000 descriptors is
       1.938 in the estimate.
F8     The resource budget of section    Minor     Give the new design's budget.
       4 still describes the built
       design.
F9     A long walk whose successors      Minor     Escalate a waiting link read.
       share one macro holds off that
       macro's link reads.
F10    Five figures and labels differ    Minor     Align them.
       between sections.
=====  ================================  ========  ================================

Cases that came out correct included an append racing the walk start in
either order, a task with an odd number of successors, pool exhaustion with
full pending slots, a core reset in the middle of a walk with a deferred
held entry and queued pool writes, two decrements of one successor, a
forced sweeper visit of a deferred entry, and the bit widths of the word,
node, held entry and counts. F3 and F7 would each have stopped the design on
their own account. F7 agrees with the estimate over a longer window in run
017.


8 Review of the Spare Cells and the Credit Excess Flag
======================================================

Release 1.1 adds spare cells to the frozen layout (the Sueca-TSU
Specification, section 8.6) and specifies one functional change for a
metal-only ECO, ``STATUS.CREDIT_EXCESS`` (Sueca-TSU Credit Excess Flag).
Both were reviewed in the same way, against the requirements and the two
documents alone, with small netlists of the change's cone timed at SS with
the constrained kit's capacitance. The following table gives the findings.

=====  ==================================  ========  ==================================  ============================
ID     Failing case                        Severity  Fix or reason                       Covering test or run
=====  ==================================  ========  ==================================  ============================
S1     After an APB reset alone, a write   Serious   The flag judges against the core's  Bench case apb_reset_ctrl
       of ``CTRL`` sends the reset value             copy, as the change asks. The       (both orders and the
       of ``CREDIT_INIT`` to the core, so            outcome and the recovery (write     recovery), which fails on
       the flag judges credits against 16            ``CREDIT_INIT`` with the loaded     the frozen RTL
       while the count runs from the                 value first) are now stated,
       value loaded before.                          section 5.2.
S2     A ``CREDIT_INIT`` write that        Moderate  Outcome stated, section 6.          Bench case init_write
       reaches the core after the load
       edge leaves the flag's outcome
       unstated.
S3     Legalization can move a             Moderate  The kit ECO locks every frozen      eco-spare-check in the
       ``dont_touch`` spare beside a                 cell, spares included, while it     release run
       replaced cell.                                legalizes, so no spare moves.
S4     A used spare cannot be reconnected  Moderate  The metal ECO releases exactly the  The metal ECO's stage and
       while it and its tie net are                  spares and tie pins that it uses,   its change check
       ``dont_touch``, and the spare                 and its check holds the other
       check would fail on a used layout.            spares to the table.
S5     The plan had no procedure for a     Moderate  Plan section 11.2 gives it: base    Run of the metal ECO
       metal-only change, and hold                   layers frozen, no cell added or
       repair, which adds cells, is not              moved, repair only by the choice
       available to it.                              of spares and rerouting, its own
                                                     sign-off.
S6     One ``apb_pclk`` spare flip-flop    Moderate  Every clock domain gets at least    spare-check counts the flops
       in the design cannot build a                  two spare flip-flops, taken in the  by clock
       change that needs two APB state               part that holds most of its
       bits.                                         registers.
S7     A load-enable register on a QN      Minor     NAND2 and NOR2 with joined inputs   None needed
       flop needs two inverters, and a               serve as further inverters,
       group holds two.                              section 8.6.
S8     While words are out, a surplus      Minor     Section 1 states when the flag is   Bench case excess
       credit is flagged only once the               set.
       count shows it.
S9     The counter's edge R - 1 narrows    Minor     Stated as an amendment that the     Bench case core_reset
       the interface specification.                  frozen counter follows.
S10    The credit sampled at e0 is         Minor     Row rewritten.                      Bench case core_reset
       described two ways.
S11    "A credit and a dispatch at one     Minor     Rows name the edge at which the     Bench case dispatch_edge
       edge" reads as the ``disp_valid``             word takes its credit.
       edge.
S12    A STATUS write abandoned by an APB  Minor     Section 5.2 amends the interface    Bench case apb_reset
       reset clears, which the interface             specification, section 8.2, for
       specification does not say.                   both bits.
=====  ==================================  ========  ==================================  ============================

The cone of the change was found buildable from about five groups (2
flip-flops, 8 AO22, 10 inverters, 3 XOR2, 3 XNOR2 and a few two-input
gates), with the comparator and the flag's logic checked exhaustively, and
with about 500 ps of setup slack at SS when its spares lie within the
plan's distance of the credit counter. Spreading the groups in four
directions gave nets of 120 to 140 um, which break the slew limit, so the
spares must be chosen between the logic that they join. Tapping a frozen
counter bit with a long branch adds up to about 60 ps to that bit's own
paths, which the run of the metal ECO reports.


9 Review of the Walk Start Priority
===================================

The walk start's priority over decrements and the walker's choice between
its two oldest decrements (Sueca-TSU Specification, sections 2.3 and 2.6)
were reviewed against the requirements, the specification and the interface
specification alone, with edge-by-edge cases and a cycle model of the
text's rules. The following table gives the findings.

=====  ==================================  ========  ==================================  ============================
ID     Failing case                        Severity  Fix or reason                       Covering test or run
=====  ==================================  ========  ==================================  ============================
A1     The interface promised acceptance   Serious   Interface section 4.1 and plan      Bounds bench, cmpl_rate_0 to
       at every edge under average                   section 2.6 now state the limit of  cmpl_rate_3 and
       conditions. A run with one pending            one walk start per edge and only    cmpl_rate_none
       append, or with lists of 4, 1, 1,             the case that holds: consecutive
       1, 1, 0, 0, 0 links, loses edges              identifiers, at most one link
       that completions at every edge                each, any successor distance.
       never give back (8 in 11
       accepted).
A2     The condition counted released      Serious   Part of A1. The text counts links.  As A1
       successors, while the walker makes
       one decrement per link.
A3     Near the linked stream's rate, a    Moderate  A walk start goes ahead only while  Workload run over seeds 1 to
       walk start that wins can cost a               the decrement queue holds fewer     6 with and without the
       decrement slot that the full node             than 4 entries, so the rule never   limit, loop stalls counted
       loop cannot make up, and in a                 stalls the loop (plan section       (run 025)
       cycle model of the text the loop              2.3).
       kept stalling (backlogs of 165 and
       366 in 2 of 10 sequences).
A4     A later completion's walk start in  Moderate  Stated in plan section 2.6. The     Testbench, races run
       the successor's macro at the                  testbench's case of 25 has no such
       decrement's edge, with two                    walk start.
       completions waiting, makes the
       pending-append bound 26.
A5     A walk start or decrement in the    Moderate  The table's premise now excludes    Testbench, latency and sweep
       task's macro at its token's edge              walker operations in that macro at  runs
       makes the exact figures 9, 10 and             the token's edge. This held before
       7 of interface section 6.4 one                the change as well.
       higher.
A6     The completion queue's depth and    Minor     Plan section 2.3 gives the 4-entry  None needed
       what counts as a waiting                      queue and leaves out the
       completion were not stated.                   completion taken at its acceptance
                                                     edge.
=====  ==================================  ========  ==================================  ============================

The review found these to hold: ``cmpl_to_disp_cycles`` of exactly 8 with
other tasks' appends queued, ``desc_to_ready_cycles`` of 7, the 25-cycle
bound with no walk start between, the decrement queue's depth, forwarding of
two decrements of one count in consecutive cycles, the release order
statements of the interface, the progress argument of section 2.9, and
the urgent link write. The urgent link write's holding buffer, resets and rows 3 and 5 of
interface section 6.4 were not modelled.


10 Review of the Intake Latency Change
======================================

The writer's early close, intake's list of the oldest running tasks, the
reader node's floor and the sweeper's give-way, pause and resume (Sueca-TSU
Specification, sections 2.1, 2.2, 2.8 and 5) were reviewed against the RTL,
with probes in the bounds testbench and the testbench's runs over further
seeds. The following table gives the findings.

=====  ==================================  ========  ==================================  ============================
ID     Failing case                        Severity  Fix or reason                       Covering test or run
=====  ==================================  ========  ==================================  ============================
B1     The interface's condition for the   Moderate  Interface section 6.3 now names     Bounds bench,
       bound named tasks accepted ahead              the line's last writer, which is    writer_running_1 (pass) and
       of the oldest listed reader, but a            the floor of the readers pushed     writer_reading_among (listed
       node pushed behind a live writer              behind it.                          miss)
       takes that writer as its floor. A
       running task accepted between the
       line's last writer and its readers
       lies inside every node's range, so
       the writer read the whole list (42
       cycles).
B2     The burst run failed at seed 3      Moderate  Pushes onto another entry of the    Testbench, burst run over
       (walk behind queued writes, -8                visit's chain no longer restart     seeds 1 to 13, and random,
       edges). Readers pushed onto a                 it, a visit cut off at an entry     stream, exhaust, sweep,
       chained entry every 6 cycles made             with a reader list resumes at its   races, workload and latency
       the visit of the chain's home                 first node, a live node's decision  runs over seeds 1 to 12, all
       entry start again each time, the              is kept when a lookup takes the     pass; sweeper bench,
       credit rose, and the forced visit             bank, and a pause is paid, with a   long_visit
       held bank 0 for about 130 cycles              visit forced when it must start
       ahead of the task that the case               again after a paid pause.
       times. Seed 10 failed the same way
       before the pause was paid.
B3     Interface section 6.3 said that a   Moderate  The section now says that a forced  None needed
       lookup waits at most one cycle for            visit holds the bank as a lookup
       the sweeper, which is false for a             does.
       forced visit.
B4     A writer that closes at its first   Minor     Stated in interface section 6.3.    Bounds bench,
       node after a sweeper write reaches                                                writer_running_1 (8 in every
       9, the bound itself.                                                              round)
=====  ==================================  ========  ==================================  ============================

The review found these to hold: compaction of intake's list with one walk
start a cycle, a task passed over when its walk starts in the cycle that the
scan finds it, allocation in the same cycle, the floor rules behind a
writer, behind an inline reader and through the head node, a stale floor
standing for rank 0, one last record per lookup, the sweeper's single
changed word and its flush before a lookup, and which lookups may change a
paused visit's words. Generation aliasing of floors rests on the sweeper
interval of section 5, as the other references do, and was not examined
further.
