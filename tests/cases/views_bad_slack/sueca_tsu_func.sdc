create_clock -name clk -period 1176 [get_ports clk]
set_input_delay 450 -clock clk [get_ports {a b}]
set_output_delay 1160 -clock clk [get_ports y]
