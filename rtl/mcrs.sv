// MCRS top level

module mcrs
  import mcrs_pkg::*;
#(
  parameter int FIFO_DEPTH = 24
) (
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        clk_rx0,
  input  logic        clk_rx1,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_tx_n,
  input  logic        rst_rx0_n,
  input  logic        rst_rx1_n,
  input  logic        rst_reg_n,
  output logic        mac_tx_ready,
  output logic [15:0] mac_tx_llid,
  input  logic        mac_tx_valid,
  input  logic [63:0] mac_tx_data,
  input  logic [7:0]  mac_tx_ctrl,
  output logic        mac_rx_valid,
  output logic [63:0] mac_rx_data,
  output logic [7:0]  mac_rx_ctrl,
  output logic [15:0] mac_rx_llid,
  input  logic        grant_valid,
  output logic        grant_ready,
  input  logic        grant_channel,
  input  logic [19:0] grant_start,
  input  logic [15:0] grant_length,
  input  logic [15:0] grant_llid,
  input  logic        grant_time_load,
  input  logic [19:0] grant_time,
  input  logic        pcs_rx0_valid,
  input  logic [63:0] pcs_rx0_data,
  input  logic [7:0]  pcs_rx0_ctrl,
  input  logic        pcs_rx1_valid,
  input  logic [63:0] pcs_rx1_data,
  input  logic [7:0]  pcs_rx1_ctrl,
  output logic        pcs_tx0_enable,
  output logic [63:0] pcs_tx0_data,
  output logic [7:0]  pcs_tx0_ctrl,
  output logic        pcs_tx1_enable,
  output logic [63:0] pcs_tx1_data,
  output logic [7:0]  pcs_tx1_ctrl,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // domain resets
  logic core_reset;
  logic tx_reset;
  logic rx0_reset;
  logic rx1_reset;
  logic reg_reset;

  // resets seen in the other domain of a crossing
  logic core_reset_tx;
  logic tx_reset_core;
  logic core_reset_rx0;
  logic core_reset_rx1;
  logic rx0_reset_core;
  logic rx1_reset_core;
  logic tx_fifo_reset_core;
  logic tx_fifo_reset_tx;
  logic tx_reset_held;
  logic tx_reset_core_held;
  logic [2:0] tx_reset_tail;
  logic [3:0] tx_reset_core_tail;

  // transmit, core side
  position_t        tx_position;
  logic             tx_advance;
  logic             tx_position_loaded;
  logic [1:0]       head_valid;
  position_t [1:0]  head_start;
  position_t [1:0]  head_end;
  logic [1:0][15:0] head_llid;
  logic [1:0]       head_continued;
  logic [1:0]       head_pop;
  logic [1:0]       event_grant;
  logic             event_zero_grant;
  logic             answer_valid;
  logic [63:0]      answer_data;
  logic [7:0]       answer_ctrl;
  logic             event_illegal;
  logic [1:0]       entry_valid;
  logic [7:0]       entry_index;
  logic [63:0]      entry_data;
  logic [7:0]       entry_ctrl;
  logic             entry_burst_end;
  logic [1:0]       entry_taken;
  logic [1:0][7:0]  buffer_read_index;
  logic [1:0]       header_request_valid;
  logic [1:0][7:0]  header_request_index;
  logic [1:0][15:0] header_request_llid;
  position_t [1:0]  header_request_position;
  logic [1:0][11:0] header_request_length;
  logic [1:0]       header_request_burst_start;
  logic [1:0]       header_request_burst_end;
  logic [1:0]       header_valid;
  logic [1:0][7:0]  header_index;
  logic [1:0][63:0] header_word;
  logic [1:0]       header_burst_start;
  logic [1:0]       header_burst_end;
  logic             event_late_grant;
  logic [1:0]       event_envelope;
  logic [1:0]       cdc_write;
  logic [1:0][73:0] cdc_write_entry;
  logic [1:0]       cdc_full;
  logic [1:0][2:0]  cdc_fill;
  logic [1:0]       event_discard;
  logic [1:0]       event_tx_parity_error;
  logic [1:0]       start_resolved;
  logic [1:0]       start_sent;

  // transmit, clk_tx side
  logic [1:0]       cdc_read_valid;
  logic [1:0][73:0] cdc_read_entry;
  logic [1:0]       cdc_read_enable;
  logic [1:0]       event_underrun;

  // receive
  logic [1:0]       elastic_take;
  logic [1:0]       elastic_valid;
  logic [1:0]       elastic_restart;
  logic [1:0]       elastic_lost;
  logic [1:0][7:0]  elastic_ctrl;
  logic [1:0][63:0] elastic_data;
  logic [1:0]       event_overflow;
  logic [1:0]       deskew_ready;
  logic [1:0]       deskew_full;
  logic [1:0]       deskew_write;
  logic [1:0][1:0]  deskew_write_kind;
  logic [1:0][63:0] deskew_write_data;
  logic [1:0][7:0]  deskew_write_ctrl;
  logic [1:0][11:0] deskew_write_offset;
  logic [1:0][1:0]  channel_state;
  position_t [1:0]  passed_position;
  logic [1:0]       event_header;
  logic [1:0]       event_crc_error;
  logic [1:0]       event_position_error;
  logic [1:0]       event_lost_slot;
  logic [1:0]       event_restart;
  logic [1:0]       event_check_dropped;
  logic [1:0]       deskew_take;
  logic [1:0]       deskew_valid;
  logic [1:0][1:0]  deskew_kind;
  logic [1:0][63:0] deskew_data;
  logic [1:0][7:0]  deskew_ctrl;
  logic [1:0][11:0] deskew_offset;
  logic [1:0]       deskew_empty;
  logic [1:0]       event_rx_parity_error;
  logic [1:0]       event_delivered;
  logic [1:0]       event_merge_dropped;
  logic             event_timeout;

  // register port crossing
  logic        port_request;
  logic        port_write;
  logic [9:0]  port_address;
  logic [31:0] port_write_data;
  logic        port_acknowledge;
  logic [31:0] port_read_data;
  logic [7:0]  envelope_max;
  logic [1:0]  channel_aligned;

  // The chains are stitched in layout, which replaces these ties.
  assign scan_out = '0;

  // synchronize each reset port into its domain
  mcrs_reset_sync u_core_reset_sync (
    .clk          (clk_core),
    .reset_n_port (rst_core_n),
    .reset_n_test (rst_core_n),
    .test_mode    (test_mode),
    .reset        (core_reset)
  );

  mcrs_reset_sync u_tx_reset_sync (
    .clk          (clk_tx),
    .reset_n_port (rst_tx_n),
    .reset_n_test (rst_tx_n),
    .test_mode    (test_mode),
    .reset        (tx_reset)
  );

  mcrs_reset_sync u_rx0_reset_sync (
    .clk          (clk_rx0),
    .reset_n_port (rst_rx0_n),
    .reset_n_test (rst_rx0_n),
    .test_mode    (test_mode),
    .reset        (rx0_reset)
  );

  mcrs_reset_sync u_rx1_reset_sync (
    .clk          (clk_rx1),
    .reset_n_port (rst_rx1_n),
    .reset_n_test (rst_rx1_n),
    .test_mode    (test_mode),
    .reset        (rx1_reset)
  );

  mcrs_reset_sync u_reg_reset_sync (
    .clk          (clk_reg),
    .reset_n_port (rst_reg_n),
    .reset_n_test (rst_reg_n),
    .test_mode    (test_mode),
    .reset        (reg_reset)
  );

  // Carry each domain's synchronized reset, not its port, into the other side of
  // a crossing. The far side then never clears a FIFO that the near side kept.
  // The test bypass takes the near port itself, so that no select passes a
  // register of one domain straight into another.
  mcrs_reset_sync u_core_reset_tx_sync (
    .clk          (clk_tx),
    .reset_n_port (!core_reset),
    .reset_n_test (rst_core_n),
    .test_mode    (test_mode),
    .reset        (core_reset_tx)
  );

  mcrs_reset_sync u_tx_reset_core_sync (
    .clk          (clk_core),
    .reset_n_port (!tx_reset),
    .reset_n_test (rst_tx_n),
    .test_mode    (test_mode),
    .reset        (tx_reset_core)
  );

  mcrs_reset_sync u_core_reset_rx0_sync (
    .clk          (clk_rx0),
    .reset_n_port (!core_reset),
    .reset_n_test (rst_core_n),
    .test_mode    (test_mode),
    .reset        (core_reset_rx0)
  );

  mcrs_reset_sync u_core_reset_rx1_sync (
    .clk          (clk_rx1),
    .reset_n_port (!core_reset),
    .reset_n_test (rst_core_n),
    .test_mode    (test_mode),
    .reset        (core_reset_rx1)
  );

  mcrs_reset_sync u_rx0_reset_core_sync (
    .clk          (clk_core),
    .reset_n_port (!rx0_reset),
    .reset_n_test (rst_rx0_n),
    .test_mode    (test_mode),
    .reset        (rx0_reset_core)
  );

  mcrs_reset_sync u_rx1_reset_core_sync (
    .clk          (clk_core),
    .reset_n_port (!rx1_reset),
    .reset_n_test (rst_rx1_n),
    .test_mode    (test_mode),
    .reset        (rx1_reset_core)
  );

  // Stretch a transmit reset on both sides of the crossings. The core side
  // writes for up to three cycles before it sees the reset, so the read side
  // follows the write pointer for TX_RESET_TAIL clk_tx edges more, until those
  // entries have crossed. The core side then waits TX_RESET_CORE_TAIL cycles
  // more, so that its first entry after the reset crosses only once the read
  // side keeps what it reads.
  always_ff @(posedge clk_tx) begin
    if (tx_reset || core_reset_tx) begin
      tx_reset_tail <= 3'(TX_RESET_TAIL);
    end else if (tx_reset_tail != '0) begin
      tx_reset_tail <= tx_reset_tail - 1'b1;
    end
  end

  assign tx_reset_held = tx_reset || (tx_reset_tail != '0);

  always_ff @(posedge clk_core) begin
    if (core_reset || tx_reset_core) begin
      tx_reset_core_tail <= 4'(TX_RESET_CORE_TAIL);
    end else if (tx_reset_core_tail != '0) begin
      tx_reset_core_tail <= tx_reset_core_tail - 1'b1;
    end
  end

  assign tx_reset_core_held = tx_reset_core || (tx_reset_core_tail != '0);

  // hold both sides of the transmit crossings in either reset
  assign tx_fifo_reset_core = core_reset || tx_reset_core_held;
  assign tx_fifo_reset_tx = tx_reset_held || core_reset_tx;

  // grant port and transmit position
  mcrs_grant_queue u_grant_queue (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .grant_channel  (grant_channel),
    .grant_start    (grant_start),
    .grant_length   (grant_length),
    .grant_llid     (grant_llid),
    .head_valid     (head_valid),
    .head_start     (head_start),
    .head_end       (head_end),
    .head_llid      (head_llid),
    .head_continued (head_continued),
    .pop            (head_pop),
    .event_grant    (event_grant),
    .event_zero_grant (event_zero_grant)
  );

  mcrs_tx_timer u_tx_timer (
    .clk             (clk_core),
    .reset           (core_reset),
    .grant_time_load (grant_time_load),
    .grant_time      (grant_time),
    .position        (tx_position),
    .loaded          (tx_position_loaded),
    .advance         (tx_advance)
  );

  // MAC transmit port
  mcrs_tx_ingress u_tx_ingress (
    .clk           (clk_core),
    .reset         (core_reset),
    .request       (mac_tx_ready),
    .mac_tx_valid  (mac_tx_valid),
    .mac_tx_data   (mac_tx_data),
    .mac_tx_ctrl   (mac_tx_ctrl),
    .answer_valid  (answer_valid),
    .answer_data   (answer_data),
    .answer_ctrl   (answer_ctrl),
    .event_illegal (event_illegal)
  );

  mcrs_tx_alloc u_tx_alloc (
    .clk                        (clk_core),
    .reset                      (core_reset),
    .scan_en                    (scan_en),
    .position                   (tx_position),
    .advance                    (tx_advance),
    .envelope_max               (envelope_max),
    .head_valid                 (head_valid),
    .head_start                 (head_start),
    .head_end                   (head_end),
    .head_llid                  (head_llid),
    .head_continued             (head_continued),
    .pop                        (head_pop),
    .mac_tx_ready               (mac_tx_ready),
    .mac_tx_llid                (mac_tx_llid),
    .answer_valid               (answer_valid),
    .answer_data                (answer_data),
    .answer_ctrl                (answer_ctrl),
    .entry_valid                (entry_valid),
    .entry_index                (entry_index),
    .entry_data                 (entry_data),
    .entry_ctrl                 (entry_ctrl),
    .entry_burst_end            (entry_burst_end),
    .entry_taken                (entry_taken),
    .read_index                 (buffer_read_index),
    .header_request_valid       (header_request_valid),
    .header_request_index       (header_request_index),
    .header_request_llid        (header_request_llid),
    .header_request_position    (header_request_position),
    .header_request_length      (header_request_length),
    .header_request_burst_start (header_request_burst_start),
    .header_request_burst_end   (header_request_burst_end),
    .start_resolved             (start_resolved),
    .start_sent                 (start_sent),
    .event_late_grant           (event_late_grant),
    .event_envelope             (event_envelope)
  );

  mcrs_tx_header u_tx_header (
    .clk                 (clk_core),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .request_valid       (header_request_valid),
    .request_index       (header_request_index),
    .request_llid        (header_request_llid),
    .request_position    (header_request_position),
    .request_length      (header_request_length),
    .request_burst_start (header_request_burst_start),
    .request_burst_end   (header_request_burst_end),
    .header_valid        (header_valid),
    .header_index        (header_index),
    .header_data         (header_word),
    .header_burst_start  (header_burst_start),
    .header_burst_end    (header_burst_end)
  );

  // transmit channel 0
  mcrs_tx_buffer u_tx_buffer0 (
    .clk                (clk_core),
    .reset              (core_reset),
    .tx_reset           (tx_reset_core_held),
    .scan_en            (scan_en),
    .position           (tx_position),
    .entry_valid        (entry_valid[0]),
    .entry_index        (entry_index),
    .entry_data         (entry_data),
    .entry_ctrl         (entry_ctrl),
    .entry_burst_end    (entry_burst_end),
    .entry_taken        (entry_taken[0]),
    .header_valid       (header_valid[0]),
    .header_index       (header_index[0]),
    .header_data        (header_word[0]),
    .header_burst_start (header_burst_start[0]),
    .header_burst_end   (header_burst_end[0]),
    .read_index         (buffer_read_index[0]),
    .cdc_write          (cdc_write[0]),
    .cdc_entry          (cdc_write_entry[0]),
    .cdc_full           (cdc_full[0]),
    .cdc_fill           (cdc_fill[0]),
    .event_discard      (event_discard[0]),
    .event_parity_error (event_tx_parity_error[0]),
    .start_resolved     (start_resolved[0]),
    .start_sent         (start_sent[0])
  );

  mcrs_tx_cdc #(
    .DEPTH (FIFO_DEPTH)
  ) u_tx_cdc0 (
    .clk_core     (clk_core),
    .reset_core   (tx_fifo_reset_core),
    .clear_core   (core_reset),
    .scan_en      (scan_en),
    .write_enable (cdc_write[0]),
    .write_entry  (cdc_write_entry[0]),
    .write_full   (cdc_full[0]),
    .write_fill   (cdc_fill[0]),
    .clk_tx       (clk_tx),
    .reset_tx     (tx_fifo_reset_tx),
    .read_valid   (cdc_read_valid[0]),
    .read_entry   (cdc_read_entry[0]),
    .read_enable  (cdc_read_enable[0])
  );

  mcrs_tx_egress u_tx_egress0 (
    .clk_tx         (clk_tx),
    .reset_tx       (tx_fifo_reset_tx),
    .core_reset_tx  (core_reset_tx),
    .read_valid     (cdc_read_valid[0]),
    .read_entry     (cdc_read_entry[0]),
    .read_enable    (cdc_read_enable[0]),
    .pcs_enable     (pcs_tx0_enable),
    .pcs_data       (pcs_tx0_data),
    .pcs_ctrl       (pcs_tx0_ctrl),
    .clk_core       (clk_core),
    .reset_core     (core_reset),
    .event_underrun (event_underrun[0])
  );

  // transmit channel 1
  mcrs_tx_buffer u_tx_buffer1 (
    .clk                (clk_core),
    .reset              (core_reset),
    .tx_reset           (tx_reset_core_held),
    .scan_en            (scan_en),
    .position           (tx_position),
    .entry_valid        (entry_valid[1]),
    .entry_index        (entry_index),
    .entry_data         (entry_data),
    .entry_ctrl         (entry_ctrl),
    .entry_burst_end    (entry_burst_end),
    .entry_taken        (entry_taken[1]),
    .header_valid       (header_valid[1]),
    .header_index       (header_index[1]),
    .header_data        (header_word[1]),
    .header_burst_start (header_burst_start[1]),
    .header_burst_end   (header_burst_end[1]),
    .read_index         (buffer_read_index[1]),
    .cdc_write          (cdc_write[1]),
    .cdc_entry          (cdc_write_entry[1]),
    .cdc_full           (cdc_full[1]),
    .cdc_fill           (cdc_fill[1]),
    .event_discard      (event_discard[1]),
    .event_parity_error (event_tx_parity_error[1]),
    .start_resolved     (start_resolved[1]),
    .start_sent         (start_sent[1])
  );

  mcrs_tx_cdc #(
    .DEPTH (FIFO_DEPTH)
  ) u_tx_cdc1 (
    .clk_core     (clk_core),
    .reset_core   (tx_fifo_reset_core),
    .clear_core   (core_reset),
    .scan_en      (scan_en),
    .write_enable (cdc_write[1]),
    .write_entry  (cdc_write_entry[1]),
    .write_full   (cdc_full[1]),
    .write_fill   (cdc_fill[1]),
    .clk_tx       (clk_tx),
    .reset_tx     (tx_fifo_reset_tx),
    .read_valid   (cdc_read_valid[1]),
    .read_entry   (cdc_read_entry[1]),
    .read_enable  (cdc_read_enable[1])
  );

  mcrs_tx_egress u_tx_egress1 (
    .clk_tx         (clk_tx),
    .reset_tx       (tx_fifo_reset_tx),
    .core_reset_tx  (core_reset_tx),
    .read_valid     (cdc_read_valid[1]),
    .read_entry     (cdc_read_entry[1]),
    .read_enable    (cdc_read_enable[1]),
    .pcs_enable     (pcs_tx1_enable),
    .pcs_data       (pcs_tx1_data),
    .pcs_ctrl       (pcs_tx1_ctrl),
    .clk_core       (clk_core),
    .reset_core     (core_reset),
    .event_underrun (event_underrun[1])
  );

  // receive channel 0
  mcrs_rx_elastic #(
    .DEPTH (FIFO_DEPTH)
  ) u_rx_elastic0 (
    .clk_rx         (clk_rx0),
    .rx_reset       (rx0_reset),
    .core_reset_rx  (core_reset_rx0),
    .pcs_valid      (pcs_rx0_valid),
    .pcs_data       (pcs_rx0_data),
    .pcs_ctrl       (pcs_rx0_ctrl),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .rx_reset_core  (rx0_reset_core),
    .scan_en        (scan_en),
    .read_take      (elastic_take[0]),
    .read_valid     (elastic_valid[0]),
    .read_restart   (elastic_restart[0]),
    .read_lost      (elastic_lost[0]),
    .read_ctrl      (elastic_ctrl[0]),
    .read_data      (elastic_data[0]),
    .event_overflow (event_overflow[0])
  );

  mcrs_rx_header_check u_rx_header_check0 (
    .clk                  (clk_core),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .rx_reset_core        (rx0_reset_core),
    .entry_valid          (elastic_valid[0]),
    .entry_restart        (elastic_restart[0]),
    .entry_lost           (elastic_lost[0]),
    .entry_ctrl           (elastic_ctrl[0]),
    .entry_data           (elastic_data[0]),
    .entry_take           (elastic_take[0]),
    .deskew_ready         (deskew_ready[0]),
    .deskew_full          (deskew_full[0]),
    .deskew_valid         (deskew_write[0]),
    .deskew_kind          (deskew_write_kind[0]),
    .deskew_data          (deskew_write_data[0]),
    .deskew_ctrl          (deskew_write_ctrl[0]),
    .deskew_offset        (deskew_write_offset[0]),
    .state                (channel_state[0]),
    .passed_position      (passed_position[0]),
    .event_header         (event_header[0]),
    .event_crc_error      (event_crc_error[0]),
    .event_position_error (event_position_error[0]),
    .event_lost_slot      (event_lost_slot[0]),
    .event_restart        (event_restart[0]),
    .event_dropped        (event_check_dropped[0])
  );

  mcrs_rx_deskew #(
    .WRITE_PHASE (1'b0)
  ) u_rx_deskew0 (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .write_valid        (deskew_write[0]),
    .write_kind         (deskew_write_kind[0]),
    .write_data         (deskew_write_data[0]),
    .write_ctrl         (deskew_write_ctrl[0]),
    .write_offset       (deskew_write_offset[0]),
    .write_ready        (deskew_ready[0]),
    .full               (deskew_full[0]),
    .read_take          (deskew_take[0]),
    .read_valid         (deskew_valid[0]),
    .read_kind          (deskew_kind[0]),
    .read_data          (deskew_data[0]),
    .read_ctrl          (deskew_ctrl[0]),
    .read_offset        (deskew_offset[0]),
    .empty              (deskew_empty[0]),
    .event_parity_error (event_rx_parity_error[0])
  );

  // receive channel 1, its deskew slots in the opposite phase
  mcrs_rx_elastic #(
    .DEPTH (FIFO_DEPTH)
  ) u_rx_elastic1 (
    .clk_rx         (clk_rx1),
    .rx_reset       (rx1_reset),
    .core_reset_rx  (core_reset_rx1),
    .pcs_valid      (pcs_rx1_valid),
    .pcs_data       (pcs_rx1_data),
    .pcs_ctrl       (pcs_rx1_ctrl),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .rx_reset_core  (rx1_reset_core),
    .scan_en        (scan_en),
    .read_take      (elastic_take[1]),
    .read_valid     (elastic_valid[1]),
    .read_restart   (elastic_restart[1]),
    .read_lost      (elastic_lost[1]),
    .read_ctrl      (elastic_ctrl[1]),
    .read_data      (elastic_data[1]),
    .event_overflow (event_overflow[1])
  );

  mcrs_rx_header_check u_rx_header_check1 (
    .clk                  (clk_core),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .rx_reset_core        (rx1_reset_core),
    .entry_valid          (elastic_valid[1]),
    .entry_restart        (elastic_restart[1]),
    .entry_lost           (elastic_lost[1]),
    .entry_ctrl           (elastic_ctrl[1]),
    .entry_data           (elastic_data[1]),
    .entry_take           (elastic_take[1]),
    .deskew_ready         (deskew_ready[1]),
    .deskew_full          (deskew_full[1]),
    .deskew_valid         (deskew_write[1]),
    .deskew_kind          (deskew_write_kind[1]),
    .deskew_data          (deskew_write_data[1]),
    .deskew_ctrl          (deskew_write_ctrl[1]),
    .deskew_offset        (deskew_write_offset[1]),
    .state                (channel_state[1]),
    .passed_position      (passed_position[1]),
    .event_header         (event_header[1]),
    .event_crc_error      (event_crc_error[1]),
    .event_position_error (event_position_error[1]),
    .event_lost_slot      (event_lost_slot[1]),
    .event_restart        (event_restart[1]),
    .event_dropped        (event_check_dropped[1])
  );

  mcrs_rx_deskew #(
    .WRITE_PHASE (1'b1)
  ) u_rx_deskew1 (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .write_valid        (deskew_write[1]),
    .write_kind         (deskew_write_kind[1]),
    .write_data         (deskew_write_data[1]),
    .write_ctrl         (deskew_write_ctrl[1]),
    .write_offset       (deskew_write_offset[1]),
    .write_ready        (deskew_ready[1]),
    .full               (deskew_full[1]),
    .read_take          (deskew_take[1]),
    .read_valid         (deskew_valid[1]),
    .read_kind          (deskew_kind[1]),
    .read_data          (deskew_data[1]),
    .read_ctrl          (deskew_ctrl[1]),
    .read_offset        (deskew_offset[1]),
    .empty              (deskew_empty[1]),
    .event_parity_error (event_rx_parity_error[1])
  );

  // MAC receive port
  mcrs_rx_merge u_rx_merge (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .buffer0_valid    (deskew_valid[0]),
    .buffer0_kind     (deskew_kind[0]),
    .buffer0_data     (deskew_data[0]),
    .buffer0_ctrl     (deskew_ctrl[0]),
    .buffer0_offset   (deskew_offset[0]),
    .buffer0_empty    (deskew_empty[0]),
    .buffer0_take     (deskew_take[0]),
    .state0           (channel_state[0]),
    .passed0          (passed_position[0]),
    .line_reset0      (rx0_reset_core),
    .buffer1_valid    (deskew_valid[1]),
    .buffer1_kind     (deskew_kind[1]),
    .buffer1_data     (deskew_data[1]),
    .buffer1_ctrl     (deskew_ctrl[1]),
    .buffer1_offset   (deskew_offset[1]),
    .buffer1_empty    (deskew_empty[1]),
    .buffer1_take     (deskew_take[1]),
    .state1           (channel_state[1]),
    .passed1          (passed_position[1]),
    .line_reset1      (rx1_reset_core),
    .mac_rx_valid     (mac_rx_valid),
    .mac_rx_data      (mac_rx_data),
    .mac_rx_ctrl      (mac_rx_ctrl),
    .mac_rx_llid      (mac_rx_llid),
    .event_delivered0 (event_delivered[0]),
    .event_delivered1 (event_delivered[1]),
    .event_dropped0   (event_merge_dropped[0]),
    .event_dropped1   (event_merge_dropped[1]),
    .event_timeout    (event_timeout)
  );

  // register port and registers
  mcrs_reg_port u_reg_port (
    .clk         (clk_reg),
    .reset       (reg_reset),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (port_request),
    .write       (port_write),
    .address     (port_address),
    .write_data  (port_write_data),
    .acknowledge (port_acknowledge),
    .read_data   (port_read_data)
  );

  assign channel_aligned[0] = (channel_state[0] == RX_ALIGNED);
  assign channel_aligned[1] = (channel_state[1] == RX_ALIGNED);

  mcrs_regs u_regs (
    .clk                       (clk_core),
    .reset                     (core_reset),
    .scan_en                   (scan_en),
    .request                   (port_request),
    .write                     (port_write),
    .address                   (port_address),
    .write_data                (port_write_data),
    .acknowledge               (port_acknowledge),
    .read_data                 (port_read_data),
    .envelope_max              (envelope_max),
    .aligned                   (channel_aligned),
    .position_loaded           (tx_position_loaded),
    .tx_position               (tx_position),
    .count_tx_grants0          (event_grant[0]),
    .count_tx_grants1          (event_grant[1]),
    .count_tx_envelopes0       (event_envelope[0]),
    .count_tx_envelopes1       (event_envelope[1]),
    .count_tx_discards0        (event_discard[0]),
    .count_tx_discards1        (event_discard[1]),
    .count_tx_underruns0       (event_underrun[0]),
    .count_tx_underruns1       (event_underrun[1]),
    .count_tx_late_grants      ({event_zero_grant, event_late_grant}),
    .count_tx_parity_errors    (event_tx_parity_error),
    .count_tx_illegal          (event_illegal),
    .count_rx_headers0         (event_header[0]),
    .count_rx_headers1         (event_header[1]),
    .count_rx_crc_errors0      (event_crc_error[0]),
    .count_rx_crc_errors1      (event_crc_error[1]),
    .count_rx_position_errors0 (event_position_error[0]),
    .count_rx_position_errors1 (event_position_error[1]),
    .count_rx_lost_slots0      ({event_overflow[0], event_lost_slot[0]}),
    .count_rx_lost_slots1      ({event_overflow[1], event_lost_slot[1]}),
    .count_rx_restarts0        (event_restart[0]),
    .count_rx_restarts1        (event_restart[1]),
    .count_rx_delivered0       (event_delivered[0]),
    .count_rx_delivered1       (event_delivered[1]),
    .count_rx_dropped0         ({event_merge_dropped[0], event_check_dropped[0]}),
    .count_rx_dropped1         ({event_merge_dropped[1], event_check_dropped[1]}),
    .count_rx_timeouts         (event_timeout),
    .count_rx_parity_errors    (event_rx_parity_error)
  );

endmodule
