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
  input  logic [5:0]               prod_frame,
  output logic                     bin_valid,
  output logic signed [KSUM_W-1:0] bin_i,
  output logic signed [KSUM_W-1:0] bin_q,
  output logic [6:0]               bin_pixel,
  output logic [5:0]               bin_frame,
  output logic                     bin_last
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
  logic       neighbour;
  logic       done;
  logic [4:0] done_bin;
  logic [6:0] done_pixel;

  assign quad           = prod_depth[6:2];
  assign primary_parity = quad[0];
  assign first_depth    = prod_depth == 7'd0;
  assign last_depth     = prod_depth == 7'(DEPTHS - 1);
  assign second_present = prod_depth[1] ? (quad != 5'(BINS - 1)) : (quad != 5'd0);
  assign second_load    = prod_depth[1:0] == 2'd2;
  assign second_done    = (prod_depth[1:0] == 2'd1) && (quad != 5'd0);
  assign neighbour      = prod_line[2];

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

  // One bin completes at most, on depth 4b + 5 or on the last depth
  assign done       = second_done | last_depth;
  assign done_bin   = last_depth ? 5'(BINS - 1) : quad - 5'd1;
  assign done_pixel = {prod_line, 4'd0} + {1'b0, prod_line, 3'd0} + {2'd0, done_bin};

  // ===========================================================================
  // Accumulators
  // ===========================================================================

  // Index [neighbour][parity]: lines 0 to 3 share the first set, and line 4
  // has its own because it interleaves with line 0.
  logic signed [KSUM_W-1:0] acc_i [2][2];
  logic signed [KSUM_W-1:0] acc_q [2][2];
  logic signed [KSUM_W-1:0] sum_i [2];
  logic signed [KSUM_W-1:0] sum_q [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      sum_i[parity] = (load_parity[parity] ? '0 : acc_i[neighbour][parity]) + KSUM_W'(prod_i);
      sum_q[parity] = (load_parity[parity] ? '0 : acc_q[neighbour][parity]) + KSUM_W'(prod_q);
    end
  end

  always_ff @(posedge fe_clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (prod_valid && use_parity[parity]) begin
        acc_i[neighbour][parity] <= sum_i[parity];
        acc_q[neighbour][parity] <= sum_q[parity];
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
    bin_i     <= sum_i[done_bin[0]];
    bin_q     <= sum_q[done_bin[0]];
    bin_pixel <= done_pixel;
    bin_frame <= prod_frame;
    bin_last  <= (prod_line == 3'd3) && last_depth && (prod_frame == 6'(FRAMES - 1));
  end

endmodule
