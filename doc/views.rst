========================
Sueca-TSU Hand-Off Views
========================

Sueca-TSU is handed to the cluster team three times: as frozen at sign-off,
after the late kit ECO, and after the metal ECO of the credit excess flag.
Each hand-off is one set of views in a folder of its own: ``make views``
writes the frozen set to ``build/sueca_tsu/views`` from the frozen routed
database and the installed kit, ``make eco-views`` writes the kit ECO set
to ``build/eco/views`` from the kit ECO database, and ``make metal-views``
writes the metal ECO set to ``build/metal/views`` from the metal database,
both with the constrained kit. The constrained kit's Liberty has no banned
cell, and its layer values and extraction rules carry the capacitance of M1
to M7 raised by 10%. The three sets are read back by ``make views-read``,
``make eco-views-read`` and ``make metal-views-read``, as the cluster team
reads them, and ``make signoff`` runs all six targets.

The views are written so that a reader sees the timing that sign-off sees.
The parasitics are those that sign-off extracts, and every session that
writes or reads a set times the design as sign-off does. Section 4 gives
the agreement and the tolerance that follows from it.

The SRAM macros have typical views only, which both corners use with a 10%
derate. Both timing models, and every slack below that a path through an
SRAM can set, are therefore estimates.


1 Files
=======

Each set holds the files in the following table, under the same names in
both folders.

=======================  ==========================================================
File                     Content
=======================  ==========================================================
``sueca_tsu.gds``        Merged layout. The SRAM cells are empty, because the kit
                         has no layout for them.
``sueca_tsu.lef``        Abstract with pins, and obstructions in the L outline
``sueca_tsu.v``          Routed netlist with scan chains, without fill and taps
``sueca_tsu_slow.lib``   Timing model at SS, 0.63 V, 100 C
``sueca_tsu_fast.lib``   Timing model at FF
``sueca_tsu_slow.spef``  Extracted parasitics, read with the slow libraries
``sueca_tsu_fast.spef``  Extracted parasitics, read with the fast libraries
``sueca_tsu_func.sdc``   Constraints of the functional mode
``sueca_tsu_shift.sdc``  Constraints of the scan shift mode
=======================  ==========================================================

The cell of both timing models is ``sueca_tsu``. The frozen models are the
libraries ``sueca_tsu_slow`` and ``sueca_tsu_fast``, and the ECO models are
``sueca_tsu_eco_slow`` and ``sueca_tsu_eco_fast``. The kit has one set of
extraction rules, so the two SPEF files of a set hold the same parasitics.
The ECO keeps the frozen pins, outline and obstructions, and its abstract
was the same file, byte for byte, as the frozen one in the runs of section 5.


2 Writing
=========

The parasitics are extracted by OpenRCX in OpenROAD from the routed DEF,
with the kit's extraction rules and the kit's layer values. The layer values
must be read because they set the via resistances, which the extractor takes
from the database and the rules do not hold. This is how sign-off extracts,
and on the run 014 database both SPEF files of each set were the same as
sign-off's, byte for byte after the header. The layout tool's own extraction
is not used (section 4.1).

Each corner's timing model and clock arrivals come from a session with only
that corner's libraries loaded, because with both loaded the fast model
takes the slow clock-to-output. The make rule runs one session a corner,
each with that corner's libraries alone, and in run 030 the log of the slow
session read 15 cell libraries, all at SS, and that of the fast session 15,
all at FF. The fast model's clock-to-output of ``disp_data[0]`` starts at
196.2 ps against 321.8 ps in the slow model. Only the sessions that write
the constraints of a mode load both corners, and they write no timing
model. The models are written from the functional
constraints without their driving cells, which would otherwise be counted
into every arc. The cell libraries are named one file to a group and
flavour. A wildcard had also taken a second SIMPLE_RVT library at FF, whose
delays then replaced those of the first in the fast model.

