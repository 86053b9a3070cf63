// -----------------------------------------------------------------------------
// slice_cordic.sv : bin normalization and vectoring CORDIC phase
// -----------------------------------------------------------------------------

module slice_cordic
  import swe_pkg::*;
(
  input  logic                      fe_clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      bin_valid,
  input  logic signed [KSUM_W-1:0]  bin_i,
  input  logic signed [KSUM_W-1:0]  bin_q,
  input  logic [6:0]                bin_pixel,
  input  logic [5:0]                bin_frame,
  input  logic                      bin_last,
  output logic                      disp_valid,
  output logic signed [PHASE_W-1:0] disp_phase,
  output logic [MAG_W-1:0]          disp_magnitude,
  output logic [EXP_W-1:0]          disp_exponent,
  output logic [6:0]                disp_pixel,
  output logic [5:0]                disp_frame,
  output logic                      disp_last
);

  localparam int XY_W            = 20;
  localparam int Z_W             = 22;
  localparam int ITERATIONS      = 16;
  localparam int ROTATION_STAGES = ITERATIONS / 2;
  localparam int HALF_TURN       = 1 << 19;
  localparam int ROUND_OFFSET    = 8;

  // atan(2^-i) in units of pi / 2^19
  localparam int ANGLE [ITERATIONS] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652,    326,   163,   81,    41,    20,   10,   5
  };

  // ===========================================================================
  // Exponent stage
  // ===========================================================================

  // The sign of R_I is folded in here as a ones' complement, and the shift
  // stage adds the missing one, which gives -(R >>> e) without a negation.
  logic                     norm_valid;
  logic                     norm_negative;
  logic                     norm_q_negative;
  logic                     norm_zero;
  logic signed [KSUM_W-1:0] norm_i;
  logic signed [KSUM_W-1:0] norm_q;
  logic [6:0]               norm_pixel;
  logic [5:0]               norm_frame;
  logic                     norm_last;
  (* keep *) logic [EXP_W-1:0] norm_exponent;

  logic [KSUM_W-2:0] width_bits;
  logic [EXP_W-1:0]  exponent;

  assign width_bits = (bin_i[KSUM_W-2:0] ^ {(KSUM_W-1){bin_i[KSUM_W-1]}})
                    | (bin_q[KSUM_W-2:0] ^ {(KSUM_W-1){bin_q[KSUM_W-1]}});

  always_comb begin
    exponent = '0;
    for (int bit_index = IQ_W - 1; bit_index < KSUM_W - 1; bit_index++) begin
      if (width_bits[bit_index]) begin
        exponent = EXP_W'(bit_index - IQ_W + 2);
      end
    end
  end

  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= bin_valid;
    end
  end

  always_ff @(posedge fe_clk) begin
    norm_negative   <= bin_i[KSUM_W-1];
    norm_q_negative <= bin_q[KSUM_W-1];
    norm_zero       <= (bin_i == '0) && (bin_q == '0);
    norm_i          <= bin_i ^ {KSUM_W{bin_i[KSUM_W-1]}};
    norm_q          <= bin_q ^ {KSUM_W{bin_i[KSUM_W-1]}};
    norm_exponent   <= exponent;
    norm_pixel      <= bin_pixel;
    norm_frame      <= bin_frame;
    norm_last       <= bin_last;
  end

  // ===========================================================================
  // Shift and pre-rotation stage
  // ===========================================================================

  logic signed [KSUM_W-1:0] shifted_i;
  logic signed [KSUM_W-1:0] shifted_q;
  logic signed [IQ_W:0]     start_x;
  logic signed [IQ_W:0]     start_y;
  logic signed [Z_W-1:0]    start_z;

  assign shifted_i = norm_i >>> norm_exponent;
  assign shifted_q = norm_q >>> norm_exponent;
  assign start_x   = (IQ_W+1)'(shifted_i[IQ_W-1:0]) + (IQ_W+1)'(norm_negative);
  assign start_y   = (IQ_W+1)'(signed'(shifted_q[IQ_W-1:0])) + (IQ_W+1)'(norm_negative);

  // The rounding offset of the output is added to z here, where it is free
  always_comb begin
    if (!norm_negative) begin
      start_z = Z_W'(ROUND_OFFSET);
    end else if (norm_q_negative) begin
      start_z = Z_W'(ROUND_OFFSET - HALF_TURN);
    end else begin
      start_z = Z_W'(ROUND_OFFSET + HALF_TURN);
    end
  end

  logic                     rot_valid [ROTATION_STAGES+1];
  logic                     rot_zero  [ROTATION_STAGES+1];
  (* keep *) logic signed [XY_W-1:0] rot_x [ROTATION_STAGES+1];
  logic signed [XY_W-1:0]   rot_y     [ROTATION_STAGES+1];
  logic signed [Z_W-1:0]    rot_z     [ROTATION_STAGES+1];
  logic [6:0]               rot_pixel [ROTATION_STAGES+1];
  logic [5:0]               rot_frame [ROTATION_STAGES+1];
  logic                     rot_last  [ROTATION_STAGES+1];
  (* keep *) logic [EXP_W-1:0] rot_exponent [ROTATION_STAGES+1];

  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      rot_valid[0] <= 1'b0;
    end else begin
      rot_valid[0] <= norm_valid;
    end
  end

  always_ff @(posedge fe_clk) begin
    rot_zero[0]     <= norm_zero;
    rot_x[0]        <= {start_x[IQ_W], start_x, 2'b00};
    rot_y[0]        <= {start_y[IQ_W], start_y, 2'b00};
    rot_z[0]        <= start_z;
    rot_exponent[0] <= norm_exponent;
    rot_pixel[0]    <= norm_pixel;
    rot_frame[0]    <= norm_frame;
    rot_last[0]     <= norm_last;
  end

  // ===========================================================================
  // Rotation stages, two iterations each
  // ===========================================================================

  for (genvar stage = 0; stage < ROTATION_STAGES; stage++) begin : g_rotation
    localparam int FIRST  = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic                   first_up;
    logic                   second_up;
    logic signed [XY_W-1:0] mid_x;
    logic signed [XY_W-1:0] mid_y;
    logic signed [XY_W-1:0] next_x;
    logic signed [XY_W-1:0] next_y;
    logic signed [Z_W-1:0]  step_z;

    assign first_up = !rot_y[stage][XY_W-1];

    always_comb begin
      if (first_up) begin
        mid_x = rot_x[stage] + (rot_y[stage] >>> FIRST);
        mid_y = rot_y[stage] - (rot_x[stage] >>> FIRST);
      end else begin
        mid_x = rot_x[stage] - (rot_y[stage] >>> FIRST);
        mid_y = rot_y[stage] + (rot_x[stage] >>> FIRST);
      end
    end

    assign second_up = !mid_y[XY_W-1];

    always_comb begin
      if (second_up) begin
        next_x = mid_x + (mid_y >>> SECOND);
        next_y = mid_y - (mid_x >>> SECOND);
      end else begin
        next_x = mid_x - (mid_y >>> SECOND);
        next_y = mid_y + (mid_x >>> SECOND);
      end
    end

    always_comb begin
      case ({first_up, second_up})
        2'b11:   step_z = Z_W'(ANGLE[FIRST] + ANGLE[SECOND]);
        2'b10:   step_z = Z_W'(ANGLE[FIRST] - ANGLE[SECOND]);
        2'b01:   step_z = Z_W'(ANGLE[SECOND] - ANGLE[FIRST]);
        default: step_z = Z_W'(-ANGLE[FIRST] - ANGLE[SECOND]);
      endcase
    end

    always_ff @(posedge fe_clk) begin
      if (!rst_n || start) begin
        rot_valid[stage+1] <= 1'b0;
      end else begin
        rot_valid[stage+1] <= rot_valid[stage];
      end
    end

    always_ff @(posedge fe_clk) begin
      rot_zero[stage+1]     <= rot_zero[stage];
      rot_x[stage+1]        <= next_x;
      rot_y[stage+1]        <= next_y;
      rot_z[stage+1]        <= rot_z[stage] + step_z;
      rot_exponent[stage+1] <= rot_exponent[stage];
      rot_pixel[stage+1]    <= rot_pixel[stage];
      rot_frame[stage+1]    <= rot_frame[stage];
      rot_last[stage+1]     <= rot_last[stage];
    end
  end

  // ===========================================================================
  // Phase rounding
  // ===========================================================================

  // z already holds the rounding offset, so the phase is z >>> 4 clamped to
  // +-32767. A zero input would leave the sum of the angle table in z.
  logic signed [Z_W-5:0] rounded;
  logic                  above;
  logic                  below;

  assign rounded = rot_z[ROTATION_STAGES][Z_W-1:4];
  assign above   = rounded > (Z_W-4)'(32767);
  assign below   = rounded < -(Z_W-4)'(32767);

  always_comb begin
    if (rot_zero[ROTATION_STAGES]) begin
      disp_phase = '0;
    end else if (above) begin
      disp_phase = PHASE_W'(32767);
    end else if (below) begin
      disp_phase = PHASE_W'(-32767);
    end else begin
      disp_phase = rounded[PHASE_W-1:0];
    end
  end

  assign disp_valid     = rot_valid[ROTATION_STAGES];
  assign disp_magnitude = rot_x[ROTATION_STAGES][MAG_W+1:2];
  assign disp_exponent  = rot_exponent[ROTATION_STAGES];
  assign disp_pixel     = rot_pixel[ROTATION_STAGES];
  assign disp_frame     = rot_frame[ROTATION_STAGES];
  assign disp_last      = rot_last[ROTATION_STAGES];

endmodule
