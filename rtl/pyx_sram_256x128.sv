module pyx_sram_256x128 (
  input  logic         clock,
  input  logic         test_enable,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;
  logic         read_done;
  logic         input_clock;
  logic         macro_clock;
  logic         output_clock;

  // input registers
  always_ff @(posedge clock) begin
    macro_enable <= request;
    read_done <= macro_enable && !macro_write;
  end

  pyx_clock_gate u_input_gate (
    .clock      (clock),
    .enable     (request),
    .test_enable(test_enable),
    .gated_clock(input_clock)
  );

  always_ff @(posedge input_clock) begin
    macro_write <= write;
    macro_address <= address;
    macro_write_data <= write_data;
  end

  // macro clock gate
  // the macro draws the energy of a clock edge whether ce_in is high or not, so it is clocked only in a cycle that
  // samples an access
  pyx_clock_gate u_macro_gate (
    .clock      (clock),
    .enable     (macro_enable),
    .test_enable(test_enable),
    .gated_clock(macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clock),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (macro_read_data)
  );

  // read register
  pyx_clock_gate u_output_gate (
    .clock      (clock),
    .enable     (read_done),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    read_data <= macro_read_data;
  end

endmodule
