// Four-state reset test of the top

`timescale 1ps/1ps

module four_state_tb;

  localparam CORE_HALF = 588;
  localparam REG_HALF  = 2500;
  localparam TCK_HALF  = 10000;
  localparam CASE      = "tests/cases/workload/";
  localparam MAX_BEATS = 8192;
  localparam MAX_STREAMS = 64;
  localparam SHOWN     = 20;

  reg clk = 0;
  reg reg_clk = 0;
  reg tck = 0;
  reg rst_n = 0;
  reg reg_rst_n = 0;
  reg trst_n = 0;

  reg          s_axis_tvalid = 0;
  reg  [511:0] s_axis_tdata = 0;
  reg  [63:0]  s_axis_tkeep = 0;
  reg          s_axis_tlast = 0;
  reg  [7:0]   s_axis_tid = 0;
  wire         s_axis_tready;
  wire [3:0]   s_axis_engine_ready;

  wire         m_axi_awvalid;
  reg          m_axi_awready = 1;
  wire [1:0]   m_axi_awid;
  wire [39:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire [2:0]   m_axi_awsize;
  wire [1:0]   m_axi_awburst;
  wire         m_axi_wvalid;
  reg          m_axi_wready = 1;
  wire [511:0] m_axi_wdata;
  wire [63:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  reg          m_axi_bvalid = 0;
  wire         m_axi_bready;
  reg  [1:0]   m_axi_bid = 0;
  reg  [1:0]   m_axi_bresp = 0;

  reg          reg_req = 0;
  reg          reg_we = 0;
  reg  [12:0]  reg_addr = 0;
  reg  [31:0]  reg_wdata = 0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_err;
  wire         reg_irq;

  reg          tms = 1;
  reg          tdi = 0;
  wire         tdo;
  reg          scan_en = 0;
  reg          test_mode = 0;
  reg  [91:0]  scan_in = 0;
  wire [91:0]  scan_out;

  always #CORE_HALF clk = ~clk;
  always #REG_HALF reg_clk = ~reg_clk;
  always #TCK_HALF tck = ~tck;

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

  // Control outputs of the top and of each engine. Data buses, which these
  // outputs qualify, are left out.
  wire [11:0] top_control = {s_axis_tready, s_axis_engine_ready, m_axi_awvalid, m_axi_wvalid,
                             m_axi_wlast, m_axi_bready, reg_ack, reg_irq, tdo};
  wire [79:0] engine_control [0:3];
  assign engine_control[0] = {dut.u_engine0.stat_idle, dut.u_engine0.stat_job_done, dut.u_engine0.stat_job_error,
                              dut.u_engine0.in_ready, dut.u_engine0.in_ctx_full, dut.u_engine0.desc_req_valid,
                              dut.u_engine0.wc_wr_valid, dut.u_engine0.wc_evict_valid, dut.u_engine0.bist_done,
                              dut.u_engine0.bist_fail};
  assign engine_control[1] = {dut.u_engine1.stat_idle, dut.u_engine1.stat_job_done, dut.u_engine1.stat_job_error,
                              dut.u_engine1.in_ready, dut.u_engine1.in_ctx_full, dut.u_engine1.desc_req_valid,
                              dut.u_engine1.wc_wr_valid, dut.u_engine1.wc_evict_valid, dut.u_engine1.bist_done,
                              dut.u_engine1.bist_fail};
  assign engine_control[2] = {dut.u_engine2.stat_idle, dut.u_engine2.stat_job_done, dut.u_engine2.stat_job_error,
                              dut.u_engine2.in_ready, dut.u_engine2.in_ctx_full, dut.u_engine2.desc_req_valid,
                              dut.u_engine2.wc_wr_valid, dut.u_engine2.wc_evict_valid, dut.u_engine2.bist_done,
                              dut.u_engine2.bist_fail};
  assign engine_control[3] = {dut.u_engine3.stat_idle, dut.u_engine3.stat_job_done, dut.u_engine3.stat_job_error,
                              dut.u_engine3.in_ready, dut.u_engine3.in_ctx_full, dut.u_engine3.desc_req_valid,
                              dut.u_engine3.wc_wr_valid, dut.u_engine3.wc_evict_valid, dut.u_engine3.bist_done,
                              dut.u_engine3.bist_fail};

  // Name a bit of the control words
  function [255:0] top_name;
    input integer bit_index;
    begin
      case (bit_index)
        11: top_name = "s_axis_tready";
        10: top_name = "s_axis_engine_ready[3]";
        9:  top_name = "s_axis_engine_ready[2]";
        8:  top_name = "s_axis_engine_ready[1]";
        7:  top_name = "s_axis_engine_ready[0]";
        6:  top_name = "m_axi_awvalid";
        5:  top_name = "m_axi_wvalid";
        4:  top_name = "m_axi_wlast";
        3:  top_name = "m_axi_bready";
        2:  top_name = "reg_ack";
        1:  top_name = "reg_irq";
        default: top_name = "tdo";
      endcase
    end
  endfunction

  function [255:0] engine_name;
    input integer bit_index;
    begin
      if (bit_index == 79) engine_name = "stat_idle";
      else if (bit_index == 78) engine_name = "stat_job_done";
      else if (bit_index == 77) engine_name = "stat_job_error";
      else if (bit_index == 76) engine_name = "in_ready";
      else if (bit_index >= 12) engine_name = "in_ctx_full";
      else if (bit_index == 11) engine_name = "desc_req_valid";
      else if (bit_index == 10) engine_name = "wc_wr_valid";
      else if (bit_index == 9) engine_name = "wc_evict_valid";
      else if (bit_index == 8) engine_name = "bist_done";
      else engine_name = "bist_fail";
    end
  endfunction

  // Check every control output at each falling core clock edge once the
  // power-on reset has ended, each reset's samples apart
  reg checking = 0;
  reg [255:0] phase = "power-on";
  integer phase_index = 0;
  integer unknown [0:3];
  integer samples [0:3];
  integer shown = 0;
  integer engine;
  integer bit_index;
  integer counter;

  initial begin
    for (counter = 0; counter < 4; counter = counter + 1) begin
      unknown[counter] = 0;
      samples[counter] = 0;
    end
  end

  // The check waits 10 ps after the edge, so that a reset released on the
  // same edge is seen released
  always @(negedge clk) begin
    #10;
    if (checking) begin
      samples[phase_index] = samples[phase_index] + 1;
      for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
        if (top_control[bit_index] !== 1'b0 && top_control[bit_index] !== 1'b1) begin
          unknown[phase_index] = unknown[phase_index] + 1;
          if (shown < SHOWN) begin
            $display("four_state: at %0t ps (%0s phase) %0s is %b", $time, phase, top_name(bit_index),
                     top_control[bit_index]);
            shown = shown + 1;
          end
        end
      end
      for (engine = 0; engine < 4; engine = engine + 1) begin
        for (bit_index = 0; bit_index < 80; bit_index = bit_index + 1) begin
          if (engine_control[engine][bit_index] !== 1'b0 && engine_control[engine][bit_index] !== 1'b1) begin
            unknown[phase_index] = unknown[phase_index] + 1;
            if (shown < SHOWN) begin
              $display("four_state: at %0t ps (%0s phase) u_engine%0d %0s (bit %0d) is %b", $time, phase,
                       engine, engine_name(bit_index), bit_index, engine_control[engine][bit_index]);
              shown = shown + 1;
            end
          end
        end
      end
    end
  end

  // Sample each handshake between edges, so that the zero-delay cells of a
  // netlist cannot race the bench at the clock edge
  reg beat_taken = 0;
  reg address_taken = 0;
  reg response_taken = 0;
  reg [1:0] address_id = 0;
  reg [3:0] engine_ready_seen = 0;

  always @(negedge clk) begin
    engine_ready_seen <= s_axis_engine_ready;
    beat_taken <= s_axis_tvalid && s_axis_tready === 1'b1;
    address_taken <= m_axi_awvalid === 1'b1 && m_axi_awready;
    address_id <= m_axi_awid;
    response_taken <= m_axi_bvalid && m_axi_bready === 1'b1;
  end

  // Answer writes in order, one response per accepted AW
  reg [1:0] response_id [0:255];
  integer response_head = 0;
  integer response_tail = 0;
  integer writes = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      response_head = 0;
      response_tail = 0;
      m_axi_bvalid <= 0;
    end else begin
      if (address_taken) begin
        response_id[response_tail % 256] = address_id;
        response_tail = response_tail + 1;
        writes = writes + 1;
      end
      if (!m_axi_bvalid || response_taken) begin
        m_axi_bvalid <= response_head != response_tail;
        m_axi_bid <= response_id[response_head % 256];
        if (response_head != response_tail)
          response_head = response_head + 1;
      end
    end
  end

  // Send the workload's streams a beat at a time, round robin, preferring
  // streams whose engine is ready
  reg [31:0]  meta_file [0:4];
  reg [607:0] beat_file [0:MAX_BEATS - 1];
  reg [55:0]  descriptor_file [0:MAX_STREAMS - 1];
  reg [79:0]  stream_file [0:MAX_STREAMS - 1];
  integer     next_beat [0:MAX_STREAMS - 1];
  integer     streams = 0;
  integer     stream = 0;
  integer     beat = 0;
  integer     beats_sent = 0;
  integer     candidate;
  integer     step;
  reg         streaming = 0;

  // Pick the next stream with beats left
  task pick_stream;
    integer found;
    begin
      found = -1;
      for (step = 1; step <= 2 * streams && found < 0; step = step + 1) begin
        candidate = (stream + step) % streams;
        if (next_beat[candidate] < stream_file[candidate][63:32] + stream_file[candidate][31:0] &&
            (step > streams || engine_ready_seen[stream_file[candidate][79:78]] === 1'b1))
          found = candidate;
      end
      if (found < 0) begin
        for (step = 0; step < streams; step = step + 1)
          next_beat[step] = stream_file[step][63:32];
        found = (stream + 1) % streams;
      end
      stream = found;
      beat = next_beat[stream];
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 0;
    end else begin
      if (beat_taken) begin
        next_beat[stream] = next_beat[stream] + 1;
        beats_sent = beats_sent + 1;
      end
      if (beat_taken || !s_axis_tvalid) begin
        s_axis_tvalid <= streaming;
        if (streaming) begin
          pick_stream;
          s_axis_tid <= beat_file[beat][583:576];
          s_axis_tkeep <= beat_file[beat][575:512];
          s_axis_tlast <= beat_file[beat][584];
          s_axis_tdata <= beat_file[beat][511:0];
        end
      end
    end
  end

  // Make one register access with the four-phase handshake
  task register_access;
    input        write;
    input [12:0] address;
    input [31:0] data;
    integer waited;
    begin
      @(negedge reg_clk);
      reg_req = 1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 2000) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      @(negedge reg_clk);
      reg_req = 0;
      while (reg_ack !== 1'b0 && waited < 2000) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (waited >= 2000) begin
        $display("four_state: FAIL register %h got no complete handshake", address);
        $display("FOUR_STATE FAIL");
        $finish;
      end
    end
  endtask

  // Walk the TAP to Shift-DR, shift the ID code out and return to reset
  task tap_idcode;
    integer step;
    begin
      @(negedge tck) tms = 0;
      @(negedge tck) tms = 1;
      @(negedge tck) tms = 0;
      @(negedge tck) tms = 0;
      for (step = 0; step < 32; step = step + 1) begin
        @(negedge tck) tms = (step == 31);
      end
      for (step = 0; step < 5; step = step + 1) begin
        @(negedge tck) tms = 1;
      end
    end
  endtask

  task core_cycles;
    input integer count;
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  // Count the checks from a reset's assertion on under its name
  task next_phase;
    input [255:0] name;
    begin
      phase_index = phase_index + 1;
      phase = name;
    end
  endtask

  integer index;
  integer loaded;

  initial begin
    $readmemh({CASE, "meta.hex"}, meta_file);
    if (^meta_file[4] === 1'bx || meta_file[0] > MAX_BEATS || meta_file[3] > MAX_STREAMS || meta_file[4] > MAX_STREAMS) begin
      $display("four_state: FAIL cannot read the workload case from %0s", CASE);
      $display("FOUR_STATE FAIL");
      $finish;
    end
    streams = meta_file[4];
    $readmemh({CASE, "beats.hex"}, beat_file, 0, meta_file[0] - 1);
    $readmemh({CASE, "desc.hex"}, descriptor_file, 0, meta_file[3] - 1);
    $readmemh({CASE, "streams.hex"}, stream_file, 0, streams - 1);
    for (index = 0; index < streams; index = index + 1)
      next_beat[index] = stream_file[index][63:32];

    // Power-on: every reset together for four test clocks
    $display("four_state: power-on reset");
    #(8 * TCK_HALF);
    @(negedge clk);
    rst_n = 1;
    reg_rst_n = 1;
    trst_n = 1;
    checking = 1;

    // Load the descriptors and enable the engines
    loaded = 0;
    for (index = 0; index < meta_file[3]; index = index + 1) begin
      if (descriptor_file[index][55:48] == 0) begin
        register_access(1, descriptor_file[index][47:32], descriptor_file[index][31:0]);
        loaded = loaded + 1;
      end
    end
    register_access(1, 13'h1003, 32'h0);
    register_access(1, 13'h1001, 32'hF);
    $display("four_state: %0d descriptors loaded, engines enabled", loaded);
    streaming = 1;
    fork
      tap_idcode;
      core_cycles(1200);
    join
    $display("four_state: %0d beats in, %0d writes out", beats_sent, writes);

    // Core reset alone in mid-traffic, with an access in its first cycle after
    $display("four_state: rst_n alone");
    @(negedge clk);
    next_phase("rst_n");
    rst_n = 0;
    core_cycles(20);
    @(negedge clk);
    rst_n = 1;
    register_access(1, 13'h1001, 32'hF);
    core_cycles(800);
    $display("four_state: %0d beats in, %0d writes out", beats_sent, writes);

    // Register port reset alone, in mid-access and in mid-traffic. The host
    // is reset with the port, so its request falls too.
    $display("four_state: reg_rst_n alone");
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = 0;
    reg_addr = 13'h1002;
    @(negedge reg_clk);
    next_phase("reg_rst_n");
    reg_rst_n = 0;
    reg_req = 0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1;
    register_access(0, 13'h1002, 32'h0);
    register_access(0, 13'h1000, 32'h0);
    core_cycles(400);

    // TAP reset alone, with an ID code shift in its first cycle after
    $display("four_state: trst_n alone");
    @(negedge tck);
    next_phase("trst_n");
    trst_n = 0;
    repeat (3) @(negedge tck);
    trst_n = 1;
    fork
      tap_idcode;
      core_cycles(400);
    join
    streaming = 0;
    core_cycles(200);
    $display("four_state: %0d beats in, %0d writes out", beats_sent, writes);

    // Report each phase
    for (index = 0; index <= 3; index = index + 1) begin
      $display("four_state: %s during and after the %0s reset: %0d unknown control bits in %0d samples",
               (unknown[index] == 0 && samples[index] > 0) ? "PASS" : "FAIL",
               index == 0 ? "power-on" : index == 1 ? "rst_n" : index == 2 ? "reg_rst_n" : "trst_n",
               unknown[index], samples[index]);
    end
    if (unknown[0] + unknown[1] + unknown[2] + unknown[3] == 0 && samples[3] > 0 && beats_sent > 0 && writes > 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
