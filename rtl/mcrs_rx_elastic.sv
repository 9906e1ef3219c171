// Receive elastic FIFO

module mcrs_rx_elastic #(
  parameter int DEPTH = 16
) (
  input  logic        clk_rx,
  input  logic        rx_reset,
  input  logic        core_reset_rx,
  input  logic        pcs_valid,
  input  logic [63:0] pcs_data,
  input  logic [7:0]  pcs_ctrl,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        rx_reset_core,
  input  logic        scan_en,
  input  logic        read_take,
  output logic        read_valid,
  output logic        read_restart,
  output logic        read_lost,
  output logic [7:0]  read_ctrl,
  output logic [63:0] read_data,
  output logic        event_overflow
);

  // The pointers step through the middle 2*DEPTH codes of a reflected Gray
  // sequence, so the wrap changes one bit for any even depth. The codes are
  // sent XORed with the first one, so both sides leave reset at zero.
  localparam int CODE_BITS = $clog2(2 * DEPTH);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 74;
  localparam logic [CODE_BITS-1:0] FIRST = CODE_BITS'(2 ** (CODE_BITS - 1) - DEPTH);
  localparam logic [CODE_BITS-1:0] LAST = CODE_BITS'(2 ** (CODE_BITS - 1) + DEPTH - 1);
  localparam logic [CODE_BITS-1:0] BASE = FIRST ^ (FIRST >> 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
  localparam logic [CODE_BITS:0] FULL_AHEAD = (CODE_BITS + 1)'(DEPTH);
  localparam logic [CODE_BITS:0] FULL_BEHIND = (CODE_BITS + 1)'(2 ** (CODE_BITS + 1) - DEPTH);

  function automatic logic [CODE_BITS-1:0] to_code(input logic [CODE_BITS-1:0] count);
    return count ^ (count >> 1) ^ BASE;
  endfunction

  function automatic logic [CODE_BITS-1:0] to_count(input logic [CODE_BITS-1:0] code);
    logic [CODE_BITS-1:0] gray;
    logic [CODE_BITS-1:0] count;
    gray = code ^ BASE;
    count[CODE_BITS-1] = gray[CODE_BITS-1];
    for (int bit_index = CODE_BITS - 2; bit_index >= 0; bit_index--) begin
      count[bit_index] = count[bit_index+1] ^ gray[bit_index];
    end
    return count;
  endfunction

  function automatic logic [CODE_BITS-1:0] step(input logic [CODE_BITS-1:0] count);
    return (count == LAST) ? FIRST : count + 1'b1;
  endfunction

  logic                  write_reset;
  logic                  write_enable;
  logic                  full;
  logic [INDEX_BITS-1:0] write_index;
  logic [CODE_BITS-1:0]  write_code;
  logic [CODE_BITS-1:0]  write_count;
  logic [CODE_BITS-1:0]  read_code_rx;
  logic [CODE_BITS:0]    fill;
  logic                  restart_mark;
  logic                  lost_mark;
  logic                  overflow_toggle;
  logic [ENTRY_BITS-1:0] entries [DEPTH];

  logic                  read_reset;
  logic                  empty;
  logic                  load;
  logic [INDEX_BITS-1:0] read_index;
  logic [CODE_BITS-1:0]  read_code;
  logic [CODE_BITS-1:0]  write_code_core;
  logic                  overflow_core;
  logic                  overflow_seen;

  // write side, receive clock
  assign write_reset = rx_reset || core_reset_rx;

  mcrs_sync #(
    .WIDTH (CODE_BITS)
  ) u_read_code_sync (
    .clk   (clk_rx),
    .reset (write_reset),
    .d     (read_code),
    .q     (read_code_rx)
  );

  assign write_count = to_count(write_code);
  assign fill = {1'b0, write_count} - {1'b0, to_count(read_code_rx)};
  assign full = (fill == FULL_AHEAD) || (fill == FULL_BEHIND);
  assign write_enable = !write_reset && !full;

  // capture the port straight into the target entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] value;

    mcrs_clock_gate u_gate (
      .clk         (clk_rx),
      .enable      (write_enable && (write_index == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {restart_mark, !pcs_valid || lost_mark, pcs_ctrl, pcs_data};
    end

    assign entries[entry] = value;
  end

  // advance the write pointer, mark restart and overflow
  always_ff @(posedge clk_rx) begin
    if (write_reset) begin
      write_index <= '0;
      write_code <= '0;
      restart_mark <= 1'b1;
      lost_mark <= 1'b0;
    end else if (full) begin
      lost_mark <= 1'b1;
    end else begin
      write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      write_code <= to_code(step(write_count));
      restart_mark <= 1'b0;
      lost_mark <= 1'b0;
    end
  end

  // The overflow toggle is cleared by the core reset only. A receive reset
  // alone leaves it as it is, so the core never sees a false edge.
  always_ff @(posedge clk_rx) begin
    if (core_reset_rx) begin
      overflow_toggle <= 1'b0;
    end else if (!rx_reset && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // read side, core clock
  assign read_reset = core_reset || rx_reset_core;

  mcrs_sync #(
    .WIDTH (CODE_BITS)
  ) u_write_code_sync (
    .clk   (clk_core),
    .reset (read_reset),
    .d     (write_code),
    .q     (write_code_core)
  );

  assign empty = write_code_core == read_code;
  assign load = !empty && (!read_valid || read_take);

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_code <= '0;
    end else begin
      read_valid <= load || (read_valid && !read_take);
      if (load) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
        read_code <= to_code(step(to_count(read_code)));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      {read_restart, read_lost, read_ctrl, read_data} <= entries[read_index];
    end
  end

  // overflow event into the core
  mcrs_sync u_overflow_sync (
    .clk   (clk_core),
    .reset (core_reset),
    .d     (overflow_toggle),
    .q     (overflow_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_core;
    end
  end

  assign event_overflow = overflow_core ^ overflow_seen;

endmodule
