==============================
Run 022: Metal-Only ECO
==============================

Run 022 made the credit excess change (Sueca-TSU Credit Excess Flag) as a
metal-only ECO on the late kit ECO's routed database of the spare layout,
commit ``cf849d5`` with the stage of commit ``e460227``. It ran ``make
metal THREADS=8``, the metal checks, views, reading check and clock check,
and the sign-off command on ``signoff/sueca_tsu_metal.toml`` with four
jobs. The crossings check was then run again on its own with the
generated entry of section 3.


1 Change
========

Synthesis of the patched RTL with the constrained kit's bans, and the proof
of every register's next state between it and the database, found three
registers: ``u_config.reg_rdata[2]``, whose D cone changed, and the new
``u_config.credit_excess`` on ``core_clk`` and
``u_config.reg_hold_excess_clear`` on ``apb_pclk``. Cones that reuse proven
database nets were mapped onto the spare kinds and placed on the nearest
free spares. The following table gives the spares used.

============  =====
Master        Used
============  =====
SDFHx1        2
OR2x2         12
NOR2x1        12
INVx2         8
AO22x1        7
AND2x2        6
NAND2x1       2
============  =====

The 49 spares came from 12 of the 56 groups. The median spare lies
55.7 um from the farthest pin of the nets that it joins, and the farthest
106.3 um. The new registers took ``spare_1_flop_0`` (core) and
``spare_0_flop_1`` (APB), both already on leaves of their trees and in the
chains. The router rerouted 94 changed nets in 3 s without a violation and
moved the wires of 3 neighbouring nets, which the change record lists.


2 Timing
========

The following table gives the extracted slack of the start and the result
on the constrained kit, and of the change's own paths.

==========================  ==========  ==========  ===========
Slack (ps)                  Start       Result      Change only
==========================  ==========  ==========  ===========
Setup, SS, functional       +20.6       +20.3       +274.5
Hold, FF, functional        +10.0       +10.0       +89.0
Setup, SS, shift            +779.0      +779.1      n/a
Hold, FF, shift             +10.0       +10.0       n/a
==========================  ==========  ==========  ===========

The change's worst setup path runs from the core domain's reset
synchronizer through the frozen reset buffer tree and two spares into
``spare_1_flop_0``, and its worst hold path from
``u_config.bus_wdata[2]`` through one AO22 into ``spare_0_flop_1``.


3 Sign-Off
==========

The first sign-off run failed the crossings check, because the new APB
register sits on a spare flip-flop that keeps its spare name, and the
configuration named it by its RTL name. Make now writes that entry from the
change's spare table into an include of the configuration, and the check
then passed 8 of 8 items. The frozen check passed all 10 items, among them
placement, base layers and clock tree, and equivalence with the patched
RTL passed in sign-off. The project's own proof reads a copy of the netlist
in which the two spare flip-flops carry their RTL names, and passed. The
metal changes check found 0 cells added, removed, moved or resized and 97
changed nets, all in the record, and the scan shift, the four-state reset
simulation, the Vt check, the views' reading and the clock check passed.
