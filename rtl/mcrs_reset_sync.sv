// Domain reset synchronizer

module mcrs_reset_sync (
  input  logic clk,
  input  logic reset_n_port,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stage;

  // shift the port level in, no asynchronous assert
  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n_port};
  end

  // let test mode drive resets straight from the port
  assign reset = test_mode ? !reset_n_port : !stage[1];

endmodule
