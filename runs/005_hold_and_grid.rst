===================================================
Run 005: Shift-Mode Hold and the Power Grid Fixed
===================================================

Run 005 rebuilt the frozen RTL (commit ``76451ad``) from the floorplan to
the GDS with the two fixes of commits ``44068c6`` and ``4ba596a``, and ran
the sign-off checks that the layout can change: placement, macros, grid,
routing, LVS, equivalence, structure, crossings, parasitics, corners, slack,
electrical, clocks, constraints, exceptions, power and static drop. The flow took under five minutes on eight
threads.

.. image:: images/005_routed.png
   :width: 640

1 Causes and Fixes
==================

Shift-mode hold (run 004: -131.5 ps on 44 endpoints of the configuration
crossing). In shift mode both clocks are timed together, and the APB tree
reached its registers about 190 ps before the core tree. The clock-tree hook
now adds delay cells at the APB clock root until its mean arrival at the fast
corner is 0 to 12 ps after the core tree's, and puts one delay cell on the
data pin of each of the 83 registers that capture from the other clock where
setup has 150 ps to spare. Balancing alone left -24.5 ps at SS in one trial
and -6 ps at FF in another, so both steps are kept.

Static drop (run 004: 9.64% on VDD, 9.34% on VSS). The first feed points left
the upper arm without a VDD bump, and the drop next to the feed points was
already 17 to 25 mV. Each rail now has a flip-chip bump every 42 um in x and
y over the whole L, the rails offset by half a pitch, and the M8 and M9
straps, which carry no signals, are 1.8 um wide on a 6 um pitch.

2 Results
=========

The following table compares the two runs.

=================================  ==============  ==============
Figure                             Run 004         Run 005
=================================  ==============  ==============
Setup slack, func, SS              +59.4 ps        +76.5 ps
Hold slack, func, FF               +6.3 ps         +8.7 ps
Hold slack, shift, SS              -131.5 ps       +15.1 ps
Hold slack, shift, FF              -87.4 ps        +4.5 ps
Static drop, VDD                   9.64%           1.29%
Static drop, VSS                   9.34%           1.42%
Router markers                     0               0
=================================  ==============  ==============

The sign-off lines for the two checks now read as follows, and their only
complaint is the pending rows that had to be removed:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/hold/shift/*: nothing fails under the pending row sueca_tsu:slack:hold/shift/*: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row sueca_tsu:ir: remove the row

Placement, macros, grid, routing, LVS, equivalence, structure, crossings,
parasitics, corners, electrical, power, clocks, constraints and exceptions
passed. The goals check ended in error because the bench, which gives its
figures, was not part of this run.

3 Not Checked
=============

A separate rebuild of the same commit on four threads passed the DRC deck
(113 of 561 windows checked, no marker beyond a stock block's), but the DRC
of this run's own layout had not finished when this record was written. The
deck's markers of rule V7.M8.AUX.2, which stock blocks also break, rose from
13,889 to 49,185 with the denser M8 mesh. Global routing still ends with
overflow (60 to 111 tracks in the rebuilds of this commit), which detailed
routing clears.

The gate-level simulations, the RTL comparison and the bench checks were not
run again on this layout. The RTL is unchanged since
run 004, where they passed, but the layout is new, so DRC in particular
stays to be run. The hold margin of +4.5 ps in shift mode at FF
is thin.
