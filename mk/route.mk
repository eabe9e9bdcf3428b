# ----------------------------------------------------------------------------
# route.mk : clock tree, routing, final database, GDS and picture
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's hooks read the constraints again under FLOW_SDC, since the stage
# clears SDC_FILE.
FLOW_CTS_INPUTS = $(FLOW_STAMPS)/place mk/route.mk flow/clock_route.mk flow/hooks/cts_pre.tcl \
    flow/hooks/cts_post.tcl flow/hooks/clock_macros.tcl flow/hooks/repair.tcl \
    flow/hooks/sram_loops.tcl flow/hooks/fanout_tree.tcl \
    flow/hooks/clock_balance.tcl flow/scan/scan_reorder.tcl $(FLOW_SHIFT_SDC) tools/hooks/estimate_rules.tcl \
    tools/hooks/case_port_repair.tcl

cts: place
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS),$(FLOW_SETTINGS), \
	  $(FLOW_ORFS_MAKE) do-4_1_cts do-4_cts,$(FLOW_RESULTS)/4_cts.odb)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Timing is judged at global route, before the long detailed route. The
# router gets more threads than the other stages.
FLOW_ROUTE_THREADS ?= 8

grt: cts
	$(call flow_stage,grt,$(FLOW_STAMPS)/cts flow/hooks/global_route_post.tcl flow/hooks/repair.tcl \
	  $(FLOW_SHIFT_SDC) tools/hooks/estimate_rules.tcl tools/hooks/case_port_repair.tcl,$(FLOW_SETTINGS), \
	  $(FLOW_ORFS_MAKE) do-5_1_grt,$(FLOW_RESULTS)/5_1_grt.odb)

route: grt
	$(call flow_stage,route,$(FLOW_STAMPS)/grt,$(FLOW_SETTINGS), \
	  $(FLOW_ORFS_MAKE) NUM_CORES=$(FLOW_ROUTE_THREADS) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_RESULTS)/5_route.odb)

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

# Sign-off reads the final DEF, netlist and GDS
final: route
	$(call flow_stage,final,$(FLOW_STAMPS)/route flow/set_rc.tcl,$(FLOW_SETTINGS), \
	  $(FLOW_ORFS_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(FLOW_FINAL_DEF))

gds: final
	$(call flow_stage,gds,$(FLOW_STAMPS)/final,$(FLOW_SETTINGS), \
	  $(FLOW_ORFS_MAKE) do-gds,$(FLOW_GDS))

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The picture is drawn wide enough to show single cells, then scaled down
IMAGE_SCALE ?= convert

picture: final
	$(call flow_stage,picture,$(FLOW_STAMPS)/final flow/picture.tcl,$(FLOW_SETTINGS), \
	  QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_FINAL_DEF) FLOW_PNG=$(FLOW_BUILD)/routed_full.png \
	  FLOW_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" \
	    $(VIEW_EXE) -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; } ; \
	  $(IMAGE_SCALE) $(FLOW_BUILD)/routed_full.png -resize 900x $(FLOW_PICTURE) && \
	  echo "picture: $(FLOW_PICTURE)",$(FLOW_PICTURE))

.PHONY: cts grt route final gds picture
