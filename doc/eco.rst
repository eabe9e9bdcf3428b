=============================
Sueca-TSU Late Kit ECO
=============================

After sign-off, Sueca-TSU takes a late update of the ASAP7 kit as an ECO on
the frozen routed database. The update bans a set of cells and raises the
wire capacitance of the signal layers. The frozen design's RTL, constraints
and flow scripts stay as they are, so that make still rebuilds the frozen
database. The ECO is a script on that database, run against a constrained
copy of the kit that a second script builds from the installed one. It must
leave no banned instance, keep the macro placement, the pins and the power
grid exactly as frozen, and meet every target of the specification again.


1 Kit change
============

1.1 Banned cells
----------------

The banned cells are found from their Liberty functions, not from a list.
The following table gives each family, the rule that finds it and its
cells. Every cell is banned in all four flavours of the kit (L, R, SL and
SRAM), apart from the smallest SLVT inverter and buffer, which exist only
in SL. That makes 98 cells.

======================  ===================================  =======================================
Family                  Rule                                 Cells
======================  ===================================  =======================================
Full adder              An output is the majority of three   FAx1
                        inputs, or its complement, and a
                        second output exists
Majority                The only output is the majority of   MAJx2, MAJx3, MAJIxp5
                        three inputs, or its complement
AOI with a three-input  Name, pin groups and function agree  AOI31xp33, AOI31xp67, AOI311xp33,
group                   on an inverted sum of products,      AOI32xp33, AOI321xp33, AOI322xp5,
                        and a group has three pins           AOI33xp33, AOI331xp33, AOI332xp33,
                                                             AOI333xp33
OAI with a three-input  Name, pin groups and function agree  OAI31xp33, OAI31xp67, OAI311xp33,
group                   on an inverted product of sums,      OAI32xp33, OAI321xp33, OAI322xp33,
                        and a group has three pins           OAI33xp33, OAI331xp33, OAI332xp33,
                                                             OAI333xp33
Smallest SLVT inverter  Least area, then least output        INVxp33_ASAP7_75t_SL
                        max_capacitance, then least input
                        capacitance, among INV cells
Smallest SLVT buffer    The same rule among BUF cells        BUFx2_ASAP7_75t_SL
======================  ===================================  =======================================

INVxp33, INVxp67 and INVx1 have the same area (0.04374 um2), and INVxp33
has the weakest drive. The hold cells HB1xp67 to HB4xp67 are delay cells
and are not counted as buffers. HB1xp67 is smaller than BUFx2 (0.05832
against 0.07290 um2). The flow's dont-use list bars it, and hold repair
frees only the LVT delay cells. The half adder HAxp5 and the AO and OA cells with three-input groups
(AO331x1, OA332x1 and others) are not named by the update and stay allowed.

1.2 Capacitance
---------------

Capacitance per unit length on M1 to M7 is raised by 10% in three places,
as the following table shows. M8, M9 and every resistance stay as
installed.

============================  ==============================================  =============
View                          Values changed                                  Used by
============================  ==============================================  =============
Layer RC (``setRC.tcl``)      ``set_layer_rc -capacitance`` of M1 to M7, and  ECO repair
                              both ``set_wire_rc`` capacitances
Extraction rules              Coupling and fringe columns of every OVER,      ECO reports,
(``rcx_patterns.rules``)      UNDER, DIAGUNDER and OVERUNDER table of Metal   sign-off
                              1 to 7 (2,005 rows)
Technology LEF                None, since it has no CAPACITANCE statement     none
============================  ==============================================  =============

The following table gives the layer values before and after, in the units of
the platform's layer RC file.

========  ============  ============
Layer     Installed     Constrained
========  ============  ============
M1        1.00E-10      1.10E-10
M2        1.84542E-01   2.02996E-01
M3        1.53955E-01   1.69351E-01
M4        1.89434E-01   2.08377E-01
M5        1.71593E-01   1.88752E-01
M6        1.76146E-01   1.93761E-01
M7        1.47030E-01   1.61733E-01
signal    1.73323E-01   1.90655E-01
clock     1.44549E-01   1.59004E-01
========  ============  ============


2 Constrained kit
=================

``make eco-kit`` runs ``eco/make_kit.py`` on the installed platform and
writes the constrained kit to ``build/eco/kit``, which is never committed.
The kit has the layout of a platform folder, so the stock flow's GDS merge
can take it as its platform. It holds the following:

* every standard-cell Liberty file without the banned cells, at SS, TT and
  FF,
* the cell LEFs without the banned macros,
* the scaled ``setRC.tcl`` and ``rcx_patterns.rules``,
* links to every other file of the installed platform,
* ``banned_cells.txt``, the list that the ECO and its check read, and
  ``kit_report.txt``, which records every change.

Removal from the Liberty also bars the cells from synthesis and repair,
since no tool can pick a cell without a view. The script fails if a family
of the update finds no cell, if a cell's name, pin groups and function
disagree, if the corners disagree on the smallest SLVT cells, if a banned
cell is missing from the SS, TT or FF Liberty or from the LEFs, or if any of
the nine capacitance values or the rule tables of any of the seven layers is
not found.


