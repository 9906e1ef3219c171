// Configuration and event counters

module mcrs_regs
  import mcrs_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic [7:0]  envelope_max,
  input  logic [1:0]  aligned,
  input  logic        position_loaded,
  input  position_t   tx_position,
  input  logic        count_tx_grants0,
  input  logic        count_tx_grants1,
  input  logic        count_tx_envelopes0,
  input  logic        count_tx_envelopes1,
  input  logic        count_tx_discards0,
  input  logic        count_tx_discards1,
  input  logic        count_tx_underruns0,
  input  logic        count_tx_underruns1,
  input  logic [1:0]  count_tx_late_grants,
  input  logic [1:0]  count_tx_parity_errors,
  input  logic        count_tx_illegal,
  input  logic        count_rx_headers0,
  input  logic        count_rx_headers1,
  input  logic        count_rx_crc_errors0,
  input  logic        count_rx_crc_errors1,
  input  logic        count_rx_position_errors0,
  input  logic        count_rx_position_errors1,
  input  logic [1:0]  count_rx_lost_slots0,
  input  logic [1:0]  count_rx_lost_slots1,
  input  logic        count_rx_restarts0,
  input  logic        count_rx_restarts1,
  input  logic        count_rx_delivered0,
  input  logic        count_rx_delivered1,
  input  logic [1:0]  count_rx_dropped0,
  input  logic [1:0]  count_rx_dropped1,
  input  logic        count_rx_timeouts,
  input  logic [1:0]  count_rx_parity_errors
);

  logic        request_sync;
  logic        take;
  logic        pending;
  logic        served;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic        access_clock;
  logic        write_strobe;
  logic        envelope_clock;
  logic        scratch_clock;
  logic        read_clock;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic [1:0]  tx_events [TX_COUNTERS];
  logic [1:0]  rx_events [RX_COUNTERS];
  logic [31:0] tx_counts [TX_COUNTERS];
  logic [31:0] rx_counts [RX_COUNTERS];

  function automatic logic [7:0] clamp_envelope_max(input logic [7:0] value);
    logic [7:0] result;
    result = value;
    if (value == 8'd0) begin
      result = 8'd1;
    end
    if (value > 8'(ENVELOPE_MAX_LIMIT)) begin
      result = 8'(ENVELOPE_MAX_LIMIT);
    end
    return result;
  endfunction

  // The request synchronizer is not reset. It keeps following the request through
  // a core reset, so an access done before the reset keeps its read data and its
  // served mark until the host drops the request.
  mcrs_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  // take the access one cycle before doing it, so the crossing ends at a flop
  assign take = request_sync && !served && !pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= take;
    end
  end

  mcrs_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= write;
    access_address <= address;
    access_data <= write_data;
  end

  // mark the access done until the request falls
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      served <= 1'b0;
    end else if (pending && !reset) begin
      served <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync && (served || pending);
    end
  end

  // configuration writes
  assign write_strobe = pending && access_write;

  mcrs_clock_gate u_envelope_gate (
    .clk         (clk),
    .enable      (reset || (write_strobe && (access_address == ADDRESS_ENVELOPE_MAX))),
    .test_enable (scan_en),
    .gated_clk   (envelope_clock)
  );

  always_ff @(posedge envelope_clock) begin
    if (reset) begin
      envelope_max <= 8'(ENVELOPE_MAX_DEFAULT);
    end else begin
      envelope_max <= clamp_envelope_max(access_data[7:0]);
    end
  end

  mcrs_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (reset || (write_strobe && (access_address == ADDRESS_SCRATCH))),
    .test_enable (scan_en),
    .gated_clk   (scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (reset) begin
      scratch <= '0;
    end else begin
      scratch <= access_data;
    end
  end

  // counter sources
  assign tx_events[0] = {1'b0, count_tx_grants0};
  assign tx_events[1] = {1'b0, count_tx_grants1};
  assign tx_events[2] = {1'b0, count_tx_envelopes0};
  assign tx_events[3] = {1'b0, count_tx_envelopes1};
  assign tx_events[4] = {1'b0, count_tx_discards0};
  assign tx_events[5] = {1'b0, count_tx_discards1};
  assign tx_events[6] = {1'b0, count_tx_underruns0};
  assign tx_events[7] = {1'b0, count_tx_underruns1};
  assign tx_events[8] = count_tx_late_grants;
  assign tx_events[9] = count_tx_parity_errors;
  assign tx_events[10] = {1'b0, count_tx_illegal};

  assign rx_events[0] = {1'b0, count_rx_headers0};
  assign rx_events[1] = {1'b0, count_rx_headers1};
  assign rx_events[2] = {1'b0, count_rx_crc_errors0};
  assign rx_events[3] = {1'b0, count_rx_crc_errors1};
  assign rx_events[4] = {1'b0, count_rx_position_errors0};
  assign rx_events[5] = {1'b0, count_rx_position_errors1};
  assign rx_events[6] = count_rx_lost_slots0;
  assign rx_events[7] = count_rx_lost_slots1;
  assign rx_events[8] = {1'b0, count_rx_restarts0};
  assign rx_events[9] = {1'b0, count_rx_restarts1};
  assign rx_events[10] = {1'b0, count_rx_delivered0};
  assign rx_events[11] = {1'b0, count_rx_delivered1};
  assign rx_events[12] = count_rx_dropped0;
  assign rx_events[13] = count_rx_dropped1;
  assign rx_events[14] = {1'b0, count_rx_timeouts};
  assign rx_events[15] = count_rx_parity_errors;

  // Count events, wrapping at 32 bits. A counter is clocked only on reset or an
  // event, so its step is two for a pair of events and one otherwise, and a
  // single event line no longer feeds the adder.
  for (genvar index = 0; index < TX_COUNTERS; index++) begin : g_tx_counter
    logic        count_clock;
    logic [31:0] count;

    mcrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (tx_events[index] != '0)),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= (tx_events[index] == 2'b11) ? count + 32'd2 : count + 32'd1;
      end
    end

    assign tx_counts[index] = count;
  end

  for (genvar index = 0; index < RX_COUNTERS; index++) begin : g_rx_counter
    logic        count_clock;
    logic [31:0] count;

    mcrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (rx_events[index] != '0)),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= (rx_events[index] == 2'b11) ? count + 32'd2 : count + 32'd1;
      end
    end

    assign rx_counts[index] = count;
  end

  // read mux, counters before this cycle's increment
  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID: begin
        read_value = BLOCK_ID;
      end
      ADDRESS_ENVELOPE_MAX: begin
        read_value = {24'd0, envelope_max};
      end
      ADDRESS_SCRATCH: begin
        read_value = scratch;
      end
      ADDRESS_STATUS: begin
        read_value = {29'd0, position_loaded, aligned};
      end
      ADDRESS_TX_POSITION: begin
        read_value = 32'(tx_position);
      end
      default: begin
        read_value = '0;
      end
    endcase
    if ((access_address[9:4] == ADDRESS_TX_COUNTERS[9:4]) && (access_address[3:0] < 4'(TX_COUNTERS))) begin
      read_value = tx_counts[access_address[3:0]];
    end
    if (access_address[9:4] == ADDRESS_RX_COUNTERS[9:4]) begin
      read_value = rx_counts[access_address[3:0]];
    end
  end

  // The read data holds through a core reset while the request is up, because the
  // host side may be sampling it at that moment.
  mcrs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((reset && !request_sync) || (pending && !reset && !access_write)),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
