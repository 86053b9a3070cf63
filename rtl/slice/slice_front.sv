// -----------------------------------------------------------------------------
// slice_front.sv : slice front end from IQ lanes to ensemble
// -----------------------------------------------------------------------------

module slice_front
  import swe_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        fe_clk,
  input  logic                        rst_n,
  input  logic                        iq_valid,
  input  logic                        iq_first,
  input  logic [SAMPLE_W-1:0]         iq_data,
  input  logic [SAMPLE_W-1:0]         iq_nbr_data,
  input  logic                        load_allowed,
  output logic                        start_beat,
  output logic                        load_done,
  output logic [ENS_MACROS-1:0]       ens_ce,
  output logic [ENS_MACROS-1:0]       ens_we,
  output logic [ADDR_W-1:0]           ens_addr,
  output logic [ENS_W-1:0]            ens_wdata,
  input  logic [ENS_MACROS*ENS_W-1:0] ens_rdata
);

  // ===========================================================================
  // Lane input
  // ===========================================================================

  logic                sample_valid;
  logic [SAMPLE_W-1:0] sample_data;
  logic                sample_odd;
  logic [ADDR_W-1:0]   sample_word;
  logic [2:0]          sample_line;
  logic [6:0]          sample_depth;
  logic                sample_first_frame;

  slice_lane_in u_lane_in (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .iq_valid           (iq_valid),
    .iq_first           (iq_first),
    .iq_data            (iq_data),
    .iq_nbr_data        (iq_nbr_data),
    .load_allowed       (load_allowed),
    .start_beat         (start_beat),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_odd         (sample_odd),
    .sample_word        (sample_word),
    .sample_line        (sample_line),
    .sample_depth       (sample_depth),
    .sample_first_frame (sample_first_frame)
  );

  // ===========================================================================
  // Lag-one products
  // ===========================================================================

  // A start clears every stage behind the lane registers, so a restart leaves
  // nothing of the abandoned ensemble in flight.
  logic                     prod_valid;
  logic signed [PROD_W-1:0] prod_i;
  logic signed [PROD_W-1:0] prod_q;
  logic [2:0]               prod_line;
  logic [6:0]               prod_depth;

  slice_acor u_acor (
    .fe_clk             (fe_clk),
    .rst_n              (rst_n),
    .start              (start_beat),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_odd         (sample_odd),
    .sample_word        (sample_word),
    .sample_line        (sample_line),
    .sample_depth       (sample_depth),
    .sample_first_frame (sample_first_frame),
    .prod_valid         (prod_valid),
    .prod_i             (prod_i),
    .prod_q             (prod_q),
    .prod_line          (prod_line),
    .prod_depth         (prod_depth)
  );

  // ===========================================================================
  // Axial kernel
  // ===========================================================================

  logic                     bin_valid;
  logic signed [KSUM_W-1:0] bin_i;
  logic signed [KSUM_W-1:0] bin_q;

  slice_kernel u_kernel (
    .fe_clk     (fe_clk),
    .rst_n      (rst_n),
    .start      (start_beat),
    .prod_valid (prod_valid),
    .prod_i     (prod_i),
    .prod_q     (prod_q),
    .prod_line  (prod_line),
    .prod_depth (prod_depth),
    .bin_valid  (bin_valid),
    .bin_i      (bin_i),
    .bin_q      (bin_q)
  );

  // ===========================================================================
  // Normalization and CORDIC
  // ===========================================================================

  logic                      disp_valid;
  logic signed [PHASE_W-1:0] disp_phase;
  logic [MAG_W-1:0]          disp_magnitude;
  logic [EXP_W-1:0]          disp_exponent;

  slice_cordic u_cordic (
    .fe_clk         (fe_clk),
    .rst_n          (rst_n),
    .start          (start_beat),
    .bin_valid      (bin_valid),
    .bin_i          (bin_i),
    .bin_q          (bin_q),
    .disp_valid     (disp_valid),
    .disp_phase     (disp_phase),
    .disp_magnitude (disp_magnitude),
    .disp_exponent  (disp_exponent)
  );

  // ===========================================================================
  // Ensemble writer
  // ===========================================================================

  slice_ens_wr u_ens_wr (
    .fe_clk         (fe_clk),
    .rst_n          (rst_n),
    .start          (start_beat),
    .disp_valid     (disp_valid),
    .disp_phase     (disp_phase),
    .disp_magnitude (disp_magnitude),
    .disp_exponent  (disp_exponent),
    .load_done      (load_done),
    .ens_ce         (ens_ce),
    .ens_we         (ens_we),
    .ens_addr       (ens_addr),
    .ens_wdata      (ens_wdata),
    .ens_rdata      (ens_rdata)
  );

endmodule
