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
  output logic [3:0]   quarter_sent
);

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;
  logic [7:0]   skid_tid;
  logic [255:0] in_message;

  logic         accept;
  logic [1:0]   skid_engine;
  logic [3:0]   skid_space;
  logic         move;
  logic [3:0]   push;
  logic [3:0]   pop;
  logic [1:0]   count [4];
  logic [1:0]   count_next [4];
  logic         skid_next_valid;
  logic [1:0]   skid_next_engine;
  logic         tready_next;
  logic [3:0]   engine_ready_next;
  logic         skid_clk;
  logic         move_first;
  logic [1:0]   last_quarter;
  logic [15:0]  tail_keep;
  logic [3:0]   tail_bytes;

  // take a beat into the skid register
  assign accept = s_axis_tvalid & tready;

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_keep <= s_axis_tkeep;
    skid_last <= s_axis_tlast;
    skid_tid  <= s_axis_tid;
  end

  // move the beat to its engine queue when there is room
  assign skid_engine = skid_tid[7:6];

  for (genvar engine = 0; engine < 4; engine++) begin : g_space
    assign skid_space[engine] = (count[engine] != 2'd2) | pop[engine];
    assign push[engine]       = move & (skid_engine == engine[1:0]);
  end

  assign move = skid_valid & skid_space[skid_engine];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next_valid;
    end
  end

  // mark the stream's message state; a stream after reset starts a new message
  assign move_first = ~in_message[skid_tid];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_message <= '0;
    end else if (move) begin
      in_message[skid_tid] <= ~skid_last;
    end
  end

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
      .sent              (quarter_sent[engine])
    );

    assign count_next[engine] = count[engine] + {1'b0, push[engine]} - {1'b0, pop[engine]};
  end

  // compute the ready outputs for the next cycle
  assign skid_next_valid  = accept | (skid_valid & ~move);
  assign skid_next_engine = accept ? s_axis_tid[7:6] : skid_engine;
  assign tready_next      = ~skid_next_valid | (count_next[skid_next_engine] != 2'd2);

  for (genvar engine = 0; engine < 4; engine++) begin : g_ready
    assign engine_ready_next[engine] = (count_next[engine] == 2'd0)
                                     | ((count_next[engine] == 2'd1) & ~(skid_next_valid & (skid_next_engine == engine[1:0])));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready       <= 1'b0;
      engine_ready <= 4'b0000;
    end else begin
      tready       <= tready_next;
      engine_ready <= engine_ready_next;
    end
  end

endmodule
