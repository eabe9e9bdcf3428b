===================================================
Run 009: Sustained Rate with Two Links per Task
===================================================

Run 009 measures the sustained rate on a workload that carries the
successor links of the requirements' rate, one per cycle at one descriptor
every two cycles. The bench is that of commit ``d8dea4b``, on the RTL of
commit ``d22a0ac``. The access probe of run 006 had shown that the earlier
workload made only 0.06 live links per task, because the lines it read were
written by tasks that had completed long before, so its figure of 2.529
cycles per descriptor left the append path and the task table almost idle.

1 Workload
==========

The workload run now draws two streams from an idle block, each with a
warm-up of 200 descriptors and a window of 1,000. The first comes in groups
of four or five tasks: the first task writes a line that the rest of the
group reads, each later task also waits for the previous group's first task,
and the last task updates a line that the second and third read. Every task
but the first has two or four predecessors still running or waiting at its
acceptance, and no chain of waits grows from group to group. The group size
is drawn so that the groups' first tasks fall on all four task-table macros,
which a fixed size of four did not do (one macro 80% busy, 2.796 cycles per
descriptor). The second stream is the earlier workload, reported as a note.

2 Results
=========

The following table gives the bench's figures and the probe's counts
(``make perf``, seed 1) for the two streams.

=======================================  ==============  ==============
Figure                                   Linked stream   Earlier stream
=======================================  ==============  ==============
Cycles per descriptor                    2.959           2.553
Live predecessors per task               2.000           0.131
Appends per descriptor                   1.98            0.09
Task-table operations per descriptor     6.68            3.16
Busiest task-table macro                 57.0% busy      31.6% busy
Intake waits for the lookup tracker      24.2%           0%
Intake waits for allocation              17.5%           2.9%
Intake waits for the crossbar queues     9.4%            32.0%
=======================================  ==============  ==============

The earlier stream's figures come from run 006, where it ran alone (2.529
cycles per descriptor); in the same simulation after the linked stream it
gives 2.553. Seeds 2 and 3 give 2.981 and 2.971 on the linked stream. All 12
bench runs pass with the new workload, and an ``--only`` sign-off of lock,
design, bench, mutants and coverage on this bench passed with 29 of 30 and
18 of 20 mutants caught and 99.0% of lines and branches covered.

3 Cause
=======

With two live links per descriptor, a task holds its lookup-tracker entry
until its links are made, and intake stops for a full tracker in a quarter of
the cycles. The task table stays within its budget of 8 operations per
descriptor, but 0.27 links per descriptor die between the acceptance and the
append (the predecessor completes first), which shows how long the appends
wait. The goal of 2.0 is further away than the earlier workload showed, and
the open item in ``signoff/pending`` now carries 2.959. The bench's own
16-core model sustains about 1.77 cycles per task at best, so even a block
without stalls would show only about 12% margin on 2.0.
