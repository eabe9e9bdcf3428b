# ----------------------------------------------------------------------------
# model.mk : Murphi model checks of the dependence protocol
# ----------------------------------------------------------------------------

MODEL_SRC     := model
MODEL_BUILD   := $(BUILD)/model
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= $(or $(THREADS),4)
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
RUMUR         ?= rumur

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Runs that must finish with no error
MODEL_PASS := messages messages_banks messages_lanes pipeline pipeline_node pipeline_live

# Three tasks on one line, the smallest size at which both lanes link
LANES := NUM_IDS=3 NUM_ADDRS=1 NUM_DESC=3 NUM_OVF=2

messages.src       := tsu_messages.m
messages.set       :=
messages_banks.src := tsu_messages.m
messages_banks.set := NUM_BANKS=2 NUM_OVF=2
messages_lanes.src := tsu_messages.m
messages_lanes.set := $(LANES)
pipeline.src       := tsu_pipeline.m
pipeline.set       :=
pipeline_node.src  := tsu_pipeline.m
pipeline_node.set  := NUM_NODES=1
pipeline_live.src  := tsu_pipeline.m
pipeline_live.set  := CHECK_LIVENESS=true

# Known-bad variants, each of which must fail on the property named
MODEL_FAIL := messages_no_chain_search messages_no_walking_skip messages_no_token \
              messages_no_gen_guard messages_two_words messages_last_only \
              messages_no_init_wait messages_write_order messages_walk_no_wait \
              messages_shared_node messages_split_lanes messages_replay_waits \
              messages_reuse_live_head messages_writer_skips_inline \
              messages_inline_overwrite messages_sweep_live_inline \
              messages_takeover_live \
              pipeline_no_forward pipeline_no_walking_skip pipeline_no_token \
              pipeline_last_only pipeline_no_taking \
              pipeline_writer_skips_inline pipeline_sweep_live_inline \
              pipeline_takeover_live

NODE_LISTS   := invariant "every used node is in exactly one list, every free node in none and reserved once at most" failed
NODE_WRITTEN := invariant "a node without pending writes holds its link" failed
ORDER        := task dispatched before an earlier conflicting task completed

messages_no_chain_search.src  := tsu_messages.m
messages_no_chain_search.set  := BUG_NO_CHAIN_SEARCH=true
messages_no_chain_search.want := invariant "one entry per address" failed
messages_no_walking_skip.src  := tsu_messages.m
messages_no_walking_skip.set  := BUG_NO_WALKING_SKIP=true
messages_no_walking_skip.want := $(NODE_LISTS)
messages_no_token.src         := tsu_messages.m
messages_no_token.set         := BUG_NO_TOKEN=true
messages_no_token.want        := invariant "count equals the links still to be walked" failed
messages_no_gen_guard.src     := tsu_messages.m
messages_no_gen_guard.set     := BUG_NO_GEN_GUARD=true
messages_no_gen_guard.want    := invariant "live references name tasks with the matching mode" failed
messages_two_words.src        := tsu_messages.m
messages_two_words.set        := NUM_OVF=2
messages_two_words.want       := deadlock
messages_last_only.src        := tsu_messages.m
messages_last_only.set        := BUG_LAST_ONLY=true
messages_last_only.want       := $(ORDER)
messages_no_init_wait.src     := tsu_messages.m
messages_no_init_wait.set     := BUG_NO_INIT_WAIT=true
messages_no_init_wait.want    := $(ORDER)
messages_write_order.src      := tsu_messages.m
messages_write_order.set      := BUG_WRITE_ORDER=true
messages_write_order.want     := $(NODE_WRITTEN)
messages_walk_no_wait.src     := tsu_messages.m
messages_walk_no_wait.set     := BUG_WALK_NO_WAIT=true
messages_walk_no_wait.want    := walk reads a node before its write
messages_shared_node.src      := tsu_messages.m
messages_shared_node.set      := $(LANES) BUG_SHARED_NODE=true
messages_shared_node.want     := $(NODE_LISTS)
messages_split_lanes.src      := tsu_messages.m
messages_split_lanes.set      := $(LANES) BUG_SPLIT_LANES=true
messages_split_lanes.want     := $(NODE_WRITTEN)
messages_replay_waits.src     := tsu_messages.m
messages_replay_waits.set     := $(LANES) CHECK_LIVENESS=false BUG_REPLAY_WAITS=true
messages_replay_waits.want    := deadlock
messages_reuse_live_head.src      := tsu_messages.m
messages_reuse_live_head.set      := $(LANES) BUG_REUSE_LIVE_HEAD=true
messages_reuse_live_head.want     := $(ORDER)
messages_writer_skips_inline.src  := tsu_messages.m
messages_writer_skips_inline.set  := BUG_WRITER_SKIPS_INLINE=true
messages_writer_skips_inline.want := $(ORDER)
messages_inline_overwrite.src     := tsu_messages.m
messages_inline_overwrite.set     := $(LANES) BUG_INLINE_OVERWRITE=true
messages_inline_overwrite.want    := $(ORDER)
messages_sweep_live_inline.src    := tsu_messages.m
messages_sweep_live_inline.set    := BUG_SWEEP_LIVE_INLINE=true
messages_sweep_live_inline.want   := $(ORDER)
messages_takeover_live.src        := tsu_messages.m
messages_takeover_live.set        := BUG_TAKEOVER_LIVE=true
messages_takeover_live.want       := $(ORDER)
pipeline_no_forward.src       := tsu_pipeline.m
pipeline_no_forward.set       := BUG_NO_FORWARD=true
pipeline_no_forward.want      := token for a task that is not linking
pipeline_no_walking_skip.src  := tsu_pipeline.m
pipeline_no_walking_skip.set  := BUG_NO_WALKING_SKIP=true
pipeline_no_walking_skip.want := $(NODE_LISTS)
pipeline_no_token.src         := tsu_pipeline.m
pipeline_no_token.set         := BUG_NO_TOKEN=true
pipeline_no_token.want        := invariant "count equals the links still to be walked" failed
pipeline_last_only.src        := tsu_pipeline.m
pipeline_last_only.set        := BUG_LAST_ONLY=true
pipeline_last_only.want       := record for a task that is not linking
pipeline_no_taking.src        := tsu_pipeline.m
pipeline_no_taking.set        := BUG_NO_TAKING=true
pipeline_no_taking.want       := $(NODE_LISTS)
pipeline_writer_skips_inline.src  := tsu_pipeline.m
pipeline_writer_skips_inline.set  := BUG_WRITER_SKIPS_INLINE=true
pipeline_writer_skips_inline.want := $(ORDER)
pipeline_sweep_live_inline.src    := tsu_pipeline.m
pipeline_sweep_live_inline.set    := BUG_SWEEP_LIVE_INLINE=true
pipeline_sweep_live_inline.want   := $(ORDER)
pipeline_takeover_live.src        := tsu_pipeline.m
pipeline_takeover_live.set        := BUG_TAKEOVER_LIVE=true
pipeline_takeover_live.want       := $(ORDER)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(MODEL_BUILD):
	mkdir -p $@

