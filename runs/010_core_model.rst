=================================================
Run 010: Core Model of the Sustained Workload
=================================================

Run 010 measures what the testbench's core model alone moves in the
sustained rate, on the RTL of commit ``74009fc`` (unchanged since
``d22a0ac``), before the link engine change of run 011. Section 4 repeats
the measurement on that change. The 16 cores of the bench ran
tasks of 8 to 40 cycles, which sustain 1.5 cycles per task alone, only 1.33
times the goal rate. Busy cores lengthen task lifetimes, which shows up as
allocation and tracker stalls, so the cores could account for part of the
stalls of run 009.

1 Changes
=========

The bench now draws task lengths of 8 to 24 cycles, which sustain 1.0 cycle
per task, and keeps the model of 8 to 40 cycles for notes. The workload run
measures each stream on a block just out of a core reset, the linked stream
over 1,000 descriptors after 200 and the unlinked stream over 2,000 after
600, and prints ``FIGURE cycles_per_desc`` and ``FIGURE
cycles_per_desc_unlinked`` from the new model. The later tasks of a linked
group now read the line of the previous group's third task instead of that
of its producer. A new run (``+test=cores``) drives the cores through the
three links from a scheduler in the bench without delay, and fails if the
workload's cores sustain more than 1.33 cycles per task. ``make perf`` takes
``PERF_STREAM=linked`` or ``unlinked``, runs the core model run as well, and
fails when the probe's rate differs from the bench's figure.

2 Results
=========

The following table gives the core model run (seed 1). Seeds 2 and 3 give
1.015 to 1.026 for the new model and 1.502 to 1.506 for the earlier one.
Run 009 put the earlier model at about 1.77 cycles per task, which this
run does not confirm.

=================  ==========  ==========  ===========
Core model         Derived     Linked      Unlinked
=================  ==========  ==========  ===========
8 to 24 cycles     1.0         1.014       1.026
8 to 40 cycles     1.5         1.480       1.486
=================  ==========  ==========  ===========

The following table gives the bench's figures and the probe's counts on the
linked stream (``make perf``, seed 1, with ``PERF_ARGS=+task_max=40`` for the
earlier cores). The columns with run 009's links come from a copy of the new
bench with the earlier stream, which reproduces run 009 exactly with the
earlier cores.

====================================  =========  =========  =========  =========
Figure                                8 to 40,   8 to 24,   8 to 40,   8 to 24,
                                      run 009    run 009    new links  new links
                                      links      links      (note)     (figure)
====================================  =========  =========  =========  =========
Cycles per descriptor                 2.959      2.906      3.107      3.094
Live predecessors per task            2.000      1.999      1.998      2.000
Appends per descriptor                1.979      1.967      1.995      1.988
Appends rejected, predecessor done    0.250      0.379      0.104      0.203
Decrements per descriptor             1.709      1.591      1.878      1.785
Task-table operations per descriptor  6.678      6.551      6.874      6.773
Busiest task-table macro              57.0%      57.2%      55.7%      55.1%
Pool busy                             57.5%      55.0%      59.4%      56.2%
Busiest bank in lookups               68.0%      66.4%      62.5%      62.5%
Busiest bank in the sweeper           38.2%      39.2%      45.5%      45.7%
Intake waits for the lookup tracker   24.2%      21.0%      20.2%      19.1%
Intake waits for allocation           17.5%      20.3%      19.0%      19.4%
Intake waits for the crossbar queues  9.4%       9.3%       16.0%      16.4%
====================================  =========  =========  =========  =========

The following table gives the same for the unlinked stream. Run 009's figure
was taken right after the linked stream, 200 descriptors into its own
stream.

====================================  ===========  ===========  ===========
Figure                                Run 009      8 to 40      8 to 24
                                      (note)       (note)       (figure)
====================================  ===========  ===========  ===========
Cycles per descriptor                 2.553        2.712        2.720
Live predecessors per task            0.131        0.141        0.051
Task-table operations per descriptor  3.122        3.121        3.022
Busiest task-table macro              30.7%        28.9%        27.8%
Busiest bank in lookups               56.7%        54.2%        53.5%
Busiest bank in the sweeper           49.9%        53.1%        53.2%
Intake waits for the crossbar queues  32.4%        38.5%        38.1%
====================================  ===========  ===========  ===========

Seeds 2 and 3 give 3.060 and 3.060 on the linked stream and 2.628 and 2.704
on the unlinked one. The sign-off command passed over lock, design and bench,
and a second run over mutants and coverage gave the figures of run 009 (29 of
30 and 18 of 20 mutants caught, 99.0% of lines and branches covered).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 50 s
    figures: bench_desc_to_ready_cycles=7 bench_cmpl_to_disp_cycles=8 bench_cycles_per_desc=3.094 bench_cycles_per_desc_unlinked=2.72

