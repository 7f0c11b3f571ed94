module pyxis_bt (
  input  logic        core_clk,
  input  logic        sched_clk,
  input  logic        core_rst_n,
  input  logic        sched_rst_n,
  input  logic [63:0] meas_tdata,
  input  logic        meas_tvalid,
  input  logic        meas_tlast,
  input  logic        meas_tuser,
  output logic        meas_tready,
  output logic [63:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_tready,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic          core_reset;
  logic          core_reset_early;
  logic          sched_reset;
  logic          sched_reset_early;
  logic          write_side_reset;

  logic [1:0]    bank_busy;
  logic [8:0]    bank_users [2];
  logic          group_released;
  logic          sweep_released;
  logic          release_bank;
  logic          engine_idle;
  logic          init_active;
  logic [7:0]    init_address;

  logic          slot_valid;
  logic [1:0]    slot_pair;
  logic          slot_bank;
  logic [7:0]    slot_user;
  logic [63:0]   read_data;
  logic          candidate_bank;
  logic [3:0]    candidate_group;
  logic          candidate_pending;

  logic          buffer_write_valid;
  logic [1:0]    buffer_write_pair;
  logic          buffer_write_bank;
  logic [7:0]    buffer_write_user;
  logic [63:0]   buffer_write_data;
  logic          buffer_write_grant;

  logic          calibration_write_valid;
  logic [1:0]    calibration_write_pair;
  logic [7:0]    calibration_write_user;
  logic [63:0]   calibration_write_data;
  logic          noise_strobe;
  logic [191:0]  noise_terms;

  logic          angle_valid;
  logic [23:0]   angle;

  logic          report_valid;
  logic [63:0]   report_word;
  logic          report_last;
  logic [6:0]    fifo_free;
  logic          close_pending;

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  pyx_reset_sync u_core_reset_sync (
    .clock      (core_clk),
    .reset_n_in (core_rst_n),
    .reset      (core_reset),
    .reset_early(core_reset_early)
  );

  pyx_reset_sync u_sched_reset_sync (
    .clock      (sched_clk),
    .reset_n_in (sched_rst_n),
    .reset      (sched_reset),
    .reset_early(sched_reset_early)
  );

  // measurement path
  pyx_ingest u_ingest (
    .clock                  (core_clk),
    .reset                  (core_reset),
    .reset_early            (core_reset_early),
    .write_side_reset       (write_side_reset),
    .test_enable            (scan_en),
    .meas_tdata             (meas_tdata),
    .meas_tvalid            (meas_tvalid),
    .meas_tlast             (meas_tlast),
    .meas_tuser             (meas_tuser),
    .meas_tready            (meas_tready),
    .init_active            (init_active),
    .engine_idle            (engine_idle),
    .group_released         (group_released),
    .sweep_released         (sweep_released),
    .release_bank           (release_bank),
    .bank_busy              (bank_busy),
    .bank_users             (bank_users),
    .buffer_write_valid     (buffer_write_valid),
    .buffer_write_pair      (buffer_write_pair),
    .buffer_write_bank      (buffer_write_bank),
    .buffer_write_user      (buffer_write_user),
    .buffer_write_data      (buffer_write_data),
    .buffer_write_grant     (buffer_write_grant),
    .calibration_write_valid(calibration_write_valid),
    .calibration_write_pair (calibration_write_pair),
    .calibration_write_user (calibration_write_user),
    .calibration_write_data (calibration_write_data),
    .noise_strobe           (noise_strobe),
    .noise_terms            (noise_terms)
  );

  pyx_meas_buffers u_meas_buffers (
    .clock             (core_clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .slot_valid        (slot_valid),
    .slot_pair         (slot_pair),
    .slot_bank         (slot_bank),
    .slot_user         (slot_user),
    .candidate_bank    (candidate_bank),
    .candidate_group   (candidate_group),
    .candidate_pending (candidate_pending),
    .buffer_write_valid(buffer_write_valid),
    .buffer_write_pair (buffer_write_pair),
    .buffer_write_bank (buffer_write_bank),
    .buffer_write_user (buffer_write_user),
    .buffer_write_data (buffer_write_data),
    .buffer_write_grant(buffer_write_grant),
    .read_data         (read_data)
  );

  pyx_combiner u_combiner (
    .clock                  (core_clk),
    .reset                  (core_reset),
    .test_enable            (scan_en),
    .slot_valid             (slot_valid),
    .slot_pair              (slot_pair),
    .slot_user              (slot_user),
    .read_data              (read_data),
    .init_active            (init_active),
    .init_address           (init_address),
    .calibration_write_valid(calibration_write_valid),
    .calibration_write_pair (calibration_write_pair),
    .calibration_write_user (calibration_write_user),
    .calibration_write_data (calibration_write_data),
    .angle_valid            (angle_valid),
    .angle                  (angle)
  );

  // tracking
  pyx_engine u_engine (
    .clock            (core_clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .bank_busy        (bank_busy),
    .bank_users       (bank_users),
    .group_released   (group_released),
    .sweep_released   (sweep_released),
    .release_bank     (release_bank),
    .engine_idle      (engine_idle),
    .init_active      (init_active),
    .init_address     (init_address),
    .slot_valid       (slot_valid),
    .slot_pair        (slot_pair),
    .slot_bank        (slot_bank),
    .slot_user        (slot_user),
    .candidate_bank   (candidate_bank),
    .candidate_group  (candidate_group),
    .candidate_pending(candidate_pending),
    .angle_valid      (angle_valid),
    .angle            (angle),
    .noise_strobe     (noise_strobe),
    .noise_terms      (noise_terms),
    .report_valid     (report_valid),
    .report_word      (report_word),
    .report_last      (report_last),
    .fifo_free        (fifo_free),
    .close_pending    (close_pending)
  );

  // report path
  pyx_report u_report (
    .core_clock       (core_clk),
    .sched_clock      (sched_clk),
    .core_reset       (core_reset),
    .sched_reset      (sched_reset),
    .sched_reset_early(sched_reset_early),
    .test_enable      (scan_en),
    .report_valid     (report_valid),
    .report_word      (report_word),
    .report_last      (report_last),
    .fifo_free        (fifo_free),
    .close_pending    (close_pending),
    .write_side_reset (write_side_reset),
    .rpt_tdata        (rpt_tdata),
    .rpt_tvalid       (rpt_tvalid),
    .rpt_tlast        (rpt_tlast),
    .rpt_tready       (rpt_tready)
  );

endmodule
