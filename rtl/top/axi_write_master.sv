// AXI4 write master

module axi_write_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  out_base,

  // lines read from the write-combining buffer
  input  logic         line_issue,
  output logic         line_space,
  input  logic         line_valid,
  input  logic [1:0]   line_engine,
  input  logic [19:0]  line_tag,
  input  logic [63:0]  line_mask,
  input  logic [511:0] line_data,

  // AXI4 write channels
  output logic         awvalid,
  input  logic         awready,
  output logic [1:0]   awid,
  output logic [39:0]  awaddr,
  output logic         wvalid,
  input  logic         wready,
  output logic [511:0] wdata,
  output logic [63:0]  wstrb,
  input  logic         bvalid,
  output logic         bready,
  input  logic [1:0]   bid,
  input  logic [1:0]   bresp,

  // write responses to the engines
  output logic [3:0]   bresp_valid,
  output logic [3:0]   bresp_err
);

  // Register the core reset beside this unit's logic and reset from the
  // copy, an edge later. The core reset spans the die, and its one net
  // missed setup on a detour round an engine (r35).
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Each channel holds four lines: the one in its port register and three
  // spares. A read is admitted only if its line fits without this cycle's
  // handshake, so four lines cover the two-cycle read and the cycle in which
  // the registered ready is seen.
  localparam int SPARES = 3;
  localparam int DEPTH  = SPARES + 1;

  logic [1:0]        in_flight;
  logic              line_valid_q;
  logic [2:0]        address_occupancy;
  logic [2:0]        data_occupancy;

  logic              address_ready_q;
  logic              address_valid_q;
  logic              address_from_spare_q;
  logic              address_opened;
  logic              address_took;
  logic              address_kept;
  logic [1:0]        address_count_q;
  logic [1:0]        address_count;
  logic [SPARES-1:0] address_head_q;
  logic [SPARES-1:0] address_head;
  logic [SPARES-1:0] address_tail_q;
  logic [SPARES-1:0] address_tail;
  logic              address_from_spare;
  logic              address_load;
  // spares are packed, since each is written through its own clock gate
  logic [SPARES-1:0][1:0] address_spare_id;
  logic [SPARES-1:0][11:0] address_spare_base;
  logic [SPARES-1:0][19:0] address_spare_tag;
  logic [1:0]        address_next_id;
  logic [11:0]       address_next_base;
  logic [19:0]       address_next_tag;
  logic [11:0]       address_base;
  logic [19:0]       address_tag;
  logic              address_clk;

  logic              data_ready_q;
  logic              data_valid_q;
  logic              data_from_spare_q;
  logic              data_opened;
  logic              data_took;
  logic              data_kept;
  logic [1:0]        data_count_q;
  logic [1:0]        data_count;
  logic [SPARES-1:0] data_head_q;
  logic [SPARES-1:0] data_head;
  logic [SPARES-1:0] data_tail_q;
  logic [SPARES-1:0] data_tail;
  logic              data_from_spare;
  logic              data_load;
  logic [SPARES:0]   data_source;
  logic [SPARES-1:0][511:0] data_spare_value;
  logic [SPARES-1:0][63:0] data_spare_strobe;
  logic [511:0]      data_next_value;
  logic [63:0]       data_next_strobe;
  logic [7:0]        data_clk;

  // count lines read but not yet arrived
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      in_flight    <= 2'd0;
      line_valid_q <= 1'b0;
    end else begin
      in_flight    <= in_flight + {1'b0, line_issue} - {1'b0, line_valid};
      line_valid_q <= line_valid;
    end
  end

  // admit a read only when both channels have room for its line
  assign address_occupancy = 3'(awvalid) + 3'(address_count);
  assign data_occupancy    = 3'(wvalid) + 3'(data_count);
  assign line_space        = (address_occupancy + 3'(in_flight) < 3'(DEPTH))
                           & (data_occupancy + 3'(in_flight) < 3'(DEPTH));

  // The ready inputs drive only the port registers and a flip-flop each. The
  // spares' count and pointers are written one cycle late, from the
  // registered ready, to keep the ports off the paths into the combiner.

  // bring the address spares up to date with the last handshake
  assign address_opened = ~address_valid_q | address_ready_q;
  assign address_took   = address_opened & address_from_spare_q;
  assign address_kept   = line_valid_q & ~(address_opened & ~address_from_spare_q);
  assign address_count  = address_count_q - 2'(address_took) + 2'(address_kept);
  assign address_head   = address_took ? {address_head_q[SPARES-2:0], address_head_q[SPARES-1]} : address_head_q;
  assign address_tail   = address_kept ? {address_tail_q[SPARES-2:0], address_tail_q[SPARES-1]} : address_tail_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      address_ready_q      <= 1'b0;
      address_valid_q      <= 1'b0;
      address_from_spare_q <= 1'b0;
      address_count_q      <= 2'd0;
      address_head_q       <= SPARES'(1);
      address_tail_q       <= SPARES'(1);
    end else begin
      address_ready_q      <= awready;
      address_valid_q      <= awvalid;
      address_from_spare_q <= address_from_spare;
      address_count_q      <= address_count;
      address_head_q       <= address_head;
      address_tail_q       <= address_tail;
    end
  end

  // An arriving line is always written to the spare at the tail, which is
  // free whenever a line arrives, and is counted there only when the port
  // register did not take it.
  for (genvar index = 0; index < SPARES; index++) begin : g_address_spare
    logic gated_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (line_valid & address_tail[index]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      address_spare_id[index]   <= line_engine;
      address_spare_base[index] <= out_base;
      address_spare_tag[index]  <= line_tag;
    end
  end

  // fill the address port register from the oldest spare, else from the line
  assign address_from_spare = address_count != 2'd0;
  assign address_load       = (~awvalid | awready) & (address_from_spare | line_valid);

  always_comb begin
    address_next_id   = line_engine;
    address_next_base = out_base;
    address_next_tag  = line_tag;
    for (int index = 0; index < SPARES; index++) begin
      if (address_from_spare & address_head[index]) begin
        address_next_id   = address_spare_id[index];
        address_next_base = address_spare_base[index];
        address_next_tag  = address_spare_tag[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      awvalid <= 1'b0;
    end else begin
      awvalid <= (awvalid & ~awready) | address_from_spare | line_valid;
    end
  end

  clock_gate u_address_gate (
    .clk     (clk),
    .enable  (address_load),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    awid         <= address_next_id;
    address_base <= address_next_base;
    address_tag  <= address_next_tag;
  end

  assign awaddr = {address_base, awid, address_tag, 6'b000000};

  // bring the data spares up to date the same way
  assign data_opened = ~data_valid_q | data_ready_q;
  assign data_took   = data_opened & data_from_spare_q;
  assign data_kept   = line_valid_q & ~(data_opened & ~data_from_spare_q);
  assign data_count  = data_count_q - 2'(data_took) + 2'(data_kept);
  assign data_head   = data_took ? {data_head_q[SPARES-2:0], data_head_q[SPARES-1]} : data_head_q;
  assign data_tail   = data_kept ? {data_tail_q[SPARES-2:0], data_tail_q[SPARES-1]} : data_tail_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      data_ready_q      <= 1'b0;
      data_valid_q      <= 1'b0;
      data_from_spare_q <= 1'b0;
      data_count_q      <= 2'd0;
      data_head_q       <= SPARES'(1);
      data_tail_q       <= SPARES'(1);
    end else begin
      data_ready_q      <= wready;
      data_valid_q      <= wvalid;
      data_from_spare_q <= data_from_spare;
      data_count_q      <= data_count;
      data_head_q       <= data_head;
      data_tail_q       <= data_tail;
    end
  end

  for (genvar index = 0; index < SPARES; index++) begin : g_data_spare
    logic gated_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (line_valid & data_tail[index]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_spare_value[index]  <= line_data;
      data_spare_strobe[index] <= line_mask;
    end
  end

  // fill the data port register the same way
  assign data_from_spare = data_count != 2'd0;
  assign data_load       = (~wvalid | wready) & (data_from_spare | line_valid);
  assign data_source     = {data_head & {SPARES{data_from_spare}}, ~data_from_spare};

  always_comb begin
    data_next_value  = {512{data_source[0]}} & line_data;
    data_next_strobe = {64{data_source[0]}} & line_mask;
    for (int index = 0; index < SPARES; index++) begin
      data_next_value  = data_next_value | ({512{data_source[index + 1]}} & data_spare_value[index]);
      data_next_strobe = data_next_strobe | ({64{data_source[index + 1]}} & data_spare_strobe[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      wvalid <= 1'b0;
    end else begin
      wvalid <= (wvalid & ~wready) | data_from_spare | line_valid;
    end
  end

  // Eight gates, each over a 64-bit slice of the data and its strobes,
  // keep each gate's subtree shallow: one gate over all 576 registers was
  // clocked 270 ps ahead of them, too early for an enable that m_axi_wready
  // decides.
  for (genvar slice = 0; slice < 8; slice++) begin : g_data
    clock_gate u_data_gate (
      .clk     (clk),
      .enable  (data_load),
      .scan_en (scan_en),
      .gclk    (data_clk[slice])
    );

    always_ff @(posedge data_clk[slice]) begin
      wdata[64*slice +: 64] <= data_next_value[64*slice +: 64];
      wstrb[8*slice +: 8]   <= data_next_strobe[8*slice +: 8];
    end
  end

  // route each response to its engine; SLVERR and DECERR are failures
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bready      <= 1'b0;
      bresp_valid <= 4'b0000;
      bresp_err   <= 4'b0000;
    end else begin
      bready <= 1'b1;
      for (int engine = 0; engine < 4; engine++) begin
        bresp_valid[engine] <= bvalid & bready & (bid == 2'(engine));
        bresp_err[engine]   <= bvalid & bready & (bid == 2'(engine)) & bresp[1];
      end
    end
  end

endmodule
