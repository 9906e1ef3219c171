// Transmit egress to the PCS

module mcrs_tx_egress
  import mcrs_pkg::*;
(
  input  logic        clk_tx,
  input  logic        reset_tx,
  input  logic        core_reset_tx,
  input  logic        read_valid,
  input  logic [73:0] read_entry,
  output logic        read_enable,
  output logic        pcs_enable,
  output logic [63:0] pcs_data,
  output logic [7:0]  pcs_ctrl,
  input  logic        clk_core,
  input  logic        reset_core,
  output logic        event_underrun
);

  logic entry_end;
  logic entry_start;
  logic in_burst;
  logic ended;
  logic held;
  logic underrun_toggle;
  logic underrun_core;
  logic underrun_seen;

  assign entry_end = read_entry[73];
  assign entry_start = read_entry[72];

  // Take every entry: send it inside a burst or at a burst start, else drop
  // it. A burst start right after a burst's last entry waits one cycle, so
  // that the enable is low between the bursts.
  assign held = ended && read_entry[72];
  assign read_enable = read_valid && !reset_tx && !held;

  always_ff @(posedge clk_tx) begin
    if (reset_tx) begin
      in_burst <= 1'b0;
      ended <= 1'b0;
      pcs_enable <= 1'b0;
      pcs_data <= IDLE_DATA;
      pcs_ctrl <= IDLE_CTRL;
    end else if (read_valid && (in_burst || (entry_start && !held))) begin
      in_burst <= !entry_end;
      ended <= entry_end;
      pcs_enable <= 1'b1;
      pcs_data <= read_entry[63:0];
      pcs_ctrl <= read_entry[71:64];
    end else if (in_burst) begin
      ended <= 1'b0;
      pcs_enable <= 1'b1;
      pcs_data <= IDLE_DATA;
      pcs_ctrl <= IDLE_CTRL;
    end else begin
      ended <= 1'b0;
      pcs_enable <= 1'b0;
      pcs_data <= IDLE_DATA;
      pcs_ctrl <= IDLE_CTRL;
    end
  end

  // Clear the toggle only with the core reset, which also clears the core
  // side, so a transmit reset alone makes no false edge.
  always_ff @(posedge clk_tx) begin
    if (core_reset_tx) begin
      underrun_toggle <= 1'b0;
    end else if (!reset_tx && in_burst && !read_valid) begin
      underrun_toggle <= !underrun_toggle;
    end
  end

  // underrun toggle into the core
  mcrs_sync u_underrun_sync (
    .clk   (clk_core),
    .reset (reset_core),
    .d     (underrun_toggle),
    .q     (underrun_core)
  );

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      underrun_seen <= 1'b0;
      event_underrun <= 1'b0;
    end else begin
      underrun_seen <= underrun_core;
      event_underrun <= underrun_core ^ underrun_seen;
    end
  end

endmodule
