// Reset cases at the ports

`timescale 1ns/1ps

module mcrs_reset_cases;
  import mcrs_pkg::*;

  localparam real CORE_NS = 1.0;
  localparam real TX_NS = 2.56;
  localparam real RX_NS = 2.56;
  localparam real REG_NS = 10.0;

  // Least legal widths of the reset ports: two rising edges of the domain
  // clock, and 10 ns for rst_core_n.
  localparam int LEAST_EDGES = 2;
  localparam real CORE_RESET_NS = 10.0;

  localparam logic [9:0] TX_ENVELOPES0 = ADDRESS_TX_COUNTERS + 10'd2;
  localparam logic [9:0] TX_DISCARDS0 = ADDRESS_TX_COUNTERS + 10'd4;
  localparam logic [9:0] RX_RESTARTS0 = ADDRESS_RX_COUNTERS + 10'd8;
  localparam logic [9:0] RX_DROPPED0 = ADDRESS_RX_COUNTERS + 10'd12;
  localparam logic [9:0] RX_TIMEOUTS = ADDRESS_RX_COUNTERS + 10'd14;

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
  logic        pcs_rx0_valid;
  logic [63:0] pcs_rx0_data;
  logic [7:0]  pcs_rx0_ctrl;
  logic        pcs_rx1_valid;
  logic [63:0] pcs_rx1_data;
  logic [7:0]  pcs_rx1_ctrl;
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
    .pcs_rx0_valid   (pcs_rx0_valid),
    .pcs_rx0_data    (pcs_rx0_data),
    .pcs_rx0_ctrl    (pcs_rx0_ctrl),
    .pcs_rx1_valid   (pcs_rx1_valid),
    .pcs_rx1_data    (pcs_rx1_data),
    .pcs_rx1_ctrl    (pcs_rx1_ctrl),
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
  real   tx_phase_ns;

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
    #(CORE_NS / 2.0);
    forever begin
      clk_core = 1'b1;
      #(CORE_NS / 2.0);
      clk_core = 1'b0;
      #(CORE_NS / 2.0);
    end
  end

  // clk_tx rises tx_phase_ns after a clk_core edge, then runs at exactly 64/25 core periods
  initial begin
    real edge_time;
    clk_tx = 1'b0;
    if (!$value$plusargs("tx_phase_ns=%f", tx_phase_ns)) begin
      tx_phase_ns = 0.3;
    end
    edge_time = CORE_NS / 2.0 + tx_phase_ns;
    forever begin
      #(edge_time - $realtime);
      clk_tx = 1'b1;
      edge_time += TX_NS / 2.0;
      #(edge_time - $realtime);
      clk_tx = 1'b0;
      edge_time += TX_NS / 2.0;
    end
  end

  // Each receive clock keeps its own period, which a case may move by 100 ppm.
  // Edges are placed from a running sum so that a change of well under 1 ps a
  // cycle still adds up.
  real rx_period_ns[2];

  initial begin
    clk_rx0 = 1'b0;
    clk_rx1 = 1'b0;
    rx_period_ns = '{RX_NS, RX_NS};
    fork
      begin
        real edge_time;
        edge_time = 0.13 + rx_period_ns[0] / 2.0;
        forever begin
          #(edge_time - $realtime);
          clk_rx0 = !clk_rx0;
          edge_time += rx_period_ns[0] / 2.0;
        end
      end
      begin
        real edge_time;
        edge_time = 0.77 + rx_period_ns[1] / 2.0;
        forever begin
          #(edge_time - $realtime);
          clk_rx1 = !clk_rx1;
          edge_time += rx_period_ns[1] / 2.0;
        end
      end
    join
  end

  initial begin
    clk_reg = 1'b0;
    #2.3;
    forever #(REG_NS / 2.0) clk_reg = !clk_reg;
  end

  // MAC: answer every request in the second cycle after it with a quantum seen only once
  bit          request_pending;
  logic [31:0] answers;
  longint      requests[logic [15:0]];

  always @(posedge clk_core) begin
    mac_tx_valid <= request_pending;
    mac_tx_data <= {16'h0D0D, mac_tx_llid, answers};
    mac_tx_ctrl <= 8'h00;
    if (request_pending) begin
      answers <= answers + 1;
    end
    request_pending <= (mac_tx_ready === 1'b1);
    if (mac_tx_ready === 1'b1) begin
      if (requests.exists(mac_tx_llid)) begin
        requests[mac_tx_llid]++;
      end else begin
        requests[mac_tx_llid] = 1;
      end
    end
  end

  // Grant, time load and register inputs change at a falling edge, and the
  // outputs that answer them are copied at the falling edge too. Verilator
  // lets a nonblocking assignment made at a rising edge reach flops on that
  // same edge, so an input driven there is taken one cycle early.
  logic        grant_ready_seen;
  logic        reg_ack_seen;
  logic [31:0] reg_rdata_seen;

  // transmit position

  // The position after core edge n past the edge that sampled a load of T is
  // T + floor(25n/64).
  longint ref_value;
  real    ref_edge_ns;

  function automatic longint position_at(input real time_ns);
    longint edges;
    edges = longint'($floor(time_ns - ref_edge_ns - 0.0001));
    if (edges < 0) begin
      edges = 0;
    end
    return ref_value + (25 * edges) / 64;
  endfunction

  function automatic longint position_now();
    return position_at($realtime);
  endfunction

  task automatic wait_position(input longint target);
    while (position_now() < target) begin
      @(posedge clk_core);
    end
  endtask

  // drive a load of value after the next core edge, sampled at the one after it
  task automatic load_time(input longint value);
    @(posedge clk_core);
    @(negedge clk_core);
    grant_time_load = 1'b1;
    grant_time = value[19:0];
    @(posedge clk_core);
    ref_value = value;
    ref_edge_ns = $realtime;
    @(negedge clk_core);
    grant_time_load = 1'b0;
  endtask

  // grants and registers

  typedef struct {
    longint start;
    int     length;
  } window_t;

  window_t granted[2][$];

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
    granted[channel].push_back('{start, length});
  endtask

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                            output logic [31:0] value);
    int waited;
    @(posedge clk_reg);
    @(negedge clk_reg);
    reg_addr = address;
    reg_write = write;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > 50) begin
        bench_fail($sformatf("reg_ack did not rise within 50 clk_reg cycles of a %s of 0x%03h",
                             write ? string'("write") : string'("read"), address));
      end
    end while (reg_ack_seen !== 1'b1);
    value = reg_rdata_seen;
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > 50) begin
        bench_fail($sformatf("reg_ack did not fall within 50 clk_reg cycles after the access to 0x%03h", address));
      end
    end while (reg_ack_seen !== 1'b0);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_write_word(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] value, input string what);
    logic [31:0] read_value;
    reg_read(address, read_value);
    if (read_value !== value) begin
      bench_fail($sformatf("%s: register 0x%03h reads %h, expected %h", what, address, read_value, value));
    end
  endtask

  // transmit line monitor

  // Every burst opens with a header driven within two positions of its slot,
  // every header in it carries its slot in the burst's count, every slot lies
  // in a grant of its channel and is sent once, and no MAC quantum leaves twice.
  bit     line_checks;
  bit     in_burst[2];
  longint slot_count[2];
  bit     sent[2][longint];
  bit     payload_seen[logic [63:0]];
  longint headers_sent[2];
  longint first_header_after[2];
  real    first_header_after_ns;

  initial begin
    line_checks = 1'b0;
    first_header_after_ns = 1.0e12;
  end

  function automatic bit in_grant(input int channel, input longint position);
    foreach (granted[channel][index]) begin
      if ((position >= granted[channel][index].start) &&
          (position < granted[channel][index].start + granted[channel][index].length)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void line_slot(input int channel, input logic enable, input logic [63:0] data,
                                    input logic [7:0] ctrl);
    longint now_position;
    bit header;
    if (!line_checks) begin
      in_burst[channel] = (enable === 1'b1);
      return;
    end
    if (enable !== 1'b1) begin
      if (enable !== 1'b0) begin
        bench_fail($sformatf("pcs_tx%0d_enable is %b", channel, enable));
      end
      in_burst[channel] = 1'b0;
      return;
    end
    now_position = position_now();
    header = is_header(ctrl, data);
    if (header && (data[63:56] !== header_crc(data[55:8]))) begin
      bench_fail($sformatf("pcs_tx%0d sent a header with a bad CRC at position %0d", channel, now_position));
    end
    if (!in_burst[channel]) begin
      if (!header) begin
        bench_fail($sformatf("pcs_tx%0d opened a burst without a header (ctrl %h data %h) while the position ran %0d",
                             channel, ctrl, data, now_position));
      end
      slot_count[channel] = longint'(data[43:24]);
      in_burst[channel] = 1'b1;
      if (sent[channel].exists(slot_count[channel])) begin
        bench_fail($sformatf("pcs_tx%0d sent the burst at %0d again, header and all, while the position ran %0d",
                             channel, slot_count[channel], now_position));
      end
      if ((now_position < slot_count[channel] - 2) || (now_position > slot_count[channel] + 2)) begin
        bench_fail($sformatf("pcs_tx%0d drove the opening header for %0d while the position ran %0d, %0d positions off its slot",
                             channel, slot_count[channel], now_position, now_position - slot_count[channel]));
      end
    end else begin
      slot_count[channel]++;
      if (header && (longint'(data[43:24]) != slot_count[channel])) begin
        bench_fail($sformatf("pcs_tx%0d sent a header for %0d in slot %0d of its burst's count", channel,
                             longint'(data[43:24]), slot_count[channel]));
      end
    end
    if (sent[channel].exists(slot_count[channel])) begin
      bench_fail($sformatf("pcs_tx%0d sent slot %0d again while the position ran %0d", channel, slot_count[channel],
                           now_position));
    end
    if (!in_grant(channel, slot_count[channel])) begin
      bench_fail($sformatf("pcs_tx%0d sent slot %0d, outside every grant of the channel, while the position ran %0d",
                           channel, slot_count[channel], now_position));
    end
    if (!header && !is_idle(ctrl, data)) begin
      if (payload_seen.exists(data)) begin
        bench_fail($sformatf("pcs_tx%0d sent MAC quantum %h a second time, in slot %0d", channel, data,
                             slot_count[channel]));
      end
      payload_seen[data] = 1'b1;
    end
    if (header) begin
      headers_sent[channel]++;
      if (($realtime > first_header_after_ns) && (first_header_after[channel] < 0)) begin
        first_header_after[channel] = slot_count[channel];
      end
    end
    sent[channel][slot_count[channel]] = 1'b1;
  endfunction

  always @(negedge clk_tx) begin
    line_slot(0, pcs_tx0_enable, pcs_tx0_data, pcs_tx0_ctrl);
    line_slot(1, pcs_tx1_enable, pcs_tx1_data, pcs_tx1_ctrl);
  end

  // slots of a range that went out
  function automatic int sent_in(input int channel, input longint from, input longint beyond);
    int count;
    count = 0;
    for (longint position = from; position < beyond; position++) begin
      count += sent[channel].exists(position);
    end
    return count;
  endfunction

  // first slot of a range that went out, or beyond if none
  function automatic longint first_sent(input int channel, input longint from, input longint beyond);
    for (longint position = from; position < beyond; position++) begin
      if (sent[channel].exists(position)) begin
        return position;
      end
    end
    return beyond;
  endfunction

  // first slot of a range that did not go out, or beyond if all did
  function automatic longint first_unsent(input int channel, input longint from, input longint beyond);
    for (longint position = from; position < beyond; position++) begin
      if (!sent[channel].exists(position)) begin
        return position;
      end
    end
    return beyond;
  endfunction

  // send a short grant on each channel and check it leaves whole at its slots
  task automatic grant_check(input string after, input int length);
    longint start;
    start = position_now() + 300;
    grant(0, start, length, 16'h0A01);
    grant(1, start, length, 16'h0A02);
    wait_position(start + length + 8);
    for (int channel = 0; channel < 2; channel++) begin
      int count;
      count = sent_in(channel, start, start + length);
      if (count != length) begin
        bench_fail($sformatf("after %s, pcs_tx%0d sent %0d of the %0d slots of the grant at %0d", after, channel, count,
                             length, start));
      end
    end
  endtask

  task automatic read_tx_counts(output longint envelopes[2], output longint discards[2]);
    logic [31:0] value;
    for (int channel = 0; channel < 2; channel++) begin
      reg_read(TX_ENVELOPES0 + 10'(channel), value);
      envelopes[channel] = value;
      reg_read(TX_DISCARDS0 + 10'(channel), value);
      discards[channel] = value;
    end
  endtask

  // receive traffic

  // Each channel sends back-to-back envelopes of 4 to 16 payload slots, a few
  // of them idle, and channel 1 runs rx_lag positions behind channel 0. A
  // payload quantum carries its channel and position, so the MAC side can
  // tell where it came from. Slots are driven at the falling edge and sampled
  // at the next rising one.
  typedef struct {
    longint      position;
    real         sampled_ns;
    bit          header;
    logic [63:0] data;
    logic [15:0] llid;
  } rx_slot_t;

  bit          rx_on;
  longint      rx_lag;
  longint      rx_position[2];
  int          rx_remaining[2];
  logic [15:0] rx_llid[2];
  logic [31:0] rx_serial;
  rx_slot_t    rx_sent[2][$];
  longint      rx_header_due[2];
  bit          rx_long[2];
  real         rx_edge_ns[2];
  logic [15:0] rx_llid_of[logic [63:0]];
  int          rx_delivered[logic [63:0]];
  bit          rx_order;
  longint      last_position;
  int          last_channel;

  typedef struct {
    real    delivered_ns;
    longint position;
    int     channel;
  } rx_delivery_t;

  rx_delivery_t rx_deliveries[$];

  initial begin
    rx_on = 1'b0;
    rx_header_due = '{-1, -1};
    rx_long = '{1'b0, 1'b0};
    rx_serial = 32'h1000;
    rx_order = 1'b0;
  end

  function automatic void rx_build(input int channel, output logic valid, output logic [63:0] data,
                                   output logic [7:0] ctrl);
    rx_slot_t slot;
    longint gap;
    valid = 1'b1;
    data = IDLE_DATA;
    ctrl = IDLE_CTRL;
    if (rx_on) begin
      slot.position = rx_position[channel];
      slot.sampled_ns = $realtime + rx_period_ns[channel] / 2.0;
      slot.header = 1'b0;
      if (rx_remaining[channel] == 0) begin
        rx_remaining[channel] = $urandom_range(16, 4);

        // shorten the envelope where a header is due, keeping room for one more,
        // or stretch one envelope up to it
        gap = rx_header_due[channel] - rx_position[channel] - 1;
        if (rx_long[channel] && (gap > 16) && (gap < 4096)) begin
          rx_remaining[channel] = gap;
          rx_long[channel] = 1'b0;
        end else if ((gap >= 4) && (gap <= 16)) begin
          rx_remaining[channel] = gap;
        end else if ((gap > 16) && (rx_remaining[channel] > gap - 5)) begin
          rx_remaining[channel] = gap - 5;
        end
        rx_llid[channel] = 16'h0100 + 16'(16 * channel) + 16'($urandom_range(3, 0));
        data = header_data(rx_llid[channel], rx_position[channel][19:0], 12'(rx_remaining[channel]));
        ctrl = HEADER_CTRL;
        slot.header = 1'b1;
        slot.data = data;
        slot.llid = rx_llid[channel];
        rx_sent[channel].push_back(slot);
      end else begin
        rx_remaining[channel]--;
        if ($urandom_range(49, 0) != 0) begin
          rx_serial++;
          data = {channel[0], rx_position[channel][30:0], rx_serial};
          ctrl = 8'h00;
          slot.data = data;
          slot.llid = rx_llid[channel];
          rx_llid_of[data] = rx_llid[channel];
          rx_sent[channel].push_back(slot);
        end
      end
    end
    rx_position[channel]++;
  endfunction

  always @(negedge clk_rx0) begin
    logic valid;
    logic [63:0] data;
    logic [7:0] ctrl;
    rx_build(0, valid, data, ctrl);
    pcs_rx0_valid = valid;
    pcs_rx0_data = data;
    pcs_rx0_ctrl = ctrl;
  end

  always @(negedge clk_rx1) begin
    logic valid;
    logic [63:0] data;
    logic [7:0] ctrl;
    rx_build(1, valid, data, ctrl);
    pcs_rx1_valid = valid;
    pcs_rx1_data = data;
    pcs_rx1_ctrl = ctrl;
  end

  always @(posedge clk_rx0) rx_edge_ns[0] = $realtime;
  always @(posedge clk_rx1) rx_edge_ns[1] = $realtime;

  // Every delivered quantum was sent, is delivered once, keeps its LLID and
  // comes after the one before in (position, channel) order.
  always @(posedge clk_core) begin
    if (mac_rx_valid === 1'b1) begin
      int channel;
      longint position;
      channel = mac_rx_data[63];
      position = longint'(mac_rx_data[62:32]);
      if (!rx_llid_of.exists(mac_rx_data)) begin
        bench_fail($sformatf("mac_rx delivered %h, which no channel sent", mac_rx_data));
      end
      if (rx_delivered.exists(mac_rx_data)) begin
        bench_fail($sformatf("mac_rx delivered the quantum of channel %0d at %0d twice", channel, position));
      end
      if (mac_rx_llid !== rx_llid_of[mac_rx_data]) begin
        bench_fail($sformatf("mac_rx delivered the quantum of channel %0d at %0d with LLID %h, sent in %h", channel,
                             position, mac_rx_llid, rx_llid_of[mac_rx_data]));
      end
      if (mac_rx_ctrl !== 8'h00) begin
        bench_fail($sformatf("mac_rx delivered the quantum of channel %0d at %0d with ctrl %h", channel, position,
                             mac_rx_ctrl));
      end
      if (rx_order && ((position < last_position) || ((position == last_position) && (channel <= last_channel)))) begin
        bench_fail($sformatf("mac_rx delivered channel %0d at %0d after channel %0d at %0d", channel, position,
                             last_channel, last_position));
      end
      rx_delivered[mac_rx_data] = 1;
      rx_deliveries.push_back('{$realtime, position, channel});
      rx_order = 1'b1;
      last_position = position;
      last_channel = channel;
    end
  end

  // Copy the answers at the falling edges. These blocks stand after the
  // receive traffic's, so that each process keeps the random seed it had.
  always @(negedge clk_core) begin
    grant_ready_seen = grant_ready;
  end

  always @(negedge clk_reg) begin
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
  end

  // start both channels on a header, channel 1 lag positions behind (ahead for a negative lag)
  task automatic rx_start(input longint lag);
    @(negedge clk_rx0);
    rx_lag = lag;
    rx_position[0] = 64'h1000;
    rx_position[1] = 64'h1000 - lag;
    rx_remaining[0] = 0;
    rx_remaining[1] = 0;
    rx_on = 1'b1;
    if (lag < 0) begin
      note($sformatf("receive traffic on, channel 0 %0d positions behind channel 1", -lag));
    end else begin
      note($sformatf("receive traffic on, channel 1 %0d positions behind channel 0", lag));
    end
  endtask

  // payload of a channel sampled in a time window and never delivered
  function automatic int rx_missing(input int channel, input real from_ns, input real to_ns,
                                    output longint first_position);
    int count;
    count = 0;
    first_position = -1;
    foreach (rx_sent[channel][index]) begin
      rx_slot_t slot;
      slot = rx_sent[channel][index];
      if (!slot.header && (slot.sampled_ns >= from_ns) && (slot.sampled_ns < to_ns) &&
          !rx_delivered.exists(slot.data)) begin
        if (count == 0) begin
          first_position = slot.position;
        end
        count++;
      end
    end
    return count;
  endfunction

  // first header of a channel sampled at or after a time
  function automatic int rx_header_index(input int channel, input real from_ns);
    foreach (rx_sent[channel][index]) begin
      if (rx_sent[channel][index].header && (rx_sent[channel][index].sampled_ns >= from_ns)) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic expect_rx_whole(input int channel, input real from_ns, input real to_ns, input string what);
    int count;
    longint first_position;
    count = rx_missing(channel, from_ns, to_ns, first_position);
    if (count != 0) begin
      bench_fail($sformatf("%s: channel %0d lost %0d quanta sent from %0.1f to %0.1f ns, the first at %0d", what,
                           channel, count, from_ns, to_ns, first_position));
    end
  endtask

  task automatic read_rx_counter(input logic [9:0] base, input int channel, output longint value);
    logic [31:0] word;
    reg_read(base + 10'(channel), word);
    value = word;
  endtask

  // resets

  // Hold a reset port low across exactly edges rising edges of its own clock,
  // changing it 0.1 ns after an edge so that no change falls in a setup
  // window. The time of the edge before the release is returned.
  task automatic pulse_reset(input string port, input int edges, output real release_edge_ns);
    case (port)
      "rst_tx_n": begin
        @(posedge clk_tx);
        #0.1 rst_tx_n = 1'b0;
        repeat (edges) @(posedge clk_tx);
        release_edge_ns = $realtime;
        #0.1 rst_tx_n = 1'b1;
      end
      "rst_rx0_n": begin
        @(posedge clk_rx0);
        #0.1 rst_rx0_n = 1'b0;
        repeat (edges) @(posedge clk_rx0);
        release_edge_ns = $realtime;
        #0.1 rst_rx0_n = 1'b1;
      end
      "rst_rx1_n": begin
        @(posedge clk_rx1);
        #0.1 rst_rx1_n = 1'b0;
        repeat (edges) @(posedge clk_rx1);
        release_edge_ns = $realtime;
        #0.1 rst_rx1_n = 1'b1;
      end
      "rst_reg_n": begin
        @(posedge clk_reg);
        #0.1 rst_reg_n = 1'b0;
        repeat (edges) @(posedge clk_reg);
        release_edge_ns = $realtime;
        #0.1 rst_reg_n = 1'b1;
      end
      default: bench_fail($sformatf("no reset port %s", port));
    endcase

    // Return at a falling core edge. The release can fall on a rising core
    // edge, and a caller that goes on to wait for one would race the clock.
    @(negedge clk_core);
  endtask

  // The merge forgets its last delivery in the reset, so the order starts again.
  task automatic core_reset(input real hold_ns);
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b0;
    #(hold_ns / 2.0);
    rx_order = 1'b0;
    #(hold_ns / 2.0);
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);
  endtask

  // every domain in reset, then released
  task automatic start_up();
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
    ref_edge_ns = 0.0;
    first_header_after = '{-1, -1};
    note($sformatf("start, clk_tx %0.2f ns after clk_core", tx_phase_ns));
    #100.3;
    rst_core_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_rx0_n = 1'b1;
    rst_rx1_n = 1'b1;
    rst_reg_n = 1'b1;
    #50.0;
  endtask

  // case: tx_reset_least_width

  // Rounds of an idle transmit reset held across two or three clk_tx edges,
  // each started a different number of clk_tx cycles after the last burst so
  // that the reset meets the core clock at a different phase.
  localparam int IDLE_ROUNDS = 5;
  localparam int IDLE_DELAY[IDLE_ROUNDS] = '{0, 3, 6, 9, 12};

  // Each burst round resets a 420-slot grant BURST_BEFORE positions before its
  // third header, which the default ENVELOPE_MAX places at 386. The first
  // rounds fall a few slots after the burst's start, while its start entry is
  // still in the crossing FIFO's array. The crossing FIFO, which the reset
  // clears, holds the next 24 entries of the line, so a header 30 or more
  // positions ahead is still buffered and must be kept.
  localparam int BURST_ROUNDS = 7;
  localparam int BURST_LENGTH = 420;
  localparam longint BURST_BEFORE[BURST_ROUNDS] = '{384, 380, 374, 366, 186, 48, 30};

  task automatic run_tx_reset_least_width();
    real release_edge_ns;
    real release_ns;
    real fall_ns;
    longint start;
    longint value;
    longint restarts_before;

    load_time(64'h20000);
    line_checks = 1'b1;
    rx_start(20);
    #1000.0;
    grant_check("start-up", 20);

    // idle transmit resets, nothing buffered
    for (int edges = LEAST_EDGES; edges <= LEAST_EDGES + 1; edges++) begin
      for (int round = 0; round < IDLE_ROUNDS; round++) begin
        #200.0;
        repeat (IDLE_DELAY[round]) @(posedge clk_tx);
        note($sformatf("rst_tx_n low across %0d clk_tx edges with both lines idle, %0d cycles on", edges,
                       IDLE_DELAY[round]));
        pulse_reset("rst_tx_n", edges, release_edge_ns);

        // nothing may leave beyond the next grant, which must go out at its slots
        #800.0;
        grant_check($sformatf("a transmit reset of %0d edges", edges), 20);
      end
    end

    // transmit reset inside a burst, some positions before one of its headers
    for (int round = 0; round < BURST_ROUNDS; round++) begin
      start = position_now() + 300;
      grant(0, start, BURST_LENGTH, 16'h0B01);
      grant(1, start, BURST_LENGTH, 16'h0B02);
      wait_position(start + 2 * (ENVELOPE_MAX_DEFAULT + 1) - BURST_BEFORE[round]);
      note($sformatf("rst_tx_n low across 2 clk_tx edges inside a %0d-slot burst on each channel, %0d before the header at %0d",
                     BURST_LENGTH, BURST_BEFORE[round], start + 2 * (ENVELOPE_MAX_DEFAULT + 1)));
      pulse_reset("rst_tx_n", LEAST_EDGES, release_edge_ns);
      wait_position(start + BURST_LENGTH + 8);
      for (int channel = 0; channel < 2; channel++) begin
        longint resumed;
        int count;
        resumed = first_sent(channel, first_unsent(channel, start, start + BURST_LENGTH), start + BURST_LENGTH);
        if (resumed >= start + BURST_LENGTH) begin
          bench_fail($sformatf("pcs_tx%0d sent nothing more of the grant at %0d after the transmit reset", channel,
                               start));
        end
        count = sent_in(channel, resumed, start + BURST_LENGTH);
        if (count != start + BURST_LENGTH - resumed) begin
          bench_fail($sformatf("pcs_tx%0d resumed the grant at %0d with a header at %0d but sent %0d of its %0d remaining slots",
                               channel, start, resumed, count, start + BURST_LENGTH - resumed));
        end
        note($sformatf("pcs_tx%0d resumed at %0d with a header at its slot and ran to %0d", channel, resumed,
                       start + BURST_LENGTH - 1));
      end
    end

    // receive reset of the trailing channel
    #500.0;
    read_rx_counter(RX_RESTARTS0, 1, restarts_before);
    fall_ns = rx_edge_ns[1];
    note("rst_rx1_n low across 2 clk_rx1 edges");
    pulse_reset("rst_rx1_n", LEAST_EDGES, release_edge_ns);
    grant_check("a receive reset of channel 1", 20);
    #1500.0;
    read_rx_counter(RX_RESTARTS0, 1, value);
    if (value != restarts_before + 1) begin
      bench_fail($sformatf("RX_RESTARTS1 rose by %0d after a receive reset, expected 1", value - restarts_before));
    end
    begin
      int header;
      header = rx_header_index(1, release_edge_ns + 3.0 * RX_NS - 0.01);
      expect_rx_whole(0, fall_ns - 2000.0, $realtime - 1000.0, "receive reset of channel 1");
      expect_rx_whole(1, fall_ns - 2000.0, fall_ns - 10.0 * RX_NS, "receive reset of channel 1");
      expect_rx_whole(1, rx_sent[1][header].sampled_ns, $realtime - 1000.0, "receive reset of channel 1");
    end

    // receive reset of the leading channel
    read_rx_counter(RX_RESTARTS0, 0, restarts_before);
    fall_ns = rx_edge_ns[0];
    note("rst_rx0_n low across 2 clk_rx0 edges");
    pulse_reset("rst_rx0_n", LEAST_EDGES, release_edge_ns);
    grant_check("a receive reset of channel 0", 20);
    #3500.0;
    read_rx_counter(RX_RESTARTS0, 0, value);
    if (value != restarts_before + 1) begin
      bench_fail($sformatf("RX_RESTARTS0 rose by %0d after a receive reset, expected 1", value - restarts_before));
    end
    expect_rx_whole(1, fall_ns - 2000.0, $realtime - 1000.0, "receive reset of channel 0");
    expect_rx_whole(0, fall_ns - 2000.0, fall_ns - 10.0 * RX_NS, "receive reset of channel 0");
    expect_rx_whole(0, release_edge_ns + 3000.0, $realtime - 500.0, "receive reset of channel 0");

    // register reset
    reg_write_word(ADDRESS_SCRATCH, 32'h5A5A_0F0F);
    note("rst_reg_n low across 2 clk_reg edges");
    pulse_reset("rst_reg_n", LEAST_EDGES, release_edge_ns);
    expect_register(ADDRESS_ID, BLOCK_ID, "ID after a register reset");
    expect_register(ADDRESS_SCRATCH, 32'h5A5A_0F0F, "SCRATCH after a register reset");
    reg_write_word(ADDRESS_SCRATCH, 32'h0123_4567);
    expect_register(ADDRESS_SCRATCH, 32'h0123_4567, "SCRATCH written after a register reset");
    grant_check("a register reset", 20);

    // core reset for its least width: grants, position and registers start again
    note($sformatf("rst_core_n low for %0.1f ns", CORE_RESET_NS));
    fall_ns = $realtime;
    core_reset(CORE_RESET_NS);
    release_ns = $realtime;
    expect_register(ADDRESS_ID, BLOCK_ID, "ID after a core reset");
    expect_register(ADDRESS_SCRATCH, 32'h0, "SCRATCH after a core reset");
    for (int channel = 0; channel < 2; channel++) begin
      granted[channel].delete();
    end
    load_time(64'h40000);
    grant_check("a core reset", 20);
    grant_check("a core reset", 200);
    #2000.0;
    expect_rx_whole(0, release_ns + 1000.0, $realtime - 1000.0, "core reset");
    expect_rx_whole(1, release_ns + 1000.0, $realtime - 1000.0, "core reset");
  endtask

  // case: rx_reset_trailing

  // Channel 1 trails by RX_LAG positions (RX_LAG x 2.56 ns) and its receive
  // reset is held longer than that skew in every round.
  localparam longint RX_LAG = 190;
  localparam int RX_ROUNDS = 3;
  localparam real RX_HOLD_NS[RX_ROUNDS] = '{650.0, 900.0, 1300.0};

  task automatic run_rx_reset_trailing();
    rx_start(RX_LAG);
    #3000.0;
    for (int round = 0; round < RX_ROUNDS; round++) begin
      real fall_edge_ns;
      real release_edge_ns;
      real check_ns;
      int header;
      longint dropped_before[2];
      longint dropped_after[2];
      longint first_position;
      int missing_before;
      int missing_after;
      int missing_first;
      int allowed;
      int length;

      read_rx_counter(RX_DROPPED0, 0, dropped_before[0]);
      read_rx_counter(RX_DROPPED0, 1, dropped_before[1]);

      // hold rst_rx1_n low across whole clk_rx1 cycles
      @(posedge clk_rx1);
      fall_edge_ns = $realtime;
      #0.1 rst_rx1_n = 1'b0;
      note($sformatf("round %0d: rst_rx1_n low for %0.0f ns, channel 1 %0d positions behind", round,
                     RX_HOLD_NS[round], RX_LAG));
      #(RX_HOLD_NS[round]);
      @(posedge clk_rx1);
      release_edge_ns = $realtime;
      #0.1 rst_rx1_n = 1'b1;
      #4000.0;
      check_ns = $realtime - 1500.0;
      read_rx_counter(RX_DROPPED0, 0, dropped_after[0]);
      read_rx_counter(RX_DROPPED0, 1, dropped_after[1]);

      // channel 0 stays aligned and is delivered whole
      expect_rx_whole(0, fall_edge_ns - 3000.0, check_ns, $sformatf("round %0d", round));
      if (dropped_after[0] != dropped_before[0]) begin
        bench_fail($sformatf("round %0d: RX_DROPPED0 rose by %0d while channel 0 stayed aligned", round,
                             dropped_after[0] - dropped_before[0]));
      end

      // Channel 1 is delivered from its first header sampled on or after the
      // third clk_rx1 edge after the release.
      header = rx_header_index(1, release_edge_ns + 3.0 * RX_NS - 0.01);
      length = int'(rx_sent[1][header].data[55:44]);
      missing_first = rx_missing(1, rx_sent[1][header].sampled_ns,
                                 rx_sent[1][header].sampled_ns + RX_NS * (length + 0.5), first_position);
      if (missing_first != 0) begin
        bench_fail($sformatf("round %0d: channel 1's first envelope after the restart (header at %0d, %0d slots) lost %0d quanta, the first at %0d",
                             round, rx_sent[1][header].position, length, missing_first, first_position));
      end
      expect_rx_whole(1, rx_sent[1][header].sampled_ns, check_ns,
                      $sformatf("round %0d, from channel 1's first header after the restart at %0d", round,
                                rx_sent[1][header].position));

      // Drops that count are the interrupted envelope's payload up to edge 1
      // of the reset and the payload sampled from the restart up to that header.
      missing_before = rx_missing(1, fall_edge_ns - 3000.0, fall_edge_ns + RX_NS + 0.01, first_position);
      missing_after = rx_missing(1, release_edge_ns + 3.0 * RX_NS - 0.01, rx_sent[1][header].sampled_ns,
                                 first_position);
      allowed = missing_before + missing_after;
      if (dropped_after[1] - dropped_before[1] > allowed) begin
        bench_fail($sformatf("round %0d: RX_DROPPED1 rose by %0d, but only %0d quanta of channel 1 were lost around the reset and before its first header at %0d",
                             round, dropped_after[1] - dropped_before[1], allowed, rx_sent[1][header].position));
      end
      note($sformatf("round %0d: channel 1 delivered from its header at %0d, RX_DROPPED1 rose by %0d of %0d allowed",
                     round, rx_sent[1][header].position, dropped_after[1] - dropped_before[1], allowed));
    end
  endtask

  // case: rx_reset_both_trailing_later, rx_reset_both_leading_later

  // The trailing channel's receive reset falls first, and the leading
  // channel's falls some edges of the trailing clock later, so both domains
  // are in reset together. In trailing_later channel 1 trails by 228
  // positions and restarts last. In leading_later channel 0 trails by 63 and
  // restarts first, while channel 1 is still in reset. Both receive clocks run
  // 100 ppm fast in even rounds and 100 ppm slow in odd ones.
  //
  // The trailing line is made to send a header the round's offset of slots
  // after the first slot written after its restart, so that its first
  // envelope starts as close behind the other channel's deliveries as the
  // line allows. Holds and delays count rising edges.
  localparam int BOTH_ROUNDS = 4;
  localparam longint TRAILING_LATER_LAG = 228;
  localparam int TRAILING_LATER_TRAILING_HOLD[BOTH_ROUNDS] = '{100, 123, 150, 158};
  localparam int TRAILING_LATER_DELAY[BOTH_ROUNDS] = '{40, 60, 95, 95};
  localparam int TRAILING_LATER_LEADING_HOLD[BOTH_ROUNDS] = '{20, 60, 45, 60};
  localparam int TRAILING_LATER_OFFSET[BOTH_ROUNDS] = '{0, 0, 3, 1};
  localparam longint LEADING_LATER_LAG = 63;
  localparam int LEADING_LATER_TRAILING_HOLD[BOTH_ROUNDS] = '{40, 55, 70, 90};
  localparam int LEADING_LATER_DELAY[BOTH_ROUNDS] = '{30, 10, 20, 50};
  localparam int LEADING_LATER_LEADING_HOLD[BOTH_ROUNDS] = '{50, 60, 70, 80};
  localparam int LEADING_LATER_OFFSET[BOTH_ROUNDS] = '{0, 0, 3, 1};

  task automatic rx_clock_edge(input int channel);
    if (channel == 0) begin
      @(posedge clk_rx0);
    end else begin
      @(posedge clk_rx1);
    end
  endtask

  // hold rst_rxN_n low across edges rising edges of its own clock
  task automatic hold_rx_reset(input int channel, input int edges, output real fall_edge_ns,
                               output real release_edge_ns);
    rx_clock_edge(channel);
    fall_edge_ns = $realtime;
    #0.1;
    if (channel == 0) begin
      rst_rx0_n = 1'b0;
    end else begin
      rst_rx1_n = 1'b0;
    end
    repeat (edges) rx_clock_edge(channel);
    release_edge_ns = $realtime;
    #0.1;
    if (channel == 0) begin
      rst_rx0_n = 1'b1;
    end else begin
      rst_rx1_n = 1'b1;
    end
  endtask

  // last delivery made before a time, as its index in rx_deliveries, or -1
  function automatic int rx_delivery_before(input real time_ns);
    for (int index = rx_deliveries.size() - 1; index >= 0; index--) begin
      if (rx_deliveries[index].delivered_ns < time_ns) begin
        return index;
      end
    end
    return -1;
  endfunction

  // last payload of a channel sampled in a time window and never delivered, as its index, or -1
  function automatic int rx_last_missing(input int channel, input real from_ns, input real to_ns);
    for (int index = rx_sent[channel].size() - 1; index >= 0; index--) begin
      rx_slot_t slot;
      slot = rx_sent[channel][index];
      if (!slot.header && (slot.sampled_ns >= from_ns) && (slot.sampled_ns < to_ns) &&
          !rx_delivered.exists(slot.data)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // The trailing channel is delivered whole from its first header sampled on
  // or after the third edge after its release. Its drops that count are the
  // interrupted envelope's payload up to edge 1 of its reset and the payload
  // sampled from the restart up to that header.
  task automatic expect_trailing_restart(input int round, input int trailing, input real fall_ns,
                                         input real release_ns, input real both_from_ns, input real both_to_ns,
                                         input real check_ns, input longint dropped, input longint restart_position);
    int header;
    int length;
    longint first_position;
    int missing_first;
    int missing_before;
    int missing_after;
    int allowed;

    header = rx_header_index(trailing, release_ns + 3.0 * rx_period_ns[trailing] - 0.01);
    if (header < 0) begin
      bench_fail($sformatf("round %0d: channel %0d sent no header after its restart", round, trailing));
    end
    length = int'(rx_sent[trailing][header].data[55:44]);
    missing_first = rx_missing(trailing, rx_sent[trailing][header].sampled_ns,
                               rx_sent[trailing][header].sampled_ns + rx_period_ns[trailing] * (length + 0.5),
                               first_position);
    if (missing_first != 0) begin
      int previous;
      string behind;
      behind = "";
      previous = rx_delivery_before(rx_sent[trailing][header].sampled_ns);
      if ((previous >= 0) && (rx_deliveries[previous].position >= first_position)) begin
        behind = $sformatf(", behind channel %0d's quantum at %0d delivered at %0.3f us%s",
                           rx_deliveries[previous].channel, rx_deliveries[previous].position,
                           rx_deliveries[previous].delivered_ns / 1000.0,
                           ((rx_deliveries[previous].delivered_ns >= both_from_ns) &&
                            (rx_deliveries[previous].delivered_ns < both_to_ns + 3.0 * RX_NS + 10.0)) ?
                             " while both channels were in reset" : "");
      end
      bench_fail($sformatf("round %0d: trailing channel %0d's first envelope after its restart (header at %0d, %0d slots) lost %0d quanta, the first at %0d%s",
                           round, trailing, rx_sent[trailing][header].position, length, missing_first,
                           first_position, behind));
    end
    expect_rx_whole(trailing, rx_sent[trailing][header].sampled_ns, check_ns,
                    $sformatf("round %0d, from trailing channel %0d's first header after its restart at %0d", round,
                              trailing, rx_sent[trailing][header].position));

    missing_before = rx_missing(trailing, fall_ns - 3000.0, fall_ns + rx_period_ns[trailing] + 0.01,
                                first_position);
    missing_after = rx_missing(trailing, release_ns + 3.0 * rx_period_ns[trailing] - 0.01,
                               rx_sent[trailing][header].sampled_ns, first_position);
    allowed = missing_before + missing_after;
    if (dropped > allowed) begin
      bench_fail($sformatf("round %0d: RX_DROPPED%0d rose by %0d, but only %0d quanta of trailing channel %0d were lost around its reset and before its first header at %0d",
                           round, trailing, dropped, allowed, trailing, rx_sent[trailing][header].position));
    end
    note($sformatf("round %0d: channel %0d delivered from its header at %0d, %0d slots after its restart, RX_DROPPED%0d rose by %0d of %0d allowed",
                   round, trailing, rx_sent[trailing][header].position,
                   rx_sent[trailing][header].position - restart_position, trailing, dropped, allowed));
  endtask

  // The leading channel may lose anything from its reset on, but must be
  // delivered whole again from a header well inside the check window.
  task automatic expect_leading_recovered(input int round, input int leading, input real fall_ns,
                                          input real release_ns, input real check_ns);
    int last_missing;
    int recovered;

    last_missing = rx_last_missing(leading, fall_ns, check_ns);
    recovered = rx_header_index(leading, (last_missing < 0) ?
                                release_ns + 3.0 * rx_period_ns[leading] - 0.01 :
                                rx_sent[leading][last_missing].sampled_ns);
    if (recovered < 0) begin
      bench_fail($sformatf("round %0d: leading channel %0d sent no header after its restart", round, leading));
    end
    if (rx_sent[leading][recovered].sampled_ns > check_ns - 1000.0) begin
      bench_fail($sformatf("round %0d: leading channel %0d was not delivered whole again after its restart, its last lost quantum was at %0d, sampled at %0.3f us",
                           round, leading, rx_sent[leading][last_missing].position,
                           rx_sent[leading][last_missing].sampled_ns / 1000.0));
    end
    note($sformatf("round %0d: channel %0d delivered whole again from its header at %0d, %0.0f ns after its release",
                   round, leading, rx_sent[leading][recovered].position,
                   rx_sent[leading][recovered].sampled_ns - release_ns));
  endtask

  task automatic run_rx_reset_both(input int trailing, input longint lag, input int trailing_hold[BOTH_ROUNDS],
                                   input int delay[BOTH_ROUNDS], input int leading_hold[BOTH_ROUNDS],
                                   input int offset[BOTH_ROUNDS]);
    int leading;
    leading = 1 - trailing;
    rx_start(trailing ? lag : -lag);
    #3000.0;
    for (int round = 0; round < BOTH_ROUNDS; round++) begin
      int ppm;
      real trailing_fall_ns;
      real trailing_release_ns;
      real leading_fall_ns;
      real leading_release_ns;
      real both_from_ns;
      real both_to_ns;
      real check_ns;
      longint dropped_before;
      longint dropped_after;

      // move both receive clocks
      ppm = (round % 2 == 0) ? 100 : -100;
      rx_period_ns = '{RX_NS / (1.0 + ppm * 1.0e-6), RX_NS / (1.0 + ppm * 1.0e-6)};
      read_rx_counter(RX_DROPPED0, trailing, dropped_before);
      #500.0;

      // aim a header of the trailing line at its restart
      rx_clock_edge(trailing);
      rx_header_due[trailing] = rx_position[trailing] + trailing_hold[round] + 3 + offset[round];

      // overlapping resets, trailing channel first
      note($sformatf("round %0d: both receive clocks 100 ppm %s, rst_rx%0d_n low across %0d edges, rst_rx%0d_n low %0d edges later across %0d",
                     round, (ppm > 0) ? "fast" : "slow", trailing, trailing_hold[round], leading, delay[round],
                     leading_hold[round]));
      fork
        hold_rx_reset(trailing, trailing_hold[round], trailing_fall_ns, trailing_release_ns);
        begin
          rx_clock_edge(trailing);
          repeat (delay[round]) rx_clock_edge(trailing);
          hold_rx_reset(leading, leading_hold[round], leading_fall_ns, leading_release_ns);
        end
      join
      both_from_ns = leading_fall_ns;
      if (trailing_release_ns < leading_release_ns) begin
        both_to_ns = trailing_release_ns;
        note($sformatf("round %0d: rst_rx%0d_n released %0.1f ns after rst_rx%0d_n", round, leading,
                       leading_release_ns - trailing_release_ns, trailing));
      end else begin
        both_to_ns = leading_release_ns;
        note($sformatf("round %0d: rst_rx%0d_n released %0.1f ns after rst_rx%0d_n", round, trailing,
                       trailing_release_ns - leading_release_ns, leading));
      end
      #6000.0;
      check_ns = $realtime - 1500.0;
      read_rx_counter(RX_DROPPED0, trailing, dropped_after);

      expect_trailing_restart(round, trailing, trailing_fall_ns, trailing_release_ns, both_from_ns, both_to_ns,
                              check_ns, dropped_after - dropped_before, rx_header_due[trailing] - offset[round]);
      expect_leading_recovered(round, leading, leading_fall_ns, leading_release_ns, check_ns);
    end
  endtask

  // case: rx_reset_both_late_header

  // As in leading_later, the trailing channel trails by 63 positions, its
  // reset falls first and it restarts while the leading channel is still in
  // reset. Its line then sends its first header only the round's offset of
  // slots after its first slot after the restart, at the end of one long
  // envelope that opens before the reset. The leading channel stays in reset
  // well past the time its backlog needs to drain, so that the backlog is held
  // only behind the trailing channel's restart line. The first rounds have
  // channel 0 trailing, and the last ones channel 1 after a core reset swaps
  // the lag.
  localparam int LATE_ROUNDS = 3;
  localparam int LATE_TRAILING_HOLD[LATE_ROUNDS] = '{40, 60, 80};
  localparam int LATE_DELAY[LATE_ROUNDS] = '{30, 40, 50};
  localparam int LATE_LEADING_HOLD[LATE_ROUNDS] = '{100, 120, 140};
  localparam int LATE_OFFSET[LATE_ROUNDS] = '{250, 330, 400};

  // trailing clock edges from aiming the header to the reset, so that the
  // stretched envelope opens before the reset falls
  localparam int LATE_LEAD = 20;

  // The leading channel's backlog leaves within 20 ns of its launch edge plus
  // its wait behind the restart line, which runs the skew and 4 positions
  // behind the channel. One position more is allowed for the skew as the
  // checkers measure it and one for the line's steps of 25 positions in 64
  // core cycles.
  localparam real BACKLOG_BOUND_NS = 20.0 + (LEADING_LATER_LAG + 4 + 2) * RX_NS;

  task automatic run_late_header_rounds(input int trailing, input int first_round);
    int leading;
    leading = 1 - trailing;
    for (int step = 0; step < LATE_ROUNDS; step++) begin
      int round;
      int ppm;
      real trailing_fall_ns;
      real trailing_release_ns;
      real leading_fall_ns;
      real leading_release_ns;
      real restart_ns;
      real check_ns;
      real worst_ns;
      real delivered_ns[longint];
      longint restart_position;
      longint dropped_before;
      longint dropped_after;
      logic [31:0] timeouts_before;
      logic [31:0] timeouts_after;
      int header;
      int backlog;
      int held;

      // move both receive clocks
      round = first_round + step;
      ppm = (round % 2 == 0) ? 100 : -100;
      rx_period_ns = '{RX_NS / (1.0 + ppm * 1.0e-6), RX_NS / (1.0 + ppm * 1.0e-6)};
      read_rx_counter(RX_DROPPED0, trailing, dropped_before);
      reg_read(RX_TIMEOUTS, timeouts_before);
      #500.0;

      // stretch the trailing envelope up to a header the offset past its restart
      rx_clock_edge(trailing);
      restart_position = rx_position[trailing] + LATE_LEAD + LATE_TRAILING_HOLD[step] + 3;
      rx_header_due[trailing] = restart_position + LATE_OFFSET[step];
      rx_long[trailing] = 1'b1;
      repeat (LATE_LEAD) rx_clock_edge(trailing);
      if (rx_long[trailing]) begin
        bench_fail($sformatf("round %0d: channel %0d opened no envelope up to %0d within %0d slots", round, trailing,
                             rx_header_due[trailing], LATE_LEAD));
      end

      // overlapping resets, trailing channel released first
      note($sformatf("round %0d: both receive clocks 100 ppm %s, rst_rx%0d_n low across %0d edges, rst_rx%0d_n low %0d edges later across %0d, channel %0d's first header %0d slots after its restart",
                     round, (ppm > 0) ? "fast" : "slow", trailing, LATE_TRAILING_HOLD[step], leading,
                     LATE_DELAY[step], LATE_LEADING_HOLD[step], trailing, LATE_OFFSET[step]));
      fork
        hold_rx_reset(trailing, LATE_TRAILING_HOLD[step], trailing_fall_ns, trailing_release_ns);
        begin
          rx_clock_edge(trailing);
          repeat (LATE_DELAY[step]) rx_clock_edge(trailing);
          hold_rx_reset(leading, LATE_LEADING_HOLD[step], leading_fall_ns, leading_release_ns);
        end
      join

      // The trailing channel must restart after the leading one's reset has reached the merge.
      restart_ns = trailing_release_ns + 3.0 * rx_period_ns[trailing];
      if ((restart_ns < leading_fall_ns + 3.0 * rx_period_ns[leading] + 10.0) || (restart_ns > leading_release_ns)) begin
        bench_fail($sformatf("round %0d: channel %0d restarted at %0.3f us, not while channel %0d was in reset", round,
                             trailing, restart_ns / 1000.0, leading));
      end
      note($sformatf("round %0d: channel %0d restarted %0.1f ns after rst_rx%0d_n fell, rst_rx%0d_n released %0.1f ns after rst_rx%0d_n",
                     round, trailing, restart_ns - leading_fall_ns, leading, leading,
                     leading_release_ns - trailing_release_ns, trailing));
      #6000.0;
      check_ns = $realtime - 1500.0;
      read_rx_counter(RX_DROPPED0, trailing, dropped_after);
      reg_read(RX_TIMEOUTS, timeouts_after);

      // find the trailing channel's aimed header
      header = rx_header_index(trailing, restart_ns - 0.01);
      if ((header < 0) || (rx_sent[trailing][header].position != rx_header_due[trailing])) begin
        bench_fail($sformatf("round %0d: channel %0d's first header after its restart is not the one aimed at %0d",
                             round, trailing, rx_header_due[trailing]));
      end
      expect_trailing_restart(round, trailing, trailing_fall_ns, trailing_release_ns, leading_fall_ns,
                              trailing_release_ns, check_ns, dropped_after - dropped_before, restart_position);

      // The leading channel's backlog is its payload sampled up to the edge
      // before its reset port fell. The slot on edge 1 is left out, because
      // its quantum already falls under the losses of a receive reset.
      delivered_ns.delete();
      for (int index = rx_delivery_before(trailing_fall_ns - 1500.0) + 1; index < rx_deliveries.size(); index++) begin
        if (rx_deliveries[index].channel == leading) begin
          delivered_ns[rx_deliveries[index].position] = rx_deliveries[index].delivered_ns;
        end
      end
      backlog = 0;
      held = 0;
      worst_ns = 0.0;
      for (int index = 0; index < rx_sent[leading].size(); index++) begin
        rx_slot_t slot;
        slot = rx_sent[leading][index];
        if (!slot.header && (slot.sampled_ns >= trailing_fall_ns - 1000.0) &&
            (slot.sampled_ns < leading_fall_ns + 0.01)) begin
          real latency_ns;
          if (!delivered_ns.exists(slot.position)) begin
            bench_fail($sformatf("round %0d: channel %0d's quantum at %0d, sampled %0.1f ns before its reset, was never delivered",
                                 round, leading, slot.position, leading_fall_ns - slot.sampled_ns));
          end

          // measure from the launch edge, one slot before sampling, to the core edge that drove it
          latency_ns = (delivered_ns[slot.position] - CORE_NS) - (slot.sampled_ns - rx_period_ns[leading]);
          if (latency_ns > BACKLOG_BOUND_NS) begin
            bench_fail($sformatf("round %0d: channel %0d's quantum at %0d, sampled %0.1f ns before its reset, was delivered %0.1f ns after its launch, more than %0.1f",
                                 round, leading, slot.position, leading_fall_ns - slot.sampled_ns, latency_ns,
                                 BACKLOG_BOUND_NS));
          end
          if (latency_ns > worst_ns) begin
            worst_ns = latency_ns;
          end
          backlog++;
          if (delivered_ns[slot.position] > restart_ns + 20.0) begin
            held++;
          end
        end
      end

      // Some of the backlog must still have been held when the trailing channel restarted.
      if (held == 0) begin
        bench_fail($sformatf("round %0d: channel %0d's backlog had drained before channel %0d restarted", round,
                             leading, trailing));
      end
      note($sformatf("round %0d: channel %0d's %0d quanta up to its reset delivered within %0.1f ns of launch (bound %0.1f), %0d of them after channel %0d restarted",
                     round, leading, backlog, worst_ns, BACKLOG_BOUND_NS, held, trailing));
      note($sformatf("round %0d: RX_TIMEOUTS rose by %0d", round, timeouts_after - timeouts_before));
      expect_leading_recovered(round, leading, leading_fall_ns, leading_release_ns, check_ns);
    end
  endtask

  task automatic run_rx_reset_both_late_header();
    rx_start(-LEADING_LATER_LAG);
    #3000.0;
    run_late_header_rounds(0, 0);

    // Change the lag under a core reset, once the core domain is in reset, so
    // that the merge forgets the last delivery and no slot at the lower
    // positions reaches it before then.
    note("rst_core_n low for 20.0 ns to let channel 1 trail");
    rx_header_due[0] = -1;
    fork
      core_reset(20.0);
      begin
        #5.0;
        rx_start(LEADING_LATER_LAG);
      end
    join
    #3000.0;
    run_late_header_rounds(1, LATE_ROUNDS);
  endtask

  // case: tx_reset_forward_load

  // In each round both resets are pulsed, the time is loaded and a grant of
  // each channel starts 1,500 positions on. With the position BEFORE positions
  // short of the start, the walk has begun both grants and nothing is released,
  // and a forward load of STEP passes the start without a jump.
  localparam int LOAD_ROUNDS = 3;
  localparam longint LOAD_BEFORE[LOAD_ROUNDS] = '{173, 150, 120};
  localparam longint LOAD_STEP[LOAD_ROUNDS] = '{192, 188, 186};
  localparam int LOAD_LENGTH[2] = '{661, 700};

  // Bound r of the rest's opening, with no entry ahead of the passed start and
  // no burst on the line: B = RELEASE_LEAD + 3 and r = 1.28 B + 1, rounded up.
  localparam int RELEASE_BOUND = RELEASE_LEAD + 3;
  localparam int OPEN_SPREAD = (128 * RELEASE_BOUND + 99) / 100 + 1;

  task automatic run_tx_reset_forward_load();
    for (int round = 0; round < LOAD_ROUNDS; round++) begin
      longint time_value;
      longint start;
      longint landing;
      longint walk[2];
      longint envelopes[2];
      longint discards[2];
      logic [15:0] llid[2];
      real release_edge_ns;

      // both resets, then the time and the grants
      line_checks = 1'b0;
      fork
        core_reset(20.0);
        pulse_reset("rst_tx_n", 8, release_edge_ns);
      join
      repeat (20) @(posedge clk_core);
      headers_sent = '{0, 0};
      for (int channel = 0; channel < 2; channel++) begin
        granted[channel].delete();
        first_header_after[channel] = -1;
      end
      first_header_after_ns = 1.0e12;
      time_value = 64'h90000 + 64'h4000 * round;
      load_time(time_value);
      line_checks = 1'b1;
      start = time_value + 1500;
      for (int channel = 0; channel < 2; channel++) begin
        llid[channel] = 16'h0C00 + 16'(16 * round + channel);
        requests[llid[channel]] = 0;
        grant(channel, start, LOAD_LENGTH[channel], llid[channel]);
      end

      // forward load over both begun starts
      wait_position(start - LOAD_BEFORE[round]);
      landing = position_now() + LOAD_STEP[round];
      load_time(landing);
      first_header_after_ns = ref_edge_ns;
      repeat (2) @(posedge clk_core);
      @(negedge clk_core);
      for (int channel = 0; channel < 2; channel++) begin
        walk[channel] = start + 1 + requests[llid[channel]];
      end
      note($sformatf("round %0d: forward load of %0d to %0d, %0d before the start %0d, the walk at %0d and %0d",
                     round, LOAD_STEP[round], landing, LOAD_BEFORE[round], start, walk[0], walk[1]));
      if (sent_in(0, start, start + LOAD_LENGTH[0]) + sent_in(1, start, start + LOAD_LENGTH[1]) != 0) begin
        bench_fail($sformatf("round %0d: a burst left before the load", round));
      end

      wait_position(start + LOAD_LENGTH[1] + 40);
      read_tx_counts(envelopes, discards);
      for (int channel = 0; channel < 2; channel++) begin
        longint opened;
        longint end_position;
        int count;
        end_position = start + LOAD_LENGTH[channel];
        opened = first_header_after[channel];
        if (opened < 0) begin
          bench_fail($sformatf("round %0d: pcs_tx%0d sent nothing of the grant at %0d after the load", round, channel,
                               start));
        end
        if ((opened < walk[channel] + 3 - 2) || (opened > walk[channel] + OPEN_SPREAD + 3 + 2)) begin
          bench_fail($sformatf("round %0d: pcs_tx%0d opened the rest of the grant at %0d, %0d past the landing, outside %0d to %0d (walk at about %0d, r = %0d)",
                               round, channel, opened, opened - landing, walk[channel] + 3 - 2,
                               walk[channel] + OPEN_SPREAD + 3 + 2, walk[channel], OPEN_SPREAD));
        end
        count = sent_in(channel, opened, end_position);
        if (count != end_position - opened) begin
          bench_fail($sformatf("round %0d: pcs_tx%0d opened the rest at %0d but sent %0d of the %0d slots up to the grant's end at %0d",
                               round, channel, opened, count, end_position - opened, end_position - 1));
        end
        if (discards[channel] != 1) begin
          bench_fail($sformatf("round %0d: TX_DISCARDS%0d is %0d, expected 1 for the passed first part", round,
                               channel, discards[channel]));
        end
        if (envelopes[channel] - discards[channel] != headers_sent[channel]) begin
          bench_fail($sformatf("round %0d: TX_ENVELOPES%0d is %0d and TX_DISCARDS%0d %0d, but %0d headers went out",
                               round, channel, envelopes[channel], channel, discards[channel], headers_sent[channel]));
        end
        note($sformatf("round %0d: pcs_tx%0d opened the rest at %0d (%0d past the landing) and ran to %0d", round,
                       channel, opened, opened - landing, end_position - 1));
      end
    end
  endtask

  // main

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      bench_fail("no +case= given");
    end
    if (!(case_name inside {"tx_reset_least_width", "rx_reset_trailing", "rx_reset_both_trailing_later",
                            "rx_reset_both_leading_later", "rx_reset_both_late_header", "tx_reset_forward_load"})) begin
      bench_fail($sformatf("unknown case %s", case_name));
    end
    headers_sent = '{0, 0};
    start_up();
    case (case_name)
      "tx_reset_least_width": run_tx_reset_least_width();
      "rx_reset_trailing": run_rx_reset_trailing();
      "rx_reset_both_trailing_later": run_rx_reset_both(1, TRAILING_LATER_LAG, TRAILING_LATER_TRAILING_HOLD,
                                                         TRAILING_LATER_DELAY, TRAILING_LATER_LEADING_HOLD,
                                                         TRAILING_LATER_OFFSET);
      "rx_reset_both_leading_later": run_rx_reset_both(0, LEADING_LATER_LAG, LEADING_LATER_TRAILING_HOLD,
                                                        LEADING_LATER_DELAY, LEADING_LATER_LEADING_HOLD,
                                                        LEADING_LATER_OFFSET);
      "rx_reset_both_late_header": run_rx_reset_both_late_header();
      "tx_reset_forward_load": run_tx_reset_forward_load();
    endcase
    note("done");
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #150000.0;
    bench_fail("watchdog: the case did not finish in 150 us of simulated time");
  end

endmodule
