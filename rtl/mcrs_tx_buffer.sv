// Transmit envelope buffer

module mcrs_tx_buffer
  import mcrs_pkg::position_t;
  import mcrs_pkg::byte_parity;
  import mcrs_pkg::HEADER_CTRL;
  import mcrs_pkg::RELEASE_LEAD;
  import mcrs_pkg::TX_ENTRY_QUEUE;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        tx_reset,
  input  position_t   position,
  input  logic        entry_valid,
  input  logic [7:0]  entry_index,
  input  logic [63:0] entry_data,
  input  logic [7:0]  entry_ctrl,
  input  logic        entry_burst_end,
  output logic        entry_taken,
  input  logic        header_valid,
  input  logic [7:0]  header_index,
  input  logic [63:0] header_data,
  input  logic        header_burst_start,
  input  logic        header_burst_end,
  output logic [7:0]  read_index,
  output logic        cdc_write,
  output logic [73:0] cdc_entry,
  input  logic        cdc_full,
  output logic        event_discard,
  output logic        event_parity_error
);

  localparam int ENTRY_SLOTS = TX_ENTRY_QUEUE;
  localparam int HEADER_SLOTS = 2;
  localparam int PASSED_LEAD = RELEASE_LEAD - 4;

  // control word without its upper zero bits
  typedef logic [19:0] word_t;

  function automatic word_t control_word(input logic [7:0] ctrl, input logic [63:0] data,
                                         input logic [2:0] kind);
    logic [18:0] fields;
    fields = {kind, byte_parity(data), ctrl};
    return {^fields, fields};
  endfunction

  // write queues
  logic [7:0]  entry_queue_index [ENTRY_SLOTS];
  logic [63:0] entry_queue_data [ENTRY_SLOTS];
  word_t       entry_queue_word [ENTRY_SLOTS];
  logic [2:0]  entry_read;
  logic [2:0]  entry_write;
  logic [2:0]  entry_count;
  logic [7:0]  header_queue_index [HEADER_SLOTS];
  logic [63:0] header_queue_data [HEADER_SLOTS];
  word_t       header_queue_word [HEADER_SLOTS];
  logic        header_read;
  logic        header_write;
  logic [1:0]  header_count;

  // macro access
  logic        write_slot;
  logic        write_header;
  logic        write_entry;
  logic        read_armed;
  logic        read_now;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [33:0] sram_write_ctrl;
  logic [63:0] sram_read_data;
  // the upper control bits are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] sram_read_ctrl;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] written;
  logic [7:0]  read_pointer;
  logic [1:0]  pending;
  logic [1:0]  pending_next;

  // read pipeline
  logic        read_returned;
  logic        read_checked;
  logic        read_data_valid;
  logic [63:0] read_data;
  word_t       read_word;
  logic        head_valid;
  logic [63:0] head_data;
  logic [2:0]  head_kind;
  logic [7:0]  head_ctrl;
  logic        move;
  logic        head_header;
  logic        head_start;
  logic        head_end;

  // release state
  logic        need_start;
  logic        resync;
  logic        release_ok;
  logic        passed;
  logic        keep;
  logic        waiting_start;
  logic        consume;
  logic        push;
  logic        discard;
  logic        leave_resync;
  logic        parity_error;

  // A start counts as passed only once it lies behind the position, read the
  // shorter way round the count. A start far ahead after a load back waits.
  function automatic logic [2:0] position_flags(input position_t start, input position_t now);
    position_t difference;
    difference = start - now - position_t'(PASSED_LEAD);
    return {difference <= position_t'(RELEASE_LEAD - PASSED_LEAD),
            difference[$bits(position_t)-1],
            (difference >= position_t'(RELEASE_LEAD - PASSED_LEAD))
              && !difference[$bits(position_t)-1]};
  endfunction

  // entry queue
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_read <= '0;
      entry_write <= '0;
      entry_count <= '0;
    end else begin
      if (entry_valid) begin
        entry_write <= (entry_write == 3'(ENTRY_SLOTS - 1)) ? '0 : entry_write + 1'b1;
      end
      if (write_entry) begin
        entry_read <= (entry_read == 3'(ENTRY_SLOTS - 1)) ? '0 : entry_read + 1'b1;
      end
      entry_count <= entry_count + 3'(entry_valid) - 3'(write_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      entry_queue_index[entry_write] <= entry_index;
      entry_queue_data[entry_write] <= entry_data;
      entry_queue_word[entry_write] <= control_word(entry_ctrl, entry_data, {entry_burst_end, 2'b00});
    end
  end

  // header queue
  always_ff @(posedge clk) begin
    if (reset) begin
      header_read <= 1'b0;
      header_write <= 1'b0;
      header_count <= '0;
    end else begin
      if (header_valid) begin
        header_write <= !header_write;
      end
      if (write_header) begin
        header_read <= !header_read;
      end
      header_count <= header_count + 2'(header_valid) - 2'(write_header);
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      header_queue_index[header_write] <= header_index;
      header_queue_data[header_write] <= header_data;
      header_queue_word[header_write] <= control_word(HEADER_CTRL, header_data,
                                                      {header_burst_end, header_burst_start, 1'b1});
    end
  end

  // pick the access: headers first in a write slot, the armed read in a read slot
  assign write_header = write_slot && (header_count != '0);
  assign write_entry = write_slot && (header_count == '0) && (entry_count != '0);
  assign read_now = !write_slot && read_armed;
  assign sram_write = write_header || write_entry;
  assign sram_enable = sram_write || read_now;

  always_comb begin
    if (write_header) begin
      sram_address = header_queue_index[header_read];
      sram_write_data = header_queue_data[header_read];
      sram_write_ctrl = {14'd0, header_queue_word[header_read]};
    end else begin
      sram_address = write_entry ? entry_queue_index[entry_read] : read_pointer;
      sram_write_data = entry_queue_data[entry_read];
      sram_write_ctrl = {14'd0, entry_queue_word[entry_read]};
    end
  end

  mcrs_sram_data u_data (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  mcrs_sram_ctrl u_ctrl (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_ctrl),
    .read_data  (sram_read_ctrl)
  );

  // Mark each entry once written and clear it when read, so that a reserved
  // header not yet written stops the read side whatever the write order.
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
    end else begin
      if (sram_write) begin
        written[sram_address] <= 1'b1;
      end
      if (read_now) begin
        written[read_pointer] <= 1'b0;
      end
    end
  end

  // Arm the read in the write slot before it. At most two reads are between
  // the macro and the head, which is all the read register and head can hold.
  assign pending_next = pending + 2'(read_now) - 2'(consume);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b1;
      read_armed <= 1'b0;
      read_pointer <= '0;
      pending <= '0;
      read_returned <= 1'b0;
      entry_taken <= 1'b0;
    end else begin
      write_slot <= !write_slot;
      read_armed <= write_slot && written[read_pointer] && (pending_next < 2'd2);
      if (read_now) begin
        read_pointer <= read_pointer + 1'b1;
      end
      pending <= pending_next;
      read_returned <= read_now;
      entry_taken <= write_entry;
    end
  end

  assign read_index = read_pointer;

  // register the read data next to the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_valid <= 1'b0;
      read_checked <= 1'b0;
    end else begin
      read_data_valid <= read_returned || (read_data_valid && !move);
      read_checked <= read_returned;
    end
    if (read_returned) begin
      read_data <= sram_read_data;
      read_word <= sram_read_ctrl[19:0];
    end
  end

  // check parity once per entry read, and pass the data on as read
  assign parity_error = (byte_parity(read_data) != read_word[15:8]) || (^read_word != 1'b0);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_parity_error <= 1'b0;
    end else begin
      event_parity_error <= read_checked && parity_error;
    end
  end

  // head entry and its position flags against the transmit position
  assign move = read_data_valid && (!head_valid || consume);
  assign head_header = head_kind[0];
  assign head_start = head_kind[1];
  assign head_end = head_kind[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= move || (head_valid && !consume);
    end
    if (move) begin
      head_data <= read_data;
      head_kind <= read_word[18:16];
      head_ctrl <= read_word[7:0];
      {release_ok, passed, keep} <= position_flags(read_data[43:24], position);
    end else begin
      {release_ok, passed, keep} <= position_flags(head_data[43:24], position);
    end
  end

  // release, discard and resync
  assign waiting_start = need_start || (head_header && head_start);

  always_comb begin
    consume = 1'b0;
    push = 1'b0;
    discard = 1'b0;
    leave_resync = 1'b0;
    if (head_valid) begin
      if (resync) begin
        if (!head_header) begin
          consume = 1'b1;
        end else if (!keep) begin
          consume = 1'b1;
          discard = 1'b1;
        end else if (!tx_reset) begin
          leave_resync = 1'b1;
        end
      end else if (waiting_start) begin
        if (!head_header) begin
          consume = 1'b1;
        end else if (passed) begin
          consume = 1'b1;
          discard = 1'b1;
        end else if (release_ok && !cdc_full) begin
          consume = 1'b1;
          push = 1'b1;
        end
      end else if (!cdc_full) begin
        consume = 1'b1;
        push = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      need_start <= 1'b1;
      resync <= 1'b0;
      event_discard <= 1'b0;
    end else begin
      if (tx_reset) begin
        resync <= 1'b1;
      end else if (leave_resync) begin
        resync <= 1'b0;
      end
      if (leave_resync || discard) begin
        need_start <= 1'b1;
      end else if (push) begin
        need_start <= head_end;
      end
      event_discard <= discard;
    end
  end

  assign cdc_write = push;
  assign cdc_entry = {head_end, waiting_start, head_ctrl, head_data};

  // write queues never overflow: the allocator holds entry credits, and
  // headers of one channel come at most two in three cycles
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(entry_valid && (entry_count == 3'(ENTRY_SLOTS)) && !write_entry));
      assert (!(header_valid && (header_count == 2'(HEADER_SLOTS)) && !write_header));
    end
  end

endmodule
