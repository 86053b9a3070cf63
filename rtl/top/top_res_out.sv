// -----------------------------------------------------------------------------
// top_res_out.sv : result queue, port registers and counters
// -----------------------------------------------------------------------------

module top_res_out
  import swe_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              push,
  input  logic              push_last,
  input  logic [RES_W-1:0]  push_data,
  output logic              full,
  output logic              res_valid,
  input  logic              res_ready,
  output logic              res_last,
  output logic [RES_W-1:0]  res_data,
  output logic [15:0]       results_count,
  output logic [15:0]       ensembles_count
);

  // Two entries and the port register hold three results, so the sink can
  // pause for about 27 cycles before the regression waits.
  localparam int         DEPTH      = 2;
  localparam logic [1:0] COUNT_FULL = 2'(DEPTH);

  logic [RES_W:0] entry [DEPTH];
  logic           write_slot;
  logic           read_slot;
  logic [1:0]     count;
  logic           load;
  logic           taken;
  logic           counted;
  logic           counted_last;

  // ===========================================================================
  // Queue
  // ===========================================================================

  assign full  = (count == COUNT_FULL);
  assign load  = (count != 2'd0) & (!res_valid | res_ready);
  assign taken = res_valid & res_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      count      <= '0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ load;
      count      <= count + {1'b0, push} - {1'b0, load};
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      entry[write_slot] <= {push_last, push_data};
    end
  end

  // ===========================================================================
  // Port registers
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
      res_last  <= entry[read_slot][RES_W];
    end else if (taken) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      res_data <= entry[read_slot][RES_W-1:0];
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  // The counters follow a registered copy of the handshake, one cycle late,
  // because res_ready arrives with 355 ps of the period already spent and
  // the 16-bit increment does not fit behind it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      counted      <= 1'b0;
      counted_last <= 1'b0;
    end else begin
      counted      <= taken;
      counted_last <= taken & res_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      results_count   <= '0;
      ensembles_count <= '0;
    end else if (counted) begin
      results_count   <= results_count + 16'd1;
      ensembles_count <= ensembles_count + {15'd0, counted_last};
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      queue_overflow : assert (!(push && full));
    end
  end

endmodule
