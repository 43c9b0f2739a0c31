// BIST request and status crossing between tck and clk

module test_bridge (
  // test clock side
  input  logic        tck,
  input  logic        tap_rst_n,
  input  logic        request_tck,
  output logic [44:0] status_tck,

  // core side
  input  logic        clk,
  input  logic        handshake_rst_n,
  input  logic        rst_n,
  output logic        request,
  input  logic [44:0] status
);

  // Register the core reset beside this unit's logic, as the register block
  // does, so that no request is offered in a cycle that the register block
  // spends in reset. The core reset spans the die, and its one net missed
  // setup on a detour round an engine (r35).
  logic       local_rst_n;
  logic [1:0] core_settling;
  logic       core_ready;

  always_ff @(posedge clk) begin
    local_rst_n   <= rst_n;
    core_settling <= {core_settling[0], local_rst_n};
  end

  // Offer a request held over a core reset only from the third cycle after
  // the register block leaves reset, or it is refused. The engine idle flags
  // that the start condition reads pass the engine's copy of the reset, its
  // idle register and the register block's copy of it, and are valid only
  // from that cycle.
  assign core_ready = local_rst_n & core_settling[1];

  logic        request_pending;
  logic        request_level;
  logic        request_answered;
  logic        round_done;
  logic        request_seen;
  logic        request_taken;
  logic        request_answer;
  logic        request_echo;
  logic        done_delay;
  logic [44:0] status_level;
  logic [44:0] status_seen;

  // Hold each request until the core answers it. trst_n clears these at
  // once, because tck may be stopped while it is asserted.
  assign round_done = request_level & request_answered;

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      request_pending <= 1'b0;
      request_level   <= 1'b0;
    end else begin
      request_pending <= request_tck | (request_pending & ~round_done);
      if (round_done) begin
        request_level <= 1'b0;
      end else if ((request_tck | request_pending) & ~request_answered) begin
        request_level <= 1'b1;
      end
    end
  end

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // Offer a request once, outside the core reset. The core side belongs to
  // trst_n, so a core reset alone neither repeats nor drops a request.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_taken <= 1'b0;
    end else if (core_ready) begin
      request_taken <= request_seen;
    end
  end

  assign request = request_seen & ~request_taken & core_ready;

  // Echo the request two cycles after it is taken, once the status copy
  // below holds its outcome
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_answer <= 1'b0;
      request_echo   <= 1'b0;
    end else begin
      request_answer <= request_taken;
      request_echo   <= request_answer;
    end
  end

  synchronizer u_echo_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (request_echo),
    .q     (request_answered)
  );

  // Copy the status for tck bit by bit. The fail bits stop a cycle before
  // done rises and move again a cycle after it falls, so that a sample that
  // shows done shows the fail bits of that run. Running falls a cycle after
  // done rises, so that no sample falls between the two and shows neither.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      done_delay   <= 1'b0;
      status_level <= '0;
    end else begin
      done_delay      <= status[1];
      status_level[0] <= status[0] | (status_level[0] & status[1] & ~status_level[1]);
      status_level[1] <= status[1] & done_delay;
      status_level[2] <= status[2];
      if (~status_level[1] & ~done_delay) begin
        status_level[44:3] <= status[44:3];
      end
    end
  end

  synchronizer #(
    .WIDTH (45)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (status_level),
    .q     (status_seen)
  );

  // show a request that the core has not answered as running, and done only
  // once running is low
  assign status_tck = request_pending ? 45'd1
                    : {status_seen[44:2], status_seen[1] & ~status_seen[0], status_seen[0]};

endmodule
