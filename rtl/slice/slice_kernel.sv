// -----------------------------------------------------------------------------
// slice_kernel.sv : axial bin sums of the lag-one products
// -----------------------------------------------------------------------------

module slice_kernel
  import swe_pkg::*;
(
  input  logic                     fe_clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic                     prod_valid,
  input  logic signed [PROD_W-1:0] prod_i,
  input  logic signed [PROD_W-1:0] prod_q,
  input  logic [2:0]               prod_line,
  input  logic [6:0]               prod_depth,
  output logic                     bin_valid,
  output logic signed [KSUM_W-1:0] bin_i,
  output logic signed [KSUM_W-1:0] bin_q
);

  // ===========================================================================
  // Bin decode
  // ===========================================================================

  // Depth d lies in bin d/4 and in one neighbour of it: bin d/4 - 1 while
  // d mod 4 is 0 or 1, bin d/4 + 1 while it is 2 or 3. The two bins always
  // differ in parity, so each line needs one even and one odd accumulator.
  logic [4:0] quad;
  logic       primary_parity;
  logic       first_depth;
  logic       last_depth;
  logic       second_present;
  logic       second_load;
  logic       second_done;
  logic [1:0] use_parity;
  logic [1:0] load_parity;
  logic       done;
  logic       done_parity;
  logic       swap;

  assign quad           = prod_depth[6:2];
  assign primary_parity = quad[0];
  assign first_depth    = prod_depth == 7'd0;
  assign last_depth     = prod_depth == 7'(DEPTHS - 1);
  assign second_present = prod_depth[1] ? (quad != 5'(BINS - 1)) : (quad != 5'd0);
  assign second_load    = prod_depth[1:0] == 2'd2;
  assign second_done    = (prod_depth[1:0] == 2'd1) && (quad != 5'd0);

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      if (primary_parity == parity[0]) begin
        use_parity[parity]  = 1'b1;
        load_parity[parity] = first_depth;
      end else begin
        use_parity[parity]  = second_present;
        load_parity[parity] = second_load;
      end
    end
  end

  // At most one bin completes: bin d/4 - 1 when d mod 4 is 1, or bin 23 on
  // the last depth
  assign done        = second_done | last_depth;
  assign done_parity = last_depth | !primary_parity;

  // ===========================================================================
  // Accumulators
  // ===========================================================================

  // Lines 0 and 4 alternate sample by sample, so every sample of either line
  // swaps the current and the other accumulator set. The adder then always
  // takes the current set, and no line select sits in front of it.
  logic signed [KSUM_W-1:0] current_i [2];
  logic signed [KSUM_W-1:0] current_q [2];
  logic signed [KSUM_W-1:0] other_i   [2];
  logic signed [KSUM_W-1:0] other_q   [2];
  logic signed [KSUM_W-1:0] sum_i     [2];
  logic signed [KSUM_W-1:0] sum_q     [2];
  logic signed [KSUM_W-1:0] value_i   [2];
  logic signed [KSUM_W-1:0] value_q   [2];

  assign swap = (prod_line == 3'd0) || (prod_line == 3'd4);

  // A bin starts with a load, so no accumulator needs a clear
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      sum_i[parity] = current_i[parity] + KSUM_W'(prod_i);
      sum_q[parity] = current_q[parity] + KSUM_W'(prod_q);
      if (!use_parity[parity]) begin
        value_i[parity] = current_i[parity];
        value_q[parity] = current_q[parity];
      end else if (load_parity[parity]) begin
        value_i[parity] = KSUM_W'(prod_i);
        value_q[parity] = KSUM_W'(prod_q);
      end else begin
        value_i[parity] = sum_i[parity];
        value_q[parity] = sum_q[parity];
      end
    end
  end

  always_ff @(posedge fe_clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (prod_valid && swap) begin
        current_i[parity] <= other_i[parity];
        current_q[parity] <= other_q[parity];
        other_i[parity]   <= value_i[parity];
        other_q[parity]   <= value_q[parity];
      end else if (prod_valid) begin
        current_i[parity] <= value_i[parity];
        current_q[parity] <= value_q[parity];
      end
    end
  end

  // ===========================================================================
  // Completed bin
  // ===========================================================================

  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= prod_valid & done;
    end
  end

  always_ff @(posedge fe_clk) begin
    bin_i <= sum_i[done_parity];
    bin_q <= sum_q[done_parity];
  end

endmodule