3 ECO run
=========

``make eco`` brings the frozen design up to date and then runs the steps in
the following table. Each step is a file target, so a step runs again only
when its inputs change. ``ECO_START``, ``ECO_START_DEF`` and
``ECO_START_SYNTH`` name another routed database, its DEF and its
synthesized netlist, with ``ECO_START_STAGE`` left empty so that the flow is
not run.

======================  ==================================================
Target                  Action
======================  ==================================================
``eco-kit``             Builds the constrained kit
``eco-before``          Copies the frozen database, its DEF and its
                        synthesized netlist, and reports the extracted
                        slack on the installed kit and on the new
                        capacitance
``eco-reference``       Writes the equivalence reference (section 4)
``eco-run``             Runs ``eco/eco.tcl`` on the copy
``eco-gds``             Merges the GDS with the stock flow's merge
``eco-after``           Reports the ECO's extracted slack on the
                        constrained kit
``eco-check``           Checks the netlist and layout (section 4)
``eco-check-bad``       Runs the same check on a bad case, which must fail
``eco-changes``         Holds the layout to the ECO's change record and
                        writes the sign-off exceptions (section 4.1)
``eco-changes-bad``     Runs the same check on a bad case, which must fail
``eco-vt-check``        Holds the ECO to the specification's Vt mix
``eco-scan-check``      Traces and shifts the scan chains of the ECO
``eco-replace-test``    Tests every replacement against the Liberty
                        functions (section 3.1), and a changed copy, which
                        must fail
``eco-equivalence``     Proves the ECO's netlist equal to the RTL
======================  ==================================================

The ECO script reads the constrained Liberty at the slow and fast corners,
the frozen database and the constraints of both modes, with the scaled
layer RC. Like the frozen flow, it times both modes at both corners, and
its wire estimates take the constrained kit's extraction rules. It then
takes these steps:

1. Fill is removed and the incremental global router is started.
2. Every banned instance is replaced as the following table shows. New cells
   take the flavour of the cell they replace and are put at its origin.
3. Design rules and timing are repaired on global-route parasitics, with the
   frozen flow's repair procedure (setup margin 20 ps, hold margin 10 ps,
   hold cells kept off the SRAM loops). Timing repair moves no cell, takes
   out no buffer and does not place the die again. With cell moves allowed
   and no setup margin, the ECO of the first layout of run 015 put 99 moved
   cells back and ended at -28.3 ps of setup at SS on its own extraction.
4. Every frozen cell must still stand at its frozen place and orientation,
   or the ECO stops with an error that names each one. The frozen cells
   that kept their master are locked, detailed placement legalizes the new
   and resized cells, and the lock is lifted.
5. The wires of every net on a new, resized or moved cell, or on a removed
   one, are deleted, and the global router ends its incremental run.
6. The notch keep-out of the frozen flow is drawn again, the detailed router
   routes the changed nets, antennas are repaired in up to three rounds with
   every placed cell locked, and the keep-out is removed.
7. Fill is placed, supplies are connected, and the database, DEF, netlist
   and SDC are written.
8. The change record (``eco_changes.txt`` beside the database) lists every
   frozen cell that was removed or got another master, and every new cell,
   fill aside. The summary report gives the count of each kind and the
   moves (section 4.1).

Repair moves cells along late paths and makes room for larger ones, and
antenna repair places diodes and repeaters, so each of these steps could
shift a frozen cell that the ECO has no reason to move. Resized cells are
left free, because a cell that grows must find room in its row.

Buffer removal, a step of setup repair, also moves cells, and the repair's
option against cell moves does not cover it. The step rebuilds the buffer
tree of a late net: it takes some of the frozen buffers and inverters out
and moves the others to the new tree's places, resized or not. In run 016
it removed 68 frozen cells and moved 69 by up to 60.7 um, 40 of them
resized (``rebuffer7764``, BUFx4f to BUFx6f, 60.707 um), and the ECO put
them back at their frozen places before it legalized. A copy of the ECO
that checked the placement after each step on the same database found all
69 moved by setup repair, and none moved by the replacement, design-rule
repair or hold repair. Setup repair now leaves buffers in
place, as Sueca-TSU Tool Set-Up, section 5, gives, and the step that put
cells back is a check that stops the ECO instead. Run with the earlier
repair options, that check stopped the ECO on the 69 cells.

The replacements are given in the following table.

==============================  ================================================
Banned cell                     Replacement
==============================  ================================================
FAx1                            SN = XNOR2x1(XOR2x1(A, B), CI),
                                CON = AOI22x1(A, B, CI, XOR2x1(A, B)), the
                                XOR2x1 shared with SN, or with OR2x2(A, B)
                                in place of it when SN is unused
MAJx2, MAJx3                    AO22x1 (AO22x2 for MAJx3) of (A, B) and
                                (C, OR2x2(A, B))
MAJIxp5                         AOI22x1 of (A, B) and (C, OR2x2(A, B))
AOI and OAI with a three-input  Each group of two or three pins becomes an AND
group                           (OR for OAI), and the groups meet in a NOR2,
                                NOR3 (NAND2, NAND3) or an inverter
