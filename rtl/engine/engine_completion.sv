// Pending completions and their records

module engine_completion #(
  parameter int SLOTS      = 16,
  parameter int DEPTH      = 4,
  parameter int GEN_BITS   = 3,
  parameter int COUNT_BITS = 7,
  localparam int GENS      = 1 << GEN_BITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // job end from P7
  input  logic         done_valid,
  input  logic [5:0]   done_ctx,
  input  logic [31:0]  done_tag,
  input  logic [2:0]   done_code,
  input  logic [31:0]  done_decoded,
  input  logic [20:0]  done_free,
  input  logic [15:0]  done_record,
  input  logic [GEN_BITS-1:0] done_gen,
  output logic         queue_room,
  output logic         queue_not_full,
  output logic         queue_single,
  output logic [5:0]   queue_single_ctx,

  // what the window and the line table are doing
  input  logic [SLOTS-1:0] slot_busy,
  input  logic [SLOTS-1:0] slot_issued,
  input  logic [15:0]  line_held,
  input  logic [5:0]   line_ctx [16],
  input  logic [15:0]  line_taken,
  input  logic [COUNT_BITS-1:0] outstanding_next,
  input  logic         bresp_valid,
  output logic [15:0]  flush_lines,

  // jobs that wrote into a failed line
  input  logic         mark_valid,
  input  logic [5:0]   mark_ctx,
  input  logic [GENS-1:0] mark_gens,

  // record write through the window
  output logic         record_valid,
  output logic [19:0]  record_tag,
  output logic [1:0]   record_quarter,
  output logic [127:0] record_data,
  input  logic         record_accept,
  output logic [5:0]   record_ctx [2],
  input  logic [1:0]   record_blocked,

  output logic         queue_empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  localparam logic [1:0] PHASE_DRAIN = 2'd0;
  localparam logic [1:0] PHASE_LINES = 2'd1;
  localparam logic [1:0] PHASE_REPLY = 2'd2;
  localparam logic [1:0] PHASE_READY = 2'd3;

  logic [DEPTH-1:0]      valid;
  logic [1:0]            phase [DEPTH];
  logic [SLOTS-1:0]      drain [DEPTH];
  logic [15:0]           lines [DEPTH];
  logic [COUNT_BITS-1:0] replies [DEPTH];
  logic [2:0]            code [DEPTH];
  logic [5:0]            entry_ctx [DEPTH];
  logic [31:0]           entry_tag [DEPTH];
  logic [31:0]           entry_decoded [DEPTH];
  logic [20:0]           entry_free [DEPTH];
  logic [15:0]           entry_record [DEPTH];
  logic [GEN_BITS-1:0]   entry_gen [DEPTH];

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0]   count;
  logic [DEPTH-1:0]      capture;
  logic [15:0]           capture_lines [DEPTH];

  // P6 counts a job end still in P7 against the room
  assign queue_room  = (count + {{INDEX_BITS{1'b0}}, done_valid}) < (INDEX_BITS + 1)'(DEPTH);
  assign queue_empty    = count == '0;
  assign queue_not_full = count < (INDEX_BITS + 1)'(DEPTH);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic push_here;
    logic pop_here;
    logic marked;
    logic load_clk;

    assign push_here = done_valid & (tail == INDEX_BITS'(entry));
    assign pop_here  = record_accept & (head == INDEX_BITS'(entry));

    // lines of the context still held once every earlier window slot has issued
    assign capture[entry] = valid[entry] & (phase[entry] == PHASE_DRAIN) & (drain[entry] == '0);
    for (genvar line = 0; line < 16; line++) begin : g_capture
      assign capture_lines[entry][line] = capture[entry] & line_held[line] & (line_ctx[line] == entry_ctx[entry]);
    end

    // a failed write marks the job if it wrote into that line
    assign marked = mark_valid & valid[entry] & (entry_ctx[entry] == mark_ctx) & mark_gens[entry_gen[entry]];

    always_ff @(posedge clk) begin
      // The counts are reset too, because the synthesized load of replies reads its old value,
      // which a four-state simulation would otherwise keep unknown.
      if (!rst_n) begin
        valid[entry]   <= 1'b0;
        phase[entry]   <= PHASE_DRAIN;
        drain[entry]   <= '0;
        lines[entry]   <= '0;
        replies[entry] <= '0;
      end else if (push_here) begin
        valid[entry] <= 1'b1;
        phase[entry] <= PHASE_DRAIN;
        drain[entry] <= slot_busy & ~slot_issued;
        code[entry]  <= done_code;
      end else begin
        if (pop_here) begin
          valid[entry] <= 1'b0;
        end
        if (marked & (code[entry] == 3'd0)) begin
          code[entry] <= 3'd7;
        end
        case (phase[entry])
          PHASE_DRAIN: begin
            drain[entry] <= drain[entry] & ~slot_issued;
            if (capture[entry]) begin
              lines[entry] <= capture_lines[entry] & ~line_taken;
              phase[entry] <= PHASE_LINES;
            end
          end
          PHASE_LINES: begin
            lines[entry] <= lines[entry] & ~line_taken;
            if (lines[entry] == 16'd0) begin
              replies[entry] <= outstanding_next;
              phase[entry]   <= PHASE_REPLY;
            end
          end
          PHASE_REPLY: begin
            if (replies[entry] == '0) begin
              phase[entry] <= PHASE_READY;
            end else if (bresp_valid) begin
              replies[entry] <= replies[entry] - 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end

    clock_gate u_load_gate (
      .clk     (clk),
      .enable  (push_here),
      .scan_en (scan_en),
      .gclk    (load_clk)
    );

    logic [5:0]  ctx_q;
    logic [31:0] tag_q;
    logic [31:0] decoded_q;
    logic [20:0] free_q;
    logic [15:0] record_q;
    logic [GEN_BITS-1:0] gen_q;

    always_ff @(posedge load_clk) begin
      ctx_q     <= done_ctx;
      tag_q     <= done_tag;
      decoded_q <= done_decoded;
      free_q    <= done_free;
      record_q  <= done_record;
      gen_q     <= done_gen;
    end

    assign entry_ctx[entry]     = ctx_q;
    assign entry_tag[entry]     = tag_q;
    assign entry_decoded[entry] = decoded_q;
    assign entry_free[entry]    = free_q;
    assign entry_record[entry]  = record_q;
    assign entry_gen[entry]     = gen_q;
  end

  always_comb begin
    flush_lines = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      flush_lines = flush_lines | capture_lines[entry];
    end
  end

  // records leave in the order the jobs ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (done_valid) begin
        tail <= (tail == INDEX_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (record_accept) begin
        head <= (head == INDEX_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + {{INDEX_BITS{1'b0}}, done_valid} - {{INDEX_BITS{1'b0}}, record_accept};
    end
  end

  // A queue that is, or fills in this cycle, with one context's jobs. A job end in P7 counts,
  // because the context's next header may be picked in the next cycle.
  logic [DEPTH-1:0] same_ctx;
  logic             fills;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_same
    assign same_ctx[entry] = ~valid[entry] | (entry_ctx[entry] == entry_ctx[head]);
  end

  assign fills            = (count == (INDEX_BITS + 1)'(DEPTH))
                          | (done_valid & (count == (INDEX_BITS + 1)'(DEPTH - 1)) & (done_ctx == entry_ctx[head]));
  assign queue_single     = fills & (same_ctx == '1);
  assign queue_single_ctx = entry_ctx[head];

  // Register whether the head of the next cycle waits for an earlier record of its context. A
  // record that starts to block can only come from this queue, so the answer made a cycle early
  // is safe once the record taken in this cycle is added.
  logic [INDEX_BITS-1:0] head_after;
  logic                  blocked_q;

  assign head_after    = (head == INDEX_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign record_ctx[0] = entry_ctx[head];
  assign record_ctx[1] = entry_ctx[head_after];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_q <= 1'b0;
    end else if (record_accept) begin
      blocked_q <= record_blocked[1] | (entry_ctx[head_after] == entry_ctx[head]);
    end else begin
      blocked_q <= record_blocked[0];
    end
  end

  assign record_valid   = valid[head] & (phase[head] == PHASE_READY) & ~blocked_q;
  assign record_tag     = {entry_ctx[head], entry_record[head][15:2]};
  assign record_quarter = entry_record[head][1:0];
  assign record_data    = {11'd0, entry_free[head], entry_decoded[head], 24'd0, 1'b0, code[head], 4'b0001, entry_tag[head]};

endmodule
