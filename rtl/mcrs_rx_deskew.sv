// Receive deskew buffer

module mcrs_rx_deskew
  import mcrs_pkg::*;
#(
  parameter bit WRITE_PHASE = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [1:0]  write_kind,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_ctrl,
  input  logic [11:0] write_offset,
  output logic        write_ready,
  output logic        full,
  input  logic        read_take,
  output logic        read_valid,
  output logic [1:0]  read_kind,
  output logic [63:0] read_data,
  output logic [7:0]  read_ctrl,
  output logic [11:0] read_offset,
  output logic        empty,
  output logic        event_parity_error
);

  // The full flag is registered and so one cycle late. Stopping at 252
  // leaves room for the entry in flight and one marker behind it.
  localparam logic [8:0] FULL_LEVEL = 9'd252;

  logic        phase;
  logic        write_now;
  logic        read_now;
  logic        read_issued;
  logic        capture;
  logic        capture_clock;
  logic        fresh;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  fill;
  logic [8:0]  payloads;
  logic        payload_in;
  logic        payload_out;
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [33:0] write_word;
  logic [29:0] write_fields;
  logic [63:0] ram_data;
  logic [33:0] ram_word;
  logic [33:0] read_word;

  // alternate write and read slots
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign write_ready = phase == WRITE_PHASE;
  assign write_now = write_ready && write_valid;
  assign read_now = !write_ready && (write_pointer != read_pointer);

  // The read at each read slot is issued without knowing whether the read
  // register will be free. Its data is kept only if the register is free or
  // taken on the next edge, otherwise the same entry is read again.
  assign capture = read_issued && (!read_valid || read_take);

  assign write_fields = {write_offset, write_kind, byte_parity(write_data), write_ctrl};
  assign write_word = {3'b000, ^write_fields, write_fields};
  assign ram_enable = write_now || read_now;
  assign ram_address = write_ready ? write_pointer[7:0] : read_pointer[7:0];

  mcrs_sram_data u_data (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_ready),
    .address    (ram_address),
    .write_data (write_data),
    .read_data  (ram_data)
  );

  mcrs_sram_ctrl u_ctrl (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_ready),
    .address    (ram_address),
    .write_data (write_word),
    .read_data  (ram_word)
  );

  // ring pointers and fill level
  assign fill = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_issued <= 1'b0;
      read_valid <= 1'b0;
      fresh <= 1'b0;
      full <= 1'b0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (capture) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_issued <= read_now;
      read_valid <= capture || (read_valid && !read_take);
      fresh <= capture;
      full <= fill >= FULL_LEVEL;
    end
  end

  // read register next to the macros
  mcrs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= ram_data;
    read_word <= ram_word;
  end

  assign read_ctrl = read_word[7:0];
  assign read_kind = read_word[17:16];
  assign read_offset = read_word[29:18];

  // Empty means that no payload is held. Headers and markers in the ring
  // never hold back the other channel, and waiting for them to pass the
  // read pipeline would cost the merge several cycles.
  assign payload_in = write_now && (write_kind == KIND_PAYLOAD);
  assign payload_out = read_valid && read_take && (read_kind == KIND_PAYLOAD);

  always_ff @(posedge clk) begin
    if (reset) begin
      payloads <= '0;
    end else if (payload_in && !payload_out) begin
      payloads <= payloads + 1'b1;
    end else if (payload_out && !payload_in) begin
      payloads <= payloads - 1'b1;
    end
  end

  assign empty = payloads == '0;

  // check parity once per entry read
  assign event_parity_error = fresh && ((byte_parity(read_data) != read_word[15:8]) || (^read_word[30:0]) || (read_word[33:31] != '0));

endmodule
