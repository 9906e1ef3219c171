// Receive header checker

module mcrs_rx_header_check
  import mcrs_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        rx_reset_core,
  input  logic        entry_valid,
  input  logic        entry_restart,
  input  logic        entry_lost,
  input  logic [7:0]  entry_ctrl,
  input  logic [63:0] entry_data,
  output logic        entry_take,
  input  logic        deskew_ready,
  input  logic        deskew_full,
  output logic        deskew_valid,
  output logic [1:0]  deskew_kind,
  output logic [63:0] deskew_data,
  output logic [7:0]  deskew_ctrl,
  output logic [11:0] deskew_offset,
  output logic [1:0]  state,
  output position_t   passed_position,
  output logic        event_header,
  output logic        event_crc_error,
  output logic        event_position_error,
  output logic        event_lost_slot,
  output logic        event_restart,
  output logic        event_dropped
);

  localparam logic [2:0] SILENT = 3'(SILENCE_CYCLES + 1);

  logic        aligned;
  position_t   expected;
  logic [11:0] count;
  logic [11:0] remaining;
  logic [2:0]  quiet_cycles;
  logic        marker_pending;
  logic        passed_valid;
  logic        aligned_once;

  logic        out_marker;
  logic        out_entry;
  logic        out_header;
  position_t   out_position;

  logic        slot_clock;
  logic        count_clock;
  logic        passed_clock;
  logic        write;
  logic        write_entry;
  logic        out_free;
  logic        dead;
  logic        dead_loss;

  logic        header;
  logic        idle;
  logic        payload;
  logic        crc_good;
  logic        good_header;
  position_t   header_position;
  logic [11:0] header_length;
  logic        matched;
  logic        steady;
  logic        in_envelope;
  logic        admit_header;
  logic        admit_payload;
  logic        silent_slot;
  logic        continues;
  logic        loss;

  // hand the output register to the deskew buffer, marker first
  assign write = deskew_ready && (out_marker || out_entry);
  assign write_entry = write && !out_marker;
  assign out_free = !(out_marker || out_entry) || (deskew_ready && !(out_marker && out_entry));

  assign deskew_valid = out_marker || out_entry;
  assign deskew_kind = out_marker ? KIND_MARKER : (out_header ? KIND_HEADER : KIND_PAYLOAD);

  // silence and receive reset
  assign dead = (quiet_cycles == SILENT && !entry_valid) || rx_reset_core;
  assign dead_loss = aligned && dead;
  assign entry_take = entry_valid && out_free && !rx_reset_core;

  // classify the slot
  assign header = !entry_lost && is_header(entry_ctrl, entry_data);
  assign idle = !entry_lost && is_idle(entry_ctrl, entry_data);
  assign payload = !entry_lost && !header && !idle;
  assign crc_good = header_crc(entry_data[55:8]) == entry_data[63:56];
  assign good_header = header && crc_good;
  assign header_position = entry_data[43:24];
  assign header_length = entry_data[55:44];
  assign matched = header_position == expected;

  // A restart or lost mark ends the alignment before the slot's own content
  // is looked at, so a good header in a restart slot realigns at once.
  assign steady = aligned && !entry_restart && !entry_lost;
  assign in_envelope = remaining != '0;
  assign admit_header = good_header && !deskew_full;
  assign admit_payload = steady && payload && in_envelope && !deskew_full;
  assign silent_slot = steady && (idle || (payload && !in_envelope));
  assign continues = silent_slot || admit_payload || (steady && good_header && matched && !deskew_full);
  assign loss = aligned && !continues;

  // track alignment and the expected position
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
    end else if (dead) begin
      aligned <= 1'b0;
    end else if (entry_take) begin
      aligned <= admit_header || continues;
    end
  end

  // Clock the registers that change only with a slot. The slot count below
  // is reset, so it has a gate of its own.
  mcrs_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (entry_take),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    expected <= admit_header ? header_position + 1'b1 : expected + 1'b1;
    if (admit_header) begin
      remaining <= header_length;
    end else if (in_envelope) begin
      remaining <= remaining - 1'b1;
    end
  end

  // The slot count is reset because it also fills the unused offset field
  // of a header entry, which the word parity covers.
  mcrs_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (reset || entry_take),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= admit_header ? '0 : count + 1'b1;
    end
  end

  // count core cycles without a slot
  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_cycles <= SILENT;
    end else if (entry_valid) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != SILENT) begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_marker <= 1'b0;
      out_entry <= 1'b0;
      marker_pending <= 1'b0;
    end else if (out_free) begin
      out_marker <= (entry_take && loss) || marker_pending || dead_loss;
      out_entry <= entry_take && (admit_header || admit_payload);
      marker_pending <= 1'b0;
    end else begin
      if (write) begin
        out_marker <= 1'b0;
      end
      if (dead_loss) begin
        marker_pending <= 1'b1;
      end
    end
  end

  // Load the fields only with a slot, so a marker never carries unknown
  // data into the buffer and its parity check.
  always_ff @(posedge slot_clock) begin
    out_header <= header;
    out_position <= header ? header_position : expected;
    deskew_data <= entry_data;
    deskew_ctrl <= entry_ctrl;
    deskew_offset <= count + 1'b1;
  end

  // The passed position moves only when the slot is in the deskew buffer
  // or needs no entry there, so the merge never sees a position ahead of
  // the buffer contents.
  mcrs_clock_gate u_passed_gate (
    .clk         (clk),
    .enable      (reset || (entry_take && silent_slot) || write_entry),
    .test_enable (scan_en),
    .gated_clk   (passed_clock)
  );

  always_ff @(posedge passed_clock) begin
    if (reset) begin
      passed_position <= '0;
    end else if (entry_take && silent_slot) begin
      passed_position <= expected;
    end else begin
      passed_position <= out_position;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      passed_valid <= 1'b0;
    end else if (dead_loss || (entry_take && loss)) begin
      passed_valid <= 1'b0;
    end else if (aligned && ((entry_take && silent_slot) || write_entry)) begin
      passed_valid <= 1'b1;
    end
  end

  // Remember a completed alignment until the next receive or core reset.
  // It is set only once the state shows ALIGNED, so the cycles between a
  // first header and its deskew write still read as STARTING.
  always_ff @(posedge clk) begin
    if (reset || rx_reset_core) begin
      aligned_once <= 1'b0;
    end else if (entry_take && entry_restart) begin
      aligned_once <= 1'b0;
    end else if (aligned && passed_valid) begin
      aligned_once <= 1'b1;
    end
  end

  always_comb begin
    if (dead) begin
      state = RX_DEAD;
    end else if (aligned && passed_valid) begin
      state = RX_ALIGNED;
    end else if (aligned_once) begin
      state = RX_FAULTED;
    end else begin
      state = RX_STARTING;
    end
  end

  // events
  assign event_header = entry_take && admit_header;
  assign event_crc_error = entry_take && header && !crc_good;
  assign event_position_error = entry_take && steady && good_header && !matched;
  assign event_lost_slot = entry_take && entry_lost;
  assign event_restart = entry_take && entry_restart;
  assign event_dropped = entry_take && ((payload && !admit_payload) || (good_header && deskew_full));

endmodule
