// -----------------------------------------------------------------------------
// swe_top.sv : block top with eight slices
// -----------------------------------------------------------------------------

module swe_top
  import swe_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         ring_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_rst_n,
  input  logic                         iq_valid,
  input  logic                         iq_first,
  input  logic [SLICES*SAMPLE_W-1:0]   iq_data,
  output logic                         iq_ready,
  output logic                         res_valid,
  input  logic                         res_ready,
  output logic                         res_last,
  output logic [RES_W-1:0]             res_data,
  input  logic                         ring_in_valid,
  input  logic [RING_W-1:0]            ring_in_data,
  output logic                         ring_out_valid,
  output logic [RING_W-1:0]            ring_out_data,
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [TOP_CHAINS-1:0]        scan_in,
  output logic [TOP_CHAINS-1:0]        scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic [SLICES-1:0] core_rst_n_early;
  logic [SLICES-1:0] core_rst_n_slice;
  logic [SLICES-1:0] core_rst_n_column;
  logic              core_rst_n_west_early;
  logic              core_rst_n_west;
  logic              ring_rst_n_early;
  logic              ring_rst_n_slice;
  logic              ring_rst_n_top;

  top_rst_sync u_rst_sync (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .scan_mode         (scan_mode),
    .core_rst_n_early      (core_rst_n_early),
    .core_rst_n_slice      (core_rst_n_slice),
    .core_rst_n_column     (core_rst_n_column),
    .core_rst_n_west_early (core_rst_n_west_early),
    .core_rst_n_west       (core_rst_n_west),
    .ring_rst_n_early      (ring_rst_n_early),
    .ring_rst_n_slice      (ring_rst_n_slice),
    .ring_rst_n_top        (ring_rst_n_top)
  );

  // ===========================================================================
  // IQ distribution
  // ===========================================================================

  logic [SLICES-1:0]               lane_valid;
  logic [SLICES-1:0]               lane_first;
  logic [SLICES-1:0]               slice_iq_valid;
  logic [SLICES-1:0]               slice_iq_first;
  logic [SLICES-1:0][SAMPLE_W-1:0] slice_iq_data;
  logic [SLICES-1:0][SAMPLE_W-1:0] slice_nbr_data;
  logic                            all_last;

  top_iq_sched u_iq_sched (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n_column[SLICES/2-1]),
    .rst_n_early (core_rst_n_early[SLICES/2-1]),
    .iq_valid    (iq_valid),
    .iq_first    (iq_first),
    .iq_ready    (iq_ready),
    .all_last    (all_last),
    .lane_valid  (lane_valid),
    .lane_first  (lane_first)
  );

  for (genvar k = 0; k < SLICES; k++) begin : g_lane
    top_iq_lane u_iq_lane (
      .core_clk    (core_clk),
      .rst_n       (core_rst_n_column[k]),
      .lane_data   (iq_data[SAMPLE_W*k +: SAMPLE_W]),
      .beat_valid  (lane_valid[k]),
      .beat_first  (lane_first[k]),
      .slice_valid (slice_iq_valid[k]),
      .slice_first (slice_iq_first[k]),
      .slice_data  (slice_iq_data[k])
    );
  end

  for (genvar k = 0; k < SLICES - 1; k++) begin : g_nbr
    assign slice_nbr_data[k] = slice_iq_data[k+1];
  end

  assign slice_nbr_data[SLICES-1] = '0;

  // ===========================================================================
  // Slices
  // ===========================================================================

  logic [SLICES-1:0]                   slice_dly_valid;
  logic [SLICES-1:0]                   slice_dly_ready;
  logic [SLICES-1:0]                   slice_dly_last;
  logic [SLICES-1:0][DLY_W-1:0]        slice_dly_data;
  logic [SLICES:0]                     ring_valid;
  logic [SLICES:0][RING_W-1:0]         ring_data;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_in;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  swe_slice u_slice0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_slice[0]),
    .ring_rst_n     (ring_rst_n_slice),
    .iq_valid       (slice_iq_valid[0]),
    .iq_first       (slice_iq_first[0]),
    .iq_data        (slice_iq_data[0]),
    .iq_nbr_data    (slice_nbr_data[0]),
    .dly_valid      (slice_dly_valid[0]),
    .dly_ready      (slice_dly_ready[0]),
    .dly_last       (slice_dly_last[0]),
    .dly_data       (slice_dly_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[0]),
    .scan_out       (slice_scan_out[0])
  );

  swe_slice u_slice1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_slice[1]),
    .ring_rst_n     (ring_rst_n_slice),
    .iq_valid       (slice_iq_valid[1]),
    .iq_first       (slice_iq_first[1]),
    .iq_data        (slice_iq_data[1]),
    .iq_nbr_data    (slice_nbr_data[1]),
    .dly_valid      (slice_dly_valid[1]),
    .dly_ready      (slice_dly_ready[1]),
    .dly_last       (slice_dly_last[1]),
    .dly_data       (slice_dly_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[1]),
    .scan_out       (slice_scan_out[1])
  );

  swe_slice u_slice2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_slice[2]),
    .ring_rst_n     (ring_rst_n_slice),
    .iq_valid       (slice_iq_valid[2]),
    .iq_first       (slice_iq_first[2]),
    .iq_data        (slice_iq_data[2]),
    .iq_nbr_data    (slice_nbr_data[2]),
    .dly_valid      (slice_dly_valid[2]),
    .dly_ready      (slice_dly_ready[2]),
    .dly_last       (slice_dly_last[2]),
    .dly_data       (slice_dly_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[2]),
    .scan_out       (slice_scan_out[2])
  );

  swe_slice u_slice3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_slice[3]),
    .ring_rst_n     (ring_rst_n_slice),
    .iq_valid       (slice_iq_valid[3]),
    .iq_first       (slice_iq_first[3]),
    .iq_data        (slice_iq_data[3]),
    .iq_nbr_data    (slice_nbr_data[3]),
    .dly_valid      (slice_dly_valid[3]),
    .dly_ready      (slice_dly_ready[3]),
    .dly_last       (slice_dly_last[3]),
    .dly_data       (slice_dly_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[3]),
    .scan_out       (slice_scan_out[3])
  );

  swe_slice u_slice4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_slice[4]),
    .ring_rst_n     (ring_rst_n_slice),
    .iq_valid       (slice_iq_valid[4]),
    .iq_first       (slice_iq_first[4]),
    .iq_data        (slice_iq_data[4]),
    .iq_nbr_data    (slice_nbr_data[4]),
    .dly_valid      (slice_dly_valid[4]),
    .dly_ready      (slice_dly_ready[4]),
    .dly_last       (slice_dly_last[4]),
    .dly_data       (slice_dly_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[4]),
    .scan_out       (slice_scan_out[4])
  );

  swe_slice u_slice5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_slice[5]),
    .ring_rst_n     (ring_rst_n_slice),
    .iq_valid       (slice_iq_valid[5]),
    .iq_first       (slice_iq_first[5]),
    .iq_data        (slice_iq_data[5]),
    .iq_nbr_data    (slice_nbr_data[5]),
    .dly_valid      (slice_dly_valid[5]),
    .dly_ready      (slice_dly_ready[5]),
    .dly_last       (slice_dly_last[5]),
    .dly_data       (slice_dly_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[5]),
    .scan_out       (slice_scan_out[5])
  );

  swe_slice u_slice6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_slice[6]),
    .ring_rst_n     (ring_rst_n_slice),
    .iq_valid       (slice_iq_valid[6]),
    .iq_first       (slice_iq_first[6]),
    .iq_data        (slice_iq_data[6]),
    .iq_nbr_data    (slice_nbr_data[6]),
    .dly_valid      (slice_dly_valid[6]),
    .dly_ready      (slice_dly_ready[6]),
    .dly_last       (slice_dly_last[6]),
    .dly_data       (slice_dly_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[6]),
    .scan_out       (slice_scan_out[6])
  );

  swe_slice u_slice7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_slice[7]),
    .ring_rst_n     (ring_rst_n_slice),
    .iq_valid       (slice_iq_valid[7]),
    .iq_first       (slice_iq_first[7]),
    .iq_data        (slice_iq_data[7]),
    .iq_nbr_data    (slice_nbr_data[7]),
    .dly_valid      (slice_dly_valid[7]),
    .dly_ready      (slice_dly_ready[7]),
    .dly_last       (slice_dly_last[7]),
    .dly_data       (slice_dly_data[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[7]),
    .scan_out       (slice_scan_out[7])
  );

  // ===========================================================================
  // Delay collection and fit
  // ===========================================================================

  logic              dly_valid;
  logic              dly_ready;
  logic [2:0]        dly_slice;
  logic              dly_last;
  logic [DLY_W-1:0]  dly_data;
  logic [15:0]       k_speed;
  logic [15:0]       k_mod;
  logic [15:0]       slope_floor;
  logic [15:0]       results_count;
  logic [15:0]       ensembles_count;

  top_dly_collect u_dly_collect (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_column),
    .slice_dly_valid (slice_dly_valid),
    .slice_dly_last  (slice_dly_last),
    .slice_dly_data  (slice_dly_data),
    .slice_dly_ready (slice_dly_ready),
    .slice_start     (slice_iq_first),
    .all_last        (all_last),
    .dly_valid       (dly_valid),
    .dly_ready       (dly_ready),
    .dly_slice       (dly_slice),
    .dly_last        (dly_last),
    .dly_data        (dly_data)
  );

  top_fit u_fit (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_west),
    .rst_n_early     (core_rst_n_west_early),
    .scan_en         (scan_en),
    .dly_valid       (dly_valid),
    .dly_ready       (dly_ready),
    .dly_slice       (dly_slice),
    .dly_last        (dly_last),
    .dly_data        (dly_data),
    .k_speed         (k_speed),
    .k_mod           (k_mod),
    .slope_floor     (slope_floor),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_data        (res_data),
    .results_count   (results_count),
    .ensembles_count (ensembles_count)
  );

  // ===========================================================================
  // Register ring
  // ===========================================================================

  top_ring_top u_ring_top (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n_top),
    .ring_rst_n_early (ring_rst_n_early),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_west),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .node_out_valid   (ring_valid[0]),
    .node_out_data    (ring_data[0]),
    .return_valid     (ring_valid[SLICES]),
    .return_data      (ring_data[SLICES]),
    .k_speed          (k_speed),
    .k_mod            (k_mod),
    .slope_floor      (slope_floor),
    .results_count    (results_count),
    .ensembles_count  (ensembles_count)
  );

  // ===========================================================================
  // Scan chains
  // ===========================================================================

  // Core chain c runs through chain c of slices 0 to 3 and chain c + 4
  // through slices 4 to 7. Chain 9 runs through every slice's ring chain.
  localparam int HALF       = SLICES / 2;
  localparam int CORE_LINKS = SLICE_CHAINS - 1;
  localparam int RING_CHAIN = SLICE_CHAINS - 1;
  localparam int TOP_CORE   = TOP_CHAINS - 2;
  localparam int TOP_RING   = TOP_CHAINS - 1;

  for (genvar c = 0; c < CORE_LINKS; c++) begin : g_core_chain
    assign slice_scan_in[0][c]    = scan_in[c];
    assign slice_scan_in[HALF][c] = scan_in[c+HALF];
    assign scan_out[c]            = slice_scan_out[HALF-1][c];
    assign scan_out[c+HALF]       = slice_scan_out[SLICES-1][c];

    for (genvar k = 1; k < SLICES; k++) begin : g_link
      if (k != HALF) begin : g_next
        assign slice_scan_in[k][c] = slice_scan_out[k-1][c];
      end
    end
  end

  assign slice_scan_in[0][RING_CHAIN] = scan_in[TOP_RING];
  assign scan_out[TOP_RING]           = slice_scan_out[SLICES-1][RING_CHAIN];

  for (genvar k = 1; k < SLICES; k++) begin : g_ring_chain
    assign slice_scan_in[k][RING_CHAIN] = slice_scan_out[k-1][RING_CHAIN];
  end

  // The top's own core flip-flops join chain 8 when scan is inserted
  assign scan_out[TOP_CORE] = 1'b0;

endmodule
