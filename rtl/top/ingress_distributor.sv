// Ingress distributor

module ingress_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI4-Stream
  input  logic         s_axis_tvalid,
  output logic         tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tid,
  output logic [3:0]   engine_ready,

  // engine controls and margins
  input  logic [3:0]   engine_in_ready,
  input  logic [63:0]  engine_ctx_full [4],

  // quarters to the engines
  output logic [3:0]   in_valid,
  output logic [5:0]   in_ctx [4],
  output logic [127:0] in_data [4],
  output logic [4:0]   in_bytes [4],
  output logic [3:0]   in_first,
  output logic [3:0]   in_last,
  output logic [3:0]   quarter_sent,
  output logic [3:0]   quarter_offer
);

  // Register the core reset beside this unit's logic and reset from the
  // copy, an edge later. The core reset spans the die, and its one net
  // missed setup on a detour round an engine (r35).
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;
  logic [7:0]   skid_tid;
  logic [255:0] in_message;

  logic         accept;
  logic [1:0]   skid_engine;
  logic         move;
  logic [3:0]   push;
  logic [3:0]   pop;
  logic [1:0]   count [4];
  logic         skid_next_valid;
  logic         tready_next;
  logic [3:0]   engine_ready_next;
  logic [3:0]   room_next;
  logic         update_valid;
  logic [7:0]   update_tid;
  logic         update_last;
  logic         in_stream;
  logic [7:0]   skid_clk;
  logic         move_first;
  logic [1:0]   last_quarter;
  logic [15:0]  tail_keep;
  logic [3:0]   tail_bytes;

  // take a beat into the skid register
  assign accept = s_axis_tvalid & tready;

  // Eight gates, each over a 64-bit slice of the beat and its keep bits,
  // keep each gate's subtree shallow: one gate over all 585 registers was
  // clocked 335 ps ahead of them, too early for an enable from an input
  // port. Slice 0 also takes tlast and tid.
  for (genvar slice = 0; slice < 8; slice++) begin : g_skid
    clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (accept),
      .scan_en (scan_en),
      .gclk    (skid_clk[slice])
    );

    always_ff @(posedge skid_clk[slice]) begin
      skid_data[64*slice +: 64] <= s_axis_tdata[64*slice +: 64];
      skid_keep[8*slice +: 8]   <= s_axis_tkeep[8*slice +: 8];
    end
  end

  always_ff @(posedge skid_clk[0]) begin
    skid_last <= s_axis_tlast;
    skid_tid  <= s_axis_tid;
  end

  // move the beat to its engine queue when there is room
  assign skid_engine = skid_tid[7:6];
  assign move        = |push;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next_valid;
    end
  end

  // Mark the stream's message state one cycle after the move, to keep the
  // move off the 256 enables, and forward a pending mark to the next beat.
  // A stream after reset starts a new message.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= move;
    end
  end

  always_ff @(posedge clk) begin
    update_tid  <= skid_tid;
    update_last <= skid_last;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      in_message <= '0;
    end else if (update_valid) begin
      in_message[update_tid] <= ~update_last;
    end
  end

  assign in_stream  = (update_valid & (update_tid == skid_tid)) ? ~update_last : in_message[skid_tid];
  assign move_first = ~in_stream;

  // find the last kept quarter and its byte count
  always_comb begin
    if (skid_keep[48]) begin
      last_quarter = 2'd3;
    end else if (skid_keep[32]) begin
      last_quarter = 2'd2;
    end else if (skid_keep[16]) begin
      last_quarter = 2'd1;
    end else begin
      last_quarter = 2'd0;
    end
    tail_keep  = skid_keep[16*last_quarter +: 16];
    tail_bytes = 4'd0;
    for (int index = 1; index < 16; index++) begin
      if (tail_keep[index]) begin
        tail_bytes = index[3:0];
      end
    end
  end

  // one queue per engine
  for (genvar engine = 0; engine < 4; engine++) begin : g_queue
    ingress_queue u_queue (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .push              (push[engine]),
      .push_data         (skid_data),
      .push_ctx          (skid_tid[5:0]),
      .push_first        (move_first),
      .push_last         (skid_last),
      .push_last_quarter (last_quarter),
      .push_tail_bytes   (tail_bytes),
      .count             (count[engine]),
      .pop               (pop[engine]),
      .engine_in_ready   (engine_in_ready[engine]),
      .engine_ctx_full   (engine_ctx_full[engine]),
      .in_valid          (in_valid[engine]),
      .in_ctx            (in_ctx[engine]),
      .in_data           (in_data[engine]),
      .in_bytes          (in_bytes[engine]),
      .in_first          (in_first[engine]),
      .in_last           (in_last[engine]),
      .sent              (quarter_sent[engine]),
      .offer             (quarter_offer[engine])
    );

  end

  // Work out each queue's next state for both values of its own pop, which
  // comes late, and choose by the pop last. The skid register moves into
  // a full queue in the cycle that the queue pops.
  for (genvar engine = 0; engine < 4; engine++) begin : g_next
    logic       skid_here;
    logic       skid_for_next;
    logic       push_hold;
    logic [1:0] count_hold;
    logic [1:0] count_pop;
    logic       ready_hold;
    logic       ready_pop;

    assign skid_here     = skid_valid & (skid_engine == engine[1:0]);
    assign skid_for_next = accept & (s_axis_tid[7:6] == engine[1:0]);
    assign push_hold     = skid_here & (count[engine] != 2'd2);
    assign count_hold    = count[engine] + 2'(push_hold);
    assign count_pop     = count[engine] + 2'(skid_here) - 2'd1;
    assign ready_hold    = (count_hold == 2'd0)
                         | ((count_hold == 2'd1) & ~(skid_for_next | (~accept & skid_here & ~push_hold)));
    assign ready_pop     = (count_pop == 2'd0) | ((count_pop == 2'd1) & ~skid_for_next);

    assign push[engine]              = pop[engine] ? skid_here : push_hold;
    assign room_next[engine]         = pop[engine] ? (count_pop != 2'd2) : (count_hold != 2'd2);
    assign engine_ready_next[engine] = pop[engine] ? ready_pop : ready_hold;
  end

  // compute the ready outputs for the next cycle
  assign skid_next_valid = accept | (skid_valid & ~move);
  assign tready_next     = accept ? room_next[s_axis_tid[7:6]] : (~skid_valid | move);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      tready       <= 1'b0;
      engine_ready <= 4'b0000;
    end else begin
      tready       <= tready_next;
      engine_ready <= engine_ready_next;
    end
  end

endmodule
