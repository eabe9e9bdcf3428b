=======================
Sueca-TSU Specification
=======================

Sueca-TSU is the task dependence scheduler of one 16-core cluster. It accepts
task descriptors from the cluster's router, finds each task's predecessors
through a hashed address table, keeps a successor list for every task in
flight, and dispatches a task to the cores once all its predecessors have
completed. The block is one flat level, ``sueca_tsu``, in ASAP7 at 850 MHz,
with 18 SRAM macros and an estimated 50,000 placed cells. One level keeps the
crossbar, which spans the block, inside a single timing run.

The scheme follows the hardware task manager described in Implementation of
Nexus: Dynamic Hardware Management Support for Multicore Platforms, chapter 3
(Dependency Resolution) and chapter 5 (Hash Function and Collision
Resolution), with a hashed address table, collision chains, a free list and
per-task predecessor counts. The ports, formats and registers are specified
in the Sueca-TSU Interface Specification, which this document does not
repeat.

Figures in this document are derived unless a run is named. Figures that
rest on the typical-only SRAM views are estimates.


1 Units
=======

The units follow the data flow from the descriptor pins to the dispatch
pins. Each is one module in its own file, and every SRAM, clock gate and
synchronizer is reached through a wrapper. The following table lists them
with their instance names, which the floorplan uses to find the macros.

=================  ===========================  ===========================================
Unit               Instance                     Function
=================  ===========================  ===========================================
Intake             ``u_intake``                 Registers the descriptor, merges equal
                                                addresses, hashes operands, gives out
                                                identifiers, holds three descriptors
Crossbar           ``u_crossbar``               Four lanes into one 4-entry queue per
                                                bank, in descriptor order
Address bank       ``gen_bank[i].u_bank``       One 256x64 single-port macro, one lookup
                                                at a time, chain walk, reader list,
                                                sweeper
Link engine        ``u_link``                   Takes the banks' records, appends links,
                                                tracks lookups, removes the token
Task table         ``u_task_table``             Four 128x64 1R1W macros, one
                                                read-modify-write stage each
Successor pool     ``u_pool``                   Four 256x32 macros, 1,024 nodes, free map
Walker             ``u_walker``                 Completion port, dispatched map, list walk,
                                                decrements
Ready queue        ``u_ready``                  FIFO of ready tasks, linked through the
                                                task table
Dispatch           ``u_dispatch``               Two 256x64 payload macros, credits,
                                                dispatch link
Configuration      ``u_config``                 APB slave, clock crossing, counters
=================  ===========================  ===========================================

The bank count ``NUM_BANKS`` is a package parameter from 6 to 8. The design
is built with 8 banks, and the throughput goal of 2.0 cycles per descriptor
is the eight-bank figure. With 6 banks the goal is 3.0 cycles, as the
requirements allow.


2 Dependence Scheme
===================

2.1 Identifiers, Generations and Liveness
-----------------------------------------

Intake gives out task identifiers in cyclic order from an allocation pointer
``alloc_ptr`` (9 bits). The 10-bit ``alloc_epoch`` counts the wraps of the
pointer, and a task's generation is the epoch at its allocation. Because
every identifier is given out exactly once per wrap, the current generation
of identifier ``id`` follows from the pointer alone:

::

    current_gen(id) = (id < alloc_ptr) ? alloc_epoch : alloc_epoch - 1

Intake keeps two flags per identifier in flip-flops. ``task_busy`` is set at
allocation and cleared when the task's walk ends. ``task_active`` is set at
allocation and cleared when the walk starts. A reference (id, gen) held in a
table is live if ``task_active[id]`` is set and gen equals
``current_gen(id)``. Intake gives out the next identifier only when its
``task_busy`` flag is clear, so it never skips one, and the generation of an
identifier always advances by exactly one between two of its tasks.

Completions touch only the successor lists and the task table, so the banks
keep their bandwidth for intake. References in the address table are
therefore never cleared when a task completes. They are checked when they
are read and removed later by the sweeper (section 2.8).

The rank of an identifier is its place in allocation order, counted from
``alloc_ptr`` (rank 0, the oldest) to the identifier given out last (rank
511). Only a task with a lookup of mode in can be listed as a reader, so
intake flags such tasks at allocation in a vector ``task_reads`` beside
``task_active``, and clears the flag when the task's walk starts. Intake
keeps the two flagged active tasks of lowest rank in a list, oldest first,
together with a scan position ``scan_pos``, an identifier. Every flagged
active task of lower rank than the scan position is in the list. While the
list has room, the scan moves up over at most one aligned group of 32
identifiers per cycle and adds the first flagged active task that it finds.
It stops at ``alloc_ptr`` with ``scan_all`` set, which an allocation clears.
A task leaves the list when its walk starts. The banks use the list to
tell, without reading them, that listed readers have completed (section
2.2). Tasks that only write their lines, or that have no operand, are
never in the list and never delay that.
Ranks are compared without subtraction: an identifier at or above
``alloc_ptr`` has a lower rank than one below it, and otherwise the lower
identifier has the lower rank.

2.2 Address Table
-----------------

Each bank holds 128 home entries (words 0 to 127) and 128 overflow words
(words 128 to 255). An overflow word holds either a chained entry or a reader
node, and a 128-bit free map per bank tracks them. A line's bank, home index
and tag come from the hash of the Interface Specification, section Address
Mapping. The index takes 7 address bits, so the 27-bit tag holds the rest at
every bank count.

The address entry has the following layout.

=======  =====================================================
Bits     Field
=======  =====================================================
[63]     Inline reader: the reference in [34:16] is a reader
[62:36]  Tag, line address [33:7]
[35]     Reference valid
[34:26]  Reference identifier
[25:16]  Reference generation
[15:8]   Reader-list head: [15] valid, [14:8] overflow index
[7:0]    Chain: [7] valid, [6:0] overflow index
=======  =====================================================

The reference field holds the line's writer, or with bit [63] set one of
its readers (the inline reader). Bit [63] is set only together with bit
[35]. An entry is in use while bit [35] or bit [15] is set, and an entry that
is not in use matches no lookup, whatever its tag. The entry therefore has
no valid bit of its own.

The flag takes the bit that held the entry's valid bit. A 24-bit tag would
also free bits at 8 banks, because over GF(2) the bank, the index and line
address bits [33:10] determine bits [9:0]. It frees none at 6 banks, where
the bank is a residue modulo 6 rather than a set of address bits, so the
lookup table below would differ between the two bank counts. A valid bit
adds nothing to the rule that a word with no live reference and no readers
can be reused, so it was taken out instead.

The reader node has the following layout.

=======  =====================================================
Bits     Field
=======  =====================================================
[63:55]  Reader identifier
[54:45]  Reader generation
[44:37]  Next node: [44] valid, [43:37] overflow index
[36:28]  Floor identifier
[27:18]  Floor generation
[17:0]   Zero
=======  =====================================================

The floor is a reader at least as old as every reader listed below the
node when it was written. A node pushed behind a live writer takes the
writer, because the writer emptied the list when it took the line. A node
pushed behind a live inline reader with an empty list takes itself, and one
written over or ahead of a head node takes the head node's floor. A floor
whose generation has passed is replaced by ``alloc_ptr`` with the
generation ``alloc_epoch - 1``, the oldest task in the window, so a floor
is never older than its node by more than 512 allocations.

A bank handles one lookup at a time. It reads the home word, compares the
tag, follows the chain one word per cycle, and writes the entry back at the
edge after its read data arrives. Lookups to one entry are therefore applied
in the order of the bank's queue, without forwarding. The crossbar queues are
filled in descriptor order, so this is acceptance order. A home word that is
not in use but still heads a chain keeps its chain pointer, and a lookup
follows the chain from it before it creates an entry.

The effect of a lookup depends on its mode:

* A reader (mode in) emits the writer reference, if any. If the entry holds
  no live reference, the reader stores itself there as the inline reader and
  leaves the reader list as it is. Otherwise it pushes itself as a new reader
  node at the head of the entry's reader list.
* A writer (mode out or inout) emits the reference in the entry if it is
  live, writer or inline reader alike, and every live reader reference of
  the list, reading and freeing each reader node. It then sets itself as the
  writer and empties the reader list.

A writer does not wait for the nodes of completed readers. Its last record
goes at the entry's read when no active task with a lookup of mode in has a
lower rank than the writer's, and otherwise with the first node whose
readers are all known to be dead. That holds for a node when its reader's
generation has passed, or when the reader's rank is below the scan position
and no task of intake's list lies between the node's floor and its reader
in rank. The lookup then
reads and frees the rest of the list without records, so its bank cycles
are unchanged.

A reader never emits an inline reader, since readers do not wait for each
other. The reader set of a line is its inline reader and its reader list,
so a writer takes the inline reader with the record that it emits for the
reference field anyway, at no extra cycle.

A lookup reuses words that hold only dead references, so that the sweeper
has fewer of them to reclaim:

* A reader that finds a dead writer or a dead inline reader overwrites it
  with itself as the inline reader, in two cycles and without a node.
* A reader behind a live inline reader with a non-empty reader list reads
  the head node first. If the node's reader is not live, the lookup
  overwrites the node with itself and keeps its next pointer, and the entry
  is not written. Otherwise it pushes a new node. A reader behind a live
  writer skips the read, because every reader in that list was linked behind
  the writer and cannot have started its walk.
* A lookup that finds no entry for its line creates it in the first word of
  its path that is not in use or holds an entry with no live reference and
  an empty reader list, keeping that word's chain pointer. A new entry of a
  reader holds the reader inline, so it needs no node.
* If the path has no such word and its last entry has no live reference but
  a reader list, the lookup reads the head node. If the list is that one
  dead node, the node is freed and the new entry is written over the last
  entry, in the last entry's word. Otherwise, or when the last entry has a
  live reference, a new entry is appended to the chain.

Liveness is taken from the flip-flops of section 2.1 in the cycle in which
the word's read data arrives, as the sweeper takes it. A reference that is
dead then stays dead until its identifier's generation comes round again,
which section 5 rules out, so a word judged dead can be reused at once. The
dead entry keeps no information: a later lookup of its old line finds no
entry, which gives the same records as the dead entry would have given. An
inline reader that is live when it is read can start its walk before the
entry is written back. It then stays in the entry or in front of a new node
as a dead reference, as a reader node does.

Every lookup emits at least one record to the link engine. The last record of
a lookup carries ``last``, and a lookup without references emits one record
without a predecessor. The following table gives the bank cycles of each
lookup kind, from its home read until the bank can start the next lookup. A
reader list of k nodes does not count the inline reader.

=======================================  ===========  ========================
Lookup                                   Bank cycles  Macro accesses
=======================================  ===========  ========================
Writer, entry found, no reader nodes     2            read, write
Writer, entry found, k reader nodes      2 + k        2 + k
Reader, no live reference in the entry   2            read, write
Reader, live writer                      3            read, write, write
Reader, live inline reader, no nodes     3            read, write, write
Reader, live inline reader, dead head    3            read, read, write
Reader, live inline reader, live head    4            read, read, write, write
New entry in a free or dead word         2            read, write
New entry over one dead reader node      3            read, read, write
New entry at the end of a chain          one more     pointer write
Head node of the last entry read first   one more     one read
Each chain word read before the match    one more     one read
=======================================  ===========  ========================

A lookup needs at most one overflow word, a new entry or a reader node, so a
bank starts a lookup while one is free.

2.3 Task Table
--------------

The task table holds one 64-bit word per identifier, in four 128x64 1R1W
macros. Bits [1:0] of the identifier select the macro and bits [8:2] the
word. The task word has the following layout.

