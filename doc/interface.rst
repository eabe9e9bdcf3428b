=================================
Sueca-TSU Interface Specification
=================================

Sueca-TSU schedules the fine-grained tasks of one 16-core cluster. Software
hands each task to the block as a descriptor on the descriptor link. The block
finds the earlier tasks that touch the same memory lines, holds the task until
they have completed, and then sends it to the cores on the dispatch link. The
cores report the end of each task on the completion link. Configuration and
event counters are reached over APB.

This document states what is seen at the ports and in the registers, and
gives every rule that a testbench needs. Word layouts, pipelines and budgets
inside the block are in the Sueca-TSU Specification.

Edges are rising edges of ``core_clk`` unless a rule names ``apb_pclk``. A
signal is "sampled high at edge e" when its value just before edge e is 1. A
transfer takes place at edge e when both of its handshake signals are
sampled high at edge e.


1 Ports
=======

The block has the following ports. Every input except the clocks, resets and
scan ports goes straight into a flip-flop, and every output except
``scan_out`` comes straight from a flip-flop.

================  =====  =====  ==========  ======================================
Port              Dir    Width  Clock       Function
================  =====  =====  ==========  ======================================
core_clk          in     1                  Core clock, 850 MHz
core_rst_n        in     1      async       Core reset, active low
apb_pclk          in     1                  APB clock, 100 MHz
apb_presetn       in     1      async       APB reset, active low
desc_valid        in     1      core_clk    Descriptor valid
desc_data         in     256    core_clk    Descriptor word
desc_ready        out    1      core_clk    Descriptor ready
cmpl_valid        in     1      core_clk    Completion valid
cmpl_data         in     16     core_clk    Completion word
cmpl_ready        out    1      core_clk    Completion ready
disp_valid        out    1      core_clk    Dispatch word valid
disp_data         out    96     core_clk    Dispatch word
disp_credit       in     1      core_clk    One credit returned per cycle high
apb_psel          in     1      apb_pclk    APB select
apb_penable       in     1      apb_pclk    APB enable
apb_pwrite        in     1      apb_pclk    APB write
apb_paddr         in     12     apb_pclk    APB byte address
apb_pwdata        in     32     apb_pclk    APB write data
apb_prdata        out    32     apb_pclk    APB read data
apb_pready        out    1      apb_pclk    APB ready
apb_pslverr       out    1      apb_pclk    APB error
scan_en           in     1      test        Scan shift enable
scan_in           in     8      test        Scan chain inputs
scan_out          out    8      test        Scan chain outputs
================  =====  =====  ==========  ======================================

The two clocks are asynchronous to each other. ``core_clk`` has a period of
1.176 ns and ``apb_pclk`` a period of 10 ns. In scan shift both run at 10 ns
in phase. ``scan_en`` must be held low in functional mode. In the RTL
``scan_in`` is unread and ``scan_out`` is tied low, because the scan chains
are stitched during layout.


2 Descriptor Link
=================

2.1 Handshake
-------------

A descriptor is transferred at an edge where ``desc_valid`` and
``desc_ready`` are both sampled high. ``desc_valid`` must not wait for
``desc_ready``, and ``desc_data`` must be held while ``desc_valid`` is high
and ``desc_ready`` is low. The transfer is the acceptance of the descriptor,
and its edge is the acceptance edge.

2.2 Format
----------

The descriptor word has the following fields.

===========  ==============================================
Bits         Field
===========  ==============================================
[63:0]       Payload pointer, returned unchanged on dispatch
[99:64]      Operand 0
[135:100]    Operand 1
[171:136]    Operand 2
[207:172]    Operand 3
[255:208]    Reserved, ignored
===========  ==============================================

Operand k occupies bits [64+36k+35 : 64+36k]. Each operand has the following
fields.

=======  =========================================================
Bits     Field
=======  =========================================================
[33:0]   Line address
[35:34]  Mode: 2'b00 none, 2'b01 in, 2'b10 out, 2'b11 inout
=======  =========================================================

A task reads a line with mode in, writes it with mode out, and does both with
mode inout. Out and inout are the writing modes. An operand with mode none is
ignored, whatever its address.

