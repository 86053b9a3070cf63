// -----------------------------------------------------------------------------
// sync_2ff.sv : two-stage synchronizer for one level signal
// -----------------------------------------------------------------------------

module sync_2ff (
  input  logic clk,
  input  logic rst,
  input  logic async_in,
  output logic sync_out
);

  (* keep *) logic meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta     <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      meta     <= async_in;
      sync_out <= meta;
    end
  end

endmodule
