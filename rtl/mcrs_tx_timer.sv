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
  output logic      advance,
  input  logic [TX_ERAS-1:0] era_held0,
  input  logic [TX_ERAS-1:0] era_held1,
  output logic [$clog2(TX_ERAS)-1:0] era,
  output logic [TX_ERAS-1:0][POSITION_BITS-1:0] seen_from,
  output logic [TX_ERAS-1:0][POSITION_BITS-1:0] seen_span,
  output logic [TX_ERAS-1:0] seen_all
);

  localparam logic [5:0] STEP = 6'd25;

  localparam int ERA_BITS = $clog2(TX_ERAS);
  localparam int HALF = 1 << (POSITION_BITS - 1);

  logic      load_port;
  position_t time_port;
  logic [5:0] fraction;
  position_t position_before;
  position_t step_back;
  logic      load_back;
  logic      new_era;
  logic [ERA_BITS-1:0] era_next;
  logic [TX_ERAS-1:0] era_held;
  logic      move_on;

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

  // Keep the positions seen in each era for the transmit buffers, as the
  // shortest arc of the count that holds them all, widened in each cycle
  // towards the nearer side of a position outside it. A buffered burst start
  // has been reached since it was written exactly when it does not lie ahead
  // of its era's arc by less than 2^19 less the arc's length. An era begins
  // at each step back of the position, because a start written after a load
  // back may lie where the position has already been, and before the arc
  // reaches 2^18, so that no position seen before a start was written can
  // pass it.
  assign step_back = position_before - position;
  assign load_back = (step_back != '0) && !step_back[POSITION_BITS-1];
  assign new_era = load_back || seen_all[era] || (seen_span[era][POSITION_BITS-1:POSITION_BITS-2] != '0);
  assign era_next = era + 1'b1;
  assign era_held = era_held0 | era_held1;

  always_ff @(posedge clk) begin
    position_before <= position;
  end

  // Move to the next era when neither buffer holds a start of it. Otherwise
  // the current era starts again, which keeps its starts but forgets the
  // positions they have seen.
  assign move_on = era_held[era] && !era_held[era_next];

  always_ff @(posedge clk) begin
    if (reset) begin
      era <= '0;
    end else if (new_era && move_on) begin
      era <= era_next;
    end
  end

  for (genvar index = 0; index < TX_ERAS; index++) begin : g_era
    logic      renew;
    position_t offset;
    logic [POSITION_BITS:0] back_span;

    assign renew = new_era && (move_on ? (era_next == ERA_BITS'(index)) : (era == ERA_BITS'(index)));
    assign offset = position - seen_from[index];
    assign back_span = {1'b0, seen_span[index]} + {1'b0, -offset};

    // widen the arc to the nearer side of a position outside it
    always_ff @(posedge clk) begin
      if (reset || renew) begin
        seen_from[index] <= position;
        seen_span[index] <= '0;
        seen_all[index] <= 1'b0;
      end else if (offset > seen_span[index]) begin
        if ({1'b0, offset} <= back_span) begin
          seen_span[index] <= offset;
          seen_all[index] <= seen_all[index] || offset[POSITION_BITS-1];
        end else begin
          seen_from[index] <= position;
          seen_span[index] <= back_span[POSITION_BITS-1:0];
          seen_all[index] <= seen_all[index] || (back_span >= (POSITION_BITS+1)'(HALF));
        end
      end
    end
  end

endmodule
