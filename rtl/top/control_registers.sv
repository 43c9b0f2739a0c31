// Register map, counters and BIST control

module control_registers (
  input  logic        clk,
  input  logic        rst_n,

  // accesses from the register port
  input  logic        access_start,
  input  logic        access_write,
  input  logic [12:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic        access_pending,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_err,
  output logic        irq,

  // descriptor store
  output logic        store_request,
  output logic        store_write,
  output logic [10:0] store_index,
  output logic [31:0] store_wdata,
  input  logic        store_done,
  input  logic [31:0] store_rdata,
  input  logic        store_busy,

  // engine controls and events
  output logic [3:0]  cfg_enable,
  output logic        cfg_cache_clear,
  output logic [11:0] out_base,
  input  logic [3:0]  stat_idle,
  input  logic [3:0]  stat_job_done,
  input  logic [3:0]  stat_job_error,
  input  logic [3:0]  quarter_sent,
  input  logic [3:0]  quarter_offer,

  // memory BIST
  input  logic        bist_request,
  output logic        bist_start,
  input  logic [3:0]  engine_bist_done,
  input  logic [7:0]  engine_bist_fail [4],
  input  logic        top_bist_en,
  input  logic        top_bist_done,
  input  logic [9:0]  top_bist_fail,
  output logic [44:0] bist_status
);

  // Register the core reset beside this unit's logic and reset from the
  // copy, an edge later. The core reset spans the die, and its one net
  // missed setup on a detour round an engine (r35).
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  localparam logic [31:0] BLOCK_ID = 32'h4853_0001;

  typedef enum logic [1:0] {
    EXEC_IDLE,
    EXEC_DECODE,
    EXEC_STORE
  } exec_state_t;

  exec_state_t state;
  logic        command_write;
  logic [12:0] command_addr;
  logic [31:0] command_wdata;

  logic [3:0]  ctrl;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [31:0] jobs [4];
  logic [31:0] errors [4];

  logic [3:0]  idle_q;
  logic [3:0]  job_done_q;
  logic [3:0]  job_error_q;
  logic [3:0]  engine_done_q;
  logic [7:0]  engine_fail_q [4];
  logic [2:0]  sent_history [4];
  logic [3:0]  engine_idle;
  logic        all_quiet;

  logic        bist_running;
  logic        bist_started;
  logic        bist_done;
  logic        bist_refused;
  logic        bist_finish;
  logic [41:0] bist_fail;

  logic        is_desc;
  logic        ctrl_refused;
  logic        desc_write_refused;
  logic        mapped;
  logic [31:0] read_value;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic        store_write_done;

  // register engine status at the boundary
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      idle_q        <= 4'b0000;
      job_done_q    <= 4'b0000;
      job_error_q   <= 4'b0000;
      engine_done_q <= 4'b0000;
    end else begin
      idle_q        <= stat_idle;
      job_done_q    <= stat_job_done;
      job_error_q   <= stat_job_error & stat_job_done;
      engine_done_q <= engine_bist_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      engine_fail_q[engine] <= engine_bist_fail[engine];
    end
  end

  // Count an engine idle only when no quarter went to it in the last cycles.
  // For this cycle the offer stands in for the send, which comes much later.
  // An offer that is not sent is held back by a context over its margin, and
  // the engine reports itself busy then, so the result is the same.
  for (genvar engine = 0; engine < 4; engine++) begin : g_quiet
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        sent_history[engine] <= 3'b000;
      end else begin
        sent_history[engine] <= {sent_history[engine][1:0], quarter_sent[engine]};
      end
    end

    assign engine_idle[engine] = idle_q[engine] & (sent_history[engine] == 3'b000) & ~quarter_offer[engine];
  end

  assign all_quiet = (ctrl == 4'b0000) & (engine_idle == 4'b1111);

  // decode the command
  assign is_desc            = command_addr[12:11] == 2'b00;
  assign ctrl_refused       = bist_running & ((command_wdata[3:0] & ~ctrl) != 4'b0000);
  assign desc_write_refused = ~all_quiet | bist_running;

  always_comb begin
    mapped     = 1'b1;
    read_value = 32'd0;
    case (command_addr)
      13'h1000: read_value = BLOCK_ID;
      13'h1001: read_value = {28'd0, ctrl};
      13'h1002: read_value = {21'd0, |bist_fail, bist_done, bist_running, ctrl, engine_idle};
      13'h1003: read_value = {20'd0, out_base};
      13'h1004: read_value = {27'd0, irq_status};
      13'h1005: read_value = {27'd0, irq_enable};
      13'h1008, 13'h1009, 13'h100A, 13'h100B: read_value = jobs[command_addr[1:0]];
      13'h100C, 13'h100D, 13'h100E, 13'h100F: read_value = errors[command_addr[1:0]];
      13'h1010: read_value = bist_fail[31:0];
      13'h1011: read_value = {22'd0, bist_fail[41:32]};
      default: mapped = 1'b0;
    endcase
  end

  // execute one access
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state            <= EXEC_IDLE;
      command_write    <= 1'b0;
      command_addr     <= 13'd0;
      command_wdata    <= 32'd0;
      access_done      <= 1'b0;
      access_rdata     <= 32'd0;
      access_err       <= 1'b0;
      store_request    <= 1'b0;
      store_write_done <= 1'b0;
      ctrl             <= 4'b0000;
      out_base         <= 12'd0;
      irq_enable       <= 5'd0;
    end else begin
      access_done      <= 1'b0;
      store_write_done <= 1'b0;
      case (state)
        EXEC_IDLE: begin
          if (access_start) begin
            command_write <= access_write;
            command_addr  <= access_addr;
            command_wdata <= access_wdata;
            state         <= EXEC_DECODE;
          end
        end
        EXEC_DECODE: begin
          if (is_desc) begin
            if (command_write & desc_write_refused) begin
              access_done  <= 1'b1;
              access_rdata <= 32'd0;
              access_err   <= 1'b1;
              state        <= EXEC_IDLE;
            end else if (command_write | ~bist_running) begin
              store_request <= 1'b1;
              state         <= EXEC_STORE;
            end
          end else begin
            access_done  <= 1'b1;
            access_rdata <= (command_write | ~mapped) ? 32'd0 : read_value;
            access_err   <= ~mapped | (command_write & (command_addr == 13'h1001) & ctrl_refused);
            state        <= EXEC_IDLE;
            if (command_write & (command_addr == 13'h1001) & ~ctrl_refused) begin
              ctrl <= command_wdata[3:0];
            end
            if (command_write & (command_addr == 13'h1003)) begin
              out_base <= command_wdata[11:0];
            end
            if (command_write & (command_addr == 13'h1005)) begin
              irq_enable <= command_wdata[4:0];
            end
          end
        end
        default: begin
          if (store_done) begin
            store_request    <= 1'b0;
            store_write_done <= command_write;
            access_done      <= 1'b1;
            access_rdata     <= command_write ? 32'd0 : store_rdata;
            access_err       <= 1'b0;
            state            <= EXEC_IDLE;
          end
        end
      endcase
    end
  end

  assign store_write = command_write;
  assign store_index = command_addr[10:0];
  assign store_wdata = command_wdata;

  // interrupt status: an event in the same cycle as its clear stays set
  assign irq_set   = {bist_finish, job_error_q};
  assign irq_clear = ((state == EXEC_DECODE) & command_write & (command_addr == 13'h1004)) ? command_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      irq_status <= 5'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= (irq_status & irq_enable) != 5'd0;
    end
  end

  // completion counters, wrapping
  for (genvar engine = 0; engine < 4; engine++) begin : g_count
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        jobs[engine]   <= 32'd0;
        errors[engine] <= 32'd0;
      end else begin
        if (job_done_q[engine]) begin
          jobs[engine] <= jobs[engine] + 32'd1;
        end
        if (job_error_q[engine]) begin
          errors[engine] <= errors[engine] + 32'd1;
        end
      end
    end
  end

  // start BIST only with every engine disabled and idle and no access in progress
  assign bist_finish = bist_running & bist_started & top_bist_done & (engine_done_q == 4'b1111);
  assign bist_fail   = {top_bist_fail, engine_fail_q[3], engine_fail_q[2], engine_fail_q[1], engine_fail_q[0]};

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_start   <= 1'b0;
      bist_running <= 1'b0;
      bist_started <= 1'b0;
      bist_done    <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (bist_request) begin
        if (~bist_running & all_quiet & ~access_pending & (state == EXEC_IDLE) & ~store_busy) begin
          bist_start   <= 1'b1;
          bist_running <= 1'b1;
          bist_started <= 1'b0;
          bist_done    <= 1'b0;
          bist_refused <= 1'b0;
        end else begin
          bist_refused <= 1'b1;
        end
      end else if (bist_finish) begin
        bist_running <= 1'b0;
        bist_done    <= 1'b1;
      end else if (top_bist_en) begin
        bist_started <= 1'b1;
      end
    end
  end

  assign bist_status = {bist_fail, bist_refused, bist_done, bist_running};

  // clear the descriptor caches after each accepted descriptor write and each BIST run
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cfg_cache_clear <= 1'b0;
    end else begin
      cfg_cache_clear <= store_write_done | bist_finish;
    end
  end

  assign cfg_enable = ctrl;

endmodule
