// Memory BIST bench of the final netlists

`timescale 1ns/1ps

module bist_netlist_bench;
  import tb_cases::*;

  localparam logic [12:0] REG_ID         = 13'h1000;
  localparam logic [12:0] REG_STATUS     = 13'h1002;
  localparam logic [12:0] REG_IRQ_STATUS = 13'h1004;
  localparam logic [12:0] REG_BIST_FAIL0 = 13'h1010;
  localparam logic [12:0] REG_BIST_FAIL1 = 13'h1011;
  localparam logic [3:0]  TAP_MBIST_STATUS = 4'h9;
  localparam int MACROS = 42;

  // A run takes about 2,560 cycles, so four times that is a hang
  localparam longint BIST_LIMIT = 10240;
  localparam longint RUN_LIMIT = 40000;

  logic         clk;
  logic         reg_clk;
  logic         tck;
  logic         rst_n;
  logic         reg_rst_n;
  logic         trst_n;

  logic         m_axi_awvalid;
  logic [1:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         s_axis_tready;
  logic [3:0]   s_axis_engine_ready;

  logic         reg_req;
  logic         reg_we;
  logic [12:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         reg_irq;

  logic         tms;
  logic         tdi;
  logic         tdo;
  logic [91:0]  scan_out;

  string macro_names [MACROS];
  longint request_cycle = -1;
  longint start_cycle = -1;
  longint done_cycle = -1;
  longint engine_done_cycle [4] = '{-1, -1, -1, -1};

  // clocks, with the bench's phases
  initial begin
    clk = 0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  initial begin
    tck = 0;
    #3.7;
    forever #10.0 tck = ~tck;
  end

  always @(negedge clk)
    cycle++;

  hessonite_deser dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .tck                 (tck),
    .trst_n              (trst_n),
    .s_axis_tvalid       (1'b0),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (512'd0),
    .s_axis_tkeep        (64'd0),
    .s_axis_tlast        (1'b0),
    .s_axis_tid          (8'd0),
    .s_axis_engine_ready (s_axis_engine_ready),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (1'b1),
    .m_axi_awid          (m_axi_awid),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (1'b1),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_bvalid        (1'b0),
    .m_axi_bready        (m_axi_bready),
    .m_axi_bid           (2'd0),
    .m_axi_bresp         (2'd0),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_err             (reg_err),
    .reg_irq             (reg_irq),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (92'd0),
    .scan_out            (scan_out)
  );

  tb_register_host registers (
    .reg_clk (reg_clk),
    .req     (reg_req),
    .we      (reg_we),
    .addr    (reg_addr),
    .wdata   (reg_wdata),
    .ack     (reg_ack),
    .rdata   (reg_rdata),
    .err     (reg_err)
  );

  tb_tap_host tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // name the macro behind each fail bit
  initial begin
    string engine_macros [8] = '{"u_parse_lo.u_macro", "u_parse_hi.u_macro", "u_beat_lo.u_macro",
                                 "u_beat_hi.u_macro", "g_cache[0].u_way.u_macro",
                                 "g_cache[1].u_way.u_macro", "g_stack[0].u_bank.u_macro",
                                 "g_stack[1].u_bank.u_macro"};
    for (int engine = 0; engine < 4; engine++)
      for (int macro = 0; macro < 8; macro++)
        macro_names[8 * engine + macro] = $sformatf("u_engine%0d.%s", engine, engine_macros[macro]);
    for (int bank = 0; bank < 2; bank++)
      macro_names[32 + bank] = $sformatf("u_store.g_bank[%0d].u_store.u_macro", bank);
    for (int lane = 0; lane < 8; lane++)
      macro_names[34 + lane] = $sformatf("u_combiner.g_lane[%0d].u_lane.u_macro", lane);
  end

  // Watch the engines' BIST ports, which are kept in the netlist, for the
  // start pulse and each engine's done
  logic [3:0] engine_done;
  logic [7:0] engine_fail [4];
  assign engine_done = {dut.u_engine3.bist_done, dut.u_engine2.bist_done,
                        dut.u_engine1.bist_done, dut.u_engine0.bist_done};
  assign engine_fail[0] = dut.u_engine0.bist_fail;
  assign engine_fail[1] = dut.u_engine1.bist_fail;
  assign engine_fail[2] = dut.u_engine2.bist_fail;
  assign engine_fail[3] = dut.u_engine3.bist_fail;

  always @(posedge clk) begin
    if (start_cycle < 0 && request_cycle >= 0 && dut.u_engine0.bist_start === 1'b1) begin
      start_cycle = cycle;
      $display("bist_netlist: cycle %0d: bist_start pulse to the engines", cycle);
    end
    for (int engine = 0; engine < 4; engine++)
      if (start_cycle >= 0 && cycle > start_cycle && engine_done_cycle[engine] < 0
          && engine_done[engine] === 1'b1) begin
        engine_done_cycle[engine] = cycle;
        $display("bist_netlist: cycle %0d: engine %0d controller done, %0d cycles after the start",
                 cycle, engine, cycle - start_cycle);
      end
  end

  // stop a hung run
  always @(posedge clk)
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", RUN_LIMIT));
      report(0);
    end

  // print the fail bits and the verdict line, then stop
  task automatic report(input logic [41:0] failed);
    string listed = "";
    int count = 0;
    for (int macro = 0; macro < MACROS; macro++)
      if (failed[macro] !== 1'b0) begin
        $display("bist_netlist: fail bit %0d set, %s", macro, macro_names[macro]);
        listed = {listed, count == 0 ? "" : ", ", $sformatf("%0d (%s)", macro, macro_names[macro])};
        count++;
      end
    if (count == 0)
      listed = "none";
    $display("bist_netlist: result %0d errors, fail bits %s, BIST %s", errors, listed,
             done_cycle >= 0 && start_cycle >= 0 ? $sformatf("%0d cycles", done_cycle - start_cycle)
                                                 : "not done");
    $finish;
  endtask

  // compare the results in the registers, the TAP and the engine ports
  task automatic check_results(input logic [31:0] status, input int polls);
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [44:0] tap_status;
    logic [41:0] failed;

    done_cycle = cycle;
    $display("bist_netlist: cycle %0d: STATUS %08x, BIST done after %0d reads", cycle, status, polls);
    if (start_cycle < 0)
      fail("no bist_start pulse reached the engines");
    for (int engine = 0; engine < 4; engine++)
      if (engine_done_cycle[engine] < 0)
        fail($sformatf("engine %0d controller never raised bist_done", engine));

    // read the results from the registers and from the TAP
    registers.read(REG_BIST_FAIL0, fail_low);
    registers.read(REG_BIST_FAIL1, fail_high);
    failed = {fail_high[9:0], fail_low};
    $display("bist_netlist: cycle %0d: BIST_FAIL0 %08x, BIST_FAIL1 %08x", cycle, fail_low, fail_high);
    if (fail_high[31:10] !== 22'd0)
      fail($sformatf("BIST_FAIL1 reads %08x, bits 31:10 not zero", fail_high));
    if (status[8] !== 1'b0 || status[10] !== (failed != 42'd0) || status[7:0] !== 8'h0F)
      fail($sformatf("STATUS after the run reads %08x with fail bits %011x", status, failed));
    registers.check(REG_IRQ_STATUS, 32'h10, 32'h10);
    tap.data_through(TAP_MBIST_STATUS, 45, tap_status, "after the run");
    $display("bist_netlist: cycle %0d: MBIST_STATUS %012x", cycle, tap_status);
    if (tap_status[0] !== 1'b0 || tap_status[1] !== 1'b1 || tap_status[2] !== 1'b0
        || tap_status[44:3] !== failed)
      fail($sformatf("MBIST_STATUS reads running %b done %b refused %b fail %011x, registers %011x",
                     tap_status[0], tap_status[1], tap_status[2], tap_status[44:3], failed));
    for (int engine = 0; engine < 4; engine++)
      if (engine_fail[engine] !== failed[8 * engine +: 8])
        fail($sformatf("engine %0d bist_fail %02x, registers %02x", engine, engine_fail[engine],
                       failed[8 * engine +: 8]));
    report(failed);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    logic [31:0] status;
    int polls;

    // reset every domain
    rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    repeat (4) @(posedge reg_clk);
    repeat (2) @(posedge tck);
    #3.1 trst_n = 1;
    #2.2 reg_rst_n = 1;
    @(posedge clk);
    #0.2 rst_n = 1;
    wait_cycles(8);
    $display("bist_netlist: cycle %0d: resets released", cycle);

    // check the TAP and the register port before the run
    tap.leave_reset();
    tap.check_idcode("after reset");
    registers.check(REG_ID, 32'h4853_0001);
    registers.read(REG_STATUS, status);
    $display("bist_netlist: cycle %0d: IDCODE read, STATUS %08x", cycle, status);
    if (status !== 32'h0000_000F)
      fail($sformatf("STATUS before the run reads %08x, expected 0000000f (engines idle and disabled)",
                     status));

    // request the run through MBIST_CTRL
    $display("bist_netlist: cycle %0d: requesting BIST through MBIST_CTRL", cycle);
    request_cycle = cycle;
    tap.bist_request();

    // poll STATUS until BIST done, which waits for all five controllers
    polls = 0;
    do begin
      registers.read(REG_STATUS, status);
      polls++;
    end while (status[9] !== 1'b1 && cycle - request_cycle < BIST_LIMIT);
    if (status[9] !== 1'b1) begin
      fail($sformatf("BIST not done %0d cycles after the request, STATUS %08x", BIST_LIMIT, status));
      report(42'd0);
    end else begin
      check_results(status, polls);
    end
  end

endmodule
