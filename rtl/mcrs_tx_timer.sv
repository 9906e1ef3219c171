// Transmit position

module mcrs_tx_timer
  import mcrs_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      grant_time_load,
  input  position_t grant_time,
  output position_t position,
  output logic      loaded,
  output logic      advance
);

  localparam logic [5:0] STEP = 6'd25;

  logic      load_port;
  position_t time_port;
  logic [5:0] fraction;

  // register the port first
  always_ff @(posedge clk) begin
    if (reset) begin
      load_port <= 1'b0;
    end else begin
      load_port <= grant_time_load;
    end
    time_port <= grant_time;
  end

  // The load lands one cycle after the port edge, so it takes the time with
  // one step already added. From then on the position equals what a load
  // straight from the port would have given.
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
      fraction <= '0;
      loaded <= 1'b0;
    end else if (load_port) begin
      position <= time_port;
      fraction <= STEP;
      loaded <= 1'b1;
    end else begin
      {position, fraction} <= {position, fraction} + {20'd0, STEP};
    end
  end

  // The line moves on one position whenever the fraction carries, whatever
  // a load does to the count.
  assign advance = (7'(fraction) + 7'(STEP)) >= 7'd64;

endmodule
