// Context readiness and the P0 pick

module engine_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_enable,
  input  logic         hold,
  input  logic         completion_room,

  // next-state view of the beat buffer
  input  logic [63:0]  ctx_has_one,
  input  logic [63:0]  ctx_has_two,
  input  logic [63:0]  ctx_low_half,
  input  logic [63:0]  ctx_tail_last,

  // P0 pick
  output logic         pick_valid,
  output logic [5:0]   pick_ctx,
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

  // refill finished: every waiting context may retry
  input  logic         refill_release,

  // failed write response
  input  logic         bresp_error,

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
  localparam logic [3:0] MODE_DISCARD = 4'd10;

  logic [3:0]  mode [64];
  logic [3:0]  mode_next [64];
  logic [63:0] in_flight;
  logic [63:0] waiting;
  logic [63:0] replayed;
  logic [63:0] write_error;
  logic [63:0] ready_next;
  logic [63:0] ready;
  logic [63:0] last_pick;
  logic [63:0] finish_hit;
  logic [63:0] not_idle;
  logic [63:0] pick_onehot;
  logic [63:0] header_next;
  logic [63:0] header;

  for (genvar ctx = 0; ctx < 64; ctx++) begin : g_ctx
    logic data_window;
    logic condition;
    logic in_flight_next;
    logic waiting_next;

    assign finish_hit[ctx] = finish_valid & (finish_ctx == 6'(ctx));
    assign mode_next[ctx]  = (finish_hit[ctx] & finish_commit) ? finish_mode : mode[ctx];

    // enough bytes for the window, or the end of the message is in
    assign data_window = ctx_has_two[ctx] | (ctx_has_one[ctx] & (ctx_low_half[ctx] | ctx_tail_last[ctx]));

    always_comb begin
      case (mode_next[ctx])
        MODE_IDLE:   condition = ctx_has_one[ctx] & cfg_enable;
        MODE_FIELD,
        MODE_VALUE,
        MODE_VAR10:  condition = data_window;
        MODE_CHILD,
        MODE_POP:    condition = 1'b1;
        MODE_END,
        MODE_ERROR:  condition = ctx_has_one[ctx] & completion_room;
        default:     condition = ctx_has_one[ctx];
      endcase
    end

    assign in_flight_next = (in_flight[ctx] | pick_onehot[ctx]) & ~finish_hit[ctx];
    assign waiting_next   = (waiting[ctx] & ~refill_release) | (finish_hit[ctx] & finish_wait);
    assign ready_next[ctx] = condition & ~(in_flight[ctx] & ~finish_hit[ctx]) & ~waiting_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mode[ctx]        <= MODE_IDLE;
        in_flight[ctx]   <= 1'b0;
        waiting[ctx]     <= 1'b0;
        replayed[ctx]    <= 1'b0;
        write_error[ctx] <= 1'b0;
      end else begin
        mode[ctx]      <= mode_next[ctx];
        in_flight[ctx] <= in_flight_next;
        waiting[ctx]   <= waiting_next;
        if (finish_hit[ctx] & finish_replay) begin
          replayed[ctx] <= 1'b1;
        end else if (pick_onehot[ctx]) begin
          replayed[ctx] <= 1'b0;
        end
        if (finish_hit[ctx] & finish_commit & finish_job_start) begin
          write_error[ctx] <= 1'b0;
        end else if (bresp_error & (mode[ctx] != MODE_IDLE) & (mode[ctx] != MODE_DISCARD)) begin
          write_error[ctx] <= 1'b1;
        end
      end
    end

    assign not_idle[ctx]    = mode[ctx] != MODE_IDLE;
    assign header_next[ctx] = mode_next[ctx] == MODE_IDLE;
  end

  // register readiness so that the pick starts from flip-flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready     <= '0;
      header    <= '0;
      last_pick <= '0;
    end else begin
      ready     <= ready_next;
      header    <= header_next;
      last_pick <= pick_onehot;
    end
  end

  // replayed contexts go ahead of the others
  engine_round_robin #(
    .WIDTH (64)
  ) u_pick (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (~hold),
    .request          (ready & ~last_pick & ~(header & {64{~cfg_enable}})),
    .priority_request (replayed),
    .grant_valid      (pick_valid),
    .grant_index      (pick_ctx),
    .grant_onehot     (pick_onehot)
  );

  assign pick_mode          = mode[pick_ctx];
  assign finish_write_error = write_error[finish_ctx] | bresp_error;
  assign decode_idle        = not_idle == 64'd0;

endmodule
