=======================
Sueca-TSU Specification
=======================

Sueca-TSU is the task dependence scheduler of one 16-core cluster. It accepts
task descriptors from the cluster's router, finds each task's predecessors
through a hashed address table, keeps a successor list for every task in
flight, and dispatches a task to the cores once all its predecessors have
completed. The block is one flat level, ``sueca_tsu``, in ASAP7 at 850 MHz,
with 18 SRAM macros and about 90,000 placed cells as built (section 8.5). One
level keeps the crossbar, which spans the block, inside a single timing run.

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
                                                at a time, held entry of the last lookup,
                                                chain walk, reader list, sweeper
Link engine        ``u_link``                   Takes the banks' records into four append
                                                lanes, batches appends, tracks lookups,
                                                presents the token, queues pool writes
Task table         ``u_task_table``             Four 128x64 1R1W macros, one
                                                read-modify-write stage each, pending
                                                successor slot in every word
Successor pool     ``u_pool``                   Four 256x32 macros, 1,024 nodes of two
                                                successors, free map, one offer per macro
Walker             ``u_walker``                 Completion port, dispatched map, walk
                                                start, list walk, two decrement ports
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
[36:0]   Zero
=======  =====================================================

A bank handles one lookup at a time. It reads the home word, compares the
tag, follows the chain one word per cycle, and writes the entry back at the
edge after its read data arrives. A lookup whose line the bank holds in
flip-flops works on that copy instead (held entry, below). Lookups to one
entry are therefore applied in the order of the bank's queue, each to the
entry as the lookup before it left it. The crossbar queues are filled in
descriptor order, so this is acceptance order. A home word that is
not in use but still heads a chain keeps its chain pointer, and a lookup
follows the chain from it before it creates an entry.

The effect of a lookup depends on its mode:

* A reader (mode in) emits the writer reference, if any. If the entry holds
  no live reference, the reader stores itself there as the inline reader and
  leaves the reader list as it is. Otherwise it pushes itself as a new reader
  node at the head of the entry's reader list.
* A writer (mode out or inout) emits the reference in the entry if it is
  live, writer or inline reader alike, and every reader reference of the
  list, reading and freeing each reader node. It then sets itself as the
  writer and empties the reader list.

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
the word's read data arrives, as the sweeper takes it, or for a held entry in
the first cycle of the lookup. A reference that is dead then stays dead until
its identifier's generation comes round again, which section 5 rules out, so
a word judged dead can be reused at once. The dead entry keeps no
information: a later lookup of its old line finds no entry, which gives the
same records as the dead entry would have given. An inline reader that is
live when it is read can start its walk before the entry is written back. It
then stays in the entry or in front of a new node as a dead reference, as a
reader node does.

Each bank keeps a copy of the entry of its last lookup in flip-flops, the
held entry. A lookup whose line is held works on the copy and reads neither
the home word nor a chain word. The following table gives the content of the
held entry.

==========  ====  ====================================================
Field       Bits  Content
==========  ====  ====================================================
Valid       1     The held entry holds a line
Deferred    1     Its reader-list head differs from the entry's macro
                  word
Home index  7     Home index of the line
Word        8     Word address of the entry, its home word or the
                  overflow word that holds it in the chain
Entry       64    The address entry, in the layout above
==========  ====  ====================================================

The held line is the home index together with the tag in the entry. The
held entry takes 81 flip-flops, and with 2 more for the compare outcome
(valid and hit) 83 per bank, 664 at 8 banks. A hit also needs its own select
of ``task_active`` and generation compare in each bank, since the select on
the read data is on the bank's loop (section 6). The rate estimate of
section 4 gives 1.874 cycles per descriptor on the linked stream with one
held entry per bank and 1.868 with four, over eight seeds. Four held entries
would take 2,720 flip-flops and, with their selects, 12,000 cells or more,
which the cell ceiling of section 8.5 cannot absorb, so each bank holds one.

A lookup is compared with the held entry one cycle before it starts, so that
a hit is known from flip-flops. In each cycle the bank takes the lookup that
will be at the front of its queue after the next edge, which is the second
lookup of the queue if the front starts in this cycle and the front
otherwise. The queue presents its first two slots from their registers, and
the bank chooses between them by its start decision, which itself comes from
flip-flops. The home index and tag of that lookup are compared with the held
line, and the outcome, a hit or a miss, is registered.

The registered outcome is valid in the next cycle if its lookup was in the
queue in the cycle of the compare and the held line did not change at the
edge. The home read of a sweeper attempt drops the held entry of that home
index at its edge (section 2.8), and a compare in the same cycle treats the
held entry as dropped, so the outcome stays valid. The read of the next home
entry in the cycle in which a visit ends is not such a home read. Every other
change of the held line makes the outcome not valid. These are the install
of a lookup that starts with a home read and the drop at a read of the next
home entry. Changes of the held entry's content need no new compare,
because a hit reads the entry from the flip-flops in its own first cycle.

A lookup starts under the conditions of section 2.8 and while an overflow
word is free, as before. The bank then starts the lookup at the front of its
queue as the following table gives. All these choices come from flip-flops.

=============================  ==========================================
Outcome in the start cycle     Start of the lookup
=============================  ==========================================
Valid, hit                     Works on the held entry in this cycle, with
                               no home read, as the table of lookups on
                               the held entry below gives. It starts only
                               while its record queue has room.
Valid, miss, held entry        Home read. The held entry takes the
without a deferred change      lookup's home index and tag at this edge.
Valid, miss, held entry with   The held entry is written back to its word
a deferred change              in this cycle, which counts as a cycle of
                               the lookup. The lookup stays at the front
                               with its outcome still valid, and starts
                               in the next cycle.
Not valid, held entry without  Home read. The lookup runs from the macro
a deferred change              as a lookup of a line not held, even if
                               its line is held, and the held entry takes
                               its line at this edge.
Not valid, held entry with a   No start. The lookup is compared in this
deferred change                cycle, and the sweeper may use the bank.
=============================  ==========================================

A lookup that starts with a home read loads the held entry at the edge at
which its own entry is final. That is the write of its entry, and for a new
entry at the end of a chain the write of the new entry, not that of the last
entry's chain pointer. A reader that overwrites a dead head node writes no
entry, and loads the held entry at its last edge with the entry as it was
read. The held entry then holds the entry and its word address without a
deferred change. Until then no lookup can use it, because the bank runs one
lookup at a time and the sweeper does not run during a lookup. Every lookup
therefore leaves its line held until the next lookup of another line
replaces it or a sweeper visit of its home index drops it.

A lookup on the held entry follows the lookup rules above, with three
differences. It reads neither the home word nor any chain word. A writer
reads its reader nodes from its first cycle on. A reader that pushes a node
writes only the node, which takes an overflow word of the free map in that
cycle as every node does, and the new reader-list head stays in the held
entry, which is marked deferred. Every other hit that changes the entry
writes it through, the whole word from the held entry to its word address,
which clears the mark. A reader that overwrites a dead head node leaves the
entry as it is.

