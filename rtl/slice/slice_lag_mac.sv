// -----------------------------------------------------------------------------
// slice_lag_mac.sv : lag multiply-accumulators and series energies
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

  localparam int         PRODUCT_W  = 2 * SERIES_W;
  localparam int         SQUARE_W   = 2 * SERIES_W - 1;
  localparam int         LAST_BASE  = LAG_MIN + (PASSES - 1) * LAG_MACS;
  localparam logic [5:0] FRAME_LAST = 6'(FRAMES - 1);

  logic signed [SERIES_W-1:0]   operand_a;
  logic signed [SERIES_W-1:0]   operand_b;
  logic signed [SERIES_W-1:0]   operand_e;
  logic                         first;
  logic                         last;
  logic [1:0]                   stage_pass;
  logic                         stage_final;
  logic                         energy_clear;
  logic [SQUARE_W-1:0]          full_square;
  logic [SQUARE_W-1:0]          square;
  logic [ENERGY_W-1:0]          energy_base;

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  always_ff @(posedge be_clk) begin
    if (!rst_n) begin
      last       <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      last       <= op_valid & (op_frame == FRAME_LAST);
      sums_valid <= last;
    end
  end

  always_ff @(posedge be_clk) begin
    first        <= op_valid & (op_frame == 6'd0);
    stage_pass   <= op_pass;
    stage_final  <= op_final;
    sums_pass    <= stage_pass;
    sums_final   <= stage_final;
  end

  assign operand_a = series_a;
  assign operand_b = series_b[SERIES_W-1:0];

  // ---------------------------------------------------------------------------
  // Lag MACs
  // ---------------------------------------------------------------------------

  // MAC i of pass m takes B at frame f + tau, tau = LAG_MIN + m * LAG_MACS + i.
  // Ring B sits at rotation f, so that frame is a fixed tap for each pass.
  // Taps that wrap past either end of the series are cleared at the product.

  for (genvar i = 0; i < LAG_MACS; i++) begin : g_mac
    logic signed [SERIES_W-1:0]  tap;
    logic [7:0]                  lag;
    logic                        product_clear;
    logic signed [PRODUCT_W-1:0] full_product;
    logic signed [PRODUCT_W-1:0] product;
    logic signed [CORR_W-1:0]    base;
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

    assign product_clear = !op_valid | (({2'b00, op_frame} + lag) >= 8'(FRAMES));
    assign full_product  = operand_a * tap;
    assign base          = first ? '0 : accum;

    always_ff @(posedge be_clk) begin
      product <= product_clear ? '0 : full_product;
      accum   <= base + CORR_W'(product);
    end

    assign sums[CORR_W*i +: CORR_W] = accum;
  end

  // ---------------------------------------------------------------------------
  // Energy
  // ---------------------------------------------------------------------------

  // One squarer serves both series: EB in pass 0, from the tap at frame f,
  // and EA in pass 1. Later passes square A again and the peak ignores them.

  assign operand_e    = op_pass[0] ? operand_a : operand_b;
  assign energy_clear = !op_valid;
  assign full_square  = operand_e * operand_e;
  assign energy_base  = first ? '0 : energy;

  always_ff @(posedge be_clk) begin
    square <= energy_clear ? '0 : full_square;
    energy <= energy_base + ENERGY_W'(square);
  end

endmodule
