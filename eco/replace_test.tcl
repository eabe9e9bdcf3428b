# ----------------------------------------------------------------------------
# replace_test.tcl : ECO replacement on one instance of each banned cell
# ----------------------------------------------------------------------------

foreach lef $::env(REPLACE_LEFS) {
  read_lef $lef
}
read_verilog $::env(REPLACE_NETLIST)
link_design $::env(REPLACE_TOP)

set db    [ord::get_db]
set block [ord::get_db_block]

array set banned {}
set banned_file [open $::env(REPLACE_BANNED)]
foreach name [split [string trim [read $banned_file]] "\n"] {
  set banned($name) 1
}
close $banned_file

set replace_report $::env(REPLACE_REPORT)
source $::env(FLOW_ROOT_DIR)/eco/replace.tcl

write_verilog $::env(REPLACE_OUT)
