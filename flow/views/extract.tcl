# ----------------------------------------------------------------------------
# extract.tcl : hand-off parasitics of the routed block
# ----------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(VIEW_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# The kit's layer values set the via resistances, which the extraction
# takes from the database and the rules file does not hold.
source $::env(VIEW_LAYER_RC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(VIEW_SPEF)
