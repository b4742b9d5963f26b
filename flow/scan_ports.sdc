# scan ports in the layout flow
# the functional constraints leave the scan ports untimed, and sign-off times them in shift mode
# alone, where 40 ns of the 50 ns period are left to the chain ends. the flow times them against
# the functional clocks with no port delay, so that every chain end is a constrained endpoint, fits
# in one functional period and gets hold repair.
source /opt/signoff/sdc.tcl
set scan_core_clock [at_mean_arrival clk]
set scan_apb_clock [at_mean_arrival pclk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$scan_core_clock 0.0 $core_scan_inputs
# the chain heads' hold is repaired for an input 0.1 ns before the mean arrival, because the flow's
# extraction read these port paths up to 0.05 ns better than sign-off does in shift mode at ff
set_input_delay {*}$scan_core_clock -min -0.1 $core_scan_inputs
set_output_delay {*}$scan_core_clock 0.0 $core_scan_outputs
set_input_delay {*}$scan_apb_clock 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$scan_apb_clock -min -0.1 [get_ports {scan_in[8]}]
set_output_delay {*}$scan_apb_clock 0.0 [get_ports {scan_out[8]}]
