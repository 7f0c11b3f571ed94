module pyx_engine
  import pyx_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [1:0]   bank_busy,
  input  logic [8:0]   bank_users [2],
  output logic         group_released,
  output logic         sweep_released,
  output logic         release_bank,
  output logic         engine_idle,
  output logic         init_active,
  output logic [7:0]   init_address,
  output logic         slot_valid,
  output logic [1:0]   slot_pair,
  output logic         slot_bank,
  output logic [7:0]   slot_user,
  output logic         candidate_bank,
  output logic [3:0]   candidate_group,
  input  logic         candidate_pending,
  input  logic         angle_valid,
  input  logic [23:0]  angle,
  input  logic         noise_strobe,
  input  logic [191:0] noise_terms,
  output logic         report_valid,
  output logic [63:0]  report_word,
  output logic         report_last,
  input  logic [6:0]   fifo_free,
  input  logic         close_pending
);

  logic           init_clock;
  logic           noise_clock;
  logic [15:0]    noise_r [4];
  logic [15:0]    noise_q0 [2];
  logic [15:0]    noise_q1 [2];
  logic [3:0]     gate_shift0;
  logic           gate_enable0;
  logic [3:0]     gate_shift1;
  logic           gate_enable1;
  logic           slot_last;
  slot_t          issue_slot;
  logic [17:1]    delay_valid;
  logic [17:1]    delay_enable;
  logic [17:1]    delay_clock;
  logic [1:0]     track_read;
  logic [1:0]     track_write;
  logic [127:0]   track_data [2];
  track_context_t track_write_data;
  logic           writeback_valid;
  logic           writeback_axis;
  logic [7:0]     writeback_user;
  track_context_t writeback_context;

  // store initialisation after a core reset
  pyx_clock_gate u_init_gate (
    .clock      (clock),
    .enable     (init_active || reset),
    .test_enable(test_enable),
    .gated_clock(init_clock)
  );

  always_ff @(posedge init_clock) begin
    if (reset) begin
      init_active <= 1'b1;
      init_address <= 8'd0;
    end
    else begin
      init_active <= init_address != 8'd255;
      init_address <= init_address + 8'd1;
    end
  end

  // noise terms
  pyx_clock_gate u_noise_gate (
    .clock      (clock),
    .enable     (noise_strobe || reset),
    .test_enable(test_enable),
    .gated_clock(noise_clock)
  );

  always_ff @(posedge noise_clock) begin
    if (reset) begin
      for (int p = 0; p < 4; p++) begin
        noise_r[p] <= DEFAULT_NOISE_R;
      end
      for (int x = 0; x < 2; x++) begin
        noise_q0[x] <= DEFAULT_NOISE_Q0;
        noise_q1[x] <= DEFAULT_NOISE_Q1;
      end
      gate_shift0 <= DEFAULT_GATE_SHIFT0;
      gate_enable0 <= 1'b1;
      gate_shift1 <= DEFAULT_GATE_SHIFT1;
      gate_enable1 <= 1'b1;
    end
    else begin
      for (int p = 0; p < 4; p++) begin
        noise_r[p] <= noise_terms[16 * p +: 16];
      end
      noise_q0[0] <= noise_terms[79:64];
      noise_q1[0] <= noise_terms[95:80];
      noise_q0[1] <= noise_terms[111:96];
      noise_q1[1] <= noise_terms[127:112];
      gate_shift0 <= noise_terms[131:128];
      gate_enable0 <= noise_terms[132];
      gate_shift1 <= noise_terms[139:136];
      gate_enable1 <= noise_terms[140];
    end
  end

  // slot sequencer
  pyx_engine_sequencer u_sequencer (
    .clock            (clock),
    .reset            (reset),
    .test_enable      (test_enable),
    .init_active      (init_active),
    .bank_busy        (bank_busy),
    .bank_users       (bank_users),
    .fifo_free        (fifo_free),
    .close_pending    (close_pending),
    .report_valid     (report_valid),
    .slot_valid       (slot_valid),
    .slot_pair        (slot_pair),
    .slot_bank        (slot_bank),
    .slot_user        (slot_user),
    .slot_last        (slot_last),
    .candidate_bank   (candidate_bank),
    .candidate_group  (candidate_group),
    .candidate_pending(candidate_pending),
    .group_released   (group_released),
    .sweep_released   (sweep_released),
    .release_bank     (release_bank),
    .engine_idle      (engine_idle)
  );

  // slot pipeline alongside the combiner
  assign issue_slot = {slot_pair, slot_user, slot_last};
  assign delay_enable = {delay_valid[16:1], slot_valid};

  always_ff @(posedge clock) begin
    if (reset)
      delay_valid <= '0;
    else
      delay_valid <= delay_enable;
  end

  for (genvar k = 1; k <= 17; k++) begin : g_delay
    slot_t slot;

    pyx_clock_gate u_gate (
      .clock      (clock),
      .enable     (delay_enable[k]),
      .test_enable(test_enable),
      .gated_clock(delay_clock[k])
    );

    if (k == 1) begin : g_first
      always_ff @(posedge delay_clock[k]) begin
        slot <= issue_slot;
      end
    end
    else begin : g_next
      always_ff @(posedge delay_clock[k]) begin
        slot <= g_delay[k-1].slot;
      end
    end
  end

  // track stores, read for pairs 0 and 2, written back after pairs 1 and 3
  assign track_write_data = init_active ? DEFAULT_CONTEXT : writeback_context;

  for (genvar x = 0; x < 2; x++) begin : g_track
    assign track_read[x] = delay_valid[14] && !g_delay[14].slot.pair[0] && g_delay[14].slot.pair[1] == 1'(x);
    assign track_write[x] = writeback_valid && writeback_axis == 1'(x);

    pyx_sram_256x128 u_track (
      .clock      (clock),
      .test_enable(test_enable),
      .request    (init_active || track_read[x] || track_write[x]),
      .write      (init_active || track_write[x]),
      .address    (init_active ? init_address : track_write[x] ? writeback_user : g_delay[14].slot.user),
      .write_data (track_write_data),
      .read_data  (track_data[x])
    );
  end

  // covariance loop
  pyx_engine_loop u_loop (
    .clock            (clock),
    .reset            (reset),
    .test_enable      (test_enable),
    .entry_valid      (delay_valid[17]),
    .entry_slot       (g_delay[17].slot),
    .track_data       (track_data),
    .angle_valid      (angle_valid),
    .angle            (angle),
    .noise_r          (noise_r),
    .noise_q0         (noise_q0),
    .noise_q1         (noise_q1),
    .gate_shift0      (gate_shift0),
    .gate_enable0     (gate_enable0),
    .gate_shift1      (gate_shift1),
    .gate_enable1     (gate_enable1),
    .writeback_valid  (writeback_valid),
    .writeback_axis   (writeback_axis),
    .writeback_user   (writeback_user),
    .writeback_context(writeback_context),
    .report_valid     (report_valid),
    .report_word      (report_word),
    .report_last      (report_last)
  );

  // local invariants
  assert property (@(posedge clock) disable iff (reset)
    (track_read & track_write) == 2'b00);
  assert property (@(posedge clock) disable iff (reset)
    !(init_active && (track_read != 2'b00 || track_write != 2'b00)));
  assert property (@(posedge clock) disable iff (reset)
    !(noise_strobe && !engine_idle));

endmodule
