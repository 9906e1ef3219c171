// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 56;
  localparam int CHAINS = 16;

  // shift mode: every clock at 10 ns, each with its own phase
  logic clk_core = 0;
  logic clk_rx0 = 0;
  logic clk_rx1 = 0;
  logic clk_tx = 0;
  logic clk_reg = 0;

  task automatic run_clock(ref logic clock, input realtime phase);
    #phase;
    forever begin
      #5 clock = 1;
      #5 clock = 0;
    end
  endtask

  initial run_clock(clk_core, 0.0);
  initial run_clock(clk_rx0, 1.0);
  initial run_clock(clk_rx1, 2.0);
  initial run_clock(clk_tx, 3.0);
  initial run_clock(clk_reg, 4.0);

  logic rst_core_n = 1;
  logic rst_tx_n = 1;
  logic rst_rx0_n = 1;
  logic rst_rx1_n = 1;
  logic rst_reg_n = 1;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs held at 0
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

  wire [CHAINS-1:0] chain_clock = {clk_reg, clk_tx, clk_rx1, clk_rx1, clk_rx0, clk_rx0, {10{clk_core}}};

  function automatic string clock_name(int chain);
    if (chain < 10) return "clk_core";
    if (chain < 12) return "clk_rx0";
    if (chain < 14) return "clk_rx1";
    if (chain == 14) return "clk_tx";
    return "clk_reg";
  endfunction

  // the chain number, alternating bits, a walking one and a walking zero
  function automatic logic pattern_bit(int chain, int index);
    logic [7:0] header = {4'b1010, 4'(chain)};
    if (index < 0 || index >= PATTERN_BITS) return 1'b0;
    if (index < 8) return header[7 - index];
    if (index < 24) return index[0];
    if (index < 40) return index == 24;
    return index != 40;
  endfunction

  int finished = 0;
  int failed_chains = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int matched = 0;
      automatic int compared = 0;
      automatic logic expected;

      // Drive each bit at the falling edge and read scan_out there, after the
      // rising edge has moved the chain by one.
      scan_in[chain] = pattern_bit(chain, 0);
      for (int cycle = 1; cycle < length + PATTERN_BITS; cycle++) begin
        @(negedge chain_clock[chain]);
        if (cycle >= length) begin
          expected = pattern_bit(chain, cycle - length) ^ CHAIN_INVERTS[chain];
          compared++;
          if (scan_out[chain] === expected) begin
            matched++;
          end else if (compared - matched <= 3) begin
            $display("chain %0d bit %0d: scan_out %b, expected %b", chain, cycle - length,
                     scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      $display("chain %0d %s %0d flops %0d of %0d bits match %s", chain, clock_name(chain), length,
               matched, compared, matched == PATTERN_BITS ? "PASS" : "FAIL");
      if (matched != PATTERN_BITS) failed_chains++;
      finished++;
    end
  end

  initial begin
    $display("shifting %0d bits through %0d chains, longest %0d flops", PATTERN_BITS, CHAINS, LONGEST_CHAIN);
    wait (finished == CHAINS);
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failed_chains);
      $error("scan shift failed");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #((LONGEST_CHAIN + PATTERN_BITS + 20) * 10.0);
    $display("SCAN SHIFT FAIL: time-out with %0d chains finished", finished);
    $error("scan shift time-out");
    $finish;
  end

endmodule
