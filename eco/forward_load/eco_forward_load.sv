// Forward-load patch logic

// The block's flops hold the complement of their register, so a QN pin gives
// a register's value inverted and a D pin takes its next value as it is.
// Inputs named *_n come from QN pins, inputs named *_next are a register's
// old next value from its D pin, and outputs named *_d go to D pins.
module eco_forward_load (
  input  logic        clk,
  input  logic        reset,
  input  logic        phase_n,
  input  logic [19:0] walk_n,
  input  logic [19:0] position_n,
  input  logic [5:0]  fraction_n,
  input  logic        ending_next,
  input  logic        behind_next,
  input  logic [19:0] walk_next,
  output logic        behind_d,
  output logic [19:0] walk_d
);

  logic [19:0] lead;
  logic        landed;
  logic        landing;
  logic        stepped;
  logic        advance;
  logic        jump;

  // walk - position from the complements
  assign lead = position_n - walk_n;
  assign landing = landed && (lead == 20'd31);

  // The position steps at the next edge when the fraction carries.
  assign advance = ~fraction_n >= 6'd39;

  // The D pin of ending takes ending_next outside reset while phase is low,
  // which is exactly when the walk jumps.
  assign jump = phase_n && ending_next;

  always_ff @(posedge clk) begin
    landed <= !reset && (jump || landing);
    stepped <= !reset && advance;
  end

  assign behind_d = behind_next && !landing;

  // A jump after a step lands one short of the old landing
  assign walk_d = (jump && stepped) ? ~position_n + 20'd31 : walk_next;

endmodule
