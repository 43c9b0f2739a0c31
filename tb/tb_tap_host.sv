// IEEE 1149.1 TAP host

`timescale 1ns/1ps

module tb_tap_host (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);
  import tb_cases::*;

  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D35_E001;

  // set while the TAP is in Shift-IR or Shift-DR
  bit shifting = 0;

  initial begin
    tms = 1;
    tdi = 0;
  end

  // Hold TMS high for two cycles, then go to Run-Test/Idle. A TAP whose reset is released
  // through a two-stage synchronizer ignores the first two TMS values, and TMS high keeps any
  // TAP in Test-Logic-Reset, so this works whether or not the reset has ended yet.
  task automatic leave_reset();
    bit unused;
    repeat (2) step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // Set while tck is stopped low. The next step then drives at once, so that the first
  // rising edge after tck restarts takes its TMS, as a JTAG adapter gives it.
  bit stopped = 0;

  // one tck cycle: drive on the falling edge, sample on the rising edge
  task automatic step(input bit mode, input bit data, output bit sampled);
    if (stopped)
      stopped = 0;
    else
      @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic idle(input int cycles = 1);
    bit unused;
    repeat (cycles) step(0, 0, unused);
  endtask

  // five TMS ones from any state, then Run-Test/Idle
  task automatic reset_by_tms();
    bit unused;
    repeat (5) step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // from Run-Test/Idle through Shift, back to Run-Test/Idle
  task automatic scan(input bit instruction, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    bit unused;
    bit sampled;
    data_out = '0;
    step(1, 0, unused);
    if (instruction)
      step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    shifting = 1;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    shifting = 0;
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [63:0] unused;
    scan(1, 4, {60'd0, code}, unused);
  endtask

  task automatic data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan(0, length, data_in, data_out);
  endtask

  task automatic check_idcode(string when);
    logic [63:0] value;
    data(32, 64'd0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads %08x", when, value[31:0]));
  endtask

  // Shift a register's length and 8 more bits through a data register: its captured bits
  // come out first, then the pattern shifted in, one register length later.
  task automatic data_through(input logic [3:0] code, input int length,
                              output logic [63:0] captured, input string when);
    logic [63:0] pattern = 64'hC3A5_96F0_0F69_5A3C;
    logic [63:0] value;
    instruction(code);
    data(length + 8, pattern, value);
    captured = value & ((64'd1 << length) - 1);
    if ((value >> length) !== (pattern & 64'hFF))
      fail($sformatf("data register %0h of %0d bits %s: tdi not shifted through, read %016x",
                     code, length, when, value));
  endtask

  task automatic check_idcode_through(string when);
    logic [63:0] value;
    data_through(IDCODE, 32, value, when);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s, shifted through, reads %08x", when, value[31:0]));
  endtask

  task automatic bist_request();
    logic [63:0] unused;
    instruction(MBIST_CTRL);
    data(1, 64'd1, unused);
  endtask

  task automatic bist_status(output logic [44:0] status);
    logic [63:0] value;
    instruction(MBIST_STATUS);
    data(45, 64'd0, value);
    status = value[44:0];
  endtask

endmodule
