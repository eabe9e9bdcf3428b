# ----------------------------------------------------------------------------
# config.mk : layout flow settings for sueca_tsu
# ----------------------------------------------------------------------------

FLOW_ROOT := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = sueca_tsu
export DESIGN_NICKNAME = sueca_tsu
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The netlist and constraints come from the project's make fragment.
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)
export VERILOG_FILES       = $(FLOW_NETLIST)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT is the main flavour and gives the flops and clock buffers. SLVT serves
# late paths, within the specification's 25% of instances. RVT libraries are
# read only for the clock-gate wrapper's ICG, since the dont-use list bars RVT
# logic.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_MASTERS = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
MACRO_LEFS    = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS    = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA, the L polygons, come from the floorplan generator
include $(FLOW_FLOORPLAN_MK)

export PLACE_SITE          = asap7sc7p5t
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)hooks/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)floorplan/macros.tcl
export PDN_TCL             = $(FLOW_ROOT)pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.62
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)hooks/global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_ROOT)hooks/global_place.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7, and M8 and M9 carry only the power grid
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)set_rc.tcl

# Clock tree, routing and the final database have their own file, so that
# a change there leaves the floorplan and placement as they are.
include $(FLOW_ROOT)clock_route.mk

