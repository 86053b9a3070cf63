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
  output logic                      disp_valid,
  output logic signed [PHASE_W-1:0] disp_phase,
  output logic [MAG_W-1:0]          disp_magnitude,
  output logic [EXP_W-1:0]          disp_exponent
);

  localparam int XY_W         = 20;
  localparam int Z_W          = 22;
  localparam int ITERATIONS   = 16;
  localparam int HALF_TURN    = 1 << 19;
  localparam int ROUND_OFFSET = 8;
  localparam int PHASE_MAX    = 32767;

  // atan(2^-i) in units of pi / 2^19
  function automatic logic signed [Z_W-1:0] angle(input int step);
    case (step)
      0:       angle = Z_W'(131072);
      1:       angle = Z_W'(77376);
      2:       angle = Z_W'(40884);
      3:       angle = Z_W'(20753);
      4:       angle = Z_W'(10417);
      5:       angle = Z_W'(5213);
      6:       angle = Z_W'(2607);
      7:       angle = Z_W'(1304);
      8:       angle = Z_W'(652);
      9:       angle = Z_W'(326);
      10:      angle = Z_W'(163);
      11:      angle = Z_W'(81);
      12:      angle = Z_W'(41);
      13:      angle = Z_W'(20);
      14:      angle = Z_W'(10);
      default: angle = Z_W'(5);
    endcase
  endfunction

  // ===========================================================================
  // Exponent stage
  // ===========================================================================

  // The sign of R_I is folded in here as a ones' complement, and the
  // pre-rotation stage adds the missing one. This gives -(R >>> e) with no
  // negation ahead of the shift.
  logic                     norm_valid;
  logic                     norm_negative;
  logic                     norm_q_negative;
  logic                     norm_zero;
  logic signed [KSUM_W-1:0] norm_i;
  logic signed [KSUM_W-1:0] norm_q;
  (* keep *) logic [EXP_W-1:0] norm_exponent;

  logic [KSUM_W-2:0] width_bits;
  logic [EXP_W-1:0]  exponent;

  assign width_bits = (bin_i[KSUM_W-2:0] ^ {(KSUM_W-1){bin_i[KSUM_W-1]}})
                    | (bin_q[KSUM_W-2:0] ^ {(KSUM_W-1){bin_q[KSUM_W-1]}});

  // Exponent from the highest bit that differs from the sign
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
  end

  // ===========================================================================
  // Shift stage
  // ===========================================================================

  logic                   shift_valid;
  logic                   shift_negative;
  logic                   shift_q_negative;
  logic                   shift_zero;
  logic [IQ_W-1:0]        shift_i;
  logic [IQ_W-1:0]        shift_q;
  (* keep *) logic [EXP_W-1:0] shift_exponent;

  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= norm_valid;
    end
  end

  always_ff @(posedge fe_clk) begin
    shift_negative   <= norm_negative;
    shift_q_negative <= norm_q_negative;
    shift_zero       <= norm_zero;
    shift_i          <= IQ_W'(norm_i >>> norm_exponent);
    shift_q          <= IQ_W'(norm_q >>> norm_exponent);
    shift_exponent   <= norm_exponent;
  end

  // ===========================================================================
  // Pre-rotation stage
  // ===========================================================================

  logic signed [IQ_W:0]  start_x;
  logic signed [IQ_W:0]  start_y;
  logic signed [Z_W-1:0] start_z;

  assign start_x = (IQ_W+1)'(shift_i) + (IQ_W+1)'(shift_negative);
  assign start_y = (IQ_W+1)'(signed'(shift_q)) + (IQ_W+1)'(shift_negative);

  // The rounding offset of the output is added to z here, where it is free
  always_comb begin
    if (!shift_negative) begin
      start_z = Z_W'(ROUND_OFFSET);
    end else if (shift_q_negative) begin
      start_z = Z_W'(ROUND_OFFSET - HALF_TURN);
    end else begin
      start_z = Z_W'(ROUND_OFFSET + HALF_TURN);
    end
  end

  // The x and exponent pipelines are packed so that keep holds every stage
  logic                   rot_valid [ITERATIONS+1];
  logic                   rot_zero  [ITERATIONS+1];
  logic signed [XY_W-1:0] rot_y     [ITERATIONS+1];
  logic signed [Z_W-1:0]  rot_z     [ITERATIONS+1];
  (* keep *) logic [ITERATIONS:0][XY_W-1:0]  rot_x;
  (* keep *) logic [ITERATIONS:0][EXP_W-1:0] rot_exponent;

  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      rot_valid[0] <= 1'b0;
    end else begin
      rot_valid[0] <= shift_valid;
    end
  end

  always_ff @(posedge fe_clk) begin
    rot_zero[0]     <= shift_zero;
    rot_x[0]        <= {start_x[IQ_W], start_x, 2'b00};
    rot_y[0]        <= {start_y[IQ_W], start_y, 2'b00};
    rot_z[0]        <= start_z;
    rot_exponent[0] <= shift_exponent;
  end

  // ===========================================================================
  // Rotation stages
  // ===========================================================================

  // One iteration a stage: the direction of each iteration waits for the
  // sign of the previous sum, so two would chain two 20-bit carries.
  for (genvar step = 0; step < ITERATIONS; step++) begin : g_rotation
    logic signed [XY_W-1:0] x;
    logic signed [XY_W-1:0] y;
    logic signed [Z_W-1:0]  z;
    logic signed [XY_W-1:0] next_x;
    logic signed [XY_W-1:0] next_y;
    logic signed [Z_W-1:0]  next_z;

    assign x = rot_x[step];
    assign y = rot_y[step];
    assign z = rot_z[step];

    always_comb begin
      if (!y[XY_W-1]) begin
        next_x = x + (y >>> step);
        next_y = y - (x >>> step);
        next_z = z + angle(step);
      end else begin
        next_x = x - (y >>> step);
        next_y = y + (x >>> step);
        next_z = z - angle(step);
      end
    end

    always_ff @(posedge fe_clk) begin
      if (!rst_n || start) begin
        rot_valid[step+1] <= 1'b0;
      end else begin
        rot_valid[step+1] <= rot_valid[step];
      end
    end

    always_ff @(posedge fe_clk) begin
      rot_zero[step+1]     <= rot_zero[step];
      rot_x[step+1]        <= next_x;
      rot_y[step+1]        <= next_y;
      rot_z[step+1]        <= next_z;
      rot_exponent[step+1] <= rot_exponent[step];
    end
  end

  // ===========================================================================
  // Phase rounding
  // ===========================================================================

  // z already holds the rounding offset, so the phase is z >>> 4 clamped to
  // +-32767. A zero input would leave the sum of the angle table in z.
  logic signed [Z_W-5:0] rounded;

  assign rounded = rot_z[ITERATIONS][Z_W-1:4];

  always_comb begin
    if (rot_zero[ITERATIONS]) begin
      disp_phase = '0;
    end else if (rounded > (Z_W-4)'(PHASE_MAX)) begin
      disp_phase = PHASE_W'(PHASE_MAX);
    end else if (rounded < -(Z_W-4)'(PHASE_MAX)) begin
      disp_phase = PHASE_W'(-PHASE_MAX);
    end else begin
      disp_phase = rounded[PHASE_W-1:0];
    end
  end

  assign disp_valid     = rot_valid[ITERATIONS];
  assign disp_magnitude = rot_x[ITERATIONS][MAG_W+1:2];
  assign disp_exponent  = rot_exponent[ITERATIONS];

endmodule
