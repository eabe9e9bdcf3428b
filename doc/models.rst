=====================================
Sueca-TSU Dependence Protocol Models
=====================================

1 Design
========

The dependence scheme is checked in two Murphi models. ``model/tsu_messages.m``
describes the protocol as messages between the intake, the address banks, the
link engine, the task table, the successor pool, the ready queue and the
completion walker. Each unit step is atomic, and every interleaving of the
steps is explored. The link engine has two append lanes, each a channel with
its own order: a lane queue, one append sent to the task table and one result
on its way back. Pool writes wait in a write queue and reach the macro content
one write at a time. ``model/tsu_pipeline.m`` describes the same units clock
cycle by clock cycle. It has the bank's read-modify-write with its chain,
inline reader and reader list and its reuse of dead words, two task-table
macros with a read-modify-write stage and forwarding each, the two lanes with
their stage and result registers, the registered token pick and the pool's
node offers. The environment picks the descriptor, the completion and the
sweeper slot in every cycle.

Both models run at the smallest size at which requests collide. Two
identifiers are enough for reuse, and two addresses share one home index in
one bank, so a chain always forms. Two appends of one task can then go to
both lanes, to a live predecessor and to a dead reference of the task's own
earlier generation. Two links made in both lanes need three live tasks, so a
third message run has three identifiers on one line. The lane of a record is
its predecessor's identifier modulo 2, which stands for identifier bit [1].
The following table gives the sizes.

.. table:: Model sizes

   ======================== ============== ============= ============== ====================
   Parameter                Messages       Messages,     Pipeline       Hardware
                                           lanes
   ======================== ============== ============= ============== ====================
   Task identifiers         2              3             2              512
   Generations              2              2             2              1,024
   Addresses                2              1             2              2\ :sup:`34` lines
   Banks                    1 (2 in a      1             1              8
                            second run)
   Home entries per bank    1              1             1              128
   Overflow words per bank  3 (2 with 2    2             3              128
                            banks)
   Task-table macros        one per        one per       2              4
                            identifier     identifier
   Append lanes             2              2             2              2
   Lane queue               1              1             1              2
   Pool nodes               2              2             2, one per     1,024 in 4 macros
                                                         macro (1 in a
                                                         second run)
   Pool write queue         2 entries      2 entries     none           8 entries
   Lookup queue per bank    2              2             2              crossbar FIFO
   Record channel per bank  3              3             1              rec_valid/rec_ready
   Operand modes            none, in, out  none, in, out none, in, out  none, in, out, inout
   ======================== ============== ============= ============== ====================

The models have no bound on the number of tasks. Identifiers are allocated
cyclically for as long as the environment supplies descriptors, so reuse and
generation wrap occur on every long path.

2 Properties
============

Both models check the same properties. A reference ghost keeps the operand
modes of every task in flight and whether its completion was accepted. The
ghost is cleared when the identifier is freed.

.. table:: Checked properties

   ================= ==========================================================
   Property          Check
   ================= ==========================================================
   Order             At dispatch, no older task in flight that conflicts with
                     the dispatched task has had its completion accepted yet.
                     Two tasks conflict when they share an address and one of
                     them writes it.
   Data              A task's count plus its pending links minus the token
                     equals the links still to be walked that name it. This
                     includes decrements in flight and links whose result has
                     not reached the lane. A link joins an older task to a
                     later conflicting one. No two tasks have more links
                     between them than common addresses. A live writer
                     names a task that writes the line, and a live inline
                     reader or reader node one that reads it.
   Lost or duplicate Every used pool node is in exactly one list or in the
   link              walk in progress. A free node is in none and is reserved
                     by one append at most.
   Written node      In the message model, a used node without a queued write
                     holds the link that the task table made. The walker reads
                     a node only after its writes.
   Leak              Every used overflow word is linked exactly once from a
                     chain, a reader list or the bank's reader walk. A free
                     word is never linked. Each address has at most one entry,
                     and an entry in use holds a reference or a reader list.
   Unexpected        A record for a task that is not linking, a token,
   message           decrement, init or walk for a word in the wrong state or
                     generation, a pool write to a free node, and a cached
                     tail that disagrees with the pool, are errors.
   No deadlock       The verifier's deadlock check, and a liveness property:
                     from every reachable state, a state can be reached in
                     which every identifier, node, overflow word, queue, lane
                     and register is free.
   ================= ==========================================================

