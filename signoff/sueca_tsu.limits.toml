# Sueca-TSU task dependence scheduler: sign-off limits from the specification

kind = "block"
kit  = "asap7"

# planned size is 50,000 placed cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64     = 3.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32    = 1.5

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# descriptor and completion links, from the adjacent router
[[timing.port]]
name      = ["desc_*", "cmpl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# dispatch link, toward the cores
[[timing.port]]
name      = ["disp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# configuration bus
[[timing.port]]
name      = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock sources
[[timing.port]]
name   = ["core_clk", "apb_pclk"]
driver = "BUFx4_ASAP7_75t_R"

# every other port, in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# cycles per four-operand descriptor, sustained, from the workload run
[[goal]]
figure = "bench_cycles_per_desc"
max    = 2.0

# the same rate on the unlinked stream, whose readers find no live writer
[[goal]]
figure = "bench_cycles_per_desc_unlinked"
max    = 2.0

# descriptor acceptance to ready queue, no predecessors or conflicts
[[goal]]
figure = "bench_desc_to_ready_cycles"
max    = 9

# completion acceptance to dispatch of its first released successor
[[goal]]
figure = "bench_cmpl_to_disp_cycles"
max    = 10

# outline fixed at RTL freeze: the 322 x 161 um box around the L
[[goal]]
figure = "die_area_um2"
max    = 51842
