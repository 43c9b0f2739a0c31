// Input beat buffer and context slot lists

module engine_beat_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_busy,
  input  logic         cfg_enable,

  // quarters from the top
  input  logic         in_valid,
  input  logic [5:0]   in_ctx,
  input  logic [4:0]   in_bytes,
  input  logic         in_last,
  output logic         in_ready,
  output logic [63:0]  in_ctx_full,
  input  logic [63:0]  ctx_begun,

  // write port of both beat macros
  output logic         beat_wen,
  output logic [6:0]   beat_waddr,

  // read addresses for the picked context
  input  logic [63:0]  pick_select,
  output logic [6:0]   pick_head,
  output logic [6:0]   pick_next,
  output logic [4:0]   pick_pos,
  output logic         pick_next_present,
  output logic [6:0]   beat_raddr_lo,
  output logic [6:0]   beat_raddr_hi,

  // slot details at P1
  input  logic [6:0]   p1_head,
  input  logic [6:0]   p1_next,
  output logic         p1_head_last,
  output logic [3:0]   p1_head_bytes,
  output logic         p1_next_last,
  output logic [3:0]   p1_next_bytes,

  // commit from P7
  input  logic         commit_valid,
  input  logic [5:0]   commit_ctx,
  input  logic [4:0]   commit_pos,
  input  logic         commit_free,
  input  logic [6:0]   commit_head,
  input  logic [5:0]   ahead_ctx,

  // next-state view for the scheduler
  output logic [63:0]  ctx_has_one,
  output logic [63:0]  ctx_has_two,
  output logic [63:0]  ctx_low_half,
  output logic [63:0]  ctx_tail_last,
  output logic [63:0]  ctx_crowded_next,
  output logic         buffer_empty
);

  logic [6:0]   head [64];
  logic [6:0]   next [64];
  logic [6:0]   tail [64];
  logic [4:0]   pos [64];
  logic [7:0]   count [64];
  logic [63:0]  tail_last;

  logic [6:0]   link [128];
  logic [127:0] slot_last;
  logic [3:0]   slot_bytes [128];
  logic [127:0] slot_free;
  logic [127:0] slot_free_next;
  logic [6:0]   free_slot;
  logic [7:0]   used;
  logic [7:0]   used_next;
  logic [6:0]   free_slot_next_index;

  logic [63:0]  arrive;
  logic [63:0]  link_behind;
  logic [63:0]  release_slot;
  logic [63:0]  commit_hit;
  logic [6:0]   new_slot;
  logic [6:0]   commit_next_next;

  logic [7:0]   count_next [64];
  logic [4:0]   pos_next [64];
  logic [63:0]  tail_last_next;

  // take each quarter into the slot chosen last cycle
  assign new_slot   = free_slot;
  assign beat_wen   = in_valid;
  assign beat_waddr = new_slot;

  for (genvar ctx = 0; ctx < 64; ctx++) begin : g_event
    assign arrive[ctx]       = in_valid & (in_ctx == 6'(ctx));
    assign commit_hit[ctx]   = commit_valid & (commit_ctx == 6'(ctx));
    assign release_slot[ctx] = commit_hit[ctx] & commit_free;
  end

  // per-context list update
  for (genvar ctx = 0; ctx < 64; ctx++) begin : g_ctx
    logic [7:0] count_after_free;

    assign count_after_free = count[ctx] - {7'd0, release_slot[ctx]};
    assign count_next[ctx]  = count_after_free + {7'd0, arrive[ctx]};
    assign link_behind[ctx] = arrive[ctx] & (count_after_free != 8'd0);
    assign pos_next[ctx]    = commit_hit[ctx] ? commit_pos : pos[ctx];
    assign tail_last_next[ctx] = arrive[ctx] ? in_last : tail_last[ctx];

    // Each entry loads only when a quarter arrives for it or P7 commits it. The tail loads on an
    // arrival and the position on a commit, each behind its own gate, so neither needs a hold
    // multiplexer.
    logic entry_clk;
    logic tail_clk;
    logic pos_clk;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (arrive[ctx] | commit_hit[ctx] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    clock_gate u_tail_gate (
      .clk     (clk),
      .enable  (arrive[ctx] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (tail_clk)
    );

    clock_gate u_pos_gate (
      .clk     (clk),
      .enable  (commit_hit[ctx] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (pos_clk)
    );

    logic [7:0] count_q;
    logic [4:0] pos_q;
    logic       tail_last_q;
    logic [6:0] head_q;
    logic [6:0] next_q;
    logic [6:0] tail_q;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        count_q <= 8'd0;
      end else begin
        count_q <= count_next[ctx];
      end
    end

    always_ff @(posedge tail_clk) begin
      if (!rst_n) begin
        tail_last_q <= 1'b0;
      end else begin
        tail_last_q <= in_last;
      end
    end

    always_ff @(posedge pos_clk) begin
      if (!rst_n) begin
        pos_q <= 5'd0;
      end else begin
        pos_q <= commit_pos;
      end
    end

    // pointers need no reset because the count qualifies them
    always_ff @(posedge tail_clk) begin
      tail_q <= new_slot;
    end

    always_ff @(posedge entry_clk) begin
      if (arrive[ctx] & (count_after_free == 8'd0)) begin
        head_q <= new_slot;
      end else if (release_slot[ctx]) begin
        head_q <= next_q;
      end
      if (arrive[ctx] & (count_after_free == 8'd1)) begin
        next_q <= new_slot;
      end else if (release_slot[ctx]) begin
        next_q <= commit_next_next;
      end
    end

    assign count[ctx]      = count_q;
    assign pos[ctx]        = pos_q;
    assign tail_last[ctx]  = tail_last_q;
    assign head[ctx]       = head_q;
    assign next[ctx]       = next_q;
    assign tail[ctx]       = tail_q;

    assign ctx_has_one[ctx]   = count_next[ctx] != 8'd0;
    assign ctx_has_two[ctx]   = count_next[ctx] > 8'd1;
    assign ctx_low_half[ctx]  = pos_next[ctx][4:3] == 2'b00;
    assign ctx_tail_last[ctx] = tail_last_next[ctx];

    // Hold a context to the slot limit once its job has begun or while the engine is enabled.
    // A new message on a disabled engine cannot start, so it fills the buffer up to in_ready
    // rather than stopping the top's queue in front of the messages already begun.
    assign ctx_crowded_next[ctx] = (count_next[ctx] > 8'd8) & (ctx_begun[ctx] | cfg_enable);
  end

  // link each new slot behind its context's tail; an empty list has no tail to link from
  logic       link_write;
  logic [6:0] link_slot;

  assign link_write   = link_behind != '0;
  assign link_slot    = tail[in_ctx];

  // Follow the list past the head one cycle before the commit, from the context at P6, and take
  // a link written in that cycle from the new slot. The context has no other operation in flight,
  // so its slot after the head cannot change meanwhile while it has three slots or more, and with
  // fewer the value is not used.
  logic [6:0] ahead_next;
  logic [6:0] ahead_link;

  assign ahead_next = next[ahead_ctx];
  assign ahead_link = (link_write & (link_slot == ahead_next)) ? new_slot : link[ahead_next];

  always_ff @(posedge clk) begin
    commit_next_next <= ahead_link;
  end

  // a slot loads its link when its successor arrives, and its size when it arrives itself
  for (genvar slot = 0; slot < 128; slot++) begin : g_slot
    logic own_arrival;
    logic load;
    logic slot_clk;
    logic [6:0] link_q;
    logic [3:0] bytes_q;
    logic       last_q;

    assign own_arrival = in_valid & (new_slot == 7'(slot));
    assign load        = own_arrival | (link_write & (link_slot == 7'(slot)));

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    // the link written at the slot's own arrival is never read
    always_ff @(posedge slot_clk) begin
      link_q <= new_slot;
      if (own_arrival) begin
        bytes_q <= 4'(in_bytes - 5'd1);
        last_q  <= in_last;
      end
    end

    assign link[slot]       = link_q;
    assign slot_bytes[slot] = bytes_q;
    assign slot_last[slot]  = last_q;
  end

  // keep the free list and the next free slot
  always_comb begin
    slot_free_next = slot_free;
    if (commit_valid & commit_free) begin
      slot_free_next[commit_head] = 1'b1;
    end
    if (in_valid) begin
      slot_free_next[new_slot] = 1'b0;
    end
  end

  engine_find_first #(
    .WIDTH (128)
  ) u_free_pick (
    .request (slot_free_next),
    .found   (),
    .index   (free_slot_next_index)
  );

  assign used_next = used + {7'd0, in_valid} - {7'd0, commit_valid & commit_free};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free   <= '1;
      free_slot   <= 7'd0;
      used        <= 8'd0;
      in_ready    <= 1'b0;
      in_ctx_full <= '0;
    end else begin
      slot_free <= slot_free_next;
      free_slot <= free_slot_next_index;
      used      <= used_next;
      in_ready  <= (used_next <= 8'd120) & ~bist_busy;
      in_ctx_full <= ctx_crowded_next;
    end
  end

  // select the picked context's read addresses
  logic [63:0] more_than_one;
  logic [6:0]  word_lo [64];

  // Choose each context's low-word slot beside the pick rather than after the 64-way select:
  // the word holding the parse position is in the next slot once the position passes byte 8.
  for (genvar ctx = 0; ctx < 64; ctx++) begin : g_more
    assign more_than_one[ctx] = count[ctx] > 8'd1;
    assign word_lo[ctx]       = pos[ctx][3] ? next[ctx] : head[ctx];
  end

  always_comb begin
    pick_head         = '0;
    pick_next         = '0;
    pick_pos          = '0;
    pick_next_present = 1'b0;
    beat_raddr_lo     = '0;
    for (int ctx = 0; ctx < 64; ctx++) begin
      pick_head         = pick_head | (head[ctx] & {7{pick_select[ctx]}});
      pick_next         = pick_next | (next[ctx] & {7{pick_select[ctx]}});
      pick_pos          = pick_pos | (pos[ctx] & {5{pick_select[ctx]}});
      pick_next_present = pick_next_present | (more_than_one[ctx] & pick_select[ctx]);
      beat_raddr_lo     = beat_raddr_lo | (word_lo[ctx] & {7{pick_select[ctx]}});
    end
  end

  // the word holding the parse position and the one after it
  assign beat_raddr_hi = pick_head;

  // slot details of the two slots being read
  assign p1_head_last  = slot_last[p1_head];
  assign p1_head_bytes = slot_bytes[p1_head];
  assign p1_next_last  = slot_last[p1_next];
  assign p1_next_bytes = slot_bytes[p1_next];

  assign buffer_empty = used == 8'd0;

endmodule