The liveness property is reachability of the free state from every state. It
shows that exhaustion of identifiers, nodes or overflow words never traps the
block. It does not show that every schedule gets there, because the models
assume no fairness.

3 Message Model
===============

The intake accepts a descriptor when the next identifier in order is free and
its tracker entry is idle. It sets ``task_busy`` and ``task_active``, opens the
tracker entry with one count per lookup, queues the task's init and queues one
lookup per operand in its bank. The init writes the task word (LINKING, count
1, the new generation) in a later step. The generation is derived as in the
RTL: ``current_gen(id)`` is ``alloc_epoch`` below ``alloc_ptr`` and
``alloc_epoch - 1`` from it on.

A bank lookup is one step. It starts while one overflow word is free and
the channel has room for its records. A lookup that finds no entry emits one
record without a predecessor. It creates the entry in the first word of its
path that is not in use or holds neither a live reference nor readers,
keeping that word's chain pointer. Without such a word it takes over the
last entry if that entry's list is one dead node, and otherwise appends a
new overflow entry to the chain. A reader's new entry holds it inline.

An ``in`` lookup that finds its entry becomes the inline reader when the
entry holds no live reference, and keeps the list. Behind a live inline
reader it overwrites a dead head node or pushes a node, and behind a live
writer it emits the writer and pushes a node. An ``out`` lookup emits the
live reference, writer or inline reader alike, and every live reader node,
frees the nodes, and becomes the writer. A dead last node still closes the
lookup, and it names its reader as the predecessor once an earlier record
of the lookup has gone to a lane. The final record carries ``last``.

The link engine takes one record of a bank per step. A record without a
predecessor closes its lookup. Any other record goes to the lane of its
predecessor, and one without ``last`` adds one to the open count. A lane sends
its head with a node that it reserves. The task table appends to a
predecessor whose word has the record's generation and has not started its
walk, taking the reserved node, and otherwise rejects the record. The result
returns to the lane, which subtracts one from the open count and queues the
link's two pool writes. The token step adds ``links - 1`` to the count once
the open count is zero and the init is written. Each pool write is done in a
step of its own, after every earlier queued write to the same node.

The walker accepts a completion for a dispatched task, marks it WALKING and
detaches its list. Once no write for that list is queued or returning, it
takes one node per step, decrementing the successor and freeing the node. The
sweeper may visit, at any step, any entry that holds a dead writer, a dead
inline reader or a dead reader node. The visit clears the dead reference,
unlinks and frees the dead nodes, and frees an entry left with no reference
and no readers, except that a home word keeps its chain pointer.

4 Pipeline Model
================

One rule is one clock cycle. Every unit computes from the registers at the
start of the cycle, and the following table lists the per-cycle behaviour.

.. table:: Pipeline per cycle

   ================ ==========================================================
   Unit             Cycle behaviour
   ================ ==========================================================
   Intake           Accepts a descriptor, opens the tracker entry, queues the
                    init and pushes the lookups into the bank queue.
   Bank             Idle: sweeper visit, or the home read of a lookup while
                    an overflow word is free. Search: compare, then a chain
                    read, or the write-back with the first record out.
                    Head: the head node behind a live inline reader,
                    overwritten if dead. Peek: the head node of a last entry
                    with a list and no live reference, taken over if it is
                    one dead node. Write: one cycle for a reader node or a new
                    chained entry. Readers: one reader node per cycle, a
                    record out for a live node or a closing dead one, node
                    freed. A full channel stalls the bank.
   Link engine      Takes the channel's record: a record without a predecessor
                    closes its lookup, others go to their lane. Each lane
                    requests an append for its head with a reserved node, or
                    alone without a node when none is offered. A result is
                    resolved in the cycle after the stage. The token pick is
                    registered from the flags after the edge.
   Task table       One macro per identifier, each taking one op per cycle in
                    the order decrement, walk start, token, append, init. The
                    op granted in cycle *n* reads the macro at edge *n* and is
                    modified and written in cycle *n+1*. A write at the same
                    edge as the read is forwarded.
   Pool             One node per macro. An offer is registered from the free
                    node and withdrawn for a cycle after a take. Lane 0
                    reserves the lowest offer and lane 1 the highest, skipping
                    a macro that a stage takes in that cycle. A single offer
                    goes to a lane with a head, in turn.
   Walker           Completion, then walk-start through the stage, then one
                    node per cycle into a one-entry decrement slot.
   Ready, dispatch  FIFO of identifiers, one dispatch per cycle, credits
                    always available.
   ================ ==========================================================

