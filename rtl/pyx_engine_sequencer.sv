module pyx_engine_sequencer
  import pyx_pkg::*;
(
  input  logic       clock,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       init_active,
  input  logic [1:0] bank_busy,
  input  logic [8:0] bank_users [2],
  input  logic [6:0] fifo_free,
  input  logic       close_pending,
  input  logic       report_valid,
  output logic       slot_valid,
  output logic [1:0] slot_pair,
  output logic       slot_bank,
  output logic [7:0] slot_user,
  output logic       slot_last,
  output logic       candidate_bank,
  output logic [3:0] candidate_group,
  input  logic       candidate_pending,
  output logic       group_released,
  output logic       sweep_released,
  output logic       release_bank,
  output logic       engine_idle
);

  // the last slot's track write reaches the macro 34 cycles after the slot issues, and idle follows a cycle later
  localparam int DRAIN_CYCLES = COMBINER_LATENCY + 17;

  logic       read_bank;
  logic [3:0] next_group;
  logic [8:0] remaining;
  logic       candidate_ready;
  logic [4:0] candidate_count;
  logic       candidate_final;
  logic [6:0] promised;
  logic [7:0] credit;
  logic       credit_ok;
  logic       running;
  logic [3:0] group_index;
  logic [4:0] group_count;
  logic       group_final;
  logic [3:0] slot_offset;
  logic [5:0] slot_index;
  logic       group_end;
  logic       start;
  logic [5:0] next_index;
  logic [5:0] drain;
  logic       group_clock;
  logic       slot_clock;

  // next group of the sweep in read_bank
  assign remaining = bank_users[read_bank] - {1'b0, next_group, 4'd0};

  // a group waits for the measurement writes into it that the buffers still hold
  assign candidate_bank = read_bank;
  assign candidate_group = next_group;

  always_ff @(posedge clock) begin
    if (reset)
      candidate_ready <= 1'b0;
    else
      candidate_ready <= bank_busy[read_bank] && !init_active && !candidate_pending;
  end

  always_ff @(posedge clock) begin
    candidate_count <= remaining >= 9'd16 ? 5'd16 : remaining[4:0];
    candidate_final <= remaining <= 9'd16;
  end

  // credit for every report word of the group
  assign credit = {1'b0, fifo_free} - {1'b0, promised} - {7'd0, close_pending};
  assign credit_ok = !credit[7] && credit[6:0] >= {1'b0, candidate_count, 1'b0};

  // group start, back to back after slot 63
  assign slot_index = {slot_pair, slot_offset};
  assign group_end = running && slot_index == 6'd63;
  assign start = candidate_ready && (!running || group_end) && credit_ok;
  assign next_index = start ? 6'd0 : slot_index + 6'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
      slot_valid <= 1'b0;
      promised <= 7'd0;
      group_released <= 1'b0;
      sweep_released <= 1'b0;
      release_bank <= 1'b0;
      drain <= 6'd0;
    end
    else begin
      running <= start || (running && !group_end);

      if (start)
        slot_valid <= 1'b1;
      else
        slot_valid <= running && !group_end && {1'b0, next_index[3:0]} < group_count;

      promised <= promised + (start ? {1'b0, candidate_count, 1'b0} : 7'd0) - {6'd0, report_valid};

      group_released <= group_end;
      sweep_released <= group_end && group_final;
      release_bank <= slot_bank;

      if (running)
        drain <= 6'(DRAIN_CYCLES);
      else
        drain <= drain - {5'd0, drain != 6'd0};
    end
  end

  // group registers, and the next group of the sweep
  pyx_clock_gate u_group_gate (
    .clock      (clock),
    .enable     (start || reset),
    .test_enable(test_enable),
    .gated_clock(group_clock)
  );

  always_ff @(posedge group_clock) begin
    if (reset) begin
      group_index <= 4'd0;
      group_count <= 5'd0;
      group_final <= 1'b0;
      slot_bank <= 1'b0;
      next_group <= 4'd0;
      read_bank <= 1'b0;
    end
    else begin
      group_index <= next_group;
      group_count <= candidate_count;
      group_final <= candidate_final;
      slot_bank <= read_bank;
      next_group <= candidate_final ? 4'd0 : next_group + 4'd1;
      read_bank <= read_bank ^ candidate_final;
    end
  end

  // slot registers
  pyx_clock_gate u_slot_gate (
    .clock      (clock),
    .enable     (start || running),
    .test_enable(test_enable),
    .gated_clock(slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_pair <= next_index[5:4];
    slot_offset <= next_index[3:0];
    if (start)
      slot_last <= candidate_final && {1'b0, next_index[3:0]} == candidate_count - 5'd1;
    else
      slot_last <= group_final && {1'b0, next_index[3:0]} == group_count - 5'd1;
  end

  assign slot_user = {group_index, slot_offset};

  assign engine_idle = !running && drain == 6'd0 && bank_busy == 2'b00 && !init_active;

  // local invariants
  assert property (@(posedge clock) disable iff (reset)
    !start || int'(fifo_free) - int'(promised) - int'(close_pending) >= 2 * int'(candidate_count));
  assert property (@(posedge clock) disable iff (reset)
    promised <= 7'd64 && !(report_valid && promised == 7'd0));
  assert property (@(posedge clock) disable iff (reset)
    !(slot_valid && init_active));
  assert property (@(posedge clock) disable iff (reset)
    !start || (candidate_count != 5'd0 && bank_busy[read_bank]));

endmodule