# A setting replaces the value of one constant; a name that matches no
# constant stops the build, so a variant can never run as the original.
# Known-bad variants run on one thread, so the search is breadth first and
# the trace is the shortest one.
define model_build
$(MODEL_BUILD)/$(1).m: $(MODEL_SRC)/$($(1).src) mk/model.mk | $(MODEL_BUILD)
	cp $$< $$@.tmp
	for setting in $($(1).set); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -Eq "^ *$$$$name *: *[^;]+;" $$@.tmp || { echo "model: $(1): no constant $$$$name"; rm -f $$@.tmp; exit 1; }; \
	  sed -i -E "s/^( *$$$$name *:) *[^;]+;/\1 $$$$value;/" $$@.tmp; \
	  grep -Eq "^ *$$$$name *: $$$$value;" $$@.tmp || { echo "model: $(1): $$$$name not set"; rm -f $$@.tmp; exit 1; }; \
	done
	mv $$@.tmp $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(if $($(1).want),1,$(MODEL_THREADS)) --pack-state off --output $$@.c $$<
	$(CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach run,$(MODEL_PASS) $(MODEL_FAIL),$(eval $(call model_build,$(run))))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A pass needs exit 0 within the time limit and the verifier's own verdict.
define model_pass
model-$(1): $(MODEL_BUILD)/$(1)
	@echo "model: $(1)"
	@rc=0; timeout $(MODEL_TIMEOUT) $$< > $$<.log 2>&1 || rc=$$$$?; \
	if [ $$$$rc -eq 124 ]; then echo "model: $(1): did not finish in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	grep -q "No error found" $$<.log && [ $$$$rc -eq 0 ] || { tail -n 40 $$<.log; echo "model: $(1): FAILED (exit $$$$rc)"; exit 1; }; \
	grep -E "states, .* rules fired" $$<.log | sed 's/^[[:space:]]*/model: $(1): /'
endef

# A known-bad variant must stop on its property within the time limit.
define model_fail
model-$(1): $(MODEL_BUILD)/$(1)
	@echo "model: $(1) (must fail)"
	@rc=0; timeout $(MODEL_TIMEOUT) $$< > $$<.log 2>&1 || rc=$$$$?; \
	if [ $$$$rc -eq 124 ]; then echo "model: $(1): did not finish in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	[ $$$$rc -ne 0 ] && grep -qF '$($(1).want)' $$<.log || { tail -n 20 $$<.log; echo 'model: $(1): expected $($(1).want)'; exit 1; }; \
	echo "model: $(1): caught after $$$$(grep -c '^Rule .* fired\.$$$$' $$<.log) steps"
endef

$(foreach run,$(MODEL_PASS),$(eval $(call model_pass,$(run))))
$(foreach run,$(MODEL_FAIL),$(eval $(call model_fail,$(run))))

model: $(addprefix model-,$(MODEL_FAIL) $(MODEL_PASS))

model-clean:
	rm -rf $(MODEL_BUILD)

.PHONY: model model-clean $(addprefix model-,$(MODEL_PASS) $(MODEL_FAIL))
