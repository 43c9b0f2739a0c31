// Register port clock crossing

module register_port (
  // register port side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_access_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [12:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  output logic        reg_irq,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_rst_n,
  input  logic        handshake_rst_n,
  output logic        access_start,
  output logic        access_write,
  output logic [12:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_err,
  output logic        access_pending,
  input  logic        irq
);

  // Register the core reset beside this unit's logic and reset from the
  // copy, an edge later. The core reset spans the die, and its one net
  // missed setup on a detour round an engine (r35).
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK,
    PORT_DROP
  } port_state_t;

  port_state_t state;
  logic        request_q;
  logic        request_level;
  logic        command_write;
  logic [12:0] command_addr;
  logic [31:0] command_wdata;
  logic        acknowledge_seen;
  logic        take;
  logic        answer;

  logic        request_seen;
  logic        acknowledge_level;
  logic        acknowledge_out;
  logic [31:0] response_rdata;
  logic        response_err;
  logic        busy;

  // take and answer requests only outside the port reset
  assign take   = (state == PORT_IDLE) & reg_rst_n & request_q & ~acknowledge_seen;
  assign answer = (state == PORT_WAIT) & reg_rst_n & acknowledge_seen;

  // Only rst_n and reg_rst_n together clear the handshake. After reg_rst_n
  // alone, an access already taken completes in clk, and PORT_DROP waits
  // for its acknowledge without passing it on.
  always_ff @(posedge reg_clk) begin
    if (!reg_access_rst_n) begin
      state         <= PORT_IDLE;
      request_level <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (take) begin
            request_level <= 1'b1;
            state         <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_seen & reg_rst_n) begin
            request_level <= 1'b0;
            state         <= PORT_ACK;
          end else if (acknowledge_seen) begin
            request_level <= 1'b0;
            state         <= PORT_IDLE;
          end else if (!reg_rst_n) begin
            state <= PORT_DROP;
          end
        end
        PORT_DROP: begin
          if (acknowledge_seen) begin
            request_level <= 1'b0;
            state         <= PORT_IDLE;
          end
        end
        default: begin
          if (~request_q) begin
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // The command has no reset, so that it changes only when a request is
  // taken, never while clk may sample it.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      command_write <= reg_we;
      command_addr  <= reg_addr;
      command_wdata <= reg_wdata;
    end
  end

  // host handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      reg_err   <= 1'b0;
    end else begin
      request_q <= reg_req;
      if (answer) begin
        reg_rdata <= response_rdata;
        reg_err   <= response_err;
        reg_ack   <= 1'b1;
      end else if ((state == PORT_ACK) & ~request_q) begin
        reg_ack   <= 1'b0;
        reg_rdata <= 32'd0;
        reg_err   <= 1'b0;
      end
    end
  end

  synchronizer u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_access_rst_n),
    .d     (acknowledge_out),
    .q     (acknowledge_seen)
  );

  synchronizer u_irq_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (irq),
    .q     (reg_irq)
  );

  // core side: the handshake survives either reset alone, so a finished access is not repeated
  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (access_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign access_start   = request_seen & ~acknowledge_level & ~busy;
  assign access_pending = request_seen & ~acknowledge_level;
  assign access_write   = command_write;
  assign access_addr    = command_addr;
  assign access_wdata   = command_wdata;

  // run one access at a time
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      busy <= 1'b0;
    end else if (access_start) begin
      busy <= 1'b1;
    end else if (access_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      acknowledge_level <= 1'b0;
    end else if (access_done & busy & request_seen) begin
      acknowledge_level <= 1'b1;
    end else if (~request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  // hold the response until the request falls
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      response_rdata <= 32'd0;
      response_err   <= 1'b0;
    end else if (access_done & busy & request_seen) begin
      response_rdata <= access_rdata;
      response_err   <= access_err;
    end
  end

  // hold the acknowledge low while the core is in reset
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      acknowledge_out <= 1'b0;
    end else begin
      acknowledge_out <= acknowledge_level;
    end
  end

endmodule
