// MCRS constants and helpers

package mcrs_pkg;

  // stream format
  localparam logic [7:0]  HEADER_CODE = 8'hE6;
  localparam logic [7:0]  HEADER_CTRL = 8'h01;
  localparam logic [7:0]  IDLE_CTRL = 8'hFF;
  localparam logic [63:0] IDLE_DATA = 64'h0707_0707_0707_0707;
  localparam logic [7:0]  ERROR_CODE = 8'hFE;
  localparam int          POSITION_BITS = 20;

  // transmit timing, in positions and core cycles
  localparam int MAC_ANSWER_LATENCY = 2;
  localparam int AHEAD = 224;
  localparam int MIN_AHEAD = 32;
  localparam int CLOSE_LEAD = 24;
  localparam int NODATA_HOLDOFF = 32;
  localparam int ENVELOPE_MAX_DEFAULT = 192;
  localparam int ENVELOPE_MAX_LIMIT = 200;
  localparam int RELEASE_LEAD = 4;
  localparam int TX_ENTRY_QUEUE = 6;
  localparam int TX_RESET_TAIL = 4;
  localparam int TX_RESET_CORE_TAIL = 12;

  // receive timing
  localparam int SKEW_SPAN = 244;
  localparam int SILENCE_CYCLES = 6;
  localparam int MERGE_WAIT_CYCLES = 625;
  localparam int DELIVERY_IDLE_CYCLES = 10000;

  typedef logic [POSITION_BITS-1:0] position_t;

  // CRC-8, polynomial 0x07, initial value 0, MSB first over data[55:8]
  function automatic logic [7:0] header_crc(input logic [47:0] fields);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int index = 47; index >= 0; index--) begin
      feedback = crc[7] ^ fields[index];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  // a is after b, modulo 2^20
  function automatic logic position_after(input position_t a, input position_t b);
    position_t difference;
    difference = a - b;
    return (difference != '0) && !difference[POSITION_BITS-1];
  endfunction

  // header quantum from its fields
  function automatic logic [63:0] header_data(input logic [15:0] llid, input position_t position,
                                              input logic [11:0] length);
    logic [47:0] fields;
    fields = {length, position, llid};
    return {header_crc(fields), fields, HEADER_CODE};
  endfunction

  function automatic logic is_header(input logic [7:0] ctrl, input logic [63:0] data);
    return (ctrl == HEADER_CTRL) && (data[7:0] == HEADER_CODE);
  endfunction

  function automatic logic is_idle(input logic [7:0] ctrl, input logic [63:0] data);
    return (ctrl == IDLE_CTRL) && (data == IDLE_DATA);
  endfunction

  function automatic logic [7:0] byte_parity(input logic [63:0] data);
    logic [7:0] parity;
    for (int index = 0; index < 8; index++) begin
      parity[index] = ^data[8*index +: 8];
    end
    return parity;
  endfunction

  // register map, word addresses
  localparam logic [31:0] BLOCK_ID = 32'h4D43_5253;
  localparam logic [9:0]  ADDRESS_ID = 10'h000;
  localparam logic [9:0]  ADDRESS_ENVELOPE_MAX = 10'h001;
  localparam logic [9:0]  ADDRESS_SCRATCH = 10'h002;
  localparam logic [9:0]  ADDRESS_STATUS = 10'h003;
  localparam logic [9:0]  ADDRESS_TX_POSITION = 10'h004;
  localparam logic [9:0]  ADDRESS_TX_COUNTERS = 10'h010;
  localparam logic [9:0]  ADDRESS_RX_COUNTERS = 10'h020;
  localparam int          TX_COUNTERS = 11;
  localparam int          RX_COUNTERS = 16;

  // receive channel states seen by the merge
  localparam logic [1:0] RX_DEAD = 2'd0;
  localparam logic [1:0] RX_LIVE = 2'd1;
  localparam logic [1:0] RX_ALIGNED = 2'd2;

  // A LIVE channel is STARTING until it first aligns after a reset, and
  // FAULTED once it has lost an alignment by a fault.
  localparam logic [1:0] RX_STARTING = RX_LIVE;
  localparam logic [1:0] RX_FAULTED = 2'd3;

  // deskew entry kinds
  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

endpackage
