===========================
Run 021: Spare Cells
===========================

Run 021 laid out the frozen design with the spare cells of section 8.6 of
the specification and ran the late kit ECO on it, with the flow and checks
of release 1.0.2. No RTL changed, and synthesis is that of run 020. The
first build, of commit ``b7d7ccb``, ran ``make gds THREADS=8`` and ``make
eco THREADS=8``, the views, the clock checks, the size and hold reports,
the spare checks, and the sign-off command with ``--only timing,design`` on
both databases with four jobs. The second build, of commit ``cf849d5``,
gave the APB domain a second spare flip-flop after the design review
(section 8, S6) and ran the layout, the ECO and the spare checks again.


1 Spares
========

The 56 groups of 16 cells follow the cell density, and the farthest logic
cell lay 56.1 um from a group at global placement and 59.8 um on the final
layout, an APB clock delay cell at the bottom left edge. The limit of 65 um
was set from that figure. The 112 spare flip-flops were spliced into the
chains, which went from 1,853 to 1,854 flops to 1,863 to 1,875. Timing at
global placement was the same as without spares. The spare check passed on
the placed, frozen and ECO layouts, and the ECO kept every spare with its
master and place. The second build's check gave the following lines.

.. code-block:: text

   check_spares: spare flops by clock: apb_pclk 2, core_clk 110
   check_spares: farthest logic cell 59.9 um from a group (clkdly_apb5765), limit 65 um
   check_spares: PASS 896 spare cells in 56 groups


2 Clock Balance
===============

The first layout with spares failed the clock check with 62.5 ps of skew at
SS against 59 ps. A task-table macro clock pin sat 27 ps ahead of the
earliest register at SS. The macros had been balanced at FF only, and a
macro's short branch gains less delay from FF to SS than the registers'
deeper branches. ``flow/hooks/clock_balance.tcl`` now buffers any macro that
is still early at SS after the FF balance, which brought the skew back to
52.3 ps.


3 Figures
=========

The following table compares release 1.0.2 (run 020) with the first build.
Sign-off figures come from the ``--only timing,design`` runs.

==========================================  ================  ================
Figure                                      Run 020           Run 021
==========================================  ================  ================
Placed cells, frozen and ECO                89,174 / 91,819   91,251 / 94,050
Utilization of the placed DEF               55.71%            56.01%
Cell area, size report                      12,783.4 um2      13,006.7 um2
Setup slack, frozen and ECO                 +64.1 / +27.4 ps  +53.8 / +36.9 ps
Hold slack, frozen and ECO                  +9.1 / +9.2 ps    +9.4 / +10.2 ps
Hold cells, hold report                     2,005             2,988
Insertion delay at SS, frozen and ECO       278.3 / 285.8 ps  275.0 / 283.6 ps
Skew at SS, frozen and ECO                  48.0 / 49.7 ps    52.3 / 55.3 ps
==========================================  ================  ================

The hold cells rose by half. By class, macro inputs went from 916 to
1,658, scan hops from 394 to 537 and register paths from 230 to 377, while
port strings fell from 409 to 350. The macros' mean clock arrival at FF is
now 5.5 ps ahead of the registers' mean, where it was 1.7 ps behind, which
is the likely cause of the macro class, but the rise was not traced
further. Hold repair also padded 8 spare scan inputs.


4 Not Run
=========

The whole sign-off of either database, the views' reading checks and CI
did not run in this run. They ran in the release run (run 023).