INVxp33_ASAP7_75t_SL            INVx1_ASAP7_75t_SL, same footprint
BUFx2_ASAP7_75t_SL              BUFx2_ASAP7_75t_L, same footprint
==============================  ================================================

The three inputs of a full adder or a majority cell are interchangeable.
The one that a carry chain drives, from another adder or from a cell that
replaced one, takes the place of CI (C), so that the carry passes one cell a
bit. With the chain on A or B, as synthesis often connects it, the carry
passed the OR2x2 and the AOI22x1 of every bit, and the count adder of the
task table missed setup by 23 ps. The carry takes A.B + CI.(A ^ B), which
equals the majority, so an adder whose sum is used needs three cells and
not four.

An output of a banned cell is open when its pin is unconnected or its net
reaches no port and no input of an allowed cell. An input of another banned
cell counts only if that cell has a used output itself. An open output gets
no replacement cells, a banned cell without a used output is removed with
nothing in its place, and nets left without any pin are deleted. Synthesis
ties the unused carry of a full adder to a net of its own instead of leaving
the pin unconnected, so most open outputs are of that kind. Treated as used,
each such carry would take an OR2x2 and an AOI22x1 that drive nothing.

The replacement is kept in ``eco/replace.tcl``, which the ECO and the
equivalence reference both source.

3.1 Replacement test
--------------------

``make eco-replace-test`` writes a netlist with one instance of each of the
98 banned cells, every pin on a port, and runs the replacement on it. Each
banned cell's outputs are then compared with the replacement's for every
input combination, gate by gate from the installed Liberty functions. The
test also changes the first full adder's XNOR2 into an XOR2 in a copy of
the result, and requires that copy to fail on that adder's sum.

Open outputs are tested on a kept netlist, ``tests/cases/eco_open``. Its
banned cells are given in the following table.

=====================================  =========================================
Cells                                  Outputs
=====================================  =========================================
FAx1 (L)                               Carry on a net without a load
FAx1 (L)                               Carry pin unconnected
FAx1 (SL) and MAJIxp5                  Carry loads only the majority cell, whose
                                       output has no load
MAJx2, AOI31xp33, INVxp33 (SL)         Output without a load
Two FAx1 (L) in a chain                Carry into the next bit, last carry on a
                                       port
=====================================  =========================================

After the replacement, every cell must drive a cell input or a port, no
banned cell may remain, and the output ports must equal those of the kept
netlist for all 32 input combinations, evaluated from the installed Liberty
functions. A copy of the result with one OR2x2 added on a net without a load
must fail.


4 Frozen items
==============

The ECO never writes the macros, the pins or the supply nets. The following
table gives how each frozen item is kept and what checks it.

=====================  ==========================================  ================================
Item                   Kept by                                     Checked by
=====================  ==========================================  ================================
RTL, constraints and   The ECO reads only the routed database      Sign-off lock
flow scripts
Macro placement        Macros are FIXED and never edited           ``eco/check_eco.py``, sign-off
                                                                   ``frozen`` placement
Pins and outline       Never edited                                ``eco/check_eco.py``, sign-off
                                                                   ``frozen`` ports, pins,
                                                                   pin_order, outline
Power grid             Special nets are never edited               ``eco/check_eco.py`` (every
                                                                   supply net's wiring), sign-off
                                                                   ``frozen`` layers M8, V8, M9
Every other cell       Left in place by repair, checked before     ``eco/eco.tcl``,
                       legalization and locked through every       ``eco/check_changes.py``,
                       legalization                                sign-off ``frozen`` placement
=====================  ==========================================  ================================

``eco/check_eco.py`` fails on any banned instance in the netlist or the DEF,
on any change to a macro's placement, a pin, the die area or a supply net's
wiring, and on a missing DEF section. Its bad case in
``tests/cases/eco_bad`` holds each of these faults once, and
``make eco-check-bad`` requires every one to be reported.

The ECO has its own sign-off configuration, ``signoff/sueca_tsu_eco.toml``.
It includes the same locked limits and the frozen configuration's modes,
port budgets, crossings, exceptions and power sources. It replaces the kit's
Liberty and extraction rules at the SS, TT and FF corners with the
constrained kit's, and adds the [frozen] table, whose placement exceptions
come from the change record (section 4.1).

Two views of the installed kit remain in that configuration. The layout is
read with the installed LEFs, because the frozen start still holds banned
cells, and the technology LEF has no capacitance to change. A banned cell
left in the layout therefore finds no timing view and fails timing, besides
the ECO's own check. The frozen synthesized netlist cannot be read with the
constrained Liberty either, so the reference for equivalence is that
netlist with the replacement applied (``eco/reference.tcl``). Equivalence
then proves everything else that the ECO changed, and the replacement
itself rests on the test of section 3.1.


4.1 Change record and placement exceptions
------------------------------------------

``eco/check_changes.py`` compares the ECO's DEF with the frozen DEF, fill
aside, and holds every difference to the change record. The following table
gives what each kind of cell may do.

=================================  =============================================
Cell                               Allowed change
=================================  =============================================
Frozen cell listed as removed      Absent from the ECO's DEF, with the recorded
                                   master in the frozen DEF
Frozen cell listed as resized      The recorded new master, and any move within
                                   the rows
New cell listed as added           Any place, with the recorded master
Every other frozen cell            None: same master, status, place and
                                   orientation
=================================  =============================================

The check fails on any other difference, on a record entry that the two
layouts do not show, on a line of the record that it cannot read and on a
record without entries. Its bad case, ``tests/cases/eco_moved``, holds a
buffer shifted by 0.054 um in its row, a flipped tap, a register moved by a
row, a cell removed, a cell resized and a cell added without an entry, a
cell left locked and an entry for a removed cell that is still placed.
``make eco-changes-bad`` requires every one of these to be reported, none of
the recorded changes, and no exceptions to be written.

When the check passes it writes ``build/eco/frozen_except.toml``, which the
sign-off configuration includes. Its [frozen] exceptions are the removed
cells and the resized cells that moved, by name, since the placement item of
sign-off counts exactly those as changes and requires every exception to
match one. A cell that moves without an entry therefore fails the check,
which then leaves no exceptions file, and the sign-off configuration can no
longer be read. The file is built from each run's record and is never
committed.

Names of the flow's generated cells (``_*_``, ``rebuffer*``, ``remap*``,
``load_slew*``) served as exceptions before. They covered 70,752 of the
110,254 frozen cells of the run 014 database, so a move of nearly any logic
cell would have passed. The list also had to follow each new database, and
in run 014 it still named the hold buffers of an earlier one.


