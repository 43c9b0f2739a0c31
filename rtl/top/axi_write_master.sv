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

  // Each channel holds three lines, which cover the read latency at one
  // line per cycle: the one in its port register and two spares behind it.
  localparam int DEPTH = 3;

  logic [1:0]   in_flight;
  logic [1:0]   address_count;
  logic [1:0]   data_count;
  logic         address_pop;
  logic         data_pop;

  logic         address_load;
  logic         address_keep;
  logic         address_take;
  logic [1:0]   address_spares;
  logic         address_spare_head;
  logic         address_spare_tail;
  logic         address_from_line;
  logic [1:0]   address_spare_id [2];
  logic [11:0]  address_spare_base [2];
  logic [19:0]  address_spare_tag [2];
  logic [1:0]   address_next_id;
  logic [11:0]  address_next_base;
  logic [19:0]  address_next_tag;
  logic [11:0]  address_base;
  logic [19:0]  address_tag;
  logic         address_clk;

  logic         data_load;
  logic         data_keep;
  logic         data_take;
  logic [1:0]   data_spares;
  logic         data_spare_head;
  logic         data_spare_tail;
  logic         data_from_line;
  logic [2:0]   data_source;
  logic [511:0] data_spare_value [2];
  logic [63:0]  data_spare_strobe [2];
  logic [511:0] data_next_value;
  logic [63:0]  data_next_strobe;
  logic         data_clk;

  // count lines read but not yet queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, line_issue} - {1'b0, line_valid};
    end
  end

  // admit a read only when both channels will have room for its line
  assign address_pop   = awvalid & awready;
  assign data_pop      = wvalid & wready;
  assign address_count = 2'(awvalid) + address_spares;
  assign data_count    = 2'(wvalid) + data_spares;
  assign line_space    = ((3'(address_count) + 3'(in_flight) < 3'(DEPTH)) | address_pop)
                       & ((3'(data_count) + 3'(in_flight) < 3'(DEPTH)) | data_pop);

  // A line always lands in the spare at the tail, which is free whenever a
  // line arrives, and counts there only when the port register did not take it.
  for (genvar index = 0; index < 2; index++) begin : g_spare
    logic address_gated_clk;
    logic data_gated_clk;

    clock_gate u_address_spare_gate (
      .clk     (clk),
      .enable  (line_valid & (address_spare_tail == index[0])),
      .scan_en (scan_en),
      .gclk    (address_gated_clk)
    );

    always_ff @(posedge address_gated_clk) begin
      address_spare_id[index]   <= line_engine;
      address_spare_base[index] <= out_base;
      address_spare_tag[index]  <= line_tag;
    end

    clock_gate u_data_spare_gate (
      .clk     (clk),
      .enable  (line_valid & (data_spare_tail == index[0])),
      .scan_en (scan_en),
      .gclk    (data_gated_clk)
    );

    always_ff @(posedge data_gated_clk) begin
      data_spare_value[index]  <= line_data;
      data_spare_strobe[index] <= line_mask;
    end
  end

  // fill the address port register from the oldest spare, else from the line
  assign address_from_line = address_spares == 2'd0;
  assign address_load      = (~awvalid | awready) & (~address_from_line | line_valid);
  assign address_take      = address_load & ~address_from_line;
  assign address_keep      = line_valid & ~(address_load & address_from_line);
  assign address_next_id   = address_from_line ? line_engine : address_spare_id[address_spare_head];
  assign address_next_base = address_from_line ? out_base : address_spare_base[address_spare_head];
  assign address_next_tag  = address_from_line ? line_tag : address_spare_tag[address_spare_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid            <= 1'b0;
      address_spares     <= 2'd0;
      address_spare_head <= 1'b0;
      address_spare_tail <= 1'b0;
    end else begin
      awvalid <= address_load | (awvalid & ~awready);
      if (address_take) begin
        address_spare_head <= ~address_spare_head;
      end
      if (address_keep) begin
        address_spare_tail <= ~address_spare_tail;
      end
      address_spares <= address_spares + 2'(address_keep) - 2'(address_take);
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

  // fill the data port register the same way
  assign data_from_line   = data_spares == 2'd0;
  assign data_load        = (~wvalid | wready) & (~data_from_line | line_valid);
  assign data_take        = data_load & ~data_from_line;
  assign data_keep        = line_valid & ~(data_load & data_from_line);
  assign data_source      = {~data_from_line & data_spare_head, ~data_from_line & ~data_spare_head, data_from_line};
  assign data_next_value  = ({512{data_source[0]}} & line_data)
                          | ({512{data_source[1]}} & data_spare_value[0])
                          | ({512{data_source[2]}} & data_spare_value[1]);
  assign data_next_strobe = ({64{data_source[0]}} & line_mask)
                          | ({64{data_source[1]}} & data_spare_strobe[0])
                          | ({64{data_source[2]}} & data_spare_strobe[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid          <= 1'b0;
      data_spares     <= 2'd0;
      data_spare_head <= 1'b0;
      data_spare_tail <= 1'b0;
    end else begin
      wvalid <= data_load | (wvalid & ~wready);
      if (data_take) begin
        data_spare_head <= ~data_spare_head;
      end
      if (data_keep) begin
        data_spare_tail <= ~data_spare_tail;
      end
      data_spares <= data_spares + 2'(data_keep) - 2'(data_take);
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (data_load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wdata <= data_next_value;
    wstrb <= data_next_strobe;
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
