// -----------------------------------------------------------------------------
// reset_sync.sv : asynchronous-assert reset synchronizer
// -----------------------------------------------------------------------------

// The reset is asserted at once and released two edges after the pin rises.
// In scan mode the pin drives the output directly, so the tester controls it.
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic meta_n;
  logic hold_n;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      meta_n <= 1'b0;
      hold_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      hold_n <= meta_n;
    end
  end

  assign rst_n_sync = scan_mode ? rst_n_pin : hold_n;

endmodule