2.3 Operand Merging
-------------------

Operands of one descriptor that carry the same line address are merged into
one operand at intake. The merged mode is the bitwise OR of their modes, so in
and out merge to inout. A descriptor whose four operands all have mode none
is a task without dependences.

2.4 Back-Pressure
-----------------

Intake holds up to three accepted descriptors before it assigns them an
identifier. While that buffer has room, ``desc_ready`` stays high and a
descriptor can be accepted at every edge. ``desc_ready`` falls when the
buffer cannot take another descriptor, and it is low at every edge in the
following cases:

* the core domain is in reset or initializing (section 8.1)
* ``CTRL.INTAKE_EN`` is 0, from the second edge after the core domain takes
  the value (section 7.4)

Intake stops assigning identifiers, and the buffer then fills, in the
following cases:

* the next identifier in order is still in use (section 3)
* the task 64 places earlier in order is still in its lookup phase
* a bank queue, the payload buffer or the link engine cannot take the task

The last two cases depend on the state inside the block, and a testbench
must not predict them, except in the cases of section 6.4. Every descriptor
offered is eventually accepted if the cores complete every task that is
dispatched to them and return its credit.


3 Task Identifiers and Generations
==================================

Accepted descriptors are tasks, numbered in acceptance order. Each task
receives a 9-bit task identifier and a 10-bit generation. Identifiers are
given out in cyclic order 0, 1, ..., 511, 0, ... from the end of each core
reset. The generation of an identifier is the number of completed wraps of
the allocation pointer, modulo 1024. The task numbered n after a core reset,
with the first task numbered 0, therefore has the following identity.

==========  ===============================
Field       Value
==========  ===============================
Identifier  n mod 512
Generation  floor(n / 512) mod 1024
==========  ===============================

The first task after reset is identifier 0, generation 0. Task 512 is
identifier 0, generation 1. Task 524,288 is identifier 0, generation 0
again.

An identifier is in use from the edge at which intake gives it to a task
until the block has walked the task's successor list after its valid
completion. Intake never skips an identifier. While the next identifier in
order is in use, no descriptor receives an identifier, even if other
identifiers are free. A descriptor can still be accepted then, because
intake buffers up to three accepted descriptors (section 2.4). It waits in the
buffer, and receives its identifier and generation when the identifier is
free. A testbench must therefore not treat the acceptance of task n + 512
before the completion of task n as an error.


4 Completion Link
=================

4.1 Handshake and Format
------------------------

A completion is transferred at an edge where ``cmpl_valid`` and
``cmpl_ready`` are both sampled high, by the rules of section 2.1. The
completion word has the following fields.

=======  ===================================
Bits     Field
=======  ===================================
[8:0]    Task identifier
[15:9]   Reset epoch
=======  ===================================

The completion carries no generation. It names the task with that identifier
that has been dispatched and has not yet completed. Its reset epoch must be
the one received in that task's dispatch word (section 5.1).

The block starts at most one completion's walk per edge. Completions of
consecutive identifiers offered at every edge, each with at most one
successor link, are accepted at every edge, whatever the distance between a
task's identifier and its successor's. A completion whose walk must wait,
for example for a link to its task that is still being written, or behind a
walk of more than one link per completion on average, delays the
acceptance of every later completion of such a run by one edge.

4.2 Valid and Dropped Completions
---------------------------------

A task is dispatched at the edge at which its ``disp_valid`` is sampled high.
Accepted completions wait in a short queue inside the block. The block
checks each completion when it takes the completion from that queue, which
is one edge after its acceptance edge if no earlier completion is waiting,
and later otherwise. The completion is valid if its identifier names a task
that was dispatched at an edge before that check and has not been taken as
completed, and if its reset epoch is the current one. The task has then
completed, at the completion's acceptance edge.

A completion that is not valid is dropped. It is accepted normally, it
increments ``CMPL_COUNT`` and ``DROP_COUNT``, and it sets
``STATUS.DROPPED``. It has no other effect. The following completions are
therefore dropped:

