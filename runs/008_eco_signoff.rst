==============================================
Run 008: Late Kit ECO on the Final Layout
==============================================

Run 008 is the late kit ECO (``make eco``, commit ``51cedf0``) on the routed
database of run 007, and its sign-off on ``signoff/sueca_tsu_eco.toml``. The
ECO replaces the 327 instances of banned cells, repairs timing on the new
capacitance, and routes the touched nets again, with macros, registers,
taps, the clock tree, the pins and the upper grid held as the frozen design
has them.

1 Causes and Fixes
==================

The first ECO of this database ran from a stale copy. The rule that copies
the frozen database had no prerequisite, because the variable that names it
is set by a make include read later, so ``make eco`` kept the database of
run 004. Its netlist had no reset epoch, and equivalence failed:

.. code-block:: text

   equivalence: difference: {"index": 0, "golden": "disp_data[83]", "candidate": "disp_data[83]", ...
   equivalence: FAIL, .../eco/6_final.v is not proved equal to the RTL (exit 1, NOT-EQUIVALENT)

Commit ``103f1d7`` expands that prerequisite a second time. On the right
database the ECO then missed setup:

.. code-block:: text

   after    slow  setup wns    -23.4 tns     -350.6  hold wns     21.7 tns        0.0

The worst paths ran through the count adder of the task table, whose full
adders took their carry from the previous bit on pin A or B. The replacement
of a full adder put A and B through an OR2x2 ahead of the AOI22x1, so the
carry passed two cells a bit. Commit ``51cedf0`` gives the input that a carry
chain drives to the AOI22x1's single pin and to the sum's XNOR2x1.

2 Results
=========

The following table compares the frozen design of run 007 with the ECO.

=================================  ==============  ==============
Figure                             Run 007         Run 008 (ECO)
=================================  ==============  ==============
Setup slack, func, SS              +67.5 ps        +87.3 ps
Hold slack, FF, both modes         +8.0 ps         +8.8 ps
Static drop, VDD and VSS           1.30%, 1.42%    1.30%, 1.43%
Banned instances                   327             0
Synthesized or reference cells     68,041          68,999
=================================  ==============  ==============

The reference for the ECO's equivalence is the frozen synthesized netlist
with the same replacement, hence its larger cell count. The first whole run
of the ECO configuration ended with two checks short, the throughput goal,
which had no pending row for this configuration, and the record, which had
no figures yet. The second run, with ``--record`` and the bench of commit
``d8dea4b``, reads as follows:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        2 of 3 items passed
           fail bench_cycles_per_desc: 2.959 (at most 2) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sueca_tsu_eco (not signed off): 28 passed; open: goals

Every check but the throughput goal passes on the ECO database: equivalence
with the replaced reference, the frozen ports, pins, outline, placement and
upper grid, LVS, the DRC deck on 113 windows, static drop, clocks and the
bench on its netlists. The ECO's own checks passed too: no banned cell in the
netlist or the layout, 8 scan chains traced and shifted, SLVT 0.61% of
cells, and the netlist proved equal to the RTL.

3 Not Checked
=============

The deck's windows other than the 113 drawn were not checked. The AOI and
OAI replacements and the SLVT inverter swap are exercised only by the
replacement test, since the frozen design holds none of those cells.
