# ----------------------------------------------------------------------------
# reference.tcl : frozen synthesized netlist with the banned cells replaced
# ----------------------------------------------------------------------------

# The constrained Liberty cannot read the frozen netlist, so equivalence
# takes this copy, changed only by the ECO's own replacement, as reference.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_SYNTH)
link_design $::env(ECO_TOP)

set db    [ord::get_db]
set block [ord::get_db_block]

array set banned {}
set banned_file [open $::env(ECO_KIT)/banned_cells.txt]
foreach name [split [string trim [read $banned_file]] "\n"] {
  set banned($name) 1
}
close $banned_file

set replace_report $::env(ECO_REPORT)
source $::env(FLOW_ROOT_DIR)/eco/replace.tcl

write_verilog $::env(ECO_REFERENCE)
