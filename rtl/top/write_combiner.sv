// Write-combining buffer

module write_combiner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lane-pair writes from the engines
  input  logic [3:0]   wr_valid,
  input  logic [3:0]   wr_line [4],
  input  logic [1:0]   wr_slot [4],
  input  logic [127:0] wr_data [4],
  input  logic [15:0]  wr_mask [4],
  output logic [1:0]   wc_pair [4],

  // evictions
  input  logic [3:0]   evict_valid,
  input  logic [3:0]   evict_line [4],
  input  logic [19:0]  evict_tag [4],
  input  logic [63:0]  evict_mask [4],
  output logic [3:0]   evict_ready,
  output logic [3:0]   evict_done,
  output logic [3:0]   evict_done_line,

  // lines to the write master
  input  logic         line_space,
  output logic         line_issue,
  output logic         line_valid,
  output logic [1:0]   line_engine,
  output logic [19:0]  line_tag,
  output logic [63:0]  line_mask,
  output logic [511:0] line_data,

  // memory BIST
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  output logic [7:0]   bist_mismatch
);

  // Register the core reset beside this unit's logic and reset from the
  // copy, an edge later. The core reset spans the die, and its one net
  // missed setup on a detour round an engine (r35).
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  logic [1:0]   phase;
  logic [1:0]   phase_next;
  logic [1:0]   write_phase;
  logic [3:0]   write_valid;
  logic [3:0]   write_line [4];
  logic [127:0] write_data [4];
  logic [15:0]  write_mask [4];

  logic [3:0]   hold_valid;
  logic [3:0]   hold_line [4];
  logic [19:0]  hold_tag [4];
  logic [63:0]  hold_mask [4];
  logic [3:0]   take;
  logic [3:0]   picked;
  logic [1:0]   last_pick;
  logic [3:0]   rotated;
  logic [1:0]   rotated_pick;
  logic [1:0]   pick_engine;
  logic         pick;

  logic         read_valid;
  logic [1:0]   read_engine;
  logic [3:0]   read_line;
  logic [19:0]  read_tag;
  logic [63:0]  read_mask;
  logic         data_valid;
  logic [1:0]   data_engine;
  logic [1:0]   data_rotation;
  logic [19:0]  data_tag;
  logic [63:0]  data_mask;

  logic         lane_wen [8];
  logic [5:0]   lane_waddr [8];
  logic [63:0]  lane_wdata [8];
  logic [63:0]  lane_wmask [8];
  logic [63:0]  lane_rdata [8];

  // rotate the lane-pair time slots
  assign phase_next = phase - 2'd1;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      phase       <= 2'd0;
      write_phase <= 2'd0;
    end else begin
      phase       <= phase_next;
      write_phase <= phase;
    end
  end

  for (genvar engine = 0; engine < 4; engine++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        wc_pair[engine] <= 2'(engine);
      end else begin
        wc_pair[engine] <= 2'(engine) - phase_next;
      end
    end
  end

  // register each engine's lane write at the boundary
  for (genvar engine = 0; engine < 4; engine++) begin : g_write
    logic         gated_clk;
    logic [3:0]   line;
    logic [127:0] data;
    logic [15:0]  mask;

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        write_valid[engine] <= 1'b0;
      end else begin
        write_valid[engine] <= wr_valid[engine];
      end
    end

    clock_gate u_write_gate (
      .clk     (clk),
      .enable  (wr_valid[engine]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line <= wr_line[engine];
      data <= wr_data[engine];
      mask <= wr_mask[engine];
    end

    assign write_line[engine] = line;
    assign write_data[engine] = data;
    assign write_mask[engine] = mask;

    // check that the slot falls in the pair that the engine owns; the port
    // reset arms it too, since the local copy powers up unknown
    always @(posedge clk) begin
      if (rst_n & local_rst_n & wr_valid[engine]) begin
        assert (2'(wr_slot[engine] + wr_line[engine][1:0]) == wc_pair[engine]);
      end
    end
  end

  // steer each lane pair to the engine that owned it when the write was presented
  for (genvar pair = 0; pair < 4; pair++) begin : g_lane_pair
    logic [3:0] owner;

    for (genvar engine = 0; engine < 4; engine++) begin : g_owner
      assign owner[engine] = (2'(pair) + write_phase) == engine[1:0];
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int LANE = 2 * pair + half;

      logic        wen;
      logic [5:0]  waddr;
      logic [63:0] wdata;
      logic [7:0]  byte_mask;

      always_comb begin
        wen       = 1'b0;
        waddr     = 6'd0;
        wdata     = 64'd0;
        byte_mask = 8'd0;
        for (int engine = 0; engine < 4; engine++) begin
          wen       = wen | (owner[engine] & write_valid[engine]);
          waddr     = waddr | ({6{owner[engine]}} & {2'(engine), write_line[engine]});
          wdata     = wdata | ({64{owner[engine]}} & write_data[engine][64*half +: 64]);
          byte_mask = byte_mask | ({8{owner[engine]}} & write_mask[engine][8*half +: 8]);
        end
      end

      assign lane_wen[LANE]   = wen;
      assign lane_waddr[LANE] = waddr;
      assign lane_wdata[LANE] = wdata;

      for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
        assign lane_wmask[LANE][8*byte_index +: 8] = {8{byte_mask[byte_index]}};
      end
    end
  end

  // take one eviction per engine into its holding register
  for (genvar engine = 0; engine < 4; engine++) begin : g_hold
    logic        gated_clk;
    logic [3:0]  line;
    logic [19:0] tag;
    logic [63:0] mask;

    assign take[engine] = evict_ready[engine] & evict_valid[engine];

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        hold_valid[engine]  <= 1'b0;
        evict_ready[engine] <= 1'b0;
      end else begin
        hold_valid[engine]  <= take[engine] | (hold_valid[engine] & ~picked[engine]);
        evict_ready[engine] <= ~(take[engine] | (hold_valid[engine] & ~picked[engine]));
      end
    end

    clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (take[engine]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line <= evict_line[engine];
      tag  <= evict_tag[engine];
      mask <= evict_mask[engine];
    end

    assign hold_line[engine] = line;
    assign hold_tag[engine]  = tag;
    assign hold_mask[engine] = mask;
  end

  // pick one held eviction per cycle, round robin
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      rotated[index] = hold_valid[2'(last_pick + 2'(index) + 2'd1)];
    end
    rotated_pick = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (rotated[index]) begin
        rotated_pick = 2'(index);
      end
    end
  end

  assign pick        = line_space & (hold_valid != 4'b0000);
  assign pick_engine = last_pick + rotated_pick + 2'd1;
  assign line_issue  = pick;

  for (genvar engine = 0; engine < 4; engine++) begin : g_picked
    assign picked[engine] = pick & (pick_engine == engine[1:0]);
  end

  // read the line, at the earliest two cycles after its eviction was taken
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      last_pick  <= 2'd3;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      evict_done <= 4'b0000;
    end else begin
      if (pick) begin
        last_pick <= pick_engine;
      end
      read_valid <= pick;
      data_valid <= read_valid;
      for (int engine = 0; engine < 4; engine++) begin
        evict_done[engine] <= read_valid & (read_engine == 2'(engine));
      end
    end
  end

  // The holding register of the picked engine cannot take a new eviction
  // before the end of the read cycle, so the read takes the line, tag and
  // mask straight from it.
  always_ff @(posedge clk) begin
    if (pick) begin
      read_engine <= pick_engine;
    end
    if (read_valid) begin
      evict_done_line <= read_line;
      data_engine     <= read_engine;
      data_rotation   <= read_line[1:0];
      data_tag        <= read_tag;
      data_mask       <= read_mask;
    end
  end

  assign read_line = hold_line[read_engine];
  assign read_tag  = hold_tag[read_engine];
  assign read_mask = hold_mask[read_engine];

  // eight lanes of 64 lines
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    regfile_64x64 u_lane (
      .clk           (clk),
      .wen           (lane_wen[lane]),
      .waddr         (lane_waddr[lane]),
      .wdata         (lane_wdata[lane]),
      .wmask         (lane_wmask[lane]),
      .ren           (read_valid),
      .raddr         ({read_engine, read_line}),
      .rdata         (lane_rdata[lane]),
      .bist_en       (bist_en),
      .bist_we       (bist_we),
      .bist_re       (bist_re),
      .bist_addr     (bist_addr),
      .bist_data     (bist_data),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[lane])
    );
  end

  // put slot q of the line back from lane pair (q + line) mod 4
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [3:0]   source;
    logic [127:0] data;

    for (genvar pair = 0; pair < 4; pair++) begin : g_source
      assign source[pair] = (2'(slot) + data_rotation) == pair[1:0];
    end

    always_comb begin
      data = 128'd0;
      for (int pair = 0; pair < 4; pair++) begin
        data = data | ({128{source[pair]}} & {lane_rdata[2*pair + 1], lane_rdata[2*pair]});
      end
    end

    assign line_data[128*slot +: 128] = data;
  end

  assign line_valid  = data_valid;
  assign line_engine = data_engine;
  assign line_tag    = data_tag;
  assign line_mask   = data_mask;

endmodule
