// -----------------------------------------------------------------------------
// icg_cell.sv : behavioural model of the kit's clock gate cell
// -----------------------------------------------------------------------------

// For Verilator runs outside the sign-off command, which builds its own model
// of this cell from Liberty. The kit's Verilog model needs timing checks.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
