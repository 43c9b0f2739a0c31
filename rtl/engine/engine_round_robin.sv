// Round-robin pick with a priority class

module engine_round_robin #(
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,
  input  logic [WIDTH-1:0]         request,
  input  logic [WIDTH-1:0]         priority_request,
  output logic                     grant_valid,
  output logic [$clog2(WIDTH)-1:0] grant_index,
  output logic [WIDTH-1:0]         grant_onehot
);

  localparam int INDEX_BITS = $clog2(WIDTH);

  logic [WIDTH-1:0]      after_last;
  logic [4*WIDTH-1:0]    ordered;
  logic [INDEX_BITS+1:0] ordered_index;
  logic                  any_request;

  // Requests after the last grant go first within each class. The mask of those positions is
  // kept in flip-flops, so the pick starts from registers.
  assign ordered = {request & ~after_last,
                    request & after_last,
                    priority_request & request & ~after_last,
                    priority_request & request & after_last};

  engine_find_first #(
    .WIDTH (4 * WIDTH)
  ) u_first (
    .request (ordered),
    .found   (any_request),
    .index   (ordered_index)
  );

  assign grant_valid  = enable & any_request;
  assign grant_index  = ordered_index[INDEX_BITS-1:0];

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_onehot
    assign grant_onehot[bit_index] = grant_valid & (grant_index == INDEX_BITS'(bit_index));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (grant_valid) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        after_last[bit_index] <= grant_index < INDEX_BITS'(bit_index);
      end
    end
  end

endmodule
