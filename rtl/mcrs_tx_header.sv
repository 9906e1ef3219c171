// Envelope header builder

module mcrs_tx_header
  import mcrs_pkg::position_t;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [1:0]            request_valid,
  input  logic [1:0][7:0]       request_index,
  input  logic [1:0][15:0]      request_llid,
  input  position_t [1:0]       request_position,
  input  logic [1:0][11:0]      request_length,
  input  logic [1:0]            request_burst_start,
  input  logic [1:0]            request_burst_end,
  output logic [1:0]            header_valid,
  output logic [1:0][7:0]       header_index,
  output logic [1:0][63:0]      header_data,
  output logic [1:0]            header_burst_start,
  output logic [1:0]            header_burst_end
);

  // one lane per channel, since both channels can close in the same cycle
  for (genvar channel = 0; channel < 2; channel++) begin : g_lane
    logic header_clock;

    always_ff @(posedge clk) begin
      if (reset) begin
        header_valid[channel] <= 1'b0;
      end else begin
        header_valid[channel] <= request_valid[channel];
      end
    end

    mcrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_valid[channel]),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
      header_index[channel] <= request_index[channel];
      header_data[channel] <= mcrs_pkg::header_data(request_llid[channel], request_position[channel],
                                                    request_length[channel]);
      header_burst_start[channel] <= request_burst_start[channel];
      header_burst_end[channel] <= request_burst_end[channel];
    end
  end

endmodule
