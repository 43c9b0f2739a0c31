// Descriptor store and refill arbiter

module descriptor_store (
  input  logic         clk,
  input  logic         rst_n,

  // register access, request held until done
  input  logic         access_request,
  input  logic         access_write,
  input  logic [10:0]  access_index,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         busy,

  // refill requests and responses
  input  logic [3:0]   desc_req_valid,
  input  logic [8:0]   desc_req_row [4],
  output logic [3:0]   desc_req_ack,
  output logic [3:0]   desc_resp_valid,
  output logic         desc_resp_half [4],
  output logic [63:0]  desc_resp_data [4],

  // memory BIST
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  output logic [1:0]   bist_mismatch
);

  // Register the core reset beside this unit's logic and reset from the
  // copy, an edge later. The core reset spans the die, and its one net
  // missed setup on a detour round an engine (r35).
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  typedef enum logic [2:0] {
    IDLE,
    REFILL_READ,
    REFILL_LOW,
    REFILL_HIGH,
    ACCESS_READ,
    ACCESS_FINISH
  } state_t;

  state_t       state;
  logic [3:0]   request_q;
  logic [8:0]   request_row_q [4];
  logic [1:0]   last_owner;
  logic [1:0]   owner;
  logic [8:0]   row;
  logic [1:0]   word;

  logic         may_pick;
  logic         pick_access;
  logic         pick_refill;
  logic [1:0]   pick_engine;
  logic [3:0]   rotated;
  logic [1:0]   rotated_pick;

  logic         macro_ce [2];
  logic         macro_we;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata [2];
  logic [127:0] row_data;
  logic [127:0] merged;

  // register the refill requests at the boundary
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      request_q <= 4'b0000;
    end else begin
      request_q <= desc_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      request_row_q[engine] <= desc_req_row[engine];
    end
  end

  // pick round robin after the last owner; a register access goes first
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      rotated[index] = request_q[2'(last_owner + 2'(index) + 2'd1)];
    end
    rotated_pick = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (rotated[index]) begin
        rotated_pick = 2'(index);
      end
    end
  end

  assign may_pick    = ((state == IDLE) | (state == REFILL_HIGH)) & ~bist_en;
  assign pick_access = may_pick & access_request & ~access_done;
  assign pick_refill = may_pick & ~access_request & (request_q != 4'b0000);
  assign pick_engine = last_owner + rotated_pick + 2'd1;

  logic [3:0]  resp_valid;
  logic        resp_half;
  logic [63:0] resp_data;

  // sequence the macro port
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state           <= IDLE;
      last_owner      <= 2'd3;
      owner           <= 2'd0;
      row             <= 9'd0;
      word            <= 2'd0;
      desc_req_ack    <= 4'b0000;
      resp_valid      <= 4'b0000;
      access_done     <= 1'b0;
    end else begin
      desc_req_ack    <= 4'b0000;
      resp_valid      <= 4'b0000;
      access_done     <= 1'b0;
      case (state)
        REFILL_READ: begin
          state <= REFILL_LOW;
        end
        REFILL_LOW: begin
          resp_valid[owner] <= 1'b1;
          state             <= REFILL_HIGH;
        end
        ACCESS_READ: begin
          state <= ACCESS_FINISH;
        end
        ACCESS_FINISH: begin
          access_done <= 1'b1;
          state       <= IDLE;
        end
        default: begin
          if (state == REFILL_HIGH) begin
            resp_valid[owner] <= 1'b1;
          end
          if (pick_access) begin
            row   <= access_index[10:2];
            word  <= access_index[1:0];
            state <= ACCESS_READ;
          end else if (pick_refill) begin
            desc_req_ack[pick_engine] <= 1'b1;
            owner                     <= pick_engine;
            last_owner                <= pick_engine;
            row                       <= request_row_q[pick_engine];
            state                     <= REFILL_READ;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // hand out the row in two halves
  always_ff @(posedge clk) begin
    if (state == REFILL_LOW) begin
      resp_half <= 1'b0;
      resp_data <= row_data[63:0];
    end else if (state == REFILL_HIGH) begin
      resp_half <= 1'b1;
      resp_data <= row_data[127:64];
    end
  end

  // one more register for each engine. The store sits beside engine 3, and a
  // response crosses about 400 um to engine 0, so each engine's copy is
  // placed on the way to its engine.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      desc_resp_valid <= 4'b0000;
    end else begin
      desc_resp_valid <= resp_valid;
    end
  end

  for (genvar engine = 0; engine < 4; engine++) begin : g_response
    always_ff @(posedge clk) begin
      if (resp_valid[engine]) begin
        desc_resp_half[engine] <= resp_half;
        desc_resp_data[engine] <= resp_data;
      end
    end
  end

  // return a read, or write the merged row in the cycle after the read
  for (genvar slice = 0; slice < 4; slice++) begin : g_merge
    logic chosen;

    assign chosen = word == slice[1:0];
    assign merged[32*slice +: 32] = ({32{chosen}} & access_wdata) | ({32{~chosen}} & row_data[32*slice +: 32]);
  end

  always_ff @(posedge clk) begin
    if ((state == ACCESS_FINISH) & ~access_write) begin
      access_rdata <= row_data[32*word +: 32];
    end else if (state == ACCESS_FINISH) begin
      access_rdata <= 32'd0;
    end
  end

  assign busy = state != IDLE;

  // two macros of 256 rows each
  assign row_data    = ({128{row[8]}} & macro_rdata[1]) | ({128{~row[8]}} & macro_rdata[0]);
  assign macro_we    = (state == ACCESS_FINISH) & access_write;
  assign macro_wdata = merged;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign macro_ce[bank] = (row[8] == bank[0])
                          & ((state == REFILL_READ) | (state == ACCESS_READ) | macro_we);

    ram_256x128 u_store (
      .clk           (clk),
      .ce            (macro_ce[bank]),
      .we            (macro_we),
      .addr          (row[7:0]),
      .wdata         (macro_wdata),
      .rdata         (macro_rdata[bank]),
      .bist_en       (bist_en),
      .bist_we       (bist_we),
      .bist_re       (bist_re),
      .bist_addr     (bist_addr),
      .bist_data     (bist_data),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[bank])
    );
  end

endmodule
