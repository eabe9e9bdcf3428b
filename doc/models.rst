=====================================
Sueca-TSU Dependence Protocol Models
=====================================

1 Design
========

The dependence scheme is checked in two Murphi models before its RTL is
written. ``model/tsu_messages.m`` describes the protocol as messages between
the intake, the address banks, the link engine, the task table, the successor
pool, the ready queue and the completion walker. Each unit step is atomic, and
every interleaving of the steps is explored. ``model/tsu_pipeline.m``
describes the same units clock cycle by clock cycle. It has the bank's
read-modify-write with its chain and reader list, and the task table's
read-modify-write stage with forwarding. The link engine's appends, the
walker's walk-start, the token and the decrements all pass that stage. The
environment picks the descriptor, the completion and the sweeper slot in every
cycle.

Both models run at the smallest size at which requests collide. Two
identifiers are enough for reuse, and two addresses share one home index in
one bank, so a chain always forms. The following table gives the sizes.

.. table:: Model sizes

   ======================== ============== ============== ====================
   Parameter                Messages       Pipeline       Hardware
   ======================== ============== ============== ====================
   Task identifiers         2              2              512
   Generations              2              2              1,024
   Addresses                2              2              2\ :sup:`34` lines
   Banks                    1 (2 in a      1              8
                            second run)
   Home entries per bank    1              1              128
   Overflow words per bank  3 (2 with 2    3              128
                            banks)
   Pool nodes               2              2              1,024
   Lookup queue per bank    2              2              crossbar FIFO
   Record channel per bank  3              2              rec_valid/rec_ready
   Operand modes            none, in,      none, in, out  none, in, out, inout
                            out, inout
   ======================== ============== ============== ====================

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
                     includes decrements in flight. A link joins an older task
                     to a later conflicting one. No two tasks have more links
                     between them than common addresses. A live writer or
                     reader reference names a task with that mode.
   Lost or duplicate Every used pool node is in exactly one list, in the walk
   link              in progress or reserved by one append. A free node is in
                     none of these.
   Leak              Every used overflow word is linked exactly once from a
                     chain, a reader list or the bank's reader walk. A free
                     word is never linked. Each address has at most one entry.
   Unexpected        A record for a task that is not linking, a token,
   message           decrement or walk for a word in the wrong state or
                     generation, and a cached tail that disagrees with the
                     pool, are errors.
   No deadlock       The verifier's deadlock check, and a liveness property:
                     from every reachable state, a state can be reached in
                     which every identifier, node, overflow word, queue and
                     register is free.
   ================= ==========================================================

The liveness property is reachability of the free state from every state. It
shows that exhaustion of identifiers, nodes or overflow words never traps the
block. It does not show that every schedule gets there, because the models
assume no fairness.

3 Message Model
===============

The intake accepts a descriptor when the next identifier in order is free and
its tracker entry is idle. It writes the task word (LINKING, count 1, the new
generation), sets ``task_busy`` and ``task_active``, and queues one lookup per
operand in its bank. The generation is derived as in the RTL:
``current_gen(id)`` is ``alloc_epoch`` below ``alloc_ptr`` and
``alloc_epoch - 1`` from it on.

A bank lookup is one step. An ``in`` lookup emits the writer reference and
pushes a reader node. An ``out`` or ``inout`` lookup emits the writer and every
reader, frees the reader nodes, and becomes the writer. The final record
carries ``last``. The link engine takes one record per step. It appends to a
predecessor whose word has the record's generation and has not started its
walk, and otherwise skips the record. The token step adds ``links - 1`` to the
count once the last lookup has resolved. The walker accepts a completion for a
dispatched task, marks it WALKING and detaches its list, and then takes one
node per step, decrementing the successor and freeing the node. The sweeper
may visit any entry that holds a dead reference or no reference, in any state.

4 Pipeline Model
================

One rule is one clock cycle. Every unit computes from the registers at the
start of the cycle, and the following table lists the per-cycle behaviour.

.. table:: Pipeline per cycle

   ================ ==========================================================
   Unit             Cycle behaviour
   ================ ==========================================================
   Intake           Accepts a descriptor, sends INIT to the task table and
                    pushes the lookups into the bank queue.
   Bank             Idle: sweeper visit or home read. Search: compare, then
                    either a chain read or the entry write-back with the first
                    record out. Write: one extra cycle per chain-head or
                    reader-node write. Readers: one reader node read per cycle,
                    one record out, node freed. A full channel stalls the bank.
   Link engine      Token request first, then a held record, then the channel
                    head. A record without a predecessor resolves at once.
   Task table       One macro for both identifiers. The op granted in cycle
                    *n* reads the macro at edge *n* and is modified and written
                    in cycle *n+1*. A write at the same edge as the read is
                    forwarded.
   Walker           Completion, then walk-start through the stage, then one
                    node per cycle into a one-entry decrement slot.
   Ready, dispatch  FIFO of identifiers, one dispatch per cycle, credits
                    always available.
   ================ ==========================================================

Both identifiers share one task-table macro, which is the case of two
identifiers four apart in the RTL. Every op then contends for the same stage,
and forwarding always matters.

5 Results
=========

The following table gives the figures from one ``make model`` run (rumur
2025.02.02, verifiers built with ``-O2 -mcx16``, four threads). That run took
8 minutes 16 seconds with the known-bad variants and the compilation. Each
check ran well inside its five-minute limit.

.. table:: Model runs

   ================== ============================== ============ ========== =======
   Run                Configuration                  States       Time       Result
   ================== ============================== ============ ========== =======
   ``messages``       as in section 1                1,128,035    62 s       pass
   ``messages_banks`` two banks, 2 overflow words    452,644      30 s       pass
   ``pipeline``       as in section 1, no liveness   3,865,197    115 s      pass
   ``pipeline_live``  liveness, sweeper fixed        602,655      51 s       pass
   ================== ============================== ============ ========== =======