* a completion for an identifier that has not been dispatched since the last
  core reset, and is still not dispatched before the check
* a second completion for one dispatch of a task
* a completion whose reset epoch is not the current one (section 8.1)

A completion accepted at the same edge at which its task's ``disp_valid`` is
sampled high is valid. A completion for an identifier whose dispatch is
still pending can be dropped or taken as that dispatch's completion,
depending on when it is checked, so a testbench must accept either outcome
for it.

A core that was running a task when a core reset discarded it can still
return that task's completion after the reset, when a new task with the same
identifier may have been dispatched. The reset epoch tells the two apart. The
completion carries the epoch of the discarded task, which differs from the
current one, so it is dropped and the new task is unaffected.


5 Dispatch Link
===============

5.1 Format
----------

The dispatch word has the following fields.

========  ===============================================
Bits      Field
========  ===============================================
[63:0]    Payload pointer, as received in ``desc_data``
[72:64]   Task identifier
[82:73]   Task generation
[89:83]   Reset epoch
[95:90]   Zero
========  ===============================================

A core must return the reset epoch unchanged in the task's completion word.

``disp_data`` is meaningful only at edges where ``disp_valid`` is sampled
high. Each word is valid for exactly one cycle, and words can follow each
other in consecutive cycles. There is no ready signal.

5.2 Credits
-----------

The block holds a 7-bit credit counter, which follows these rules:

* At the end of core initialization it is loaded from ``CREDIT_INIT``.
* Each dispatched word uses one credit, and a word is dispatched only while
  the count is above 0.
* Each edge at which ``disp_credit`` is sampled high returns one credit. The
  count rises one edge later.
* The count never exceeds 127. A returned credit that would raise it above
  127 is ignored. A credit returned in the cycle in which a word takes one
  is counted.
* ``disp_credit`` is ignored while the core domain is in reset or
  initializing.

When a task waits at the head of the ready queue with the count at 0 and
``disp_credit`` is sampled high at edge e, the task's ``disp_valid`` is
sampled high at edge e + 4.

5.3 Fixed Dispatch Delay
------------------------

A task enters the ready queue at the edge at which its task word is written
ready. If the queue is empty and a credit is available at that edge r, the
task's ``disp_valid`` is sampled high at edge r + 3. This delay D = 3 is
fixed and is checked by an assertion in the RTL. The entry edge is not
visible at the ports, so the latency figures of section 6.3 subtract D.

The queue is empty at edge r when every task that entered it before r has
its ``disp_valid`` sampled high at edge r + 2 or earlier. The delay does not
depend on the dispatch words of other tasks in the edges before r, nor on
how recently the task was accepted.

A task whose operands all have mode none needs no lookup, only an init and
a token on its task-table macro (identifier bits [1:0]). When it is accepted
while intake holds no other descriptor and no task is in its lookup phase,
or at the edge after another such task, they take that macro at edges a + 3
and a + 4, where a is its acceptance edge, and the task enters the queue at
edge a + 5. Each edge at which the init or the token waits delays the entry
by one edge. Both wait while the walker or the ready queue takes the macro,
and the token also in the other cases of section 5.4. For example, a
completion of the task four identifiers earlier, accepted at edge a + 2 or
a + 3, starts its walk at a + 3 or a + 4 and moves the entry to a + 6. When
the task enters at a + 5, and the queue is empty and a credit is available
at that edge, its ``desc_to_ready_cycles`` is exactly 5.

5.4 Ready Queue Order
---------------------

Ready tasks are dispatched in the order in which they entered the ready
queue. The order between tasks that enter the queue at the same edge is free.
The queue holds all 512 tasks, so a task that becomes ready never waits for
space.

A task that has no predecessor left when its lookups are done enters the
queue at its token. At most one token is granted per edge, to the task with
the lowest identifier bits [5:0] among those whose lookups are done. A token
waits while the walker or the ready queue takes its task-table macro, and
while the ready queue holds tokens back (Sueca-TSU Specification, sections
2.3 and 2.5). While tokens wait, for example with many tasks ready and no
credit returned, the order in which tasks enter the queue at their tokens
is therefore free, except that no more than 63 later tasks enter in this
way ahead of a task.


