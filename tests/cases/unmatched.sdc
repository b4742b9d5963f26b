create_clock -name clk -period 12.8 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports rx9_valid]
