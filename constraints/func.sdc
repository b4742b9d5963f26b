# clocks
create_clock -name clk -period 12.8 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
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

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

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

# links
set link_inputs [get_ports {rx*}]
set_input_delay {*}$core_clock -max 5.1 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs

# fabric
set_input_delay {*}$core_clock -max 5.8 [get_ports fab_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports fab_ready]
set fabric_outputs [get_ports {fab_valid fab_sop fab_eop fab_data[*] fab_bytes[*] fab_desc[*]}]
set_output_delay {*}$core_clock -max 6.4 $fabric_outputs
set_output_delay {*}$core_clock -min 0.0 $fabric_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# clock domain crossings
# Only the APB toggle handshake crosses between clk and pclk. Its request and acknowledge pass two-flop
# synchronizers, and the words that they qualify are held for at least two cycles of the receiving clock,
# so a bound of one core period on every crossing path keeps each word ahead of its toggle.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the two clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn assert without a clock and release through the reset synchronizers of both domains.
# Bound them as the crossings are bounded, and leave out hold, which no clock defines for them.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay 12.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# scan ports
# The chains are idle in this mode and the scan ports have no budget here.
# Bound them as asynchronous ports so that the stitched chains leave no path untimed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 12.8 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 12.8 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs
