====================================================
Run 003: Sustained Workload Rate of the RTL
====================================================

Run 003 is the testbench's workload run (``+test=workload``, seed 1) on the
RTL, which measures cycles per accepted descriptor over 1,000 descriptors
after a warm-up of 200. The workload has four operands per descriptor (two
in, one out, one inout) and about two successor references per task, and a
16-core model returns credits and completions after 8 to 40 cycles. The
specification's goal is 2.0 cycles per descriptor.

1 Cause
=======

The first measurement gave 2.852. A passive probe in a copy of the bench
showed where the cycles went over a 2,852-cycle window.

==============================================  ============
Point (per cycle)                               Value
==============================================  ============
Intake issue rate                               0.351
Crossbar refused the head descriptor            0.374
Records with a predecessor sent to appends      0.688
Share of those whose predecessor had completed  98%
Bank time in lookups                            0.29-0.35
Bank time in the sweeper                        0.41-0.47
Ready queue in and out                          0.352
==============================================  ============

Almost every predecessor in this workload has completed by the time its
reference is read, so few links are made. The limit is bank time, and most
of it goes to the sweeper, which must reclaim the reader nodes and entries
that lines read but never written again leave behind (about two nodes and one
or two entries per descriptor).

2 Fixes and Attempts
====================

The following table lists each change with the rate it gave.

=========================================================  ======  ======
Change                                                     Rate    Kept
=========================================================  ======  ======
Start                                                      2.852
Banks drop references to completed tasks                   2.739   yes
Sweeper reads the next reader node ahead                   2.529   yes
Sweeper in idle time only when free words are low          2.767   no
Crossbar queue depth 8 instead of 4                        2.694   no
Next sweeper visit starts in the last cycle of the last    2.529   no
=========================================================  ======  ======

With deeper queues the stall moved to the 16-entry lookup tracker. Partial
admission of a descriptor's lanes was estimated at about 2% and not built.

3 Result
========

The rate is 2.529 cycles per descriptor, and the goal of 2.0 stays open.
At 2.0 the banks would spend about two thirds of their cycles on lookups, and
the sweeper would have to free about 0.22 overflow words per bank per cycle in
the rest, at about 1.5 bank cycles per word against 2.5 today. That needs a
change of the architecture (no reader node on lines that are never written,
or in-place reuse of a dead head node inside the read-modify-write loop), so
it is listed as open. Latency is unchanged: 7 cycles from descriptor to ready
queue (bound 9) and 8 from completion to dispatch (bound 10).

The figure comes from one seed. The Murphi pipeline model does not include
the dead-reference filter or the read-ahead.
