module pyx_engine_loop
  import pyx_pkg::*;
(
  input  logic           clock,
  input  logic           reset,
  input  logic           test_enable,
  input  logic           entry_valid,
  input  slot_t          entry_slot,
  input  logic [127:0]   track_data [2],
  input  logic           angle_valid,
  input  logic [23:0]    angle,
  input  logic [15:0]    noise_r [4],
  input  logic [15:0]    noise_q0 [2],
  input  logic [15:0]    noise_q1 [2],
  input  logic [3:0]     gate_shift0,
  input  logic           gate_enable0,
  input  logic [3:0]     gate_shift1,
  input  logic           gate_enable1,
  output logic           writeback_valid,
  output logic           writeback_axis,
  output logic [7:0]     writeback_user,
  output track_context_t writeback_context,
  output logic           report_valid,
  output logic [63:0]    report_word,
  output logic           report_last
);

  logic [15:0] valid;
  logic [15:0] stage_enable;
  logic        loop_clock;

  // stage valids
  assign stage_enable = {valid[14:0], entry_valid};

  always_ff @(posedge clock) begin
    if (reset)
      valid <= '0;
    else
      valid <= stage_enable;
  end

  // loop clock gate
  // every stage loads under one gate, open while any stage holds a slot. A gate for each stage put adjacent stages
  // on separate leaves of the tree, and their direct hops took about 900 more hold cells. The gate stays open for
  // the 15 cycles in which a run of slots fills or drains the loop
  pyx_clock_gate u_loop_gate (
    .clock      (clock),
    .enable     (|stage_enable),
    .test_enable(test_enable),
    .gated_clock(loop_clock)
  );

  // S0: context from the track store (first update) or from S15 (second update)
  track_context_t entry_context;
  track_context_t context_s15;
  slot_t          slot_s0;
  track_context_t context_s0;
  logic [15:0]    noise_r_s0;
  logic [15:0]    noise_q0_s0;
  logic [15:0]    noise_q1_s0;

  assign entry_context = entry_slot.pair[0] ? context_s15 : track_context_t'(track_data[entry_slot.pair[1]]);

  always_ff @(posedge loop_clock) begin
    slot_s0 <= entry_slot;
    context_s0 <= entry_context;
    noise_r_s0 <= noise_r[entry_slot.pair];
    noise_q0_s0 <= noise_q0[entry_slot.pair[1]];
    noise_q1_s0 <= noise_q1[entry_slot.pair[1]];
  end

  // S1: predict on the first update of an axis
  logic signed [24:0] predict_angle;
  logic signed [26:0] predict_p00;
  logic signed [25:0] predict_p01;
  logic [24:0]        predict_p11;
  track_context_t     predicted;
  slot_t              slot_s1;
  track_context_t     held_s1;
  logic signed [23:0] z_s1;
  logic [15:0]        noise_r_s1;

  always_comb begin
    predict_angle = $signed({context_s0.angle[23], context_s0.angle}) + $signed({context_s0.rate[23], context_s0.rate});
    predict_p00 = $signed({3'b000, context_s0.p00}) + $signed({{2{context_s0.p01[23]}}, context_s0.p01, 1'b0}) + $signed({3'b000, context_s0.p11}) + $signed({11'd0, noise_q0_s0});
    predict_p01 = $signed({{2{context_s0.p01[23]}}, context_s0.p01}) + $signed({2'b00, context_s0.p11});
    predict_p11 = {1'b0, context_s0.p11} + {9'd0, noise_q1_s0};

    // A track at age 255 skips the predict and starts again from rate 0 and the default covariance, since the rate
    // and covariance that a coast leaves would set a false rate from the ungated innovation.
    predicted = context_s0;
    if (context_s0.age == 8'd255) begin
      predicted.rate = '0;
      predicted.p00 = 24'h800000;
      predicted.p01 = '0;
      predicted.p11 = 24'h100000;
    end else if (!slot_s0.pair[0]) begin
      if (predict_angle[24] == predict_angle[23])
        predicted.angle = predict_angle[23:0];
      else
        predicted.angle = predict_angle[24] ? 24'h800000 : 24'h7fffff;

      if (predict_p00[26])
        predicted.p00 = '0;
      else if (predict_p00[25:24] != 2'b00)
        predicted.p00 = '1;
      else
        predicted.p00 = predict_p00[23:0];

      if (predict_p01[25:23] == 3'b000 || predict_p01[25:23] == 3'b111)
        predicted.p01 = predict_p01[23:0];
      else
        predicted.p01 = predict_p01[25] ? 24'h800000 : 24'h7fffff;

      predicted.p11 = predict_p11[24] ? '1 : predict_p11[23:0];
    end
  end

  always_ff @(posedge loop_clock) begin
    slot_s1 <= slot_s0;
    held_s1 <= predicted;
    z_s1 <= angle;
    noise_r_s1 <= noise_r_s0;
  end

  // S2: innovation and its variance
  logic signed [24:0] difference;
  slot_t              slot_s2;
  track_context_t     held_s2;
  logic signed [23:0] innovation_s2;
  logic [24:0]        variance_s2;
  logic [15:0]        noise_r_s2;

  assign difference = $signed({z_s1[23], z_s1}) - $signed({held_s1.angle[23], held_s1.angle});

  always_ff @(posedge loop_clock) begin
    slot_s2 <= slot_s1;
    held_s2 <= held_s1;
    if (difference[24] == difference[23])
      innovation_s2 <= difference[23:0];
    else
      innovation_s2 <= difference[24] ? 24'h800000 : 24'h7fffff;
    variance_s2 <= {1'b0, held_s1.p00} + {9'd0, noise_r_s1};
    noise_r_s2 <= noise_r_s1;
  end

  // S3: leading one of the variance, first half of y^2
  logic [4:0]         variance_exponent;
  slot_t              slot_s3;
  track_context_t     held_s3;
  logic signed [23:0] innovation_s3;
  logic [24:0]        variance_s3;
  logic [4:0]         exponent_s3;
  logic [15:0]        noise_r_s3;

  always_comb begin
    variance_exponent = '0;
    for (int j = 1; j < 25; j++) begin
      if (variance_s2[j])
        variance_exponent = 5'(j);
    end
  end

  always_ff @(posedge loop_clock) begin
    slot_s3 <= slot_s2;
    held_s3 <= held_s2;
    innovation_s3 <= innovation_s2;
    variance_s3 <= variance_s2;
    exponent_s3 <= variance_exponent;
    noise_r_s3 <= noise_r_s2;
  end

  // S4: table index, gate terms, second half of y^2
  logic signed [47:0] square_s4;
  slot_t              slot_s4;
  track_context_t     held_s4;
  logic signed [23:0] innovation_s4;
  logic [4:0]         exponent_s4;
  logic [15:0]        fraction_s4;
  logic [39:0]        gate_term0_s4;
  logic [39:0]        gate_term1_s4;
  logic [15:0]        noise_r_s4;

  pyx_multiplier #(.A_WIDTH(24), .B_WIDTH(24)) u_square (
    .partial_clock(loop_clock),
    .product_clock(loop_clock),
    .a            (innovation_s2),
    .b            (innovation_s2),
    .product      (square_s4)
  );

  always_ff @(posedge loop_clock) begin
    slot_s4 <= slot_s3;
    held_s4 <= held_s3;
    innovation_s4 <= innovation_s3;
    exponent_s4 <= exponent_s3;
    fraction_s4 <= 16'({variance_s3, 16'd0} >> exponent_s3);
    gate_term0_s4 <= gate_enable0 ? {15'd0, variance_s3} << gate_shift0 : '0;
    gate_term1_s4 <= gate_enable1 ? {15'd0, variance_s3} << gate_shift1 : '0;
    noise_r_s4 <= noise_r_s3;
  end

  // S5: reciprocal, low half of the gate threshold
  logic [15:0]        reciprocal;
  slot_t              slot_s5;
  track_context_t     held_s5;
  logic signed [23:0] innovation_s5;
  logic [4:0]         exponent_s5;
  logic [15:0]        reciprocal_s5;
  logic [20:0]        threshold_low_s5;
  logic [19:0]        gate_high0_s5;
  logic [19:0]        gate_high1_s5;
  logic [46:0]        square_s5;
  logic [15:0]        noise_r_s5;

  logic [15:0]        table_value;

  pyx_recip_table u_recip_table (
    .index(fraction_s4[15:8]),
    .value(table_value)
  );

  // an acquisition's S lies just above a power of two, where the table is 2^-9 off and the innovation is ungated.
  // Below 1 + 2^-8 the reciprocal 2^16 / m is taken as 2^16 - 1 - f instead, which is within two units
  assign reciprocal = fraction_s4[15:8] == 8'd0 ? {8'hff, ~fraction_s4[7:0]} : table_value;

  // y^2 is at most 2^46
  always_ff @(posedge loop_clock) begin
    slot_s5 <= slot_s4;
    held_s5 <= held_s4;
    innovation_s5 <= innovation_s4;
    exponent_s5 <= exponent_s4;
    reciprocal_s5 <= reciprocal;
    threshold_low_s5 <= {1'b0, gate_term0_s4[19:0]} + {1'b0, gate_term1_s4[19:0]};
    gate_high0_s5 <= gate_term0_s4[39:20];
    gate_high1_s5 <= gate_term1_s4[39:20];
    square_s5 <= square_s4[46:0];
    noise_r_s5 <= noise_r_s4;
  end

  // S6 and S7: gain products, high half of the threshold
  slot_t              slot_s6;
  track_context_t     held_s6;
  logic signed [23:0] innovation_s6;
  logic [4:0]         exponent_s6;
  logic [40:0]        threshold_s6;
  logic [46:0]        square_s6;
  logic [15:0]        noise_r_s6;
  logic signed [41:0] gain0_product_s7;
  logic signed [40:0] gain1_product_s7;
  slot_t              slot_s7;
  track_context_t     held_s7;
  logic signed [23:0] innovation_s7;
  logic [4:0]         exponent_s7;
  logic [38:0]        limit_s7;
  logic               limit_open_s7;
  logic [46:0]        square_s7;
  logic [15:0]        noise_r_s7;

  pyx_multiplier #(.A_WIDTH(25), .B_WIDTH(17)) u_gain0 (
    .partial_clock(loop_clock),
    .product_clock(loop_clock),
    .a            ({1'b0, held_s5.p00}),
    .b            ({1'b0, reciprocal_s5}),
    .product      (gain0_product_s7)
  );

  pyx_multiplier #(.A_WIDTH(24), .B_WIDTH(17)) u_gain1 (
    .partial_clock(loop_clock),
    .product_clock(loop_clock),
    .a            (held_s5.p01),
    .b            ({1'b0, reciprocal_s5}),
    .product      (gain1_product_s7)
  );

  always_ff @(posedge loop_clock) begin
    slot_s6 <= slot_s5;
    held_s6 <= held_s5;
    innovation_s6 <= innovation_s5;
    exponent_s6 <= exponent_s5;
    threshold_s6 <= {{1'b0, gate_high0_s5} + {1'b0, gate_high1_s5} + {20'd0, threshold_low_s5[20]}, threshold_low_s5[19:0]};
    square_s6 <= square_s5;
    noise_r_s6 <= noise_r_s5;
  end

  // G is the threshold times 2^8, so a threshold of 2^39 or more passes every y^2
  always_ff @(posedge loop_clock) begin
    slot_s7 <= slot_s6;
    held_s7 <= held_s6;
    innovation_s7 <= innovation_s6;
    exponent_s7 <= exponent_s6;
    limit_s7 <= threshold_s6[38:0];
    limit_open_s7 <= threshold_s6[40:39] != 2'b00;
    square_s7 <= square_s6;
    noise_r_s7 <= noise_r_s6;
  end

  // S8: gains shifted by the exponent and limited
  logic [41:0]        gain0_mask;
  logic [40:0]        gain1_mask;
  logic               gain0_overflow;
  logic               gain1_overflow;
  slot_t              slot_s8;
  track_context_t     held_s8;
  logic signed [23:0] innovation_s8;
  logic [18:0]        gain0_s8;
  logic signed [19:0] gain1_s8;
  logic [38:0]        limit_s8;
  logic               limit_open_s8;
  logic [46:0]        square_s8;
  logic [15:0]        noise_r_s8;

  // the shifted product fits when bits e + 17 and up all equal the sign
  always_comb begin
    for (int j = 0; j < 42; j++) begin
      gain0_mask[j] = j >= 17 && exponent_s7 <= 5'(j - 17);
    end
    for (int j = 0; j < 41; j++) begin
      gain1_mask[j] = j >= 17 && exponent_s7 <= 5'(j - 17);
    end
    gain0_overflow = |(gain0_product_s7 & gain0_mask);
    gain1_overflow = |((gain1_product_s7 ^ {41{gain1_product_s7[40]}}) & gain1_mask);
  end

  always_ff @(posedge loop_clock) begin
    slot_s8 <= slot_s7;
    held_s8 <= held_s7;
    innovation_s8 <= innovation_s7;

    if (gain0_overflow)
      gain0_s8 <= 19'h7ffff;
    else
      gain0_s8 <= 19'({gain0_product_s7, 2'b00} >> exponent_s7);

    if (gain1_overflow)
      gain1_s8 <= gain1_product_s7[40] ? 20'h80000 : 20'h7ffff;
    else
      gain1_s8 <= 20'($signed({gain1_product_s7, 2'b00}) >>> exponent_s7);

    limit_s8 <= limit_s7;
    limit_open_s8 <= limit_open_s7;
    square_s8 <= square_s7;
    noise_r_s8 <= noise_r_s7;
  end

  // S9 and S10: corrections and covariance products
  logic signed [43:0] gain0_innovation_s10;
  logic signed [43:0] gain1_innovation_s10;
  logic signed [36:0] gain0_noise_s10;
  logic signed [36:0] gain1_noise_s10;
  logic signed [43:0] gain1_p01_s10;
  slot_t              slot_s9;
  track_context_t     held_s9;
  logic [38:0]        limit_s9;
  logic               limit_open_s9;
  logic [46:0]        square_s9;
  slot_t              slot_s10;
  track_context_t     held_s10;
  logic [38:0]        limit_s10;
  logic               limit_open_s10;
  logic [46:0]        square_s10;

  pyx_multiplier #(.A_WIDTH(20), .B_WIDTH(24)) u_gain0_innovation (
    .partial_clock(loop_clock),
    .product_clock(loop_clock),
    .a            ({1'b0, gain0_s8}),
    .b            (innovation_s8),
    .product      (gain0_innovation_s10)
  );

  pyx_multiplier #(.A_WIDTH(20), .B_WIDTH(24)) u_gain1_innovation (
    .partial_clock(loop_clock),
    .product_clock(loop_clock),
    .a            (gain1_s8),
    .b            (innovation_s8),
    .product      (gain1_innovation_s10)
  );

  pyx_multiplier #(.A_WIDTH(20), .B_WIDTH(17)) u_gain0_noise (
    .partial_clock(loop_clock),
    .product_clock(loop_clock),
    .a            ({1'b0, gain0_s8}),
    .b            ({1'b0, noise_r_s8}),
    .product      (gain0_noise_s10)
  );

  pyx_multiplier #(.A_WIDTH(20), .B_WIDTH(17)) u_gain1_noise (
    .partial_clock(loop_clock),
    .product_clock(loop_clock),
    .a            (gain1_s8),
    .b            ({1'b0, noise_r_s8}),
    .product      (gain1_noise_s10)
  );

  pyx_multiplier #(.A_WIDTH(20), .B_WIDTH(24)) u_gain1_p01 (
    .partial_clock(loop_clock),
    .product_clock(loop_clock),
    .a            (gain1_s8),
    .b            (held_s8.p01),
    .product      (gain1_p01_s10)
  );

  always_ff @(posedge loop_clock) begin
    slot_s9 <= slot_s8;
    held_s9 <= held_s8;
    limit_s9 <= limit_s8;
    limit_open_s9 <= limit_open_s8;
    square_s9 <= square_s8;
  end

  always_ff @(posedge loop_clock) begin
    slot_s10 <= slot_s9;
    held_s10 <= held_s9;
    limit_s10 <= limit_s9;
    limit_open_s10 <= limit_open_s9;
    square_s10 <= square_s9;
  end

  // S11: updated context
  logic signed [26:0] update_angle;
  logic signed [26:0] update_rate;
  logic signed [26:0] update_p11;
  track_context_t     updated;
  slot_t              slot_s11;
  track_context_t     held_s11;
  track_context_t     updated_s11;
  logic [38:0]        limit_s11;
  logic               limit_open_s11;
  logic [46:0]        square_s11;

  // K0 R and K1 R stay below 2^35 in magnitude, so P00 and P01 need no limit
  always_comb begin
    update_angle = $signed({{3{held_s10.angle[23]}}, held_s10.angle}) + $signed({gain0_innovation_s10[43], gain0_innovation_s10[43:18]});
    update_rate = $signed({{3{held_s10.rate[23]}}, held_s10.rate}) + $signed({gain1_innovation_s10[43], gain1_innovation_s10[43:18]});
    update_p11 = $signed({3'b000, held_s10.p11}) - $signed({gain1_p01_s10[43], gain1_p01_s10[43:18]});

    updated = held_s10;

    if (update_angle[26:23] == 4'b0000 || update_angle[26:23] == 4'b1111)
      updated.angle = update_angle[23:0];
    else
      updated.angle = update_angle[26] ? 24'h800000 : 24'h7fffff;

    if (update_rate[26:23] == 4'b0000 || update_rate[26:23] == 4'b1111)
      updated.rate = update_rate[23:0];
    else
      updated.rate = update_rate[26] ? 24'h800000 : 24'h7fffff;

    updated.p00 = {5'd0, gain0_noise_s10[36:18]};
    updated.p01 = {{5{gain1_noise_s10[36]}}, gain1_noise_s10[36:18]};

    if (update_p11[26])
      updated.p11 = '0;
    else if (update_p11[25:24] != 2'b00)
      updated.p11 = '1;
    else
      updated.p11 = update_p11[23:0];
  end

  always_ff @(posedge loop_clock) begin
    slot_s11 <= slot_s10;
    held_s11 <= held_s10;
    updated_s11 <= updated;
    limit_s11 <= limit_s10;
    limit_open_s11 <= limit_open_s10;
    square_s11 <= square_s10;
  end

  // S12: innovation gate, compare and select in one cycle
  logic           accept;
  logic [7:0]     rejected_age;
  track_context_t selected;
  slot_t          slot_s12;
  track_context_t context_s12;
  logic           accept_s12;

  always_comb begin
    accept = limit_open_s11 || square_s11 <= {limit_s11, 8'd0} || held_s11.age == 8'd255;

    if (!slot_s11.pair[0] && held_s11.age != 8'd255)
      rejected_age = held_s11.age + 8'd1;
    else
      rejected_age = held_s11.age;

    selected = accept ? updated_s11 : held_s11;
    selected.age = accept ? 8'd0 : rejected_age;
  end

  always_ff @(posedge loop_clock) begin
    slot_s12 <= slot_s11;
    context_s12 <= selected;
    accept_s12 <= accept;
  end

  // S13: beam index, held at the codebook edges
  slot_t          slot_s13;
  track_context_t context_s13;
  logic           accept_s13;
  logic [7:0]     beam_s13;
  logic [25:0]    beam_sum;
  logic           beam_in_range;

  assign beam_sum = {{2{context_s12.angle[23]}}, context_s12.angle} + {{2{context_s12.rate[23]}}, context_s12.rate} + 26'd32768;
  assign beam_in_range = beam_sum[25:23] == 3'b000 || beam_sum[25:23] == 3'b111;

  always_ff @(posedge loop_clock) begin
    slot_s13 <= slot_s12;
    context_s13 <= context_s12;
    accept_s13 <= accept_s12;
    beam_s13 <= beam_in_range ? beam_sum[23:16] : {beam_sum[25], {7{!beam_sum[25]}}};
  end

  // S14: report word
  logic [5:0]     report_age;
  slot_t          slot_s14;
  track_context_t context_s14;
  logic [63:0]    report_word_s14;

  assign report_age = context_s13.age > 8'd63 ? 6'd63 : context_s13.age[5:0];

  always_ff @(posedge loop_clock) begin
    slot_s14 <= slot_s13;
    context_s14 <= context_s13;
    report_word_s14 <= {slot_s13.user, slot_s13.pair[1], accept_s13, report_age, beam_s13, context_s13.rate[23:8], context_s13.angle};
  end

  // S15: context out, report word to the FIFO
  slot_t slot_s15;

  always_ff @(posedge loop_clock) begin
    slot_s15 <= slot_s14;
    context_s15 <= context_s14;
    report_word <= report_word_s14;
    report_last <= slot_s14.last && slot_s14.pair == 2'd3;
  end

  always_ff @(posedge clock) begin
    if (reset)
      report_valid <= 1'b0;
    else
      report_valid <= valid[14] && slot_s14.pair[0];
  end

  assign writeback_valid = valid[15] && slot_s15.pair[0];
  assign writeback_axis = slot_s15.pair[1];
  assign writeback_user = slot_s15.user;
  assign writeback_context = context_s15;

  // local invariants
  assert property (@(posedge clock) disable iff (reset)
    angle_valid == valid[0]);
  assert property (@(posedge clock) disable iff (reset)
    !(entry_valid && entry_slot.pair[0]) || (valid[15] && slot_s15.user == entry_slot.user && slot_s15.pair == {entry_slot.pair[1], 1'b0}));

endmodule