The reader-list head is therefore the only deferred change. It is written
back as the whole entry, in one bank cycle, before a lookup that misses
reads the macro (see the start table) and before a sweeper visit of the held
entry's home index (section 2.8). A core reset clears the held entry, and a
deferred change is lost together with the table that initialization clears.
No macro read ever returns the word of a deferred held entry. A lookup that
misses writes it back before its home read, a lookup without a valid
outcome does not start while it is deferred, the sweeper writes it back
before it reads that home index, and a hit reads only reader nodes. An
assertion in the bank checks at every edge that no macro read addresses the
word of a deferred held entry.

A hit judges the held reference from the flip-flops of section 2.1 in its
first cycle, through its own select of ``task_active`` fed from the held
entry. A held reference is therefore judged as a read of the macro word
would judge it in the same cycle. If a writer's walk starts while its entry
is held, the next hit finds it dead. A reader then stores itself inline in
one cycle, keeps the reader list with any deferred head, writes the entry
through and emits a record without a predecessor, and a writer emits no
record for it. A hit in the cycle of the walk start still sees the writer
live, and the append of its record is rejected (section 2.3).

Every lookup emits at least one record to the link engine. The last record of
a lookup carries ``last``, and a lookup without references emits one record
without a predecessor. The following table gives the bank cycles of each
lookup kind that starts with a home read, from its home read until the bank
can start the next lookup. A reader list of k nodes does not count the inline
reader.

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
Held entry written back first            one more     one write
=======================================  ===========  ========================

The following table gives the bank cycles of each lookup on the held entry,
from its first cycle until the bank can start the next lookup. A hit reads
no chain word, wherever its entry lies in the chain.

======================================  ======  =================  ==============
Lookup on the held entry                Bank    Macro accesses     Held entry
                                        cycles                     afterwards
======================================  ======  =================  ==============
Writer, no reader nodes                 1       write              Written
                                                                   through
Writer, k reader nodes                  1 + k   k reads, write     Written
                                                                   through
Reader, no live reference in the entry  1       write              Written
                                                                   through
Reader, live writer                     1       node write         Deferred
Reader, live inline reader, no nodes    1       node write         Deferred
Reader, live inline reader, dead head   2       read, node write   Unchanged
Reader, live inline reader, live head   2       read, node write   Deferred
======================================  ======  =================  ==============

A reader behind a live writer, such as a reader of the linked stream's
producer line, therefore takes one bank cycle instead of three when it
follows a lookup of its line in the bank's queue. The entry is then written
once, when a lookup of another line replaces the held entry, instead of once
per reader.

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
[63:62]  State: 0 LINKING, 1 WAITING, 2 READY
[61:51]  Predecessor count, 11-bit two's complement
[50]     Successor list valid
[49:40]  Head node, the newest node of the list
[39:30]  Tail node, the oldest node of the list
[29]     Pending successor valid
[28:20]  Pending successor identifier
[19:11]  Ready-queue link
[10:1]   Generation
[0]      Spare
=======  ============================================================

A task's successors are held in its pending slot, bits [29:20], and in its
list of pool nodes, two to a node (section 2.4). Whether a task has been
dispatched is kept in the walker's 512-flop dispatched map, and whether its
walk has started in intake's ``task_active`` flags. The word therefore has
no FREE or WALKING state. State 3 is never written, which an assertion in
the task table checks.

The initial word of a task holds LINKING, count 1, an empty list, an empty
pending slot and the task's generation. It is written before the task's
identifier is given out, at one of two points:

* The core domain's initialization writes the initial word with generation 0
  into every word, one word per macro and cycle through the macros' write
  ports, in the 128 cycles in which the banks clear their home entries. The
  first task of every identifier after a core reset has generation 0
  (section 2.1), and the initialization takes no longer than before.
* The walk start writes the initial word of the identifier's next task, with
  the task's generation plus one, modulo 1,024. The walk start is the last
  operation on a task's own word, and the next task of the identifier always
  has that generation (section 2.1).

Intake gives out an identifier again only after the walk of its previous
task has ended, which is after the walk start has written the word. The
task table therefore has no init operation, and a task never finds the word
of the identifier's previous task. No operation of the previous task reaches
the word after its walk start. Its token and every decrement of it come
before it is READY, and the ready queue links and reads only tasks that it
has not yet handed to dispatch. An append that names it carries the old
generation and is rejected. The initial word keeps the ready-queue link
field as it was, and the reset initialization sets that field to 0.

Every update of a task word passes the read-modify-write stage of its macro.
The stage reads the word at the grant edge and writes the new word at the
next edge, so each macro takes one operation per cycle. When two operations
on one word are granted in consecutive cycles, the macro returns the old word
to the second, and the stage forwards the first one's result instead. The
operations are listed in the following table in their fixed priority order.

==========  ==============  ====================================================
Operation   Requester       Effect
==========  ==============  ====================================================
Decrement   Walker, port 0  count - 1. READY if the result is 0 and the state
            or port 1       is WAITING.
Walk start  Walker          Returns list valid, head, tail and the pending
                            slot. Writes the initial word with the generation
                            plus one.
Link write  Ready queue     Writes the ready-queue link field.
Link read   Ready queue     Returns the link field and the generation.
Token       Link engine     count + links - 1. READY if the result is 0, else
                            WAITING.
Append      Link engine,    On the predecessor, with one record or a batch of
            lane of the     two. Rejected if the generation differs.
            macro           Otherwise adds the successors to the pending slot
                            and the list, takes the reserved node if it writes
                            one, and returns the node to write (section 2.4).
==========  ==============  ====================================================

Every operation except the link write leaves the ready-queue link field as
it found it. The walk start's 10-bit increment of the generation runs beside
the stage's count adder, inside the task-table loop of section 6.

The initial word is an ordinary LINKING word, and every operation that can
meet it treats it as one. A token applies links - 1 to its count of 1. A
decrement that arrives before the token takes the count to 0 or below and
leaves the task LINKING (section 2.5). An append puts its successor in the
empty pending slot. A walk start, link write or link read needs a READY task
and never meets it, which the task table's assertion on the walk start
checks.

The walker presents up to two decrements per cycle, the second only for a
successor in another macro than the first's (section 2.6). Each macro
therefore sees one decrement at most, and both are granted in the same
cycle. The ready queue takes at most two new ready tasks per cycle, the first
from the decrement on port 0 and the second from the token or from the
decrement on port 1. A token holds back the walker's second decrement, so
the walker presents its second decrement only in a cycle in which the link
engine presents no token. The token request leaves the link engine from
flip-flops (section 2.5). A token that is presented but not granted, because
a decrement or walk start takes its macro, still holds back the second
decrement in that cycle. The other order, a second decrement that holds back
the token, keeps tasks in the lookup tracker longer. In the rate estimate of
section 4 intake then waits for the tracker in a quarter or more of its
cycles, and the linked stream loses 0.2 to 0.3 cycles per descriptor.

