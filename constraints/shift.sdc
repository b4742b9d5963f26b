# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM view is typical only, so its delays get twice the margin at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: reset synchronizers bypassed so that the resets are held from the ports
set_case_analysis 1 [get_ports test_mode]
# shift mode: both resets released for the whole shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# slew limit
# The SRAM view limits its address and mask pins to 0.04 ns, which no approved cell meets behind any wire.
# A slew limit here can name only the design, ports or clocks, so the layout flow holds every SRAM input
# pin to 0.25 ns through its own copy of the view. Sign-off holds them to this design limit.
set_max_transition 1.5 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# scan chains: chains 0 to 7 on clk, chain 8 on pclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# clock domain crossings
# Only the APB toggle handshake crosses between clk and pclk. Its request and acknowledge pass two-flop
# synchronizers, and the words that they qualify are held for at least two cycles of the receiving clock,
# so a bound of one core period on every crossing path keeps each word ahead of its toggle.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the two clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# functional ports
# The links, the fabric port and APB carry nothing while the chains shift, and their budgets belong to the
# functional mode. Bound them as asynchronous ports instead so that no path in this mode is left untimed.
set functional_inputs [get_ports {rx* fab_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {fab_valid fab_sop fab_eop fab_data[*] fab_bytes[*] fab_desc[*] apb_prdata[*] apb_pready apb_pslverr}]
set_max_delay 12.8 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 12.8 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
