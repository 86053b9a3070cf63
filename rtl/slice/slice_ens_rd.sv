// -----------------------------------------------------------------------------
// slice_ens_rd.sv : ensemble read, series registers and pair sequence
// -----------------------------------------------------------------------------

module slice_ens_rd
  import swe_pkg::*;
(
  input  logic                          be_clk,
  input  logic                          rst_n,
  input  logic                          corr_start,
  input  logic                          room,
  output logic                          pair_start,
  output logic                          ens_ce,
  output logic [ADDR_W-1:0]             ens_addr,
  input  logic [ENS_MACROS*ENS_W-1:0]   ens_rdata,
  output logic                          op_valid,
  output logic                          op_final,
  output logic [5:0]                    op_frame,
  output logic [1:0]                    op_pass,
  output logic [SERIES_W-1:0]           series_a,
  output logic [FRAMES*SERIES_W-1:0]    series_b
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int         SAMPLES      = ENS_MACROS * ENS_W / PHASE_W;
  localparam int         LAST_PASS    = PASSES - 1;
  localparam int         LAST_PAIR    = PAIRS - 1;
  localparam int         LAST_BIN     = BINS - 1;
  localparam int         PRIME_SHIFT  = FRAMES - 2;
  localparam logic [5:0] PHASE_DECIDE = 6'd59;
  localparam logic [5:0] PHASE_FETCH  = 6'd60;
  localparam logic [5:0] PHASE_FOLLOW = 6'd62;
  localparam logic [5:0] PHASE_ARM    = 6'd62;
  localparam logic [5:0] PHASE_PRIMED = 6'd62;
  localparam logic [5:0] PHASE_TURN   = 6'd63;
  localparam logic [4:0] BIN_BEFORE   = 5'd31;

  logic                  running;
  logic                  pending;
  logic                  phantom;
  logic [5:0]            phase;
  logic [1:0]            pass;
  logic [1:0]            pair;
  logic [4:0]            bin;
  logic                  last_pass;
  logic                  pair_end;
  logic                  bin_end;
  logic                  start_due;
  logic                  prime_due;
  logic                  follow_due;
  logic                  load_start;
  logic                  load_prime;
  logic                  shift_a;
  logic                  shift_b;

  logic                  fetch;
  logic                  fetch_follow;
  logic [2:0]            fetch_line;
  logic [4:0]            fetch_bin;
  logic [6:0]            fetch_pixel;

  logic [SAMPLES-1:0][SERIES_W-1:0] rounded;
  logic [SAMPLES-1:0][SERIES_W-1:0] staged;
  logic [FRAMES-1:0][SERIES_W-1:0]  fetched;
  logic [FRAMES-1:0][SERIES_W-1:0]  ring_a;
  logic [FRAMES-1:0][SERIES_W-1:0]  ring_b;

  // ---------------------------------------------------------------------------
  // Pair sequence
  // ---------------------------------------------------------------------------

  // The phase counts every cycle and is the rotation of ring B. Series move
  // only at the end of a cycle with phase 63, where ring B is one step before
  // home, so ring A takes it with no realignment; a stalled start waits for
  // the next such cycle. Each move is decided at phase 59, in time to fetch
  // its series. corr_start enters a phantom pair 3 of the bin before bin 0,
  // whose end primes bin 0 the same way as every later bin.

  assign last_pass = (pass == LAST_PASS[1:0]);
  assign pair_end  = running & last_pass & (phase == PHASE_TURN);
  assign bin_end   = running & last_pass & (pair == LAST_PAIR[1:0]) & (bin != LAST_BIN[4:0]);

  always_ff @(posedge be_clk) begin
    if (!rst_n) begin
      start_due  <= 1'b0;
      prime_due  <= 1'b0;
      follow_due <= 1'b0;
      load_start <= 1'b0;
      load_prime <= 1'b0;
      shift_a    <= 1'b1;
      shift_b    <= 1'b1;
    end else begin
      if (phase == PHASE_DECIDE) begin
        start_due  <= room & (pending | (running & last_pass & (pair != LAST_PAIR[1:0])));
        prime_due  <= bin_end;
        follow_due <= bin_end & room;
      end else if (phase == PHASE_TURN) begin
        start_due  <= prime_due & follow_due;
        prime_due  <= 1'b0;
        follow_due <= 1'b0;
      end

      load_start <= start_due & (phase == PHASE_ARM);
      load_prime <= prime_due & (phase == PHASE_ARM);
      shift_a    <= !(start_due & (phase == PHASE_ARM));
      shift_b    <= !((start_due | prime_due) & (phase == PHASE_ARM));
    end
  end

  always_ff @(posedge be_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pending <= 1'b0;
      phantom <= 1'b0;
    end else if (corr_start) begin
      running <= 1'b1;
      phantom <= 1'b1;
    end else if (load_start) begin
      running <= 1'b1;
      pending <= 1'b0;
    end else if (pair_end) begin
      running <= 1'b0;
      pending <= (pair != LAST_PAIR[1:0]) | load_prime;
      phantom <= 1'b0;
    end
  end

  always_ff @(posedge be_clk) begin
    if (corr_start) begin
      phase <= PHASE_DECIDE;
      pass  <= LAST_PASS[1:0];
      pair  <= LAST_PAIR[1:0];
      bin   <= BIN_BEFORE;
    end else if (load_prime) begin
      phase <= PHASE_PRIMED;
      pair  <= '0;
      bin   <= bin + 5'd1;
    end else begin
      phase <= phase + 6'd1;

      if (load_start) begin
        pass <= '0;
      end else if (running & (phase == PHASE_TURN) & !last_pass) begin
        pass <= pass + 2'd1;
      end

      if (pair_end) begin
        pair <= pair + 2'd1;
      end
    end
  end

  assign pair_start = load_start;
  assign op_valid   = running & !phantom;
  assign op_final   = (bin == LAST_BIN[4:0]) & (pair == LAST_PAIR[1:0]);
  assign op_frame   = phase;
  assign op_pass    = pass;

  // ---------------------------------------------------------------------------
  // Macro reads
  // ---------------------------------------------------------------------------

  // A move fetches its series at phases 60 and 61. A prime with room for
  // pair 0 also fetches that pair's series B at phases 62 and 63, which pair
  // 0 takes two cycles after the prime.

  assign fetch        = (start_due | prime_due) & (phase[5:1] == PHASE_FETCH[5:1]);
  assign fetch_follow = follow_due & (phase[5:1] == PHASE_FOLLOW[5:1]);

  always_comb begin
    if (prime_due) begin
      fetch_line = {2'b00, fetch_follow};
      fetch_bin  = bin + 5'd1;
    end else begin
      fetch_line = {1'b0, pair} + {1'b0, !pending, pending};
      fetch_bin  = bin;
    end
  end

  assign fetch_pixel = fetch_line * 7'(BINS) + {2'b00, fetch_bin};

  always_ff @(posedge be_clk) begin
    if (!rst_n) begin
      ens_ce <= 1'b0;
    end else begin
      ens_ce <= fetch | fetch_follow;
    end
  end

  always_ff @(posedge be_clk) begin
    ens_addr <= {fetch_pixel, phase[0]};
  end

  // ---------------------------------------------------------------------------
  // Rounding
  // ---------------------------------------------------------------------------

  // The rounding is the upper 12 bits plus a carry, with the saturation
  // folded into the carry, so that the path from the macros stays short.
  function automatic logic [SERIES_W-1:0] round_sample(input logic [PHASE_W-1:0] value);
    logic [SERIES_W-1:0] upper;
    logic                top;
    logic                bottom;
    logic                carry;
    upper  = value[PHASE_W-1:4];
    top    = (upper == 12'h7ff);
    bottom = (value[PHASE_W-1:3] == 13'h1000) & (value[2:0] != 3'd0);
    carry  = (value[3] & !top) | bottom;
    return upper + {{(SERIES_W-1){1'b0}}, carry};
  endfunction

  // The first read of a series waits one cycle in the staging register, and
  // the second goes from the macros straight into ring B with it.

  for (genvar s = 0; s < SAMPLES; s++) begin : g_round
    assign rounded[s] = round_sample(ens_rdata[PHASE_W*s +: PHASE_W]);
  end

  always_ff @(posedge be_clk) begin
    for (int s = 0; s < SAMPLES; s++) begin
      staged[s] <= rounded[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Series registers
  // ---------------------------------------------------------------------------

  // A prime loads ring B two steps before home, because two cycles pass
  // before the start of pair 0 moves it into ring A. Each source has its own
  // registered select, so that a bit maps to one AND-OR cell.

  for (genvar f = 0; f < FRAMES; f++) begin : g_frame
    localparam int SAMPLE = 8 * (f / 16) + f % 8;
    localparam int HALF   = (f / 8) % 2;

    if (HALF == 0) begin : g_first
      assign fetched[f] = staged[SAMPLE];
    end else begin : g_second
      assign fetched[f] = rounded[SAMPLE];
    end

    assign series_b[SERIES_W*f +: SERIES_W] = ring_b[f];
  end

  // The series arrays are packed so that synthesis and the RTL name their
  // registers alike.
  always_ff @(posedge be_clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      ring_b[f] <= (fetched[(f + PRIME_SHIFT) % FRAMES] & {SERIES_W{load_prime}})
                   | (fetched[f] & {SERIES_W{load_start}})
                   | (ring_b[(f + 1) % FRAMES] & {SERIES_W{shift_b}});
      ring_a[f] <= (ring_b[(f + 1) % FRAMES] & {SERIES_W{load_start}})
                   | (ring_a[(f + 1) % FRAMES] & {SERIES_W{shift_a}});
    end
  end

  assign series_a = ring_a[0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge be_clk) begin
    if (rst_n) begin
      assert (!(corr_start & (running | pending))) else $error("corr_start while correlating");
      assert (!(load_start & !(running | pending))) else $error("pair start while idle");
      assert (!(load_prime & !pair_end)) else $error("prime away from a pair end");
      assert ((load_start + load_prime + shift_b) == 1) else $error("ring B select not one-hot");
    end
  end

endmodule
