// hessonite_deser top-level testbench

`timescale 1ns/1ps

module tb_hessonite_deser;
  import tb_cases::*;

  localparam logic [12:0] REG_ID = 13'h1000;
  localparam logic [12:0] REG_CTRL = 13'h1001;
  localparam logic [12:0] REG_STATUS = 13'h1002;
  localparam logic [12:0] REG_OUT_BASE = 13'h1003;
  localparam logic [12:0] REG_IRQ_STATUS = 13'h1004;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h1005;
  localparam logic [12:0] REG_JOBS = 13'h1008;
  localparam logic [12:0] REG_ERRORS = 13'h100C;
  localparam logic [12:0] REG_BIST_FAIL0 = 13'h1010;
  localparam logic [12:0] REG_BIST_FAIL1 = 13'h1011;
  localparam logic [31:0] ID_VALUE = 32'h4853_0001;
  localparam logic [3:0] TAP_MBIST_STATUS = 4'h9;
  localparam logic [3:0] TAP_BYPASS = 4'hF;
  localparam real CORE_GHZ = 0.85;

  // clocks and resets
  real clk_period;
  logic clk;
  logic reg_clk;
  logic tck;
  logic rst_n;
  logic reg_rst_n;
  logic trst_n;

  // ingress
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [511:0] s_axis_tdata;
  logic [63:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [7:0] s_axis_tid;
  logic [3:0] s_axis_engine_ready;

  // write master
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [1:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [511:0] m_axi_wdata;
  logic [63:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_bid;
  logic [1:0] m_axi_bresp;

  // register port
  logic reg_req;
  logic reg_we;
  logic [12:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic reg_irq;

  // test ports
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [91:0] scan_in;
  logic [91:0] scan_out;

  hessonite_deser dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .tck                 (tck),
    .trst_n              (trst_n),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tid          (s_axis_tid),
    .s_axis_engine_ready (s_axis_engine_ready),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_awid          (m_axi_awid),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_bid           (m_axi_bid),
    .m_axi_bresp         (m_axi_bresp),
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
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  tb_stream_source source (
    .clk          (clk),
    .rst_n        (rst_n),
    .tvalid       (s_axis_tvalid),
    .tready       (s_axis_tready),
    .tdata        (s_axis_tdata),
    .tkeep        (s_axis_tkeep),
    .tlast        (s_axis_tlast),
    .tid          (s_axis_tid),
    .engine_ready (s_axis_engine_ready)
  );

  tb_axi_memory host (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp)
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

  // clocks: reg_clk and tck start off the core clock's edges
  initial begin
    clk = 0;
    clk_period = 1.176;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // tck stops only low, as a JTAG adapter leaves it, and keeps its grid while stopped
  real tck_half = 10.0;
  bit tck_running = 1;

  initial begin
    tck = 0;
    #3.7;
    forever begin
      #(tck_half);
      if (tck_running || tck)
        tck = ~tck;
    end
  end

  initial begin
    rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  // Count with a nonblocking update, so that the host's own falling-edge process reads the
  // same count whichever of the two the simulator runs first.
  always @(negedge clk)
    cycle <= cycle + 1;

  bit unused_refused;

  // ports that a reset holds low
  bit reset_checks = 0;

  function automatic void check_core_outputs_low(string when);
    if (s_axis_tready !== 1'b0 || s_axis_engine_ready !== 4'd0 || m_axi_awvalid !== 1'b0
        || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0)
      fail($sformatf("%s: tready %b engine_ready %b awvalid %b wvalid %b bready %b", when,
                     s_axis_tready, s_axis_engine_ready, m_axi_awvalid, m_axi_wvalid,
                     m_axi_bready));
  endfunction

  always @(clk)
    if (reset_checks && !rst_n)
      check_core_outputs_low("rst_n asserted");

  always @(reg_clk)
    if (reset_checks && !reg_rst_n && reg_ack !== 1'b0)
      fail("reg_ack high while reg_rst_n is asserted");

  always @(posedge reg_ack)
    if (reset_checks && !rst_n)
      fail("register access completed while rst_n is asserted");

  always @(negedge rst_n) begin
    for (int e = 0; e < 4; e++) begin
      records_since_reset[e] = 0;
      error_records_since_reset[e] = 0;
      error_records_since_clear[e] = 0;
    end
  end

  // watchdog
  longint cycle_limit = 80000;

  always @(posedge clk)
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
      finish_run();
    end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_beats(int count);
    longint target = source.accepted + count;
    longint deadline = cycle + 50000;
    while (source.accepted < target && cycle < deadline)
      wait_cycles(1);
  endtask

  function automatic int ns_to_cycles(real ns);
    return int'(ns / clk_period);
  endfunction

  // every reset, then release
  task automatic reset_all();
    rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    repeat (4) @(posedge reg_clk);
    repeat (2) @(posedge tck);
    reset_checks = 1;
    #3.1 trst_n = 1;
    #2.2 reg_rst_n = 1;
    @(posedge clk);
    #0.2 rst_n = 1;
    wait_cycles(8);
  endtask

  task automatic load_descriptors(int list, bit expect_refused = 0);
    int loaded = 0;
    for (int entry = 0; entry < descriptor_count; entry++)
      if (int'(descriptor_file[entry][55:48]) == list) begin
        registers.write(descriptor_file[entry][44:32], descriptor_file[entry][31:0], expect_refused);
        loaded++;
      end
    $display("cycle %0d: descriptor list %0d written (%0d entries)", cycle, list, loaded);
  endtask

  // read back every fourth entry of a list
  task automatic check_descriptors(int list);
    int count = 0;
    for (int entry = 0; entry < descriptor_count; entry++)
      if (int'(descriptor_file[entry][55:48]) == list) begin
        if (count % 4 == 0)
          registers.check(descriptor_file[entry][44:32], descriptor_file[entry][31:0]);
        count++;
      end
  endtask

  // registers and descriptors after reset, then every engine enabled
  task automatic configure(logic [11:0] base, logic [4:0] irq_enable);
    registers.check(REG_ID, ID_VALUE);
    registers.write(REG_OUT_BASE, {20'd0, base});
    expected_base = {20'd0, base};
    registers.write(REG_IRQ_ENABLE, {27'd0, irq_enable});
    load_descriptors(0);
    registers.write(REG_CTRL, 32'hF);
  endtask

  task automatic bring_up(logic [11:0] base, logic [4:0] irq_enable);
    reset_all();
    configure(base, irq_enable);
  endtask

  function automatic bit phase_complete(int phase);
    return phase_open[phase] == 0;
  endfunction

  function automatic int phase_records(int phase, output int total);
    int done = 0;
    total = 0;
    for (int job = 0; job < job_count; job++)
      if (job_phase[job] == phase && !(job_flags[job] & FLAG_MAY_BE_LOST)) begin
        total++;
        done += job_done[job];
      end
    return done;
  endfunction

  task automatic wait_phase(int phase, int limit = 50000);
    longint deadline = cycle + limit;
    longint next_report = cycle + 4000;
    int total;
    while (!phase_complete(phase) && cycle < deadline) begin
      wait_cycles(1);
      if (cycle >= next_report) begin
        int done = phase_records(phase, total);
        $display("cycle %0d: phase %0d, %0d of %0d records", cycle, phase, done, total);
        next_report += 4000;
      end
    end
    if (!phase_complete(phase)) begin
      int listed = 0;
      int done = phase_records(phase, total);
      fail($sformatf("phase %0d: %0d of %0d records after %0d cycles", phase, done, total,
                     limit));
      for (int job = 0; job < job_count && listed < 8; job++)
        if (job_phase[job] == phase && !job_done[job] && !(job_flags[job] & FLAG_MAY_BE_LOST)) begin
          fail($sformatf("job %0d (stream %02x offset %05x) has no record; first beat taken at %0d",
                         job, job_tid[job], job_offset[job], job_start_cycle[job]));
          listed++;
        end
    end else begin
      int done = phase_records(phase, total);
      $display("cycle %0d: phase %0d complete, %0d records", cycle, phase, done);
    end
  endtask

  // how close the bounded jobs of a phase came to their bounds
  task automatic report_bounds(int phase);
    int count = 0;
    int closest = -1;
    int longest = -1;
    for (int job = 0; job < job_count; job++)
      if (job_phase[job] == phase && job_bound[job] > 0 && job_elapsed[job] >= 0) begin
        count++;
        if (longest < 0 || job_elapsed[job] > job_elapsed[longest])
          longest = job;
        if (closest < 0 || job_elapsed[job] * job_bound[closest] > job_elapsed[closest] * job_bound[job])
          closest = job;
      end
    if (count == 0) begin
      fail($sformatf("phase %0d: no bounded job finished", phase));
      return;
    end
    $display("phase %0d: %0d bounded jobs; longest job %0d (stream %02x) %0d cycles of %0d; closest job %0d (stream %02x) %0d of %0d",
             phase, count, longest, job_tid[longest], job_elapsed[longest], job_bound[longest],
             closest, job_tid[closest], job_elapsed[closest], job_bound[closest]);
  endtask

  // how close the jobs of a phase with a least span came to it
  task automatic report_spans(int phase);
    int count = 0;
    int closest = -1;
    longint span;
    for (int job = 0; job < job_count; job++)
      if (job_phase[job] == phase && (job_flags[job] & FLAG_BEAT_SPAN) && job_last_beat_cycle[job] >= 0) begin
        count++;
        span = job_last_beat_cycle[job] - job_start_cycle[job];
        if (closest < 0 || span - job_bound[job] < job_last_beat_cycle[closest] - job_start_cycle[closest] - job_bound[closest])
          closest = job;
      end
    if (count == 0) begin
      fail($sformatf("phase %0d: no job with a least span took its last beat", phase));
      return;
    end
    $display("phase %0d: last beats of %0d jobs against the slot limit; closest job %0d (stream %02x) %0d cycles after its first, least %0d",
             phase, count, closest, job_tid[closest],
             job_last_beat_cycle[closest] - job_start_cycle[closest], job_bound[closest]);
  endtask

  // no write in flight for a while
  localparam int QUIET_CYCLES = 16;

  task automatic wait_quiet();
    int calm = 0;
    int waited = 0;
    while (calm < QUIET_CYCLES && waited < 20000) begin
      @(posedge clk);
      waited++;
      if (host.outstanding() == 0 && !m_axi_awvalid && !m_axi_wvalid)
        calm++;
      else
        calm = 0;
    end
    if (calm < QUIET_CYCLES)
      fail("write port not quiet");
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      registers.read(REG_STATUS, status);
      polls++;
    end while (status[3:0] != 4'hF && polls < 200);
    if (status[3:0] != 4'hF)
      fail($sformatf("engines not idle: STATUS %08x", status));
  endtask

  task automatic check_counters();
    for (int e = 0; e < 4; e++) begin
      registers.check(REG_JOBS + 13'(e), records_since_reset[e]);
      registers.check(REG_ERRORS + 13'(e), error_records_since_reset[e]);
    end
  endtask

  // IRQ_STATUS bits 3:0 against the error records answered since the last clear, then clear
  task automatic check_error_interrupts();
    logic [3:0] expected = 0;
    for (int e = 0; e < 4; e++)
      expected[e] = error_records_since_clear[e] != 0;
    registers.check(REG_IRQ_STATUS, {28'd0, expected}, 32'h0000_000F);
    @(posedge reg_clk);
    if (reg_irq !== (expected != 0))
      fail($sformatf("reg_irq %b with IRQ_STATUS %b enabled", reg_irq, expected));
    registers.write(REG_IRQ_STATUS, 32'h0);
    registers.check(REG_IRQ_STATUS, {28'd0, expected}, 32'h0000_000F);
    registers.write(REG_IRQ_STATUS, 32'h1F);
    for (int e = 0; e < 4; e++)
      error_records_since_clear[e] = 0;
    registers.check(REG_IRQ_STATUS, 32'h0);
    @(posedge reg_clk);
    if (reg_irq !== 1'b0)
      fail("reg_irq still high after IRQ_STATUS was cleared");
  endtask

  // items of a job retired inside a window, spread evenly over the job's life
  function automatic real share(int job, longint from, longint to, real amount);
    longint start = job_start_cycle[job];
    longint stop = job_record_cycle[job];
    longint low;
    longint high;
    if (start < 0 || stop < 0 || stop <= start)
      return 0.0;
    low = start > from ? start : from;
    high = stop < to ? stop : to;
    if (high <= low)
      return 0.0;
    return amount * real'(high - low) / real'(stop - start);
  endfunction

  function automatic real engine_items(int engine, longint from, longint to, int skip_job = -1);
    real total = 0.0;
    for (int job = 0; job < job_count; job++)
      if ((job_tid[job] >> 6) == engine && job != skip_job)
        total += share(job, from, to, real'(job_items[job]));
    return total;
  endfunction

  function automatic real lowest_rate(longint from, longint to, output int lowest);
    real rate = 1.0e9;
    lowest = -1;
    for (int e = 0; e < 4; e++) begin
      real value = engine_items(e, from, to) / real'(to - from);
      $display("  engine %0d: %0.3f items per cycle", e, value);
      if (value < rate) begin
        rate = value;
        lowest = e;
      end
    end
    return rate;
  endfunction

  function automatic bit window_ok(longint from, longint to, string name);
    if (to - from < 500) begin
      fail($sformatf("%s: measuring window of %0d cycles is too short", name, to - from));
      return 0;
    end
    return 1;
  endfunction

  task automatic finish_run();
    int missing = 0;
    host.final_sweep();
    for (int job = 0; job < job_count; job++)
      if (!job_done[job] && !(job_flags[job] & FLAG_MAY_BE_LOST))
        missing++;
    if (missing > 0)
      fail($sformatf("%0d jobs without a completion record", missing));
    $display("checked %0d completion records and %0d AXI writes; %0d errors, %0d notes",
             records_seen, axi_writes, errors, notes);
    $display("%0d register accesses", registers.accesses);
    $display("most unanswered writes per engine: %0d %0d %0d %0d", host.most_unanswered[0],
             host.most_unanswered[1], host.most_unanswered[2], host.most_unanswered[3]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // string-heavy workload at full rate, with a host's write latency
  task automatic run_workload();
    longint start;
    longint from;
    longint to;
    longint writes_from;
    longint writes_to;
    real items = 0.0;
    real bytes = 0.0;
    real chunks = 0.0;
    real all_items = 0.0;
    real rate;
    int lowest;

    host.latency_min = ns_to_cycles(270.0);
    host.latency_max = ns_to_cycles(330.0);
    bring_up(12'h123, 5'h0F);
    for (int job = 0; job < job_count; job++) begin
      chunks += real'(job_chunk_items[job]);
      all_items += real'(job_items[job]);
    end
    $display("workload: %0.1f%% of items are 16-byte string chunks", 100.0 * chunks / all_items);
    if (chunks < 0.85 * all_items)
      fail("workload has fewer than 85% string chunks");

    start = cycle;
    source.open_phase(0);
    wait_cycles(1500);
    from = cycle;
    writes_from = axi_writes;
    while (!source.dry_seen && cycle < start + 100000)
      wait_cycles(1);
    to = cycle;
    writes_to = axi_writes;
    $display("cycle %0d: first stream out of beats, window %0d to %0d", cycle, from, to);
    wait_phase(0);
    wait_quiet();
    check_counters();

    if (window_ok(from, to, "workload")) begin
      rate = lowest_rate(from, to, lowest);
      for (int job = 0; job < job_count; job++) begin
        items += share(job, from, to, real'(job_items[job]));
        bytes += share(job, from, to, real'(job_bytes[job]));
      end
      $display("FIGURE retired_per_cycle %0.4f", rate);
      $display("FIGURE payload_gbps %0.1f", bytes / real'(to - from) * 8.0 * CORE_GHZ);
      $display("FIGURE axi_writes_per_item %0.4f", real'(writes_to - writes_from) / items);
      $display("FIGURE axi_writes_per_cycle %0.4f", real'(writes_to - writes_from) / real'(to - from));
      $display("FIGURE window_start_ns %0.1f", real'(from) * clk_period);
      $display("FIGURE window_end_ns %0.1f", real'(to) * clk_period);
      if (rate < 0.9)
        fail($sformatf("engine %0d retires %0.4f items per cycle in the window, below 0.9", lowest, rate));
      $display("workload: lowest engine %0d, block %0.3f items per cycle", lowest,
               items / real'(to - from));
    end
  endtask

  // random tid order, then one long message among other streams on engine 0
  task automatic run_mixed();
    longint start;
    longint to;
    int long_job = -1;
    int lowest;
    real rate;

    host.latency_min = ns_to_cycles(100.0);
    host.latency_max = ns_to_cycles(350.0);
    policy = POLICY_RANDOM;
    bring_up(12'h0A7, 5'h0F);
    start = cycle;
    source.open_phase(0);
    while (source.accepted < longint'(source.phase_beats(0)) * 3 / 4 && cycle < start + 100000)
      wait_cycles(1);
    to = cycle;
    $display("cycle %0d: three quarters of phase 0 in, window %0d to %0d", cycle, start + 300, to);
    wait_phase(0);
    if (window_ok(start + 300, to, "random order")) begin
      rate = lowest_rate(start + 300, to, lowest);
      $display("FIGURE random_order_retired_per_cycle %0.4f", rate);
    end

    for (int job = 0; job < job_count; job++)
      if (job_phase[job] == 1 && (long_job < 0 || job_bytes[job] > job_bytes[long_job]))
        long_job = job;
    $display("cycle %0d: long message of %0d bytes on stream %02x among %0d other streams",
             cycle, job_bytes[long_job], job_tid[long_job], source.engine_stream_count[0] - 1);
    policy = POLICY_READY;
    start = cycle;
    source.open_phase(1);
    wait_phase(1);
    to = job_record_cycle[long_job];
    wait_quiet();
    check_counters();
    if (window_ok(start + 200, to, "long message")) begin
      rate = engine_items(0, start + 200, to, long_job) / real'(to - start - 200);
      $display("FIGURE long_message_others_retired_per_cycle %0.4f", rate);
      $display("long message took %0d cycles from first beat to record",
               job_record_cycle[long_job] - job_start_cycle[long_job]);
    end
  endtask

  // a rate run with no target
  task automatic run_rate(string name, real latency_ns, bit counters = 1);
    longint start;
    longint to;
    int lowest;
    real rate;

    host.latency_min = ns_to_cycles(latency_ns * 0.9);
    host.latency_max = ns_to_cycles(latency_ns * 1.1);
    $display("%s: write responses after %0.0f ns", name, latency_ns);
    bring_up(12'h3F0, 5'h0F);
    start = cycle;
    source.open_phase(0);
    while (!source.dry_seen && cycle < start + 100000)
      wait_cycles(1);
    to = cycle;
    wait_phase(0);
    wait_quiet();
    if (counters)
      check_counters();
    if (window_ok(start + 300, to, name)) begin
      rate = lowest_rate(start + 300, to, lowest);
      $display("FIGURE %s_retired_per_cycle %0.4f", name, rate);
    end
  endtask

  task automatic run_traffic(logic [11:0] base, bit counters = 1);
    host.latency_min = 20;
    host.latency_max = 150;
    bring_up(base, 5'h0F);
    source.open_phase(0);
    wait_phase(0);
    wait_quiet();
    if (counters)
      check_counters();
  endtask

  // The last of the 256 contexts reaches its message end about 360 cycles after the last
  // first beat is in, and it must get there before its second beat does.
  localparam int HELD_END_CYCLES = 500;

  // Space each engine's first beats this many cycles apart, so that every context reaches its
  // held end while no other context of its engine is ready. Back to back, most contexts share
  // that cycle with the next stream's first operation.
  localparam int HELD_END_GAP = 24;
  localparam int HELD_END_ALONE_CYCLES = 100;

  // Send a phase whose jobs have their second beats in the next phase, and release those
  // once every first beat is in and the hold has passed. With a gap, each engine's first
  // beats come one stream at a time, that many cycles apart.
  task automatic held_second_beats(int phase, int hold, int gap = -1);
    source.serial = gap >= 0;
    source.serial_gap = gap;
    source.open_phase(phase);
    for (int job = 0; job < job_count; job++)
      if (job_phase[job] == phase)
        while (job_start_cycle[job] < 0)
          wait_cycles(1);
    source.serial = 0;
    wait_cycles(hold);
    source.open_phase(phase + 1);
    wait_phase(phase);
    wait_quiet();
    check_counters();
  endtask

  task automatic run_malformed();
    int count [8];
    run_traffic(12'h5C3);
    for (int s = 0; s < 8; s++)
      count[s] = 0;
    for (int job = 0; job < job_count; job++)
      if (job_done[job])
        count[job_status[job][7:4]]++;
    $display("records by status: OK %0d BAD_HEADER %0d BAD_WIRE %0d BAD_WIRE_TYPE %0d LENGTH %0d TOO_DEEP %0d REGION_OVERFLOW %0d",
             count[0], count[1], count[2], count[3], count[4], count[5], count[6]);
    check_error_interrupts();

    // A record waits until its job's writes are answered, and an engine holds only eight
    // such jobs, so the short jobs of this phase get their answers sooner.
    $display("cycle %0d: every stream: 10-byte varints, an error with beats left to discard, a good job, write responses after 5 to 30 cycles",
             cycle);
    host.latency_min = 5;
    host.latency_max = 30;
    source.open_phase(1);
    wait_phase(1);
    wait_quiet();
    check_counters();
    check_error_interrupts();

    $display("cycle %0d: one long message on every stream, each engine's streams one at a time",
             cycle);
    source.serial = 1;
    source.serial_gap = 0;
    source.open_phase(2);
    wait_phase(2);
    source.serial = 0;
    report_spans(2);
    wait_quiet();
    check_counters();

    $display("cycle %0d: every context: a 10-byte varint across its first two beats, the second held back",
             cycle);
    held_second_beats(3, 50);

    $display("cycle %0d: every stream: a message whose length ends with its first beat, the second held back",
             cycle);
    held_second_beats(5, HELD_END_CYCLES);

    $display("cycle %0d: tags padded to four and five bytes, 10-byte lengths at every position modulo 16",
             cycle);
    source.open_phase(7);
    wait_phase(7);
    wait_quiet();
    check_counters();

    $display("cycle %0d: every stream: the held message end again, each engine's first beats one stream at a time, %0d cycles apart",
             cycle, HELD_END_GAP);
    held_second_beats(8, HELD_END_ALONE_CYCLES, HELD_END_GAP);

    $display("cycle %0d: three submessages split after their tags whose child does not fit the region",
             cycle);
    source.open_phase(10);
    wait_phase(10);
    report_decoded(10);

    $display("cycle %0d: a submessage whose child does not fit, at every tag position modulo 16, tags of 1 and 5 bytes, lengths of 1, 5 and 10",
             cycle);
    source.open_phase(11);
    wait_phase(11);
    report_decoded(11);

    $display("cycle %0d: a string that does not fit, placed as the submessages, and a good job on every stream",
             cycle);
    source.open_phase(12);
    wait_phase(12);
    report_decoded(12);
    wait_quiet();
    check_counters();
    check_error_interrupts();
  endtask

  // bytes decoded of the failed jobs of a phase against the model's
  task automatic report_decoded(int phase);
    int failed = 0;
    int wrong = 0;
    for (int job = 0; job < job_count; job++)
      if (job_phase[job] == phase && (job_flags[job] & FLAG_DECODED_EXACT) && job_done[job]) begin
        failed++;
        if (job_record_decoded[job] != job_decoded[job]) begin
          wrong++;
          $display("  job %0d (stream %02x): %0d bytes decoded, model %0d", job, job_tid[job],
                   job_record_decoded[job], job_decoded[job]);
        end
      end
    $display("phase %0d: %0d of %0d failed jobs report bytes decoded other than the model's",
             phase, wrong, failed);
  endtask

  // Report the traffic as a reset falls, and fail unless it falls alone, with beats still
  // to send and writes waiting for their responses.
  function automatic void check_alone_in_traffic(string reset, string when);
    int beats = source.beats_left();
    int writes = host.outstanding();
    $display("cycle %0d: %s asserted %s, %0d beats waiting, %0d writes in flight", cycle, reset,
             when, beats, writes);
    if (!rst_n || !reg_rst_n || !trst_n)
      fail($sformatf("%s asserted %s while another reset is asserted", reset, when));
    if (beats == 0 || writes == 0)
      fail($sformatf("%s asserted %s outside traffic: %0d beats waiting, %0d writes in flight",
                     reset, when, beats, writes));
  endfunction

  task automatic wait_for_writes();
    longint deadline = cycle + 4000;
    while (host.outstanding() == 0 && cycle < deadline)
      wait_cycles(1);
  endtask

  // rst_n falls while the TAP shifts BYPASS, which it must not disturb
  task automatic assert_core_reset(string when);
    wait (tap.shifting);
    @(posedge clk);
    #(clk_period * 0.3);
    check_alone_in_traffic("rst_n", when);
    rst_n = 0;
    if (!tap.shifting)
      fail("TAP not in Shift-DR when rst_n fell");
    source.abandon();
    expected_base = 0;
    #(clk_period * 0.1);
    check_core_outputs_low("at once after rst_n fell");
  endtask

  // Present a beat at once, before the engine ready outputs rise. It is the first beat of a
  // new message on a stream that the reset cut mid-message, and its job is returned.
  task automatic release_core_reset(int phase, output int lead_job);
    int lead;
    policy = POLICY_RANDOM;
    rst_n = 1;
    source.open_phase(phase);
    lead = source.first_cut_stream();
    source.lead_stream = lead;
    lead_job = lead < 0 ? -1 : int'(beat_file[source.next_beat[lead]][607:592]);
    fork
      begin
        wait_cycles(20);
        policy = POLICY_READY;
      end
    join_none
    $display("cycle %0d: rst_n released, %0d of the %0d streams cut mid-message send again",
             cycle, source.cut_count(1), source.cut_count(0));
    if (lead < 0) begin
      fail("no stream that rst_n cut mid-message sends again after it");
      return;
    end
    fork
      begin
        @(posedge clk);
        if (s_axis_tvalid !== 1'b1 || s_axis_tid !== 8'(lead))
          fail($sformatf("no beat of stream %02x presented in the first cycle after rst_n: tvalid %b tid %02x",
                         lead, s_axis_tvalid, s_axis_tid));
        else
          $display("cycle %0d: first beat after rst_n presented on stream %02x", cycle, lead);
      end
    join_none
  endtask

  // rst_n alone, twice in mid-traffic, in phases 0 and 1, whose jobs may be lost, then
  // released into phase 2, where every stream cut by the second reset sends a new message
  // and one of them a beat in the first cycle; returns that job
  task automatic core_resets(output int lead_job);
    source.open_phase(0);
    wait_beats(source.phase_beats(0) / 2);
    assert_core_reset("with a register read issued in reset");
    fork
      begin
        repeat (3) @(posedge reg_clk);
        registers.check(REG_ID, ID_VALUE);
        if (rst_n !== 1'b1)
          fail("register read finished inside rst_n");
      end
      begin
        wait_cycles(40);
        #(clk_period * 0.1);
        release_core_reset(1, lead_job);
      end
    join
    registers.write(REG_CTRL, 32'hF);
    wait_beats(source.phase_beats(1) / 2);

    assert_core_reset("again");
    wait_cycles(30);
    @(posedge clk);
    #(clk_period * 0.1);
    release_core_reset(2, lead_job);
    if (source.cut_count(1) != source.cut_count(0))
      fail($sformatf("%0d streams cut by rst_n send no new message after it",
                     source.cut_count(0) - source.cut_count(1)));
    registers.write(REG_CTRL, 32'hF);
  endtask

  task automatic assert_register_reset(string when);
    check_alone_in_traffic("reg_rst_n", when);
    reg_rst_n = 0;
    #0.1;
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack not low at once after reg_rst_n fell %s", when));
  endtask

  // the caller raises its next request before the first rising edge of reg_clk
  task automatic release_register_reset();
    @(posedge reg_clk);
    #1.0 reg_rst_n = 1;
    fork
      begin
        @(posedge reg_clk);
        if (reg_req !== 1'b1)
          fail("no register request in the first reg_clk cycle after reg_rst_n");
      end
    join_none
  endtask

  // reg_rst_n during an access, with the acknowledge up, with a request held in reset, and
  // between accesses; IRQ_ENABLE holds 0 before and 0x1B after. Each reset is held for at
  // least the 8 reg_clk cycles that the Integration notes ask for.
  task automatic register_resets();
    logic [31:0] value;
    bit timed_out;
    wait_for_writes();
    registers.request(1, REG_IRQ_ENABLE, 32'h11);
    @(posedge reg_clk);
    #1.7;
    assert_register_reset("during a write");
    registers.req = 0;
    repeat (8) @(posedge reg_clk);
    release_register_reset();
    registers.check(REG_ID, ID_VALUE);
    registers.read(REG_IRQ_ENABLE, value);
    if (value !== 32'h0 && value !== 32'h11)
      fail($sformatf("IRQ_ENABLE %08x after a write cut by reg_rst_n", value));
    registers.write(REG_IRQ_ENABLE, 32'h0F);

    registers.request(0, REG_CTRL, 32'h0);
    registers.wait_ack(1, timed_out);
    if (timed_out)
      fail("no reg_ack for CTRL read");
    #0.9;
    assert_register_reset("with reg_ack high");
    registers.req = 0;
    repeat (8) @(posedge reg_clk);
    release_register_reset();
    registers.check(REG_CTRL, 32'hF);

    assert_register_reset("before a request held through it");
    registers.request(1, REG_IRQ_ENABLE, 32'h1F);
    repeat (10) @(posedge reg_clk);
    registers.req = 0;
    release_register_reset();
    registers.check(REG_IRQ_ENABLE, 32'h0F);
    registers.check(REG_OUT_BASE, 32'h0);

    // a write in the first cycle after release, read back
    assert_register_reset("between accesses");
    repeat (8) @(posedge reg_clk);
    release_register_reset();
    registers.write(REG_IRQ_ENABLE, 32'h1B);
    registers.check(REG_IRQ_ENABLE, 32'h1B);
  endtask

  task automatic tap_reset(int cycles);
    trst_n = 0;
    repeat (cycles) @(posedge tck);
    #2.0 trst_n = 1;
  endtask

  task automatic stop_tck();
    tck_running = 0;
    if (tck)
      @(negedge tck);
    tap.stopped = 1;
  endtask

  // trst_n in Shift-DR of BYPASS, with MBIST_STATUS selected, and with TMS low on the two
  // tck edges after release, which the TAP must ignore
  task automatic tap_resets();
    bit unused;
    tap.step(1, 0, unused);
    tap.step(0, 0, unused);
    tap.step(0, 0, unused);
    repeat (5) tap.step(0, 1, unused);
    #3.0;
    check_alone_in_traffic("trst_n", "in Shift-DR of BYPASS");
    trst_n = 0;
    registers.check(REG_ID, ID_VALUE);
    registers.check(REG_CTRL, 32'hF);
    repeat (2) @(posedge tck);
    #2.0 trst_n = 1;
    tap.leave_reset();
    tap.check_idcode("in the first tck cycle after trst_n");

    tap.instruction(TAP_MBIST_STATUS);
    check_alone_in_traffic("trst_n", "with MBIST_STATUS selected");
    tap_reset(3);
    tap.leave_reset();
    tap.check_idcode("after trst_n with MBIST_STATUS selected");

    // TMS low on the two edges after release leaves the TAP in Test-Logic-Reset
    check_alone_in_traffic("trst_n", "before TMS low in its first two cycles");
    tap_reset(2);
    repeat (2) tap.step(0, 0, unused);
    tap.step(1, 0, unused);
    tap.step(0, 0, unused);
    tap.check_idcode("after TMS low in the first two tck cycles after trst_n");
  endtask

  // A write requested while rst_n is asserted reaches clk, and reg_rst_n falls while the
  // core leaves reset, at each delay after the release of rst_n. The write must complete
  // each time, and no other register may change.
  task automatic register_writes_across_resets();
    real delays [6] = '{0.0, 0.7, 1.4, 2.1, 2.8, 3.0};
    logic [31:0] descriptor = 32'h1357_9BDF;
    registers.write(REG_CTRL, 32'h0);
    wait_idle();
    registers.write(13'h0, descriptor);
    foreach (delays[i]) begin
      $display("cycle %0d: OUT_BASE write requested in rst_n, reg_rst_n %0.1f ns after its release",
               cycle, delays[i]);
      @(posedge clk);
      #(clk_period * 0.3);
      rst_n = 0;
      expected_base = 0;
      registers.request(1, REG_OUT_BASE, 32'h119);
      wait_cycles(40);
      @(posedge clk);
      #0.2 rst_n = 1;
      #(delays[i]) reg_rst_n = 0;
      registers.req = 0;
      repeat (9) @(posedge reg_clk);
      release_register_reset();
      registers.check(REG_OUT_BASE, 32'h119);
      registers.check(REG_CTRL, 32'h0);
      registers.check(13'h0, descriptor);
    end
  endtask

  // A BIST request refused with tck stopped one edge into Run-Test/Idle, then every reset as
  // at power-up, with trst_n released before any tck edge: no run may start. Then trst_n
  // alone with tck stopped in Shift-DR of BYPASS and tdo at 1: the TAP must be in
  // Test-Logic-Reset at once.
  task automatic resets_with_tck_stopped();
    bit unused;
    registers.write(REG_CTRL, 32'hF);
    tap.bist_request();
    stop_tck();
    $display("cycle %0d: every reset after a refused BIST request, tck stopped", cycle);
    rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    expected_base = 0;
    #3.0 trst_n = 1;
    repeat (8) @(posedge reg_clk);
    #2.2 reg_rst_n = 1;
    @(posedge clk);
    #0.2 rst_n = 1;
    registers.check(REG_STATUS, 32'h0000_000F);

    // shift a 1 into BYPASS and stop with it on tdo
    tck_running = 1;
    tap.leave_reset();
    tap.instruction(TAP_BYPASS);
    tap.step(1, 0, unused);
    tap.step(0, 0, unused);
    tap.step(0, 1, unused);
    tap.step(0, 1, unused);
    stop_tck();
    #1.0;
    if (tdo !== 1'b1)
      fail($sformatf("tdo %b in Shift-DR of BYPASS after a 1 was shifted in", tdo));
    $display("cycle %0d: trst_n with tck stopped in Shift-DR of BYPASS", cycle);
    trst_n = 0;
    #1.0;
    if (tdo !== 1'b0)
      fail($sformatf("tdo %b with trst_n asserted and tck stopped in Shift-DR, expected 0 in Test-Logic-Reset",
                     tdo));
    #2.0 trst_n = 1;

    // the first scan starts from Test-Logic-Reset, and still no run
    tck_running = 1;
    fork
      begin
        tap.leave_reset();
        tap.check_idcode("after trst_n with tck stopped in Shift-DR of BYPASS");
      end
      registers.check(REG_STATUS, 32'h0000_000F);
    join
  endtask

  // Each reset alone in mid-traffic: rst_n twice while the TAP shifts BYPASS, then
  // reg_rst_n and trst_n while the messages sent after the last core reset are decoded. A
  // core reset clears OUT_BASE and IRQ_ENABLE. Then, outside traffic, register writes across
  // both resets and every reset with tck stopped.
  task automatic run_resets();
    logic [63:0] value;
    logic [7:0] pattern;
    bit core_resets_done = 0;
    int shifts = 0;
    int lead_job;
    host.latency_min = 20;
    host.latency_max = 200;
    reset_all();
    fork
      begin
        tap.leave_reset();
        tap.check_idcode("after reset");
        tap.instruction(TAP_BYPASS);

        // BYPASS gives each bit back one cycle later, behind the captured 0
        while (!core_resets_done) begin
          pattern = shifts % 2 == 0 ? 8'hA5 : 8'h3C;
          tap.data(8, 64'(pattern), value);
          if (value[7:0] !== {pattern[6:0], 1'b0})
            fail($sformatf("BYPASS shifted %02x out as %02x", pattern, value[7:0]));
          shifts++;
        end
        $display("cycle %0d: %0d BYPASS shifts through the core resets", cycle, shifts);
      end
      begin
        configure(12'h6E2, 5'h0F);
        core_resets(lead_job);
        core_resets_done = 1;
        source.send_percent = 25;
      end
    join
    register_resets();
    tap_resets();
    source.send_percent = 100;

    // the bits shifted in come out one register length later, while the traffic drains
    fork
      begin
        tap.data_through(TAP_MBIST_STATUS, 45, value, "before any run");
        if (value[44:0] !== 45'd0)
          fail($sformatf("MBIST_STATUS before any run reads %012x", value[44:0]));
      end
      begin
        wait_phase(2);
        wait_quiet();
        registers.check(REG_OUT_BASE, 32'h0);
        registers.check(REG_CTRL, 32'hF);
        check_counters();
      end
    join
    if (lead_job >= 0 && !job_done[lead_job])
      fail($sformatf("job %0d on stream %02x, whose first beat came in the first cycle after rst_n, has no record",
                     lead_job, job_tid[lead_job]));
    else if (lead_job >= 0)
      $display("job %0d on stream %02x, whose first beat came in the first cycle after rst_n, ended at cycle %0d",
               lead_job, job_tid[lead_job], job_record_cycle[lead_job]);

    register_writes_across_resets();
    resets_with_tck_stopped();
  endtask

  task automatic run_backpressure();
    host.aw_ready_percent = 40;
    host.w_ready_percent = 55;
    host.stall_period = 900;
    host.stall_length = 150;
    host.latency_min = 10;
    host.latency_max = 700;
    host.hold_period = 2000;
    host.hold_length = 400;
    host.exokay_percent = 30;
    run_traffic(12'h0F0, 0);
    check_error_interrupts();

    $display("cycle %0d: directed jobs: responses held behind the next job, a failed line shared with a packed record, a failed record write, three one-field jobs",
             cycle);
    source.open_phase(1);
    wait_phase(1);
    wait_quiet();
    check_counters();
    check_error_interrupts();

    // every object line of 32 streams fails, and each decode error follows a failed line
    $display("cycle %0d: failed object lines on 32 streams, decode errors after failed lines",
             cycle);
    host.aw_ready_percent = 100;
    host.w_ready_percent = 100;
    host.stall_period = 0;
    host.hold_period = 0;

    // short jobs again, which an engine can hold only eight at a time until they are answered
    host.latency_min = 5;
    host.latency_max = 40;
    source.open_phase(2);
    wait_phase(2);
    wait_quiet();
    check_counters();
    check_error_interrupts();

    // a record written into a line that the next job of its stream holds
    $display("cycle %0d: records whose line holds the next job's object, responses after 250 to 350 cycles",
             cycle);
    host.latency_min = 250;
    host.latency_max = 350;
    source.open_phase(3);
    wait_phase(3);
    wait_quiet();
    check_counters();
    check_error_interrupts();

    // One engine at a time, so that the two responses that a held pair releases follow each
    // other with no response of another engine in between.
    host.latency_min = 20;
    host.latency_max = 20;
    for (int engine = 0; engine < 4; engine++) begin
      $display("cycle %0d: record pair on engine %0d, the first job's responses held until the second has written",
               cycle, engine);
      source.open_phase(4 + engine);
      wait_phase(4 + engine);
      wait_quiet();
    end
    check_counters();
  endtask

  // rate with no target, then 17 writers on the 16 lines of each engine in turn, with W
  // back-pressure
  task automatic run_small_objects();
    run_rate("small_objects", 40.0, 0);
    host.w_stall_period = 16;
    host.w_stall_length = 4;
    for (int engine = 0; engine < 4; engine++) begin
      $display("cycle %0d: 17 writers on engine %0d, wready low 4 cycles in 16, every job bounded",
               cycle, engine);
      source.open_phase(1 + engine);
      wait_phase(1 + engine);
      report_bounds(1 + engine);
      wait_quiet();
    end
    check_counters();
  endtask

  // Without line pressure a line is evicted only once it is finished, at the latest when its
  // job ends (Decode engine, Hazard window and lines). So when a phase holds fewer lines than
  // an engine's 16, every line of its streams is written exactly once.
  task automatic check_lines_written_once(int phase);
    int lines = 0;
    int again = 0;
    for (int job = 0; job < job_count; job++)
      if (job_phase[job] == phase)
        foreach (host.line_writes[key])
          if ((key >> 14) == job_tid[job]) begin
            lines++;
            if (host.line_writes[key] != 1) begin
              again++;
              fail($sformatf("stream %02x line %05x written %0d times without line pressure",
                             job_tid[job], (key & 32'h3FFF) << 6, host.line_writes[key]));
            end
          end
    if (lines == 0)
      fail($sformatf("phase %0d: no line written", phase));
    $display("phase %0d: %0d lines, %0d of them written more than once", phase, lines, again);
  endtask

  function automatic logic [31:0] value_before_reload(logic [12:0] index);
    for (int entry = 0; entry < descriptor_count; entry++)
      if (int'(descriptor_file[entry][55:48]) == 0 && descriptor_file[entry][44:32] == index)
        return descriptor_file[entry][31:0];
    return 'x;
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] bist_bits;
    logic [41:0] failed;
    logic [44:0] status;
    int polls;
    int split_job = -1;
    int probe = -1;
    logic [12:0] probe_field;
    host.latency_min = 20;
    host.latency_max = 80;
    reset_all();

    // reset values that a BIST run changes
    $display("cycle %0d: reset values", cycle);
    registers.check(REG_STATUS, 32'h0000_000F);
    registers.check(REG_IRQ_STATUS, 32'h0);
    registers.check(REG_BIST_FAIL0, 32'h0);
    registers.check(REG_BIST_FAIL1, 32'h0);
    if (reg_irq !== 1'b0)
      fail("reg_irq high after reset");

    // BIST from the TAP, with the stuck cells of the run's case folder
    failed = stuck_macros();
    if (failed == '0)
      fail("no stuck cell listed for the BIST run on idle engines");
    $display("cycle %0d: BIST run on idle engines, fail bits %011x expected", cycle, failed);
    tap.leave_reset();
    tap.bist_request();
    registers.check(REG_STATUS, 32'h0000_010F);

    // the other reset values, which the run leaves alone
    registers.check(REG_ID, ID_VALUE);
    registers.check(REG_CTRL, 32'h0);
    registers.check(REG_OUT_BASE, 32'h0);
    registers.check(REG_IRQ_ENABLE, 32'h0);
    for (int e = 0; e < 4; e++) begin
      registers.check(REG_JOBS + 13'(e), 32'h0);
      registers.check(REG_ERRORS + 13'(e), 32'h0);
    end

    $display("cycle %0d: unmapped addresses", cycle);
    registers.check_unmapped(13'h0800, 0);
    registers.check_unmapped(13'h0FFF, 0);
    registers.check_unmapped(13'h1006, 0);
    registers.check_unmapped(13'h1007, 1);
    registers.check_unmapped(13'h1012, 0);
    registers.check_unmapped(13'h1800, 1);
    registers.check_unmapped(13'h1FFF, 0);

    $display("cycle %0d: read and write", cycle);
    registers.write(REG_OUT_BASE, 32'hABC);
    registers.check(REG_OUT_BASE, 32'hABC);
    registers.write(REG_OUT_BASE, 32'h5D1);
    registers.check(REG_OUT_BASE, 32'h5D1);
    expected_base = 32'h5D1;
    registers.write(REG_IRQ_ENABLE, 32'h1F);
    registers.check(REG_IRQ_ENABLE, 32'h1F);
    registers.write(REG_IRQ_ENABLE, 32'h1B);
    registers.access(1, REG_ID, 32'h1234_5678, value, unused_refused);
    registers.check(REG_ID, ID_VALUE);

    // the BIST run has gone on meanwhile; only the listed macros may fail
    wait_bist_done(polls);
    $display("cycle %0d: BIST done after %0d STATUS reads", cycle, polls);
    bist_bits = {21'd0, failed != '0, 1'b1, 9'd0};
    registers.check(REG_STATUS, bist_bits | 32'h0000_000F);
    registers.check(REG_BIST_FAIL0, failed[31:0]);
    registers.check(REG_BIST_FAIL1, {22'd0, failed[41:32]});
    registers.check(REG_IRQ_STATUS, 32'h10);
    registers.write(REG_IRQ_STATUS, 32'h10);

    // read the fail bits through the TAP while the descriptors load
    fork
      begin
        tap.bist_status(status);
        check_bist_status(status, 0, 1, 0, "after a run on idle engines", failed);
      end
      begin
        load_descriptors(0);
        check_descriptors(0);
      end
    join
    registers.write(REG_CTRL, 32'h5);
    registers.check(REG_CTRL, 32'h5);
    registers.check(REG_STATUS, bist_bits | 32'h0000_005F);
    registers.write(REG_CTRL, 32'hF);
    registers.check(REG_STATUS, bist_bits | 32'h0000_00FF);

    // the reloaded descriptor moves Probe field 1 from offset 8 to 16
    for (int entry = 0; entry < descriptor_count; entry++)
      if (int'(descriptor_file[entry][55:48]) == 1) begin
        probe = entry;
        probe_field = descriptor_file[entry][44:32];
      end
    $display("cycle %0d: descriptor write while enabled", cycle);
    registers.read(probe_field, value);
    registers.write(probe_field, descriptor_file[probe][31:0], 1);
    registers.check(probe_field, value);

    $display("cycle %0d: jobs with the first descriptors", cycle);
    source.open_phase(0);
    wait_phase(0);
    wait_quiet();
    check_counters();
    registers.check(REG_IRQ_STATUS, 32'h4);
    @(posedge reg_clk);
    if (reg_irq !== 1'b0)
      fail("reg_irq high for a source that IRQ_ENABLE masks");
    registers.write(REG_IRQ_ENABLE, 32'h1F);
    @(posedge reg_clk);
    if (reg_irq !== 1'b1)
      fail("reg_irq low with IRQ_STATUS bit 2 enabled");
    check_error_interrupts();

    $display("cycle %0d: engines disabled inside a message", cycle);
    for (int job = 0; job < job_count; job++)
      if (job_phase[job] == 1)
        split_job = job;
    source.open_phase(1);
    while (job_start_cycle[split_job] < 0)
      wait_cycles(1);
    wait_cycles(100);
    registers.write(REG_CTRL, 32'h0);
    registers.read(REG_STATUS, value);
    if (value[7:4] != 0 || value[1] != 0)
      fail($sformatf("STATUS %08x with engine 1 disabled inside a message", value));
    registers.write(probe_field, descriptor_file[probe][31:0], 1);
    registers.check(probe_field, value_before_reload(probe_field));
    source.open_phase(2);
    wait_phase(1);
    wait_quiet();
    wait_idle();

    $display("cycle %0d: descriptor reloaded, engines enabled", cycle);
    load_descriptors(1);
    check_descriptors(1);
    registers.write(REG_CTRL, 32'hF);
    source.open_phase(3);
    wait_phase(3);
    wait_quiet();

    $display("cycle %0d: three streams on rows of the same cache sets, caches cold", cycle);
    source.open_phase(4);
    wait_phase(4);
    report_bounds(4);
    wait_quiet();
    check_lines_written_once(4);
    check_counters();

    $display("cycle %0d: engine 0 disabled inside a message, a new message for it sent ahead of the rest",
             cycle);
    disabled_engine_waits(5);
  endtask

  function automatic bit stream_written(int tid);
    foreach (host.line_writes[key])
      if ((key >> 14) == tid)
        return 1;
    return 0;
  endfunction

  // The first 8 beats of phase 5's message on engine 0 take at most a few hundred cycles
  // and the rest about 1,500 at one chunk per 8-cycle loop.
  localparam int BEGUN_CYCLES = 4000;

  // The job of the given phase has begun and written when CTRL disables its engine. The new
  // message of the next phase must be taken and wait, and the rest of the begun message,
  // sent in the phase after, must still get through and end its job.
  task automatic disabled_engine_waits(int phase);
    int begun = -1;
    int waiting = -1;
    longint deadline;
    for (int job = 0; job < job_count; job++) begin
      if (job_phase[job] == phase)
        begun = job;
      if (job_phase[job] == phase + 1)
        waiting = job;
    end

    // disable engine 0 once the begun message has written
    source.open_phase(phase);
    deadline = cycle + 2000;
    while (!stream_written(job_tid[begun]) && cycle < deadline)
      wait_cycles(1);
    if (!stream_written(job_tid[begun]))
      fail($sformatf("job %0d (stream %02x) wrote nothing in its first 8 beats", begun,
                     job_tid[begun]));
    // Give cfg_enable time to reach the engine, so that the new header finds it at 0.
    registers.write(REG_CTRL, 32'hE);
    wait_cycles(16);
    $display("cycle %0d: CTRL 0000000e after the first write of job %0d (stream %02x)", cycle,
             begun, job_tid[begun]);

    // the new message for the disabled engine is taken
    source.open_phase(phase + 1);
    deadline = cycle + 1000;
    while (job_last_beat_cycle[waiting] < 0 && cycle < deadline)
      wait_cycles(1);
    if (job_last_beat_cycle[waiting] < 0)
      fail($sformatf("job %0d (stream %02x): new message for disabled engine 0 not taken after 1000 cycles, s_axis_engine_ready %b",
                     waiting, job_tid[waiting], s_axis_engine_ready));

    // the rest of the begun message ends its job, and the new one waits
    source.open_phase(phase + 2);
    wait_phase(phase, BEGUN_CYCLES);
    if (job_done[waiting])
      fail($sformatf("job %0d (stream %02x) ended while engine 0 was disabled", waiting,
                     job_tid[waiting]));
    else
      $display("cycle %0d: job %0d (stream %02x) waits on disabled engine 0", cycle, waiting,
               job_tid[waiting]);

    registers.write(REG_CTRL, 32'hF);
    wait_phase(phase + 1);
    wait_quiet();
    check_counters();
  endtask

  task automatic check_bist_status(logic [44:0] status, bit running, bit done, bit refused,
                                   string when, logic [41:0] failed = '0);
    if (status[0] !== running || status[1] !== done || status[2] !== refused
        || status[44:3] !== failed)
      fail($sformatf("MBIST_STATUS %s: running %b done %b refused %b fail %011x", when,
                     status[0], status[1], status[2], status[44:3]));
  endtask

  // poll STATUS until bit 9, BIST done
  task automatic wait_bist_done(output int polls);
    logic [31:0] value;
    polls = 0;
    do begin
      registers.read(REG_STATUS, value);
      polls++;
    end while (value[9] !== 1'b1 && polls < 200);
    if (value[9] !== 1'b1)
      fail($sformatf("BIST not done after %0d STATUS reads", polls));
  endtask

  // macros whose models hold a stuck cell in this run, from its stuck_cells.txt
  function automatic logic [41:0] stuck_macros();
    logic [41:0] listed = '0;
    string test;
    string line;
    string path;
    int file;
    int macro;
    if (!$value$plusargs("test=%s", test))
      return listed;
    file = $fopen({"tests/cases/", test, "/stuck_cells.txt"}, "r");
    if (file == 0)
      return listed;
    while ($fgets(line, file) > 0)
      if ($sscanf(line, "%d %s", macro, path) == 2) begin
        if (macro >= 0 && macro < 42)
          listed[macro] = 1'b1;
        else
          fail($sformatf("stuck_cells.txt names macro %0d", macro));
      end
    $fclose(file);
    return listed;
  endfunction

  task automatic split_and_disable(int phase);
    for (int job = 0; job < job_count; job++)
      if (job_phase[job] == phase)
        while (job_start_cycle[job] < 0)
          wait_cycles(1);
    wait_cycles(100);
    registers.write(REG_CTRL, 32'h0);
  endtask

  // DESC[0] up to DESC[count - 1] hold 0xC0DE0000 + n; one line for all that differ
  task automatic check_written_descriptors(int count);
    logic [31:0] value;
    logic [31:0] first_value;
    int first = -1;
    int differ = 0;
    for (int n = 0; n < count; n++) begin
      registers.read(13'(n), value);
      if (value !== 32'hC0DE_0000 + n) begin
        if (first < 0) begin
          first = n;
          first_value = value;
        end
        differ++;
      end
    end
    if (differ > 0)
      fail($sformatf("%0d of %0d descriptors not kept through rst_n, DESC[%0d] reads %08x",
                     differ, count, first, first_value));
  endtask

  // A run requested with tck stopped low one edge into Run-Test/Idle, then rst_n alone twice.
  // Neither reset may start a run, and the descriptors written after the run must stay.
  task automatic core_resets_after_bist();
    int polls;
    $display("cycle %0d: BIST run with tck stopped after the request, then rst_n alone twice",
             cycle);
    tap.reset_by_tms();
    tap.bist_request();
    stop_tck();
    wait_bist_done(polls);
    registers.check(REG_STATUS, 32'h0000_020F);
    for (int n = 0; n < 16; n++)
      registers.write(13'(n), 32'hC0DE_0000 + n);

    for (int pulse = 1; pulse <= 2; pulse++) begin
      @(posedge clk);
      #(clk_period * 0.3);
      rst_n = 0;
      expected_base = 0;
      wait_cycles(20);
      @(posedge clk);
      #0.2 rst_n = 1;
      $display("cycle %0d: rst_n released, tck still stopped", cycle);
      registers.check(REG_STATUS, 32'h0000_000F);
      registers.write(13'(15 + pulse), 32'hC0DE_000F + pulse);
      if (pulse == 1)
        registers.check(13'h3, 32'hC0DE_0003);
    end
    check_written_descriptors(18);
    tck_running = 1;
  endtask

  // MBIST_STATUS scanned during a run, tck stopped in Run-Test/Idle until 500 cycles after
  // the run has ended, then one scan with the instruction unchanged
  task automatic bist_status_after_tck_stop();
    logic [44:0] status;
    logic [63:0] value;
    int polls;
    $display("cycle %0d: BIST run, tck stopped from a scan during the run until after its end",
             cycle);
    tap.bist_request();
    tap.bist_status(status);
    check_bist_status(status, 1, 0, 0, "during a run");
    stop_tck();
    wait_bist_done(polls);
    registers.check(REG_STATUS, 32'h0000_020F);
    wait_cycles(500);
    tck_running = 1;
    tap.data(45, 64'd0, value);
    check_bist_status(value[44:0], 0, 1, 0, "in the first scan after tck restarted");
  endtask

  // With tck faster than clk, a scan right after a request must not read the previous run's
  // done. The run ends with this BIST run still in progress.
  task automatic bist_status_at_fast_tck();
    logic [44:0] status;
    stop_tck();
    tck_half = 0.75;
    clk_period = 2.0;
    tck_running = 1;
    $display("cycle %0d: tck at 1.5 ns and clk at 2 ns, MBIST_STATUS right after a request",
             cycle);
    tap.bist_request();
    tap.bist_status(status);
    $display("MBIST_STATUS right after the request: running %b done %b", status[0], status[1]);
    if (status[1] !== 1'b0)
      fail($sformatf("MBIST_STATUS right after a request at tck 1.5 ns reads done %b, running %b",
                     status[1], status[0]));
  endtask

  // BIST from the TAP: refused twice, then a full run and a reload
  task automatic run_bist();
    logic [44:0] status;
    logic [63:0] through;
    logic [31:0] value;
    int polls = 0;
    host.latency_min = 20;
    host.latency_max = 120;
    reset_all();
    fork
      begin
        tap.reset_by_tms();
        tap.check_idcode("after a TMS reset");
      end
      configure(12'h1B2, 5'h1F);
    join

    source.send_percent = 25;
    source.open_phase(0);
    wait_cycles(50);
    $display("cycle %0d: BIST request in mid-traffic", cycle);
    tap.bist_request();
    if (source.beats_left() == 0)
      fail("traffic ended before the BIST request");
    source.send_percent = 100;

    // read the refused request back while the traffic drains and the next message starts
    fork
      begin
        tap.bist_status(status);
        check_bist_status(status, 0, 0, 1, "after a request in mid-traffic");
      end
      begin
        registers.check(REG_STATUS, 32'h0, 32'h0000_0700);
        wait_phase(0);
        wait_quiet();
        $display("cycle %0d: engines disabled inside a message", cycle);
        source.open_phase(1);
        split_and_disable(1);
      end
    join

    $display("cycle %0d: BIST request in mid-message", cycle);
    tap.bist_request();
    fork
      begin
        tap.bist_status(status);
        check_bist_status(status, 0, 0, 1, "after a request in mid-message");
      end
      begin
        source.open_phase(2);
        wait_phase(1);
        wait_quiet();
        wait_idle();
        check_counters();
      end
    join

    $display("cycle %0d: BIST run", cycle);
    tap.bist_request();
    registers.check(REG_STATUS, 32'h0000_010F, 32'h0000_07FF);
    registers.write(REG_CTRL, 32'h1, 1);
    registers.check(REG_CTRL, 32'h0);
    registers.write(descriptor_file[0][44:32], descriptor_file[0][31:0], 1);
    tap_reset(2);
    tap.leave_reset();
    tap.bist_status(status);
    check_bist_status(status, 1, 0, 0, "while the run is in progress");

    // the bits shifted in come out one register length later
    tap.check_idcode_through("during the run");
    wait_bist_done(polls);
    $display("cycle %0d: BIST done after %0d STATUS reads", cycle, polls);

    // shift the result out through the TAP while the registers are checked, the
    // descriptors reloaded and the traffic decoded
    fork
      begin
        tap.data_through(TAP_MBIST_STATUS, 45, through, "after the run");
        check_bist_status(through[44:0], 0, 1, 0, "after the run, shifted through");
      end
      begin
        registers.check(REG_STATUS, 32'h0000_020F, 32'h0000_07FF);
        registers.check(REG_BIST_FAIL0, 32'h0);
        registers.check(REG_BIST_FAIL1, 32'h0);
        registers.check(REG_IRQ_STATUS, 32'h10, 32'h10);
        @(posedge reg_clk);
        if (reg_irq !== 1'b1)
          fail("reg_irq low after a BIST run ended");
        registers.write(REG_IRQ_STATUS, 32'h10);
        registers.check(REG_IRQ_STATUS, 32'h0, 32'h10);

        $display("cycle %0d: descriptors reloaded after BIST", cycle);
        load_descriptors(0);
        registers.write(REG_CTRL, 32'hF);
        source.open_phase(3);
        wait_phase(3);
        wait_quiet();
        check_counters();
      end
    join

    // the runs below need every engine disabled and idle
    registers.write(REG_CTRL, 32'h0);
    wait_idle();
    core_resets_after_bist();
    bist_status_after_tck_stop();
    bist_status_at_fast_tck();
  endtask

  // A round robin serves a lone request at once, and contention can only delay it. So a chain
  // of refills on one engine alone must not take longer than the same chain on an engine
  // beside two others, less the slack of the lane-pair turns of its writes.
  localparam int REFILL_SLACK = 12;
  // a cache sweep of 256 sets and its start
  localparam int CLEAR_CYCLES = 300;

  task automatic run_refills();
    int alone = -1;
    int compared = 0;
    longint alone_cycles;
    host.latency_min = 20;
    host.latency_max = 20;
    bring_up(12'h2C4, 5'h0F);

    // Wait for the cache sweep that the last descriptor write started. Picks wait for the
    // sweep, which would lengthen the lone chain.
    wait_cycles(CLEAR_CYCLES);
    $display("cycle %0d: a descriptor miss at every field, engine 0 alone", cycle);
    source.open_phase(0);
    wait_phase(0);
    wait_quiet();
    $display("cycle %0d: the same message on engines 1 to 3 at once", cycle);
    source.open_phase(1);
    wait_phase(1);
    wait_quiet();
    check_counters();

    // compare each contended chain with the lone one
    for (int job = 0; job < job_count; job++)
      if (job_phase[job] == 0)
        alone = job;
    if (alone < 0 || !job_done[alone]) begin
      fail("no record of the lone refill chain");
      return;
    end
    alone_cycles = job_record_cycle[alone] - job_start_cycle[alone];
    $display("refill chain alone on engine %0d: %0d cycles", job_tid[alone] >> 6, alone_cycles);
    for (int job = 0; job < job_count; job++)
      if (job_phase[job] == 1 && job_done[job]) begin
        longint cycles = job_record_cycle[job] - job_start_cycle[job];
        compared++;
        $display("refill chain on engine %0d beside two others: %0d cycles", job_tid[job] >> 6,
                 cycles);
        if (alone_cycles > cycles + REFILL_SLACK)
          fail($sformatf("refill chain alone on engine %0d took %0d cycles, %0d more than on engine %0d beside two others",
                         job_tid[alone] >> 6, alone_cycles, alone_cycles - cycles, job_tid[job] >> 6));
      end
    if (compared != 3)
      fail($sformatf("%0d contended refill chains ended, expected 3", compared));
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    policy = POLICY_READY;
    expected_base = 0;
    cycle = 0;
    $display("run %s, clk period %0.3f ns", test, clk_period);
    load(test);
    source.setup();
    if (errors == 0) begin
      case (test)
        "workload": run_workload();
        "mixed": run_mixed();
        "short_strings": run_rate("short_strings", 300.0);
        "small_objects": run_small_objects();
        "nesting": run_traffic(12'h7A1);
        "malformed": run_malformed();
        "resets": run_resets();
        "backpressure": run_backpressure();
        "registers": run_registers();
        "bist": run_bist();
        "refills": run_refills();
        default: fail($sformatf("no run named %s", test));
      endcase
    end
    finish_run();
  end

endmodule
