# ------------------------------------------------------------------------------
# swe_slice_func.sdc : slice constraints in the functional mode
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period 888  [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# ==============================================================================
# Outside driver, load and derates
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take 10 % on delays and checks.
# Hold checks take the early derate, so both sides of the checks add 10 %.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late  1.10 -cell_check $macro_cells

# ==============================================================================
# core_clk interfaces
# ==============================================================================

# Each side of a port takes about half the cycle: 400 ps outside, and the
# remaining 888 - 400 - 27 = 461 ps inside the slice. The top launches every
# input from a register clocked with the slice's mean arrival, so the least
# input delay is that register's clock to output.
set core_outside [at_mean_arrival core_clk]

# IQ lanes and core reset
set iq_inputs [get_ports {iq_valid iq_first iq_data[*] iq_nbr_data[*] core_rst_n}]
set_input_delay  {*}$core_outside -max 400 $iq_inputs
set_input_delay  {*}$core_outside -min 20  $iq_inputs

# Delay stream
set_input_delay  {*}$core_outside -max 400 [get_ports dly_ready]
set_input_delay  {*}$core_outside -min 20  [get_ports dly_ready]
set dly_outputs [get_ports {dly_valid dly_last dly_data[*]}]
set_output_delay {*}$core_outside -max 400 $dly_outputs
set_output_delay {*}$core_outside -min 0   $dly_outputs

# Core scan chains
set_input_delay  {*}$core_outside -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$core_outside -min 20  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# ==============================================================================
# ring_clk interfaces
# ==============================================================================

# Half the ring period on each side
set ring_outside [at_mean_arrival ring_clk]

# Ring words and ring reset
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 20   $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Ring scan chain
set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[4]}]
set_input_delay  {*}$ring_outside -min 20   [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[4]}]

# ==============================================================================
# Crossings
# ==============================================================================

# The status word crosses by a toggle handshake. The core reloads the word
# and toggles its request only when the synchronized acknowledge equals the
# request, and then holds both until the acknowledge has toggled back to the
# request's level. The ring copies the word when the synchronized request
# differs from its acknowledge (the first request after a ring reset is
# acknowledged and not copied), and in the same cycle sets its acknowledge
# to the request's level. Each path into the other domain is bounded to one core
# period without clock latency, well inside the two-stage synchronizer's
# latency, and has no hold check.

# Core to ring: request synchronizer and the held status word
set core_to_ring [get_cells {u_ring.u_req_sync.meta* u_ring.status_ensembles* u_ring.status_restarts*}]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring

# Ring to core: acknowledge synchronizer
set ring_to_core [get_cells {u_ring.u_ack_sync.meta*}]
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
