==========================================================
Run 007: Whole Sign-Off of the Layout with the Reset Epoch
==========================================================

Run 007 is the first whole sign-off run of the final layout, with
``--record``. The RTL is that of commit ``d22a0ac``, which adds the reset
epoch of the second review's case C4 to the frozen RTL, and the layout comes
from the flow of commit ``d90679d``. The bench is that of commit
``6ac05c3``. The flow took 5 minutes from synthesis to GDS on four threads,
and the sign-off run took 76 minutes.

.. image:: images/007_routed.png
   :width: 640

1 Cause and Fix
===============

The first rebuild with the reset epoch (commit ``d22a0ac``) passed every
layout check that was run on it except one:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.005004 ns (at least 0), u_config.cfg_hold_credit_init[4]$_DFF_P_/QN
           to u_config.credit_init[4]$_SDFF_PP1_/D; 7 of 27473 endpoints miss, by 0.01998 ns in all

The clock-balance step puts a delay cell on each of the 90 registers that
capture from the other clock, but a listing of the routed database found
only 44 of them. Setup repair after the tree removes buffers on paths that
meet, and it had taken out the rest, among them those of the configuration
shadow. The margin of run 005 (+4.5 ps) had rested on which cells survived.
Commit ``d90679d`` marks the delay cells do-not-touch, fails the stage if any
is missing after repair, and moves a cell to the first input along the
crossing where the capture pin has no setup slack to spare. All 90 are in
the final layout.

2 Results
=========

The following table compares the layout checks of run 005 with this run.

=================================  ==============  ==============
Figure                             Run 005         Run 007
=================================  ==============  ==============
Setup slack, func, SS              +76.5 ps        +67.5 ps
Hold slack, func, FF               +8.7 ps         +8.0 ps
Hold slack, shift, FF              +4.5 ps         +8.0 ps
Hold slack, shift, SS              +15.1 ps        +17.0 ps
Static drop, VDD and VSS           1.29%, 1.42%    1.30%, 1.42%
Synthesized cells                  68,794          68,041
Global-route overflow (tracks)     60 to 111       15
Router markers                     0               0
=================================  ==============  ==============

Every check that the command makes passed except two:

.. code-block:: text

   OPEN  goals        2 of 3 items passed
           fail bench_cycles_per_desc: 2.529 (at most 2) [open: ...]
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row sueca_tsu:record: remove the row
   SIGNOFF FAIL sueca_tsu (not signed off): 27 passed; failed: record; open: goals

The record row is removed in the commit that adds ``runs/signoff.csv``. The
DRC deck ran on 113 of the 561 windows and found no marker outside the 14
rules that stock blocks also break. Gate-level simulation passed all 12 runs
on the synthesized and the final netlist, from three random states and from
all ones. Mutants: 28 of 30 and 15 of 20 in control logic; coverage 98.8% of
lines and branches.

3 Not Checked
=============

The bench of this run is that of commit ``6ac05c3``. The later bench of
commit ``455825f`` adds checks for four surviving mutants and was run only
with ``--only lock,design,bench,mutants,coverage`` in a copy of the
repository (29 of 30, 18 of 20). The deck's windows other than the 113
drawn were not checked. The figures of the hold table at SS come from the
shift mode, whose worst path at SS is the functional one.
