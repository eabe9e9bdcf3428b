create_clock -name clk -period 10000 [get_ports clk]
set_input_delay 2000 -clock scan_clk [get_ports {a b}]
set_output_delay 2000 -clock clk [get_ports y]
