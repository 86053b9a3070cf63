// -----------------------------------------------------------------------------
// top_rst_pipe.sv : four-stage core reset pipeline of one column
// -----------------------------------------------------------------------------

module top_rst_pipe (
  input  logic core_clk,
  input  logic rst_n_sync,
  output logic rst_n_early,
  output logic rst_n_slice,
  output logic rst_n_column
);

  logic [3:0] stage;

  always_ff @(posedge core_clk) begin
    stage <= {stage[2:0], rst_n_sync};
  end

  assign rst_n_early  = stage[0];
  assign rst_n_slice  = stage[2];
  assign rst_n_column = stage[3];

endmodule
