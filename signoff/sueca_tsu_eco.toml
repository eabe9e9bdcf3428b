# ----------------------------------------------------------------------------
# sueca_tsu_eco.toml : sign-off configuration of the late kit ECO
# ----------------------------------------------------------------------------

include = "signoff/sueca_tsu.limits.toml"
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

# Placement holds for macros, registers, taps and the clock tree. The
# replaced cells, and the logic and buffers that repair resizes or shifts,
# carry the names below, and those may leave or move within their rows.
# Each name must match a change, so a new frozen database can need the list
# brought up to date from the failure, which names the cell. M8 and M9
# carry only the power grid, so their wires and vias are compared whole.
# The grid on the lower layers is compared by the ECO's own check.
[frozen]
start  = "build/eco/start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
except = ["_*_", "rebuffer*", "remap*", "hold*"]
reason = "banned cells are replaced and repair resizes logic on the frozen floorplan, pins and upper grid"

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
  "cmpl_data[9]", "cmpl_data[10]", "cmpl_data[11]", "cmpl_data[12]", "cmpl_data[13]", "cmpl_data[14]",
  "cmpl_data[15]",
]
reason = "reserved completion bits, ignored by the interface specification"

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
  "disp_data[83]", "disp_data[84]", "disp_data[85]", "disp_data[86]", "disp_data[87]", "disp_data[88]",
  "disp_data[89]", "disp_data[90]", "disp_data[91]", "disp_data[92]", "disp_data[93]", "disp_data[94]",
  "disp_data[95]",
]
reason = "reserved dispatch bits, zero by the interface specification"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# ============================================================================
# Power
# ============================================================================

# The chip's bumps stand about 50 um apart on each rail, VDD and VSS offset
# by half a pitch, over the L and clear of the notch. Each bump feeds the M9
# strap of its net under it at three points across its 16 um pad.
[power]
sources.VDD = [
  ["M9", 29.826, 14.0], ["M9", 29.826, 20.0], ["M9", 29.826, 26.0],
  ["M9", 73.026, 14.0], ["M9", 73.026, 20.0], ["M9", 73.026, 26.0],
  ["M9", 116.226, 14.0], ["M9", 116.226, 20.0], ["M9", 116.226, 26.0],
  ["M9", 181.026, 14.0], ["M9", 181.026, 20.0], ["M9", 181.026, 26.0],
  ["M9", 224.226, 14.0], ["M9", 224.226, 20.0], ["M9", 224.226, 26.0],
  ["M9", 267.426, 14.0], ["M9", 267.426, 20.0], ["M9", 267.426, 26.0],
  ["M9", 29.826, 114.0], ["M9", 29.826, 120.0], ["M9", 29.826, 126.0],
  ["M9", 73.026, 114.0], ["M9", 73.026, 120.0], ["M9", 73.026, 126.0],
  ["M9", 116.226, 114.0], ["M9", 116.226, 120.0], ["M9", 116.226, 126.0],
]
sources.VSS = [
  ["M9", 48.226, 39.0], ["M9", 48.226, 45.0], ["M9", 48.226, 51.0],
  ["M9", 91.426, 39.0], ["M9", 91.426, 45.0], ["M9", 91.426, 51.0],
  ["M9", 156.226, 39.0], ["M9", 156.226, 45.0], ["M9", 156.226, 51.0],
  ["M9", 199.426, 39.0], ["M9", 199.426, 45.0], ["M9", 199.426, 51.0],
  ["M9", 242.626, 39.0], ["M9", 242.626, 45.0], ["M9", 242.626, 51.0],
  ["M9", 48.226, 89.0], ["M9", 48.226, 95.0], ["M9", 48.226, 101.0],
  ["M9", 91.426, 89.0], ["M9", 91.426, 95.0], ["M9", 91.426, 101.0],
  ["M9", 156.226, 89.0], ["M9", 156.226, 95.0], ["M9", 156.226, 101.0],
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