The bank judges liveness from the flags at the start of the cycle in which
the read data arrives, so a walk start in the stage of that cycle is seen a
cycle later, as in the RTL. Each lookup takes the bank cycles of the RTL for
its kind. The model makes a lookup's writes in the cycle that decides them
and then waits out the write cycle, and a writer's entry is written in its
search cycle rather than with its last reader node. Nothing reads the bank
in between, because it runs one lookup at a time and the sweeper runs only
between lookups.

The two identifiers sit in different macros and different lanes, which is
the case of two identifiers whose bits [1:0] differ in bit 1. Every op on a
task then contends with the other ops on that task only, and forwarding
applies to every back-to-back pair on a macro.

5 Results
=========

The following table gives the figures from one ``make model`` run (rumur
2025.02.02, verifiers built with ``-O2 -mcx16``, four threads) on the banks
with the inline reader and the reuse of dead words. That run took 16 minutes
32 seconds with the known-bad variants and the compilation. Each check ran
inside its five-minute limit.

.. table:: Model runs

   ================== ============================== ============ ========== =======
   Run                Configuration                  States       Time       Result
   ================== ============================== ============ ========== =======
   ``messages``       as in section 1, liveness      1,475,817    69 s       pass
   ``messages_banks`` two banks, 2 overflow words    573,645      32 s       pass
   ``messages_lanes`` three tasks, one line          381,139      15 s       pass
   ``pipeline``       as in section 1, no liveness   1,778,031    38 s       pass
   ``pipeline_node``  one pool node, no liveness     1,821,719    39 s       pass
   ``pipeline_live``  liveness, sweeper fixed        1,042,847    101 s      pass
   ================== ============================== ============ ========== =======

Every message run also checks liveness. The three-task run is the only
message run in which two lanes make links at once and the pool runs out
while a predecessor is live, as its variants "shared node" and "replay
waits" show. It is also the only run with three readers of one line, which
the variants "reuse live head" and "inline overwrite" need. The pipeline
run with one pool node is the only pipeline run in which an append goes
without a node and is sent back. An error placed on that path was reached
after 14 cycles with one node and never with two.

Every check is shown to fail once on a bad input. ``make model`` builds the
variants in the following table from the same sources, each with one or two
constants changed, and passes only if each stops on the property named. It
runs them on one thread, so that the trace is the shortest.

