# ----------------------------------------------------------------------------
# perf.mk : workload access counts and the core model run
# ----------------------------------------------------------------------------

PERF_BUILD      = $(BUILD)/perf
PERF_OBJ        = $(PERF_BUILD)/obj
PERF_SIM_EXE    = $(PERF_OBJ)/workload_probe
PERF_LOG        = $(PERF_BUILD)/workload_$(PERF_STREAM).log
PERF_PROBE      = tests/perf/tsu_perf_probe.sv
PERF_TB         = tb/sueca_tsu_tb.sv
PERF_PERIOD    ?= 1.176
PERF_OPS_MAX   ?= 8.0
PERF_SEED      ?= 1
PERF_STREAM    ?= linked
PERF_ARGS      ?=
PERF_CORE_ARGS ?=
PERF_CORE_LOG   = $(PERF_BUILD)/cores.log
VERILATOR      ?= verilator

# The bench file goes first, so its time unit covers the files after it, and
# the probe goes last, after every module that it binds into.
PERF_FILES = $(PERF_TB) $(FLOW_RTL) $(RESET_MACROS) $(RESET_ICG) $(PERF_PROBE)

# The bench's main process becomes one function of about 30 MB of C++, which
# takes a quarter of an hour to compile with optimization. The run lasts
# seconds, so the fast code is compiled without it.
PERF_OPT ?= -O0
PERF_VERILATOR_FLAGS = --binary --timing -j $(THREADS) --output-split 20000 \
    -MAKEFLAGS OPT_FAST=$(PERF_OPT) --top-module sueca_tsu_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY

# Figures the check needs, per task-table macro, pool macro and bank
PERF_BANKS     = $(shell sed -n 's/.*localparam int NUM_BANKS *= *\([0-9]*\);.*/\1/p' rtl/sueca_pkg.sv)
PERF_KINDS     = dec walk link_write link_read token append init
PERF_TT_NAMES  = $(foreach j,0 1 2 3,$(addprefix tt$(j)_,read_cycles write_cycles \
    access_cycles busy_cycles $(addprefix ops_,$(PERF_KINDS))))
PERF_KIND_NAMES = $(foreach kind,$(PERF_KINDS),tt_ops_$(kind) tt_ops_$(kind)_per_desc \
    tt_writes_$(kind) tt_wait_$(kind))
PERF_POOL_NAMES = $(foreach j,0 1 2 3,pool$(j)_reads pool$(j)_writes) \
    pool_reads_per_desc pool_writes_per_desc pool_write_wait pool_busy_share
PERF_BANK_NAMES = $(foreach b,$(shell seq 0 $$(( $(PERF_BANKS) - 1 ))),$(addprefix bank$(b)_, \
    lookup_share sweep_share wait_sweep_share wait_lookup_share macro_share sweep_macro_share))
PERF_NAMES = window_cycles window_descs cycles_per_desc $(PERF_TT_NAMES) $(PERF_KIND_NAMES) \
    tt_append_live tt_append_dead tt_append_retry tt_ops_total tt_reads_per_desc \
    tt_writes_per_desc tt_ops_per_desc tt_busiest_macro tt_busy_share $(PERF_POOL_NAMES) \
    $(PERF_BANK_NAMES) bank_lookup_share_max bank_lookup_busiest bank_sweep_share_max \
    bank_sweep_busiest intake_sent_share intake_empty_share intake_stall_id_busy_share \
    intake_stall_tracker_share intake_stall_crossbar_share intake_stall_alloc_share \
    intake_stall_payload_share desc_ready_low_share

# ============================================================================
# Build and run
# ============================================================================

$(PERF_SIM_EXE): $(PERF_FILES)
	@mkdir -p $(PERF_OBJ)
	@printf '%s\n' $(PERF_FILES) > $(PERF_BUILD)/files.f
	@echo "perf: building $(PERF_SIM_EXE), log $(PERF_OBJ)/build.log"
	@$(VERILATOR) $(PERF_VERILATOR_FLAGS) --Mdir $(PERF_OBJ) -o $(notdir $@) \
	  -f $(PERF_BUILD)/files.f > $(PERF_OBJ)/build.log 2>&1 || \
	  { grep -E "%Error" $(PERF_OBJ)/build.log | head -20; echo "perf: build failed"; exit 1; }

# Each stream runs alone from a core reset, and the probe's window is set to
# the stream's own warm-up and window in descriptors.
PERF_WINDOW_linked   = +probe_warmup=200 +probe_window=1000
PERF_WINDOW_unlinked = +probe_warmup=600 +probe_window=2000
PERF_FIGURE_linked   = cycles_per_desc
PERF_FIGURE_unlinked = cycles_per_desc_unlinked

# The run's exit status is kept beside its log, so that the check below sees
# a crash or a failed assertion.
perf-run: $(PERF_SIM_EXE)
	@if [ -z "$(PERF_WINDOW_$(PERF_STREAM))" ]; then \
	  echo "perf: FAIL, unknown stream '$(PERF_STREAM)' (linked or unlinked)"; exit 1; fi
	@echo "perf: workload run, $(PERF_STREAM) stream, log $(PERF_LOG)"
	@$(PERF_SIM_EXE) +test=workload +workload=$(PERF_STREAM) $(PERF_WINDOW_$(PERF_STREAM)) \
	  +seed=$(PERF_SEED) +period_ns=$(PERF_PERIOD) \
	  $(PERF_ARGS) > $(PERF_LOG) 2>&1; echo $$? > $(PERF_LOG).status

