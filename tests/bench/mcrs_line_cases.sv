// Transmit line cases

`timescale 1ns/1ps

module mcrs_line_cases;
  import mcrs_pkg::*;

  localparam real CORE_NS = 1.0;
  localparam real TX_NS = 2.56;
  localparam real RX_NS = 2.5597;
  localparam real REG_NS = 10.0;
  localparam real POSITIONS_PER_NS = 25.0 / 64.0;
  localparam longint WRAP = 64'd1 << 20;
  localparam longint LEAD = 256;

  // pairs_one_slot_apart: on each channel a grant of 1 to 6 slots and one of 2
  // slots behind it with one free slot between. Each round loads the time at
  // a chosen core edge of the 64-cycle pattern that clk_tx repeats on, and
  // then sends PAIRS pairs per channel, PAIR_SPACING positions apart so that
  // the starts fall on every phase of the position's steps. Round 0 holds the
  // pair (89452, 2) and (89455, 2) on channel 0.
  localparam int ROUNDS = 4;
  localparam int PAIRS = 20;
  localparam int PAIR_SPACING = 81;
  localparam int CHANNEL_OFFSET = 40;
  localparam longint PAIR_BASE = 89452;
  localparam int PAIR_EDGE[ROUNDS] = '{3, 8, 16, 44};
  localparam int PAIR_LOAD_AHEAD[ROUNDS] = '{613, 600, 600, 600};

  // jump_then_back: a forward load over both begun grants of LONG slots, with
  // nothing released, then a load back of nearly 2^19 before the landing
  // header has been sent, and a fresh grant per channel after it.
  localparam int LONG = 3000;
  localparam int LONG_AHEAD = 1500;
  localparam int FRESH = 60;
  localparam int FRESH_AHEAD = 800;
  localparam real FRESH_WAIT_NS = 2000.0;

  // released_jump_then_back: as jump_then_back, but the forward load comes
  // once both first bursts are on the line, so the landing header still sits
  // behind the released burst when the load back comes. The OLT is taken to
  // leave a guard of at least RELEASED_FORWARD positions after each grant.
  localparam int RELEASED_FORWARD = 300;

  // released_tail: ENVELOPE_MAX 93 and the time loaded TAIL_LOAD_AHEAD
  // positions before the first grants, so that the walk stands 224 ahead at
  // the forward load and keeps a lead of 32 or more after it. The released
  // first bursts then run on by the load into the next grant of their channel.
  // The two cases differ only in the core edge of the first load, which moves
  // where the slots fall against clk_tx.
  localparam int TAIL_ENVELOPE_MAX = 93;
  localparam int TAIL_FIRST[2] = '{879, 431};
  localparam int TAIL_SECOND[2] = '{764, 815};
  localparam int TAIL_GAP = 66;
  localparam int TAIL_LOAD_AHEAD = 1000;
  localparam int TAIL_SENT = 230;
  localparam int TAIL_FORWARD = 188;
  localparam int TAIL_GAP_EDGE = 5;
  localparam int TAIL_SKIP_EDGE = 0;

  // passed_behind_released_back: three short grants behind each channel's
  // released burst of HELD slots, all passed by a forward load while both
  // bursts are on the line, then a load back of nearly 2^19. Channel 1's grants
  // start 40 positions earlier, so that its held grant leaves the queue before
  // channel 0's short grants have to be taken.
  localparam int HELD = 400;
  localparam int HELD_OFFSET = -40;
  localparam int SHORTS = 3;
  localparam int SHORT_GAP[2 * SHORTS] = '{3, 4, 6, 2, 8, 5};
  localparam int SHORT_LENGTH[2 * SHORTS] = '{5, 3, 8, 4, 6, 3};
  localparam int PASS_AT = 260;
  localparam int PASS_FORWARD = 183;
  localparam int PASS_CYCLES = 84;

  // passed_unrecorded_back: as above, but one channel has MANY short grants
  // behind its burst, more than the sixteen starts that the buffer records.
  // A grant must be taken 256 positions ahead while the walk stands 224 ahead
  // and the queue holds four, so four grants of a channel must span more than
  // 32 positions and the short grants are MANY_PERIOD apart. The forward load
  // comes once the walk has closed the last of them.
  localparam int MANY = 18;
  localparam int MANY_FIRST = 9;
  localparam int MANY_PERIOD = 10;
  localparam int OTHER_OFFSET = 8;
  localparam int MANY_AT = 364;
  localparam int MANY_FORWARD = 240;
  localparam int MANY_CYCLES = 40;
  localparam int MANY_ROUNDS = 4;
  localparam longint MANY_BACK[MANY_ROUNDS] = '{524286, 524286, 100, 100};

  // reached_then_back_524287: a forward load while both bursts of REACHED_HELD
  // slots are on the line, and a load back of 2^19 - 1 after it. Each channel's
  // later grants start at REACHED_START positions from where the position will
  // stand at the load back, so the position passes the first ones and the last
  // lies a few positions ahead. The released burst still holds the line for
  // about REACHED_TAIL positions after the load back, so all of them wait
  // behind it.
  localparam int REACHED_ROUNDS = 2;
  localparam int REACHED_FORWARD[REACHED_ROUNDS] = '{491, 362};
  localparam int REACHED_CYCLES[REACHED_ROUNDS] = '{273, 327};
  localparam int REACHED_HELD = 300;
  localparam int REACHED_OFFSET = 10;
  localparam int REACHED_TAIL = 70;
  localparam int REACHED_GRANTS = 7;
  localparam int REACHED_CHANNEL[REACHED_GRANTS] = '{1, 0, 1, 0, 1, 0, 1};
  localparam int REACHED_START[REACHED_GRANTS] = '{-65, -60, -50, -35, -30, 6, 24};
  localparam int REACHED_LENGTH[REACHED_GRANTS] = '{3, 4, 8, 5, 4, 6, 10};

  // passed_then_back_repeated: both channels' bursts of REPEAT_HELD slots on
  // the line with two short grants behind each, then REPEAT_ROUNDS rounds of a
  // forward load past every short start built so far, a load back of
  // REPEAT_BACK and two new short grants per channel where the position has
  // already been. The first forward load comes REPEAT_BEFORE_END positions
  // before the held grants end, once the walk has built the opening shorts.
  // Each round's grants start ROUND_STEP below the last round's, so that the
  // older starts lie ahead of the position after every load back, and each
  // forward load lands ROUND_FORWARD past the round's first start, which
  // leaves that start 262 ahead after the load back. A walk that lands 32
  // ahead gains only 0.11 positions a core cycle and would build a grant 256
  // ahead some 450 cycles later, after the held bursts had left the line, so
  // a forward load to CATCH_UP before the first new start follows the grants.
  localparam int REPEAT_HELD = 700;
  localparam int REPEAT_BEFORE_END = 196;
  localparam int REPEAT_ROUNDS = 5;
  localparam int REPEAT_BACK = 600;
  localparam int ROUND_FIRST = -140;
  localparam int ROUND_STEP = 40;
  localparam int ROUND_FORWARD = 335;
  localparam int CATCH_UP = 36;
  localparam int BUILT_BEFORE = 18;
  localparam int LOAD_GAP = 16;
  localparam int OPENING_SHORTS = 2;
  localparam int OPENING_START[2 * OPENING_SHORTS] = '{3, 16, 5, 18};
  localparam int OPENING_LENGTH[2 * OPENING_SHORTS] = '{3, 4, 3, 3};
  localparam int ROUND_SHORTS = 4;
  localparam int ROUND_CHANNEL[ROUND_SHORTS] = '{0, 1, 0, 1};
  localparam int ROUND_START[ROUND_SHORTS] = '{0, 2, 8, 10};
  localparam int ROUND_LENGTH[ROUND_SHORTS] = '{3, 4, 5, 3};

  // two_loads_back_524287: the same opening, a forward load to TWICE_FORWARD
  // past the held grants' end and a load back of 2^19 - 1, then two short
  // grants per channel TWICE_AHEAD on, reached by the walk through a catch-up
  // load as above. A forward load TWICE_PAST beyond their first start and a
  // second load back of 2^19 - 1 leave them nearly 2^19 ahead.
  localparam int TWICE_FORWARD = 30;
  localparam int TWICE_AHEAD = 300;
  localparam int TWICE_PAST = 60;

  // eras_after_skips: SKIPPED short grants per channel with nothing buffered
  // ahead of them, all built by the walk and then passed by a forward load
  // SKIP_BEFORE positions before the first start, so that the skip runs over
  // every start but the first. The grants start SKIP_AHEAD positions after
  // the first load, because the walk gains only about 0.11 positions a core
  // cycle from its landing, and the last grant is taken only once channel 0's
  // first grant has left its queue. ERA_ROUNDS rounds as in
  // passed_behind_released_back follow, one load back each, while the
  // skipped starts have left the buffer and must no longer count as held.
  // Every load back carries the round's short starts ahead again, so none of
  // them leaves by the skip.
  localparam int SKIPPED = 4;
  localparam int SKIP_AHEAD = 1000;
  localparam int SKIP_PERIOD = 16;
  localparam int SKIP_OFFSET = 5;
  localparam int SKIP_BEFORE = 120;
  localparam int SKIP_FORWARD = 250;
  localparam int SKIP_CYCLES = 300;
  localparam int ERA_ROUNDS = 5;
  localparam longint ERA_BACK[ERA_ROUNDS] = '{524286, 5000, 1000, 300, 2000};

  // reached_after_backs: each channel's released burst of BACKS_HELD slots has
  // short grants 13 to 18 positions apart behind it. A load back comes each
  // time the walk has written a further short start, so that each load back
  // comes with starts still waiting. A forward load then passes every
  // start while both bursts are on the line, and a load back of 2^19 - 1 and
  // the fresh grants follow. Starts and walk positions count from channel 0's
  // held start. A header is written only once its envelope closes, when the
  // walk stands two positions past the grant's last slot, so each load is
  // driven with the walk two positions further on. The loads back stay at 32
  // or below, so that the walk waits at most 256 ahead. A larger one lands
  // the walk at the position plus 32, and it would not get back to the next
  // short start before the held bursts end. The short starts reach the head
  // about 20 slots before the line ends the held burst, so the load back of
  // 2^19 - 1 must come with at least BACKS_TAIL of its slots still to go.
  localparam int BACKS_HELD = 700;
  localparam int BACKS_OFFSET = 5;
  localparam int BACKS_FORWARD = 235;
  localparam int BACKS_TAIL = 30;

  // reached_after_three_backs: three loads back, so that the starts written
  // before the first still wait when the forward load passes the last ones.
  localparam int THREE_SHORTS = 10;
  localparam int THREE_CHANNEL[THREE_SHORTS] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
  localparam int THREE_START[THREE_SHORTS] = '{704, 709, 720, 724, 734, 738, 749, 754, 763, 768};
  localparam int THREE_LENGTH[THREE_SHORTS] = '{4, 5, 3, 4, 5, 3, 3, 5, 4, 3};
  localparam int THREE_BACKS = 3;
  localparam int THREE_WALK[THREE_BACKS] = '{731, 744, 762};
  localparam int THREE_BACK[THREE_BACKS] = '{17, 19, 18};
  localparam int THREE_FORWARD_WALK = 774;
  localparam int THREE_CYCLES = 25;

  // reached_after_many_backs: six loads back, with one short start written
  // between each two of them. The held bursts leave the line about 224
  // positions after the walk has written their ends, and each load back takes
  // its own size out of that, so the six add up to 111 only.
  localparam int SIX_SHORTS = 7;
  localparam int SIX_CHANNEL[SIX_SHORTS] = '{0, 1, 0, 1, 0, 1, 0};
  localparam int SIX_START[SIX_SHORTS] = '{704, 709, 719, 726, 733, 740, 749};
  localparam int SIX_LENGTH[SIX_SHORTS] = '{3, 5, 3, 3, 4, 4, 3};
  localparam int SIX_BACKS = 6;
  localparam int SIX_WALK[SIX_BACKS] = '{710, 717, 725, 732, 740, 747};
  localparam int SIX_BACK[SIX_BACKS] = '{18, 16, 21, 17, 20, 19};
  localparam int SIX_FORWARD_WALK = 755;
  localparam int SIX_CYCLES = 20;

  // later_start_reached_first: a traced input on channel 0. The trace gives
  // the core edge of every load but the first, and a load of dc196 at edge
  // 3307 or 3308 puts the position at dc6a5 after edge 6624 as it has it.
  localparam longint TRACE_FIRST = 'hdc196;
  localparam longint TRACE_FIRST_EDGE = 3308;
  localparam int TRACE_LOADS = 4;
  localparam longint TRACE_EDGE[TRACE_LOADS] = '{6625, 6669, 10102, 10136};
  localparam longint TRACE_FROM[TRACE_LOADS] = '{'hdc6a5, 'h9c2cd, 'hdc6d2, 'h5c792};
  localparam longint TRACE_TO[TRACE_LOADS] = '{'h9c2bd, 'hdc196, 'h5c786, 'hdc2c2};
  localparam longint TRACE_U = 'hdc772;
  localparam longint TRACE_H = 'hdc7aa;
  localparam longint TRACE_S = 'hdc801;

  // Runs with a reached start: grants on channel 0 from a base B placed
  // LONG_AHEAD on. Each load back comes with the position at B + BACK_AT, so
  // that the walk, 224 ahead, has written every grant below B + 255 and none
  // of the grants to be sent has been released. The forward loads land
  // FORWARD_BELOW under B rather than just below the grants, because a walk
  // that lands 32 ahead gains only 0.11 positions a core cycle and must be
  // back at 224 ahead by then.
  localparam longint HALF = 64'd1 << 19;
  localparam int BACK_AT = 34;
  localparam int FORWARD_BELOW = 1000;
  localparam int LEVELS = 6;
  localparam int LEVEL_STEP = 20;

  // passed_below_newest_back: each channel's released burst of BELOW_HELD
  // slots with three short grants behind it, placed from the landing of a
  // forward load of BELOW_FORWARD. The load passes one or two short starts of
  // each channel and lands below the newest. The held grants end at
  // BELOW_HELD_END from the landing, so they still have about 80 slots to
  // send at the forward load and keep the passed starts in the buffer past
  // the load back of BELOW_BACK, LOAD_GAP cycles later. That load back carries
  // each passed start some 250 positions ahead again, well after the held
  // tails, where a start read as waiting would be sent. The first round lands
  // at low byte 40, below the newest starts, and the second at f0, with the
  // newest starts in the next block of 256.
  localparam int BELOW_ROUNDS = 2;
  localparam int BELOW_LANDING_LOW[BELOW_ROUNDS] = '{'h40, 'hf0};
  localparam int BELOW_HELD = 300;
  localparam int BELOW_HELD_END[2] = '{-50, -45};
  localparam int BELOW_FORWARD = 130;
  localparam int BELOW_BACK = 300;
  localparam int BELOW_LEFT = 40;
  localparam int BELOW_SHORTS = 6;
  localparam int BELOW_CHANNEL[BELOW_SHORTS] = '{0, 1, 0, 0, 1, 1};
  localparam int BELOW_START[BELOW_SHORTS] = '{-40, -30, -20, 32, 40, 56};
  localparam int BELOW_LENGTH[BELOW_SHORTS] = '{4, 3, 3, 4, 5, 4};

  // passed_below_newest_every_slot: rounds as in passed_below_newest_back, with
  // one-slot grants EVERY_SPACING apart on each channel between the held
  // burst and the landing, and channel 1's shifted by EVERY_SHIFT. Each
  // round moves them by one further position, so that EVERY_SPACING rounds
  // per landing byte pass every low byte below it on both channels. Landing
  // byte 74 lies at or below the newest starts, and the passes reach back
  // into the previous block of 256. Landing byte f8 lies above them, with the
  // newest starts in the next block, and the load back comes before the
  // position leaves the landing's block. The kept starts lie at bytes 80 and
  // 81 after landing byte 74. The load back stays at EVERY_BACK, so that the
  // walk, some 40 ahead after the landing, waits below GRANT_LEAD instead of
  // jumping back to the position, and the next round's grants can be taken
  // at once.
  localparam int EVERY_SPACING = 12;
  localparam int EVERY_SHIFT = 6;
  localparam int EVERY_LANDINGS = 2;
  localparam int EVERY_LANDING_LOW[EVERY_LANDINGS] = '{'h74, 'hf8};
  localparam int EVERY_FORWARD = 188;
  localparam int EVERY_RELEASED = 16;
  localparam int EVERY_LEFT = 30;
  localparam int EVERY_FIRST_GAP = 14;
  localparam int EVERY_KEPT[2] = '{12, 13};
  localparam int EVERY_BACK = 214;
  localparam int EVERY_MIN_LEFT = 16;
  localparam int EVERY_ROUND_STEP = 246;
  localparam int EVERY_FIRST_AHEAD = 1200;

  localparam logic [9:0] TX_ENVELOPES0 = ADDRESS_TX_COUNTERS + 10'd2;
  localparam logic [9:0] TX_DISCARDS0 = ADDRESS_TX_COUNTERS + 10'd4;
  localparam logic [9:0] TX_LATE_GRANTS = ADDRESS_TX_COUNTERS + 10'd8;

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

  // clocks, with the first clk_tx edge tx_phase_ns after the first clk_core edge
  real tx_phase_ns;
  bit  clocks_on;

  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever #(CORE_NS / 2.0) clk_core = !clk_core;
  end

  initial begin
    real edge_time;
    clk_tx = 1'b0;
    wait (clocks_on);
    edge_time = $realtime + CORE_NS / 2.0 + tx_phase_ns;
    forever begin
      #(edge_time - $realtime);
      clk_tx = 1'b1;
      edge_time += TX_NS / 2.0;
      #(edge_time - $realtime);
      clk_tx = 1'b0;
      edge_time += TX_NS / 2.0;
    end
  end

  initial begin
    clk_rx0 = 1'b0;
    clk_rx1 = 1'b0;
    wait (clocks_on);
    fork
      forever #(RX_NS / 2.0) clk_rx0 = !clk_rx0;
      #0.9 forever #(RX_NS / 2.0) clk_rx1 = !clk_rx1;
    join
  end

  initial begin
    clk_reg = 1'b0;
    wait (clocks_on);
    #2.3;
    forever #(REG_NS / 2.0) clk_reg = !clk_reg;
  end

  // count of the clk_core rising edge at this time, from 0
  function automatic longint core_edge_now();
    return longint'($floor($realtime));
  endfunction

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

  function automatic longint wrapped(input longint value);
    return ((value % WRAP) + WRAP) % WRAP;
  endfunction

  function automatic longint position_at(input real time_ns);
    return wrapped(longint'($floor(real'(ref_value) + (time_ns - ref_time_ns) * POSITIONS_PER_NS)));
  endfunction

  function automatic longint position_now();
    return position_at($realtime);
  endfunction

  // a - b read the shorter way round the count
  function automatic longint distance(input longint a, input longint b);
    longint difference;
    difference = wrapped(a - b);
    return (difference >= WRAP / 2) ? difference - WRAP : difference;
  endfunction

  task automatic wait_position(input longint target);
    while (distance(target, position_now()) > 0) begin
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
    grant_time = wrapped(value);
    @(posedge clk_core);
    ref_value = wrapped(value);
    ref_time_ns = $realtime;
    note($sformatf("time load of %0h at core edge %0d", ref_value, core_edge_now()));
    @(negedge clk_core);
    grant_time_load = 1'b0;
  endtask

  // Load at a chosen core edge of the 64-cycle pattern, counted from the first
  // core edge, because where the slots fall against clk_tx decides whether a
  // header can leave at its slot.
  task automatic load_time_at(input longint value, input int edge_of_64);
    while (((core_edge_now() + 2) % 64) != edge_of_64) begin
      @(posedge clk_core);
    end
    load_time(value);
  endtask

  // Move the position by exactly step. The load is driven only after an edge
  // after which the position does not step, so the position it replaces is
  // the one seen at that edge.
  task automatic load_step(input longint step);
    longint replaced;
    forever begin
      @(posedge clk_core);
      replaced = position_now();
      if (position_at($realtime + CORE_NS) == replaced) begin
        break;
      end
    end
    @(negedge clk_core);
    grant_time_load = 1'b1;
    grant_time = wrapped(replaced + step);
    @(posedge clk_core);
    ref_value = wrapped(replaced + step);
    ref_time_ns = $realtime;
    note($sformatf("time load from %0h to %0h (%0d)", replaced, ref_value, step));
    @(negedge clk_core);
    grant_time_load = 1'b0;
  endtask

  task automatic grant(input int channel, input longint start, input int length, input logic [15:0] llid);
    @(posedge clk_core);
    @(negedge clk_core);
    grant_valid = 1'b1;
    grant_channel = channel[0];
    grant_start = wrapped(start);
    grant_length = length[15:0];
    grant_llid = llid;
    do begin
      @(posedge clk_core);
    end while (grant_ready_seen !== 1'b1);
    @(negedge clk_core);
    grant_valid = 1'b0;
    if (distance(start, position_now()) < LEAD) begin
      bench_fail($sformatf("bench error: grant at %0h taken only %0d positions ahead", wrapped(start),
                           distance(start, position_now())));
    end
  endtask

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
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
    logic [31:0] value;
    reg_access(1'b1, address, data, value);
  endtask

  // Follow each PCS port mid-cycle. A burst must open with a header driven
  // within two positions of its own slot, every later header must carry its
  // slot counted from the burst's first header, and every header must be
  // followed by exactly its length of entries, before the burst's end or one
  // idle that ends it. A burst opened within 20 ns of a time load may have
  // been released in the old count, so its window is not checked.
  typedef struct {
    longint origin;
    int     entries;
    longint opened_at;
    logic [15:0] llid;
  } burst_t;

  burst_t bursts[2][$];
  int     headers_sent[2];
  bit     in_burst[2];
  longint origin[2];
  int     index[2];
  int     owed[2];
  longint last_header[2];
  bit     ending_idle[2];

  task automatic follow_line(input int channel, input logic enable, input logic [63:0] data,
                             input logic [7:0] ctrl);
    bit     header;
    longint slot;
    longint position;
    header = is_header(ctrl, data);
    position = position_now();

    // burst end
    if (enable !== 1'b1) begin
      if (in_burst[channel] && (owed[channel] != 0)) begin
        bench_fail($sformatf("pcs_tx%0d ended the burst of %0h %0d entries short of the envelope at %0h",
                             channel, origin[channel], owed[channel], last_header[channel]));
      end
      in_burst[channel] = 1'b0;
      return;
    end

    // burst opening
    if (!in_burst[channel]) begin
      if (!header) begin
        bench_fail($sformatf("pcs_tx%0d opened a burst with %h/%h, not a header", channel, ctrl, data));
      end
      in_burst[channel] = 1'b1;
      ending_idle[channel] = 1'b0;
      origin[channel] = data[43:24];
      index[channel] = 0;
      owed[channel] = data[55:44];
      last_header[channel] = data[43:24];
      headers_sent[channel]++;
      bursts[channel].push_back('{data[43:24], 1, position, data[23:8]});
      if (($realtime - ref_time_ns > 20.0)
          && ((distance(position, data[43:24]) < -2) || (distance(position, data[43:24]) > 2))) begin
        bench_fail($sformatf("pcs_tx%0d opened the burst of %0h while the position was %0h", channel,
                             data[43:24], position));
      end
      return;
    end

    // entries inside the burst
    index[channel]++;
    bursts[channel][$].entries++;
    slot = wrapped(origin[channel] + index[channel]);
    if (header) begin
      headers_sent[channel]++;
      if ((owed[channel] == 0) && (ending_idle[channel] || (longint'(data[43:24]) != slot))) begin
        bench_fail($sformatf("pcs_tx%0d sent the header for %0h directly after the burst of %0h, in that burst's slot %0h with the position at %0h, with the enable still 1 and no idle cycle between",
                             channel, data[43:24], origin[channel], slot, position));
      end
      if (owed[channel] != 0) begin
        bench_fail($sformatf("pcs_tx%0d sent the header for %0h in slot %0h, %0d entries early in the envelope at %0h",
                             channel, data[43:24], slot, owed[channel], last_header[channel]));
      end
      owed[channel] = data[55:44];
      last_header[channel] = data[43:24];
    end else if (ending_idle[channel]) begin
      bench_fail($sformatf("pcs_tx%0d sent %h/%h in slot %0h after the idle that ended the envelope at %0h",
                           channel, ctrl, data, slot, last_header[channel]));
    end else if (owed[channel] != 0) begin
      owed[channel]--;
    end else if (is_idle(ctrl, data)) begin
      ending_idle[channel] = 1'b1;
    end else begin
      bench_fail($sformatf("pcs_tx%0d sent %h/%h in slot %0h, after the envelope at %0h had ended", channel,
                           ctrl, data, slot, last_header[channel]));
    end
  endtask

  always @(negedge clk_tx) begin
    if (clocks_on) begin
      follow_line(0, pcs_tx0_enable, pcs_tx0_data, pcs_tx0_ctrl);
      follow_line(1, pcs_tx1_enable, pcs_tx1_data, pcs_tx1_ctrl);
    end
  end

  // counters of both channels, read before the bursts are checked
  longint envelopes_read[2];
  longint discards_read[2];

  task automatic read_counts();
    logic [31:0] value;
    for (int channel = 0; channel < 2; channel++) begin
      reg_read(TX_ENVELOPES0 + 10'(channel), value);
      envelopes_read[channel] = value;
      reg_read(TX_DISCARDS0 + 10'(channel), value);
      discards_read[channel] = value;
      note($sformatf("pcs_tx%0d sent %0d headers, TX_ENVELOPES%0d %0d, TX_DISCARDS%0d %0d", channel,
                     headers_sent[channel], channel, envelopes_read[channel], channel, discards_read[channel]));
    end
  endtask

  // Check that every header written was sent or counted as discarded.
  task automatic check_counts();
    for (int channel = 0; channel < 2; channel++) begin
      if (envelopes_read[channel] - discards_read[channel] != headers_sent[channel]) begin
        bench_fail($sformatf("TX_ENVELOPES%0d is %0d and TX_DISCARDS%0d %0d, but pcs_tx%0d sent %0d headers",
                             channel, envelopes_read[channel], channel, discards_read[channel], channel,
                             headers_sent[channel]));
      end
    end
  endtask

  // Check that a burst opened with the header for start and held length entries.
  task automatic expect_burst(input int channel, input longint start, input int length);
    for (int burst = 0; burst < bursts[channel].size(); burst++) begin
      if (bursts[channel][burst].origin == wrapped(start)) begin
        if (bursts[channel][burst].entries != length) begin
          bench_fail($sformatf("pcs_tx%0d sent %0d entries in the burst of %0h, expected %0d", channel,
                               bursts[channel][burst].entries, wrapped(start), length));
        end
        return;
      end
    end
    bench_fail($sformatf("pcs_tx%0d never opened a burst with the header for %0h (TX_DISCARDS%0d reads %0d)",
                         channel, wrapped(start), channel, discards_read[channel]));
  endtask

  // Check that some burst ran up to the last slot of a grant.
  task automatic expect_grant_end(input int channel, input longint last);
    for (int burst = 0; burst < bursts[channel].size(); burst++) begin
      if (wrapped(bursts[channel][burst].origin + bursts[channel][burst].entries - 1) == wrapped(last)) begin
        return;
      end
    end
    bench_fail($sformatf("pcs_tx%0d sent no burst that ends at %0h, the last slot of its grant", channel,
                         wrapped(last)));
  endtask

  function automatic int pair_first(input int pair, input int channel);
    return 1 + ((pair + 1 + 3 * channel) % 6);
  endfunction

  // Send grant pairs one free slot apart on both channels, in several rounds.
  task automatic run_pairs_one_slot_apart();
    for (int round = 0; round < ROUNDS; round++) begin
      longint base;
      base = PAIR_BASE + 8192 * round;

      load_time_at(base - PAIR_LOAD_AHEAD[round], PAIR_EDGE[round]);

      // offer each pair 300 positions ahead
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int channel = 0; channel < 2; channel++) begin
          longint start;
          int first;
          start = base + PAIR_SPACING * pair + CHANNEL_OFFSET * channel;
          first = pair_first(pair, channel);
          wait_position(start - 300);
          grant(channel, start, first, 16'h1000 + 16'(64 * round + 2 * pair));
          grant(channel, start + first + 1, 2, 16'h1001 + 16'(64 * round + 2 * pair));
        end
      end
      wait_position(base + PAIR_SPACING * PAIRS + 100);
      read_counts();

      // both bursts of every pair whole
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int channel = 0; channel < 2; channel++) begin
          longint start;
          int first;
          start = base + PAIR_SPACING * pair + CHANNEL_OFFSET * channel;
          first = pair_first(pair, channel);
          expect_burst(channel, start, first);
          expect_burst(channel, start + first + 1, 2);
        end
      end
      note($sformatf("round %0d: %0d pairs per channel from %0h sent as separate bursts, load at edge %0d of 64",
                     round, PAIRS, base, PAIR_EDGE[round]));
    end
    check_counts();
  endtask

  // Jump forward over both begun grants, load back by back, and grant again.
  task automatic run_jump_then_back(input longint back, input int before_start, input int forward,
                                    input int cycles);
    longint start;
    longint fresh;
    load_time(200000);
    start = position_now() + LONG_AHEAD;
    grant(0, start, LONG, 16'h2000);
    grant(1, start, LONG, 16'h2001);

    // forward with both grants begun and nothing released
    wait_position(start - before_start);
    load_step(forward);
    repeat (cycles) begin
      @(posedge clk_core);
    end
    load_step(-back);

    // fresh grants in the new count
    #(FRESH_WAIT_NS);
    fresh = position_now() + FRESH_AHEAD;
    grant(0, fresh, FRESH, 16'h2010);
    grant(1, fresh, FRESH, 16'h2011);
    wait_position(fresh + FRESH + 40);
    read_counts();
    expect_burst(0, fresh, FRESH);
    expect_burst(1, fresh, FRESH);
    note($sformatf("fresh grants at %0h sent on both channels", fresh));
    check_counts();
  endtask

  // Jump forward while both first bursts are on the line, load back, and grant again.
  task automatic run_released_jump_then_back(input longint back, input int cycles);
    longint start;
    longint fresh;
    load_time(200000);
    start = position_now() + LONG_AHEAD;
    grant(0, start, LONG, 16'h2000);
    grant(1, start, LONG, 16'h2001);

    // forward once both bursts are released, back soon after
    while ((pcs_tx0_enable !== 1'b1) || (pcs_tx1_enable !== 1'b1)) begin
      @(posedge clk_core);
    end
    note($sformatf("both bursts of %0h on the line", start));
    load_step(RELEASED_FORWARD);
    repeat (cycles) begin
      @(posedge clk_core);
    end
    load_step(-back);

    // fresh grants in the new count
    #(FRESH_WAIT_NS);
    fresh = position_now() + FRESH_AHEAD;
    grant(0, fresh, FRESH, 16'h2010);
    grant(1, fresh, FRESH, 16'h2011);
    wait_position(fresh + FRESH + 40);
    read_counts();
    expect_burst(0, fresh, FRESH);
    expect_burst(1, fresh, FRESH);
    note($sformatf("fresh grants at %0h sent on both channels", fresh));

    // check that nothing built after the jump was sent
    for (int channel = 0; channel < 2; channel++) begin
      for (int burst = 0; burst < bursts[channel].size(); burst++) begin
        longint origin_sent;
        origin_sent = bursts[channel][burst].origin;
        if ((origin_sent != wrapped(start)) && (origin_sent != wrapped(fresh))) begin
          bench_fail($sformatf("pcs_tx%0d sent a burst of %0h at position %0h, neither the released burst of %0h nor the fresh grant",
                               channel, origin_sent, bursts[channel][burst].opened_at, wrapped(start)));
        end
      end
    end
    check_counts();
  endtask

  // Load forward while both first bursts are on the line.
  task automatic run_released_tail(input int forward, input int edge_of_64);
    longint start;
    longint second[2];
    logic [31:0] value;
    reg_write_word(ADDRESS_ENVELOPE_MAX, TAIL_ENVELOPE_MAX);
    reg_read(ADDRESS_ENVELOPE_MAX, value);
    if (value != TAIL_ENVELOPE_MAX) begin
      bench_fail($sformatf("ENVELOPE_MAX reads %0d after a write of %0d", value, TAIL_ENVELOPE_MAX));
    end
    load_time_at(64'h24000, edge_of_64);
    start = position_now() + TAIL_LOAD_AHEAD;
    for (int channel = 0; channel < 2; channel++) begin
      second[channel] = start + TAIL_FIRST[channel] + TAIL_GAP;
      grant(channel, start, TAIL_FIRST[channel], 16'h3000 + 16'(channel));
      grant(channel, second[channel], TAIL_SECOND[channel], 16'h3010 + 16'(channel));
    end

    wait_position(start + TAIL_SENT);
    load_step(forward);
    wait_position(second[0] + TAIL_SECOND[0] + 40);
    read_counts();

    // first bursts whole, second grants sent up to their last slot
    for (int channel = 0; channel < 2; channel++) begin
      expect_burst(channel, start, TAIL_FIRST[channel]);
      expect_grant_end(channel, second[channel] + TAIL_SECOND[channel] - 1);
      for (int burst = 0; burst < bursts[channel].size(); burst++) begin
        note($sformatf("pcs_tx%0d burst of %0h, %0d entries, opened at position %0h", channel,
                       bursts[channel][burst].origin, bursts[channel][burst].entries,
                       bursts[channel][burst].opened_at));
      end
    end
    check_counts();
  endtask

  // grants of the running round
  int     held_length;
  longint held_start[2];
  longint short_start[2][$];
  int     short_length[2][$];
  longint fresh_start;
  int     sent_from[2];
  longint discards_from[2];

  task automatic start_round(input int length);
    held_length = length;
    for (int channel = 0; channel < 2; channel++) begin
      sent_from[channel] = bursts[channel].size();
      discards_from[channel] = discards_read[channel];
      short_start[channel].delete();
      short_length[channel].delete();
    end
  endtask

  function automatic bit sent_in_round(input int channel, input longint start);
    for (int burst = sent_from[channel]; burst < bursts[channel].size(); burst++) begin
      if (bursts[channel][burst].origin == wrapped(start)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit is_short_start(input int channel, input longint start);
    for (int index = 0; index < short_start[channel].size(); index++) begin
      if (wrapped(short_start[channel][index]) == start) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Offer the held grants, then the short grants of both channels in start
  // order, and check that they were all taken before the forward load is due.
  task automatic grant_round(input longint forward_at, input logic [15:0] llid);
    int next[2];
    for (int channel = 0; channel < 2; channel++) begin
      grant(channel, held_start[channel], held_length, llid + 16'(channel));
      next[channel] = 0;
    end
    while ((next[0] < short_start[0].size()) || (next[1] < short_start[1].size())) begin
      int channel;
      if (next[1] >= short_start[1].size()) begin
        channel = 0;
      end else if (next[0] >= short_start[0].size()) begin
        channel = 1;
      end else begin
        channel = (short_start[1][next[1]] < short_start[0][next[0]]) ? 1 : 0;
      end
      grant(channel, short_start[channel][next[channel]], short_length[channel][next[channel]],
            llid + 16'h10 + 16'(2 * next[channel] + channel));
      next[channel]++;
    end
    if (distance(forward_at, position_now()) < 0) begin
      bench_fail($sformatf("bench error: grants taken only at position %0h, after the forward load was due at %0h",
                           position_now(), wrapped(forward_at)));
    end
  endtask

  // Grant FRESH slots FRESH_AHEAD on, some time after the last load.
  task automatic grant_fresh(input logic [15:0] llid);
    #(FRESH_WAIT_NS);
    fresh_start = position_now() + FRESH_AHEAD;
    grant(0, fresh_start, FRESH, llid);
    grant(1, fresh_start, FRESH, llid + 16'h1);
    wait_position(fresh_start + FRESH + 40);
  endtask

  // Check that every short burst of the round was discarded and counted, and
  // that the line carried the held and fresh bursts whole and nothing else.
  task automatic check_round();
    read_counts();

    // one discard for each passed envelope
    for (int channel = 0; channel < 2; channel++) begin
      longint discarded;
      int last;
      discarded = discards_read[channel] - discards_from[channel];
      last = short_start[channel].size() - 1;
      if (discarded != short_start[channel].size()) begin
        bench_fail($sformatf("TX_DISCARDS%0d rose by %0d, but the %0d one-envelope bursts of pcs_tx%0d from %0h to %0h were passed while they waited behind the released burst of %0h, and each must be discarded (the fresh grant at %0h was %s)",
                             channel, discarded, short_start[channel].size(), channel,
                             wrapped(short_start[channel][0]), wrapped(short_start[channel][last]),
                             wrapped(held_start[channel]), wrapped(fresh_start),
                             sent_in_round(channel, fresh_start) ? string'("sent") : string'("never sent")));
      end
    end

    // nothing on the line but the held and fresh bursts
    for (int channel = 0; channel < 2; channel++) begin
      for (int burst = sent_from[channel]; burst < bursts[channel].size(); burst++) begin
        longint origin_sent;
        origin_sent = bursts[channel][burst].origin;
        if (is_short_start(channel, origin_sent)) begin
          bench_fail($sformatf("pcs_tx%0d sent the burst of %0h at position %0h, after its start had been passed",
                               channel, origin_sent, bursts[channel][burst].opened_at));
        end
        if ((origin_sent != wrapped(held_start[channel])) && (origin_sent != wrapped(fresh_start))) begin
          bench_fail($sformatf("pcs_tx%0d sent a burst of %0h at position %0h, which no grant of the round starts",
                               channel, origin_sent, bursts[channel][burst].opened_at));
        end
      end
      expect_burst(channel, held_start[channel], held_length);
      expect_burst(channel, fresh_start, FRESH);
    end
    check_counts();
    note($sformatf("short bursts discarded on both channels, fresh grants at %0h sent", wrapped(fresh_start)));
  endtask

  // Pass the short grants behind both released bursts, then load back.
  task automatic run_passed_back(input longint forward_at, input int forward, input int cycles, input longint back,
                                 input logic [15:0] llid);
    grant_round(forward_at, llid);
    note($sformatf("%0d and %0d short grants behind the held grants of %0h and %0h", short_start[0].size(),
                   short_start[1].size(), wrapped(held_start[0]), wrapped(held_start[1])));

    // forward past every short start, back soon after
    wait_position(forward_at);
    load_step(forward);
    repeat (cycles) begin
      @(posedge clk_core);
    end
    load_step(-back);

    grant_fresh(llid + 16'h100);
    check_round();
  endtask

  // Place the held grants LONG_AHEAD on and SHORTS short grants behind each.
  task automatic plan_shorts_behind_held();
    start_round(HELD);
    held_start[0] = position_now() + LONG_AHEAD;
    held_start[1] = held_start[0] + HELD_OFFSET;
    for (int channel = 0; channel < 2; channel++) begin
      longint start;
      start = held_start[channel] + HELD;
      for (int index = 0; index < SHORTS; index++) begin
        start += SHORT_GAP[SHORTS * channel + index];
        short_start[channel].push_back(start);
        short_length[channel].push_back(SHORT_LENGTH[SHORTS * channel + index]);
        start += SHORT_LENGTH[SHORTS * channel + index];
      end
    end
  endtask

  task automatic run_passed_behind_released_back();
    load_time(200000);
    plan_shorts_behind_held();
    run_passed_back(held_start[0] + PASS_AT, PASS_FORWARD, PASS_CYCLES, 524286, 16'h4000);
  endtask

  // Each round gives one channel MANY short grants and the other two.
  task automatic run_passed_unrecorded_back();
    load_time(200000);
    for (int round = 0; round < MANY_ROUNDS; round++) begin
      int many;
      many = round % 2;
      start_round(HELD);
      held_start[many] = position_now() + LONG_AHEAD;
      held_start[1 - many] = held_start[many] + OTHER_OFFSET;
      for (int index = 0; index < MANY; index++) begin
        short_start[many].push_back(held_start[many] + HELD + MANY_FIRST + MANY_PERIOD * index);
        short_length[many].push_back(1 + (index % 3));
      end
      short_start[1 - many].push_back(held_start[1 - many] + HELD + 3);
      short_length[1 - many].push_back(2);
      short_start[1 - many].push_back(held_start[1 - many] + HELD + 10);
      short_length[1 - many].push_back(3);
      note($sformatf("round %0d: %0d short grants on channel %0d, load back of %0d", round, MANY, many,
                     MANY_BACK[round]));
      run_passed_back(held_start[many] + MANY_AT, MANY_FORWARD, MANY_CYCLES, MANY_BACK[round],
                      16'h4400 + 16'(round * 16'h200));
    end
  endtask

  // round of each short grant, 0 for the opening
  int short_round[2][$];

  function automatic int passed_short_index(input int channel, input longint start);
    for (int index = 0; index < short_start[channel].size(); index++) begin
      if (wrapped(short_start[channel][index]) == wrapped(start)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Place the held grants LONG_AHEAD on and the opening short grants behind each.
  task automatic plan_repeat_opening();
    longint held_end;
    start_round(REPEAT_HELD);
    held_start[0] = position_now() + LONG_AHEAD;
    held_start[1] = held_start[0];
    held_end = held_start[0] + REPEAT_HELD - 1;
    for (int channel = 0; channel < 2; channel++) begin
      short_round[channel].delete();
      for (int index = 0; index < OPENING_SHORTS; index++) begin
        short_start[channel].push_back(held_end + OPENING_START[OPENING_SHORTS * channel + index]);
        short_length[channel].push_back(OPENING_LENGTH[OPENING_SHORTS * channel + index]);
        short_round[channel].push_back(0);
      end
    end
  endtask

  // Grant the round's short grants from first in start order, then load
  // forward to CATCH_UP before first, LOAD_GAP or more cycles after the load
  // back, and wait until the walk has built them.
  task automatic grant_repeat_shorts(input longint first, input int round, input longint back_edge,
                                     input logic [15:0] llid);
    for (int index = 0; index < ROUND_SHORTS; index++) begin
      int channel;
      channel = ROUND_CHANNEL[index];
      grant(channel, first + ROUND_START[index], ROUND_LENGTH[index], llid + 16'(index));
      short_start[channel].push_back(first + ROUND_START[index]);
      short_length[channel].push_back(ROUND_LENGTH[index]);
      short_round[channel].push_back(round);
    end
    while (core_edge_now() < back_edge + LOAD_GAP) begin
      @(posedge clk_core);
    end
    load_step(distance(first - CATCH_UP, position_now()));
    wait_position(first - BUILT_BEFORE);
    note($sformatf("round %0d: short grants from %0h built on both channels", round, wrapped(first)));
  endtask

  // Check that both held bursts still hold the line.
  task automatic expect_held_on_line(input string when);
    for (int channel = 0; channel < 2; channel++) begin
      if (!in_burst[channel] || (bursts[channel][$].origin != wrapped(held_start[channel]))) begin
        bench_fail($sformatf("bench error: pcs_tx%0d had finished the held burst of %0h by position %0h, %s, but it must hold the line until then",
                             channel, wrapped(held_start[channel]), position_now(), when));
      end
    end
    note($sformatf("both held bursts still on the line %s", when));
  endtask

  // Check that no short burst whose start a forward load passed left the PCS
  // port, that the others were counted in TX_DISCARDS or left at their own
  // slots, and that the held and fresh bursts left whole. Shorts of
  // passed_rounds and later were passed by no load.
  task automatic check_passed_repeated(input int passed_rounds);
    logic [31:0] late;
    read_counts();
    reg_read(ADDRESS_TX_COUNTERS + 10'h8, late);
    if (late != 0) begin
      bench_fail($sformatf("TX_LATE_GRANTS reads %0d at position %0h, expected 0, because every grant was taken 256 or more positions ahead and built before a load passed it",
                           late, position_now()));
    end

    for (int channel = 0; channel < 2; channel++) begin
      int sent_unpassed;
      int last;
      longint discarded;
      sent_unpassed = 0;

      // nothing on the line but the held and fresh bursts and unpassed shorts
      for (int burst = sent_from[channel]; burst < bursts[channel].size(); burst++) begin
        longint origin_sent;
        int index;
        origin_sent = bursts[channel][burst].origin;
        index = passed_short_index(channel, origin_sent);
        if ((index >= 0) && (short_round[channel][index] < passed_rounds)) begin
          bench_fail($sformatf("pcs_tx%0d opened the burst of %0h (round %0d) at position %0h, but the position had passed that start while it waited behind the held burst of %0h, so it must be discarded and counted in TX_DISCARDS%0d",
                               channel, origin_sent, short_round[channel][index],
                               bursts[channel][burst].opened_at, wrapped(held_start[channel]), channel));
        end else if (index >= 0) begin
          sent_unpassed++;
          note($sformatf("pcs_tx%0d sent the burst of %0h (round %0d) at position %0h", channel, origin_sent,
                         short_round[channel][index], bursts[channel][burst].opened_at));
        end else if ((origin_sent != wrapped(held_start[channel])) && (origin_sent != wrapped(fresh_start))) begin
          bench_fail($sformatf("pcs_tx%0d opened a burst of %0h at position %0h, expected only the held burst of %0h, the fresh grant at %0h and short bursts at their own slots",
                               channel, origin_sent, bursts[channel][burst].opened_at,
                               wrapped(held_start[channel]), wrapped(fresh_start)));
        end
      end

      // one discard for each short burst not sent
      discarded = discards_read[channel] - discards_from[channel];
      last = short_start[channel].size() - 1;
      if (discarded != short_start[channel].size() - sent_unpassed) begin
        bench_fail($sformatf("TX_DISCARDS%0d rose by %0d at position %0h, expected %0d for the %0d one-envelope short bursts of pcs_tx%0d from %0h to %0h less the %0d sent at their own slots (the fresh grant at %0h was %s)",
                             channel, discarded, position_now(), short_start[channel].size() - sent_unpassed,
                             short_start[channel].size(), channel, wrapped(short_start[channel][0]),
                             wrapped(short_start[channel][last]), sent_unpassed, wrapped(fresh_start),
                             sent_in_round(channel, fresh_start) ? string'("sent") : string'("never sent")));
      end
      expect_burst(channel, held_start[channel], held_length);
      expect_burst(channel, fresh_start, FRESH);
    end
    check_counts();
    note($sformatf("passed short bursts discarded on both channels, fresh grants at %0h sent", wrapped(fresh_start)));
  endtask

  // Load forward and back in rounds behind both held bursts.
  task automatic run_passed_then_back_repeated();
    longint held_end;
    longint first;
    load_time(200000);
    plan_repeat_opening();
    held_end = held_start[0] + REPEAT_HELD - 1;
    grant_round(held_end - REPEAT_BEFORE_END, 16'h7000);
    note($sformatf("held grants at %0h, opening short grants from %0h and %0h", wrapped(held_start[0]),
                   wrapped(short_start[0][0]), wrapped(short_start[1][0])));
    wait_position(held_end - REPEAT_BEFORE_END);

    first = held_end + ROUND_FIRST;
    for (int round = 1; round <= REPEAT_ROUNDS; round++) begin
      longint back_edge;

      // forward past every short start, back soon after
      load_step(distance(first + ROUND_FORWARD, position_now()));
      repeat (LOAD_GAP) begin
        @(posedge clk_core);
      end
      load_step(-REPEAT_BACK);
      back_edge = core_edge_now();

      grant_repeat_shorts(first, round, back_edge, 16'h7000 + 16'(round * 16'h100));
      first -= ROUND_STEP;
    end
    expect_held_on_line($sformatf("after round %0d", REPEAT_ROUNDS));

    grant_fresh(16'h7800);
    check_passed_repeated(REPEAT_ROUNDS);
  endtask

  // Load back by 2^19 - 1 twice behind both held bursts.
  task automatic run_two_loads_back();
    longint held_end;
    longint first;
    longint back_edge;
    load_time(200000);
    plan_repeat_opening();
    held_end = held_start[0] + REPEAT_HELD - 1;
    grant_round(held_end - REPEAT_BEFORE_END, 16'h7400);
    note($sformatf("held grants at %0h, opening short grants from %0h and %0h", wrapped(held_start[0]),
                   wrapped(short_start[0][0]), wrapped(short_start[1][0])));
    wait_position(held_end - REPEAT_BEFORE_END);

    // forward past the opening starts, back by 2^19 - 1
    load_step(distance(held_end + TWICE_FORWARD, position_now()));
    repeat (LOAD_GAP) begin
      @(posedge clk_core);
    end
    load_step(-524287);
    back_edge = core_edge_now();

    first = position_now() + TWICE_AHEAD;
    grant_repeat_shorts(first, 1, back_edge, 16'h7500);

    // forward past the new starts, back by 2^19 - 1 again
    load_step(distance(first + TWICE_PAST, position_now()));
    repeat (LOAD_GAP) begin
      @(posedge clk_core);
    end
    load_step(-524287);
    expect_held_on_line("at the second load back");

    grant_fresh(16'h7600);
    check_passed_repeated(2);
  endtask

  // Let the skip run over short bursts, then load back in several rounds.
  task automatic run_eras_after_skips();
    longint first;
    load_time(200000);

    // grant the short bursts of both channels in start order
    start_round(0);
    first = position_now() + SKIP_AHEAD;
    for (int index = 0; index < SKIPPED; index++) begin
      for (int channel = 0; channel < 2; channel++) begin
        short_start[channel].push_back(first + SKIP_PERIOD * index + SKIP_OFFSET * channel);
        short_length[channel].push_back(2 + (index % 3));
        grant(channel, short_start[channel][index], short_length[channel][index],
              16'h6000 + 16'(2 * index + channel));
      end
    end
    note($sformatf("%0d short grants per channel from %0h and %0h", SKIPPED, wrapped(short_start[0][0]),
                   wrapped(short_start[1][0])));

    // load forward over every start once the walk has built them all
    wait_position(first - SKIP_BEFORE);
    load_step(SKIP_FORWARD);
    repeat (SKIP_CYCLES) begin
      @(posedge clk_core);
    end
    read_counts();

    // check that every short burst was discarded and counted, and none sent
    for (int channel = 0; channel < 2; channel++) begin
      longint discarded;
      discarded = discards_read[channel] - discards_from[channel];
      if (discarded != SKIPPED) begin
        bench_fail($sformatf("TX_DISCARDS%0d rose by %0d, but all %0d one-envelope bursts of pcs_tx%0d from %0h to %0h were passed by a forward load before their release, and each must be discarded",
                             channel, discarded, SKIPPED, channel, wrapped(short_start[channel][0]),
                             wrapped(short_start[channel][SKIPPED - 1])));
      end
      if (bursts[channel].size() > sent_from[channel]) begin
        bench_fail($sformatf("pcs_tx%0d sent the burst of %0h at position %0h, after its start had been passed",
                             channel, bursts[channel][sent_from[channel]].origin,
                             bursts[channel][sent_from[channel]].opened_at));
      end
    end
    check_counts();
    note("passed short bursts discarded on both channels");

    // load back once per round
    for (int round = 0; round < ERA_ROUNDS; round++) begin
      plan_shorts_behind_held();
      note($sformatf("round %0d: load back of %0d", round, ERA_BACK[round]));
      run_passed_back(held_start[0] + PASS_AT, PASS_FORWARD, PASS_CYCLES, ERA_BACK[round],
                      16'h6400 + 16'(round * 16'h200));
    end
  endtask

  // loads back of the running round, each driven once the walk stands at back_walk
  longint back_walk[$];
  int     back_size[$];

  // Place the held grants LONG_AHEAD on, and clear the loads back.
  task automatic plan_backs();
    start_round(BACKS_HELD);
    held_start[0] = position_now() + LONG_AHEAD;
    held_start[1] = held_start[0] + BACKS_OFFSET;
    back_walk.delete();
    back_size.delete();
  endtask

  // Check that each channel sent its fresh grant, before the round's other checks.
  task automatic expect_fresh_sent(input longint forward_to);
    string missed;
    string counters;
    string counted;
    if (sent_in_round(0, fresh_start) && sent_in_round(1, fresh_start)) begin
      return;
    end
    read_counts();
    missed = "";
    counters = "";
    counted = "";
    for (int channel = 0; channel < 2; channel++) begin
      longint discarded;
      string joint;
      discarded = discards_read[channel] - discards_from[channel];
      if (!sent_in_round(channel, fresh_start)) begin
        note($sformatf("pcs_tx%0d has not sent the fresh grant at %0h, and TX_DISCARDS%0d counts %0d of its %0d passed short bursts from %0h to %0h",
                       channel, wrapped(fresh_start), channel, discarded, short_start[channel].size(),
                       wrapped(short_start[channel][0]), wrapped(short_start[channel][$])));
        joint = (missed == "") ? "" : " and ";
        missed = {missed, joint, $sformatf("pcs_tx%0d", channel)};
        counters = {counters, joint, $sformatf("TX_DISCARDS%0d", channel)};
        counted = {counted, joint, $sformatf("%0d of %0d", discarded, short_start[channel].size())};
      end
    end
    bench_fail($sformatf("%s did not send the fresh grant of %0d slots at %0h by its slot (position now %0h), which must leave at its slot after the load back of 524287, and %s counted only %s of the short bursts that the forward load to %0h had passed",
                         missed, FRESH, wrapped(fresh_start), position_now(), counters, counted,
                         wrapped(forward_to)));
  endtask

  // Load back as the walk writes the short starts, forward past every one of
  // them with both held bursts on the line, then back by 2^19 - 1.
  task automatic run_backs_then_reached(input longint forward_walk, input int cycles, input logic [15:0] llid);
    longint last;
    longint forward_at;
    longint forward_to;
    last = (distance(short_start[1][$], short_start[0][$]) > 0) ? short_start[1][$] : short_start[0][$];
    forward_at = forward_walk - AHEAD;

    // grants in start order, loads back beside them
    fork
      grant_round(forward_at, llid);
      for (int load = 0; load < back_size.size(); load++) begin
        wait_position(back_walk[load] - AHEAD);
        load_step(-back_size[load]);
      end
    join
    note($sformatf("%0d loads back, %0d and %0d short grants from %0h and %0h behind the held grants of %0h and %0h",
                   back_size.size(), short_start[0].size(), short_start[1].size(), wrapped(short_start[0][0]),
                   wrapped(short_start[1][0]), wrapped(held_start[0]), wrapped(held_start[1])));

    // forward past every short start
    wait_position(forward_at);
    if ((pcs_tx0_enable !== 1'b1) || (pcs_tx1_enable !== 1'b1)) begin
      bench_fail($sformatf("bench error: the held bursts are not both on the line at the forward load at %0h",
                           position_now()));
    end
    load_step(BACKS_FORWARD);
    forward_to = ref_value;
    if (distance(forward_to, last) <= 0) begin
      bench_fail($sformatf("bench error: the forward load to %0h does not pass the short start %0h", forward_to,
                           wrapped(last)));
    end

    // back by 2^19 - 1 while both held bursts still leave
    repeat (cycles) begin
      @(posedge clk_core);
    end
    load_step(-524287);
    for (int channel = 0; channel < 2; channel++) begin
      int left;
      left = held_length - bursts[channel][$].entries;
      if ((bursts[channel][$].origin != wrapped(held_start[channel])) || (left < BACKS_TAIL)) begin
        bench_fail($sformatf("bench error: pcs_tx%0d has %0d slots of the held burst of %0h left at the load back, fewer than %0d, so its short starts may have left the buffer",
                             channel, left, wrapped(held_start[channel]), BACKS_TAIL));
      end
      note($sformatf("pcs_tx%0d has %0d slots of the held burst left at the load back", channel, left));
    end

    grant_fresh(llid + 16'h100);
    expect_fresh_sent(forward_to);
    check_round();
  endtask

  // Spread the waiting starts over three loads back.
  task automatic run_reached_after_three_backs();
    load_time(200000);
    plan_backs();
    for (int index = 0; index < THREE_SHORTS; index++) begin
      short_start[THREE_CHANNEL[index]].push_back(held_start[0] + THREE_START[index]);
      short_length[THREE_CHANNEL[index]].push_back(THREE_LENGTH[index]);
    end
    for (int load = 0; load < THREE_BACKS; load++) begin
      back_walk.push_back(held_start[0] + THREE_WALK[load]);
      back_size.push_back(THREE_BACK[load]);
    end
    run_backs_then_reached(held_start[0] + THREE_FORWARD_WALK, THREE_CYCLES, 16'h7000);
  endtask

  // As above with six loads back.
  task automatic run_reached_after_many_backs();
    load_time(200000);
    plan_backs();
    for (int index = 0; index < SIX_SHORTS; index++) begin
      short_start[SIX_CHANNEL[index]].push_back(held_start[0] + SIX_START[index]);
      short_length[SIX_CHANNEL[index]].push_back(SIX_LENGTH[index]);
    end
    for (int load = 0; load < SIX_BACKS; load++) begin
      back_walk.push_back(held_start[0] + SIX_WALK[load]);
      back_size.push_back(SIX_BACK[load]);
    end
    run_backs_then_reached(held_start[0] + SIX_FORWARD_WALK, SIX_CYCLES, 16'h7400);
  endtask

  // Reach each channel's next start just after a load back of 2^19 - 1.
  task automatic run_reached_then_back();
    load_time(200000);
    for (int round = 0; round < REACHED_ROUNDS; round++) begin
      longint forward_at;
      int moved;
      start_round(REACHED_HELD);
      held_start[0] = position_now() + LONG_AHEAD;
      held_start[1] = held_start[0] + REACHED_OFFSET;
      moved = (REACHED_CYCLES[round] * 25) / 64;
      forward_at = held_start[0] + REACHED_HELD - moved - REACHED_TAIL;
      for (int index = 0; index < REACHED_GRANTS; index++) begin
        short_start[REACHED_CHANNEL[index]].push_back(forward_at + REACHED_FORWARD[round] + moved
                                                      + REACHED_START[index]);
        short_length[REACHED_CHANNEL[index]].push_back(REACHED_LENGTH[index]);
      end
      grant_round(forward_at, 16'h5000 + 16'(round * 16'h200));
      note($sformatf("round %0d: last starts %0h and %0h", round, wrapped(short_start[0][$]),
                     wrapped(short_start[1][$])));

      // forward with both bursts on the line, then back by 2^19 - 1
      wait_position(forward_at);
      load_step(REACHED_FORWARD[round]);
      repeat (REACHED_CYCLES[round]) begin
        @(posedge clk_core);
      end
      note($sformatf("last starts %0d and %0d ahead", distance(short_start[0][$], position_now()),
                     distance(short_start[1][$], position_now())));
      load_step(-524287);

      grant_fresh(16'h5100 + 16'(round * 16'h200));
      check_round();
    end
  endtask

  // grants of a run with a reached start, on channel 0 unless granted with line_grant_on
  string       line_name[$];
  int          line_channel[$];
  longint      line_start[$];
  int          line_length[$];
  logic [15:0] line_llid[$];
  bit          line_kept[$];
  bit          line_reached[$];
  string       line_reached_at[$];
  longint      line_envelopes_from;
  longint      last_load_edge = -1000;
  longint      load_from;

  task automatic start_line();
    start_round(0);
    line_name.delete();
    line_channel.delete();
    line_start.delete();
    line_length.delete();
    line_llid.delete();
    line_kept.delete();
    line_reached.delete();
    line_reached_at.delete();
    line_envelopes_from = envelopes_read[0];
  endtask

  // Note where each grant lies from the loaded position, and mark those reached.
  function automatic void mark_reached();
    for (int index = 0; index < line_start.size(); index++) begin
      longint ahead;
      string  state;
      ahead = distance(line_start[index], ref_value);
      if (ahead > 0) begin
        state = line_reached[index] ? "ahead, reached before" : "ahead";
      end else begin
        state = "behind, reached";
      end
      note($sformatf("  %s at %0h is %0d %s", line_name[index], line_start[index], (ahead > 0) ? ahead : -ahead,
                     state));
      if ((ahead <= 0) && !line_reached[index]) begin
        line_reached[index] = 1'b1;
        line_reached_at[index] = $sformatf("the load to %0h at core edge %0d left it %0d behind", ref_value,
                                           last_load_edge, -ahead);
        if (line_kept[index]) begin
          bench_fail($sformatf("bench error: %s at %0h is to be sent, but %s", line_name[index],
                               line_start[index], line_reached_at[index]));
        end
      end
    end
  endfunction

  // Load value at the second core edge from now.
  task automatic load_to(input longint value);
    longint back;
    string  kind;
    @(posedge clk_core);
    load_from = position_now();
    if (wrapped(value - load_from) == HALF) begin
      bench_fail($sformatf("bench error: a load from %0h to %0h is not within 2^19", load_from, wrapped(value)));
    end
    if (core_edge_now() + 1 - last_load_edge < LOAD_GAP) begin
      bench_fail($sformatf("bench error: a load at core edge %0d, only %0d cycles after the last", core_edge_now() + 1,
                           core_edge_now() + 1 - last_load_edge));
    end
    @(negedge clk_core);
    grant_time_load = 1'b1;
    grant_time = wrapped(value);
    @(posedge clk_core);
    ref_value = wrapped(value);
    ref_time_ns = $realtime;
    last_load_edge = core_edge_now();
    back = wrapped(load_from - value);
    kind = ((back >= 1) && (back < HALF)) ? $sformatf("back of %0d", back)
                                          : $sformatf("forward of %0d", wrapped(value - load_from));
    note($sformatf("time load %s from %0h to %0h at core edge %0d", kind, load_from, ref_value, last_load_edge));
    @(negedge clk_core);
    grant_time_load = 1'b0;
    mark_reached();
  endtask

  // Load value sampled at core edge at_edge.
  task automatic load_at_edge(input longint value, input longint at_edge);
    @(posedge clk_core);
    while (core_edge_now() < at_edge - 2) begin
      @(posedge clk_core);
    end
    if (core_edge_now() != at_edge - 2) begin
      bench_fail($sformatf("bench error: the load due at core edge %0d is driven too late", at_edge));
    end
    load_to(value);
  endtask

  task automatic line_grant(input string name, input longint start, input int length, input bit kept);
    line_grant_on(0, name, start, length, kept);
  endtask

  task automatic line_grant_on(input int channel, input string name, input longint start, input int length,
                               input bit kept);
    line_name.push_back(name);
    line_channel.push_back(channel);
    line_start.push_back(wrapped(start));
    line_length.push_back(length);
    line_llid.push_back(16'h8000 + 16'(line_name.size()));
    line_kept.push_back(kept);
    line_reached.push_back(1'b0);
    line_reached_at.push_back("");
    note($sformatf("grant %s at %0h, %0d slots, %0d ahead", name, wrapped(start), length,
                   distance(start, position_now())));
    grant(channel, start, length, line_llid[$]);
  endtask

  // Load back so that middle reads 2^19 ahead, and forward below the base soon after.
  task automatic back_and_forward(input longint base, input longint middle);
    wait_position(base + BACK_AT);
    load_to(middle - HALF);
    repeat (LOAD_GAP) begin
      @(posedge clk_core);
    end
    load_to(base - FORWARD_BELOW);
  endtask

  function automatic int line_index(input longint origin, input logic [15:0] llid);
    for (int index = 0; index < line_start.size(); index++) begin
      if ((line_start[index] == origin) && (line_llid[index] == llid)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Check that each grant not reached was sent whole at its own slots, that no
  // reached grant nor anything else left either port, and that TX_DISCARDS0
  // counted one envelope for each reached grant.
  task automatic check_line();
    longint      last;
    logic [31:0] late;
    longint      discarded;
    int          reached;
    string       reached_names;

    // wait past the last granted slot
    last = line_start[0] + line_length[0] - 1;
    for (int index = 1; index < line_start.size(); index++) begin
      if (distance(line_start[index] + line_length[index] - 1, last) > 0) begin
        last = line_start[index] + line_length[index] - 1;
      end
    end
    wait_position(last + 40);
    read_counts();
    reg_read(TX_LATE_GRANTS, late);
    discarded = discards_read[0] - discards_from[0];
    for (int burst = sent_from[0]; burst < bursts[0].size(); burst++) begin
      note($sformatf("pcs_tx0 burst of %0h, LLID %h, %0d entries, opened at position %0h", bursts[0][burst].origin,
                     bursts[0][burst].llid, bursts[0][burst].entries, bursts[0][burst].opened_at));
    end

    // planned reaches
    reached = 0;
    reached_names = "";
    for (int index = 0; index < line_start.size(); index++) begin
      if (!line_kept[index] && !line_reached[index]) begin
        bench_fail($sformatf("bench error: %s at %0h was to be reached by a load, but no load reached it",
                             line_name[index], line_start[index]));
      end
      if (line_reached[index]) begin
        reached_names = {reached_names, (reached == 0) ? "" : ", ", line_name[index]};
        reached++;
      end
    end

    // nothing on the line but the grants not reached
    for (int burst = sent_from[0]; burst < bursts[0].size(); burst++) begin
      int index;
      index = line_index(bursts[0][burst].origin, bursts[0][burst].llid);
      if (index < 0) begin
        bench_fail($sformatf("pcs_tx0 sent a burst of %0h with LLID %h at position %0h, which no grant of the run starts",
                             bursts[0][burst].origin, bursts[0][burst].llid, bursts[0][burst].opened_at));
      end else if (line_reached[index]) begin
        bench_fail($sformatf("pcs_tx0 sent %s, the burst of %0h, at position %0h, but %s while it waited in the buffer, so it must stay passed and be discarded (TX_DISCARDS0 rose by %0d, expected %0d)",
                             line_name[index], line_start[index], bursts[0][burst].opened_at,
                             line_reached_at[index], discarded, reached));
      end
    end
    if (bursts[1].size() > sent_from[1]) begin
      bench_fail($sformatf("pcs_tx1 sent a burst of %0h at position %0h, but channel 1 has no grant",
                           bursts[1][sent_from[1]].origin, bursts[1][sent_from[1]].opened_at));
    end

    // each grant not reached sent once, whole, at its own slot
    for (int index = 0; index < line_start.size(); index++) begin
      int sent;
      if (line_reached[index]) begin
        continue;
      end
      sent = 0;
      for (int burst = sent_from[0]; burst < bursts[0].size(); burst++) begin
        if (line_index(bursts[0][burst].origin, bursts[0][burst].llid) != index) begin
          continue;
        end
        sent++;
        if (bursts[0][burst].entries != line_length[index]) begin
          bench_fail($sformatf("pcs_tx0 sent %0d entries in %s, the burst of %0h, expected %0d", bursts[0][burst].entries,
                               line_name[index], line_start[index], line_length[index]));
        end
        if ((distance(bursts[0][burst].opened_at, line_start[index]) < -2)
            || (distance(bursts[0][burst].opened_at, line_start[index]) > 2)) begin
          bench_fail($sformatf("pcs_tx0 opened %s, the burst of %0h, with the position at %0h", line_name[index],
                               line_start[index], bursts[0][burst].opened_at));
        end
      end
      if (sent != 1) begin
        bench_fail($sformatf("pcs_tx0 sent %s, the grant of %0d slots at %0h, %0d times, expected once (TX_DISCARDS0 rose by %0d, expected %0d for %s)",
                             line_name[index], line_length[index], line_start[index], sent, discarded, reached,
                             reached_names));
      end
    end

    // one discard for the envelope of each reached grant
    if (discarded != reached) begin
      bench_fail($sformatf("TX_DISCARDS0 rose by %0d, expected %0d, one for the envelope of each reached burst (%s)",
                           discarded, reached, reached_names));
    end
    if (discards_read[1] != discards_from[1]) begin
      bench_fail($sformatf("TX_DISCARDS1 rose by %0d, but channel 1 has no grant", discards_read[1] - discards_from[1]));
    end

    // every grant written once and none late
    if (late != 0) begin
      bench_fail($sformatf("TX_LATE_GRANTS reads %0d, expected 0, because every grant was taken 256 or more positions ahead and written before the next load",
                           late));
    end
    if (envelopes_read[0] - line_envelopes_from != line_start.size()) begin
      bench_fail($sformatf("TX_ENVELOPES0 rose by %0d, expected one envelope for each of the %0d grants",
                           envelopes_read[0] - line_envelopes_from, line_start.size()));
    end
    check_counts();
    note($sformatf("%0d grants sent at their slots, %0d reached and discarded (%s)", line_start.size() - reached,
                   reached, reached_names));
  endtask

  // Replay the traced loads at their own core edges.
  task automatic run_later_start_reached_first();
    start_line();
    load_at_edge(TRACE_FIRST, TRACE_FIRST_EDGE);
    line_grant("U", TRACE_U, 4, 1);
    line_grant("H", TRACE_H, 4, 0);

    // back with U written, forward, back with H written, forward
    for (int load = 0; load < TRACE_LOADS; load++) begin
      load_at_edge(TRACE_TO[load], TRACE_EDGE[load]);
      if (load_from != TRACE_FROM[load]) begin
        bench_fail($sformatf("bench error: the load at core edge %0d replaced %0h, but the trace has %0h",
                             TRACE_EDGE[load], load_from, TRACE_FROM[load]));
      end
    end
    line_grant("S", TRACE_S, 6, 1);
    check_line();
  endtask

  // Reach R0 and later R1, each while an earlier grant still waits.
  task automatic run_two_waits_two_passes();
    longint base;
    load_time(200000);
    start_line();
    base = position_now() + LONG_AHEAD;
    line_grant("U0", base + 100, 4, 1);
    line_grant("R0", base + 200, 4, 0);
    back_and_forward(base, base + 150);
    line_grant("Y", base + 160, 4, 1);
    line_grant("R1", base + 250, 4, 0);
    back_and_forward(base, base + 200);
    line_grant("X", base + 210, 4, 1);
    check_line();
  endtask

  // Three bursts start at one position, and only the last is not reached.
  task automatic run_three_starts_one_position();
    longint base;
    load_time(200000);
    start_line();
    base = position_now() + LONG_AHEAD;
    line_grant("F", base + 100, 4, 1);
    line_grant("R", base + 200, 4, 0);
    back_and_forward(base, base + 150);
    line_grant("U1", base + 200, 4, 0);
    back_and_forward(base, base + 150);
    line_grant("U2", base + 200, 4, 1);
    check_line();
  endtask

  // Grant one slot ahead of a reached start.
  task automatic run_neighbour_start_after_pass();
    longint base;
    load_time(200000);
    start_line();
    base = position_now() + LONG_AHEAD;
    line_grant("F", base + 100, 4, 1);
    line_grant("R", base + 201, 4, 0);
    back_and_forward(base, base + 150);
    line_grant("U", base + 200, 4, 1);
    check_line();
  endtask

  // Reach one start per level, with the earlier levels carried ahead again.
  task automatic run_passes_between_waits();
    longint base;
    load_time(200000);
    start_line();
    base = position_now() + LONG_AHEAD;
    for (int level = 0; level < LEVELS; level++) begin
      longint low;
      low = base + 60 + LEVEL_STEP * level;
      line_grant($sformatf("U%0d", level + 1), low, 2, 1);
      line_grant($sformatf("R%0d", level + 1), low + 10, 2, 0);
      back_and_forward(base, low + 5);
    end
    line_grant("Z", base + 60 + LEVEL_STEP * LEVELS + 10, 4, 1);
    check_line();
  endtask

  // Check that no short burst whose start a load passed left either port,
  // that the other short bursts and the held and fresh bursts were sent whole
  // at their own slots, and that each channel's TX_DISCARDS counted one
  // envelope for each passed short burst.
  task automatic check_passed_below_newest();
    logic [31:0] late;
    int          reached[2];
    string       reached_names[2];
    longint      discarded[2];
    string       sent_passed;

    read_counts();
    reg_read(TX_LATE_GRANTS, late);
    for (int channel = 0; channel < 2; channel++) begin
      discarded[channel] = discards_read[channel] - discards_from[channel];
      reached[channel] = 0;
      reached_names[channel] = "";
      for (int burst = sent_from[channel]; burst < bursts[channel].size(); burst++) begin
        note($sformatf("pcs_tx%0d burst of %0h, LLID %h, %0d entries, opened at position %0h", channel,
                       bursts[channel][burst].origin, bursts[channel][burst].llid, bursts[channel][burst].entries,
                       bursts[channel][burst].opened_at));
      end
    end

    // planned passes
    for (int index = 0; index < line_start.size(); index++) begin
      int channel;
      channel = line_channel[index];
      if (!line_kept[index] && !line_reached[index]) begin
        bench_fail($sformatf("bench error: %s at %0h was to be passed by the forward load, but no load reached it",
                             line_name[index], line_start[index]));
      end
      if (line_reached[index]) begin
        reached_names[channel] = {reached_names[channel], (reached[channel] == 0) ? "" : ", ", line_name[index]};
        reached[channel]++;
      end
    end

    // passed short bursts on either port
    sent_passed = "";
    for (int channel = 0; channel < 2; channel++) begin
      for (int burst = sent_from[channel]; burst < bursts[channel].size(); burst++) begin
        int index;
        index = line_index(bursts[channel][burst].origin, bursts[channel][burst].llid);
        if ((index >= 0) && line_reached[index]) begin
          sent_passed = {sent_passed, (sent_passed == "") ? "" : ", and ",
                         $sformatf("pcs_tx%0d sent %s, the burst of %0h, at position %0h, but %s", channel,
                                   line_name[index], line_start[index], bursts[channel][burst].opened_at,
                                   line_reached_at[index])};
        end
      end
    end
    if (sent_passed != "") begin
      bench_fail($sformatf("%s. A start passed while it waits behind the held burst must stay passed, and its burst be discarded (TX_DISCARDS0 rose by %0d, expected %0d, TX_DISCARDS1 rose by %0d, expected %0d)",
                           sent_passed, discarded[0], reached[0], discarded[1], reached[1]));
    end

    for (int channel = 0; channel < 2; channel++) begin

      // nothing else on the line but the held and fresh bursts
      for (int burst = sent_from[channel]; burst < bursts[channel].size(); burst++) begin
        longint origin_sent;
        int index;
        origin_sent = bursts[channel][burst].origin;
        index = line_index(origin_sent, bursts[channel][burst].llid);
        if ((index < 0) && (origin_sent != wrapped(held_start[channel])) && (origin_sent != wrapped(fresh_start))) begin
          bench_fail($sformatf("pcs_tx%0d sent a burst of %0h with LLID %h at position %0h, which no grant of the round starts",
                               channel, origin_sent, bursts[channel][burst].llid, bursts[channel][burst].opened_at));
        end
        if ((index >= 0) && (line_channel[index] != channel)) begin
          bench_fail($sformatf("pcs_tx%0d sent %s, the burst of %0h, which was granted on channel %0d", channel,
                               line_name[index], line_start[index], line_channel[index]));
        end
      end

      // each short burst not passed sent once, whole, at its own slot
      for (int index = 0; index < line_start.size(); index++) begin
        int sent;
        if ((line_channel[index] != channel) || line_reached[index]) begin
          continue;
        end
        sent = 0;
        for (int burst = sent_from[channel]; burst < bursts[channel].size(); burst++) begin
          if (line_index(bursts[channel][burst].origin, bursts[channel][burst].llid) != index) begin
            continue;
          end
          sent++;
          if (bursts[channel][burst].entries != line_length[index]) begin
            bench_fail($sformatf("pcs_tx%0d sent %0d entries in %s, the burst of %0h, expected %0d", channel,
                                 bursts[channel][burst].entries, line_name[index], line_start[index],
                                 line_length[index]));
          end
          if ((distance(bursts[channel][burst].opened_at, line_start[index]) < -2)
              || (distance(bursts[channel][burst].opened_at, line_start[index]) > 2)) begin
            bench_fail($sformatf("pcs_tx%0d opened %s, the burst of %0h, with the position at %0h", channel,
                                 line_name[index], line_start[index], bursts[channel][burst].opened_at));
          end
        end
        if (sent != 1) begin
          bench_fail($sformatf("pcs_tx%0d sent %s, the grant of %0d slots at %0h that the loads left ahead, %0d times, expected once (TX_DISCARDS%0d rose by %0d, expected %0d for %s)",
                               channel, line_name[index], line_length[index], line_start[index], sent, channel,
                               discarded[channel], reached[channel], reached_names[channel]));
        end
      end

      // one discard for the envelope of each passed short burst
      if (discarded[channel] != reached[channel]) begin
        bench_fail($sformatf("TX_DISCARDS%0d rose by %0d, expected %0d, one for the envelope of each passed short burst (%s)",
                             channel, discarded[channel], reached[channel], reached_names[channel]));
      end
      expect_burst(channel, held_start[channel], held_length);
      expect_burst(channel, fresh_start, FRESH);
    end

    if (late != 0) begin
      bench_fail($sformatf("TX_LATE_GRANTS reads %0d, expected 0, because every grant was taken 256 or more positions ahead and built before the forward load",
                           late));
    end
    check_counts();
    note($sformatf("passed short bursts discarded (%s, %s), the others and the fresh grants at %0h sent",
                   reached_names[0], reached_names[1], wrapped(fresh_start)));
  endtask

  // Pass the older short starts of both channels below the newest, then load back.
  task automatic run_passed_below_newest_back();
    load_time(200000);
    for (int round = 0; round < BELOW_ROUNDS; round++) begin
      longint      landing;
      logic [15:0] llid;
      int          count[2];
      longint      newest[2];
      llid = 16'h5800 + 16'(round * 16'h200);

      // held grants, then the short grants in start order
      landing = wrapped((((position_now() + LONG_AHEAD) >> 8) + 1) * 256 + BELOW_LANDING_LOW[round]);
      start_line();
      held_length = BELOW_HELD;
      for (int channel = 0; channel < 2; channel++) begin
        held_start[channel] = wrapped(landing + BELOW_HELD_END[channel] - BELOW_HELD);
        grant(channel, held_start[channel], BELOW_HELD, llid + 16'(channel));
        count[channel] = 0;
      end
      for (int index = 0; index < BELOW_SHORTS; index++) begin
        int channel;
        channel = BELOW_CHANNEL[index];
        count[channel]++;
        newest[channel] = wrapped(landing + BELOW_START[index]);
        line_grant_on(channel, $sformatf("short %0d of channel %0d", count[channel], channel),
                      landing + BELOW_START[index], BELOW_LENGTH[index], BELOW_START[index] > 0);
      end
      if (distance(landing - BELOW_FORWARD, position_now()) < 0) begin
        bench_fail($sformatf("bench error: grants taken only at position %0h, after the forward load was due at %0h",
                             position_now(), wrapped(landing - BELOW_FORWARD)));
      end

      // check the low bytes of the landing and the newest starts
      for (int channel = 0; channel < 2; channel++) begin
        bit wraps;
        wraps = (landing % 256) > (newest[channel] % 256);
        note($sformatf("round %0d: landing %0h, low byte %02h, newest start of pcs_tx%0d %0h, low byte %02h", round,
                       landing, landing % 256, channel, newest[channel], newest[channel] % 256));
        if (wraps != (round == 1)) begin
          bench_fail($sformatf("bench error: round %0d lands at low byte %02h, which must lie %s the low byte %02h of the newest start of pcs_tx%0d",
                               round, landing % 256, (round == 1) ? "above" : "at or below", newest[channel] % 256,
                               channel));
        end
      end

      // forward between the short starts with both held bursts on the line
      wait_position(landing - BELOW_FORWARD);
      expect_held_on_line("at the forward load");
      load_to(landing);

      // back while the passed starts still wait behind the held tails
      repeat (LOAD_GAP) begin
        @(posedge clk_core);
      end
      for (int channel = 0; channel < 2; channel++) begin
        int left;
        left = held_length - bursts[channel][$].entries;
        if (!in_burst[channel] || (bursts[channel][$].origin != held_start[channel]) || (left < BELOW_LEFT)) begin
          bench_fail($sformatf("bench error: pcs_tx%0d has %0d slots of the held burst of %0h left at the load back, fewer than %0d, so its passed starts may have left the buffer",
                               channel, left, held_start[channel], BELOW_LEFT));
        end
      end
      for (int index = 0; index < line_start.size(); index++) begin
        if (line_kept[index] && (distance(line_start[index], position_now()) <= 2)) begin
          bench_fail($sformatf("bench error: %s at %0h is to be sent, but the position %0h has nearly reached it before the load back",
                               line_name[index], line_start[index], position_now()));
        end
      end
      load_to(position_now() - BELOW_BACK);

      grant_fresh(llid + 16'h100);
      check_passed_below_newest();
    end
  endtask

  // grants of passed_below_newest_every_slot, one LLID each
  typedef struct {
    int          channel;
    longint      start;
    int          length;
    logic [15:0] llid;
    bit          passed;
    int          round;
    longint      landing;
  } every_grant_t;

  every_grant_t every_grant[$];

  function automatic longint next_landing(input longint from, input int low);
    longint landing;
    landing = (from / 256) * 256 + low;
    return (landing < from) ? landing + 256 : landing;
  endfunction

  // Length of the grant of channel at offset from the landing, 0 for none.
  function automatic int every_length_at(input int channel, input int offset, input int phase);
    int last;
    if (offset == -EVERY_FORWARD - EVERY_RELEASED) begin
      return EVERY_RELEASED + EVERY_LEFT + 1;
    end
    if (offset == EVERY_KEPT[channel]) begin
      return 1;
    end
    last = -1 - (phase + EVERY_SHIFT * channel) % EVERY_SPACING;
    if ((offset <= last) && (offset >= -EVERY_FORWARD + EVERY_LEFT + EVERY_FIRST_GAP)
        && ((last - offset) % EVERY_SPACING == 0)) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic int every_index(input longint origin, input logic [15:0] llid);
    int index;
    index = int'(llid) - 'h6000;
    if ((index >= 0) && (index < every_grant.size()) && (every_grant[index].start == origin)) begin
      return index;
    end
    return -1;
  endfunction

  function automatic string every_sent_passed();
    string sent;
    sent = "";
    for (int channel = 1; channel >= 0; channel--) begin
      for (int burst = sent_from[channel]; burst < bursts[channel].size(); burst++) begin
        int index;
        index = every_index(bursts[channel][burst].origin, bursts[channel][burst].llid);
        if ((index >= 0) && every_grant[index].passed) begin
          sent = {sent, (sent == "") ? "" : ", and ",
                  $sformatf("pcs_tx%0d sent the burst of %0h (slot %0d, bit 0 = %0d) at position %0h, though round %0d's forward load to %0h passed it",
                            channel, every_grant[index].start, (every_grant[index].start % 256) / 2,
                            every_grant[index].start % 2, bursts[channel][burst].opened_at,
                            every_grant[index].round, wrapped(every_grant[index].landing))};
        end
      end
    end
    return sent;
  endfunction

  // Check that no passed start was sent, that every other grant was sent
  // once, whole, at its own slot, that each channel's TX_DISCARDS counted
  // one envelope per passed start, and that the passes covered every slot.
  task automatic check_every_slot();
    logic [31:0] late;
    string       sent_passed;
    int          passed[2];
    bit          passed_low[2][256];
    bit          detected_low[2][256];

    read_counts();
    reg_read(TX_LATE_GRANTS, late);

    // passed starts on either port
    for (int index = 0; index < every_grant.size(); index++) begin
      passed[every_grant[index].channel] += every_grant[index].passed ? 1 : 0;
    end
    sent_passed = every_sent_passed();
    if (sent_passed != "") begin
      bench_fail($sformatf("%s. A start that a forward load passes below the newest start must stay passed after the load back, and its burst be discarded",
                           sent_passed));
    end

    // nothing on the line but the grants of the run
    for (int channel = 0; channel < 2; channel++) begin
      for (int burst = sent_from[channel]; burst < bursts[channel].size(); burst++) begin
        int index;
        index = every_index(bursts[channel][burst].origin, bursts[channel][burst].llid);
        if ((index < 0) || (every_grant[index].channel != channel)) begin
          bench_fail($sformatf("pcs_tx%0d sent a burst of %0h with LLID %h at position %0h, which no grant of the channel starts",
                               channel, bursts[channel][burst].origin, bursts[channel][burst].llid,
                               bursts[channel][burst].opened_at));
        end
      end
    end

    // each grant not passed sent once, whole, at its own slot
    for (int index = 0; index < every_grant.size(); index++) begin
      int channel;
      int sent;
      channel = every_grant[index].channel;
      if (every_grant[index].passed) begin
        passed_low[channel][every_grant[index].start % 256] = 1'b1;
        if ((every_grant[index].start / 256) == ((every_grant[index].landing + 6) / 256)) begin
          detected_low[channel][every_grant[index].start % 256] = 1'b1;
        end
        continue;
      end
      sent = 0;
      for (int burst = sent_from[channel]; burst < bursts[channel].size(); burst++) begin
        if (every_index(bursts[channel][burst].origin, bursts[channel][burst].llid) != index) begin
          continue;
        end
        sent++;
        if (bursts[channel][burst].entries != every_grant[index].length) begin
          bench_fail($sformatf("pcs_tx%0d sent %0d entries in the burst of %0h, expected %0d", channel,
                               bursts[channel][burst].entries, every_grant[index].start, every_grant[index].length));
        end
        if ((distance(bursts[channel][burst].opened_at, every_grant[index].start) < -2)
            || (distance(bursts[channel][burst].opened_at, every_grant[index].start) > 2)) begin
          bench_fail($sformatf("pcs_tx%0d opened the burst of %0h with the position at %0h", channel,
                               every_grant[index].start, bursts[channel][burst].opened_at));
        end
      end
      if (sent != 1) begin
        bench_fail($sformatf("pcs_tx%0d sent the grant of %0d slots at %0h (slot %0d, round %0d) %0d times, expected once, because no load passed it (TX_DISCARDS%0d rose by %0d, expected %0d)",
                             channel, every_grant[index].length, every_grant[index].start,
                             (every_grant[index].start % 256) / 2, every_grant[index].round, sent, channel,
                             discards_read[channel] - discards_from[channel], passed[channel]));
      end
    end

    // one discard for each passed envelope
    for (int channel = 0; channel < 2; channel++) begin
      if (discards_read[channel] - discards_from[channel] != passed[channel]) begin
        bench_fail($sformatf("TX_DISCARDS%0d rose by %0d, expected %0d, one for the envelope of each passed start",
                             channel, discards_read[channel] - discards_from[channel], passed[channel]));
      end
    end
    if (late != 0) begin
      bench_fail($sformatf("TX_LATE_GRANTS reads %0d, expected 0, because every grant was taken 256 or more positions ahead",
                           late));
    end
    check_counts();

    // slots covered by the passes
    for (int channel = 0; channel < 2; channel++) begin
      int even;
      int odd;
      int detected;
      even = 0;
      odd = 0;
      detected = 0;
      for (int low = 0; low < 256; low++) begin
        even += ((low % 2 == 0) && passed_low[channel][low]) ? 1 : 0;
        odd += ((low % 2 == 1) && passed_low[channel][low]) ? 1 : 0;
        detected += detected_low[channel][low] ? 1 : 0;
      end
      note($sformatf("pcs_tx%0d: %0d passed starts discarded, on %0d of 128 slots with bit 0 = 0 and %0d with bit 0 = 1, %0d low bytes in the block of the load back",
                     channel, passed[channel], even, odd, detected));
      if ((even != 128) || (odd != 128)) begin
        bench_fail($sformatf("bench error: the passes on pcs_tx%0d cover %0d and %0d of the 128 slots with bit 0 = 0 and 1",
                             channel, even, odd));
      end
    end
  endtask

  // Pass one-slot starts of both channels below the newest, then load back,
  // with the passes moved by a position each round.
  task automatic run_passed_below_newest_every_slot();
    longint landing;
    load_time(200000);
    start_line();
    held_length = EVERY_RELEASED + EVERY_LEFT + 1;
    landing = next_landing(position_now() + EVERY_FIRST_AHEAD, EVERY_LANDING_LOW[0]);
    for (int round = 0; round < EVERY_LANDINGS * EVERY_SPACING; round++) begin
      int     kind;
      int     phase;
      int     passed[2];
      longint newest[2];
      kind = round / EVERY_SPACING;
      phase = round % EVERY_SPACING;
      if (round > 0) begin
        landing = next_landing(landing + EVERY_ROUND_STEP, EVERY_LANDING_LOW[kind]);
      end

      // grants of both channels in start order
      passed = '{0, 0};
      for (int offset = -EVERY_FORWARD - EVERY_RELEASED; offset <= EVERY_KEPT[1]; offset++) begin
        for (int channel = 0; channel < 2; channel++) begin
          int length;
          length = every_length_at(channel, offset, phase);
          if (length == 0) begin
            continue;
          end
          every_grant.push_back('{channel, wrapped(landing + offset), length, 16'h6000 + 16'(every_grant.size()),
                                  (length == 1) && (offset < 0), round, landing});
          grant(channel, landing + offset, length, every_grant[$].llid);
          if (length > 1) begin
            held_start[channel] = wrapped(landing + offset);
          end
          passed[channel] += every_grant[$].passed ? 1 : 0;
          newest[channel] = landing + offset;
        end
      end
      if (distance(landing - EVERY_FORWARD, position_now()) < 0) begin
        bench_fail($sformatf("bench error: round %0d's grants taken only at position %0h, after the forward load was due at %0h",
                             round, position_now(), wrapped(landing - EVERY_FORWARD)));
      end

      // check the low bytes of the landing and the newest starts
      for (int channel = 0; channel < 2; channel++) begin
        if (((landing % 256) > (newest[channel] % 256)) != (kind == 1)) begin
          bench_fail($sformatf("bench error: round %0d lands at low byte %02h, which must lie %s the low byte %02h of the newest start of pcs_tx%0d",
                               round, landing % 256, (kind == 1) ? "above" : "at or below", newest[channel] % 256,
                               channel));
        end
      end

      // forward between the starts with both held bursts on the line
      wait_position(landing - EVERY_FORWARD);
      expect_held_on_line($sformatf("at round %0d's forward load", round));
      load_to(landing);

      // back while the passed starts wait behind the held tails
      repeat (LOAD_GAP - 2) begin
        @(posedge clk_core);
      end
      for (int channel = 0; channel < 2; channel++) begin
        int left;
        left = held_length - bursts[channel][$].entries;
        if (!in_burst[channel] || (bursts[channel][$].origin != held_start[channel]) || (left < EVERY_MIN_LEFT)) begin
          bench_fail($sformatf("bench error: pcs_tx%0d has %0d slots of the held burst of %0h left at the load back, fewer than %0d",
                               channel, left, held_start[channel], EVERY_MIN_LEFT));
        end
      end
      load_to(position_now() - EVERY_BACK);
      note($sformatf("round %0d: landing %0h, %0d and %0d starts passed on pcs_tx0 and pcs_tx1, newest at %0h and %0h",
                     round, wrapped(landing), passed[0], passed[1], wrapped(newest[0]), wrapped(newest[1])));
    end

    // wait past the last kept start
    wait_position(landing + EVERY_KEPT[1] + 40);
    check_every_slot();
    note($sformatf("%0d grants in %0d rounds, every passed start discarded and the others sent", every_grant.size(),
                   EVERY_LANDINGS * EVERY_SPACING));
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      bench_fail("no +case= given");
    end

    // clk_tx phase of each case
    case (case_name)
      "pairs_one_slot_apart": tx_phase_ns = 0.44;
      "jump_then_back_524287", "jump_then_back_524286": tx_phase_ns = 0.131;
      "released_jump_then_back_524287", "released_jump_then_back_524286": tx_phase_ns = 0.131;
      "released_tail_gap", "released_tail_skip": tx_phase_ns = 1.43;
      "passed_behind_released_back", "passed_unrecorded_back": tx_phase_ns = 0.131;
      "passed_then_back_repeated", "two_loads_back_524287": tx_phase_ns = 0.131;
      "reached_then_back_524287", "eras_after_skips": tx_phase_ns = 0.131;
      "reached_after_three_backs", "reached_after_many_backs": tx_phase_ns = 0.131;
      "later_start_reached_first", "two_waits_two_passes": tx_phase_ns = 0.131;
      "three_starts_one_position", "neighbour_start_after_pass", "passes_between_waits": tx_phase_ns = 0.131;
      "passed_below_newest_back", "passed_below_newest_every_slot": tx_phase_ns = 0.131;
      default: bench_fail($sformatf("unknown case %s", case_name));
    endcase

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
    clocks_on = 1'b1;
    note($sformatf("start, clk_tx %0.3f ns after a clk_core edge", tx_phase_ns));
    #100.3;
    rst_core_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_rx0_n = 1'b1;
    rst_rx1_n = 1'b1;
    rst_reg_n = 1'b1;
    #50.0;

    case (case_name)
      "pairs_one_slot_apart": run_pairs_one_slot_apart();
      "jump_then_back_524287": run_jump_then_back(524287, 50, 1000, 90);
      "jump_then_back_524286": run_jump_then_back(524286, 100, 1500, 120);
      "released_jump_then_back_524287": run_released_jump_then_back(524287, 120);
      "released_jump_then_back_524286": run_released_jump_then_back(524286, 70);
      "released_tail_gap": run_released_tail(TAIL_FORWARD, TAIL_GAP_EDGE);
      "released_tail_skip": run_released_tail(TAIL_FORWARD, TAIL_SKIP_EDGE);
      "passed_behind_released_back": run_passed_behind_released_back();
      "passed_unrecorded_back": run_passed_unrecorded_back();
      "passed_then_back_repeated": run_passed_then_back_repeated();
      "two_loads_back_524287": run_two_loads_back();
      "reached_then_back_524287": run_reached_then_back();
      "eras_after_skips": run_eras_after_skips();
      "reached_after_three_backs": run_reached_after_three_backs();
      "reached_after_many_backs": run_reached_after_many_backs();
      "later_start_reached_first": run_later_start_reached_first();
      "two_waits_two_passes": run_two_waits_two_passes();
      "three_starts_one_position": run_three_starts_one_position();
      "neighbour_start_after_pass": run_neighbour_start_after_pass();
      "passes_between_waits": run_passes_between_waits();
      "passed_below_newest_back": run_passed_below_newest_back();
      "passed_below_newest_every_slot": run_passed_below_newest_every_slot();
    endcase
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #60000.0;
    bench_fail("watchdog: the case did not finish in 60 us of simulated time");
  end

endmodule