.. table:: Known-bad variants

   ============================== ======================================== =====
   Variant                        Caught by                                Steps
   ============================== ======================================== =====
   lookup skips the chain when    one entry per address                    13
   the home word is empty
   append ignores WALKING         every used node is in exactly one list   21
   (messages)
   no token                       count equals the links still to be       3
                                  walked
   no generation guard            live references name tasks with the      22
                                  matching mode
   2 overflow words, 1 bank       deadlock                                 24
   last only: the open count      order at dispatch                        36
   holds lookups, not records
   appends ignore inits           order at dispatch                        12
   write order: queued pool       a node without pending writes holds its  20
   writes in any order            link
   walk ignores writes            walk reads a node before its write       15
   shared node (three tasks): a   every free node is reserved once at      19
   lane ignores the other lane's  most
   reservation
   split lanes (three tasks):     a node without pending writes holds its  20
   lane by successor              link
   replay waits (three tasks):    deadlock                                 66
   the rule of this release
   no forwarding in the task      token for a task that is not linking     4
   table stage
   append ignores WALKING         every used node is in exactly one list   10
   (pipeline)
   no token (pipeline)            count equals the links still to be       4
                                  walked
   last only (pipeline)           record for a task that is not linking    24
   no taking: a lane reserves     every free node is reserved once at      23
   the node that a stage takes    most
   reuse live head (three         order at dispatch                        25
   tasks): a reader overwrites a
   live head node
   writer skips inline: a writer  order at dispatch                        9
   ignores the inline reader
   inline overwrite (three        order at dispatch                        17
   tasks): a reader overwrites a
   live inline reader
   sweep live inline: the         order at dispatch                        10
   sweeper clears a live inline
   reader
   takeover live: a new entry     order at dispatch                        19
   takes over an entry whose one
   node is live
   writer skips inline            order at dispatch                        8
   (pipeline)
   sweep live inline (pipeline)   order at dispatch                        9
   takeover live (pipeline)       order at dispatch                        16
   ============================== ======================================== =====

6 Decisions
===========

The models needed the following rules, which the RTL must keep.

1. A home word that the sweeper empties keeps its chain pointer. A lookup
   searches the home word and the whole chain before it creates an entry
   (variant "lookup skips the chain"). The new entry takes the first word of
   the path that holds no live reference and no readers, keeping its chain
   pointer. Otherwise it takes over the last entry or is appended at the end
   of the chain (rule 19).
2. A lookup needs at most one overflow word, a reader node or a new entry,
   and starts only while one is free, even when it needs none. It never gives
   the bank back once started.
3. Each bank needs at least two overflow words per lookup that one task can
   send to it, less one. A chained entry stays in use while its list holds a
   live node, after the reference that created it has died, so one lookup
   can hold two words. With four operands that is seven. With fewer words the
   oldest task in flight can wait for a free word while its own earlier
   lookups hold them all (variant "2 overflow words", in which the lookup
   would have taken the empty home word). The 128 words of a bank are far
   above this limit.
