==================================
Run 025: Release 1.2
==================================

Run 025 is the release run of release 1.2. It cloned commit ``945c5d7``
into an empty folder with an empty build folder and ran

::

    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

from 20:39:21 to 23:36:13 (UTC), 177 minutes, with eight sign-off jobs
in place of four to save time (the layout ran at eight threads, as at every
release). It built the frozen design, the late kit ECO and the metal ECO
with their views, and ran the sign-off command and the project's own checks
on all three. 45 steps, and 42 of them passed. The three sign-off runs failed, on the slew of section 6 Two earlier starts were stopped: the first, on
``881e57c``, when the design review of section 1 asked for the limit on
the decrement queue, and the second, on ``43ea733``, once the frozen
sign-off had failed the electrical check of section 3, which the third
start met again.


1 Completions at Every Edge
===========================

A completion's walk start is granted in the task-table macro of its task's
identifier bits [1:0] one edge after its acceptance, and the first decrement
of its walk asks for the successor's macro three edges later. When the
successor lies 3 identifiers above the completing task modulo 4, the walk
start of the completion accepted three edges later asks for the same macro
at the same edge. The decrement had the higher priority, so that walk start
waited, the completion queue filled, and ``cmpl_ready`` fell at one edge in
four. Every fixed distance between a walk start and its decrements collides
in this way for one distance modulo 4, so the collision was removed rather
than moved. A walk start now goes ahead of a decrement in its macro while
two completions wait in the walker's queue and its decrement queue holds
fewer than 4 entries, and the walker offers its two oldest decrements, of
which the older goes unless its macro is taken (Sueca-TSU Specification,
section 2.3). The decrement queue grew from 4 to 6 entries, and the node
loop reads the next node while two places are free.

The bounds testbench offers the completions of 120 writers on consecutive
edges, each with one reader as successor at a fixed identifier distance
(cases ``cmpl_rate_0`` to ``cmpl_rate_3``), or with none. The following
table gives its figures on the RTL of release 1.1 and on this run's RTL.

==============  ============================  ============================
Case            Release 1.1 RTL               This RTL
==============  ============================  ============================
cmpl_rate_0     120 edges, last reader +8     120 edges, last reader +8
cmpl_rate_1     120 edges, last reader +8     120 edges, last reader +8
cmpl_rate_2     120 edges, last reader +8     120 edges, last reader +8
cmpl_rate_3     156 edges, ``cmpl_ready``     120 edges, last reader +11
                low at 36, last reader +12
cmpl_rate_none  120 edges                     120 edges
==============  ============================  ============================

"Last reader" is the largest distance in edges from a writer's completion
to its reader's ``disp_valid``. In ``cmpl_rate_3`` each reader's decrement
waits one or more edges for the walk starts, which is the intended cost.

The design review of the change (Sueca-TSU Design Review, section 9) showed
in a cycle model of the text that, near the linked stream's rate, a walk
start that wins can cost a decrement slot that the full node loop cannot
make up. The limit of 4 entries on the decrement queue was added for that.
The workload run with seeds 1 to 6, with a count of node-loop pauses added
to a scratch copy of the walker, gave the following.

============================  =========================  =========================
Figure, seeds 1 to 6          Without the limit          With the limit
============================  =========================  =========================
Node-loop pause cycles        0, 0, 0, 2, 0, 0           0, 0, 0, 0, 0, 0
Largest decrement queue       4 to 5                     4
Linked stream, cycles/desc    2.402, 2.428, 2.463,       2.402, 2.466, 2.461,
                              2.446, 2.395, 2.457        2.446, 2.395, 2.457
============================  =========================  =========================

