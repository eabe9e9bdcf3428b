=======================================
Run 016: Release Run of Commit fed033b
=======================================

Run 016 is the release run of Sueca-TSU 1.0.1. It is ``make signoff`` in a
fresh clone of commit ``fed033b`` with an empty build folder:

::

    make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

The layout ran on eight threads and the sign-off command with four jobs.
The run started at 20:56:35 and ended at 23:07:55 (UTC), after 131
minutes. It built the frozen design from synthesis to GDS and hand-off
views, signed it off, ran the project's own checks and their bad cases, and
then ran the late kit ECO on the routed database, its views, its clock check
and its sign-off. Both configurations ran the bench of the same commit. The
layout is the same, cell for cell, as layout C of run 015, and the picture
of that run shows it.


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

   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_cycles_per_desc: 2.411 (at most 2) [open: ...]
   SIGNOFF OPEN sueca_tsu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sueca_tsu_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ran 29 steps, each of which passed: ``gds``, ``views``,
``views-read``, ``signoff-run``, ``final-scan-check``, ``floorplan-check``,
``vt-check``, ``clock-check``, ``size-report``, ``hold-report``,
``vt-check-bad``, ``clock-check-bad``, ``size-report-bad``,
``views-read-bad``, ``reset-sim``, ``reset-sim-bad``, ``reset-sim-netlist``,
``sim-assert``, ``sim-assert-bad``, ``perf``, ``perf-bad``,
``perf-cores-bad``, ``sim-wrap``, ``sim-wrap-bad``, ``eco``, ``eco-views``,
``eco-views-read``, ``eco-clock-check`` and ``eco-signoff``. The ``eco``
step runs the ECO's own checks (its check against the frozen database, its
change record, Vt, scan and equivalence) and their bad cases. It ended with
the following line.

.. code-block:: text

   29 passed, 0 failed


2 Timing
========

The following table gives the worst slack of each mode and corner, in ps,
from the sign-off command's timing.

============  ==========  ==========  ==========  ==========
Mode, corner  Frozen      Frozen      ECO         ECO
              setup       hold        setup       hold
============  ==========  ==========  ==========  ==========
func, SS      +64.9       +23.8       +35.0       +21.6
func, FF      +367.7      +9.4        +362.5      +9.5
func, TT      +304.5      +16.2       +276.9      +16.5
shift, SS     +801.4      +23.8       +798.9      +21.6
shift, FF     +889.8      +9.4        +888.6      +9.5
shift, TT     +859.3      +16.2       +857.5      +16.5
============  ==========  ==========  ==========  ==========

Every mode and corner is positive. Hold repair keeps 10 ps in hand at every
scene (Sueca-TSU Specification, section 9.3), and the worst hold of the
frozen design is +9.4 ps at FF in both modes, against +1.2 ps in the shift
mode at SS in run 014. The ECO's worst setup path, at +35.0 ps in the
functional mode at SS (+26.9 ps in run 014), runs from
``u_intake.alloc_ptr[0]`` through the operand select into the write data
of bank 7's macro:

.. code-block:: text

   Startpoint: u_intake.alloc_ptr[0]$_SDFFE_PP0P_
   Endpoint: gen_bank[7].u_bank.u_sram.u_macro
       0.3043 ^ u_intake.alloc_ptr[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       1.3166 v gen_bank[7].u_bank.u_sram.u_macro/wd_in[60] (fakeram_256x64)
       1.4294 ^ gen_bank[7].u_bank.u_sram.u_macro/clk (fakeram_256x64)
      -0.0500    library setup time
       0.0350    slack (MET)

The macro's clock arrives at 1.4294 ns (0.2534 ns after the edge), at the
early end of the registers, as section 9.1 of the Sueca-TSU Specification
has it, which takes time from paths into the macros and gives it to paths
out of them. The macro's figures are estimates.


3 The Project's Checks
======================

The clock check passed on both databases, as follows.

.. code-block:: text

   frozen
   Corner  Clock        Pins   Min ps  Mean ps   Max ps  Skew ps
   slow    core_clk    14753    236.2    272.7    287.2     51.0
   fast    core_clk    14753    142.8    162.2    173.6     30.8
   clock check: pass
   ECO
   Corner  Clock        Pins   Min ps  Mean ps   Max ps  Skew ps
   slow    core_clk    14753    242.7    279.7    293.8     51.2
   fast    core_clk    14753    146.7    166.4    177.7     31.0
   clock check: pass

The size report counts 89,680 placed cells (104,230 in run 014), of which
2,327 are hold buffers and delay cells (17,014). The hold report puts the
frozen design's 2,198 hold cells into classes as run 015 gives. The views'
reading sessions of the frozen set gave the following worst slack in ps,
which agrees with sign-off within the tolerance of the Sueca-TSU Hand-Off
Views notes, section 4.3.

============  ==========  ==========  ==========  ==========
Mode, corner  Setup       Setup       Hold        Hold
              views       sign-off    views       sign-off
============  ==========  ==========  ==========  ==========
func, SS      +64.8       +64.9       +23.8       +23.8
func, FF      +367.5      +367.7      +9.4        +9.4
shift, SS     +770.2      +801.4      +23.8       +23.8
shift, FF     +879.2      +889.8      +9.4        +9.4
============  ==========  ==========  ==========  ==========

The ECO set's reading sessions gave the following, against its sign-off.

============  ==========  ==========  ==========  ==========
Mode, corner  Setup       Setup       Hold        Hold
              views       sign-off    views       sign-off
============  ==========  ==========  ==========  ==========
func, SS      +35.1       +35.0       +21.7       +21.6
func, FF      +362.2      +362.5      +9.5        +9.5
shift, SS     +767.9      +798.9      +21.7       +21.6
shift, FF     +878.0      +888.6      +9.5        +9.5
============  ==========  ==========  ==========  ==========

The ECO's clock tree is the frozen one on wires of raised capacitance, and
its insertion delay of 293.8 ps at SS is 0.2 ps under the limit.

The scan trace found 8 chains of 1,853 to 1,854 flops and the shift passed
526 bits through them. The floorplan check passed at 55.71% utilization of
the placed design, the Vt check at 1.54% SLVT, the four-state reset
simulation on the RTL and the netlist passed, and every kept bad case
failed as it must.


4 Not Run
=========

``make ci``, ``make model`` and the rate estimate are not part of the
release run. CI passed on commit ``fed033b`` in a clean clone with an empty
HOME (14 passed, 0 failed, 7.0 minutes).
