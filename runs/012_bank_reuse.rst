===============================================
Run 012: Reuse of Dead Reader Nodes and Entries
===============================================

Run 012 measures the RTL of commit ``40544b3``, in which a bank lookup
reuses dead reader nodes and entries and the sweeper's visits are shorter.
The change was measured alone on commit ``74009fc`` and then together with
the link engine of run 011. Both used the bench before run 010 (cores of 8
to 40 cycles, warm-up of 200 descriptors on each stream).

1 Cause and Budget
==================

On the unlinked stream the banks were busy in every cycle, and most of their
spare time went to the sweeper's removal of dead reader nodes and dead
entries. At 2.0 cycles per descriptor the cycle model of run 011 loads the
banks to 112% on the linked stream and 114% on the unlinked one. Lookups
take 12.23 and 10.90 bank cycles per descriptor and the sweeper 5.63 and
7.34, where eight banks have 16 in two cycles. With the link engine of run
011, intake waited for a bank queue in 33% of cycles on the linked stream.
The model gave 2.918 linked and 2.455 unlinked for in-place reuse alone.

2 Change
========

A reader behind a dead or missing writer overwrites a dead head node of the
reader list in place. When the head is live, which happens to about one
reader in seven, the lookup pushes a new node and takes 4 cycles. A new
entry takes the first dead word on its path: a word not in use, an entry
with no live writer and an empty list, or the last entry of the chain when
its list holds a single dead node. A sweeper visit whose last decision needs
no write counts as done even if a lookup takes the bank in that cycle, a
home word not in use and without a chain ends its visit at the read, and a
home entry whose list empties is written back in the same cycle.

3 Results
=========

The following table gives the probe's counts for the change alone on commit
``74009fc``, with the probe's window moved onto the unlinked stream. Bank
figures are averages over the eight banks.

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
Cycles per descriptor, unlinked    2.553        2.134
Bank cycles in lookups             53.4%        66.0%
Bank cycles in the sweeper         46.6%        34.0%
Lookup waiting on the sweeper      9.7%         2.5%
Intake waiting for a bank queue    32.4%        9.0%
Intake waiting for payload writes  12.6%        21.4%
Cycles per descriptor, linked      2.959        2.975
Synthesized cells                  68,059       70,761
Longest sweeper interval (cycles)  6,312        5,504
=================================  ===========  ===========

::

    PROBE cycles_per_desc 2.134
    PROBE intake_stall_crossbar_share 0.090
    PROBE intake_stall_payload_share 0.214
    SWEEP sueca_tsu_tb.dut.gen_bank[0].u_bank.u_sweep_check.unnamedblk3: 41095 visits, longest interval 5504 cycles

The interval comes from the busy-bank run through a generation wrap (``make
sim-wrap``), against the specification's bound of 523,776 cycles. The
synthesis estimate stayed at +2 ps. With the link engine of run 011 the
whole commit gives 2.382 cycles per descriptor linked and 2.010 unlinked.

::

    PASS  bench        16 of 16 items passed, 112 s
    figures: bench_desc_to_ready_cycles=7 bench_cmpl_to_disp_cycles=8 bench_cycles_per_desc=2.382

The reuse takes most of the removals from the sweeper. Intake on the
unlinked stream then waits more often for the payload writes, whose macros
are still selected by identifier bit 8 on commit ``74009fc``. The linked
stream gains nothing alone, because it waits for the lookup tracker and
allocation. With the link engine of run 011 it waits for the bank queues,
which stall intake in 42 to 50% of cycles.

4 Not Checked
=============

The unlinked figure of 2.010 was taken 200 descriptors into its stream. The
bench of run 010 (cores of 8 to 24 cycles, unlinked warm-up of 600 and
window of 2,000) gives 2.417 linked and 2.154 unlinked on this RTL, and
2.485 and 2.180 with the earlier cores. No layout or sign-off of this RTL
was made apart from the bench, and mutants and coverage were not run on it.
