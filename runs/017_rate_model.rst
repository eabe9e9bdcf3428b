==========================================
Run 017: Rate Model of the Linked Stream
==========================================

Run 017 is the fourth attempt at the linked stream's rate of 2.0 cycles per
descriptor, made first in the rate estimate. It measures the built RTL of
release 1.0.1 again with the probe, holds the estimate to those counts, and
estimates the changes that address the causes of plan section 4.6, alone
and combined. No RTL was changed in this run.

1 Probe of the Built RTL
========================

The probe ran on the RTL of commit ``fed033b`` (``make perf`` with
``PERF_STREAM=linked`` and ``unlinked``, seed 1). The following table gives
its counts beside the estimate's built design (``rate_estimate.py
--check``), which passes with every held figure inside its tolerance (4% on
a rate, a tenth or 0.05 on a count or share).

==============================  =========  =========  =========  =========
Figure per descriptor           Linked,    Linked,    Unlinked,  Unlinked,
                                estimate   probe      estimate   probe
==============================  =========  =========  =========  =========
Cycles per descriptor           2.327      2.411      1.529      1.581
Appends                         1.997      1.996      0.208      0.159
Decrements                      1.914      1.872      0.112      0.092
Pool reads                      1.914      1.873      0.112      0.092
Pool writes                     3.261      3.134      n/a        n/a
Intake waiting on bank queues   47.7%      51.7%      21.3%      20.4%
Intake waiting on payload       2.5%       4.4%       13.3%      16.4%
Appends to a walking task       0.035      0.099      0.095      0.066
==============================  =========  =========  =========  =========

The appends to a task that has started its walk are shown and not held. The
estimate finds a third of the RTL's on the linked stream. The cause was not
traced. With the chosen combination of section 2 put in place of the built
design, the check fails on ten figures, as it should.

2 Changes and Rates
===================

The estimate gained two successors per pool node with two decrements per
cycle, held entries in the banks, held readers, four append lanes and one
held entry in place of four, and counts bank cycles by lookup kind. Its
pool follows the plan's design, in which a successor without a partner
waits in the task word and every node is written once with two successors.
Plan section 4.6 gives the table of rates for each change and the
combinations, over seeds 1 to 3 (``rate_estimate.py --table``). The
following lines are its last rows.

::

    design                                      linked, seeds 1 2 3   mean  unlinked, seeds 1 2 3   mean
    lanes4+pair+batch+noinit                  1.896  1.940  1.965  1.934  1.542  1.587  1.518  1.549
    lanes4+pair+batch+heldreader+noinit       1.824  1.911  1.799  1.845  1.498  1.538  1.499  1.512
    lanes4+pair+batch+heldreader+noinit+xbar8 1.719  1.823  1.806  1.783  1.552  1.506  1.776  1.612
    lanes4+pair+batch+heldreader+noinit+oneway  1.855  1.911  1.868  1.878  1.514  1.579  1.522  1.538

The four changes first considered (two successors per node, batched
appends, queues of 8 entries and relief of the producer line's bank) reach
2.164 together. The remaining stall is the record queues behind the append
lanes, then the task table. Only four append lanes and the removal of the
init bring the linked stream under 1.90.

Two orders of the task table were tried for a cycle with a token and two
decrements, both with four held entries. With the token held back, the
tracker held its tasks longer and stalled intake in a third of cycles, at
2.140 over seeds 1 to 3. With the second decrement held back, the rate was
1.849, so the specification took that order.

3 Specification and the Testbench
=================================

The chosen combination is four append lanes, two successors per node,
batched appends, held readers with one held entry per bank and no init, at
1.855 on the linked stream with seed 1 (1.878 over seeds 1 to 3) and 1.514
on the unlinked one. Over 3,000 descriptors the estimate settles at 1.938
(built design 2.415), because completions then queue before the walker.

Its plan sections were written at commit ``6d0e2e9``: an unpaired successor
waits in a pending slot of the task word, every node is written once with
two successors at the head of the list, the walk start writes the word of
the identifier's next task, and each bank holds its last entry with a
deferred reader-list head. The size of those changes was estimated from the
synthesized netlist of run 016 at about 19,000 placed cells, which would
take the block to about 108,000 against the ceiling of 100,000.

Every check of the testbench that depends on timing, order or the states a
case reaches was then held against that text. Six fail, listed below with
the bench task that holds each check.

=====  ============================  ==========================================
Item   Bench case                    What the design gives instead
=====  ============================  ==========================================
B1     ``release_exact``             7 edges from completion to dispatch of a
                                     single successor, against exactly 8
B2     ``release_beside_appends``    The same
B3     ``mutB_single_offer_round``   The same
B4     ``cov_payload_bypass``        Readers of one writer released newest
                                     first, against oldest first
B5     ``mutB_walk_behind_queue``    A 65-successor walk ends after about 33
                                     cycles, so the next walk does not follow
                                     it and the task is not dispatched one
                                     edge per link after the last successor
B6     Pool exhaustion of the        1,200 links of a writer chain fit in 600
       exhaust run                   nodes, so intake never stalls within the
                                     272 writers that the case allows
=====  ============================  ==========================================

B1 to B4 can be kept by ending each list on a node reserved in advance,
whose read releases the pending successor (``reserve``). B5 needs one
decrement per cycle (``dec1``). B6 cannot be kept without halving the pool's
capacity in links. The following lines of ``rate_estimate.py --table`` give
the cost.

::

    design                                      linked, seeds 1 2 3   mean  unlinked, seeds 1 2 3   mean
    lanes4+pair+batch+heldreader+noinit+oneway  1.855  1.911  1.868  1.878  1.514  1.579  1.522  1.538
    ...+oneway+reserve                          1.879  1.914  1.927  1.907  1.532  1.577  1.520  1.543
    ...+oneway+reserve+dec1                     1.945  1.999  1.909  1.951  1.529  1.577  1.520  1.542

Over 3,000 descriptors the last two give 2.040 and 2.135.

4 Result
========

The only designs that the estimate puts at or below 1.90 need two
successors per node and two decrements per cycle, and the testbench rejects
both. What it admits stays at 1.945 in the estimate and 2.135 over a longer
window, so no RTL was changed. The rate stays open at 2.411, and its limit
is the walker's one link per cycle against two links per task, which the
requirements give as the rate itself. Plan section 4.6 keeps the tables, and
commit ``6d0e2e9`` keeps the withdrawn specification.

The review of the withdrawn specification is in the design review, section
7. The Murphi models were also extended to the withdrawn design and passed
``make model`` (12 runs and 39 bad variants in 35 minutes) without finding
a fault. They were not merged, since the built RTL is that of the models in
``model/``, and are kept at commit ``3bf1055`` on the branch
``fourth-attempt-models``. The following was not done in this run. The RTL, the bench, the Murphi
models, the layout and the ECO are unchanged.
