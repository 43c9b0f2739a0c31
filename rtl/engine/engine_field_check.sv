// Field checks that need no descriptor, in P4

module engine_field_check (
  input  logic [3:0]   mode,
  input  logic [4:0]   available,
  input  logic         message_end,
  input  logic [4:0]   chunk,
  input  logic [31:0]  remaining,
  input  logic [20:0]  alloc,
  input  logic [32:0]  aux,
  input  logic [127:0] window,
  input  logic [63:0]  after_tag,
  input  logic         tag_complete,
  input  logic [2:0]   tag_length,
  input  logic [2:0]   wire_type,
  input  logic         value_complete,
  input  logic [3:0]   value_length,
  input  logic [63:0]  value,
  input  logic [4:0]   value_available,
  input  logic [20:0]  string_start,
  input  logic [33:0]  left_after_tag,
  input  logic [33:0]  left_after_fixed,
  input  logic         fixed_short,
  input  logic         varint_short,
  input  logic [33:0]  left_after_varint,
  input  logic [33:0]  left_after_length,

  output logic [127:0] window_out,
  output logic         header_bad,
  output logic [20:0]  root_offset,
  output logic [63:0]  fixed_value,
  output logic [63:0]  varint_value,
  output logic         long_varint,
  output logic         take_first,
  output logic [4:0]   header_total,
  output logic [31:0]  remaining_after,
  output logic         tag_error,
  output logic [2:0]   tag_error_code,
  output logic         value_error,
  output logic [2:0]   value_error_code,
  output logic         split,
  output logic [21:0]  string_end,
  output logic [31:0]  run_bytes,
  output logic         run_done,
  output logic [31:0]  pending_bytes
);

  localparam logic [3:0] MODE_IDLE    = 4'd0;
  localparam logic [3:0] MODE_FIELD   = 4'd1;
  localparam logic [3:0] MODE_VALUE   = 4'd2;
  localparam logic [3:0] MODE_VAR10   = 4'd3;
  localparam logic [3:0] MODE_STRING  = 4'd4;
  localparam logic [3:0] MODE_SKIP    = 4'd5;
  localparam logic [3:0] MODE_CHILD   = 4'd6;

  localparam logic [2:0] CODE_BAD_WIRE = 3'd2;
  localparam logic [2:0] CODE_LENGTH   = 3'd4;

  // header fields
  logic [31:0] header_offset;
  logic [15:0] header_root;
  logic [15:0] header_reserved;

  // bytes missing from a short header read as zero
  logic [127:0] header_bytes;

  for (genvar index = 0; index < 16; index++) begin : g_header_byte
    assign header_bytes[8*index +: 8] = window[8*index +: 8] & {8{5'(index) < available}};
  end

  assign header_offset   = header_bytes[63:32];
  assign header_root     = header_bytes[79:64];
  assign header_reserved = header_bytes[95:80];
  assign header_bad      = (available != 5'd16) | (header_offset[3:0] != 4'd0) | (header_offset[31:20] != 12'd0)
                         | (header_root[15:11] != 5'd0) | (header_reserved != 16'd0);
  assign root_offset     = {1'b0, header_offset[19:4], 4'd0} + 21'd64;

  assign window_out = (mode == MODE_IDLE) ? header_bytes : window;

  // fixed values start right after the tag
  assign fixed_value = after_tag;

  // a ten-byte varint split after nine bytes is written with bit 63 set
  assign varint_value = {value[63] | long_varint, value[62:0]};

  // sizes of the field
  logic [5:0]  value_bytes;
  logic        fixed_wire;
  logic [32:0] header_sum;
  logic        wire_reserved;
  logic        length_big;

  assign fixed_wire    = (wire_type == 3'd1) | (wire_type == 3'd5);
  assign value_bytes   = (wire_type == 3'd1) ? 6'd8 : (wire_type == 3'd5) ? 6'd4 : {2'd0, value_length};
  assign header_sum    = {30'd0, tag_length} + {27'd0, value_bytes};
  assign header_total  = header_sum[4:0];
  assign length_big    = value[63:32] != 32'd0;
  assign wire_reserved = (wire_type == 3'd3) | (wire_type == 3'd4) | (wire_type == 3'd6) | (wire_type == 3'd7);

  // bytes left after each kind of field, negative when it overruns
  logic [33:0] left_after_field;

  always_comb begin
    if (fixed_wire) begin
      left_after_field = left_after_fixed;
    end else if (wire_type == 3'd2) begin
      left_after_field = left_after_length;
    end else begin
      left_after_field = left_after_varint;
    end
  end

  // outcome of a field pick before the descriptor is known

  always_comb begin
    tag_error      = 1'b0;
    tag_error_code = CODE_BAD_WIRE;
    if (!tag_complete) begin
      tag_error = 1'b1;
      if ((available < 5'd5) & ({27'd0, available} < remaining)) begin
        tag_error_code = CODE_LENGTH;
      end
    end else if (left_after_tag[33]) begin
      tag_error = 1'b1;
    end else if (wire_reserved) begin
      tag_error = 1'b1;
    end
  end

  always_comb begin
    value_error      = 1'b0;
    value_error_code = CODE_BAD_WIRE;
    split            = 1'b0;
    long_varint      = 1'b0;
    take_first       = 1'b0;
    if (fixed_wire) begin
      if (left_after_fixed[33]) begin
        value_error = 1'b1;
      end else if (fixed_short) begin
        if (message_end) begin
          value_error      = 1'b1;
          value_error_code = CODE_LENGTH;
        end else begin
          split = 1'b1;
        end
      end
    end else if (value_complete) begin
      if ((wire_type == 3'd2) & length_big) begin
        value_error = 1'b1;
      end else if ((wire_type == 3'd2) ? left_after_length[33] : left_after_varint[33]) begin
        value_error = 1'b1;
      end
    end else if (value_available >= 5'd10) begin
      value_error = 1'b1;
    end else if (varint_short) begin
      value_error = 1'b1;
    end else if (message_end) begin
      value_error      = 1'b1;
      value_error_code = CODE_LENGTH;
    end else if (mode == MODE_FIELD) begin
      split = 1'b1;
    end else if (wire_type == 3'd0) begin
      long_varint = 1'b1;
    end else begin
      take_first = 1'b1;
    end
  end

  // string chunk or skipped bytes
  logic [20:0] string_left;
  logic [31:0] run_left;

  assign string_left   = alloc - aux[20:0];
  assign run_left      = (mode == MODE_STRING) ? {11'd0, string_left} : aux[31:0];
  assign run_bytes     = ({27'd0, chunk} < run_left) ? {27'd0, chunk} : run_left;
  assign string_end    = {1'b0, string_start} + {1'b0, value[20:0]};
  always_comb begin
    case (mode)
      MODE_STRING: pending_bytes = {11'd0, string_left};
      MODE_SKIP:   pending_bytes = aux[31:0];
      MODE_VALUE:  pending_bytes = {29'd0, aux[16:14]};
      MODE_VAR10:  pending_bytes = {29'd0, aux[22:20]} + 32'd9;
      MODE_CHILD:  pending_bytes = {28'd0, aux[23:20]};
      default:     pending_bytes = 32'd0;
    endcase
  end

  assign run_done = run_bytes == run_left;

  // bytes left after the field
  assign remaining_after = left_after_field[31:0];

endmodule
