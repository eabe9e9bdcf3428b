=====================================================
Run 018: ECO Moves, Port Hold Cells and View Readings
=====================================================

Run 018 traced three items that release 1.0.1 had left open: the frozen
cells that the ECO's repair moved, the hold cells on the port paths, and
the views' pessimism against sign-off at the ports and on half-cycle
paths. ``make gds THREADS=4`` rebuilt the frozen design of release 1.0.1
(23:41 to 23:47 UTC). Its DEF is that of run 016 apart from the header, so
the figures of run 016 stand for the frozen design. The ECO then ran with
the change below (``make eco THREADS=4``, 23:54 to 23:58), followed by the
clock check on its views (``make eco-clock-check``, 00:04 to 00:06) and
``signoff run signoff/sueca_tsu_eco.toml`` with ``--only slack`` (23:59 to
00:09), ``--only frozen`` (00:10 to 00:13) and ``--only electrical,clocks``
(00:13 to 00:32), each of which passed. No whole sign-off ran.


1 ECO Moves
===========

Run 016's ECO put 69 frozen cells back after repair, moved by up to
60.7 um, although its timing repair had been told to move none. A copy of
the ECO script that compared every frozen cell with its frozen place after
each step found all of them moved by setup repair, and none moved by the
replacement, design-rule repair or hold repair:

.. code-block:: text

   probe replace                      moved     0 largest 0.000 um
   probe repair_design                moved     0 largest 0.000 um
   probe repair_setup                 moved    69 largest 60.707 um
   probe   rebuffer7764 BUFx6f_ASAP7_75t_SL was BUFx4f_ASAP7_75t_SL 60.707
   probe   rebuffer4898 INVx1_ASAP7_75t_L was INVx5_ASAP7_75t_L 56.263
   probe   remap7138 INVx3_ASAP7_75t_L was INVx2_ASAP7_75t_SL 37.820

Every moved cell is a buffer or an inverter, 40 of them resized. Setup
repair's buffering row removed 68 frozen buffers and moved these. The
same copy with buffer removal turned off moved no cell and reached
+26.7 ps on estimates, against +30.3 ps. The repair's option against cell
moves does not cover buffer removal. The ECO's repair now leaves buffers in
place, and its put-back step became a check that stops the ECO if any
frozen cell has moved. Run with run 016's repair options, the check stopped
the ECO with ``repair shifted 69 frozen cells, largest 60.707 um``.

The following table compares the ECO of the two runs on the same frozen
database, slack in ps from sign-off.

=================================  ==============  ==============
Figure                             Run 016         Run 018
=================================  ==============  ==============
Frozen cells shifted by repair     69 (60.707 um)  0
Hold cells added                   105             80
Resized cells moved, largest       297, 2.214 um   291, 2.160 um
Setup WNS, SS, both modes          +35.0           +35.8
Hold WNS, FF, both modes           +9.5            +9.6
Hold WNS, SS, both modes           +21.6           +21.9
SLVT share of cells                0.86%           0.65%
Clock skew and insertion, SS       51.2, 293.8     51.0, 293.7
=================================  ==============  ==============

The ECO's change record passed with no move outside it, and sign-off's
``frozen`` check passed with 1,213 exceptions (1,287 in run 016).


2 Port Hold Cells
=================

``make hold-report`` gave the same classes as run 016: 2,198 hold cells,
407 of them in 167 strings of 40.0 ps on port paths (144 strings on
``desc_data``, 22 on APB inputs, one on ``disp_credit``). Sessions timed as
sign-off times the run 016 database give the following on
``desc_data[141]`` at FF.

.. code-block:: text

   Delay     Time   Description (cap and slew columns left out)
     0.7259  150.3819 ^ u_link.track_open[242]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0000  150.3819 v input external delay
     9.7934  161.0482 v input406/Y (BUFx2_ASAP7_75t_L)
    24.0745  185.1227 v hold9041/Y (HB3xp67_ASAP7_75t_L)
    18.5804  203.7031 v hold9042/Y (HB2xp67_ASAP7_75t_L)
     2.2793  172.0033 ^ u_intake.port_data_q[141]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0000  180.0033   clock uncertainty
     5.5765  185.5799   library hold time
             18.1666   slack (MET)

The minimum input delay of 0 counts from the reference register's early
arrival (150.4 ps), and the port flop captures on its late arrival
(172.0 ps). Under the 5% derates, the two stand 22 ps apart at FF and
40 ps at SS, with no credit for the tree they share, although the port
flops sit at the mean of the registers. Without their hold cells the
descriptor paths miss hold by up to 24.5 ps at FF and 30.8 ps at SS, and
repair's 10 ps margin brings the need to about 35 ps. The specification's port limits allow no positive
minimum input delay on these ports, so the constraints are as they must be
and no layout changed. The Sueca-TSU Integration Notes, section 3.1, now
give what the block assumes of its neighbours' clocks.


3 View Readings
===============

OpenROAD read the frozen views of run 016 with sign-off's slack within
0.8 ps on the paths that differ most in the layout tool's reading. The
layout tool credits less of the shared clock path between a rising launch
and a falling capture (22.7 ps against 32.9 ps on
``u_config.apb_prdata[3]`` at SS), and it takes an output delay's reference
register as a capture clock (about 33 ps on every output at SS). The
reference register that the writing session picks for both corners puts the
APB input paths up to 9.6 ps optimistic for setup at SS, above the stated
tolerance of 5 ps. The Sueca-TSU Hand-Off Views notes, section 4.4, give
the causes, and the files were left as they are. Each corner's timing model
was confirmed to come from a session of its own.


4 Not Run
=========

No whole sign-off ran, and the views of the ECO were written only for the
clock check and not read back. The frozen design was not signed off again,
since its layout is run 016's.
