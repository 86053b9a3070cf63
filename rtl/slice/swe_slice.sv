// -----------------------------------------------------------------------------
// swe_slice.sv : tracking slice, hardened partition
// -----------------------------------------------------------------------------

module swe_slice
  import swe_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_rst_n,
  input  logic                    iq_valid,
  input  logic                    iq_first,
  input  logic [SAMPLE_W-1:0]     iq_data,
  input  logic [SAMPLE_W-1:0]     iq_nbr_data,
  output logic                    dly_valid,
  input  logic                    dly_ready,
  output logic                    dly_last,
  output logic [DLY_W-1:0]        dly_data,
  input  logic                    ring_in_valid,
  input  logic [RING_W-1:0]       ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_W-1:0]       ring_out_data,
  input  logic                    scan_en,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic                          core_reset_n;
  logic                          ring_reset_n;
  logic                          fe_clk;
  logic                          be_clk;
  logic                          fe_enable;
  logic                          be_enable;

  logic                          start_beat;
  logic                          load_done;
  logic                          load_allowed;
  logic                          corr_start;
  logic                          corr_done;
  logic                          ens_to_front;
  logic                          ens_to_back;
  logic [RING_W-1:0]             ensembles;
  logic [RING_W-1:0]             restarts;

  logic [ENS_MACROS-1:0]         front_ens_ce;
  logic [ENS_MACROS-1:0]         front_ens_we;
  logic [ADDR_W-1:0]             front_ens_addr;
  logic                          back_ens_ce;
  logic [ADDR_W-1:0]             back_ens_addr;
  logic [ENS_MACROS-1:0]         ens_ce;
  logic [ENS_MACROS-1:0]         ens_we;
  logic [ADDR_W-1:0]             ens_addr;
  logic [ENS_W-1:0]              ens_wdata;
  logic [ENS_MACROS*ENS_W-1:0]   ens_rdata;

  // ---------------------------------------------------------------------------
  // Resets and clock gates
  // ---------------------------------------------------------------------------

  // Last stage of the reset pipelines
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  clock_gate u_fe_gate (
    .clk         (core_clk),
    .enable      (fe_enable),
    .test_enable (scan_en),
    .gated_clk   (fe_clk)
  );

  clock_gate u_be_gate (
    .clk         (core_clk),
    .enable      (be_enable),
    .test_enable (scan_en),
    .gated_clk   (be_clk)
  );

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  slice_seq u_seq (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .start_beat   (start_beat),
    .load_done    (load_done),
    .corr_done    (corr_done),
    .load_allowed (load_allowed),
    .corr_start   (corr_start),
    .fe_enable    (fe_enable),
    .be_enable    (be_enable),
    .ens_to_front (ens_to_front),
    .ens_to_back  (ens_to_back),
    .ensembles    (ensembles),
    .restarts     (restarts)
  );

  slice_front u_front (
    .core_clk     (core_clk),
    .fe_clk       (fe_clk),
    .rst_n        (core_reset_n),
    .iq_valid     (iq_valid),
    .iq_first     (iq_first),
    .iq_data      (iq_data),
    .iq_nbr_data  (iq_nbr_data),
    .load_allowed (load_allowed),
    .start_beat   (start_beat),
    .load_done    (load_done),
    .ens_ce       (front_ens_ce),
    .ens_we       (front_ens_we),
    .ens_addr     (front_ens_addr),
    .ens_wdata    (ens_wdata),
    .ens_rdata    (ens_rdata)
  );

  slice_back u_back (
    .core_clk     (core_clk),
    .be_clk       (be_clk),
    .rst_n        (core_reset_n),
    .corr_start   (corr_start),
    .corr_done    (corr_done),
    .ens_ce       (back_ens_ce),
    .ens_addr     (back_ens_addr),
    .ens_rdata    (ens_rdata),
    .dly_valid    (dly_valid),
    .dly_last     (dly_last),
    .dly_data     (dly_data),
    .dly_ready    (dly_ready)
  );

  slice_ring_node u_ring (
    .core_clk       (core_clk),
    .ensembles      (ensembles),
    .restarts       (restarts),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ---------------------------------------------------------------------------
  // Ensemble macros
  // ---------------------------------------------------------------------------

  // Port multiplexer
  // Outside both phases no macro is selected, because a stopped front end
  // may hold its last enables.
  assign ens_ce   = ens_to_back ? {ENS_MACROS{back_ens_ce}}
                                : front_ens_ce & {ENS_MACROS{ens_to_front}};
  assign ens_we   = front_ens_we & {ENS_MACROS{ens_to_front}};
  assign ens_addr = ens_to_back ? back_ens_addr : front_ens_addr;

  sram_256x128 u_ens_ram0 (
    .clk   (core_clk),
    .ce    (ens_ce[0]),
    .we    (ens_we[0]),
    .addr  (ens_addr),
    .wdata (ens_wdata),
    .rdata (ens_rdata[0*ENS_W +: ENS_W])
  );

  sram_256x128 u_ens_ram1 (
    .clk   (core_clk),
    .ce    (ens_ce[1]),
    .we    (ens_we[1]),
    .addr  (ens_addr),
    .wdata (ens_wdata),
    .rdata (ens_rdata[1*ENS_W +: ENS_W])
  );

  sram_256x128 u_ens_ram2 (
    .clk   (core_clk),
    .ce    (ens_ce[2]),
    .we    (ens_we[2]),
    .addr  (ens_addr),
    .wdata (ens_wdata),
    .rdata (ens_rdata[2*ENS_W +: ENS_W])
  );

  sram_256x128 u_ens_ram3 (
    .clk   (core_clk),
    .ce    (ens_ce[3]),
    .we    (ens_we[3]),
    .addr  (ens_addr),
    .wdata (ens_wdata),
    .rdata (ens_rdata[3*ENS_W +: ENS_W])
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
