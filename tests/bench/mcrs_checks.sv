// Checks inside the design

`timescale 1ns/1ps

// Each check prints its first failure as the bench does and carries on, so
// that a port check of the same run can still report what it sees. A failed
// check repeats itself after the run, which keeps BENCH PASS off the last line.
package mcrs_checks_pkg;

  function automatic void check_fail(input string where, input string text);
    $display("[%9.3f us] check: BENCH FAIL %s %s", $realtime / 1000.0, where, text);
    $error("%s %s", where, text);
  endfunction

endpackage

// The merge forgets the last delivery after DELIVERY_IDLE_CYCLES without one.
// No port shows where that count starts after reset, because last_valid is low
// until the first delivery, and the delivery clears the count. Check it here.
module mcrs_merge_idle_check (
  input logic        clk,
  input logic        reset,
  input logic [13:0] idle_cycles
);

  logic reset_before;
  bit   reported;

  always @(posedge clk) begin
    if ((reset_before === 1'b1) && (idle_cycles !== '0) && !reported) begin
      mcrs_checks_pkg::check_fail($sformatf("%m"),
        $sformatf("idle count is %0d on the first cycle after reset, expected 0", idle_cycles));
      reported = 1'b1;
    end
    reset_before <= reset;
  end

  final begin
    if (reported) begin
      $display("check: BENCH FAIL %m failed");
    end
  end

endmodule

// Header and end marks of every buffer entry against the last write to it.
// The skip over a discarded burst reads only the marks, so a mark that is
// rewritten by a write to another entry passes or keeps the wrong entries.
module mcrs_mark_check (
  input logic         clk,
  input logic         sram_write,
  input logic [7:0]   sram_address,
  input logic [33:0]  sram_write_ctrl,
  input logic [255:0] header_mark,
  input logic [255:0] end_mark
);

  logic [255:0] written;
  logic [255:0] header_expected;
  logic [255:0] end_expected;
  bit           reported;

  initial begin
    written = '0;
  end

  // compare what the last edge left, then take this edge's write
  always @(posedge clk) begin
    logic [255:0] header_wrong;
    logic [255:0] end_wrong;
    header_wrong = (header_mark ^ header_expected) & written;
    end_wrong = (end_mark ^ end_expected) & written;
    if (((header_wrong | end_wrong) !== '0) && !reported) begin
      for (int entry = 0; entry < 256; entry++) begin
        if ((header_wrong[entry] !== 1'b0) || (end_wrong[entry] !== 1'b0)) begin
          mcrs_checks_pkg::check_fail($sformatf("%m"),
            $sformatf("%s mark of entry %0d reads %b, but the last write to it set %b",
                      (header_wrong[entry] !== 1'b0) ? "header" : "end", entry,
                      (header_wrong[entry] !== 1'b0) ? header_mark[entry] : end_mark[entry],
                      (header_wrong[entry] !== 1'b0) ? header_expected[entry] : end_expected[entry]));
          break;
        end
      end
      reported = 1'b1;
    end
    if ((sram_write === 1'b1) && !$isunknown(sram_address)) begin
      written[sram_address] = 1'b1;
      header_expected[sram_address] = sram_write_ctrl[16];
      end_expected[sram_address] = sram_write_ctrl[18];
    end
  end

  final begin
    if (reported) begin
      $display("check: BENCH FAIL %m failed");
    end
  end

endmodule

bind mcrs_rx_merge mcrs_merge_idle_check u_idle_check (
  .clk         (clk),
  .reset       (reset),
  .idle_cycles (idle_cycles)
);

bind mcrs_tx_buffer mcrs_mark_check u_mark_check (
  .clk             (clk),
  .sram_write      (sram_write),
  .sram_address    (sram_address),
  .sram_write_ctrl (sram_write_ctrl),
  .header_mark     (header_mark),
  .end_mark        (end_mark)
);
