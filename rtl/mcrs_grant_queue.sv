// Grant queue, four grants per channel

module mcrs_grant_queue
  import mcrs_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             grant_valid,
  output logic             grant_ready,
  input  logic             grant_channel,
  input  position_t        grant_start,
  input  logic [15:0]      grant_length,
  input  logic [15:0]      grant_llid,
  output logic [1:0]       head_valid,
  output position_t [1:0]  head_start,
  output position_t [1:0]  head_end,
  output logic [1:0][15:0] head_llid,
  output logic [1:0]       head_continued,
  input  logic [1:0]       pop,
  output logic [1:0]       event_grant,
  output logic             event_zero_grant
);

  localparam int SIZE = 4;

  typedef struct packed {
    position_t   start;
    position_t   last;
    logic [15:0] llid;
    logic        abuts;
  } grant_t;

  logic        grant_take;
  logic        taken_clock;
  logic        taken_valid;
  logic        taken_channel;
  position_t   taken_start;
  logic [15:0] taken_length;
  logic [15:0] taken_llid;
  logic        push_valid;
  grant_t      push_grant;

  grant_t     queue [2][SIZE];
  logic [1:0] read_pointer [2];
  logic [1:0] write_pointer [2];
  logic [2:0] count [2];
  position_t  following [2];
  logic [2:0] occupancy [2];
  logic [1:0] second;

  // take the grant into the port register
  assign grant_take = grant_valid && grant_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= grant_take;
    end
  end

  mcrs_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (grant_take),
    .test_enable (scan_en),
    .gated_clk   (taken_clock)
  );

  always_ff @(posedge taken_clock) begin
    taken_channel <= grant_channel;
    taken_start <= grant_start;
    taken_length <= grant_length;
    taken_llid <= grant_llid;
  end

  // A grant abuts when it starts in the slot after the previous grant of its
  // channel. The allocator then keeps the burst on across the two grants.
  assign push_valid = taken_valid && (taken_length != '0);
  assign push_grant.start = taken_start;
  assign push_grant.last = taken_start + position_t'(taken_length) - 1'b1;
  assign push_grant.llid = taken_llid;
  assign push_grant.abuts = (taken_start == following[taken_channel]);

  // count each channel with the grant still in the port register
  for (genvar channel = 0; channel < 2; channel++) begin : g_occupancy
    assign occupancy[channel] = count[channel] + 3'(taken_valid && (taken_channel == 1'(channel)));
  end

  // Keep one free place for a grant that may be taken at this edge, because
  // grant_ready cannot look at grant_valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_ready <= 1'b0;
    end else begin
      grant_ready <= (occupancy[0] + 3'(grant_ready) <= 3'd3) && (occupancy[1] + 3'(grant_ready) <= 3'd3);
    end
  end

  // queues
  for (genvar channel = 0; channel < 2; channel++) begin : g_queue
    logic push_here;
    logic following_clock;

    assign push_here = push_valid && (taken_channel == 1'(channel));

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer[channel] <= '0;
        write_pointer[channel] <= '0;
        count[channel] <= '0;
      end else begin
        if (push_here) begin
          write_pointer[channel] <= write_pointer[channel] + 1'b1;
        end
        if (pop[channel]) begin
          read_pointer[channel] <= read_pointer[channel] + 1'b1;
        end
        count[channel] <= count[channel] + 3'(push_here) - 3'(pop[channel]);
      end
    end

    // track the slot after the channel's last grant
    mcrs_clock_gate u_following_gate (
      .clk         (clk),
      .enable      (reset || push_here),
      .test_enable (scan_en),
      .gated_clk   (following_clock)
    );

    position_t next_slot;

    always_ff @(posedge following_clock) begin
      if (reset) begin
        next_slot <= '0;
      end else begin
        next_slot <= push_grant.last + 1'b1;
      end
    end

    assign following[channel] = next_slot;

    // write each slot on its own gated clock
    for (genvar slot = 0; slot < SIZE; slot++) begin : g_slot
      logic   slot_clock;
      grant_t stored;

      mcrs_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_here && (write_pointer[channel] == 2'(slot))),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        stored <= push_grant;
      end

      assign queue[channel][slot] = stored;
    end

    assign second[channel] = queue[channel][read_pointer[channel] + 1'b1].abuts;
    assign head_valid[channel] = (count[channel] != '0);
    assign head_start[channel] = queue[channel][read_pointer[channel]].start;
    assign head_end[channel] = queue[channel][read_pointer[channel]].last;
    assign head_llid[channel] = queue[channel][read_pointer[channel]].llid;
    assign head_continued[channel] = (count[channel] >= 3'd2) && second[channel];
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_grant <= '0;
      event_zero_grant <= 1'b0;
    end else begin
      event_grant[0] <= taken_valid && !taken_channel;
      event_grant[1] <= taken_valid && taken_channel;
      event_zero_grant <= taken_valid && (taken_length == '0);
    end
  end

endmodule
