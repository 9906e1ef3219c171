// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 8;

  // Twice the eight clk_reg cycles that the port may take for each phase.
  localparam int ACK_CYCLES = 16;
  localparam realtime RUN_LIMIT = 50us;

  // functional mode at the functional periods
  logic clk_core = 0;
  logic clk_tx = 0;
  logic clk_rx0 = 0;
  logic clk_rx1 = 0;
  logic clk_reg = 0;

  always #0.5 clk_core = ~clk_core;
  always #1.28 clk_tx = ~clk_tx;
  always #1.27985 clk_rx0 = ~clk_rx0;
  initial begin
    #0.7;
    forever #1.27985 clk_rx1 = ~clk_rx1;
  end
  always #5.0 clk_reg = ~clk_reg;

  logic rst_core_n = 0;
  logic rst_tx_n = 0;
  logic rst_rx0_n = 0;
  logic rst_rx1_n = 0;
  logic rst_reg_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // every other input idle at 0
  logic mac_tx_valid = 0;
  logic [63:0] mac_tx_data = '0;
  logic [7:0] mac_tx_ctrl = '0;
  logic grant_valid = 0;
  logic grant_channel = 0;
  logic [19:0] grant_start = '0;
  logic [15:0] grant_length = '0;
  logic [15:0] grant_llid = '0;
  logic grant_time_load = 0;
  logic [19:0] grant_time = '0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // The receive ports carry idle quanta rather than lost slots, which
  // RX_LOST_SLOTS would count from the release on.
  logic pcs_rx0_valid = 1;
  logic [63:0] pcs_rx0_data = 64'h0707_0707_0707_0707;
  logic [7:0] pcs_rx0_ctrl = 8'hFF;
  logic pcs_rx1_valid = 1;
  logic [63:0] pcs_rx1_data = 64'h0707_0707_0707_0707;
  logic [7:0] pcs_rx1_ctrl = 8'hFF;

  wire mac_tx_ready;
  wire [15:0] mac_tx_llid;
  wire mac_rx_valid;
  wire [63:0] mac_rx_data;
  wire [7:0] mac_rx_ctrl;
  wire [15:0] mac_rx_llid;
  wire grant_ready;
  wire pcs_tx0_enable;
  wire [63:0] pcs_tx0_data;
  wire [7:0] pcs_tx0_ctrl;
  wire pcs_tx1_enable;
  wire [63:0] pcs_tx1_data;
  wire [7:0] pcs_tx1_ctrl;
  wire reg_ack;
  wire [31:0] reg_rdata;

  mcrs dut (.*);

  // register map, read in address order
  localparam int REGISTERS = 32;
  localparam string REGISTER_NAMES [REGISTERS] = '{
    "ID", "ENVELOPE_MAX", "SCRATCH", "STATUS", "TX_POSITION",
    "TX_GRANTS0", "TX_GRANTS1", "TX_ENVELOPES0", "TX_ENVELOPES1",
    "TX_DISCARDS0", "TX_DISCARDS1", "TX_UNDERRUNS0", "TX_UNDERRUNS1",
    "TX_LATE_GRANTS", "TX_PARITY_ERRORS", "TX_ILLEGAL",
    "RX_HEADERS0", "RX_HEADERS1", "RX_CRC_ERRORS0", "RX_CRC_ERRORS1",
    "RX_POSITION_ERRORS0", "RX_POSITION_ERRORS1", "RX_LOST_SLOTS0", "RX_LOST_SLOTS1",
    "RX_RESTARTS0", "RX_RESTARTS1", "RX_DELIVERED0", "RX_DELIVERED1",
    "RX_DROPPED0", "RX_DROPPED1", "RX_TIMEOUTS", "RX_PARITY_ERRORS"
  };
  localparam logic [9:0] REGISTER_ADDRESSES [REGISTERS] = '{
    10'h000, 10'h001, 10'h002, 10'h003, 10'h004,
    10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017,
    10'h018, 10'h019, 10'h01A,
    10'h020, 10'h021, 10'h022, 10'h023, 10'h024, 10'h025, 10'h026, 10'h027,
    10'h028, 10'h029, 10'h02A, 10'h02B, 10'h02C, 10'h02D, 10'h02E, 10'h02F
  };

  int unknown = 0;
  int known_at_start = 0;
  int registers_read = 0;
  int registers_unknown = 0;
  int handshakes_lost = 0;

  task automatic report(string phase, string name, string clock, logic value);
    $display("%s %s %s %b %s", phase, name, clock, value, $isunknown(value) ? "UNKNOWN" : "known");
    if (phase == "start") begin
      if (!$isunknown(value)) known_at_start++;
    end else if ($isunknown(value)) begin
      unknown++;
    end
  endtask

  // Drive the request at falling edges and sample reg_ack there, so that no
  // input changes on a rising edge of the zero-delay netlist.
  task automatic read_register(string name, logic [9:0] address);
    logic [31:0] value;
    int cycles;

    // request, and wait for the acknowledge
    reg_write = 0;
    reg_addr = address;
    reg_req = 1;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_CYCLES);
    if (reg_ack === 1'b1) begin
      value = reg_rdata;
      registers_read++;
      if ($isunknown(value)) registers_unknown++;
      $display("register %s 0x%03h 0x%h %b %s after %0d cycles", name, address, value, value,
               $isunknown(value) ? "UNKNOWN" : "known", cycles);
    end else begin
      handshakes_lost++;
      $display("register %s 0x%03h timeout rise, reg_ack %b after %0d cycles", name, address, reg_ack, cycles);
    end

    // drop the request, and wait for the acknowledge to fall
    reg_req = 0;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_CYCLES);
    if (reg_ack !== 1'b0) begin
      handshakes_lost++;
      $display("register %s 0x%03h timeout fall, reg_ack %b after %0d cycles", name, address, reg_ack, cycles);
    end
  endtask

  // Read every output before the first clock edge. All six must be unknown
  // there, or the run did not start from unknown flops.
  initial begin
    #0.1;
    report("start", "mac_tx_ready", "clk_core", mac_tx_ready);
    report("start", "mac_rx_valid", "clk_core", mac_rx_valid);
    report("start", "grant_ready", "clk_core", grant_ready);
    report("start", "pcs_tx0_enable", "clk_tx", pcs_tx0_enable);
    report("start", "pcs_tx1_enable", "clk_tx", pcs_tx1_enable);
    report("start", "reg_ack", "clk_reg", reg_ack);
  end

  // Read each output at the falling edge after RESET_CYCLES rising edges of
  // its own clock, with every reset still held.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    report("reset", "mac_tx_ready", "clk_core", mac_tx_ready);
    report("reset", "mac_rx_valid", "clk_core", mac_rx_valid);
    report("reset", "grant_ready", "clk_core", grant_ready);
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_tx);
    @(negedge clk_tx);
    report("reset", "pcs_tx0_enable", "clk_tx", pcs_tx0_enable);
    report("reset", "pcs_tx1_enable", "clk_tx", pcs_tx1_enable);
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    report("reset", "reg_ack", "clk_reg", reg_ack);

    // release every reset with the inputs idle, and read all six again
    rst_core_n = 1;
    rst_tx_n = 1;
    rst_rx0_n = 1;
    rst_rx1_n = 1;
    rst_reg_n = 1;
    repeat (IDLE_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    report("idle", "mac_tx_ready", "clk_core", mac_tx_ready);
    report("idle", "mac_rx_valid", "clk_core", mac_rx_valid);
    report("idle", "grant_ready", "clk_core", grant_ready);
    report("idle", "pcs_tx0_enable", "clk_tx", pcs_tx0_enable);
    report("idle", "pcs_tx1_enable", "clk_tx", pcs_tx1_enable);
    report("idle", "reg_ack", "clk_reg", reg_ack);

    // read the register map through the port
    for (int index = 0; index < REGISTERS; index++) begin
      read_register(REGISTER_NAMES[index], REGISTER_ADDRESSES[index]);
    end
    $display("registers: %0d of %0d read, %0d with unknown bits, %0d handshake phases timed out",
             registers_read, REGISTERS, registers_unknown, handshakes_lost);

    if (unknown == 0 && known_at_start == 0 && registers_unknown == 0 && handshakes_lost == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown after reset, %0d known at the start, %0d registers unknown, %0d time-outs",
               unknown, known_at_start, registers_unknown, handshakes_lost);
      $error("control outputs or registers unknown after reset");
    end
    $finish;
  end

  // end a run whose handshakes hang
  initial begin
    #(RUN_LIMIT);
    $display("RESET XCHECK FAIL: run limit of %0.0f us reached", RUN_LIMIT / 1us);
    $error("run limit reached");
    $finish;
  end

endmodule
