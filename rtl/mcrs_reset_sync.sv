// Domain reset synchronizer

module mcrs_reset_sync (
  input  logic clk,
  input  logic reset_n_port,
  input  logic reset_n_test,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stage;
  logic       test_mode_n;

  // shift the port level in, no asynchronous assert
  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n_port};
  end

  // Select the test reset with kit cells. An inferred mux gets the consensus
  // term, through which the raw port reaches the domain with test_mode low.
  INVx1_ASAP7_75t_L u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  OAI22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (stage[1]),
    .B1 (test_mode_n),
    .B2 (reset_n_test),
    .Y  (reset)
  );

endmodule
