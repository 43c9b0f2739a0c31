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

  // three entries per channel keep one line per cycle with the read latency
  localparam int DEPTH = 3;

  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] address_head;
  logic [DEPTH-1:0] data_head;
  logic [DEPTH-1:0] address_valid;
  logic [DEPTH-1:0] data_valid;
  logic [1:0]       address_count;
  logic [1:0]       data_count;
  logic [1:0]       in_flight;
  logic             address_pop;
  logic             data_pop;
  logic [1:0]       id [DEPTH];
  logic [39:0]      address [DEPTH];
  logic [511:0]     value [DEPTH];
  logic [63:0]      strobe [DEPTH];

  // count lines read but not yet queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, line_issue} - {1'b0, line_valid};
    end
  end

  // admit a read only when both queues will have room for its line
  assign address_pop   = awvalid & awready;
  assign data_pop      = wvalid & wready;
  assign address_count = 2'(address_valid[0]) + 2'(address_valid[1]) + 2'(address_valid[2]);
  assign data_count    = 2'(data_valid[0]) + 2'(data_valid[1]) + 2'(data_valid[2]);
  assign line_space    = ((3'(address_count) + 3'(in_flight) < 3'(DEPTH)) | address_pop)
                       & ((3'(data_count) + 3'(in_flight) < 3'(DEPTH)) | data_pop);

  // one-hot pointers; a line enters both queues at the shared tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail          <= 3'b001;
      address_head  <= 3'b001;
      data_head     <= 3'b001;
      address_valid <= 3'b000;
      data_valid    <= 3'b000;
    end else begin
      if (line_valid) begin
        tail <= {tail[1:0], tail[2]};
      end
      if (address_pop) begin
        address_head <= {address_head[1:0], address_head[2]};
      end
      if (data_pop) begin
        data_head <= {data_head[1:0], data_head[2]};
      end
      address_valid <= (address_valid & ~({3{address_pop}} & address_head)) | ({3{line_valid}} & tail);
      data_valid    <= (data_valid & ~({3{data_pop}} & data_head)) | ({3{line_valid}} & tail);
    end
  end

  // store each line in place behind its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         gated_clk;
    logic [1:0]   entry_id;
    logic [39:0]  entry_address;
    logic [511:0] entry_value;
    logic [63:0]  entry_strobe;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (line_valid & tail[index]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_id      <= line_engine;
      entry_address <= {out_base, line_engine, line_tag, 6'b000000};
      entry_value   <= line_data;
      entry_strobe  <= line_mask;
    end

    assign id[index]      = entry_id;
    assign address[index] = entry_address;
    assign value[index]   = entry_value;
    assign strobe[index]  = entry_strobe;
  end

  // select the head entries for the ports
  always_comb begin
    awvalid = |address_valid;
    awid    = 2'd0;
    awaddr  = 40'd0;
    wvalid  = |data_valid;
    wdata   = 512'd0;
    wstrb   = 64'd0;
    for (int index = 0; index < DEPTH; index++) begin
      awid   = awid | ({2{address_head[index]}} & id[index]);
      awaddr = awaddr | ({40{address_head[index]}} & address[index]);
      wdata  = wdata | ({512{data_head[index]}} & value[index]);
      wstrb  = wstrb | ({64{data_head[index]}} & strobe[index]);
    end
  end

  // route each response to its engine; SLVERR and DECERR are failures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
