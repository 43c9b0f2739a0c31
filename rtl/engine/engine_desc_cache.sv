// Descriptor cache: two ways, refill and clearing

module engine_desc_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_cache_clear,
  input  logic         bist_en,

  // lookup from P3, answer in P4
  input  logic         lookup_valid,
  input  logic [10:0]  lookup_index,
  output logic         lookup_hit,
  output logic [31:0]  lookup_descriptor,

  // the two way macros
  output logic         way_ce [2],
  output logic         way_we [2],
  output logic [7:0]   way_addr,
  output logic [63:0]  way_wdata,
  input  logic [63:0]  way_rdata [2],

  // misses from P7
  input  logic         miss_valid,
  input  logic [8:0]   miss_row,
  input  logic         refill_hold,

  // refill port
  output logic         desc_req_valid,
  output logic [8:0]   desc_req_row,
  input  logic         desc_req_ack,
  input  logic         desc_resp_valid,
  input  logic         desc_resp_half,
  input  logic [63:0]  desc_resp_data,

  output logic         refill_release,
  output logic         write_pending,
  output logic         clearing,
  output logic         refill_idle
);

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_REQUEST = 2'd1;
  localparam logic [1:0] STATE_COLLECT = 2'd2;

  logic [1:0]  state;
  logic [8:0]  row;
  logic        victim;
  logic        stale;
  logic [1:0]  held;
  logic [1:0]  written;
  logic [63:0] half_data [2];
  logic        write_now;
  logic        write_half;
  logic        refill_done;
  logic        accept_miss;
  logic        pending_valid;
  logic [8:0]  pending_row;

  logic        bist_before;
  logic        clear_start;
  logic [7:0]  clear_set;
  logic        clear_write;
  logic        clear_done;

  // answer a lookup; the valid bit and tag sit in reserved bits 27:24 of the lower descriptor
  logic [2:0]  read_index;
  logic        read_valid;
  logic [1:0]  way_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= {lookup_index[10:9], lookup_index[0]};
  end

  for (genvar way = 0; way < 2; way++) begin : g_hit
    assign way_hit[way] = way_rdata[way][27] & (way_rdata[way][26:25] == read_index[2:1]);
  end

  logic [63:0] hit_word;
  assign hit_word          = way_hit[0] ? way_rdata[0] : way_rdata[1];
  assign lookup_hit        = read_valid & (way_hit != 2'b00) & ~clearing;
  assign lookup_descriptor = read_index[0] ? hit_word[63:32] : hit_word[31:0];

  // clear every set after reset, a clear pulse or a BIST run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_before <= 1'b0;
    end else begin
      bist_before <= bist_en;
    end
  end

  assign clear_start = cfg_cache_clear | (bist_before & ~bist_en);
  assign clear_write = clearing & ~lookup_valid & ~bist_en;
  assign clear_done  = clear_write & (clear_set == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_set <= 8'd0;
    end else if (clear_start) begin
      clearing  <= 1'b1;
      clear_set <= 8'd0;
    end else if (clear_write) begin
      clearing  <= ~clear_done;
      clear_set <= clear_set + 8'd1;
    end
  end

  // Refill one row at a time. A miss that cannot start keeps its row here when the place is
  // free, and otherwise its context retries after the next release.
  assign write_now   = ~clearing & ~lookup_valid & ~bist_en & (held != 2'b00);
  assign write_half  = ~held[0];
  assign refill_done = (state == STATE_COLLECT) & ((written | (write_now ? (2'b01 << write_half) : 2'b00)) == 2'b11);
  assign accept_miss = (miss_valid | pending_valid) & ~clearing & ~refill_hold & (state == STATE_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (clear_start | clearing) begin
      pending_valid <= 1'b0;
    end else if (accept_miss & pending_valid) begin
      pending_valid <= miss_valid;
    end else if (~accept_miss & miss_valid) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((accept_miss & pending_valid) | (~accept_miss & ~pending_valid)) begin
      pending_row <= miss_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      desc_req_valid <= 1'b0;
      held           <= 2'b00;
      written        <= 2'b00;
      stale          <= 1'b0;
      victim         <= 1'b0;
    end else begin
      if (accept_miss) begin
        state          <= STATE_REQUEST;
        desc_req_valid <= 1'b1;
        held           <= 2'b00;
        written        <= 2'b00;
        stale          <= 1'b0;
        victim         <= ~victim;
      end else if (refill_done) begin
        state   <= STATE_IDLE;
        held    <= 2'b00;
        written <= 2'b00;
      end else begin
        if ((state == STATE_REQUEST) & desc_req_ack) begin
          state          <= STATE_COLLECT;
          desc_req_valid <= 1'b0;
        end
        if (desc_resp_valid & (state != STATE_IDLE)) begin
          held[desc_resp_half] <= 1'b1;
        end
        if (write_now) begin
          held[write_half]    <= 1'b0;
          written[write_half] <= 1'b1;
        end
        if (clear_start) begin
          stale <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_miss) begin
      row <= pending_valid ? pending_row : miss_row;
    end
    if (desc_resp_valid) begin
      half_data[desc_resp_half] <= desc_resp_data;
    end
  end

  assign desc_req_row   = row;
  assign refill_release = refill_done | clear_done;
  assign write_pending  = held != 2'b00;
  assign refill_idle    = state == STATE_IDLE;

  // one port for both ways: a lookup, a refill half or a clearing write
  logic [63:0] refill_word;
  assign refill_word = {half_data[write_half][63:28], 1'b1, row[8:7], 1'b0, half_data[write_half][23:0]};

  always_comb begin
    way_addr  = lookup_index[8:1];
    way_wdata = refill_word;
    for (int way = 0; way < 2; way++) begin
      way_ce[way] = lookup_valid;
      way_we[way] = 1'b0;
    end
    if (clear_write) begin
      way_addr  = clear_set;
      way_wdata = 64'd0;
      for (int way = 0; way < 2; way++) begin
        way_ce[way] = 1'b1;
        way_we[way] = 1'b1;
      end
    end else if (write_now) begin
      way_addr = {row[6:0], write_half};
      for (int way = 0; way < 2; way++) begin
        way_ce[way] = (victim == way[0]) & ~stale;
        way_we[way] = 1'b1;
      end
    end
  end

endmodule