5 Results
=========

5.1 Run 030
-----------

The figures below come from run 030, the release run of commit
``38373f4``, in which ``make signoff`` ran ``make eco`` at eight threads on
the frozen database of the same run, with its spare cells, and then the
ECO's sign-off. The following table gives the ECO's own reports, extracted
at SS and FF in the functional mode, and the sign-off command's worst slack
of every mode, in ps. Setup is that of flip-flops, because every report
gives 0 ps at the scan lockup latch ``scan_lockup_1_25``, which borrows
time from its open phase. Macro inputs have more setup slack than the
flip-flops in every column but one. In the frozen design on the new
capacitance, the path from bank 5's read data back to its address pins
has +41.7 ps.

=================================  ==========  ============  ========  ==========
Figure                             Frozen      Frozen, new   ECO       ECO,
                                               capacitance             sign-off
=================================  ==========  ============  ========  ==========
Setup WNS, SS, flip-flops          +51.7       +43.3         +14.9     +33.8
Hold WNS, FF                       +10.3       +10.5         +10.7     +10.6
Hold WNS, SS                       +26.3       +26.4         +26.4     +27.1
Slew, capacitance, fanout misses   0           0             0         0
Banned instances                   919         919           0         0
=================================  ==========  ============  ========  ==========

The run replaced 861 FAx1_ASAP7_75t_L, 9 FAx1_ASAP7_75t_SL, 44
MAJx2_ASAP7_75t_L, 4 MAJx3_ASAP7_75t_L and one BUFx2_ASAP7_75t_SL. It
removed 918 frozen cells and added 2,713 cells in all, 2,628 of them in the
replacement. Of the frozen cells, 1,524 were resized and 205 of those moved
in legalization (largest 1.566 um, ``rebuffer1907``), while 95,658 cells,
the 896 spares among them, were locked. Repair shifted no frozen cell, and
no cell moved outside the change record. The router routed 8,903 nets
again and left no violation. The change record gave 1,123 exceptions, and
the sign-off ``frozen`` check passed all 9 items with them. The spare check
found every spare with its frozen master and place, the SLVT share is
1.22%, the 8 scan chains of 1,947 to 1,958 flops traced and shifted, and
the netlist was proved equal to the RTL. The clock check passed on the
ECO's views with 44.9 ps of skew and at most 262.6 ps of insertion delay at
SS, against its limits of 59 ps and 294 ps. The ECO's sign-off gave
SIGNOFF OPEN with 28 checks passed and only the rate goal open.

5.2 Run 020
-----------

The figures below come from run 020, the release run of commit
``1ef71c6``, in which ``make signoff`` ran ``make eco`` at eight threads on
the frozen database of the same run and then the ECO's sign-off. The
following table gives the ECO's own reports, extracted at SS and FF in the
functional mode, and the sign-off command's worst slack of every mode, in
ps. The ECO's own extraction reads more capacitance than sign-off's
(Sueca-TSU Hand-Off Views, section 4.1), so its setup figure is the lower.

=================================  ==========  ============  ========  ==========
Figure                             Frozen      Frozen, new   ECO       ECO,
                                               capacitance             sign-off
=================================  ==========  ============  ========  ==========
Setup WNS, SS                      +51.0       +42.2         +11.9     +27.4
Hold WNS, FF                       +9.6        +9.7          +9.8      +9.2
Hold WNS, SS                       +24.7       +25.5         +24.8     +24.4
Slew, capacitance, fanout misses   0           0             0         0
Banned instances                   923         923           0         0
=================================  ==========  ============  ========  ==========

