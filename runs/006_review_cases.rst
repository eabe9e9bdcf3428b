=====================================================
Run 006: Cases of the Second Review, Run on the RTL
=====================================================

Run 006 ran the six cases of the second review (design review, section 4)
on the RTL of commit ``d22a0ac`` and the bench of commit ``6ac05c3``. Each
case has a directed test in an existing bench run, an RTL assertion, or a
measurement, and each check was seen to fail on a broken copy of the RTL
before it was trusted. Only the completion across a core reset (C4) failed
on the frozen RTL of commit ``76451ad``, and the reset epoch of commit
``d22a0ac`` fixes it.

1 Results by Case
=================

The following table gives each case, the run that holds it and its result.

=====  ===========================  =============================================  ======
Case   Run                          Figure                                          Result
=====  ===========================  =============================================  ======
C1     ``+test=races``              52 first-writer completions landed while the   pass
                                    second lookup was still pending (offsets -5
                                    to +26 edges)
C2     ``+test=sweep``              6 rounds, 96 lines, writer arriving 0 to 670   pass
                                    cycles after the last user completed
C3     ``make perf``                3.157 task-table operations per descriptor,     pass
                                    busiest macro 31.6% busy
C4     ``+test=resets``             old completion dropped (``DROP_COUNT`` +1),     pass
                                    successor released 8 cycles after the real
                                    completion
C5     ``+test=burst``              45 completions swept from -4 to +10 edges       pass
                                    around an append
C6     ``make sim-wrap``            526,336 allocations, 8 of 8 readers passed     pass
                                    the reused writer references, longest
                                    sweeper interval 6,312 cycles (limit
                                    523,776)
=====  ===========================  =============================================  ======

On the frozen RTL the resets run stopped at the first dispatch after a core
reset, and with the C4 case moved first the old completion released the new
task's reader early:

.. code-block:: text

   BENCH FAIL test resets cycle 480: task 6 dispatched after the old task's completion, before its own writer's

2 Access Budget of the Workload
===============================

The probe of ``make perf`` counts macro accesses in the bench's own workload
window of 1,000 descriptors (2,529 cycles, seed 1). The following table
compares the task-table operations with the budget of the specification,
section 4.

==========================  ======  ==========
Operation, per descriptor   Plan    Measured
==========================  ======  ==========
Init                        1       1.001
Append                      2       0.088
Token                       1       1.001
Walk start                  1       1.006
Decrement                   2       0.061
Ready-queue link            0 to 2  0
Total                       7 + q   3.157
==========================  ======  ==========

No write of a dispatched or done state and no dead-reference read reaches
the table. The banks are in use in every cycle of the window, 50.5% to 56.6%
with lookups and the rest with the sweeper, and intake waits for full
crossbar queues in 32% of cycles. The probe also shows that this workload
makes only 0.061 live links per task, far below the two of the budget.

3 Bench Figures
===============

All 12 runs pass in 10.8 s of simulation, also under the four-state
simulator. Mutants: 28 of 30 caught (93.3%) and 15 of 20 in control logic
(75%). Coverage: 98.78% of lines and 98.80% of branches. The workload figure
is unchanged at 2.529 cycles per descriptor.

4 Not Checked
=============

The sweeper race rounds of C2 did not by themselves catch a broken copy in
which a sweeper visit is interrupted with unwritten changes. The later
reader-list pass of the same run and the bank's double-free assertion
caught it. Case C6 needs a full generation wrap, which only ``make sim-wrap``
reaches (4 minutes), outside the sign-off bench. Seven mutants still survive
(three in the bank, three in the link engine, one in the ready queue).
