// Allocator envelope and resume cases

`timescale 1ns/1ps

module mcrs_alloc_cases;
  import mcrs_pkg::*;

  localparam real CORE_NS = 1.0;
  localparam real TX_NS = 2.56;
  localparam real RX_NS = 2.5597;
  localparam real REG_NS = 10.0;
  localparam real POSITIONS_PER_NS = 25.0 / 64.0;
  localparam longint POSITIONS = 64'd1 << POSITION_BITS;

  localparam logic [9:0] TX_ENVELOPES0 = ADDRESS_TX_COUNTERS + 10'd2;
  localparam logic [9:0] TX_DISCARDS0 = ADDRESS_TX_COUNTERS + 10'd4;
  localparam logic [9:0] TX_LATE_GRANTS = ADDRESS_TX_COUNTERS + 10'd8;

  // Grants start this far past the round's time load, so that the walk has
  // long reached its full lead of 224 when it comes to them.
  localparam int GRANT_AHEAD = 1500;

  // envelope_max_lowered: the limit drops to NEW_MAX while the first envelope
  // of a long grant holds WRITE_AT to about WRITE_AT + 31 payload slots
  localparam int OLD_MAX = 192;
  localparam int NEW_MAX = 40;
  localparam int WRITE_AT = 85;
  localparam int LONG_GRANT = 1200;

  // resume_after_landing: each round loads forward by STEP once the walk has
  // built BUILT slots of channel 0's grant. Channel 1's grant starts OFFSET
  // later. Before the load the walk leads by 223 or 224, so a step of 193 or
  // more always jumps it, a step of 191 never does, and 192 may. With a step
  // of at most 194 the jump lands no later than p + 3.
  localparam int ROUNDS = 5;
  localparam int STEP[ROUNDS] = '{193, 191, 192, 194, 193};
  localparam int BUILT[ROUNDS] = '{13, 10, 6, 15, 5};
  localparam int OFFSET[ROUNDS] = '{4, -4, 0, 3, -7};
  localparam int LENGTH0[ROUNDS] = '{624, 480, 350, 700, 300};
  localparam int LENGTH1[ROUNDS] = '{540, 690, 420, 310, 650};
  localparam longint FIRST_START = 64'h0CC9A3;
  localparam longint ROUND_SPACING = 3000;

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
  int    failures;

  function automatic void note(input string text);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, case_name, text);
  endfunction

  function automatic void bench_fail(input string text);
    $display("[%9.3f us] %s: BENCH FAIL %s", $realtime / 1000.0, case_name, text);
    $error("%s", text);
    $finish;
  endfunction

  // Report a failed round and go on with the next, which starts from idle
  // lines. The run then ends without BENCH PASS.
  function automatic void round_fail(input string text);
    $display("[%9.3f us] %s: BENCH FAIL %s", $realtime / 1000.0, case_name, text);
    failures++;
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

  function automatic longint position_at(input real time_ns);
    return longint'($floor(real'(ref_value) + (time_ns - ref_time_ns) * POSITIONS_PER_NS));
  endfunction

  function automatic longint position_now();
    return position_at($realtime);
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

  // load the position it will hold at the sampling edge plus step
  task automatic load_forward(input int step, output longint loaded);
    @(posedge clk_core);
    loaded = position_at($realtime + CORE_NS) + step;
    @(negedge clk_core);
    grant_time_load = 1'b1;
    grant_time = loaded[19:0];
    @(posedge clk_core);
    ref_value = loaded;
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

  task automatic reg_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(posedge clk_reg);
    @(negedge clk_reg);
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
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

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_write_word(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  // MAC: answer every request in the second cycle after it, each quantum
  // numbered and tagged with the link it was asked for
  logic        request_pending;
  logic [15:0] request_llid;
  int          answers;
  int          requested [logic [15:0]][$];

  always @(posedge clk_core) begin
    mac_tx_valid <= request_pending;
    mac_tx_ctrl <= 8'h00;
    mac_tx_data <= {16'h0D0D, request_llid, 32'(answers)};
    if (request_pending) begin
      requested[request_llid].push_back(answers);
      answers <= answers + 1;
    end
    request_pending <= (mac_tx_ready === 1'b1);
    request_llid <= mac_tx_llid;
  end

  // requests of one link so far, answered or about to be
  function automatic int requests_of(input logic [15:0] llid);
    int count;
    count = requested.exists(llid) ? requested[llid].size() : 0;
    count += ((request_pending === 1'b1) && (request_llid === llid));
    return count;
  endfunction

  // every PCS entry with the enable at 1, taken mid-cycle
  typedef struct {
    int          burst;
    bit          header;
    bit          idle;
    longint      field_position;
    int          length;
    logic [15:0] llid;
    int          answer;
    longint      seen_at;
  } entry_t;

  entry_t line [2][$];
  int     bursts_seen [2];
  bit     enable_before [2];

  function automatic void take_entry(input int channel, input logic enable, input logic [63:0] data,
                                     input logic [7:0] ctrl);
    entry_t entry;
    if (enable !== 1'b1) begin
      enable_before[channel] = 1'b0;
      return;
    end
    if (!enable_before[channel]) begin
      bursts_seen[channel]++;
    end
    enable_before[channel] = 1'b1;
    entry.burst = bursts_seen[channel];
    entry.header = is_header(ctrl, data);
    entry.idle = is_idle(ctrl, data);
    entry.field_position = longint'(data[43:24]);
    entry.length = int'(data[55:44]);
    entry.llid = entry.header ? data[23:8] : data[47:32];
    entry.answer = int'(data[31:0]);
    entry.seen_at = position_now();
    line[channel].push_back(entry);
  endfunction

  always @(negedge clk_tx) begin
    take_entry(0, pcs_tx0_enable, pcs_tx0_data, pcs_tx0_ctrl);
    take_entry(1, pcs_tx1_enable, pcs_tx1_data, pcs_tx1_ctrl);
  end

  // positions as printed in the headers
  function automatic string hex(input longint position);
    return $sformatf("%05h", position % POSITIONS);
  endfunction

  typedef struct {
    longint first;
    longint last;
    bit     ends_idle;
    int     headers;
  } burst_t;

  // keep the first few line errors of a channel, count the rest
  localparam int MAX_LISTED = 4;

  function automatic void add_error(inout string errors, inout int problems, input string text);
    if (problems < MAX_LISTED) begin
      errors = {errors, " ", text, ";"};
    end
    problems++;
  endfunction

  // Split a channel's line from entry index from on into bursts, and check
  // each: it opens with a header at its slot, every header carries the
  // position of its own slot and the link, each is followed by exactly its
  // length in payload, and only the burst's last entry may be the idle that
  // ends it. Payload answers go to sent.
  function automatic string burst_errors(input int channel, input int from, input logic [15:0] llid,
                                         output burst_t bursts[$], output int sent[$]);
    string errors;
    int    problems;
    int    index;
    errors = "";
    problems = 0;
    bursts.delete();
    sent.delete();
    index = from;
    while (index < line[channel].size()) begin
      burst_t burst;
      int     number;
      int     remaining;
      entry_t entry;
      number = line[channel][index].burst;
      entry = line[channel][index];
      burst.first = entry.field_position;
      burst.last = entry.field_position - 1;
      burst.ends_idle = 1'b0;
      burst.headers = 0;
      remaining = 0;
      if (!entry.header) begin
        add_error(errors, problems, $sformatf("pcs_tx%0d opened a burst without a header", channel));
      end else if ((entry.seen_at < entry.field_position - 2) || (entry.seen_at > entry.field_position + 2)) begin
        add_error(errors, problems, $sformatf("pcs_tx%0d drove the opening header %s at position %s", channel,
                                              hex(entry.field_position), hex(entry.seen_at)));
      end
      while ((index < line[channel].size()) && (line[channel][index].burst == number)) begin
        longint slot;
        bit     last_entry;
        entry = line[channel][index];
        slot = burst.last + 1;
        last_entry = (index + 1 == line[channel].size()) || (line[channel][index + 1].burst != number);
        if (entry.header) begin
          if (remaining != 0) begin
            add_error(errors, problems, $sformatf("pcs_tx%0d header in slot %s came %0d entries early", channel,
                                                  hex(slot), remaining));
          end
          if (entry.field_position != slot % POSITIONS) begin
            add_error(errors, problems, $sformatf("pcs_tx%0d header in slot %s carries position %s", channel, hex(slot),
                                                  hex(entry.field_position)));
          end
          if (entry.llid !== llid) begin
            add_error(errors, problems, $sformatf("pcs_tx%0d header in slot %s carries link %h, expected %h", channel,
                                                  hex(slot), entry.llid, llid));
          end
          remaining = entry.length;
          burst.headers++;
        end else if (remaining > 0) begin
          if (entry.idle || (entry.llid !== llid)) begin
            add_error(errors, problems, $sformatf("pcs_tx%0d slot %s is not a payload quantum of link %h", channel,
                                                  hex(slot), llid));
          end else begin
            sent.push_back(entry.answer);
          end
          remaining--;
        end else if (entry.idle && last_entry) begin
          burst.ends_idle = 1'b1;
        end else if (entry.idle) begin
          add_error(errors, problems, $sformatf("pcs_tx%0d kept the enable at 1 after the idle in slot %s", channel,
                                                hex(slot)));
        end else begin
          add_error(errors, problems, $sformatf("pcs_tx%0d slot %s lies past its envelope's length", channel,
                                                hex(slot)));
        end
        burst.last = slot;
        index++;
      end
      if (remaining != 0) begin
        add_error(errors, problems, $sformatf("pcs_tx%0d burst ended %0d entries short of its last envelope", channel,
                                              remaining));
      end
      bursts.push_back(burst);
    end
    if (problems > MAX_LISTED) begin
      errors = {errors, $sformatf(" %0d more such;", problems - MAX_LISTED)};
    end
    return errors;
  endfunction

  // every quantum answered for the link went out once
  function automatic string answer_errors(input int channel, input logic [15:0] llid, input int sent[$]);
    int  count [int];
    int  missing;
    int  first_missing;
    int  repeated;
    foreach (sent[index]) begin
      count[sent[index]] = count.exists(sent[index]) ? count[sent[index]] + 1 : 1;
    end
    missing = 0;
    first_missing = -1;
    repeated = 0;
    if (requested.exists(llid)) begin
      for (int index = 0; index < requested[llid].size(); index++) begin
        int answer;
        answer = requested[llid][index];
        if (!count.exists(answer)) begin
          missing++;
          if (first_missing < 0) begin
            first_missing = answer;
          end
        end else if (count[answer] > 1) begin
          repeated++;
        end
      end
    end
    if (missing != 0) begin
      return $sformatf(" %0d MAC quanta of link %h never reached pcs_tx%0d (the first was answer %0d);", missing,
                       llid, channel, first_missing);
    end
    if (repeated != 0) begin
      return $sformatf(" %0d MAC quanta of link %h went out more than once on pcs_tx%0d;", repeated, llid, channel);
    end
    if (sent.size() != (requested.exists(llid) ? requested[llid].size() : 0)) begin
      return $sformatf(" pcs_tx%0d sent %0d payload quanta of link %h, the MAC answered %0d;", channel, sent.size(),
                       llid, requested.exists(llid) ? requested[llid].size() : 0);
    end
    return "";
  endfunction

  // envelopes and discards of both channels, and late grants
  typedef struct {
    longint envelopes [2];
    longint discards [2];
    longint late;
  } counts_t;

  task automatic read_counts(output counts_t counts);
    logic [31:0] value;
    for (int channel = 0; channel < 2; channel++) begin
      reg_read(TX_ENVELOPES0 + 10'(channel), value);
      counts.envelopes[channel] = value;
      reg_read(TX_DISCARDS0 + 10'(channel), value);
      counts.discards[channel] = value;
    end
    reg_read(TX_LATE_GRANTS, value);
    counts.late = value;
  endtask

  // no discard, and every envelope written went out
  function automatic string count_errors(input int channel, input counts_t counts_start, input counts_t counts_end,
                                         input burst_t bursts[$]);
    longint envelopes;
    longint discards;
    int     headers;
    headers = 0;
    foreach (bursts[index]) begin
      headers += bursts[index].headers;
    end
    envelopes = counts_end.envelopes[channel] - counts_start.envelopes[channel];
    discards = counts_end.discards[channel] - counts_start.discards[channel];
    if (discards != 0) begin
      return $sformatf(" TX_DISCARDS%0d rose by %0d, expected 0;", channel, discards);
    end
    if (envelopes != headers) begin
      return $sformatf(" TX_ENVELOPES%0d rose by %0d, but %0d headers went out on pcs_tx%0d;", channel, envelopes,
                       headers, channel);
    end
    return "";
  endfunction

  // bursts as ranges of slots
  function automatic string shape_of(input burst_t bursts[$]);
    string text;
    text = "";
    foreach (bursts[index]) begin
      text = {text, $sformatf(" %s-%s%s", hex(bursts[index].first), hex(bursts[index].last),
                              bursts[index].ends_idle ? string'(" (idle end)") : string'(""))};
    end
    return text;
  endfunction

  // Lower ENVELOPE_MAX while the first envelope of a long grant is open. That
  // envelope closes at the old or the new limit, and every envelope opened
  // after the write's acknowledge holds NEW_MAX.
  task automatic run_envelope_max_lowered();
    logic [31:0] value;
    logic [15:0] llid;
    longint      start;
    longint      acknowledged_at;
    int          requests_at_write;
    int          requests_at_ack;
    int          from;
    counts_t     counts_start;
    counts_t     counts_end;
    burst_t      bursts [$];
    int          sent [$];
    string       errors;
    int          opened_late;

    reg_write_word(ADDRESS_ENVELOPE_MAX, 32'(OLD_MAX));
    reg_read(ADDRESS_ENVELOPE_MAX, value);
    if (value != 32'(OLD_MAX)) begin
      bench_fail($sformatf("ENVELOPE_MAX reads %0d after a write of %0d", value, OLD_MAX));
    end
    read_counts(counts_start);
    llid = 16'h6100;
    start = 64'h17789;
    load_time(start - GRANT_AHEAD);
    grant(0, start, LONG_GRANT, llid);
    from = line[0].size();
    note($sformatf("grant %s+%0d on channel 0, ENVELOPE_MAX %0d", hex(start), LONG_GRANT, OLD_MAX));

    // write the new limit once the first envelope holds WRITE_AT payload slots
    while (requests_of(llid) < WRITE_AT) begin
      @(negedge clk_core);
      if (position_now() > start) begin
        bench_fail($sformatf("the first envelope held only %0d payload slots when its start %s came",
                             requests_of(llid), hex(start)));
      end
    end
    requests_at_write = requests_of(llid);
    fork
      reg_write_word(ADDRESS_ENVELOPE_MAX, 32'(NEW_MAX));
      begin
        @(posedge reg_ack);
        requests_at_ack = requests_of(llid);
        acknowledged_at = position_now();
      end
    join
    note($sformatf("ENVELOPE_MAX written to %0d with %0d to %0d MAC requests made, acknowledged at %s",
                   NEW_MAX, requests_at_write, requests_at_ack, hex(acknowledged_at)));
    if ((requests_at_write < 80) || (requests_at_ack > 120)) begin
      bench_fail($sformatf("the write came with %0d to %0d payload slots in the first envelope, not 80 to 120",
                           requests_at_write, requests_at_ack));
    end
    reg_read(ADDRESS_ENVELOPE_MAX, value);
    if (value != 32'(NEW_MAX)) begin
      bench_fail($sformatf("ENVELOPE_MAX reads %0d after a write of %0d", value, NEW_MAX));
    end

    wait_position(start + LONG_GRANT + 40);
    read_counts(counts_end);

    // one burst over the whole grant, every header checked against its limit
    errors = burst_errors(0, from, llid, bursts, sent);
    if ((bursts.size() != 1) || (bursts[0].first != start) || (bursts[0].last != start + LONG_GRANT - 1)
        || bursts[0].ends_idle) begin
      errors = {errors, $sformatf(" pcs_tx0 sent%s, expected one burst %s-%s;", shape_of(bursts), hex(start),
                                  hex(start + LONG_GRANT - 1))};
    end
    opened_late = 0;
    for (int index = from; index < line[0].size(); index++) begin
      entry_t entry;
      entry = line[0][index];
      if (!entry.header) begin
        continue;
      end
      if (entry.field_position == start) begin
        note($sformatf("first envelope: header %s, %0d payload slots", hex(start), entry.length));
        if (entry.length > OLD_MAX) begin
          errors = {errors, $sformatf(" the envelope of header %s ran to %0d payload slots, above the old limit %0d;",
                                      hex(start), entry.length, OLD_MAX)};
        end
      end else if (entry.field_position > acknowledged_at + 256) begin
        opened_late++;
        if ((entry.length != NEW_MAX)
            && !((entry.field_position + entry.length == start + LONG_GRANT - 1) && (entry.length < NEW_MAX))) begin
          errors = {errors, $sformatf(" the envelope of header %s, opened after the acknowledge, holds %0d %s %0d;",
                                      hex(entry.field_position), entry.length, "payload slots, expected", NEW_MAX)};
        end
      end else if (entry.length > OLD_MAX) begin
        errors = {errors, $sformatf(" the envelope of header %s holds %0d payload slots, above both limits;",
                                    hex(entry.field_position), entry.length)};
      end
    end
    if (opened_late < 20) begin
      errors = {errors, $sformatf(" only %0d envelopes opened after the acknowledge were seen;", opened_late)};
    end
    errors = {errors, answer_errors(0, llid, sent), count_errors(0, counts_start, counts_end, bursts)};
    if (errors != "") begin
      bench_fail($sformatf("ENVELOPE_MAX %0d to %0d during the envelope of header %s:%s", OLD_MAX, NEW_MAX,
                           hex(start), errors));
    end
    note($sformatf("%0d envelopes opened after the acknowledge hold %0d payload slots", opened_late, NEW_MAX));
  endtask

  // Check one channel of a round of resume_after_landing. A step that jumps
  // the walk must end the built part with an idle at p, keep p + 1 and p + 2
  // off the line, and open the rest at p + 3 up to the grant's end. A step
  // that leaves the walk 32 or more ahead sends the grant as one burst.
  function automatic string landing_errors(input int channel, input longint start, input int length,
                                           input logic [15:0] llid, input longint loaded, input int step,
                                           input int from, input counts_t counts_start, input counts_t counts_end);
    string  errors;
    burst_t bursts [$];
    int     sent [$];
    longint last;
    errors = burst_errors(channel, from, llid, bursts, sent);
    last = start + length - 1;
    if ((bursts.size() == 1) && (step <= 192)) begin
      if ((bursts[0].first != start) || (bursts[0].last != last) || bursts[0].ends_idle) begin
        errors = {errors, $sformatf(" pcs_tx%0d sent%s, expected %s-%s;", channel, shape_of(bursts), hex(start),
                                    hex(last))};
      end
    end else if ((bursts.size() == 2) && (step >= 192)) begin
      longint ended;
      longint landing;
      ended = bursts[0].last;
      landing = loaded + MIN_AHEAD;
      if ((bursts[0].first != start) || !bursts[0].ends_idle || (ended <= start) || (landing > ended + 3)) begin
        errors = {errors, $sformatf(" pcs_tx%0d sent%s, expected the part built from %s %s %s;", channel,
                                    shape_of(bursts), hex(start), "ended by an idle at p, 3 or fewer before the landing",
                                    hex(landing))};
      end else if ((bursts[1].first != ended + 3) || (bursts[1].last != last) || bursts[1].ends_idle) begin
        errors = {errors, $sformatf(" pcs_tx%0d sent%s: after the idle at p = %s the rest opens at %s, %s %s up to %s;",
                                    channel, shape_of(bursts), hex(ended), hex(bursts[1].first), "expected p + 3 =",
                                    hex(ended + 3), hex(last))};
      end
    end else begin
      errors = {errors, $sformatf(" pcs_tx%0d sent%s for the grant %s-%s;", channel, shape_of(bursts), hex(start),
                                  hex(last))};
    end
    errors = {errors, answer_errors(channel, llid, sent), count_errors(channel, counts_start, counts_end, bursts)};
    return errors;
  endfunction

  // Load forward over a begun grant on each channel so that the walk is left
  // 31 or so ahead, and check where the rest of each grant opens.
  task automatic run_resume_after_landing();
    for (int round = 0; round < ROUNDS; round++) begin
      longint      start [2];
      int          length [2];
      logic [15:0] llid [2];
      int          from [2];
      longint      loaded;
      counts_t     counts_start;
      counts_t     counts_end;
      string       errors;
      start[0] = FIRST_START + round * ROUND_SPACING;
      start[1] = start[0] + OFFSET[round];
      length[0] = LENGTH0[round];
      length[1] = LENGTH1[round];
      llid[0] = 16'h7000 + 16'(16 * round);
      llid[1] = llid[0] + 16'd1;
      read_counts(counts_start);

      // load the time and grant both channels ahead of it
      load_time(start[0] - GRANT_AHEAD);
      for (int channel = 0; channel < 2; channel++) begin
        grant(channel, start[channel], length[channel], llid[channel]);
        from[channel] = line[channel].size();
      end

      // load forward once the walk has built the first slots of channel 0
      wait_position(start[0] - AHEAD + BUILT[round]);
      @(negedge clk_core);
      if ((requests_of(llid[0]) == 0) || (requests_of(llid[1]) == 0) || (line[0].size() != from[0])
          || (line[1].size() != from[1])) begin
        bench_fail($sformatf("round %0d: %s", round,
                             "before the load the walk had built no payload on a channel, or a line was on"));
      end
      load_forward(STEP[round], loaded);
      note($sformatf("round %0d: forward %0d to %s with %0d and %0d MAC requests made for %s+%0d and %s+%0d", round,
                     STEP[round], hex(loaded), requests_of(llid[0]), requests_of(llid[1]), hex(start[0]), length[0],
                     hex(start[1]), length[1]));
      wait_position(start[0] + ((length[0] > length[1] + OFFSET[round]) ? length[0] : length[1] + OFFSET[round])
                    + 40);
      read_counts(counts_end);

      errors = "";
      for (int channel = 0; channel < 2; channel++) begin
        errors = {errors, landing_errors(channel, start[channel], length[channel], llid[channel], loaded,
                                         STEP[round], from[channel], counts_start, counts_end)};
      end
      if (counts_end.late != counts_start.late) begin
        errors = {errors, $sformatf(" TX_LATE_GRANTS rose by %0d, expected 0;", counts_end.late - counts_start.late)};
      end
      if (errors != "") begin
        round_fail($sformatf("round %0d, forward %0d to %s:%s", round, STEP[round], hex(loaded), errors));
      end else begin
        for (int channel = 0; channel < 2; channel++) begin
          burst_t bursts [$];
          int     sent [$];
          void'(burst_errors(channel, from[channel], llid[channel], bursts, sent));
          note($sformatf("round %0d: pcs_tx%0d sent%s", round, channel, shape_of(bursts)));
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      bench_fail("no +case= given");
    end
    if (!(case_name inside {"envelope_max_lowered", "resume_after_landing"})) begin
      bench_fail($sformatf("unknown case %s", case_name));
    end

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
    request_llid = '0;
    answers = 0;
    ref_value = 0;
    ref_time_ns = 0.0;
    failures = 0;
    note("start");
    #100.3;
    rst_core_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_rx0_n = 1'b1;
    rst_rx1_n = 1'b1;
    rst_reg_n = 1'b1;
    #50.0;

    if (case_name == "envelope_max_lowered") begin
      run_envelope_max_lowered();
    end else begin
      run_resume_after_landing();
    end
    if (failures != 0) begin
      $error("%0d rounds failed", failures);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #60000.0;
    bench_fail("watchdog: the case did not finish in 60 us of simulated time");
  end

endmodule