The run replaced 919 FAx1_ASAP7_75t_L, 3 FAx1_ASAP7_75t_SL and one
BUFx2_ASAP7_75t_SL. It removed 922 frozen cells and added 3,567 cells in
all, 3,518 of them in the replacement, 11 buffers in setup repair and 38
hold cells. Setup repair resized 3,053 cells and removed no buffer. Of the
frozen cells, 904 were resized and 96 of those moved in legalization
(largest 3.726 um, ``_133882_``). Repair shifted no frozen cell, and no
cell moved outside the change record. The router routed 8,402 nets again
and left no violation. The change record gave 1,018 exceptions, and the
sign-off ``frozen`` check passed all 9 items with them. The SLVT share is
0.56%, the 8 scan chains of 1,853 to 1,854 flops traced and shifted, and
the netlist was proved equal to the RTL. The clock check passed on the
ECO's views with 49.7 ps of skew and at most 285.8 ps of insertion delay
at SS, 8.2 ps under its limit. The ECO's sign-off gave SIGNOFF OPEN with
28 checks passed and only the rate goal open.

5.3 Run 018
-----------

The figures below come from run 018, ``make eco THREADS=4`` with the
scripts of commit ``9065dc0`` on a frozen database that ``make gds
THREADS=4`` rebuilt from the RTL of release 1.0.1. That database is the
run 016 database, with the same DEF apart from its header, so the two ECOs
differ only in the repair options of section 3 and the check after repair.
The sign-off figures come from ``signoff run signoff/sueca_tsu_eco.toml``
with ``--only slack``, ``--only frozen`` and ``--only electrical,clocks`` on
the ECO database, which all passed. The following
table compares them with run 016, slack in ps.

=================================  ==============  ==============
Figure                             Run 016         Run 018
=================================  ==============  ==============
Frozen cells shifted by repair     69 (60.707 um)  0
Buffers removed by setup repair    68              0
Buffers added by setup repair      104             42
Cells resized by setup repair      3,069           3,923
Hold cells added                   105             80
Frozen cells removed, resized      990, 1,577      922, 1,672
Resized cells moved, largest       297, 2.214 um   291, 2.160 um
Cells added in all                 3,727           3,640
Nets routed again                  10,351          10,470
Placement exceptions               1,287           1,213
Setup WNS, SS, ECO's report        +17.7           +23.2
Hold WNS, FF, ECO's report         +10.1           +10.1
Setup WNS, SS, sign-off            +35.0           +35.8
Hold WNS, FF, sign-off             +9.5            +9.6
Hold WNS, SS, sign-off             +21.6           +21.9
SLVT share of cells                0.86%           0.65%
Clock skew and insertion, SS       51.2, 293.8     51.0, 293.7
=================================  ==============  ==============

Sign-off gave the same worst slack in both modes, and the shift mode's
figures are those of the functional mode apart from setup (+798.9 ps at SS,
+888.6 ps at FF, as in run 016). The ``frozen`` check passed all 9 items
with 1,213 exceptions. ``make eco`` passed each of its checks: no banned
cell, the change record with no move outside it, 8 scan chains of 1,853 to
1,854 flops traced and shifted, and the netlist proved equal to the RTL.
The clock check passed on the ECO's views. No whole sign-off ran on this
database.

5.4 Run 014 database
--------------------

The figures below come from ``make eco THREADS=3`` on the run 014 database,
with the change record of section 4.1, and from ``signoff run
signoff/sueca_tsu_eco.toml --only frozen``. Slack from the ECO's own reports
is extracted at SS and FF in the functional mode, in ps. The following table
compares the frozen design on the installed kit, the same design on the new
capacitance, and the ECO.

=================================  ==========  ============  ========
Figure                             Frozen      Frozen, new   ECO
                                               capacitance
=================================  ==========  ============  ========
Setup WNS, SS                      +59.8       +51.9         +11.0
Hold WNS, FF                       +17.6       +18.7         +18.5
Hold WNS, SS                       +31.1       +30.8         +30.6
Slew, capacitance, fanout misses   0           0             0
Banned instances                   924         924           0
SLVT share of cells                1.13%                     0.69%
=================================  ==========  ============  ========

The run replaced 903 FAx1_ASAP7_75t_L, 19 FAx1_ASAP7_75t_SL, one
MAJx2_ASAP7_75t_L and one BUFx2_ASAP7_75t_SL. The scan chains traced and
shifted (8 chains of 1,853 to 1,854 flops), the netlist was proved equal to
the RTL in 48 seconds, and ``make eco`` took 4.5 minutes on 3 threads.

The following table gives the placement changes of the same database. The
earlier ECO script of the release, whose sign-off named the flow's cells as
exceptions, left the same layout, because on this database repair shifted no
cell that kept its master and no round of antenna repair ran. The change is
in what the exceptions cover.

=====================================  ========================  ========================
Figure                                 Exceptions by name        Exceptions from the
                                                                 change record
=====================================  ========================  ========================
Frozen cells removed                   923                       923
Cells added                            3,732                     3,732
Frozen cells resized                   1,129                     1,129
Resized cells moved                    137                       137
Largest move of a resized cell         3.510 um                  3.510 um
Other frozen cells moved               0                         0
Frozen cells put back after repair     not counted               0
Frozen cells covered by exceptions     70,752                    1,060
=====================================  ========================  ========================

