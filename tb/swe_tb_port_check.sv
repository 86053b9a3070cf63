// -----------------------------------------------------------------------------
// swe_tb_port_check.sv : port rules of swe_top, checked every edge
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module swe_tb_port_check (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        iq_valid,
  input  logic        iq_first,
  input  logic        iq_ready,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic        res_last,
  input  logic [39:0] res_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_out_valid,
  output int          errors
);

  // ===========================================================================
  // Schedule constants
  // ===========================================================================

  localparam int BEATS           = 24576;
  localparam int BEATS_FRAME     = 384;
  localparam int BEATS_J0        = 96;
  localparam int CORE_FIRST_EDGE = 8;
  localparam int CORE_OPEN_EDGES = 2;
  localparam int CORR_MIN_CYCLES = 12288;
  localparam int PRINT_LIMIT     = 20;

  typedef enum int {
    UNARMED,
    IN_RESET,
    RELEASING,
    WAITING,
    LOADING,
    CORR_MIN,
    CORR_FREE,
    RESYNC
  } ready_state_t;

  ready_state_t state          = UNARMED;
  int           release_edge   = 0;
  int           beat_count     = 0;
  bit           low_next       = 1'b0;
  int           corr_cycles    = 0;
  int           reset_edge     = 0;
  bit           offered        = 1'b0;
  logic         valid_before   = 1'b0;
  logic         ready_before   = 1'b0;
  logic         last_before;
  logic [39:0]  data_before;
  bit           ring_armed     = 1'b0;
  int           core_errors    = 0;
  int           ring_errors    = 0;
  longint       core_edges     = 0;

  assign errors = core_errors + ring_errors;

  function automatic void complain(string text);
    core_errors++;
    if (core_errors <= PRINT_LIMIT)
      $display("ERROR port rule at %0t ps (core edge %0d): %s", $time, core_edges, text);
  endfunction

  // ===========================================================================
  // IQ ready schedule and result stream
  // ===========================================================================

  // The first two edges after core_rst_n falls follow the rules of normal
  // operation, and both ports are low from the third.
  always @(posedge core_clk) begin
    bit taken;
    bit open;

    core_edges++;
    taken      = iq_valid && iq_ready;
    reset_edge = core_rst_n ? 0 : reset_edge + 1;
    open       = reset_edge <= CORE_OPEN_EDGES;

    if (!open) begin
      if (state != UNARMED && iq_ready)
        complain($sformatf("iq_ready high at edge %0d of core_rst_n low", reset_edge));
      if (state != UNARMED && res_valid)
        complain($sformatf("res_valid high at edge %0d of core_rst_n low", reset_edge));
      state        = IN_RESET;
      release_edge = 0;
      offered      = 1'b0;
    end else if (state != UNARMED) begin

      // res_last from the reset to the first result
      if (res_valid)
        offered = 1'b1;
      if (!offered && res_last !== 1'b0)
        complain("res_last not low before the first result after a core reset");

      // Unknown control outputs
      if ($isunknown({iq_ready, res_valid}))
        complain("iq_ready or res_valid unknown after reset");
      if (res_valid && $isunknown({res_last, res_data}))
        complain("res_last or res_data unknown while res_valid");

      // An offered result is held until it is taken
      if (valid_before && !ready_before && !res_valid)
        complain("res_valid fell before its result was taken");
      if (valid_before && !ready_before && res_valid && {res_last, res_data} !== {last_before, data_before})
        complain("result changed before it was taken");

      // Release count, edge 1 being the first edge that finds the pin high
      if (state == IN_RESET) begin
        state        = RELEASING;
        release_edge = 0;
      end
      if (state == RELEASING) begin
        release_edge++;
        if (res_valid)
          complain($sformatf("res_valid high at edge %0d after core reset", release_edge));
        if (release_edge < CORE_FIRST_EDGE) begin
          if (iq_ready)
            complain($sformatf("iq_ready high at edge %0d after core reset, first allowed is %0d", release_edge, CORE_FIRST_EDGE));
        end else if (!iq_ready) begin
          complain($sformatf("iq_ready low at edge %0d after core reset", CORE_FIRST_EDGE));
          state = RESYNC;
        end else begin
          state = WAITING;
        end
      end

      // Correlation, ready stays low for at least one correlation phase
      if (state == CORR_MIN) begin
        corr_cycles++;
        if (iq_ready) begin
          complain($sformatf("iq_ready rose %0d cycles after the last beat, before the correlation could end", corr_cycles));
          state = WAITING;
        end else if (corr_cycles >= CORR_MIN_CYCLES) begin
          state = CORR_FREE;
        end
      end
      if ((state == CORR_FREE || state == RESYNC) && iq_ready)
        state = WAITING;

      // Loading and waiting
      case (state)
        WAITING: begin
          if (!iq_ready)
            complain("iq_ready low while waiting for a start");
          if (taken && iq_first) begin
            state      = LOADING;
            beat_count = 1;
            low_next   = 1'b1;
          end
        end
        LOADING: begin
          if (iq_ready !== !low_next)
            complain($sformatf("iq_ready %0b after beat %0d, expected %0b", iq_ready, beat_count, !low_next));
          low_next = 1'b0;
          if (taken) begin
            if (iq_first) begin
              beat_count = 1;
              low_next   = 1'b1;
            end else begin
              low_next   = (beat_count % BEATS_FRAME) < BEATS_J0;
              beat_count = beat_count + 1;
              if (beat_count == BEATS) begin
                state       = CORR_MIN;
                corr_cycles = 0;
              end
            end
          end
        end
        default: ;
      endcase
    end

    valid_before = res_valid && open;
    ready_before = res_ready;
    last_before  = res_last;
    data_before  = res_data;
  end

  // ===========================================================================
  // Ring side
  // ===========================================================================

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_armed = 1'b1;
    end else if (ring_armed && $isunknown(ring_out_valid)) begin
      ring_errors++;
      if (ring_errors <= PRINT_LIMIT)
        $display("ERROR port rule at %0t ps: ring_out_valid unknown after reset", $time);
    end
  end

endmodule