Every check is shown to fail once on a bad input. ``make model`` builds the
variants in the following table from the same sources, each with one constant
changed, and passes only if each stops on the property named. It runs them on
one thread, so that the trace is the shortest.

.. table:: Known-bad variants

   ============================== ======================================== =====
   Variant                        Caught by                                Steps
   ============================== ======================================== =====
   lookup skips the chain when    one entry per address                    12
   the home word is empty
   append ignores WALKING         every used node is in exactly one list   14
   (messages)
   no token                       count equals the links still to be       2
                                  walked
   no generation guard            live references name tasks with the      19
                                  matching mode
   2 overflow words, 1 bank       deadlock                                 4
   no forwarding in the task      busy identifiers and task words agree    8
   table stage
   append ignores WALKING         every used node is in one list or        12
   (pipeline)                     reserved by one append
   no token (pipeline)            count equals the links still to be       4
                                  walked
   ============================== ======================================== =====

6 Decisions
===========

The models needed the following rules, which the RTL must keep.

1. A home word that the sweeper empties keeps its chain pointer. A lookup
   searches the home word and the whole chain before it allocates. It takes
   the home word if that is empty, and otherwise inserts a new overflow entry
   at the head of the chain.
2. A lookup checks for its overflow words (a new entry, a reader node or both)
   before it writes anything. Without them it goes back to idle and keeps its
   place. The sweeper takes the bank, and the lookup then restarts from the
   home read, because the sweeper may have changed the chain.
3. Each bank needs at least two overflow words per lookup that one task can
   send to it, less one for the home word. With four operands that is seven.
   With fewer words the oldest task in flight can block on words that its own
   earlier lookups hold (variant "2 overflow words"). The 128 words of a bank
   are far above this limit.
4. The task table grants in the order INIT, walker (walk-start, then
   decrement), link engine. INIT therefore reaches the stage before any token
   of the same task, even for a descriptor with no operands.
5. The lookup tracker holds the task's generation from ``alloc_gen``. The
   token op takes its generation from there, because INIT may still be in the
   stage when the token is requested.
6. The link engine reserves a pool node when it sends an append. With no free
   node it sends the append without one and sends nothing more until the
   result returns. In the stage, a predecessor that is walking or has another
   generation resolves the record without a node, and a live one returns the
   record to be sent again. The records of one task thus resolve in order, so
   the record with ``last`` never overtakes an earlier one.
7. The tracker's pending count falls when a record resolves, and the token is
   requested from the tracker registers in the following cycle.
8. Walk-start marks the word WALKING in the stage and hands its head and tail
   to the walker. The word stays WALKING after the walk, and INIT accepts
   WALKING or FREE, so the walk needs no write at its end. ``task_busy`` clears
   when the tail node is read, or at walk-start for an empty list.
9. The walker reads the next node only when its decrement slot is empty or is
   granted in that cycle.
10. Writes from the task-table stage leave the ready-link field unchanged
    (write mask), so that the ready queue's own masked writes of that field
    are never overwritten with stale data.
11. A reference must leave the banks before its identifier has been allocated
    1,024 more times, about 524,000 allocations in all. Otherwise a stale
    reference matches a live task (variant "no generation guard"). The models
    stand for the sweeper's visiting interval with a guard at intake. The
    specification must derive that interval from the guaranteed sweeper slot.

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
6. **Records resolved out of order.** This case comes from an early run of the
   pipeline model. The engine's wait was then released by any append result,
   so a record sent again for want of a node resolved after a later record of
   the same task that carried ``last``. The tracker was freed before the
   retried record arrived. In the RTL, case 5 reaches this state with a
   second task that still has several records pending when the pool runs out.

8 Omissions
===========

The models leave the following out. The testbench or the specification
covers each one.

- The ready queue is a FIFO of identifiers and not the list linked through the
  task table. Its masked link writes are therefore not checked against the
  stage (rule 10).
- Dispatch has no credits, payload store or fixed delay. The pipeline model
  dispatches in the cycle after a task becomes ready.
- Configuration, APB, clock domains and resets are left out. A core reset in
  mid-traffic and a stale completion after it are left to the testbench.
- The intake merge is taken as given. A descriptor names each address at most
  once, with one mode.
- The crossbar, the lookup tracker's indexing by ``id[3:0]`` and its stall are
  collapsed into one queue per bank and one tracker entry per identifier.
- The pipeline model has one bank, one task-table macro and a pool without port
  conflicts. ``inout`` behaves as ``out`` at the bank and the link engine, so
  the pipeline model leaves it out. It offers completions only for dispatched
  identifiers, because the dropped completion changes no state.
- The message model has no stale completion and no drop counter.
- A sweeper visit is one step, or one bank cycle in the pipeline model. It
  visits any dirty entry, not the home entries in order. The safety runs let
  it take any idle bank cycle or none. The pipeline liveness run fixes the
  policy, and the sweeper there takes every idle bank cycle and no cycle while
  lookups wait in the queue. Without that cut the run took 386 s.
- Generations wrap after 2 allocations, with the intake guard of rule 11 in
  place of the sweeper's bounded interval. The interval itself is measured by
  ``make sim-wrap`` on the RTL (run 006), not here.
- The pool's pending link writes and the rule that a walk waits for them are
  not modelled, because the pool has no port conflicts here. The testbench's
  burst run and two link-engine assertions cover that rule (run 006).
- The count is a small signed range and not the 10-bit field, and its
  overflow is not checked.
