// -----------------------------------------------------------------------------
// top_iq_sched.sv : IQ beat schedule and lane valid broadcast
// -----------------------------------------------------------------------------

module top_iq_sched
  import swe_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              rst_n_early,
  input  logic              iq_valid,
  input  logic              iq_first,
  output logic              iq_ready,
  input  logic              all_last,
  output logic [SLICES-1:0] lane_valid,
  output logic [SLICES-1:0] lane_first
);

  // ===========================================================================
  // Handshake
  // ===========================================================================

  logic ready;
  logic port_open;
  logic take;
  logic start;
  logic advance;

  // Closing register, low from the edge after the pipeline's first stage
  // falls and three edges before the reset reaches this unit, so that
  // iq_ready falls on a clock edge and no beat is taken once a core reset
  // has begun.
  always_ff @(posedge core_clk) begin
    port_open <= rst_n_early;
  end

  assign iq_ready = ready & port_open;
  assign take     = iq_valid & iq_ready;
  assign start    = take & iq_first;

  // ===========================================================================
  // Beat position
  // ===========================================================================

  logic       loading;
  logic       draining;
  logic       all_last_q;
  logic [1:0] beat_line;
  logic [6:0] beat_depth;
  logic [5:0] beat_frame;
  logic       depth_end;
  logic       beat_j0;
  logic       beat_last;

  assign advance   = take & loading & !iq_first;
  assign depth_end = beat_depth == 7'(DEPTHS - 1);
  assign beat_j0   = beat_line == 2'd0;
  assign beat_last = depth_end & (beat_line == 2'd3) & (beat_frame == 6'(FRAMES - 1));

  always_ff @(posedge core_clk) begin
    if (start) begin
      beat_line  <= 2'd0;
      beat_depth <= 7'd1;
      beat_frame <= 6'd0;
    end else if (advance) begin
      beat_depth <= depth_end ? 7'd0 : beat_depth + 7'd1;
      if (depth_end) begin
        beat_line <= beat_line + 2'd1;
        if (beat_line == 2'd3) begin
          beat_frame <= beat_frame + 6'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Phase and ready
  // ===========================================================================

  logic ready_next;

  // Ready is decided from the pins of this cycle, so that it falls in the
  // cycle after a taken beat with j = 0 or after the last beat.
  always_comb begin
    if (take) begin
      ready_next = !iq_first & !(loading & (beat_j0 | beat_last));
    end else begin
      ready_next = !draining | all_last_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      loading    <= 1'b0;
      draining   <= 1'b0;
      all_last_q <= 1'b0;
    end else begin
      ready      <= ready_next;
      all_last_q <= all_last;
      if (start) begin
        loading  <= 1'b1;
        draining <= 1'b0;
      end else if (advance & beat_last) begin
        loading  <= 1'b0;
        draining <= 1'b1;
      end else if (all_last_q) begin
        draining <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Lane broadcast
  // ===========================================================================

  // Beats dropped while waiting for a start are not passed on. Each lane has
  // its own copy of the beat flags half way along the south strip.
  logic beat_valid;
  logic beat_first;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= start | advance;
      beat_first <= start;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_lane
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lane_valid[k] <= 1'b0;
        lane_first[k] <= 1'b0;
      end else begin
        lane_valid[k] <= beat_valid;
        lane_first[k] <= beat_first;
      end
    end
  end

endmodule
