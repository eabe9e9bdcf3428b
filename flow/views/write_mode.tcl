# ----------------------------------------------------------------------------
# write_mode.tcl : hand-off constraints of one mode
# ----------------------------------------------------------------------------

set out $::env(VIEW_DIR)

define_corners slow fast
foreach lib $::env(VIEW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEW_ODB)
source $::env(FLOW_ROOT_DIR)/tools/hooks/views_timing.tcl
read_spef -corner slow $out/sueca_tsu_slow.spef
read_spef -corner fast $out/sueca_tsu_fast.spef

# Port delays are resolved against the routed clock tree at both corners, as
# the flow's own final constraints are, so that the written file names its
# reference pins and needs no helper script.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set sdc $out/sueca_tsu_$::env(VIEW_MODE).sdc
write_sdc $sdc

# Port drivers are named by cell alone. With the slow library's name they
# fail to resolve at the fast corner.
set file [open $sdc]
set text [read $file]
close $file
set count [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text]
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "views: $count port drivers named by cell alone in [file tail $sdc]"
