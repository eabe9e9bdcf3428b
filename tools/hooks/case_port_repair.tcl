# ----------------------------------------------------------------------------
# case_port_repair.tcl : design-rule repair of nets from held input ports
# ----------------------------------------------------------------------------

# laypnr's repair_design leaves nets from ports under case analysis alone
# unless -case_ports is given; the scan enable is such a port in both modes.
repair_design -case_ports
