# ----------------------------------------------------------------------------
# estimate_rules.tcl : wire estimates from the extraction rules
# ----------------------------------------------------------------------------

# laypnr's estimates then foretell the extraction that sign-off makes with
# the same rules file. On the run 014 database the worst hold slack of an
# endpoint read up to 21 ps better at global route than at sign-off with the
# platform's layer values, and up to 9 ps with the rules. Any later
# set_wire_rc or set_layer_rc replaces them, so this comes last. The ECO
# names its kit's rules in FLOW_RCX_RULES.
if {[info exists ::env(FLOW_RCX_RULES)]} {
  set_extraction_rules_file $::env(FLOW_RCX_RULES)
} else {
  set_extraction_rules_file $::env(RCX_RULES)
}