The constraints of each mode are read on the routed database with both
corners and the SPEF of each loaded, and written out again. Each port delay
is then given against the register clock pin nearest to the mean clock
arrival at both corners (``-reference_pin``), so the files need no extra
script. The driving cells at the ports are kept, named by cell alone. The
written library name is the slow corner's, and the reading check failed on
it at the fast corner.

The layout tool by default times the inputs of a gate that carry one signal
as switching together, which sign-off does not. Every session that writes or
reads a set turns this off, as Sueca-TSU Tool Set-Up, section 5, gives.


3 Reading Check
===============

Every set is read in fresh sessions of the layout tool, one for each part,
corner and mode, eight in all. The parts are given in the following table.

=========  ==================================================================
Part       Session
=========  ==================================================================
Abstract   Technology LEF, the set's LEF and the corner's timing model. A
           one-instance top is written with every pin on a port of its own
           name, linked and timed with the mode's constraints at the block's
           pins.
Netlist    The kit's LEFs and the corner's cell libraries, the netlist, the
           corner's SPEF and the mode's SDC, timed flat. The slack of every
           endpoint is written to ``read/slack_CORNER_MODE.tsv`` in ps.
=========  ==================================================================

The ECO set is read with the constrained kit's LEFs and Liberty, so that a
banned cell in its netlist would fail to link. A session fails on any of the
following:

* negative setup or hold slack, or no timed path on one of the two sides,
* a file that is missing or empty, or a GDS that does not begin with a
  GDSII header record,
* a pin of the LEF that the timing model lacks, or the reverse,
* an error message, an uncaught script error or a session that exits
  nonzero,
* a warning while the netlist, the SPEF, the SDC or the top is read or
  linked, since an object name that matches nothing gives only a warning,
* a driver without parasitics, or with only part of them.

A driver whose net has no load has no wire and no parasitics. Such drivers
are counted apart and do not fail. In run 030 the frozen set has 931 of
them: the 728 outputs of the unused spare gates, 78 outputs of full adders,
52 SRAM read-data bits that nothing reads, and the 73 reserved input ports
``desc_data[255:208]`` and ``apb_pwdata[31:7]``. The ECO gives no
replacement cell to an output that drives no load, so the ECO set has 853,
without the full adders. The metal ECO set has 810, because the change
takes 44 spare gates and leaves one AO221 cell of the old logic of
``u_config.reg_rdata[2]`` without a load.

The one-instance top takes only the constraints on clocks and ports, since
internal pins and library cells do not exist there. The mode's port delays
are given against the mean clock arrival at the port registers. At the top
that arrival is taken as the model's internal clock latency, the mean of its
early and late values, so an input delay grows by it and an output delay
shrinks by it. The model has no timing arcs on ``disp_data[95:90]``, which
are constant zero.

``make views-read-bad`` reads two kept bad sets, three-cell designs in
``tests/cases``, and each must fail with exactly the misses in its list: every
line of the list must start a reported miss, and every reported miss must
start with a line of the list. The sets are read from copies under
``build``. The following table gives the faults.

======================  =====================================  ===========================================
Set                     Fault                                  Expected misses
======================  =====================================  ===========================================
``views_bad``           No GDS                                 missing ``sueca_tsu.gds`` in every abstract
                                                               session
``views_bad``           No fast timing model                   missing ``sueca_tsu_fast.lib``
``views_bad``           Pin ``b`` left out of the slow model   pin in the LEF, not in the Liberty, and the
                                                               link warning
``views_bad``           Nets ``a`` and ``n1`` left out of the  unannotated net, one driven by a port and
                        slow SPEF                              one by a cell
``views_bad``           A delay on an undefined clock in the   warnings while the SDC is read
                        shift SDC
``views_bad_slack``     An output delay that leaves 16 ps of   negative setup slack in every functional
                        the functional period                  session
``views_bad_slack``     A hold uncertainty of 500 ps in the    negative hold slack in every shift session
                        shift SDC
======================  =====================================  ===========================================

