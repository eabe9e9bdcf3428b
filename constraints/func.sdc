# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints, in ps and fF
# ----------------------------------------------------------------------------

set sdc_version 2.1

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1176  -waveform {0 588}  [get_ports core_clk]
create_clock -name apb_pclk -period 10000 -waveform {0 5000} [get_ports apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% on each side.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Test mode
# ============================================================================

# Scan shift is off in functional mode, and the test enables of the clock
# gates are held low with it.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================

set clock_ports [get_ports {core_clk apb_pclk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk interfaces
# ============================================================================

set core [at_mean_arrival core_clk]

# raw reset, bounded below as an asynchronous input
set_input_delay {*}$core 0 [get_ports core_rst_n]

# descriptor link
set desc_inputs  [get_ports {desc_valid desc_data[*]}]
set desc_outputs [get_ports desc_ready]
set_input_delay  {*}$core -max 450 $desc_inputs
set_input_delay  {*}$core -min 0   $desc_inputs
set_output_delay {*}$core -max 450 $desc_outputs
set_output_delay {*}$core -min 0   $desc_outputs

# completion link
set cmpl_inputs  [get_ports {cmpl_valid cmpl_data[*]}]
set cmpl_outputs [get_ports cmpl_ready]
set_input_delay  {*}$core -max 450 $cmpl_inputs
set_input_delay  {*}$core -min 0   $cmpl_inputs
set_output_delay {*}$core -max 450 $cmpl_outputs
set_output_delay {*}$core -min 0   $cmpl_outputs

# dispatch link
set disp_inputs  [get_ports disp_credit]
set disp_outputs [get_ports {disp_valid disp_data[*]}]
set_input_delay  {*}$core -max 590 $disp_inputs
set_input_delay  {*}$core -min 0   $disp_inputs
set_output_delay {*}$core -max 590 $disp_outputs
set_output_delay {*}$core -min 0   $disp_outputs

# scan ports, idle in this mode
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max 590 $scan_inputs
set_input_delay  {*}$core -min 0   $scan_inputs
set_output_delay {*}$core -max 590 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# ============================================================================
# apb_pclk interfaces
# ============================================================================

set apb [at_mean_arrival apb_pclk]

# raw reset, bounded below as an asynchronous input
set_input_delay {*}$apb 0 [get_ports apb_presetn]

# configuration bus
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# Each raw reset goes only into its domain's two-stage synchronizer. Bound the
# wire to the first stage by one period of that domain and drop the hold check,
# which a metastable first stage does not need.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# Configuration words cross with a request and acknowledge through two-stage
# synchronizers, and the words are held while a request is pending. Bound every
# path between the clocks by one core_clk period, so that a word settles before
# the synchronized request can sample it, and drop hold, which has no meaning
# between asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
