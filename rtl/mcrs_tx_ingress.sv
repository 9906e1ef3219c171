// MAC transmit answer register

module mcrs_tx_ingress
  import mcrs_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        request,
  input  logic        mac_tx_valid,
  input  logic [63:0] mac_tx_data,
  input  logic [7:0]  mac_tx_ctrl,
  output logic        answer_valid,
  output logic [63:0] answer_data,
  output logic [7:0]  answer_ctrl,
  output logic        event_illegal
);

  logic [2:0]  request_delay;
  logic        valid_port;
  logic [63:0] data_port;
  logic [7:0]  ctrl_port;
  logic        expected;
  logic        illegal;

  // register the port first
  always_ff @(posedge clk) begin
    if (reset) begin
      request_delay <= '0;
      valid_port <= 1'b0;
    end else begin
      request_delay <= {request_delay[1:0], request};
      valid_port <= mac_tx_valid;
    end
    data_port <= mac_tx_data;
    ctrl_port <= mac_tx_ctrl;
  end

  // only cycles that answer a request count
  assign expected = request_delay[2] && valid_port;
  assign illegal = is_header(ctrl_port, data_port);

  // replace the header code of an illegal quantum
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
      event_illegal <= 1'b0;
    end else begin
      answer_valid <= expected;
      event_illegal <= expected && illegal;
    end
    answer_data <= illegal ? {data_port[63:8], ERROR_CODE} : data_port;
    answer_ctrl <= ctrl_port;
  end

endmodule
