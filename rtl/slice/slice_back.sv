// -----------------------------------------------------------------------------
// slice_back.sv : correlator back end from ensemble to delay port
// -----------------------------------------------------------------------------

module slice_back
  import swe_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          be_clk,
  input  logic                          rst_n,
  input  logic                          corr_start,
  output logic                          corr_done,
  output logic                          ens_ce,
  output logic [ADDR_W-1:0]             ens_addr,
  input  logic [ENS_MACROS*ENS_W-1:0]   ens_rdata,
  output logic                          dly_valid,
  output logic                          dly_last,
  output logic [DLY_W-1:0]              dly_data,
  input  logic                          dly_ready
);

  logic                          room;
  logic                          pair_start;
  logic                          op_valid;
  logic                          op_final;
  logic [5:0]                    op_frame;
  logic [1:0]                    op_pass;
  logic [SERIES_W-1:0]           series_a;
  logic [FRAMES*SERIES_W-1:0]    series_b;
  logic                          sums_valid;
  logic                          sums_final;
  logic [1:0]                    sums_pass;
  logic [LAG_MACS*CORR_W-1:0]    sums;
  logic [ENERGY_W-1:0]           energy;
  logic                          push;
  logic                          push_last;
  logic [DLY_W-1:0]              push_word;

  slice_ens_rd u_ens_rd (
    .be_clk     (be_clk),
    .rst_n      (rst_n),
    .corr_start (corr_start),
    .room       (room),
    .pair_start (pair_start),
    .ens_ce     (ens_ce),
    .ens_addr   (ens_addr),
    .ens_rdata  (ens_rdata),
    .op_valid   (op_valid),
    .op_final   (op_final),
    .op_frame   (op_frame),
    .op_pass    (op_pass),
    .series_a   (series_a),
    .series_b   (series_b)
  );

  slice_lag_mac u_lag_mac (
    .be_clk     (be_clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .op_final   (op_final),
    .op_frame   (op_frame),
    .op_pass    (op_pass),
    .series_a   (series_a),
    .series_b   (series_b),
    .sums_valid (sums_valid),
    .sums_final (sums_final),
    .sums_pass  (sums_pass),
    .sums       (sums),
    .energy     (energy)
  );

  slice_peak u_peak (
    .be_clk     (be_clk),
    .rst_n      (rst_n),
    .sums_valid (sums_valid),
    .sums_final (sums_final),
    .sums_pass  (sums_pass),
    .sums       (sums),
    .energy     (energy),
    .push       (push),
    .push_last  (push_last),
    .push_word  (push_word)
  );

  slice_dly_out u_dly_out (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .pair_start (pair_start),
    .room       (room),
    .push       (push),
    .push_last  (push_last),
    .push_word  (push_word),
    .corr_done  (corr_done),
    .dly_valid  (dly_valid),
    .dly_last   (dly_last),
    .dly_data   (dly_data),
    .dly_ready  (dly_ready)
  );

endmodule
