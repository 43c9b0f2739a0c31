// Two-beat ingress queue of one engine

module ingress_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats from the skid register
  input  logic         push,
  input  logic [511:0] push_data,
  input  logic [5:0]   push_ctx,
  input  logic         push_first,
  input  logic         push_last,
  input  logic [1:0]   push_last_quarter,
  input  logic [3:0]   push_tail_bytes,
  output logic [1:0]   count,
  output logic         pop,

  // engine state
  input  logic         engine_in_ready,
  input  logic [63:0]  engine_ctx_full,

  // quarters to the engine
  output logic         in_valid,
  output logic [5:0]   in_ctx,
  output logic [127:0] in_data,
  output logic [4:0]   in_bytes,
  output logic         in_first,
  output logic         in_last,
  output logic         sent,
  output logic         offer
);

  // Register the core reset beside this unit's logic and reset from the
  // copy, an edge later. The core reset spans the die, and its one net
  // missed setup on a detour round an engine (r35).
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  logic [1:0]   entry_valid;
  logic         head;
  logic         tail;
  logic [1:0]   quarter;
  logic [1:0]   other_quarter;
  logic         in_ready_q;
  logic [63:0]  ctx_full_q;

  logic         head_valid;
  logic [5:0]   head_ctx;
  logic         head_first;
  logic         head_last;
  logic [1:0]   head_last_quarter;
  logic [3:0]   head_tail_bytes;
  logic         send;
  logic         final_quarter;
  logic         other_valid;
  logic         same_ctx;
  logic         swap;
  logic [1:0]   entry_gate_enable;
  logic [1:0]   entry_clk;
  logic         out_clk;
  logic         head_next;
  logic [5:0]   next_ctx;
  logic [1:0]   next_last_quarter;
  logic [1:0]   quarter_next;
  logic [1:0]   other_quarter_next;
  logic [7:0]   quarter_select;
  logic [127:0] quarter_data;

  // register the engine's margins at the boundary
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      in_ready_q <= 1'b0;
      ctx_full_q <= '1;
    end else begin
      in_ready_q <= engine_in_ready;
      ctx_full_q <= engine_ctx_full;
    end
  end

  // select the head beat
  assign head_valid      = entry_valid[head];
  assign head_first      = head ? g_entry[1].first : g_entry[0].first;
  assign head_last       = head ? g_entry[1].last : g_entry[0].last;
  assign head_tail_bytes = head ? g_entry[1].tail_bytes : g_entry[0].tail_bytes;

  // Copy the next head's context and last quarter into their own
  // flip-flops, so that the context margin lookup and the send decision
  // start at a register.
  always_comb begin
    next_ctx          = head_next ? g_entry[1].ctx : g_entry[0].ctx;
    next_last_quarter = head_next ? g_entry[1].last_quarter : g_entry[0].last_quarter;
    if (entry_gate_enable[head_next]) begin
      next_ctx          = push_ctx;
      next_last_quarter = push_last_quarter;
    end
  end

  always_ff @(posedge clk) begin
    head_ctx          <= next_ctx;
    head_last_quarter <= next_last_quarter;
  end

  // send the head entry while the engine has room for its context
  assign send             = head_valid & in_ready_q & ~ctx_full_q[head_ctx];
  assign final_quarter    = quarter == head_last_quarter;
  assign pop              = send & final_quarter;
  assign sent             = send;
  assign offer            = head_valid & in_ready_q;
  assign count            = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

  // Turn to the other entry while the head's context is over its slot limit,
  // so that a beat of another context need not wait for that context to
  // drain. Entries of one context keep their order.
  assign other_valid = entry_valid[~head];
  assign same_ctx    = g_entry[0].ctx == g_entry[1].ctx;
  assign swap        = head_valid & ctx_full_q[head_ctx] & other_valid & ~same_ctx;

  // track the head entry and the quarters sent of both entries
  assign head_next          = (pop | swap) ? ~head : head;
  assign quarter_next       = (pop | swap) ? other_quarter : quarter + 2'(send);
  assign other_quarter_next = swap ? quarter : pop ? 2'd0 : other_quarter;

  // Write a beat into the entry that is free after this cycle. With one entry
  // in use that is the other one, whether or not the head pops, so the write
  // enable does not wait for the pop.
  assign tail = head ^ (entry_valid[head] & ~other_valid);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      entry_valid   <= 2'b00;
      head          <= 1'b0;
      quarter       <= 2'd0;
      other_quarter <= 2'd0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        entry_valid[index] <= (entry_valid[index] & ~(pop & (head == index[0]))) | (push & (tail == index[0]));
      end
      head          <= head_next;
      quarter       <= quarter_next;
      other_quarter <= other_quarter_next;
    end
  end

  // store each beat in place behind its own clock gate
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic [511:0] data;
    logic [5:0]   ctx;
    logic         first;
    logic         last;
    logic [1:0]   last_quarter;
    logic [3:0]   tail_bytes;

    assign entry_gate_enable[index] = push & (tail == index[0]);

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_gate_enable[index]),
      .scan_en (scan_en),
      .gclk    (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      data         <= push_data;
      ctx          <= push_ctx;
      first        <= push_first;
      last         <= push_last;
      last_quarter <= push_last_quarter;
      tail_bytes   <= push_tail_bytes;
    end
  end

  // Keep the quarter select one-hot in its own flip-flops, so that the
  // output register's data path starts at a register and not at the head
  // and quarter decode.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      quarter_select <= 8'b0000_0001;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        for (int part = 0; part < 4; part++) begin
          quarter_select[4*entry + part] <= (head_next == entry[0]) & (quarter_next == part[1:0]);
        end
      end
    end
  end

  always_comb begin
    quarter_data = '0;
    for (int part = 0; part < 4; part++) begin
      quarter_data = quarter_data
                   | ({128{quarter_select[part]}} & g_entry[0].data[128*part +: 128])
                   | ({128{quarter_select[4 + part]}} & g_entry[1].data[128*part +: 128]);
    end
  end

  // present one quarter per cycle
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= send;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    in_ctx   <= head_ctx;
    in_data  <= quarter_data;
    in_bytes <= final_quarter ? {1'b0, head_tail_bytes} + 5'd1 : 5'd16;
    in_first <= head_first & (quarter == 2'd0);
    in_last  <= head_last & final_quarter;
  end

endmodule
