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
  function automatic string round_errors(input int channel, input longint discarded_start,
                                         input longint kept_start, input int discarded_headers,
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
      if ((header.position >= discarded_start) && (header.position < discarded_start + DISCARDED)) begin
        errors = {errors, $sformatf(" pcs_tx%0d sent the header at %0d of the discarded burst;", channel,
                                    header.position)};
      end
      if ((header.position >= kept_start) && (header.position < kept_start + KEPT)) begin
        kept_slots += 1 + header.length;
        kept_start_seen |= (header.position == kept_start);
      end
    end
    if (discards != discarded_headers) begin
      errors = {errors, $sformatf(" TX_DISCARDS%0d rose by %0d, expected %0d;", channel, discards,
                                  discarded_headers)};
    end
    if (!kept_start_seen || (kept_slots != KEPT)) begin
      errors = {errors, $sformatf(" pcs_tx%0d sent %0d of the %0d slots of the burst at %0d behind the discarded one%s;",
                                  channel, kept_slots, KEPT, kept_start,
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
    if (!(case_name inside {"discard_lone_header", "discard_group_ends", "passed_beside_released"})) begin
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
        errors = {errors, round_errors(channel, discarded_start, kept_start, lone ? 2 : 1,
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
