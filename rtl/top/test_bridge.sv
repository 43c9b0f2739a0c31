// BIST request and status crossing between tck and clk

module test_bridge (
  // test clock side
  input  logic        tck,
  input  logic        tap_rst_n,
  input  logic        request_tck,
  output logic [44:0] status_tck,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        request,
  input  logic [44:0] status
);

  // Register the core reset beside this unit's logic and reset from the
  // copy, an edge later. The core reset spans the die, and its one net
  // missed setup on a detour round an engine (r35).
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  logic        request_level;
  logic        request_answered;
  logic        request_seen;
  logic        request_echo;
  logic        status_request;
  logic        status_request_seen;
  logic [44:0] status_hold;
  logic        status_ack;
  logic        status_answered;

  // raise the request level on the falling edge in Update-DR, until the core echoes it
  always_ff @(negedge tck) begin
    if (!tap_rst_n) begin
      request_level <= 1'b0;
    end else if (request_answered) begin
      request_level <= 1'b0;
    end else if (request_tck) begin
      request_level <= 1'b1;
    end
  end

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (local_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      request_echo <= 1'b0;
    end else begin
      request_echo <= request_seen;
    end
  end

  assign request = request_seen & ~request_echo;

  synchronizer u_echo_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (request_echo),
    .q     (request_answered)
  );

  // refresh the status copy with a four-phase handshake that the test clock side starts
  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      status_request <= 1'b0;
      status_tck     <= '0;
    end else if (status_request & status_answered) begin
      status_request <= 1'b0;
      status_tck     <= status_hold;
    end else if (~status_request & ~status_answered) begin
      status_request <= 1'b1;
    end
  end

  synchronizer u_status_request_sync (
    .clk   (clk),
    .rst_n (local_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      status_hold <= '0;
      status_ack  <= 1'b0;
    end else if (status_request_seen & ~status_ack) begin
      status_hold <= status;
      status_ack  <= 1'b1;
    end else if (~status_request_seen) begin
      status_ack <= 1'b0;
    end
  end

  synchronizer u_status_ack_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (status_ack),
    .q     (status_answered)
  );

endmodule
