// -----------------------------------------------------------------------------
// slice_peak.sv : lag peak, interpolation and quality
// -----------------------------------------------------------------------------

module slice_peak
  import swe_pkg::*;
(
  input  logic                          be_clk,
  input  logic                          rst_n,
  input  logic                          sums_valid,
  input  logic                          sums_final,
  input  logic [1:0]                    sums_pass,
  input  logic [LAG_MACS*CORR_W-1:0]    sums,
  input  logic [ENERGY_W-1:0]           energy,
  output logic                          push,
  output logic                          push_last,
  output logic [DLY_W-1:0]              push_word
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int LAST_PASS  = PASSES - 1;
  localparam int LAST_COUNT = LAGS - LAST_PASS * LAG_MACS;
  localparam int DIFF_W     = CORR_W + 1;
  localparam int DIV_W      = CORR_W + 1;
  localparam int FRAC_BITS  = 8;
  localparam int QUAL_BITS  = 9;
  localparam int SCALED_W   = DIV_W + 7;

  // Finish steps: the fraction takes 8 quotient bits, because it never
  // exceeds 128, and the quality 9, because 2 S[k] never exceeds EA + EB.
  localparam logic [4:0] STEP_DIFF  = 5'd0;
  localparam logic [4:0] STEP_SPAN  = 5'd1;
  localparam logic [4:0] STEP_SCALE = 5'd2;
  localparam logic [4:0] STEP_FRAC  = 5'd3;
  localparam logic [4:0] STEP_DELAY = STEP_FRAC + 5'(FRAC_BITS);
  localparam logic [4:0] STEP_QUAL  = STEP_DELAY + 5'd1;
  localparam logic [4:0] STEP_DONE  = STEP_QUAL + 5'(QUAL_BITS);

  logic [LAG_MACS-1:0][CORR_W-1:0] held;
  logic signed [CORR_W-1:0]     scan_value;
  logic [3:0]                   scan_count;
  logic [3:0]                   scan_lag;
  logic                         scan_busy;
  logic                         scan_tail;
  logic                         new_peak;
  logic                         final_pair;

  logic signed [CORR_W-1:0]     best;
  logic signed [CORR_W-1:0]     left;
  logic signed [CORR_W-1:0]     right;
  logic signed [CORR_W-1:0]     prior;
  logic [3:0]                   peak_lag;
  logic                         right_due;
  logic [ENERGY_W:0]            energy_sum;
  logic                         silent;

  logic                         finishing;
  logic [4:0]                   step;
  logic                         dividing;
  logic signed [DIFF_W-1:0]     rise;
  logic signed [DIFF_W-1:0]     fall;
  logic                         num_negative;
  logic [DIV_W-1:0]             remainder;
  logic [DIV_W-1:0]             divisor;
  logic [FRAC_BITS-1:0]         low;
  logic [QUAL_BITS-1:0]         quotient;
  logic [SCALED_W-1:0]          scaled;
  logic [DIV_W:0]               shifted;
  logic [DIV_W+1:0]             trial;
  logic                         fits;
  logic                         peak_inner;
  logic signed [FRAC_BITS:0]    frac;
  logic [DELAY_W-1:0]           delay;
  logic [QUAL_W-1:0]            quality;

  // ---------------------------------------------------------------------------
  // Lag scan
  // ---------------------------------------------------------------------------

  // The sums of a pass are held and scanned one lag a cycle, which ends long
  // before the next pass delivers. The first lag of a pair always takes the
  // peak, a later one only when strictly larger, so the lowest index wins.

  assign scan_value = held[0];
  assign scan_busy  = (scan_count != 4'd0);
  assign new_peak   = (scan_lag == 4'd0) | (scan_value > best);

  always_ff @(posedge be_clk) begin
    if (!rst_n) begin
      scan_count <= '0;
    end else if (sums_valid) begin
      scan_count <= (sums_pass == LAST_PASS[1:0]) ? 4'(LAST_COUNT) : 4'(LAG_MACS);
    end else if (scan_busy) begin
      scan_count <= scan_count - 4'd1;
    end
  end

  always_ff @(posedge be_clk) begin
    if (sums_valid) begin
      for (int i = 0; i < LAG_MACS; i++) begin
        held[i] <= sums[CORR_W*i +: CORR_W];
      end
      scan_lag   <= 4'(sums_pass * LAG_MACS);
      scan_tail  <= (sums_pass == LAST_PASS[1:0]);
      final_pair <= sums_final;
    end else begin
      for (int i = 0; i < LAG_MACS - 1; i++) begin
        held[i] <= held[i+1];
      end
      scan_lag <= scan_lag + 4'd1;
    end

    if (sums_valid & (sums_pass == 2'd0)) begin
      energy_sum <= {1'b0, energy};
      silent     <= (energy == '0);
    end else if (sums_valid & (sums_pass == 2'd1)) begin
      energy_sum <= energy_sum + {1'b0, energy};
      silent     <= silent | (energy == '0);
    end

    if (scan_busy) begin
      prior <= scan_value;
      if (new_peak) begin
        best      <= scan_value;
        peak_lag  <= scan_lag;
        left      <= prior;
        right_due <= 1'b1;
      end else if (right_due) begin
        right     <= scan_value;
        right_due <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Finish sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge be_clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      push      <= 1'b0;
    end else begin
      push <= finishing & (step == STEP_DONE);
      if (scan_busy & scan_tail & (scan_count == 4'd1)) begin
        finishing <= 1'b1;
      end else if (step == STEP_DONE) begin
        finishing <= 1'b0;
      end
    end
  end

  always_ff @(posedge be_clk) begin
    if (finishing) begin
      step <= step + 5'd1;
    end else begin
      step <= STEP_DIFF;
    end
  end

  // ---------------------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------------------

  // One restoring step a cycle. The fraction's dividend is |num| * 128 +
  // den / 2, which is below 256 den, so its upper part starts as the
  // remainder and the low byte is shifted in.

  assign dividing = ((step >= STEP_FRAC) & (step < STEP_DELAY))
                    | ((step >= STEP_QUAL) & (step < STEP_DONE));
  assign scaled   = {remainder, 7'd0} + SCALED_W'(divisor[DIV_W-1:1]);
  assign shifted  = {remainder, low[FRAC_BITS-1]};
  assign trial    = {1'b0, shifted} - {2'b00, divisor};
  assign fits     = !trial[DIV_W+1];

  always_ff @(posedge be_clk) begin
    rise <= DIFF_W'(best) - DIFF_W'(left);
    fall <= DIFF_W'(best) - DIFF_W'(right);

    if (finishing) begin
      if (step == STEP_SPAN) begin
        divisor      <= DIV_W'(rise + fall);
        remainder    <= (rise >= fall) ? DIV_W'(rise - fall) : DIV_W'(fall - rise);
        num_negative <= (rise < fall);
      end

      if (step == STEP_SCALE) begin
        remainder <= DIV_W'(scaled[SCALED_W-1:FRAC_BITS]);
        low       <= scaled[FRAC_BITS-1:0];
      end

      if (dividing) begin
        remainder <= fits ? trial[DIV_W-1:0] : shifted[DIV_W-1:0];
        low       <= {low[FRAC_BITS-2:0], 1'b0};
        quotient  <= {quotient[QUAL_BITS-2:0], fits};
      end

      if (step == STEP_DELAY) begin
        delay     <= silent ? '0 : {{5{!peak_lag[3]}}, peak_lag[2:0], 8'd0} + DELAY_W'(frac);
        remainder <= DIV_W'(best);
        divisor   <= DIV_W'(energy_sum);
        low       <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  assign peak_inner = (peak_lag != 4'd0) & (peak_lag != 4'(LAGS - 1));

  always_comb begin
    frac = '0;
    if (peak_inner) begin
      frac = num_negative ? -signed'({1'b0, quotient[FRAC_BITS-1:0]})
                          : signed'({1'b0, quotient[FRAC_BITS-1:0]});
    end
  end

  always_comb begin
    if (best <= 0) begin
      quality = '0;
    end else if (quotient[QUAL_BITS-1]) begin
      quality = '1;
    end else begin
      quality = quotient[QUAL_W-1:0];
    end
  end

  // The result holds from the end of the sequence until the next pair's first
  // sums arrive, long after the queue has taken it.
  assign push_word = {quality, delay};
  assign push_last = final_pair;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge be_clk) begin
    if (rst_n) begin
      assert (!(sums_valid & scan_busy)) else $error("lag sums before the scan ended");
      assert (!(sums_valid & finishing)) else $error("lag sums before the peak ended");
      if (finishing & (step == STEP_SCALE) & peak_inner) begin
        assert ((divisor != '0) & (remainder <= divisor)) else $error("interpolation out of range");
      end
      if (finishing & (step == STEP_QUAL) & (best > 0)) begin
        assert ({remainder, 1'b0} <= DIV_W'(energy_sum) + DIV_W'(energy_sum)) else $error("quality out of range");
      end
    end
  end

endmodule
