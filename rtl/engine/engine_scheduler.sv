// Context readiness and the P0 pick

module engine_scheduler #(
  parameter int GEN_BITS = 3,
  localparam int GENS    = 1 << GEN_BITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_enable,
  input  logic         hold,
  input  logic         completion_room,
  input  logic         queue_single,
  input  logic [5:0]   queue_single_ctx,

  // next-state view of the beat buffer
  input  logic [63:0]  ctx_has_one,
  input  logic [63:0]  ctx_has_two,
  input  logic [63:0]  ctx_low_half,
  input  logic [63:0]  ctx_tail_last,
  input  logic [63:0]  ctx_crowded_next,

  // P0 pick
  output logic         pick_valid,
  output logic [5:0]   pick_ctx,
  output logic [63:0]  pick_select,
  output logic [3:0]   pick_mode,

  // end of an operation at P7
  input  logic         finish_valid,
  input  logic [5:0]   finish_ctx,
  input  logic         finish_commit,
  input  logic         finish_replay,
  input  logic         finish_wait,
  input  logic [3:0]   finish_mode,
  input  logic         finish_job_start,
  output logic         finish_write_error,
  output logic [GEN_BITS-1:0] finish_gen,

  // refill finished: every waiting context may retry
  input  logic         refill_release,
  output logic         refill_hold,

  // jobs that wrote into a failed line
  input  logic         mark_valid,
  input  logic [5:0]   mark_ctx,
  input  logic [GENS-1:0] mark_gens,

  output logic [63:0]  ctx_begun,
  output logic         decode_idle
);

  localparam logic [3:0] MODE_IDLE    = 4'd0;
  localparam logic [3:0] MODE_FIELD   = 4'd1;
  localparam logic [3:0] MODE_VALUE   = 4'd2;
  localparam logic [3:0] MODE_VAR10   = 4'd3;
  localparam logic [3:0] MODE_CHILD   = 4'd6;
  localparam logic [3:0] MODE_POP     = 4'd7;
  localparam logic [3:0] MODE_END     = 4'd8;
  localparam logic [3:0] MODE_ERROR   = 4'd9;
  localparam logic [3:0] MODE_LENGTH_REST = 4'd11;

  // packed, since each entry is written through its own clock gate
  logic [63:0][3:0] mode;
  logic [63:0] in_flight;
  logic [63:0] waiting;
  logic [63:0] woken;
  logic [63:0] replayed;
  logic [63:0] replayed_next;
  logic [63:0] favoured;
  logic [63:0] write_error;
  logic [GEN_BITS-1:0] job_gen [64];
  logic        mark_running;
  logic [63:0] mark_hit;
  logic [63:0] ready_next;
  logic [63:0] ready;
  logic [63:0] last_pick;
  logic [63:0] finish_hit;
  logic [63:0] not_idle;
  logic [63:0] pick_onehot;
  logic        enable_seen;

  // Readiness is formed twice, once as if the context's operation finishes now and once as if
  // not, and the decode of the finishing context only selects between the two, to keep it off
  // the long path.
  function automatic logic mode_condition(input logic [3:0] mode_value, input logic has_one,
                                          input logic data_window, input logic enable,
                                          input logic room);
    case (mode_value)
      MODE_IDLE:   mode_condition = has_one & enable;
      MODE_FIELD,
      MODE_VALUE,
      MODE_VAR10,
      MODE_LENGTH_REST: mode_condition = data_window;
      MODE_CHILD,
      MODE_POP:    mode_condition = 1'b1;
      MODE_END,
      MODE_ERROR:  mode_condition = has_one & room;
      default:     mode_condition = has_one;
    endcase
  endfunction

  for (genvar ctx = 0; ctx < 64; ctx++) begin : g_ctx
    logic data_window;
    logic waiting_stay;
    logic start_allowed;
    logic [3:0] mode_finish;
    logic ready_stay;
    logic ready_finish;
    logic in_flight_next;
    logic waiting_next;
    logic woken_next;

    assign finish_hit[ctx] = finish_valid & (finish_ctx == 6'(ctx));
    assign mode_finish     = finish_commit ? finish_mode : mode[ctx];

    // enough bytes for the window, or the end of the message is in
    assign data_window = ctx_has_two[ctx] | (ctx_has_one[ctx] & (ctx_low_half[ctx] | ctx_tail_last[ctx]));

    assign waiting_stay = waiting[ctx] & ~refill_release;

    // no job starts while the completion queue is full of the context's own
    assign start_allowed = cfg_enable & ~(queue_single & (queue_single_ctx == 6'(ctx)));

    assign ready_stay   = mode_condition(mode[ctx], ctx_has_one[ctx], data_window, start_allowed, completion_room)
                        & ~in_flight[ctx] & ~waiting_stay;
    assign ready_finish = mode_condition(mode_finish, ctx_has_one[ctx], data_window, start_allowed, completion_room)
                        & ~finish_wait & ~waiting_stay;

    assign in_flight_next  = (in_flight[ctx] | pick_onehot[ctx]) & ~finish_hit[ctx];
    assign waiting_next    = waiting_stay | (finish_hit[ctx] & finish_wait);
    assign woken_next      = (woken[ctx] & ~finish_hit[ctx]) | (waiting[ctx] & refill_release);
    assign ready_next[ctx] = finish_hit[ctx] ? ready_finish : ready_stay;
    assign replayed_next[ctx] = (finish_hit[ctx] & finish_replay) | (replayed[ctx] & ~pick_onehot[ctx]);

    // the mode changes only when an operation of the context commits
    logic mode_clk;

    clock_gate u_mode_gate (
      .clk     (clk),
      .enable  ((finish_hit[ctx] & finish_commit) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (mode_clk)
    );

    always_ff @(posedge mode_clk) begin
      if (!rst_n) begin
        mode[ctx] <= MODE_IDLE;
      end else begin
        mode[ctx] <= finish_mode;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight[ctx]   <= 1'b0;
        waiting[ctx]     <= 1'b0;
        woken[ctx]       <= 1'b0;
        replayed[ctx]    <= 1'b0;
        write_error[ctx] <= 1'b0;
        job_gen[ctx]     <= '0;
      end else begin
        in_flight[ctx] <= in_flight_next;
        waiting[ctx]   <= waiting_next;
        woken[ctx]     <= woken_next;
        replayed[ctx]  <= replayed_next[ctx];
        if (finish_hit[ctx] & finish_commit & finish_job_start) begin
          write_error[ctx] <= 1'b0;
          job_gen[ctx]     <= job_gen[ctx] + 1'b1;
        end else if (mark_hit[ctx]) begin
          write_error[ctx] <= 1'b1;
        end
      end
    end

    assign mark_hit[ctx]    = mark_running & (mark_ctx == 6'(ctx));
    assign not_idle[ctx]    = mode[ctx] != MODE_IDLE;
  end

  // Register readiness and the priority class so that the pick starts from flip-flops. Replayed
  // contexts go ahead of the others, and so do contexts over their slot limit, because the top
  // holds every later quarter for the engine until they free a slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready       <= '0;
      favoured    <= '0;
      last_pick   <= '0;
      enable_seen <= 1'b0;
    end else begin
      ready       <= ready_next;
      favoured    <= replayed_next | ctx_crowded_next;
      last_pick   <= pick_onehot;
      enable_seen <= cfg_enable;
    end
  end

  // A header waits for cfg_enable through its readiness alone, so the pick has no term of its
  // own for the enable and a header is not picked from the third cycle after the enable falls.
  engine_round_robin #(
    .WIDTH (64)
  ) u_pick (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (~hold),
    .request          (ready & ~last_pick),
    .priority_request (favoured),
    .grant_valid      (pick_valid),
    .grant_index      (pick_ctx),
    .grant_select     (pick_select),
    .grant_onehot     (pick_onehot)
  );

  // The next refill waits until every context woken by the last one has had its operation
  // through the lookup, so that it cannot evict their row before they read it. A context that
  // waits for a header is not picked while its readiness saw the enable low, so it does not count.
  assign refill_hold        = (woken & (not_idle | {64{enable_seen}})) != '0;

  // select the picked context's mode
  always_comb begin
    pick_mode = '0;
    for (int ctx = 0; ctx < 64; ctx++) begin
      pick_mode = pick_mode | (mode[ctx] & {4{pick_select[ctx]}});
    end
  end

  // A failed line marks the job now running on its context when that job wrote into it.
  // Older jobs of the context wait in the completion queue and are marked there.
  assign mark_running       = mark_valid & mark_gens[job_gen[mark_ctx]];
  assign finish_gen         = job_gen[finish_ctx];
  assign finish_write_error = write_error[finish_ctx] | mark_hit[finish_ctx];
  assign ctx_begun          = not_idle;
  assign decode_idle        = not_idle == 64'd0;

endmodule
