// -----------------------------------------------------------------------------
// top_rst_sync.sv : reset synchronizers and equal-depth reset pipelines
// -----------------------------------------------------------------------------

module top_rst_sync
  import swe_pkg::*;
(
  input  logic              core_clk,
  input  logic              ring_clk,
  input  logic              core_rst_n,
  input  logic              ring_rst_n,
  input  logic              scan_mode,
  output logic [SLICES-1:0] core_rst_n_early,
  output logic [SLICES-1:0] core_rst_n_slice,
  output logic [SLICES-1:0] core_rst_n_column,
  output logic              core_rst_n_west_early,
  output logic              core_rst_n_west,
  output logic              ring_rst_n_early,
  output logic              ring_rst_n_slice,
  output logic              ring_rst_n_top
);

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic core_rst_n_sync;
  logic ring_rst_n_sync;

  reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n_pin  (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  reset_sync u_ring_sync (
    .clk        (ring_clk),
    .rst_n_pin  (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  // ===========================================================================
  // Core pipelines
  // ===========================================================================

  // One pipeline for each slice column and one for the west region, so that
  // the stages can be spread along the block. Stage 3 goes to the slice, which
  // adds its own stage 4, and stage 4 here resets the top's logic in the same
  // column on the same edge. Stage 1 closes the IQ and result ports.
  // Each pipeline is a module of its own, which synthesis keeps, because
  // merging the equal registers would leave one pipeline driving the block.
  for (genvar k = 0; k < SLICES; k++) begin : g_core
    top_rst_pipe u_pipe (
      .core_clk     (core_clk),
      .rst_n_sync   (core_rst_n_sync),
      .rst_n_early  (core_rst_n_early[k]),
      .rst_n_slice  (core_rst_n_slice[k]),
      .rst_n_column (core_rst_n_column[k])
    );
  end

  top_rst_pipe u_west_pipe (
    .core_clk     (core_clk),
    .rst_n_sync   (core_rst_n_sync),
    .rst_n_early  (core_rst_n_west_early),
    .rst_n_slice  (),
    .rst_n_column (core_rst_n_west)
  );

  // ===========================================================================
  // Ring pipeline
  // ===========================================================================

  // Stage 2 goes to the slices, which add stage 3, and stage 3 resets the
  // top's own ring logic. Stage 1 closes the ring's output port.
  logic [2:0] ring_stage;

  always_ff @(posedge ring_clk) begin
    ring_stage <= {ring_stage[1:0], ring_rst_n_sync};
  end

  assign ring_rst_n_early = ring_stage[0];
  assign ring_rst_n_slice = ring_stage[1];
  assign ring_rst_n_top   = ring_stage[2];

endmodule
