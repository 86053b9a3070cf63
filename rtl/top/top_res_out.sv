// -----------------------------------------------------------------------------
// top_res_out.sv : result queue, port registers and counters
// -----------------------------------------------------------------------------

module top_res_out
  import swe_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              rst_n_early,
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

  // The queue's two entries and the two port entries hold four results, so
  // the sink can hold res_ready low for about 36 cycles before the
  // regression waits.
  localparam int         DEPTH      = 2;
  localparam logic [1:0] COUNT_FULL = 2'(DEPTH);

  logic [RES_W:0] entry [DEPTH];
  logic           write_slot;
  logic           read_slot;
  logic [1:0]     count;
  logic           load;
  logic [RES_W:0] port_entry [2];
  logic [1:0]     port_valid;
  logic           port_head;
  logic           port_tail;
  logic           port_open;
  logic           taken;
  logic           counted;
  logic           counted_last;

  // ===========================================================================
  // Queue
  // ===========================================================================

  // The queue pops into the port entry at the tail whenever that is empty, a
  // decision made from registers alone, so res_ready stays off the pop logic
  // and off the enables of the result registers.
  assign full = (count == COUNT_FULL);
  assign load = (count != 2'd0) & !port_valid[port_tail];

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
  // Port entries
  // ===========================================================================

  // Two entries used in turn. The one at the head drives the port and holds
  // its result until res_valid and res_ready meet. res_ready reaches only
  // the head pointer, the valid flags and the counters' register.
  assign taken = res_valid & res_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_head  <= 1'b0;
      port_tail  <= 1'b0;
    end else begin
      port_head <= port_head ^ taken;
      port_tail <= port_tail ^ load;
      for (int i = 0; i < 2; i++) begin
        if (load && port_tail == 1'(i)) begin
          port_valid[i] <= 1'b1;
        end else if (taken && port_head == 1'(i)) begin
          port_valid[i] <= 1'b0;
        end
      end
    end
  end

  // The last flags are reset, so that res_last is known from the first edge
  // after reset.
  for (genvar i = 0; i < 2; i++) begin : g_port
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        port_entry[i][RES_W] <= 1'b0;
      end else if (load && port_tail == 1'(i)) begin
        port_entry[i][RES_W] <= entry[read_slot][RES_W];
      end
    end

    always_ff @(posedge core_clk) begin
      if (load && port_tail == 1'(i)) begin
        port_entry[i][RES_W-1:0] <= entry[read_slot][RES_W-1:0];
      end
    end
  end

  // Closing register, low from the edge after the pipeline's first stage
  // falls and three edges before the reset reaches this unit, so that the
  // port closes on a clock edge and no result is taken once a core reset
  // has begun.
  always_ff @(posedge core_clk) begin
    port_open <= rst_n_early;
  end

  assign res_valid = port_valid[port_head] & port_open;
  assign res_last  = port_entry[port_head][RES_W];
  assign res_data  = port_entry[port_head][RES_W-1:0];

  // ===========================================================================
  // Counters
  // ===========================================================================

  // The counters count transfers from a registered copy of taken, one cycle
  // late, so that the 16-bit increments stay off the res_ready input path.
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
      queue_overflow      : assert (!(push && full));
      port_overrun        : assert (!(load && port_valid[port_tail]));
    end
  end

endmodule
