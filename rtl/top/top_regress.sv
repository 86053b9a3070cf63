// -----------------------------------------------------------------------------
// top_regress.sv : window slope and quality of each bin
// -----------------------------------------------------------------------------

module top_regress
  import swe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          buffer_full,
  input  logic [1:0]          buffer_last,
  output logic                read_buffer,
  output logic [2:0]          read_slice,
  output logic                read_pop,
  input  logic [DLY_W-1:0]    read_word,
  output logic                release_buffer,
  input  logic [15:0]         k_speed,
  input  logic [15:0]         k_mod,
  input  logic [15:0]         slope_floor,
  output logic [3:0]          phase,
  output logic                busy,
  output logic                window_valid,
  output logic                window_last,
  output logic [21:0]         window_slope,
  output logic [QUAL_W-1:0]   window_quality,
  output logic [15:0]         bin_k_speed,
  output logic [15:0]         bin_k_mod,
  output logic [15:0]         bin_floor
);

  // A bin takes 26 slots of nine cycles: one that loads delays 0 to 7, then
  // one for each window. The ring holds delays j to j+7 of window j. It
  // rotates once a cycle during phases 0 to 7, which feeds delays j to j+6 to
  // the accumulator in turn, and at phase 8 it drops delay j and takes j+8.
  localparam logic [3:0] SLOT_END    = 4'd8;
  localparam logic [4:0] LAST_WINDOW = 5'(WINDOWS - 1);
  localparam logic [4:0] LAST_READ   = 5'(WINDOWS - 3);
  localparam logic [4:0] LAST_DELAY  = 5'(SLICES * PAIRS - 2);
  localparam int         RING        = 8;
  localparam int         SUM_W       = 23;

  logic [3:0]              next_phase;
  logic                    slot_start;
  logic                    slot_end;
  logic                    start;
  logic                    filling;
  logic                    load_slot;
  logic [4:0]              window;
  logic [4:0]              read_count;
  logic                    bin_last;
  logic [RING-1:0][DLY_W-1:0] ring;
  logic signed [SUM_W-1:0] delay;
  logic [QUAL_W-1:0]       quality;
  logic                    weight_used;
  logic                    weight_wide;
  logic                    weight_minus;
  logic                    weight_plus;
  logic signed [SUM_W-1:0] coarse_term;
  logic signed [SUM_W-1:0] fine_term;
  logic signed [SUM_W-1:0] term;
  logic signed [SUM_W-1:0] base;
  logic signed [SUM_W-1:0] sum;
  logic [QUAL_W-1:0]       quality_min;
  logic [SUM_W-1:0]        magnitude;

  // ===========================================================================
  // Slot sequencer
  // ===========================================================================

  assign slot_start = (phase == 4'd0);
  assign slot_end   = (phase == SLOT_END);
  assign start      = slot_start & !busy & buffer_full[read_buffer];
  assign load_slot  = start | filling;
  assign next_phase = slot_end ? 4'd0 : phase + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else begin
      phase <= next_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      filling     <= 1'b0;
      window      <= '0;
      read_buffer <= 1'b0;
    end else if (start) begin
      busy    <= 1'b1;
      filling <= 1'b1;
    end else if (slot_end && filling) begin
      filling <= 1'b0;
    end else if (slot_end && busy) begin
      if (window == LAST_WINDOW) begin
        busy        <= 1'b0;
        window      <= '0;
        read_buffer <= !read_buffer;
      end else begin
        window <= window + 5'd1;
      end
    end
  end

  // Scale set of the bin
  // The set changes only at the end of a load slot's phase 0, and a load
  // slot hands on no window, so at phase 0 of any slot it still belongs to
  // the window in the window register.
  always_ff @(posedge clk) begin
    if (start) begin
      bin_last    <= buffer_last[read_buffer];
      bin_k_speed <= k_speed;
      bin_k_mod   <= k_mod;
      bin_floor   <= slope_floor;
    end
  end

  // ===========================================================================
  // Delay read
  // ===========================================================================

  // The load slot takes the head at phase 0 without removing it, so that its
  // last eight cycles leave delays 0 to 7 in the ring.
  assign read_pop       = load_slot ? !slot_start : (busy & slot_end & window <= LAST_READ);
  assign read_slice     = read_count[4:2];
  assign release_buffer = read_pop & (read_count == LAST_DELAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (release_buffer) begin
      read_count <= '0;
    end else if (read_pop) begin
      read_count <= read_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < RING - 1; n++) begin
      ring[n] <= ring[n + 1];
    end
    ring[RING - 1] <= (load_slot || slot_end) ? read_word : ring[0];
  end

  assign delay   = SUM_W'($signed(ring[0][DELAY_W-1:0]));
  assign quality = ring[0][DLY_W-1:DELAY_W];

  // ===========================================================================
  // Weighted sum
  // ===========================================================================

  // The window's slope sum is 7, 12, 15, 16, 15, 12, 7 times delays j to j+6,
  // each weight formed as 8 or 16 times the delay plus -1, 0 or 4 times it.
  // The weight is decoded a cycle ahead and the term is registered, so the
  // sum takes delay j at phase 1 and delay j+6 at phase 7.
  always_ff @(posedge clk) begin
    weight_used  <= (next_phase < 4'd7);
    weight_wide  <= (next_phase >= 4'd2) & (next_phase <= 4'd4);
    weight_minus <= (next_phase == 4'd0) | (next_phase == 4'd2) | (next_phase == 4'd4) | (next_phase == 4'd6);
    weight_plus  <= (next_phase == 4'd1) | (next_phase == 4'd5);
  end

  always_comb begin
    if (!weight_used) begin
      coarse_term = '0;
    end else if (weight_wide) begin
      coarse_term = delay <<< 4;
    end else begin
      coarse_term = delay <<< 3;
    end
  end

  always_comb begin
    if (weight_minus) begin
      fine_term = ~delay;
    end else if (weight_plus) begin
      fine_term = delay <<< 2;
    end else begin
      fine_term = '0;
    end
  end

  assign base = (phase == 4'd1) ? '0 : sum;

  always_ff @(posedge clk) begin
    term <= coarse_term + fine_term + SUM_W'(weight_minus);
    sum  <= base + term;
  end

  // Quality minimum
  always_ff @(posedge clk) begin
    if (slot_start) begin
      quality_min <= quality;
    end else if (phase < 4'd7 && quality < quality_min) begin
      quality_min <= quality;
    end
  end

  // ===========================================================================
  // Window register
  // ===========================================================================

  assign magnitude = (sum < 0) ? SUM_W'(-sum) : SUM_W'(sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (slot_end) begin
      window_valid <= busy & !filling;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      window_last    <= bin_last & (window == LAST_WINDOW);
      window_slope   <= magnitude[21:0];
      window_quality <= quality_min;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && slot_end && busy && !filling) begin
      slope_range : assert (magnitude <= SUM_W'(84 * 32768));
    end
    if (rst_n && read_pop) begin
      pop_of_full : assert (buffer_full[read_buffer]);
    end
  end

endmodule
