# ------------------------------------------------------------------------------
# swe_top_func.sdc : top constraints in the functional mode
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period 888  [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# Scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# IQ stream from the beamformer
set_input_delay  {*}$core_outside -max 400 [get_ports {iq_valid iq_first iq_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {iq_valid iq_first iq_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports iq_ready]
set_output_delay {*}$core_outside -min 0   [get_ports iq_ready]

# Result stream to the image back-end
set_input_delay  {*}$core_outside -max 355 [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports res_ready]
set_output_delay {*}$core_outside -max 355 [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {res_valid res_last res_data[*]}]

# Core scan chains: 0 to 3 and 4 to 7 through the slices, 8 the top's own
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_outside -max 400 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# ==============================================================================
# ring_clk interfaces
# ==============================================================================

set ring_outside [at_mean_arrival ring_clk]

# Register ring
set_input_delay  {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# Ring scan chain
set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[9]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[9]}]

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# The reset pins assert the synchronizers' first two stages at once. Their
# release is bounded to one period of the pin's clock without clock latency,
# and has no hold check.
set core_reset_pins [get_pins {u_rst_sync.u_core_sync.*/RESETN}]
set ring_reset_pins [get_pins {u_rst_sync.u_ring_sync.*/RESETN}]
set_max_delay 888  -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_pins
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_pins
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_pins
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_pins

# ==============================================================================
# Crossings
# ==============================================================================

# The scale set and the status words cross by toggle handshakes. The sending
# side, which no reset touches, reloads its holding register only when the
# acknowledge of its last request has returned, so the word is stable while
# the other side copies it. Each path into the other domain is bounded to one
# core period without clock latency, well inside the two-stage synchronizer's
# latency, and has no hold check.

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

# ==============================================================================
# Scan chains in the functional mode
# ==============================================================================

# With scan_en at 0 every scan flip-flop takes its D input, so chain data is
# never captured in this mode and the scan outputs carry no function (they
# are defined in shift only). The links into the slices' scan inputs and the
# scan outputs, up to 950 um from slice 7 back to the west pins, are cut here
# and timed in the shift mode. The bench drives random data into scan_in in
# every functional run, which the results must not see.
set_false_path -to [get_pins {u_slice*/scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