A link write from the ready queue moves to the top, ahead of the walker's
operations in its macro, when three or more ready tasks wait to be linked.
Meanwhile the link engine holds its tokens, and the walker presents no
second decrement even though no token is presented, so the ready queue's
holding buffer never overflows. This is the only case in which an operation
goes ahead of the walker.

The link engine has four append lanes, one per macro. A record with a
predecessor goes to the lane given by the predecessor's identifier bits
[1:0], and each lane takes one record per cycle, round robin over the banks.
Each macro therefore sees the appends of its own lane only, and up to four
appends start in one cycle. Each lane has a queue of two records, a
task-table stage, a result stage and a register for a record that was sent
back. An append takes the lane's front record, or its two front records as
a batch when they name the same predecessor identifier and generation and
the lane holds a node reservation (section 2.4). The generation check is
then the same for both records, so a batch is accepted or rejected whole.

The following table gives the task-table operations per descriptor. The
linked figures are derived from the stream of section 4.1 with every link
live, except the appends, whose batches are estimated. Estimated figures
come from the rate estimate of this design (four lanes, two successors per
node, batches, held readers and no init, in the configuration of run 017)
with seed 1.

===============================  ===================  ===================
Operations per descriptor        Linked               Unlinked
===============================  ===================  ===================
Decrements                       2.0                  0.13 estimated
Walk starts                      1                    1
Tokens                           1                    1
Appends                          1.70 estimated,      0.22 estimated
                                 2.0 without batches
Link writes and reads            0 estimated          0.02 estimated
Total                            5.70                 2.37 estimated
Per macro                        1.43                 0.59
===============================  ===================  ===================

2.4 Successor Pool
------------------

The pool holds 1,024 nodes in four 256x32 single-port macros. Bits [1:0] of
the node index select the macro and bits [9:2] the word. A node holds two
successors and has the following layout.

=======  ===============================================
Bits     Field
=======  ===============================================
[31:23]  First successor identifier, the earlier link
[22]     Next valid
[21:12]  Next node
[11:3]   Second successor identifier
[2:0]    Zero
=======  ===============================================

The node needs no generation, because a successor cannot complete, and its
identifier cannot be reused, while it still has a predecessor. The first
successor and the next pointer keep the bit positions of the built design,
so the walker's next-pointer path is unchanged.

The macros have no write mask, so a node is always written whole. Every node
is written exactly once while it is in use, with both successors and its
next pointer, and is never rewritten. A successor without a partner waits in
the predecessor's pending slot instead, and goes into a node together with
the next successor. No node therefore holds a single successor, and the task
word keeps no copy of a node's contents.

A new node is pushed at the head of the list. It points to the old head and
becomes the head, and when the list was empty it becomes the tail as well,
so the tail is the task's first node and never changes. The pending slot
holds the newest successor, and the list from tail to head holds the others
in the order in which their links were made, two to a node.

The following table gives the effect of an append on a live predecessor,
one whose word has the append's generation. The successors of the append's
records are s, or s1 and s2 for a batch, and p is the pending successor.

==============================  =================================  =====  ======
Append                          Result                             Nodes  Pool
                                                                   taken  writes
==============================  =================================  =====  ======
One record, pending slot empty  Pending slot set to s              0      0
One record, pending slot full   New head {p, s}, slot emptied      1      1
Batch, pending slot empty       New head {s1, s2}                  1      1
Batch, pending slot full        New head {p, s1}, slot set to s2   1      1
One record, pending slot full,  Sent back, only while no node is   0      0
no node reserved                free
==============================  =================================  =====  ======

An append whose generation differs from the word's is rejected, makes no
link and takes no node. A task with k live successors therefore uses k / 2
nodes, rounded down, and its pending slot when k is odd. The stage returns
the new node's index and contents to the lane. It takes the reserved node
only when it writes one, so a record that sets the pending slot leaves its
reservation offered.

A 1,024-flop free map offers one free node per macro from a register. An
offer stays until it is taken, and a taken offer is withdrawn for one cycle
while the map row settles. The link engine hands out the offers anew in
every cycle in which it presents appends, and the choice takes effect only at
the append's grant. It leaves out the macros reserved by the appends in the
task-table stage in that cycle, whether or not those appends write a node,
because their offers are still shown. It then numbers the lanes that hold a
record, from the lane named by a 2-bit turn register upward, and gives the
first of them the lowest offered macro, the second the next, and so on. A
lane left without an offer presents no append in that cycle, and the turn
register then moves to the first such lane, so a lane with a record gets an
offer within four cycles in which one is shown. An append that is not
granted, for example because the walker takes its task-table macro, holds no
node, and its offer is handed out again in the next cycle. The appends
granted in one cycle therefore never reserve the same node, and the stage
takes the offer of the macro chosen at the grant without choosing again.

The pool registers for each macro whether its free map holds a node. While
none does, one append goes alone without a node, and nothing else is sent
until its result is back. The lanes with a record take this turn in order,
starting after the lane that had the last one. The append carries one
record. It is rejected if its predecessor is dead, sets the pending slot if
that slot is empty, and is sent back to the front of its lane otherwise. A
record that was sent back goes again at its lane's next turn, without a node
while the pool is empty, and with one once a node is offered. A batch is
formed only with a node, so none is formed while the pool is empty. A record
to a completed predecessor is therefore rejected without waiting for a node.
The message model found that a record which waits for a node can trap the
block (Sueca-TSU Dependence Protocol Models, section 6, rule 9). Section 2.9
shows that the pool can be empty only while the oldest task in flight needs
nothing more from the link engine.

The pool writes wait in a 16-entry write queue. An entry holds one node
write, with the node's index and contents and the predecessor's identifier
for the walker's check. The queue takes the results of all four lanes at one
edge, and an entry leaves from the front at the edge after its write is
done, up to four entries per edge. The link engine presents an append only
while the queue has room for the results of every append in flight and four
more. With up to eight appends in the lanes' two stages, the four lanes can
start appends in every cycle while four entries are queued.

The walker's read always wins its macro, and a write waits. Each pool macro
takes the oldest queued write for it in every cycle that the walker does not
read it. A queued write therefore waits only for the walker and for the
writes queued ahead of it for its macro, and with 16 entries it leaves the
queue within 16 cycles in which the walker does not read its macro. An
assertion in the link engine checks at every edge that a macro with a queued
write and no walker read takes exactly its oldest write. Section 2.6 gives
the bound that follows at the ports. A node has one write, so the writes
need no further order.

