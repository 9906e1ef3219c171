// Register port, host side

module mcrs_reg_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        write,
  output logic [9:0]  address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic request_in;
  logic acknowledge_sync;
  logic dropped;
  logic start_access;
  logic complete_access;
  logic cancel_access;
  logic drop_request;
  logic drop_ack;

  // host inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // The host holds these stable from reg_req to reg_ack, and the core copies them
  // before it acknowledges, so the input flops double as the crossing registers.
  always_ff @(posedge clk) begin
    write <= reg_write;
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // acknowledge from the core
  mcrs_sync u_acknowledge_sync (
    .clk   (clk),
    .reset (reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Walk {reg_ack, request} through 00, 01, 11, 10. A new request waits for the
  // core's acknowledge of the last one to fall, also after a reset of this side.
  // A request dropped before reg_ack has risen still completes in the core, but
  // returns to 00 with reg_ack low, so a request raised meanwhile never takes the
  // old acknowledge as its own.
  assign start_access = !request && !reg_ack && request_in && !acknowledge_sync;
  assign complete_access = request && !reg_ack && acknowledge_sync && request_in && !dropped;
  assign cancel_access = request && !reg_ack && acknowledge_sync && (!request_in || dropped);
  assign drop_request = request && reg_ack && !request_in;
  assign drop_ack = !request && reg_ack && !acknowledge_sync;

  // note a request dropped while its access is under way
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= 1'b0;
    end else begin
      dropped <= request && !reg_ack && !cancel_access && (dropped || !request_in);
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start_access) begin
        request <= 1'b1;
      end
      if (cancel_access || drop_request) begin
        request <= 1'b0;
      end
      if (complete_access) begin
        reg_ack <= 1'b1;
      end
      if (drop_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // capture the read data with the acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rdata <= '0;
    end else if (complete_access && !write) begin
      reg_rdata <= read_data;
    end
  end

endmodule
