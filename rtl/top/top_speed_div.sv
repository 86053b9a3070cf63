// -----------------------------------------------------------------------------
// top_speed_div.sv : speed divider and modulus multiplier
// -----------------------------------------------------------------------------

module top_speed_div
  import swe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          phase,
  input  logic                window_valid,
  input  logic                window_last,
  input  logic [21:0]         window_slope,
  input  logic [QUAL_W-1:0]   window_quality,
  input  logic [15:0]         bin_k_speed,
  input  logic [15:0]         bin_k_mod,
  input  logic [15:0]         bin_floor,
  input  logic                result_full,
  output logic                result_valid,
  output logic                result_push,
  output logic                result_hold,
  output logic                result_last,
  output logic [RES_W-1:0]    result_data
);

  localparam logic [3:0]  SLOT_END    = 4'd8;
  localparam logic [15:0] CODE_MAX    = 16'hffff;
  localparam logic [31:0] SQUARE_MAX  = 32'hfffe0001;

  logic                 slot_end;

  logic [21:0]          remainder;
  logic [3:0]           dividend;
  logic [23:0]          triple;
  logic [15:0]          quotient;
  logic                 flat;
  logic                 saturate;
  logic [15:0]          k_mod;
  logic [23:0]          partial_remainder;
  logic [24:0]          less_single;
  logic [24:0]          less_double;
  logic [24:0]          less_triple;
  logic [1:0]           digit;
  logic [23:0]          upper_remainder;
  logic [23:0]          lower_remainder;
  logic [23:0]          next_remainder;

  logic [1:0]           root_digit;
  logic [13:0]          root;
  logic [31:0]          square_sum;
  logic [31:0]          square_carry;
  logic [3:0]           digit_square;
  logic [31:0]          square_shifted;
  logic [31:0]          carry_shifted;
  logic [31:0]          square_cross_high;
  logic [31:0]          square_cross_low;
  logic [31:0]          square_level_sum;
  logic [31:0]          square_level_carry;

  logic [15:0]          result_speed;
  logic                 result_flat;
  logic                 result_saturate;
  logic [QUAL_W-1:0]    result_quality;
  logic [15:0]          result_k_mod;

  logic [31:0]          square;
  logic [3:0]           multiplier;
  logic [47:0]          product_sum;
  logic [47:0]          product_carry;
  logic [47:0]          base_sum;
  logic [47:0]          base_carry;
  logic [47:0]          partial [4];
  logic [47:0]          first_sum;
  logic [47:0]          first_carry;
  logic [47:0]          second_sum;
  logic [47:0]          second_carry;
  logic [47:0]          third_sum;
  logic [47:0]          third_carry;
  logic [47:0]          fourth_sum;
  logic [47:0]          fourth_carry;
  logic                 low_overflow;
  logic                 low_carry;
  logic [23:0]          product_high;
  logic [15:0]          modulus;

  assign slot_end = (phase == SLOT_END);

  // ===========================================================================
  // Divider
  // ===========================================================================

  // The speed is K_SPEED * 4096 / |N|. It saturates when K_SPEED >= 16 |N|,
  // otherwise the upper dividend bits K_SPEED >> 4 are already below |N| and
  // eight radix-4 steps over the remaining 16 bits give the quotient.
  always_ff @(posedge clk) begin
    if (phase == 4'd0) begin
      remainder <= 22'(bin_k_speed[15:4]);
      dividend  <= bin_k_speed[3:0];
      triple    <= 24'(window_slope) + {1'b0, window_slope, 1'b0};
      flat      <= (window_slope <= 22'(bin_floor));
      saturate  <= (window_slope <= 22'(bin_k_speed[15:4]));
      k_mod     <= bin_k_mod;
      quotient  <= '0;
    end else begin
      remainder <= next_remainder[21:0];
      dividend  <= {dividend[1:0], 2'b00};
      quotient  <= {quotient[13:0], digit};
    end
  end

  // Quotient digit
  assign partial_remainder = {remainder, dividend[3:2]};
  assign less_single       = {1'b0, partial_remainder} - 25'(window_slope);
  assign less_double       = {1'b0, partial_remainder} - 25'({window_slope, 1'b0});
  assign less_triple       = {1'b0, partial_remainder} - 25'(triple);

  // Remainder and digit from the three signs
  assign upper_remainder = less_triple[24] ? less_double[23:0] : less_triple[23:0];
  assign lower_remainder = less_single[24] ? partial_remainder : less_single[23:0];
  assign next_remainder  = less_double[24] ? lower_remainder : upper_remainder;
  assign digit           = {!less_double[24], less_double[24] ? !less_single[24] : !less_triple[24]};

  // ===========================================================================
  // Square of the quotient
  // ===========================================================================

  // The square follows the quotient one step behind, in carry-save form.
  // With Q' = 4Q + d, Q'^2 = 16 Q^2 + 16 d1 Q + 8 d0 Q + d^2, and d^2 fills
  // the four zero bits of 16 Q^2. Step 1 runs at phase 2 and step 8 at
  // phase 0 of the next slot, when the quotient is cleared for the next
  // window.
  assign root_digit        = quotient[1:0];
  assign root              = quotient[15:2];
  assign digit_square      = {root_digit[1] & root_digit[0], root_digit[1] & !root_digit[0], 1'b0, root_digit[0]};
  assign square_shifted    = {square_sum[27:0], digit_square};
  assign carry_shifted     = {square_carry[27:0], 4'b0000};
  assign square_cross_high = root_digit[1] ? 32'({root, 4'b0000}) : '0;
  assign square_cross_low  = root_digit[0] ? 32'({root, 3'b000}) : '0;

  assign square_level_sum   = square_shifted ^ carry_shifted ^ square_cross_high;
  assign square_level_carry = ((square_shifted & carry_shifted) | (square_shifted & square_cross_high) | (carry_shifted & square_cross_high)) << 1;

  always_ff @(posedge clk) begin
    if (phase == 4'd2) begin
      square_sum   <= 32'(digit_square);
      square_carry <= '0;
    end else if (phase != 4'd1) begin
      square_sum   <= square_level_sum ^ square_level_carry ^ square_cross_low;
      square_carry <= ((square_level_sum & square_level_carry)
                     | (square_level_sum & square_cross_low)
                     | (square_level_carry & square_cross_low)) << 1;
    end
  end

  // ===========================================================================
  // Speed register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (slot_end) begin
      result_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      result_last     <= window_last;
      result_speed    <= (flat | saturate) ? CODE_MAX : {quotient[13:0], digit};
      result_flat     <= flat;
      result_saturate <= saturate;
      result_quality  <= window_quality;
      result_k_mod    <= k_mod;
    end
  end

  // ===========================================================================
  // Modulus multiplier
  // ===========================================================================

  // Phase 1 resolves the square, phases 2 to 5 multiply it by K_MOD four
  // bits at a time in carry-save form, and phases 6 and 7 add the halves.
  // Only the product's upper half is kept, which is the modulus before it
  // saturates.
  always_ff @(posedge clk) begin
    if (phase == 4'd1) begin
      square <= result_saturate ? SQUARE_MAX : square_sum + square_carry;
    end
  end

  always_comb begin
    case (phase)
      4'd2:    multiplier = result_k_mod[15:12];
      4'd3:    multiplier = result_k_mod[11:8];
      4'd4:    multiplier = result_k_mod[7:4];
      default: multiplier = result_k_mod[3:0];
    endcase
  end

  for (genvar i = 0; i < 4; i++) begin : g_partial
    assign partial[i] = multiplier[i] ? (48'(square) << i) : '0;
  end

  assign base_sum   = (phase == 4'd2) ? '0 : (product_sum << 4);
  assign base_carry = (phase == 4'd2) ? '0 : (product_carry << 4);

  // Compressor tree
  assign first_sum    = base_sum ^ base_carry ^ partial[0];
  assign first_carry  = ((base_sum & base_carry) | (base_sum & partial[0]) | (base_carry & partial[0])) << 1;
  assign second_sum   = partial[1] ^ partial[2] ^ partial[3];
  assign second_carry = ((partial[1] & partial[2]) | (partial[1] & partial[3]) | (partial[2] & partial[3])) << 1;
  assign third_sum    = first_sum ^ first_carry ^ second_sum;
  assign third_carry  = ((first_sum & first_carry) | (first_sum & second_sum) | (first_carry & second_sum)) << 1;
  assign fourth_sum   = third_sum ^ third_carry ^ second_carry;
  assign fourth_carry = ((third_sum & third_carry) | (third_sum & second_carry) | (third_carry & second_carry)) << 1;

  always_ff @(posedge clk) begin
    if (phase >= 4'd2 && phase <= 4'd5) begin
      product_sum   <= fourth_sum;
      product_carry <= fourth_carry;
    end
  end

  // The lower halves carry out exactly when one exceeds the complement of
  // the other.
  assign low_overflow = (product_sum[23:0] > ~product_carry[23:0]);

  always_ff @(posedge clk) begin
    if (phase == 4'd6) begin
      low_carry <= low_overflow;
    end
    if (phase == 4'd7) begin
      product_high <= product_sum[47:24] + product_carry[47:24] + 24'(low_carry);
    end
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  assign modulus = (result_flat || product_high[23:16] != 8'd0) ? CODE_MAX : product_high[15:0];

  assign result_push = slot_end & result_valid & !result_full;
  assign result_hold = slot_end & result_valid & result_full;
  assign result_data = {result_flat ? 8'd0 : result_quality, modulus, result_speed};

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && window_valid && phase != 4'd0 && !flat && !saturate) begin
      remainder_range : assert (remainder < window_slope);
      remainder_width : assert (next_remainder[23:22] == 2'b00);
    end
  end

endmodule
