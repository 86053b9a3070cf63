// -----------------------------------------------------------------------------
// slice_ring_node.sv : slice ring node and status crossing
// -----------------------------------------------------------------------------

module slice_ring_node
  import swe_pkg::*;
(
  input  logic              core_clk,
  input  logic [RING_W-1:0] ensembles,
  input  logic [RING_W-1:0] restarts,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data
);

  localparam logic [RING_W-1:0] SLICE_ID       = 16'h5353;
  localparam logic [8:0]        ADDR_ID        = 9'h000;
  localparam logic [8:0]        ADDR_ENSEMBLES = 9'h008;
  localparam logic [8:0]        ADDR_RESTARTS  = 9'h009;

  localparam logic [1:0]        READ_ZERO      = 2'd0;
  localparam logic [1:0]        READ_ID        = 2'd1;
  localparam logic [1:0]        READ_ENSEMBLES = 2'd2;
  localparam logic [1:0]        READ_RESTARTS  = 2'd3;

  logic [2*RING_W-1:0] status_hold;
  logic                status_req;
  logic                status_ack_core;
  logic                status_req_ring;
  logic                status_ack;
  logic                status_armed;
  logic [RING_W-1:0]   status_ensembles;
  logic [RING_W-1:0]   status_restarts;

  logic                in_valid;
  logic [RING_W-1:0]   in_data;
  logic                data_next;
  logic                header_write;
  logic                header_done;
  logic [NODE_W-1:0]   header_node;
  logic [8:0]          header_address;
  logic                target;
  logic                access_error;
  logic [1:0]          address_select;
  logic [RING_W-1:0]   header_word;
  logic                read_replace;
  // Kept in binary, because synthesis would recode it one-hot and the
  // comparison with the RTL could not pair its bits.
  (* fsm_encoding = "none" *)
  logic [1:0]          read_select;
  logic [RING_W-1:0]   read_word;
  logic [RING_W-1:0]   node_word;

  // ---------------------------------------------------------------------------
  // Status crossing, core side
  // ---------------------------------------------------------------------------

  // The word is reloaded and the request toggled whenever no request is
  // pending. The core reset leaves this side alone, so that a pending word
  // stays stable. The request toggles by branches, not by inversion, so that
  // an unknown start state resolves in a four-state simulation.
  always_ff @(posedge core_clk) begin
    if (status_req != status_ack_core) begin
      status_req <= status_req;
    end else if (status_req) begin
      status_hold <= {restarts, ensembles};
      status_req  <= 1'b0;
    end else begin
      status_hold <= {restarts, ensembles};
      status_req  <= 1'b1;
    end
  end

  // Never reset, so that the core always sees the ring's acknowledge.
  sync_2ff u_ack_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (status_ack),
    .sync_out (status_ack_core)
  );

  // ---------------------------------------------------------------------------
  // Status crossing, ring side
  // ---------------------------------------------------------------------------

  sync_2ff u_req_sync (
    .clk      (ring_clk),
    .rst      (!ring_rst_n),
    .async_in (status_req),
    .sync_out (status_req_ring)
  );

  // The first request after a ring reset may carry a word that the core held
  // through the reset, so it is acknowledged and not copied.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack       <= 1'b0;
      status_armed     <= 1'b0;
      status_ensembles <= '0;
      status_restarts  <= '0;
    end else if (status_req_ring != status_ack) begin
      status_ack   <= status_req_ring;
      status_armed <= 1'b1;
      if (status_armed) begin
        status_ensembles <= status_hold[RING_W-1:0];
        status_restarts  <= status_hold[2*RING_W-1:RING_W];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------------

  // Input register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Word framing
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_next <= 1'b0;
    end else if (in_valid) begin
      data_next <= !data_next;
    end
  end

  // Header decode
  assign header_write   = in_data[15];
  assign header_done    = in_data[14];
  assign header_node    = in_data[12:9];
  assign header_address = in_data[8:0];

  assign target = !header_done && header_node == '0;

  always_comb begin
    case (header_address)
      ADDR_ID:        address_select = READ_ID;
      ADDR_ENSEMBLES: address_select = READ_ENSEMBLES;
      ADDR_RESTARTS:  address_select = READ_RESTARTS;
      default:        address_select = READ_ZERO;
    endcase
  end

  // Every slice register is read-only.
  assign access_error = header_write || address_select == READ_ZERO;

  always_comb begin
    header_word = in_data;
    if (target) begin
      header_word[14] = 1'b1;
      header_word[13] = in_data[13] || access_error;
    end else if (!header_done) begin
      header_word[12:9] = header_node - 1'b1;
    end
  end

  // Read of the target
  always_ff @(posedge ring_clk) begin
    if (in_valid && !data_next) begin
      read_replace <= target && !header_write;
      read_select  <= address_select;
    end
  end

  always_comb begin
    case (read_select)
      READ_ID:        read_word = SLICE_ID;
      READ_ENSEMBLES: read_word = status_ensembles;
      READ_RESTARTS:  read_word = status_restarts;
      default:        read_word = '0;
    endcase
  end

  always_comb begin
    if (!data_next) begin
      node_word = header_word;
    end else if (read_replace) begin
      node_word = read_word;
    end else begin
      node_word = in_data;
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= node_word;
  end

endmodule