=======  ============================================================
Bits     Field
=======  ============================================================
[63:61]  State: 0 FREE, 1 LINKING, 2 WAITING, 3 READY, 4 WALKING
[60:50]  Predecessor count, 11-bit two's complement
[49]     Successor list valid
[48:39]  Successor list head node
[38:29]  Successor list tail node
[28:20]  Successor identifier held in the tail node
[19:11]  Ready-queue link
[10:1]   Generation
[0]      Spare
=======  ============================================================

Whether a task has been dispatched is kept in the walker's 512-flop
dispatched map, not in the word.

Every update of a task word passes the read-modify-write stage of its macro.
The stage reads the word at the grant edge and writes the new word at the
next edge, so each macro takes one operation per cycle. When two operations
on one word are granted in consecutive cycles, the macro returns the old word
to the second, and the stage forwards the first one's result instead. The
operations are listed in the following table in their fixed priority order.

==========  ==============  ====================================================
Operation   Requester       Effect
==========  ==============  ====================================================
Decrement   Walker          count - 1. READY if the result is 0 and the state
                            is WAITING.
Walk start  Walker          State WALKING. Returns list valid, head and tail.
Link write  Ready queue     Writes the ready-queue link field.
Link read   Ready queue     Returns the link field and the generation.
Token       Link engine     count + links - 1. READY if the result is 0, else
                            WAITING.
Append      Link engine     On the predecessor. Rejected if the generation
                            differs or the state is WALKING or FREE. Otherwise
                            takes the pool node of the macro chosen at its
                            grant (section 2.4), which becomes the new tail,
                            and returns the old tail.
Init        Link engine     Writes the new task's word: LINKING, count 1,
                            empty list, its generation.
==========  ==============  ====================================================

A link write from the ready queue moves to the top, ahead of the walker's
operations in its macro, when three or more ready tasks wait to be linked,
and the link engine holds its token operations meanwhile, so the ready
queue's holding buffer never overflows. This is the only case in which an
operation goes ahead of the walker.

A walk start goes ahead of a decrement in its macro while two or more
completions wait in the walker's 4-entry completion queue (a completion
taken at its acceptance edge does not count) and the walker's decrement
queue holds fewer than 4 entries. The walker offers its two oldest
decrements, and the older one goes unless its macro is taken, so a
decrement that loses its macro is made up by the next one when the two lie
in different macros. The limit on the decrement queue keeps the rule from
stalling the node loop, so a walk start cannot gain a cycle at the cost of a
link. Without this rule, the walk start of a completion and
the first decrement of the completion three edges before it meet in one
macro whenever the successor lies one identifier below the completing task
modulo 4, the walk start waits, and completions offered at every edge are
taken at three in four edges.

The init has the lowest priority, so a task word can be read by another
operation before its init has written it, and would then still hold the
identifier's previous task. The link engine therefore holds an operation
while the init of any task that it names is queued. A token waits for the
tracker's init flag of its task (section 2.5). An append waits while the
init of its predecessor or of its successor is in its macro's queue. The
predecessor's wait matters when a successor's lookup finds a writer whose
init is held behind decrements of its macro, because the reference is live
from allocation (section 2.1) and the append would otherwise be rejected and
the dependence lost.

The link engine has two append lanes. Lane 0 sends the appends to
predecessors in macros 0 and 1 (identifier bit [1] clear), and lane 1 those
in macros 2 and 3, so each macro sees the appends of one lane only and its
stage still takes one operation per cycle. Two appends can therefore start
in one cycle, in different macros. Inits wait in one 2-entry queue per
macro, so an init held back by a busy macro does not hold back the inits of
the other three, and intake waits for allocation only while the queue of the
next identifier's macro is full.

2.4 Successor Pool
------------------

The pool holds 1,024 nodes in four 256x32 single-port macros. Bits [1:0] of
the node index select the macro and bits [9:2] the word. A node has the
following layout.

=======  =================================
Bits     Field
=======  =================================
[31:23]  Successor identifier
[22]     Next valid
[21:12]  Next node
[11:0]   Zero
=======  =================================

The node needs no generation, because a successor cannot complete, and its
identifier cannot be reused, while it still has a predecessor. A 1,024-flop
free map offers one free node per macro from a register. An offer stays until
it is taken, and a taken offer is withdrawn for one cycle while the map row
settles. The link engine chooses a pool macro for each append anew in
every cycle in which it presents the append, from that cycle's offers, and
the choice takes effect only at the append's grant. Lane 0 takes the lowest
offered macro and lane 1 the highest, leaving out the macros whose offers
the appends in the stage are taking in that cycle. A single offer goes to
one lane with a record, in turn when both have one, and only that lane
presents an append. An append that is not granted, for example because the
walker takes its task-table macro, holds no node, and the offer it was shown
is free for either lane in the next cycle. The two appends granted in one
cycle therefore never take the same node, and the stage takes the offer of
the macro chosen at the grant without choosing again.

With no offer at all, one append goes alone without a node, and nothing else
is sent until its result is back. It is rejected if its predecessor is dead
and sent back otherwise. A record that was sent back may itself go again in
this way. If it waited for a node instead, every node could sit in the list
of its own task, which can't complete before the record is resolved. The
message model found that deadlock with three tasks and two nodes (Sueca-TSU
Dependence Protocol Models, section 6, rule 9).

An append writes the new node and rewrites the old tail node with its cached
successor and the new next pointer, so it costs two pool writes and no read.
The first append to a task with an empty list writes only its new node.
The walker's read always wins its macro, and a link write waits. The writes
wait in an 8-entry write queue, which takes both lanes' results in one cycle.
An entry leaves from the front at the edge after both its writes are done.
The link engine presents an append only while the queue has room for the
results of every append in flight and two more.

Each pool macro takes the oldest queued write for it in every cycle that the
walker does not read it, the new node of an entry ahead of its old tail.
Writes to one node therefore stay in order, and a queued write waits only for
the walker and for the writes queued ahead of it for its macro. With 8
entries of two writes, a write leaves the queue within 16 cycles in which the
walker does not read its macro. An assertion in the link engine checks at
every edge that a macro with a queued write and no walker read takes exactly
its oldest write. Section 2.6 gives the bound that follows at the ports.

2.5 Lookup Tracker, Token and Count
-----------------------------------

The link engine keeps a 64-entry lookup tracker indexed by identifier bits
[5:0]. Each entry holds the task's open count, its count of links made, and
a due and an init flag. Intake gives out an identifier only when its tracker
entry is free.

The open count is the number of the task's lookups still in progress plus
the records without ``last`` that a lane has taken and not yet resolved. It
starts at the number of lookups. A lane that takes a record without ``last``
adds one, every resolved record subtracts one, and so does a record without
a predecessor, which is always the last of its lookup. The records of one
lookup can go to different lanes and resolve out of order, and the count
stays above zero until all of them have resolved. When it reaches zero the
entry is due. The init flag is set when the task's init is granted. At every
edge the link engine registers the lowest entry that is due and initialized
after that edge, so the token request leaves from flip-flops and the pick
over 64 entries runs in the cycle that resolves the last record.

The tracker size follows from the lookup phase, from allocation to the
token. A task's lookups wait in bank queues of 4 entries of 2 to 5 bank
cycles each, and its records then wait for a lane. With 16 entries, intake
waited for the tracker in 24% of cycles (run 009). With 64 entries and
both append lanes the phase measured on the linked stream was at most 72
cycles (99% within 51), and no more than 22 entries were busy (run 011). At
one descriptor every 2 cycles a 72-cycle phase needs 36 entries, and 64
entries cover 128 cycles.

The rules for the count are these:

* The count starts at 1, a token that stands for the task's pending lookups.
* Each successful append adds a link to the tracker entry, not to the word.
* When the last record of the last lookup has been resolved, the token
  operation adds links - 1 to the count. The task is READY if the result is
  0, and WAITING otherwise.
* Each walk of a predecessor decrements the count once per link. The task is
  READY when the count reaches 0 in state WAITING.
* A decrement can reach the word before the token, while the task is
  LINKING. The count can then be 0 or negative, and the task is not released
  until the token has been applied.

The count is 11 bits wide. A task has at most 4 lookups, and each can emit
one writer reference and at most 128 reader references (one per overflow word
of its bank), so a task has at most 516 links. The count therefore stays
within -515 and 516, and the link total within 10 bits.

2.6 Completion Walk
-------------------

The walker takes a completion from its queue, checks the dispatched map and
drops the completion if the task is not dispatched or if its reset epoch is
not the current one. Otherwise it requests a
walk start, which marks the task WALKING and returns its list, and clears the
task's ``task_active`` flag. It then reads one node per cycle. The next
pointer goes from the pool's read data through the 4:1 node select to the
address pins of all four pool macros within one cycle. For each node it
queues a decrement of the successor and frees the node. At the tail, or at
once for an empty list, the walk ends and the identifier's ``task_busy`` flag
is cleared.

An append is pending from its grant until both of its pool writes are done,
and a walk reads no node of its task while an append to that task is
pending. The walker asks in the cycle before it would read the first node,
and the link engine answers from the appends in their result stage and from
every entry of the write queue. An append granted at the edge before the
walk start is then in its result stage, since its writes enter the queue
only at the following edge, and an earlier one is in the queue or done. An
append cannot be granted at the walk start's edge, because the walker has
the higher priority, and one granted later finds the task WALKING and is
rejected. A walk waits for the appends to its own task only.

The wait bounds the release at the ports. The last append that can reach a
task completed at edge c is granted at edge c, and its writes enter the
queue at c + 2. With no other walk in progress the walker reads no pool
macro, so by section 2.4 both writes are done by edge c + 18. The first node
is then read at c + 19 instead of c + 2, and the first released successor's
``disp_valid`` is sampled high at most 25 cycles after the completion,
against 8 without a pending append (section 3.2). A walk start of a later
completion that takes the successor's macro at the decrement's edge, while
two completions wait behind it, adds one cycle. The testbench checks 25 in
this case and exactly 8 for a completion whose task has no pending append
while other tasks' appends are queued.

Walk starts run ahead of the node loop. Up to two started walks wait with
their head and tail, and the next walk reads its head node in the cycle in
which the previous walk's tail node arrives. A walk start therefore costs the
loop no cycle, and the walker follows one link in every cycle while links
remain and its decrement queue (6 entries) has two free places.

The walker starts at most one walk per cycle, so completions offered at
every edge are accepted at every edge only while no walk start waits. A
walk start that waits, for a pending append of its task, for started walks
ahead of it, or for its macro, delays every later completion by one edge,
and the delay is not made up while completions keep arriving at every edge.
With one successor link for each completion and identifiers in acceptance
order, the rule above keeps every walk start on time for every distance
between a task's identifier and its successor's (the completion-rate cases
of the bounds testbench).

2.7 Races Closed by the Design
------------------------------

The following rules close the races between the units. The design review
records the failing cases that led to them.

=================================  ============================================
Race                               Rule
=================================  ============================================
Link appended after the            Walk start and append pass the same stage.
predecessor's walk                 An append to a WALKING or FREE task is
                                   rejected, and a walk reads the tail as of
                                   its start.
Release between two of a task's    The count holds a token until the last
own links                          lookup has been resolved.
Two decrements of one count in     The stage forwards the first result to the
consecutive cycles                 second.
Reused identifier matching an old  The generation must match, and the sweeper
reference                          removes dead references in time (section
                                   5).
Task waiting for itself            Equal addresses in one descriptor are
                                   merged at intake.
