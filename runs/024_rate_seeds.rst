=============================================
Run 024: Linked Stream Rate over Six Seeds
=============================================

The sign-off runs give the linked stream's rate with the testbench's default
seed 1 only. The seed draws the group sizes, the payloads and the task
lengths of the workload run, and so moves the rate. Run 024 measured the
linked stream with seeds 1 to 6 on commit ``69ed236``, whose RTL and
testbench are those of release 1.1 (commit ``491679b``). Each seed ran the
workload run alone, with the access probe bound in, and passed the probe's
check:

::

    make perf-run PERF_STREAM=linked PERF_SEED=N THREADS=4 \
        PERF_LOG=build/perf/workload_linked_seedN.log
    make perf-check-only PERF_STREAM=linked PERF_SEED=N THREADS=4 \
        PERF_LOG=build/perf/workload_linked_seedN.log

The following table gives the testbench's figure and the probe's shares of
intake cycles for each seed. Every run ended with BENCH PASS, and the
probe's rate equalled the testbench's figure.

====  ===============  ================  ==================  =================
Seed  Cycles per desc  Intake waiting    ``desc_ready`` low  Task-table ops
                                         on a bank queue     per descriptor
====  ===============  ================  ==================  =================
1     2.411            51.7%             58.5%               6.853
2     2.456            50.8%             59.3%               6.891
3     2.444            53.3%             59.1%               6.851
4     2.437            51.3%             59.0%               6.929
5     2.410            51.4%             58.5%               6.907
6     2.399            51.0%             58.3%               6.881
====  ===============  ================  ==================  =================

The rate spans 2.399 to 2.456 with a mean of 2.426, and seed 1 gives 2.411
as in the sign-off runs. Every seed keeps 2.000 live predecessors per task,
so the spread comes from the group sizes and task lengths, not from the
links. The mean equals that of the sweeper credit's choice (Sueca-TSU
Specification, section 5), which used the same seeds.

The unlinked stream was not run over seeds, nor the core model run of
``make perf``, and no layout or sign-off step was run. The logs stay in the build folder and are not kept.