6 Dependence Rules
==================

6.1 Conflicts
-------------

Two tasks conflict when they name the same 34-bit line address and at least
one of them uses a writing mode for it. Modes are taken after the merging of
section 2.3. A task never conflicts with itself.

6.2 Dispatch Conditions
-----------------------

The following rules hold for every task accepted since the last core reset.

* Order. A task T is dispatched only after every earlier task that conflicts
  with T has completed. The completion must have been accepted at an edge
  strictly before the edge at which T's ``disp_valid`` is sampled high.
  An earlier task is one accepted at an earlier edge.
* Liveness. Every task is dispatched exactly once, with its own payload
  pointer, identifier and generation.
* Exactness. A task is never held by a later task. It waits for an earlier
  task only if the two conflict, or if a chain of earlier tasks links them in
  which each task conflicts with the next. The exception is exhaustion: a
  task whose lookup needs an overflow word of its bank, or whose link needs
  a pool node, while every one is in use waits until one is freed, whichever
  task frees it.

Two readers of a line with no writer between them therefore never wait for
each other. A writer waits directly for the last earlier writer of the line
and for every reader since that writer. A reader waits directly for the last
earlier writer.

6.3 Latency and Throughput Figures
----------------------------------

The testbench reports three figures, defined at the ports as follows. The
latency bounds hold for a task without predecessors, bank conflicts or chain
collisions, with the ready queue empty and a credit available. The bound of
``cmpl_to_disp_cycles`` also needs the released successor to be the first
on the completing task's successor list. Each successor linked ahead of it
that the completion does not release adds one cycle, because the walker
follows one link per cycle.

A line can still list readers that have completed, until the sweeper
removes them. A writer's lookup ends its records without reading their
nodes when intake's list of the two oldest running tasks with an operand
of mode in shows them done (Sueca-TSU Specification, sections 2.1 and
2.2). Running tasks whose operands are all of mode out or inout do not
count. The bound therefore holds behind any number of completed readers
when at most one task with an operand of mode in that was accepted ahead
of the newest listed reader is still running, and it was accepted before
the line's last writer, or before the oldest listed reader if the line had
no writer. ``desc_to_ready_cycles`` is then 7 or 8 in every round of the
bounds testbench. Otherwise the lookup reads the list one node
per bank cycle until the rest is known to be done, and the figure rises by
one for each node read (41 behind 40 completed readers with two older
tasks with an operand of mode in running, 24 with one such task running
that was accepted among them). A lookup that meets an idle sweeper
visit waits at most one cycle, for the visit's changed word. A visit forced
by the sweeper's credit or by a shortage of overflow words holds the bank
as a lookup does (Sueca-TSU Specification, section 2.8).

=====================  ===============================================  =====
Figure                 Definition                                       Bound
=====================  ===============================================  =====
desc_to_ready_cycles   d - a - 3, where a is the acceptance edge and    9
                       d the edge at which the task's ``disp_valid``
                       is sampled high
cmpl_to_disp_cycles    d - c, where c is the acceptance edge of a       10
                       completion and d the ``disp_valid`` edge of
                       the first successor that it releases
cycles_per_desc        Cycles per accepted descriptor over a window     2.0
                       of the sustained workload after warm-up
=====================  ===============================================  =====

The sustained workload has four operands per descriptor (two in, one out,
one inout), about two successor links per task, and 16 cores that return
credits and completions. The bound of 2.0 applies at 8 banks. At 6 banks the
block is specified for 3.0.

6.4 Bank Timing
---------------

A bank serves one lookup at a time, in the bank cycles of the Sueca-TSU
Specification, section 2.2, and its sweeper takes bank cycles by the credit
of section 2.8 of that document. The following table gives the cases in
which this timing is seen at the ports. Lines are placed by the mapping of
section 10. A lookup of two bank cycles is a writer whose line has an entry
without reader nodes in its own home word, or a line new to a home word
that is not in use and heads no chain. A task counts from its acceptance,
with the ready queue empty and a credit available. No walker operation
takes the task's task-table macro (identifier bits [1:0]) at its token's
edge, since a walk start or a decrement there delays its entry by one edge.