Completion for a task not          Dropped, counted and flagged.
dispatched
Completion from before a core      Dropped by its reset epoch (section 7),
reset, for a reused identifier     counted and flagged.
Walk of a list with pool writes    The walk reads no node while an append to
pending, or with an append in its  the task is in its result stage or has a
result stage                       queued write (section 2.6).
Two appends to one predecessor     Both go to the predecessor's lane, in the
                                   order the lane took their records.
Last record of a lookup resolved   The open count holds the token until the
ahead of an earlier one in the     earlier record has resolved (section 2.5).
other lane
Two appends of one cycle taking    The pool macro is chosen in every cycle in
the same pool node                 which an append is presented and taken at
                                   its grant, and a single offer goes to one
                                   lane only (section 2.4).
Record sent back while the pool    It may go again without a node, and is
is empty                           rejected once its predecessor is dead
                                   (section 2.4).
Init of a task behind the inits    A token waits for its task's init by the
of other macros, or behind         tracker's init flag. An append waits while
higher-priority operations of its  the init of its predecessor or of its
own macro                          successor is queued (section 2.3).
Reuse of a dead node or entry      Judged in the cycle of the read. The bank
while its task's walk starts       runs one lookup at a time, and the sweeper
or the sweeper is on it            gives way only once its changed word is
                                   written, and then reads the entry or the
                                   node it was on again (section 2.8).
Lookup of a list whose visit is    A reader pushed onto that entry becomes the
paused                             visit's kept node, and the visit's copy of
                                   the entry takes the new head. Any other
                                   lookup of the home index makes the visit
                                   start again from its home entry.
Writer closing its records while   Every active task with a lookup of mode in
a listed reader is live            below the scan position is in intake's
                                   list, a listed reader is such a task, and
                                   each reader listed below a node lies
                                   between the node's floor and the node in
                                   rank (sections 2.1, 2.2).
Later reader while the inline      Judged in the cycle of the read. A dead one
reader's walk starts               is overwritten. A live one stays, and the new
                                   reader pushes a node without a predecessor.
                                   If its walk starts before the write-back,
                                   it stays as a dead reference.
Writer behind a live inline        The writer emits it in the record of the
reader                             reference field and replaces it in the same
                                   write-back. An append to it after its walk
                                   has started is rejected.
Sweeper clearing a dead inline     The clear is the entry's own write-back.
reader while a reader lookup       The visit either writes it before the
waits for the bank                 lookup starts or gives way before it has
                                   recorded the change, and visits the entry
                                   again later. The lookup reads the entry as
                                   the sweeper left it.
Inline reader whose identifier     Judged by identifier and generation, as a
is given out again                 writer is. The sweeper clears it within the
                                   interval of section 5.
=================================  ============================================

2.8 Sweeper
-----------

Each bank has a sweeper that visits the home entries in index order. A visit
covers the home entry, its reader list, and every chained entry with its own
reader list. The sweeper makes the following changes:

* It clears a reference that is not live, writer or inline reader,
  together with the inline flag.
* It unlinks and frees a reader node that is not live.
* It writes a home entry left with no live reference and no readers back as
  its chain pointer alone.
* It unlinks and frees a chained entry with no live reference and no
  readers.

The sweeper uses idle bank cycles. A visit holds at most one changed word
that it has not written, the entry or the last live node that it keeps,
because it writes the entry at the first live node of a list and any
changed word before it moves down the chain. An idle visit gives way to a
waiting lookup, after writing that word if it holds one, so a lookup waits
at most one cycle for the sweeper. A visit that gives way inside a reader
list resumes at the node that it was on, and one that gives way elsewhere
restarts from its home entry. A lookup of another home index cannot change
the words of the visit's chain. A reader pushed onto the visit's entry is
taken into the paused visit as its kept node, and any other lookup of the
same home index makes the visit restart. A visit whose last decision needs
no write counts as done even when a lookup takes the bank in that cycle,
and a home word that is not in use and has no chain ends its visit when it
is read. A home entry without a chain is written back in the cycle that
frees the last node of its reader list. After a visit that ends without a
write, the sweeper reads the next home entry in the same cycle unless it is
forced.

A signed credit, kept within -256 and 15, decides when the sweeper is
forced. It gains one unit in every cycle in which a lookup holds the bank.
When a visit completes, or pauses at a node from which it will resume, it
pays 15 units for each cycle of the attempt that ended there. The cycles of
an attempt that must start again from its home entry are not paid, and a
visit that must start again after a paid pause is forced, so that paid work
that it throws away cannot keep the credit down. The count of an attempt's
cycles saturates at 15. While the credit is 0 or more, the sweeper is
forced. A forced visit starts once the lookup in progress has
finished, or the visit in progress goes on forced, and no lookup starts
until it ends.

Every paid cycle therefore belongs to work that a visit keeps, and under
full load the sweeper gets at least one such cycle in 16 bank cycles. A
visit that keeps starting again pays nothing while the lookups earn units,
so it is forced after at most 256 cycles of lookups and the lookup in
progress. The
floor of -256 lets a burst of lookups run that long before a visit is
forced, which section 5 weighs against the visiting interval. A visit forced
by the credit does not give way. When fewer than 4 overflow words are free,
the sweeper and the lookups take turns. A turn of the sweeper lasts until 4
words are free and its changed word is written, or until its visit ends,
and a later turn goes on from where the last one stopped.

2.9 Exhaustion and Progress
---------------------------

Exhaustion of identifiers, tracker entries, pool nodes or overflow words
stalls intake and never deadlocks. Completions and walks never wait for
intake. The walker has the top two task-table priorities, below only an
urgent link write of the ready queue (section 2.3), and wins every pool
macro it reads. The ready queue holds all 512 tasks. Every task in flight can
therefore complete, and completed walks free identifiers and nodes, while
the sweeper frees overflow words of completed tasks.


3 Pipeline and Latency
======================

3.1 Intake Path
---------------

The following table gives the edges of a one-operand task without
predecessors, bank conflicts or chain collisions, counted from its acceptance
edge a. The figures are derived from the RTL.

======  ========================================================
Edge    Event
======  ========================================================
a       Descriptor captured at the pins
a + 1   Operands merged and hashed, descriptor in the intake
        buffer
a + 2   Identifier given, lookup in the bank queue, init queued
a + 3   Bank reads the home word
a + 4   Tag compared, entry written back, record queued
a + 5   Record taken by the link engine, tracker entry due and
        registered as the token's pick
a + 6   Token granted, task word read
a + 7   Count 0 written, task READY and in the ready queue (r)
a + 8   Ready queue presents the task, dispatch pops it
a + 9   Payload read
a + 10  ``disp_valid`` sampled high (r + 3)
======  ========================================================

The figure ``desc_to_ready_cycles`` is therefore 10 - 3 = 7 against the
bound of 9. A writer whose line still lists reader nodes of completed tasks
closes its lookup at a + 4 when no older task is active, and at
a + 5, with its first node, when the node's range holds none (section 2.2),
so it reaches the ready queue at a + 7 or a + 8. A lookup that meets a
sweeper visit holding a changed word starts one cycle later. The link engine takes the records that carry no predecessor from
every bank in the same cycle, so a task with up to four operands in
different banks reaches the ready queue at the same edge.

Intake accepts a descriptor at every edge while its buffer has room. Because
``desc_ready`` comes from a flip-flop, it is set one edge ahead of the
transfer that it allows, and the descriptor enters the buffer one edge after
that transfer. Ready is therefore raised only if the buffer has room for the
descriptor in the port register, for the one that the present ``desc_ready``
can admit and for one more, less the identifier given out in the present
cycle. Later identifiers are not yet known. A buffer of three descriptors
keeps ``desc_ready`` high while one identifier is given out per cycle. With
two, intake accepts at most two descriptors in three cycles.

3.2 Completion Path
-------------------

The following table gives the edges from the acceptance edge c of a
completion whose task has one successor, which it releases, with no
contention. The figures are derived from the RTL.

======  ========================================================
Edge    Event
======  ========================================================
c       Completion captured at the pins
c + 1   Dispatched map checked, walk start granted
c + 2   Head and tail returned, first pool node read
c + 3   Node data, decrement queued
c + 4   Decrement granted, successor's word read
c + 5   Count 0 written, successor READY (r)
c + 8   Successor's ``disp_valid`` sampled high (r + 3)
======  ========================================================

The figure ``cmpl_to_disp_cycles`` is therefore 8 against the bound of 10.

3.3 Dispatch Delay
------------------

A task enters the ready queue at the edge that writes its word READY. The
ready queue registers it at that edge r and presents it in the next cycle if
it is empty. Dispatch pops it at edge r + 1 with a credit, reads the payload
macro, and drives ``disp_valid`` from edge r + 2, so it is sampled high at
edge r + 3. An assertion in the dispatch unit checks that a task presented
with a credit available is on the link two edges later. The payload of a task
that is still in the two-slot write buffer is forwarded from the buffer, the
younger slot first.

The payload of identifier id is kept in payload macro id[0], at word
id[8:1], so consecutive tasks use alternate macros. A dispatch read always
takes its macro. The oldest write in the buffer goes to its own macro in any
cycle in which that macro is not read, and the next write waits behind it.
The buffer's ready is a flip-flop that is high only in a cycle that starts
with a free slot, so a write never lands in an occupied slot, which a second
assertion checks.


4 Throughput Budget
===================

The goal is one four-operand descriptor every 2.0 cycles at 8 banks, on both
streams of the testbench's workload run. This section counts the operations
that a descriptor needs on each resource, compares them with what the
resource serves in 2.0 cycles, and gives the measured rates of the built
RTL. A resource is budgeted at no more than 80% of its cycles at the goal
rate, because its queues then stay short enough not to stall intake.


4.1 Workload and Core Model
---------------------------

The sustained workload has four operands per descriptor, two in, one out and
one inout. The testbench's workload run draws two streams, each on a block
just out of a core reset, and gives each its own warm-up, window and figure.

The testbench models 16 cores, each running one task at a time, behind the
dispatch link. A dispatched task waits for a free core, its credit is returned
when it starts, and its completion is sent when its length has elapsed.
Lengths are drawn uniformly from 8 to 24 cycles. The cores must not limit the
measured rate, so they are specified to sustain 1.5 times the goal rate under
an ideal scheduler, which is 2.0 / 1.5 = 1.33 cycles per task or better.
Sixteen cores with a mean length of L complete 16 / L tasks per cycle, so L
must be at most 16 x 1.33 = 21.3 cycles. Lengths of 8 to 24 cycles give L = 16
and 1.0 cycle per task, the rate of the dispatch and completion links, and
leave the cores half busy at the goal. The shortest length stays at 8 cycles,
as in the earlier model of 8 to 40 cycles, whose figures the workload run
still gives as notes. That model has L = 24 and sustains 1.5 cycles per task,
only 1.33 times the goal rate, so its cores would be 75% busy at the goal.

The core model run (``+test=cores``) measures that bound. A scheduler inside
the testbench takes the block's side of the three links without delay. It
accepts a descriptor as soon as the task that last held its identifier has
completed, and takes every completion at once. While a credit is left, it
dispatches in each cycle the oldest task whose predecessors have all
completed, in the cycle after its acceptance or its last predecessor's
completion at the earliest. The run counts the cycles per completion over
2,000 completions after a warm-up of 1,000, on both streams and with both
models, and fails if the workload's model sustains more than 1.33 cycles per
task on either stream. The following table gives the derived and measured
rates (run 010).

==============  ============  ============  ===============  ===================
Core model      Length        Mean length   Derived rate     Measured, linked
                (cycles)      L (cycles)    (cycles/task)    and unlinked
