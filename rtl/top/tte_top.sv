// Latten-TTE top level

module tte_top (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         rx_clk_0,
  input  logic         rx_rst_n_0,
  input  logic [31:0]  rx_data_0,
  input  logic         rx_valid_0,
  input  logic         rx_clk_1,
  input  logic         rx_rst_n_1,
  input  logic [31:0]  rx_data_1,
  input  logic         rx_valid_1,
  input  logic         rx_clk_2,
  input  logic         rx_rst_n_2,
  input  logic [31:0]  rx_data_2,
  input  logic         rx_valid_2,
  input  logic         rx_clk_3,
  input  logic         rx_rst_n_3,
  input  logic [31:0]  rx_data_3,
  input  logic         rx_valid_3,
  input  logic         rx_clk_4,
  input  logic         rx_rst_n_4,
  input  logic [31:0]  rx_data_4,
  input  logic         rx_valid_4,
  input  logic         rx_clk_5,
  input  logic         rx_rst_n_5,
  input  logic [31:0]  rx_data_5,
  input  logic         rx_valid_5,
  input  logic         rx_clk_6,
  input  logic         rx_rst_n_6,
  input  logic [31:0]  rx_data_6,
  input  logic         rx_valid_6,
  input  logic         rx_clk_7,
  input  logic         rx_rst_n_7,
  input  logic [31:0]  rx_data_7,
  input  logic         rx_valid_7,
  input  logic         msg_in_valid,
  output logic         msg_in_ready,
  input  logic [127:0] msg_in_data,
  output logic         msg_out_valid,
  input  logic         msg_out_ready,
  output logic [127:0] msg_out_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic [63:0]  tod_in_time,
  input  logic         tod_in_strobe,
  output logic [47:0]  corr_out_word,
  output logic [2:0]   corr_out_peer,
  output logic         corr_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched when they are inserted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  logic           core_rst_n_sync;
  logic           ring_rst_n_sync;
  logic           ring_rst_n_core;
  logic [7:0]     rx_rst_n_core;
  logic [7:0]     rx_rst_n_east;

  logic [7:0]     peer_gate_enable;
  logic [7:0]     peer_gate_open;
  logic           corr_gate_enable;
  logic           corr_gate_open;
  logic           servo_gate_enable;
  logic           servo_gate_open;
  logic           msg_gate_enable;
  logic           msg_gate_open;
  logic [7:0]     peer_clk;
  logic           corr_clk;
  logic           servo_clk;
  logic           msg_clk;

  logic [7:0]     ring_data [9];
  logic [8:0]     ring_valid;
  logic [7:0]     reg_address;
  logic [15:0]    reg_read_data;
  logic           reg_read;
  logic           reg_write;
  logic [15:0]    reg_write_data;
  logic           reg_apply;

  logic [15:0]    slot_period;
  logic [127:0]   slot_offset;
  logic [7:0]     peer_enable;
  logic [15:0]    cross_latency;
  logic [15:0]    kp_time;
  logic [15:0]    ki_time;
  logic [15:0]    kp_phase;
  logic [15:0]    ki_phase;
  logic [7:0]     half_turn;
  logic [7:0]     half_turn_set;

  logic [63:0]    tod;
  logic           time_valid;
  logic [7:0]     epoch;

  logic [7:0]     rpt_valid;
  logic [7:0]     rpt_ready;
  logic [63:0]    rpt_data [8];
  logic [7:0]     rpt_last;
  logic [7:0]     win_valid;
  logic [31:0]    win_event;
  logic [7:0]     win_busy;
  logic [127:0]   srv_mu;
  logic [7:0]     cfg_pending;
  logic [7:0]     rx_beat;
  // Partition scan outputs are stitched when the chains are inserted
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]     peer_scan_out [8];
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0]     write_valid;
  logic [7:0]     write_address [8];
  logic [63:0]    write_data [8];
  logic [7:0]     summary_valid;
  logic [511:0]   summary_data;
  logic [7:0]     collector_busy;
  logic [7:0]     corr_read_request;
  logic [7:0]     corr_read_address;
  logic [7:0]     corr_read_valid;
  logic [511:0]   corr_read_data;
  logic           corr_read_pending;

  logic [1:0]     ts_write_select;
  logic [5:0]     ts_write_address;
  logic [1:0]     ts_read_request;
  logic [5:0]     ts_read_address;
  logic [1:0]     ts_read_valid;
  logic [511:0]   ts_read_data;

  logic           msg_offered;
  logic [2:0]     msg_peer;
  logic [3:0]     msg_exchange;
  logic [63:0]    msg_t1;
  logic [63:0]    msg_t2;
  logic [63:0]    msg_t3;
  logic [15:0]    msg_phase;
  logic [15:0]    msg_magnitude;
  logic           msg_hold;
  logic [7:0]     msg_epoch;
  logic           msg_park_full;
  logic           msg_in_seen;
  logic           top_cfg_copy;
  logic           exchange_pending;
  logic           msg_busy;

  logic [511:0]   cmd_time;
  logic [63:0]    cmd_epoch;
  logic [127:0]   cmd_mu;
  logic           meas_valid;
  logic           meas_taken;
  logic [2:0]     meas_peer;
  logic [3:0]     meas_exchange;
  logic [63:0]    meas_t4;
  logic [15:0]    meas_phase;
  logic [12:0]    meas_magnitude;
  logic           ts_write_valid;
  logic [2:0]     ts_write_peer;
  logic [3:0]     ts_write_exchange;
  logic [255:0]   ts_write_data;
  logic           servo_ready;
  logic           update_valid;
  logic [2:0]     update_peer;
  logic [47:0]    update_time_error;
  logic [15:0]    update_phase_error;
  logic           update_phase_enable;
  logic           servo_corr_out_valid;
  logic [47:0]    servo_corr_out_word;
  logic [2:0]     servo_corr_out_peer;
  logic           corr_port_valid;
  logic [47:0]    corr_port_word;
  logic [2:0]     corr_port_peer;
  logic           mu_valid;
  logic [2:0]     mu_peer;
  logic [15:0]    mu_value;

  // Synchronize resets
  tte_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  tte_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_rst_n_sync)
  );

  tte_reset_sync u_ring_reset_core_sync (
    .clk        (clk_core),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_rst_n_core)
  );

  // Synchronize each rx reset from its partition's east edge
  // The partition passes the raw rx reset across its strip, where the top has no rows for a buffer.
  tte_reset_sync u_rx_reset_core_sync_0 (
    .clk        (clk_core),
    .rst_n      (rx_rst_n_east[0]),
    .rst_n_sync (rx_rst_n_core[0])
  );

  tte_reset_sync u_rx_reset_core_sync_1 (
    .clk        (clk_core),
    .rst_n      (rx_rst_n_east[1]),
    .rst_n_sync (rx_rst_n_core[1])
  );

  tte_reset_sync u_rx_reset_core_sync_2 (
    .clk        (clk_core),
    .rst_n      (rx_rst_n_east[2]),
    .rst_n_sync (rx_rst_n_core[2])
  );

  tte_reset_sync u_rx_reset_core_sync_3 (
    .clk        (clk_core),
    .rst_n      (rx_rst_n_east[3]),
    .rst_n_sync (rx_rst_n_core[3])
  );

  tte_reset_sync u_rx_reset_core_sync_4 (
    .clk        (clk_core),
    .rst_n      (rx_rst_n_east[4]),
    .rst_n_sync (rx_rst_n_core[4])
  );

  tte_reset_sync u_rx_reset_core_sync_5 (
    .clk        (clk_core),
    .rst_n      (rx_rst_n_east[5]),
    .rst_n_sync (rx_rst_n_core[5])
  );

  tte_reset_sync u_rx_reset_core_sync_6 (
    .clk        (clk_core),
    .rst_n      (rx_rst_n_east[6]),
    .rst_n_sync (rx_rst_n_core[6])
  );

  tte_reset_sync u_rx_reset_core_sync_7 (
    .clk        (clk_core),
    .rst_n      (rx_rst_n_east[7]),
    .rst_n_sync (rx_rst_n_core[7])
  );

  // Gate the regional clocks
  tte_clock_gate u_gate_peer_0 (
    .clk         (clk_core),
    .enable      (peer_gate_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (peer_clk[0])
  );

  tte_clock_gate u_gate_peer_1 (
    .clk         (clk_core),
    .enable      (peer_gate_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (peer_clk[1])
  );

  tte_clock_gate u_gate_peer_2 (
    .clk         (clk_core),
    .enable      (peer_gate_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (peer_clk[2])
  );

  tte_clock_gate u_gate_peer_3 (
    .clk         (clk_core),
    .enable      (peer_gate_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (peer_clk[3])
  );

  tte_clock_gate u_gate_peer_4 (
    .clk         (clk_core),
    .enable      (peer_gate_enable[4]),
    .test_enable (test_mode),
    .gated_clk   (peer_clk[4])
  );

  tte_clock_gate u_gate_peer_5 (
    .clk         (clk_core),
    .enable      (peer_gate_enable[5]),
    .test_enable (test_mode),
    .gated_clk   (peer_clk[5])
  );

  tte_clock_gate u_gate_peer_6 (
    .clk         (clk_core),
    .enable      (peer_gate_enable[6]),
    .test_enable (test_mode),
    .gated_clk   (peer_clk[6])
  );

  tte_clock_gate u_gate_peer_7 (
    .clk         (clk_core),
    .enable      (peer_gate_enable[7]),
    .test_enable (test_mode),
    .gated_clk   (peer_clk[7])
  );

  tte_clock_gate u_gate_corr (
    .clk         (clk_core),
    .enable      (corr_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (corr_clk)
  );

  tte_clock_gate u_gate_servo (
    .clk         (clk_core),
    .enable      (servo_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (servo_clk)
  );

  tte_clock_gate u_gate_msg (
    .clk         (clk_core),
    .enable      (msg_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (msg_clk)
  );

  // Schedule windows and enables
  tte_scheduler u_scheduler (
    .clk               (clk_core),
    .rst_n             (core_rst_n_sync),
    .ring_rst_n        (ring_rst_n_core),
    .rx_rst_n          (rx_rst_n_core),
    .slot_period       (slot_period),
    .slot_offset       (slot_offset),
    .peer_enable       (peer_enable),
    .tod               (tod),
    .epoch             (epoch),
    .rx_beat           (rx_beat),
    .cfg_pending       (cfg_pending),
    .win_busy          (win_busy),
    .rpt_valid         (rpt_valid),
    .win_valid         (win_valid),
    .win_event         (win_event),
    .srv_mu            (srv_mu),
    .cmd_time          (cmd_time),
    .cmd_epoch         (cmd_epoch),
    .cmd_mu            (cmd_mu),
    .mu_valid          (mu_valid),
    .mu_peer           (mu_peer),
    .mu_value          (mu_value),
    .msg_in_valid      (msg_in_valid),
    .msg_in_seen       (msg_in_seen),
    .top_cfg_copy      (top_cfg_copy),
    .collector_busy    (collector_busy),
    .corr_read_pending (corr_read_pending),
    .exchange_pending  (exchange_pending),
    .msg_busy          (msg_busy),
    .servo_ready       (servo_ready),
    .update_valid      (update_valid),
    .meas_valid        (meas_valid),
    .ts_write_valid    (ts_write_valid),
    .corr_out_valid    (servo_corr_out_valid),
    .peer_gate_enable  (peer_gate_enable),
    .peer_gate_open    (peer_gate_open),
    .corr_gate_enable  (corr_gate_enable),
    .corr_gate_open    (corr_gate_open),
    .servo_gate_enable (servo_gate_enable),
    .servo_gate_open   (servo_gate_open),
    .msg_gate_enable   (msg_gate_enable),
    .msg_gate_open     (msg_gate_open)
  );

  // Keep the time of day
  tte_tod u_tod (
    .clk           (clk_core),
    .rst_n         (core_rst_n_sync),
    .tod_in_time   (tod_in_time),
    .tod_in_strobe (tod_in_strobe),
    .tod           (tod),
    .time_valid    (time_valid),
    .epoch         (epoch)
  );

  // Enter the ring
  tte_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n_sync),
    .port_rst_n     (ring_rst_n),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .out_data       (ring_data[0]),
    .out_valid      (ring_valid[0]),
    .reg_address    (reg_address),
    .reg_read_data  (reg_read_data),
    .reg_read       (reg_read),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_apply      (reg_apply)
  );

  tte_top_config u_config (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n_sync),
    .ring_port_rst_n (ring_rst_n),
    .reg_address     (reg_address),
    .reg_read_data   (reg_read_data),
    .reg_read        (reg_read),
    .reg_write       (reg_write),
    .reg_write_data  (reg_write_data),
    .reg_apply       (reg_apply),
    .clk             (clk_core),
    .rst_n           (core_rst_n_sync),
    .core_port_rst_n (core_rst_n),
    .slot_period     (slot_period),
    .slot_offset     (slot_offset),
    .peer_enable     (peer_enable),
    .cross_latency   (cross_latency),
    .kp_time         (kp_time),
    .ki_time         (ki_time),
    .kp_phase        (kp_phase),
    .ki_phase        (ki_phase),
    .half_turn       (half_turn),
    .half_turn_set   (half_turn_set),
    .copy            (top_cfg_copy)
  );

  // Leave the ring after the last partition
  assign ring_out_data = ring_data[8];
  assign ring_out_valid = ring_valid[8];

  // Place the partitions
  tte_peer u_peer_0 (
    .clk_core       (peer_clk[0]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk_0),
    .rx_rst_n       (rx_rst_n_0),
    .rx_data        (rx_data_0),
    .rx_valid       (rx_valid_0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .rpt_valid      (rpt_valid[0]),
    .rpt_ready      (rpt_ready[0]),
    .rpt_data       (rpt_data[0]),
    .rpt_last       (rpt_last[0]),
    .srv_mu         (srv_mu[15:0]),
    .win_valid      (win_valid[0]),
    .win_event      (win_event[3:0]),
    .win_busy       (win_busy[0]),
    .cfg_pending    (cfg_pending[0]),
    .rx_beat        (rx_beat[0]),
    .rx_rst_n_east  (rx_rst_n_east[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (peer_scan_out[0])
  );

  tte_peer u_peer_1 (
    .clk_core       (peer_clk[1]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk_1),
    .rx_rst_n       (rx_rst_n_1),
    .rx_data        (rx_data_1),
    .rx_valid       (rx_valid_1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .rpt_valid      (rpt_valid[1]),
    .rpt_ready      (rpt_ready[1]),
    .rpt_data       (rpt_data[1]),
    .rpt_last       (rpt_last[1]),
    .srv_mu         (srv_mu[31:16]),
    .win_valid      (win_valid[1]),
    .win_event      (win_event[7:4]),
    .win_busy       (win_busy[1]),
    .cfg_pending    (cfg_pending[1]),
    .rx_beat        (rx_beat[1]),
    .rx_rst_n_east  (rx_rst_n_east[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (peer_scan_out[1])
  );

  tte_peer u_peer_2 (
    .clk_core       (peer_clk[2]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk_2),
    .rx_rst_n       (rx_rst_n_2),
    .rx_data        (rx_data_2),
    .rx_valid       (rx_valid_2),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .rpt_valid      (rpt_valid[2]),
    .rpt_ready      (rpt_ready[2]),
    .rpt_data       (rpt_data[2]),
    .rpt_last       (rpt_last[2]),
    .srv_mu         (srv_mu[47:32]),
    .win_valid      (win_valid[2]),
    .win_event      (win_event[11:8]),
    .win_busy       (win_busy[2]),
    .cfg_pending    (cfg_pending[2]),
    .rx_beat        (rx_beat[2]),
    .rx_rst_n_east  (rx_rst_n_east[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (peer_scan_out[2])
  );

  tte_peer u_peer_3 (
    .clk_core       (peer_clk[3]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk_3),
    .rx_rst_n       (rx_rst_n_3),
    .rx_data        (rx_data_3),
    .rx_valid       (rx_valid_3),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .rpt_valid      (rpt_valid[3]),
    .rpt_ready      (rpt_ready[3]),
    .rpt_data       (rpt_data[3]),
    .rpt_last       (rpt_last[3]),
    .srv_mu         (srv_mu[63:48]),
    .win_valid      (win_valid[3]),
    .win_event      (win_event[15:12]),
    .win_busy       (win_busy[3]),
    .cfg_pending    (cfg_pending[3]),
    .rx_beat        (rx_beat[3]),
    .rx_rst_n_east  (rx_rst_n_east[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (peer_scan_out[3])
  );

  tte_peer u_peer_4 (
    .clk_core       (peer_clk[4]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk_4),
    .rx_rst_n       (rx_rst_n_4),
    .rx_data        (rx_data_4),
    .rx_valid       (rx_valid_4),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_valid (ring_valid[5]),
    .rpt_valid      (rpt_valid[4]),
    .rpt_ready      (rpt_ready[4]),
    .rpt_data       (rpt_data[4]),
    .rpt_last       (rpt_last[4]),
    .srv_mu         (srv_mu[79:64]),
    .win_valid      (win_valid[4]),
    .win_event      (win_event[19:16]),
    .win_busy       (win_busy[4]),
    .cfg_pending    (cfg_pending[4]),
    .rx_beat        (rx_beat[4]),
    .rx_rst_n_east  (rx_rst_n_east[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (peer_scan_out[4])
  );

  tte_peer u_peer_5 (
    .clk_core       (peer_clk[5]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk_5),
    .rx_rst_n       (rx_rst_n_5),
    .rx_data        (rx_data_5),
    .rx_valid       (rx_valid_5),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_valid (ring_valid[6]),
    .rpt_valid      (rpt_valid[5]),
    .rpt_ready      (rpt_ready[5]),
    .rpt_data       (rpt_data[5]),
    .rpt_last       (rpt_last[5]),
    .srv_mu         (srv_mu[95:80]),
    .win_valid      (win_valid[5]),
    .win_event      (win_event[23:20]),
    .win_busy       (win_busy[5]),
    .cfg_pending    (cfg_pending[5]),
    .rx_beat        (rx_beat[5]),
    .rx_rst_n_east  (rx_rst_n_east[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (peer_scan_out[5])
  );

  tte_peer u_peer_6 (
    .clk_core       (peer_clk[6]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk_6),
    .rx_rst_n       (rx_rst_n_6),
    .rx_data        (rx_data_6),
    .rx_valid       (rx_valid_6),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_out_data  (ring_data[7]),
    .ring_out_valid (ring_valid[7]),
    .rpt_valid      (rpt_valid[6]),
    .rpt_ready      (rpt_ready[6]),
    .rpt_data       (rpt_data[6]),
    .rpt_last       (rpt_last[6]),
    .srv_mu         (srv_mu[111:96]),
    .win_valid      (win_valid[6]),
    .win_event      (win_event[27:24]),
    .win_busy       (win_busy[6]),
    .cfg_pending    (cfg_pending[6]),
    .rx_beat        (rx_beat[6]),
    .rx_rst_n_east  (rx_rst_n_east[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (peer_scan_out[6])
  );

  tte_peer u_peer_7 (
    .clk_core       (peer_clk[7]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk_7),
    .rx_rst_n       (rx_rst_n_7),
    .rx_data        (rx_data_7),
    .rx_valid       (rx_valid_7),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_data[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_out_data  (ring_data[8]),
    .ring_out_valid (ring_valid[8]),
    .rpt_valid      (rpt_valid[7]),
    .rpt_ready      (rpt_ready[7]),
    .rpt_data       (rpt_data[7]),
    .rpt_last       (rpt_last[7]),
    .srv_mu         (srv_mu[127:112]),
    .win_valid      (win_valid[7]),
    .win_event      (win_event[31:28]),
    .win_busy       (win_busy[7]),
    .cfg_pending    (cfg_pending[7]),
    .rx_beat        (rx_beat[7]),
    .rx_rst_n_east  (rx_rst_n_east[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (peer_scan_out[7])
  );

  // Collect the reports
  tte_collector u_collector_0 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .peer_open     (peer_gate_open[0]),
    .rpt_valid     (rpt_valid[0]),
    .rpt_ready     (rpt_ready[0]),
    .rpt_data      (rpt_data[0]),
    .rpt_last      (rpt_last[0]),
    .write_valid   (write_valid[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .summary_valid (summary_valid[0]),
    .summary_data  (summary_data[63:0]),
    .busy          (collector_busy[0])
  );

  tte_collector u_collector_1 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .peer_open     (peer_gate_open[1]),
    .rpt_valid     (rpt_valid[1]),
    .rpt_ready     (rpt_ready[1]),
    .rpt_data      (rpt_data[1]),
    .rpt_last      (rpt_last[1]),
    .write_valid   (write_valid[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .summary_valid (summary_valid[1]),
    .summary_data  (summary_data[127:64]),
    .busy          (collector_busy[1])
  );

  tte_collector u_collector_2 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .peer_open     (peer_gate_open[2]),
    .rpt_valid     (rpt_valid[2]),
    .rpt_ready     (rpt_ready[2]),
    .rpt_data      (rpt_data[2]),
    .rpt_last      (rpt_last[2]),
    .write_valid   (write_valid[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .summary_valid (summary_valid[2]),
    .summary_data  (summary_data[191:128]),
    .busy          (collector_busy[2])
  );

  tte_collector u_collector_3 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .peer_open     (peer_gate_open[3]),
    .rpt_valid     (rpt_valid[3]),
    .rpt_ready     (rpt_ready[3]),
    .rpt_data      (rpt_data[3]),
    .rpt_last      (rpt_last[3]),
    .write_valid   (write_valid[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .summary_valid (summary_valid[3]),
    .summary_data  (summary_data[255:192]),
    .busy          (collector_busy[3])
  );

  tte_collector u_collector_4 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .peer_open     (peer_gate_open[4]),
    .rpt_valid     (rpt_valid[4]),
    .rpt_ready     (rpt_ready[4]),
    .rpt_data      (rpt_data[4]),
    .rpt_last      (rpt_last[4]),
    .write_valid   (write_valid[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4]),
    .summary_valid (summary_valid[4]),
    .summary_data  (summary_data[319:256]),
    .busy          (collector_busy[4])
  );

  tte_collector u_collector_5 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .peer_open     (peer_gate_open[5]),
    .rpt_valid     (rpt_valid[5]),
    .rpt_ready     (rpt_ready[5]),
    .rpt_data      (rpt_data[5]),
    .rpt_last      (rpt_last[5]),
    .write_valid   (write_valid[5]),
    .write_address (write_address[5]),
    .write_data    (write_data[5]),
    .summary_valid (summary_valid[5]),
    .summary_data  (summary_data[383:320]),
    .busy          (collector_busy[5])
  );

  tte_collector u_collector_6 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .peer_open     (peer_gate_open[6]),
    .rpt_valid     (rpt_valid[6]),
    .rpt_ready     (rpt_ready[6]),
    .rpt_data      (rpt_data[6]),
    .rpt_last      (rpt_last[6]),
    .write_valid   (write_valid[6]),
    .write_address (write_address[6]),
    .write_data    (write_data[6]),
    .summary_valid (summary_valid[6]),
    .summary_data  (summary_data[447:384]),
    .busy          (collector_busy[6])
  );

  tte_collector u_collector_7 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .peer_open     (peer_gate_open[7]),
    .rpt_valid     (rpt_valid[7]),
    .rpt_ready     (rpt_ready[7]),
    .rpt_data      (rpt_data[7]),
    .rpt_last      (rpt_last[7]),
    .write_valid   (write_valid[7]),
    .write_address (write_address[7]),
    .write_data    (write_data[7]),
    .summary_valid (summary_valid[7]),
    .summary_data  (summary_data[511:448]),
    .busy          (collector_busy[7])
  );

  // Keep the correlation records
  tte_corr_buffer u_corr_buffer_0 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .write_valid   (write_valid[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_request  (corr_read_request[0]),
    .read_address  (corr_read_address),
    .read_valid    (corr_read_valid[0]),
    .read_data     (corr_read_data[63:0])
  );

  tte_corr_buffer u_corr_buffer_1 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .write_valid   (write_valid[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_request  (corr_read_request[1]),
    .read_address  (corr_read_address),
    .read_valid    (corr_read_valid[1]),
    .read_data     (corr_read_data[127:64])
  );

  tte_corr_buffer u_corr_buffer_2 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .write_valid   (write_valid[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_request  (corr_read_request[2]),
    .read_address  (corr_read_address),
    .read_valid    (corr_read_valid[2]),
    .read_data     (corr_read_data[191:128])
  );

  tte_corr_buffer u_corr_buffer_3 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .write_valid   (write_valid[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_request  (corr_read_request[3]),
    .read_address  (corr_read_address),
    .read_valid    (corr_read_valid[3]),
    .read_data     (corr_read_data[255:192])
  );

  tte_corr_buffer u_corr_buffer_4 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .write_valid   (write_valid[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4]),
    .read_request  (corr_read_request[4]),
    .read_address  (corr_read_address),
    .read_valid    (corr_read_valid[4]),
    .read_data     (corr_read_data[319:256])
  );

  tte_corr_buffer u_corr_buffer_5 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .write_valid   (write_valid[5]),
    .write_address (write_address[5]),
    .write_data    (write_data[5]),
    .read_request  (corr_read_request[5]),
    .read_address  (corr_read_address),
    .read_valid    (corr_read_valid[5]),
    .read_data     (corr_read_data[383:320])
  );

  tte_corr_buffer u_corr_buffer_6 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .write_valid   (write_valid[6]),
    .write_address (write_address[6]),
    .write_data    (write_data[6]),
    .read_request  (corr_read_request[6]),
    .read_address  (corr_read_address),
    .read_valid    (corr_read_valid[6]),
    .read_data     (corr_read_data[447:384])
  );

  tte_corr_buffer u_corr_buffer_7 (
    .clk           (corr_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (corr_gate_open),
    .write_valid   (write_valid[7]),
    .write_address (write_address[7]),
    .write_data    (write_data[7]),
    .read_request  (corr_read_request[7]),
    .read_address  (corr_read_address),
    .read_valid    (corr_read_valid[7]),
    .read_data     (corr_read_data[511:448])
  );

  // Keep the exchanges, peers 0 to 3 in the first buffer
  // Writes come from the servo region, so they are hidden while that region is gated.
  assign ts_write_select[0] = ts_write_valid & servo_gate_open & ~ts_write_peer[2];
  assign ts_write_select[1] = ts_write_valid & servo_gate_open & ts_write_peer[2];
  assign ts_write_address = {ts_write_peer[1:0], ts_write_exchange};

  tte_ts_buffer u_ts_buffer_0 (
    .clk           (msg_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (msg_gate_open),
    .write_valid   (ts_write_select[0]),
    .write_address (ts_write_address),
    .write_data    (ts_write_data),
    .read_request  (ts_read_request[0]),
    .read_address  (ts_read_address),
    .read_valid    (ts_read_valid[0]),
    .read_data     (ts_read_data[255:0])
  );

  tte_ts_buffer u_ts_buffer_1 (
    .clk           (msg_clk),
    .rst_n         (core_rst_n_sync),
    .gate_open     (msg_gate_open),
    .write_valid   (ts_write_select[1]),
    .write_address (ts_write_address),
    .write_data    (ts_write_data),
    .read_request  (ts_read_request[1]),
    .read_address  (ts_read_address),
    .read_valid    (ts_read_valid[1]),
    .read_data     (ts_read_data[511:256])
  );

  // Exchange messages
  // Measurements come from the servo region, so they are hidden while that region is gated.
  assign meas_taken = meas_valid & servo_gate_open;

  tte_msg_port u_msg_port (
    .clk               (msg_clk),
    .rst_n             (core_rst_n_sync),
    .core_rst_n        (core_rst_n),
    .gate_open         (msg_gate_open),
    .in_seen           (msg_in_seen),
    .msg_in_valid      (msg_in_valid),
    .msg_in_ready      (msg_in_ready),
    .msg_in_data       (msg_in_data),
    .msg_out_valid     (msg_out_valid),
    .msg_out_ready     (msg_out_ready),
    .msg_out_data      (msg_out_data),
    .msg_offered       (msg_offered),
    .msg_peer          (msg_peer),
    .msg_exchange      (msg_exchange),
    .msg_t1            (msg_t1),
    .msg_t2            (msg_t2),
    .msg_t3            (msg_t3),
    .msg_phase         (msg_phase),
    .msg_magnitude     (msg_magnitude),
    .msg_epoch         (msg_epoch),
    .epoch             (epoch),
    .msg_hold          (msg_hold),
    .msg_park_full     (msg_park_full),
    .meas_valid        (meas_taken),
    .meas_peer         (meas_peer),
    .meas_exchange     (meas_exchange),
    .meas_t4           (meas_t4),
    .meas_phase        (meas_phase),
    .meas_magnitude    (meas_magnitude),
    .corr_read_request (corr_read_request),
    .corr_read_address (corr_read_address),
    .corr_read_valid   (corr_read_valid),
    .corr_read_data    (corr_read_data),
    .ts_read_request   (ts_read_request),
    .ts_read_address   (ts_read_address),
    .ts_read_valid     (ts_read_valid),
    .ts_read_data      (ts_read_data),
    .corr_read_pending (corr_read_pending),
    .exchange_pending  (exchange_pending),
    .busy              (msg_busy)
  );

  // Difference the exchanges
  tte_diff u_diff (
    .clk                 (servo_clk),
    .rst_n               (core_rst_n_sync),
    .summary_valid       (summary_valid),
    .summary_data        (summary_data),
    .cmd_time            (cmd_time),
    .cmd_epoch           (cmd_epoch),
    .cmd_mu              (cmd_mu),
    .msg_offered         (msg_offered),
    .msg_peer            (msg_peer),
    .msg_exchange        (msg_exchange),
    .msg_t1              (msg_t1),
    .msg_t2              (msg_t2),
    .msg_t3              (msg_t3),
    .msg_phase           (msg_phase),
    .msg_magnitude       (msg_magnitude),
    .msg_epoch           (msg_epoch),
    .msg_hold            (msg_hold),
    .msg_park_full       (msg_park_full),
    .tod                 (tod),
    .time_valid          (time_valid),
    .cross_latency       (cross_latency),
    .half_turn           (half_turn),
    .half_turn_set       (half_turn_set),
    .meas_valid          (meas_valid),
    .meas_peer           (meas_peer),
    .meas_exchange       (meas_exchange),
    .meas_t4             (meas_t4),
    .meas_phase          (meas_phase),
    .meas_magnitude      (meas_magnitude),
    .ts_write_valid      (ts_write_valid),
    .ts_write_peer       (ts_write_peer),
    .ts_write_exchange   (ts_write_exchange),
    .ts_write_data       (ts_write_data),
    .servo_ready         (servo_ready),
    .update_valid        (update_valid),
    .update_peer         (update_peer),
    .update_time_error   (update_time_error),
    .update_phase_error  (update_phase_error),
    .update_phase_enable (update_phase_enable)
  );

  // Run the servo
  tte_servo u_servo (
    .clk                 (servo_clk),
    .rst_n               (core_rst_n_sync),
    .update_valid        (update_valid),
    .update_peer         (update_peer),
    .update_time_error   (update_time_error),
    .update_phase_error  (update_phase_error),
    .update_phase_enable (update_phase_enable),
    .ready               (servo_ready),
    .kp_time             (kp_time),
    .ki_time             (ki_time),
    .kp_phase            (kp_phase),
    .ki_phase            (ki_phase),
    .corr_out_word       (servo_corr_out_word),
    .corr_out_peer       (servo_corr_out_peer),
    .corr_out_valid      (servo_corr_out_valid),
    .mu_valid            (mu_valid),
    .mu_peer             (mu_peer),
    .mu_value            (mu_value)
  );

  // Register the correction at the east edge
  // These port registers are always on, so their latency is the trunk's and not the servo region's.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync) begin
      corr_port_valid <= 1'b0;
    end else begin
      corr_port_valid <= servo_corr_out_valid & servo_gate_open;
    end
  end

  always_ff @(posedge clk_core) begin
    if (servo_corr_out_valid && servo_gate_open) begin
      corr_port_word <= servo_corr_out_word;
      corr_port_peer <= servo_corr_out_peer;
    end
  end

  // Hide the correction valid in the cycle reset asserts
  assign corr_out_valid = corr_port_valid & core_rst_n;
  assign corr_out_word = corr_port_word;
  assign corr_out_peer = corr_port_peer;

  assign scan_out = 17'd0;

endmodule