# The cores alone under the bench's zero-delay scheduler. The bench fails
# the run if the workload's cores sustain more than 1.33 cycles per task.
perf-cores: $(PERF_SIM_EXE)
	@echo "perf: core model run, log $(PERF_CORE_LOG)"
	@$(PERF_SIM_EXE) +test=cores +seed=$(PERF_SEED) +period_ns=$(PERF_PERIOD) $(PERF_CORE_ARGS) \
	  > $(PERF_CORE_LOG) 2>&1; status=$$?; \
	grep -E "zero-delay scheduler|^BENCH" $(PERF_CORE_LOG); \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(PERF_CORE_LOG) | tail -1); \
	if [ "$$status" != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	  echo "perf: FAIL, core model run exited with $$status, verdict '$$verdict'"; exit 1; fi; \
	echo "perf: core model run passed"

# Tasks of 8 to 40 cycles must fail the core model run.
perf-cores-bad: $(PERF_SIM_EXE)
	@if $(MAKE) --no-print-directory perf-cores PERF_CORE_ARGS=+task_max=40 \
	    PERF_CORE_LOG=$(PERF_BUILD)/cores_bad.log > $(PERF_BUILD)/cores_bad.out 2>&1; then \
	  cat $(PERF_BUILD)/cores_bad.out; echo "perf-cores-bad: the long tasks were not caught"; exit 1; \
	fi; \
	grep "above 1.33" $(PERF_BUILD)/cores_bad.log || { cat $(PERF_BUILD)/cores_bad.out; \
	  echo "perf-cores-bad: the run failed for another reason"; exit 1; }; \
	echo "perf-cores-bad: the long tasks failed the core model run"

# ============================================================================
# Check
# ============================================================================

# Pass needs exit 0, BENCH PASS as the bench's last verdict, no probe error,
# every figure present once with a number, the probe's rate equal to the
# bench's figure for the stream, and the task table within PERF_OPS_MAX
# operations per descriptor.
define perf_check
	@grep -E "^(FIGURE cycles_per_desc|PROBE )" $(PERF_LOG) || true
	@status=$$(cat $(PERF_LOG).status 2>/dev/null || echo none); \
	fail=0; \
	if [ -z "$(PERF_BANKS)" ]; then echo "perf: FAIL, no NUM_BANKS in rtl/sueca_pkg.sv"; fail=1; fi; \
	if [ "$$status" != 0 ]; then echo "perf: FAIL, the run exited with $$status"; fail=1; fi; \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(PERF_LOG) | tail -1); \
	if [ "$$verdict" != "BENCH PASS" ]; then echo "perf: FAIL, bench verdict '$$verdict'"; fail=1; fi; \
	if grep -q "PROBE_ERROR" $(PERF_LOG); then grep "PROBE_ERROR" $(PERF_LOG); fail=1; fi; \
	for name in $(PERF_NAMES); do \
	  count=$$(grep -cE "^PROBE $$name [-+0-9.eE]+$$" $(PERF_LOG)); \
	  if [ "$$count" != 1 ]; then echo "perf: FAIL, PROBE $$name found $$count times with a number"; fail=1; fi; \
	done; \
	bench_rate=$$(sed -n 's/^FIGURE $(PERF_FIGURE_$(PERF_STREAM)) //p' $(PERF_LOG)); \
	probe_rate=$$(sed -n 's/^PROBE cycles_per_desc //p' $(PERF_LOG)); \
	if [ -z "$$bench_rate" ] || [ "$$bench_rate" != "$$probe_rate" ]; then \
	  echo "perf: FAIL, probe window gives '$$probe_rate', bench figure $(PERF_FIGURE_$(PERF_STREAM)) '$$bench_rate'"; fail=1; fi; \
	ops=$$(sed -n 's/^PROBE tt_ops_per_desc //p' $(PERF_LOG)); \
	if [ -z "$$ops" ]; then \
	  echo "perf: FAIL, no task-table figure"; fail=1; \
	elif awk -v ops="$$ops" -v limit="$(1)" 'BEGIN { exit !(ops + 0 > limit + 0) }'; then \
	  echo "perf: FAIL, tt_ops_per_desc $$ops exceeds $(1)"; fail=1; \
	else \
	  echo "perf: tt_ops_per_desc $$ops within $(1)"; \
	fi; \
	if [ $$fail != 0 ]; then exit 1; fi; \
	echo "perf: pass"
endef

perf: perf-run perf-cores
	$(call perf_check,$(PERF_OPS_MAX))

# The same run against a bound of 1.0 operation per descriptor must fail,
# because every descriptor costs at least an init and a token.
perf-bad: perf-run
	@if $(MAKE) --no-print-directory perf-check-only PERF_OPS_MAX=1.0 > $(PERF_BUILD)/bad.log 2>&1; then \
	  cat $(PERF_BUILD)/bad.log; echo "perf-bad: the lowered bound was not caught"; exit 1; \
	fi; \
	grep "exceeds 1.0" $(PERF_BUILD)/bad.log || { cat $(PERF_BUILD)/bad.log; \
	  echo "perf-bad: the check failed for another reason"; exit 1; }; \
	echo "perf-bad: the lowered bound failed the check"

perf-check-only:
	$(call perf_check,$(PERF_OPS_MAX))

.PHONY: perf perf-run perf-cores perf-cores-bad perf-bad perf-check-only
