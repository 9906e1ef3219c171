// Transmit crossing FIFO

module mcrs_tx_cdc #(
  parameter int DEPTH = 16
) (
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic        clear_core,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [73:0] write_entry,
  output logic        write_full,
  output logic [2:0]  write_fill,
  input  logic        clk_tx,
  input  logic        reset_tx,
  output logic        read_valid,
  output logic [73:0] read_entry,
  input  logic        read_enable
);

  localparam int COUNT_BITS = $clog2(2 * DEPTH);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int OFFSET = (1 << (COUNT_BITS - 1)) - DEPTH;

  typedef logic [COUNT_BITS-1:0] count_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  // Gray code of a count, taken from the middle of the reflected sequence
  function automatic count_t to_gray(input count_t count);
    count_t shifted;
    shifted = count + count_t'(OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic count_t from_gray(input count_t gray);
    count_t binary;
    binary[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int bit_index = COUNT_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary - count_t'(OFFSET);
  endfunction

  function automatic count_t next_count(input count_t count);
    return (count == count_t'(2 * DEPTH - 1)) ? '0 : count + 1'b1;
  endfunction

  function automatic index_t next_index(input index_t index);
    return (index == index_t'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic index_t count_index(input count_t count);
    return (count >= count_t'(DEPTH)) ? index_t'(count - count_t'(DEPTH)) : index_t'(count);
  endfunction

  logic [73:0] entries [DEPTH];
  logic [DEPTH-1:0] gated_clk;

  // core side
  count_t     write_count;
  index_t     write_index;
  count_t     write_gray;
  count_t     read_gray_core;
  count_t     read_count_core;
  logic [1:0] reset_history;
  logic       push;
  count_t     write_count_next;
  logic [COUNT_BITS:0] occupancy_held;
  logic [COUNT_BITS:0] occupancy_pushed;
  logic       full_held;
  logic       full_pushed;
  logic [2:0] fill_held;
  logic [2:0] fill_pushed;

  // transmit side
  count_t read_count;
  index_t read_index;
  count_t read_gray;
  count_t write_gray_tx;
  count_t write_count_tx;
  logic   pop;
  count_t read_count_next;

  // write side
  assign push = write_enable && !write_full;
  assign write_count_next = push ? next_count(write_count) : write_count;
  assign read_count_core = from_gray(read_gray_core);

  function automatic logic [COUNT_BITS:0] fill(input count_t written, input count_t read);
    if (written >= read) begin
      return {1'b0, written - read};
    end else begin
      return {1'b0, written} + (COUNT_BITS+1)'(2 * DEPTH) - {1'b0, read};
    end
  endfunction

  // Form the next full flag and fill for both outcomes of the write, so that
  // the write enable only picks between them. The fill counts the entries
  // written up to this cycle against the read pointer as the synchronizer
  // shows it, so it runs up to two entries high, and it saturates at 7,
  // which is all the transmit buffer compares.
  assign occupancy_held = fill(write_count, read_count_core);
  assign occupancy_pushed = fill(next_count(write_count), read_count_core);
  assign full_held = occupancy_held >= (COUNT_BITS+1)'(DEPTH);
  assign full_pushed = occupancy_pushed >= (COUNT_BITS+1)'(DEPTH);
  assign fill_held = (occupancy_held > (COUNT_BITS+1)'(7)) ? 3'd7 : occupancy_held[2:0];
  assign fill_pushed = (occupancy_pushed > (COUNT_BITS+1)'(7)) ? 3'd7 : occupancy_pushed[2:0];

  // Hold the write side in either domain's reset, but clear the pointer only
  // on the third cycle of a core reset, which the transmit side follows to
  // its end. A short transmit reset would end before a cleared pointer
  // crossed back, and the read side would then replay the old entries.
  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[0], clear_core};
    if (reset_core) begin
      write_full <= 1'b1;
      write_fill <= 3'd7;
      if (clear_core && (reset_history == 2'b11)) begin
        write_count <= '0;
        write_index <= '0;
        write_gray <= to_gray('0);
      end
    end else begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
      if (push) begin
        write_index <= next_index(write_index);
      end
      write_full <= push ? full_pushed : full_held;
      write_fill <= push ? fill_pushed : fill_held;
    end
  end

  // entry array, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    mcrs_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push && (write_index == index_t'(entry))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[entry])
    );

    logic [73:0] stored;

    always_ff @(posedge gated_clk[entry]) begin
      stored <= write_entry;
    end

    assign entries[entry] = stored;
  end

  // Leave both pointer synchronizers without reset: the transmit side follows
  // the synchronized write pointer while in reset, and the core side must see
  // the true read pointer as soon as it leaves reset.
  mcrs_sync #(
    .WIDTH (COUNT_BITS)
  ) u_read_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  mcrs_sync #(
    .WIDTH (COUNT_BITS)
  ) u_write_sync (
    .clk   (clk_tx),
    .reset (1'b0),
    .d     (write_gray),
    .q     (write_gray_tx)
  );

  // read side
  assign write_count_tx = from_gray(write_gray_tx);
  assign read_valid = !reset_tx && (read_gray != write_gray_tx);
  assign read_entry = entries[read_index];
  assign pop = read_enable && read_valid;
  assign read_count_next = next_count(read_count);

  // empty the FIFO in reset by following the write pointer
  always_ff @(posedge clk_tx) begin
    if (reset_tx) begin
      read_count <= write_count_tx;
      read_index <= count_index(write_count_tx);
      read_gray <= to_gray(write_count_tx);
    end else if (pop) begin
      read_count <= read_count_next;
      read_index <= next_index(read_index);
      read_gray <= to_gray(read_count_next);
    end
  end

endmodule
