// Load-fix patch logic

// The block's flops hold the complement of their register, so a QN pin gives
// a register's value inverted and a D pin takes its next value as it is.
// Inputs named *_n come from QN pins, inputs named *_next are a register's
// old next value from its D pin, and outputs named *_d go to D pins.
module eco_load_fix (
  input  logic       clk,
  input  logic       reset,
  input  logic       phase_n,
  input  logic       go_n,
  input  logic       ending_n,
  input  logic       behind_n,
  input  logic       waiting_n,
  input  logic       room0_n,
  input  logic       room1_n,
  input  logic [2:0] credit0_n,
  input  logic [2:0] credit1_n,
  input  logic       in_burst0_n,
  input  logic       in_burst1_n,
  input  logic       open0_n,
  input  logic       open1_n,
  input  logic [9:0] walk_n,
  input  logic [9:0] position_n,
  input  logic [5:0] fraction_n,
  input  logic [9:0] envelope_position0_n,
  input  logic [9:0] envelope_position1_n,
  input  logic       fact_covered0_n,
  input  logic       fact_covered1_n,
  input  logic       fact_passed0_n,
  input  logic       fact_passed1_n,
  input  logic [9:0] fact_position0_n,
  input  logic [9:0] fact_position1_n,
  input  logic       behind_next,
  input  logic       back_next,
  input  logic       deadline0_next,
  input  logic       deadline1_next,
  output logic       behind_d,
  output logic       back_d,
  output logic       deadline0_d,
  output logic       deadline1_d
);

  logic       phase;
  logic       go;
  logic       ending;
  logic       behind;
  logic       waiting;
  logic [2:0] credit0;
  logic [2:0] credit1;
  logic [9:0] walk;
  logic [9:0] position;
  logic [5:0] fraction;
  logic       advance;
  logic       credit_ok;
  logic       room_ok;
  logic       go_next;
  logic       ending_next;
  logic       step_normal;
  logic       step_ending;
  logic [1:0] starts;
  logic [1:0] in_burst;
  logic [1:0] open;
  logic [9:0] fact_position [2];
  logic [9:0] envelope_position [2];
  logic [9:0] burst_start [2];
  logic [1:0] released;
  logic [9:0] line_position [2];
  logic [1:0] line_low;
  logic [1:0] line_deadline;

  // register values
  assign phase = !phase_n;
  assign go = !go_n;
  assign ending = !ending_n;
  assign behind = !behind_n;
  assign waiting = !waiting_n;
  assign credit0 = ~credit0_n;
  assign credit1 = ~credit1_n;
  assign walk = ~walk_n;
  assign position = ~position_n;
  assign fraction = ~fraction_n;
  assign in_burst = ~{in_burst1_n, in_burst0_n};
  assign open = ~{open1_n, open0_n};
  assign fact_position[0] = ~fact_position0_n;
  assign fact_position[1] = ~fact_position1_n;
  assign envelope_position[0] = ~envelope_position0_n;
  assign envelope_position[1] = ~envelope_position1_n;

  // the fraction carries into the position
  assign advance = (fraction >= 6'd39);

  // a header that starts a burst, as the allocator makes it
  assign credit_ok = (credit0 != '0) && (credit1 != '0);
  assign room_ok = !room0_n && !room1_n;
  assign go_next = credit_ok && room_ok && !behind && !waiting;
  assign ending_next = credit_ok && room_ok && behind;
  assign step_normal = phase ? go : go_next;
  assign step_ending = phase ? ending : ending_next;
  assign starts[0] = !phase && !step_ending && step_normal && fact_passed0_n && !fact_covered0_n && !in_burst[0];
  assign starts[1] = phase && !step_ending && step_normal && fact_passed1_n && !fact_covered1_n && !in_burst[1];

  // burst start, release and line count of each channel
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      logic [9:0] to_start;
      logic [9:0] line_ahead;
      logic [9:0] line_base;
      to_start = burst_start[index] - position;
      line_ahead = line_position[index] - position;
      line_base = (released[index] && !line_ahead[9]) ? line_position[index] : position;
      line_position[index] <= line_base + 10'(advance);
      if (reset) begin
        released[index] <= 1'b0;
      end else if (starts[index]) begin
        released[index] <= 1'b0;
      end else if (in_burst[index] && ($signed(to_start) <= $signed(10'd4))) begin
        released[index] <= 1'b1;
      end
      if (starts[index]) begin
        burst_start[index] <= fact_position[index];
      end
    end
  end

  // lead over the line and the line's deadline
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      logic [9:0] line_lead;
      logic [9:0] line_remaining;
      line_lead = walk - line_position[index];
      line_remaining = envelope_position[index] - line_position[index];
      line_low[index] = released[index] && in_burst[index] && ($signed(line_lead) < $signed(10'd32));
      line_deadline[index] = open[index] && released[index] && ($signed(line_remaining) <= $signed(10'd24));
    end
  end

  // End a released burst whose lead over the line runs low, as at a load
  // back. Old next values meet the patch in one SLVT gate of their own, so
  // that the changed endpoints lose no more than that gate.
  OR2x2_ASAP7_75t_SL u_behind (
    .A (behind_next),
    .B (line_low != '0),
    .Y (behind_d)
  );

  // back_d = back_next || (!behind_next && line_low != 0), with behind_next
  // in the last gate alone
  OAI21x1_ASAP7_75t_SL u_back (
    .A1 (behind_next),
    .A2 (line_low == '0),
    .B  (!back_next),
    .Y  (back_d)
  );

  // close on the line count too
  OR2x2_ASAP7_75t_SL u_deadline0 (
    .A (deadline0_next),
    .B (line_deadline[0]),
    .Y (deadline0_d)
  );

  OR2x2_ASAP7_75t_SL u_deadline1 (
    .A (deadline1_next),
    .B (line_deadline[1]),
    .Y (deadline1_d)
  );

endmodule
