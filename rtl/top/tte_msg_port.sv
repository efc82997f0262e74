// Message port

module tte_msg_port (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           core_rst_n,
  input  logic           gate_open,
  input  logic           in_seen,
  input  logic           msg_in_valid,
  output logic           msg_in_ready,
  input  logic [127:0]   msg_in_data,
  output logic           msg_out_valid,
  input  logic           msg_out_ready,
  output logic [127:0]   msg_out_data,
  output logic           msg_offered,
  output logic [2:0]     msg_peer,
  output logic [3:0]     msg_exchange,
  output logic [63:0]    msg_t1,
  output logic [63:0]    msg_t2,
  output logic [63:0]    msg_t3,
  output logic [15:0]    msg_phase,
  output logic [15:0]    msg_magnitude,
  output logic [7:0]     msg_epoch,
  input  logic [7:0]     epoch,
  input  logic           msg_hold,
  input  logic           msg_park_full,
  input  logic           meas_valid,
  input  logic [2:0]     meas_peer,
  input  logic [3:0]     meas_exchange,
  input  logic [63:0]    meas_t4,
  input  logic [15:0]    meas_phase,
  input  logic [12:0]    meas_magnitude,
  output logic [7:0]     corr_read_request,
  output logic [7:0]     corr_read_address,
  input  logic [7:0]     corr_read_valid,
  input  logic [511:0]   corr_read_data,
  output logic [1:0]     ts_read_request,
  output logic [5:0]     ts_read_address,
  input  logic [1:0]     ts_read_valid,
  input  logic [511:0]   ts_read_data,
  output logic           corr_read_pending,
  output logic           exchange_pending,
  output logic           busy
);

  localparam logic [3:0] TYPE_HEADER = 4'd1;
  localparam logic [3:0] TYPE_READ = 4'd3;
  localparam logic [3:0] TYPE_MEASUREMENT = 4'd1;
  localparam logic [3:0] TYPE_CORR_DATA = 4'd4;
  localparam logic [3:0] TYPE_TS_DATA = 4'd5;

  // One measurement per peer and one read-out can wait
  localparam int JOBS = 9;

  logic [127:0] in_data;
  logic         in_valid;
  logic         ready;
  logic         take_open;
  logic         in_take;
  logic [3:0]   in_type;
  logic         in_header;
  logic         in_read;
  logic         in_stall;
  logic         in_consume;
  logic         read_accept;
  logic         beat_stalled;
  logic [7:0]   stall_epoch;

  logic         header_held;
  logic [2:0]   header_peer;
  logic [3:0]   header_exchange;
  logic [15:0]  header_phase;
  logic [15:0]  header_magnitude;
  logic [63:0]  header_t1;

  logic         read_busy;
  logic         read_busy_next;
  logic         read_timestamp;
  logic [2:0]   read_peer;
  logic [7:0]   read_address;
  logic [7:0]   corr_request;
  logic [1:0]   ts_request;
  logic         corr_hit;
  logic         ts_hit;
  logic         read_data_ready;
  logic [255:0] read_word;
  logic [63:0]  corr_word;
  logic [255:0] ts_word;
  logic [1:0]   read_beat;
  logic         read_finish;

  logic [7:0]   slot_full;
  logic [3:0]   slot_exchange [8];
  logic [15:0]  slot_phase [8];
  logic [12:0]  slot_magnitude [8];
  logic [63:0]  slot_t4 [8];
  logic [7:0]   slot_release;
  logic         meas_push;

  logic [3:0]   job_entry [JOBS];
  logic [3:0]   job_count;
  logic [3:0]   job_base;
  logic         job_available;
  logic         head_read;
  logic [2:0]   head_peer;
  logic         head_ready;
  logic         job_last_beat;
  logic         job_pop;

  logic         out_valid;
  logic [127:0] out_data;
  logic         out_taken;
  logic         out_free;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         job_load;
  logic [127:0] next_beat;

  // Gate the port handshakes with the region and the raw reset
  // The raw reset stays out of the internal transfer terms: the synchronized reset asserts with
  // it and clears every state register at the same edge.
  // A beat is taken only while a valid seen in the cycle before or a busy port keeps the region
  // clocked on the next edge too, where the port decodes it and updates its ready register.
  assign take_open = gate_open & (in_seen | busy);
  assign msg_in_ready = ready & take_open & core_rst_n;
  assign msg_out_valid = out_valid & gate_open & core_rst_n;
  assign msg_out_data = out_data;
  assign in_take = msg_in_valid & ready & take_open;
  assign out_taken = msg_out_ready & out_valid & gate_open;

  // Register the input beat
  // The ready register is low whenever the held beat cannot leave at the next edge, so it also guards the capture.
  // A message stalls only while the differencing unit's park is full, and the ready register has
  // fallen with the park's fill by the time the message's t2/t3 beat is held.
  always_ff @(posedge clk) begin
    if (ready) begin
      in_data <= msg_in_data;
    end
  end

  // Decode the held beat
  assign in_type = in_data[127:124];
  assign in_header = ~header_held & (in_type == TYPE_HEADER);
  assign in_read = ~header_held & (in_type == TYPE_READ);
  assign in_stall = in_valid & ((in_read & read_busy) | (header_held & msg_hold));
  assign in_consume = in_valid & ~in_stall;
  assign read_accept = in_consume & in_read;

  // Allow one outstanding read
  assign read_busy_next = read_accept | (read_busy & ~read_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready <= 1'b0;
      read_busy <= 1'b0;
    end else begin
      in_valid <= in_take | in_stall;
      ready <= ~read_busy_next & ~in_stall & ~msg_park_full;
      read_busy <= read_busy_next;
    end
  end

  // Hold the header until its t2/t3 beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_held <= 1'b0;
    end else if (in_consume && in_header) begin
      header_held <= 1'b1;
    end else if (in_consume) begin
      header_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_consume && in_header) begin
      header_peer <= in_data[123:121];
      header_exchange <= in_data[120:117];
      header_phase <= in_data[116:101];
      header_magnitude <= in_data[100:85];
      header_t1 <= in_data[63:0];
    end
  end

  // Keep the epoch of the cycle after a beat is taken for as long as the beat is held, so a held
  // message carries the epoch of its t2/t3 beat and not that of the cycle that lets it go
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_stalled <= 1'b0;
    end else begin
      beat_stalled <= in_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_stalled) begin
      stall_epoch <= epoch;
    end
  end

  // Offer the exchange to the differencing unit, which takes it unless it raises msg_hold
  assign msg_offered = in_valid & header_held & gate_open;
  assign msg_epoch = beat_stalled ? stall_epoch : epoch;
  assign msg_peer = header_peer;
  assign msg_exchange = header_exchange;
  assign msg_t1 = header_t1;
  assign msg_t2 = in_data[127:64];
  assign msg_t3 = in_data[63:0];
  assign msg_phase = header_phase;
  assign msg_magnitude = header_magnitude;
  assign exchange_pending = header_held | (in_valid & in_header);

  // Request the buffer word
  assign corr_hit = |(corr_read_valid & corr_request);
  assign ts_hit = |(ts_read_valid & ts_request);

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_timestamp <= in_data[120];
      read_peer <= in_data[123:121];
      read_address <= in_data[119:112];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_request <= 8'd0;
      ts_request <= 2'd0;
    end else if (read_accept) begin
      corr_request <= in_data[120] ? 8'd0 : 8'd1 << in_data[123:121];
      ts_request <= in_data[120] ? 2'd1 << in_data[123] : 2'd0;
    end else begin
      if (corr_hit) begin
        corr_request <= 8'd0;
      end
      if (ts_hit) begin
        ts_request <= 2'd0;
      end
    end
  end

  assign corr_read_request = corr_request & {8{gate_open}};
  assign corr_read_address = read_address;
  assign ts_read_request = ts_request;
  assign ts_read_address = read_address[5:0];
  assign corr_read_pending = |corr_request;

  // Keep the word read, selected by the one-hot request registers
  always_comb begin
    corr_word = '0;
    for (int peer = 0; peer < 8; peer++) begin
      corr_word = corr_word | ({64{corr_request[peer]}} & corr_read_data[64*peer +: 64]);
    end
    ts_word = ({256{ts_request[0]}} & ts_read_data[255:0]) | ({256{ts_request[1]}} & ts_read_data[511:256]);
  end

  // Capture in every cycle of a pending request
  // The request register clears at the edge that takes the word, so the last capture is the
  // read data, and the enable never waits for the buffers' valid.
  always_ff @(posedge clk) begin
    if (corr_read_pending || ts_request != 2'd0) begin
      read_word <= {ts_word[255:64], corr_word | ts_word[63:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_ready <= 1'b0;
    end else if (corr_hit || ts_hit) begin
      read_data_ready <= 1'b1;
    end else if (read_finish) begin
      read_data_ready <= 1'b0;
    end
  end

  // Pick the next output job
  assign job_available = (job_count != 4'd0);
  assign head_read = job_entry[0][3];
  assign head_peer = job_entry[0][2:0];
  // Load a beat whenever the skid register is empty
  // The load decision uses registers only, so msg_out_ready steers the output registers and
  // never reaches the job queue.
  assign head_ready = job_available & (~head_read | read_data_ready);
  assign job_last_beat = ~head_read | ~read_timestamp | (read_beat == 2'd2);
  assign job_load = head_ready & ~skid_valid;
  assign job_pop = job_load & job_last_beat;
  assign read_finish = job_pop & head_read;

  // Form the beat
  always_comb begin
    if (!head_read) begin
      next_beat = {TYPE_MEASUREMENT, head_peer, slot_exchange[head_peer], slot_phase[head_peer],
                   3'd0, slot_magnitude[head_peer], 21'd0, slot_t4[head_peer]};
    end else if (!read_timestamp) begin
      next_beat = {TYPE_CORR_DATA, read_peer, 1'b0, read_address, 48'd0, read_word[63:0]};
    end else if (read_beat == 2'd0) begin
      next_beat = {TYPE_TS_DATA, read_peer, 3'd0, read_address[5:0], 112'd0};
    end else if (read_beat == 2'd1) begin
      next_beat = read_word[255:128];
    end else begin
      next_beat = read_word[127:0];
    end
  end

  // Drive the output register, from the skid register first
  assign out_free = ~out_valid | out_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | job_load;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | job_load;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      skid_data <= next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= 2'd0;
    end else if (job_pop) begin
      read_beat <= 2'd0;
    end else if (job_load && head_read) begin
      read_beat <= read_beat + 2'd1;
    end
  end

  // Keep one measurement per peer
  // A newer measurement of a queued peer replaces the held one and keeps its place in the queue.
  always_comb begin
    for (int peer = 0; peer < 8; peer++) begin
      slot_release[peer] = job_pop & ~head_read & (head_peer == 3'(peer));
    end
  end

  assign meas_push = meas_valid & (~slot_full[meas_peer] | slot_release[meas_peer]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 8'd0;
    end else begin
      for (int peer = 0; peer < 8; peer++) begin
        slot_full[peer] <= (slot_full[peer] & ~slot_release[peer]) | (meas_valid & (meas_peer == 3'(peer)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meas_valid) begin
      slot_exchange[meas_peer] <= meas_exchange;
      slot_phase[meas_peer] <= meas_phase;
      slot_magnitude[meas_peer] <= meas_magnitude;
      slot_t4[meas_peer] <= meas_t4;
    end
  end

  // Queue jobs in order of arrival, the head always in entry 0
  // The queue shifts on each pop, so the head needs no read select. A read and a measurement
  // that arrive together are queued read first.
  assign job_base = job_count - 4'(job_pop);

  always_ff @(posedge clk) begin
    for (int index = 0; index < JOBS; index++) begin
      if (read_accept && job_base == 4'(index)) begin
        job_entry[index] <= {1'b1, in_data[123:121]};
      end else if (meas_push && job_base + 4'(read_accept) == 4'(index)) begin
        job_entry[index] <= {1'b0, meas_peer};
      end else if (job_pop && index < JOBS - 1) begin
        job_entry[index] <= job_entry[(index + 1) % JOBS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_count <= 4'd0;
    end else begin
      job_count <= job_base + 4'(read_accept) + 4'(meas_push);
    end
  end

  assign busy = in_valid | read_busy | job_available | out_valid | skid_valid;

endmodule
