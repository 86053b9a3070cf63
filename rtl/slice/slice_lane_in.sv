// -----------------------------------------------------------------------------
// slice_lane_in.sv : lane port registers and frame schedule
// -----------------------------------------------------------------------------

module slice_lane_in
  import swe_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                iq_valid,
  input  logic                iq_first,
  input  logic [SAMPLE_W-1:0] iq_data,
  input  logic [SAMPLE_W-1:0] iq_nbr_data,
  input  logic                load_allowed,
  output logic                start_beat,
  output logic                sample_valid,
  output logic [SAMPLE_W-1:0] sample_data,
  output logic                sample_odd,
  output logic [ADDR_W-1:0]   sample_word,
  output logic [2:0]          sample_line,
  output logic [6:0]          sample_depth,
  output logic                sample_first_frame
);

  // ===========================================================================
  // Port registers
  // ===========================================================================

  logic                port_valid;
  logic                port_first;
  logic [SAMPLE_W-1:0] port_data;
  logic [SAMPLE_W-1:0] port_nbr_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= iq_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    port_first    <= iq_first;
    port_data     <= iq_data;
    port_nbr_data <= iq_nbr_data;
  end

  // ===========================================================================
  // Frame schedule
  // ===========================================================================

  logic       active;
  logic [1:0] next_line;
  logic [6:0] next_depth;
  logic [5:0] next_frame;

  logic       beat_allowed;
  logic       take_first;
  logic       take;
  logic [1:0] beat_line;
  logic [6:0] beat_depth;
  logic [5:0] beat_frame;
  logic       depth_end;
  logic       line_end;
  logic       frame_end;
  logic [7:0] beat_word;

  assign beat_allowed = port_valid & load_allowed;
  assign take_first   = beat_allowed & port_first;
  assign take         = beat_allowed & (port_first | active);

  // A beat with iq_first restarts the ensemble at frame 0 beat 0
  assign beat_line  = port_first ? 2'd0 : next_line;
  assign beat_depth = port_first ? 7'd0 : next_depth;
  assign beat_frame = port_first ? 6'd0 : next_frame;

  assign depth_end = beat_depth == 7'(DEPTHS - 1);
  assign line_end  = beat_line == 2'd3;
  assign frame_end = beat_frame == 6'(FRAMES - 1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (take) begin
      active <= !(depth_end && line_end && frame_end);
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      next_depth <= depth_end ? 7'd0 : beat_depth + 7'd1;
      next_line  <= depth_end ? beat_line + 2'd1 : beat_line;
      next_frame <= (depth_end && line_end) ? beat_frame + 6'd1 : beat_frame;
    end
  end

  // Previous-frame word of the beat's slot
  always_comb begin
    case (beat_line)
      2'd0:    beat_word = 8'(beat_depth);
      2'd1:    beat_word = 8'(DEPTHS) + 8'(beat_depth[6:1]);
      2'd2:    beat_word = 8'(DEPTHS + DEPTHS / 2) + 8'(beat_depth[6:1]);
      default: beat_word = 8'(2 * DEPTHS) + 8'(beat_depth[6:1]);
    endcase
  end

  // ===========================================================================
  // Lane registers
  // ===========================================================================

  // A beat with j = 0 leaves line 0 first and line 4 in the next cycle, which
  // the top keeps free of beats.
  logic                neighbour_pending;
  logic [SAMPLE_W-1:0] neighbour_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_beat        <= 1'b0;
      sample_valid      <= 1'b0;
      neighbour_pending <= 1'b0;
    end else begin
      start_beat        <= take_first;
      sample_valid      <= take | neighbour_pending;
      neighbour_pending <= take & (beat_line == 2'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      sample_data        <= port_data;
      sample_odd         <= (beat_line != 2'd0) & beat_depth[0];
      sample_word        <= beat_word;
      sample_line        <= {1'b0, beat_line};
      sample_depth       <= beat_depth;
      sample_first_frame <= beat_frame == 6'd0;
    end else begin
      sample_data        <= neighbour_data;
      sample_odd         <= 1'b1;
      sample_line        <= 3'd4;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && (beat_line == 2'd0)) begin
      neighbour_data <= port_nbr_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(neighbour_pending && take));
    end
  end

endmodule
