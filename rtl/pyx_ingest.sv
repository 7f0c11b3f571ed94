module pyx_ingest (
  input  logic         clock,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         write_side_reset,
  input  logic         test_enable,
  input  logic [63:0]  meas_tdata,
  input  logic         meas_tvalid,
  input  logic         meas_tlast,
  input  logic         meas_tuser,
  output logic         meas_tready,
  input  logic         init_active,
  input  logic         engine_idle,
  input  logic         group_released,
  input  logic         sweep_released,
  input  logic         release_bank,
  output logic [1:0]   bank_busy,
  output logic [8:0]   bank_users [2],
  output logic         buffer_write_valid,
  output logic [1:0]   buffer_write_pair,
  output logic         buffer_write_bank,
  output logic [7:0]   buffer_write_user,
  output logic [63:0]  buffer_write_data,
  input  logic         buffer_write_grant,
  output logic         calibration_write_valid,
  output logic [1:0]   calibration_write_pair,
  output logic [7:0]   calibration_write_user,
  output logic [63:0]  calibration_write_data,
  output logic         noise_strobe,
  output logic [191:0] noise_terms
);

  typedef enum logic [2:0] {
    PACKET_START,
    PACKET_SWEEP,
    PACKET_CALIBRATION,
    PACKET_NOISE,
    PACKET_DISCARD
  } packet_mode_t;

  localparam logic [7:0] KIND_CALIBRATION = 8'h01;
  localparam logic [7:0] KIND_NOISE = 8'h02;

  logic [63:0]  port_data;
  logic         port_valid;
  logic         port_last;
  logic         port_user;
  logic         ready_sent;
  logic         port_beat;

  logic [65:0]  skid_word [2];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_read;
  logic         skid_write;
  logic         skid_push;
  logic         skid_pop;
  logic         skid_room;

  logic         head_valid;
  logic [65:0]  head_word;
  logic [63:0]  head_data;
  logic         head_last;
  logic         head_user;
  logic         pop;

  packet_mode_t mode;
  packet_mode_t mode_next;
  logic [9:0]   beat_count;
  logic [9:0]   beat_index;
  logic [1:0]   beat_pair;
  logic [7:0]   beat_user;
  logic [4:0]   beat_group;
  logic         packet_open;
  logic         packet_open_next;

  logic         write_bank;
  logic [4:0]   groups_released [2];
  logic         write_slot_free;
  logic         bank_free;
  logic         group_open;
  logic         config_ready;

  logic         sweep_beat;
  logic         header_beat;
  logic         sweep_cut;
  logic         sweep_full;
  logic         sweep_write;
  logic         sweep_close;
  logic [8:0]   close_users;
  logic         sweep_ready;
  logic         load_write;
  logic         close;

  logic [1:0]   calibration_pair;
  logic [8:0]   calibration_user;
  logic         calibration_load;
  logic [1:0]   noise_count;
  logic         noise_load;

  logic         count_clock;
  logic         config_clock;
  logic         bank_clock;
  logic         write_clock;
  logic         calibration_clock;
  logic         ready_register;

  // port registers
  always_ff @(posedge clock) begin
    port_data <= meas_tdata;
    port_valid <= meas_tvalid;
    port_last <= meas_tlast;
    port_user <= meas_tuser;
    ready_sent <= meas_tready;
  end

  assign port_beat = port_valid && ready_sent;

  // skid buffer
  assign head_valid = skid_count != 2'd0 || port_beat;
  assign head_word = skid_count != 2'd0 ? skid_word[skid_read] : {port_user, port_last, port_data};
  assign head_user = head_word[65];
  assign head_last = head_word[64];
  assign head_data = head_word[63:0];

  assign skid_pop = pop && skid_count != 2'd0;
  assign skid_push = port_beat && !(pop && skid_count == 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign skid_room = skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !meas_tready);

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic        entry_clock;
    logic [65:0] word;

    pyx_clock_gate u_entry_gate (
      .clock      (clock),
      .enable     (skid_push && skid_write == i),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= {port_user, port_last, port_data};
    end

    always_comb skid_word[i] = word;
  end

  // meas_tready is registered, so up to two beats may arrive after the decision to stop
  always_ff @(posedge clock) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end
    else begin
      skid_count <= skid_count_next;
      skid_read <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ skid_push;
    end

    if (reset_early || reset || init_active)
      ready_register <= 1'b0;
    else
      ready_register <= skid_room;
  end

  // the early reset comes from the synchroniser's last stage, one edge later than the first stage that it used to
  // be, so it stops the port directly to keep meas_tready low from the second edge of a reset
  assign meas_tready = ready_register && !reset_early;

  // open packet record
  assign packet_open_next = port_beat ? !port_last : packet_open;

  always_ff @(posedge clock) begin
    if (reset && write_side_reset)
      packet_open <= 1'b0;
    else
      packet_open <= packet_open_next;
  end

  // beat decode
  // the counter keeps its last sweep's count through configuration packets, so it is read in sweep packets only
  assign beat_index = mode == PACKET_SWEEP ? beat_count : 10'd0;
  assign beat_pair = beat_index[1:0];
  assign beat_user = beat_index[9:2];
  assign beat_group = {1'b0, beat_index[9:6]};

  assign header_beat = mode == PACKET_START && head_user;
  assign sweep_beat = (mode == PACKET_START && !head_user) || mode == PACKET_SWEEP;
  assign sweep_cut = head_last && beat_pair != 2'd3;
  assign sweep_full = !head_last && beat_index == 10'd1023;
  assign sweep_write = !sweep_cut;
  assign sweep_close = head_last ? (beat_pair == 2'd3 || beat_user != 8'd0) : sweep_full;
  assign close_users = sweep_cut ? {1'b0, beat_user} : {1'b0, beat_user} + 9'd1;

  // bank rules
  assign write_slot_free = !buffer_write_valid || buffer_write_grant;
  assign bank_free = !bank_busy[write_bank];
  assign group_open = bank_free || beat_group < groups_released[write_bank];
  assign sweep_ready = (!sweep_write || (write_slot_free && group_open)) && (!sweep_close || bank_free);
  assign config_ready = engine_idle && !init_active && bank_busy == 2'b00 && !buffer_write_valid;

  always_comb begin
    case (mode)
      PACKET_START:
        pop = head_valid && (head_user ? config_ready : sweep_ready);
      PACKET_SWEEP:
        pop = head_valid && sweep_ready;
      default:
        pop = head_valid;
    endcase
  end

  assign load_write = pop && sweep_beat && sweep_write;
  assign close = pop && sweep_beat && sweep_close;
  assign calibration_load = pop && mode == PACKET_CALIBRATION && !calibration_user[8];
  assign noise_load = pop && mode == PACKET_NOISE;

  // packet state
  always_comb begin
    mode_next = mode;
    if (pop) begin
      if (head_last)
        mode_next = PACKET_START;
      else if (header_beat && head_data[63:56] == KIND_CALIBRATION)
        mode_next = PACKET_CALIBRATION;
      else if (header_beat && head_data[63:56] == KIND_NOISE)
        mode_next = PACKET_NOISE;
      else if (header_beat || sweep_full)
        mode_next = PACKET_DISCARD;
      else if (sweep_beat)
        mode_next = PACKET_SWEEP;
    end
  end

  // a core reset in mid-packet leaves the rest of that packet to be discarded
  always_ff @(posedge clock) begin
    if (reset && packet_open_next)
      mode <= PACKET_DISCARD;
    else if (reset)
      mode <= PACKET_START;
    else
      mode <= mode_next;
  end

  // beat counter
  pyx_clock_gate u_count_gate (
    .clock      (clock),
    .enable     (pop && sweep_beat),
    .test_enable(test_enable),
    .gated_clock(count_clock)
  );

  always_ff @(posedge count_clock) begin
    beat_count <= beat_index + 10'd1;
  end

  // configuration counters
  pyx_clock_gate u_config_gate (
    .clock      (clock),
    .enable     (pop && (header_beat || mode == PACKET_CALIBRATION || mode == PACKET_NOISE)),
    .test_enable(test_enable),
    .gated_clock(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (pop && header_beat) begin
      calibration_pair <= head_data[49:48];
      calibration_user <= {1'b0, head_data[39:32]};
    end
    else if (pop && mode == PACKET_CALIBRATION && !calibration_user[8]) begin
      calibration_user <= calibration_user + 9'd1;
    end

    if (pop && header_beat)
      noise_count <= 2'd0;
    else if (noise_load && noise_count != 2'd3)
      noise_count <= noise_count + 2'd1;
  end

  // bank state
  pyx_clock_gate u_bank_gate (
    .clock      (clock),
    .enable     (reset || close || sweep_released || group_released),
    .test_enable(test_enable),
    .gated_clock(bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    if (reset)
      write_bank <= 1'b0;
    else if (close)
      write_bank <= !write_bank;
  end

  always_ff @(posedge bank_clock) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        bank_busy[b] <= 1'b0;
        groups_released[b] <= 5'd0;
      end
      else if (close && write_bank == b[0]) begin
        bank_busy[b] <= 1'b1;
        groups_released[b] <= 5'd0;
      end
      else if (sweep_released && release_bank == b[0]) begin
        bank_busy[b] <= 1'b0;
        groups_released[b] <= 5'd0;
      end
      else if (group_released && release_bank == b[0] && bank_busy[b]) begin
        groups_released[b] <= groups_released[b] + 5'd1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_users
    logic       users_clock;
    logic [8:0] users;

    pyx_clock_gate u_users_gate (
      .clock      (clock),
      .enable     (close && write_bank == b),
      .test_enable(test_enable),
      .gated_clock(users_clock)
    );

    always_ff @(posedge users_clock) begin
      users <= close_users;
    end

    always_comb bank_users[b] = users;
  end

  // measurement write
  always_ff @(posedge clock) begin
    if (reset)
      buffer_write_valid <= 1'b0;
    else if (load_write)
      buffer_write_valid <= 1'b1;
    else if (buffer_write_grant)
      buffer_write_valid <= 1'b0;
  end

  pyx_clock_gate u_write_gate (
    .clock      (clock),
    .enable     (load_write),
    .test_enable(test_enable),
    .gated_clock(write_clock)
  );

  always_ff @(posedge write_clock) begin
    buffer_write_pair <= beat_pair;
    buffer_write_bank <= write_bank;
    buffer_write_user <= beat_user;
    buffer_write_data <= head_data;
  end

  // calibration write
  always_ff @(posedge clock) begin
    if (reset)
      calibration_write_valid <= 1'b0;
    else
      calibration_write_valid <= calibration_load;
  end

  pyx_clock_gate u_calibration_gate (
    .clock      (clock),
    .enable     (calibration_load),
    .test_enable(test_enable),
    .gated_clock(calibration_clock)
  );

  always_ff @(posedge calibration_clock) begin
    calibration_write_pair <= calibration_pair;
    calibration_write_user <= calibration_user[7:0];
    calibration_write_data <= head_data;
  end

  // noise terms
  for (genvar k = 0; k < 3; k++) begin : g_noise
    logic        noise_clock;
    logic [63:0] beat;

    pyx_clock_gate u_noise_gate (
      .clock      (clock),
      .enable     (noise_load && noise_count == k),
      .test_enable(test_enable),
      .gated_clock(noise_clock)
    );

    always_ff @(posedge noise_clock) begin
      beat <= head_data;
    end
  end

  assign noise_terms = {g_noise[2].beat, g_noise[1].beat, g_noise[0].beat};

  always_ff @(posedge clock) begin
    if (reset)
      noise_strobe <= 1'b0;
    else
      noise_strobe <= noise_load && head_last && noise_count == 2'd2;
  end

  // local invariants
  assert property (@(posedge clock) reset_early |=> !meas_tready);
  assert property (@(posedge clock) reset || !(skid_push && skid_count == 2'd2 && !skid_pop));
  assert property (@(posedge clock) !(calibration_write_valid && !engine_idle));
  assert property (@(posedge clock) !(close && bank_busy[write_bank]));

endmodule
