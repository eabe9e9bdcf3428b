# ----------------------------------------------------------------------------
# sueca_tsu_eco.toml : sign-off configuration of the late kit ECO
# ----------------------------------------------------------------------------

# The second file is written by make from the ECO's change record and holds
# the frozen placement exceptions
include = ["signoff/sueca_tsu.limits.toml", "build/eco/frozen_except.toml"]
design  = "design.json"

[vars]
kit     = "build/eco/kit"
results = "build/eco/orfs/results/asap7/sueca_tsu/eco"

# The constrained Liberty cannot read the frozen synthesized netlist, which
# holds banned cells. The reference for equivalence is that netlist with the
# ECO's replacement applied, which is tested cell by cell on its own.
[files]
synth = "build/eco/start/synth_eco.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ============================================================================
# Frozen design
# ============================================================================

# Placement holds for every cell that the ECO keeps. The exceptions stand in
# the included file that make eco-changes writes from the ECO's change
# record. They name the banned cells that the ECO removed and the cells that
# repair resized and legalization then moved, and nothing else, because every
# other cell is locked while the ECO legalizes. A frozen cell that moves
# without a record entry fails the ECO's own check, which then writes no
# exceptions, so this configuration cannot be read. M8 and M9 carry only the
# power grid, so their wires and vias are compared whole. The grid on the
# lower layers is compared by the ECO's own check.
[frozen]
start  = "build/eco/start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
reason = "the ECO removes the banned cells that it replaces, and legalization moves only the cells that repair resized; both are taken from its change record"

# ============================================================================
# Constrained kit
# ============================================================================

# Its Liberty and extraction rules replace the installed ones. The cell LEFs
# of the constrained kit lack the banned cells, so the frozen start could not
# be read with them, and its technology LEF is the installed one. The layout
# is therefore read with the installed LEFs, and a banned cell left in it
# finds no timing view.

[[corner]]
name = "SS"
role = "slow"
rcx  = "$kit/rcx_patterns.rules"
lib  = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

[[corner]]
name = "TT"
role = "typical"
rcx  = "$kit/rcx_patterns.rules"
lib  = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]

[[corner]]
name = "FF"
role = "fast"
rcx  = "$kit/rcx_patterns.rules"
lib  = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# scan ports, idle in functional mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# In shift mode every port keeps its functional budget against the 10 ns
# clocks, and the tester has a fifth of the period on the scan pins.
[[timing.port]]
name      = ["desc_*", "cmpl_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["disp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Benches
# ============================================================================

# sweeper credit and overflow word turns, timed at the descriptor link
[[extra_bench]]
top      = "sueca_tsu_sweeper_tb"
files    = ["tests/bench/sueca_tsu_sweeper_tb.sv"]
plusargs = ["+test=long_visit", "+test=low_free", "+test=paused_visit", "+test=chain_visit",
            "+test=paid_visit", "+test=paused_change", "+test=reset_pause"]

# completion rate for every successor distance and intake latency behind
# completed readers, at the ports; the bench's listed misses run only in
# make bounds-bench
[[extra_bench]]
top      = "sueca_tsu_bounds_tb"
files    = ["tests/bench/sueca_tsu_bounds_tb.sv"]
plusargs = ["+test=cmpl_rate_0", "+test=cmpl_rate_1", "+test=cmpl_rate_2", "+test=cmpl_rate_3",
            "+test=cmpl_rate_none", "+test=writer_dead_readers", "+test=reader_dead_readers",
            "+test=writer_running_1", "+test=writer_running_2", "+test=writer_running_among"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "raw resets from outside, each into its own two-stage synchronizer"

# configuration and register handshakes between the APB and core domains
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.cfg_req", "u_config.reg_req", "u_config.cfg_ack", "u_config.reg_ack",
          "u_config.load_req", "u_config.init_done"]
reason = "request and acknowledge levels, each through a two-stage synchronizer"

# APB domain's reset, which clears the reset epoch only with a core reset
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_apb.stage2_n"]
reason = "level of the APB domain's synchronized reset, through a two-stage synchronizer into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_config.cfg_hold_intake_en", "u_config.cfg_hold_credit_init", "u_config.cfg_hold_load",
          "u_config.reg_hold_code", "u_config.reg_hold_clear"]
