// -----------------------------------------------------------------------------
// top_iq_lane.sv : lane port and slice input registers
// -----------------------------------------------------------------------------

module top_iq_lane
  import swe_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic [SAMPLE_W-1:0] lane_data,
  input  logic                beat_valid,
  input  logic                beat_first,
  output logic                slice_valid,
  output logic                slice_first,
  output logic [SAMPLE_W-1:0] slice_data
);

  // ===========================================================================
  // Data pipeline
  // ===========================================================================

  // The port register takes the pins every cycle, and two more stages match
  // the two stages that carry the beat's valid from the scheduler.
  logic [SAMPLE_W-1:0] port_data;
  logic [SAMPLE_W-1:0] held_data;

  always_ff @(posedge core_clk) begin
    port_data  <= lane_data;
    held_data  <= port_data;
    slice_data <= held_data;
  end

  // ===========================================================================
  // Beat flags
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_first <= 1'b0;
    end else begin
      slice_valid <= beat_valid;
      slice_first <= beat_first;
    end
  end

endmodule
