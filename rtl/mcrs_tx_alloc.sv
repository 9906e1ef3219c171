// Transmit slot allocator

module mcrs_tx_alloc
  import mcrs_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  position_t        position,
  input  logic             advance,
  input  logic [7:0]       envelope_max,
  input  logic [1:0]       head_valid,
  input  position_t [1:0]  head_start,
  input  position_t [1:0]  head_end,
  input  logic [1:0][15:0] head_llid,
  input  logic [1:0]       head_continued,
  output logic [1:0]       pop,
  output logic             mac_tx_ready,
  output logic [15:0]      mac_tx_llid,
  input  logic             answer_valid,
  input  logic [63:0]      answer_data,
  input  logic [7:0]       answer_ctrl,
  output logic [1:0]       entry_valid,
  output logic [7:0]       entry_index,
  output logic [63:0]      entry_data,
  output logic [7:0]       entry_ctrl,
  output logic             entry_burst_end,
  input  logic [1:0]       entry_taken,
  input  logic [1:0][7:0]  read_index,
  output logic [1:0]       header_request_valid,
  output logic [1:0][7:0]  header_request_index,
  output logic [1:0][15:0] header_request_llid,
  output position_t [1:0]  header_request_position,
  output logic [1:0][11:0] header_request_length,
  output logic [1:0]       header_request_burst_start,
  output logic [1:0]       header_request_burst_end,
  input  logic [1:0]       start_resolved,
  input  logic [1:0]       start_sent,
  output logic             event_late_grant,
  output logic [1:0]       event_envelope
);

  // core cycles from a decision to the merge of its answer: one for the
  // request register, two for the MAC, two for the ingress registers
  localparam int MERGE_DELAY = MAC_ANSWER_LATENCY + 3;
  localparam logic [7:0] ROOM_LIMIT = 8'd240;
  localparam int GRANT_LEAD = 256;

  typedef struct packed {
    logic       valid;
    logic       channel;
    logic       payload;
    logic [7:0] index;
    logic       burst_end;
    logic [1:0] tag;
  } slot_t;

  typedef struct packed {
    logic        covered;
    logic        first;
    logic        last;
    logic        passed;
    logic        continued;
    logic [15:0] llid;
    position_t   position;
  } facts_t;

  // walk
  logic      phase;
  position_t walk;
  position_t lead;
  logic      outside;
  logic      back;
  logic      returning;
  logic      landed;
  logic      step_returning;
  logic      jump_here;
  logic      landing;
  logic      stepped;
  logic      behind;
  logic      waiting;
  logic      go_next;
  logic      ending_next;
  logic      go;
  logic      ending;
  logic      credit_ok;
  logic      room_ok;
  logic      step_normal;
  logic      step_ending;
  logic      channel;
  logic      other;

  // channel state
  facts_t     facts [2];
  logic       started [2];
  logic       in_burst [2];
  logic       open [2];
  logic [1:0] tag [2];
  logic [7:0] count [2];
  logic [15:0] envelope_llid [2];
  position_t  envelope_position [2];
  position_t  close_position [2];
  logic [7:0] envelope_index [2];
  logic       envelope_start [2];
  logic       resuming [2];
  logic       jumped [2];
  logic       end_due [2];
  logic [5:0] holdoff [2];
  logic [7:0] tail [2];
  logic [2:0] credit [2];
  logic       room [2];
  logic       deadline [2];
  logic [1:0] deadline_tag [2];
  logic [7:0] max_minus_one;

  // release and line count of the burst being built
  logic [9:0] burst_start [2];
  logic       released [2];
  logic       start_requested [2];
  logic       start_lost [2];
  logic [7:0] starts_waiting [2];
  logic [9:0] line_position [2];

  // decision of the channel in its phase
  facts_t     fact;
  logic       end_here;
  logic       closing;
  logic       building;
  logic       burst_opens;
  logic       make_header;
  logic       make_idle;
  logic       make_payload;
  logic       slot_burst_end;
  logic       ends;
  logic       close_step;
  logic       late;
  logic       resume_here;
  logic [11:0] close_length;
  logic       nodata_close;
  logic       deadline_close;
  logic       other_close;

  slot_t      slots [1:MERGE_DELAY];
  slot_t      merge;

  // position facts, recomputed every cycle from registered values
  function automatic facts_t facts_of(input position_t at, input logic valid, input position_t start,
                                      input position_t last, input logic [15:0] llid, input logic continued);
    position_t from_start;
    position_t to_last;
    facts_t result;
    from_start = at - start;
    to_last = last - at;
    result.covered = valid && !from_start[POSITION_BITS-1] && !to_last[POSITION_BITS-1];
    result.first = (at == start);
    result.last = (at == last);
    result.passed = valid && to_last[POSITION_BITS-1];
    result.continued = continued;
    result.llid = llid;
    result.position = at;
    return result;
  endfunction

  // While a channel resumes a grant, envelope_position holds the last position
  // it skips, p + 2 after an end at p. The resume compare has no grant term,
  // so it runs beside the grant compares and joins them at the last gate.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      facts_t    result;
      position_t to_resume;
      result = facts_of(walk, head_valid[index], head_start[index], head_end[index],
                        head_llid[index], head_continued[index]);
      to_resume = envelope_position[index] - walk;
      if (resuming[index] && !to_resume[POSITION_BITS-1]) begin
        result.covered = 1'b0;
      end
      facts[index] <= result;
    end
  end

  // Take the lead modulo 2^20 and keep the walk only while the lead lies in
  // MIN_AHEAD to GRANT_LEAD. A time load can move the position by any amount,
  // so a lead outside that window, even one that looks far ahead, restarts the
  // walk. Only a walk at most GRANT_LEAD ahead can wait without making an
  // on-time grant late. A lead above GRANT_LEAD and below 2^19 comes from a
  // load back, after which a begun grant resumes where it was cut.
  assign lead = walk - position;
  assign outside = (lead < position_t'(MIN_AHEAD)) || (lead > position_t'(GRANT_LEAD));

  // A jump lands the walk MIN_AHEAD past the position as it stood before
  // its last step. Where the position steps at the jump or just before it,
  // the walk lands with a lead of MIN_AHEAD - 1, which must not read as
  // another forward load, or the landing slot would never be built. The walk
  // therefore keeps that lead from its jump on, as long as it stays there.
  assign landing = landed && (lead == position_t'(MIN_AHEAD - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      landed <= 1'b0;
      stepped <= 1'b0;
    end else begin
      landed <= (!phase && ending_next) || landing;
      stepped <= advance;
    end
  end

  always_ff @(posedge clk) begin
    behind <= outside && !landing;
    waiting <= (lead >= position_t'(AHEAD)) && (lead <= position_t'(GRANT_LEAD));
    back <= (lead > position_t'(GRANT_LEAD)) && !lead[POSITION_BITS-1];
    max_minus_one <= envelope_max - 1'b1;
  end

  // The buffer reports each burst-start header it releases or discards, in
  // the order they were requested. A report that leaves no other start
  // waiting belongs to the burst being built once its own start has been
  // requested: a release marks that burst released, and a discard ends it.
  // After the release the line count follows the position's steps but not
  // its loads, and never falls behind the position.
  //
  // A forward load that carries the start behind the position ends the burst
  // at once, before the buffer reaches the header and discards it. A release
  // reported in that cycle still wins.
  //
  // A discarded start, or a released burst whose lead over the line falls
  // below MIN_AHEAD, ends the channel's burst alone and leaves the walk in
  // place. Outside MIN_AHEAD to GRANT_LEAD the walk ends both channels
  // instead. Inside it a begun burst starts at most GRANT_LEAD ahead, so ten
  // bits of its distance are exact. The end is registered a cycle early
  // against the lead that behind takes, and for channel 1 the walk end it
  // then takes.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      logic [9:0] to_start;
      logic [9:0] line_ahead;
      logic [9:0] line_lead;
      logic [9:0] line_next;
      logic [9:0] position_next;
      logic       own;
      logic       sent_now;
      logic       lost_now;
      logic       passing;
      logic       starts;
      to_start = burst_start[index] - position[9:0];
      line_ahead = line_position[index] - position[9:0];
      line_lead = walk[9:0] - line_position[index];
      line_next = line_position[index] + 10'(advance);
      position_next = position[9:0] + 10'(advance);
      own = start_requested[index] && (starts_waiting[index] == 8'd1);
      sent_now = start_resolved[index] && start_sent[index] && own;
      lost_now = start_resolved[index] && !start_sent[index] && own;
      passing = in_burst[index] && !released[index] && !start_lost[index] && ($signed(to_start) < 0)
                && !sent_now;
      starts = burst_opens && (channel == 1'(index));

      // line count
      line_position[index] <= (released[index] && ($signed(line_ahead) >= 0)) ? line_next : position_next;

      // starts requested and not yet reported
      if (reset) begin
        starts_waiting[index] <= '0;
      end else begin
        starts_waiting[index] <= starts_waiting[index]
                                 + 8'(header_request_valid[index] && header_request_burst_start[index])
                                 - 8'(start_resolved[index]);
      end

      // release of the burst being built
      if (reset || starts) begin
        released[index] <= 1'b0;
        start_lost[index] <= 1'b0;
        start_requested[index] <= 1'b0;
      end else begin
        if (sent_now) begin
          released[index] <= 1'b1;
        end
        if (lost_now || passing) begin
          start_lost[index] <= 1'b1;
        end
        if (header_request_valid[index] && header_request_burst_start[index]) begin
          start_requested[index] <= 1'b1;
        end
      end

      // end of one channel's burst
      if (reset) begin
        end_due[index] <= 1'b0;
      end else begin
        end_due[index] <= in_burst[index] && !outside && !(!phase && ending_next)
                          && (start_lost[index] || lost_now || passing
                              || (released[index] && ($signed(line_lead) < $signed(10'(MIN_AHEAD)))));
      end
    end
  end

  // every report has a start waiting
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int index = 0; index < 2; index++) begin
        assert (!(start_resolved[index] && (starts_waiting[index] == '0)));
      end
    end
  end

  // entry credits and buffer room, checked for both channels at phase 0
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      room[index] <= (tail[index] - read_index[index]) < ROOM_LIMIT;
    end
  end

  assign credit_ok = (credit[0] != '0) && (credit[1] != '0);
  assign room_ok = room[0] && room[1];
  assign go_next = credit_ok && room_ok && !behind && !waiting;
  assign ending_next = credit_ok && room_ok && behind;

  // channel 0 decides at phase 0, channel 1 at phase 1 on the same position
  assign channel = phase;
  assign other = !phase;
  assign step_normal = phase ? go : go_next;
  assign step_ending = phase ? ending : ending_next;
  assign step_returning = phase ? returning : back;
  assign fact = facts[channel];
  assign ends = fact.last && !fact.continued;

  // the deciding channel ends its burst alone, or with the walk, or builds
  assign end_here = end_due[channel] && (credit[channel] != '0) && room[channel];
  assign closing = step_ending || end_here;
  assign building = step_normal && !closing;

  always_comb begin
    make_header = 1'b0;
    make_idle = 1'b0;
    make_payload = 1'b0;
    slot_burst_end = 1'b0;
    close_step = 1'b0;
    late = 1'b0;
    pop = '0;
    if (closing) begin
      make_idle = in_burst[channel];
      slot_burst_end = 1'b1;
      close_step = in_burst[channel] && open[channel];
    end else if (building && fact.passed) begin
      pop[channel] = 1'b1;
      late = !started[channel] && !(resuming[channel] && !jumped[channel]);
    end else if (building && fact.covered) begin
      pop[channel] = fact.last;
      late = !started[channel] && !fact.first && !(resuming[channel] && !jumped[channel]);
      slot_burst_end = ends;
      if (!in_burst[channel] || fact.first || (!open[channel] && (holdoff[channel] == '0))) begin
        make_header = 1'b1;
        close_step = fact.last;
      end else if (holdoff[channel] != '0) begin
        make_idle = 1'b1;
      end else begin
        make_payload = 1'b1;
        close_step = fact.last || (count[channel] >= max_minus_one);
      end
    end
  end

  assign burst_opens = make_header && !in_burst[channel];

  // The idle that ends a burst takes the walk's position p, and the grant
  // resumes at p + 3 with a header that opens a new burst. The resumed header
  // is released by the position while the ending idle can leave with the
  // older burst, up to a slot apart, so p + 1 and p + 2 stay idle with the
  // enable low between the bursts. A forward jump that lands beyond p + 2
  // resumes where it lands.
  assign resume_here = (step_ending || end_here) && in_burst[channel];

  // An end taken by a forward jump masks p + 1 and p + 2 as any other, but a
  // grant whose start the jump passed still counts as late.
  assign jump_here = step_ending && !step_returning && !end_here;

  // closes of the other channel: a "no data" answer or the deadline
  assign merge = slots[MERGE_DELAY];
  assign nodata_close = merge.valid && merge.payload && !answer_valid && open[other]
                        && (tag[other] == merge.tag);
  assign deadline_close = deadline[other] && open[other] && (deadline_tag[other] == tag[other]);
  assign other_close = nodata_close || deadline_close;
  assign close_length = 12'(count[channel]) + 12'(make_payload);

  // channel state
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      walk <= '0;
      go <= 1'b0;
      ending <= 1'b0;
      returning <= 1'b0;
      for (int index = 0; index < 2; index++) begin
        started[index] <= 1'b0;
        resuming[index] <= 1'b0;
        jumped[index] <= 1'b0;
        in_burst[index] <= 1'b0;
        open[index] <= 1'b0;
        tag[index] <= '0;
        count[index] <= '0;
        holdoff[index] <= '0;
        tail[index] <= '0;
        credit[index] <= 3'(TX_ENTRY_QUEUE);
      end
    end else begin
      phase <= !phase;

      // advance the walk once per position, or jump when too close
      if (!phase) begin
        go <= go_next;
        ending <= ending_next;
        returning <= back;
        if (ending_next) begin
          walk <= position + position_t'(MIN_AHEAD) - position_t'(stepped);
        end else if (go_next) begin
          walk <= walk + 1'b1;
        end
      end

      // step of the deciding channel
      if (closing) begin
        in_burst[channel] <= 1'b0;
        if (close_step) begin
          open[channel] <= 1'b0;
        end
      end else if (building && fact.passed) begin
        started[channel] <= 1'b0;
      end else if (building && fact.covered) begin
        started[channel] <= !fact.last;
        in_burst[channel] <= !ends;
      end
      if (make_header) begin
        open[channel] <= !close_step;
        tag[channel] <= tag[channel] + 1'b1;
        count[channel] <= '0;
        holdoff[channel] <= '0;
      end
      if (resume_here) begin
        resuming[channel] <= 1'b1;
        jumped[channel] <= jump_here;
      end
      if (building && (fact.covered || (fact.passed && !fact.continued))) begin
        resuming[channel] <= 1'b0;
      end
      if (make_idle) begin
        holdoff[channel] <= (holdoff[channel] == '0) ? '0 : holdoff[channel] - 1'b1;
      end
      if (make_payload) begin
        count[channel] <= count[channel] + 1'b1;
        if (close_step) begin
          open[channel] <= 1'b0;
        end
      end
      if (make_header || make_idle || make_payload) begin
        tail[channel] <= tail[channel] + 1'b1;
      end

      // close of the other channel
      if (other_close) begin
        open[other] <= 1'b0;
      end
      if (nodata_close) begin
        holdoff[other] <= 6'(NODATA_HOLDOFF);
      end

      // credits come back as the buffer takes entries
      for (int index = 0; index < 2; index++) begin
        credit[index] <= credit[index] - 3'((make_idle || make_payload) && (channel == 1'(index)))
                         + 3'(entry_taken[index]);
      end
    end
  end

  // Clock each channel's envelope registers only when that channel makes a
  // header or a resume. The enables keep the reset terms of the loads: the
  // envelope and its position load only outside reset, close_position and
  // burst_start in reset too. burst_start shares the header gate, because a
  // gated clock of ten flops or fewer may be left without a tree in layout.
  for (genvar index = 0; index < 2; index++) begin : g_channel
    logic        deciding;
    logic        envelope_clock;
    logic        position_clock;
    logic        header_clock;
    logic [15:0] llid;
    logic [7:0]  tail_index;
    logic        opens;
    position_t   header_position;
    position_t   close_at;
    logic [9:0]  start_low;

    assign deciding = channel == 1'(index);

    mcrs_clock_gate u_envelope_gate (
      .clk         (clk),
      .enable      (!reset && make_header && deciding),
      .test_enable (scan_en),
      .gated_clk   (envelope_clock)
    );

    always_ff @(posedge envelope_clock) begin
      llid <= fact.llid;
      tail_index <= tail[index];
      opens <= !in_burst[index];
    end

    assign envelope_llid[index] = llid;
    assign envelope_index[index] = tail_index;
    assign envelope_start[index] = opens;

    mcrs_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (!reset && (make_header || resume_here) && deciding),
      .test_enable (scan_en),
      .gated_clk   (position_clock)
    );

    always_ff @(posedge position_clock) begin
      header_position <= resume_here ? fact.position + position_t'(2) : fact.position;
    end

    assign envelope_position[index] = header_position;

    mcrs_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (make_header && deciding),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
      close_at <= fact.position - position_t'(CLOSE_LEAD + 1);
      if (!in_burst[index]) begin
        start_low <= fact.position[9:0];
      end
    end

    assign close_position[index] = close_at;
    assign burst_start[index] = start_low;
  end

  // Deadline of each open envelope, tagged so that a newer envelope ignores
  // it. Each envelope keeps its header position less CLOSE_LEAD + 1, so both
  // compares are a bare sign. A released burst's envelope also closes on the
  // line count.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      position_t  to_close;
      logic [9:0] line_to_close;
      to_close = close_position[index] - position;
      line_to_close = close_position[index][9:0] - line_position[index];
      deadline[index] <= open[index]
                         && (to_close[POSITION_BITS-1] || (released[index] && ($signed(line_to_close) < 0)));
      deadline_tag[index] <= tag[index];
    end
  end

  // header requests, one lane per channel
  always_ff @(posedge clk) begin
    if (reset) begin
      header_request_valid <= '0;
      event_envelope <= '0;
      event_late_grant <= 1'b0;
    end else begin
      header_request_valid[channel] <= close_step;
      header_request_valid[other] <= other_close;
      event_envelope[channel] <= close_step;
      event_envelope[other] <= other_close;
      event_late_grant <= late;
    end

    if (make_header) begin
      header_request_index[channel] <= tail[channel];
      header_request_llid[channel] <= fact.llid;
      header_request_position[channel] <= fact.position;
      header_request_length[channel] <= '0;
      header_request_burst_start[channel] <= !in_burst[channel];
      header_request_burst_end[channel] <= ends;
    end else begin
      header_request_index[channel] <= envelope_index[channel];
      header_request_llid[channel] <= envelope_llid[channel];
      header_request_position[channel] <= envelope_position[channel];
      header_request_length[channel] <= close_length;
      header_request_burst_start[channel] <= envelope_start[channel];
      header_request_burst_end[channel] <= 1'b0;
    end

    header_request_index[other] <= envelope_index[other];
    header_request_llid[other] <= envelope_llid[other];
    header_request_position[other] <= envelope_position[other];
    header_request_length[other] <= 12'(count[other]);
    header_request_burst_start[other] <= envelope_start[other];
    header_request_burst_end[other] <= 1'b0;
  end

  // MAC request, registered at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      mac_tx_ready <= 1'b0;
    end else begin
      mac_tx_ready <= make_payload;
    end
    if (make_payload) begin
      mac_tx_llid <= envelope_llid[channel];
    end
  end

  // Carry every slot decision down one fixed pipeline to meet its answer, so
  // that entries of a channel reach the buffer in slot order.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= MERGE_DELAY; stage++) begin
        slots[stage].valid <= 1'b0;
      end
    end else begin
      slots[1].valid <= make_idle || make_payload;
      for (int stage = 2; stage <= MERGE_DELAY; stage++) begin
        slots[stage].valid <= slots[stage-1].valid;
      end
    end
    slots[1].channel <= channel;
    slots[1].payload <= make_payload;
    slots[1].index <= tail[channel];
    slots[1].burst_end <= slot_burst_end;
    slots[1].tag <= tag[channel];
    for (int stage = 2; stage <= MERGE_DELAY; stage++) begin
      slots[stage].channel <= slots[stage-1].channel;
      slots[stage].payload <= slots[stage-1].payload;
      slots[stage].index <= slots[stage-1].index;
      slots[stage].burst_end <= slots[stage-1].burst_end;
      slots[stage].tag <= slots[stage-1].tag;
    end
  end

  // merge the answer into its slot; an empty answer leaves an idle
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= merge.valid && !merge.channel;
      entry_valid[1] <= merge.valid && merge.channel;
    end
    entry_index <= merge.index;
    entry_burst_end <= merge.burst_end;
    if (merge.payload && answer_valid) begin
      entry_data <= answer_data;
      entry_ctrl <= answer_ctrl;
    end else begin
      entry_data <= IDLE_DATA;
      entry_ctrl <= IDLE_CTRL;
    end
  end

endmodule
