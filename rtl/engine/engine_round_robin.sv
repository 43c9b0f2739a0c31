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
  output logic [WIDTH-1:0]         grant_select,
  output logic [WIDTH-1:0]         grant_onehot
);

  localparam int INDEX_BITS = $clog2(WIDTH);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] group [4];
  logic [WIDTH-1:0] group_first [4];
  logic [3:0]       group_found;
  logic [3:0]       group_taken;
  logic             any_request;

  // Requests after the last grant go first within each class. The mask of those positions is
  // kept in flip-flops, so the pick starts from registers.
  assign group[0] = priority_request & request & after_last;
  assign group[1] = priority_request & request & ~after_last;
  assign group[2] = request & after_last;
  assign group[3] = request & ~after_last;

  // The grant is formed one-hot from a prefix OR of each group, so that the 64-way selects
  // after the pick take one AND-OR level instead of a mux tree on the index bits.
  for (genvar index = 0; index < 4; index++) begin : g_group
    logic [WIDTH-1:0] below [INDEX_BITS+1];

    // inclusive prefix OR in log steps
    assign below[0] = group[index];
    for (genvar step = 0; step < INDEX_BITS; step++) begin : g_step
      assign below[step+1] = below[step] | (below[step] << (1 << step));
    end

    assign group_found[index] = below[INDEX_BITS][WIDTH-1];
    assign group_first[index] = group[index] & ~(below[INDEX_BITS] << 1);
  end

  // first group with a request
  assign group_taken[0] = group_found[0];
  assign group_taken[1] = ~group_found[0] & group_found[1];
  assign group_taken[2] = ~group_found[0] & ~group_found[1] & group_found[2];
  assign group_taken[3] = ~group_found[0] & ~group_found[1] & ~group_found[2];
  assign any_request    = group_found[2] | group_found[3];

  assign grant_select = (group_first[0] & {WIDTH{group_taken[0]}})
                      | (group_first[1] & {WIDTH{group_taken[1]}})
                      | (group_first[2] & {WIDTH{group_taken[2]}})
                      | (group_first[3] & {WIDTH{group_taken[3]}});

  assign grant_valid  = enable & any_request;
  assign grant_onehot = grant_select & {WIDTH{enable}};

  // encode the grant
  always_comb begin
    grant_index = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      grant_index = grant_index | (INDEX_BITS'(bit_index) & {INDEX_BITS{grant_select[bit_index]}});
    end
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
