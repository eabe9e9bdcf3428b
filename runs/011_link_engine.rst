==========================================
Run 011: Link Engine with Two Append Lanes
==========================================

Run 011 measures the RTL of commit ``4fc0696``, which changes the link engine,
the payload macros and intake, on the bench of that commit (cores of 8 to 40
cycles, linked warm-up of 200 descriptors).

1 Cause and Budget
==================

On the linked stream of run 009 (2.959 cycles per descriptor) intake waited
for the lookup tracker in 24% of cycles and for allocation in 18%. At 2.0
cycles per descriptor a cycle model of the block (within 2 to 4% of the probe
of runs 006 and 009) loads the single record and append path to 99%, the
16-entry tracker to 103%, the busiest task-table macro to 86%, the intake port
to 75% and the payload macro, selected by identifier bit 8, to 96% (99%
unlinked). The banks stay at 112% and 114% (run 012). The model gave 2.877 for
a 64-entry tracker alone, 2.780 for two append pipes, and 2.529 for both with
in-place reuse, 16 ready-queue front registers and no task-table init.

2 Change
========

The link engine has two append lanes, split by predecessor identifier bit
1, a 64-entry lookup tracker indexed by bits [5:0] with an open count and a
registered token pick, and a 2-entry init queue per task-table macro. Its
8-entry pool write queue takes two results per cycle, and a write leaves it
within 16 cycles in which the walker does not read its macro (assertion
``write_without_delay``). The payload macros are selected by identifier bit
0, and intake holds three descriptors and accepts one per cycle.

3 Results
=========

The following table gives the probe's counts on the linked stream after each
step of the link engine, with the unlinked rate and the synthesized cells.

=================================  =======  ========  ========  ==========
Figure                             Run 009  64-entry  Two       Init queue
                                            tracker   lanes     per macro
=================================  =======  ========  ========  ==========
Cycles per descriptor, linked      2.959    2.969     2.780     2.481
Cycles per descriptor, unlinked    2.553    2.568     2.551     2.536
Appends per descriptor             1.98     1.99      1.97      1.99
Task-table operations per desc.    6.68     6.73      6.87      6.91
Intake waiting for the tracker     24%      0%        0%        0%
Intake waiting for allocation      18%      20%       38%       2%
Intake waiting for a bank queue    9%       32%       9%        33%
Synthesized cells                  68,059   74,198    78,495    79,724
=================================  =======  ========  ========  ==========

Alone on commit ``981bd6b``, the payload split and the intake buffer moved the
unlinked rate from 2.553 to 2.508 and left the linked one at 2.966. The
payload write buffer was then not ready in 2.2% and 5.7% of cycles instead of
9.9% and 20.6%, and a stream without dependences went from 2.00 to 1.00 cycles
per descriptor. The whole commit gives 2.522 linked and 2.547 unlinked with
79,364 cells and a synthesis estimate of +3 ps, above the 2.481 of the link
engine alone, which was not analysed. A ready queue of 32 registers on top was
not taken, because it never held more than two tasks, left 2.522 and added a
surviving mutant. Intake now waits mostly for the bank queues, so the banks
limit the rate.

::

    PASS  bench        16 of 16 items passed, 83 s
    figures: bench_desc_to_ready_cycles=7 bench_cmpl_to_disp_cycles=8 bench_cycles_per_desc=2.522

4 Layout and Not Checked
========================

The flow took this RTL to GDS in 3 min 10 s on eight threads, at 45.7%
placed utilization. A whole sign-off run without ``--record`` failed the
electrical check and the record check, which compares with runs 007 and 009:

::

    FAIL  electrical   11 of 13 items passed, 1194 s
            fail slew/func/SS: 27 pins over; worst rebuffer1317/A 0.3815 ns (at most 0.32), ...
    SIGNOFF FAIL sueca_tsu (not signed off): 25 passed; failed: electrical, record; open: goals; ...

The 27 pins lie in the scan-enable tree, repaired on placement estimates.
With margin in that repair (commit ``b0a89bc``) the electrical and slack
checks passed on the layout of commit ``64706b0``, with setup slack 0 ns
against +67.5 ps in run 007. Mutants caught 29 of 30 and 17 of 20, with four
survivors in the link engine (two stalls of new-node writes in the write
queue, the ``check_busy`` compare stuck at 1, the single-offer fairness term
stuck at 0). Coverage was 98.8% of lines and 98.9% of branches. The cycle
model (``model/rate_estimate.py``, checked against the probe of runs 006 and
009 by ``--check``) gives estimates, not measurements.

The tracker's size rests on a temporary probe of the lookup phase, bound into
the link engine for this run and not kept: with 64 entries and both lanes the
phase from allocation to token grant was at most 72 cycles on the linked
stream (99% within 51), and no more than 22 entries were busy at once.
