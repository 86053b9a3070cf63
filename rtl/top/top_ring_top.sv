// -----------------------------------------------------------------------------
// top_ring_top.sv : ring node 0, top registers and core crossings
// -----------------------------------------------------------------------------

module top_ring_top
  import swe_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_rst_n_early,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic              node_out_valid,
  output logic [RING_W-1:0] node_out_data,
  input  logic              return_valid,
  input  logic [RING_W-1:0] return_data,
  output logic [15:0]       k_speed,
  output logic [15:0]       k_mod,
  output logic [15:0]       slope_floor,
  input  logic [15:0]       results_count,
  input  logic [15:0]       ensembles_count
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [8:0]  ADDR_ID          = 9'h000;
  localparam logic [8:0]  ADDR_K_SPEED     = 9'h001;
  localparam logic [8:0]  ADDR_K_MOD       = 9'h002;
  localparam logic [8:0]  ADDR_SLOPE_FLOOR = 9'h003;
  localparam logic [8:0]  ADDR_RESULTS     = 9'h008;
  localparam logic [8:0]  ADDR_ENSEMBLES   = 9'h009;

  localparam logic [15:0] TOP_ID           = 16'h5357;
  localparam logic [15:0] K_SPEED_RESET    = 16'd15750;
  localparam logic [15:0] K_MOD_RESET      = 16'd503;
  localparam logic [15:0] FLOOR_RESET      = 16'd1024;

  // ===========================================================================
  // Entry register
  // ===========================================================================

  logic              in_valid;
  logic [RING_W-1:0] in_data;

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

  // ===========================================================================
  // Header decode
  // ===========================================================================

  logic                  data_phase;
  logic                  header;
  logic                  header_write;
  logic                  header_done;
  logic [NODE_W-1:0]     header_node;
  logic [8:0]            header_addr;
  logic                  header_target;
  logic                  addr_listed;
  logic                  addr_writable;
  logic                  header_error;
  logic [RING_W-1:0]     header_out;

  assign header        = in_valid & !data_phase;
  assign header_write  = in_data[15];
  assign header_done   = in_data[14];
  assign header_node   = in_data[12:9];
  assign header_addr   = in_data[8:0];
  assign header_target = !header_done & (header_node == '0);

  assign addr_writable = (header_addr == ADDR_K_SPEED)
                       | (header_addr == ADDR_K_MOD)
                       | (header_addr == ADDR_SLOPE_FLOOR);
  assign addr_listed   = addr_writable
                       | (header_addr == ADDR_ID)
                       | (header_addr == ADDR_RESULTS)
                       | (header_addr == ADDR_ENSEMBLES);
  assign header_error  = !addr_listed | (header_write & !addr_writable);

  always_comb begin
    header_out = in_data;
    if (header_target) begin
      header_out[14] = 1'b1;
      header_out[13] = header_error;
    end else if (!header_done) begin
      header_out[12:9] = header_node - NODE_W'(1);
    end
  end

  // ===========================================================================
  // Access
  // ===========================================================================

  logic        target;
  logic        target_write;
  logic        target_error;
  logic [8:0]  target_addr;
  logic        access;
  logic        reg_write;
  logic [15:0] read_value;
  logic [15:0] k_speed_reg;
  logic [15:0] k_mod_reg;
  logic [15:0] floor_reg;
  logic [15:0] results_ring;
  logic [15:0] ensembles_ring;

  // A packet is a header and the data word in the next cycle. A gap in
  // ring_in_valid ends a packet.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_phase <= 1'b0;
    end else begin
      data_phase <= header;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      target       <= header_target;
      target_write <= header_write;
      target_error <= header_error;
      target_addr  <= header_addr;
    end
  end

  assign access    = in_valid & data_phase & target;
  assign reg_write = access & target_write & !target_error;

  always_comb begin
    case (target_addr)
      ADDR_ID:          read_value = TOP_ID;
      ADDR_K_SPEED:     read_value = k_speed_reg;
      ADDR_K_MOD:       read_value = k_mod_reg;
      ADDR_SLOPE_FLOOR: read_value = floor_reg;
      ADDR_RESULTS:     read_value = results_ring;
      ADDR_ENSEMBLES:   read_value = ensembles_ring;
      default:          read_value = 16'h0000;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      k_speed_reg <= K_SPEED_RESET;
      k_mod_reg   <= K_MOD_RESET;
      floor_reg   <= FLOOR_RESET;
    end else if (reg_write) begin
      case (target_addr)
        ADDR_K_SPEED:     k_speed_reg <= in_data;
        ADDR_K_MOD:       k_mod_reg   <= in_data;
        ADDR_SLOPE_FLOOR: floor_reg   <= in_data;
        default:          ;
      endcase
    end
  end

  // ===========================================================================
  // Node output register
  // ===========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_out_valid <= 1'b0;
    end else begin
      node_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      node_out_data <= header_out;
    end else if (access & !target_write) begin
      node_out_data <= target_error ? 16'h0000 : read_value;
    end else begin
      node_out_data <= in_data;
    end
  end

  // ===========================================================================
  // Return register
  // ===========================================================================

  logic return_valid_q;
  logic port_open;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= return_valid;
    end
  end

  // Closing register, low from the edge after the pipeline's first stage
  // falls and two edges before the reset reaches the ring, so that
  // ring_out_valid falls on a clock edge and no word of a packet cut by the
  // reset leaves the block after it.
  always_ff @(posedge ring_clk) begin
    port_open <= ring_rst_n_early;
  end

  assign ring_out_valid = return_valid_q & port_open;

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_data;
  end

  // ===========================================================================
  // Scale set to the core
  // ===========================================================================

  // The ring reloads the holding register and toggles the request whenever
  // no request is outstanding, so the core takes the whole set again within
  // a few ring cycles of any write, and the reset values while the ring is in
  // reset. No reset touches this side, so a ring reset of any length neither
  // stops the transfers nor changes the holding register under a copy. The
  // request toggles by branches, not by inversion, so that an unknown start
  // state resolves in a four-state simulation. The core follows the toggle
  // through its own reset without copying.
  logic [47:0] scale_hold;
  logic        scale_request;
  logic        scale_request_core;
  logic        scale_seen;
  logic        scale_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (scale_request != scale_ack_ring) begin
      scale_request <= scale_request;
    end else if (scale_request) begin
      scale_hold    <= {k_speed_reg, k_mod_reg, floor_reg};
      scale_request <= 1'b0;
    end else begin
      scale_hold    <= {k_speed_reg, k_mod_reg, floor_reg};
      scale_request <= 1'b1;
    end
  end

  sync_2ff u_scale_request_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (scale_request),
    .sync_out (scale_request_core)
  );

  sync_2ff u_scale_ack_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (scale_seen),
    .sync_out (scale_ack_ring)
  );

  always_ff @(posedge core_clk) begin
    scale_seen <= scale_request_core;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n & (scale_request_core != scale_seen)) begin
      k_speed     <= scale_hold[47:32];
      k_mod       <= scale_hold[31:16];
      slope_floor <= scale_hold[15:0];
    end
  end

  // ===========================================================================
  // Status to the ring
  // ===========================================================================

  // The core reloads the holding register and toggles the request whenever
  // no request is outstanding. The core reset clears the counters alone, and
  // the cleared values cross with the next transfer, so the holding register
  // never changes while the ring copies it and the ring's copy never waits
  // for the end of a core reset. The request toggles by branches, as above.
  // The ring follows the toggle through its own reset without copying.
  logic [31:0] status_hold;
  logic        status_request;
  logic        status_request_ring;
  logic        status_seen;
  logic        status_ack_core;

  always_ff @(posedge core_clk) begin
    if (status_request != status_ack_core) begin
      status_request <= status_request;
    end else if (status_request) begin
      status_hold    <= {results_count, ensembles_count};
      status_request <= 1'b0;
    end else begin
      status_hold    <= {results_count, ensembles_count};
      status_request <= 1'b1;
    end
  end

  sync_2ff u_status_request_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (status_request),
    .sync_out (status_request_ring)
  );

  sync_2ff u_status_ack_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (status_seen),
    .sync_out (status_ack_core)
  );

  always_ff @(posedge ring_clk) begin
    status_seen <= status_request_ring;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      results_ring   <= '0;
      ensembles_ring <= '0;
    end else if (status_request_ring != status_seen) begin
      results_ring   <= status_hold[31:16];
      ensembles_ring <= status_hold[15:0];
    end
  end

endmodule