4. The init has the lowest priority in its macro, so the token and every
   append wait for it. The token waits through the tracker's init flag. An
   append waits while the init of its predecessor or of its successor is
   queued. Without the first wait the append finds the predecessor's old word
   and is rejected, and the link is lost. Without the second a walk can
   decrement a word that its init then overwrites (variant "appends ignore
   inits").
5. The lookup tracker holds the task's generation from ``alloc_gen``. The
   token op takes its generation from there, because the init may still be in
   the stage when the token is requested.
6. The records of one lookup can resolve out of order in the two lanes. The
   open count therefore holds every record taken without ``last`` as well as
   every lookup in progress, and the token waits until it is zero. Counting
   only the records with ``last`` releases a writer while its append to a live
   reader is still in the other lane (variant "last only").
7. Appends to one predecessor go through one lane, in the order in which the
   lane took their records. The two lanes' results reach the write queue in
   either order, so only the order within a lane keeps the two writes of one
   node in the order in which the task table made them (variant "split
   lanes"). The RTL's lanes have equal latency, which the models do not rely
   on.
8. Each lane reserves its node when it sends the append, and the stage takes
   exactly that node. Two reservations never name one node: the lanes take
   the lowest and the highest offer, a single offer goes to one lane, and a
   lane skips the pool macro that a stage takes in that cycle, whose offer is
   still shown (variants "shared node" and "no taking").
9. With no node offered, one append goes alone without a node, and nothing
   else is sent until it has resolved. A live predecessor sends the record
   back to the front of its lane. That record may go again without a node
   while none is offered, because its predecessor can complete without
   freeing a node, and the nodes freed meanwhile can go to the other lane
   (variant "replay waits", bench case 9).
10. A queued pool write waits only for the writes queued ahead of it for the
    same node (variant "write order"). The walker reads a list only when no
    write for it is queued or returning from the task table (variant "walk
    ignores writes").
11. Walk-start marks the word WALKING in the stage and hands its head and tail
    to the walker. The word stays WALKING after the walk, and the init accepts
    WALKING or FREE, so the walk needs no write at its end. ``task_busy``
    clears when the tail node is read, or at walk-start for an empty list.
12. The walker reads the next node only when its decrement slot is empty or is
    granted in that cycle.
13. Writes from the task-table stage leave the ready-link field unchanged, so
    that the ready queue's own writes of that field are never overwritten with
    stale data.
14. A reference must leave the banks before its identifier has been allocated
    1,024 more times, about 524,000 allocations in all. Otherwise a stale
    reference matches a live task (variant "no generation guard"). The models
    stand for the sweeper's visiting interval with a guard at intake. The
    specification derives that interval from the guaranteed sweeper slot.

15. Liveness is judged in the cycle in which the word's read data arrives,
    from the flags at the start of that cycle. A reference judged dead stays
    dead while rule 14 holds, so its word can be reused at once. A reference
    judged live whose walk starts before the write-back stays in the bank as
    a dead reference, and an append to it is rejected.
16. A reader overwrites the reference field only when it holds no live
    reference (variant "inline overwrite"). Behind a live inline reader it
    overwrites the head node only when that node's reader is dead (variant
    "reuse live head"), and keeps the node's next pointer. It never emits the
    inline reader.
17. A writer emits a live inline reader in the record of the reference field
    and replaces it in the same write-back (variant "writer skips inline").
18. The sweeper clears an inline reader only when it is dead, as it does a
    writer (variant "sweep live inline").
19. A new entry takes over the last entry of its path only when that entry
    has no live reference and its list is one dead node, which is freed
    (variant "takeover live").
20. A writer's records skip dead reader nodes, but a dead last node closes
    the lookup. It goes with its reader as the predecessor once an earlier
    record of the lookup has gone to a lane, so that the link engine holds
    the token behind that record (rule 6), and without a predecessor
    otherwise.

The link engine first kept rule 9 only in part: a record sent back went
again only with a node, which is the "replay waits" variant. Its deadlock
needs the other lane to take every node freed while the record waits at the
head of its lane. The RTL now lets a record sent back go again without a
node while none is offered, as rule 9 states.

7 Bench Cases
=============

Each counterexample is a directed testbench case. Edges are counted from the
first acceptance, and the RTL's own latencies shift them. The testbench
should therefore sweep the named event over a few edges around each case.

1. **Append behind a walk.** A reads X. B writes X and is accepted 4 edges
   after A. A is dispatched, and A's completion is accepted in the cycle in
   which B's reader record for A reaches the link engine. The walker wins the
   arbitration, so walk-start enters the stage one cycle ahead of B's append.
   B must be dispatched exactly once, after A's completion. Every identifier
   and node must then return to free (STATUS.IDLE, TASKS_IN_FLIGHT = 0).
2. **Token and append back to back.** A writes X. B reads X and is accepted on
   the next edge. A's token and B's append to A reach the stage in consecutive
   cycles, and the append depends on the forwarded word. A must be dispatched
   exactly once, and B only after A's completion.
3. **Chain after an empty home word.** X and Y share a bank and a home index.
   T1 reads X, and T2 reads Y, which gets an overflow entry. T1 completes, and
   the sweeper empties the home word. T3 then writes Y, and T3 must not be
   dispatched before T2 completes.
4. **Overflow words exhausted.** A read-only stream over more than 128 lines of
   one bank is sent, with completions held back until intake stalls. The
   completions are then released. Intake must resume, and every task must be
   dispatched.
5. **Pool exhausted.** A writes four lines. About 256 tasks each read all four,
   so that A's list fills the pool while A's completion is held back. The
   following appends must wait without loss. After A completes, every task
   must be dispatched, and the pool must return to 1,024 free nodes.
6. **Last record in the other lane first.** D and L read X, and D completes,
   while L's completion is held back. D's identifier has bit 1 clear and L's
   has it set. W then writes X before the sweeper has visited X, so W's
   lookup emits the record for L first and the one for the dead D, with
   ``last``, after it. Lane 1 is kept busy with appends to other
   predecessors with bit 1 set, so D's record resolves first. W must not be
   dispatched before L completes.
7. **Reservation beside a take.** The pool is filled as in case 5, less two
   nodes in different pool macros. A writes X and B writes Y, with bits 1 of
   their identifiers different. C reads X and Y, in different banks, so that
   its two appends start in one cycle or in consecutive cycles. Neither may
   take the other's node: C must be dispatched after both A and B complete,
   and the pool must return to 1,024 free nodes.
8. **Init behind other operations.** T0 reads X, and T1 writes X on the next
   edge. T0's init is held back in its macro by a run of decrements and walk
   starts on identifiers of that macro, from completions released just
   before. T1's append to T0 must wait for T0's init, and T1 must not be
   dispatched before T0 completes.
9. **Record sent back after its predecessor completes.** This case comes from
   the three-task run with the rule of this release. The pool is filled as in
   case 5 with A's completion held back. P writes Y, which no other task
   touches, and P's completion is held back too. S reads Y, and its append to
   P goes without a node and is sent back. P's completion is then released,
   and its walk frees no node. S has no predecessor left, so it must be
   dispatched while A's completion is still held back. With the rule of this
   release S waits for A. In the model the nodes were held by S's own
   successors, and S never became ready.

10. **Live head node behind a live inline reader.** R1 and R2 read X, so R1
    is held inline and R2 in the head node. R3 reads X while both are live
    and must push a node of its own. R1 completes, and W then writes X. W
    must not be dispatched before R2 and R3 complete.
11. **Writer behind a live inline reader.** R reads X, which has no entry, so
    R is held inline. W writes X while R's completion is held back. W must
    not be dispatched before R completes.
12. **Reader behind a live inline reader.** R1 reads X and is held inline.
    R2 reads X while R1 is live, and W writes X. W must not be dispatched
    before both readers complete.
13. **Sweeper over a live inline reader.** R reads X, and its completion is
    held back over several sweeper visits of X's home entry. W then writes X
    and must not be dispatched before R completes.
14. **Entry over a live reader node.** X and Y share a bank and a home index.
    P writes Y, and R reads Y, so R's node sits in Y's list. P completes and
    the sweeper clears its reference. T then reads X and writes Y, while R's
    completion is held back. T's lookup of X must append a new entry, and T
    must not be dispatched before R completes.

Cases 1 to 5 come from the first model runs. Cases 6 to 8 are the failing
states of the variants "last only", "shared node" with "no taking", and
"appends ignore inits", and cases 10 to 14 those of the variants of rules
16 to 19, which the design must not reach.

The following table names the testbench run and task that cover each case.
Where the task differs from the case, the difference is given.

====  ===========  ============================  ==========================================
Case  Run          Task                          Difference
====  ===========  ============================  ==========================================
1     races        ``mutB_append_behind_walk``   None. The completion is swept over 0 to 10
                                                 edges after the writer's acceptance.
2     races        ``mutB_token_then_append``    None. The reader follows at 1 to 4 edges.
3     sweep        ``sweep_give_way``            The empty home word heads a chain to a
                                                 held writer, and a reader of the chained
                                                 line must wait for it.
4     exhaust,     ``run_exhaust`` (overflow     Readers of four lines are held until
      readonly     words), ``run_readonly``      intake stalls. The read-only run names
                                                 more distinct lines than the overflow
                                                 words hold, without holding completions.
5     exhaust      ``run_exhaust`` (pool nodes,  The pool is filled by a chain of writers
                   successors)                   behind one held writer.
6     races        ``mutB_last_record_first``    The reader that completes early is held
                                                 instead, and its lane is kept busy, so
                                                 the writer's last record resolves first.
7     burst        ``burst_single_offer``,       The pool is not filled to two nodes. Both
                   ``mutB_single_offer_round``   lanes hold records while the pool offers
                                                 one node, and the link engine's assertion
                                                 on reserved nodes checks every edge.
8     races        ``race_held_init``            None.
9     races        ``mutB_sent_back_record``     None. The pool is filled by a chain of
                                                 256 writers.
10    sweep        ``case10_inline_and_nodes``   None. In every bank the writer follows
                                                 the inline reader's completion at once
                                                 or 1,200 cycles later, beyond one pass
                                                 of an idle bank's sweeper, and either
                                                 listed reader completes first.
11    sweep        ``inline_reader``             The writer arrives with a second held
                                                 reader (offset 7).
12    sweep        ``inline_reader``             None (offset 7).
13    sweep        ``sweep_pass``                The held inline reader of each line stays
                                                 through 1,500 cycles of sweeper visits
                                                 before its writer arrives.
14    sweep        ``reuse_entry``               The new line meets an entry whose writer
                                                 has completed while its only reader is
                                                 held.
====  ===========  ============================  ==========================================

8 Omissions
===========

The models leave the following out. The testbench or the specification
covers each one.

- The ready queue is a FIFO of identifiers and not the list linked through the
  task table. Its masked link writes are therefore not checked against the
  stage (rule 13), and its hold on the token while three ready tasks wait to
  be linked is left out.
- Dispatch has no credits, payload store or fixed delay. The pipeline model
  dispatches in the cycle after a task becomes ready.
- Configuration, APB, clock domains and resets are left out. A core reset in
  mid-traffic and a stale completion after it are left to the testbench.
- The intake merge is taken as given. A descriptor names each address at most
  once, with one mode. ``inout`` behaves as ``out`` at the bank and the link
  engine, so both models leave it out.
- The crossbar, the lookup tracker's indexing by ``id[5:0]`` and its stall are
  collapsed into one queue per bank and one tracker entry per identifier.
  The init queue of each macro holds one identifier, because every identifier
  has a macro of its own.
- The lane is the predecessor's identifier modulo 2, and the lane queue is
  one deep. The message model keeps room in the write queue for each append
  in flight, one step at a time, rather than for two more.
- The pipeline model has one bank and a pool without port conflicts. Its
  appends write the pool at once, so it has no write queue, and the walker's
  wait for queued writes and their order per node are checked in the message
  model only. The link engine's assertions check them in the RTL.
  It offers completions only for dispatched identifiers, because the dropped
  completion changes no state.
- The message model has no stale completion and no drop counter.
- A sweeper visit is one step, or one bank cycle in the pipeline model. It
  visits any dirty entry, not the home entries in order, and its own cycles,
  its giving way to a lookup, its pause and resume inside a reader list and
  the credit that forces it are left out. The RTL writes a visit's changed
  word before a lookup starts, and a paused visit resumes only where no
  lookup has changed its words, so the atomic visit makes the same changes.
  The RTL's assertions and the sweeper bench check the pause and resume.
  The message model lets it take any step or none. The pipeline safety run
  makes it take every idle bank cycle with an empty queue, and lets it take
  a cycle or not while lookups wait. The pipeline liveness run takes a cycle
  while lookups wait only when no overflow word is free, in place of the
  turns that the RTL gives the sweeper below 4 free words.
- Generations wrap after 2 allocations, with the intake guard of rule 14 in
  place of the sweeper's bounded interval. The interval itself is measured by
  ``make sim-wrap`` on the RTL (run 006), not here.
- The count is a small signed range and not the 11-bit field, and its
  overflow is not checked.
- A writer emits a record for every live reader of the list and closes
  its lookup after the last node. The RTL closes it at the first node from
  which intake's list of the oldest running tasks with an operand of mode
  in shows every reader done, and its assertion checks that no live reader
  follows. The floor that each reader node carries, and intake's list, are
  left out.
- The pipeline model's task table keeps the decrement ahead of the walk
  start, with one decrement slot. The walk start's priority while two
  completions wait, and the choice between the two oldest decrements, are
  left out. They change only when an operation takes its macro, and every
  decrement still reaches its word once.