==============  ============  ============  ===============  ===================
Workload        8 to 24       16            1.0              1.014, 1.026
Earlier, notes  8 to 40       24            1.5              1.480, 1.486
==============  ============  ============  ===============  ===================

The linked stream gives ``cycles_per_desc`` and carries about two successor
links per task. It comes in groups of four or five tasks. The first task of a
group, its producer, writes a line that the rest of the group reads. The
second and third tasks also update the two lines that the previous group's
producer read, and the later tasks read the line that the previous group's
third task updated. The last task updates a line that the second and third
read. A producer has no live predecessor, the last task has four and every
other task two, so a group of n tasks holds 2n links, and a task has on
average 2.0 predecessors that are still running or waiting at its acceptance.
No task waits for the last task of a group, so no chain of waits grows from
group to group. A link to a producer spans at most seven descriptors. A
producer that passes the block at once is on a core 10 cycles after its
acceptance and completes 8 cycles later at the earliest, so at a steady rate
of up to 18 / 7 = 2.57 cycles per descriptor every link is live at acceptance.
The later tasks therefore read the line of the previous group's third task and
not that of its producer, because a link to that producer would span up to
nine descriptors and could find it completed at any rate above 2.0.

The unlinked stream gives ``cycles_per_desc_unlinked`` and is that of the
first measurements. One in operand reads a line written 16 to 48 tasks
earlier, the other reads one of 1,024 read-only lines, the out operand writes
a new line, and the inout operand updates one of 32 lines in turn (task t
updates line t mod 32). No later task writes a line that it reads, so every
reader node is removed by the sweeper and none by a writer. Each descriptor
leaves up to three overflow words to the sweeper (two reader nodes and, once
the home words are taken, the entry of its new line), so the 1,024 overflow
words of the eight banks fill within about 350 descriptors, and the rate
settles after about 600 (run 010). The stream's warm-up is therefore 600
descriptors. Its rate over spans of 200 descriptors varies between 2.2 and 3.2
cycles, so its window is 2,000 descriptors.

The following table gives the measurement of the two streams. A figure is the
number of cycles from the acceptance of the last descriptor of the warm-up to
that of the last descriptor of the window, divided by the window.

==========  ============================  ===========  ===========  =================
Stream      Figure                        Warm-up      Window       Live predecessors
                                          (descs)      (descs)      per task
==========  ============================  ===========  ===========  =================
Linked      ``cycles_per_desc``           200          1,000        2.0
Unlinked    ``cycles_per_desc_unlinked``  600          2,000        about 0.05
==========  ============================  ===========  ===========  =================

The run's seed (``+seed``, 1 by default) draws the group sizes, the
unlinked stream's distances and read-only lines, the payloads and the task
lengths, so both figures vary with it (section 4.6).

The line addresses decide the bank and chain collisions, and so both
figures. Every address that the workload run draws has a class in bits
[33:30] and a counter in bits [29:0]. In the following tables t numbers the
tasks of a stream and g the groups of the linked stream, both from 0. The
linked stream uses the following lines.

================  =====  ============
Line              Class  Counter
================  =====  ============
Producer g        4      g
Unwritten k       4      2^20 + k
Result t          5      t
Join g            5      2^20 + g
Private t         5      2^21 + t
Handoff k         6      k
Inout g           7      g mod 32
================  =====  ============

The following table gives the operands of each task of group g.

===============  ==============  ==============  ===========  ===============
Task             Operand 0, in   Operand 1, in   Operand 2,   Operand 3,
                                                 out          inout
===============  ==============  ==============  ===========  ===============
Producer         Handoff 2g      Handoff 2g + 1  Producer g   Inout g
Second           Producer g      Join g          Result t     Handoff 2g - 2
Third            Producer g      Join g          Result t     Handoff 2g - 1
Fourth of five   Producer g      L(g)            Result t     Private t
Last             Producer g      L(g)            Result t     Join g
===============  ==============  ==============  ===========  ===============

L(g) is the line that the third task of group g - 1 updated. In group 0 the
second and third tasks update unwritten line t instead of a handoff line,
and L(0) is unwritten line 1,400, the number of descriptors in the stream.

The unlinked stream draws a distance d from 16 to 48 and a read-only line s
from 0 to 1,023 for each task t, and gives it the following operands.

=========  =====  =====  ==============================
Operand    Mode   Class  Counter
=========  =====  =====  ==============================
0          in     1      t - d, when t is d or more
                  2      s, when t is less than d
1          in     2      2^20 + s
2          out    1      t
3          inout  3      t mod 32
=========  =====  =====  ==============================


4.2 Operations per Descriptor
-----------------------------

The linked stream's lookups follow from its groups and the bank cycles of
section 2.2. The following table counts them for each task of a group, with
every entry in its home word and no chain collisions. A producer's two read
lines are new, and its inout line was last written 32 groups earlier by a
task that has completed.

=============  ================================================  ===========  =====
Task           Lookups and bank cycles                           Bank cycles  Links
=============  ================================================  ===========  =====
Producer       4 new entries or dead writers at 2                8            0
Second         Producer line behind a live writer at 3, join     9            2
               line new at 2, result line new at 2, handoff
               line writer taking a live inline reader at 2
Third          Producer line at 3, join line behind a live       10           2
               inline reader at 3, result at 2, handoff at 2
Fourth of      Producer line at 3, previous third task's line    10           2
five           behind a live writer at 3, result at 2, private
               line new at 2
Last           Producer line at 3, previous third task's line    12           4
               at 3, result at 2, join line writer taking the
               inline reader and one node at 4
=============  ================================================  ===========  =====

A group of four takes 39 bank cycles and one of five 49, so with both sizes
equally often a descriptor takes 88 / 9 = 9.8 bank cycles of lookups and
has 2.0 links. Each group leaves 2n dead entries (producer, join and two
handoff lines, n result lines and n - 4 private lines) and 2n - 4 dead reader
nodes (n - 1 on the producer line and n - 3 on the third task's line), which
is 2.0 entries and 1.1 nodes per descriptor for the sweeper or for later
lookups to reuse.

The unlinked stream's reads mostly find a completed writer or reader and
store themselves inline at 2 cycles, or create a new entry at 2, and about
one read in five finds a live inline reader and pushes a node at 3. Its
writes create a new entry or find a dead writer at 2. The rest of its counts
are taken from the reference model's rate estimate (section 4.4).

The following table gives the operations per descriptor of both streams.
Derived figures assume no chain collisions. Estimated figures come from
``rate_estimate.py --design built --latency 8:24`` with seed 1, and measured
ones from the access probe on the built RTL (run 013).

=====================================  ====================  ====================
Operation per descriptor               Linked                Unlinked
=====================================  ====================  ====================
Lookups                                4                     4
Bank cycles in lookups                 9.8 derived,          9.1 estimated
                                       10.2 estimated
Chain reads, included above            0.34 estimated        0.36 estimated
Removals left to the sweeper           1.95 estimated        0.81 estimated
Bank cycles in the sweeper             4.0 estimated         1.8 estimated
Records with a predecessor             2.0                   0.21 estimated
Appends                                2.0                   0.21 estimated
Task-table operations                  7.0 derived,          3.25 measured
                                       6.92 measured
Pool writes                            3.26 estimated        0.13 estimated
Pool reads (walker nodes)              2.0                   0.12 estimated
Walk starts and completions            1                     1
Payload writes and reads               1 and 1               1 and 1
=====================================  ====================  ====================

The seven task-table operations of a linked descriptor are its init, two
appends, token and walk start and two decrements of its successors. A ready
task that finds the ready queue's front registers full adds a link write
and a link read, which the probe did not see on either stream. An append
writes its new node and rewrites the old tail, but the first append to a
task finds no tail, so a linked descriptor takes about 3.3 pool writes
rather than 4. The sweeper
takes about 2.1 bank cycles per removal in the estimate, and the lookups
reuse the rest of the dead words as section 2.2 describes. If the sweeper
removed all 3.1 dead words of a linked descriptor, it would take about 6.2
bank cycles.


4.3 Resource Budget
-------------------

The following table gives each resource's use per descriptor, what it
serves in 2.0 cycles, and its load at the goal rate of 2.0 cycles per
descriptor on each stream. A load over the 80% aim is marked with an
asterisk. Uses come from section 4.2, and a load taken from the estimate
is that of its busiest macro or bank.

=========================  ==========================  =========  =========  =========
Resource                   Use per descriptor          Served in  Load,      Load,
                                                       2 cycles   linked     unlinked
=========================  ==========================  =========  =========  =========
Intake port                1 descriptor                2          50%        50%
Address banks, lookups     10.2 and 9.1 bank cycles    16         64%        57%
Address banks, in all      14.2 and 10.9 bank cycles   16         89% *      68%
                           with the sweeper
Busiest bank               1.82 and 1.39 bank cycles   2          91% *      69%
                           (estimate)
Record path                2.0 and 0.21 records with   4          50%        5%
                           a predecessor, one per
                           lane and cycle
Append lanes               2.0 and 0.21 appends        4          50%        5%
Task-table macro           6.92 and 3.25 operations    8          87% *      41%
                           over 4 macros
Pool macro                 5.2 and 0.25 accesses       8          82% *      10%
                           over 4 macros
Walker node loop           2.0 and 0.12 nodes          2          100% *     6%
Completion port            1 completion                2          50%        50%
Payload macro              1 write and 1 read over     4          50%        50%
                           2 macros
Lookup tracker             33 and 13 cycles held       128        26%        10%
                           (64 entries)
Identifiers                118 and 37 cycles in        1,024      12%        4%
                           flight (512 identifiers)
=========================  ==========================  =========  =========  =========

The linked stream puts four resources over the aim, and the unlinked
stream none. The following paragraphs give the reasons for each row that
needs one.

The banks carry 10.2 bank cycles of lookups and 4.0 of removals on the
linked stream, 89% of their cycles, and 100% if the sweeper had to remove
every dead word. The load of a single bank is higher while a group passes.
The group's producer line lies in one bank and is read by every other task
of the group at 3 cycles, which is 3 x 3.5 = 10.5 cycles of that bank in
the 9 cycles that a group of 4.5 tasks takes at 2.0. That bank's queue fills
and intake stops, while the other banks have room.

The record path takes every record without a predecessor in the cycle in
which it arrives, and one record with a predecessor per lane and cycle.
The readers of a producer line all name the producer and therefore go to
one lane, in bursts from one bank, so a bank's 4-entry record queue can be
full at a load of 50%. The append lanes start at most two appends per
cycle, one in each pair of task-table macros, and an append waits for the
decrements, walk starts and tokens of its macro, which rank above it.

The task table at 6.92 operations per descriptor puts 1.73 on each macro
per descriptor, 87% of its cycles at 2.0. The pool takes 5.2 accesses per
descriptor, 65% of its four macros' cycles on average. The estimate puts
its busiest macro at 82%, because the appends of one cycle take different
macros and the walker's reads do not spread evenly.

The walker follows one link per cycle (section 2.6). The linked stream has
two links per task, and at one descriptor every 2 cycles that is the
requirements' rate of one successor link per cycle, so the node loop is
full at exactly 2.0 and has no margin on this stream. A walk start does not
take a cycle of the node loop. It is one task-table operation on the
completing task's macro, up to two started walks wait with their lists, and
the next walk reads its head node in the cycle in which the previous walk's
tail node arrives. A walk also waits while an append to its task has pool
writes pending, and the loop pauses while its decrement queue is nearly
full.

The payload macros are interleaved by identifier bit 0 and carry one
access per descriptor each, 50% at 2.0. A dispatch read always takes its
macro, so the buffered write of a new task waits whenever its macro is
read. Intake then waits for the two-slot write buffer in 4.9% of cycles on
the linked stream and 15.5% on the unlinked one (run 013). This costs rate
on the unlinked stream, which meets the goal, and is not a limit of the
linked one.

The lookup tracker and the identifiers are sized from the cycles that a
task holds them. A tracker entry is held for 33 cycles on the linked stream
in the estimate (95% within 52), so 17 of the 64 entries are busy at 2.0,
and no more than 22 were seen busy on the RTL (run 011). A task holds its
identifier for 118 cycles, so 59 of the 512 are in flight.


4.4 Estimate and Measurement
----------------------------

The reference model's rate estimate (``rate_estimate.py``) simulates the
units cycle by cycle with the testbench's streams and core model, and
reports the loads of section 4.3. Its ``built`` design models the RTL of run
013. It differs from that RTL in the following points:

* A writer that takes k reader nodes costs 2 + k bank cycles, one fewer
  than in section 2.2, which is 0.22 bank cycles per linked descriptor.
* A new entry may take over an entry whose reader list holds any number of
  dead nodes, read one per cycle. The RTL takes over only a list of one dead
  node without a successor.
* The shorter sweeper visits are modelled only for a home entry without
  readers. A visit that gives way after its last decision, and the
  write-back in the cycle that frees a home entry's last node, are not.
* The pool writes wait in one 4-entry queue per lane, where the RTL has one
  8-entry queue for both lanes.
* A finished lookup waits for room in its record queue in 11% of bank
  cycles on the linked stream, against about 15% measured.

With ``--check`` the estimate is held to the probe's counts of runs 006 and
009 on the earlier RTL, within 4% on the rate. The following table compares
the estimate of the built design with the testbench's figures and the
probe's counts on the built RTL (``make perf`` with ``PERF_STREAM=linked``
and ``PERF_STREAM=unlinked``, seed 1, commit ``7ab60a9``, run 013). Bank
figures are averages over the eight banks. The later RTL changes, a defined
read of the intake buffer's unused pointer code and the reset epoch, were
not measured again.

