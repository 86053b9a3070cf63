// -----------------------------------------------------------------------------
// slice_lag_mac.sv : lag multiply-accumulators and series energy
// -----------------------------------------------------------------------------

module slice_lag_mac
  import swe_pkg::*;
(
  input  logic                          be_clk,
  input  logic                          rst_n,
  input  logic                          op_valid,
  input  logic                          op_final,
  input  logic [5:0]                    op_frame,
  input  logic [1:0]                    op_pass,
  input  logic [SERIES_W-1:0]           series_a,
  input  logic [FRAMES*SERIES_W-1:0]    series_b,
  output logic                          sums_valid,
  output logic                          sums_final,
  output logic [1:0]                    sums_pass,
  output logic [LAG_MACS*CORR_W-1:0]    sums,
  output logic [ENERGY_W-1:0]           energy
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int         DIGITS     = SERIES_W / 2;
  localparam int         PRODUCT_W  = 2 * SERIES_W;
  localparam int         SQUARE_W   = 2 * SERIES_W - 1;
  localparam int         LAST_BASE  = LAG_MIN + (PASSES - 1) * LAG_MACS;
  localparam logic [5:0] FRAME_LAST = 6'(FRAMES - 1);

  logic signed [SERIES_W-1:0]   operand_a;
  logic signed [SERIES_W-1:0]   operand_e;
  logic                         keep_e;
  logic                         operand_first;
  logic                         operand_last;
  logic                         partial_first;
  logic                         partial_last;
  logic                         product_first;
  logic                         product_last;
  logic [1:0]                   operand_pass;
  logic [1:0]                   partial_pass;
  logic [1:0]                   product_pass;
  logic                         operand_final;
  logic                         partial_final;
  logic                         product_final;

  logic                         energy_clear;
  logic [2*PRODUCT_W-1:0]       full_square;
  logic [PRODUCT_W-1:0]         square_sum;
  logic [PRODUCT_W-1:0]         square_carry;
  logic [SQUARE_W-1:0]          square;

  // ---------------------------------------------------------------------------
  // Carry-save multiplier
  // ---------------------------------------------------------------------------

  // The first product stage stops at a carry-save pair, and the next stage
  // adds the pair. Radix-4 Booth digit j of y picks 0, x or 2x, shifted by
  // 2j. A negative row is the complement, and its +1 goes into an extra row
  // at bit 2j, so that no row needs an adder.

  function automatic logic [PRODUCT_W-1:0] booth_row(input logic signed [SERIES_W-1:0] x,
                                                     input logic [2:0]                  code,
                                                     input int                          shift);
    logic [PRODUCT_W-1:0] magnitude;
    case (code)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = PRODUCT_W'(x);
      3'b011, 3'b100:                 magnitude = PRODUCT_W'(x) << 1;
      default:                        magnitude = '0;
    endcase
    if (code[2] && (code != 3'b111)) begin
      magnitude = ~magnitude;
    end
    return magnitude << shift;
  endfunction

  function automatic logic [2*PRODUCT_W-1:0] compress(input logic [PRODUCT_W-1:0] x,
                                                      input logic [PRODUCT_W-1:0] y,
                                                      input logic [PRODUCT_W-1:0] z);
    logic [PRODUCT_W-1:0] sum;
    logic [PRODUCT_W-1:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  // Seven rows reduce to two in four levels of 3:2 compressors.
  function automatic logic [2*PRODUCT_W-1:0] carry_save_product(input logic signed [SERIES_W-1:0] x,
                                                                input logic [SERIES_W-1:0]        y);
    logic [PRODUCT_W-1:0] row [DIGITS+1];
    logic [2:0]           code;
    logic [PRODUCT_W-1:0] sum_a;
    logic [PRODUCT_W-1:0] carry_a;
    logic [PRODUCT_W-1:0] sum_b;
    logic [PRODUCT_W-1:0] carry_b;
    logic [PRODUCT_W-1:0] sum_c;
    logic [PRODUCT_W-1:0] carry_c;
    logic [PRODUCT_W-1:0] sum_d;
    logic [PRODUCT_W-1:0] carry_d;

    row[DIGITS] = '0;
    for (int j = 0; j < DIGITS; j++) begin
      code = (j == 0) ? {y[1:0], 1'b0} : y[2*j+1 -: 3];
      row[j] = booth_row(x, code, 2 * j);
      row[DIGITS][2*j] = code[2] && (code != 3'b111);
    end

    {sum_a, carry_a} = compress(row[0], row[1], row[2]);
    {sum_b, carry_b} = compress(row[3], row[4], row[5]);
    {sum_c, carry_c} = compress(sum_a, carry_a, sum_b);
    {sum_d, carry_d} = compress(carry_b, row[DIGITS], sum_c);
    return compress(sum_d, carry_d, carry_c);
  endfunction

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  always_ff @(posedge be_clk) begin
    if (!rst_n) begin
      operand_last <= 1'b0;
      partial_last <= 1'b0;
      product_last <= 1'b0;
      sums_valid   <= 1'b0;
    end else begin
      operand_last <= op_valid & (op_frame == FRAME_LAST);
      partial_last <= operand_last;
      product_last <= partial_last;
      sums_valid   <= product_last;
    end
  end

  always_ff @(posedge be_clk) begin
    operand_first <= op_valid & (op_frame == 6'd0);
    partial_first <= operand_first;
    product_first <= partial_first;

    operand_pass  <= op_pass;
    partial_pass  <= operand_pass;
    product_pass  <= partial_pass;
    sums_pass     <= product_pass;

    operand_final <= op_final;
    partial_final <= operand_final;
    product_final <= partial_final;
    sums_final    <= product_final;
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  // Ring B sits at rotation f, so B at frame f + tau is a fixed tap for each
  // pass. The energy takes EB from the tap at frame f in pass 0 and EA in
  // pass 1; the peak ignores any later pass.

  always_ff @(posedge be_clk) begin
    operand_a <= series_a;
    operand_e <= op_pass[0] ? series_a : series_b[SERIES_W-1:0];
    keep_e    <= op_valid;
  end

  // ---------------------------------------------------------------------------
  // Lag MACs
  // ---------------------------------------------------------------------------

  // MAC i of pass m takes tau = LAG_MIN + m * LAG_MACS + i. A tap that wraps
  // past either end of the series is not kept, which clears its product.
  // The clear is one gate at the first product register, so that a test of
  // the operands can join it in their own cycle.
  // The pass restart selects after the adder, so that its fan-out to every
  // accumulator stays out of the one-cycle loop.

  for (genvar i = 0; i < LAG_MACS; i++) begin : g_mac
    logic signed [SERIES_W-1:0]  tap;
    logic [7:0]                  lag;
    logic signed [SERIES_W-1:0]  operand_b;
    logic                        keep;
    logic                        product_clear;
    logic [2*PRODUCT_W-1:0]      full_product;
    logic [PRODUCT_W-1:0]        partial_sum;
    logic [PRODUCT_W-1:0]        partial_carry;
    logic signed [PRODUCT_W-1:0] product;
    logic signed [CORR_W-1:0]    accum;

    always_comb begin
      tap = series_b[SERIES_W * ((LAST_BASE + i + FRAMES) % FRAMES) +: SERIES_W];
      lag = 8'(LAST_BASE + i);
      for (int m = 0; m < PASSES - 1; m++) begin
        if (op_pass == m[1:0]) begin
          tap = series_b[SERIES_W * ((LAG_MIN + m * LAG_MACS + i + FRAMES) % FRAMES) +: SERIES_W];
          lag = 8'(LAG_MIN + m * LAG_MACS + i);
        end
      end
    end

    always_ff @(posedge be_clk) begin
      operand_b <= tap;
      keep      <= op_valid & (({2'b00, op_frame} + lag) < 8'(FRAMES));
    end

    assign product_clear = !keep;
    assign full_product  = carry_save_product(operand_a, operand_b);

    always_ff @(posedge be_clk) begin
      partial_sum   <= product_clear ? '0 : full_product[2*PRODUCT_W-1:PRODUCT_W];
      partial_carry <= product_clear ? '0 : full_product[PRODUCT_W-1:0];
      product       <= partial_sum + partial_carry;
      if (product_first) begin
        accum <= CORR_W'(product);
      end else begin
        accum <= accum + CORR_W'(product);
      end
    end

    assign sums[CORR_W*i +: CORR_W] = accum;
  end

  // ---------------------------------------------------------------------------
  // Energy
  // ---------------------------------------------------------------------------

  assign energy_clear     = !keep_e;
  assign full_square      = carry_save_product(operand_e, operand_e);

  always_ff @(posedge be_clk) begin
    square_sum   <= energy_clear ? '0 : full_square[2*PRODUCT_W-1:PRODUCT_W];
    square_carry <= energy_clear ? '0 : full_square[PRODUCT_W-1:0];
    square       <= SQUARE_W'(square_sum + square_carry);
    if (product_first) begin
      energy <= ENERGY_W'(square);
    end else begin
      energy <= energy + ENERGY_W'(square);
    end
  end

endmodule
