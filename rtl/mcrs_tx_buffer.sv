// Transmit envelope buffer

module mcrs_tx_buffer
  import mcrs_pkg::position_t;
  import mcrs_pkg::byte_parity;
  import mcrs_pkg::HEADER_CTRL;
  import mcrs_pkg::RELEASE_LEAD;
  import mcrs_pkg::TX_ENTRY_QUEUE;
  import mcrs_pkg::POSITION_BITS;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        tx_reset,
  input  logic        scan_en,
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
  input  logic [2:0]  cdc_fill,
  output logic        event_discard,
  output logic        event_parity_error,
  output logic        start_resolved,
  output logic        start_sent
);

  localparam int ENTRY_SLOTS = TX_ENTRY_QUEUE;
  localparam int HEADER_SLOTS = 2;
  localparam int PASSED_LEAD = RELEASE_LEAD - 4;
  localparam int GROUP = 8;
  localparam int MARK_GROUPS = 256 / GROUP;
  localparam int RECORDS = 16;
  localparam int RECORD_BITS = $clog2(RECORDS);
  localparam logic [3:0] EGRESS_LEAD = 4'd3;
  localparam int MAP_SLOTS = 128;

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
  word_t       entry_word;
  logic [2:0]  entry_read;
  logic [2:0]  entry_write;
  logic [2:0]  entry_count;
  logic [7:0]  header_queue_index [HEADER_SLOTS];
  logic [63:0] header_queue_data [HEADER_SLOTS];
  word_t       header_queue_word [HEADER_SLOTS];
  word_t       header_word;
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
  logic [255:0] written_lap;
  logic [255:0] header_mark;
  logic [255:0] end_mark;
  logic        write_lap;
  logic        head_written;
  logic [7:0]  read_pointer;
  logic        read_lap;
  logic [8:0]  pointer_next;
  logic [1:0]  pending;
  logic [1:0]  pending_next;

  // read pipeline
  logic        read_returned;
  logic        read_clock;
  logic        head_clock;
  logic        read_checked;
  logic        read_data_valid;
  logic [63:0] read_data;
  word_t       read_word;
  logic [7:0]  returned_address;
  logic [7:0]  read_address;
  logic        read_history;
  logic        held_history;
  logic        history;
  logic        start_reached;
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
  logic [2:0]  head_lead;
  logic        moved;
  logic [2:0]  read_flags;
  logic [2:0]  held_flags;
  logic [2:0]  read_lead;
  logic [2:0]  held_lead;
  logic        fits;
  logic        position_low;
  logic        stepped;
  logic [3:0]  landing;
  logic        drained;

  // skip of a discarded burst
  logic        dropping;
  logic        drop_header;
  logic        drop_end;
  logic        skip_step;
  logic [4:0]  skip_group;
  logic [4:0]  window_group;
  logic [2:0]  skip_offset;
  logic [GROUP-1:0] window_written;
  logic [GROUP-1:0] window_header;
  logic [GROUP-1:0] window_end;
  logic [GROUP-1:0] skip_taken;
  logic [2:0]  skip_stop;
  logic        skip_wrap;
  logic        skip_end;
  logic [GROUP-1:0] ends_ahead;
  logic [5:0]  next_group;
  logic [GROUP-1:0] skipped_headers;
  logic [7:0]  discard_backlog;
  logic [7:0]  backlog_added;
  logic        discard_now;
  logic        discard_pulse;

  // starts of the waiting bursts
  position_t   record_start [RECORDS];
  logic [RECORD_BITS-1:0] record_write;
  logic [RECORD_BITS:0]   record_count;
  logic [7:0]  unrecorded;
  logic        record_push;
  logic        start_passes;
  logic        record_popped;
  logic [RECORD_BITS-1:0] record_first;
  logic [RECORD_BITS-1:0] record_second;
  logic        first_passed;
  logic        second_passed;
  logic        cross_ok;

  logic        skip_cross;

  // waiting starts that the position has not reached
  logic        write_start;
  position_t   start_gap;
  logic        start_ahead;
  logic        start_taken;
  position_t   taken_start;
  logic [7:0]  taken_owner;
  logic        taken_ahead;
  position_t   taken_gap;
  logic        taken_open;
  logic [6:0]  start_slot;
  position_t   newest_start;
  logic [MAP_SLOTS-1:0] map_open;
  logic [MAP_SLOTS-1:0] map_low;
  logic [7:0]  map_owner [MAP_SLOTS];
  logic [MAP_SLOTS-1:0] map_reach;
  logic [6:0]  read_slot;

  // A start counts as passed only once it lies behind the position, read the
  // shorter way round the count. A start far ahead after a load back waits.
  // Form the difference in two halves, with the upper half for both borrows,
  // so that no carry runs the whole width.
  function automatic logic [3:0] position_flags(input position_t start, input position_t now);
    position_t  target;
    logic [10:0] lower;
    logic [9:0]  upper;
    logic [9:0]  upper_borrow;
    position_t  difference;
    target = start - position_t'(PASSED_LEAD);
    lower = {1'b0, target[9:0]} - {1'b0, now[9:0]};
    upper = target[19:10] - now[19:10];
    upper_borrow = target[19:10] + ~now[19:10];
    difference = {lower[10] ? upper_borrow : upper, lower[9:0]};
    return {difference[$bits(position_t)-1] || (difference == '0),
            difference <= position_t'(RELEASE_LEAD - PASSED_LEAD),
            difference[$bits(position_t)-1],
            (difference >= position_t'(RELEASE_LEAD - PASSED_LEAD))
              && !difference[$bits(position_t)-1]};
  endfunction

  // map slots above, below or at a given slot, from two shared decodes
  function automatic logic [MAP_SLOTS-1:0] slots_above(input logic [6:0] slot);
    logic [7:0]  high_above;
    logic [7:0]  high_equal;
    logic [15:0] low_above;
    for (int index = 0; index < 8; index++) begin
      high_above[index] = 3'(index) > slot[6:4];
      high_equal[index] = 3'(index) == slot[6:4];
    end
    for (int index = 0; index < 16; index++) begin
      low_above[index] = 4'(index) > slot[3:0];
    end
    for (int index = 0; index < MAP_SLOTS; index++) begin
      slots_above[index] = high_above[index / 16] || (high_equal[index / 16] && low_above[index % 16]);
    end
  endfunction

  function automatic logic [MAP_SLOTS-1:0] slots_below(input logic [6:0] slot);
    logic [7:0]  high_below;
    logic [7:0]  high_equal;
    logic [15:0] low_below;
    for (int index = 0; index < 8; index++) begin
      high_below[index] = 3'(index) < slot[6:4];
      high_equal[index] = 3'(index) == slot[6:4];
    end
    for (int index = 0; index < 16; index++) begin
      low_below[index] = 4'(index) < slot[3:0];
    end
    for (int index = 0; index < MAP_SLOTS; index++) begin
      slots_below[index] = high_below[index / 16] || (high_equal[index / 16] && low_below[index % 16]);
    end
  endfunction

  function automatic logic [MAP_SLOTS-1:0] slots_at(input logic [6:0] slot);
    logic [7:0]  high_equal;
    logic [15:0] low_equal;
    for (int index = 0; index < 8; index++) begin
      high_equal[index] = 3'(index) == slot[6:4];
    end
    for (int index = 0; index < 16; index++) begin
      low_equal[index] = 4'(index) == slot[3:0];
    end
    for (int index = 0; index < MAP_SLOTS; index++) begin
      slots_at[index] = high_equal[index / 16] && low_equal[index % 16];
    end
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

  // clock each entry slot on its own write
  assign entry_word = control_word(entry_ctrl, entry_data, {entry_burst_end, 2'b00});

  for (genvar slot = 0; slot < ENTRY_SLOTS; slot++) begin : g_entry_slot
    logic        slot_clock;
    logic [7:0]  index;
    logic [63:0] data;
    word_t       word;

    mcrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_valid && (entry_write == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      index <= entry_index;
      data <= entry_data;
      word <= entry_word;
    end

    assign entry_queue_index[slot] = index;
    assign entry_queue_data[slot] = data;
    assign entry_queue_word[slot] = word;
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

  // clock each header slot on its own write
  assign header_word = control_word(HEADER_CTRL, header_data, {header_burst_end, header_burst_start, 1'b1});

  for (genvar slot = 0; slot < HEADER_SLOTS; slot++) begin : g_header_slot
    logic        slot_clock;
    logic [7:0]  index;
    logic [63:0] data;
    word_t       word;

    mcrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_valid && (header_write == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      index <= header_index;
      data <= header_data;
      word <= header_word;
    end

    assign header_queue_index[slot] = index;
    assign header_queue_data[slot] = data;
    assign header_queue_word[slot] = word;
  end

  // pick the access: headers first in a write slot, the armed read in a read slot
  assign write_header = write_slot && (header_count != '0);
  assign write_entry = write_slot && (header_count == '0) && (entry_count != '0);
  assign read_now = !write_slot && read_armed && !dropping;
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

  // Tag each entry with the lap in which the read side will reach it. An
  // entry counts as written while its tag equals the read pointer's lap, so
  // the read and the skip move the pointer without clearing anything: every
  // entry behind the pointer expects the next lap. A reserved header not yet
  // written still stops the read side whatever the write order.
  assign write_lap = read_lap ^ (sram_address < read_pointer);
  assign head_written = written_lap[read_pointer] == read_lap;

  // Clock the tag and the kind of each entry in the skip's groups of eight.
  // The reset must open every gate, because it sets each tag to ones, and a
  // write in a reset cycle still sets the kind.
  for (genvar group = 0; group < MARK_GROUPS; group++) begin : g_mark_group
    logic group_write;
    logic mark_clock;

    assign group_write = sram_write && (sram_address[7:3] == 5'(group));

    mcrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || group_write),
      .test_enable (scan_en),
      .gated_clk   (mark_clock)
    );

    for (genvar slot = 0; slot < GROUP; slot++) begin : g_entry
      localparam int ENTRY = GROUP * group + slot;
      logic selected;

      assign selected = group_write && (sram_address[2:0] == 3'(slot));

      always_ff @(posedge mark_clock) begin
        if (reset) begin
          written_lap[ENTRY] <= 1'b1;
        end else if (selected) begin
          written_lap[ENTRY] <= write_lap;
        end
        if (selected) begin
          header_mark[ENTRY] <= sram_write_ctrl[16];
          end_mark[ENTRY] <= sram_write_ctrl[18];
        end
      end
    end
  end

  // Move the pointer by a read or a skip step. The window select keeps its
  // own copy of the pointer's group, so that the pointer drives fewer loads.
  always_comb begin
    if (read_now) begin
      pointer_next = {read_lap, read_pointer} + 1'b1;
    end else begin
      pointer_next = skip_wrap ? {next_group, 3'd0} : {read_lap, skip_group, skip_stop};
    end
  end

  // Arm the read in the write slot before it. At most two reads are between
  // the macro and the head, which is all the read register and head can hold.
  // No read is armed or made while a skip may move the pointer.
  assign pending_next = pending + 2'(read_now) - 2'(consume);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b1;
      read_armed <= 1'b0;
      read_pointer <= '0;
      read_lap <= 1'b0;
      window_group <= '0;
      pending <= '0;
      read_returned <= 1'b0;
      entry_taken <= 1'b0;
    end else begin
      write_slot <= !write_slot;
      read_armed <= write_slot && head_written && (pending_next < 2'd2) && !dropping;
      if (read_now || skip_step) begin
        {read_lap, read_pointer} <= pointer_next;
        window_group <= pointer_next[7:3];
      end
      pending <= pending_next;
      read_returned <= read_now;
      entry_taken <= write_entry;
    end
  end

  // keep the address of each read beside its data
  always_ff @(posedge clk) begin
    if (read_now) begin
      returned_address <= read_pointer;
    end
  end

  // Skip the rest of a discarded burst once no read is in flight, up to the
  // end of the read pointer's group of eight in a cycle. The skip passes only
  // entries already written and stops after the burst-end entry, so no write
  // of the burst can land behind the pointer, and a burst longer than the ring
  // is skipped as the allocator writes it.
  assign skip_group = read_pointer[7:3];
  assign skip_offset = read_pointer[2:0];
  assign skip_step = dropping && (pending == '0) && !discard_backlog[7] && head_written;
  assign next_group = {read_lap, skip_group} + 1'b1;

  assign window_header = header_mark[GROUP * window_group +: GROUP];
  assign window_end = end_mark[GROUP * window_group +: GROUP];

  // Stop at the first entry after the pointer that is not written or that
  // follows the burst-end entry, or else at the end of the group. Each stop
  // condition is one gate behind the window, and the rest is a priority pick.
  //
  // Once the next start is judged passed from its record, the skip goes on
  // into that burst, and the start is reported as discarded. A window with
  // at most one burst end from the pointer on is then passed up to the first
  // entry not written, and any other step still stops after the end. Both
  // picks are formed side by side, and the choice between them is the last
  // gate.
  always_comb begin
    logic found;
    logic open_found;
    logic [2:0] open_stop;
    logic [2:0] end_stop;
    logic end_found;
    logic end_last;
    logic run_on;
    window_written = ~(written_lap[GROUP * window_group +: GROUP] ^ {GROUP{read_lap}});
    end_found = 1'b0;
    end_stop = '0;
    end_last = 1'b0;
    open_found = 1'b0;
    open_stop = '0;
    for (int slot = 1; slot < GROUP; slot++) begin
      if (!end_found && (slot > int'(skip_offset)) && (!window_written[slot] || window_end[slot-1])) begin
        end_found = 1'b1;
        end_stop = 3'(slot);
        end_last = window_end[slot-1];
      end
      if (!open_found && (slot > int'(skip_offset)) && !window_written[slot]) begin
        open_found = 1'b1;
        open_stop = 3'(slot);
      end
    end
    if (!end_found) begin
      end_last = window_end[GROUP-1];
    end
    for (int slot = 0; slot < GROUP; slot++) begin
      ends_ahead[slot] = window_end[slot] && (slot >= int'(skip_offset));
    end
    run_on = cross_ok && ($countones(ends_ahead) <= 1);
    found = run_on ? open_found : end_found;
    skip_stop = run_on ? open_stop : end_stop;
    skip_end = !run_on && end_last;
    skip_wrap = !found;
    for (int slot = 0; slot < GROUP; slot++) begin
      skip_taken[slot] = (slot >= int'(skip_offset)) && (!found || (slot < int'(skip_stop)));
    end
    skip_cross = run_on ? ((ends_ahead & skip_taken) != '0) : (end_last && cross_ok);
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
  end

  mcrs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_returned),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= sram_read_data;
    read_word <= sram_read_ctrl[19:0];
    read_address <= returned_address;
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

  // Judge both candidates for the head against this cycle's position and
  // register the results. The next cycle takes those of the entry that is
  // then at the head, so no compare lies behind the choice of the head.
  always_ff @(posedge clk) begin
    read_flags <= position_flags(read_data[43:24], position)[2:0];
    held_flags <= position_flags(head_data[43:24], position)[2:0];
    read_lead <= read_data[26:24] - position[2:0];
    held_lead <= head_data[26:24] - position[2:0];
    read_history <= !(map_open[read_slot] && (map_owner[read_slot] == read_address));
  end

  // Keep the history an entry brought to the head. While it waits there, its
  // own compare with the position sees any further pass.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_history <= 1'b0;
    end else begin
      held_history <= history;
    end
  end

  // head entry
  assign move = read_data_valid && (!head_valid || consume);
  assign head_header = head_kind[0];
  assign head_start = head_kind[1];
  assign head_end = head_kind[2];
  assign {release_ok, passed, keep} = moved ? read_flags : held_flags;
  assign head_lead = moved ? read_lead : held_lead;
  assign history = moved ? read_history : held_history;
  assign start_reached = history && head_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      moved <= 1'b0;
    end else begin
      head_valid <= move || (head_valid && !consume);
      moved <= move;
    end
  end

  mcrs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= read_data;
    head_kind <= read_word[18:16];
    head_ctrl <= read_word[7:0];
  end

  // A released header reaches the PCS port on the third clk_tx edge, or one
  // edge after the entries still in the crossing FIFO, whichever is later.
  // Behind a burst's last entry still in the FIFO the egress holds it one
  // edge more for the idle between the bursts, which leaves it at most one
  // slot late, inside the header's window.
  // Send a burst-start header only if that edge comes by its lead, counted
  // from the position of the cycle the lead was taken in. A position that
  // steps at the next edge was already more than half way on, so the header
  // then needs a lead of one more. The core side's fill runs up to two high,
  // which only errs towards a discard.
  always_ff @(posedge clk) begin
    position_low <= position[0];
  end

  assign stepped = position[0] ^ position_low;
  assign landing = (({1'b0, cdc_fill} < EGRESS_LEAD) ? EGRESS_LEAD : {1'b0, cdc_fill} + 4'd1) + 4'(stepped);
  assign fits = landing <= {1'b0, head_lead};

  // Leave the resync once the buffer holds nothing readable, since every
  // entry that the reset found has then been judged.
  assign drained = !head_valid && !read_data_valid && (pending == '0) && !head_written;

  // release, discard and resync
  assign waiting_start = need_start || (head_header && head_start);

  always_comb begin
    consume = 1'b0;
    push = 1'b0;
    discard = 1'b0;
    leave_resync = 1'b0;
    drop_header = 1'b0;
    drop_end = 1'b0;
    if (head_valid) begin
      if (resync) begin
        if (!head_header) begin
          consume = 1'b1;
        end else if (!keep || start_reached) begin
          consume = 1'b1;
          discard = 1'b1;
        end else if (!tx_reset) begin
          leave_resync = 1'b1;
        end
      end else if (dropping) begin
        consume = 1'b1;
        drop_header = head_header;
        drop_end = head_end;
      end else if (waiting_start) begin
        if (!head_header) begin
          consume = 1'b1;
        end else if (passed || start_reached || (release_ok && !fits)) begin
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
      dropping <= 1'b0;
    end else begin
      if (tx_reset) begin
        resync <= 1'b1;
      end else if (leave_resync || drained) begin
        resync <= 1'b0;
      end
      if (leave_resync || discard || (resync && !tx_reset && drained)) begin
        need_start <= 1'b1;
      end else if (push) begin
        need_start <= head_end;
      end
      if (tx_reset || drop_end || (skip_step && skip_end && !cross_ok)) begin
        dropping <= 1'b0;
      end else if (discard && !resync && !head_end) begin
        dropping <= 1'b1;
      end
    end
  end

  // Count every discarded envelope in TX_DISCARDS, one a cycle. A header
  // discarded at the head counts in the next cycle as before, and the headers
  // that a skip passes count from two cycles later, behind any still waiting.
  // The sum is formed from registers alone, and the discard at the head only
  // picks whether one is taken off it.
  assign discard_now = discard || drop_header;
  assign discard_pulse = discard_now || (discard_backlog != '0);
  assign backlog_added = discard_backlog + 8'($countones(skipped_headers));

  always_ff @(posedge clk) begin
    if (reset) begin
      skipped_headers <= '0;
      discard_backlog <= '0;
      event_discard <= 1'b0;
    end else begin
      skipped_headers <= skip_step ? (skip_taken & window_header) : '0;
      discard_backlog <= backlog_added - 8'(!discard_now && (discard_backlog != '0));
      event_discard <= discard_pulse;
    end
  end

  // Record the start of each burst as its first header comes in, while the
  // queue has room and no start before it went unrecorded. Starts leave in
  // order, from the head or by a skip step, so the first record is always
  // the next start after the read pointer. The count drops in the cycle
  // after a start leaves, away from the skip's paths, while the first two
  // records move on at once.
  assign record_push = header_valid && header_burst_start && (unrecorded == '0)
                       && (record_count != (RECORD_BITS+1)'(RECORDS));
  assign start_passes = (consume && head_header && head_start) || (skip_step && skip_cross);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_first <= '0;
      record_second <= RECORD_BITS'(1);
      record_write <= '0;
      record_count <= '0;
      unrecorded <= '0;
      record_popped <= 1'b0;
    end else begin
      if (record_push) begin
        record_write <= record_write + 1'b1;
      end
      if (start_passes && (record_count > (RECORD_BITS+1)'(record_popped))) begin
        record_first <= record_first + 1'b1;
        record_second <= record_second + 1'b1;
      end
      record_count <= record_count + (RECORD_BITS+1)'(record_push)
                      - (RECORD_BITS+1)'(record_popped && (record_count != '0));
      unrecorded <= unrecorded + 8'(header_valid && header_burst_start && !record_push)
                    - 8'(record_popped && (record_count == '0));
      record_popped <= start_passes;
    end
  end

  // clock each start record on its own push
  for (genvar record = 0; record < RECORDS; record++) begin : g_record
    logic      record_clock;
    position_t start;

    mcrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_push && (record_write == RECORD_BITS'(record))),
      .test_enable (scan_en),
      .gated_clk   (record_clock)
    );

    always_ff @(posedge record_clock) begin
      start <= header_data[43:24];
    end

    assign record_start[record] = start;
  end

  // Judge the first two records against this cycle's position, as the head
  // does, and take the second in the cycle after a start leaves. A start
  // that a load back has carried ahead again is not judged passed here, and
  // the skip stops before it, so that the head judges it with its history.
  always_ff @(posedge clk) begin
    first_passed <= position_flags(record_start[record_first], position)[3]
                    && (record_count > (RECORD_BITS+1)'(record_popped));
    second_passed <= position_flags(record_start[record_second], position)[3]
                     && (record_count > (RECORD_BITS+1)'(record_popped) + 1'b1);
  end

  assign cross_ok = record_popped ? second_passed : first_passed;

  // Keep a map of the waiting starts that the position has not reached, one
  // slot for each pair of positions modulo 256, owned by the header's entry.
  // Such starts lie within 224 positions below the newest start and at least
  // two apart, so no two of them share a slot. A later start takes a slot
  // over only once the start there has been reached. A start therefore reads
  // as reached unless it still owns an open slot.
  assign write_start = header_valid && header_burst_start;
  assign start_gap = header_data[43:24] - position;
  assign start_ahead = (start_gap != '0) && !start_gap[POSITION_BITS-1];
  assign read_slot = read_data[31:25];

  // take each burst start into the map in the cycle after its header
  always_ff @(posedge clk) begin
    if (reset) begin
      start_taken <= 1'b0;
    end else begin
      start_taken <= write_start;
    end
    if (write_start) begin
      taken_start <= header_data[43:24];
      taken_owner <= header_index;
      taken_ahead <= start_ahead;
    end
  end

  assign start_slot = taken_start[7:1];
  assign taken_gap = taken_start - position;
  assign taken_open = taken_ahead && (taken_gap != '0) && !taken_gap[POSITION_BITS-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      newest_start <= '0;
    end else if (start_taken) begin
      newest_start <= taken_start;
    end
  end

  // Find the slots whose start this cycle's position reaches. A start d
  // below the newest one is reached when the newest start's lead less d is 0
  // or 2^19 or more. Within 255 below the newest start that is every start
  // from the position down, and at a lead of 2^19 or more every start from
  // the position up, so both runs end at the position's low byte.
  always_comb begin
    position_t lead;
    logic      below;
    logic      far;
    logic      wide;
    logic [MAP_SLOTS-1:0] from_position;
    logic [MAP_SLOTS-1:0] to_newest;
    logic [MAP_SLOTS-1:0] at_position;
    logic [MAP_SLOTS-1:0] up_to_newest;
    lead = newest_start - position;
    below = !lead[POSITION_BITS-1] && (lead[POSITION_BITS-2:8] == '0);
    far = lead[POSITION_BITS-1];
    wide = lead[POSITION_BITS-2:8] != '0;

    // mark the run from the position's low byte up to the newest start's
    from_position = slots_above(position[7:1])
                    | (slots_at(position[7:1]) & (map_low | {MAP_SLOTS{!position[0]}}));
    to_newest = slots_below(newest_start[7:1])
                | (slots_at(newest_start[7:1]) & (~map_low | {MAP_SLOTS{newest_start[0]}}));
    at_position = slots_at(position[7:1]) & ~(map_low ^ {MAP_SLOTS{position[0]}});
    if (position[7:0] <= newest_start[7:0]) begin
      up_to_newest = from_position & to_newest;
    end else begin
      up_to_newest = from_position | to_newest;
    end

    if (below) begin
      map_reach = ~up_to_newest | at_position;
    end else if (far) begin
      map_reach = up_to_newest | {MAP_SLOTS{wide}};
    end else begin
      map_reach = '0;
    end
  end

  // open the slot of a start taken ahead, and close the slots reached
  always_ff @(posedge clk) begin
    if (reset) begin
      map_open <= '0;
    end else if (start_taken) begin
      map_open <= (map_open & ~map_reach & ~slots_at(start_slot)) | (slots_at(start_slot) & {MAP_SLOTS{taken_open}});
    end else begin
      map_open <= map_open & ~map_reach;
    end
  end

  // clock each slot's owner on its own write
  for (genvar slot = 0; slot < MAP_SLOTS; slot++) begin : g_map_slot
    logic       slot_clock;
    logic [7:0] owner;

    mcrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_taken && (start_slot == 7'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      owner <= taken_owner;
      map_low[slot] <= taken_start[0];
    end

    assign map_owner[slot] = owner;
  end

  // Report each burst-start header as it leaves the head, released or
  // discarded, including one dropped in a resync or inside a dropped burst,
  // and each start that a skip step runs over.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_resolved <= 1'b0;
      start_sent <= 1'b0;
    end else begin
      start_resolved <= start_passes;
      start_sent <= push;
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

  // every start that leaves has its record or is counted as unrecorded
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(record_popped && (record_count == '0) && (unrecorded == '0)));
    end
  end

  // every entry is written once a lap
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(sram_write && (written_lap[sram_address] == write_lap)));
    end
  end

`ifndef SYNTHESIS
  // Keep, for each entry that holds a burst start taken, whether the
  // position has reached that start since, and check the map's reading of
  // each start read against it.
  logic [255:0] held_taken;
  logic [255:0] held_reached;

  function automatic logic position_reaches(input position_t start, input position_t now);
    position_t gap;
    gap = start - now;
    return (gap == '0) || gap[POSITION_BITS-1];
  endfunction

  for (genvar entry = 0; entry < 256; entry++) begin : g_held_start
    position_t start;

    always_ff @(posedge clk) begin
      if (reset) begin
        held_taken[entry] <= 1'b0;
      end else if (start_taken && (taken_owner == 8'(entry))) begin
        held_taken[entry] <= 1'b1;
        held_reached[entry] <= !taken_open;
        start <= taken_start;
      end else if (held_taken[entry] && position_reaches(start, position)) begin
        held_reached[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && read_data_valid && (read_word[17:16] == 2'b11) && !parity_error) begin
      assert (held_taken[read_address]
              && (held_reached[read_address] == !(map_open[read_slot] && (map_owner[read_slot] == read_address))))
        else $error("%m: the map reads start %h in entry %0d as %s", read_data[43:24], read_address,
                    held_reached[read_address] ? "waiting, but the position has reached it"
                                               : "reached, but the position has not");
    end
  end

  // Keep the entries passed by the last skip, up to about 128 behind its end,
  // for 32 cycles after its last step. A write there is a late write of the
  // skipped part unless the entry before it already holds the next lap, as it
  // does when the allocator has come round the ring to them.
  logic [7:0] skip_from;
  logic [7:0] skip_to;
  logic [5:0] skip_age;
  logic [7:0] write_before;
  logic       next_lap_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      skip_from <= '0;
      skip_to <= '0;
      skip_age <= 6'd32;
    end else if (skip_step) begin
      if (skip_age == 6'd32) begin
        skip_from <= read_pointer;
      end else if ((read_pointer - skip_from) >= 8'd128) begin
        skip_from <= read_pointer - 8'd64;
      end
      skip_to <= skip_wrap ? {next_group[4:0], 3'd0} : {skip_group, skip_stop};
      skip_age <= '0;
    end else if (skip_age != 6'd32) begin
      skip_age <= skip_age + 1'b1;
    end
  end

  assign write_before = sram_address - 8'd1;
  assign next_lap_write = written_lap[write_before] == (read_lap ^ (write_before < read_pointer));

  always_ff @(posedge clk) begin
    if (!reset && (skip_age != 6'd32)) begin
      assert (!(sram_write && !next_lap_write && ((sram_address - skip_from) < (skip_to - skip_from))));
    end
  end
`endif

endmodule
