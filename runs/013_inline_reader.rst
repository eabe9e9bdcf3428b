===========================================
Run 013: Inline Reader in the Address Entry
===========================================

Run 013 measures the RTL of commit ``7ab60a9``, which holds one reader of a
line in the address entry itself, with the probe (``make perf``, seed 1) and
the bench of run 010 (cores of 8 to 24 cycles). That bench also changed the
linked pattern, which costs 0.13 to 0.19 cycles on the earlier RTL.

1 Cause and Budget
==================

After run 012 the bank queues stalled intake in half of the cycles on both
streams, and each read on the unlinked stream still took a reader node, new or
reused, in 3 or 4 bank cycles. A second round of the cycle model (cores of 8
to 40 cycles) added payload macros selected by bit 0, intake of one descriptor
per cycle, takeover of lists with only dead readers, the inline reader and a
cheaper sweeper to the five of run 011. That gave 2.537 linked and 1.657
unlinked, and 2.273 linked with an entry forwarding register and paired
appends to one predecessor. The inline reader alone gave 2.028 unlinked.

2 Change
========

Bit 63 of the address entry flags the reference as an inline reader, and an
entry is in use while it holds a reference or a reader list, so it has no
valid bit of its own. A reader that finds no live reference, or creates the
entry, stores itself inline in 2 cycles and needs no node. Behind a live
inline reader, a reader pushes a node in 3 cycles, or reads the head node and
overwrites it in 3 cycles if it is dead (4 if live). A writer takes a live
inline reader with its first record at no extra cycle, and the sweeper clears
a dead one in the entry's write-back. A lookup needs at most one overflow
word, so a bank starts a lookup while one is free. The assertion
``inline_has_ref`` checks that an entry read with the flag holds a valid
reference.

3 Results
=========

The following table compares the RTL before and after the change. Bank
figures are averages over the eight banks.

=================================  ========  ========  ========  ========
Figure                             Linked,   Linked,   Unlinked  Unlinked
                                   before    after     before    after
=================================  ========  ========  ========  ========
Cycles per descriptor              2.417     2.425     2.154     1.597
Bank cycles in lookups             70.4%     63.5%     67.9%     73.6%
Bank cycles in the sweeper         29.6%     36.5%     32.1%     26.5%
Lookup waiting on the sweeper      3.4%      3.0%      5.9%      2.0%
Intake waiting for a bank queue    51.8%     50.9%     47.2%     21.9%
Intake waiting for payload writes  4.5%      4.9%      6.4%      15.5%
=================================  ========  ========  ========  ========

::

    PASS  bench        16 of 16 items passed, 74 s
    figures: bench_desc_to_ready_cycles=7 bench_cmpl_to_disp_cycles=8 bench_cycles_per_desc=2.425 bench_cycles_per_desc_unlinked=1.597

Synthesis gives 81,752 cells (81,363 before) and an estimate of +3 ps (+7 ps
before), with the latest path from a bank's record queue to the token pick.
The longest sweeper interval of ``make sim-wrap`` is 5,504 cycles in bank 0
and 265 to 288 in the others, against 523,776.

4 Goal
======

The unlinked stream meets the goal of 2.0 at 1.597 cycles per descriptor, and
the linked stream does not at 2.425. Its reads mostly follow live writers or
live inline readers and still push nodes, the bank cycles that the change
frees go to the sweeper, and intake still waits for the bank queues in half of
the cycles. In about 15% of cycles each bank holds a finished lookup that
waits for room in its 4-entry record queue, which the link engine does not
drain fast enough. In the cycle model no combination reaches 2.0 on this
stream. The producer's line of a group is read about five times at 3 bank
cycles in one bank, about seven appends go to one predecessor on one
task-table macro, and the walker, at one node per cycle, is 93% busy with 1.85
links per descriptor in the model's best design (2.273). Runs 011 to 013 are
three architectural attempts on the linked stream, whose goal stays open in
``signoff/pending`` at 2.425.

5 Not Checked
=============

No layout or sign-off of this RTL was made apart from the bench, and mutants
and coverage were not run on it. The late kit ECO of commit ``1536c30`` (RTL
of run 011, before the margin of commit ``c7356dd``) missed setup by 11.2 ps
on the record queue to token pick path, and was not repeated. The cycle
model's figures are estimates.
