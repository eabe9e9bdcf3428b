===========================
Sueca-TSU Integration Notes
===========================

Sueca-TSU is the task dependence scheduler of one 16-core cluster, and the
chip carries eight instances, one per cluster. Each instance is a flat hard
block in ASAP7 at 850 MHz with 18 SRAM macros inside. It sits beside its
cluster's interconnect router, which fills the notch of the block's L-shaped
outline. It takes descriptors and completions from the router and dispatches
tasks to the cores over a credit-based link. The behaviour at the ports is
specified in the Sueca-TSU Interface Specification. The block is handed over
three times, as frozen at sign-off, after the late kit ECO and after the
metal ECO of the credit excess flag, and these notes cover all three.


1 Outline
=========

The outline is an L inside a 322 x 161 um bounding box. The router's notch
takes the upper right corner, 40% of the width and half of the height. The
following table gives the outline, in um from the lower left corner of the
bounding box.

=====================  ================================================
Item                   Value
=====================  ================================================
Bounding box           322.0 x 161.0
Notch                  128.8 x 80.5, from (193.2, 80.5) to (322.0, 161.0)
Outline vertices       (0, 0), (322.0, 0), (322.0, 80.5), (193.2, 80.5),
                       (193.2, 161.0), (0, 161.0)
Area of the L          41,473.6 um2
Core area (the L       39,880.8 um2
inset by about 1 um)
=====================  ================================================

No shape of the block enters the notch on any layer, so the router can be
placed and routed there without blockages from the block. The LEF abstract
obstructs every layer over the L and nothing over the notch. The outline and
the macro placement are derived in the Sueca-TSU Specification, section 8.


2 Pins
======

Every interface has its pins on the edge that faces its partner. The pins
are spread evenly over each span on routing tracks. The following table
gives the pins by interface, from the final DEF, with the positions of the
first and last pin centres along the edge.

=============  =====================================  =====  ===============  =====  ============
Interface      Pins                                   Count  Edge             Layer  Centres (um)
=============  =====================================  =====  ===============  =====  ============
Descriptor     ``desc_valid``, ``desc_data[255:0]``,  258    Notch, lower     M5     x 195.18 to
               ``desc_ready``                                                        319.98
Completion     ``cmpl_valid``, ``cmpl_data[15:0]``,   18     Notch, vertical  M4     y 82.52 to
               ``cmpl_ready``                                                        115.74
Dispatch       ``disp_valid``, ``disp_data[95:0]``,   98     Left             M4     y 45.18 to
               ``disp_credit``                                                       115.74
Configuration  ``apb_psel``, ``apb_penable``,         81     Bottom           M5     x 20.51 to
               ``apb_pwrite``, ``apb_paddr[11:0]``,                                  50.46
               ``apb_pwdata[31:0]``,
               ``apb_prdata[31:0]``, ``apb_pready``,
               ``apb_pslverr``
APB clock and  ``apb_pclk``, ``apb_presetn``          2      Bottom           M5     x 19.74 and
reset                                                                                20.12
Core reset     ``core_rst_n``                         1      Bottom           M5     x 50.84
Scan           ``scan_en``, ``scan_in[7:0]``,         17     Bottom           M5     x 51.23 to
               ``scan_out[7:0]``                                                     57.23
Core clock     ``core_clk``                           1      Bottom           M5     x 126.64
Supplies       ``VDD``, ``VSS``                       2      Top face         M9     straps over
                                                                                     the L
=============  =====================================  =====  ===============  =====  ============

``core_clk`` enters between the first and second bank pairs, at the point of
the bottom edge nearest the L's centre of mass that is clear of the macros.
The pins on the two notch edges stop 0.072 um short of the edge, which is
the wide-metal spacing of M4 and M5, so that they keep their spacing to the
router's metal beyond it. The LEF abstract leaves an opening in its
obstructions at each of these pins.

