// Decode engine partition

module deser_engine #(
  parameter int HAZARD_SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         cfg_enable,
  input  logic         cfg_cache_clear,
  output logic         stat_idle,
  output logic         stat_job_done,
  output logic         stat_job_error,

  input  logic         in_valid,
  input  logic [5:0]   in_ctx,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_first,
  input  logic         in_last,
  output logic         in_ready,
  output logic [63:0]  in_ctx_full,

  output logic         desc_req_valid,
  output logic [8:0]   desc_req_row,
  input  logic         desc_req_ack,
  input  logic         desc_resp_valid,
  input  logic         desc_resp_half,
  input  logic [63:0]  desc_resp_data,

  input  logic [1:0]   wc_pair,
  output logic         wc_wr_valid,
  output logic [3:0]   wc_wr_line,
  output logic [1:0]   wc_wr_slot,
  output logic [127:0] wc_wr_data,
  output logic [15:0]  wc_wr_mask,
  output logic         wc_evict_valid,
  output logic [3:0]   wc_evict_line,
  output logic [19:0]  wc_evict_tag,
  output logic [63:0]  wc_evict_mask,
  input  logic         wc_evict_ready,
  input  logic         wc_evict_done,
  input  logic [3:0]   wc_evict_done_line,
  input  logic         wc_bresp_valid,
  input  logic         wc_bresp_err,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail
);

  localparam int SLOT_BITS = $clog2(HAZARD_SLOTS);

  // A context has at most QUEUE_DEPTH open jobs, running or ending, because it starts no job while
  // the queue is full of its own, and its job generation number tells them apart. Evictions wait
  // for their responses in a FIFO of EVICT_DEPTH entries, which covers the bench's write latency.
  localparam int QUEUE_DEPTH = 8;
  localparam int GEN_BITS    = $clog2(QUEUE_DEPTH);
  localparam int GENS        = 1 << GEN_BITS;
  localparam int EVICT_DEPTH = 80;
  localparam int COUNT_BITS  = $clog2(EVICT_DEPTH + 1);

  logic        bist_en;
  logic        bist_we;
  logic        bist_re;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_expect;
  logic [7:0]  bist_mismatch;

  logic        beat_wen;
  logic [6:0]  beat_waddr;
  logic        beat_ren;
  logic [6:0]  beat_raddr_lo;
  logic [6:0]  beat_raddr_hi;
  logic [63:0] beat_rdata_lo;
  logic [63:0] beat_rdata_hi;

  logic         parse_wen;
  logic [5:0]   parse_waddr;
  logic [127:0] parse_wdata;
  logic         parse_ren;
  logic [5:0]   parse_raddr;
  logic [127:0] parse_rdata;

  logic        cache_ce [2];
  logic        cache_we [2];
  logic [7:0]  cache_addr;
  logic [63:0] cache_wdata;
  logic [63:0] cache_rdata [2];

  logic        stack_ce [2];
  logic        stack_we [2];
  logic [7:0]  stack_addr [2];
  logic [63:0] stack_wdata [2];
  logic [63:0] stack_rdata [2];

  // scheduler and beat buffer
  logic        hold;
  logic        pick_valid;
  logic [5:0]  pick_ctx;
  logic [63:0] pick_select;
  logic [3:0]  pick_mode;
  logic [6:0]  pick_head;
  logic [6:0]  pick_next;
  logic [4:0]  pick_pos;
  logic        pick_next_present;
  logic [63:0] ctx_has_one;
  logic [63:0] ctx_has_two;
  logic [63:0] ctx_low_half;
  logic [63:0] ctx_tail_last;
  logic [63:0] ctx_crowded_next;
  logic [63:0] ctx_begun;
  logic        buffer_empty;
  logic        decode_idle;
  logic [6:0]  p1_head;
  logic [6:0]  p1_next;
  logic        p1_head_last;
  logic [3:0]  p1_head_bytes;
  logic        p1_next_last;
  logic [3:0]  p1_next_bytes;

  // pipeline results
  logic        finish_valid;
  logic [5:0]  finish_ctx;
  logic        finish_commit;
  logic        finish_replay;
  logic        finish_wait;
  logic [3:0]  finish_mode;
  logic        finish_job_start;
  logic        finish_write_error;
  logic [4:0]  finish_pos;
  logic        finish_free;
  logic [6:0]  finish_head;
  logic [5:0]  ahead_ctx;
  logic        miss_valid;
  logic [8:0]  miss_row;
  logic [6:0]  stage_valid;

  // descriptor cache
  logic        lookup_valid;
  logic [10:0] lookup_index;
  logic        lookup_hit;
  logic [31:0] lookup_descriptor;
  logic        refill_release;
  logic        refill_write_pending;
  logic        cache_clearing;
  logic        refill_idle;
  logic        refill_hold;

  // window, lines and completions
  logic [HAZARD_SLOTS-1:0] slot_busy;
  logic [HAZARD_SLOTS-1:0] slot_issued;
  logic                    enter_valid;
  logic [SLOT_BITS-1:0]    enter_slot;
  logic [19:0]             enter_tag;
  logic [1:0]              enter_quarter;
  logic [127:0]            enter_data;
  logic [15:0]             enter_mask;
  logic                    enter_record;
  logic                    enter_string;
  logic [15:0]             flush_lines;
  logic [15:0]             line_held;
  logic [5:0]              line_ctx [16];
  logic [15:0]             line_taken;
  logic [COUNT_BITS-1:0]   outstanding_next;
  logic [GEN_BITS-1:0]     finish_gen;
  logic                    mark_valid;
  logic [5:0]              mark_ctx;
  logic [GENS-1:0]         mark_gens;
  logic                    window_idle;
  logic                    queue_room;
  logic                    queue_not_full;
  logic                    queue_empty;
  logic                    queue_single;
  logic [5:0]              queue_single_ctx;
  logic                    record_valid;
  logic [19:0]             record_tag;
  logic [1:0]              record_quarter;
  logic [127:0]            record_data;
  logic                    record_accept;
  logic [5:0]              record_ctx [2];
  logic [1:0]              record_blocked;
  logic                    done_valid;
  logic [5:0]              done_ctx;
  logic [31:0]             done_tag;
  logic [2:0]              done_code;
  logic [31:0]             done_decoded;
  logic [20:0]             done_free;
  logic [15:0]             done_record;

  // hold the scan outputs low until the chains are stitched
  assign scan_out = '0;

  // The reset port arrives late in the cycle, so it loads one register and every other
  // register is reset from that copy, an edge later. Each ready and valid output is gated by a
  // second register that falls with the copy, so the output falls at the first edge after the
  // port asserts, as a register reset from the port would, and stays low while the logic behind
  // it is in reset. Gating with the port itself would make a path from port to port that cannot
  // fit the two budgets. The second register takes the port and the copy, so that synthesis
  // keeps it apart from the copy and the outputs stay off the reset tree.
  logic local_rst_n;
  logic ports_open;
  logic in_ready_q;
  logic desc_req_valid_q;
  logic wc_wr_valid_q;
  logic wc_evict_valid_q;
  logic stat_job_done_q;
  logic stat_job_error_q;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
    ports_open  <= rst_n & local_rst_n;
  end

  assign in_ready       = in_ready_q & ports_open;
  assign desc_req_valid = desc_req_valid_q & ports_open;
  assign wc_wr_valid    = wc_wr_valid_q & ports_open;
  assign wc_evict_valid = wc_evict_valid_q & ports_open;
  assign stat_job_done  = stat_job_done_q & ports_open;
  assign stat_job_error = stat_job_error_q & ports_open;

  // Register every input from the top before any logic, because each arrives late in the
  // cycle. A quarter is taken into the beat buffer one cycle after it is presented. The lane
  // pair advances by one every cycle, so the window chooses for the pair two cycles ahead from a
  // copy of the input taken one cycle early, which follows the input whatever its phase.
  logic         enable_q;
  logic         cache_clear_q;
  logic [1:0]   pair_ahead;
  logic         evict_done_q;
  logic [3:0]   evict_done_line_q;
  logic         bresp_valid_q;
  logic         bresp_err_q;
  logic         quarter_valid;
  logic [5:0]   quarter_ctx;
  logic [127:0] quarter_data;
  logic [4:0]   quarter_bytes;
  logic         quarter_last;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      enable_q      <= 1'b0;
      cache_clear_q <= 1'b0;
      evict_done_q  <= 1'b0;
      bresp_valid_q <= 1'b0;
      quarter_valid <= 1'b0;
    end else begin
      enable_q      <= cfg_enable;
      cache_clear_q <= cfg_cache_clear;
      evict_done_q  <= wc_evict_done;
      bresp_valid_q <= wc_bresp_valid;
      quarter_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_ahead        <= wc_pair + 2'd3;
    evict_done_line_q <= wc_evict_done_line;
    bresp_err_q       <= wc_bresp_err;
    quarter_ctx       <= in_ctx;
    quarter_data      <= in_data;
    quarter_bytes     <= in_bytes;
    quarter_last      <= in_last;
  end

  // Leave P0 empty when a cache write needs a free stage, or when a completion record has found
  // no operation without a write for 16 cycles. The count alone stands for the waiting record, so
  // that the pick does not wait for the queue head to be formed.
  logic [4:0] record_wait;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      record_wait <= 5'd0;
    end else if (~record_valid | record_accept) begin
      record_wait <= 5'd0;
    end else if (~record_wait[4]) begin
      record_wait <= record_wait + 5'd1;
    end
  end

  assign hold = cache_clearing
              | (refill_write_pending & stage_valid[0] & stage_valid[1])
              | (record_wait[4] & (stage_valid[4:0] == 5'b11111));

  engine_scheduler #(
    .GEN_BITS (GEN_BITS)
  ) u_scheduler (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .scan_en            (scan_en),
    .cfg_enable         (enable_q),
    .hold               (hold),
    .completion_room    (queue_not_full),
    .queue_single       (queue_single),
    .queue_single_ctx   (queue_single_ctx),
    .ctx_has_one        (ctx_has_one),
    .ctx_has_two        (ctx_has_two),
    .ctx_low_half       (ctx_low_half),
    .ctx_tail_last      (ctx_tail_last),
    .ctx_crowded_next   (ctx_crowded_next),
    .pick_valid         (pick_valid),
    .pick_ctx           (pick_ctx),
    .pick_select        (pick_select),
    .pick_mode          (pick_mode),
    .finish_valid       (finish_valid),
    .finish_ctx         (finish_ctx),
    .finish_commit      (finish_commit),
    .finish_replay      (finish_replay),
    .finish_wait        (finish_wait),
    .finish_mode        (finish_mode),
    .finish_job_start   (finish_job_start),
    .finish_write_error (finish_write_error),
    .finish_gen         (finish_gen),
    .refill_release     (refill_release),
    .refill_hold        (refill_hold),
    .mark_valid         (mark_valid),
    .mark_ctx           (mark_ctx),
    .mark_gens          (mark_gens),
    .ctx_begun          (ctx_begun),
    .decode_idle        (decode_idle)
  );

  engine_beat_buffer u_beat_buffer (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .bist_busy         (bist_en | bist_start),
    .cfg_enable        (enable_q),
    .in_valid          (quarter_valid),
    .in_ctx            (quarter_ctx),
    .in_bytes          (quarter_bytes),
    .in_last           (quarter_last),
    .in_ready          (in_ready_q),
    .in_ctx_full       (in_ctx_full),
    .ctx_begun         (ctx_begun),
    .beat_wen          (beat_wen),
    .beat_waddr        (beat_waddr),
    .pick_select       (pick_select),
    .pick_head         (pick_head),
    .pick_next         (pick_next),
    .pick_pos          (pick_pos),
    .pick_next_present (pick_next_present),
    .beat_raddr_lo     (beat_raddr_lo),
    .beat_raddr_hi     (beat_raddr_hi),
    .p1_head           (p1_head),
    .p1_next           (p1_next),
    .p1_head_last      (p1_head_last),
    .p1_head_bytes     (p1_head_bytes),
    .p1_next_last      (p1_next_last),
    .p1_next_bytes     (p1_next_bytes),
    .commit_valid      (finish_commit),
    .commit_ctx        (finish_ctx),
    .commit_pos        (finish_pos),
    .commit_free       (finish_free),
    .commit_head       (finish_head),
    .ahead_ctx         (ahead_ctx),
    .ctx_has_one       (ctx_has_one),
    .ctx_has_two       (ctx_has_two),
    .ctx_low_half      (ctx_low_half),
    .ctx_tail_last     (ctx_tail_last),
    .ctx_crowded_next  (ctx_crowded_next),
    .buffer_empty      (buffer_empty)
  );

  assign beat_ren    = pick_valid;

  engine_pipeline #(
    .HAZARD_SLOTS (HAZARD_SLOTS)
  ) u_pipeline (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .pick_valid        (pick_valid),
    .pick_ctx          (pick_ctx),
    .pick_mode         (pick_mode),
    .pick_pos          (pick_pos),
    .pick_head         (pick_head),
    .pick_next         (pick_next),
    .pick_next_present (pick_next_present),
    .beat_rdata_lo     (beat_rdata_lo),
    .beat_rdata_hi     (beat_rdata_hi),
    .parse_ren         (parse_ren),
    .parse_raddr       (parse_raddr),
    .parse_rdata       (parse_rdata),
    .p1_head           (p1_head),
    .p1_next           (p1_next),
    .p1_head_last      (p1_head_last),
    .p1_head_bytes     (p1_head_bytes),
    .p1_next_last      (p1_next_last),
    .p1_next_bytes     (p1_next_bytes),
    .parse_wen         (parse_wen),
    .parse_waddr       (parse_waddr),
    .parse_wdata       (parse_wdata),
    .stack_ce          (stack_ce),
    .stack_we          (stack_we),
    .stack_addr        (stack_addr),
    .stack_wdata       (stack_wdata),
    .stack_rdata       (stack_rdata),
    .lookup_valid      (lookup_valid),
    .lookup_index      (lookup_index),
    .lookup_hit        (lookup_hit),
    .lookup_descriptor (lookup_descriptor),
    .window_busy       (slot_busy),
    .enter_valid       (enter_valid),
    .enter_slot        (enter_slot),
    .enter_tag         (enter_tag),
    .enter_quarter     (enter_quarter),
    .enter_data        (enter_data),
    .enter_mask        (enter_mask),
    .enter_record      (enter_record),
    .enter_string      (enter_string),
    .queue_room        (queue_room),
    .record_valid      (record_valid),
    .record_tag        (record_tag),
    .record_quarter    (record_quarter),
    .record_data       (record_data),
    .record_accept     (record_accept),
    .done_valid        (done_valid),
    .done_ctx          (done_ctx),
    .done_tag          (done_tag),
    .done_code         (done_code),
    .done_decoded      (done_decoded),
    .done_free         (done_free),
    .done_record       (done_record),
    .done_write_error  (finish_write_error),
    .finish_valid      (finish_valid),
    .finish_ctx        (finish_ctx),
    .finish_commit     (finish_commit),
    .finish_replay     (finish_replay),
    .finish_wait       (finish_wait),
    .finish_mode       (finish_mode),
    .finish_job_start  (finish_job_start),
    .finish_pos        (finish_pos),
    .finish_free       (finish_free),
    .finish_head       (finish_head),
    .ahead_ctx         (ahead_ctx),
    .miss_valid        (miss_valid),
    .miss_row          (miss_row),
    .stage_valid       (stage_valid)
  );

  engine_desc_cache u_desc_cache (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .cfg_cache_clear   (cache_clear_q),
    .bist_en           (bist_en),
    .lookup_valid      (lookup_valid),
    .lookup_index      (lookup_index),
    .lookup_hit        (lookup_hit),
    .lookup_descriptor (lookup_descriptor),
    .way_ce            (cache_ce),
    .way_we            (cache_we),
    .way_addr          (cache_addr),
    .way_wdata         (cache_wdata),
    .way_rdata         (cache_rdata),
    .miss_valid        (miss_valid),
    .miss_row          (miss_row),
    .refill_hold       (refill_hold),
    .desc_req_valid    (desc_req_valid_q),
    .desc_req_row      (desc_req_row),
    .desc_req_ack      (desc_req_ack),
    .desc_resp_valid   (desc_resp_valid),
    .desc_resp_half    (desc_resp_half),
    .desc_resp_data    (desc_resp_data),
    .refill_release    (refill_release),
    .write_pending     (refill_write_pending),
    .clearing          (cache_clearing),
    .refill_idle       (refill_idle)
  );

  engine_hazard_window #(
    .SLOTS       (HAZARD_SLOTS),
    .GEN_BITS    (GEN_BITS),
    .EVICT_DEPTH (EVICT_DEPTH)
  ) u_window (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .scan_en            (scan_en),
    .enter_valid        (enter_valid),
    .enter_slot         (enter_slot),
    .enter_tag          (enter_tag),
    .enter_quarter      (enter_quarter),
    .enter_data         (enter_data),
    .enter_mask         (enter_mask),
    .enter_record       (enter_record),
    .enter_gen          (finish_gen),
    .enter_string       (enter_string),
    .slot_busy          (slot_busy),
    .slot_issued        (slot_issued),
    .flush_ctx_valid    (done_valid),
    .flush_ctx          (done_ctx),
    .flush_lines        (flush_lines),
    .line_held          (line_held),
    .line_ctx           (line_ctx),
    .line_taken         (line_taken),
    .outstanding_next   (outstanding_next),
    .choose_pair        (pair_ahead),
    .wc_wr_valid        (wc_wr_valid_q),
    .wc_wr_line         (wc_wr_line),
    .wc_wr_slot         (wc_wr_slot),
    .wc_wr_data         (wc_wr_data),
    .wc_wr_mask         (wc_wr_mask),
    .wc_evict_valid     (wc_evict_valid_q),
    .wc_evict_line      (wc_evict_line),
    .wc_evict_tag       (wc_evict_tag),
    .wc_evict_mask      (wc_evict_mask),
    .wc_evict_ready     (wc_evict_ready),
    .wc_evict_done      (evict_done_q),
    .wc_evict_done_line (evict_done_line_q),
    .wc_bresp_valid     (bresp_valid_q),
    .wc_bresp_err       (bresp_err_q),
    .mark_valid         (mark_valid),
    .mark_ctx           (mark_ctx),
    .mark_gens          (mark_gens),
    .record_ctx         (record_ctx),
    .record_blocked     (record_blocked),
    .stat_job_done      (stat_job_done_q),
    .stat_job_error     (stat_job_error_q),
    .window_idle        (window_idle)
  );

  engine_completion #(
    .SLOTS      (HAZARD_SLOTS),
    .DEPTH      (QUEUE_DEPTH),
    .GEN_BITS   (GEN_BITS),
    .COUNT_BITS (COUNT_BITS)
  ) u_completion (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .done_valid       (done_valid),
    .done_ctx         (done_ctx),
    .done_tag         (done_tag),
    .done_code        (done_code),
    .done_decoded     (done_decoded),
    .done_free        (done_free),
    .done_record      (done_record),
    .done_gen         (finish_gen),
    .queue_room       (queue_room),
    .queue_not_full   (queue_not_full),
    .queue_single     (queue_single),
    .queue_single_ctx (queue_single_ctx),
    .slot_busy        (slot_busy),
    .slot_issued      (slot_issued),
    .line_held        (line_held),
    .line_ctx         (line_ctx),
    .line_taken       (line_taken),
    .outstanding_next (outstanding_next),
    .bresp_valid      (bresp_valid_q),
    .flush_lines      (flush_lines),
    .mark_valid       (mark_valid),
    .mark_ctx         (mark_ctx),
    .mark_gens        (mark_gens),
    .record_valid     (record_valid),
    .record_tag       (record_tag),
    .record_quarter   (record_quarter),
    .record_data      (record_data),
    .record_accept    (record_accept),
    .record_ctx       (record_ctx),
    .record_blocked   (record_blocked),
    .queue_empty      (queue_empty)
  );

  // Idle as the register map defines it. A context is inside a message exactly while it holds a
  // slot or its mode is not the header mode, and a quarter in the input register counts as held.
  // The pipeline and refill terms never decide the value, because an operation or a refill
  // belongs to such a context. The cache sweep is not counted.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= decode_idle & buffer_empty & ~quarter_valid & window_idle & queue_empty
                 & refill_idle & (stage_valid == 7'd0) & ~enter_valid;
    end
  end

  // parse state, macros 0 and 1
  regfile_64x64 u_parse_lo (
    .clk           (clk),
    .wen           (parse_wen),
    .waddr         (parse_waddr),
    .wdata         (parse_wdata[63:0]),
    .wmask         ({64{1'b1}}),
    .ren           (parse_ren),
    .raddr         (parse_raddr),
    .rdata         (parse_rdata[63:0]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  regfile_64x64 u_parse_hi (
    .clk           (clk),
    .wen           (parse_wen),
    .waddr         (parse_waddr),
    .wdata         (parse_wdata[127:64]),
    .wmask         ({64{1'b1}}),
    .ren           (parse_ren),
    .raddr         (parse_raddr),
    .rdata         (parse_rdata[127:64]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  // beat buffer, macros 2 and 3
  regfile_128x64 u_beat_lo (
    .clk           (clk),
    .wen           (beat_wen),
    .waddr         (beat_waddr),
    .wdata         (quarter_data[63:0]),
    .wmask         ({64{1'b1}}),
    .ren           (beat_ren),
    .raddr         (beat_raddr_lo),
    .rdata         (beat_rdata_lo),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[2])
  );

  regfile_128x64 u_beat_hi (
    .clk           (clk),
    .wen           (beat_wen),
    .waddr         (beat_waddr),
    .wdata         (quarter_data[127:64]),
    .wmask         ({64{1'b1}}),
    .ren           (beat_ren),
    .raddr         (beat_raddr_hi),
    .rdata         (beat_rdata_hi),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[3])
  );

  // descriptor cache ways, macros 4 and 5
  for (genvar way = 0; way < 2; way++) begin : g_cache
    ram_256x64 u_way (
      .clk           (clk),
      .ce            (cache_ce[way]),
      .we            (cache_we[way]),
      .addr          (cache_addr),
      .wdata         (cache_wdata),
      .rdata         (cache_rdata[way]),
      .bist_en       (bist_en),
      .bist_we       (bist_we),
      .bist_re       (bist_re),
      .bist_addr     (bist_addr),
      .bist_data     (bist_data),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[4 + way])
    );
  end

  // submessage stack, even and odd levels, macros 6 and 7
  for (genvar bank = 0; bank < 2; bank++) begin : g_stack
    ram_256x64 u_bank (
      .clk           (clk),
      .ce            (stack_ce[bank]),
      .we            (stack_we[bank]),
      .addr          (stack_addr[bank]),
      .wdata         (stack_wdata[bank]),
      .rdata         (stack_rdata[bank]),
      .bist_en       (bist_en),
      .bist_we       (bist_we),
      .bist_re       (bist_re),
      .bist_addr     (bist_addr),
      .bist_data     (bist_data),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[6 + bank])
    );
  end

  // memory BIST
  mbist_controller #(
    .MACROS (8)
  ) u_bist (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .start       (bist_start),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .mismatch    (bist_mismatch),
    .done        (bist_done),
    .fail        (bist_fail)
  );

endmodule