A bank is idle when its sweeper has nothing left to remove and is not forced
(Sueca-TSU Specification, section 2.8), so that it gives way to every lookup
at once. A bank whose chained entries and reader nodes take at most 124 of
its overflow words is idle once it has taken no lookup for 1,124 cycles after
the last walk start of a task that it references.

======================================  ==========================================
Case                                    Outcome at the ports
======================================  ==========================================
A task with two operands in one idle    ``desc_to_ready_cycles`` is exactly 9
bank, each a lookup of two bank cycles
The same, but the first operand is a    ``desc_to_ready_cycles`` is exactly 10,
line new to a home word that holds no   because the new entry takes the home word
live reference and no readers and       after one chain read
heads a chain of one live entry
N single-operand tasks, each a lookup   Accepted within 2N + (2N + 271) / 15 + 16
of two bank cycles in one bank,         cycles, because the sweeper takes at most
offered while that bank's queue is      one cycle in 16 of a busy bank, plus its
full                                    credit range of 271 units
Four-operand tasks in four banks, each  ``desc_to_ready_cycles`` is exactly 7.
bank getting a lookup of two bank       Every sweeper visit of up to five cycles
cycles every 6 cycles                   completes in the four idle cycles and the
                                        next lookup's first cycle, so none is
                                        forced
N readers that each need a new reader   Accepted within 4N + 200 cycles, because
node, offered to a bank that has idled  one pass of an idle bank's sweeper frees
1,124 cycles since its other readers    every reader node of a completed task
completed, with N at most 128 less the
bank's live reader nodes and entries
======================================  ==========================================


7 Configuration Registers
=========================

7.1 Access
----------

The configuration port is an APB3 slave with 12-bit byte addresses and
32-bit registers. An address matches a register only if it equals the
register's offset, so unaligned addresses are unmapped. The APB domain holds
``ID``, ``CTRL`` and ``CREDIT_INIT``. The other registers live in the core
domain.

An access completes at the ``apb_pclk`` edge at which ``apb_penable`` and
``apb_pready`` are both sampled high. The access timing is as follows.

* A read of ``ID``, ``CTRL`` or ``CREDIT_INIT`` completes in the first
  access cycle.
* A write of ``CTRL`` or ``CREDIT_INIT`` completes in the first access
  cycle, unless the core domain is running and an earlier write is still
  waiting to be sent to it. The write then waits until that earlier write
  has been sent, which needs the transfer before it to be acknowledged by
  the core domain.
* A read of a core-domain register, and a write of ``STATUS``, wait with
  ``apb_pready`` low for a request and acknowledge round trip through
  two-flop synchronizers. A read returns the register's value at one core
  edge within that round trip.
* An access to an unmapped address, and a write of ``ID``, ``DESC_COUNT``,
  ``DISP_COUNT``, ``CMPL_COUNT``, ``DROP_COUNT`` or ``CREDITS``, completes
  in the first access cycle with ``apb_pslverr`` high, and has no effect.
* An access to a core-domain register while the core domain is in reset or
  initializing completes with ``apb_pslverr`` high and has no effect
  (section 8.4).

