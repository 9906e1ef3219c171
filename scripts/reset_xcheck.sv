// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 8;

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
  logic pcs_rx0_valid = 0;
  logic [63:0] pcs_rx0_data = '0;
  logic [7:0] pcs_rx0_ctrl = '0;
  logic pcs_rx1_valid = 0;
  logic [63:0] pcs_rx1_data = '0;
  logic [7:0] pcs_rx1_ctrl = '0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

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

  int unknown = 0;
  int known_at_start = 0;

  task automatic report(string phase, string name, string clock, logic value);
    $display("%s %s %s %b %s", phase, name, clock, value, $isunknown(value) ? "UNKNOWN" : "known");
    if (phase == "start") begin
      if (!$isunknown(value)) known_at_start++;
    end else if ($isunknown(value)) begin
      unknown++;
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

    if (unknown == 0 && known_at_start == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown after reset, %0d known at the start", unknown, known_at_start);
      $error("control outputs unknown");
    end
    $finish;
  end

endmodule
