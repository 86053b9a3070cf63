// -----------------------------------------------------------------------------
// slice_seq.sv : slice phases, clock-gate enables and status counters
// -----------------------------------------------------------------------------

module slice_seq
  import swe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start_beat,
  input  logic              load_done,
  input  logic              corr_done,
  output logic              load_allowed,
  output logic              corr_start,
  output logic              fe_enable,
  output logic              be_enable,
  output logic              ens_to_front,
  output logic              ens_to_back,
  output logic [RING_W-1:0] ensembles,
  output logic [RING_W-1:0] restarts
);

  logic loading;
  logic correlating;
  logic load_end;

  // Phases
  // A start beat in the cycle of load_done restarts the load, so it wins.
  assign load_end = loading && load_done && !start_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else if (start_beat && !correlating) begin
      loading <= 1'b1;
    end else if (load_end) begin
      loading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correlating <= 1'b0;
    end else if (load_end) begin
      correlating <= 1'b1;
    end else if (corr_done) begin
      correlating <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_start <= 1'b0;
    end else begin
      corr_start <= load_end;
    end
  end

  assign load_allowed = !correlating;
  assign ens_to_front = loading;
  assign ens_to_back  = correlating;

  // Clock-gate enables
  // Both gates are open in reset, so that the gated registers see it. The
  // front end must also capture at the end of the start beat's own cycle.
  assign fe_enable = !rst_n || start_beat || loading;
  assign be_enable = !rst_n || correlating;

  // Status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ensembles <= '0;
    end else if (corr_done) begin
      ensembles <= ensembles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarts <= '0;
    end else if (start_beat && loading) begin
      restarts <= restarts + 1'b1;
    end
  end

endmodule
