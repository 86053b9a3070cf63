// -----------------------------------------------------------------------------
// top_fit.sv : delay intake, speed fit and result stream
// -----------------------------------------------------------------------------

module top_fit
  import swe_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              rst_n_early,
  input  logic              scan_en,

  input  logic              dly_valid,
  output logic              dly_ready,
  input  logic [2:0]        dly_slice,
  input  logic              dly_last,
  input  logic [DLY_W-1:0]  dly_data,

  input  logic [15:0]       k_speed,
  input  logic [15:0]       k_mod,
  input  logic [15:0]       slope_floor,

  output logic              res_valid,
  input  logic              res_ready,
  output logic              res_last,
  output logic [RES_W-1:0]  res_data,

  output logic [15:0]       results_count,
  output logic [15:0]       ensembles_count
);

  localparam logic [1:0] LAST_PAIR  = 2'(PAIRS - 1);
  localparam logic [2:0] LAST_SLICE = 3'(SLICES - 1);

  logic [1:0]          slice_pair   [SLICES];
  logic [SLICES-1:0]   slice_buffer;
  logic [SLICES-1:0]   slice_done   [2];
  logic [1:0]          buffer_full;
  logic [1:0]          buffer_last;
  logic [DLY_W-1:0]    buffer_head  [2][SLICES];

  logic                word_buffer;
  logic [1:0]          word_pair;
  logic                landing_valid;
  logic [2:0]          landing_slice;
  logic                landing_last;
  logic [DLY_W-1:0]    landing_data;
  logic                accept;
  logic                drain;
  logic                store;
  logic                share_end;

  logic                fit_clk;
  logic                fit_busy;
  logic                fit_enable;
  logic                read_buffer;
  logic [2:0]          read_slice;
  logic                read_pop;
  logic [DLY_W-1:0]    read_word;
  logic                release_buffer;
  logic                pop;
  logic                release_now;
  logic [3:0]          phase;
  logic                regress_busy;
  logic                window_valid;
  logic                window_last;
  logic [21:0]         window_slope;
  logic [QUAL_W-1:0]   window_quality;
  logic [15:0]         bin_k_speed;
  logic [15:0]         bin_k_mod;
  logic [15:0]         bin_floor;
  logic                result_full;
  logic                result_valid;
  logic                result_push;
  logic                result_hold;
  logic                result_last;
  logic [RES_W-1:0]    result_data;

  // ===========================================================================
  // Delay intake
  // ===========================================================================

  // The landing register takes a word whenever it is empty or moves on in
  // the same cycle, so dly_ready depends on registers alone. A word moves
  // into its buffer while its slice's share of that buffer is still open.
  assign dly_ready = rst_n & (!landing_valid | drain);
  assign accept    = dly_valid & dly_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
    end else if (accept) begin
      landing_valid <= 1'b1;
    end else if (drain) begin
      landing_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      landing_slice <= dly_slice;
      landing_last  <= dly_last;
      landing_data  <= dly_data;
    end
  end

  // Each slice has its own pair count and bin parity, so the slices' words
  // may interleave in any order within a bin.
  assign word_buffer = slice_buffer[landing_slice];
  assign word_pair   = slice_pair[landing_slice];
  assign share_end   = landing_last | (word_pair == LAST_PAIR);
  assign drain       = landing_valid & !slice_done[word_buffer][landing_slice];
  assign store       = drain & !(landing_slice == LAST_SLICE & word_pair == LAST_PAIR);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        slice_pair[k] <= '0;
      end
      slice_buffer <= '0;
    end else if (drain) begin
      if (landing_last) begin
        slice_pair[landing_slice]   <= '0;
        slice_buffer[landing_slice] <= 1'b0;
      end else begin
        slice_pair[landing_slice] <= word_pair + 2'd1;
        if (word_pair == LAST_PAIR) begin
          slice_buffer[landing_slice] <= !word_buffer;
        end
      end
    end
  end

  // Buffer state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        slice_done[b]  <= '0;
        buffer_last[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_now && read_buffer == b[0]) begin
          slice_done[b]  <= '0;
          buffer_last[b] <= 1'b0;
        end else if (drain && word_buffer == b[0]) begin
          if (share_end) begin
            slice_done[b][landing_slice] <= 1'b1;
          end
          if (landing_last) begin
            buffer_last[b] <= 1'b1;
          end
        end
      end
    end
  end

  assign buffer_full[0] = &slice_done[0];
  assign buffer_full[1] = &slice_done[1];

  // Delay buffers
  // Each slice's share of a bin is a short shift register that takes its
  // words in order and gives them back head first. Delay 31 pairs slice 7's
  // last line with zeros and is not stored, so slice 7 has three entries.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < SLICES; k++) begin : g_share
      localparam int DEPTH = (k == SLICES - 1) ? PAIRS - 1 : PAIRS;

      logic [DLY_W-1:0] entry [DEPTH];
      logic             shift;

      assign shift = (store & word_buffer == b[0] & landing_slice == k[2:0])
                   | (pop & read_buffer == b[0] & read_slice == k[2:0]);

      always_ff @(posedge core_clk) begin
        if (shift) begin
          for (int n = 0; n < DEPTH - 1; n++) begin
            entry[n] <= entry[n + 1];
          end
          entry[DEPTH - 1] <= landing_data;
        end
      end

      assign buffer_head[b][k] = entry[0];
    end
  end

  assign read_word = buffer_head[read_buffer][read_slice];

  // The gated side asks for a pop or a release from registers that hold
  // while the gate is closed, so each counts only in a cycle that the gate
  // lets through.
  assign pop         = read_pop & fit_enable;
  assign release_now = release_buffer & fit_enable;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  // The gate also closes while a result waits for room in the queue, which
  // holds the whole datapath without enables. It is open during reset so
  // that the gated registers see it.
  assign fit_busy   = (buffer_full != 2'b00) | regress_busy | window_valid | result_valid;
  assign fit_enable = !rst_n | (fit_busy & !result_hold);

  clock_gate u_fit_gate (
    .clk         (core_clk),
    .enable      (fit_enable),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  // ===========================================================================
  // Regression, speed and modulus
  // ===========================================================================

  top_regress u_regress (
    .clk            (fit_clk),
    .rst_n          (rst_n),
    .buffer_full    (buffer_full),
    .buffer_last    (buffer_last),
    .read_buffer    (read_buffer),
    .read_slice     (read_slice),
    .read_pop       (read_pop),
    .read_word      (read_word),
    .release_buffer (release_buffer),
    .k_speed        (k_speed),
    .k_mod          (k_mod),
    .slope_floor    (slope_floor),
    .phase          (phase),
    .busy           (regress_busy),
    .window_valid   (window_valid),
    .window_last    (window_last),
    .window_slope   (window_slope),
    .window_quality (window_quality),
    .bin_k_speed    (bin_k_speed),
    .bin_k_mod      (bin_k_mod),
    .bin_floor      (bin_floor)
  );

  top_speed_div u_speed_div (
    .clk            (fit_clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .window_valid   (window_valid),
    .window_last    (window_last),
    .window_slope   (window_slope),
    .window_quality (window_quality),
    .bin_k_speed    (bin_k_speed),
    .bin_k_mod      (bin_k_mod),
    .bin_floor      (bin_floor),
    .result_full    (result_full),
    .result_valid   (result_valid),
    .result_push    (result_push),
    .result_hold    (result_hold),
    .result_last    (result_last),
    .result_data    (result_data)
  );

  // ===========================================================================
  // Result stream
  // ===========================================================================

  top_res_out u_res_out (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .rst_n_early     (rst_n_early),
    .push            (result_push),
    .push_last       (result_last),
    .push_data       (result_data),
    .full            (result_full),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_data        (res_data),
    .results_count   (results_count),
    .ensembles_count (ensembles_count)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    if (rst_n && drain) begin
      buffer_overwrite : assert (!buffer_full[word_buffer]);
    end
    if (rst_n && release_now) begin
      release_of_full : assert (buffer_full[read_buffer]);
    end
  end

endmodule
