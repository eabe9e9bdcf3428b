# ----------------------------------------------------------------------------
# views.mk : hand-off views of the routed block
# ----------------------------------------------------------------------------

VIEW_DIR       := $(FLOW_BUILD)/views
VIEW_SDC       := $(VIEW_DIR)/constraints.sdc
VIEW_RCX_RULES := $(FLOW_PLATFORM)/rcx_patterns.rules

# Fast-corner cell libraries, all three flavours, as the flow's CORNERS use
FLOW_FF_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
    $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*)))

VIEW_LIBS_slow = $(FLOW_SS_LIBS) $(FLOW_MACRO_LIBS)
VIEW_LIBS_fast = $(FLOW_FF_LIBS) $(FLOW_MACRO_LIBS)

# Each corner's parasitics, timing model and clock arrivals come from a
# session of their own, since with both corners loaded the fast model takes
# the slow clock-to-output. The models are written from constraints without
# driving cells, which would otherwise add the port driver into every arc.
views: gds
	$(call flow_stage,views,$(FLOW_STAMPS)/gds mk/views.mk $(FLOW_SDC) flow/views/write_views.tcl \
	    flow/views/write_abstract.tcl flow/set_rc.tcl,$(FLOW_SETTINGS), \
	  mkdir -p $(VIEW_DIR) && \
	  sed '/^ *set_driving_cell/d' $(FLOW_SDC) > $(VIEW_SDC) && \
	  for corner in slow fast; do \
	    libs="$(VIEW_LIBS_slow)"; [ $$corner = fast ] && libs="$(VIEW_LIBS_fast)"; \
	    VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_LIBS="$$libs" VIEW_ODB=$(FLOW_FINAL_ODB) \
	    VIEW_SDC=$(abspath $(VIEW_SDC)) VIEW_RCX_RULES=$(VIEW_RCX_RULES) FLOW_ROOT_DIR=$(CURDIR) \
	      $(PNR_CMD) flow/views/write_views.tcl > $(VIEW_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/views_$$corner.log; exit 1; }; \
	  done && \
	  VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(FLOW_FINAL_ODB) FLOW_FLOORPLAN_TCL=$(FLOW_FLOORPLAN_TCL) \
	    $(PNR_CMD) flow/views/write_abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/abstract.log; exit 1; }; \
	  cp $(FLOW_GDS) $(VIEW_DIR)/sueca_tsu.gds && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(VIEW_DIR)/sueca_tsu.sdc && \
	  cp $(FLOW_FINAL_NETLIST) $(VIEW_DIR)/sueca_tsu.v && \
	  ls -l $(VIEW_DIR),$(VIEW_DIR)/sueca_tsu.lef)

.PHONY: views