=====================================  =========  =========  =========  =========
Figure                                 Linked,    Linked,    Unlinked,  Unlinked,
                                       estimate   measured   estimate   measured
=====================================  =========  =========  =========  =========
Cycles per descriptor, seed 1          2.327      2.425      1.485      1.597
Cycles per descriptor, seeds 1 to 3    2.398      n/a        1.494      n/a
Intake waiting on a bank queue         47.7%      50.9%      16.6%      21.9%
Intake waiting on payload writes       2.5%       4.9%       16.1%      15.5%
Bank cycles in lookups                 65.7%      63.5%      76.5%      73.6%
Bank cycles in the sweeper             34.3%      36.5%      23.5%      26.5%
Lookup waiting on the sweeper          n/a        3.0%       n/a        2.0%
Task-table operations per desc.        6.87       6.92       3.33       3.25
=====================================  =========  =========  =========  =========

The bank cycles in lookups include those in which a finished lookup waits
for room in its record queue. The sweeper takes every bank cycle that no
lookup holds, so the two shares add up to 100% and show occupancy rather
than demand. The 63.5% of the linked stream are 12.3 bank cycles per
descriptor at 2.425, of which about 2.9 are waits for the record queue,
which leaves about 9.4 against the 9.8 derived in section 4.2.

With 6 banks the estimate gives 2.572 cycles per descriptor on the linked
stream and 1.955 on the unlinked one, against the 6-bank goal of 3.0
(``--banks 6``).


4.5 Throughput Changes
----------------------

Three changes were made to the design of the first sign-off to approach the
goal. The following table gives the rates on both streams after each, with
the core model of 8 to 40 cycles and run 009's links (a warm-up of 200
descriptors on both streams), and with the workload of section 4.1. The
records of runs 011 to 013 give their counts.

=====================  =======  ===========  ===========  ===========  ===========
Design                 Commit   Linked,      Unlinked,    Linked,      Unlinked,
                                8 to 40      8 to 40      section 4.1  section 4.1
=====================  =======  ===========  ===========  ===========  ===========
First sign-off         d22a0ac  2.959        2.553        3.094        2.720
Link engine            4fc0696  2.522        2.547        n/a          n/a
Bank reuse             40544b3  2.382        2.010        2.417        2.154
Inline reader          7ab60a9  n/a          n/a          2.425        1.597
=====================  =======  ===========  ===========  ===========  ===========

The following table gives what limited each design on the linked stream and
on the unlinked stream. The shares are of intake cycles.

=====================  ==========================  ==========================
Design                 Linked stream limit         Unlinked stream limit
=====================  ==========================  ==========================
First sign-off         Lookup tracker (24%) and    Banks busy every cycle,
                       allocation (18%)            the sweeper removing dead
                                                   reader nodes and entries
Link engine            Bank queues (33%)           Bank queues, the same
                                                   sweeper work
Bank reuse             Bank queues (52%)           Bank queues (47%), reads
                                                   of read-only lines at 3
                                                   cycles with a node
Inline reader          Bank queues (51%), record   Goal met, payload writes
                       queues, walker              (16%)
=====================  ==========================  ==========================

The link engine change brought two append lanes, a 64-entry lookup tracker
and one init queue per task-table macro, with the payload macros split by
identifier bit 0 and a three-descriptor intake buffer. The bank reuse change
let lookups reuse dead nodes and entries and shortened the sweeper's visits.
The inline reader change kept a reader in the entry itself, so that a read
behind no live reference needs no node.


4.6 Open Item
-------------

The unlinked stream meets the goal at 1.581 cycles per descriptor with
seed 1. The linked stream does not. It runs at 2.402 cycles per descriptor
with seed 1, and at 2.395 to 2.466 over seeds 1 to 6 with a mean of 2.438
(run 025), against 2.0, for the following reasons:

* The bank queues stall intake in about half of the cycles (50.6% with
  seed 1).
* A finished lookup waits for room in its bank's 4-entry record queue in
  about 15% of cycles, because the records wait for an append lane. A lane
  serves the appends of two task-table macros in order, so an append held
  behind the decrements, walk starts and tokens of one macro also holds the
  appends of the other.
* Each group's producer line is read by every other task of the group at 3
  bank cycles with a new node, because its readers follow a live writer.
  The line's bank gets about 10.5 cycles of reads in the 9 cycles of a
  group (section 4.3). In the estimate, reads behind a live writer are 1.11
  lookups and 3.48 bank cycles per descriptor, the largest use of a bank
  after new entries, and the one that gathers in one bank.
* The init takes one task-table operation per descriptor at the lowest
  priority, and its queue stalls intake as soon as the appends move faster.
* The walker needs two node reads per task, so it is full at 2.0.

The rate estimate was extended with the changes that address these causes,
each of which can be switched on alone. It holds the built design to the
probe's counts of the built RTL (``--check``, run 017) and runs 3.5%
optimistic on the linked stream and 3.3% on the unlinked one. The changes
are the following:

* Two successors per pool node (``pair``). An append fills the free slot of
  the predecessor's tail node before it takes a new node, a walk releases
  both successors of a node, and the task table takes two decrements in one
  cycle in different macros.
* Batched appends (``batch``). One append takes two records of the same
  predecessor and writes both successors.
* Bank queues of 8 entries (``xbar8``).
* Held entries (``held``). Each bank keeps its last four entries in
  registers, and a lookup of a held entry skips its home read.
* Held readers (``heldreader``). With held entries, a reader behind a live
  writer of a held entry writes only its node, and the entry's new head is
  written back when the entry leaves the registers or is swept.
* Four append lanes (``lanes4``), one for each task-table macro.
* No init (``noinit``). A task word left by the identifier's previous task
  reads as the new task's initial word.

The following table gives the estimated rates of each change alone and of
the combinations, on both streams with the testbench's windows and task
lengths of 8 to 24 cycles (run 017). The last column names the intake stall
that takes most cycles on the linked stream with seed 1, and the resource
with the highest load at that rate. Held entries are four per bank unless
``oneway`` keeps one.

=========================================  ========  ========  ========  ========  ================================
Design on top of the built RTL             Linked,   Linked,   Unlinked  Unlinked  Binds on the linked stream
                                           seed 1    seeds     seed 1    seeds
                                                     1 to 3              1 to 3
=========================================  ========  ========  ========  ========  ================================
None (built)                               2.327     2.398     1.529     1.543     Bank queues 48%, walker 82%
``pair``                                   2.375     2.385     1.538     1.545     Bank queues 50%, bank 79%
``batch``                                  2.171     2.244     1.529     1.543     Bank queues 48%, walker 85%
``xbar8``                                  2.257     2.315     1.480     1.485     Bank queues 39%, walker 84%
``held``                                   2.323     2.398     1.496     1.514     Bank queues 49%, walker 84%
``heldreader``                             2.356     2.362     1.504     1.507     Bank queues 48%, walker 82%
``lanes4``                                 2.208     2.221     1.537     1.543     Bank queues 33%, walker 84%
``noinit``                                 2.213     2.210     1.532     1.544     Bank queues 53%, walker 85%
pair, batch, xbar8, heldreader             2.164     2.192     1.454     1.479     Bank queues 34%, task table 77%
The same and lanes4                        2.066     2.072     1.484     1.501     Init queues 45%, task table 81%
The same four and noinit                   2.081     2.113     1.468     1.510     Bank queues 43%, bank 73%
lanes4, pair, noinit                       1.959     1.974     1.536     1.547     Bank queues 46%, bank 88%
lanes4, pair, batch, noinit                1.896     1.934     1.542     1.549     Bank queues 39%, bank 90%
lanes4, pair, heldreader, noinit           1.893     1.926     1.498     1.510     Bank queues 35%, bank 79%
lanes4, batch, heldreader, noinit          2.170     2.196     1.509     1.515     Bank queues 50%, walker 86%
lanes4, pair, batch, heldreader            2.051     2.105     1.502     1.511     Bank queues 27%, task table 80%
pair, batch, heldreader, noinit            2.082     2.111     1.505     1.515     Bank queues 47%, bank 75%
lanes4, pair, batch, heldreader, noinit    1.824     1.845     1.498     1.512     Bank queues 35%, bank 83%
The row above and xbar8                    1.719     1.783     1.552     1.612     Bank queues 17%, bank 82%
The same with oneway (chosen)              1.855     1.878     1.514     1.538     Bank queues 40%, bank 87%
=========================================  ========  ========  ========  ========  ================================

No change alone gains more than 0.16 cycles, because each one moves the
limit to the next cause of the list above. The four changes of the first
combined row leave the linked stream at 2.164, bound by the record queues
behind the append lanes. Four lanes then let the appends of one macro pass
those of another, the task table becomes the limit and the init queues
stall intake, and without the init the bank queues bind again. Two
successors per node become worth their cost only in this state, because
before it the walker was never the first limit. Held readers then take the
producer line's reads off its bank.

The combination of four lanes, two successors per node, batched appends,
held readers and no init, with one held entry per bank, was chosen and
specified. It gives 1.855 on the linked stream with seed 1 (1.878 over
seeds 1 to 3) and 1.514 on the unlinked one. Four held entries gain 0.03
for four times the flip-flops, and queues of 8 entries cost the unlinked
stream up to 0.28 cycles. Over 3,000 descriptors the estimate settles at
1.938, where the built design stays at 2.415, because completions then
queue before the walker.

The specification of this design was then held against the testbench's
exact checks, which are part of the interface that the design must keep.
Three of them rule it out:

* The pool exhaustion case of the exhaust run links a chain of writers of
  four lines behind one held task and expects intake to stall within
  1,024 / 4 + 16 = 272 writers. Two successors per node hold the chain's
  1,200 links in 600 nodes, so intake never stalls. The case fixes the
  pool's capacity at 1,024 links, one per node.
