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

  // The queue's two entries, the skid register and the port register hold
  // four results, so the sink can hold res_ready low for about 36 cycles
  // before the regression waits.
  localparam int         DEPTH      = 2;
  localparam logic [1:0] COUNT_FULL = 2'(DEPTH);

  logic [RES_W:0] entry [DEPTH];
  logic           write_slot;
  logic           read_slot;
  logic [1:0]     count;
  logic           load;
  logic [RES_W:0] head;
  logic           skid_valid;
  logic [RES_W:0] skid;
  logic           port_valid;
  logic           port_open;
  logic           port_free;
  logic           port_load;
  logic           taken;
  logic           counted;
  logic           counted_last;

  // ===========================================================================
  // Queue
  // ===========================================================================

  // The queue pops into the skid register's slot whenever that is empty, a
  // decision made from registers alone, so res_ready stays off the pop logic.
  assign full = (count == COUNT_FULL);
  assign load = (count != 2'd0) & !skid_valid;
  assign head = entry[read_slot];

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
  // Skid and port registers
  // ===========================================================================

  // A popped result goes to the port register if that is free at the same
  // edge, and otherwise waits in the skid register, which the port register
  // empties first. The port register holds its result until res_valid and
  // res_ready meet.
  assign taken     = res_valid & res_ready;
  assign port_free = !port_valid | taken;

  always_ff @(posedge core_clk) begin
    if (!skid_valid) begin
      skid <= head;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid ? !port_free : load & !port_free;
      if (port_free) begin
        port_valid <= port_load;
      end
    end
  end

  assign port_load = port_free & (skid_valid | load);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_last <= 1'b0;
    end else if (port_load) begin
      res_last <= skid_valid ? skid[RES_W] : head[RES_W];
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_load) begin
      res_data <= skid_valid ? skid[RES_W-1:0] : head[RES_W-1:0];
    end
  end

  // Closing register, low from the edge after the pipeline's first stage
  // falls and three edges before the reset reaches this unit, so that the
  // port closes on a clock edge and no result is taken once a core reset
  // has begun.
  always_ff @(posedge core_clk) begin
    port_open <= rst_n_early;
  end

  assign res_valid = port_valid & port_open;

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
      skid_without_port   : assert (!skid_valid || port_valid);
    end
  end

endmodule