The reserved descriptor bits ``desc_data[255:208]`` have pins but are not
read. They can be tied low or left driven by the router. The dispatch bits
``disp_data[95:90]`` are driven low. The completion bits ``cmpl_data[15:9]``
carry the reset epoch, which each core returns as it received it in
``disp_data[89:83]`` (section 4.3).

Every data input goes straight into a flip-flop and every data output comes
straight from a flip-flop, except ``scan_out``. The following table gives
the budgets at the pins, which the timing model includes.

==========================  =========  ===========  ============
Ports                       Clock      Input delay  Output delay
==========================  =========  ===========  ============
``desc_*``, ``cmpl_*``      core_clk   450 ps       450 ps
``disp_*``                  core_clk   590 ps       590 ps
``apb_*``                   apb_pclk   4 ns         4 ns
==========================  =========  ===========  ============

The APB slave drives ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` on
the falling edge of ``apb_pclk``, so the budget of these outputs counts from
that edge.


3 Clocks
========

The block has two clocks, asynchronous to each other, as the following
table gives.

============  ==========  ===========  =====================================
Clock         Frequency   Period       Use
============  ==========  ===========  =====================================
``core_clk``  850 MHz     1.176 ns     Every unit except the APB slave
``apb_pclk``  100 MHz     10 ns        APB slave and configuration registers
============  ==========  ===========  =====================================

Each clock has one tree from its pin on the bottom edge. The macros' clock
pins hang on the register tree and are clocked at the early end of the
registers' spread. In scan shift both clocks are driven at 100 MHz from the
tester, in phase, and are timed together, so the APB tree is delayed at its
root by plain buffers to arrive with the core tree. The project's own clock
check holds the core clock's skew over every register and macro clock pin
to 59 ps and its insertion delay to 294 ps at both corners, so that the
cluster can plan its own tree around a known latency. The frozen design is
held to 284 ps, which leaves room for the ECO's later arrivals. In run 030
the clock check passed on all three designs. At SS the frozen design
measured 43.3 ps of skew and at most 255.6 ps of insertion delay, 28.4 ps
under its target, and the late kit ECO, whose tree is the frozen one on
wires of raised capacitance, 44.9 ps of skew and at most 262.6 ps of
insertion delay, 31.4 ps under the limit. The metal ECO keeps that tree,
and measured 44.8 ps and 262.6 ps. The timing models give the insertion
delay of each clock.

Every configuration word that crosses between the clocks is held while a
request passes a two-flop synchronizer. Every path between the clocks is
bounded by one ``core_clk`` period and has no hold check.

3.1 Launch and Capture at the Ports
-----------------------------------

The port budgets of section 2 count from the clock arrival at the block's
own registers, not from its clock pins. Sign-off resolves them against one
register whose arrival is nearest the mean of all registers at each corner
(the reference register), and takes the early or late arrival of that
register as it takes the edge of an outside clock. The block therefore
assumes the following of its neighbours:

* The router launches ``desc_*`` and ``cmpl_*`` inputs, and the cores
  launch ``disp_credit``, on the ``core_clk`` edge that reaches the block's
  registers at the reference arrival. An input may change as soon as that
  arrival (minimum input delay 0) and must settle within 450 ps (590 ps for
  ``disp_credit``) of it.
* The router and the cores capture the block's outputs on the next edge,
  clocked as the block's registers are. The block's outputs settle 450 ps
  (590 ps for ``disp_*``) before that edge at the reference arrival, and
  the neighbour's hold requirement at the pin, taken against the same
  arrival, must be no more than 0 (minimum output delay 0).
* The APB master does the same on ``apb_pclk`` with 4 ns each way. The
  block's APB outputs leave its registers on the falling edge.

The reference arrivals of the frozen design in run 030, after the edge at
the block's clock pin, are given in the following table, in ps, from that
run's sign-off reports. Its sign-off passed the port skew check with the
means of the port registers at SS and FF given in section 3.2.
Sign-off names the reference register and gives its arrival without
derates, and its path reports give the late arrival. They give the early
arrival only for ``apb_pclk``, where it lies as far below that arrival as
the late one lies above it, so the early arrival of ``core_clk`` is taken
the same way.

==============  ======  ============================================================  =====  =====  ====================
Clock           Corner  Reference register                                            Early  Late   Mean of registers
==============  ======  ============================================================  =====  =====  ====================
``core_clk``    SS      ``gen_bank[0].u_bank.prv_addr_q[6]``                          221.2  264.0  242.6
``core_clk``    FF      ``u_pool.gen_map[3].map[59]``                                 137.1  160.0  148.5
``apb_pclk``    SS      ``u_config.cfg_hold_credit_init[1]``                          258.7  302.1  285.2
``apb_pclk``    FF      ``spare_0_flop_0``                                            147.2  168.2  157.8
==============  ======  ============================================================  =====  =====  ====================

Integration can check the block against its neighbours with the windows
at the pins in the following table, counted from the rising edge at the
block's clock pin. An input must not change before its first figure and must be
settled by its second. An output changes no earlier than its first figure
and is settled by its second. The output figures come from sign-off's
worst slack of each group in run 030.

================================  ======  ============  ============
Ports                             Corner  First (ps)    Second (ps)
================================  ======  ============  ============
``desc_*``, ``cmpl_*`` inputs     SS      221.2         714.0
``desc_*``, ``cmpl_*`` inputs     FF      137.1         610.0
``disp_credit``                   SS      221.2         854.0
``disp_credit``                   FF      137.1         750.0
``desc_ready``, ``cmpl_ready``    SS      459.0         614.3
``desc_ready``, ``cmpl_ready``    FF      261.8         340.4
``disp_valid``, ``disp_data``     SS      327.9         466.3
``disp_valid``, ``disp_data``     FF      196.2         270.1
APB inputs                        SS      258.7         4302.1
APB inputs                        FF      147.2         4168.2
APB outputs                       SS      5371.7        5454.8
APB outputs                       FF      5195.5        5236.1
================================  ======  ============  ============

A neighbour whose launching flops are clocked no earlier than the block's
reference register meets the minimum input delay with all of its own
clock-to-output delay in hand. The block asks nothing of that delay, so a
neighbour clocked earlier than the block's registers by more than its own
shortest clock-to-output and wire delay breaks hold at the block's port
registers, and one clocked later eats into the 450 ps or 590 ps budget.

Because the minimum input delay counts from the reference register's early
arrival and the port register captures on its own late arrival, the 5%
derates on the clock tree open a gap of 23 ps at FF and 43 ps at SS
between the two in run 030, with no credit for the path that they share.
With the 8 ps hold uncertainty and the flop's hold time, a port path that
has only its input buffer misses hold at FF by about 25 ps. Hold repair adds
its 10 ps margin, so about 368 hold cells of some 39 ps a string pad the
port paths (168 strings in run 030). In run 016, on ``desc_data[141]`` at FF
the input could change at 150.4 ps and reached the flop's pin at 161.0 ps
through its input buffer, while the flop needed it held to 185.6 ps (clock
at 172.0 ps, 8 ps uncertainty and 5.6 ps hold time). The specification's
port limits allow a minimum input delay of at most 0 on these ports, so
the block takes nothing of the router's or the cores' clock-to-output
delay, and the padding stays.


3.2 Port Registers of the Three Designs
---------------------------------------

The following table gives the mean arrival of the port registers and their
skew, in ps, from the port skew check of sign-off in run 030, in the
functional mode. The windows of section 3.1 move with the difference
between these means and those of the frozen design (core_clk 242.6 ps at
SS and 148.5 ps at FF, apb_pclk 285.2 ps and 157.8 ps).

============  ======  ===============  ===============  ===============
Clock         Corner  Frozen           Kit ECO          Metal ECO
============  ======  ===============  ===============  ===============
``core_clk``  SS      242.6, 16.4      249.7, 17.0      249.7, 17.1
``core_clk``  FF      148.5, 17.5      152.7, 18.3      152.7, 18.4
``apb_pclk``  SS      285.2, 13.4      287.0, 13.0      286.6, 13.0
``apb_pclk``  FF      157.8, 0.9       158.7, 1.1       158.5, 1.1
============  ======  ===============  ===============  ===============

Each entry gives the mean, then the skew over the port registers, which
sign-off holds to 5% of the period for ``core_clk``.


4 Resets
========

4.1 Reset Pins
--------------

Each reset is asynchronous at its pin, active low, and passes a two-flop
synchronizer into its own domain. Every flip-flop resets synchronously, so a
reset must be held low for at least three edges of its own clock while that
clock runs. The reset behaviour at the ports is specified in the Sueca-TSU
Interface Specification, section 8. The following table gives what each
reset does when it is asserted alone.

===============  ============================================  ================================
Reset            Effect in the block                           Required of the cluster
===============  ============================================  ================================
``core_rst_n``   Discards every task in flight. Identifiers    Reset the cores' dispatch queues
alone            restart at 0, the credit counter restarts at  with it (section 4.2). Keep
                 ``CREDIT_INIT``, the reset epoch advances.    ``apb_pclk`` running and
                 Ports go quiet three edges after the          ``apb_presetn`` high, or
                 synchronizer samples the pin low.             initialization never ends.
``apb_presetn``  Resets ``CTRL`` and ``CREDIT_INIT``. The      Nothing.
alone            core domain keeps running on the
                 configuration and epoch it holds.
Both             Restarts everything, the epoch at 0.          Reset the cores with the block
                                                               (section 4.3).
Power-up         The epoch is cleared only by a reset of both  Hold both resets low together
                 domains, so a power-up with the core reset    for 4 ``apb_pclk`` periods or
                 alone leaves it unknown.                      more, with both clocks running.
===============  ============================================  ================================

After a core reset, the core domain clears the 128 home entries of every
bank and loads the configuration from the APB domain. ``desc_ready`` is
first sampled high 132 edges after the synchronizer samples the pin high,
when the APB domain is running and ``INTAKE_EN`` is 1. The block dispatches
nothing and ignores ``disp_credit`` until then.

4.2 Dispatch Queues
-------------------

The cluster must reset the cores' dispatch queues with ``core_rst_n``. The
reset must be asserted no later than ``core_rst_n`` and released no later
than the end of the block's initialization. This is needed for the
following reasons:

* A dispatch word still queued at a core after the reset would run a task
  that the block has discarded.
* A credit returned after the reset for a word dispatched before it would be
  counted on top of the restarted credits, so the cores' queues could
  overflow.

4.3 Reset Epoch
---------------

A core can still be running a discarded task when a core reset ends, and it
can return that task's completion when a new task holds the same
identifier. Every dispatch word therefore carries a 7-bit reset epoch in
``disp_data[89:83]``. The core must return it unchanged in
``cmpl_data[15:9]`` of the task's completion, and the block drops a
completion whose epoch is not the current one.

The epoch is kept in the core domain and is not cleared by a core reset
alone or by an APB reset alone. It advances once for each core reset that
follows a completed initialization, and returns to 0 when both domains are
reset together. Two limits follow:

* A completion delayed across a multiple of 128 core resets carries the
  current epoch again and is not told apart from a new one.
* After a reset of both domains the epoch restarts at 0, so completions of
  the tasks that this reset discards can carry the current epoch. The
  cluster must therefore reset its cores with the block whenever it resets
  both domains. The Sueca-TSU Interface Specification, section 8.2, gives
  the pin timing at which two resets count as one reset of both domains.

The epoch register is cleared in no other way. At power-up it is unknown
until both domains have been in reset together, so the cluster must assert
both resets at power-up.


5 Timing Model
==============

The timing model is written from the routed database with its extracted
parasitics, one Liberty file for each corner, in the functional mode. The
following table gives the corners.

======  ========  =====  ===========  =============================================
Corner  Voltage   Temp.  File         Use in sign-off
======  ========  =====  ===========  =============================================
SS      0.63 V    100 C  slow model   Setup at 850 MHz, 35 ps uncertainty, 5% OCV
FF      0.77 V    0 C    fast model   Hold, 8 ps uncertainty, 5% OCV
TT      0.70 V    25 C   none         Power and static IR drop only
======  ========  =====  ===========  =============================================

The model leaves the following out:

* The scan shift mode. The model holds ``scan_en`` low.
* The driving cells of the block's constraints, which would otherwise be
  counted into every arc. The cluster's own drivers and loads apply.
* The paths between the two clocks, which stay inside the block.
* Any difference of parasitics between the corners. The kit has one set of
  extraction rules, so both SPEF files hold the same parasitics.
* Crosstalk and noise.

The SRAM macros have typical views only and take a 10% derate on each side.
Because every port is registered, no arc of the model passes through a
macro, but the block's internal slack through the macros rests on those
views and is an estimate. In run 030 the worst hold slack of any mode and
corner is +10.5 ps in the frozen design, at FF in both modes, +10.6 ps after
the late kit ECO and +10.6 ps in the metal ECO. A top that is timed flat and sees more fast-corner wire at
the ports may need its own hold repair there.


6 Power Grid and Bumps
======================

The block has one supply pair, VDD and VSS. The grid has M1 and M2 rails, an
M5 and M6 mesh that also crosses the macros' M4 supply pins, M7 straps, and
an M8 and M9 mesh of 1.8 um straps on a 6 um pitch. The M9 straps are the
block's supply pins, and the chip's grid connects on M9 at the bump sites.
Nothing of the grid enters the notch. Signals route on M1 to M7 only.

The chip must feed every instance from a flip-chip bump array with 16 um
pads, as the following table gives in block coordinates. The block's drop is
known only for this feed, and a sparser one gave 9.64% on VDD in run 004.

=====  ================================  ===================  =====
Rail   Bump centres (um)                 M9 straps (um)       Bumps
=====  ================================  ===================  =====
VDD    (9 + 42i, 9 + 42j)                x = 3 + 6k           26
VSS    (30 + 42i, 30 + 42j)              x = 6 + 6k           22
=====  ================================  ===================  =====

Bumps over the notch belong to the router and are left out. Every bump
centre lies on a strap of its own rail, so each pad spans three straps of
that rail.

The specification allows a static drop of 3% per rail (21 mV at 0.7 V). The
block's drop is measured from the bump sites, at the workload's power, and
the chip's own drop from its supply to the bumps adds to it. The following
table gives the drop of both designs.

=====  ===================  ===================  ===================
Rail   Frozen (run 030)     Kit ECO (run 030)    Metal ECO (run 030)
=====  ===================  ===================  ===================
VDD    1.30%                1.30%                1.30%
VSS    1.44%                1.44%                1.44%
=====  ===================  ===================  ===================

The macro power behind these figures rests on the typical-only SRAM views
and the specification's added figures, so the drop is an estimate. In run
027 the worst point of both rails lay on task-table macro 2, in the task
table row, whose macros draw the most current per um of width.


7 Power
=======

The sign-off command takes power from the final netlist and its extracted
parasitics, at the TT corner, with the activity of the testbench's
sustained workload run at the signed-off period. Each macro is counted as
active, with the specification's figure added to its own Liberty power, as
the following table gives.

===================  =====  ==========  ========
Macro                Count  Added each  Total
===================  =====  ==========  ========
fakeram_256x64       10     3 mW        30 mW
fakeregfile_128x64   4      2 mW        8 mW
fakeram7_256x32      4      1.5 mW      6 mW
===================  =====  ==========  ========

The following table gives the power of the three designs in run 030.

===================  ================  ================  ================
Figure               Frozen            Kit ECO           Metal ECO
===================  ================  ================  ================
Total                117.7 mW          118.1 mW          118.1 mW
Macros               97.4 mW           97.5 mW           97.5 mW
Clock tree           5.4 mW            5.5 mW            5.5 mW
Leakage              2.5 mW            2.5 mW            2.5 mW
===================  ================  ================  ================

The power is taken over the whole workload run. It runs the linked and the
unlinked stream on the workload's cores and then both again on the earlier
cores of 8 to 40 cycles, each stream on a block just out of a core reset, so
resets and warm-ups are included. With the run's seed of 1, the linked stream
runs at 2.443 cycles per descriptor, below the specification's rate of one
descriptor every 2 cycles, and the unlinked stream at 1.555. The macros' figures rest on their typical
views and are estimates.


8 Scan and Test Modes
=====================

The design uses full scan in 8 chains, with ``scan_in[i]`` and
``scan_out[i]`` at the ends of chain i. In run 030 the chains hold 1,947
to 1,958 flip-flops each, the 112 spare flip-flops included, in all three
designs. A chain that passes from one clock domain to the other goes
through a lockup latch, and each design has two.


Two modes are timed, as the following table gives.

=========  ===============  ===========================================
Mode       ``scan_en``      Clocks
=========  ===============  ===========================================
``func``   held low         ``core_clk`` 850 MHz, ``apb_pclk`` 100 MHz,
                            asynchronous
``shift``  high             both at 100 MHz from the tester, in phase,
                            timed together
=========  ===============  ===========================================

``scan_en`` also enables every clock gate. In the RTL ``scan_in`` is unread
and ``scan_out`` is tied low, because the chains are stitched during layout.
Equivalence of the netlist with the RTL is proved with ``scan_en`` held low,
so scan mode is covered only by a simulation that shifts through every chain
of the final netlist. No capture mode is timed, and no test patterns are
delivered.


9 Hand-Off Views
================

``make views`` builds the frozen design's views in ``build/sueca_tsu/views``,
``make eco-views`` builds the late kit ECO's in ``build/eco/views`` and
``make metal-views`` the metal ECO's in ``build/metal/views``, both from the
constrained kit. All three sets hold the views in the following table,
under the same file names.

=========  ===========================  =========================================
View       Files                        Contents
=========  ===========================  =========================================
GDS        ``sueca_tsu.gds``            Full layout. The macros have no layout
                                        in the kit and are merged empty.
LEF        ``sueca_tsu.lef``            Abstract with outline, pins and
                                        obstructions in the L
Liberty    ``sueca_tsu_slow.lib``,      Timing model at SS and FF
           ``sueca_tsu_fast.lib``
Netlist    ``sueca_tsu.v``              Routed netlist with scan chains
SPEF       ``sueca_tsu_slow.spef``,     Extracted parasitics
           ``sueca_tsu_fast.spef``
SDC        ``sueca_tsu_func.sdc``,      Constraints of the functional and scan
           ``sueca_tsu_shift.sdc``      shift modes
=========  ===========================  =========================================

The ECO keeps the outline, the pins, the macro placement and the upper grid
of the frozen design, and its abstract came out the same as the frozen one.
Its timing models and parasitics come from the constrained kit, whose
Liberty has no banned cell and whose extraction rules carry the raised
capacitance of M1 to M7. ``make views-read``, ``make eco-views-read`` and
``make metal-views-read`` read each set back in the layout tool, as the
Sueca-TSU Hand-Off Views notes describe, and those notes give the figures of
all three sets. ``make signoff`` builds and reads the three sets, and
release 1.3 hands over the sets of run 030. Their parasitics are extracted
as sign-off extracts them.


10 Frozen and ECO Designs
=========================

The ECO applies a late kit update to the frozen routed database. It bans the
full-adder and majority cells, every AOI and OAI cell with a three-input
group, and the smallest SLVT inverter and buffer, and raises the unit
capacitance of M1 to M7 by 10% in the layer RC values and the extraction
rules. The following table compares the three designs.

=================================  ==================  ==================  ==================
Figure                             Frozen (run 030)    Kit ECO (run 030)   Metal ECO (run 030)
=================================  ==================  ==================  ==================
Synthesized or reference cells     88,483              90,193              89,350
Banned instances                   919                 0                   0
Cell area                          13,875.3 um2        14,140.4 um2        14,140.4 um2
Signal wire length                 750,016 um          755,049 um          757,502 um
Unit capacitance, M1 to M7         as installed        +10%                +10%
Setup slack, SS, flip-flops        +67.1 ps            +33.8 ps            +33.8 ps
Hold slack, SS and FF, both modes  +10.5 ps            +10.6 ps            +10.6 ps
SLVT share of cells                1.72%               1.22%               1.22%
Static drop, VDD and VSS           1.30%, 1.44%        1.30%, 1.44%        1.30%, 1.44%
=================================  ==================  ==================  ==================

The kit ECO's reference for equivalence is the frozen synthesized netlist
with the same replacements, hence its larger count, and the metal ECO's is
the synthesized patched RTL. In run 030 the replacement added 2,628 cells,
and the kit ECO added 2,713 in all with repair. Registers, taps, spares and
the clock tree are locked, so the kit ECO changes only logic, repair
buffers and hold cells, and every timing arc at the ports keeps its
register. The ECOs' parasitics carry the raised capacitance, so their slack
is not comparable path by path with the frozen design's, although all
three meet every timing target.


11 Metal ECO Design
===================

Since release 1.1 the block is handed over with a third design, the metal
ECO. It is the late kit
ECO's routed database with one functional change made from spare cells in
the metal layers, so its outline, pins, placement, base layers, clock tree
and power grid are those of the late kit ECO. ``make metal-views`` builds
its views in ``build/metal/views`` from the constrained kit, under the file
names of section 9.

11.1 Credit Excess Flag
-----------------------

The change adds ``STATUS.CREDIT_EXCESS`` (bit 2 of the register at 0x00C),
which the Sueca-TSU Credit Excess Flag specifies. It is set when a credit
returned on ``disp_credit`` finds every credit already at home, which
happens when a core returns the credit of a word that was dispatched before
a core reset alone. Writing 1 clears it, writing 0 has no effect, and a core
reset clears it. No pin, clock or timing arc at the ports changes, and the
other registers behave as in the frozen design.

Software that uses the flag should note the following.

* Read ``STATUS`` after the cores have drained, because while words are out
  a surplus credit shows only once the count reaches ``CREDIT_INIT``.
* After an APB reset alone, write ``CREDIT_INIT`` with the value last
  loaded before writing ``CTRL``, since a write of ``CTRL`` also sends the
  reset value of ``CREDIT_INIT`` to the core domain, which the flag then
  judges against.
* Clear the flag after every initialization that follows a change of
  ``CREDIT_INIT``.

11.2 Registers of the Change
----------------------------

The change's two new registers sit on spare flip-flops, which keep their
spare names in the layout. The following table gives them for the metal
database of run 030. A timing or test script that names the
registers by their RTL names must use these instances.

=====================================  ================  ===========
RTL register                           Instance          Clock
=====================================  ================  ===========
``u_config.credit_excess``             spare_1_flop_0    ``core_clk``
``u_config.reg_hold_excess_clear``     spare_0_flop_1    ``apb_pclk``
=====================================  ================  ===========

Both flip-flops were already on leaves of their clock trees and in the
scan chains, so the chains, their lengths and the clock tree are as in the
late kit ECO.