The following table compares the workload run's rates on the RTL of
release 1.1 (the linked stream from run 024, the unlinked stream from the
testbench's workload run with each seed) with this run's RTL.

================  =========================  =========================
Stream, seeds     Release 1.1 RTL            This RTL
================  =========================  =========================
Linked, 1 to 6    2.411, 2.456, 2.444,       2.402, 2.466, 2.461,
                  2.437, 2.410, 2.399        2.446, 2.395, 2.457
                  (mean 2.426)               (mean 2.438)
Unlinked, 1 to 4  1.581, 1.613, 1.556,       1.581, 1.613, 1.556,
                  1.610                      1.607
================  =========================  =========================


2 Latency behind Completed Readers
==================================

``desc_to_ready_cycles`` stays above the requirements' bound of 9 for a
task whose line still lists completed readers that the sweeper has not yet
removed. This is open after three attempts. A writer's lookup reads and
frees every node of the entry's reader list, one bank cycle each, whether
its reader is live or not (Sueca-TSU Specification, section 2.2), and a
lookup that meets a sweeper visit holding an unwritten change waits until
the visit ends (section 2.8). The bounds testbench's two latency cases are
listed misses in ``make bounds-bench`` and are not run by sign-off. This
run gave the following figures.

The following table gives the figures of this run.

==================================  ===================================
Case (rounds)                       ``desc_to_ready_cycles``
==================================  ===================================
Writer behind 40, 44 or 53          26 to 52, every round above 9
completed readers (36)
Reader behind 40 completed          7 in 40 rounds, 8 in 1, and 10 to
readers, offered 40 to 60 edges     34 in 22
later (63)
==================================  ===================================

The three attempts were the following.

1. Built on a scratch copy and not kept. A sweeper visit that holds changes
   gives way to a waiting lookup after writing its changed words, one per
   cycle, and visits the entry again later. The reader case then gave 7 in
   51 and 8 in 12 of its 63 rounds, within the bound, and the writer case
   was unchanged (40 to 52). The testbench's burst run failed two checks of
   its walk behind queued pool writes (lane 0 with six writes ahead, 57
   edges for 1; lane 1 with four writes ahead, -10 for 3), and one (lane 1
   with six writes ahead, 3 for 1) when the visit gave way only to a lookup
   of the entry under visit. In the first failure a flush at cycle 23,212
   delayed by one edge the lookup of one of the 64 readers whose appends the
   check expects six edges apart, so that reader's node went to another pool
   macro and the queued writes that the check counts on were not there.
   The check's expected values rest on the edges of those lookups, which
   move with any change to when a visit gives way.
2. Studied, not built. A writer closes its lookup after reading the head
   node when the head's reader, the newest in the list, is older than the
   oldest task still live, and frees the rest of the list after its last
   record. This needs a pointer to the oldest live task over the 512
   ``task_active`` flags, and it meets the bound only while no task older
   than the readers is live, which in a stream of tasks is rare.
3. Studied, not built. Each entry keeps a count of its live readers, which
   each reader's walk decrements, so that a writer with a count of 0 skips
   its list. The walk would need the places of its task's reader nodes, up
   to four of 11 bits per identifier (22,528 bits in all), and the entry a
   count. The entry's 64 bits, the task word's 64 bits (one spare) and the
   payload words are full, and a reader node in the pool would take the
   pool nodes that the testbench's exhaustion cases count. Each completed
   reader would also take a bank cycle from intake.

No design was found that meets the bound for every list of completed
readers, because a writer can learn that a listed reader is dead only by
reading its node, and the sweeper cannot know where a completed reader's
nodes lie.


3 Slew of the Scan Enable's Tree
================================

Sign-off of the frozen design failed on the electrical check at SS in both
modes: 7 pins over the slew limit of 320 ps, all on one net, ``net759``.
An INVx1 of the scan enable's tree (``rebuffer767``, four levels below the
``scan_en`` port) drives six inverters, two of them INVx3 and INVx4, over
21.7 x 5.6 um. Its routed wire holds 18.3 fF by sign-off's extraction, its
input slew is 173 to 180 ps, and its worst load pin reads 345 ps.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst rebuffer768/A 0.3454 ns (at most 0.32), rebuffer910/A 0.3439 ns (at most 0.32)
           fail slew/shift/SS: 7 pins over; worst rebuffer768/A 0.3454 ns (at most 0.32), rebuffer910/A 0.3439 ns (at most 0.32)

The flow held this net constant. Both modes hold ``scan_en`` by case
analysis, and slews do not pass a constant, so the layout tool read the
driver's input slew as 0 ps and the net as within its limit, with the same
18.5 fF of wire on the global routes. Its repair of the held nets
(``repair_design -case_ports`` with a 25% slew margin) therefore left the
INVx1 in place, and the flow's final report, which times the fast corner,
read 102 ps of slew slack. The run's first start stopped at this check.
The second added a repair of every net after timing repair at global route,
with a 20% slew margin, which repaired no net, since the net was held
constant there too. That second repair is in the run's commit and changes
nothing in the layout.

