===============================
Run 023: Release 1.1
===============================

Run 023 is the release run of release 1.1. It cloned commit ``491679b``
into an empty folder with an empty build folder and ran

::

    make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

from 07:11:47 to 10:35:58 (UTC), 204 minutes. It built the frozen design with
its spare cells, the late kit ECO and the metal ECO of the credit excess
flag, with their views, and ran the sign-off command and the project's own
checks on all three. 44 of 44 steps passed.


1 Verdicts
==========

The sign-off command's last lines for the three configurations were the
following.

.. code-block:: text

   SIGNOFF OPEN sueca_tsu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sueca_tsu_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sueca_tsu_metal (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Each configuration's only open item is the linked-stream goal, at 2.411
cycles per descriptor, which ``signoff/pending`` lists.


2 Figures
=========

The following table gives the main figures of the three databases.

====================================  ================  ================  ================
Figure                                Frozen            Kit ECO           Metal ECO
====================================  ================  ================  ================
Setup slack, SS, both modes           +64.5 ps          +36.6 ps          +36.6 ps
Hold slack, FF, both modes            +9.6 ps           +9.8 ps           +9.8 ps
Hold slack, SS, both modes            +28.9 ps          +29.1 ps          +29.1 ps
Static drop, VDD and VSS              1.31%, 1.44%      1.31%, 1.44%      1.31%, 1.44%
SLVT share                            1.11%             0.80%             0.80%
Skew and insertion, core_clk, SS      43.2, 265.5 ps    44.5, 273.1 ps    44.5, 273.1 ps
Skew and insertion, core_clk, FF      29.1, 161.9 ps    30.9, 167.2 ps    30.7, 167.1 ps
Placed cells                          91,158            93,922            93,922
Synthesized or reference cells        82,347            84,943            84,027
Cell area                             13,015.2 um2      13,361.2 um2      13,361.2 um2
Hold cells, hold report               2,917             n/a               n/a
Global route overflow                 37                n/a               n/a
Power at TT                           116.4 mW          116.8 mW          116.8 mW
Coverage, lines and branches          99.12%, 99.10%    99.12%, 99.10%    99.12%, 99.11%
Mutants, all and control              29/30, 20/20      29/30, 20/20      29/30, 20/20
====================================  ================  ================  ================


3 Spares
========

The spare check gave the following lines on the frozen layout, and the
same spares with the same masters and places on both ECO databases.

.. code-block:: text

   check_spares: flop   SDFHx1_ASAP7_75t_L      112
   check_spares: nand2  NAND2x1_ASAP7_75t_L     112
   check_spares: nor2   NOR2x1_ASAP7_75t_L      112
   check_spares: and2   AND2x2_ASAP7_75t_L       56
   check_spares: or2    OR2x2_ASAP7_75t_L        56
   check_spares: inv    INVx2_ASAP7_75t_L       112
   check_spares: buf    BUFx4_ASAP7_75t_L        56
   check_spares: mux    AO22x1_ASAP7_75t_L      112
   check_spares: xor    XOR2x2_ASAP7_75t_L       56
   check_spares: xnor   XNOR2x2_ASAP7_75t_L      56
   check_spares: tie    TIELOx1_ASAP7_75t_L      56
   check_spares: spare flops by clock: apb_pclk 2, core_clk 110
   check_spares: farthest logic cell 59.9 um from a group (clkdly_apb5765), limit 65 um
   check_spares: PASS 896 spare cells in 56 groups
   check_spares: flop   SDFHx1_ASAP7_75t_L        2
   check_spares: nand2  NAND2x1_ASAP7_75t_L       2


4 Metal ECO
===========

The stage found and built the change as follows.

.. code-block:: text

   metal: INVx2_ASAP7_75t_L             112 free spares
   metal: NAND2x1_ASAP7_75t_L           112 free spares
   metal: NOR2x1_ASAP7_75t_L            112 free spares
   metal: OR2x2_ASAP7_75t_L              56 free spares
   metal: XNOR2x2_ASAP7_75t_L            56 free spares
   metal: XOR2x2_ASAP7_75t_L             56 free spares
   metal: flop                          112 free spares
   metal: flops on apb_pclk            2 free spares
   metal: flops on core_clk          110 free spares
   metal: plan of 47 gates and 3 registers
   metal: 94 nets to route again
   metal: 3 more nets rewired by the router
   metal: detailed route 2 s, 0 violations, 0 antenna nets
   metal: 49 spares used, farthest pin 106.326 um, 94 nets rerouted and 3 moved, 0 route violations

The following list gives each spare that the change used, with its place
and the distance to the farthest pin of the nets that it joined, from the
stage's spare table. Roles c0 to c46 are the mapped gates of the cones.

.. code-block:: text

   instance             master                  x (um)    y (um) role                                far (um)
   spare_8_nor2_0       NOR2x1_ASAP7_75t_L      88.020    41.040 c0                                    72.981
   spare_7_nor2_0       NOR2x1_ASAP7_75t_L      91.530    14.850 c1                                    55.728
   spare_9_or2_0        OR2x2_ASAP7_75t_L      116.424    41.040 c2                                    59.562
   spare_1_nor2_1       NOR2x1_ASAP7_75t_L      77.922    25.110 c3                                    66.582
   spare_0_nor2_1       NOR2x1_ASAP7_75t_L      38.394    41.580 c4                                    68.256
   spare_6_or2_0        OR2x2_ASAP7_75t_L       67.230    81.000 c5                                    68.256
   spare_11_or2_0       OR2x2_ASAP7_75t_L       93.582    77.760 c6                                    65.286
   spare_0_nor2_0       NOR2x1_ASAP7_75t_L      38.070    41.580 c7                                    40.824
   spare_1_nor2_0       NOR2x1_ASAP7_75t_L      77.274    25.110 c8                                    80.730
   spare_4_or2_0        OR2x2_ASAP7_75t_L       45.954    74.520 c9                                   105.462
   spare_7_or2_0        OR2x2_ASAP7_75t_L       91.476    14.580 c10                                  105.462
   spare_10_or2_0       OR2x2_ASAP7_75t_L       92.394    59.940 c11                                  106.326
   spare_1_mux_1        AO22x1_ASAP7_75t_L      79.164    25.110 c12                                   65.934
   spare_4_inv_1        INVx2_ASAP7_75t_L       48.384    74.790 c13                                   45.063
   spare_5_and2_0       AND2x2_ASAP7_75t_L      67.014    66.150 c14                                   53.271
   spare_8_nor2_1       NOR2x1_ASAP7_75t_L      89.262    41.040 c15                                   52.650
   spare_2_and2_0       AND2x2_ASAP7_75t_L      65.178    53.730 c16                                   61.614
   spare_2_nor2_1       NOR2x1_ASAP7_75t_L      64.854    53.730 c17                                   56.295
   spare_2_inv_1        INVx2_ASAP7_75t_L       65.502    53.730 c18                                   66.339
   spare_5_or2_0        OR2x2_ASAP7_75t_L       68.148    66.150 c19                                   78.057
   spare_6_and2_0       AND2x2_ASAP7_75t_L      66.474    80.460 c20                                   63.639
   spare_1_inv_0        INVx2_ASAP7_75t_L       77.058    25.110 c21                                   47.493
   spare_2_mux_0        AO22x1_ASAP7_75t_L      65.718    53.730 c22                                   64.368
   spare_8_or2_0        OR2x2_ASAP7_75t_L       90.018    41.040 c23                                   75.897
   spare_2_or2_0        OR2x2_ASAP7_75t_L       65.502    53.460 c24                                   64.935
   spare_8_nand2_0      NAND2x1_ASAP7_75t_L     87.264    41.040 c25                                   34.182
   spare_1_inv_1        INVx2_ASAP7_75t_L       78.948    25.110 c26                                   53.703
   spare_1_mux_0        AO22x1_ASAP7_75t_L      78.732    25.380 c27                                   52.893
   spare_0_inv_0        INVx2_ASAP7_75t_L       39.960    41.580 c28                                   25.677
   spare_2_inv_0        INVx2_ASAP7_75t_L       66.582    53.730 c29                                   67.419
   spare_0_mux_1        AO22x1_ASAP7_75t_L      41.310    41.310 c30                                   53.703
   spare_0_inv_1        INVx2_ASAP7_75t_L       40.176    41.580 c31                                   53.622
   spare_0_mux_0        AO22x1_ASAP7_75t_L      40.662    41.310 c32                                   52.245
   spare_1_or2_0        OR2x2_ASAP7_75t_L       77.058    25.380 c33                                   52.245
   spare_0_or2_0        OR2x2_ASAP7_75t_L       39.366    41.580 c34                                   50.814
   spare_8_and2_0       AND2x2_ASAP7_75t_L      89.640    41.040 c35                                   50.814
   spare_2_nor2_0       NOR2x1_ASAP7_75t_L      64.746    54.000 c36                                   37.854
   spare_5_nor2_1       NOR2x1_ASAP7_75t_L      66.258    66.420 c37                                   49.977
   spare_5_nor2_0       NOR2x1_ASAP7_75t_L      66.690    66.150 c38                                   52.893
   spare_10_nor2_0      NOR2x1_ASAP7_75t_L      91.260    60.210 c39                                   30.510
   spare_12_or2_0       OR2x2_ASAP7_75t_L      113.616    61.020 c40                                   55.107
   spare_2_nand2_0      NAND2x1_ASAP7_75t_L     63.828    53.460 c41                                   71.280
   spare_8_inv_0        INVx2_ASAP7_75t_L       90.396    41.040 c42                                   37.854
   spare_8_mux_0        AO22x1_ASAP7_75t_L      90.612    41.040 c43                                   63.639
   spare_1_and2_0       AND2x2_ASAP7_75t_L      77.112    24.300 c44                                   30.321
   spare_0_and2_0       AND2x2_ASAP7_75t_L      39.042    41.580 c45                                   45.981
   spare_2_mux_1        AO22x1_ASAP7_75t_L      67.392    54.000 c46                                   81.378
   spare_1_flop_0       SDFHx1_ASAP7_75t_L      77.058    24.840 reg:u_config.credit_excess            57.834
   spare_0_flop_1       SDFHx1_ASAP7_75t_L      36.450    41.310 reg:u_config.reg_hold_excess_clear    57.564

The metal configuration's frozen check reported the following items.

.. code-block:: text

   ports        pass  0 changes
   pins         pass  0 changes
   pin_order    pass  0 changes
   outline      pass  0 changes
   placement    pass  0 changes
   base_layers  pass  0 changes
   clock_tree   pass  0 changes
   layer/M8     pass  0 changes
   layer/V8     pass  0 changes
   layer/M9     pass  0 changes

The change's worst setup path at SS was the following.

.. code-block:: text

   Startpoint: u_reset_core.stage2_n$_DFF_P_
   Endpoint: spare_1_flop_0 (rising edge-triggered flip-flop clocked by core_clk)
        4   31.04   44.99   48.67   64.17 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        5   22.58   35.96   55.88  120.05 ^ clkbuf_1_0__f_core_clk/Y (BUFx12_ASAP7_75t_L)
       12   40.46   55.30   53.62  173.67 ^ clkbuf_leaf_5_core_clk/Y (BUFx12_ASAP7_75t_L)
       17   35.64   49.45   56.10  229.78 ^ clkbuf_4_4__f_core_clk/Y (BUFx12_ASAP7_75t_L)
       31   20.54   31.62   49.61  279.39 ^ clkbuf_leaf_78_core_clk/Y (BUFx12_ASAP7_75t_L)
                    31.67    0.73  280.12 ^ u_reset_core.stage2_n$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
        4   18.56  103.74  115.80  395.93 ^ u_reset_core.stage2_n$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
        1    0.54   25.62   15.93  411.85 v rebuffer4333/Y (INVx1_ASAP7_75t_L)
        5   18.16   89.85   57.67  469.53 v rebuffer3719/Y (BUFx2_ASAP7_75t_L)
        5   23.54   82.20   77.23  546.76 v load_slew5661/Y (BUFx3_ASAP7_75t_L)
        5   10.94   88.74   66.31  613.07 ^ rebuffer3906/Y (INVx2_ASAP7_75t_L)
        4    4.31   39.96   31.59  644.66 v rebuffer3802/Y (INVx2_ASAP7_75t_L)
        1    1.82   32.22   24.51  669.17 ^ rebuffer4858/Y (INVx1_ASAP7_75t_L)
        3   27.06   93.37   30.13  699.31 v rebuffer3845/Y (INVx3_ASAP7_75t_L)
        7   19.07  136.88   89.01  788.31 ^ rebuffer3732/Y (INVx2_ASAP7_75t_L)
        1    3.16   58.69   41.91  830.22 v rebuffer11361/Y (INVx1_ASAP7_75t_SL)
       12   20.84  263.27  126.31  956.54 ^ rebuffer11362/Y (INVx1_ASAP7_75t_L)
        1    4.58  101.18   87.88 1044.42 v spare_8_nor2_1/Y (NOR2x1_ASAP7_75t_L)
        1    0.67   14.37   46.99 1091.40 v spare_1_and2_0/Y (AND2x2_ASAP7_75t_L)
                    14.37    0.04 1091.45 v spare_1_flop_0/D (SDFHx1_ASAP7_75t_L)
                                  1091.45   data arrival time
        4   29.87   43.53   43.27 1232.88 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        3   19.54   32.26   45.34 1278.22 ^ clkbuf_leaf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
       15   37.97   52.36   47.37 1325.59 ^ clkbuf_leaf_8_core_clk/Y (BUFx12_ASAP7_75t_L)
        8   16.60   28.99   47.06 1372.64 ^ clkbuf_leaf_19_core_clk/Y (BUFx12_ASAP7_75t_L)
       27   15.09   25.29   36.39 1409.03 ^ clkbuf_leaf_183_core_clk/Y (BUFx12_ASAP7_75t_L)
                    25.52    1.25 1410.29 ^ spare_1_flop_0/CLK (SDFHx1_ASAP7_75t_L)
                           -35.00 1375.29   clock uncertainty
                           -16.66 1365.92   library setup time
                                  1365.92   data required time
                                  -1091.45   data arrival time
                                   274.47   slack (MET)


5 Not Run
=========

``make ci`` ran apart, on commit ``491679b`` before this run (16 passed, 0
failed, 7.8 minutes). ``make model``, the rate estimate and the bad case of
the proof of mutant 9 were not run. The views were compared with sign-off
by worst slack only, and the DRC deck drew 113 of the die's 561 windows.