The pool's accesses follow from the number of successors per task. On the
linked stream of section 4.1, a producer has n + 1 successors, the second
task of its group one, the third n' - 2, where n' is the size of the next
group, and the other tasks none. With groups of four and five equally
often, a group of 4.5 tasks uses 3.5 nodes and leaves 2.0 successors in
pending slots. The following table gives the resulting figures. The
unlinked stream has 0.14 live links per descriptor in the estimate of
section 2.3, and at most one node per two of them.

=========================================  =========  ===================
Per descriptor                             Linked     Unlinked
=========================================  =========  ===================
Nodes taken and written                    0.78       at most 0.07
Nodes read and freed by the walker         0.78       at most 0.07
Pool accesses over the four macros         1.56       at most 0.14
Successors released from a pending slot    0.44       at most 0.14
=========================================  =========  ===================

2.5 Lookup Tracker, Token and Count
-----------------------------------

The link engine keeps a 64-entry lookup tracker indexed by identifier bits
[5:0]. Each entry holds the task's open count, its count of links made, and
a due flag. Intake gives out an identifier only when its tracker entry is
free.

The open count is the number of the task's lookups still in progress plus
the records without ``last`` that a lane has taken and not yet resolved. It
starts at the number of lookups. A lane that takes a record without ``last``
adds one, every resolved record subtracts one, and so does a record without
a predecessor, which is always the last of its lookup. The two records of a
batch resolve at one edge and count one each. The records of one lookup can
go to different lanes and resolve out of order, and the count stays above
zero until all of them have resolved. When it reaches zero the entry is due.

A task's records can fill all four lanes at once, two in each lane's queue
and two in each of its two stages. With its four lookups that makes 28, so
the open count is 5 bits wide. A record is sent back only while a single
append is in flight (section 2.4), so the lanes' registers for such records
add nothing to this. In one cycle an entry can gain four records
from the lanes and lose eight resolved in the lanes and eight without a
predecessor from the banks, and its link count can gain eight.

At every edge the link engine registers the lowest entry that is due after
that edge, so the token request leaves from flip-flops and the pick over 64
entries runs in the cycle that resolves the last record. The token waits for
no init, because the task's word is initialized before its identifier is
given out (section 2.3). The link engine holds the token while the ready
queue has three or more tasks to link. A token that is presented holds back
the walker's second decrement in that cycle (section 2.3).

The tracker size follows from the lookup phase, from allocation to the
token. A task's lookups wait in bank queues of 4 entries of 2 to 5 bank
cycles each, and its records then wait for a lane. With 16 entries, intake
waited for the tracker in 24% of cycles (run 009). With 64 entries and
both append lanes the phase measured on the linked stream was at most 72
cycles (99% within 51), and no more than 22 entries were busy (run 011). At
one descriptor every 2 cycles a 72-cycle phase needs 36 entries, and 64
entries cover 128 cycles. With four lanes and no init, the estimate holds an
entry for 28 cycles on average (95% within 44) at 1.84 cycles per
descriptor, and intake still waits for the tracker in 12% of cycles (run
017), whenever the task 64 identifiers earlier is still in its lookup phase.

The rules for the count are these:

* The count starts at 1 in the initial word, a token that stands for the
  task's pending lookups.
* Each record of a successful append adds a link to the tracker entry of its
  successor, not to the word.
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
not the current one. Otherwise it requests a walk start, which returns the
task's list and pending slot and leaves the word initialized for the
identifier's next task (section 2.3), and clears the task's ``task_active``
flag. The decrement of a pending successor is queued at the next edge,
without a pool read. The walker then reads one node per cycle, from the head
to the tail. The next pointer goes from the pool's read data through the 4:1
node select to the address pins of all four pool macros within one cycle.
The walker knows the tail from the walk start and finds the last node by
comparing the registered index of the node that it reads with the tail, so
the select lines of that path come from flip-flops and the loop keeps the
length of the built design. For each node it queues the decrements of both
successors and frees the node. At the tail, or at once for an empty list,
the walk ends and the identifier's ``task_busy`` flag is cleared. Assertions
check that every node before the tail has a valid next pointer and that the
tail has none.

A walk therefore releases the pending successor first and then the nodes
from the newest to the oldest, which is the reverse of the order in which
the links were made, two at a time. The Interface Specification, section 9,
leaves the order in which one completion's successors become ready free.

The decrements wait in an 8-entry queue, which takes up to three at one
edge. These are the two successors of the node read at the edge before and
the pending successor of the walk start granted at the edge before. The
queue presents its front entry on the first decrement port. It presents the
next entry on the second port when that successor's task-table macro differs
from the front entry's, no urgent link write is pending and the link engine
presents no token (section 2.3), so the two are at the top of their macros
and are granted together. A second entry held back by a token goes on the
first port in a later cycle, or on the second once no token is presented.
Both slots of one node can name the same successor, when it is linked to the
predecessor through two lines, and so can a node and the pending slot. Each
slot stands for one link in the successor's count. Two decrements of one
successor fall in one macro, so they go in different cycles, and when these
are consecutive the stage forwards the first result to the second.

The walker reads a node, or requests a walk start, only while the queued
decrements plus those due at the next edge plus three are at most eight.
Those due count two for a node read at the edge before and one for a walk
start granted at that edge, whether or not its task has a pending
successor. The condition therefore comes from flip-flops, and the queue
never overflows. The node loop pauses while it fails.

An append that writes a node is pending from its grant until its pool write
is done, and a walk reads no node of its task while an append to that task
is pending. The walker asks in the cycle before it would read the head node,
and the link engine answers from the appends in their result stage that
write a node and from every entry of the write queue. An append granted at
the edge before the walk start is then in its result stage, since its write
enters the queue only at the following edge, and an earlier one is in the
queue or done. An append cannot be granted at the walk start's edge, because
the walker has the higher priority, and one granted later finds the next
generation in the word and is rejected. An append that only sets the pending
slot writes no node, and the walk start receives its successor through the
stage's forwarding. A walk waits for the appends to its own task only, and
its pending successor waits for none.

The wait bounds the release at the ports. The last append that can reach a
task completed at edge c is granted at edge c, and its write enters the
queue at c + 2. With no other walk in progress the walker reads no pool
macro, so by section 2.4 the write is done by edge c + 18. The head node is
then read at c + 19 instead of c + 2, and a successor released from it has
its ``disp_valid`` sampled high at most 25 cycles after the completion,
against 8 without a pending append. A pending successor is released without
the wait, in 7 cycles (section 3.2). The testbench checks at most 25 for a
task whose second successor's append is granted at the completion's edge,
exactly 8 for a task with two successors in one node while other tasks'
appends are queued, and exactly 7 for a task with one successor.

Walk starts run ahead of the node loop. Up to two started walks wait with
their head and tail, and the next walk reads its head node in the cycle in
which the previous walk's tail node arrives. A walk start therefore costs the
loop no cycle, and the walker follows one link in every cycle while nodes
remain. On the linked stream the loop reads 0.78 nodes per descriptor
(section 2.4), 39% of its cycles at 2.0, where the built design read two.

