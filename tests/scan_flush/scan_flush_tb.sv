`timescale 1ns / 1ps

module scan_flush_tb;

  parameter int SCAN_FLOPS = 1;
  parameter int CHAINS = 8;
  parameter int SLACK = 64;

  // A chain is searched up to SLACK flops beyond a balanced length, and every length found is then
  // compared over at least twice itself and 100 cycles more.
  localparam int LONGEST = (SCAN_FLOPS + CHAINS - 1) / CHAINS + SLACK;
  localparam int CYCLES = 3 * LONGEST + 100;

  logic              tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               meas_tready;
  wire  [63:0]       rpt_tdata;
  wire               rpt_tvalid;
  wire               rpt_tlast;

  pyxis_bt dut (
    .core_clk   (tester_clock),
    .sched_clk  (tester_clock),
    .core_rst_n (1'b1),
    .sched_rst_n(1'b1),
    .meas_tdata (64'd0),
    .meas_tvalid(1'b0),
    .meas_tlast (1'b0),
    .meas_tuser (1'b0),
    .meas_tready(meas_tready),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tlast  (rpt_tlast),
    .rpt_tready (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 tester_clock = !tester_clock;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       pattern = 32'h2545_f491;

  // shift
  // sent[k] is taken at the rising edge after it is driven, so a chain of L flops shows it in seen[k + L]
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge tester_clock);
      #1;
      seen[cycle] = scan_out;
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 17);
      pattern = pattern ^ (pattern << 5);
      sent[cycle] = pattern[CHAINS-1:0];
      scan_in = sent[cycle];
    end
    report();
    $finish;
  end

  function automatic bit reproduces(int chain, int delay);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ delay[0]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // lengths and verdict
  task automatic report();
    int    length [CHAINS];
    int    shortest = CYCLES;
    int    longest = 0;
    int    total = 0;
    int    missing = 0;
    string failed = "";

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int delay = 1; delay <= LONGEST && length[chain] == 0; delay++) begin
        if (reproduces(chain, delay))
          length[chain] = delay;
      end

      if (length[chain] == 0) begin
        missing++;
        failed = {failed, $sformatf(" %0d", chain)};
        $display("SCAN-FLUSH chain %0d length none FAIL: no delay up to %0d cycles reproduces scan_in", chain, LONGEST);
        continue;
      end

      if (length[chain] % 2)
        $display("SCAN-FLUSH chain %0d length %0d PASS: %0d cycles compared, inverted", chain, length[chain],
                 CYCLES - length[chain]);
      else
        $display("SCAN-FLUSH chain %0d length %0d PASS: %0d cycles compared", chain, length[chain],
                 CYCLES - length[chain]);
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
      total += length[chain];
    end

    if (missing > 0)
      $display("SCAN-FLUSH FAIL: scan_out does not reproduce scan_in on %0d of %0d chains (%s)", missing, CHAINS,
               failed.substr(1, failed.len() - 1));
    else if (longest - shortest > 1)
      $display("SCAN-FLUSH FAIL: the chains are %0d to %0d flops long, not balanced within one", shortest, longest);
    else if (total != SCAN_FLOPS)
      $display("SCAN-FLUSH FAIL: the chains hold %0d flops, but the netlist has %0d scan flops", total, SCAN_FLOPS);
    else
      $display("SCAN-FLUSH PASS");
  endtask

endmodule