``views_bad_slack`` is complete otherwise, so its eight misses show the
slack judgement alone. Its GDS is a bare header record written beside the
copy, because the repository keeps no GDS.


4 Agreement with Sign-Off
=========================

The netlist sessions were compared with the sign-off command's own
per-endpoint slack of the same databases, endpoint by endpoint, at both
corners, in both modes and on both sides. Each endpoint's worst slack was
taken on either side. The differences below are the views' slack less
sign-off's, so a negative difference is pessimistic.

4.1 Cause of the Earlier Difference
-----------------------------------

The reading of the run 014 views gave -5.7 ps of hold in the shift mode at SS
(ECO -1.2 ps), where sign-off gives +1.2 ps (+5.4 ps) on the same path, from
``u_config.load_req`` into ``u_config.u_sync_to_apb.stage1[1]``. The views'
parasitics were the cause. They came from the layout tool's own extraction,
which gave a net 14% more capacitance than OpenRCX from the same rules
(median over all nets). The same extraction also lacked the via resistances
that the kit's layer values set. On that path the capture clock's net after
``clkdly_apb5672`` read 8.29 fF against sign-off's 7.87 fF, which put the
capture edge 5.1 ps late. The following table gives the hold slack of the
path at each step, all on the run 014 database with the run 014 constraints.

===============================================  ===============
Parasitics read                                  Hold slack (ps)
===============================================  ===============
Layout tool's extraction (run 014 views)         -5.7
OpenRCX, platform rules only                     -4.3
OpenRCX, platform rules and layer values         +1.1
Sign-off                                         +1.2
===============================================  ===============

A second difference was the layout tool's joint switching of gate inputs
that carry one signal (section 2). It cost each such AO332 cell about 11 ps
at SS, and 2.4 ps of the functional setup WNS. The derates of both modes,
the SRAM derate, the driving cells, the propagated clocks, the in-phase
clocks of the shift mode and the one-corner sessions of the models were
each as sign-off has them. Once the two differences were removed, 99.94% of
the comparisons inside the block agreed within 2.5 ps (section 4.3), so none
of these is a cause there.

4.2 Worst Slack
---------------

The following table gives the worst slack of the netlist sessions of the
frozen set, in ps, before the change (run 014 views) and after it, against
sign-off, all on the run 014 database.

============  ========  ========  ========  ========  ========  ========
Mode, corner  Setup     Setup     Setup     Hold      Hold      Hold
              before    after     sign-off  before    after     sign-off
============  ========  ========  ========  ========  ========  ========
func, SS      +59.8     +69.5     +69.5     +31.1     +29.7     +29.7
func, FF      +371.0    +371.0    +370.5    +17.6     +16.7     +16.7
shift, SS     +745.1    +746.3    +785.8    -5.7      +1.1      +1.2
shift, FF     +862.0    +863.0    +880.6    +1.9      +5.2      +5.2
============  ========  ========  ========  ========  ========  ========

The following table gives the same figures for the ECO set.

============  ========  ========  ========  ========  ========  ========
Mode, corner  Setup     Setup     Setup     Hold      Hold      Hold
              before    after     sign-off  before    after     sign-off
============  ========  ========  ========  ========  ========  ========
func, SS      +11.0     +27.0     +26.9     +30.6     +29.5     +29.4
func, FF      +366.4    +365.0    +365.5    +18.5     +17.5     +17.5
shift, SS     +743.8    +745.1    +784.3    -1.2      +5.3      +5.4
shift, FF     +861.0    +862.1    +879.6    +4.6      +7.9      +8.0
============  ========  ========  ========  ========  ========  ========

The worst setup path of the shift mode ends at an APB output, where the
views are pessimistic (section 4.3).

4.3 Endpoint Differences and Tolerance
--------------------------------------

Each set gives 245,924 comparisons inside the block and 3,142 on paths that
start or end at a port, over both modes, both corners and both sides. The
following table gives their differences in ps, on the run 014 database.

