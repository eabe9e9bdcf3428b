# ----------------------------------------------------------------------------
# case_port_repair.tcl : design-rule repair of nets from held input ports
# ----------------------------------------------------------------------------

# laypnr's repair_design leaves nets from ports under case analysis alone
# unless -case_ports is given; the scan enable is such a port in both modes.
# The margins leave room for routed wires: the tree's nets are buffered once,
# on placement estimates, and at 14,900 pins the routed slew ran 19% over.
#
# Slews do not pass a constant, so with the case analysis in place each
# driver of the tree was judged with an ideal input slew, and an INVx1 on six
# inverters read 345 ps against the limit of 320 at sign-off. The case
# analysis of the functional mode is lifted while the tree is repaired, so
# that the slews come down the tree.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin 25 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