2.7 Races Closed by the Design
------------------------------

The following rules close the races between the units. The design review
records the failing cases that led to them.

=================================  ============================================
Race                               Rule
=================================  ============================================
Link appended after the            Walk start and append pass the same stage.
predecessor's walk                 The walk start writes the next generation,
                                   so a later append is rejected, and the walk
                                   takes the list and pending slot as of its
                                   start.
Append that sets the pending slot  The stage forwards the append's word to the
in the cycle before the walk       walk start, which returns the new pending
start                              successor, and its decrement is queued at
                                   the next edge.
Append that writes a node in the   The walk start gets the new head through
cycle before the walk start        forwarding, and the walk reads no node while
                                   the append is in its result stage or its
                                   write is queued (section 2.6).
Release between two of a task's    The count holds a token until the last
own links                          lookup has been resolved.
Two decrements of one count in     The stage forwards the first result to the
consecutive cycles                 second.
Two decrements of one successor    They fall in one macro and go in
in one walk                        different cycles, never in one cycle
                                   (section 2.6).
Two decrements and a token making  A token that is presented holds back the
three tasks ready at one edge      walker's second decrement, so the ready
                                   queue gets two at most (section 2.3).
Ready tasks waiting to be linked   With three or more waiting, a link write
in the ready queue's holding       goes ahead of the walker in its macro, the
buffer                             link engine holds its tokens and the walker
                                   presents no second decrement, so the buffer
                                   never overflows (section 2.3).
Operation of a new task before     The previous task's walk start, or the
its word is written                core domain's initialization, writes the
                                   initial word before the identifier is given
                                   out (section 2.3).
Walk start meeting the word of     Cannot occur. The task's token has written
the identifier's previous task     the word with the task's own generation
                                   before it became READY, and an assertion
                                   checks READY at the walk start.
Core reset during a walk           The walker, its queues, the lanes, the write
                                   queue and the free map are reset, and the
                                   initialization rewrites every task word.
                                   Every node is free again, and completions
                                   of discarded tasks are dropped by their
                                   reset epoch.
Reused identifier matching an old  The generation must match, and the sweeper
reference                          removes dead references in time (section
                                   5).
Task waiting for itself            Equal addresses in one descriptor are
                                   merged at intake.
Completion for a task not          Dropped, counted and flagged.
dispatched
Completion from before a core      Dropped by its reset epoch (section 7),
reset, for a reused identifier     counted and flagged.
Two appends to one predecessor     Both go to the lane of its macro and pass
                                   the stage in the order in which the lane
                                   took their records, alone or as one batch.
Two records of one predecessor     Batched only when identifier and generation
identifier at a lane's front       both match, so one check decides both.
                                   Records of two generations go alone, and
                                   each is checked on its own.
Last record of a lookup resolved   The open count holds the token until the
ahead of an earlier one in         earlier record has resolved (section 2.5).
another lane
Appends of one cycle taking the    Offers are handed out by rank in every cycle
same pool node                     in which appends are presented, without the
                                   stage's reservations, and take effect at the
                                   grant (section 2.4).
Four appends in one cycle and the  The queue keeps room for every append in
write queue                        flight and four more, and takes four
                                   results at one edge (section 2.4).
Record sent back while the pool    It goes again at its lane's turn, without a
is empty                           node, and is rejected once its predecessor
                                   is dead, or linked once a node is offered
                                   (sections 2.4 and 2.9).
Reuse of a dead node or entry      Judged in the cycle of the read, or in the
while its task's walk starts       first cycle of a hit. The bank runs one
or the sweeper is on it            lookup at a time, and the sweeper gives way
                                   only with no unwritten change and then
                                   reads the entry again (section 2.8).
Later reader while the inline      Judged in the cycle of the read, or in the
reader's walk starts               first cycle of a hit. A dead one is
                                   overwritten. A live one stays, and the new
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
                                   again later. A held copy of the entry is
                                   written back and dropped before the visit
                                   reads it. The lookup reads the entry as the
                                   sweeper left it.
Inline reader whose identifier     Judged by identifier and generation, as a
is given out again                 writer is. The sweeper clears it within the
                                   interval of section 5.
Two readers of a held line in      The second hit reads the held entry as the
consecutive cycles, then a         first left it at the edge between them and
writer of the line                 pushes its node in front of the first
                                   one's. The writer takes the list from the
                                   held head, reads both nodes from the
                                   macro, and writes the entry through.
Compare outcome registered while   Used only if the held line did not change
the held line changes              at the edge, apart from the drop at the
                                   home read of a sweeper attempt in that
                                   cycle, which the compare treats as done. A
                                   hit reads the held entry in its own cycle
                                   (section 2.2).
Walk start of a held writer or     Judged from the flip-flops in each hit's
inline reader                      first cycle. A later reader stores itself
                                   inline. A hit in the cycle of the walk
                                   start sees it live, and its append is
                                   rejected.
Lookup of another line while the   A miss. The lookup's first cycle writes
held entry is deferred             the held entry back, and its home read
                                   follows in the next cycle.
Lookup of another line of the      A miss, as for any other line. The held
held entry's home index, such as   entry is written back first if it is
a new entry in the home word       deferred, the lookup reads the home word
ahead of a held chained entry      and the chain from the macro, and its own
                                   line replaces the held line.
Lookup that reaches an empty       It starts only while the held entry has no
queue, with no compare outcome     deferred change, so the held entry equals
                                   its macro word, and it runs from the macro.
                                   Otherwise it waits one cycle for its
                                   compare.
Sweeper visit of the held entry's  A deferred held entry is written back in
home index                         the attempt's first cycle, and the held
                                   entry is dropped at the home read (section
                                   2.8).
Deferred reader-list head naming   Cannot arise. The sweeper reaches a list
a node that the sweeper would      only from the macro word, which it reads
free                               after the write-back, so a node linked
                                   only from the held entry is never visited.
Core reset with a deferred held    The reset clears the held entry. The change
entry                              is lost with the table, whose home words
                                   initialization clears and whose overflow
                                   words the free map's reset frees.
=================================  ============================================

The rules that concern the held entry, the pending slot, the walk start's
initial word, four lanes, batches, and two decrements per cycle with the
token ahead of the second are not yet in the protocol models, which describe
the design with two lanes and the init (Sueca-TSU Dependence Protocol
Models, sections 3 and 4). They are to be model-checked before the RTL is
changed.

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

The sweeper uses idle bank cycles, and an idle visit gives way to a lookup
while it holds no unwritten change. A visit that gives way restarts from its
home entry, so it holds no pointer across the lookup. A visit whose last
decision needs no write counts as done even when a lookup takes the bank in
that cycle, and a home word that is not in use and has no chain ends its
visit when it is read. A home entry without a chain is written back in the
cycle that frees the last node of its reader list. After a visit that ends
without a write, the sweeper reads the next home entry in the same cycle
unless it is forced or the held entry holds that home index with a deferred
change.