The largest move is that of ``rebuffer1737``, an inverter that repair
resized from INVx2 to INVx3. The buffer ``load_slew5649``, which failed the
first sign-off of run 014, is among the 137 (BUFx4 to BUFx5, 0.054 um). The
sign-off ``frozen`` check passed all 9 items, with 1,060 exceptions that
each matched a change, and gave the same counts as the change record (923
removed, 3,732 added, 1,129 resized, 137 moved).

5.5 Earlier databases
---------------------

The figures below come from ``make eco`` of commit ``51cedf0`` on the routed
database of run 007, and from the sign-off runs of run 008. Slack from the
ECO's own reports is estimated at SS and FF in the functional mode, setup at
SS and hold at FF, in ps. The following table compares the frozen design on
the installed kit, the same design on the new capacitance, and the ECO.

=================================  ==========  ============  ========
Figure                             Frozen      Frozen, new   ECO
                                               capacitance
=================================  ==========  ============  ========
Setup WNS, SS                      +59.1       +53.4         +72.8
Hold WNS, FF                       +7.3        +8.8          +8.7
Slew, capacitance, fanout misses   0           0             0
Banned instances                   327         327           0
SLVT share of cells                0.49%                     0.61%
=================================  ==========  ============  ========

The run replaced 300 FAx1_ASAP7_75t_L, 16 FAx1_ASAP7_75t_SL, 7
MAJx2_ASAP7_75t_L, 2 MAJx2_ASAP7_75t_SL, one MAJx3_ASAP7_75t_L and one
BUFx2_ASAP7_75t_SL. The replacement added 1,284 cells, and repair added
1,801 more and changed the master of 604. No locked cell moved. Of the nets,
6,787 lost their wires and were routed again, and the detailed router left no
violation. The scan chains traced and shifted (8 chains of 1,633 to 1,634
flops), and the ECO's netlist was proved equal to the RTL
(``make eco-equivalence``, EQUIVALENT in 65 seconds). ``make eco`` took 5
minutes.

An earlier ECO of the same database, before the carry-chain ordering of
section 3, left setup at -23.4 ps at SS through the task table's count adder,
whose carry passed two replacement cells a bit. The figures above also date
from before open outputs were recognized (section 3), so the 1,284 cells
include replacements of carries without a load.

``make eco`` was run again on the frozen database of commit ``1536c30``,
with and without the handling of open outputs, to compare the two. That
database holds 890 banned instances. Of their outputs, 96 carries sit on nets
without a load and one carry pin is unconnected. The following table gives
the figures of the two runs, with slack in ps.

=================================  =================  =================
Figure                             Open outputs       Open outputs
                                   replaced           recognized
=================================  =================  =================
Cells added by the replacement     3,436              3,244
Cells added in all                 4,516              4,405
Cells resized, moved               891, 0             767, 29
Nets routed again                  9,706              9,314
Banned instances left              0                  0
Setup WNS, SS                      -6.6               -11.2
Hold WNS, FF                       +8.2               +8.2
SLVT share of cells                0.51%              0.47%
=================================  =================  =================

No cell of the second ECO drives a net without a load. Both runs passed
``eco-check``, ``eco-check-bad``, ``eco-vt-check``, ``eco-scan-check`` (8
chains of 1,847 to 1,848 flops) and ``eco-replace-test``. The first run
predates the kept case of section 3.1, on which its replacement leaves five
cells that drive nothing and fails. Both missed setup on paths from bank 0's
``rec_rd_q`` to the link engine's ``token_slot`` through three replaced
adders. In both, ``eco-equivalence`` ended undecided, with 448 registers
that the prover could not pair and the APB read data among the open points.
A second try of the second ECO with a 1,200-second budget ended the same way
after 343 seconds. The frozen placed netlist's own proof
(``make equivalence``) on the same database ends with the same diagnosis, so
the cause lies upstream of the ECO.

The sign-off command on ``signoff/sueca_tsu_eco.toml`` passed every check but
two in its first whole run: the throughput goal, which the frozen design also
misses and which had no pending row for this configuration yet, and the
record, which needs a first run with ``--record``. Its slack was +87.3 ps for
setup at SS and +8.8 ps for hold at FF, in both modes. A second whole run,
with ``--record`` and a pending row for the goal, ended SIGNOFF OPEN with 28
checks passed and only the goal open (run 008).


6 Open items
============

* The throughput goal is open for the ECO as for the frozen design.
* On the frozen database of commit ``1536c30`` the ECO misses setup at SS by
  11.2 ps, and its equivalence proof, like that of the frozen placed
  netlist, ends undecided (section 5.4).
* A resized cell may move wherever legalization puts it, and its exception
  comes from the change record, so sign-off cannot tell a needed move of a
  resized cell from another (largest 3.510 um on the run 014 database).
* Buffer removal moved 69 frozen cells in run 016 and is off since run
  018. The ECO's setup repair then works by sizing and adding buffers
  alone. The lock around antenna repair has not been seen to act, since no
  antenna round ran.
