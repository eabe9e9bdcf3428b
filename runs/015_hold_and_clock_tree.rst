==============================================
Run 015: Hold in Both Modes and the Clock Tree
==============================================

Run 015 rebuilt the layout of the frozen RTL three times, from the clock
tree on, to repair hold where sign-off checks it and to bring the clock
tree within the project's clock check. Each layout ran ``make gds
THREADS=8`` and then the sign-off command with ``--only slack,electrical``
and four jobs. The ECO ran on the last two. No RTL changed, and the layouts
of runs 014 and 015 share their synthesis, floorplan and placement. The
picture shows the third layout (C).

.. image:: images/015_routed.png
   :width: 640


1 Hold Cells of Run 014 by Class
================================

Run 014 placed 17,014 hold buffers and delay cells, 16% of its 104,230
cells, and still ended at +1.2 ps of hold in the shift mode at SS. Hold
repair ran in the functional mode alone, with 20 ps in hand on every path.
``make hold-report`` traces each string of hold cells from its head to the
pins that it pads and puts it in the class of its worst early path. The
following table gives the classes on run 014's database, timed in the
functional mode at FF on the sign-off command's extraction.

========  =======  ======  ===============
Class     Strings  Cells   Mean delay (ps)
========  =======  ======  ===============
scan      10,541   11,344  17.5
macro     3,024    4,300   27.1
register  624      751     15.9
port      188      462     46.6
untimed   7        7       0.0
all       14,384   16,864
========  =======  ======  ===============

Scan hops took two thirds of the cells. Their unpadded slack at FF was
mostly 5 to 20 ps, so the blanket margin of 20 ps padded nearly every hop.
The macro inputs need 55 ps of hold, and the macros were the latest sinks
of the tree. The worst shift-mode path ran from the core domain into the
first stage of the APB-side synchronizer. The APB tree was delayed to the
core tree with delay cells balanced at FF, and at SS it arrived 72 ps after
the core tree (343.9 ps against 271.9 ps mean), which took that path's
hold.


2 Gap between the Flow and Sign-off
===================================

The flow's hold margin has to cover the difference between its estimate
and sign-off on the same endpoint. On run 014's database, the flow's
global-route estimate read up to 21.3 ps better than sign-off, over the
19,630 endpoints with less than 40 ps at FF. With the platform's extraction
rules given to the estimates, the largest gap fell to 9.1 ps (99% under
4.1 ps), and the 10 ps margin of the new flow covers it. On layout C the
gap is as follows (``scripts/hold_margin.py``).

.. code-block:: text

   Scene       Endpoints Median ps   99% ps   Max ps  Endpoint of the largest gap
   slow              608       0.3      4.0     12.3  u_dispatch.disp_data[6]$_SDFF_PP0_/SI
   fast            20101       0.2      3.7      9.9  u_intake.gen_hold[1].hold_r[5]$_DFF_P_/SI
   shift_slow        608       0.3      4.0     12.3  u_dispatch.disp_data[6]$_SDFF_PP0_/SI
   shift_fast      20115       0.2      3.7      9.9  u_intake.gen_hold[1].hold_r[5]$_DFF_P_/SI

At FF, where hold binds, the largest gap stays under the margin. The
largest gap at SS lies on an endpoint with 38.8 ps at sign-off.


3 Changes and What Each Moved
=============================

The following table gives the hold cells that the flow's repair added after
the clock tree and at global route, and the sign-off figures, for each
layout.

=======  ==========================================  ======  ==========  ==========  =================
Layout   Change                                      Hold    Setup, SS   Hold,       Clock check, SS
                                                     cells   (ps)        worst (ps)
=======  ==========================================  ======  ==========  ==========  =================
014      release 1.0                                 16,596  +69.5       +1.2        fail, insertion
                                                                                     294.9 ps
A        both modes, 10 ps margin, extraction        6,942   not run     not run     not run
         rules, macro buffer one level up, APB
         tree of plain buffers
B        A, and scan chains ordered leaf by leaf     1,431   +62.0       +9.7        fail, skew
         after the tree                                                              65.1 ps
C        B, and macro clocks brought to the          2,111   +64.9       +9.4        pass, 51.0 ps
         earliest register                                                           and 287.2 ps
=======  ==========================================  ======  ==========  ==========  =================

The worst hold of run 014 lies in the shift mode at SS, and those of B and
C in both modes at FF. Layout C places 89,680 cells by the size report
(104,230 in run 014), of which 2,327 are hold buffers and delay cells
(17,014). The clock check of layout C reads the arrivals of the hand-off
views, which use sign-off's extraction (51.0 ps of skew). On the flow's own
extraction, as for layout B, it read 52.3 ps.

Layout A's flow ended at +48.0 ps of setup and +10.0 ps of hold on its
estimates at global route. Its sign-off run was stopped once layout B was
built. In layout A every one of the 4,699 scan hops that took hold cells
ran between flops on two different leaf nets, which see the clock derates
on both branches below their common buffer, while 7,489 of the 9,918
unpadded hops stayed under one leaf. Layout B orders each chain's runs leaf
by leaf after the tree, which cuts the hops between leaves from 7,241 to
935 and the hold cells to 1,431. Its macros, one level above the leaves,
came up to 65.1 ps ahead of the latest register at SS, which failed the
project's skew limit of 59 ps. Layout C adds buffers behind each macro's
clock buffer until its pin is no earlier than the earliest register's,
which costs 680 hold cells on the macro inputs and passes the clock check.

The following table gives the classes of layout C, in both modes at FF on
the flow's final extraction.

========  =======  =====  ===============
Class     Strings  Cells  Mean delay (ps)
========  =======  =====  ===============
scan      375      429    17.3
macro     798      821    15.4
register  358      485    16.0
crossing  50       56     18.1
port      167      407    40.0
all       1,748    2,198
========  =======  =====  ===============

The port class needs the most delay a string (40.0 ps), and its cause was
not traced. The crossing class holds the strings whose worst early path
runs between the two clocks, which only the shift mode times.


4 The ECO
=========

The ECO on layout B first ended at -28.3 ps of setup at SS on its own
extraction. Repair had reached +6.1 ps on estimates, and 99 cells that it
had moved, up to 48.2 um, were then put back at their frozen places. The
ECO's repair now moves no cells and keeps 20 ps of setup in hand, and it
ended at +28.1 ps on layout B and at +17.7 ps on layout C (+10.1 ps of hold
at FF), with no frozen cell moved outside its change record.


5 Not Run
=========

No whole sign-off ran on these layouts. Routing, DRC, LVS, IR drop,
equivalence and the bench were left to the release run (run 016), which
builds the same layout from a clean checkout.