A visit works on the macro alone. Before an attempt reads its home entry, the
held entry is written back in one cycle of the attempt if it holds the same
home index and has a deferred change, and it is dropped at the edge of the
home read if it holds that home index. The read of the next home entry at
the end of a visit drops it in the same way. The visit therefore finds every
reference and node of its home index in the macro, and the held entry never
holds a copy of a word that the visit changes. The write-back leaves no
unwritten change, so an idle attempt can give way after it. A lookup that
then takes the bank can still hit the held entry and defer a change again,
which the next attempt writes back. A held entry of another home index holds
a word that the visit never reads or writes, because every word of a chain
and of its reader lists belongs to one home index.

A signed credit, kept within -256 and 15, decides when the sweeper is forced.
It gains one unit in every cycle in which a lookup holds the bank, and two in
the first cycle of a lookup that starts on a hit, so every lookup gains at
least two units. When a visit completes, it pays 15 units for each cycle of
the attempt that completed it, and the cycles of an attempt that gave way are
not paid. The count of an attempt's cycles saturates at 15. While the credit
is 0 or more, the sweeper is forced. A forced visit starts once the lookup in
progress has finished, or the visit in progress goes on forced, and no lookup
starts until it ends.

Every paid cycle therefore belongs to a visit that completed, and under full
load the sweeper gets at least one such cycle in 16 bank cycles. A visit
that keeps giving way pays nothing while the lookups earn units, so it is
forced after at most 256 cycles of lookups and the lookup in progress. The
floor of -256 lets a burst of lookups run that long before a visit is
forced, which section 5 weighs against the visiting interval. When fewer
than 4 overflow words are free, the sweeper and the lookups take turns.

2.9 Exhaustion and Progress
---------------------------

Exhaustion of identifiers, tracker entries, pool nodes or overflow words
stalls intake and never deadlocks. Completions and walks never wait for
intake. They wait for the link engine only for the pool writes of appends to
the walked task (section 2.6), and its tokens hold back only the walker's
second decrement port. The walker has the top two task-table priorities,
below only an urgent link write of the ready queue (section 2.3), and wins
every pool macro it reads. Its first decrement port is granted in every
cycle without an urgent link write, so the decrement queue moves in every
such cycle. The urgent link writes empty the ready queue's holding buffer.
The ready queue holds all 512 tasks. Every task in flight can therefore
complete, and completed walks free identifiers and nodes, while the sweeper
frees overflow words of completed tasks.

The 1,024 nodes hold 2,048 links, and every task word holds one more in its
pending slot. A record needs a node only when its predecessor is live and
its pending slot is full, and a batch is formed only with a node. The pool
can be empty only while the oldest task in flight has had its token, for the
following reason. While a task is in its lookup phase, intake gives out at
most 63 identifiers after it (section 2.5), so while the oldest task in
flight is in that phase at most 64 tasks are in flight. A link joins two
tasks in flight that share a line. On one line, a reader is linked to the
last writer before it and from the first writer after it, and a writer to
the last writer before it, so a line with m tasks in flight carries at most
2m links. Tasks of four operands then hold at most 2 x 4 x 64 = 512 links,
which fill at most 256 nodes.

When the pool is empty, the oldest task in flight therefore needs nothing
more from the link engine. Its predecessors are older and their walks have
ended, so it is READY once their queued decrements have been applied, and
its completion and walk need no node. Each oldest task in turn completes
and frees its nodes. A record that is sent back meanwhile resolves at the
latest when its predecessor has become the oldest task and started its walk,
and the records behind it in its lane and in its bank's record queue then
move on. No record waits for a walk to free a node.

One task's list cannot fill the pool, because its at most 511 x 4 = 2,044
successor links fit in 1,022 nodes. The pool fills only
with the lists of several waiting tasks, for example when a writer follows
many readers of a held writer's lines and is linked to each of them.

3 Pipeline and Latency
======================

3.1 Intake Path
---------------

The following table gives the edges of a one-operand task without
predecessors, bank conflicts or chain collisions, counted from its acceptance
edge a. The figures are derived from the RTL of release 1.0.1, and the
changes of sections 2.3 to 2.6 move none of them.

======  ========================================================
Edge    Event
======  ========================================================
a       Descriptor captured at the pins
a + 1   Operands merged and hashed, descriptor in the intake
        buffer
a + 2   Identifier given, lookup in the bank queue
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
bound of 9. The link engine takes the records that carry no predecessor from
every bank in the same cycle, so a task with up to four operands in
different banks reaches the ready queue at the same edge.

A lookup that enters an empty bank queue at a + 2 has no compare outcome in
the next cycle (section 2.2). It starts from the macro at once while its
bank's held entry has no deferred change, so the held entry moves no edge of
the table. If the held entry is deferred, the lookup waits one cycle for its
compare. A hit then writes its entry or node and queues its record at a + 4
as the table gives, and a lookup that reads the home word moves every later
edge by one, which gives a figure of 8.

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
contention. The successor is held in the task's pending slot. The figures
are derived from the walker and the task table of sections 2.3 and 2.6, with
the edges of the RTL of release 1.0.1.

======  ========================================================
Edge    Event
======  ========================================================
c       Completion captured at the pins
c + 1   Dispatched map checked, walk start granted
c + 2   List and pending slot returned, decrement queued
c + 3   Decrement granted, successor's word read
c + 4   Count 0 written, successor READY (r)
c + 7   Successor's ``disp_valid`` sampled high (r + 3)
======  ========================================================

A successor held in a node takes one edge more. The walker reads the head
node at c + 2 and queues both decrements at c + 3. They are granted at
c + 4, and the successor is READY at c + 5 and sampled on the link at c + 8.
A task with an even number of successors has no pending successor, so its
first release comes from its head node. The figure ``cmpl_to_disp_cycles``
is therefore 7 with one successor and 8 with two, against the bound of 10.
The built design gives 8 in both cases.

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
a new line, and the inout operand updates one of 32 lines. No later task
writes a line that it reads, so every reader node is removed by the sweeper
and none by a writer. Each descriptor leaves up to three overflow words to the
sweeper (two reader nodes and, once the home words are taken, the entry of its
new line), so the 1,024 overflow words of the eight banks fill within about
350 descriptors, and the rate settles after about 600 (run 010). The stream's
warm-up is therefore 600 descriptors. Its rate over spans of 200 descriptors
varies between 2.2 and 3.2 cycles, so its window is 2,000 descriptors.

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

The unlinked stream meets the goal at 1.581 cycles per descriptor. The
linked stream does not, at 2.411 against 2.0 (run 016), for the following
reasons:

