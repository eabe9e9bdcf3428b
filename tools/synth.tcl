# ----------------------------------------------------------------------------
# synth.tcl : synthesis of the top level by gatesyn
# ----------------------------------------------------------------------------

set threads   $::env(SYNTH_THREADS)
set out_dir   $::env(SYNTH_OUT_DIR)
set netlist   $out_dir/synth.v

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the time unit, so the standard cells come first and the
# macros' typical-only views last.
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Platform bars plus DFFHQx4, which has no scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $threads

# Registers pair by name with the RTL for the equivalence proof and the
# sign-off register check, and never hold their complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $::env(DESIGN_NAME) {*}$::env(SYNTH_RTL_FILES)
# The constraints source the sign-off helper from its own folder
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $netlist
report_results                > $out_dir/synth_results.rpt
report_cell_usage -flat       > $out_dir/synth_cells.rpt
report_checks -path_count 20  > $out_dir/synth_paths.rpt