reason = "words held in the APB domain while the request is pending, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.reg_rdata"]
reason = "read data held in the core domain until the next request, taken by the APB side on the synchronized acknowledge"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = [
  "desc_data[208]", "desc_data[209]", "desc_data[210]", "desc_data[211]", "desc_data[212]", "desc_data[213]",
  "desc_data[214]", "desc_data[215]", "desc_data[216]", "desc_data[217]", "desc_data[218]", "desc_data[219]",
  "desc_data[220]", "desc_data[221]", "desc_data[222]", "desc_data[223]", "desc_data[224]", "desc_data[225]",
  "desc_data[226]", "desc_data[227]", "desc_data[228]", "desc_data[229]", "desc_data[230]", "desc_data[231]",
  "desc_data[232]", "desc_data[233]", "desc_data[234]", "desc_data[235]", "desc_data[236]", "desc_data[237]",
  "desc_data[238]", "desc_data[239]", "desc_data[240]", "desc_data[241]", "desc_data[242]", "desc_data[243]",
  "desc_data[244]", "desc_data[245]", "desc_data[246]", "desc_data[247]", "desc_data[248]", "desc_data[249]",
  "desc_data[250]", "desc_data[251]", "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]",
]
reason = "reserved descriptor bits, ignored by the interface specification"

