// Varint decoder over a ten-byte window

module engine_varint (
  input  logic [79:0] window,
  input  logic [4:0]  available,
  input  logic        first_taken,
  output logic        complete,
  output logic [3:0]  length,
  output logic [63:0] value
);

  logic [9:0] ends_here;
  logic [9:0] keep;
  logic [3:0] first_end;
  logic [63:0] groups;

  // a byte with a clear top bit ends the varint
  for (genvar index = 0; index < 10; index++) begin : g_end
    assign ends_here[index] = ~window[8*index+7] & (5'(index) < available);
  end

  engine_find_first #(
    .WIDTH (10)
  ) u_end (
    .request (ends_here),
    .found   (complete),
    .index   (first_end)
  );

  // a first byte taken by an earlier pick is not counted again
  assign length = first_end + {3'd0, ~first_taken};

  // keep the groups up to the end, or all available ones when there is no end
  for (genvar index = 0; index < 10; index++) begin : g_group
    if (index == 0) begin : g_first
      assign keep[index] = available != 5'd0;
    end else begin : g_rest
      assign keep[index] = (ends_here[index-1:0] == '0) & (5'(index) < available);
    end
    if (index < 9) begin : g_full
      assign groups[7*index +: 7] = window[8*index +: 7] & {7{keep[index]}};
    end else begin : g_top
      assign groups[63] = window[72] & keep[index];
    end
  end

  assign value = groups;

endmodule