* The bank queues stall intake in about half of the cycles (51.7%).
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
held readers and no init, with one held entry per bank, is chosen. It gives
1.855 on the linked stream with seed 1 (1.878 over seeds 1 to 3, and 1.911
at most) and 1.514 on the unlinked one. Four held entries gain 0.03 for
four times the flip-flops (section 8.5), and queues of 8 entries cost the
unlinked stream up to 0.28 cycles. Without held entries the other four
changes give 1.896 with seed 1 and 1.934 over the three seeds.

Two cautions apply. The estimate has run 2 to 4% optimistic, so the chosen
design is expected at 1.89 to 1.93 on the RTL. The gain is also partly that
of the window. Over 3,000 descriptors the estimate settles at 1.938 (1.923
to 1.949), where the built design stays at 2.415, because completions then
queue before the walker and the successors of their tasks wait longer. The
testbench's window of 1,000 descriptors ends before that, and on the RTL the
longer window could come out at 2.0 or above. The lookup tracker is the next
limit after the walker.

This combination is the fourth attempt at the goal. Its sections of this
plan are written, and the built RTL is still that of release 1.0.1.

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

The sweeper must visit every entry within that time. An uninterrupted visit
costs at most 4 cycles per word that it reads, and one cycle to write back
the held entry if it holds the visit's home index with a deferred change
(section 2.8). Lookups between two visits can leave a deferred change at the
next home index each time, so a pass can meet one at every visit. One pass
over the 128 home entries reads each of the 256 words of the bank at most
once, so the visits of a pass take at most S = 4 x 256 + 128 = 1,152 cycles
together when none of them is cut off. A visit of c cycles can be cut off by
lookups, and L is the longest lookup.

The credit of section 2.8 bounds the time from the completion of one visit to
that of the next. In that time the credit pays for nothing and starts at -256
or more. A lookup starts only while the credit is negative, each of its
cycles adds one unit and every lookup adds at least two, so fewer than
256 + L lookup cycles fall in that time, in at most 128 lookups. Without the
second unit of a hit, 256 lookups of one cycle could each cut off an attempt.
Each lookup cuts off at most one attempt, of at most c - 1 cycles, and the
attempt that completes the visit takes c cycles. A visit therefore completes
within

::

    256 + L + 128 (c - 1) + c  <  256 + L + 129 c cycles

The interval between two visits of one entry is at most one pass of 128
visits:

::

    I = 128 x (256 + L) + 129 x S = 181,376 + 128 x L cycles

A lookup that reuses a dead node or entry only removes a word that the
sweeper would otherwise have read, so it never lengthens a pass, and a
visit that is counted in the cycle of a lookup has already read and judged
every word it covers. An inline reader lies in the entry word, which the
visit reads anyway, and is cleared in the entry's own write-back, so it
adds no read to a pass. A held entry is written back before the visit of its
home index reads it and is dropped at that read, so the visit judges every
reference of its home index, held or not, and a held copy keeps a dead
reference no longer than its macro word would. A word that one visit frees
and a lookup then hands to an entry later in the same pass is read twice,
which S does not count. The sweeper-interval run below measures passes with
such reuse.

The longest lookup is a writer that writes back the deferred held entry,
follows a chain and takes a reader list, which together hold at most the 128
overflow words. With records leaving at one per cycle, L is at most
1 + 3 + 128 = 132 cycles. If the link engine serves the eight banks in turn
and this bank waits 8 cycles for every record, L is at most
1 + 3 + 8 x 128 = 1,028 cycles. The longest lookup of the sustained workload takes 4 cycles, a
reader behind a live inline reader and a live head node that does not find
its line held, and one more for a write-back. The following table gives the
interval and its margin.

==================================  ===========  ================  ======
Case                                L (cycles)   I (cycles)        Margin
==================================  ===========  ================  ======
Sustained workload, no chain        5            182,016           2.9x
Longest lookup, records at once     132          198,272           2.6x
Longest lookup, records in turn     1,028        312,960           1.7x
==================================  ===========  ================  ======

The margin is the ratio of 523,776 cycles to I. The last case assumes that
the link engine keeps taking records, which it does while pool nodes are
free. When the pool is empty, the lanes send one append at a time, and a
record that is sent back holds its lane until its predecessor's walk starts
or a node is offered (sections 2.4 and 2.9), so the bank can wait longer.
Intake is then stalled too, so no identifiers are given out and the
reference comes no closer to a match.

The sweeper-interval run (``make sim-wrap``) measures the longest interval of
every bank in two runs. The wrap run keeps bank 0 busy through 526,336
allocations. The give-way run extends the sweep run's last case, in which
bank 0 gets a two-cycle reader lookup every third cycle for 210,000 cycles,
and holds every bank to the bound for lookups of up to 131 cycles. The runs
of this section measured the RTL without the held entry, whose bound is
181,632 cycles (S of 1,024 cycles). With the held entry the bound is that of
the second row of the table above, 198,272 cycles. The earlier credit paid 15 units for
every sweeper cycle at once, floored at -64. In the give-way run each idle
attempt then paid and gave way to the next lookup, so the credit stayed at
its floor, and the visit of entry 32, whose inline reader had completed, was
never forced. The following table gives bank 0's longest interval.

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

The held entry of section 2.2 adds the following paths to each bank. None of
them runs from the macro's read data to its own pins, so the bank loop keeps
its 0.846 ns. A path from flip-flops to the macro has 1.141 - 0.055 = 1.086
ns less the flip-flops' clock-to-output delay, against the 0.846 ns that the
loop has after the macro's read, and a path between flip-flops has the whole
period less setup.

=======  ======================  =====================  ==========================
Path     Start                   End                    Content
=======  ======================  =====================  ==========================
Compare  Queue slot registers    Outcome flip-flops     Selects of the first two
                                                        slots, wire from the
                                                        crossbar band, start
                                                        select, 34-bit compare
                                                        with the held line
Hit      Outcome and held-entry  Macro address and      ``task_active`` select of
         flip-flops, queue       write data             the held reference,
         front                                          generation compare, node
                                                        or entry write data
Install  Macro read data         Held-entry flip-flops  The loop's write data and
                                                        address, or a head node's
                                                        liveness, then one select
                                                        into the held entry
=======  ======================  =====================  ==========================