* The ECO keeps the frozen clock tree, and the raised capacitance brings
  its insertion delay from 255.6 ps to 262.6 ps at SS in run 030, within
  the clock check's limit of 294 ps. The frozen design is held to 284 ps
  for this reason (Sueca-TSU Specification, section 9.1).
* A new cell that took the name of a removed frozen cell would count as that
  frozen cell, resized or moved. The ECO reports such names (none on the run
  014 database), and a move of one with the frozen master fails the check.
* ``make eco-equivalence`` fails whenever the RTL has changed since the
  frozen database was built, because the ECO must leave the RTL as it is.
* The AOI and OAI replacements and the SLVT inverter swap were exercised only
  by the replacement test, since the frozen design holds none of those
  cells.


7 Metal-only ECO
================

A functional change after the kit ECO is made on the kit ECO's routed
database in the metal layers alone, with the spare cells of the Sueca-TSU
Specification, section 8.6. The changed RTL is a patch that ``make
metal-rtl`` applies to a copy of the frozen RTL. The stage synthesizes that
copy, finds the registers whose next state differs, maps their fan-in
cones onto the spare kinds and wires free spares in place of new cells. No
cell is added, removed, moved or resized, fill included, so the base
layers, the clock tree and the M8 and M9 grid stay as they are.

7.1 Stage
---------

``make metal`` runs the steps in the following table. Each step is a file
target under ``build/metal``. ``METAL_START_ODB``, ``METAL_START_DEF``,
``METAL_START_NETLIST`` and ``METAL_KIT`` name another start, such as an
earlier release's kit ECO database and its constrained kit.

=======================  ====================================================
Target                   Action
=======================  ====================================================
``metal-synth``          Synthesizes the patched copy with the frozen
                         settings, the constrained kit's banned cells also
                         barred, into ``build/metal/synth/sueca_tsu.v``
``metal-change``         Finds the changed and new registers
                         (``eco/metal/find_change.py``, section 7.2)
``metal-map``            Maps their cones onto the spare kinds
                         (``eco/metal/map_cones.py``, section 7.3)
``metal-run``            Wires the spares and routes the changed nets
                         (``eco/metal/metal.tcl``, section 7.4)
``metal-compare``        Proves every register of the result equal to the
                         synthesized patched copy (section 7.5)
``metal-compare-bad``    Runs the same proof on a bad case, which must fail
``metal-gds``            Merges the GDS with the stock flow's merge
``metal-before``,        Report the extracted slack of the start and the
``metal-after``          result on the constrained kit in both modes, and the
                         change's own paths (``eco/metal/paths.tcl``)
=======================  ====================================================

The start is the kit ECO's ``6_final.odb``, its DEF and its netlist, copied
to ``build/metal/start``. The result is written to
``build/metal/orfs/results/asap7/sueca_tsu/metal`` as ``6_final.odb``,
``.def``, ``.v``, ``.sdc`` and ``.gds``, with the change record
``metal_changes.txt`` and the spare table ``metal_spares.txt``.

7.2 Registers of the change
---------------------------

Registers are paired by name between the database's netlist and the
synthesized copy, with the suffix that synthesis appends to a register's
name left out. Both netlists are cut at every register output, clock gate
output, macro output and input port, and each register's D, each clock
gate's enable, each macro input and each output port becomes a compare
point. The scan outputs are left out, since scan is added in layout. The
two netlists form one miter with a difference output for each compare
point, and SAT sweeping merges every output that it proves constant. An
output left over counts as a change only if one of 4,096 random input
patterns shows the difference, and otherwise the step fails. Registers of
the copy that the database lacks are new, and the database's spare
registers and scan lockup latch are left out.

The step also compares the clock of each register, traced through buffers
to a port or a clock gate, and fails on a register that changes clock. It
fails on an empty list and on more than 8 registers, since either means
that the wrong netlists were compared.

7.3 Cones and spare kinds
-------------------------

The fan-in cones of the listed registers are taken from the synthesized
copy and cut as in section 7.2. A cone reuses logic that the database
already holds. Each net of the cones is matched by random simulation, plain
or inverted, with the database's logic nets that depend on the same cut
points. A net that simulation leaves constant, such as a wide AND, is
matched with every such net. Every match is proven by the same SAT sweep
before the cone stops there.

A new register goes on a spare flip-flop, which is clocked by the free
clock of its domain. A new register behind a clock gate would therefore
take the gate's enable as a hold multiplexer on D. The spare flip-flop
holds the complement of D at QN, as every register of the database does,
so the cones read QN from registers as the synthesized copy does.

The remaining logic is mapped by ABC onto a gate library of the spare
kinds of the database alone, with the kit's areas. The mapping is for area
with a round of don't-care resynthesis, because every spare taken is
another gate to route and the change's paths have room. The step fails if
a kind is needed more often than the database holds it.

7.4 Spare assignment and routing
--------------------------------

A spare gate is free while every input is on a tie net and its output
drives nothing, and a spare flip-flop is free while its D is tied. Each
gate and new register is first placed at the mean of the pins on its nets,
and these places are relaxed together. New registers then take the nearest
free spare flip-flop of their clock, and gates the nearest free spare of
their master, those closest to a fixed pin first.

