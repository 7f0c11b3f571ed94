module pyx_report (
  input  logic        core_clock,
  input  logic        sched_clock,
  input  logic        core_reset,
  input  logic        sched_reset,
  input  logic        sched_reset_early,
  input  logic        test_enable,
  input  logic        report_valid,
  input  logic [63:0] report_word,
  input  logic        report_last,
  output logic [6:0]  fifo_free,
  output logic        close_pending,
  output logic        write_side_reset,
  output logic [63:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_tready
);

  logic [64:0] entry_word [64];
  logic        valid_register;

  logic [6:0]  write_pointer;
  logic [6:0]  write_pointer_next;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray_synced;
  logic [6:0]  read_pointer_synced;
  logic [6:0]  fifo_used;
  logic        open_sweep;
  logic        dropping;
  logic        sweep_start;
  logic        engine_write;
  logic        close_write;
  logic        write_enable;
  logic [64:0] write_data;
  logic        write_pointer_clock;

  logic [6:0]  read_pointer;
  logic [6:0]  read_pointer_next;
  logic [6:0]  read_gray;
  logic [6:0]  write_gray_synced;
  logic        closing;
  logic        fifo_empty;
  logic        word_available;
  logic        output_load;
  logic        advance;
  logic        read_pointer_clock;
  logic        output_clock;
  logic [64:0] output_word;

  // crossings
  pyx_sync #(.WIDTH(1)) u_write_side_reset_sync (
    .clock   (core_clock),
    .data_in (sched_reset),
    .data_out(write_side_reset)
  );

  pyx_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clock   (core_clock),
    .data_in (read_gray),
    .data_out(read_gray_synced)
  );

  pyx_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clock   (sched_clock),
    .data_in (write_gray),
    .data_out(write_gray_synced)
  );

  // write side
  always_comb begin
    for (int i = 0; i < 7; i++)
      read_pointer_synced[i] = ^(read_gray_synced >> i);
  end

  assign sweep_start = report_word[63:55] == 9'd0;
  assign engine_write = report_valid && !core_reset && !write_side_reset && (!dropping || sweep_start);
  assign close_write = close_pending && fifo_free != 7'd0 && !engine_write && !write_side_reset;
  assign write_enable = engine_write || close_write;
  assign write_data = engine_write ? {report_last, report_word} : {1'b1, 64'd0};
  assign write_pointer_next = write_pointer + 7'd1;
  assign fifo_used = write_pointer - read_pointer_synced;

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic        entry_clock;
    logic [64:0] word;

    pyx_clock_gate u_entry_gate (
      .clock      (core_clock),
      .enable     (write_enable && write_pointer[5:0] == i),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= write_data;
    end

    always_comb entry_word[i] = word;
  end

  pyx_clock_gate u_write_pointer_gate (
    .clock      (core_clock),
    .enable     (write_enable || write_side_reset),
    .test_enable(test_enable),
    .gated_clock(write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock) begin
    if (write_side_reset) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end
    else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge core_clock) begin
    if (write_side_reset)
      fifo_free <= 7'd0;
    else
      fifo_free <= 7'd64 - fifo_used - {6'd0, write_enable};
  end

  // sweep record and closing word
  always_ff @(posedge core_clock) begin
    if (write_side_reset) begin
      open_sweep <= 1'b0;
      close_pending <= 1'b0;
      dropping <= 1'b1;
    end
    else begin
      if (engine_write)
        open_sweep <= !report_last;
      else if (close_write)
        open_sweep <= 1'b0;

      if (close_write)
        close_pending <= 1'b0;
      else if (core_reset && open_sweep)
        close_pending <= 1'b1;

      if (engine_write)
        dropping <= 1'b0;
    end
  end

  // read side
  assign fifo_empty = read_gray == write_gray_synced;
  assign word_available = closing || !fifo_empty;
  assign output_load = !rpt_tvalid || rpt_tready;
  assign advance = output_load && !closing && !fifo_empty;
  assign read_pointer_next = read_pointer + 7'd1;
  assign output_word = closing ? {1'b1, 64'd0} : entry_word[read_pointer[5:0]];

  // rpt_tready arrives late in the cycle, so it drives only these gate enables and two flops
  pyx_clock_gate u_read_pointer_gate (
    .clock      (sched_clock),
    .enable     (advance || sched_reset),
    .test_enable(test_enable),
    .gated_clock(read_pointer_clock)
  );

  pyx_clock_gate u_output_gate (
    .clock      (sched_clock),
    .enable     (output_load && word_available),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge read_pointer_clock) begin
    if (sched_reset) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
    end
    else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge output_clock) begin
    rpt_tlast <= output_word[64];
    rpt_tdata <= output_word[63:0];
  end

  always_ff @(posedge sched_clock) begin
    if (sched_reset_early || sched_reset)
      valid_register <= 1'b0;
    else
      valid_register <= word_available || (rpt_tvalid && !rpt_tready);

    if (sched_reset)
      closing <= 1'b1;
    else if (output_load)
      closing <= 1'b0;
  end

  // the early reset stops the port directly, as in the ingest, to keep rpt_tvalid low from the second edge of a reset
  assign rpt_tvalid = valid_register && !sched_reset_early;

  // local invariants
  assert property (@(posedge core_clock) !write_enable || fifo_used < 7'd64);
  assert property (@(posedge core_clock) write_side_reset || fifo_used <= 7'd64);
  assert property (@(posedge core_clock) !(engine_write && close_pending));
  assert property (@(posedge sched_clock) sched_reset_early |=> !rpt_tvalid);
  assert property (@(posedge sched_clock)
    !$past(rpt_tvalid && !rpt_tready) || rpt_tvalid || sched_reset_early);
  assert property (@(posedge sched_clock)
    !$past(rpt_tvalid && !rpt_tready) || !rpt_tvalid || {rpt_tlast, rpt_tdata} == $past({rpt_tlast, rpt_tdata}));

endmodule