``apb_prdata`` is zero in every write and in every access that ends with
``apb_pslverr`` high. The slave drives ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` from flip-flops on the falling edge of ``apb_pclk``, so they
change at falling edges and must be sampled at rising edges. In an access
that completes in the first access cycle, ``apb_pready`` rises at the falling
edge in the middle of that cycle.

7.2 Register Map
----------------

The registers are listed in the following table.

======  ===========  ======  ======  ===========  ==================================
Offset  Name         Access  Domain  Reset        Contents
======  ===========  ======  ======  ===========  ==================================
0x000   ID           RO      APB     0x5453_0001  Constant
0x004   CTRL         RW      APB     0x0000_0001  [0] INTAKE_EN
0x008   CREDIT_INIT  RW      APB     0x0000_0010  [6:0] Credits loaded at the end of
                                                  core initialization
0x00C   STATUS       RO/W1C  core    0x0000_0002  [0] DROPPED, [1] IDLE,
                                                  [25:16] TASKS_IN_FLIGHT
0x010   DESC_COUNT   RO      core    0x0000_0000  Descriptors accepted
0x014   DISP_COUNT   RO      core    0x0000_0000  Tasks dispatched
0x018   CMPL_COUNT   RO      core    0x0000_0000  Completions accepted, dropped ones
                                                  included
0x01C   DROP_COUNT   RO      core    0x0000_0000  Completions dropped
0x020   CREDITS      RO      core    0x0000_0000  [7:0] Current credit count
======  ===========  ======  ======  ===========  ==================================

Bits not listed read as zero and ignore writes. The four counters are 32 bits
wide and wrap. Core-domain registers take their reset values at each core
reset, and APB-domain registers at each APB reset. The reset value of
``STATUS`` has IDLE set, because no task is in flight.

7.3 Fields
----------

The fields behave as follows.

======================  ==================================================
Field                   Behaviour
======================  ==================================================
CTRL.INTAKE_EN          0 makes ``desc_ready`` fall at the edge after the
                        core domain takes the value. 1 lets intake run.
CREDIT_INIT             Loaded into the credit counter at the next end of
                        core initialization, and at no other time.
STATUS.DROPPED          Set by every dropped completion, sticky. Writing 1
                        clears it, and writing 0 has no effect.
STATUS.IDLE             1 when TASKS_IN_FLIGHT is 0.
STATUS.TASKS_IN_FLIGHT  Number of tasks that have received an identifier
                        and have not finished their successor walk, 0 to
                        512. A descriptor in the intake buffer of section
                        2.4 is not yet counted.
DESC_COUNT              Incremented for every accepted descriptor.
DISP_COUNT              Incremented for every dispatched word.
CMPL_COUNT              Incremented for every accepted completion.
DROP_COUNT              Incremented for every dropped completion.
CREDITS                 The credit counter of section 5.2.
======================  ==================================================

7.4 Configuration Crossing
--------------------------

A write of ``CTRL`` or ``CREDIT_INIT`` changes the APB-domain register at
once. The new values of both registers are then sent to the core domain by
request and acknowledge, with the data held stable while the request is
pending. The core domain keeps its own copy of both registers, which it
takes when the request arrives, both at one core edge. Let W be the
``apb_pclk`` edge at which a write completes. If the write completes in its
first access cycle, the core domain is initialized, and no other write of
``CTRL`` or ``CREDIT_INIT`` completed in the 8 ``apb_pclk`` cycles before
it, the core domain takes the new values after ``apb_pclk`` edge W + 1 and
no later than the fourth core edge after it. Where the edge falls in that
window is free. Descriptors offered between the write and the edge after
the core domain takes ``INTAKE_EN`` at 0 can still be accepted, and
descriptors already in the intake buffer are still processed.


8 Resets
========

8.1 Core Reset
--------------

``core_rst_n`` is asynchronous at the pin and passes a two-flop synchronizer.
Let e0 be the first edge at which the synchronizer samples the pin low. A
descriptor, completion or credit can still be transferred at edges e0 to
e0 + 2, and it is discarded with the rest of the state. From edge e0 + 3 on,
``desc_ready``, ``cmpl_ready`` and ``disp_valid`` are sampled low at every
edge until initialization ends. A dispatch word sampled at edge e0 + 2 or
earlier belongs to a discarded task.

Let e1 be the first edge at which the synchronizer samples the pin high
again. The core domain leaves reset after edge e1 + 1 and initializes. It
clears the 128 home entries of every bank with 128 macro writes, all banks in
parallel, and loads ``CTRL`` and ``CREDIT_INIT`` from the APB domain.
Initialization ends when both are done. The credit counter is loaded at that
point, and ``desc_ready`` can rise. With the APB domain running and out of
reset, the load finishes first, and ``desc_ready`` is first sampled high at
edge e1 + 132 if ``INTAKE_EN`` is 1. While the APB domain is in reset, or
``apb_pclk`` is stopped, initialization does not end.

A core reset has the following effects:

* every task in flight is discarded and never dispatched
* identifiers restart at identifier 0, generation 0
* the reset epoch advances, unless the reset takes effect during
  initialization
* the credit counter restarts at ``CREDIT_INIT``
* the core-domain registers return to their reset values
* the APB-domain registers keep their values

The reset epoch is a 7-bit count held in the core domain, which a core reset
does not clear. It advances by one, modulo 128, at edge e0 + 2 if the
previous initialization had ended at or before that edge. A core reset whose
edge e0 + 2 comes earlier, during initialization, leaves it unchanged,
because no task has been dispatched with the current epoch. An APB reset
alone leaves it unchanged as well (section 8.2). A completion from before a
core reset is therefore dropped unless the epoch has advanced by a multiple
of 128 since.

8.2 APB Reset
-------------

``apb_presetn`` passes its own two-flop synchronizer into the APB domain. An
APB reset sets ``CTRL`` and ``CREDIT_INIT`` to their reset values and
abandons a pending register request. While the APB domain is in reset,
``apb_pready`` is low and no transfer completes. The core domain keeps
running on the configuration it holds, and the reset values reach it only at
the next core initialization or the next write of those registers.

An APB reset alone does not change the reset epoch, so a later core reset
advances it as section 8.1 states. An APB reset that arrives while a core
initialization waits for its configuration can delay the end of that
initialization until the APB domain has left reset and answered. It has no
other effect on the core domain.

A reset of both domains sets the reset epoch to 0, and the first
initialization after it dispatches with epoch 0. The core domain sees the
APB domain's reset through a two-flop synchronizer, and the epoch is cleared
at every edge from e0 + 2 to e1 + 1 at which that synchronizer shows the APB
domain in reset. With both clocks running, the following table gives the
outcome of two resets close together.

==========================  ==================================================
Reset epoch                 Pins
==========================  ==================================================
Set to 0                    Both low together for 4 ``apb_pclk`` periods or
                            more
Advanced by the core reset  ``apb_presetn`` rises 3 ``apb_pclk`` periods or
                            more before ``core_rst_n`` falls, or falls after
                            ``core_rst_n`` rises
Either of the two           Any other overlap
==========================  ==================================================

After a reset of both domains, completions of discarded tasks can carry the
new epoch, so the cluster must reset its cores with both domains.

8.3 Accesses After Reset
------------------------

After a core reset, a descriptor or completion offered at the first edge at
which ``desc_ready`` or ``cmpl_ready`` is sampled high is accepted at that
edge and processed normally. A credit returned at or after the first edge at
which ``desc_ready`` is sampled high is counted. A credit returned earlier,
while no word has been dispatched, may or may not be counted.

After an APB reset, a transfer that starts in the first ``apb_pclk`` cycle
after the APB domain leaves reset completes normally.

8.4 APB Access During a Core Reset
----------------------------------

The APB domain learns of the core domain's state through a two-flop
synchronizer, and decides each access in its access cycle from that copy.
The core domain reports itself down from core edge e0 + 2 (section 8.1) and
up again at the end of its initialization. While the copy shows the core
domain down, an access to a core-domain register completes in the first
access cycle with ``apb_pslverr`` high, ``apb_prdata`` zero and no effect.
This holds for every access whose setup phase is sampled at the third
``apb_pclk`` edge after core edge e0 + 2 or later, up to the last
``apb_pclk`` edge before initialization ends. Accesses set up from the
second ``apb_pclk`` edge after initialization ends complete normally.

An access to a core-domain register whose setup phase is sampled at the
first ``apb_pclk`` edge after core edge e0 + 2 or earlier, and that has not
completed by core edge e0 + 2, completes normally or, once the APB domain
sees the reset, with ``apb_pslverr`` high after one or more wait states. The
order is free. At the two remaining edges the copy can change as the access
is set up, so an access set up there completes in either of two ways, in a
free order:

* An access whose setup phase is sampled at the second ``apb_pclk`` edge
  after core edge e0 + 2 completes with the error, in the first access cycle
  or after wait states.
* An access whose setup phase is sampled at the first ``apb_pclk`` edge
  after initialization ends completes with the error in the first access
  cycle, or normally.

Accesses to ``ID``, ``CTRL`` and ``CREDIT_INIT`` complete in the first
access cycle during a core reset and never wait for the core domain. The
core domain asks for the configuration after its reset ends and loads the
values that the APB domain holds when it answers, so every value written
before the core reset is released is loaded by that initialization. A value
written during initialization is loaded by it or reaches the core domain
just after it, and the order is free. A ``CREDIT_INIT`` value that arrives
after the credit counter has been loaded takes effect at the next core
reset.


9 Concurrent Requests
=====================

The following table lists every place where two requests can meet on one
address or resource. For each case it gives the outcome at the ports, or
states that the order is free. Where the order is free, every order gives a
result that satisfies the rules of section 6.

========================================  ==============================================
Case                                      Outcome
========================================  ==============================================
Two lookups to one address-table entry    Applied one at a time in acceptance order,
                                          without forwarding. The later task sees the
                                          earlier task's effect, so the dependences
                                          follow section 6.
Two operands of one descriptor in one     The operands have different addresses after
bank or on one entry                      merging, and are applied in operand order.
                                          They cannot depend on each other, so the
                                          order has no effect at the ports.
A lookup and the sweeper on one entry     The bank applies them one at a time, in a
                                          free order. The sweeper removes only
                                          references to tasks whose walk has started,
                                          which a lookup's result ignores as well, so
                                          the ports see the same result.
A successor link and the walk of its      The task table applies them one at a time,
predecessor on one task word              the walk first within one cycle. If the link
                                          is added first, the walk releases it. If the
                                          walk starts first, the link is skipped and
                                          the successor does not wait for that
                                          predecessor. The order is free.
The walker and intake on the successor    A node freed by a walk is offered for a new
pool                                      link only after the free has been recorded,
                                          and a node on a list is never offered. A
                                          walk's read of a pool macro goes ahead of a
                                          link's write to it. The order is free.
The walker and intake on the task table   An identifier is given out again only after
                                          its walk has ended, so they never meet on one
                                          task. On other words of one macro the
                                          walker's operations go first. The order is
                                          free.
A completion at the same edge as a        The dependent task is dispatched after that
dependent descriptor                      edge. It waits for no later completion and
                                          for no later task that reuses the completed
                                          task's identifier.
A completion at the same edge as the      The completion is valid (section 4.2).
task's own ``disp_valid``
A completion from before a core reset     Dropped, because its reset epoch is not the
and a new task with the same identifier   current one (section 8.1). The new task
                                          waits for its own completion.
A core reset and an APB reset close       One reset of both domains or two resets
together                                  alone, by the table of section 8.2.
Two tasks entering the ready queue at     Dispatched in a free order.
one edge
A credit and a dispatch at one edge       Both take effect (section 5.2).
A counted event during a register read    Counted or not, in a free order. The value
                                          returned was valid at one core edge.
A dropped completion and a write of 1     ``STATUS.DROPPED`` stays set.
to ``STATUS.DROPPED`` at one core edge
A write of ``CTRL.INTAKE_EN`` and a       Descriptors can be accepted until the core
descriptor                                domain takes the new value (section 7.4).
An APB access during a core reset         Section 8.4.
========================================  ==============================================

The completion case holds for a completion accepted at any edge from 3 edges
before to 6 edges after the acceptance of a dependent descriptor. In each
such case the dependent task is dispatched exactly once, and only after the
completion.


10 Address Mapping
==================

The bank and home index of a line address are fixed by the following hash,
so a testbench can place lines in one bank or on one entry. ``NUM_BANKS`` is
8.

::

    fold  = a[5:0] ^ a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ {2'b00, a[33:30]}
    bank  = fold % NUM_BANKS
    index = a[6:0] ^ a[13:7] ^ a[20:14] ^ a[27:21]
    tag   = a[33:7]

Two lines with the same bank and index and different tags share a chain.
Each bank has 128 home entries and 128 overflow words, which hold chained
entries and reader nodes. The mapping has no effect on the dependence rules.
It changes only the latency and throughput.
