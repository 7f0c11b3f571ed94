module pyx_meas_buffers #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        slot_valid,
  input  logic [1:0]  slot_pair,
  input  logic        slot_bank,
  input  logic [7:0]  slot_user,
  input  logic        candidate_bank,
  input  logic [3:0]  candidate_group,
  output logic        candidate_pending,
  input  logic        buffer_write_valid,
  input  logic [1:0]  buffer_write_pair,
  input  logic        buffer_write_bank,
  input  logic [7:0]  buffer_write_user,
  input  logic [63:0] buffer_write_data,
  output logic        buffer_write_grant,
  output logic [63:0] read_data
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(QUEUE_DEPTH - 1);

  logic [2:0]               read_index;
  logic [2:0]               write_index;
  logic [2:0]               read_index_delay [3];
  logic [63:0]              buffer_read [8];

  logic [QUEUE_DEPTH-1:0]   entry_valid;
  logic [2:0]               entry_index [QUEUE_DEPTH];
  logic [7:0]               entry_user [QUEUE_DEPTH];
  logic [63:0]              entry_data [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic                     queue_room;
  logic [2:0]               head_index;
  logic [7:0]               head_user;
  logic [63:0]              head_data;
  logic                     head_go;
  logic                     address_queued;
  logic                     direct_go;
  logic                     push;

  assign read_index = {slot_pair, slot_bank};
  assign write_index = {buffer_write_pair, buffer_write_bank};

  // deferred writes
  // the engine reads one macro in 16 consecutive slots of a group, so a beat for that macro waits in this queue
  // while the ingest's later beats go to the other macros. The queue drains into a macro that the engine does not
  // read in that cycle, beside the ingest's direct write to another macro
  assign head_index = entry_index[head];
  assign head_user = entry_user[head];
  assign head_data = entry_data[head];
  // a full queue takes a write in the cycle that its oldest entry leaves
  assign queue_room = !entry_valid[tail] || head_go && head == tail;

  // a beat of a packet that ends before its user is complete is written and then written again by the next sweep, so
  // a write to an address that the queue still holds goes behind it
  always_comb begin
    address_queued = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_valid[i] && entry_index[i] == write_index && entry_user[i] == buffer_write_user)
        address_queued = 1'b1;
    end
  end

  assign head_go = entry_valid[head] && !(slot_valid && read_index == head_index);
  assign direct_go = buffer_write_valid && !(slot_valid && read_index == write_index)
                  && !(head_go && head_index == write_index) && !address_queued;
  assign push = buffer_write_valid && !direct_go && queue_room;
  assign buffer_write_grant = direct_go || queue_room;

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end
    else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && tail == POINTER_WIDTH'(i))
          entry_valid[i] <= 1'b1;
        else if (head_go && head == POINTER_WIDTH'(i))
          entry_valid[i] <= 1'b0;
      end
      if (head_go)
        head <= head == LAST_ENTRY ? '0 : head + 1'b1;
      if (push)
        tail <= tail == LAST_ENTRY ? '0 : tail + 1'b1;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [2:0]  index;
    logic [7:0]  user;
    logic [63:0] data;

    pyx_clock_gate u_entry_gate (
      .clock      (clock),
      .enable     (push && tail == POINTER_WIDTH'(i)),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      index <= write_index;
      user <= buffer_write_user;
      data <= buffer_write_data;
    end

    always_comb begin
      entry_index[i] = index;
      entry_user[i] = user;
      entry_data[i] = data;
    end
  end

  // a group starts only after every deferred write into it has landed
  always_comb begin
    candidate_pending = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_valid[i] && entry_index[i][0] == candidate_bank && entry_user[i][7:4] == candidate_group)
        candidate_pending = 1'b1;
    end
  end

  // macros, the engine's read first
  for (genvar i = 0; i < 8; i++) begin : g_buffer
    logic read_here;
    logic head_here;
    logic direct_here;

    assign read_here = slot_valid && read_index == i;
    assign head_here = head_go && head_index == i;
    assign direct_here = direct_go && write_index == i;

    pyx_sram_256x64 u_buffer (
      .clock      (clock),
      .test_enable(test_enable),
      .request    (read_here || head_here || direct_here),
      .write      (!read_here),
      .address    (read_here ? slot_user : head_here ? head_user : buffer_write_user),
      .write_data (head_here ? head_data : buffer_write_data),
      .read_data  (buffer_read[i])
    );

    assert property (@(posedge clock) disable iff (reset) $onehot0({read_here, head_here, direct_here}));
  end

  // read data select, three cycles behind the slot
  always_ff @(posedge clock) begin
    read_index_delay[0] <= read_index;
    read_index_delay[1] <= read_index_delay[0];
    read_index_delay[2] <= read_index_delay[1];
  end

  assign read_data = buffer_read[read_index_delay[2]];

  // local invariants
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_check
    assert property (@(posedge clock) disable iff (reset)
      !(slot_valid && entry_valid[i] && entry_index[i] == read_index && entry_user[i] == slot_user));
  end

endmodule
