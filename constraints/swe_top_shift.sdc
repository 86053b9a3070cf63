# ------------------------------------------------------------------------------
# swe_top_shift.sdc : top constraints in scan shift
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

# The tester drives both clock ports at 200 MHz. Chains never mix the two.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# Scan shift and test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ==============================================================================
# Outside driver, load and derates
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# core_clk interfaces
# ==============================================================================

set core_outside [at_mean_arrival core_clk]

# In test mode the core reset pin bypasses its synchronizer and is data to the
# reset pipelines.
set core_inputs [get_ports {iq_valid iq_first iq_data[*] res_ready core_rst_n
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs

set core_outputs [get_ports {iq_ready res_valid res_last res_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ==============================================================================
# ring_clk interfaces
# ==============================================================================

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[9]}]
set_input_delay  {*}$ring_outside -max 2000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[9]}]
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# The reset pins still reach the synchronizers' asynchronous inputs, whose
# outputs test mode does not use. The bound counts from the pin's input delay
# of 2 ns and ends 1 ns before the next shift edge.
set core_reset_pins [get_pins {u_rst_sync.u_core_sync.*/RESETN}]
set ring_reset_pins [get_pins {u_rst_sync.u_ring_sync.*/RESETN}]
set_max_delay 4000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_pins
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_pins
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_pins
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_pins

# ==============================================================================
# Crossings
# ==============================================================================

# Capture paths stay in shift while the scan inputs are not yet stitched, so
# the handshakes keep the bounds of the functional mode: one core period
# without clock latency, no hold check.

# Ring to core: scale request and the core's copy of the scale set
set ring_to_core [get_cells {u_ring_top.u_scale_request_sync.meta* u_ring_top.u_status_ack_sync.meta*
                             u_ring_top.k_speed* u_ring_top.k_mod* u_ring_top.slope_floor*}]
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Core to ring: scale acknowledge, status request and the ring's copy of the status
set core_to_ring [get_cells {u_ring_top.u_scale_ack_sync.meta* u_ring_top.u_status_request_sync.meta*
                             u_ring_top.results_ring* u_ring_top.ensembles_ring*}]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
