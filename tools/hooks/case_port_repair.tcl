# ----------------------------------------------------------------------------
# case_port_repair.tcl : design-rule repair of nets from held input ports
# ----------------------------------------------------------------------------

# laypnr's repair_design leaves nets from ports under case analysis alone
# unless -case_ports is given; the scan enable is such a port in both modes.
# The margins leave room for routed wires: the tree's nets are buffered once,
# on placement estimates, and at 14,900 pins the routed slew ran 19% over.
repair_design -case_ports -slew_margin 25 -cap_margin 20
