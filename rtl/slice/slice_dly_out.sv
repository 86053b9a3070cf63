// -----------------------------------------------------------------------------
// slice_dly_out.sv : delay queue and delay port registers
// -----------------------------------------------------------------------------

module slice_dly_out
  import swe_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                pair_start,
  output logic                room,
  input  logic                push,
  input  logic                push_last,
  input  logic [DLY_W-1:0]    push_word,
  output logic                corr_done,
  output logic                dly_valid,
  output logic                dly_last,
  output logic [DLY_W-1:0]    dly_data,
  input  logic                dly_ready
);

  // Two entries keep the correlator running with the port always ready: a
  // pair starts while the delay of the one before is still in the peak unit.
  localparam logic [1:0] DEPTH = 2'd2;

  logic [DLY_W:0]   entry [2];
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       count;
  logic [1:0]       reserved;
  logic             ready_q;
  logic             pop;

  // ---------------------------------------------------------------------------
  // Queue and reservations
  // ---------------------------------------------------------------------------

  // A slot is reserved when its pair starts and freed when its delay leaves.

  assign room = (reserved != DEPTH);
  assign pop  = ready_q & (count != 2'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      count      <= '0;
      reserved   <= '0;
      corr_done  <= 1'b0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ pop;
      count      <= count + {1'b0, push} - {1'b0, pop};
      reserved   <= reserved + {1'b0, pair_start} - {1'b0, pop};
      corr_done  <= push & push_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      entry[write_slot] <= {push_last, push_word};
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      dly_valid <= 1'b0;
      dly_last  <= 1'b0;
    end else begin
      ready_q   <= dly_ready;
      dly_valid <= pop;
      dly_last  <= pop & entry[read_slot][DLY_W];
    end
  end

  always_ff @(posedge core_clk) begin
    dly_data <= entry[read_slot][DLY_W-1:0];
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(push & (count == DEPTH))) else $error("delay queue overflow");
      assert (!(pair_start & (reserved == DEPTH))) else $error("pair started without room");
      assert (count <= reserved) else $error("delay queue holds an unreserved delay");
    end
  end

endmodule
