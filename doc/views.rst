========================
Sueca-TSU Hand-Off Views
========================

Sueca-TSU is handed to the cluster team twice, as frozen at sign-off and
after the late kit ECO. Each hand-off is one set of views in a folder of its
own: ``make views`` writes the frozen set to ``build/sueca_tsu/views`` from
the frozen routed database and the installed kit, and ``make eco-views``
writes the ECO set to ``build/eco/views`` from the ECO database and the
constrained kit. The constrained kit's Liberty has no banned cell, and its
extraction rules carry the capacitance of M1 to M7 raised by 10%. Both sets
are read back in the layout tool by ``make views-read`` and ``make
eco-views-read``, as the cluster team reads them, and ``make signoff`` runs
all four targets.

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
was the same file, byte for byte, as the frozen one in the runs of section 4.


2 Writing
=========

Each corner's parasitics and timing model come from a session with only that
corner's libraries loaded, because with both loaded the fast model takes the
slow clock-to-output. The models are written from the functional
constraints without their driving cells, which would otherwise be counted
into every arc. The cell libraries are named one file to a group and
flavour. A wildcard had also taken a second SIMPLE_RVT library at FF, whose
delays then replaced those of the first in the fast model.

The constraints of each mode are read on the routed database with both
corners and their parasitics loaded, and written out again. Each port delay
is then given against the register clock pin nearest to the mean clock
arrival (``-reference_pin``), so the files need no helper script. The
driving cells at the ports are kept, named by cell alone. The written
library name is the slow corner's, and the reading check failed on it at the
fast corner.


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
           corner's SPEF and the mode's SDC, timed flat.
=========  ==================================================================

The ECO set is read with the constrained kit's LEFs and Liberty, so that a
banned cell in its netlist would fail to link. A set fails on any of the
following:

* a file that is missing or empty, or a GDS that does not begin with a
  GDSII header record,
* a pin of the LEF that the timing model lacks, or the reverse,
* an error message, an uncaught script error or a session that exits
  nonzero,
* a warning while the netlist, the SPEF, the SDC or the top is read or
  linked, since an object name that matches nothing gives only a warning,
* a driver without parasitics, or with only part of them.

A driver whose net has no load has no wire and no parasitics. Such drivers
are counted apart and do not fail. In the frozen set there are 137 of them:
85 carry outputs of full adders and 52 SRAM read-data bits that nothing
reads. The ECO gives no replacement cell to an output that drives no load,
so the ECO set has only the 52 SRAM bits. Slack is reported and does not
fail the check, since timing is judged by sign-off.

The one-instance top takes only the constraints on clocks and ports, since
internal pins and library cells do not exist there. The mode's port delays
are given against the mean clock arrival at the port registers. At the top
that arrival is taken as the model's internal clock latency, the mean of its
early and late values, so an input delay grows by it and an output delay
shrinks by it. The model has no timing arcs on ``disp_data[95:90]``, which
are constant zero.

``make views-read-bad`` reads the kept bad set in ``tests/cases/views_bad``,
a three-cell design, and must see it fail with each of the misses in the
following table.

==========================================  ==========================================
Fault in the bad set                        Expected miss
==========================================  ==========================================
No GDS                                      missing ``sueca_tsu.gds``
No fast timing model                        missing ``sueca_tsu_fast.lib``
Pin ``b`` left out of the slow model        pin in the LEF, not in the Liberty
Nets ``a`` and ``n1`` left out of the slow  unannotated net, one driven by a port and
SPEF                                        one by a cell
A delay on an undefined clock in the        warning while the SDC is read
shift SDC
==========================================  ==========================================


4 Results
=========

The figures below come from run 014, the release run of commit ``bfd3a58``
(``make signoff`` with eight threads), in which ``make views``, ``make
views-read``, ``make eco``, ``make eco-views`` and ``make eco-views-read``
ran in that order. The following table gives the netlist sessions, slack in
ps. Setup is an estimate at SS and hold an estimate at FF wherever an SRAM
path sets it.

==============================  ==========  ==========  ==========  ==========
Figure                          Frozen      Frozen      ECO         ECO
                                func        shift       func        shift
==============================  ==========  ==========  ==========  ==========
Setup WNS, SS                   +59.8       +745.1      +11.0       +743.8
Hold WNS, SS                    +31.1       -5.7        +30.6       -1.2
Setup WNS, FF                   +371.0      +862.0      +366.4      +861.0
Hold WNS, FF                    +17.6       +1.9        +18.5       +4.6
Instances in the netlist        104,248     104,248     107,057     107,057
Unannotated drivers             0           0           0           0
Open drivers                    137         137         52          52
==============================  ==========  ==========  ==========  ==========

The hold figures of the shift mode at SS are negative in both sets. The
worst path runs from ``u_config.load_req`` through a delay cell into the
first stage of the synchronizer to the APB domain, which the shift mode
times because both clocks come from the tester in phase. The sign-off
command gives +1.2 ps on that path in the frozen design and +5.4 ps in the
ECO. The hand-off SDC keeps the driving cells at the ports, and the
difference between the two timings was not traced. The reading check reports
slack and does not judge it, so both sets passed.

The following table gives the one-instance top, in ps. The internal latency
is the core clock's.

==============================  ==========  ==========  ==========  ==========
Figure                          Frozen      Frozen      ECO         ECO
                                func        shift       func        shift
==============================  ==========  ==========  ==========  ==========
Internal latency, SS            258.9       258.9       266.2       266.2
Internal latency, FF            153.2       153.2       157.3       157.3
Setup WNS at the ports, SS      +272.2      +775.2      +259.2      +773.6
Hold WNS at the ports, FF       +20.7       +20.7       +22.0       +22.0
==============================  ==========  ==========  ==========  ==========

Writing took 98 s for each set, and reading took 25 s for the frozen set
and 20 s for the ECO set. The bad set failed with every expected miss in
3 s.


5 Limits
========

* The timing models hold the paths from and to the ports. The model writer
  leaves out exceptions with ``-through`` or ``-to``, and warns that the
  model may then be too tight.
* The one-instance top shows that the views read, link and time together.
  It is no timing of the cluster, whose clock tree and port budgets the
  cluster team sets.
* The GDS is checked for its header only. The layout tool does not read it.