The edit starts an incremental global route and releases exactly the tie
pins that the change uses. Unused inputs of a used spare stay tied. A
changed register's D may be reached through buffers or delay cells with no
other load, such as a crossing's hold padding. The new cone then drives the
head of that chain, so that the padding stays in the path. The old cone
stays placed and drives nothing. The dont_touch marks of the spares, their
tie nets and the padding are lifted for the edit and set again after it.

The wires of every net that gained or lost a pin are deleted, and the
incremental global route ends. The notch keep-out of section 3 is drawn
again for the detailed route and removed after it. Antenna repair is not
run, since it places diodes. The stage then holds every instance, fill and
taps included, to its start master, place and orientation, and fails on
any difference.

The change record lists each spare used and each net whose wiring differs
from the start, by length, element count or bounds. The detailed router
can move wires of nets beside the changed ones, and those are listed too.
The record is the one that ``make metal-changes`` holds the layout to.

7.5 Proof of the result
-----------------------

``make metal-compare`` runs the step of section 7.2 on the result's netlist
against the synthesized copy, with each spare flip-flop taken under the
name of the register that it holds. Every compare point must be proven
equal. The proof pairs registers by name and cuts at them, so it does not
replace the sequential equivalence proof of the metal sign-off.

Its bad case, ``tests/cases/metal_change_bad``, holds a two-register
netlist and a copy with one register's logic changed and one register
added. ``make metal-compare-bad`` requires the proof to fail on the copy
with both registers named, and the search for a change to fail on two
equal netlists.

7.6 Results
-----------

The figures below come from run 030, the release run of commit
``38373f4``, in which ``make signoff`` ran ``make metal`` at eight threads
on the kit ECO database of the same run. The following table gives the
change as the stage found and built it.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Compare points, proven equal            17,463, 17,462
Registers changed                       ``u_config.reg_rdata[2]``
Registers new                           ``u_config.credit_excess`` (core_clk),
                                        ``u_config.reg_hold_excess_clear``
                                        (apb_pclk)
Cells in the synthesized cones          62
Database nets reused, cells left        42, 17
Spare gates                             44: 11 OR2x2, 10 NOR2x1, 7 AND2x2,
                                        6 INVx2, 5 AO22x1, 5 NAND2x1
Spare flip-flops                        2 SDFHx1 (``spare_1_flop_0``,
                                        ``spare_0_flop_1``)
Farthest pin from a spare               93.0 um
Nets routed again, moved by router      86, 0
Detailed route                          3 s, 0 violations, 0 antenna nets
Cells added, removed, moved, resized    0, 0, 0, 0
Result proven against the copy          17,465 of 17,465 compare points
======================================  ==========================================

The changed D of ``u_config.reg_rdata[2]`` drives the head of its crossing
padding, one delay cell. ``make metal-changes`` passed on the result with
46 spares listed and rewired, and with 86 of the 87 nets whose wiring
differs from the start listed. The net left out is ``clknet_0__016675_``,
the clock behind bank 1's ``u_nod_gate``, on which the detailed router
moved one M4 jog by a track (0.048 um). The stage did not count it as
moved, and the check does not fail on a differing net that the record
omits.

The following table gives the extracted slack of the start and the result
on the constrained kit, and the worst path into a changed or new register,
in ps. Setup is that of flip-flops and ports, as in section 5.1.

==========================  ==========  ==========  ===========
Figure                      Start       Result      Change only
==========================  ==========  ==========  ===========
Setup WNS, SS, functional   +14.9       +14.9       +398.6
Hold WNS, FF, functional    +10.7       +10.7       +69.7
Setup WNS, SS, shift        +786.2      +786.1      n/a
Hold WNS, FF, shift         +10.7       +10.7       n/a
Slew, capacitance, fanout   0           0
==========================  ==========  ==========  ===========

The change's worst setup path, +398.6 ps at SS, runs from
``u_dispatch.credits[2]`` through a frozen inverter and nine spares (a
NAND2, two AND2s, three NOR2s, an OR2, an AO22 and an AND2) to
``spare_1_flop_0``, which holds ``u_config.credit_excess``. Its worst hold
path, +69.7 ps at FF, runs from ``u_config.u_sync_to_apb.stage2[2]``
through a frozen inverter, a frozen OR4 and one spare (an AO22) to
``spare_0_flop_1``, which holds ``u_config.reg_hold_excess_clear``. The
metal configuration's sign-off results are given in the Sueca-TSU Release
1.3 notes and in run 030.

7.7 Open items
--------------

* An ECO detailed route can stop with DRT-1231 on nets that were not
  touched. The stage does not retry such a route with those nets' wires
  deleted, and a run that stops fails.
* A timing miss of the change can be mended only by another choice of
  spares. The assignment takes the nearest spares and does not weigh slack.
* Antenna faults of the rerouted nets are reported and not repaired.
* ``make metal-changes`` counts the nets whose wiring differs from the start
  but passes when the record omits some of them. In run 030 it passed with
  one clock net, moved by a track in the detailed route, missing from the
  record (section 7.6).
* The hold multiplexer for a new register behind a clock gate (section 7.3)
  has not been exercised, since both new registers of the credit excess
  change are on free clocks.
