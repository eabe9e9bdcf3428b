# ----------------------------------------------------------------------------
# func_bad.sdc : constraints with known faults for the placement checks
# ----------------------------------------------------------------------------

# Clocks alone leave every port path without a delay
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# A port that the design does not have
set_input_delay 450 -clock core_clk [get_ports desc_extra]
