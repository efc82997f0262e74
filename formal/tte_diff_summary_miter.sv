// Differencing unit summary miter

module tte_diff_summary_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   summary_valid,
  input  logic [511:0] summary_data,
  input  logic [511:0] idle_data,
  input  logic [511:0] cmd_time,
  input  logic [63:0]  cmd_epoch,
  input  logic [127:0] cmd_mu,
  input  logic         msg_offered,
  input  logic [2:0]   msg_peer,
  input  logic [3:0]   msg_exchange,
  input  logic [63:0]  msg_t1,
  input  logic [63:0]  msg_t2,
  input  logic [63:0]  msg_t3,
  input  logic [15:0]  msg_phase,
  input  logic [15:0]  msg_magnitude,
  input  logic [63:0]  tod,
  input  logic         time_valid,
  input  logic [7:0]   epoch,
  input  logic [15:0]  cross_latency,
  input  logic [7:0]   half_turn,
  input  logic [7:0]   half_turn_set,
  input  logic         servo_ready
);

  logic [511:0] other_data;

  // Give the second unit other data wherever a peer's summary valid is low
  always_comb begin
    for (int peer = 0; peer < 8; peer++) begin
      other_data[64*peer +: 64] = summary_valid[peer] ? summary_data[64*peer +: 64] : idle_data[64*peer +: 64];
    end
  end

  logic         first_meas_valid;
  logic [2:0]   first_meas_peer;
  logic [3:0]   first_meas_exchange;
  logic [63:0]  first_meas_t4;
  logic [15:0]  first_meas_phase;
  logic [12:0]  first_meas_magnitude;
  logic         first_ts_write_valid;
  logic [2:0]   first_ts_write_peer;
  logic [3:0]   first_ts_write_exchange;
  logic [255:0] first_ts_write_data;
  logic         first_update_valid;
  logic [2:0]   first_update_peer;
  logic [47:0]  first_update_time_error;
  logic [15:0]  first_update_phase_error;
  logic         first_update_phase_enable;

  logic         second_meas_valid;
  logic [2:0]   second_meas_peer;
  logic [3:0]   second_meas_exchange;
  logic [63:0]  second_meas_t4;
  logic [15:0]  second_meas_phase;
  logic [12:0]  second_meas_magnitude;
  logic         second_ts_write_valid;
  logic [2:0]   second_ts_write_peer;
  logic [3:0]   second_ts_write_exchange;
  logic [255:0] second_ts_write_data;
  logic         second_update_valid;
  logic [2:0]   second_update_peer;
  logic [47:0]  second_update_time_error;
  logic [15:0]  second_update_phase_error;
  logic         second_update_phase_enable;

  tte_diff u_first (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .tod                 (tod),
    .time_valid          (time_valid),
    .msg_epoch           (epoch),
    .cross_latency       (cross_latency),
    .half_turn           (half_turn),
    .half_turn_set       (half_turn_set),
    .meas_valid          (first_meas_valid),
    .meas_peer           (first_meas_peer),
    .meas_exchange       (first_meas_exchange),
    .meas_t4             (first_meas_t4),
    .meas_phase          (first_meas_phase),
    .meas_magnitude      (first_meas_magnitude),
    .ts_write_valid      (first_ts_write_valid),
    .ts_write_peer       (first_ts_write_peer),
    .ts_write_exchange   (first_ts_write_exchange),
    .ts_write_data       (first_ts_write_data),
    .servo_ready         (servo_ready),
    .update_valid        (first_update_valid),
    .update_peer         (first_update_peer),
    .update_time_error   (first_update_time_error),
    .update_phase_error  (first_update_phase_error),
    .update_phase_enable (first_update_phase_enable)
  );

  tte_diff u_second (
    .clk                 (clk),
    .rst_n               (rst_n),
    .summary_valid       (summary_valid),
    .summary_data        (other_data),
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
    .tod                 (tod),
    .time_valid          (time_valid),
    .msg_epoch           (epoch),
    .cross_latency       (cross_latency),
    .half_turn           (half_turn),
    .half_turn_set       (half_turn_set),
    .meas_valid          (second_meas_valid),
    .meas_peer           (second_meas_peer),
    .meas_exchange       (second_meas_exchange),
    .meas_t4             (second_meas_t4),
    .meas_phase          (second_meas_phase),
    .meas_magnitude      (second_meas_magnitude),
    .ts_write_valid      (second_ts_write_valid),
    .ts_write_peer       (second_ts_write_peer),
    .ts_write_exchange   (second_ts_write_exchange),
    .ts_write_data       (second_ts_write_data),
    .servo_ready         (servo_ready),
    .update_valid        (second_update_valid),
    .update_peer         (second_update_peer),
    .update_time_error   (second_update_time_error),
    .update_phase_error  (second_update_phase_error),
    .update_phase_enable (second_update_phase_enable)
  );

  // Compare every output in every cycle
  always_comb begin
    assert (second_meas_valid == first_meas_valid);
    assert (second_meas_peer == first_meas_peer);
    assert (second_meas_exchange == first_meas_exchange);
    assert (second_meas_t4 == first_meas_t4);
    assert (second_meas_phase == first_meas_phase);
    assert (second_meas_magnitude == first_meas_magnitude);
    assert (second_ts_write_valid == first_ts_write_valid);
    assert (second_ts_write_peer == first_ts_write_peer);
    assert (second_ts_write_exchange == first_ts_write_exchange);
    assert (second_ts_write_data == first_ts_write_data);
    assert (second_update_valid == first_update_valid);
    assert (second_update_peer == first_update_peer);
    assert (second_update_time_error == first_update_time_error);
    assert (second_update_phase_error == first_update_phase_error);
    assert (second_update_phase_enable == first_update_phase_enable);
  end

endmodule
