`timescale 1ns / 1ps

module pyxis_bt_tb;

  localparam int CASE_DEPTH = 65536;
  localparam int WORD_DEPTH = 32768;
  localparam int PROGRAM_DEPTH = 65536;
  localparam int RECEIVED_DEPTH = 65536;
  localparam int INIT_CYCLES = 256;
  localparam int FULL_FIFO_WORDS = 33;
  localparam int MAIN = 0;
  localparam int POST = 1;
  localparam int SINK_READY = 0;
  localparam int SINK_STALL = 1;
  localparam int SINK_RANDOM = 2;
  localparam int CLOSE_IF_OPEN = 0;
  localparam int CLOSE_ALWAYS = 1;
  localparam logic [64:0] CLOSING_WORD = {1'b1, 64'd0};
  localparam longint BEAM = 65536;
  localparam longint EDGE = 128 * BEAM;
  localparam longint FAR_ANGLE = 112 * BEAM;
  localparam longint FAR_RATE = 32 * BEAM;
  localparam int EDGE_KINDS = 11;
  localparam longint MOVED_TOLERANCE = BEAM / 10;
  localparam longint ANGLE_NOISE = 3277;
  localparam longint RATE_BOUND = BEAM / 32;
  localparam int SWEEP_LOSS = 4;
  localparam int STALL_LOSS = 120;
  localparam real SINK_STALL_NS = 4000.0;
  localparam longint GATE_REACH = 12 * BEAM;
  localparam int AGE_LIMIT_SWEEPS = 255;
  localparam int SETTLE_SWEEPS = 2;
  localparam int TRACK_DEFAULTS = 0;
  localparam int TRACK_FAR = 1;
  localparam int TRACK_NEAR = 2;

  // run options
  string test_name = "workload";
  string case_folder = "tests/cases";
  real core_period = 1.25;
  real sched_period = 1.876;
  int unsigned seed = 1;
  real watchdog_limit = 1.0e6;
  real progress_window = 20000.0;
  real last_progress = 0.0;

  // clocks
  logic core_clk = 1'b0;
  logic sched_clk = 1'b0;
  longint core_start_ps = 200;
  longint sched_start_ps = 537;
  longint core_half_ps = 625;
  longint sched_half_ps = 938;
  int core_cycle = 0;
  int sched_cycle = 0;

  // ports
  logic core_rst_n = 1'b0;
  logic sched_rst_n = 1'b0;
  logic [63:0] meas_tdata = 64'd0;
  logic meas_tvalid = 1'b0;
  logic meas_tlast = 1'b0;
  logic meas_tuser = 1'b0;
  wire meas_tready;
  wire [63:0] rpt_tdata;
  wire rpt_tvalid;
  wire rpt_tlast;
  logic rpt_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  pyxis_bt dut (
    .core_clk(core_clk),
    .sched_clk(sched_clk),
    .core_rst_n(core_rst_n),
    .sched_rst_n(sched_rst_n),
    .meas_tdata(meas_tdata),
    .meas_tvalid(meas_tvalid),
    .meas_tlast(meas_tlast),
    .meas_tuser(meas_tuser),
    .meas_tready(meas_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tlast(rpt_tlast),
    .rpt_tready(rpt_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cases
  logic [67:0] main_stim [CASE_DEPTH];
  logic [67:0] main_expect [WORD_DEPTH];
  logic [67:0] post_stim [CASE_DEPTH];
  logic [67:0] post_expect [WORD_DEPTH];
  int main_beats = 0;
  int main_words = 0;
  int post_beats = 0;
  int post_words = 0;

  // source program
  logic [66:0] program_beat [PROGRAM_DEPTH];
  bit program_sweep_start [PROGRAM_DEPTH];
  int program_length = 0;
  int source_index = 0;
  bit source_withdraw = 1'b0;
  int source_gap_percent = 0;
  int unsigned source_state = 32'h1234_5679;
  int beats_taken = 0;
  int sweeps_started = 0;
  int sweep_start_cycle [64];
  int steady_first_sweep = 0;
  int steady_last_index = -1;
  bit steady_state = 1'b0;
  int tready_low_streak = 0;
  int tready_low_longest = 0;
  int accepted_cycle [PROGRAM_DEPTH];

  // core domain reset tracking
  int core_low_edges = 0;
  int core_release_edges = 0;
  bit core_reset_acted = 1'b0;
  bit first_ready_pending = 1'b0;
  bit first_ready_taken = 1'b0;
  int first_ready_count = 0;

  // sink and received words
  logic [64:0] received_word [RECEIVED_DEPTH];
  int received_cycle [RECEIVED_DEPTH];
  real received_time [RECEIVED_DEPTH];
  int received_count = 0;
  int sink_mode = SINK_READY;
  int sink_ready_percent = 100;
  int sink_stall_left = 0;
  bit sink_hold_in_reset = 1'b0;
  int unsigned sink_state = 32'h8765_4321;
  bit release_run_active = 1'b0;
  int release_run_length = 0;

  // sched domain reset tracking
  int sched_low_edges = 0;
  int sched_release_edges = 0;
  bit sched_reset_acted = 1'b0;
  bit closing_due = 1'b0;
  int first_take_edges = -1;
  bit word_pending = 1'b0;
  logic [64:0] pending_word = 65'd0;

  // live comparison
  logic [64:0] expect_word [PROGRAM_DEPTH];
  int expect_length = 0;
  bit live_check = 1'b0;
  bit burst_check = 1'b0;
  int checked_count = 0;

  // beam field
  bit beam_check = 1'b0;
  int edge_seen [EDGE_KINDS] = '{default: 0};

  function automatic void fail(string text);
    $display("BENCH FAIL %s (at %0.3f ns, %0d beats taken, %0d words taken)", text, $realtime, beats_taken,
             received_count);
    $fatal(1, "%s", text);
  endfunction

  function automatic int unsigned source_random();
    source_state = source_state ^ (source_state << 13);
    source_state = source_state ^ (source_state >> 17);
    source_state = source_state ^ (source_state << 5);
    return source_state;
  endfunction

  function automatic int unsigned sink_random();
    sink_state = sink_state ^ (sink_state << 13);
    sink_state = sink_state ^ (sink_state >> 17);
    sink_state = sink_state ^ (sink_state << 5);
    return sink_state;
  endfunction

  function automatic string show(logic [64:0] word);
    return $sformatf("%h (user %0d axis %0d tlast %0d)", word[63:0], word[63:56], word[55], word[64]);
  endfunction

  // beam field against the rule

  function automatic int limited_beam(longint total);
    longint beams;

    beams = total >>> 16;
    if (beams > 127)
      return 127;
    if (beams < -128)
      return -128;
    return int'(beams);
  endfunction

  // the word drops the rate's low 8 bits, so its sum is known to within 255 and the beam must lie between the ends
  function automatic void check_beam(int index, logic [64:0] word);
    longint angle;
    longint rate;
    longint total;
    longint unlimited_index;
    bit opposite;
    int beam;

    angle = {{40{word[23]}}, word[23:0]};
    rate = {{40{word[39]}}, word[39:24], 8'd0};
    total = angle + rate + BEAM / 2;
    beam = {{24{word[47]}}, word[47:40]};
    if (beam < limited_beam(total) || beam > limited_beam(total + 255))
      fail($sformatf("word %0d has beam %h where angle and rate give %h to %h, %s", index, word[47:40],
                     8'(limited_beam(total)), 8'(limited_beam(total + 255)), show(word)));

    if (total == EDGE - 1)
      edge_seen[0]++;
    if (total == EDGE)
      edge_seen[1]++;
    if (total == -EDGE)
      edge_seen[2]++;
    if (total == -EDGE - 1)
      edge_seen[3]++;
    if (angle >= FAR_ANGLE && rate >= FAR_RATE)
      edge_seen[4]++;
    if (angle <= -FAR_ANGLE && rate <= -FAR_RATE)
      edge_seen[5]++;

    // opposite signs, where index 128 and -128 share the low 8 bits of the sum
    unlimited_index = total >>> 16;
    opposite = (angle < 0 && rate > 0) || (rate < 0 && angle >= 0);
    if (opposite && unlimited_index == 128 && angle >= 0)
      edge_seen[6]++;
    if (opposite && unlimited_index == 128 && angle < 0)
      edge_seen[7]++;
    if (opposite && unlimited_index == -128 && angle < 0)
      edge_seen[8]++;
    if (opposite && unlimited_index == -128 && angle >= 0)
      edge_seen[9]++;
    if (opposite && total == EDGE)
      edge_seen[10]++;
  endfunction

  // case access

  function automatic logic [66:0] case_beat(int slot, int index);
    if (slot == MAIN)
      return main_stim[index + 1][66:0];
    return post_stim[index + 1][66:0];
  endfunction

  function automatic logic [64:0] case_word(int slot, int index);
    if (slot == MAIN)
      return main_expect[index + 1][64:0];
    return post_expect[index + 1][64:0];
  endfunction

  function automatic int case_beats(int slot);
    return (slot == MAIN) ? main_beats : post_beats;
  endfunction

  function automatic int case_words(int slot);
    return (slot == MAIN) ? main_words : post_words;
  endfunction

  task automatic load_case(int slot, string name);
    string stim_file;
    string expect_file;
    int beats;
    int words;

    stim_file = {case_folder, "/", name, "/stim.hex"};
    expect_file = {case_folder, "/", name, "/expect.hex"};
    if (slot == MAIN) begin
      $readmemh(stim_file, main_stim);
      $readmemh(expect_file, main_expect);
      beats = int'(main_stim[0]);
      words = int'(main_expect[0]);
    end else begin
      $readmemh(stim_file, post_stim);
      $readmemh(expect_file, post_expect);
      beats = int'(post_stim[0]);
      words = int'(post_expect[0]);
    end
    if (beats < 1 || beats >= CASE_DEPTH || words < 0 || words >= WORD_DEPTH)
      fail($sformatf("case %s has an unreadable length (%0d beats, %0d words)", name, beats, words));
    if (slot == MAIN) begin
      main_beats = beats;
      main_words = words;
    end else begin
      post_beats = beats;
      post_words = words;
    end

    // a closing word inside a case would make the reset checks ambiguous
    for (int i = 0; i < words; i++)
      if (case_word(slot, i) == CLOSING_WORD)
        fail($sformatf("case %s holds a closing word at %0d", name, i));
    $display("case %s: %0d beats, %0d words", name, beats, words);
  endtask

  // packet structure

  function automatic bit case_sweep_start(int slot, int index);
    logic [66:0] beat;

    beat = case_beat(slot, index);
    if (index > 0 && !case_beat(slot, index - 1)[64])
      return 1'b0;
    return !beat[65];
  endfunction

  function automatic int case_sweep_first_beat(int slot, int number);
    int found;

    found = 0;
    for (int i = 0; i < case_beats(slot); i++)
      if (case_sweep_start(slot, i)) begin
        found++;
        if (found == number)
          return i;
      end
    return -1;
  endfunction

  function automatic int case_sweep_count(int slot);
    int found;

    found = 0;
    for (int i = 0; i < case_beats(slot); i++)
      if (case_sweep_start(slot, i))
        found++;
    return found;
  endfunction

  function automatic int case_packet_end(int slot, int index);
    for (int i = index; i < case_beats(slot); i++)
      if (case_beat(slot, i)[64])
        return i + 1;
    return case_beats(slot);
  endfunction

  function automatic int case_words_before_sweep(int slot, int sweeps);
    int closed;

    closed = 0;
    for (int i = 0; i < case_words(slot); i++) begin
      if (closed == sweeps)
        return i;
      if (case_word(slot, i)[64])
        closed++;
    end
    return case_words(slot);
  endfunction

  function automatic bit case_word_opens_sweep(int slot, int index);
    if (index == 0)
      return 1'b1;
    return case_word(slot, index - 1)[64];
  endfunction

  // source program and expected stream

  task automatic program_append(int slot, int first, int last);
    if (source_index == program_length) begin
      source_index = 0;
      program_length = 0;
    end
    for (int i = first; i < last; i++) begin
      if (program_length >= PROGRAM_DEPTH)
        fail("source program overflow");
      program_beat[program_length] = case_beat(slot, i);
      program_sweep_start[program_length] = case_sweep_start(slot, i);
      program_length++;
    end
  endtask

  function automatic int program_packet_end();
    if (source_index == 0 || program_beat[source_index - 1][64])
      return source_index;
    for (int i = source_index; i < program_length; i++)
      if (program_beat[i][64])
        return i + 1;
    return program_length;
  endfunction

  task automatic expect_closing();
    expect_word[expect_length] = CLOSING_WORD;
    expect_length++;
  endtask

  task automatic expect_case(int slot, int first, int last);
    for (int i = first; i < last; i++) begin
      expect_word[expect_length] = case_word(slot, i);
      expect_length++;
    end
  endtask

  // clock edges and reset pins

  function automatic longint edge_distance(longint now_ps, longint start_ps, longint half_ps);
    longint offset;

    if (now_ps < start_ps)
      return start_ps - now_ps;
    offset = (now_ps - start_ps) % half_ps;
    return (offset < half_ps - offset) ? offset : half_ps - offset;
  endfunction

  function automatic bit near_edge(longint margin_ps);
    longint now_ps;

    now_ps = longint'($realtime * 1000.0);
    return edge_distance(now_ps, core_start_ps, core_half_ps) < margin_ps ||
           edge_distance(now_ps, sched_start_ps, sched_half_ps) < margin_ps;
  endfunction

  task automatic quiet_point();
    while (near_edge(100))
      #0.01;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    quiet_point();
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    sched_rst_n = 1'b0;
    #(24.0 * sched_period);
    quiet_point();
    sched_rst_n = 1'b1;
    #(3.3 * core_period);
    quiet_point();
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int cycles);
    quiet_point();
    core_rst_n = 1'b0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic sched_reset_pulse(int cycles);
    quiet_point();
    sched_rst_n = 1'b0;
    #(cycles * sched_period);
    sched_rst_n = 1'b1;
  endtask

  task automatic watchdog_extend(real nanoseconds);
    watchdog_limit = $realtime + nanoseconds;
  endtask

  // measurement source and core-side checks
  always @(posedge core_clk) begin
    bit transfer;
    bit next_valid;
    logic [66:0] next_beat;

    core_cycle++;
    transfer = meas_tvalid && meas_tready;

    if (core_reset_acted) begin
      if ($isunknown(meas_tready))
        fail("meas_tready unknown after reset");
      if (transfer && core_low_edges >= 2)
        fail("beat transferred while the core domain is in reset");
      if (transfer && core_low_edges == 0 && core_release_edges < INIT_CYCLES)
        fail($sformatf("beat transferred %0d cycles after the core reset, inside the store initialisation",
                       core_release_edges + 1));
      if (steady_state && !meas_tready)
        fail($sformatf("meas_tready low in steady state (sweep %0d)", sweeps_started));
      if (first_ready_pending && meas_tready && core_low_edges == 0) begin
        first_ready_pending = 1'b0;
        first_ready_taken = meas_tvalid;
        first_ready_count++;
      end
    end

    if (meas_tready) begin
      tready_low_streak = 0;
    end else begin
      tready_low_streak++;
      if (tready_low_streak > tready_low_longest)
        tready_low_longest = tready_low_streak;
    end

    if (transfer) begin
      if (program_sweep_start[source_index]) begin
        sweeps_started++;
        if (sweeps_started < 64)
          sweep_start_cycle[sweeps_started] = core_cycle;
        if (sweeps_started == steady_first_sweep)
          steady_state = 1'b1;
      end
      if (source_index == steady_last_index)
        steady_state = 1'b0;
      beats_taken++;
      accepted_cycle[source_index] = core_cycle;
      source_index++;
      last_progress = $realtime;
    end

    if (!core_rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 2)
        core_reset_acted = 1'b1;
      core_release_edges = 0;
    end else begin
      if (core_low_edges > 0)
        first_ready_pending = core_reset_acted;
      core_low_edges = 0;
      if (core_release_edges < 1000000)
        core_release_edges++;
    end

    // nothing is offered before the first reset has acted, because meas_tready is undefined until then
    if (source_withdraw || !core_reset_acted) begin
      next_valid = 1'b0;
      source_withdraw = 1'b0;
    end else if (meas_tvalid && !transfer) begin
      next_valid = 1'b1;
    end else begin
      next_valid = source_index < program_length;
      if (next_valid && source_gap_percent > 0)
        next_valid = (source_random() % 100) >= source_gap_percent;
    end
    next_beat = next_valid ? program_beat[source_index] : {source_random(), source_random(), source_random()};

    // inputs change after the edge, away from the sampling point
    #0.1;
    meas_tvalid = next_valid;
    meas_tuser = next_beat[65];
    meas_tlast = next_beat[64];
    meas_tdata = next_beat[63:0];
  end

  // report sink and sched-side checks
  always @(posedge sched_clk) begin
    bit transfer;
    bit next_ready;
    int index;
    logic [64:0] word;

    sched_cycle++;
    transfer = rpt_tvalid && rpt_tready;
    word = {rpt_tlast, rpt_tdata};

    if (sched_reset_acted) begin
      if ($isunknown(rpt_tvalid))
        fail("rpt_tvalid unknown after reset");
      if (rpt_tvalid && $isunknown(word))
        fail("rpt_tdata or rpt_tlast unknown while rpt_tvalid is high");
      if (transfer && sched_low_edges >= 2)
        fail("word transferred while the report domain is in reset");
      if (transfer && sched_low_edges == 0 && sched_release_edges == 1)
        fail("word transferred in the cycle that the report domain leaves reset");
      if (word_pending && sched_low_edges < 2) begin
        if (!rpt_tvalid)
          fail($sformatf("rpt_tvalid fell without a handshake, word %s", show(pending_word)));
        else if (word != pending_word)
          fail($sformatf("rpt_tdata changed while waiting, %s became %s", show(pending_word), show(word)));
      end
      if (rpt_tvalid && rpt_tlast && !(rpt_tdata[55] || rpt_tdata == 64'd0))
        fail($sformatf("rpt_tlast on an azimuth word %s", show(word)));
    end
    word_pending = sched_reset_acted && rpt_tvalid && !rpt_tready;
    pending_word = word;

    if (release_run_active && rpt_tready) begin
      if (transfer)
        release_run_length++;
      else
        release_run_active = 1'b0;
    end

    if (transfer && sched_reset_acted) begin
      if (received_count >= RECEIVED_DEPTH)
        fail("too many report words");
      if (closing_due) begin
        closing_due = 1'b0;
        first_take_edges = sched_release_edges + 1;
        if (word != CLOSING_WORD)
          fail($sformatf("first word after a report reset is %s, not a closing word", show(word)));
      end
      received_word[received_count] = word;
      received_cycle[received_count] = sched_cycle;
      received_time[received_count] = $realtime;
      if (live_check) begin
        index = received_count;
        if (index >= expect_length)
          fail($sformatf("unexpected word %0d: %s", index, show(word)));
        if (beam_check && word != CLOSING_WORD)
          check_beam(index, word);
        if (word != expect_word[index])
          fail($sformatf("word %0d is %s, expected %s", index, show(word), show(expect_word[index])));
        if (burst_check && index > 0 && received_count > 0 && expect_word[index] != CLOSING_WORD &&
            expect_word[index - 1] != CLOSING_WORD && expect_word[index][55] == expect_word[index - 1][55] &&
            expect_word[index][63:56] == expect_word[index - 1][63:56] + 8'd1 && expect_word[index][59:56] != 4'd0 &&
            received_cycle[received_count] != received_cycle[received_count - 1] + 1)
          fail($sformatf("word %0d came %0d sched_clk cycles after the previous word of its group", index,
                         received_cycle[received_count] - received_cycle[received_count - 1]));
      end
      received_count++;
      last_progress = $realtime;
    end

    case (sink_mode)
      SINK_READY: next_ready = 1'b1;
      SINK_STALL: next_ready = 1'b0;
      default: begin
        if (sink_stall_left > 0) begin
          sink_stall_left--;
          next_ready = 1'b0;
        end else if (sink_random() % 1500 == 0) begin
          sink_stall_left = 200 + int'(sink_random() % 1800);
          next_ready = 1'b0;
        end else begin
          next_ready = (sink_random() % 100) < sink_ready_percent;
        end
      end
    endcase

    if (!sched_rst_n) begin
      sched_low_edges++;
      if (sched_low_edges >= 2) begin
        sched_reset_acted = 1'b1;
        closing_due = 1'b1;
      end
      sched_release_edges = 0;
    end else begin
      sched_low_edges = 0;
      if (sched_release_edges < 1000000)
        sched_release_edges++;
    end
    if (!sched_reset_acted || (sink_hold_in_reset && !sched_rst_n))
      next_ready = 1'b0;

    #0.1;
    rpt_tready = next_ready;
  end

  // reset pattern checks

  function automatic int match_length(int received_at, int slot, int case_at, int limit);
    int count;

    count = 0;
    while (count < limit && received_at + count < received_count && case_at + count < case_words(slot) &&
           received_word[received_at + count] == case_word(slot, case_at + count))
      count++;
    return count;
  endfunction

  function automatic string first_difference(int received_at, int slot, int case_at);
    int count;

    count = match_length(received_at, slot, case_at, RECEIVED_DEPTH);
    if (received_at + count >= received_count)
      return $sformatf("words end after %0d matching words", count);
    if (case_at + count >= case_words(slot))
      return $sformatf("extra word %s after %0d matching words", show(received_word[received_at + count]), count);
    return $sformatf("word %0d is %s at %0.3f ns, expected %s", received_at + count,
                     show(received_word[received_at + count]), received_time[received_at + count],
                     show(case_word(slot, case_at + count)));
  endfunction

  // a prefix of the main case, a closing word by the given rule, then exactly the post case
  function automatic int check_reset_segment(string label, int first, int last, bit prior_tlast, int close_rule,
                                             int min_prefix);
    int longest;
    int position;
    bit open;

    longest = match_length(first, MAIN, 0, last - first);
    for (int prefix = longest; prefix >= min_prefix; prefix--) begin
      position = first + prefix;
      open = (prefix == 0) ? !prior_tlast : !case_word(MAIN, prefix - 1)[64];
      if (open || close_rule == CLOSE_ALWAYS) begin
        if (position >= last || received_word[position] != CLOSING_WORD)
          continue;
        position++;
      end
      if (last - position != post_words)
        continue;
      if (match_length(position, POST, 0, post_words) != post_words)
        continue;
      checked_count = last;
      return prefix;
    end
    if (longest < min_prefix)
      fail($sformatf("%s: only %0d words of the case drained, at least %0d were waiting; %s", label, longest,
                     min_prefix, first_difference(first, MAIN, 0)));
    if (first + longest < last && received_word[first + longest] == CLOSING_WORD)
      fail($sformatf("%s: %0d case words, a closing word, then %s", label, longest,
                     first_difference(first + longest + 1, POST, 0)));
    fail($sformatf("%s: %0d case words, then %s", label, longest, first_difference(first + longest, POST, 0)));
    return -1;
  endfunction

  // pieces of the main case between closing words, each after a report reset opening a sweep
  task automatic check_report_resets(string label, int first, int last, int resets, int case_end);
    int position;
    int case_at;
    int length;
    int skipped;
    int resume;
    bit found;

    position = first;
    case_at = 0;
    for (int piece = 0; piece <= resets; piece++) begin
      length = 0;
      while (position + length < last && received_word[position + length] != CLOSING_WORD)
        length++;
      if (piece > 0) begin
        found = 1'b0;
        skipped = 0;
        resume = case_at;
        while (!found && case_at < case_end && skipped <= 2) begin
          if (case_word_opens_sweep(MAIN, case_at) && match_length(position, MAIN, case_at, length) == length &&
              length > 0) begin
            found = 1'b1;
          end else begin
            if (case_word(MAIN, case_at)[64])
              skipped++;
            case_at++;
          end
        end
        if (!found) begin
          while (resume < case_end && !(case_word_opens_sweep(MAIN, resume) &&
                                        case_word(MAIN, resume) == received_word[position]))
            resume++;
          if (resume < case_end)
            fail($sformatf("%s: after report reset %0d, %s", label, piece, first_difference(position, MAIN, resume)));
          fail($sformatf("%s: word %s after report reset %0d opens no later sweep", label,
                         show(received_word[position]), piece));
        end
        $display("%s: report reset %0d resumed at case word %0d", label, piece, case_at);
      end else if (match_length(position, MAIN, 0, length) != length) begin
        fail($sformatf("%s: %s", label, first_difference(position, MAIN, 0)));
      end
      case_at = case_at + length;
      position = position + length;
      if (piece < resets) begin
        if (position >= last)
          fail($sformatf("%s: closing word %0d missing", label, piece + 1));
        position++;
      end
    end
    if (position != last || case_at != case_end)
      fail($sformatf("%s: output ends at case word %0d of %0d", label, case_at, case_end));
    checked_count = last;
  endtask

  task automatic check_exact(string label, int first, int slot, bit closing);
    int position;

    position = first;
    if (closing) begin
      if (position >= received_count || received_word[position] != CLOSING_WORD)
        fail($sformatf("%s: no closing word first", label));
      position++;
    end
    if (received_count - position != case_words(slot) ||
        match_length(position, slot, 0, case_words(slot)) != case_words(slot))
      fail($sformatf("%s: %s", label, first_difference(position, slot, 0)));
    checked_count = received_count;
  endtask

  // waits

  task automatic wait_for_source();
    wait (source_index == program_length);
  endtask

  task automatic wait_for_last(int first, logic [64:0] word);
    wait (received_count > first && received_word[received_count - 1] == word);
  endtask

  task automatic wait_quiet(int cycles);
    int count;

    count = received_count;
    core_cycles(cycles);
    while (received_count != count) begin
      count = received_count;
      core_cycles(cycles);
    end
  endtask

  // runs

  task automatic run_case(string name, bit random_flow);
    if (main_beats == 0)
      load_case(MAIN, name);
    program_append(MAIN, 0, main_beats);
    expect_closing();
    expect_case(MAIN, 0, main_words);
    live_check = 1'b1;
    if (random_flow) begin
      source_gap_percent = 25;
      sink_mode = SINK_RANDOM;
      sink_ready_percent = 70;
    end
    watchdog_extend(20000.0 + main_beats * 6.0 * core_period + main_words * 6.0 * sched_period);
    power_up();
    wait (received_count == expect_length);
    wait_for_source();
    core_cycles(2000);
    $display("%s: %0d beats and %0d words checked", name, beats_taken, received_count);
  endtask

  task automatic run_workload();
    int sweeps;
    int longest;
    int interval;

    load_case(MAIN, "workload");
    sweeps = case_sweep_count(MAIN);
    if (sweeps < 10)
      fail($sformatf("workload has %0d sweeps, needs 10", sweeps));
    steady_first_sweep = 2;
    steady_last_index = main_beats - 1;
    burst_check = 1'b1;
    run_case("workload", 1'b0);
    if (sweeps_started != sweeps)
      fail($sformatf("%0d sweeps started, %0d sent", sweeps_started, sweeps));
    longest = 0;
    for (int sweep = 3; sweep <= sweeps; sweep++) begin
      interval = sweep_start_cycle[sweep] - sweep_start_cycle[sweep - 1];
      if (interval > longest)
        longest = interval;
    end
    $display("workload: meas_tready high from sweep 2 to the end, groups drained without a bubble");
    $display("FIGURE sweep_cycles %0d", longest);
  endtask

  task automatic run_beam_edge();
    string kind_name [EDGE_KINDS];
    int seen;

    kind_name = '{"sum 7fffff", "sum 800000", "sum -800000", "sum -800001", "far above", "far below",
                  "index 128, rate negative", "index 128, angle negative", "index -128, angle negative",
                  "index -128, rate negative", "sum 800000, signs differ"};
    beam_check = 1'b1;
    run_case("beam_edge", 1'b1);
    seen = 0;
    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
      $display("beam_edge: %0d words at %s", edge_seen[kind], kind_name[kind]);
      seen += edge_seen[kind];
    end
    $display("FIGURE beam_edge_boundaries %0d", seen);
    for (int kind = 0; kind < EDGE_KINDS; kind++)
      if (edge_seen[kind] == 0)
        fail($sformatf("beam_edge: no word at %s", kind_name[kind]));
  endtask

  task automatic run_stall();
    int stall_words;
    real stall_ns;

    load_case(MAIN, "workload");
    program_append(MAIN, 0, main_beats);
    expect_closing();
    expect_case(MAIN, 0, main_words);
    live_check = 1'b1;
    stall_ns = 30000.0;
    progress_window = stall_ns + 10000.0;
    watchdog_extend(stall_ns + 40000.0 + main_beats * 4.0 * core_period);
    power_up();

    stall_words = main_words / 4;
    wait (received_count >= stall_words);
    quiet_point();
    sink_mode = SINK_STALL;
    tready_low_longest = 0;
    #(stall_ns);
    quiet_point();
    if (tready_low_longest < 1000)
      fail($sformatf("meas_tready was low for only %0d cycles in the sink stall", tready_low_longest));
    release_run_length = 0;
    release_run_active = 1'b1;
    sink_mode = SINK_READY;

    wait (received_count == expect_length);
    wait_for_source();
    core_cycles(2000);
    if (release_run_length < FULL_FIFO_WORDS)
      fail($sformatf("only %0d words taken back to back after the stall", release_run_length));
    $display("stall: %0.0f ns sink stall after %0d words, meas_tready low for %0d cycles, %0d words back to back",
             stall_ns, stall_words, tready_low_longest, release_run_length);
    $display("stall: %0d beats and %0d words checked", beats_taken, received_count);
  endtask

  task automatic run_core_reset();
    int first;
    int cut;
    int prefix;
    int waiting;
    int packet;
    int packet_start;
    int packets;

    load_case(MAIN, "workload");
    load_case(POST, "post");
    watchdog_extend(200000.0);
    program_append(MAIN, 0, main_beats);
    power_up();
    wait (received_count >= 1);

    // mid-sweep with the sink ready
    first = received_count;
    cut = case_sweep_first_beat(MAIN, 4) + 500;
    wait (beats_taken >= cut);
    quiet_point();
    core_rst_n = 1'b0;
    program_length = program_packet_end();
    program_append(POST, 0, post_beats);
    #(20.0 * core_period);
    core_rst_n = 1'b1;
    wait_for_source();
    wait_for_last(first, case_word(POST, post_words - 1));
    wait_quiet(400);
    if (first_ready_taken != 1'b1)
      fail("no beat was taken in the first cycle of meas_tready after the core reset");
    prefix = check_reset_segment("core reset mid-sweep", first, received_count, 1'b1, CLOSE_IF_OPEN, 0);
    $display("core reset mid-sweep: %0d case words, closing word %0d, %0d post words", prefix,
             prefix > 0 && !case_word(MAIN, prefix - 1)[64], post_words);

    // sink stalled with the fifo full
    core_reset_pulse(8);
    core_cycles(400);
    first = received_count;
    program_append(MAIN, 0, main_beats);
    wait (received_count >= first + 700);
    quiet_point();
    sink_mode = SINK_STALL;
    wait (tready_low_streak >= 300);
    quiet_point();
    waiting = received_count - first;
    core_rst_n = 1'b0;
    program_length = program_packet_end();
    program_append(POST, 0, post_beats);
    #(10.0 * core_period);
    core_rst_n = 1'b1;
    #2000.0;
    quiet_point();
    sink_mode = SINK_READY;
    wait_for_source();
    wait_for_last(first, case_word(POST, post_words - 1));
    wait_quiet(400);
    prefix = check_reset_segment("core reset with the fifo full", first, received_count, 1'b1, CLOSE_IF_OPEN,
                                 waiting + FULL_FIFO_WORDS);
    $display("core reset with the fifo full: %0d words taken before, %0d drained after, closing word %0d", waiting,
             prefix - waiting, prefix > 0 && !case_word(MAIN, prefix - 1)[64]);

    // mid-configuration packet
    packets = 0;
    packet_start = -1;
    packet = 0;
    for (int i = 0; i < main_beats; i++) begin
      if (i == 0 || case_beat(MAIN, i - 1)[64]) begin
        if (case_beat(MAIN, i)[65] && case_packet_end(MAIN, i) - i > 8) begin
          packets++;
          if (packets <= 3) begin
            packet_start = i;
            packet = packets;
          end
        end
      end
    end
    if (packet_start < 0)
      fail("workload has no configuration packet to cut");
    first = received_count;
    program_append(MAIN, 0, main_beats);
    cut = program_length - main_beats + packet_start + (case_packet_end(MAIN, packet_start) - packet_start) / 2;
    wait (source_index >= cut);
    quiet_point();
    core_rst_n = 1'b0;
    program_length = program_packet_end();
    program_append(POST, 0, post_beats);
    #(12.0 * core_period);
    core_rst_n = 1'b1;
    wait_for_source();
    wait_for_last(first, case_word(POST, post_words - 1));
    wait_quiet(400);
    if (first_ready_taken != 1'b1)
      fail("no beat was taken in the first cycle of meas_tready after the core reset");
    prefix = check_reset_segment("core reset mid-configuration", first, received_count, 1'b1, CLOSE_IF_OPEN, 0);
    if (prefix != 0)
      fail($sformatf("core reset mid-configuration: %0d words before the first sweep", prefix));
    $display("core reset in configuration packet %0d: %0d case words, then the post words from defaults", packet,
             prefix);

    // between packets, first beat offered during the reset
    first = received_count;
    quiet_point();
    core_rst_n = 1'b0;
    wait (core_low_edges >= 3);
    quiet_point();
    program_append(POST, 0, post_beats);
    #(8.0 * core_period);
    core_rst_n = 1'b1;
    wait_for_source();
    wait_for_last(first, case_word(POST, post_words - 1));
    wait_quiet(400);
    if (first_ready_taken != 1'b1)
      fail("the beat offered during the core reset was not taken in the first cycle of meas_tready");
    check_exact("core reset between packets", first, POST, 1'b0);
    $display("core reset between packets: first beat taken in the first ready cycle, post words exact");
    $display("core_reset: %0d beats and %0d words checked, %0d first-cycle beats", beats_taken, received_count,
             first_ready_count);
  endtask

  task automatic run_sched_reset();
    int latency_ready;
    int latency_released;

    load_case(MAIN, "workload");
    watchdog_extend(20000.0 + main_beats * 6.0 * core_period);
    program_append(MAIN, 0, main_beats);
    power_up();

    // sink ready throughout
    wait (received_count >= main_words / 4);
    sched_reset_pulse(10);
    wait (closing_due == 1'b0);
    latency_ready = first_take_edges;

    // sink ready from the first cycle after the reset ends
    wait (received_count >= main_words / 2);
    quiet_point();
    sink_hold_in_reset = 1'b1;
    sched_reset_pulse(7);
    wait (closing_due == 1'b0);
    latency_released = first_take_edges;
    sink_hold_in_reset = 1'b0;

    // sink stalled across the reset, so later words queue behind the closing word
    wait (received_count >= 3 * main_words / 4);
    quiet_point();
    sink_mode = SINK_STALL;
    sched_reset_pulse(9);
    #4000.0;
    quiet_point();
    sink_mode = SINK_READY;

    wait_for_source();
    wait_for_last(0, case_word(MAIN, main_words - 1));
    wait_quiet(1000);
    check_report_resets("sched_reset", 1, received_count, 3, main_words);
    if (latency_ready > 8 || latency_released > 8)
      fail($sformatf("closing word taken %0d and %0d sched_clk edges after the reset ended", latency_ready,
                     latency_released));
    $display("sched_reset: closing words taken %0d and %0d sched_clk edges after release", latency_ready,
             latency_released);
    $display("sched_reset: %0d beats and %0d words checked", beats_taken, received_count);
  endtask

  function automatic int sweep_beats(int number);
    int start;

    start = case_sweep_first_beat(MAIN, number);
    return case_packet_end(MAIN, start) - start;
  endfunction

  task automatic reset_iteration(int kind, int offset);
    int first;
    int cut_sweep;
    int reference;
    int taken;
    int case_end;
    int words_end;
    int prefix;
    real fraction;
    real reset_start;
    string label;
    string kind_name [3];

    kind_name = '{"core", "sched", "both"};
    label = $sformatf("reset_min %s offset %0d", kind_name[kind], offset);

    // clean state between packets
    core_reset_pulse(8);
    core_cycles(300);
    first = received_count;

    // the cut falls in a 256-user sweep while a long sweep before it drains
    cut_sweep = 2;
    while (cut_sweep < case_sweep_count(MAIN) && !(sweep_beats(cut_sweep) >= 1024 && sweep_beats(cut_sweep - 1) >= 512))
      cut_sweep++;
    if (kind == 1 && cut_sweep < case_sweep_count(MAIN))
      case_end = case_packet_end(MAIN, case_sweep_first_beat(MAIN, cut_sweep + 1));
    else
      case_end = case_packet_end(MAIN, case_sweep_first_beat(MAIN, cut_sweep));
    words_end = case_words_before_sweep(MAIN, (kind == 1 && cut_sweep < case_sweep_count(MAIN)) ? cut_sweep + 1 :
                                        cut_sweep);
    reference = case_words_before_sweep(MAIN, cut_sweep - 2) + 100;
    program_append(MAIN, 0, case_end);

    wait (received_count >= first + reference);
    fraction = 0.15 + real'(source_random() % 900) / 1000.0;
    #(offset * core_period + fraction);
    quiet_point();
    taken = received_count - first;

    if (kind == 0) begin
      core_rst_n = 1'b0;
      program_length = program_packet_end();
      program_append(POST, 0, post_beats);
      #(4.0 * core_period);
      core_rst_n = 1'b1;
    end else if (kind == 1) begin
      sched_rst_n = 1'b0;
      #(6.0 * sched_period);
      sched_rst_n = 1'b1;
    end else begin
      reset_start = $realtime;
      core_rst_n = 1'b0;
      sched_rst_n = 1'b0;
      wait (core_low_edges >= 3);
      source_withdraw = 1'b1;
      program_length = source_index;
      program_append(POST, 0, post_beats);
      #(8.0 * sched_period - ($realtime - reset_start));
      core_rst_n = 1'b1;
      sched_rst_n = 1'b1;
    end

    wait_for_source();
    if (kind == 1) begin
      wait_for_last(first, case_word(MAIN, words_end - 1));
      wait_quiet(300);
      check_report_resets(label, first, received_count, 1, words_end);
    end else begin
      wait_for_last(first, case_word(POST, post_words - 1));
      wait_quiet(300);
      prefix = check_reset_segment(label, first, received_count, 1'b1, (kind == 0) ? CLOSE_IF_OPEN : CLOSE_ALWAYS,
                                   taken);
    end
    $display("%s: cut after %0d words, next traffic correct", label, taken);
  endtask

  task automatic run_reset_min();
    load_case(MAIN, "short");
    load_case(POST, "post");
    watchdog_extend(400000.0);

    // both resets together from the start state
    core_rst_n = 1'b0;
    sched_rst_n = 1'b0;
    #(8.0 * sched_period);
    quiet_point();
    core_rst_n = 1'b1;
    sched_rst_n = 1'b1;
    program_append(POST, 0, post_beats);
    wait_for_source();
    wait_for_last(0, case_word(POST, post_words - 1));
    wait_quiet(300);
    check_exact("reset_min both from start", 0, POST, 1'b1);
    $display("reset_min both from start: closing word and post words exact");

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        watchdog_extend(40000.0);
        reset_iteration(kind, offset);
      end
    $display("reset_min: %0d beats and %0d words checked", beats_taken, received_count);
  endtask

  // A later part of a run starts from a core reset alone, which leaves every store at its defaults and the engine
  // idle, as its case expects. The program is loaded inside the reset, so the source is valid from the first ready
  // cycle.
  task automatic restart_case(string name, real extra_ns);
    load_case(MAIN, name);
    expect_case(MAIN, 0, main_words);
    live_check = 1'b1;
    watchdog_extend(20000.0 + extra_ns + main_beats * 6.0 * core_period + main_words * 6.0 * sched_period);
    quiet_point();
    core_rst_n = 1'b0;
    wait (core_low_edges >= 3);
    quiet_point();
    program_append(MAIN, 0, main_beats);
    #(8.0 * core_period);
    core_rst_n = 1'b1;
  endtask

  // configuration seen in the next sweep

  // The beat_count cases calibrate pair 0 with slope 0, which puts the next sweep's azimuth angles of those users on
  // the words' offsets. A noise packet with both gate terms off leaves gate 0 in every later word.
  task automatic check_configured_sweeps(string label, int slot, int first, output int moved_checks,
                                         output int gate_checks);
    longint moved [256];
    bit moved_set [256];
    bit gate_closed;
    int index;
    int stop;
    int users;
    int user;
    int position;
    logic [66:0] header;
    logic [63:0] data;
    logic [64:0] word;
    longint angle;

    moved_set = '{default: 1'b0};
    gate_closed = 1'b0;
    moved_checks = 0;
    gate_checks = 0;
    position = first;
    index = 0;
    while (index < case_beats(slot)) begin
      header = case_beat(slot, index);
      stop = case_packet_end(slot, index);
      if (!case_beat(slot, stop - 1)[64])
        break;

      if (header[65] && header[63:56] == 8'h01 && header[49:48] == 2'd0) begin
        for (int k = 1; k < stop - index; k++) begin
          data = case_beat(slot, index + k)[63:0];
          user = int'(header[39:32]) + k - 1;
          if (user < 256 && data[47:32] == 16'd0) begin
            moved[user] = longint'($signed(data[63:48])) * 256;
            moved_set[user] = 1'b1;
          end
        end
      end

      if (header[65] && header[63:56] == 8'h02 && stop - index == 4)
        gate_closed = !case_beat(slot, index + 3)[4] && !case_beat(slot, index + 3)[12];

      if (!header[65]) begin
        users = (stop - index >= 1024) ? 256 : (stop - index) / 4;
        for (int w = 0; w < 2 * users; w++) begin
          if (position + w >= received_count)
            fail($sformatf("%s: words end inside a sweep", label));
          word = received_word[position + w];
          user = int'(word[63:56]);
          angle = longint'($signed(word[23:0]));
          if (gate_closed) begin
            gate_checks++;
            if (word[54])
              fail($sformatf("%s: gate 1 after a noise packet with both gate terms off, %s", label, show(word)));
          end
          if (!word[55] && moved_set[user]) begin
            moved_checks++;
            if (angle > moved[user] + MOVED_TOLERANCE || angle < moved[user] - MOVED_TOLERANCE)
              fail($sformatf("%s: azimuth angle %h where the calibration word of pair 0 gives %h, %s", label,
                             word[23:0], 24'(moved[user]), show(word)));
          end
        end
        if (users > 0)
          moved_set = '{default: 1'b0};
        position += 2 * users;
      end
      index = stop;
    end
  endtask

  task automatic run_beat_count();
    int first;
    int moved_checks;
    int gate_checks;
    int moved_total;
    int gate_total;

    load_case(MAIN, "beat_count");
    load_case(POST, "beat_count_reset");
    program_append(MAIN, 0, main_beats);
    expect_closing();
    expect_case(MAIN, 0, main_words);
    live_check = 1'b1;
    watchdog_extend(100000.0);
    power_up();
    wait_for_source();
    wait (received_count == expect_length);
    wait_quiet(400);
    check_configured_sweeps("beat_count", MAIN, 1, moved_checks, gate_checks);
    if (moved_checks == 0 || gate_checks == 0)
      fail($sformatf("beat_count: %0d calibrated angles and %0d closed gates checked", moved_checks, gate_checks));
    moved_total = moved_checks;
    gate_total = gate_checks;

    // The case ends 1,023 beats into a sweep, which the core reset leaves open, so its last beat is discarded. The
    // first beat after it is offered during the reset.
    first = received_count;
    quiet_point();
    core_rst_n = 1'b0;
    wait (core_low_edges >= 3);
    quiet_point();
    program_append(POST, 0, post_beats);
    expect_case(POST, 0, post_words);
    #(8.0 * core_period);
    core_rst_n = 1'b1;
    wait_for_source();
    wait (received_count == expect_length);
    wait_quiet(400);
    if (first_ready_taken != 1'b1)
      fail("the beat offered during the core reset was not taken in the first cycle of meas_tready");
    check_configured_sweeps("beat_count after the core reset", POST, first, moved_checks, gate_checks);
    if (moved_checks == 0 || gate_checks == 0)
      fail($sformatf("beat_count after the core reset: %0d calibrated angles and %0d closed gates checked",
                     moved_checks, gate_checks));
    moved_total += moved_checks;
    gate_total += gate_checks;
    $display("beat_count: %0d beats and %0d words checked, %0d calibrated angles and %0d closed gates", beats_taken,
             received_count, moved_total, gate_total);
  endtask

  // rewritten measurement addresses, with the source always valid and the sink always ready

  task automatic run_rewrite(string name);
    restart_case(name, 0.0);
    wait (received_count == expect_length);
    wait_for_source();
    core_cycles(2000);
    $display("%s: %0d beats and %0d words checked", name, main_beats, main_words);
  endtask

  // re-acquisition after a move beyond the gate

  // The case calibrates each axis of users 0 to 15 for an exact measurement, as acquisition does, and later moves it.
  // With the default noise terms the coast widens the gate to at most 3 sqrt(16 + R) beams, just over 12, so a track
  // moved further than 13 beams must show gate 0 until the 255th sweep after the move. Its first update then takes the
  // age to 255, and the second starts from rate 0 and the default covariance and takes the measurement ungated. A
  // track moved by less than 11 beams is taken back earlier by a gated update that keeps the coasted rate and P01, so
  // that update leaves a rate of K1 y in the index, and its beam is checked from two sweeps after it.
  task automatic run_reacquire();
    longint offset [4][256];
    longint angle_at [2][256];
    longint previous [2][256];
    int kind [2][256];
    int start [2][256];
    int ran [2][256];
    int recovered [2][256];
    int steady [2][256];
    logic [66:0] header;
    logic [63:0] data;
    logic [64:0] word;
    longint measured;
    longint distance;
    longint error;
    int first;
    int position;
    int stop;
    int sweep;
    int since;
    int users;
    int user;
    int axis;
    int far;
    int near;
    int checked;
    int misses;
    int longest;
    bit on;
    bit required;
    string reason;
    string first_miss;

    first = received_count;
    restart_case("reacquire", 0.0);
    wait (received_count == expect_length);
    wait_for_source();
    core_cycles(2000);

    // a core reset leaves every track at the defaults (age 255) and every offset at 0
    offset = '{default: '{default: 0}};
    angle_at = '{default: '{default: 0}};
    previous = '{default: '{default: 0}};
    start = '{default: '{default: 1}};
    kind = '{default: '{default: TRACK_DEFAULTS}};
    ran = '{default: '{default: 0}};
    recovered = '{default: '{default: -1}};
    steady = '{default: '{default: 0}};
    far = 0;
    near = 0;
    checked = 0;
    misses = 0;
    first_miss = "";
    sweep = 0;
    position = first;
    for (int index = 0; index < main_beats; index = stop) begin
      header = case_beat(MAIN, index);
      stop = case_packet_end(MAIN, index);

      if (header[65]) begin
        if (header[63:56] != 8'h01)
          fail("reacquire: the case holds a configuration packet other than calibration");
        for (int k = 1; k < stop - index; k++) begin
          data = case_beat(MAIN, index + k)[63:0];
          user = int'(header[39:32]) + k - 1;
          if (data[31:0] != 32'h0000_4000)
            fail($sformatf("reacquire: calibration word %h is not of unity weight", data));
          if (user < 256)
            offset[header[49:48]][user] = longint'($signed(data[63:48])) * 256;
        end
        continue;
      end

      for (int k = index; k < stop; k++)
        if (case_beat(MAIN, k)[31:0] != case_beat(MAIN, k)[63:32])
          fail($sformatf("reacquire: beat %0d has unequal beams", k));
      sweep++;
      users = (stop - index) / 4;

      // track moves
      for (user = 0; user < users; user++)
        for (axis = 0; axis < 2; axis++) begin
          measured = offset[2 * axis][user];
          if (offset[2 * axis + 1][user] != measured)
            fail($sformatf("reacquire: the two pairs of user %0d axis %0d differ", user, axis));
          if (measured != angle_at[axis][user]) begin
            previous[axis][user] = angle_at[axis][user];
            angle_at[axis][user] = measured;
            start[axis][user] = sweep;
            recovered[axis][user] = -1;
            steady[axis][user] = 0;
            distance = measured - previous[axis][user];
            distance = (distance < 0) ? -distance : distance;
            if (ran[axis][user] == 0)
              kind[axis][user] = TRACK_DEFAULTS;
            else if (distance > GATE_REACH + BEAM)
              kind[axis][user] = TRACK_FAR;
            else if (distance < GATE_REACH - BEAM)
              kind[axis][user] = TRACK_NEAR;
            else
              fail($sformatf("reacquire: user %0d axis %0d moves by %0d, too near the widest gate", user, axis,
                             distance));
            if (kind[axis][user] == TRACK_FAR)
              far++;
            if (kind[axis][user] == TRACK_NEAR)
              near++;
          end
          ran[axis][user]++;
        end

      for (int w = 0; w < 2 * users; w++) begin
        if (position + w >= received_count)
          fail("reacquire: words end inside a sweep");
        word = received_word[position + w];
        user = int'(word[63:56]);
        axis = int'(word[55]);
        since = sweep - start[axis][user];
        error = longint'($signed(word[23:0])) - angle_at[axis][user];
        error = (error < 0) ? -error : error;
        on = word[54] && word[47:40] == 8'(limited_beam(angle_at[axis][user] + BEAM / 2));
        required = 1'b1;
        reason = "";
        case (kind[axis][user])
          TRACK_FAR: begin
            if (since < AGE_LIMIT_SWEEPS - 1) begin
              required = 1'b0;
              if (word[54])
                reason = "gate 1 before age 255";
            end else if (since == AGE_LIMIT_SWEEPS - 1 && (word[39:24] != 16'd0 || error > ANGLE_NOISE)) begin
              reason = "acquired with a rate or off the measurement";
            end
          end
          TRACK_NEAR: begin
            if (recovered[axis][user] < 0 && word[54]) begin
              recovered[axis][user] = since;
              if (since >= AGE_LIMIT_SWEEPS - 1)
                reason = "not taken back before age 255";
            end
            required = recovered[axis][user] >= 0 && since >= recovered[axis][user] + SETTLE_SWEEPS;
            if (recovered[axis][user] >= 0 && !word[54])
              reason = "gate 0 after being taken back";
          end
          default: ;
        endcase
        if (required && !on && reason == "")
          reason = "off the new beam or gate 0";
        if (required)
          checked++;
        if (!on)
          steady[axis][user] = since + 1;
        if (reason != "") begin
          if (misses == 0)
            first_miss = $sformatf("sweep %0d, sweep %0d from the move of user %0d axis %0d to %h (from %h): %s, %s",
                                   sweep, since + 1, user, axis, 24'(angle_at[axis][user]), 24'(previous[axis][user]),
                                   reason, show(word));
          misses++;
        end
      end
      position += 2 * users;
    end
    if (position != received_count)
      fail($sformatf("reacquire: %0d words after the last sweep", received_count - position));

    longest = 0;
    for (user = 0; user < 256; user++)
      for (axis = 0; axis < 2; axis++) begin
        if (kind[axis][user] == TRACK_DEFAULTS)
          continue;
        if (steady[axis][user] + 1 > longest)
          longest = steady[axis][user] + 1;
        if (kind[axis][user] == TRACK_FAR && sweep - start[axis][user] < AGE_LIMIT_SWEEPS + SETTLE_SWEEPS)
          fail($sformatf("reacquire: the case ends before user %0d axis %0d reaches age 255", user, axis));
        if (kind[axis][user] == TRACK_NEAR && recovered[axis][user] < 0) begin
          if (misses == 0)
            first_miss = $sformatf("user %0d axis %0d never taken back", user, axis);
          misses++;
        end
      end
    if (far == 0 || near == 0)
      fail($sformatf("reacquire: %0d tracks moved beyond the gate and %0d within it", far, near));
    $display("FIGURE reacquire_sweeps %0d", longest);
    if (misses > 0)
      fail($sformatf("reacquire: %0d misses, first in %s", misses, first_miss));
    $display("reacquire: %0d words checked, %0d tracks moved beyond the gate and %0d within it, %0d on %s",
             main_words, far, near, checked, "their calibrated beam with gate 1");
  endtask

  // acquisition across the codebook

  task automatic run_acquisition();
    longint measured [2][256];
    bit measured_set [2][256];
    logic [66:0] header;
    logic [63:0] data;
    logic [63:0] beat;
    logic [64:0] word;
    longint offset;
    longint error;
    longint rate;
    longint worst_error;
    longint worst_rate;
    int stop;
    int user;
    int axis;
    int sweep;
    int misses;
    string first_miss;

    // with unity weight and equal beams the difference is 0, so the ratio is 0 and z is the word's offset
    load_case(MAIN, "acquisition");
    measured_set = '{default: '{default: 1'b0}};
    for (int index = 0; index < main_beats; index = stop) begin
      header = case_beat(MAIN, index);
      stop = case_packet_end(MAIN, index);
      if (header[65]) begin
        if (header[63:56] != 8'h01)
          fail("acquisition: the case holds a configuration packet other than calibration");
        axis = int'(header[49]);
        for (int k = 1; k < stop - index; k++) begin
          data = case_beat(MAIN, index + k)[63:0];
          user = int'(header[39:32]) + k - 1;
          offset = longint'($signed(data[63:48])) * 256;
          if (data[31:0] != 32'h0000_4000)
            fail($sformatf("acquisition: calibration word %h is not of unity weight", data));
          if (measured_set[axis][user] && measured[axis][user] != offset)
            fail($sformatf("acquisition: the two pairs of user %0d axis %0d differ", user, axis));
          measured[axis][user] = offset;
          measured_set[axis][user] = 1'b1;
        end
      end else begin
        for (int k = index; k < stop; k++) begin
          beat = case_beat(MAIN, k)[63:0];
          if (beat[31:0] != beat[63:32])
            fail($sformatf("acquisition: beat %0d has unequal beams", k));
        end
      end
    end

    run_case("acquisition", 1'b0);

    // The next sweep takes the first report's remaining error as rate, since K1 is near 1 while P11 = 1 beam^2. An
    // exact filter leaves R / 2 (P00 + R) of the measurement there, 0.02 beam at 126 beams, so the rate is held
    // below 1/32 beam a sweep, 8 LSBs of the rate field.
    sweep = 0;
    misses = 0;
    worst_error = 0;
    worst_rate = 0;
    first_miss = "";
    for (int index = 1; index < received_count; index++) begin
      word = received_word[index];
      user = int'(word[63:56]);
      axis = int'(word[55]);
      if (!measured_set[axis][user])
        fail($sformatf("acquisition: no calibration for %s", show(word)));
      error = longint'($signed(word[23:0])) - measured[axis][user];
      error = (error < 0) ? -error : error;
      rate = longint'($signed(word[39:24])) * 256;
      if (sweep == 0 && error > worst_error)
        worst_error = error;
      if (sweep == 1 && (rate < 0 ? -rate : rate) > worst_rate)
        worst_rate = rate < 0 ? -rate : rate;
      if (error > ANGLE_NOISE || !word[54] || (sweep == 1 && (rate < -RATE_BOUND || rate >= RATE_BOUND))) begin
        if (misses == 0)
          first_miss = $sformatf("sweep %0d: %s for z = %h", sweep + 1, show(word), 24'(measured[axis][user]));
        misses++;
      end
      if (word[64])
        sweep++;
    end
    if (sweep != 2)
      fail($sformatf("acquisition: %0d sweeps reported, 2 sent", sweep));
    $display("FIGURE acquisition_error_units %0d", worst_error);
    $display("FIGURE acquisition_rate_units %0d", worst_rate);
    if (misses > 0)
      fail($sformatf("acquisition: %0d of %0d reports off the measurement, with gate 0 or with a rate, first in %s",
                     misses, received_count - 1, first_miss));
    $display("acquisition: %0d reports within %0d of the measurement with gate 1, rates below %0d", received_count - 1,
             ANGLE_NOISE, RATE_BOUND);
  endtask

  // throughput of back-to-back sweeps

  function automatic int program_end(int index);
    for (int i = index; i < program_length; i++)
      if (program_beat[i][64])
        return i + 1;
    return program_length;
  endfunction

  function automatic string program_place(int index);
    int sweep;
    int start;

    sweep = 0;
    start = 0;
    for (int i = 0; i <= index && i < program_length; i++)
      if (program_sweep_start[i]) begin
        sweep++;
        start = i;
      end
    return $sformatf("beat %0d of sweep %0d", index - start + 1, sweep);
  endfunction

  task automatic run_alternating(bit stall);
    string name;
    string label;
    string over;
    int stall_index;
    int resume_cycle;
    int resume_index;
    int index;
    int first;
    int stop;
    int sweeps;
    int later;
    int users [2];
    bit alternating;
    int cycles;
    int lost;

    name = stall ? "alternating_stall" : "alternating";
    restart_case(name, stall ? SINK_STALL_NS : 0.0);

    // the sink stalls while the engine reads sweep 1 and the ingest fills released groups of sweep 3, in one bank
    if (stall) begin
      stall_index = case_sweep_first_beat(MAIN, 3) + 512;
      wait (source_index >= stall_index);
      quiet_point();
      sink_mode = SINK_STALL;
      tready_low_longest = 0;
      #(SINK_STALL_NS);
      quiet_point();
      if (tready_low_longest < 1000)
        fail($sformatf("meas_tready was low for only %0d cycles in the sink stall", tready_low_longest));
      sink_mode = SINK_READY;
      resume_cycle = core_cycle;
      resume_index = source_index;
      $display("alternating_stall: sink stalled for %0.0f ns from %s, meas_tready low for %0d cycles, source at %s",
               SINK_STALL_NS, program_place(stall_index), tready_low_longest, program_place(resume_index));
    end

    wait (received_count == expect_length);
    wait_for_source();
    core_cycles(2000);

    // A sweep may lose a few cycles where a group waits for its release, a last beat for its bank and the engine
    // for its start, about 2 in all. 4 cycles a sweep allow for that.
    over = "";
    index = 0;
    while (index < program_length) begin
      if (!program_sweep_start[index]) begin
        index = program_end(index);
        continue;
      end
      first = index;
      sweeps = 0;
      later = 0;
      alternating = 1'b1;
      while (index < program_length && program_sweep_start[index]) begin
        stop = program_end(index);
        if (stall && index >= resume_index)
          later++;
        if (sweeps < 2)
          users[sweeps] = (stop - index) / 4;
        else if ((stop - index) / 4 != users[sweeps % 2])
          alternating = 1'b0;
        sweeps++;
        index = stop;
      end
      if (sweeps < 2)
        continue;

      cycles = accepted_cycle[index - 1] - accepted_cycle[first] + 1;
      lost = cycles - (index - first);
      label = alternating ? $sformatf("alternating_%0d_%0d", users[0], users[1]) : "random_groups";
      $display("%s: %0d sweeps, %0d beats in %0d core_clk cycles, %0d lost", label, sweeps, index - first, cycles,
               lost);
      if (stall) begin
        // The engine restarts once 32 words have left the full FIFO, 32 sched_clk or 48 core_clk cycles and up to 8
        // for the pointer crossings, and the ingest then waits 64 slots for that group's release. Each later sweep
        // may lose its own 4 cycles.
        cycles = accepted_cycle[index - 1] - resume_cycle;
        lost = cycles - (index - resume_index);
        $display("%s: %0d beats in %0d core_clk cycles after the sink stall, %0d lost", label, index - resume_index,
                 cycles, lost);
        $display("FIGURE alternating_stall_lost_cycles %0d", lost);
        if (lost > STALL_LOSS + SWEEP_LOSS * later && over == "")
          over = $sformatf("%s lost %0d cycles after the sink stall, more than %0d", label, lost,
                           STALL_LOSS + SWEEP_LOSS * later);
      end else begin
        $display("FIGURE %s_cycles %0d", label, cycles);
        if (lost > SWEEP_LOSS * sweeps && over == "")
          over = $sformatf("%s lost %0d cycles in %0d sweeps, more than %0d a sweep", label, lost, sweeps, SWEEP_LOSS);
      end
    end
    if (over != "")
      fail(over);
    $display("%s: %0d beats and %0d words checked", name, main_beats, main_words);
  endtask

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_limit)
        fail($sformatf("watchdog: run %s over its time", test_name));
      if ($realtime - last_progress > progress_window)
        fail($sformatf("watchdog: no beat or word for %0.0f ns in run %s", progress_window, test_name));
    end
  end

  initial begin
    real period_ns;

    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("cases=%s", case_folder))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns;
      sched_period = 1.876 * period_ns / 1.25;
    end
    core_half_ps = longint'(core_period * 500.0);
    sched_half_ps = longint'(sched_period * 500.0);
    source_state = 32'h1234_5679 ^ (seed * 32'h9e37_79b9);
    sink_state = 32'h8765_4321 ^ (seed * 32'h85eb_ca6b);
    if (source_state == 0)
      source_state = 1;
    if (sink_state == 0)
      sink_state = 1;
    $display("run %s, seed %0d, core_clk %0.3f ns, sched_clk %0.3f ns", test_name, seed, core_period, sched_period);

    fork
      begin
        #(real'(core_start_ps) / 1000.0);
        forever begin
          core_clk = ~core_clk;
          #(real'(core_half_ps) / 1000.0);
        end
      end
      begin
        #(real'(sched_start_ps) / 1000.0);
        forever begin
          sched_clk = ~sched_clk;
          #(real'(sched_half_ps) / 1000.0);
        end
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "config", "malformed", "short", "extremes": run_case(test_name, 1'b1);
      "beam_edge": run_beam_edge();
      "stall": run_stall();
      "core_reset": run_core_reset();
      "sched_reset": run_sched_reset();
      "reset_min": run_reset_min();
      "repairs": begin
        run_beat_count();
        run_rewrite("write_order");
        run_rewrite("queue_full");
        run_reacquire();
      end
      "alternating": begin
        run_acquisition();
        run_alternating(1'b0);
        run_alternating(1'b1);
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    wait_quiet(2000);
    if (live_check && received_count != expect_length)
      fail($sformatf("%0d words taken, %0d expected", received_count, expect_length));
    if (!live_check && received_count != checked_count)
      fail($sformatf("%0d words after the last checked one, first %s", received_count - checked_count,
                     show(received_word[checked_count])));
    $display("BENCH PASS");
    $finish;
  end

endmodule
