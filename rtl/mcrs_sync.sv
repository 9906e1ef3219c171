// Two-flop synchronizer

module mcrs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= '0;
      q <= '0;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