3 Cause
=======

The core model alone moved the linked stream from 2.959 to 2.906 cycles per
descriptor and the unlinked stream not at all (2.712 and 2.720 over the same
window). The present figures are therefore the block's. With shorter tasks,
more predecessors complete between the acceptance and the append (0.379 of
1.967 appends rejected, against 0.250), so the tracker is held for less time
and the allocation stall takes its place.

The shorter tasks also lost a link at acceptance on seeds 1, 4 and 5. Each
was a late task whose link to the previous group's producer spanned eight or
nine descriptors, while the producer had run 10 to 12 cycles, as in this
line of a diagnostic copy of the bench:

::

    task 1098 pred 1089 dist 9 acc 3492 pred acc 3458 disp 3477 cmpl 3488

With the new links, a link to a producer spans at most seven descriptors,
and seeds 1 to 4, 6 and 7 give 2.000. Seed 5 gives 1.999, where intake took
51 cycles for six descriptors and a producer of a second or third task
completed first. Seed 8 gives 2.002 with every link live, because its window
holds one more last task than producers. The window cuts groups at both
ends, so the count can move by a few thousandths without a lost link. The new links cost 0.19 cycles per descriptor on this RTL. Fewer of
them die before their append, so more appends, decrements and pool writes
are made, and the lines that the third tasks update now carry reader lists
until the sweeper visits them, which raises the busiest bank's sweeper share
from 39% to 46% and the crossbar stall from 9% to 16%.

The unlinked figure rose from 2.553 to 2.720 with the measurement, not the
cores. The stream leaves up to three overflow words per descriptor to the
sweeper, and over spans of 200 descriptors from an idle block it gave 2.05,
2.07 and 2.34 cycles before settling between 2.2 and 3.2 (2.713 on average
from descriptor 600 to 5,000). Run 009's window started at descriptor 200,
before the overflow words had filled.

4 On the Link Engine of Commit ``4fc0696``
==========================================

The new bench was also run on the RTL of commit ``4fc0696``, which has two
append lanes and a 64-entry lookup tracker (run 011). The following table
gives its figures and the probe's counts (seed 1), in the columns of the
linked-stream table above.

====================================  =========  =========  =========  =========
Figure                                8 to 40,   8 to 24,   8 to 40,   8 to 24,
                                      run 009    run 009    new links  new links
                                      links      links      (note)     (figure)
====================================  =========  =========  =========  =========
Cycles per descriptor, linked         2.522      2.468      2.551      2.598
Live predecessors per task            2.000      1.998      1.999      2.000
Appends rejected, predecessor done    0.025      0.132      0.041      0.075
Task-table operations per descriptor  6.969      6.826      6.941      6.924
Busiest bank in the sweeper           32.2%      32.9%      36.7%      36.7%
Intake waits for the crossbar queues  54.2%      53.7%      56.0%      57.2%
Cycles per descriptor, unlinked                             2.686      2.680
====================================  =========  =========  =========  =========

Seeds 2 and 3 give 2.540 and 2.567 on the linked stream and 2.611 and 2.685
on the unlinked one. Here too the cores alone move the linked figure by
about 0.05 cycles, and the new links cost about 0.13. The sign-off command
passed over lock, design and bench on this RTL with the new bench:

::

    PASS  bench        16 of 16 items passed, 51 s
    figures: bench_desc_to_ready_cycles=7 bench_cmpl_to_disp_cycles=8 bench_cycles_per_desc=2.598 bench_cycles_per_desc_unlinked=2.68

Mutants and coverage on this RTL gave 29 of 30 and 17 of 20 mutants caught
and 98.8% of lines and 98.9% of branches covered. The new control survivor
is in the lane choice of the link engine (``'!lane_head_valid[1] || !turn'
stuck at 0``). Whether the bench of commit ``4fc0696`` catches it was not
checked.

On the RTL of commit ``40544b3``, whose banks reuse dead reader nodes and
entries, the new bench gives 2.417 cycles per descriptor on the linked
stream and 2.154 on the unlinked one (2.485 and 2.180 with the earlier
cores), and the sign-off command passed over lock, design and bench with
these figures. The unlinked figure is above the 2.010 of that commit's own
bench, whose window began 200 descriptors into the stream.

5 Not Checked
=============

The core model run is not in the bench list of ``design.json``, because the
sign-off command takes at most twelve runs and the list holds twelve. It
runs in ``make perf``, and ``make perf-cores-bad`` shows it failing with
tasks of 8 to 40 cycles (1.480 cycles per task, above 1.33). The workload
and core model runs also passed in the simulator with the same figures, on
the RTL of commit ``74009fc``. Mutants and coverage were not run on the RTL
of commit ``40544b3``. The
gate-level runs and power, whose activity now comes from four streams and
three core resets, were not repeated.
