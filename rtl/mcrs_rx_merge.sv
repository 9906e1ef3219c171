// Receive merge

module mcrs_rx_merge
  import mcrs_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        buffer0_valid,
  input  logic [1:0]  buffer0_kind,
  input  logic [63:0] buffer0_data,
  input  logic [7:0]  buffer0_ctrl,
  input  logic [11:0] buffer0_offset,
  input  logic        buffer0_empty,
  output logic        buffer0_take,
  input  logic [1:0]  state0,
  input  position_t   passed0,
  input  logic        line_reset0,
  input  logic        buffer1_valid,
  input  logic [1:0]  buffer1_kind,
  input  logic [63:0] buffer1_data,
  input  logic [7:0]  buffer1_ctrl,
  input  logic [11:0] buffer1_offset,
  input  logic        buffer1_empty,
  output logic        buffer1_take,
  input  logic [1:0]  state1,
  input  position_t   passed1,
  input  logic        line_reset1,
  output logic        mac_rx_valid,
  output logic [63:0] mac_rx_data,
  output logic [7:0]  mac_rx_ctrl,
  output logic [15:0] mac_rx_llid,
  output logic        event_delivered0,
  output logic        event_delivered1,
  output logic        event_dropped0,
  output logic        event_dropped1,
  output logic        event_timeout
);

  localparam logic [9:0]  WAIT_LIMIT = 10'(MERGE_WAIT_CYCLES - 1);
  localparam logic [13:0] IDLE_LIMIT = 14'(DELIVERY_IDLE_CYCLES - 1);
  localparam int          RESTART_MARGIN = 4;

  logic [1:0]  buffer_valid;
  logic [1:0]  buffer_kind [2];
  logic [63:0] buffer_data [2];
  logic [7:0]  buffer_ctrl [2];
  logic [11:0] buffer_offset [2];
  logic [1:0]  buffer_empty;
  logic [1:0]  state [2];
  position_t   passed [2];
  logic [1:0]  line_reset;
  logic [1:0]  restarting;
  logic [1:0]  restart_wait;

  logic [1:0]  head_valid;
  logic [63:0] head_data [2];
  logic [7:0]  head_ctrl [2];
  position_t   head_position [2];
  position_t   head_span [2];
  position_t   head_before;
  position_t   header_position [2];
  logic [15:0] llid [2];
  logic [1:0]  unaligned;
  logic [1:0]  left_valid;
  logic [9:0]  waited [2];
  logic [1:0]  was_aligned;
  logic [1:0]  aligned_later;

  position_t   last_position;
  logic        last_channel;
  logic        last_valid;
  logic [13:0] idle_cycles;
  logic [9:0]  unaligned_cycles;
  logic [5:0]  line_phase;
  logic        line_step;

  position_t   difference;
  position_t   behind;
  position_t   gap [2];
  position_t   lead [2];
  position_t   span_gap [2];
  logic [1:0]  first;
  logic [1:0]  covered;
  logic [1:0]  behind_left;
  logic [1:0]  spanned;
  position_t   skew [2];
  position_t   restart_line [2];
  position_t   restart_gap [2];
  logic [1:0]  restart_covered;
  logic [1:0]  since_reset;
  logic [1:0]  both_restarting;
  logic [1:0]  loses_wait;
  logic [1:0]  other_empty;
  logic [1:0]  aligned_now;
  logic [1:0]  began;
  logic [1:0]  passes;
  logic [1:0]  stale;
  logic [1:0]  drop;
  logic [1:0]  clear;
  logic [1:0]  ready;
  logic [1:0]  deliver;
  logic [1:0]  timeout;
  logic [1:0]  vacate;
  logic [1:0]  take;
  logic [1:0]  take_payload;
  logic [1:0]  take_header;
  logic [1:0]  head_clock;
  logic [1:0]  header_clock;

  assign buffer_valid = {buffer1_valid, buffer0_valid};
  assign buffer_kind = '{buffer0_kind, buffer1_kind};
  assign buffer_data = '{buffer0_data, buffer1_data};
  assign buffer_ctrl = '{buffer0_ctrl, buffer1_ctrl};
  assign buffer_offset = '{buffer0_offset, buffer1_offset};
  assign buffer_empty = {buffer1_empty, buffer0_empty};
  assign state = '{state0, state1};
  assign passed = '{passed0, passed1};
  assign line_reset = {line_reset1, line_reset0};
  assign buffer0_take = take[0];
  assign buffer1_take = take[1];

  // Order the two heads, channel 0 first at equal position. Heads exactly
  // half the range apart count as channel 1 first, so one head always goes.
  assign difference = head_position[1] - head_position[0];
  assign first[0] = !difference[POSITION_BITS-1];
  assign first[1] = difference[POSITION_BITS-1];

  // A head is stale at or before the last delivery in (position, channel)
  // order, so channel 1 may still follow channel 0 at the same position.
  assign behind = last_position - head_position[1];
  assign stale[0] = last_valid && !position_after(head_position[0], last_position);
  assign stale[1] = last_valid && !behind[POSITION_BITS-1] && ((behind != '0) || last_channel);

  // channel 0 needs channel 1 past p - 1, channel 1 needs channel 0 past p
  assign gap[0] = passed[1] - head_before;
  assign gap[1] = passed[0] - head_position[1];

  // An empty head keeps the position of the last payload that left it.
  // Later payloads of that channel follow it, so once it is at or past
  // p - 1 (channel 0) or p (channel 1) the payload still in the other
  // read pipeline cannot come first, and the head need not wait for it.
  assign lead[0] = head_position[1] - head_before;
  assign lead[1] = head_position[0] - head_position[1];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    localparam int O = 1 - c;

    assign covered[c] = !gap[c][POSITION_BITS-1];
    assign behind_left[c] = left_valid[O] && !lead[c][POSITION_BITS-1];
    assign span_gap[c] = passed[c] - head_span[c];
    assign spanned[c] = (state[c] == RX_ALIGNED) && !span_gap[c][POSITION_BITS-1];
    assign restart_gap[c] = restart_line[O] - ((c == 0) ? head_before : head_position[1]);
    assign restart_covered[c] = !restart_gap[c][POSITION_BITS-1];
    assign both_restarting[c] = since_reset[c] && since_reset[O];
    assign other_empty[c] = buffer_empty[O] && !head_valid[O];
    assign restart_wait[c] = line_reset[c] || restarting[c];
    assign passes[c] = ((state[O] == RX_DEAD) && !restart_wait[O]) || (state[O] == RX_FAULTED);
    assign drop[c] = head_valid[c] && (stale[c] || unaligned[c]);

    // Two payload heads are compared whatever the other channel's state.
    // The state decides only when the other holds no payload. A timed-out
    // channel holds back nothing, because its line keeps writing payload
    // that is only dropped, and waiting for that to drain would overflow
    // this buffer. A FAULTED channel is passed at once like a DEAD one. A
    // span wait for it would build a backlog here that cannot drain before
    // its first head after realigning times out. A channel in receive reset,
    // or DEAD since one, is waited for as if its line had run on with the skew
    // it had, so that its first envelope after the restart is not behind a
    // delivered quantum.
    assign clear[c] = unaligned[O]
                   || (head_valid[O] ? first[c]
                       : (other_empty[c] && (passes[c]
                                          || ((state[O] == RX_ALIGNED) && covered[c])
                                          || ((state[O] == RX_STARTING) && spanned[c])
                                          || (((restart_wait[O] && (state[O] == RX_DEAD)) || both_restarting[c])
                                              && restart_covered[c])))
                      || (behind_left[c] && (state[O] == RX_ALIGNED) && covered[c]));

    // While both channels are restarting, each restart line stands still
    // until the other channel realigns, because it follows that channel's
    // checker. A head past it that times out is lost by its own channel, not
    // by the channel that restarts behind it.
    assign loses_wait[c] = aligned_later[c] || both_restarting[c];

    assign ready[c] = head_valid[c] && !drop[c] && clear[c];
    assign timeout[c] = head_valid[c] && !drop[c] && !clear[c] && !unaligned[O] && (waited[c] == WAIT_LIMIT);
    assign vacate[c] = !head_valid[c] || deliver[c] || drop[c];
    assign take[c] = buffer_valid[c] && vacate[c];
    assign take_payload[c] = take[c] && (buffer_kind[c] == KIND_PAYLOAD);
    assign take_header[c] = take[c] && (buffer_kind[c] == KIND_HEADER);

    // Load the head, or consume a header or marker. A marker has no effect
    // here because the checker state already carries the loss of alignment.
    // A timeout unaligns the channel whose alignment began later, whichever
    // head waited, so a channel that realigned behind a backlog pays for it.
    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[c] <= 1'b0;
        unaligned[c] <= 1'b0;
        left_valid[c] <= 1'b0;
      end else begin
        head_valid[c] <= take_payload[c] || !vacate[c];
        if (deliver[c] || drop[c]) begin
          left_valid[c] <= 1'b1;
        end
        if (take_header[c]) begin
          unaligned[c] <= 1'b0;
        end else if ((timeout[O] && !loses_wait[O]) || (timeout[c] && loses_wait[c])) begin
          unaligned[c] <= 1'b1;
        end
      end
    end

    // load the head and the header fields
    mcrs_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (take_payload[c]),
      .test_enable (scan_en),
      .gated_clk   (head_clock[c])
    );

    logic [63:0] held_data;
    logic [7:0]  held_ctrl;
    position_t   held_position;
    position_t   held_span;

    always_ff @(posedge head_clock[c]) begin
      held_data <= buffer_data[c];
      held_ctrl <= buffer_ctrl[c];
      held_position <= header_position[c] + POSITION_BITS'(buffer_offset[c]);
      held_span <= header_position[c] + POSITION_BITS'(buffer_offset[c]) + POSITION_BITS'(SKEW_SPAN);
    end

    assign head_data[c] = held_data;
    assign head_ctrl[c] = held_ctrl;
    assign head_position[c] = held_position;
    assign head_span[c] = held_span;

    mcrs_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (take_header[c]),
      .test_enable (scan_en),
      .gated_clk   (header_clock[c])
    );

    position_t   header_start;
    logic [15:0] header_llid;

    always_ff @(posedge header_clock[c]) begin
      header_start <= buffer_data[c][43:24];
      header_llid <= buffer_data[c][23:8];
    end

    assign header_position[c] = header_start;
    assign llid[c] = header_llid;

    // Flag the channel whose alignment began later. The flag stays clear
    // while either channel is out of alignment, so a timeout then falls on
    // the channel waited for, as before.
    assign aligned_now[c] = state[c] == RX_ALIGNED;
    assign began[c] = aligned_now[c] && !was_aligned[c];

    always_ff @(posedge clk) begin
      if (reset) begin
        was_aligned[c] <= 1'b0;
        aligned_later[c] <= 1'b0;
      end else begin
        was_aligned[c] <= aligned_now[c];
        aligned_later[c] <= aligned_now[c] && aligned_now[O] && !began[O] && (began[c] || aligned_later[c]);
      end
    end

    // Keep the skew by which this channel trails the other while both are
    // aligned, with a margin of RESTART_MARGIN positions, and SKEW_SPAN until
    // they first are. Its line after a receive reset is taken to run that
    // far behind the other's.
    always_ff @(posedge clk) begin
      if (reset) begin
        skew[c] <= POSITION_BITS'(SKEW_SPAN);
      end else if ((state[c] == RX_ALIGNED) && (state[O] == RX_ALIGNED)) begin
        skew[c] <= passed[O] - passed[c] + POSITION_BITS'(RESTART_MARGIN);
      end
    end

    // Follow the other channel's checker while it is ALIGNED, and run on at
    // the line rate while it is not, since its position then stands still.
    always_ff @(posedge clk) begin
      if (reset || (state[O] == RX_ALIGNED)) begin
        restart_line[c] <= passed[O] - skew[c];
      end else if (line_step) begin
        restart_line[c] <= restart_line[c] + 1'b1;
      end
    end

    // Flag a receive reset until the channel leaves DEAD after it, and
    // until it is ALIGNED again.
    always_ff @(posedge clk) begin
      if (reset) begin
        restarting[c] <= 1'b0;
        since_reset[c] <= 1'b0;
      end else if (line_reset[c]) begin
        restarting[c] <= 1'b1;
        since_reset[c] <= 1'b1;
      end else begin
        if (state[c] != RX_DEAD) begin
          restarting[c] <= 1'b0;
        end
        if (state[c] == RX_ALIGNED) begin
          since_reset[c] <= 1'b0;
        end
      end
    end

    // count the cycles a head waits
    always_ff @(posedge clk) begin
      if (vacate[c]) begin
        waited[c] <= '0;
      end else if (waited[c] != WAIT_LIMIT) begin
        waited[c] <= waited[c] + 1'b1;
      end
    end
  end

  // Step once per 2.56 core cycles, the nominal slot period, as 25 steps in
  // 64 cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_phase <= '0;
    end else begin
      line_phase <= line_phase + 6'd25;
    end
  end

  assign line_step = ({1'b0, line_phase} + 7'd25) >= 7'd64;

  // load with the channel 0 head, on its clock
  always_ff @(posedge head_clock[0]) begin
    head_before <= header_position[0] + POSITION_BITS'(buffer_offset[0]) - 1'b1;
  end

  // deliver at most one quantum, lower position first
  assign deliver[0] = ready[0] && !(ready[1] && first[1]);
  assign deliver[1] = ready[1] && !deliver[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      mac_rx_valid <= 1'b0;
      mac_rx_data <= '0;
      mac_rx_ctrl <= '0;
      mac_rx_llid <= '0;
    end else begin
      mac_rx_valid <= deliver[0] || deliver[1];
      if (deliver[0] || deliver[1]) begin
        mac_rx_data <= deliver[1] ? head_data[1] : head_data[0];
        mac_rx_ctrl <= deliver[1] ? head_ctrl[1] : head_ctrl[0];
        mac_rx_llid <= deliver[1] ? llid[1] : llid[0];
      end
    end
  end

  // Clear the last delivered position after 10 us without a delivery, or
  // once both channels have been out of alignment for a whole merge wait.
  // Clearing at once would let a lagging channel that realigns deliver
  // behind the other.
  always_ff @(posedge clk) begin
    if (reset) begin
      unaligned_cycles <= '0;
    end else if ((state0 == RX_ALIGNED) || (state1 == RX_ALIGNED)) begin
      unaligned_cycles <= '0;
    end else if (unaligned_cycles != WAIT_LIMIT) begin
      unaligned_cycles <= unaligned_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
      last_position <= '0;
      last_channel <= 1'b0;
      idle_cycles <= '0;
    end else begin
      if (deliver[0] || deliver[1]) begin
        last_position <= deliver[1] ? head_position[1] : head_position[0];
        last_channel <= deliver[1];
        idle_cycles <= '0;
      end else if (idle_cycles != IDLE_LIMIT) begin
        idle_cycles <= idle_cycles + 1'b1;
      end
      if (deliver[0] || deliver[1]) begin
        last_valid <= 1'b1;
      end else if ((idle_cycles == IDLE_LIMIT) || (unaligned_cycles == WAIT_LIMIT)) begin
        last_valid <= 1'b0;
      end
    end
  end

  // events
  assign event_delivered0 = deliver[0];
  assign event_delivered1 = deliver[1];
  assign event_dropped0 = drop[0];
  assign event_dropped1 = drop[1];
  assign event_timeout = timeout[0] || timeout[1];

endmodule