After the run the held-net repair sets the scan enable free in the
functional mode while it repairs the tree (``852f26f``), and the kit ECO
does the same (``3279839``). The second repair at global route was taken
out again (``c6ba816``). In the working build, at eight threads, the repairs
after the tree and at global route then mended 22 and 3 more nets, and
sign-off's parasitics, electrical and slack checks of the rebuilt frozen
design and kit ECO gave the following.

==========================  ====================  ====================
Check                       Frozen                Kit ECO
==========================  ====================  ====================
electrical                  13 of 13 items        13 of 13 items
slack                       36 of 36 items        36 of 36 items
Setup, flip-flops, SS       +60.6 ps              +37.1 ps
Hold, FF                    +9.3 ps               +9.4 ps
==========================  ====================  ====================

A whole sign-off run of the rebuilt frozen design on commit ``c6ba816``
(``make signoff-run THREADS=8 SIGNOFF_JOBS=8`` in the working build, 36
minutes) then ended as follows, with 92,395 placed cells.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 576 s
   PASS  slack        36 of 36 items passed, 581 s
   SIGNOFF OPEN sueca_tsu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The kit ECO and the metal ECO were not signed off whole on the fixed
layout, and the release run was not repeated.



4 Verdicts
==========

The sign-off command's last lines for the three configurations were the
following.

.. code-block:: text

   SIGNOFF FAIL sueca_tsu (not signed off): 26 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL sueca_tsu_eco (not signed off): 27 passed; failed: electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL sueca_tsu_metal (not signed off): 27 passed; failed: electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Besides the slew, each configuration's only open item is the linked-stream
goal, at 2.402 cycles per descriptor, which ``signoff/pending`` lists.
Of the 45 steps of ``make signoff``, 42 passed, and the three sign-off runs failed.


5 Figures
=========

The following table gives the main figures of the three databases. Setup
is that of flip-flops. Sign-off's own figure is 0 ps in each, at the scan
lockup latch ``scan_lockup_1_14`` after the falling-edge register
``u_config.apb_prdata[18]``, which borrows 104 ps of its 4.97 ns.

====================================  ================  ================  ================
Figure                                Frozen            Kit ECO           Metal ECO
====================================  ================  ================  ================
Setup slack, SS, flip-flops           +59.6 ps          +43.4 ps          +43.0 ps
Hold slack, FF, both modes            +9.6 ps           +9.8 ps           +9.8 ps
Hold slack, SS, both modes            +27.8 ps          +27.8 ps          +27.8 ps
Worst slew, SS                        345 ps            362 ps            362 ps
Static drop, VDD and VSS              1.30%, 1.44%      1.30%, 1.44%      1.30%, 1.44%
SLVT share                            1.57%             1.12%             1.12%
Skew and insertion, core_clk, SS      37.9, 279.0 ps    39.3, 286.1 ps    39.3, 286.1 ps
Skew and insertion, core_clk, FF      24.2, 169.7 ps    26.1, 174.4 ps    26.1, 174.4 ps
Placed cells                          92,392            95,181            95,181
Synthesized or reference cells        83,954            86,527            83,830
Cell area                             13,086.8 um2      13,430.2 um2      13,430.2 um2
Hold cells, hold report               2,349             n/a               n/a
Global route overflow                 55                n/a               n/a
Power at TT                           116.3 mW          116.8 mW          116.8 mW
Coverage, lines and branches          99.12%, 99.10%    99.12%, 99.10%    99.13%, 99.11%
Mutants, all and control              29/30, 20/20      29/30, 20/20      96.7%, 100%
====================================  ================  ================  ================

The scan chains hold 1,866 to 1,877 flip-flops. The kit ECO added 3,718
cells, removed 929, resized 1,264 and moved 235 of the resized ones by up to
1.4 um, and routed 9,564 nets again. The metal ECO built the credit excess change from 47 spares (45 gates and 2 flip-flops), the farthest 97.3 um from a pin that it joins, routed 91 nets again and moved 3 more, and added, removed, moved or resized no cell. Its frozen check passed all 10 items with 0 changes.


6 Not Run
=========

``make ci`` ran apart, on commit ``43ea733``, which has this run's RTL (17
passed, 0 failed, 11.3 minutes), and on ``c6ba816`` with the slew fix (17
passed, 0 failed, 11.5 minutes). ``make model`` and the rate estimate were
not run. The views were compared with sign-off by worst slack only, and the
DRC deck drew 113 of the die's 561 windows. The release run was not
repeated with the slew fix, and only the frozen design was signed off whole
with it.