==========  =========  ========  ========  =========  ========  ========
Set         Paths      Within    Within    Median     Lowest    Highest
                       1 ps      2.5 ps
==========  =========  ========  ========  =========  ========  ========
Frozen,     internal   42.9%     66.1%     -0.36      -38.3     +12.4
before      ports      18.7%     39.8%     -1.57      -53.1     +18.3
Frozen,     internal   99.2%     99.94%    0.00       -28.3     +2.2
after       ports      32.8%     64.2%     +0.22      -39.5     +4.1
ECO,        internal   39.9%     64.1%     -0.40      -40.5     +13.6
before      ports      12.1%     35.2%     -1.59      -53.4     +20.3
ECO,        internal   99.94%    99.94%    0.00       -28.3     +0.7
after       ports      62.7%     64.2%     -0.48      -39.1     +3.6
==========  =========  ========  ========  =========  ========  ========

Inside the block, every difference beyond 2.5 ps is pessimistic and ends on
one of 70 half-cycle paths of the APB domain, between registers on opposite
clock edges. At the ports the delays are given against a reference register
(section 2). The port paths are up to 39.5 ps pessimistic, and at most
4.1 ps optimistic. Section 4.4 gives the causes of both.

The tolerance follows from the highest and lowest differences of both sets.
A slack that the views give may be up to 5 ps above sign-off's and up to
40 ps below it. Inside the block, apart from the 70 half-cycle paths, it is
within 2.5 ps either way. A view slack of +5 ps or more is therefore met at
sign-off, and the reading check fails on any negative slack.


4.4 Cause of the Remaining Differences
--------------------------------------

The views' own files agree with sign-off. OpenROAD, sign-off's timer, read
the frozen set of run 016 (netlist, SPEF and SDC of the set, one corner)
and gave sign-off's slack within 0.8 ps on paths that differ by 10 to 33 ps
in the layout tool, as the following table shows in ps at SS in the
functional mode. These differences come from the layout tool, which reads
the same files in two ways of its own.

==========================================  =========  ============  ===========  ===========
Endpoint, check                             Sign-off   OpenROAD,     Layout tool  Difference
                                                       views         views
==========================================  =========  ============  ===========  ===========
``u_config.apb_prdata[3]`` (falling         +5069.5    +5069.5       +5059.3      -10.2
edge), hold
``cmpl_ready``, hold                        +279.0     +279.7        +245.6       -33.4
``cmpl_ready``, setup                       +354.5     +355.3        +321.2       -33.3
==========================================  =========  ============  ===========  ===========

The first cause is the credit for the clock path that launch and capture
share (clock reconvergence pessimism) between a rising launch and a falling
capture. On ``u_config.apb_prdata[3]`` the two share ``apb_pclk`` and its
twelve root buffers. Sign-off credits 32.9 ps there, the spread between
the early and late rising arrival at the last shared pin, and the layout
tool 22.7 ps. Every
internal difference beyond 1 ps in run 016 is of this kind. They end on the
32 ``apb_prdata`` flops, ``apb_pready`` and ``apb_pslverr``, all clocked on
the falling edge, and on the lockup latch ``scan_lockup_0_91`` and the scan
input behind it, 36 endpoints in all, with differences down to -18.0 ps.
The 245,366 comparisons between registers on the same edge agree within
1 ps.

The second cause is the output delay given against a reference register.
Sign-off takes that register's early arrival for hold and its late arrival
for setup, as for an input delay. The layout tool takes it as a capture
clock, the late arrival for hold and the early arrival for setup, with
credit for the shared path. On ``cmpl_ready`` at SS the reference register
is clocked at 258.6 ps early and 299.6 ps late, and the layout tool's hold
requirement stands 41.0 ps later, less 7.0 ps of shared path. Every output
reads about 33 ps pessimistic at SS and 19 ps at FF, on both sides.