[[allow]]
what   = "unread_input"
names  = [
  "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
  "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "register bits above 6 are reserved in every register and ignored on write"

[[allow]]
what   = "constant_output"
names  = [
  "disp_data[90]", "disp_data[91]", "disp_data[92]", "disp_data[93]", "disp_data[94]", "disp_data[95]",
]
reason = "reserved dispatch bits, zero by the interface specification"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# ============================================================================
# Power
# ============================================================================

# The block sits under the chip's flip-chip bump array. Each rail has a bump
# every 42 um in x and y, VDD centred at (9 + 42i, 9 + 42j) um and VSS
# offset by half a pitch in both directions, so that the nearest bumps of
# the two rails stand 30 um apart. Bumps whose centre lies over the notch
# belong to the router and are left out. A bump pad is 16 um wide and spans
# three M9 straps of its own net (the grid puts VDD straps at x = 3 + 6k um
# and VSS straps at 6 + 6k um). Each strap is fed at three points under the
# pad, 6 um apart, which stand in for the pad's contact along the strap.
[power]
sources.VDD = [
  ["M9", 3.0, 3.0], ["M9", 3.0, 9.0], ["M9", 3.0, 15.0],
  ["M9", 9.0, 3.0], ["M9", 9.0, 9.0], ["M9", 9.0, 15.0],
  ["M9", 15.0, 3.0], ["M9", 15.0, 9.0], ["M9", 15.0, 15.0],
  ["M9", 45.0, 3.0], ["M9", 45.0, 9.0], ["M9", 45.0, 15.0],
  ["M9", 51.0, 3.0], ["M9", 51.0, 9.0], ["M9", 51.0, 15.0],
  ["M9", 57.0, 3.0], ["M9", 57.0, 9.0], ["M9", 57.0, 15.0],
  ["M9", 87.0, 3.0], ["M9", 87.0, 9.0], ["M9", 87.0, 15.0],
  ["M9", 93.0, 3.0], ["M9", 93.0, 9.0], ["M9", 93.0, 15.0],
  ["M9", 99.0, 3.0], ["M9", 99.0, 9.0], ["M9", 99.0, 15.0],
  ["M9", 129.0, 3.0], ["M9", 129.0, 9.0], ["M9", 129.0, 15.0],
  ["M9", 135.0, 3.0], ["M9", 135.0, 9.0], ["M9", 135.0, 15.0],
  ["M9", 141.0, 3.0], ["M9", 141.0, 9.0], ["M9", 141.0, 15.0],
  ["M9", 171.0, 3.0], ["M9", 171.0, 9.0], ["M9", 171.0, 15.0],
  ["M9", 177.0, 3.0], ["M9", 177.0, 9.0], ["M9", 177.0, 15.0],
  ["M9", 183.0, 3.0], ["M9", 183.0, 9.0], ["M9", 183.0, 15.0],
  ["M9", 213.0, 3.0], ["M9", 213.0, 9.0], ["M9", 213.0, 15.0],
  ["M9", 219.0, 3.0], ["M9", 219.0, 9.0], ["M9", 219.0, 15.0],
  ["M9", 225.0, 3.0], ["M9", 225.0, 9.0], ["M9", 225.0, 15.0],
  ["M9", 255.0, 3.0], ["M9", 255.0, 9.0], ["M9", 255.0, 15.0],
  ["M9", 261.0, 3.0], ["M9", 261.0, 9.0], ["M9", 261.0, 15.0],
  ["M9", 267.0, 3.0], ["M9", 267.0, 9.0], ["M9", 267.0, 15.0],
  ["M9", 297.0, 3.0], ["M9", 297.0, 9.0], ["M9", 297.0, 15.0],
  ["M9", 303.0, 3.0], ["M9", 303.0, 9.0], ["M9", 303.0, 15.0],
  ["M9", 309.0, 3.0], ["M9", 309.0, 9.0], ["M9", 309.0, 15.0],
  ["M9", 3.0, 45.0], ["M9", 3.0, 51.0], ["M9", 3.0, 57.0],
  ["M9", 9.0, 45.0], ["M9", 9.0, 51.0], ["M9", 9.0, 57.0],
  ["M9", 15.0, 45.0], ["M9", 15.0, 51.0], ["M9", 15.0, 57.0],
  ["M9", 45.0, 45.0], ["M9", 45.0, 51.0], ["M9", 45.0, 57.0],
  ["M9", 51.0, 45.0], ["M9", 51.0, 51.0], ["M9", 51.0, 57.0],
  ["M9", 57.0, 45.0], ["M9", 57.0, 51.0], ["M9", 57.0, 57.0],
  ["M9", 87.0, 45.0], ["M9", 87.0, 51.0], ["M9", 87.0, 57.0],
  ["M9", 93.0, 45.0], ["M9", 93.0, 51.0], ["M9", 93.0, 57.0],
  ["M9", 99.0, 45.0], ["M9", 99.0, 51.0], ["M9", 99.0, 57.0],
  ["M9", 129.0, 45.0], ["M9", 129.0, 51.0], ["M9", 129.0, 57.0],
  ["M9", 135.0, 45.0], ["M9", 135.0, 51.0], ["M9", 135.0, 57.0],
  ["M9", 141.0, 45.0], ["M9", 141.0, 51.0], ["M9", 141.0, 57.0],
  ["M9", 171.0, 45.0], ["M9", 171.0, 51.0], ["M9", 171.0, 57.0],
  ["M9", 177.0, 45.0], ["M9", 177.0, 51.0], ["M9", 177.0, 57.0],
  ["M9", 183.0, 45.0], ["M9", 183.0, 51.0], ["M9", 183.0, 57.0],
  ["M9", 213.0, 45.0], ["M9", 213.0, 51.0], ["M9", 213.0, 57.0],
  ["M9", 219.0, 45.0], ["M9", 219.0, 51.0], ["M9", 219.0, 57.0],
  ["M9", 225.0, 45.0], ["M9", 225.0, 51.0], ["M9", 225.0, 57.0],
  ["M9", 255.0, 45.0], ["M9", 255.0, 51.0], ["M9", 255.0, 57.0],
  ["M9", 261.0, 45.0], ["M9", 261.0, 51.0], ["M9", 261.0, 57.0],
  ["M9", 267.0, 45.0], ["M9", 267.0, 51.0], ["M9", 267.0, 57.0],
  ["M9", 297.0, 45.0], ["M9", 297.0, 51.0], ["M9", 297.0, 57.0],
  ["M9", 303.0, 45.0], ["M9", 303.0, 51.0], ["M9", 303.0, 57.0],
  ["M9", 309.0, 45.0], ["M9", 309.0, 51.0], ["M9", 309.0, 57.0],
  ["M9", 3.0, 87.0], ["M9", 3.0, 93.0], ["M9", 3.0, 99.0],
  ["M9", 9.0, 87.0], ["M9", 9.0, 93.0], ["M9", 9.0, 99.0],
  ["M9", 15.0, 87.0], ["M9", 15.0, 93.0], ["M9", 15.0, 99.0],
  ["M9", 45.0, 87.0], ["M9", 45.0, 93.0], ["M9", 45.0, 99.0],
  ["M9", 51.0, 87.0], ["M9", 51.0, 93.0], ["M9", 51.0, 99.0],
  ["M9", 57.0, 87.0], ["M9", 57.0, 93.0], ["M9", 57.0, 99.0],
  ["M9", 87.0, 87.0], ["M9", 87.0, 93.0], ["M9", 87.0, 99.0],
  ["M9", 93.0, 87.0], ["M9", 93.0, 93.0], ["M9", 93.0, 99.0],
  ["M9", 99.0, 87.0], ["M9", 99.0, 93.0], ["M9", 99.0, 99.0],
  ["M9", 129.0, 87.0], ["M9", 129.0, 93.0], ["M9", 129.0, 99.0],
  ["M9", 135.0, 87.0], ["M9", 135.0, 93.0], ["M9", 135.0, 99.0],
  ["M9", 141.0, 87.0], ["M9", 141.0, 93.0], ["M9", 141.0, 99.0],
  ["M9", 171.0, 87.0], ["M9", 171.0, 93.0], ["M9", 171.0, 99.0],
  ["M9", 177.0, 87.0], ["M9", 177.0, 93.0], ["M9", 177.0, 99.0],
  ["M9", 183.0, 87.0], ["M9", 183.0, 93.0], ["M9", 183.0, 99.0],
  ["M9", 3.0, 129.0], ["M9", 3.0, 135.0], ["M9", 3.0, 141.0],
  ["M9", 9.0, 129.0], ["M9", 9.0, 135.0], ["M9", 9.0, 141.0],
  ["M9", 15.0, 129.0], ["M9", 15.0, 135.0], ["M9", 15.0, 141.0],
  ["M9", 45.0, 129.0], ["M9", 45.0, 135.0], ["M9", 45.0, 141.0],
  ["M9", 51.0, 129.0], ["M9", 51.0, 135.0], ["M9", 51.0, 141.0],
  ["M9", 57.0, 129.0], ["M9", 57.0, 135.0], ["M9", 57.0, 141.0],
  ["M9", 87.0, 129.0], ["M9", 87.0, 135.0], ["M9", 87.0, 141.0],
  ["M9", 93.0, 129.0], ["M9", 93.0, 135.0], ["M9", 93.0, 141.0],
  ["M9", 99.0, 129.0], ["M9", 99.0, 135.0], ["M9", 99.0, 141.0],
  ["M9", 129.0, 129.0], ["M9", 129.0, 135.0], ["M9", 129.0, 141.0],
  ["M9", 135.0, 129.0], ["M9", 135.0, 135.0], ["M9", 135.0, 141.0],
  ["M9", 141.0, 129.0], ["M9", 141.0, 135.0], ["M9", 141.0, 141.0],
  ["M9", 171.0, 129.0], ["M9", 171.0, 135.0], ["M9", 171.0, 141.0],
  ["M9", 177.0, 129.0], ["M9", 177.0, 135.0], ["M9", 177.0, 141.0],
  ["M9", 183.0, 129.0], ["M9", 183.0, 135.0], ["M9", 183.0, 141.0],
]
sources.VSS = [
  ["M9", 24.0, 24.0], ["M9", 24.0, 30.0], ["M9", 24.0, 36.0],
  ["M9", 30.0, 24.0], ["M9", 30.0, 30.0], ["M9", 30.0, 36.0],
  ["M9", 36.0, 24.0], ["M9", 36.0, 30.0], ["M9", 36.0, 36.0],
  ["M9", 66.0, 24.0], ["M9", 66.0, 30.0], ["M9", 66.0, 36.0],
  ["M9", 72.0, 24.0], ["M9", 72.0, 30.0], ["M9", 72.0, 36.0],
  ["M9", 78.0, 24.0], ["M9", 78.0, 30.0], ["M9", 78.0, 36.0],
  ["M9", 108.0, 24.0], ["M9", 108.0, 30.0], ["M9", 108.0, 36.0],
  ["M9", 114.0, 24.0], ["M9", 114.0, 30.0], ["M9", 114.0, 36.0],
  ["M9", 120.0, 24.0], ["M9", 120.0, 30.0], ["M9", 120.0, 36.0],
  ["M9", 150.0, 24.0], ["M9", 150.0, 30.0], ["M9", 150.0, 36.0],
  ["M9", 156.0, 24.0], ["M9", 156.0, 30.0], ["M9", 156.0, 36.0],
  ["M9", 162.0, 24.0], ["M9", 162.0, 30.0], ["M9", 162.0, 36.0],
  ["M9", 192.0, 24.0], ["M9", 192.0, 30.0], ["M9", 192.0, 36.0],
  ["M9", 198.0, 24.0], ["M9", 198.0, 30.0], ["M9", 198.0, 36.0],
  ["M9", 204.0, 24.0], ["M9", 204.0, 30.0], ["M9", 204.0, 36.0],
  ["M9", 234.0, 24.0], ["M9", 234.0, 30.0], ["M9", 234.0, 36.0],
  ["M9", 240.0, 24.0], ["M9", 240.0, 30.0], ["M9", 240.0, 36.0],
  ["M9", 246.0, 24.0], ["M9", 246.0, 30.0], ["M9", 246.0, 36.0],
  ["M9", 276.0, 24.0], ["M9", 276.0, 30.0], ["M9", 276.0, 36.0],
  ["M9", 282.0, 24.0], ["M9", 282.0, 30.0], ["M9", 282.0, 36.0],
  ["M9", 288.0, 24.0], ["M9", 288.0, 30.0], ["M9", 288.0, 36.0],
  ["M9", 24.0, 66.0], ["M9", 24.0, 72.0], ["M9", 24.0, 78.0],
  ["M9", 30.0, 66.0], ["M9", 30.0, 72.0], ["M9", 30.0, 78.0],
  ["M9", 36.0, 66.0], ["M9", 36.0, 72.0], ["M9", 36.0, 78.0],
  ["M9", 66.0, 66.0], ["M9", 66.0, 72.0], ["M9", 66.0, 78.0],
  ["M9", 72.0, 66.0], ["M9", 72.0, 72.0], ["M9", 72.0, 78.0],
  ["M9", 78.0, 66.0], ["M9", 78.0, 72.0], ["M9", 78.0, 78.0],
  ["M9", 108.0, 66.0], ["M9", 108.0, 72.0], ["M9", 108.0, 78.0],
  ["M9", 114.0, 66.0], ["M9", 114.0, 72.0], ["M9", 114.0, 78.0],
  ["M9", 120.0, 66.0], ["M9", 120.0, 72.0], ["M9", 120.0, 78.0],
  ["M9", 150.0, 66.0], ["M9", 150.0, 72.0], ["M9", 150.0, 78.0],
  ["M9", 156.0, 66.0], ["M9", 156.0, 72.0], ["M9", 156.0, 78.0],
  ["M9", 162.0, 66.0], ["M9", 162.0, 72.0], ["M9", 162.0, 78.0],
  ["M9", 192.0, 66.0], ["M9", 192.0, 72.0], ["M9", 192.0, 78.0],
  ["M9", 198.0, 66.0], ["M9", 198.0, 72.0], ["M9", 198.0, 78.0],
  ["M9", 204.0, 66.0], ["M9", 204.0, 72.0], ["M9", 204.0, 78.0],
  ["M9", 234.0, 66.0], ["M9", 234.0, 72.0], ["M9", 234.0, 78.0],
  ["M9", 240.0, 66.0], ["M9", 240.0, 72.0], ["M9", 240.0, 78.0],
  ["M9", 246.0, 66.0], ["M9", 246.0, 72.0], ["M9", 246.0, 78.0],
  ["M9", 276.0, 66.0], ["M9", 276.0, 72.0], ["M9", 276.0, 78.0],
  ["M9", 282.0, 66.0], ["M9", 282.0, 72.0], ["M9", 282.0, 78.0],
  ["M9", 288.0, 66.0], ["M9", 288.0, 72.0], ["M9", 288.0, 78.0],
  ["M9", 24.0, 108.0], ["M9", 24.0, 114.0], ["M9", 24.0, 120.0],
  ["M9", 30.0, 108.0], ["M9", 30.0, 114.0], ["M9", 30.0, 120.0],
  ["M9", 36.0, 108.0], ["M9", 36.0, 114.0], ["M9", 36.0, 120.0],
  ["M9", 66.0, 108.0], ["M9", 66.0, 114.0], ["M9", 66.0, 120.0],
  ["M9", 72.0, 108.0], ["M9", 72.0, 114.0], ["M9", 72.0, 120.0],
  ["M9", 78.0, 108.0], ["M9", 78.0, 114.0], ["M9", 78.0, 120.0],
  ["M9", 108.0, 108.0], ["M9", 108.0, 114.0], ["M9", 108.0, 120.0],
  ["M9", 114.0, 108.0], ["M9", 114.0, 114.0], ["M9", 114.0, 120.0],
  ["M9", 120.0, 108.0], ["M9", 120.0, 114.0], ["M9", 120.0, 120.0],
  ["M9", 150.0, 108.0], ["M9", 150.0, 114.0], ["M9", 150.0, 120.0],
  ["M9", 156.0, 108.0], ["M9", 156.0, 114.0], ["M9", 156.0, 120.0],
  ["M9", 162.0, 108.0], ["M9", 162.0, 114.0], ["M9", 162.0, 120.0],
  ["M9", 24.0, 150.0], ["M9", 24.0, 156.0],
  ["M9", 30.0, 150.0], ["M9", 30.0, 156.0],
  ["M9", 36.0, 150.0], ["M9", 36.0, 156.0],
  ["M9", 66.0, 150.0], ["M9", 66.0, 156.0],
  ["M9", 72.0, 150.0], ["M9", 72.0, 156.0],
  ["M9", 78.0, 150.0], ["M9", 78.0, 156.0],
  ["M9", 108.0, 150.0], ["M9", 108.0, 156.0],
  ["M9", 114.0, 150.0], ["M9", 114.0, 156.0],
  ["M9", 120.0, 150.0], ["M9", 120.0, 156.0],
  ["M9", 150.0, 150.0], ["M9", 150.0, 156.0],
  ["M9", 156.0, 150.0], ["M9", 156.0, 156.0],
  ["M9", 162.0, 150.0], ["M9", 162.0, 156.0],
]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]