The install path, and the drop at a visit's read of the next home entry,
which clears one valid flip-flop, are the only ones that start at the read
data. The install path loads the held entry at the end of a lookup from the
macro, and on a hit it sets a reader's new head after the head node's
liveness. It is of the kind that the bank already has in the load of its
entry register, which holds a writer's new entry while the writer reads its
nodes and takes the loop's write data through one select. The held-entry
flip-flops are fed from the write data through a buffer of their own, so the
macro pins see the load that they see now. The held entry's clock gates are
enabled from flip-flops in every cycle in which the lookup in progress may
load it, and the read data choose only between the new value and the held
one. No read data therefore reach a clock gate, as in the record queue. The
start decision, which chooses the lookup for the compare and pops the queue,
comes from flip-flops only. A lookup that starts without a valid outcome
loads the held line from the queue front registers with no compare. The
held-entry flip-flops of a bank are placed beside its macro pins, in the
channel of its pair. These paths are budgeted here and have not been timed,
since no bank with a held entry has been synthesized.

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
core domain initializes by clearing the 128 home entries of every bank,
writing the initial word into every task-table word in the same 128 cycles
(section 2.3), and loading the configuration from the APB domain. The reset
behaviour at the ports is specified in the Interface Specification, section
Resets.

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
block has 89,680, not counting the macros or the fill, tap and decap cells.
The counts come from the synthesized netlist (``synth.v``) and the final DEF
(``6_final.def``) of run 016, which built commit ``fed033b`` from a clean
checkout, and match that run's sign-off figures for synthesized cells,
placed cells and cell area. A cell is counted as a QN inverter if it is an
inverter whose input is driven by a flip-flop's QN pin, and as part of the
clock tree or scan-enable tree if it is a buffer, inverter or delay cell
reached from ``core_clk``, ``apb_pclk`` or ``scan_en`` only through such
cells and clock gates. The following table gives the counts by kind.

==================================  ===========  ========  ===========
Kind                                Synthesized  Final     Final area
                                                 DEF       (um2)
==================================  ===========  ========  ===========
Flip-flops (scan flip-flops in      14,826       14,826    5,404.3
the DEF)
Inverters on flip-flop QN outputs   8,494        8,471     374.0
Clock gates                         168          168       44.1
Other synthesized logic             58,857       57,637    6,243.3
Tie cells                           2            310       13.6
Setup and slew repair               0            4,433     328.0
Hold buffers and delay cells        0            2,327     148.4
Clock tree buffers and delay cells  0            1,018     235.6
Scan-enable tree                    0            303       43.0
Port buffers                        0            186       13.6
Scan lockup latch                   0            1         0.2
Total                               82,347       89,680    12,848.0
Tap cells, not counted              0            6,006     175.1
==================================  ===========  ========  ===========

The estimate falls short for two reasons. The function needs more cells
than it allowed, since synthesis gives 73,851 registers, clock gates and
logic cells before any QN inverter. The banks hold 5,680 of the 14,826
registers, the link engine 2,230, intake 1,939 and the crossbar queues
1,784. Every flip-flop in the netlist has only a QN output, since the one
rising-edge flip-flop with a Q output in the kit (DFFHQx4) has no scan twin
and is barred. Synthesis keeps each register at its RTL polarity, so that
equivalence can pair it with the RTL, and a register whose fan-out cannot
absorb the inversion drives it through an inverter. That adds 8,494 cells.
Layout adds 8,779 cells and takes out 1,446 of those from synthesis. The
scan flip-flops carry their own multiplexer, so scan adds no muxing cells,
but the swap raises the flip-flop area from 4,323.5 um2 in synthesis to
5,404.3 um2.

Release 1.0 (run 014) placed 104,230 cells, of which 17,014 were hold
buffers and delay cells. Hold repair then ran in the functional mode alone
with 20 ps in hand on every path, and the scan hops and macro inputs took
most of them. Section 9 gives the changes that brought the hold cells to
2,327, and run 015 what each moved.

The corrected estimate for this design in ASAP7 is therefore the count as
built, about 90,000 placed cells, 6.0 per register, with 12,848 um2 of cell
area. That is within the 100,000 cells that the sign-off limits set as a
ceiling at twice the first estimate.

The changes of sections 2.2 to 2.6 over the RTL of release 1.0.1 are
estimated to add about 19,000 placed cells. The estimate takes the cells
that drive each register group in the synthesized netlist of run 016, scales
the groups that a change widens or copies, and adds the layout's 9% (89,680
placed against 82,347 synthesized). The held entry adds 83 flip-flops per
bank and a second select of ``task_active`` in each bank, about 8,400 cells
at 8 banks. The four append lanes with their batches add about 3,600, the
lookup tracker's wider updates about 3,000, the 16-entry pool write queue
with four writes per edge about 3,400, and the pending slot and the walker's
second decrement port about 1,100. The removed init queues take out about
800. The block would then place about 108,000 cells, above the ceiling of
100,000. The ceiling is therefore at risk, and the first synthesis of the
changed RTL decides it.


9 Clock Tree, Scan and Power
============================

9.1 Clock Trees
---------------

The clock tree of ``core_clk`` starts at its bottom pin and is built of
BUFx12 buffers on M5 wires. Each macro clock pin gets a buffer of its own
beside the nearest leaf buffer of the register tree, fed from the net one
level above that leaf. Buffers are then added behind it until the macro's
clock arrives no earlier than the earliest register's, so the macros are
clocked at the early end of the registers' spread and the skew over every
sink stays that of the registers. Fed beside the leaf, on the leaf's own
input net, the macros were the latest sinks of the tree (294.9 ps at SS in
run 014) and their inputs took 4,300 hold cells. One level up without the
added buffers they came 65.1 ps of skew ahead of the latest register. Every
macro input path had 88 ps of setup slack or more at SS in run 014, which
covers the earlier capture, and the macros' read paths gain the time.

In scan shift both clocks are driven in phase and timed together. The APB
tree is small, so a string of plain buffers at its root brings its mean
arrival to within 6 ps of the core tree's. These are the same kind of cell
as the core tree, so that the two trees follow each other from corner to
corner. Delay cells, balanced at FF, had left the APB tree 72 ps behind the
core tree at SS in run 014. The project's clock check holds the skew of
``core_clk`` over every register and macro clock pin to 59 ps, 5% of the
period, and its insertion delay to 294 ps, a quarter of the period, at
both corners, for the frozen design and for the ECO.

9.2 Scan
--------

The design uses full scan in 8 chains, balanced within 10%, stitched by
placement after the first global placement. A chain that passes from one
clock domain to the other goes through a lockup latch, and no chain ends on
a synchronizer's first stage. Once the clock tree is built, each run of one
clock and edge in a chain is ordered again leaf by leaf. The flops of a leaf
keep their placed order, and the leaves follow one another by the mean
position of their flops. The chains keep their flops, latches and last
flop. A scan hop between flops on different leaf nets sees the clock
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

The ECO starts from the signed-off routed database. A script builds the
constrained kit from the installed one, without the full-adder and majority
cells, the AOI and OAI cells with a three-input group, and the smallest SLVT
inverter and buffer, and with the M1 to M7 capacitance raised by 10% in the
layer RC values and the extraction rules. A second script replaces every
banned instance, repairs timing and routes incrementally, with the macro
placement, the pins and the power grid frozen. The ECO has its own sign-off
configuration with the same limits.
