=======================================
Run 020: Release Run of Commit 1ef71c6
=======================================

Run 020 is the release run of Sueca-TSU 1.0.2. It is ``make signoff`` in a
fresh clone of commit ``1ef71c6`` with an empty build folder:

::

    make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

The layout ran on eight threads and the sign-off command with four jobs.
The run started at 01:40:35 and ended at 04:00:28 (UTC), after 140
minutes. It built the frozen design from synthesis to GDS and hand-off
views, signed it off, ran the project's own checks and their bad cases,
and then ran the late kit ECO on the routed database, its views, its clock
check and its sign-off. Both configurations ran the benches of the same
commit. The RTL is that of run 016. The flow differs by the LVT clock
gates (run 019), the ECO's repair without buffer removal (run 018), the
proof of mutant 9 as a step of its own and the sweeper bench.

.. image:: images/020_routed.png
   :width: 480


1 Verdicts
==========

The following table gives the verdict of the sign-off command for each
configuration.

=================  ====================  =================  ==========================
Configuration      Verdict               Checks passed      Not passed
=================  ====================  =================  ==========================
``sueca_tsu``      SIGNOFF OPEN          27                 open: goals
``sueca_tsu_eco``  SIGNOFF OPEN          28                 open: goals
=================  ====================  =================  ==========================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3450 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 9 (all): rtl/tsu_clock_gate.sv:12: ... u_spot_gate.u_icg
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_cycles_per_desc: 2.411 (at most 2) [open: ...]
   SIGNOFF OPEN sueca_tsu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sueca_tsu_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ran 30 steps, the 29 of run 016 and ``mutant-proof``, and
each of them passed.

.. code-block:: text

   mutant-proof u_spot_gate: exit 0 after 54 s: Networks are equivalent.  Time =    35.50 sec
   mutant-proof u_spot_gate: PASS, equivalent at every port and macro pin
   30 passed, 0 failed


2 Timing
========

The following table gives the worst slack of each mode and corner, in ps,
from the sign-off command's timing.

============  ==========  ==========  ==========  ==========
Mode, corner  Frozen      Frozen      ECO         ECO
              setup       hold        setup       hold
============  ==========  ==========  ==========  ==========
func, SS      +64.1       +24.3       +27.4       +24.4
func, FF      +376.1      +9.1        +370.3      +9.2
func, TT      +301.7      +15.7       +282.7      +15.5
shift, SS     +794.4      +24.3       +792.0      +24.4
shift, FF     +892.3      +9.1        +891.1      +9.2
shift, TT     +857.7      +15.7       +856.1      +15.5
============  ==========  ==========  ==========  ==========

Every mode and corner is positive. The frozen design's worst setup path
runs from ``gen_bank[1].u_bank.rec_rd_q[0]`` to ``u_link.token_slot[1]``,
and it is also the ECO's, whose replacement cells add about 37 ps to it
(run 019).


3 Clock Trees
=============

The following table gives the project's clock check on both databases, in
ps. The frozen check holds insertion to 284 ps and the ECO's to 294 ps.

========  =========  ========  =========  ========
Corner    Frozen     Frozen    ECO        ECO
          insertion  skew      insertion  skew
========  =========  ========  =========  ========
SS        278.3      48.0      285.8      49.7
FF        172.6      34.3      176.9      35.3
========  =========  ========  =========  ========

The ECO's latest pin is 7.5 ps later than the frozen one, and 8.2 ps under
its limit, against 0.2 ps in run 016.


4 Cells and the ECO
===================

The following table compares the main counts with run 016.

=====================================  ==========  ==========
Figure                                 Run 016     Run 020
=====================================  ==========  ==========
Placed cells, frozen                   89,680      89,174
Hold cells, hold report                2,198       2,005
Clock tree buffers and delay cells     1,018       838
Setup and slew repair cells            4,433       5,014
Placed cells, ECO                      92,417      91,819
ECO cells added                        n/a         3,567
ECO frozen cells resized, moved        n/a         904, 96
Frozen cells shifted by ECO repair     69          0
Frozen placement exceptions            1,287       1,018
SLVT share, frozen and ECO             1.54%,      0.86%,
                                       0.86%       0.56%
Power at TT, frozen (mW)               116.5       116.1
=====================================  ==========  ==========

The hold report classes the 2,005 hold cells as 394 on scan hops, 916 on
macro inputs, 230 between registers, 56 on crossings and 409 on ports.


5 What Failed or Went Unchecked
===============================

Nothing failed. The goal of the linked stream stays open at 2.411 cycles
per descriptor in both configurations (run 017). The sweeper bench's catches
of mutants 22 and 26 count in these runs and not at a release. The DRC deck
drew 113 of the die's 561 windows. The views were compared with sign-off by
their worst slack of each mode and corner only, and the endpoint comparison
of run 018 was not repeated. CI is not part of the run. It passed on commit
``1ef71c6`` in a clean clone with an empty HOME (14 passed, 0 failed, 10.5
minutes, while this run was going).
