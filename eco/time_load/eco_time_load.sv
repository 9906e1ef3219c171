// Time-load patch logic

// The block's flops hold the complement of their register, so a QN pin gives
// a register's value inverted and a D pin takes its next value as it is.
// Inputs named *_n come from QN pins, inputs named *_next are a register's
// old next value from its D pin, and outputs named *_d go to D pins.
module eco_time_load (
  input  logic        clk,
  input  logic        reset,
  input  logic        phase_n,
  input  logic        go_n,
  input  logic        ending_n,
  input  logic        behind_n,
  input  logic        waiting_n,
  input  logic        room0_n,
  input  logic        room1_n,
  input  logic [2:0]  credit0_n,
  input  logic [2:0]  credit1_n,
  input  logic        in_burst0_n,
  input  logic        in_burst1_n,
  input  logic [19:0] walk_n,
  input  logic [19:0] position_n,
  input  logic [19:0] envelope_position0_n,
  input  logic [19:0] envelope_position1_n,
  input  logic [19:0] fact_position0_n,
  input  logic [19:0] fact_position1_n,
  input  logic        fact_covered0_n,
  input  logic        fact_covered1_n,
  input  logic        fact_passed0_n,
  input  logic        fact_passed1_n,
  input  logic        fact_continued0_n,
  input  logic        fact_continued1_n,
  input  logic        covered0_next,
  input  logic        covered1_next,
  input  logic [19:0] envelope_position0_next,
  input  logic [19:0] envelope_position1_next,
  input  logic        late_next,
  input  logic [19:0] start0_next,
  input  logic        passed0_next,
  input  logic        keep0_next,
  input  logic [19:0] start1_next,
  input  logic        passed1_next,
  input  logic        keep1_next,
  output logic        covered0_d,
  output logic        covered1_d,
  output logic [19:0] envelope_position0_d,
  output logic [19:0] envelope_position1_d,
  output logic        late_d,
  output logic        passed0_d,
  output logic        keep0_d,
  output logic        passed1_d,
  output logic        keep1_d
);

  logic        phase;
  logic        go;
  logic        ending;
  logic        behind;
  logic        waiting;
  logic [2:0]  credit0;
  logic [2:0]  credit1;
  logic [19:0] walk;
  logic [19:0] position;
  logic        back;
  logic        returning;
  logic [1:0]  resuming;
  logic [19:0] lead;
  logic [19:0] to_resume0;
  logic [19:0] to_resume1;
  logic [19:0] difference0;
  logic [19:0] difference1;
  logic        credit_ok;
  logic        room_ok;
  logic        go_next;
  logic        ending_next;
  logic        step_normal;
  logic        step_ending;
  logic        step_returning;
  logic        popping;
  logic        ends0;
  logic        ends1;
  logic        resume_here0;
  logic        resume_here1;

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

  // lead of the walk, read the shorter way round
  assign lead = walk - position;

  always_ff @(posedge clk) begin
    back <= (lead > 20'd256) && !lead[19];
  end

  // step decisions as the allocator takes them
  assign credit_ok = (credit0 != '0) && (credit1 != '0);
  assign room_ok = !room0_n && !room1_n;
  assign go_next = credit_ok && room_ok && !behind && !waiting;
  assign ending_next = credit_ok && room_ok && behind;
  assign step_normal = phase ? go : go_next;
  assign step_ending = phase ? ending : ending_next;
  assign step_returning = phase ? returning : back;
  assign popping = !step_ending && step_normal;
  assign ends0 = !phase && popping && (!fact_covered0_n || (!fact_passed0_n && fact_continued0_n));
  assign ends1 = phase && popping && (!fact_covered1_n || (!fact_passed1_n && fact_continued1_n));
  // The allocator's state steps only out of reset, so the resume does too.
  assign resume_here0 = !reset && !phase && step_ending && step_returning && !in_burst0_n;
  assign resume_here1 = !reset && phase && step_ending && step_returning && !in_burst1_n;

  // resume state
  always_ff @(posedge clk) begin
    if (reset) begin
      returning <= 1'b0;
      resuming <= '0;
    end else begin
      if (!phase) begin
        returning <= back;
      end
      if (ends0) begin
        resuming[0] <= 1'b0;
      end else if (resume_here0) begin
        resuming[0] <= 1'b1;
      end
      if (ends1) begin
        resuming[1] <= 1'b0;
      end else if (resume_here1) begin
        resuming[1] <= 1'b1;
      end
    end
  end

  // mask positions built before the load, and the gap after them
  assign to_resume0 = ~envelope_position0_n - walk + 20'd2;
  assign to_resume1 = ~envelope_position1_n - walk + 20'd2;
  assign covered0_d = covered0_next && !(resuming[0] && !to_resume0[19]);
  assign covered1_d = covered1_next && !(resuming[1] && !to_resume1[19]);

  // hold the position of the ending idle
  assign envelope_position0_d = resume_here0 ? ~fact_position0_n : envelope_position0_next;
  assign envelope_position1_d = resume_here1 ? ~fact_position1_n : envelope_position1_next;

  // count no grant late while it resumes
  assign late_d = late_next && !(phase ? resuming[1] : resuming[0]);

  // discard a burst only once its start lies behind the position
  assign difference0 = start0_next - position;
  assign difference1 = start1_next - position;
  assign passed0_d = passed0_next && difference0[19];
  assign keep0_d = keep0_next || (passed0_next && !difference0[19]);
  assign passed1_d = passed1_next && difference1[19];
  assign keep1_d = keep1_next || (passed1_next && !difference1[19]);

endmodule
