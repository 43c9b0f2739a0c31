// Hazard window, write-combining line table and evictions

module engine_hazard_window #(
  parameter int SLOTS = 16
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
  output logic [SLOTS-1:0] slot_busy,
  output logic [SLOTS-1:0] slot_issued,

  // lines to flush: a finished job's context, or lines a completion waits for
  input  logic         flush_ctx_valid,
  input  logic [5:0]   flush_ctx,
  input  logic [15:0]  flush_lines,
  output logic [15:0]  line_held,
  output logic [5:0]   line_ctx [16],
  output logic [15:0]  line_taken,
  output logic [15:0]  outstanding_next,

  // lane-pair writes
  input  logic [1:0]   wc_pair,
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

  output logic         window_idle
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  localparam logic [1:0] LINE_FREE    = 2'd0;
  localparam logic [1:0] LINE_HELD    = 2'd1;
  localparam logic [1:0] LINE_ASKED   = 2'd2;
  localparam logic [1:0] LINE_EVICTED = 2'd3;

  // slot state
  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] bound;
  logic [SLOTS-1:0] blocked;
  logic [15:0]      slot_line [SLOTS];
  logic [1:0]       slot_pair [SLOTS];
  logic [SLOTS-1:0] older [SLOTS];

  // slot contents, loaded once on entry
  logic [19:0]      slot_tag [SLOTS];
  logic [1:0]       slot_quarter [SLOTS];
  logic [127:0]     slot_data [SLOTS];
  logic [15:0]      slot_mask [SLOTS];
  logic [SLOTS-1:0] slot_record;

  // line state
  logic [1:0]  line_state [16];
  logic [19:0] line_tag [16];
  logic [63:0] line_mask [16];
  logic [15:0] line_flush;
  logic [15:0] line_free;
  logic [15:0] line_pending;
  logic [15:0] outstanding;

  // time slot
  // Writes leave from a register, so the engine predicts the pair it will own in the next cycle
  // from the step between the last two values of wc_pair.
  logic [1:0] pair_before;
  logic [1:0] pair_next;
  logic [1:0] pair_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_before <= 2'd0;
      pair_seen   <= 2'd0;
    end else begin
      pair_before <= wc_pair;
      pair_seen   <= {pair_seen[0], 1'b1};
    end
  end

  assign pair_next = wc_pair + (wc_pair - pair_before);

  // issue
  logic [3:0]       free_by_residue;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] needs_line;
  logic [SLOTS-1:0] chosen;
  logic             issue;
  logic [SLOTS-1:0] waiting_for_line;

  for (genvar residue = 0; residue < 4; residue++) begin : g_residue
    assign free_by_residue[residue] = line_free[residue] | line_free[residue + 4] | line_free[residue + 8] | line_free[residue + 12];
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_eligible
    logic [1:0] residue;
    assign residue = pair_next - slot_quarter[slot];
    assign waiting_for_line[slot] = valid[slot] & ~bound[slot] & ~blocked[slot];
    assign needs_line[slot] = waiting_for_line[slot] & free_by_residue[residue];
    assign eligible[slot]   = pair_seen[1] & ((valid[slot] & bound[slot] & (slot_pair[slot] == pair_next)) | needs_line[slot]);
  end

  // oldest eligible slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_oldest
    assign chosen[slot] = eligible[slot] & ((eligible & older[slot]) == '0);
  end

  assign issue       = chosen != '0;
  assign slot_issued = chosen;

  // fields of the chosen slot
  logic [19:0]  issue_tag;
  logic [1:0]   issue_quarter;
  logic [127:0] issue_data;
  logic [15:0]  issue_mask;
  logic         issue_record;
  logic         issue_bound;
  logic [15:0]  issue_bound_line;

  always_comb begin
    issue_tag        = '0;
    issue_quarter    = '0;
    issue_data       = '0;
    issue_mask       = '0;
    issue_record     = 1'b0;
    issue_bound      = 1'b0;
    issue_bound_line = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      issue_tag        = issue_tag | (slot_tag[slot] & {20{chosen[slot]}});
      issue_quarter    = issue_quarter | (slot_quarter[slot] & {2{chosen[slot]}});
      issue_data       = issue_data | (slot_data[slot] & {128{chosen[slot]}});
      issue_mask       = issue_mask | (slot_mask[slot] & {16{chosen[slot]}});
      issue_record     = issue_record | (slot_record[slot] & chosen[slot]);
      issue_bound      = issue_bound | (bound[slot] & chosen[slot]);
      issue_bound_line = issue_bound_line | (slot_line[slot] & {16{chosen[slot]}});
    end
  end

  // a slot without a line takes a free one of the residue its quarter needs
  logic [1:0]  alloc_residue;
  logic [15:0] alloc_candidates;
  logic [3:0]  alloc_index;
  logic [15:0] alloc_onehot;
  logic        alloc;
  logic [15:0] issue_line;
  logic [3:0]  issue_line_index;

  assign alloc_residue = pair_next - issue_quarter;
  for (genvar line = 0; line < 16; line++) begin : g_alloc_candidate
    assign alloc_candidates[line] = line_free[line] & (line[1:0] == alloc_residue);
  end

  engine_find_first #(
    .WIDTH (16)
  ) u_alloc_line (
    .request (alloc_candidates),
    .found   (),
    .index   (alloc_index)
  );

  assign alloc = issue & ~issue_bound;
  for (genvar line = 0; line < 16; line++) begin : g_alloc_onehot
    assign alloc_onehot[line] = alloc & (alloc_index == 4'(line));
  end
  assign issue_line = issue_bound ? issue_bound_line : alloc_onehot;

  always_comb begin
    issue_line_index = 4'd0;
    for (int line = 0; line < 16; line++) begin
      if (issue_line[line]) begin
        issue_line_index = 4'(line);
      end
    end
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
  logic [15:0] candidate;
  logic [15:0] urgent;
  logic        pressure;
  logic [31:0] evict_order;
  logic        evict_found;
  logic [4:0]  evict_order_index;
  logic [3:0]  evict_index;
  logic [15:0] evict_onehot;
  logic [3:0]  evict_pointer;
  logic [15:0] done_onehot;
  logic [15:0] after_pointer;

  for (genvar line = 0; line < 16; line++) begin : g_pending
    logic [SLOTS-1:0] users;
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_user
      assign users[slot] = valid[slot] & bound[slot] & slot_line[slot][line];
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

  // evict full and finished lines first; others only while a write waits for a line
  assign request_free = ~wc_evict_valid | wc_evict_ready;
  assign pressure     = (waiting_for_line != '0) & (line_free == '0);
  assign evict_order  = (urgent != '0) ? {urgent, 16'd0} | {16'd0, urgent & after_pointer} : {candidate, candidate & after_pointer};

  engine_find_first #(
    .WIDTH (32)
  ) u_evict (
    .request (evict_order),
    .found   (evict_found),
    .index   (evict_order_index)
  );

  assign evict_index = evict_order_index[3:0];
  for (genvar line = 0; line < 16; line++) begin : g_evict_onehot
    assign evict_onehot[line] = request_free & evict_found & ((urgent != '0) | pressure) & (evict_index == 4'(line));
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
        evict_pointer  <= evict_index + 4'd1;
      end else if (wc_evict_ready) begin
        wc_evict_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge evict_clk) begin
    wc_evict_line <= evict_index;
    wc_evict_tag  <= line_tag[evict_index];
    wc_evict_mask <= line_mask[evict_index];
  end

  for (genvar line = 0; line < 16; line++) begin : g_taken
    assign line_taken[line] = wc_evict_valid & wc_evict_ready & (wc_evict_line == 4'(line));
  end

  // evictions taken and not yet answered
  assign outstanding_next = outstanding + {15'd0, wc_evict_valid & wc_evict_ready} - {15'd0, wc_bresp_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 16'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // entry
  logic [15:0] enter_match;
  logic [15:0] enter_held;
  logic [15:0] enter_evicting;
  logic        enter_with_alloc;
  logic        enter_bound;
  logic        enter_blocked;
  logic [15:0] enter_line;

  for (genvar line = 0; line < 16; line++) begin : g_enter_match
    assign enter_match[line]    = (line_state[line] != LINE_FREE) & (line_tag[line] == enter_tag);
    assign enter_held[line]     = enter_match[line] & (line_state[line] == LINE_HELD) & ~evict_onehot[line];
    assign enter_evicting[line] = enter_match[line] & ~enter_held[line] & ~done_onehot[line];
  end

  // a line taken in this cycle for the same tag serves the new slot as well
  assign enter_with_alloc = alloc & (issue_tag == enter_tag);
  assign enter_bound      = (enter_held != '0) | enter_with_alloc;
  assign enter_blocked    = ~enter_bound & (enter_evicting != '0);
  assign enter_line       = enter_with_alloc ? alloc_onehot : (enter_held != '0) ? enter_held : enter_evicting;

  // slot update
  logic [1:0] enter_pair;
  logic [1:0] alloc_pair_base;

  assign alloc_pair_base = alloc_index[1:0];

  always_comb begin
    enter_pair = enter_quarter;
    for (int line = 0; line < 16; line++) begin
      if (enter_line[line]) begin
        enter_pair = enter_quarter + 2'(line);
      end
    end
  end

  logic [SLOTS-1:0] enter_onehot;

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
    assign unblock        = valid[slot] & blocked[slot] & ((slot_line[slot] & done_onehot) != '0);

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
        slot_line[slot] <= alloc_onehot;
        slot_pair[slot] <= slot_quarter[slot] + alloc_pair_base;
      end
    end

    // a new slot is younger than every slot already in the window
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older[slot] <= '0;
      end else if (entering) begin
        older[slot] <= valid & ~chosen;
      end else begin
        older[slot] <= older[slot] & ~enter_onehot;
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

    always_ff @(posedge load_clk) begin
      tag_q     <= enter_tag;
      quarter_q <= enter_quarter;
      data_q    <= enter_data;
      mask_q    <= enter_mask;
      record_q  <= enter_record;
    end

    assign slot_tag[slot]     = tag_q;
    assign slot_quarter[slot] = quarter_q;
    assign slot_data[slot]    = data_q;
    assign slot_mask[slot]    = mask_q;
    assign slot_record[slot]  = record_q;
  end

  assign slot_busy = valid;

  // line update
  logic [63:0] issue_line_mask;
  assign issue_line_mask = {48'd0, issue_mask} << {issue_quarter, 4'd0};

  for (genvar line = 0; line < 16; line++) begin : g_line
    logic flush_by_ctx;
    assign flush_by_ctx = flush_ctx_valid & (line_state[line] == LINE_HELD) & (line_tag[line][19:14] == flush_ctx);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_state[line] <= LINE_FREE;
        line_flush[line] <= 1'b0;
        line_mask[line]  <= '0;
      end else begin
        if (done_onehot[line]) begin
          line_state[line] <= LINE_FREE;
          line_flush[line] <= 1'b0;
          line_mask[line]  <= '0;
        end else if (alloc_onehot[line]) begin
          line_state[line] <= LINE_HELD;
          line_flush[line] <= issue_record;
          line_mask[line]  <= issue_line_mask;
        end else begin
          if (evict_onehot[line]) begin
            line_state[line] <= LINE_ASKED;
          end else if (line_taken[line]) begin
            line_state[line] <= LINE_EVICTED;
          end
          if (issue & issue_line[line]) begin
            line_mask[line] <= line_mask[line] | issue_line_mask;
            if (issue_record) begin
              line_flush[line] <= 1'b1;
            end
          end
          if (flush_by_ctx | flush_lines[line]) begin
            line_flush[line] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_onehot[line]) begin
        line_tag[line] <= issue_tag;
      end
    end

    assign line_held[line] = (line_state[line] == LINE_HELD) | (line_state[line] == LINE_ASKED);
    assign line_ctx[line]  = line_tag[line][19:14];
  end

  assign window_idle = (valid == '0) & (line_free == '1) & (outstanding == 16'd0) & ~wc_evict_valid;

endmodule
