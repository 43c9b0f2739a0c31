// Field stage: one decoded item against its descriptor

module engine_field (
  input  logic [3:0]   mode,
  input  logic [4:0]   pos,
  input  logic         head_last,
  input  logic [4:0]   head_size,
  input  logic [4:0]   available,
  input  logic [4:0]   chunk,

  input  logic [31:0]  remaining,
  input  logic [20:0]  alloc,
  input  logic [16:0]  object,
  input  logic [10:0]  type_index,
  input  logic [10:0]  highest,
  input  logic [2:0]   depth,
  input  logic [32:0]  aux,

  input  logic [127:0] window,
  input  logic [2:0]   tag_length,
  input  logic [10:0]  field_number,
  input  logic         field_skipped,
  input  logic [2:0]   wire_type,
  input  logic [62:0]  value,
  input  logic [20:0]  string_start,
  input  logic [20:0]  child_start,

  // room left in the region, from P4
  input  logic [19:0]  field_room_1,
  input  logic [19:0]  field_room_4,
  input  logic [19:0]  field_room_8,
  input  logic [20:0]  child_room,
  input  logic [20:0]  root_room,

  // results of the P4 checks
  input  logic         header_bad,
  input  logic [20:0]  root_offset,
  input  logic [63:0]  fixed_value,
  input  logic [63:0]  varint_value,
  input  logic         long_varint,
  input  logic         take_first,
  input  logic [4:0]   header_total,
  input  logic [31:0]  remaining_after,
  input  logic         tag_error,
  input  logic [2:0]   tag_error_code,
  input  logic         value_error,
  input  logic [2:0]   value_error_code,
  input  logic         split,
  input  logic [21:0]  string_end,
  input  logic [31:0]  run_bytes,
  input  logic         run_done,

  // bytes left for the cases that do not depend on the descriptor, from P4
  input  logic [31:0]  remaining_after_tag,
  input  logic [31:0]  remaining_less_1,
  input  logic [31:0]  remaining_less_9,
  input  logic [31:0]  remaining_restored,
  input  logic [31:0]  remaining_popped,
  input  logic [31:0]  decoded_bytes,

  input  logic         hit,
  input  logic [31:0]  descriptor,
  input  logic [63:0]  stack_entry,

  output logic         refill_wait,
  output logic [3:0]   mode_next,
  output logic [31:0]  remaining_next,
  output logic [20:0]  alloc_next,
  output logic [16:0]  object_next,
  output logic [10:0]  type_next,
  output logic [10:0]  highest_next,
  output logic [2:0]   depth_next,
  output logic [32:0]  aux_next,
  output logic [4:0]   consume,
  output logic         free_head,
  output logic         job_start,

  output logic         write_valid,
  output logic [19:0]  write_offset,
  output logic [127:0] write_data,
  output logic [4:0]   write_bytes,

  output logic         stack_write,
  output logic [2:0]   stack_level,
  output logic [63:0]  stack_data,

  output logic         done_valid,
  output logic [31:0]  done_tag,
  output logic [2:0]   done_code,
  output logic [31:0]  done_decoded,
  output logic [20:0]  done_free,
  output logic [15:0]  done_record
);

  localparam logic [3:0] MODE_IDLE    = 4'd0;
  localparam logic [3:0] MODE_FIELD   = 4'd1;
  localparam logic [3:0] MODE_VALUE   = 4'd2;
  localparam logic [3:0] MODE_VAR10   = 4'd3;
  localparam logic [3:0] MODE_STRING  = 4'd4;
  localparam logic [3:0] MODE_SKIP    = 4'd5;
  localparam logic [3:0] MODE_CHILD   = 4'd6;
  localparam logic [3:0] MODE_POP     = 4'd7;
  localparam logic [3:0] MODE_END     = 4'd8;
  localparam logic [3:0] MODE_ERROR   = 4'd9;
  localparam logic [3:0] MODE_DISCARD = 4'd10;
  localparam logic [3:0] MODE_LENGTH_REST = 4'd11;

  localparam logic [2:0] CODE_OK              = 3'd0;
  localparam logic [2:0] CODE_BAD_HEADER      = 3'd1;
  localparam logic [2:0] CODE_BAD_WIRE        = 3'd2;
  localparam logic [2:0] CODE_BAD_WIRE_TYPE   = 3'd3;
  localparam logic [2:0] CODE_LENGTH          = 3'd4;
  localparam logic [2:0] CODE_TOO_DEEP        = 3'd5;
  localparam logic [2:0] CODE_REGION_OVERFLOW = 3'd6;

  localparam logic [20:0] REGION_END = 21'h100000;

  // header fields, already masked to the bytes present
  logic [31:0] header_length;
  logic [31:0] header_offset;
  logic [15:0] header_root;
  logic [31:0] header_tag;
  logic [20:0] root_end;

  assign header_length = window[31:0];
  assign header_offset = window[63:32];
  assign header_root   = window[79:64];
  assign header_tag    = window[127:96];
  assign root_end      = root_offset + {8'd0, descriptor[9:0], 3'd0};

  // descriptor fields
  logic [3:0]  kind;
  logic        kind_used;
  logic [2:0]  kind_wire;
  logic [20:0] field_offset;
  logic [20:0] object_end;

  assign kind         = descriptor[31:28];
  assign kind_used    = ~field_skipped & (kind >= 4'd1) & (kind <= 4'd9);
  assign field_offset = {1'b0, object, 3'd0} + {8'd0, descriptor[12:0]};
  assign object_end   = child_start + {8'd0, descriptor[9:0], 3'd0};

  // region checks against the room, so that no sum comes before a compare
  logic over_1;
  logic over_4;
  logic over_8;
  logic scalar_over;
  logic root_over;
  logic child_over;

  assign over_1     = {7'd0, descriptor[12:0]} > field_room_1;
  assign over_4     = {7'd0, descriptor[12:0]} > field_room_4;
  assign over_8     = {7'd0, descriptor[12:0]} > field_room_8;
  assign root_over  = root_offset[20] | ({8'd0, descriptor[9:0], 3'd0} > root_room);
  assign child_over = child_start[20] | ({8'd0, descriptor[9:0], 3'd0} > child_room);

  // scalar value in its object width
  logic [63:0] zigzag64;
  logic [31:0] zigzag32;
  logic [63:0] scalar;
  logic [4:0]  scalar_bytes;

  assign zigzag64 = {1'b0, varint_value[63:1]} ^ {64{varint_value[0]}};
  assign zigzag32 = {1'b0, varint_value[31:1]} ^ {32{varint_value[0]}};

  always_comb begin
    case (kind)
      4'd1:    scalar = varint_value;
      4'd2:    scalar = {32'd0, varint_value[31:0]};
      4'd3:    scalar = zigzag64;
      4'd4:    scalar = {32'd0, zigzag32};
      4'd5:    scalar = {63'd0, varint_value != 64'd0};
      4'd6:    scalar = fixed_value;
      default: scalar = {32'd0, fixed_value[31:0]};
    endcase
  end

  always_comb begin
    case (kind)
      4'd1,
      4'd3,
      4'd6:    scalar_bytes = 5'd8;
      4'd5:    scalar_bytes = 5'd1;
      default: scalar_bytes = 5'd4;
    endcase
  end

  always_comb begin
    case (kind)
      4'd1,
      4'd3,
      4'd6:    scalar_over = over_8;
      4'd5:    scalar_over = over_1;
      default: scalar_over = over_4;
    endcase
  end

  always_comb begin
    case (kind)
      4'd6:    kind_wire = 3'd1;
      4'd7:    kind_wire = 3'd5;
      4'd8,
      4'd9:    kind_wire = 3'd2;
      default: kind_wire = 3'd0;
    endcase
  end

  // fix-up byte of a ten-byte varint
  logic [7:0] last_byte;
  logic [7:0] fix_byte;
  assign last_byte = window[7:0];

  always_comb begin
    case (kind)
      4'd1:    fix_byte = {last_byte[0], aux[17:11]};
      4'd3:    fix_byte = {aux[18], {last_byte[0], aux[17:12]} ^ {7{aux[18]}}};
      default: fix_byte = {7'd0, aux[19] | last_byte[0]};
    endcase
  end

  function automatic logic [3:0] mode_after(input logic [31:0] left, input logic [2:0] level);
    if (left != 32'd0) begin
      mode_after = MODE_FIELD;
    end else if (level == 3'd0) begin
      mode_after = MODE_END;
    end else begin
      mode_after = MODE_POP;
    end
  endfunction

  logic        fail;
  logic [2:0]  fail_code;
  logic [16:0] record_object;

  assign record_object = object - 17'd8;

  always_comb begin
    refill_wait    = 1'b0;
    mode_next      = mode;
    remaining_next = remaining;
    alloc_next     = alloc;
    object_next    = object;
    type_next      = type_index;
    highest_next   = highest;
    depth_next     = depth;
    aux_next       = aux;
    consume        = 5'd0;
    free_head      = 1'b0;
    job_start      = 1'b0;
    write_valid    = 1'b0;
    write_offset   = field_offset[19:0];
    write_data     = {64'd0, scalar};
    write_bytes    = scalar_bytes;
    stack_write    = 1'b0;
    stack_level    = depth + 3'd1;
    stack_data     = {4'd0, type_index, object, remaining_after};
    done_valid     = 1'b0;
    done_tag       = stack_entry[63:32];
    done_code      = aux[2:0];
    done_decoded   = decoded_bytes;
    done_free      = alloc;
    done_record    = record_object[16:1];
    fail           = 1'b0;
    fail_code      = CODE_BAD_WIRE;

    case (mode)
      MODE_IDLE: begin
        done_tag     = header_tag;
        done_decoded = 32'd0;
        done_free    = root_offset;
        done_record  = header_offset[19:4];
        if (header_bad) begin
          done_valid = 1'b1;
          done_code  = CODE_BAD_HEADER;
          free_head  = 1'b1;
          mode_next  = head_last ? MODE_IDLE : MODE_DISCARD;
        end else if (!hit) begin
          refill_wait = 1'b1;
        end else if (root_over) begin
          done_valid = 1'b1;
          done_code  = CODE_REGION_OVERFLOW;
          free_head  = 1'b1;
          mode_next  = head_last ? MODE_IDLE : MODE_DISCARD;
        end else begin
          job_start      = 1'b1;
          consume        = 5'd16;
          stack_write    = 1'b1;
          stack_level    = 3'd0;
          stack_data     = {header_tag, header_length};
          remaining_next = header_length;
          alloc_next     = root_end;
          object_next    = root_offset[19:3];
          type_next      = header_root[10:0];
          highest_next   = descriptor[20:10];
          depth_next     = 3'd0;
          mode_next      = (header_length == 32'd0) ? MODE_END : MODE_FIELD;
        end
      end

      MODE_FIELD,
      MODE_VALUE: begin
        if (tag_error) begin
          fail      = 1'b1;
          fail_code = tag_error_code;
        end else if (value_error) begin
          fail      = 1'b1;
          fail_code = value_error_code;
        end else if (split) begin
          consume        = {2'd0, tag_length};
          remaining_next = remaining_after_tag;
          aux_next       = {16'd0, tag_length, wire_type, field_skipped ? 11'd0 : field_number};
          mode_next      = MODE_VALUE;
        end else if (take_first) begin
          // A ten-byte length whose last byte lies past the window takes its first byte alone
          // and keeps it, because the mode data has no room for the length itself.
          consume        = 5'd1;
          remaining_next = remaining_less_1;
          aux_next       = {9'd0, value[6:0], aux[16:14] + 3'd1, aux[13:0]};
          mode_next      = MODE_LENGTH_REST;
        end else if (!field_skipped & !hit) begin
          refill_wait = 1'b1;
        end else if (kind_used & (kind_wire != wire_type)) begin
          fail      = 1'b1;
          fail_code = CODE_BAD_WIRE_TYPE;
        end else if (long_varint) begin
          // nine bytes now, the tenth on the next pick
          if (kind_used & scalar_over) begin
            fail      = 1'b1;
            fail_code = CODE_REGION_OVERFLOW;
          end else begin
            write_valid    = kind_used;
            write_data     = {64'd0, scalar};
            consume        = 5'd9;
            remaining_next = remaining_less_9;
            aux_next       = {10'd0, aux[16:14], value != 63'd0, value[0], value[62:56], field_skipped ? 11'd0 : field_number};
            mode_next      = MODE_VAR10;
          end
        end else if (!kind_used) begin
          consume        = header_total;
          remaining_next = remaining_after;
          if ((wire_type == 3'd2) & (value[31:0] != 32'd0)) begin
            aux_next  = {1'b0, value[31:0]};
            mode_next = MODE_SKIP;
          end else begin
            mode_next = mode_after(remaining_after, depth);
          end
        end else if (kind == 4'd8) begin
          if (over_8 | (string_end > {1'b0, REGION_END}) | (value[31:21] != 11'd0)) begin
            fail      = 1'b1;
            fail_code = CODE_REGION_OVERFLOW;
          end else begin
            write_valid    = 1'b1;
            write_data     = {64'd0, value[31:0], 11'd0, string_start};
            write_bytes    = 5'd8;
            consume        = header_total;
            remaining_next = remaining_after;
            alloc_next     = string_end[20:0];
            if (value[31:0] != 32'd0) begin
              aux_next  = {12'd0, string_start};
              mode_next = MODE_STRING;
            end else begin
              mode_next = mode_after(remaining_after, depth);
            end
          end
        end else if (kind == 4'd9) begin
          if (depth == 3'd7) begin
            fail      = 1'b1;
            fail_code = CODE_TOO_DEEP;
          end else if (over_8) begin
            fail      = 1'b1;
            fail_code = CODE_REGION_OVERFLOW;
          end else begin
            // the pointer is written by the second pick, once the child fits
            stack_write    = 1'b1;
            consume        = header_total;
            remaining_next = value[31:0];
            object_next    = child_start[19:3];
            type_next      = descriptor[23:13];
            depth_next     = depth + 3'd1;
            // header bytes, including those that a split took at earlier picks
            aux_next       = {9'd0, (mode == MODE_VALUE) ? header_total[3:0] + {1'b0, aux[16:14]} : header_total[3:0], field_offset[19:0]};
            mode_next      = MODE_CHILD;
          end
        end else begin
          if (scalar_over) begin
            fail      = 1'b1;
            fail_code = CODE_REGION_OVERFLOW;
          end else begin
            write_valid    = 1'b1;
            consume        = header_total;
            remaining_next = remaining_after;
            mode_next      = mode_after(remaining_after, depth);
          end
        end
      end

      MODE_VAR10: begin
        if (remaining == 32'd0) begin
          fail = 1'b1;
        end else if (available == 5'd0) begin
          fail      = 1'b1;
          fail_code = CODE_LENGTH;
        end else if (last_byte[7]) begin
          fail = 1'b1;
        end else if (!field_skipped & !hit) begin
          refill_wait = 1'b1;
        end else begin
          write_valid    = kind_used & ((kind == 4'd1) | (kind == 4'd3) | (kind == 4'd5));
          write_offset   = (kind == 4'd5) ? field_offset[19:0] : field_offset[19:0] + 20'd7;
          write_data     = {120'd0, fix_byte};
          write_bytes    = 5'd1;
          consume        = 5'd1;
          remaining_next = remaining_less_1;
          mode_next      = mode_after(remaining_less_1, depth);
        end
      end

      MODE_STRING,
      MODE_SKIP: begin
        if (chunk == 5'd0) begin
          fail      = 1'b1;
          fail_code = CODE_LENGTH;
        end else begin
          write_valid  = mode == MODE_STRING;
          write_offset = aux[19:0];
          write_data   = window;
          write_bytes  = run_bytes[4:0];
          consume      = run_bytes[4:0];
          if (mode == MODE_STRING) begin
            aux_next = {12'd0, aux[20:0] + run_bytes[20:0]};
          end else begin
            aux_next = {1'b0, aux[31:0] - run_bytes};
          end
          if (run_done) begin
            mode_next = mode_after(remaining, depth);
          end
        end
      end

      MODE_CHILD: begin
        if (!hit) begin
          refill_wait = 1'b1;
        end else if (child_over) begin
          fail      = 1'b1;
          fail_code = CODE_REGION_OVERFLOW;
        end else begin
          write_valid  = 1'b1;
          write_offset = aux[19:0];
          write_data   = {64'd0, 21'd0, type_index, 11'd0, child_start};
          write_bytes  = 5'd8;
          alloc_next   = object_end;
          highest_next = descriptor[20:10];
          mode_next    = mode_after(remaining, depth);
        end
      end

      MODE_POP: begin
        if (!hit) begin
          refill_wait = 1'b1;
        end else begin
          remaining_next = stack_entry[31:0];
          object_next    = stack_entry[48:32];
          type_next      = stack_entry[59:49];
          highest_next   = descriptor[20:10];
          depth_next     = depth - 3'd1;
          mode_next      = mode_after(stack_entry[31:0], depth - 3'd1);
        end
      end

      MODE_END: begin
        done_valid = 1'b1;
        done_code  = ((pos == head_size) & head_last) ? CODE_OK : CODE_LENGTH;
        free_head  = 1'b1;
        mode_next  = head_last ? MODE_IDLE : MODE_DISCARD;
      end

      MODE_ERROR: begin
        if (depth != 3'd0) begin
          remaining_next = remaining_popped;
          object_next    = stack_entry[48:32];
          type_next      = stack_entry[59:49];
          depth_next     = depth - 3'd1;
        end else begin
          done_valid = 1'b1;
          free_head  = 1'b1;
          mode_next  = head_last ? MODE_IDLE : MODE_DISCARD;
        end
      end

      MODE_DISCARD: begin
        free_head = 1'b1;
        mode_next = head_last ? MODE_IDLE : MODE_DISCARD;
      end

      default: begin
        mode_next = MODE_IDLE;
      end
    endcase

    // an error keeps the position and counts the unread part of a run as not decoded
    if (fail) begin
      mode_next      = MODE_ERROR;
      aux_next       = {30'd0, fail_code};
      remaining_next = remaining_restored;
      consume        = 5'd0;
      write_valid    = 1'b0;
      stack_write    = 1'b0;
      alloc_next     = alloc;
      object_next    = object;
      type_next      = type_index;
      highest_next   = highest;
      depth_next     = depth;
    end
  end

endmodule
