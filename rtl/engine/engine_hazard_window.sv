// Hazard window, write-combining line table and evictions

module engine_hazard_window #(
  parameter int SLOTS       = 16,
  parameter int GEN_BITS    = 3,
  parameter int EVICT_DEPTH = 80,
  localparam int GENS       = 1 << GEN_BITS,
  localparam int COUNT_BITS = $clog2(EVICT_DEPTH + 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // committed writes from P7
  input  logic         enter_valid,
  input  logic [$clog2(SLOTS)-1:0] enter_slot,
  input  logic [19:0]  enter_tag,
  input  logic [1:0]   enter_quarter,
  input  logic [127:0] enter_data,
  input  logic [15:0]  enter_mask,
  input  logic         enter_record,
  input  logic [GEN_BITS-1:0] enter_gen,
  input  logic         enter_string,
  output logic [SLOTS-1:0] slot_busy,
  output logic [SLOTS-1:0] slot_issued,

  // lines to flush: a finished job's context, or lines a completion waits for
  input  logic         flush_ctx_valid,
  input  logic [5:0]   flush_ctx,
  input  logic [15:0]  flush_lines,
  output logic [15:0]  line_held,
  output logic [5:0]   line_ctx [16],
  output logic [15:0]  line_taken,
  output logic [COUNT_BITS-1:0] outstanding_next,

  // lane-pair writes
  input  logic [1:0]   choose_pair,
  output logic         wc_wr_valid,
  output logic [3:0]   wc_wr_line,
  output logic [1:0]   wc_wr_slot,
  output logic [127:0] wc_wr_data,
  output logic [15:0]  wc_wr_mask,

  // evictions and write responses
  output logic         wc_evict_valid,
  output logic [3:0]   wc_evict_line,
  output logic [19:0]  wc_evict_tag,
  output logic [63:0]  wc_evict_mask,
  input  logic         wc_evict_ready,
  input  logic         wc_evict_done,
  input  logic [3:0]   wc_evict_done_line,
  input  logic         wc_bresp_valid,
  input  logic         wc_bresp_err,

  // jobs that wrote into a line whose write failed
  output logic         mark_valid,
  output logic [5:0]   mark_ctx,
  output logic [GENS-1:0] mark_gens,

  // completion records: one per line, reported when their own write is answered
  input  logic [5:0]   record_ctx [2],
  output logic [1:0]   record_blocked,
  output logic         stat_job_done,
  output logic         stat_job_error,

  output logic         window_idle
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // number of the line in a one-hot set of at most one line
  function automatic logic [3:0] line_number(input logic [15:0] onehot);
    line_number = {(onehot & 16'hff00) != '0, (onehot & 16'hf0f0) != '0,
                   (onehot & 16'hcccc) != '0, (onehot & 16'haaaa) != '0};
  endfunction

  localparam logic [1:0] LINE_FREE    = 2'd0;
  localparam logic [1:0] LINE_HELD    = 2'd1;
  localparam logic [1:0] LINE_ASKED   = 2'd2;
  localparam logic [1:0] LINE_EVICTED = 2'd3;

  // slot state
  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] bound;
  logic [SLOTS-1:0] blocked;
  logic [3:0]       slot_line [SLOTS];
  logic [1:0]       slot_pair [SLOTS];
  logic [SLOTS-1:0] older [SLOTS];
  logic [SLOTS-1:0] enter_onehot;

  // slot contents, loaded once on entry
  logic [19:0]      slot_tag [SLOTS];
  logic [1:0]       slot_quarter [SLOTS];
  logic [127:0]     slot_data [SLOTS];
  logic [15:0]      slot_mask [SLOTS];
  logic [SLOTS-1:0] slot_record;
  logic [GEN_BITS-1:0] slot_gen [SLOTS];
  logic [SLOTS-1:0] slot_string;

  // line state
  // Entries written through their own clock gates are packed, so that
  // every reader takes them as registers rather than a memory
  logic [1:0]  line_state [16];
  logic [15:0][19:0] line_tag;
  logic [15:0][63:0] line_mask;
  logic [15:0] line_flush;
  logic [15:0] line_plain;
  logic [15:0] line_record;
  logic [15:0] line_record_bad;
  logic [15:0] line_free;
  logic [15:0] line_pending;
  logic [15:0][GENS-1:0] line_gens;
  logic [COUNT_BITS-1:0] outstanding;

  // Issue takes two cycles. The choice is made from registered state for the lane pair two
  // cycles ahead (choose_pair), and the next cycle reads the chosen slot, updates the slot and
  // line state and loads the write register. The slot in its second cycle is left out of the
  // next choice. A choice that needs a line is not made while the previous one takes a line, so
  // that two slots of one tag never take two lines and the free line chosen stays free.
  logic [15:0]      line_free_next;
  logic [3:0]       free_by_residue;
  logic [3:0]       free_by_residue_next;
  logic [15:0]      lowest_free;
  logic [15:0]      lowest_free_next;
  logic [3:0]       free_for_quarter;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] needs_line;
  logic [SLOTS-1:0] selected;
  logic [3:0]       alloc_residue;
  logic             selected_alloc;
  logic [SLOTS-1:0] waiting_for_line;
  logic [3:0]       slot_residue [SLOTS];
  logic [SLOTS-1:0] chosen;
  logic             issue;
  logic             alloc;
  logic [15:0]      alloc_onehot;
  logic [15:0]      done_onehot;

  // Find the lowest free line of each residue one cycle ahead, from the next line state. A line
  // frees on its eviction answer and is taken only by the allocation register.
  assign line_free_next = done_onehot | (line_free & ~alloc_onehot);

  for (genvar residue = 0; residue < 4; residue++) begin : g_residue
    assign free_by_residue_next[residue] = line_free_next[residue] | line_free_next[residue + 4]
                                         | line_free_next[residue + 8] | line_free_next[residue + 12];
    for (genvar rank = 0; rank < 4; rank++) begin : g_lowest
      localparam int LINE = 4 * rank + residue;
      assign lowest_free_next[LINE] = line_free_next[LINE]
                                    & ((line_free_next & ((16'd1 << LINE) - 16'd1) & (16'h1111 << residue)) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_by_residue <= '1;
      lowest_free     <= 16'h000f;
    end else begin
      free_by_residue <= free_by_residue_next;
      lowest_free     <= lowest_free_next;
    end
  end

  // whether a line is free for a slot of each quarter, for the pair two cycles ahead
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    assign free_for_quarter[quarter] = free_by_residue[2'(choose_pair - 2'(quarter))];
  end

  // eligible slots for the pair two cycles ahead
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_eligible
    logic [1:0] residue;
    assign residue = choose_pair - slot_quarter[slot];
    for (genvar value = 0; value < 4; value++) begin : g_value
      assign slot_residue[slot][value] = residue == 2'(value);
    end
    assign waiting_for_line[slot] = valid[slot] & ~bound[slot] & ~blocked[slot];
    assign needs_line[slot] = waiting_for_line[slot] & free_for_quarter[slot_quarter[slot]] & ~alloc;
    assign eligible[slot]   = ((valid[slot] & bound[slot] & (slot_pair[slot] == choose_pair)) | needs_line[slot]) & ~chosen[slot];
  end

  // Keep one age bit per pair of slots, set when the lower slot enters and cleared when the
  // higher one does. A new slot is younger than every slot already in the window, and a pair
  // with an empty slot is never compared, because only valid slots are eligible.
  for (genvar low = 0; low < SLOTS; low++) begin : g_age
    for (genvar high = low + 1; high < SLOTS; high++) begin : g_pair
      logic high_older;

      always_ff @(posedge clk) begin
        if (enter_onehot[low]) begin
          high_older <= 1'b1;
        end else if (enter_onehot[high]) begin
          high_older <= 1'b0;
        end
      end

      assign older[low][high] = high_older;
      assign older[high][low] = ~high_older;
    end
    assign older[low][low] = 1'b0;
  end

  // oldest eligible slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_oldest
    assign selected[slot] = eligible[slot] & ((eligible & older[slot]) == '0);
  end

  // residue of a chosen slot that needs a line, one-hot
  always_comb begin
    alloc_residue = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      alloc_residue = alloc_residue | (slot_residue[slot] & {4{selected[slot] & ~bound[slot]}});
    end
  end

  assign selected_alloc = (selected & ~bound) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen       <= '0;
      issue        <= 1'b0;
      alloc        <= 1'b0;
      alloc_onehot <= '0;
    end else begin
      chosen       <= selected;
      issue        <= selected != '0;
      alloc        <= selected_alloc;
      alloc_onehot <= lowest_free & {4{alloc_residue}};
    end
  end

  assign slot_issued = chosen;

  // fields of the chosen slot
  logic [19:0]  issue_tag;
  logic [1:0]   issue_quarter;
  logic [127:0] issue_data;
  logic [15:0]  issue_mask;
  logic         issue_record;
  logic [3:0]   issue_bound_line;
  logic [GEN_BITS-1:0] issue_gen;
  logic         issue_string;

  always_comb begin
    issue_tag        = '0;
    issue_quarter    = '0;
    issue_data       = '0;
    issue_mask       = '0;
    issue_record     = 1'b0;
    issue_bound_line = '0;
    issue_gen        = '0;
    issue_string     = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      issue_tag        = issue_tag | (slot_tag[slot] & {20{chosen[slot]}});
      issue_quarter    = issue_quarter | (slot_quarter[slot] & {2{chosen[slot]}});
      issue_data       = issue_data | (slot_data[slot] & {128{chosen[slot]}});
      issue_mask       = issue_mask | (slot_mask[slot] & {16{chosen[slot]}});
      issue_record     = issue_record | (slot_record[slot] & chosen[slot]);
      issue_bound_line = issue_bound_line | (slot_line[slot] & {4{chosen[slot]}});
      issue_gen        = issue_gen | (slot_gen[slot] & {GEN_BITS{chosen[slot]}});
      issue_string     = issue_string | (slot_string[slot] & chosen[slot]);
    end
  end

  // a slot without a line takes the free line chosen with it
  logic [3:0]  alloc_line;
  logic [15:0] issue_line;
  logic [3:0]  issue_line_index;

  assign alloc_line       = line_number(alloc_onehot);
  assign issue_line_index = alloc ? alloc_line : issue_bound_line;

  for (genvar line = 0; line < 16; line++) begin : g_issue_line
    assign issue_line[line] = issue_line_index == 4'(line);
  end

  // registered lane-pair write
  logic write_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wc_wr_valid <= 1'b0;
    end else begin
      wc_wr_valid <= issue;
    end
  end

  always_ff @(posedge write_clk) begin
    wc_wr_line <= issue_line_index;
    wc_wr_slot <= issue_quarter;
    wc_wr_data <= issue_data;
    wc_wr_mask <= issue_mask;
  end

  // eviction choice
  logic        request_free;
  logic [15:0] offer;
  logic [3:0]  offer_index;
  logic        offer_conflict;
  logic        load_q;
  logic        fifo_full;
  logic [15:0] candidate;
  logic [15:0] urgent;
  logic        pressure;
  logic [31:0] evict_order;
  logic        evict_found;
  logic [4:0]  evict_order_index;
  logic [3:0]  evict_index;
  logic [15:0] evict_onehot;
  logic [3:0]  evict_pointer;
  logic [15:0] after_pointer;

  for (genvar line = 0; line < 16; line++) begin : g_pending
    logic [SLOTS-1:0] users;
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_user
      assign users[slot] = valid[slot] & bound[slot] & (slot_line[slot] == 4'(line));
    end
    assign line_pending[line] = users != '0;
    assign line_free[line]    = line_state[line] == LINE_FREE;
    assign candidate[line]    = (line_state[line] == LINE_HELD) & ~line_pending[line];
    assign urgent[line]       = candidate[line] & (line_flush[line] | (line_mask[line] == '1));
    if (line == 15) begin : g_top_line
      assign after_pointer[line] = 1'b1;
    end else begin : g_other_line
      assign after_pointer[line] = evict_pointer <= 4'(line);
    end
    assign done_onehot[line]  = wc_evict_done & (wc_evict_done_line == 4'(line));
  end

  // Evict full and finished lines first. Others go only while a write waits for a line, and then
  // lines that hold object fields go before string lines, which their context writes again soon.
  logic [15:0] choice;

  // The next line to offer is chosen a cycle ahead into a register, leaving out the line in that
  // register, and loads into the eviction registers when it is still a candidate. The top's
  // ready only decides whether it loads, so offers can follow each other every cycle. An offer
  // waits while a write enters for the same line, which then stays held for it.
  assign request_free = (~wc_evict_valid | wc_evict_ready) & ~fifo_full & ~offer_conflict;
  assign pressure     = (waiting_for_line != '0) & (line_free == '0);
  assign choice       = (urgent != '0) ? urgent & ~offer
                      : ((candidate & ~line_plain & ~offer) != '0) ? candidate & ~line_plain & ~offer
                      : candidate & ~offer;
  assign evict_order  = {choice, choice & after_pointer};

  engine_find_first #(
    .WIDTH (32)
  ) u_evict (
    .request (evict_order),
    .found   (evict_found),
    .index   (evict_order_index)
  );

  assign evict_index = evict_order_index[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= '0;
    end else begin
      for (int line = 0; line < 16; line++) begin
        offer[line] <= evict_found & ((urgent != '0) | pressure) & (evict_index == 4'(line));
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_index <= evict_index;
  end

  for (genvar line = 0; line < 16; line++) begin : g_evict_onehot
    assign evict_onehot[line] = request_free & offer[line] & candidate[line];
  end

  logic evict_clk;
  logic evict_load;
  assign evict_load = evict_onehot != '0;

  clock_gate u_evict_gate (
    .clk     (clk),
    .enable  (evict_load),
    .scan_en (scan_en),
    .gclk    (evict_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wc_evict_valid <= 1'b0;
      evict_pointer  <= 4'd0;
    end else begin
      if (evict_load) begin
        wc_evict_valid <= 1'b1;
        evict_pointer  <= offer_index + 4'd1;
      end else if (wc_evict_ready) begin
        wc_evict_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge evict_clk) begin
    wc_evict_line <= offer_index;
    wc_evict_tag  <= line_tag[offer_index];
    wc_evict_mask <= line_mask[offer_index];
  end

  // note a taken offer one cycle later, to keep the top's ready off the line and queue state
  logic       evict_taken;
  logic [3:0] taken_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_taken <= 1'b0;
    end else begin
      evict_taken <= wc_evict_valid & wc_evict_ready;
    end
  end

  always_ff @(posedge clk) begin
    taken_line <= wc_evict_line;
  end

  for (genvar line = 0; line < 16; line++) begin : g_taken
    assign line_taken[line] = evict_taken & (taken_line == 4'(line));
  end

  // Offered evictions wait here for their write responses, which return in the same order.
  // Each entry keeps the line's context and the jobs of that context that wrote into it.
  localparam int FIFO_BITS = $clog2(EVICT_DEPTH);

  logic [FIFO_BITS-1:0] fifo_head;
  logic [FIFO_BITS-1:0] fifo_tail;
  logic [5:0]           fifo_ctx [EVICT_DEPTH];
  logic [GENS-1:0]      fifo_gens [EVICT_DEPTH];
  logic [EVICT_DEPTH-1:0] fifo_record;
  logic [EVICT_DEPTH-1:0] fifo_record_bad;

  // Select the offered line's fields once for every entry. Icarus rejects a
  // part-select after a variable index, and a variable index inside the
  // generate loop below.
  logic [19:0]     offer_tag;
  logic [5:0]      offer_ctx;
  logic [GENS-1:0] offer_gens;
  logic            offer_record;
  logic            offer_record_bad;

  assign offer_tag        = line_tag[offer_index];
  assign offer_ctx        = offer_tag[19:14];
  assign offer_gens       = line_gens[offer_index];
  assign offer_record     = line_record[offer_index];
  assign offer_record_bad = line_record_bad[offer_index];

  for (genvar entry = 0; entry < EVICT_DEPTH; entry++) begin : g_fifo
    logic entry_clk;
    logic [5:0] ctx_q;
    logic [GENS-1:0] gens_q;
    logic record_q;
    logic record_bad_q;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (evict_load & (fifo_tail == FIFO_BITS'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ctx_q        <= offer_ctx;
      gens_q       <= offer_gens;
      record_q     <= offer_record;
      record_bad_q <= offer_record_bad;
    end

    assign fifo_ctx[entry]        = ctx_q;
    assign fifo_gens[entry]       = gens_q;
    assign fifo_record[entry]     = record_q;
    assign fifo_record_bad[entry] = record_bad_q;
  end

  // Count an offer one cycle after it loads, so that the top's ready does not reach the count and
  // the completion queue. The FIFO is full when the count and that offer fill it.
  assign fifo_full        = (outstanding + COUNT_BITS'(load_q)) == COUNT_BITS'(EVICT_DEPTH);
  assign outstanding_next = outstanding + COUNT_BITS'(load_q) - COUNT_BITS'(wc_bresp_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding    <= '0;
      load_q         <= 1'b0;
      fifo_head      <= '0;
      fifo_tail      <= '0;
      mark_valid     <= 1'b0;
      stat_job_done  <= 1'b0;
      stat_job_error <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      load_q      <= evict_load;
      if (evict_load) begin
        fifo_tail <= (fifo_tail == FIFO_BITS'(EVICT_DEPTH - 1)) ? '0 : fifo_tail + 1'b1;
      end
      if (wc_bresp_valid) begin
        fifo_head <= (fifo_head == FIFO_BITS'(EVICT_DEPTH - 1)) ? '0 : fifo_head + 1'b1;
      end
      mark_valid     <= wc_bresp_valid & wc_bresp_err;
      stat_job_done  <= wc_bresp_valid & fifo_record[fifo_head];
      stat_job_error <= wc_bresp_valid & fifo_record[fifo_head] & (fifo_record_bad[fifo_head] | wc_bresp_err);
    end
  end

  always_ff @(posedge clk) begin
    if (wc_bresp_valid) begin
      mark_ctx  <= fifo_ctx[fifo_head];
      mark_gens <= fifo_gens[fifo_head];
    end
  end

  // entry
  logic [15:0] enter_match;
  logic [15:0] enter_held;
  logic [15:0] enter_evicting;
  logic        enter_with_alloc;
  logic        enter_bound;
  logic        enter_blocked;
  logic [3:0]  enter_line;

  for (genvar line = 0; line < 16; line++) begin : g_enter_match
    assign enter_match[line]    = (line_state[line] != LINE_FREE) & (line_tag[line] == enter_tag);
    assign enter_held[line]     = enter_match[line] & (line_state[line] == LINE_HELD);
    assign enter_evicting[line] = enter_match[line] & ~enter_held[line] & ~done_onehot[line];
  end

  assign offer_conflict = enter_valid & ((enter_match & offer) != '0);

  // a line taken in this cycle for the same tag serves the new slot as well
  assign enter_with_alloc = alloc & (issue_tag == enter_tag);
  assign enter_bound      = (enter_held != '0) | enter_with_alloc;
  assign enter_blocked    = ~enter_bound & (enter_evicting != '0);
  assign enter_line       = enter_with_alloc ? alloc_line
                          : (enter_held != '0) ? line_number(enter_held) : line_number(enter_evicting);

  // slot update
  logic [1:0] enter_pair;

  assign enter_pair = enter_quarter + enter_line[1:0];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_enter_onehot
    assign enter_onehot[slot] = enter_valid & (enter_slot == SLOT_BITS'(slot));
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic entering;
    logic same_tag_alloc;
    logic unblock;
    logic load_clk;

    assign entering       = enter_onehot[slot];
    assign same_tag_alloc = alloc & waiting_for_line[slot] & ~chosen[slot] & (slot_tag[slot] == issue_tag);
    assign unblock        = valid[slot] & blocked[slot] & wc_evict_done & (slot_line[slot] == wc_evict_done_line);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[slot]   <= 1'b0;
        bound[slot]   <= 1'b0;
        blocked[slot] <= 1'b0;
      end else if (entering) begin
        valid[slot]   <= 1'b1;
        bound[slot]   <= enter_bound;
        blocked[slot] <= enter_blocked;
      end else begin
        if (chosen[slot]) begin
          valid[slot] <= 1'b0;
        end
        if (same_tag_alloc) begin
          bound[slot] <= 1'b1;
        end
        if (unblock) begin
          blocked[slot] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (entering) begin
        slot_line[slot] <= enter_line;
        slot_pair[slot] <= enter_pair;
      end else if (same_tag_alloc) begin
        slot_line[slot] <= alloc_line;
        slot_pair[slot] <= slot_quarter[slot] + alloc_line[1:0];
      end
    end


    clock_gate u_load_gate (
      .clk     (clk),
      .enable  (entering),
      .scan_en (scan_en),
      .gclk    (load_clk)
    );

    logic [19:0]  tag_q;
    logic [1:0]   quarter_q;
    logic [127:0] data_q;
    logic [15:0]  mask_q;
    logic         record_q;
    logic [GEN_BITS-1:0] gen_q;
    logic         string_q;

    always_ff @(posedge load_clk) begin
      tag_q     <= enter_tag;
      quarter_q <= enter_quarter;
      data_q    <= enter_data;
      mask_q    <= enter_mask;
      record_q  <= enter_record;
      gen_q     <= enter_gen;
      string_q  <= enter_string;
    end

    assign slot_tag[slot]     = tag_q;
    assign slot_quarter[slot] = quarter_q;
    assign slot_data[slot]    = data_q;
    assign slot_mask[slot]    = mask_q;
    assign slot_record[slot]  = record_q;
    assign slot_gen[slot]     = gen_q;
    assign slot_string[slot]  = string_q;
  end

  assign slot_busy = valid;

  // line update
  logic [63:0]     issue_line_mask;
  logic [GENS-1:0] issue_gens;

  assign issue_line_mask = {48'd0, issue_mask} << {issue_quarter, 4'd0};

  // a completion record names no job, because its own job has already reported
  assign issue_gens = issue_record ? '0 : GENS'(1) << issue_gen;

  // status code of a record, bits 38:36 of its data
  logic issue_record_bad;

  assign issue_record_bad = issue_record & (issue_data[38:36] != 3'd0);

  // String bytes are allocated upward and written once, so a line that has held only string
  // chunks is done when a chunk reaches its last byte. It is then evicted like a finished line.
  logic issue_line_end;

  assign issue_line_end = issue_string & (issue_quarter == 2'd3) & issue_mask[15];

  for (genvar line = 0; line < 16; line++) begin : g_line
    logic flush_by_ctx;
    assign flush_by_ctx = flush_ctx_valid & (line_state[line] == LINE_HELD) & (line_tag[line][19:14] == flush_ctx);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_state[line] <= LINE_FREE;
        line_flush[line] <= 1'b0;
        line_plain[line] <= 1'b0;
      end else begin
        if (done_onehot[line]) begin
          line_state[line] <= LINE_FREE;
          line_flush[line] <= 1'b0;
        end else if (alloc_onehot[line]) begin
          line_state[line] <= LINE_HELD;
          line_flush[line] <= issue_record | issue_line_end;
          line_plain[line] <= issue_string;
        end else begin
          if (evict_onehot[line]) begin
            line_state[line] <= LINE_ASKED;
          end else if (line_taken[line]) begin
            line_state[line] <= LINE_EVICTED;
          end
          if (issue & issue_line[line]) begin
            line_plain[line] <= line_plain[line] & issue_string;
            if (issue_record | (issue_line_end & line_plain[line])) begin
              line_flush[line] <= 1'b1;
            end
          end
          if (flush_by_ctx | flush_lines[line]) begin
            line_flush[line] <= 1'b1;
          end
        end
      end
    end

    // The mask and the job generations are cleared when the line frees, so that the write that
    // takes a line only adds to them like any other. They load only on a write into the line.
    // The record flags keep their value after the line frees, as the record lookup sees them.
    logic merge;
    logic merge_clk;
    logic tag_clk;

    assign merge = done_onehot[line] | (issue & issue_line[line]) | ~rst_n;

    clock_gate u_merge_gate (
      .clk     (clk),
      .enable  (merge),
      .scan_en (scan_en),
      .gclk    (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
      if (!rst_n | done_onehot[line]) begin
        line_mask[line] <= '0;
        line_gens[line] <= '0;
      end else begin
        line_mask[line] <= line_mask[line] | issue_line_mask;
        line_gens[line] <= line_gens[line] | issue_gens;
      end
    end

    always_ff @(posedge merge_clk) begin
      if (alloc_onehot[line]) begin
        line_record[line]     <= issue_record;
        line_record_bad[line] <= issue_record_bad;
      end else if (issue_record & ~done_onehot[line]) begin
        line_record[line]     <= 1'b1;
        line_record_bad[line] <= issue_record_bad;
      end
    end

    clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (alloc_onehot[line]),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      line_tag[line] <= issue_tag;
    end

    assign line_held[line] = (line_state[line] == LINE_HELD) | (line_state[line] == LINE_ASKED);
    assign line_ctx[line]  = line_tag[line][19:14];
  end

  // A record waits while an earlier record of its context is still in the window or in a line,
  // so that the records of a stream reach the host in order and every write response reports
  // at most one record. Both the queue head and the entry after it are looked up, because the
  // queue registers the answer for the head of the next cycle. A line counts as free once its
  // eviction answer is in, so the release is not delayed by the register.
  for (genvar asked = 0; asked < 2; asked++) begin : g_record
    logic [15:0]      record_lines;
    logic [SLOTS-1:0] record_slots;

    for (genvar line = 0; line < 16; line++) begin : g_line
      assign record_lines[line] = ~line_free_next[line] & line_record[line] & (line_tag[line][19:14] == record_ctx[asked]);
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign record_slots[slot] = valid[slot] & slot_record[slot] & (slot_tag[slot][19:14] == record_ctx[asked]);
    end

    assign record_blocked[asked] = (record_lines != '0) | (record_slots != '0)
                                 | (enter_valid & enter_record & (enter_tag[19:14] == record_ctx[asked]));
  end

  assign window_idle = (valid == '0) & (line_free == '1) & (outstanding == '0) & ~load_q;

endmodule