* The case of a walk behind queued pool writes (burst run) expects a
  task to be dispatched exactly one edge per link after the last
  successor of a 65-successor walk. Two decrements per cycle end that walk
  after about 33 cycles, so the later walk no longer follows it at once.
  The case fixes the walker at one link per cycle.
* Three cases expect exactly 8 edges from a completion to the dispatch of
  a single successor, and one expects readers of one writer to be
  dispatched oldest first. The pending slot gives 7 edges and a list pushed
  at its head gives the newest first. These two can be kept by ending each
  list on a node reserved in advance, whose read releases the pending
  successor, at one loop cycle per walk (``reserve``).

The following table gives the chosen design with the changes that the
testbench would need. Nothing keeps the pool exhaustion case short of
halving the pool's capacity in links.

=========================================  ========  ========  ===========
Design on top of the built RTL             Linked,   Linked,   Linked,
                                           seed 1    seeds     3,000 desc.
                                                     1 to 3    seeds 1 to 3
=========================================  ========  ========  ===========
Chosen                                     1.855     1.878     1.938
Chosen and ``reserve``                     1.879     1.907     2.040
Chosen, ``reserve`` and ``dec1``           1.945     1.951     2.135
=========================================  ========  ========  ===========

With one decrement per cycle (``dec1``) the walker is again held to the
requirements' one link per cycle, and with two links per task it is full at
exactly 2.0. The design that the testbench admits therefore stays at 1.945
in the estimate, above the bar of 1.90 that allows for the estimate's
optimism, and at 2.135 over a longer window. No combination that the
testbench admits reaches 2.0 with a margin, so the RTL was not changed. The
specification of the withdrawn design is kept in the history at commit
``6d0e2e9`` (sections 2.2 to 2.9, 3, 5 and 6), with the run 017 record.

The linked stream's rate therefore stays open after four attempts. The
limit is the walker's one link per cycle against the workload's two links
per task, which the requirements state as the rate itself and which the
testbench holds exactly.


5 Sweeper Visiting Interval
===========================

A reference (id, g) left in a table becomes dead when the walk of task
(id, g) starts. That happens before identifier id is given out again, which
is 512 allocations after the task's own allocation. The identifier carries
generation g again only after 512 x 1,024 = 524,288 allocations. Between the
death of a reference and the first task that could match it there are
therefore at least 524,288 - 512 = 523,776 allocations. Intake gives out at
most one identifier per cycle, so this is at least 523,776 cycles (616 us at
850 MHz). At the sustained rate of one descriptor every 2 cycles it is
1,047,552 cycles.

The sweeper must visit every entry within that time. An uninterrupted
visit costs at most 4 cycles per word that it reads, and one pass over the
128 home entries reads each of the 256 words of the bank at most once, so
the visits of a pass take at most S = 4 x 256 = 1,024 cycles together when
none of them is cut off. A visit of c cycles can be cut off by lookups, and
L is the longest lookup.

The credit of section 2.8 bounds the time from the completion of one visit
to that of the next. In that time the credit starts at -256 or more. A
lookup starts only while the credit is negative, and each of its cycles
adds one unit. Without paid pauses, fewer than 256 + L lookup cycles
therefore fall in that time, in at most 128 lookups of 2 cycles or more.
Each lookup cuts off at most one attempt, of at most c - 1 cycles and the
write of its changed word, and the attempt that completes the visit takes c
cycles. A paused visit pays only for attempts that it keeps, fewer than c
cycles in all, so the pauses let fewer than 15 c further lookup cycles in.
Those lookups lose no attempt except the one that makes the visit start
again, after which it is forced, so the pauses add at most 15 c + 2 c
cycles. A visit therefore completes within

::

    256 + L + 128 c + c + 17 c  =  256 + L + 146 c cycles

The interval between two visits of one entry is at most one pass of 128
visits:

::

    I = 128 x (256 + L) + 146 x S = 182,272 + 128 x L cycles

A lookup that reuses a dead node or entry only removes a word that the
sweeper would otherwise have read, so it never lengthens a pass, and a
visit that is counted in the cycle of a lookup has already read and judged
every word it covers. An inline reader lies in the entry word, which the
visit reads anyway, and is cleared in the entry's own write-back, so it
adds no read to a pass. A word that one visit frees and a lookup then hands
to an entry later in the same pass is read twice, which S does not count.
The sweeper-interval run below measures passes with such reuse.

The longest lookup is a writer that follows a chain and takes a reader list,
which together hold at most the 128 overflow words. With records leaving at
one per cycle, L is at most 3 + 128 = 131 cycles. If the link engine serves
the eight banks in turn and this bank waits 8 cycles for every record, L is
at most 3 + 8 x 128 = 1,027 cycles. The following table gives the interval
and its margin.

==================================  ===========  ================  ======
Case                                L (cycles)   I (cycles)        Margin
==================================  ===========  ================  ======
Sustained workload, no chain        4            182,784           2.9x
Longest lookup, records at once     131          199,040           2.6x
Longest lookup, records in turn     1,027        313,728           1.7x
==================================  ===========  ================  ======

The margin is the ratio of 523,776 cycles to I. The last case assumes that
the link engine keeps taking records, which it does while pool nodes are
free. When the pool is empty, appends wait for walks to free nodes, and the
bank can wait longer. Intake is then stalled too, so no identifiers are given
out and the reference comes no closer to a match.

The sweeper-interval run (``make sim-wrap``) measures the longest interval of
every bank in two runs. The wrap run keeps bank 0 busy through 526,336
allocations. The give-way run extends the sweep run's last case, in which
bank 0 gets a two-cycle reader lookup every third cycle for 210,000 cycles,
and holds every bank to the bound of 199,040 cycles for lookups of up to 131
cycles. The earlier credit paid 15 units for every sweeper cycle at once,
floored at -64. In the give-way run each idle attempt then paid and gave way
to the next lookup, so the credit stayed at its floor, and the visit of
entry 32, whose inline reader had completed, was never forced. The following
table gives bank 0's longest interval.

==============  ===========================  ================
Run             Earlier credit               Credit as built
==============  ===========================  ================
Wrap            5,504                        6,035
Give-way        210,127, over the bound      5,238
==============  ===========================  ================

The floor was chosen on the two workload streams (``make perf``, seeds 1 to
6). The following table gives the mean cycles per descriptor.

=======================================  ========  ==========
Credit                                   Linked    Unlinked
=======================================  ========  ==========
Earlier, every sweeper cycle paid, -64   2.442     1.599
Completed attempts paid, floor -64       2.454     1.616
Completed attempts paid, floor -256      2.426     1.583
=======================================  ========  ==========

With seed 1, the testbench's figures go from 2.425 to 2.411 on the linked
stream and from 1.597 to 1.581 on the unlinked one.


6 Timing Budget
===============

The core clock has a period of 1.176 ns at the SS corner (0.63 V, 100 C),
with 35 ps of setup uncertainty and 5% OCV derates. The SRAM macros have
typical views only. Their Liberty gives 218 ps from clock to read data and
50 ps of setup and hold on every input, and they carry a further 10% derate.
The following table gives the budget of a loop that starts and ends at an
SRAM, such as the bank's read-modify-write. The SRAM figures are estimates.

=====================================  ================================
Item                                   Value
=====================================  ================================
Period                                 1.176 ns
Setup uncertainty                      0.035 ns
Available                              1.176 - 0.035 = 1.141 ns
SRAM read, 218 ps + 10%                0.240 ns
SRAM setup, 50 ps + 10%                0.055 ns
Logic and wire                         1.141 - 0.240 - 0.055 = 0.846 ns
=====================================  ================================

The 0.846 ns include the 5% OCV derate of the cells and wires on the path.
Three loops use them, as the following table lists.

======================  ===================================================
Loop                    Content
======================  ===================================================
Bank read-modify-write  Read data, 27-bit tag compare, new entry select,
                        write data and address at the same macro
Walker                  Pool read data, 4:1 node select, next pointer,
                        address pins of all four pool macros
Task table stage        Read data, forwarding select, count add, new word
                        at the write port of the same macro
======================  ===================================================

The crossbar path runs from the intake buffer, which already holds the hashed
operands, through the lane select into the bank queues, and starts and ends
at flip-flops. Macro inputs need 55 ps of hold with the derate, and the
macros' clock taps of section 9.1 give them most of it. Hold buffers go on
register-fed inputs ahead of the
select that closes each loop, and never between a macro's read data and its
own address or write-data pins.

The port budgets leave the following time inside the block, before the
first or after the last flip-flop.

==============================  ======  =========================
Ports                           Delay   Inside the block
==============================  ======  =========================
``desc_*``, ``cmpl_*`` inputs   450 ps  1.141 - 0.450 = 0.691 ns
``desc_ready``, ``cmpl_ready``  450 ps  0.691 ns
``disp_*`` outputs              590 ps  1.141 - 0.590 = 0.551 ns
``disp_credit``                 590 ps  0.551 ns
``apb_*`` inputs                4 ns    10 - 0.035 - 4 = 5.965 ns
``apb_*`` outputs               4 ns    5 - 0.035 - 4 = 0.965 ns
==============================  ======  =========================

