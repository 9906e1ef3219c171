// Transmit discard cases

`timescale 1ns/1ps

module mcrs_tx_cases;
  import mcrs_pkg::*;

  localparam real CORE_NS = 1.0;
  localparam real TX_NS = 2.56;
  localparam real RX_NS = 2.5597;
  localparam real REG_NS = 10.0;
  localparam real POSITIONS_PER_NS = 25.0 / 64.0;

  // Each round discards a burst of DISCARDED slots and keeps the one GAP
  // positions behind it. A round writes DISCARDED + KEPT = 264 entries into
  // each ring, a group of eight more than a lap, so the discarded burst ends on
  // the first entry of the next group in each round (16, 24, ... 248, 0, 8),
  // and its skip enters that group at its first entry.
  localparam int ROUNDS = 32;
  localparam int DISCARDED = 17;
  localparam int KEPT = 247;
  localparam int GAP = 20;

  // The load comes once the walk has built the discarded burst, and takes the
  // position from LOAD_FROM before its start to LOAD_TO after it. The walk
  // stays ahead by 224 - 70, so it never jumps.
  localparam int LOAD_FROM = 60;
  localparam int LOAD_TO = 10;

  // In passed_beside_released one channel holds a released burst of HELD
  // slots while the other builds a grant begun BEGUN_AFTER positions later. A
  // forward load from PASS_FROM before that start passes it and leaves the walk
  // 224 - step ahead, so it does not jump. Only the passing channel may end its
  // burst, and the held one must be sent whole.
  localparam int HELD = 800;
  localparam int BEGUN = 400;
  localparam int BEGUN_AFTER = 300;
  localparam int PASS_FROM = 60;
  localparam int PASS_STEPS = 3;
  localparam longint PASS_STEP[PASS_STEPS] = '{70, 120, 180};

  localparam logic [9:0] TX_ENVELOPES0 = ADDRESS_TX_COUNTERS + 10'd2;
  localparam logic [9:0] TX_DISCARDS0 = ADDRESS_TX_COUNTERS + 10'd4;
  localparam logic [9:0] TX_UNDERRUNS0 = ADDRESS_TX_COUNTERS + 10'd6;

  logic        clk_core;
  logic        clk_tx;
  logic        clk_rx0;
  logic        clk_rx1;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_tx_n;
  logic        rst_rx0_n;
  logic        rst_rx1_n;
  logic        rst_reg_n;
  logic        mac_tx_ready;
  logic [15:0] mac_tx_llid;
  logic        mac_tx_valid;
  logic [63:0] mac_tx_data;
  logic [7:0]  mac_tx_ctrl;
  logic        mac_rx_valid;
  logic [63:0] mac_rx_data;
  logic [7:0]  mac_rx_ctrl;
  logic [15:0] mac_rx_llid;
  logic        grant_valid;
  logic        grant_ready;
  logic        grant_channel;
  logic [19:0] grant_start;
  logic [15:0] grant_length;
  logic [15:0] grant_llid;
  logic        grant_time_load;
  logic [19:0] grant_time;
  logic        pcs_tx0_enable;
  logic [63:0] pcs_tx0_data;
  logic [7:0]  pcs_tx0_ctrl;
  logic        pcs_tx1_enable;
  logic [63:0] pcs_tx1_data;
  logic [7:0]  pcs_tx1_ctrl;
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  mcrs dut (
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .clk_rx0         (clk_rx0),
    .clk_rx1         (clk_rx1),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_tx_n        (rst_tx_n),
    .rst_rx0_n       (rst_rx0_n),
    .rst_rx1_n       (rst_rx1_n),
    .rst_reg_n       (rst_reg_n),
    .mac_tx_ready    (mac_tx_ready),
    .mac_tx_llid     (mac_tx_llid),
    .mac_tx_valid    (mac_tx_valid),
    .mac_tx_data     (mac_tx_data),
    .mac_tx_ctrl     (mac_tx_ctrl),
    .mac_rx_valid    (mac_rx_valid),
    .mac_rx_data     (mac_rx_data),
    .mac_rx_ctrl     (mac_rx_ctrl),
    .mac_rx_llid     (mac_rx_llid),
    .grant_valid     (grant_valid),
    .grant_ready     (grant_ready),
    .grant_channel   (grant_channel),
    .grant_start     (grant_start),
    .grant_length    (grant_length),
    .grant_llid      (grant_llid),
    .grant_time_load (grant_time_load),
    .grant_time      (grant_time),
    .pcs_rx0_valid   (1'b0),
    .pcs_rx0_data    (IDLE_DATA),
    .pcs_rx0_ctrl    (IDLE_CTRL),
    .pcs_rx1_valid   (1'b0),
    .pcs_rx1_data    (IDLE_DATA),
    .pcs_rx1_ctrl    (IDLE_CTRL),
    .pcs_tx0_enable  (pcs_tx0_enable),
    .pcs_tx0_data    (pcs_tx0_data),
    .pcs_tx0_ctrl    (pcs_tx0_ctrl),
    .pcs_tx1_enable  (pcs_tx1_enable),
    .pcs_tx1_data    (pcs_tx1_data),
    .pcs_tx1_ctrl    (pcs_tx1_ctrl),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  string case_name;

  function automatic void note(input string text);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, case_name, text);
  endfunction

  function automatic void bench_fail(input string text);
    $display("[%9.3f us] %s: BENCH FAIL %s", $realtime / 1000.0, case_name, text);
    $error("%s", text);
    $finish;
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_NS / 2.0) clk_core = !clk_core;
  end

  initial begin
    clk_tx = 1'b0;
    #0.37;
    forever #(TX_NS / 2.0) clk_tx = !clk_tx;
  end

  initial begin
    clk_rx0 = 1'b0;
    clk_rx1 = 1'b0;
    fork
      forever #(RX_NS / 2.0) clk_rx0 = !clk_rx0;
      #0.9 forever #(RX_NS / 2.0) clk_rx1 = !clk_rx1;
    join
  end

  initial begin
    clk_reg = 1'b0;
    #2.3;
    forever #(REG_NS / 2.0) clk_reg = !clk_reg;
  end

  // MAC: answer every request in the second cycle after it, never with a header
  bit          request_pending;
  logic [31:0] answers;

  always @(posedge clk_core) begin
    mac_tx_valid <= request_pending;
    mac_tx_data <= {16'h0D0D, mac_tx_llid, answers};
    mac_tx_ctrl <= 8'h00;
    if (request_pending) begin
      answers <= answers + 1;
    end
    request_pending <= (mac_tx_ready === 1'b1);
  end

  // Grant, time load and register inputs change at a falling edge, and the
  // outputs that answer them are copied at the falling edge too. Verilator
  // lets a nonblocking assignment made at a rising edge reach flops on that
  // same edge, so an input driven there is taken one cycle early.
  logic        grant_ready_seen;
  logic        reg_ack_seen;
  logic [31:0] reg_rdata_seen;

  always @(negedge clk_core) begin
    grant_ready_seen = grant_ready;
  end

  always @(negedge clk_reg) begin
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
  end

  // transmit position from the last load
  longint ref_value;
  real    ref_time_ns;

  function automatic longint position_now();
    return longint'($floor(real'(ref_value) + ($realtime - ref_time_ns) * POSITIONS_PER_NS));
  endfunction

  task automatic wait_position(input longint target);
    while (position_now() < target) begin
      @(posedge clk_core);
    end
  endtask

  // The load is driven after the next core edge and sampled at the one after
  // it, and the position counts on from there as though it had been loaded at
  // that edge.
  task automatic load_time(input longint value);
    @(posedge clk_core);
    @(negedge clk_core);
    grant_time_load = 1'b1;
    grant_time = value[19:0];
    @(posedge clk_core);
    ref_value = value;
    ref_time_ns = $realtime;
    @(negedge clk_core);
    grant_time_load = 1'b0;
  endtask

  task automatic grant(input int channel, input longint start, input int length, input logic [15:0] llid);
    @(posedge clk_core);
    @(negedge clk_core);
    grant_valid = 1'b1;
    grant_channel = channel[0];
    grant_start = start[19:0];
    grant_length = length[15:0];
    grant_llid = llid;
    do begin
      @(posedge clk_core);
    end while (grant_ready_seen !== 1'b1);
    @(negedge clk_core);
    grant_valid = 1'b0;
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    @(posedge clk_reg);
    @(negedge clk_reg);
    reg_addr = address;
    reg_write = 1'b0;
    reg_wdata = '0;
    reg_req = 1'b1;
    do begin
      @(posedge clk_reg);
    end while (reg_ack_seen !== 1'b1);
    value = reg_rdata_seen;
    @(negedge clk_reg);
    reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack_seen !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [9:0] address, input logic [31:0] value);
    @(posedge clk_reg);
    @(negedge clk_reg);
    reg_addr = address;
    reg_write = 1'b1;
    reg_wdata = value;
    reg_req = 1'b1;
    do begin
      @(posedge clk_reg);
    end while (reg_ack_seen !== 1'b1);
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack_seen !== 1'b0);
  endtask

  // headers on each PCS port, taken mid-cycle
  typedef struct {
    longint position;
    int     length;
  } header_t;

  header_t headers_out[2][$];

  always @(negedge clk_tx) begin
    if ((pcs_tx0_enable === 1'b1) && is_header(pcs_tx0_ctrl, pcs_tx0_data)) begin
      headers_out[0].push_back('{longint'(pcs_tx0_data[43:24]), int'(pcs_tx0_data[55:44])});
    end
    if ((pcs_tx1_enable === 1'b1) && is_header(pcs_tx1_ctrl, pcs_tx1_data)) begin
      headers_out[1].push_back('{longint'(pcs_tx1_data[43:24]), int'(pcs_tx1_data[55:44])});
    end
  end

  // counters of both channels, envelopes then discards
  task automatic read_counts(output longint envelopes[2], output longint discards[2]);
    logic [31:0] value;
    for (int channel = 0; channel < 2; channel++) begin
      reg_read(TX_ENVELOPES0 + 10'(channel), value);
      envelopes[channel] = value;
      reg_read(TX_DISCARDS0 + 10'(channel), value);
      discards[channel] = value;
    end
  endtask

  // Check one round of a channel: the discarded burst counted and never sent,
  // every slot of the kept burst sent, and every header counted exactly once,
  // as sent or as discarded.
  function automatic string round_errors(input int channel, input longint discarded_start, input int discarded_span,
                                         input longint kept_start, input int kept_length, input int discarded_headers,
                                         input longint envelopes, input longint discards, input int sent_from);
    string errors;
    int sent;
    int kept_slots;
    bit kept_start_seen;
    errors = "";
    sent = headers_out[channel].size() - sent_from;
    kept_slots = 0;
    kept_start_seen = 1'b0;
    for (int index = sent_from; index < headers_out[channel].size(); index++) begin
      header_t header;
      header = headers_out[channel][index];
      if ((header.position >= discarded_start) && (header.position < discarded_start + discarded_span)) begin
        errors = {errors, $sformatf(" pcs_tx%0d sent the header at %0d of the discarded burst;", channel,
                                    header.position)};
      end
      if ((header.position >= kept_start) && (header.position < kept_start + kept_length)) begin
        kept_slots += 1 + header.length;
        kept_start_seen |= (header.position == kept_start);
      end
    end
    if (discards != discarded_headers) begin
      errors = {errors, $sformatf(" TX_DISCARDS%0d rose by %0d, expected %0d;", channel, discards,
                                  discarded_headers)};
    end
    if (!kept_start_seen || (kept_slots != kept_length)) begin
      errors = {errors, $sformatf(" pcs_tx%0d sent %0d of the %0d slots of the burst at %0d behind the discarded one%s;",
                                  channel, kept_slots, kept_length, kept_start,
                                  kept_start_seen ? string'("") : string'(", without its start"))};
    end
    if (envelopes - discards != sent) begin
      errors = {errors, $sformatf(" TX_ENVELOPES%0d rose by %0d and TX_DISCARDS%0d by %0d, but %0d headers went out;",
                                  channel, envelopes, channel, discards, sent)};
    end
    return errors;
  endfunction

  // Check a round of passed_beside_released: the held burst sent whole with no
  // discard, the passed start never sent, and every header of both channels
  // counted exactly once.
  function automatic string passed_errors(input int held, input longint held_start, input longint begun_start,
                                          input longint envelopes[2], input longint discards[2],
                                          input int sent_from[2]);
    string errors;
    int passing;
    int held_slots;
    bit held_start_seen;
    errors = "";
    passing = 1 - held;
    held_slots = 0;
    held_start_seen = 1'b0;
    for (int index = sent_from[held]; index < headers_out[held].size(); index++) begin
      header_t header;
      header = headers_out[held][index];
      if ((header.position >= held_start) && (header.position < held_start + HELD)) begin
        held_slots += 1 + header.length;
        held_start_seen |= (header.position == held_start);
      end
    end
    if (!held_start_seen || (held_slots != HELD)) begin
      errors = {errors, $sformatf(" pcs_tx%0d sent %0d of the %0d slots of its released burst at %0d%s;",
                                  held, held_slots, HELD, held_start, held_start_seen ? string'("") : string'(", without its start"))};
    end
    if (discards[held] != 0) begin
      errors = {errors, $sformatf(" TX_DISCARDS%0d rose by %0d, expected 0;", held, discards[held])};
    end
    for (int index = sent_from[passing]; index < headers_out[passing].size(); index++) begin
      if (headers_out[passing][index].position == begun_start) begin
        errors = {errors, $sformatf(" pcs_tx%0d sent the passed start at %0d;", passing, begun_start)};
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (envelopes[channel] - discards[channel] != headers_out[channel].size() - sent_from[channel]) begin
        errors = {errors, $sformatf(" TX_ENVELOPES%0d rose by %0d and TX_DISCARDS%0d by %0d, but %0d headers went out;",
                                    channel, envelopes[channel], channel, discards[channel],
                                    headers_out[channel].size() - sent_from[channel])};
      end
    end
    return errors;
  endfunction

  // Pass the start of a begun grant on one channel while the other sends a
  // released burst, each load size with either channel passing.
  task automatic run_passed_beside_released();
    longint envelopes_before[2];
    longint discards_before[2];
    longint envelopes_after[2];
    longint discards_after[2];
    longint envelopes[2];
    longint discards[2];
    int round;
    round = 0;
    for (int index = 0; index < PASS_STEPS; index++) begin
      for (int held = 0; held < 2; held++) begin
        longint held_start;
        longint begun_start;
        longint step;
        int sent_from[2];
        string errors;
        step = PASS_STEP[index];
        read_counts(envelopes_before, discards_before);
        held_start = position_now() + 400;
        begun_start = held_start + BEGUN_AFTER;
        grant(held, held_start, HELD, 16'h5800 + 16'(16 * round));
        grant(1 - held, begun_start, BEGUN, 16'h5800 + 16'(16 * round + 4));
        sent_from[0] = headers_out[0].size();
        sent_from[1] = headers_out[1].size();

        // load forward over the begun start while the held burst is on the line
        wait_position(begun_start - PASS_FROM);
        load_time(begun_start - PASS_FROM + step);
        wait_position(held_start + HELD + step + 40);
        read_counts(envelopes_after, discards_after);

        for (int channel = 0; channel < 2; channel++) begin
          envelopes[channel] = envelopes_after[channel] - envelopes_before[channel];
          discards[channel] = discards_after[channel] - discards_before[channel];
        end
        errors = passed_errors(held, held_start, begun_start, envelopes, discards, sent_from);
        if (errors != "") begin
          bench_fail($sformatf("round %0d, pcs_tx%0d released, forward %0d over the pcs_tx%0d start at %0d:%s",
                               round, held, step, 1 - held, begun_start, errors));
        end
        note($sformatf("round %0d: pcs_tx%0d burst at %0d sent whole, forward %0d over the pcs_tx%0d start at %0d",
                       round, held, held_start, step, 1 - held, begun_start));
        round++;
      end
    end
    note($sformatf("%0d rounds passed", round));
  endtask

  // case: tx_reset_short_at_start

  // Each round holds rst_tx_n low across two or three clk_tx edges, falling
  // while the position is 4 to 10 short of one channel's grant start. The
  // other channel's grant starts from 9 before to 17 after that one, and a
  // short grant of each channel follows 400 to 700 positions later. The long
  // rounds run at ENVELOPE_MAX 20, and the allocator may end a grant whose
  // start the reset discards, which leaves two of its slots unsent.
  localparam int SHORT_ROUNDS = 28;
  localparam int LONG_ROUNDS = 21;
  localparam int LONG_ENVELOPE_MAX = 20;

  typedef struct {
    longint start;
    int     length;
  } window_t;

  typedef struct {
    longint slot;
    real    sampled_ns;
  } sent_t;

  bit      line_checks;
  window_t granted[2][$];
  sent_t   sent[2][$];
  bit      in_burst[2];
  longint  slot[2];
  longint  last_slot[2];
  int      owed[2];
  longint  envelope[2];
  bit      ending_idle[2];
  longint  tx_edges;
  real     tx_rise_ns;
  longint  fall_edge;
  longint  release_edge;
  longint  next_free;
  longint  underruns_seen[2];
  longint  discards_seen[2];

  initial begin
    line_checks = 1'b0;
    tx_edges = 0;
    tx_rise_ns = 0.0;
    fall_edge = -100;
    release_edge = -100;
    next_free = 0;
    last_slot = '{-1, -1};
  end

  always @(posedge clk_tx) begin
    tx_edges++;
    tx_rise_ns = $realtime;
  end

  // The position after core edge n past the edge that sampled a load of T is
  // T + floor(25n/64). The line is sampled at clk_tx falling edges, which
  // never meet a rising core edge.
  function automatic longint line_position();
    return ref_value + (25 * longint'($floor($realtime - ref_time_ns))) / 64;
  endfunction

  function automatic bit in_grant(input int channel, input longint position);
    for (int index = 0; index < granted[channel].size(); index++) begin
      if ((position >= granted[channel][index].start) &&
          (position < granted[channel][index].start + granted[channel][index].length)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Follow one slot of a PCS port. The MAC answers every request with data,
  // so an idle with the enable at 1 is allowed only as the entry that ends a
  // burst. A burst may end short only while the transmit reset takes hold.
  function automatic void follow_slot(input int channel, input logic enable, input logic [63:0] data,
                                      input logic [7:0] ctrl);
    bit     header;
    bit     idle;
    longint position;
    longint named;
    header = is_header(ctrl, data);
    idle = is_idle(ctrl, data);
    position = line_position();
    named = longint'(data[43:24]);

    // check the line at rest
    if (enable === 1'b0) begin
      if (!idle) begin
        bench_fail($sformatf("pcs_tx%0d drove %h/%h with the enable at 0 while the position ran %0d", channel, ctrl,
                             data, position));
      end
      if (in_burst[channel] && (owed[channel] != 0) &&
          !((tx_edges > fall_edge) && (tx_edges <= release_edge + 4))) begin
        bench_fail($sformatf("pcs_tx%0d ended its burst after slot %0d with %0d payload entries of the envelope at %0d still owed",
                             channel, slot[channel], owed[channel], envelope[channel]));
      end
      in_burst[channel] = 1'b0;
      return;
    end
    if (enable !== 1'b1) begin
      bench_fail($sformatf("pcs_tx%0d_enable is %b while the position ran %0d", channel, enable, position));
    end

    // catch the enable while the reset holds the egress
    if ((tx_edges >= fall_edge + 4) && (tx_edges <= release_edge + 2)) begin
      bench_fail($sformatf("pcs_tx%0d_enable is 1 on clk_tx edge %0d after rst_tx_n fell, with the position at %0d",
                           channel, tx_edges - fall_edge, position));
    end

    // open a burst, or follow the one on the line
    if (!in_burst[channel]) begin
      if (!header) begin
        bench_fail($sformatf("pcs_tx%0d raised the enable with %h/%h, not a header, while the position ran %0d",
                             channel, ctrl, data, position));
      end
      if ((position < named - 2) || (position > named + 2)) begin
        bench_fail($sformatf("pcs_tx%0d opened a burst with the header for %0d while the position ran %0d, %0d off its own slot",
                             channel, named, position, position - named));
      end
      in_burst[channel] = 1'b1;
      slot[channel] = named;
      owed[channel] = int'(data[55:44]);
      envelope[channel] = named;
      ending_idle[channel] = 1'b0;
    end else begin
      slot[channel]++;
      if (ending_idle[channel]) begin
        bench_fail($sformatf("pcs_tx%0d kept the enable at 1 in slot %0d after the idle that ended its burst (%h/%h)",
                             channel, slot[channel], ctrl, data));
      end
      if (header) begin
        if (owed[channel] != 0) begin
          bench_fail($sformatf("pcs_tx%0d sent the header for %0d in slot %0d with %0d payload entries of the envelope at %0d still owed",
                               channel, named, slot[channel], owed[channel], envelope[channel]));
        end
        if (named != slot[channel]) begin
          bench_fail($sformatf("pcs_tx%0d sent the header for %0d in slot %0d of its burst's count, %0d slots off, inside the burst instead of opening its own",
                               channel, named, slot[channel], slot[channel] - named));
        end
        owed[channel] = int'(data[55:44]);
        envelope[channel] = named;
      end else if (owed[channel] != 0) begin
        if (idle) begin
          bench_fail($sformatf("pcs_tx%0d sent an idle with the enable at 1 in slot %0d, where payload %0d of the envelope at %0d belongs, while the position ran %0d",
                               channel, slot[channel], slot[channel] - envelope[channel], envelope[channel],
                               position));
        end
        owed[channel]--;
      end else if (idle) begin
        ending_idle[channel] = 1'b1;
      end else begin
        bench_fail($sformatf("pcs_tx%0d sent %h/%h in slot %0d after the envelope at %0d had ended", channel, ctrl,
                             data, slot[channel], envelope[channel]));
      end
    end

    // check the slot's order and grant
    if (slot[channel] <= last_slot[channel]) begin
      bench_fail($sformatf("pcs_tx%0d sent slot %0d after slot %0d", channel, slot[channel], last_slot[channel]));
    end
    if (!in_grant(channel, slot[channel])) begin
      bench_fail($sformatf("pcs_tx%0d sent slot %0d with the enable at 1, outside every grant of the channel, while the position ran %0d",
                           channel, slot[channel], position));
    end
    last_slot[channel] = slot[channel];
    sent[channel].push_back('{slot[channel], $realtime});
  endfunction

  always @(negedge clk_tx) begin
    if (line_checks) begin
      follow_slot(0, pcs_tx0_enable, pcs_tx0_data, pcs_tx0_ctrl);
      follow_slot(1, pcs_tx1_enable, pcs_tx1_data, pcs_tx1_ctrl);
    end
  end

  // slots of a range sent after a time
  function automatic int sent_after(input int channel, input real from_ns, input longint first, input longint beyond);
    int count;
    count = 0;
    for (int index = 0; index < sent[channel].size(); index++) begin
      if ((sent[channel][index].sampled_ns > from_ns) && (sent[channel][index].slot >= first) &&
          (sent[channel][index].slot < beyond)) begin
        count++;
      end
    end
    return count;
  endfunction

  // first slot of a range sent after a time, or beyond if none
  function automatic longint first_sent_after(input int channel, input real from_ns, input longint first,
                                              input longint beyond);
    for (int index = 0; index < sent[channel].size(); index++) begin
      if ((sent[channel][index].sampled_ns > from_ns) && (sent[channel][index].slot >= first) &&
          (sent[channel][index].slot < beyond)) begin
        return sent[channel][index].slot;
      end
    end
    return beyond;
  endfunction

  // A time at which the position is the one given, placed by step within the
  // 2 or 3 core cycles that hold it. The time stays 0.02 ns clear of every
  // core edge, and lies from 0.01 ns after to 0.13 ns before a clk_tx rising
  // edge at most, so that the edge after the fall counts toward the reset's
  // width.
  function automatic real fall_time(input longint position, input int step);
    longint first_edge;
    longint next_edge;
    real    from_ns;
    real    width;
    real    offset;
    real    fall;
    real    since_rise;
    real    rise;
    real    since_edge;
    first_edge = ((position - ref_value) * 64 + 24) / 25;
    next_edge = ((position + 1 - ref_value) * 64 + 24) / 25;
    from_ns = ref_time_ns + real'(first_edge);
    width = real'(next_edge - first_edge);
    offset = 0.09 + 0.29 * real'(step);
    offset = offset - (width - 0.04) * $floor(offset / (width - 0.04));
    fall = from_ns + 0.02 + offset;
    since_rise = fall - tx_rise_ns - TX_NS * $floor((fall - tx_rise_ns) / TX_NS);
    if ((since_rise < 0.03) || (since_rise > TX_NS - 0.15)) begin
      rise = (since_rise < 0.03) ? fall - since_rise : fall - since_rise + TX_NS;
      fall = (rise + 0.05 < from_ns + width - 0.02) ? rise + 0.05 : rise - 0.2;
    end
    since_edge = fall - ref_time_ns - 0.5 * $floor((fall - ref_time_ns) / 0.5);
    if (since_edge < 0.02) begin
      fall += 0.02;
    end else if (since_edge > 0.48) begin
      fall -= 0.02;
    end
    return fall;
  endfunction

  task automatic read_underruns(output longint underruns[2], output longint discards[2]);
    logic [31:0] value;
    for (int channel = 0; channel < 2; channel++) begin
      reg_read(TX_UNDERRUNS0 + 10'(channel), value);
      underruns[channel] = value;
      reg_read(TX_DISCARDS0 + 10'(channel), value);
      discards[channel] = value;
    end
  endtask

  // One round: a grant of each channel, the reset before the target's start,
  // then a short grant of each channel that must go out whole.
  task automatic reset_round(input string part, input int round, input int step, input int target, input int edges,
                             input int distance, input int lengths[2], input int gap_allowed);
    longint start[2];
    longint after_start[2];
    int     after_length[2];
    longint underruns_after[2];
    longint discards_after[2];
    longint near_end;
    longint last_end;
    real    fall_ns;
    real    release_ns;
    real    core_phase;
    real    tx_phase;
    string  outcome;

    sent[0].delete();
    sent[1].delete();

    // grant both channels, then a short grant of each behind
    start[target] = position_now() + 280;
    if (start[target] < next_free) begin
      start[target] = next_free;
    end
    start[1 - target] = start[target] + ((round * 5) % 27) - 9;
    near_end = 0;
    for (int channel = 0; channel < 2; channel++) begin
      if (start[channel] + lengths[channel] > near_end) begin
        near_end = start[channel] + lengths[channel];
      end
    end
    last_end = 0;
    for (int channel = 0; channel < 2; channel++) begin
      after_start[channel] = near_end + 400 + ((round * 97) % 151) + ((round * 7 + 11 * channel) % 21);
      after_length[channel] = 1 + ((round * 7 + 13 * channel + 3) % 30);
      grant(channel, start[channel], lengths[channel], 16'h6000 + 16'(16 * step + 4 * channel));
      granted[channel].push_back('{start[channel], lengths[channel]});
    end
    for (int channel = 0; channel < 2; channel++) begin
      grant(channel, after_start[channel], after_length[channel], 16'h6000 + 16'(16 * step + 4 * channel + 1));
      granted[channel].push_back('{after_start[channel], after_length[channel]});
      if (after_start[channel] + after_length[channel] > last_end) begin
        last_end = after_start[channel] + after_length[channel];
      end
    end

    // pulse rst_tx_n before the target's start
    fall_ns = fall_time(start[target] - distance, step);
    wait_position(start[target] - distance - 3);
    if (fall_ns <= $realtime) begin
      bench_fail($sformatf("%s round %0d: the reset fall at %0.3f ns was already past", part, round, fall_ns));
    end
    #(fall_ns - $realtime);
    rst_tx_n = 1'b0;
    fall_edge = tx_edges;
    release_edge = tx_edges + 100;
    core_phase = $realtime - ref_time_ns - $floor($realtime - ref_time_ns);
    tx_phase = $realtime - tx_rise_ns;
    repeat (edges) @(posedge clk_tx);
    @(negedge clk_tx);
    rst_tx_n = 1'b1;
    release_ns = $realtime;
    release_edge = tx_edges;
    note($sformatf("%s round %0d: rst_tx_n low across %0d clk_tx edges, falling %0d positions before the pcs_tx%0d start at %0d (%0.2f ns after clk_core and %0.2f ns after clk_tx rose); pcs_tx%0d starts at %0d",
                   part, round, release_edge - fall_edge, distance, target, start[target], core_phase, tx_phase,
                   1 - target, start[1 - target]));
    @(negedge clk_core);

    // wait for both grants behind, then read the counters
    wait_position(last_end + 10);
    read_underruns(underruns_after, discards_after);

    outcome = "";
    for (int channel = 0; channel < 2; channel++) begin
      longint end_slot;
      longint opened;
      int count;
      int kept;
      int before_count;

      // check the rest of the grant at the reset
      end_slot = start[channel] + lengths[channel];
      opened = first_sent_after(channel, release_ns, start[channel], end_slot);
      kept = sent_after(channel, release_ns, opened, end_slot);
      before_count = sent_after(channel, 0.0, start[channel], end_slot) - sent_after(channel, release_ns,
                                                                                    start[channel], end_slot);
      if ((opened < end_slot) && (end_slot - opened - kept > gap_allowed)) begin
        bench_fail($sformatf("%s round %0d: after the transmit reset pcs_tx%0d opened the grant at %0d (%0d slots) again at %0d but sent only %0d of the %0d slots up to its end",
                             part, round, channel, start[channel], lengths[channel], opened, kept,
                             end_slot - opened));
      end

      // check the grant behind, which must go out whole
      count = sent_after(channel, release_ns, after_start[channel], after_start[channel] + after_length[channel]);
      if (count != after_length[channel]) begin
        bench_fail($sformatf("%s round %0d: pcs_tx%0d sent %0d of the %0d slots of its grant at %0d after the transmit reset",
                             part, round, channel, count, after_length[channel], after_start[channel]));
      end

      // check the underruns
      if (underruns_after[channel] != underruns_seen[channel]) begin
        bench_fail($sformatf("%s round %0d: TX_UNDERRUNS%0d rose by %0d over a transmit reset %0d before the pcs_tx%0d start at %0d",
                             part, round, channel, underruns_after[channel] - underruns_seen[channel], distance,
                             target, start[target]));
      end
      outcome = {outcome, $sformatf(" pcs_tx%0d %0d+%0d: %0d slots before the reset, %0d after it, %0d discarded;",
                                    channel, start[channel], lengths[channel], before_count, kept,
                                    discards_after[channel] - discards_seen[channel])};
    end
    note($sformatf("%s round %0d:%s next grants whole", part, round, outcome));
    underruns_seen = underruns_after;
    discards_seen = discards_after;
    next_free = last_end + 410;
  endtask

  task automatic run_tx_reset_short_at_start();
    logic [31:0] value;
    int lengths[2];
    read_underruns(underruns_seen, discards_seen);
    line_checks = 1'b1;

    // run short grants over every width, channel and distance
    for (int round = 0; round < SHORT_ROUNDS; round++) begin
      lengths[0] = 1 + ((round * 11) % 30);
      lengths[1] = 1 + ((round * 11 + 7) % 30);
      reset_round("short", round, round, round % 2, 2 + (round / 2) % 2, 4 + (round / 4) % 7, lengths, 0);
    end

    // lower ENVELOPE_MAX and run long grants
    reg_write_word(ADDRESS_ENVELOPE_MAX, 32'(LONG_ENVELOPE_MAX));
    reg_read(ADDRESS_ENVELOPE_MAX, value);
    if (value != LONG_ENVELOPE_MAX) begin
      bench_fail($sformatf("ENVELOPE_MAX reads %0d after a write of %0d", value, LONG_ENVELOPE_MAX));
    end
    note($sformatf("ENVELOPE_MAX %0d", LONG_ENVELOPE_MAX));
    for (int round = 0; round < LONG_ROUNDS; round++) begin
      lengths[0] = 200 + ((round * 83) % 201);
      lengths[1] = 200 + ((round * 83 + 101) % 201);
      reset_round("long", round, SHORT_ROUNDS + round, (round + round / 2) % 2, 2 + round % 2, 4 + (round / 2) % 7,
                  lengths, 2);
    end
    note($sformatf("%0d short and %0d long rounds passed", SHORT_ROUNDS, LONG_ROUNDS));
  endtask

  // case: discard_every_entry

  // Each round grants both channels the same three bursts of short envelopes
  // and a kept burst behind them, then loads forward from EVERY_LOAD_BEFORE
  // before the first start to 3 past the third. The first two bursts are short
  // and the third runs to EVERY_LAST_END less up to 19 positions after the
  // first start, so every discarded burst is built before the load while the
  // load stays below 70 positions. The walk gains only about 0.11 positions a
  // nanosecond on the position, so it must win that back within a round.
  localparam int EVERY_ROUNDS = 44;
  localparam int EVERY_MAXES = 8;
  localparam int EVERY_MAX[EVERY_MAXES] = '{1, 3, 2, 5, 4, 7, 2, 6};
  localparam int EVERY_LEAD = 300;
  localparam int EVERY_SETTLE = 500;
  localparam int EVERY_LOAD_BEFORE = 10;
  localparam int EVERY_LAST_END = 185;
  localparam int EVERY_KEPT_AHEAD = 40;
  localparam int GRANT_LEAD = 256;

  // The head may have read this many entries behind the round's first start
  // before it is discarded, so those are dropped there and not by the skip.
  localparam int HEAD_READS = 8;

  // headers of a burst whose envelopes are cut at the given payload count
  function automatic int envelope_headers(input int length, input int envelope_max);
    return (length + envelope_max) / (envelope_max + 1);
  endfunction

  task automatic grant_on_time(input int channel, input longint start, input int length, input logic [15:0] llid);
    if (start - position_now() < GRANT_LEAD) begin
      bench_fail($sformatf("the grant %0d+%0d of channel %0d could be given only %0d positions ahead", start, length,
                           channel, start - position_now()));
    end

    // Fail here if the grant is not taken in time, because a buffer that stops
    // reading holds the grant queue full and would otherwise hang the run.
    fork
      grant(channel, start, length, llid);
      begin
        wait_position(start - GRANT_LEAD + 16);
        bench_fail($sformatf("grant_ready stayed low until %0d positions before the start of the grant %0d+%0d of channel %0d",
                             GRANT_LEAD - 16, start, length, channel));
      end
    join_any
    disable fork;
    granted[channel].push_back('{start, length});
  endtask

  task automatic run_discard_every_entry();
    longint envelopes_before[2];
    longint discards_before[2];
    longint envelopes_after[2];
    longint discards_after[2];
    int     skipped[256];
    int     entry;
    int     missed;
    int     least;
    logic [31:0] value;

    skipped = '{default: 0};
    entry = 0;
    line_checks = 1'b1;
    read_counts(envelopes_before, discards_before);

    // let the walk build up its full lead
    wait_position(position_now() + EVERY_SETTLE);

    for (int round = 0; round < EVERY_ROUNDS; round++) begin
      longint starts[3];
      int     lengths[3];
      longint first;
      longint landing;
      longint kept_start;
      int     kept_length;
      int     envelope_max;
      int     headers;
      int     discarded_entries;
      int     sent_from[2];
      string  errors;

      // set the envelope size while no burst is being built
      envelope_max = EVERY_MAX[round % EVERY_MAXES];
      reg_write_word(ADDRESS_ENVELOPE_MAX, 32'(envelope_max));
      reg_read(ADDRESS_ENVELOPE_MAX, value);
      if (value != envelope_max) begin
        bench_fail($sformatf("ENVELOPE_MAX reads %0d after a write of %0d", value, envelope_max));
      end

      // lay out the discarded bursts
      first = position_now() + EVERY_LEAD;
      starts = '{first, 0, 0};
      lengths[0] = 1 + ((round * 7) % 19);
      starts[1] = starts[0] + lengths[0] + 1 + ((round * 5) % 6);
      lengths[1] = 1 + ((round * 11 + 3) % 23);
      starts[2] = starts[1] + lengths[1] + 1 + ((round * 3 + 2) % 6);
      lengths[2] = int'(first + EVERY_LAST_END - ((round * 13) % 20) - starts[2]);
      headers = 0;
      discarded_entries = 0;
      for (int burst = 0; burst < 3; burst++) begin
        headers += envelope_headers(lengths[burst], envelope_max);
        discarded_entries += lengths[burst];
      end

      // place the kept burst behind the landing
      landing = starts[2] + 3;
      kept_start = starts[2] + lengths[2] + 2 + (round % 5);
      if (kept_start < landing + EVERY_KEPT_AHEAD) begin
        kept_start = landing + EVERY_KEPT_AHEAD;
      end
      kept_length = 1 + ((round * 19 + 7) % 40);

      // grant both channels in start order
      granted[0].delete();
      granted[1].delete();
      sent_from[0] = headers_out[0].size();
      sent_from[1] = headers_out[1].size();
      for (int burst = 0; burst < 3; burst++) begin
        for (int channel = 0; channel < 2; channel++) begin
          grant_on_time(channel, starts[burst], lengths[burst],
                        16'h7000 + 16'(64 * (round % 64) + 8 * burst + channel));
        end
      end
      for (int channel = 0; channel < 2; channel++) begin
        grant_on_time(channel, kept_start, kept_length, 16'h7000 + 16'(64 * (round % 64) + 8 * 3 + channel));
      end

      // load forward over every discarded start before the first is released
      wait_position(first - EVERY_LOAD_BEFORE);
      load_time(landing);
      wait_position(kept_start + kept_length + 40);
      read_counts(envelopes_after, discards_after);

      // check both channels
      errors = "";
      for (int channel = 0; channel < 2; channel++) begin
        errors = {errors, round_errors(channel, first, int'(starts[2] + lengths[2] - first),
                                       kept_start, kept_length, headers,
                                       envelopes_after[channel] - envelopes_before[channel],
                                       discards_after[channel] - discards_before[channel], sent_from[channel])};
      end
      if (errors != "") begin
        bench_fail($sformatf("round %0d, ENVELOPE_MAX %0d, bursts on entries %0d to %0d discarded:%s", round,
                             envelope_max, entry, (entry + discarded_entries - 1) % 256, errors));
      end
      note($sformatf("round %0d: ENVELOPE_MAX %0d, bursts %0d+%0d, %0d+%0d and %0d+%0d on entries %0d to %0d discarded with %0d headers, burst at %0d of %0d slots sent whole",
                     round, envelope_max, starts[0], lengths[0], starts[1], lengths[1], starts[2], lengths[2], entry,
                     (entry + discarded_entries - 1) % 256, headers, kept_start, kept_length));

      // tally the entries that the skip passed
      for (int index = HEAD_READS; index < discarded_entries; index++) begin
        skipped[(entry + index) % 256]++;
      end
      entry = (entry + discarded_entries + kept_length) % 256;
      envelopes_before = envelopes_after;
      discards_before = discards_after;
    end

    // check that the skip passed every entry of each ring
    missed = 0;
    least = skipped[0];
    for (int index = 0; index < 256; index++) begin
      if (skipped[index] == 0) begin
        missed++;
      end
      if (skipped[index] < least) begin
        least = skipped[index];
      end
    end
    if (missed != 0) begin
      bench_fail($sformatf("%0d of the 256 entries of each ring were never passed by a skip", missed));
    end
    note($sformatf("%0d rounds passed, every entry of each ring passed by a skip %0d times or more", EVERY_ROUNDS,
                   least));
  endtask

  // case: discard_end_before_skip

  // Each round holds the read side of both channels behind a released burst
  // while the burst to be discarded and the kept burst behind it are written.
  // The load comes END_LOAD_BEFORE before the end of the held burst and lands
  // END_LOAD_PAST after the discarded start, so the head meets the discarded
  // header only after the kept burst's first entries are in the ring. The kept
  // burst of one round is held by the next, and each round adds END_STRIDE
  // entries, so over the rounds the discarded burst ends once on every entry.
  // A register read takes about 50 positions, so each round reads TX_DISCARDS
  // of one channel only, alternately, and compares it with the total owed.
  localparam int END_ROUNDS = 256;
  localparam int END_STRIDE = 113;
  localparam int END_FIRST_HELD = 90;
  localparam int END_DROP_LEAST = 12;
  localparam int END_DROP_SPREAD = 25;
  localparam int END_HELD_GAP = 4;
  localparam int END_KEPT_AFTER = 56;
  localparam int END_LOAD_BEFORE = 16;
  localparam int END_LOAD_PAST = 5;
  localparam int END_READ_AFTER = 32;
  localparam int END_GRANT_AHEAD = 300;

  // slots that the headers of a channel name within a range, and whether one opens it
  function automatic int slots_sent(input int channel, input longint first, input int length, output bit opened);
    int slots;
    slots = 0;
    opened = 1'b0;
    for (int index = 0; index < headers_out[channel].size(); index++) begin
      header_t header;
      header = headers_out[channel][index];
      if ((header.position >= first) && (header.position < first + length)) begin
        slots += 1 + header.length;
        opened |= (header.position == first);
      end
    end
    return slots;
  endfunction

  task automatic run_discard_end_before_skip();
    longint held_start[END_ROUNDS + 1];
    int     held_length[END_ROUNDS + 1];
    longint drop_start[END_ROUNDS];
    int     drop_length[END_ROUNDS];
    int     drop_end[END_ROUNDS];
    int     ended[256];
    longint envelopes_first[2];
    longint discards_first[2];
    longint envelopes_last[2];
    longint discards_last[2];
    longint discards_owed[2];
    int     envelope_max;
    int     missed;
    int     entry;
    logic [31:0] value;

    line_checks = 1'b1;
    ended = '{default: 0};
    reg_read(ADDRESS_ENVELOPE_MAX, value);
    envelope_max = value;
    read_counts(envelopes_first, discards_first);
    discards_owed = discards_first;

    // let the walk build up its full lead
    wait_position(position_now() + EVERY_SETTLE);

    // lay out every round ahead, the kept burst of a round held by the next
    held_start[0] = position_now() + END_GRANT_AHEAD;
    held_length[0] = END_FIRST_HELD;
    entry = END_FIRST_HELD;
    for (int round = 0; round < END_ROUNDS; round++) begin
      int next_drop;
      drop_length[round] = END_DROP_LEAST + ((round * 7) % END_DROP_SPREAD);
      drop_start[round] = held_start[round] + held_length[round] + END_HELD_GAP;
      drop_end[round] = (entry + drop_length[round] - 1) % 256;
      next_drop = END_DROP_LEAST + (((round + 1) * 7) % END_DROP_SPREAD);
      held_start[round + 1] = drop_start[round] + END_KEPT_AFTER;
      held_length[round + 1] = END_STRIDE - next_drop;
      entry = (entry + drop_length[round] + held_length[round + 1]) % 256;
    end
    note($sformatf("%0d rounds from %0d, first held burst %0d+%0d, ENVELOPE_MAX %0d", END_ROUNDS, held_start[0],
                   held_start[0], held_length[0], envelope_max));

    // grant both channels in start order, each burst END_GRANT_AHEAD early
    fork
      for (int round = 0; round <= END_ROUNDS; round++) begin
        if (round > 0) begin
          wait_position(drop_start[round - 1] - END_GRANT_AHEAD);
          for (int channel = 0; channel < 2; channel++) begin
            grant_on_time(channel, drop_start[round - 1], drop_length[round - 1],
                          16'h7800 + 16'(4 * (round % 256) + channel));
          end
        end
        wait_position(held_start[round] - END_GRANT_AHEAD);
        for (int channel = 0; channel < 2; channel++) begin
          grant_on_time(channel, held_start[round], held_length[round],
                        16'h7C00 + 16'(4 * (round % 256) + channel));
        end
      end
    join_none

    for (int round = 0; round < END_ROUNDS; round++) begin
      longint discards_now;
      longint load_at;
      int     counted;
      string  errors;

      // load forward over the discarded start while the held burst is on the line
      load_at = held_start[round] + held_length[round] - END_LOAD_BEFORE;
      if (position_now() >= load_at) begin
        bench_fail($sformatf("round %0d: the position was already at %0d, past the load at %0d", round,
                             position_now(), load_at));
      end
      wait_position(load_at);
      load_time(drop_start[round] + END_LOAD_PAST);

      // read one channel's discards once the skip is done
      discards_owed[0] += envelope_headers(drop_length[round], envelope_max);
      discards_owed[1] += envelope_headers(drop_length[round], envelope_max);
      counted = round % 2;
      wait_position(drop_start[round] + END_READ_AFTER);
      reg_read(TX_DISCARDS0 + 10'(counted), value);
      discards_now = value;

      // check the discards and the held burst on both channels
      errors = "";
      if (discards_now != discards_owed[counted]) begin
        errors = {errors, $sformatf(" TX_DISCARDS%0d is %0d, expected %0d;", counted, discards_now,
                                    discards_owed[counted])};
      end
      for (int channel = 0; channel < 2; channel++) begin
        bit opened;
        int slots;
        slots = slots_sent(channel, drop_start[round], drop_length[round], opened);
        if (slots != 0) begin
          errors = {errors, $sformatf(" pcs_tx%0d sent %0d slots of the discarded burst;", channel, slots)};
        end
        slots = slots_sent(channel, held_start[round], held_length[round], opened);
        if (!opened || (slots != held_length[round])) begin
          errors = {errors, $sformatf(" pcs_tx%0d sent %0d of the %0d slots of the burst at %0d%s;", channel, slots,
                                      held_length[round], held_start[round],
                                      opened ? string'("") : string'(", without its start"))};
        end
      end
      if (errors != "") begin
        bench_fail($sformatf("round %0d, burst %0d+%0d ending on entry %0d discarded behind the held burst %0d+%0d:%s",
                             round, drop_start[round], drop_length[round], drop_end[round], held_start[round],
                             held_length[round], errors));
      end
      note($sformatf("round %0d: burst %0d+%0d held, burst %0d+%0d ending on entry %0d discarded, kept burst at %0d",
                     round, held_start[round], held_length[round], drop_start[round], drop_length[round],
                     drop_end[round], held_start[round + 1]));
      ended[drop_end[round]]++;
    end

    // check the last kept burst and every header counted once
    wait_position(held_start[END_ROUNDS] + held_length[END_ROUNDS] + 40);
    read_counts(envelopes_last, discards_last);
    for (int channel = 0; channel < 2; channel++) begin
      bit opened;
      int slots;
      if (discards_last[channel] != discards_owed[channel]) begin
        bench_fail($sformatf("TX_DISCARDS%0d is %0d after the last round, expected %0d", channel,
                             discards_last[channel], discards_owed[channel]));
      end
      slots = slots_sent(channel, held_start[END_ROUNDS], held_length[END_ROUNDS], opened);
      if (!opened || (slots != held_length[END_ROUNDS])) begin
        bench_fail($sformatf("pcs_tx%0d sent %0d of the %0d slots of the last kept burst at %0d", channel, slots,
                             held_length[END_ROUNDS], held_start[END_ROUNDS]));
      end
      if ((envelopes_last[channel] - envelopes_first[channel]) - (discards_last[channel] - discards_first[channel])
          != headers_out[channel].size()) begin
        bench_fail($sformatf("TX_ENVELOPES%0d rose by %0d and TX_DISCARDS%0d by %0d, but %0d headers went out",
                             channel, envelopes_last[channel] - envelopes_first[channel], channel,
                             discards_last[channel] - discards_first[channel], headers_out[channel].size()));
      end
    end

    // check that a discarded burst ended on every entry
    missed = 0;
    for (int index = 0; index < 256; index++) begin
      if (ended[index] == 0) begin
        missed++;
      end
    end
    if (missed != 0) begin
      bench_fail($sformatf("%0d of the 256 entries of each ring never ended a discarded burst", missed));
    end
    note($sformatf("%0d rounds passed, a discarded burst ended on every entry of each ring", END_ROUNDS));
  endtask

  initial begin
    longint envelopes_before[2];
    longint discards_before[2];
    longint envelopes_after[2];
    longint discards_after[2];
    longint next_start;
    bit lone;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      bench_fail("no +case= given");
    end
    if (!(case_name inside {"discard_lone_header", "discard_group_ends", "passed_beside_released",
                            "tx_reset_short_at_start", "discard_every_entry", "discard_end_before_skip"})) begin
      bench_fail($sformatf("unknown case %s", case_name));
    end
    lone = (case_name == "discard_lone_header");

    // ports at rest, every domain in reset
    rst_core_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_rx0_n = 1'b0;
    rst_rx1_n = 1'b0;
    rst_reg_n = 1'b0;
    grant_valid = 1'b0;
    grant_channel = 1'b0;
    grant_start = '0;
    grant_length = '0;
    grant_llid = '0;
    grant_time_load = 1'b0;
    grant_time = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    request_pending = 1'b0;
    answers = '0;
    ref_value = 0;
    ref_time_ns = 0.0;
    note("start");
    #100.3;
    rst_core_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_rx0_n = 1'b1;
    rst_rx1_n = 1'b1;
    rst_reg_n = 1'b1;
    #50.0;
    load_time(1000);
    if (case_name == "passed_beside_released") begin
      run_passed_beside_released();
      $display("BENCH PASS");
      $finish;
    end
    if (case_name == "tx_reset_short_at_start") begin
      run_tx_reset_short_at_start();
      $display("BENCH PASS");
      $finish;
    end
    if (case_name == "discard_every_entry") begin
      run_discard_every_entry();
      $display("BENCH PASS");
      $finish;
    end
    if (case_name == "discard_end_before_skip") begin
      run_discard_end_before_skip();
      $display("BENCH PASS");
      $finish;
    end
    read_counts(envelopes_before, discards_before);
    next_start = position_now() + 400;

    for (int round = 0; round < ROUNDS; round++) begin
      longint discarded_start;
      longint kept_start;
      int sent_from[2];
      string errors;
      discarded_start = next_start;
      kept_start = discarded_start + DISCARDED + GAP;

      // A lone start header has the next grant's header right behind it, so
      // that one is still in the read pipeline when the first is discarded.
      for (int channel = 0; channel < 2; channel++) begin
        logic [15:0] llid;
        llid = 16'h5000 + 16'(16 * round + 4 * channel);
        if (lone) begin
          grant(channel, discarded_start, 1, llid);
          grant(channel, discarded_start + 1, DISCARDED - 1, llid + 16'd1);
        end else begin
          grant(channel, discarded_start, DISCARDED, llid);
        end
        grant(channel, kept_start, KEPT, llid + 16'd2);
        sent_from[channel] = headers_out[channel].size();
      end

      // forward load over the discarded start, before it is released
      wait_position(discarded_start - LOAD_FROM);
      load_time(discarded_start + LOAD_TO);
      wait_position(kept_start + KEPT + 40);
      read_counts(envelopes_after, discards_after);

      errors = "";
      for (int channel = 0; channel < 2; channel++) begin
        errors = {errors, round_errors(channel, discarded_start, DISCARDED, kept_start, KEPT, lone ? 2 : 1,
                                       envelopes_after[channel] - envelopes_before[channel],
                                       discards_after[channel] - discards_before[channel], sent_from[channel])};
      end
      if (errors != "") begin
        bench_fail($sformatf("round %0d, discarded burst ending on entry %0d:%s", round,
                             (DISCARDED - 1 + round * (DISCARDED + KEPT)) % 256, errors));
      end
      note($sformatf("round %0d: burst at %0d ending on entry %0d discarded, burst at %0d sent whole", round,
                     discarded_start, (DISCARDED - 1 + round * (DISCARDED + KEPT)) % 256, kept_start));
      envelopes_before = envelopes_after;
      discards_before = discards_after;
      next_start = position_now() + 400;
    end

    note($sformatf("%0d rounds passed", ROUNDS));
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200000.0;
    bench_fail("watchdog: the case did not finish in 200 us of simulated time");
  end

endmodule