A third, smaller difference lies in the files. The writing session picks one
reference register from both corners, and sign-off picks its own at each
corner. On the core clock the two arrivals differ by under 1 ps. On the APB
clock at SS the views' register is clocked 4.5 ps earlier (early arrival)
and 9.6 ps earlier (late arrival) than sign-off's, so the APB input paths
read 4.6 ps pessimistic for hold and up to 9.6 ps optimistic for setup. In
run 016 these 46 setup comparisons, with at least 5.7 ns of slack, are the
only ones above the tolerance's 5 ps, and the cause of section 4.3's
highest port figures.

The first two causes lie in the layout tool, not in the files, and are left
as they are: the layout tool reads the half-cycle paths and the outputs on
the safe side. The third would need one constraint file a corner, which the
set does not have. The tolerance above holds inside the block. At the ports
a view slack may be up to 10 ps above sign-off's on the setup of the APB
inputs. The reading check's judgement of negative slack stands, since
those paths keep some 5.7 ns of setup slack.

5 Results
=========

The figures below come from run 030, the release run of commit
``38373f4``, with the views written and read at eight threads by ``make
views``, ``make eco-views`` and ``make metal-views`` and their reading
targets. The following table gives the worst slack of the netlist sessions
against the sign-off command's on the same database, in ps. Setup is an
estimate at SS and hold an estimate at FF wherever an SRAM path sets it.
Setup is that of flip-flops and ports, because the views and sign-off
both give 0 ps at the scan lockup latch ``scan_lockup_1_25``, which borrows
time from its open phase.

=========  ============  ===========  ==============  ==========  =============
Set        Mode, corner  Setup views  Setup sign-off  Hold views  Hold sign-off
=========  ============  ===========  ==============  ==========  =============
Frozen     func, SS      +66.9        +67.1           +26.9       +26.9
           func, FF      +299.2       +318.9          +10.5       +10.5
           shift, SS     +788.8       +812.3          +26.9       +26.9
           shift, FF     +888.9       +897.1          +10.5       +10.5
Kit ECO    func, SS      +33.7        +33.8           +27.1       +27.1
           func, FF      +300.9       +321.3          +10.6       +10.6
           shift, SS     +787.6       +811.0          +27.1       +27.1
           shift, FF     +888.2       +896.6          +10.6       +10.6
Metal ECO  func, SS      +33.7        +33.8           +27.1       +27.1
           func, FF      +300.7       +321.7          +10.6       +10.6
           shift, SS     +787.6       +810.9          +27.1       +27.1
           shift, FF     +888.2       +896.6          +10.6       +10.6
=========  ============  ===========  ==============  ==========  =============

Hold agrees with sign-off within 0.1 ps in every mode and corner of the
three sets. The shift mode's worst setup paths end at APB ports, and those
of the functional mode at FF at ``scan_out[1]``, where the views are
pessimistic (section 4.3). The frozen netlist holds 98,118 instances with
0 unannotated and 931 open drivers, the kit ECO netlist 99,913 with 0
unannotated and 853 open drivers, and the metal ECO netlist 99,913 with 0
unannotated and 810 open drivers. The open drivers include the
outputs of the unused spare gates. Both bad sets failed with exactly their expected
misses.


6 Limits
========

* The timing models hold the paths from and to the ports. The model writer
  leaves out exceptions with ``-through`` or ``-to``, and warns that the
  model may then be too tight.
* The one-instance top shows that the views read, link and time together.
  It is no timing of the cluster, whose clock tree and port budgets the
  cluster team sets. Its slack has no sign-off counterpart, so section 4
  covers the netlist sessions only.
* The endpoint-by-endpoint comparison of sections 4.2 and 4.3 was made on
  the run 014 database against that run's sign-off reports, and that of
  section 4.4 on the frozen set of run 016 (run 018). No make target
  repeats them, and run 030 compares the worst slack of each mode and
  corner only. The ECO sets were not compared endpoint by endpoint.
* The GDS is checked for its header only. The layout tool does not read it.