The APB slave registers its inputs at the rising edge and drives
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` from flip-flops on the
falling edge, so the response path has half a period to the pins.


7 Clocks, Resets and Modes
==========================

``core_clk`` runs at 850 MHz and clocks every unit except the APB slave.
``apb_pclk`` runs at 100 MHz and is asynchronous to it. Configuration crosses
from the APB domain by request and acknowledge through two-flop
synchronizers, with the data held stable while the request is pending.
Register reads cross the same way in the other direction. Every path between
the clocks is bounded by one ``core_clk`` period in the constraints.

Each reset is asynchronous at its pin and passes a two-flop synchronizer into
its domain. Every internal flip-flop resets synchronously, because no ASAP7
scan flip-flop has an asynchronous reset. A domain is in reset from the edge
at which its synchronized reset asserts until its initialization ends. The
core domain initializes by clearing the 128 home entries of every bank and
loading the configuration from the APB domain. The reset behaviour at the
ports is specified in the Interface Specification, section Resets.

A core reset discards the tasks on the cores, whose completions can still
arrive after initialization, when their identifiers name new tasks. Every
dispatch word therefore carries a 7-bit reset epoch, which the cores return in
the completion word, and the walker drops a completion with another epoch.
The core domain compares the epoch of each completion when it captures it, and
keeps one stale bit in the completion queue.

The epoch register sits in the core domain and is left out of the core
reset. It advances by one at the first reset edge of a core reset that finds
initialization ended, since only then can a task carry the current value. The
APB domain's synchronized reset crosses into the core domain through one more
two-flop synchronizer, and the epoch is cleared at a core reset edge only
while that synchronizer shows the APB domain in reset as well. An APB reset
alone therefore leaves the epoch untouched, and the configuration load
carries no epoch, so an APB reset during a load cannot change it. Keeping the
counter in the APB domain instead would restart it at every APB reset, and a
later core reset could then repeat the epoch of tasks still on the cores.
After a reset of both domains the epoch is 0, and the cores must be reset
with the block.

Two modes are timed. In ``func`` the scan enable is held low. In ``shift``
both clocks run at 100 MHz from the tester, in phase, and are timed together.
Every register group with a common enable of eight or more bits has an ICG
clock gate behind the ``tsu_clock_gate`` wrapper, with ``scan_en`` as its
test enable.


8 Floorplan
===========

8.1 Outline
-----------

The outline is an L inside a 2:1 bounding box. The router's notch takes 40%
of the width and half of the height at the upper right. No shape of the block
enters the notch on any layer. The plan's first estimate sized the box from
about 7,000 um2 of cells and the macros, as the following table derives.

=============  =====================================================
Item           First estimate
=============  =====================================================
Bounding box   282 x 141 = 39,762 um2
Notch          (0.4 x 282) x (0.5 x 141) = 112.8 x 70.5 = 7,952.4 um2
L              39,762 - 7,952.4 = 31,809.6 um2
Utilization    (7,000 + 9,550) / 31,810 = 52%
=============  =====================================================

The first placement of the full netlist, with scan flip-flops, port buffers
and tap cells, used 20,821 um2 of cells and macros, so the cells take about
11,270 um2 rather than 7,000. At 52% the core must hold 20,821 / 0.52 =
40,040 um2. For a box of width W the L has 0.5 W x W - 0.2 W x W = 0.4 W2,
so the box was widened to 322 x 161, as the following table derives. The
core is the L inset by about 1 um, with its edges on the site and row grid.

=============  =====================================================
Item           Outline as placed
=============  =====================================================
Bounding box   322 x 161 = 51,842 um2
Notch          128.8 x 80.5 = 10,368.4 um2
L              51,842 - 10,368.4 = 41,473.6 um2
Core L         39,880.8 um2
Utilization    20,821 / 39,880.8 = 52.2%
=============  =====================================================

The floorplan check holds the placed design between 49% over the core L,
the lower edge of the 52% target at freeze, and the placer's density of 62%.
The throughput change added cells inside the fixed outline, and the design
placed at 55.7% in runs 014 and 016.

The outline is fixed at RTL freeze. The RTL of commit ``76451ad`` is frozen,
and from then on an RTL change needs a reason from a report, a review or a
failing test. The following table gives the outline's figures at freeze, as
measured in run 004 of the run table.

=========================  ==================================
Figure                     Value at RTL freeze
=========================  ==================================
Die (L, 322 x 161 box)     41,473.6 um2
Core (L)                   39,880.8 um2
Utilization, placed        50.7%
Utilization, routed        52.5%
=========================  ==================================

8.2 Macro Area
--------------

The macro sizes are taken from the kit's LEF views. The following table gives
the macro area.

===================  =====  ===============  =========  ============
Macro                Count  Size (um)        Each um2   Total um2
===================  =====  ===============  =========  ============
fakeram_256x64       10     16.720 x 42.000  702.24     7,022.4
fakeregfile_128x64   4      8.360 x 33.600   280.90     1,123.6
fakeram7_256x32      4      8.360 x 42.000   351.12     1,404.5
Total                18                                 9,550.5
===================  =====  ===============  =========  ============

8.3 Macro Placement
-------------------

The macros follow the data flow from the notch to the left edge. Every macro
lies flush with the core edge or at least 14 um from it, because rows under
14 um beside a macro get no tap cells, and each has a 1 um halo. All macro
pins lie on one long edge of the macro, on M4, so every pair is mirrored to
make its pins face a channel. The following table gives the placement that
the floorplan generator derives for the outline of section 8.1.

===========  ======  ===============================  ===========  =============
Macros       Master  Lower left (um)                  Orientation  Pins face
===========  ======  ===============================  ===========  =============
Banks 0-7    256x64  x = 59.216 + 69.44 p for pair p  MY, R0       20 um channel
                     (+ 36.72 for its second bank),                of the pair
                     y = 2.16
Payload 0    256x64  (1.026, 2.16)                    MY           Inward
Payload 1    256x64  (1.026, 116.76)                  R180         Inward
Pool 0-3     256x32  x from 126.746 to 183.826,       R180, MX     16 um
                     y = 116.76                                    channels
Task table   128x64  x from 61.306 to 118.386,        R180, MX     16 um
0-3                  y = 125.16                                    channels
===========  ======  ===============================  ===========  =============

The eight banks stand along the bottom edge in four mirrored pairs, flush
with the right core edge. A pair is 16.72 + 20 + 16.72 = 53.44 um wide, and
the pairs stand 16 um apart, so the row spans 4 x 53.44 + 3 x 16 = 261.76 um.
The row leaves 41.47 um between the lower payload macro and bank 0 for the
configuration logic and the bottom pins. Intake and the crossbar sit above
the right-hand pairs, in the 35 um band between the bank tops at y = 44.16
and the notch's lower core edge, under the descriptor pins.

The pool stands against the top edge next to the notch's vertical edge, in
two pairs with 16 um channels, so the walker's select sits between the
address pins of all four macros. The task table stands left of it in the
same way. The link engine lies in the 72 um band between the bank row and
these two groups. The payload macros stand in the left corners with their
pins facing inward, and the dispatch stage and its pins lie in the 72 um
between them.

8.4 Pins
--------

Each interface has its pins on the edge that faces its partner. The
following table gives the spans that the floorplan generator derives, and
the room per pin.

==============  ===============  =====  ================  ====  ===========
Interface       Edge             Layer  Span (um)         Pins  um per pin
==============  ===============  =====  ================  ====  ===========
Descriptor      Notch, lower     M5     195.2 to 320.0    258   0.48
Completion      Notch, vertical  M4     82.5 to 115.76    18    1.85
Dispatch        Left             M4     45.16 to 115.76   98    0.72
APB, resets,    Bottom           M5     19.746 to 57.216  101   0.37
scan
``core_clk``    Bottom           M5     126.624           1
==============  ===============  =====  ================  ====  ===========

Pins sit on tracks of 0.048 um pitch, so even the bottom span gives each pin
more than seven tracks. ``core_clk`` enters at the point of the bottom edge
nearest the L's centre of mass (x = 136.85 um) that is clear of the macros,
in the gap between the first and second bank pairs.


8.5 Size as Built
-----------------

The requirements estimate the block at about 50,000 placed cells. The built
block has 98,100, not counting the macros or the fill, tap and decap cells.
The counts come from the synthesized netlist (``synth.v``) and the final DEF
(``6_final.def``) of run 030, which built commit ``38373f4`` from a clean
checkout, and match that run's sign-off figures for synthesized cells,
placed cells and cell area. A cell is counted as a QN inverter if it is an
inverter whose input is driven by a flip-flop's QN pin, and as part of the
clock tree or scan-enable tree if it is a buffer, inverter or delay cell
reached from ``core_clk``, ``apb_pclk`` or ``scan_en`` only through such
cells and clock gates. The following table gives the counts by kind, as the
size report of run 030 printed it.

.. Generated by scripts/count_cells.py from synth.v and 6_final.def. The table
   of section 8.5 (Size as Built) of the Sueca-TSU Specification is renewed
   from this output.

========================================  ===========  ======  ==========
Kind                                      Synthesized  Final   Final area
                                                       DEF     (um2)
========================================  ===========  ======  ==========
Flip-flops (scan flip-flops in the DEF)   15,502       15,502  5,650.7
Inverters on flip-flop QN outputs         9,464        9,299   415.1
Clock gates                               168          168     44.1
Other synthesized logic                   63,347       61,959  6,745.2
Tie cells                                 2            310     13.6
Setup and slew repair                     0            5,441   395.3
Hold buffers and delay cells              0            3,175   213.7
Clock tree buffers and delay cells        0            794     216.3
Scan-enable tree                          0            313     45.7
Port buffers                              0            241     17.6
Scan lockup latch                         0            2       0.4
Spare cells (gates, flip-flops and ties)  0            896     117.6
Total                                     88,483       98,100  13,875.3
Tap cells, not counted                    0            6,006   175.1
========================================  ===========  ======  ==========

The estimate falls short for two reasons. The function needs more cells
than it allowed, since synthesis gives 79,017 registers, clock gates and
logic cells before any QN inverter. The banks hold 5,800 of the 15,502
registers, intake 2,481, the link engine 2,230 and the crossbar queues
1,784. The intake count includes the 512 flags of ``task_reads``, which
mark the tasks with an operand of mode in. Every flip-flop in the netlist
has only a QN output, since the one rising-edge flip-flop with a Q output
in the kit (DFFHQx4) has no scan twin and is barred. Synthesis keeps each
register at its RTL polarity, so that equivalence can pair it with the RTL,
and a register whose fan-out cannot absorb the inversion drives it through
an inverter. That adds 9,464 cells. The scan flip-flops carry their own
multiplexer, so scan adds no muxing cells. The kit ECO of the same run has
99,895 placed cells, since its replacement of the banned cells adds about
1,800.

Release 1.0 (run 014) placed 104,230 cells, of which 17,014 were hold
buffers and delay cells. Hold repair then ran in the functional mode alone
with 20 ps in hand on every path, and the scan hops and macro inputs took
most of them. Section 9 gives the changes that brought the hold cells to
2,132 (run 020), and run 015 what each moved.

The corrected estimate for this design in ASAP7 is therefore the count as
built, about 98,000 placed cells, 6.3 per register, with 13,875 um2 of cell
area. That is within the 100,000 cells that the sign-off limits set as a
ceiling at twice the first estimate, but the kit ECO keeps only 105 cells in
hand.

8.6 Spare Cells
---------------

The layout carries spare cells, so that a later functional change can be
made in the metal layers alone. They are not aimed at any particular
change. A small change typically adds a state bit or a pipeline stage, an
enable or a select, a decode term, or a compare or parity bit. Each of these
takes one or two flip-flops, a few two-input gates and inverters, a 2:1
multiplexer, and an XOR or XNOR gate, and a buffer drives a net that the
change lengthens. The kit has no 2:1 multiplexer cell. An AO22 with one
of the group's inverters on the select stands in for it, and also serves as
a two-term AND-OR. A register with a load enable is a flip-flop and such a
multiplexer, so each group holds as many AO22 cells as flip-flops. The
flip-flop has only a QN output, so a register with a load enable needs an
inverter on QN as well as the select's. A NAND2 or NOR2 with its inputs
joined serves as a further inverter.

Every spare is an LVT cell, the flavour of 99% of the placed cells. Every
kind is one that the constrained kit of the late kit ECO keeps, so the ECO
leaves the spares as they are. The flip-flop is SDFHx1, the scan flip-flop
that the scan swap gives the design's registers. The following table gives
the contents of one group, and the whole design holds 56 groups, 896 cells
in all, or 1.0% of the 89,174 placed cells of run 020.

============  ========================  =========  =====  ==============================================
Kind          Master                    Per group  Total  Reason
============  ========================  =========  =====  ==============================================
``flop``      ``SDFHx1_ASAP7_75t_L``    2          112    new state bit or pipeline stage, kept in scan
``nand2``     ``NAND2x1_ASAP7_75t_L``   2          112    any two-input function with the inverters
``nor2``      ``NOR2x1_ASAP7_75t_L``    2          112    any two-input function with the inverters
``and2``      ``AND2x2_ASAP7_75t_L``    1          56     qualifying term without an extra inverter
``or2``       ``OR2x2_ASAP7_75t_L``     1          56     merging term without an extra inverter
``inv``       ``INVx2_ASAP7_75t_L``     2          112    polarity and the multiplexer's select
``buf``       ``BUFx4_ASAP7_75t_L``     1          56     drive for a net that the change lengthens
``mux``       ``AO22x1_ASAP7_75t_L``    2          112    2:1 multiplexer with an inverter, load enable
``xor``       ``XOR2x2_ASAP7_75t_L``    1          56     compare, parity or count bit
``xnor``      ``XNOR2x2_ASAP7_75t_L``   1          56     equality compare
``tie``       ``TIELOx1_ASAP7_75t_L``   1          56     holds every input of the group low
============  ========================  =========  =====  ==============================================

The table is kept in ``flow/spare_cells.txt``, which the placement script
and the spare check both read, with the number of groups and the distance
limit below.

The groups are placed after the first global placement, before detailed
placement. The placed standard cells are cut in two across the longer side
of their bounding box, with cell area in the ratio of the groups that each
side gets, until each part holds one group. Each group thus serves the same
cell area, so the groups lie as densely as the cells. A group stands on the
cell nearest the centre of its part's bounds along the two diagonals, which
keeps the part's farthest cell as near as it can be in Manhattan distance.
Its cells are set side by side on that cell's row, and detailed placement
gives them legal sites nearby. Every logic cell must lie within 65 um
(Manhattan distance) of the centre of the nearest group, the mean of its
cells' centres. The limit is set by the sparse edges of the layout, where
port buffers and the APB clock's delay cells stand alone. In the layout of
commit ``f7516f2`` the farthest cell lay 56.1 um from a group at global
placement and 59.8 um in the final layout, where the clock tree and repair
add cells at those edges.

Every input of a group is tied low by the group's tie cell, and every
output is open, except the flip-flops' scan connections. The flip-flops are
clocked from the clock port's net before the clock tree is built, so the
tree builder puts them on a leaf, and using one touches no clock net. A
group's two flip-flops are shared among the clocks of the registers in its
part, in proportion and rounded, and the part's main clock takes what the
rounding leaves. A change may need a few state bits in a small domain too,
so every clock gets at least two spare flip-flops, taken in the part that
holds most of its registers. The APB registers sit together at the bottom
left, and the part that holds them (85 of its 313 registers on
``apb_pclk``) would get one ``apb_pclk`` flip-flop by proportion and gets
two. Each flip-flop takes ``scan_en``, holds D low,
and is spliced into the scan hop between two rising-edge registers of its
own clock that it lengthens least. The chains then keep their balance, and
the later ordering of the chains by clock leaf takes the spares with the
rest. A spare flip-flop that a change uses is therefore scanned without any
change to a chain. Its output then drives the new logic beside the next
scan input.

The gates, tie cells and tie nets are held (``dont_touch``) from their
placement on, so that timing repair, the clock tree and the late kit ECO
leave them as they are. The flip-flops are held only once the tree is
built, since the tree builder moves every clock pin onto a leaf net, which
a held cell refuses. ``make spare-check`` checks the final layout against
the table, the distance limit, the tied inputs and the open outputs, and
``make eco-spare-check`` checks that the ECO keeps every spare with its
master and place.


9 Clock Tree, Scan and Power
============================

9.1 Clock Trees
---------------

The clock tree of ``core_clk`` starts at its bottom pin with a BUFx24 root
and is built of BUFx12 and BUFx16f buffers on M5 wires. Its leaves aim at a
slew of 60 ps at the register clock pins, about twice the libraries' own
aim, so each leaf drives more registers and fewer, stronger buffers carry
the clock to the upper left of the die, about 200 um from the pin along
the wires, where the latest registers lie. The clock gates are
instantiated in RVT, and they take the LVT flavour of the tree's buffers
before the tree is built, so that the tree is balanced with the faster
gate. The RVT gate took a median 30.0 ps at SS, and the LVT gate takes
23.6 ps. Each macro clock pin gets a buffer of its own beside the nearest
leaf buffer of the register tree, fed from the net one level above that
leaf. Buffers are then added behind it until the macro's clock arrives no
earlier than the earliest register's, first at FF and then at SS, so the
macros are clocked at the early end of the registers' spread. Fed beside
the leaf, on the leaf's own input net, the macros were the latest sinks of
the tree (294.9 ps at SS in run 014) and their inputs took 4,300 hold
cells. Every macro input path had 88 ps of setup slack or more at SS in
run 014, which covers the earlier capture, and the macros' read paths gain
the time.

In scan shift both clocks are driven in phase and timed together. The APB
tree is small, and a string of plain buffers at its root delays it toward
the core tree. These are the same kind of cell as the core tree, so that
the two trees follow each other from corner to corner. In run 030 the APB
tree's mean arrival is 287.8 ps against the core tree's 239.2 ps at SS, and
164.2 ps against 150.9 ps at FF, and the shift mode meets setup and hold in
sign-off. Delay cells, balanced at FF, had left the APB tree 72 ps behind the
core tree at SS in run 014.

The project's clock check holds the skew of ``core_clk`` over every
register and macro clock pin to 59 ps, 5% of the period, and the ECO's
insertion delay to 294 ps, a quarter of the period, at both corners. The
ECO keeps the frozen tree on wires whose unit capacitance is 10% higher, so
every clock pin arrives later in the ECO than in the frozen design. In run
016 the latest pin at SS rose by 6.6 ps, from 287.2 ps to 293.8 ps, which
left 0.2 ps under the limit. The frozen design is therefore held to an
insertion target of 294 - 6.6 - 3.4 = 284 ps at both corners, which leaves
10 ps for the rise. The margin of 3.4 ps covers a pin that rises more than
the latest one. The largest rise of any pin was 8.7 ps in run 016, and
9.0 ps with the ECO of run 018 on the same layout.

The following table gives the insertion delay and skew of ``core_clk``
from the arrivals of the hand-off views, for the tree of BUFx12 buffers
with the libraries' slew aim (run 026) and for the present tree (run 030).
The two runs place different netlists, since run 030 holds 512 more
registers.

========  ======  ==============  ==============  ==========  ===========
Design    Corner  Insertion (ps)  Insertion (ps)  Skew (ps)   Skew (ps)
                  BUFx12 tree     present tree    BUFx12      present
                                                  tree        tree
========  ======  ==============  ==============  ==========  ===========
Frozen    SS      286.0           255.6           59.5        43.3
Frozen    FF      182.3           168.9           42.8        33.9
ECO       SS      295.2           262.6           63.0        44.9
ECO       FF      187.9           173.6           45.2        35.4
========  ======  ==============  ==============  ==========  ===========

With the BUFx12 tree two stages toward the upper left took 93 ps and
56 ps, each a BUFx12 driving 25 or 26 loads over a long span, and bank 1's
macro came 13.5 ps ahead of the earliest register once routed. The tree
builder gives the present tree 733 buffers on ``core_clk`` in place of
1,143. Its registers spread from 222.8 ps to 255.6 ps at SS and its macros
from 212.3 ps to 236.7 ps. In the kit ECO its latest pin at SS rose by
7.0 ps, and the largest rise of any pin was 9.9 ps.

9.2 Scan
--------

The design uses full scan in 8 chains, balanced within 10%, stitched by
placement after the first global placement. A chain that passes from one
clock domain to the other goes through a lockup latch. No chain ends on a
capture register, and no lockup latch follows a synchronizer's first stage,
which would have the latch sample it beside the second stage. Once the
clock tree is built, each run of one clock and edge in a chain is ordered
again leaf by leaf. The flops of a leaf keep their placed order, and the
leaves follow one another by the mean position of their flops. The chains
keep their flops and latches, and each run keeps its last flop. A scan hop between flops on different leaf nets sees the clock
derates on both branches below their common buffer. In the first layout
of run 015, before this step, every one of the 4,699 hops that took hold
cells was such a hop. The reordering cuts those hops from 7,241 to 935.

9.3 Hold Repair
---------------

Sign-off checks hold in both modes at SS and FF. The layout flow therefore
times both modes at both corners after the clock tree and at global route,
and hold repair aims at a margin of 10 ps in all four. The margin covers the
largest gap between the flow's estimate at global route and the sign-off
figure on the same endpoint, over the endpoints with less than 40 ps at
sign-off. The flow's wire estimates take the extraction rules that sign-off
uses, which brought the largest gap on the run 014 database from 21.3 ps to
9.1 ps. The following table gives the gap on the final layout of run 015,
as ``scripts/hold_margin.py`` reports it. Hold binds at FF, where the
largest gap is 9.9 ps. The largest gap at SS lies on a scan input with 38.8
ps of slack at sign-off.

==========  =========  ==========  ========  =======
Scene       Endpoints  Median ps   99% ps    Max ps
==========  =========  ==========  ========  =======
func, SS    608        0.3         4.0       12.3
func, FF    20,101     0.2         3.7       9.9
shift, SS   608        0.3         4.0       12.3
shift, FF   20,115     0.2         3.7       9.9
==========  =========  ==========  ========  =======

9.4 Power
---------

Signals route on M1 to M7. The grid has M1 and M2 rails, an M5 and M6 mesh
that also crosses the macros' M4 supply pins, M7 straps, and an M8 and M9
mesh fed at the chip's bump sites. The static IR drop limit is 3% per rail,
21 mV at the nominal 0.7 V, and the whole of it belongs to this level. The
macros are budgeted as always active, as 10 x 3 + 4 x 2 + 4 x 1.5 = 44 mW,
and the cells at the sustained workload's activity. SLVT cells stay at or
below 25% of instances, and LVT is the main flavour.

In run 020 sign-off gave 116.1 mW for the frozen design at the workload's
activity and 116.5 mW for the ECO, of which the macros drew 97.3 mW and
97.4 mW. The static drop was 1.31% on VDD and 1.44% on VSS in both
designs. SLVT cells were 0.86% of the frozen design's instances and 0.56%
of the ECO's.


10 Verification
===============

The dependence scheme is model-checked in Murphi at the smallest size at
which requests collide, once at message level and once as the bank and task
table pipelines cycle by cycle. The models, what they leave out and what
they found are described in Sueca-TSU Protocol Models.

The self-checking testbench is written from the Interface Specification and
checks every dispatch against the reference model's predecessor sets and its
own scoreboard. Its sustained workload run measures ``cycles_per_desc`` and
gives the activity for power, and a directed run measures
``desc_to_ready_cycles`` and ``cmpl_to_disp_cycles`` at the ports.


11 Late Kit ECO
===============

11.1 Kit Update
---------------

The ECO starts from the signed-off routed database. A script builds the
constrained kit from the installed one, without the full-adder and majority
cells, the AOI and OAI cells with a three-input group, and the smallest SLVT
inverter and buffer, and with the M1 to M7 capacitance raised by 10% in the
layer RC values and the extraction rules. A second script replaces every
banned instance, repairs timing and routes incrementally, with the macro
placement, the pins and the power grid frozen. Every other frozen cell,
the spare cells of section 8.6 included, is locked while the ECO legalizes.
The ECO has its own sign-off configuration with the same limits.

11.2 Metal-Only Change
----------------------

A functional change after the base layers are fixed is made on the routed
database of the kit update, which is the database handed over, and is built
only from the spare cells of section 8.6 and changes of their tie
connections. The changed RTL is a patch applied to a copy of the frozen RTL,
and it is synthesized with the constrained kit. The registers whose next
state differs from the database's, and the new ones, are found by name.
Their fan-in cones, cut at register outputs and ports, are mapped onto the
spare kinds and placed on the nearest free spares of each kind, between
the pins that they join. The stage releases exactly the spares and tie pins
that it uses, rewires them and routes only the changed nets, on M1 to M7.

No cell is added, removed, moved or resized, fill included, so the base
layers, the clock tree and the M8 and M9 grid stay as they are. A spare
flip-flop already hangs on a leaf of its clock's tree and in a scan chain,
so using one changes neither. Timing repair is not available, since it adds
or resizes cells. A setup or hold miss of the change can be mended only by
another choice of spares, such as a spare buffer on a long net, and by
rerouting. The new crossing of a change between the two clocks falls under
the constraints of section 7, which bound every path between them. The
change has its own sign-off configuration with the same limits, a frozen
table that holds placement, base layers, clock tree and the grid, and an
equivalence proof against the patched RTL.
