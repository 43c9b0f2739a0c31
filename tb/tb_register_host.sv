// Register port host

`timescale 1ns/1ps

module tb_register_host (
  input  logic        reg_clk,
  output logic        req,
  output logic        we,
  output logic [12:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        err
);
  import tb_cases::*;

  localparam int TIMEOUT = 400;
  localparam int HOLD_EVERY = 16;
  localparam int HOLD_CYCLES = 3;

  int accesses;

  initial begin
    req = 0;
    we = 0;
    addr = '0;
    wdata = '0;
    accesses = 0;
  end

  // Drive and sample on the falling edge of reg_clk, half a cycle after the port's outputs
  // change. A request that follows an acknowledge seen at this edge goes out at once.
  realtime sampled_at = -1.0;

  task automatic request(input bit write, input logic [12:0] address, input logic [31:0] data);
    if ($realtime != sampled_at)
      @(negedge reg_clk);
    req = 1;
    we = write;
    addr = address;
    wdata = write ? data : 32'h0;
  endtask

  task automatic wait_ack(input bit level, output bit timed_out);
    int waited = 0;
    timed_out = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (ack !== level && waited < TIMEOUT);
    timed_out = ack !== level;
    sampled_at = $realtime;
  endtask

  task automatic access(input bit write, input logic [12:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit refused);
    bit timed_out;
    request(write, address, data);
    wait_ack(1, timed_out);
    read_data = rdata;
    refused = err;
    if (timed_out) begin
      fail($sformatf("register %04x: no reg_ack", address));
      read_data = 'x;
    end

    // Hold the request past the acknowledge on every 16th access. The acknowledge and its
    // response must stay until the request falls, which an immediate drop never shows.
    if (!timed_out && accesses % HOLD_EVERY == 0)
      repeat (HOLD_CYCLES) begin
        @(negedge reg_clk);
        if (ack !== 1'b1 || rdata !== read_data || err !== refused) begin
          fail($sformatf("register %04x: reg_ack %b reg_rdata %08x reg_err %b with reg_req held after reg_ack rose",
                         address, ack, rdata, err));
          break;
        end
      end
    req = 0;
    wait_ack(0, timed_out);
    if (timed_out)
      fail($sformatf("register %04x: reg_ack held after reg_req fell", address));
    accesses++;
  endtask

  task automatic write(input logic [12:0] address, input logic [31:0] data, input bit expect_refused = 0);
    logic [31:0] read_data;
    bit refused;
    access(1, address, data, read_data, refused);
    if (refused !== expect_refused)
      fail($sformatf("write %08x to register %04x: reg_err %0d, expected %0d", data, address,
                     refused, expect_refused));
    if (read_data !== 32'h0)
      fail($sformatf("write to register %04x: reg_rdata %08x, expected 0", address, read_data));
  endtask

  task automatic read(input logic [12:0] address, output logic [31:0] value);
    bit refused;
    access(0, address, 32'h0, value, refused);
    if (refused)
      fail($sformatf("read of register %04x refused", address));
  endtask

  task automatic check(input logic [12:0] address, input logic [31:0] expected,
                       input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %04x reads %08x, expected %08x (mask %08x)", address, value,
                     expected, mask));
  endtask

  task automatic check_unmapped(input logic [12:0] address, input bit as_write);
    logic [31:0] value;
    bit refused;
    access(as_write, address, 32'h5A5A_A5A5, value, refused);
    if (!refused || value !== 32'h0)
      fail($sformatf("%s of unmapped register %04x: reg_err %0d reg_rdata %08x",
                     as_write ? "write" : "read", address, refused, value));
  endtask

endmodule
