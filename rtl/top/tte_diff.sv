// Exchange differencing

module tte_diff (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   summary_valid,
  input  logic [511:0] summary_data,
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
  input  logic [7:0]   msg_epoch,
  output logic         msg_hold,
  output logic         msg_park_full,
  input  logic [63:0]  tod,
  input  logic         time_valid,
  input  logic [15:0]  cross_latency,
  input  logic [7:0]   half_turn,
  input  logic [7:0]   half_turn_set,
  output logic         meas_valid,
  output logic [2:0]   meas_peer,
  output logic [3:0]   meas_exchange,
  output logic [63:0]  meas_t4,
  output logic [15:0]  meas_phase,
  output logic [12:0]  meas_magnitude,
  output logic         ts_write_valid,
  output logic [2:0]   ts_write_peer,
  output logic [3:0]   ts_write_exchange,
  output logic [255:0] ts_write_data,
  input  logic         servo_ready,
  output logic         update_valid,
  output logic [2:0]   update_peer,
  output logic [47:0]  update_time_error,
  output logic [15:0]  update_phase_error,
  output logic         update_phase_enable
);

  localparam int WIDTH = 80;

  // Sample period per 2^-16 sample, scaled by 2^16, as the sum of 2^d over these shifts
  localparam int SAMPLE_SHIFTS [7] = '{0, 2, 4, 6, 7, 11, 17};
  localparam logic [WIDTH-1:0] SAMPLE_PERIOD = 80'd133333;

  // Collect the constants that the unsigned rows of the arrival sum leave out
  localparam logic [WIDTH-1:0] ARRIVAL_OFFSET = 80'h8000
                                                - (80'hFFFF_FFFF << 4)
                                                - 80'hFFFF_FFFF_FFFF
                                                - (SAMPLE_PERIOD << 21)
                                                - 80'd65535 * SAMPLE_PERIOD;
  localparam logic [WIDTH-1:0] DIFFERENCE_OFFSET = 80'h3_0001;

  typedef logic [WIDTH-1:0] row_t;

  function automatic logic [2*WIDTH-1:0] compress(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [127:0] compress64(input logic [63:0] a, input logic [63:0] b,
                                              input logic [63:0] c);
    logic [63:0] sum;
    logic [63:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Records per peer
  logic        message_held [8];
  logic [3:0]  message_exchange [8];
  logic [7:0]  message_epoch [8];
  logic [63:0] message_t1 [8];
  logic [63:0] message_t2 [8];
  logic [63:0] message_t3 [8];
  logic [15:0] message_phase [8];

  logic        report_held [8];
  logic [3:0]  report_exchange [8];
  logic [7:0]  report_epoch [8];
  logic [63:0] report_t4 [8];
  logic [15:0] report_phase [8];

  logic [7:0]  update_pending;
  logic [47:0] pending_time_error [8];
  logic [15:0] pending_phase_error [8];
  logic        pending_phase_enable [8];

  // Summary fields per peer: exchange, lag, count, magnitude, fraction and phase
  logic [7:0]  summary_waiting;
  logic [7:0]  summary_pending;
  logic [61:0] summary_held [8];
  logic [7:0]  report_due;
  logic [7:0]  report_arriving;
  logic [7:0]  segment_report;
  logic [7:0]  arriving_match;
  logic [7:0]  report_valid_now;
  logic [3:0]  report_exchange_now [8];
  logic [7:0]  report_epoch_now [8];
  logic [7:0]  pair_waiting;
  logic [7:0]  pair_forming;
  logic [7:0]  message_wanted;

  // A message parked while its peer's record is still wanted
  logic [7:0]  msg_direct;
  logic        msg_park;
  logic        park_valid;
  logic        park_release;
  logic [2:0]  park_peer;
  logic [3:0]  park_exchange;
  logic [7:0]  park_epoch;
  logic [63:0] park_t1;
  logic [63:0] park_t2;
  logic [63:0] park_t3;
  logic [15:0] park_phase;

  // Cross latency product
  logic [19:0] latency_scaled;
  logic [23:0] latency_pair_high;
  logic [7:0]  latency_pair_low;
  logic [16:0] latency_product_middle;
  logic [15:0] latency_product_low;
  logic [15:0] latency_pair_top;
  logic [47:0] latency_product;

  // Arbitration
  logic [7:0]  summary_request;
  logic [7:0]  record_match;
  logic [7:0]  record_request;
  logic [7:0]  summary_first;
  logic [7:0]  record_first;
  logic        issue_summary;
  logic        issue_record;
  logic [7:0]  issue_grant;
  logic [2:0]  issue_peer;

  logic        grant_valid;
  logic        grant_summary;
  logic [7:0]  grant;
  logic [7:0]  grant_summary_select;
  logic [7:0]  grant_record_select;
  logic [2:0]  grant_peer;

  // Selection
  logic [7:0]  summary_match;
  logic        claim;
  logic        record_claim;
  logic        park_claim;
  logic [7:0]  park_claimed;
  logic [61:0] granted_summary;
  logic [63:0] granted_command;
  logic [15:0] granted_mu;
  logic [7:0]  granted_epoch;
  logic [3:0]  granted_exchange;
  logic [15:0] granted_own_phase;
  logic [15:0] granted_peer_phase;
  logic [63:0] granted_t1;
  logic [63:0] granted_t2;
  logic [63:0] granted_t3;
  logic [5:0]  position_high;
  logic [47:0] latency_row;
  logic [21:0] position_row;
  logic [15:0] mu_row;

  // Message timestamps, carried with each job
  logic [63:0] select_t1;
  logic [63:0] select_t2;
  logic [63:0] select_t3;
  logic [63:0] tree_t1;
  logic [63:0] tree_t2;
  logic [63:0] tree_t3;
  logic [63:0] merge_t1;
  logic [63:0] merge_t2;
  logic [63:0] merge_t3;
  logic [63:0] segment_t1;
  logic [63:0] segment_t2;
  logic [63:0] segment_t3;
  logic [63:0] meas_t1;
  logic [63:0] meas_t2;
  logic [63:0] meas_t3;

  // Selected job
  logic        select_valid;
  logic        select_summary;
  logic        select_matched;
  logic [2:0]  select_peer;
  logic [3:0]  select_exchange;
  logic [7:0]  select_epoch;
  logic [7:0]  select_count;
  logic [21:0] select_position;
  logic [15:0] select_mu;
  logic [63:0] select_command;
  logic [15:0] select_own_phase;
  logic [15:0] select_peer_phase;
  logic        select_half_turn;
  logic        select_phase_enable;
  logic [12:0] select_magnitude;

  // Arrival tree
  row_t        arrival_row [18];
  row_t        arrival_level1 [12];
  row_t        arrival_level2 [8];
  row_t        arrival_level3 [6];
  row_t        arrival_level4 [4];
  row_t        arrival_level5 [3];
  row_t        arrival_level6 [2];
  logic [127:0] base_merge;
  logic [15:0] phase_difference;

  logic        tree_valid;
  logic        tree_summary;
  logic        tree_matched;
  logic [2:0]  tree_peer;
  logic [3:0]  tree_exchange;
  logic [7:0]  tree_epoch;
  logic [15:0] tree_own_phase;
  logic [12:0] tree_magnitude;
  logic        tree_phase_enable;
  logic [15:0] tree_phase_error;
  logic [63:0] tree_command;
  row_t        arrival_sum;
  row_t        arrival_carry;
  logic [63:0] base_sum;
  logic [63:0] base_carry;

  // Difference and arrival rows
  logic [2*WIDTH-1:0] difference_first;
  logic [2*WIDTH-1:0] difference_second;
  logic [2*WIDTH-1:0] difference_last;
  logic [2*WIDTH-1:0] arrival_merge;

  logic        merge_valid;
  logic        merge_summary;
  logic        merge_matched;
  logic [2:0]  merge_peer;
  logic [3:0]  merge_exchange;
  logic [7:0]  merge_epoch;
  logic [15:0] merge_own_phase;
  logic [12:0] merge_magnitude;
  logic        merge_phase_enable;
  logic [15:0] merge_phase_error;
  row_t        difference_sum;
  row_t        difference_carry;
  row_t        t4_sum;
  row_t        t4_carry;

  // Segment sums
  logic [16:0] difference_low;
  logic [16:0] t4_low;
  logic [33:0] difference_middle_carry_in;
  logic [32:0] difference_top_carry_in;
  logic [33:0] t4_middle_carry_in;
  logic [32:0] t4_top_carry_in;
  logic [31:0] difference_top_sum;

  logic        segment_valid;
  logic        segment_summary;
  logic        segment_matched;
  logic [2:0]  segment_peer;
  logic [3:0]  segment_exchange;
  logic [7:0]  segment_epoch;
  logic [15:0] segment_own_phase;
  logic [12:0] segment_magnitude;
  logic        segment_phase_enable;
  logic [15:0] segment_phase_error;
  logic        difference_carry16;
  logic [32:0] difference_middle;
  logic [32:0] difference_middle_plus_one;
  logic [31:0] difference_top;
  logic [31:0] difference_top_plus_one;
  logic        difference_top_fits;
  logic        difference_top_plus_one_fits;
  logic        t4_carry16;
  logic [32:0] t4_middle;
  logic [32:0] t4_middle_plus_one;
  logic [31:0] t4_top;
  logic [31:0] t4_top_plus_one;

  // Result
  logic        difference_carry48;
  logic [63:0] difference;
  logic        difference_fits;
  logic [47:0] time_error;
  logic        t4_carry48;
  logic [63:0] t4;
  logic        finish;

  // Servo side
  logic [2:0]  lowest_pending;
  logic        servo_take;

  // Scale the cross latency by T_core in four registered steps
  // L x 0xF0F0F0F0 is S = L x 0xF0 repeated at byte offsets, added as S + S x 2^8 and then that sum
  // plus itself x 2^16, with the last sum split at bit 32. The product follows cross_latency four
  // cycles later, while the register stays still.
  always_ff @(posedge clk) begin
    latency_scaled <= {cross_latency, 4'd0} - {4'd0, cross_latency};
    latency_pair_low <= {latency_scaled[3:0], 4'd0};
    latency_pair_high <= {latency_scaled, 4'd0} + {8'd0, latency_scaled[19:4]};
    latency_product_low <= {latency_pair_high[7:0], latency_pair_low};
    latency_product_middle <= {1'b0, latency_pair_high[23:8]} + {1'b0, latency_pair_high[7:0], latency_pair_low};
    latency_pair_top <= latency_pair_high[23:8];
    latency_product <= {latency_pair_top + {15'd0, latency_product_middle[16]}, latency_product_middle[15:0],
                        latency_product_low};
  end

  // Request a turn for each summary and each matched record pair
  // A summary's turn releases its peer's report record, so it waits while that record forms a pair
  // or is completed by a part written now. A pair formed now, by a message or by a report written
  // now, requests its turn at once, since its job reads the records a cycle after its grant.
  always_comb begin
    for (int peer = 0; peer < 8; peer++) begin
      report_arriving[peer] = segment_report[peer];
      report_valid_now[peer] = report_held[peer] || report_arriving[peer];
      report_exchange_now[peer] = report_arriving[peer] ? segment_exchange : report_exchange[peer];
      report_epoch_now[peer] = report_arriving[peer] ? segment_epoch : report_epoch[peer];
      record_match[peer] = report_held[peer] && message_held[peer]
                           && report_exchange[peer] == message_exchange[peer]
                           && report_epoch[peer] == message_epoch[peer];
      arriving_match[peer] = report_arriving[peer] && message_held[peer]
                             && segment_exchange == message_exchange[peer] && segment_epoch == message_epoch[peer];
      pair_waiting[peer] = record_match[peer] && time_valid;
      pair_forming[peer] = time_valid
                           && (arriving_match[peer]
                               || (report_valid_now[peer] && msg_direct[peer]
                                   && report_exchange_now[peer] == msg_exchange && report_epoch_now[peer] == msg_epoch)
                               || (report_valid_now[peer] && park_release && park_peer == 3'(peer)
                                   && report_exchange_now[peer] == park_exchange
                                   && report_epoch_now[peer] == park_epoch));
      record_request[peer] = (record_match[peer] || pair_forming[peer]) && time_valid && !grant[peer];
    end
  end

  assign summary_waiting = summary_valid | summary_pending;
  assign summary_request = summary_waiting & ~pair_waiting & ~pair_forming;

  // Park a peer's next message while the held one may still be needed
  // The message record is the only copy of t1 to t3 until a job takes it: for a summary waiting for
  // its turn, for a summary on its way to the report record, or for a record pair. A second message
  // that would need the park while it is full is held in the port, whose ready register falls while
  // the park is full, so msg_in_ready never waits on this logic. A message of the parked one's peer
  // is held until the park is empty, so a record takes at most one message per cycle and a parked
  // message that completes a pair is never replaced in the cycle in which it is written.
  always_comb begin
    for (int peer = 0; peer < 8; peer++) begin
      message_wanted[peer] = (report_due[peer] && !report_arriving[peer]) || arriving_match[peer] || record_match[peer]
                             || (summary_waiting[peer] && message_held[peer]);
    end
  end

  // The port offers a message while it holds one, and holds it while msg_hold is high. Each peer's
  // direct write reads only that peer's record state, so no select of the offered peer's state
  // stands before the records' write enables.
  assign msg_hold = park_valid && (msg_peer == park_peer || (time_valid && message_wanted[msg_peer]));
  assign msg_park = msg_offered && !msg_hold && time_valid && message_wanted[msg_peer];

  always_comb begin
    for (int peer = 0; peer < 8; peer++) begin
      msg_direct[peer] = msg_offered && msg_peer == 3'(peer) && !(time_valid && message_wanted[peer])
                         && !(park_valid && park_peer == 3'(peer));
    end
  end
  assign park_release = park_valid && !(time_valid && message_wanted[park_peer]);
  assign msg_park_full = park_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else if (msg_park) begin
      park_valid <= 1'b1;
    end else if (park_release || park_claim) begin
      park_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (msg_park) begin
      park_peer <= msg_peer;
      park_exchange <= msg_exchange;
      park_epoch <= msg_epoch;
      park_t1 <= msg_t1;
      park_t2 <= msg_t2;
      park_t3 <= msg_t3;
      park_phase <= msg_phase;
    end
  end

  // Grant the lowest requesting peer, summaries first
  always_comb begin
    summary_first = 8'd0;
    record_first = 8'd0;
    for (int peer = 7; peer >= 0; peer--) begin
      if (summary_request[peer]) begin
        summary_first = 8'd1 << peer;
      end
      if (record_request[peer]) begin
        record_first = 8'd1 << peer;
      end
    end
  end

  assign issue_summary = summary_request != 8'd0;
  assign issue_record = !issue_summary && record_request != 8'd0;
  assign issue_grant = issue_summary ? summary_first : record_first;

  always_comb begin
    issue_peer = 3'd0;
    for (int peer = 0; peer < 8; peer++) begin
      if (issue_grant[peer]) begin
        issue_peer = 3'(peer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_pending <= 8'd0;
      grant_valid <= 1'b0;
      grant_summary <= 1'b0;
      grant <= 8'd0;
      grant_summary_select <= 8'd0;
      grant_record_select <= 8'd0;
    end else begin
      summary_pending <= summary_waiting & ~(issue_summary ? summary_first : 8'd0);
      grant_valid <= issue_summary || issue_record;
      grant_summary <= issue_summary;
      grant <= issue_grant;
      grant_summary_select <= issue_summary ? summary_first : 8'd0;
      grant_record_select <= issue_record ? record_first : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    grant_peer <= issue_peer;
  end

  // Keep the fields of each summary beat for its turn
  // The collector's beat register takes the first lag beat in the next cycle.
  always_ff @(posedge clk) begin
    for (int peer = 0; peer < 8; peer++) begin
      if (summary_valid[peer]) begin
        summary_held[peer] <= {summary_data[64*peer+46 +: 17], summary_data[64*peer +: 45]};
      end
    end
  end

  // Decide the match of the granted job from the registers of each peer
  always_comb begin
    for (int peer = 0; peer < 8; peer++) begin
      summary_match[peer] = message_held[peer]
                            && message_exchange[peer] == summary_held[peer][61:58]
                            && message_epoch[peer] == cmd_epoch[8*peer +: 8];
    end
  end

  // A summary also takes the park's message when that is of its peer and exchange and the record's is
  // not: a message taken in the cycle before the summary's grant waits in the park while an older
  // message of the peer is held, and is let go into the record only in the grant cycle.
  assign record_claim = time_valid
                        && ((grant_summary_select & summary_match) | (grant_record_select & record_match)) != 8'd0;
  assign park_claim = time_valid && !record_claim && park_valid && grant_summary_select[park_peer]
                      && park_exchange == granted_summary[61:58] && park_epoch == granted_epoch;
  assign claim = record_claim || park_claim;

  // Release the record that the park's message reaches in the grant cycle, once that message is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_claimed <= 8'd0;
    end else begin
      park_claimed <= park_claim ? 8'd1 << park_peer : 8'd0;
    end
  end

  // Mark each summary that leaves without a match until its report record is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_due <= 8'd0;
    end else begin
      for (int peer = 0; peer < 8; peer++) begin
        if (grant_valid && grant_summary && grant[peer] && time_valid && !claim) begin
          report_due[peer] <= 1'b1;
        end else if (report_arriving[peer]) begin
          report_due[peer] <= 1'b0;
        end
      end
    end
  end

  // Read the granted peer's registers through one-hot selects
  always_comb begin
    granted_summary = '0;
    granted_command = '0;
    granted_mu = '0;
    granted_epoch = '0;
    granted_exchange = '0;
    granted_own_phase = '0;
    granted_peer_phase = '0;
    granted_t1 = '0;
    granted_t2 = '0;
    granted_t3 = '0;
    for (int peer = 0; peer < 8; peer++) begin
      granted_summary = granted_summary | ({62{grant_summary_select[peer]}} & summary_held[peer]);
      granted_command = granted_command | ({64{grant_summary_select[peer]}} & cmd_time[64*peer +: 64])
                        | ({64{grant_record_select[peer]}} & report_t4[peer]);
      granted_mu = granted_mu | ({16{grant_summary_select[peer]}} & cmd_mu[16*peer +: 16]);
      granted_epoch = granted_epoch | ({8{grant_summary_select[peer]}} & cmd_epoch[8*peer +: 8]);
      granted_exchange = granted_exchange | ({4{grant_record_select[peer]}} & report_exchange[peer]);
      granted_own_phase = granted_own_phase | ({16{grant_record_select[peer]}} & report_phase[peer]);
      granted_peer_phase = granted_peer_phase | ({16{grant[peer]}} & message_phase[peer]);
      granted_t1 = granted_t1 | ({64{grant[peer]}} & message_t1[peer]);
      granted_t2 = granted_t2 | ({64{grant[peer]}} & message_t2[peer]);
      granted_t3 = granted_t3 | ({64{grant[peer]}} & message_t3[peer]);
    end
  end

  // Form lag + fraction as a signed position in 2^-16 sample
  // One sample is taken off because the interpolator delays every sample by 1 + mu. A record
  // job reads no summary, so its position, count and mu are zero.
  assign position_high = {1'b0, granted_summary[57:53]} - {5'd0, granted_summary[31]} - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= grant_valid && (grant_summary ? time_valid : claim);
    end
  end

  always_ff @(posedge clk) begin
    select_summary <= grant_summary;
    select_matched <= claim;
    select_peer <= grant_peer;
    select_epoch <= granted_epoch;
    select_peer_phase <= park_claim ? park_phase : granted_peer_phase;
    select_half_turn <= (grant & half_turn) != 8'd0;
    select_phase_enable <= (grant & half_turn_set) != 8'd0;
    select_magnitude <= granted_summary[44:32];
    select_exchange <= granted_summary[61:58] | granted_exchange;
    select_count <= granted_summary[52:45];
    select_position <= grant_summary ? {position_high, granted_summary[30:16], 1'b0} : 22'd0;
    select_mu <= granted_mu;
    select_command <= granted_command;
    select_own_phase <= granted_summary[15:0] | granted_own_phase;
  end

  // Copy the message with every job, so the copy waits for no record compare; only a summary that
  // takes the park's message waits for the park's compare
  always_ff @(posedge clk) begin
    select_t1 <= park_claim ? park_t1 : granted_t1;
    select_t2 <= park_claim ? park_t2 : granted_t2;
    select_t3 <= park_claim ? park_t3 : granted_t3;
  end

  // Build the arrival rows, count x T_core - L x T_core + (position - mu) x T_sample + 1/2
  // Every row is unsigned and ARRIVAL_OFFSET restores the inverted and offset parts.
  assign latency_row = select_summary ? ~latency_product : 48'hFFFF_FFFF_FFFF;
  assign position_row = select_position ^ 22'h20_0000;
  assign mu_row = ~select_mu;

  always_comb begin
    arrival_row[0] = row_t'({4{select_count}}) << 8;
    arrival_row[1] = row_t'({4{~select_count}}) << 4;
    arrival_row[2] = row_t'(latency_row);
    for (int i = 0; i < 7; i++) begin
      arrival_row[3+i] = row_t'(position_row) << SAMPLE_SHIFTS[i];
      arrival_row[10+i] = row_t'(mu_row) << SAMPLE_SHIFTS[i];
    end
    arrival_row[17] = ARRIVAL_OFFSET;
  end

  // Reduce 18 rows to two
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      {arrival_level1[2*i+1], arrival_level1[2*i]} =
        compress(arrival_row[3*i], arrival_row[3*i+1], arrival_row[3*i+2]);
    end
    for (int i = 0; i < 4; i++) begin
      {arrival_level2[2*i+1], arrival_level2[2*i]} =
        compress(arrival_level1[3*i], arrival_level1[3*i+1], arrival_level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {arrival_level3[2*i+1], arrival_level3[2*i]} =
        compress(arrival_level2[3*i], arrival_level2[3*i+1], arrival_level2[3*i+2]);
    end
    arrival_level3[4] = arrival_level2[6];
    arrival_level3[5] = arrival_level2[7];
    for (int i = 0; i < 2; i++) begin
      {arrival_level4[2*i+1], arrival_level4[2*i]} =
        compress(arrival_level3[3*i], arrival_level3[3*i+1], arrival_level3[3*i+2]);
    end
    {arrival_level5[1], arrival_level5[0]} = compress(arrival_level4[0], arrival_level4[1], arrival_level4[2]);
    arrival_level5[2] = arrival_level4[3];
    {arrival_level6[1], arrival_level6[0]} = compress(arrival_level5[0], arrival_level5[1], arrival_level5[2]);
  end

  // Compress t2 - t1 + t3 - T_cmd, less the two that the difference rows add
  always_comb begin
    logic [127:0] first;
    first = compress64(select_t2, ~select_t1, select_t3);
    base_merge = compress64(first[63:0], first[127:64], ~select_command);
  end

  // Halve the phase difference and apply the half-turn choice
  assign phase_difference = select_peer_phase - select_own_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_summary <= select_summary;
    tree_matched <= select_matched;
    tree_peer <= select_peer;
    tree_exchange <= select_exchange;
    tree_epoch <= select_epoch;
    tree_own_phase <= select_own_phase;
    tree_magnitude <= select_magnitude;
    tree_phase_enable <= select_phase_enable;
    tree_phase_error <= {phase_difference[15] ^ select_half_turn, phase_difference[15:1]};
    tree_command <= select_command;
    tree_t1 <= select_t1;
    tree_t2 <= select_t2;
    tree_t3 <= select_t3;
    arrival_sum <= arrival_level6[0];
    arrival_carry <= arrival_level6[1];
    base_sum <= base_merge[63:0];
    base_carry <= base_merge[127:64];
  end

  // Merge into the difference rows, B x 2^16 - C + 2^16 - 1, and the t4 rows, T_cmd x 2^16 + C
  assign difference_first = compress({base_sum, 16'd0}, {base_carry, 16'd0}, ~arrival_sum);
  assign difference_second = compress(difference_first[WIDTH-1:0], ~arrival_carry, DIFFERENCE_OFFSET);
  assign difference_last = compress(difference_first[2*WIDTH-1:WIDTH], difference_second[WIDTH-1:0],
                                    difference_second[2*WIDTH-1:WIDTH]);
  assign arrival_merge = compress({tree_command, 16'd0}, arrival_sum, arrival_carry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= tree_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_summary <= tree_summary;
    merge_matched <= tree_matched;
    merge_peer <= tree_peer;
    merge_exchange <= tree_exchange;
    merge_epoch <= tree_epoch;
    merge_own_phase <= tree_own_phase;
    merge_magnitude <= tree_magnitude;
    merge_phase_enable <= tree_phase_enable;
    merge_phase_error <= tree_phase_error;
    merge_t1 <= tree_t1;
    merge_t2 <= tree_t2;
    merge_t3 <= tree_t3;
    difference_sum <= difference_last[WIDTH-1:0];
    difference_carry <= difference_last[2*WIDTH-1:WIDTH];
    t4_sum <= arrival_merge[WIDTH-1:0];
    t4_carry <= arrival_merge[2*WIDTH-1:WIDTH];
  end

  // Add each 32-bit segment, for both carries into the difference
  assign difference_low = {1'b0, difference_sum[15:0]} + {1'b0, difference_carry[15:0]};
  assign t4_low = {1'b0, t4_sum[15:0]} + {1'b0, t4_carry[15:0]};

  // Add one as a carry in below the lowest bit, to keep a single adder
  assign difference_middle_carry_in = {1'b0, difference_sum[47:16], 1'b1} + {1'b0, difference_carry[47:16], 1'b1};
  assign difference_top_sum = difference_sum[79:48] + difference_carry[79:48];
  assign difference_top_carry_in = {difference_sum[79:48], 1'b1} + {difference_carry[79:48], 1'b1};
  assign t4_middle_carry_in = {1'b0, t4_sum[47:16], 1'b1} + {1'b0, t4_carry[47:16], 1'b1};
  assign t4_top_carry_in = {t4_sum[79:48], 1'b1} + {t4_carry[79:48], 1'b1};

  // The peer of a summary without a match, one-hot, so its report record is written from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_report <= 8'd0;
    end else begin
      segment_valid <= merge_valid;
      segment_report <= (merge_valid && merge_summary && !merge_matched) ? 8'd1 << merge_peer : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    segment_summary <= merge_summary;
    segment_matched <= merge_matched;
    segment_peer <= merge_peer;
    segment_exchange <= merge_exchange;
    segment_epoch <= merge_epoch;
    segment_own_phase <= merge_own_phase;
    segment_magnitude <= merge_magnitude;
    segment_phase_enable <= merge_phase_enable;
    segment_phase_error <= merge_phase_error;
    segment_t1 <= merge_t1;
    segment_t2 <= merge_t2;
    segment_t3 <= merge_t3;
    difference_carry16 <= difference_low[16];
    difference_middle <= {1'b0, difference_sum[47:16]} + {1'b0, difference_carry[47:16]};
    difference_middle_plus_one <= difference_middle_carry_in[33:1];
    difference_top <= difference_top_sum;
    difference_top_plus_one <= difference_top_carry_in[32:1];
    difference_top_fits <= difference_top_sum[31:16] == '0 || difference_top_sum[31:16] == '1;
    difference_top_plus_one_fits <= difference_top_carry_in[32:17] == '0 || difference_top_carry_in[32:17] == '1;
    t4_carry16 <= t4_low[16];
    t4_middle <= {1'b0, t4_sum[47:16]} + {1'b0, t4_carry[47:16]};
    t4_middle_plus_one <= t4_middle_carry_in[33:1];
    t4_top <= t4_sum[79:48] + t4_carry[79:48];
    t4_top_plus_one <= t4_top_carry_in[32:1];
  end

  // Select the difference segments, halve and saturate to 48 bits
  // Each top segment's range check is formed beside its adder, so only selects follow the carry.
  assign difference_carry48 = difference_carry16 ? difference_middle_plus_one[32] : difference_middle[32];
  assign difference = {difference_carry48 ? difference_top_plus_one : difference_top,
                       difference_carry16 ? difference_middle_plus_one[31:0] : difference_middle[31:0]};
  assign difference_fits = difference_carry48 ? difference_top_plus_one_fits : difference_top_fits;
  assign time_error = difference_fits ? difference[48:1] : {difference[63], {47{~difference[63]}}};

  // Select the t4 segments
  assign t4_carry48 = t4_carry16 ? t4_middle_plus_one[32] : t4_middle[32];
  assign t4 = {t4_carry48 ? t4_top_plus_one : t4_top, t4_carry16 ? t4_middle_plus_one[31:0] : t4_middle[31:0]};

  assign finish = segment_valid;

  // Measurement and buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      ts_write_valid <= 1'b0;
    end else begin
      meas_valid <= finish && segment_summary;
      ts_write_valid <= finish && segment_matched;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      meas_peer <= segment_peer;
      meas_exchange <= segment_exchange;
      meas_t4 <= t4;
      meas_phase <= segment_own_phase;
      meas_magnitude <= segment_magnitude;
      meas_t1 <= segment_t1;
      meas_t2 <= segment_t2;
      meas_t3 <= segment_t3;
    end
  end

  assign ts_write_peer = meas_peer;
  assign ts_write_exchange = meas_exchange;
  assign ts_write_data = {meas_t1, meas_t2, meas_t3, meas_t4};

  // Keep the message records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int peer = 0; peer < 8; peer++) begin
        message_held[peer] <= 1'b0;
      end
    end else begin
      for (int peer = 0; peer < 8; peer++) begin
        if (msg_direct[peer] || (park_release && park_peer == 3'(peer))) begin
          message_held[peer] <= 1'b1;
        end else if ((claim && grant[peer]) || park_claimed[peer]) begin
          message_held[peer] <= 1'b0;
        end
      end
    end
  end

  // Write the parked and the direct message, which never name the same peer in one cycle
  always_ff @(posedge clk) begin
    for (int peer = 0; peer < 8; peer++) begin
      if (park_release && park_peer == 3'(peer)) begin
        message_exchange[peer] <= park_exchange;
        message_epoch[peer] <= park_epoch;
        message_t1[peer] <= park_t1;
        message_t2[peer] <= park_t2;
        message_t3[peer] <= park_t3;
        message_phase[peer] <= park_phase;
      end else if (msg_direct[peer]) begin
        message_exchange[peer] <= msg_exchange;
        message_epoch[peer] <= msg_epoch;
        message_t1[peer] <= msg_t1;
        message_t2[peer] <= msg_t2;
        message_t3[peer] <= msg_t3;
        message_phase[peer] <= msg_phase;
      end
    end
  end

  // Keep the report records, written in the finish cycle of a summary without a match
  // A new summary of the peer drops its held report, and wins over an older job that is written
  // in the same cycle. A record job releases the report only when it claims the pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int peer = 0; peer < 8; peer++) begin
        report_held[peer] <= 1'b0;
      end
    end else begin
      for (int peer = 0; peer < 8; peer++) begin
        if (grant[peer] && (grant_summary || claim)) begin
          report_held[peer] <= 1'b0;
        end else if (report_arriving[peer]) begin
          report_held[peer] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int peer = 0; peer < 8; peer++) begin
      if (segment_report[peer]) begin
        report_exchange[peer] <= segment_exchange;
        report_epoch[peer] <= segment_epoch;
        report_t4[peer] <= t4;
        report_phase[peer] <= segment_own_phase;
      end
    end
  end

  // Hold one update per peer for the servo
  always_comb begin
    lowest_pending = 3'd0;
    for (int peer = 7; peer >= 0; peer--) begin
      if (update_pending[peer]) begin
        lowest_pending = 3'(peer);
      end
    end
  end

  assign update_valid = update_pending != 8'd0;
  assign update_peer = lowest_pending;
  assign update_time_error = pending_time_error[lowest_pending];
  assign update_phase_error = pending_phase_error[lowest_pending];
  assign update_phase_enable = pending_phase_enable[lowest_pending];
  assign servo_take = update_valid && servo_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 8'd0;
    end else begin
      for (int peer = 0; peer < 8; peer++) begin
        if (finish && segment_matched && segment_peer == 3'(peer)) begin
          update_pending[peer] <= 1'b1;
        end else if (servo_take && lowest_pending == 3'(peer)) begin
          update_pending[peer] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish && segment_matched) begin
      pending_time_error[segment_peer] <= time_error;
      pending_phase_error[segment_peer] <= segment_phase_error;
      pending_phase_enable[segment_peer] <= segment_phase_enable;
    end
  end

endmodule
