// Barrel pipeline, stages P1 to P7

module engine_pipeline #(
  parameter int HAZARD_SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // P0 pick
  input  logic         pick_valid,
  input  logic [5:0]   pick_ctx,
  input  logic [3:0]   pick_mode,
  input  logic [4:0]   pick_pos,
  input  logic [6:0]   pick_head,
  input  logic [6:0]   pick_next,
  input  logic         pick_next_present,

  // P1 macro data
  input  logic [63:0]  beat_rdata_lo,
  input  logic [63:0]  beat_rdata_hi,
  output logic         parse_ren,
  output logic [5:0]   parse_raddr,
  input  logic [127:0] parse_rdata,
  output logic [6:0]   p1_head,
  output logic [6:0]   p1_next,
  input  logic         p1_head_last,
  input  logic [3:0]   p1_head_bytes,
  input  logic         p1_next_last,
  input  logic [3:0]   p1_next_bytes,

  // parse state write
  output logic         parse_wen,
  output logic [5:0]   parse_waddr,
  output logic [127:0] parse_wdata,

  // submessage stack, even and odd banks
  output logic         stack_ce [2],
  output logic         stack_we [2],
  output logic [7:0]   stack_addr [2],
  output logic [63:0]  stack_wdata [2],
  input  logic [63:0]  stack_rdata [2],

  // descriptor lookup at P3 and its answer at P4
  output logic         lookup_valid,
  output logic [10:0]  lookup_index,
  input  logic         lookup_hit,
  input  logic [31:0]  lookup_descriptor,

  // hazard window
  input  logic [HAZARD_SLOTS-1:0] window_busy,
  output logic         enter_valid,
  output logic [$clog2(HAZARD_SLOTS)-1:0] enter_slot,
  output logic [19:0]  enter_tag,
  output logic [1:0]   enter_quarter,
  output logic [127:0] enter_data,
  output logic [15:0]  enter_mask,
  output logic         enter_record,
  output logic         enter_string,

  // completion queue
  input  logic         queue_room,
  input  logic         record_valid,
  input  logic [19:0]  record_tag,
  input  logic [1:0]   record_quarter,
  input  logic [127:0] record_data,
  output logic         record_accept,
  output logic         done_valid,
  output logic [5:0]   done_ctx,
  output logic [31:0]  done_tag,
  output logic [2:0]   done_code,
  output logic [31:0]  done_decoded,
  output logic [20:0]  done_free,
  output logic [15:0]  done_record,
  input  logic         done_write_error,

  // end of each operation at P7
  output logic         finish_valid,
  output logic [5:0]   finish_ctx,
  output logic         finish_commit,
  output logic         finish_replay,
  output logic         finish_wait,
  output logic [3:0]   finish_mode,
  output logic         finish_job_start,
  output logic [4:0]   finish_pos,
  output logic         finish_free,
  output logic [6:0]   finish_head,
  output logic [5:0]   ahead_ctx,
  output logic         miss_valid,
  output logic [8:0]   miss_row,

  output logic [6:0]   stage_valid
);

  localparam int SLOT_BITS = $clog2(HAZARD_SLOTS);

  localparam logic [3:0] MODE_IDLE  = 4'd0;
  localparam logic [3:0] MODE_FIELD = 4'd1;
  localparam logic [3:0] MODE_VALUE = 4'd2;
  localparam logic [3:0] MODE_VAR10 = 4'd3;
  localparam logic [3:0] MODE_STRING = 4'd4;
  localparam logic [3:0] MODE_CHILD = 4'd6;
  localparam logic [3:0] MODE_POP   = 4'd7;
  localparam logic [3:0] MODE_END   = 4'd8;
  localparam logic [3:0] MODE_ERROR = 4'd9;
  localparam logic [3:0] MODE_LENGTH_REST = 4'd11;

  // P1 read and align
  logic        p1_valid;
  logic [5:0]  p1_ctx;
  logic [3:0]  p1_mode;
  logic [4:0]  p1_pos;
  logic        p1_next_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= pick_valid;
    end
  end

  // Read a context's parse state as zero until its first commit. Its word is unwritten after
  // reset, and the synthesized logic of P5 would carry the unknown bits into the word that it
  // writes back, even into fields that the job start sets.
  logic [63:0] state_written;
  logic        p2_state_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_written <= '0;
    end else if (parse_wen) begin
      state_written[parse_waddr] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    p1_ctx          <= pick_ctx;
    p1_mode         <= pick_mode;
    p1_pos          <= pick_pos;
    p1_head         <= pick_head;
    p1_next         <= pick_next;
    p1_next_present <= pick_next_present;
  end

  // build the window from the two words and align it to the position
  logic [63:0]  word_first;
  logic [63:0]  word_second;
  logic [127:0] both_words;
  logic [127:0] p1_window;
  logic [4:0]   head_size;
  logic [4:0]   head_left;
  logic [4:0]   next_part;
  logic [4:0]   p1_available;
  logic         p1_message_end;

  assign word_first  = p1_pos[3] ? beat_rdata_hi : beat_rdata_lo;
  assign word_second = p1_pos[3] ? beat_rdata_lo : beat_rdata_hi;
  assign both_words  = {word_second, word_first};
  assign p1_window   = both_words >> {p1_pos[2:0], 3'd0};

  assign head_size = p1_head_last ? {1'b0, p1_head_bytes} + 5'd1 : 5'd16;
  assign head_left = head_size - p1_pos;
  assign next_part = (p1_next_last & (p1_next_bytes < 4'd8)) ? {1'b0, p1_next_bytes} + 5'd1 : 5'd8;

  always_comb begin
    p1_available   = head_left;
    p1_message_end = p1_head_last;
    if (p1_pos[3] & ~p1_head_last & p1_next_present) begin
      p1_available   = head_left + next_part;
      p1_message_end = p1_next_last & (p1_next_bytes < 4'd8);
    end
  end

  // P2 tag
  logic         p2_valid;
  logic [5:0]   p2_ctx;
  logic [3:0]   p2_mode;
  logic [4:0]   p2_pos;
  logic [6:0]   p2_head;
  logic         p2_head_last;
  logic [4:0]   p2_head_size;
  logic [4:0]   p2_available;
  logic         p2_message_end;
  logic [4:0]   p2_chunk;
  logic [127:0] p2_window;
  logic [127:0] p2_state;

  // The parse state is read with the registered context in P1 and used straight from the macro in
  // P2, so the pick has no path to its address.
  assign parse_ren   = p1_valid;
  assign parse_raddr = p1_ctx;
  assign p2_state    = p2_state_written ? parse_rdata : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_ctx         <= p1_ctx;
    p2_state_written <= state_written[p1_ctx];
    p2_mode        <= p1_mode;
    p2_pos         <= p1_pos;
    p2_head        <= p1_head;
    p2_head_last   <= p1_head_last;
    p2_head_size   <= head_size;
    p2_available   <= p1_available;
    p2_message_end <= p1_message_end;
    p2_chunk       <= head_left;
    p2_window      <= p1_window;
  end

  // tag: the first byte with a clear top bit among the first five
  logic [4:0]  tag_ends;
  logic        tag_found;
  logic [2:0]  tag_first;
  logic        p2_in_value;
  logic        p2_tag_complete;
  logic [2:0]  p2_tag_length;
  logic [10:0] p2_field_number;
  logic        p2_field_big;
  logic [2:0]  p2_wire_type;
  logic [4:0]  p2_value_available;
  logic        p2_length_rest;
  logic [4:0]  p2_varint_available;
  logic [79:0] p2_value_window;
  logic [23:0] p2_aux;
  logic [2:0]  p2_depth;

  assign p2_aux   = p2_state[118:95];
  assign p2_depth = p2_state[94:92];

  for (genvar index = 0; index < 5; index++) begin : g_tag_end
    assign tag_ends[index] = ~p2_window[8*index+7] & (5'(index) < p2_available);
  end

  engine_find_first #(
    .WIDTH (5)
  ) u_tag_end (
    .request (tag_ends),
    .found   (tag_found),
    .index   (tag_first)
  );

  assign p2_length_rest = p2_mode == MODE_LENGTH_REST;
  assign p2_in_value    = (p2_mode == MODE_VALUE) | (p2_mode == MODE_VAR10) | p2_length_rest;

  always_comb begin
    p2_tag_complete = tag_found;
    p2_tag_length   = tag_first + 3'd1;
    p2_wire_type    = p2_window[2:0];
    p2_field_number = (tag_first == 3'd0) ? {7'd0, p2_window[6:3]} : {p2_window[14:8], p2_window[6:3]};
    p2_field_big    = ((tag_first >= 3'd2) & (p2_window[22:16] != 7'd0))
                    | ((tag_first >= 3'd3) & (p2_window[30:24] != 7'd0))
                    | ((tag_first >= 3'd4) & (p2_window[38:32] != 7'd0));
    if (p2_in_value) begin
      p2_tag_complete = 1'b1;
      p2_tag_length   = 3'd0;
      p2_wire_type    = p2_aux[13:11];
      p2_field_number = p2_aux[10:0];
      p2_field_big    = 1'b0;
    end
  end

  // value window after the tag
  logic [79:0] p2_window_start;

  // The rest of a length whose first byte was taken alone gets that byte back from the mode
  // data in front of the window, so that the varint is decoded whole.
  assign p2_window_start = p2_length_rest ? {p2_window[71:0], 1'b1, p2_aux[23:17]} : p2_window[79:0];

  always_comb begin
    case (p2_tag_length)
      3'd1:    p2_value_window = p2_window[87:8];
      3'd2:    p2_value_window = p2_window[95:16];
      3'd3:    p2_value_window = p2_window[103:24];
      3'd4:    p2_value_window = p2_window[111:32];
      3'd5:    p2_value_window = p2_window[119:40];
      default: p2_value_window = p2_window_start;
    endcase
  end

  assign p2_value_available  = (p2_tag_complete & (p2_available > {2'd0, p2_tag_length})) ? p2_available - {2'd0, p2_tag_length} : 5'd0;
  assign p2_varint_available = p2_length_rest ? p2_available + 5'd1 : p2_value_available;

  // stack read for a pop, an unwind or the job end; a P7 write takes the bank
  logic p2_stack_read;
  logic p2_bank;
  logic p2_bank_lost;
  logic p7_stack_write;
  logic [2:0] p7_stack_level;
  logic [63:0] p7_stack_data;
  logic [5:0] p7_ctx;

  assign p2_stack_read = p2_valid & ((p2_mode == MODE_POP) | (p2_mode == MODE_END) | (p2_mode == MODE_ERROR));
  assign p2_bank       = p2_depth[0];
  assign p2_bank_lost  = p2_stack_read & p7_stack_write & (p7_stack_level[0] == p2_bank);

  for (genvar bank = 0; bank < 2; bank++) begin : g_stack_port
    logic write_here;
    logic read_here;
    assign write_here = p7_stack_write & (p7_stack_level[0] == bank[0]);
    assign read_here  = p2_stack_read & (p2_bank == bank[0]);
    assign stack_ce[bank]    = write_here | read_here;
    assign stack_we[bank]    = write_here;
    assign stack_addr[bank]  = write_here ? {p7_ctx, p7_stack_level[2:1]} : {p2_ctx, p2_depth[2:1]};
    assign stack_wdata[bank] = p7_stack_data;
  end

  // P3 value and lookup
  logic         p3_valid;
  logic [5:0]   p3_ctx;
  logic [3:0]   p3_mode;
  logic [4:0]   p3_pos;
  logic [6:0]   p3_head;
  logic         p3_head_last;
  logic [4:0]   p3_head_size;
  logic [4:0]   p3_available;
  logic         p3_message_end;
  logic [4:0]   p3_chunk;
  logic [127:0] p3_window;
  logic [127:0] p3_state;
  logic         p3_tag_complete;
  logic [2:0]   p3_tag_length;
  logic [10:0]  p3_field_number;
  logic         p3_field_big;
  logic [2:0]   p3_wire_type;
  logic [4:0]   p3_value_available;
  logic         p3_length_rest;
  logic [4:0]   p3_varint_available;
  logic [79:0]  p3_value_window;
  logic         p3_stack_bank;
  logic         p3_bank_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_ctx             <= p2_ctx;
    // from P3 on, the rest of a length is a value pick like any other
    p3_mode            <= p2_length_rest ? MODE_VALUE : p2_mode;
    p3_pos             <= p2_pos;
    p3_head            <= p2_head;
    p3_head_last       <= p2_head_last;
    p3_head_size       <= p2_head_size;
    p3_available       <= p2_available;
    p3_message_end     <= p2_message_end;
    p3_chunk           <= p2_chunk;
    p3_window          <= p2_window;
    p3_state           <= p2_state;
    p3_tag_complete    <= p2_tag_complete;
    p3_tag_length      <= p2_tag_length;
    p3_field_number    <= p2_field_number;
    p3_field_big       <= p2_field_big;
    p3_wire_type       <= p2_wire_type;
    p3_value_available <= p2_value_available;
    p3_length_rest     <= p2_length_rest;
    p3_varint_available <= p2_varint_available;
    p3_value_window    <= p2_value_window;
    p3_stack_bank      <= p2_bank;
    p3_bank_lost       <= p2_bank_lost;
  end

  // value varint
  logic        p3_value_complete;
  logic [3:0]  p3_value_length;
  logic [63:0] p3_value;

  engine_varint u_value (
    .window      (p3_value_window),
    .available   (p3_varint_available),
    .first_taken (p3_length_rest),
    .complete    (p3_value_complete),
    .length      (p3_value_length),
    .value       (p3_value)
  );

  // descriptor index for the lookup
  logic [63:0] p3_stack_entry;
  logic [10:0] p3_type;
  logic [10:0] p3_highest;
  logic [11:0] field_index;
  logic        p3_field_skipped;
  logic        p3_lookup;
  logic [10:0] p3_index;

  assign p3_stack_entry = stack_rdata[p3_stack_bank];
  assign p3_type        = p3_state[80:70];
  assign p3_highest     = p3_state[91:81];
  assign field_index    = {1'b0, p3_type} + {1'b0, p3_field_number};
  assign p3_field_skipped = (p3_field_number == 11'd0) | (p3_field_number > p3_highest) | p3_field_big | field_index[11];

  always_comb begin
    p3_lookup = 1'b0;
    p3_index  = field_index[10:0];
    case (p3_mode)
      MODE_IDLE: begin
        p3_lookup = p3_window[79:75] == 5'd0;
        p3_index  = p3_window[74:64];
      end
      MODE_FIELD,
      MODE_VALUE,
      MODE_VAR10: begin
        p3_lookup = p3_tag_complete & ~p3_field_skipped;
      end
      MODE_CHILD: begin
        p3_lookup = 1'b1;
        p3_index  = p3_type;
      end
      MODE_POP: begin
        p3_lookup = 1'b1;
        p3_index  = p3_stack_entry[59:49];
      end
      default: begin
        p3_lookup = 1'b0;
      end
    endcase
  end

  assign lookup_valid = p3_valid & p3_lookup;
  assign lookup_index = p3_index;

  // Sum with a parallel-prefix carry. The default mapping ripples the carry, which alone takes
  // most of a stage for 32 bits, so the length arithmetic of P3 and P4 uses this form.
  function automatic logic [33:0] fast_sum(input logic [33:0] a, input logic [33:0] b, input logic carry);
    logic [34:0] generate_bits;
    logic [34:0] propagate_bits;
    logic [34:0] generate_next;
    logic [34:0] propagate_next;
    generate_bits  = {a & b, carry};
    propagate_bits = {a ^ b, 1'b0};
    for (int span = 1; span < 35; span = span * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int position = span; position < 35; position++) begin
        generate_next[position]  = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
        propagate_next[position] = propagate_bits[position] & propagate_bits[position - span];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    fast_sum = a ^ b ^ generate_bits[33:0];
  endfunction

  // field lengths against the bytes left, before the value is decoded
  logic [5:0]  p3_fixed_bytes;
  logic [33:0] p3_left_after_tag;
  logic [33:0] p3_left_after_fixed;
  logic        p3_fixed_short;
  logic        p3_varint_short;
  logic [33:0] p3_left_after_varint;

  assign p3_fixed_bytes      = (p3_wire_type == 3'd1) ? 6'd8 : 6'd4;
  assign p3_left_after_tag   = fast_sum({2'd0, p3_state[31:0]}, ~{31'd0, p3_tag_length}, 1'b1);
  assign p3_left_after_fixed = fast_sum({2'd0, p3_state[31:0]}, ~({31'd0, p3_tag_length} + {28'd0, p3_fixed_bytes}), 1'b1);
  assign p3_fixed_short      = {1'b0, p3_value_available} < p3_fixed_bytes;
  assign p3_varint_short     = p3_left_after_tag[31:0] <= {27'd0, p3_value_available};
  assign p3_left_after_varint = fast_sum({2'd0, p3_state[31:0]}, ~({31'd0, p3_tag_length} + {30'd0, p3_value_length}), 1'b1);

  // string data position in its 16-byte slot, and whether it starts the next slot
  logic [3:0]  p3_data_position;
  logic        p3_string_wrap;

  assign p3_data_position = p3_pos[3:0] + {1'b0, p3_tag_length} + p3_value_length;
  assign p3_string_wrap   = p3_data_position < p3_state[35:32];

  // P4 descriptor
  logic         p4_valid;
  logic [5:0]   p4_ctx;
  logic [3:0]   p4_mode;
  logic [4:0]   p4_pos;
  logic [6:0]   p4_head;
  logic         p4_head_last;
  logic [4:0]   p4_head_size;
  logic [4:0]   p4_available;
  logic         p4_message_end;
  logic [4:0]   p4_chunk;
  logic [127:0] p4_window;
  logic [127:0] p4_state;
  logic         p4_tag_complete;
  logic [2:0]   p4_tag_length;
  logic [10:0]  p4_field_number;
  logic         p4_field_skipped;
  logic [2:0]   p4_wire_type;
  logic [4:0]   p4_value_available;
  logic         p4_value_complete;
  logic [3:0]   p4_value_length;
  logic [63:0]  p4_value;
  logic [63:0]  p4_after_tag;
  logic [63:0]  p4_stack_entry;
  logic         p4_bank_lost;
  logic [10:0]  p4_index;
  logic [33:0]  p4_left_after_tag;
  logic [33:0]  p4_left_after_fixed;
  logic         p4_fixed_short;
  logic         p4_varint_short;
  logic [33:0]  p4_left_after_varint;
  logic [3:0]   p4_data_position;
  logic         p4_string_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p4_ctx             <= p3_ctx;
    p4_mode            <= p3_mode;
    p4_pos             <= p3_pos;
    p4_head            <= p3_head;
    p4_head_last       <= p3_head_last;
    p4_head_size       <= p3_head_size;
    p4_available       <= p3_available;
    p4_message_end     <= p3_message_end;
    p4_chunk           <= p3_chunk;
    p4_window          <= p3_window;
    p4_state           <= p3_state;
    p4_tag_complete    <= p3_tag_complete;
    p4_tag_length      <= p3_tag_length;
    p4_field_number    <= p3_field_number;
    p4_field_skipped   <= p3_field_skipped;
    p4_wire_type       <= p3_wire_type;
    p4_value_available <= p3_varint_available;
    p4_value_complete  <= p3_value_complete;
    p4_value_length    <= p3_value_length;
    p4_value           <= p3_value;
    p4_after_tag       <= p3_value_window[63:0];
    p4_stack_entry     <= p3_stack_entry;
    p4_bank_lost       <= p3_bank_lost;
    p4_index           <= p3_index;
    p4_left_after_tag  <= p3_left_after_tag;
    p4_left_after_fixed <= p3_left_after_fixed;
    p4_fixed_short     <= p3_fixed_short;
    p4_varint_short    <= p3_varint_short;
    p4_left_after_varint <= p3_left_after_varint;
    p4_data_position   <= p3_data_position;
    p4_string_wrap     <= p3_string_wrap;
  end

  // string placement and child offset, which need no descriptor
  logic [20:0] p4_alloc;
  logic [20:0] p4_string_start;
  logic [20:0] p4_child_start;

  assign p4_alloc        = p4_state[52:32];
  assign p4_string_start = {p4_alloc[20:4] + {16'd0, p4_string_wrap}, p4_data_position};
  assign p4_child_start  = (p4_alloc + 21'd7) & ~21'd7;

  // room left in the region for a field of each width, a child and a root object
  logic [19:0]  p4_field_room_1;
  logic [19:0]  p4_field_room_4;
  logic [19:0]  p4_field_room_8;
  logic [20:0]  p4_child_room;
  logic [20:0]  p4_object_base;

  assign p4_object_base  = {1'b0, p4_state[69:53], 3'd0};
  assign p4_field_room_1 = 20'(21'h100000 - p4_object_base - 21'd1);
  assign p4_field_room_4 = 20'(21'h100000 - p4_object_base - 21'd4);
  assign p4_field_room_8 = 20'(21'h100000 - p4_object_base - 21'd8);
  assign p4_child_room   = 21'h100000 - p4_child_start;

  // checks that need no descriptor
  logic [127:0] c_window;
  logic         c_header_bad;
  logic [20:0]  c_root_offset;
  logic [63:0]  c_fixed_value;
  logic [63:0]  c_varint_value;
  logic         c_long_varint;
  logic         c_take_first;
  logic [4:0]   c_header_total;
  logic [31:0]  c_remaining_after;
  logic         c_tag_error;
  logic [2:0]   c_tag_error_code;
  logic         c_value_error;
  logic [2:0]   c_value_error_code;
  logic         c_split;
  logic [21:0]  c_string_end;
  logic [31:0]  c_run_bytes;
  logic         c_run_done;
  logic [31:0]  c_pending_bytes;

  engine_field_check u_check (
    .mode             (p4_mode),
    .available        (p4_available),
    .message_end      (p4_message_end),
    .chunk            (p4_chunk),
    .remaining        (p4_state[31:0]),
    .alloc            (p4_state[52:32]),
    .aux              (p4_state[127:95]),
    .window           (p4_window),
    .after_tag        (p4_after_tag),
    .tag_complete     (p4_tag_complete),
    .tag_length       (p4_tag_length),
    .wire_type        (p4_wire_type),
    .value_complete   (p4_value_complete),
    .value_length     (p4_value_length),
    .value            (p4_value),
    .value_available  (p4_value_available),
    .string_start     (p4_string_start),
    .left_after_tag   (p4_left_after_tag),
    .left_after_fixed (p4_left_after_fixed),
    .fixed_short      (p4_fixed_short),
    .varint_short     (p4_varint_short),
    .left_after_varint (p4_left_after_varint),
    .left_after_length (fast_sum(p4_left_after_varint, ~{2'd0, p4_value[31:0]}, 1'b1)),
    .window_out       (c_window),
    .header_bad       (c_header_bad),
    .root_offset      (c_root_offset),
    .fixed_value      (c_fixed_value),
    .varint_value     (c_varint_value),
    .long_varint      (c_long_varint),
    .take_first       (c_take_first),
    .header_total     (c_header_total),
    .remaining_after  (c_remaining_after),
    .tag_error        (c_tag_error),
    .tag_error_code   (c_tag_error_code),
    .value_error      (c_value_error),
    .value_error_code (c_value_error_code),
    .split            (c_split),
    .string_end       (c_string_end),
    .run_bytes        (c_run_bytes),
    .run_done         (c_run_done),
    .pending_bytes    (c_pending_bytes)
  );

  // P5 field
  logic         p5_valid;
  logic [5:0]   p5_ctx;
  logic [3:0]   p5_mode;
  logic [4:0]   p5_pos;
  logic [6:0]   p5_head;
  logic         p5_head_last;
  logic [4:0]   p5_head_size;
  logic [4:0]   p5_available;
  logic [4:0]   p5_chunk;
  logic [127:0] p5_window;
  logic [127:0] p5_state;
  logic [2:0]   p5_tag_length;
  logic [10:0]  p5_field_number;
  logic         p5_field_skipped;
  logic [2:0]   p5_wire_type;
  logic [63:0]  p5_value;
  logic [63:0]  p5_stack_entry;
  logic         p5_bank_lost;
  logic [10:0]  p5_index;
  logic [20:0]  p5_string_start;
  logic [20:0]  p5_child_start;
  logic [19:0]  p5_field_room_1;
  logic [19:0]  p5_field_room_4;
  logic [19:0]  p5_field_room_8;
  logic [20:0]  p5_child_room;
  logic [20:0]  p5_root_room;
  logic         p5_hit;
  logic [31:0]  p5_descriptor;
  logic         p5_header_bad;
  logic [20:0]  p5_root_offset;
  logic [63:0]  p5_fixed_value;
  logic [63:0]  p5_varint_value;
  logic         p5_long_varint;
  logic         p5_take_first;
  logic [4:0]   p5_header_total;
  logic [31:0]  p5_remaining_after;
  logic         p5_tag_error;
  logic [2:0]   p5_tag_error_code;
  logic         p5_value_error;
  logic [2:0]   p5_value_error_code;
  logic         p5_split;
  logic [21:0]  p5_string_end;
  logic [31:0]  p5_run_bytes;
  logic         p5_run_done;
  logic [31:0]  p5_remaining_after_tag;
  logic [31:0]  p5_remaining_less_1;
  logic [31:0]  p5_remaining_less_9;
  logic [31:0]  p5_remaining_restored;
  logic [31:0]  p5_remaining_popped;
  logic [31:0]  p5_decoded_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk) begin
    p5_ctx             <= p4_ctx;
    p5_mode            <= p4_mode;
    p5_pos             <= p4_pos;
    p5_head            <= p4_head;
    p5_head_last       <= p4_head_last;
    p5_head_size       <= p4_head_size;
    p5_available       <= p4_available;
    p5_chunk           <= p4_chunk;
    p5_window          <= c_window;
    p5_state           <= p4_state;
    p5_tag_length      <= p4_tag_length;
    p5_field_number    <= p4_field_number;
    p5_field_skipped   <= p4_field_skipped;
    p5_wire_type       <= p4_wire_type;
    p5_value           <= p4_value;
    p5_stack_entry     <= p4_stack_entry;
    p5_bank_lost       <= p4_bank_lost;
    p5_index           <= p4_index;
    p5_string_start    <= p4_string_start;
    p5_child_start     <= p4_child_start;
    p5_field_room_1    <= p4_field_room_1;
    p5_field_room_4    <= p4_field_room_4;
    p5_field_room_8    <= p4_field_room_8;
    p5_child_room      <= p4_child_room;
    p5_root_room       <= 21'h100000 - c_root_offset;
    p5_hit             <= lookup_hit;
    // Zero the descriptor of a miss or of a pick without a lookup. The cache word can then hold
    // a store entry never loaded, which the synthesized field logic would otherwise read.
    p5_descriptor      <= lookup_hit ? lookup_descriptor : '0;
    p5_header_bad      <= c_header_bad;
    p5_root_offset     <= c_root_offset;
    p5_fixed_value     <= c_fixed_value;
    p5_varint_value    <= c_varint_value;
    p5_long_varint     <= c_long_varint;
    p5_take_first      <= c_take_first;
    p5_header_total    <= c_header_total;
    p5_remaining_after <= c_remaining_after;
    p5_tag_error       <= c_tag_error;
    p5_tag_error_code  <= c_tag_error_code;
    p5_value_error     <= c_value_error;
    p5_value_error_code <= c_value_error_code;
    p5_split           <= c_split;
    p5_string_end      <= c_string_end;
    p5_run_bytes       <= c_run_bytes;
    p5_run_done        <= c_run_done;
    p5_remaining_after_tag <= p4_left_after_tag[31:0];
    p5_remaining_less_1   <= 32'(fast_sum({2'd0, p4_state[31:0]}, ~34'd1, 1'b1));
    p5_remaining_less_9   <= 32'(fast_sum({2'd0, p4_state[31:0]}, ~34'd9, 1'b1));
    p5_remaining_restored <= 32'(fast_sum({2'd0, p4_state[31:0]}, {2'd0, c_pending_bytes}, 1'b0));
    p5_remaining_popped   <= 32'(fast_sum({2'd0, p4_stack_entry[31:0]}, {2'd0, p4_state[31:0]}, 1'b0));
    p5_decoded_bytes      <= 32'(fast_sum({2'd0, p4_stack_entry[31:0]}, ~{2'd0, p4_state[31:0]}, 1'b1));
  end

  logic         f_refill_wait;
  logic [3:0]   f_mode;
  logic [31:0]  f_remaining;
  logic [20:0]  f_alloc;
  logic [16:0]  f_object;
  logic [10:0]  f_type;
  logic [10:0]  f_highest;
  logic [2:0]   f_depth;
  logic [32:0]  f_aux;
  logic [4:0]   f_consume;
  logic         f_free_head;
  logic         f_job_start;
  logic         f_write_valid;
  logic [19:0]  f_write_offset;
  logic [127:0] f_write_data;
  logic [4:0]   f_write_bytes;
  logic         f_stack_write;
  logic [2:0]   f_stack_level;
  logic [63:0]  f_stack_data;
  logic         f_done_valid;
  logic [31:0]  f_done_tag;
  logic [2:0]   f_done_code;
  logic [31:0]  f_done_decoded;
  logic [20:0]  f_done_free;
  logic [15:0]  f_done_record;

  engine_field u_field (
    .mode            (p5_mode),
    .pos             (p5_pos),
    .head_last       (p5_head_last),
    .head_size       (p5_head_size),
    .available       (p5_available),
    .chunk           (p5_chunk),
    .remaining       (p5_state[31:0]),
    .alloc           (p5_state[52:32]),
    .object          (p5_state[69:53]),
    .type_index      (p5_state[80:70]),
    .highest         (p5_state[91:81]),
    .depth           (p5_state[94:92]),
    .aux             (p5_state[127:95]),
    .window          (p5_window),
    .tag_length      (p5_tag_length),
    .field_number    (p5_field_number),
    .field_skipped   (p5_field_skipped),
    .wire_type       (p5_wire_type),
    .value           (p5_value[62:0]),
    .string_start    (p5_string_start),
    .child_start     (p5_child_start),
    .field_room_1    (p5_field_room_1),
    .field_room_4    (p5_field_room_4),
    .field_room_8    (p5_field_room_8),
    .child_room      (p5_child_room),
    .root_room       (p5_root_room),
    .header_bad      (p5_header_bad),
    .root_offset     (p5_root_offset),
    .fixed_value     (p5_fixed_value),
    .varint_value    (p5_varint_value),
    .long_varint     (p5_long_varint),
    .take_first      (p5_take_first),
    .header_total    (p5_header_total),
    .remaining_after (p5_remaining_after),
    .tag_error       (p5_tag_error),
    .tag_error_code  (p5_tag_error_code),
    .value_error     (p5_value_error),
    .value_error_code (p5_value_error_code),
    .split           (p5_split),
    .string_end      (p5_string_end),
    .run_bytes       (p5_run_bytes),
    .run_done        (p5_run_done),
    .remaining_after_tag (p5_remaining_after_tag),
    .remaining_less_1    (p5_remaining_less_1),
    .remaining_less_9    (p5_remaining_less_9),
    .remaining_restored  (p5_remaining_restored),
    .remaining_popped    (p5_remaining_popped),
    .decoded_bytes       (p5_decoded_bytes),
    .hit             (p5_hit),
    .descriptor      (p5_descriptor),
    .stack_entry     (p5_stack_entry),
    .refill_wait     (f_refill_wait),
    .mode_next       (f_mode),
    .remaining_next  (f_remaining),
    .alloc_next      (f_alloc),
    .object_next     (f_object),
    .type_next       (f_type),
    .highest_next    (f_highest),
    .depth_next      (f_depth),
    .aux_next        (f_aux),
    .consume         (f_consume),
    .free_head       (f_free_head),
    .job_start       (f_job_start),
    .write_valid     (f_write_valid),
    .write_offset    (f_write_offset),
    .write_data      (f_write_data),
    .write_bytes     (f_write_bytes),
    .stack_write     (f_stack_write),
    .stack_level     (f_stack_level),
    .stack_data      (f_stack_data),
    .done_valid      (f_done_valid),
    .done_tag        (f_done_tag),
    .done_code       (f_done_code),
    .done_decoded    (f_done_decoded),
    .done_free       (f_done_free),
    .done_record     (f_done_record)
  );

  // new position, and whether the head slot is used up
  logic [4:0] position_sum;
  logic       head_used;
  logic [4:0] position_next;

  assign position_sum  = p5_pos + f_consume;
  assign head_used     = f_free_head | (~p5_head_last & (position_sum >= 5'd16));
  assign position_next = f_free_head ? 5'd0 : (head_used ? position_sum - 5'd16 : position_sum);

  // P6 hazard
  logic         p6_valid;
  logic [5:0]   p6_ctx;
  logic         p6_bank_lost;
  logic         p6_refill_wait;
  logic [8:0]   p6_row;
  logic [3:0]   p6_mode;
  logic [127:0] p6_state;
  logic [4:0]   p6_pos;
  logic         p6_free;
  logic [6:0]   p6_head;
  logic         p6_job_start;
  logic         p6_write_valid;
  logic         p6_string;
  logic [19:0]  p6_write_offset;
  logic [127:0] p6_write_data;
  logic [4:0]   p6_write_bytes;
  logic         p6_stack_write;
  logic [2:0]   p6_stack_level;
  logic [63:0]  p6_stack_data;
  logic         p6_done_valid;
  logic [2:0]   p6_done_code;
  logic [20:0]  p6_done_free;
  logic [15:0]  p6_done_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
    end else begin
      p6_valid <= p5_valid;
    end
  end

  always_ff @(posedge clk) begin
    p6_ctx          <= p5_ctx;
    p6_bank_lost    <= p5_bank_lost;
    p6_refill_wait  <= f_refill_wait;
    p6_row          <= p5_index[10:2];
    p6_mode         <= f_mode;
    p6_state        <= {f_aux, f_depth, f_highest, f_type, f_object, f_alloc, f_remaining};
    p6_pos          <= position_next;
    p6_free         <= head_used;
    p6_head         <= p5_head;
    p6_job_start    <= f_job_start;
    p6_write_valid  <= f_write_valid;
    p6_string       <= p5_mode == MODE_STRING;
    p6_write_offset <= f_write_offset;
    p6_write_data   <= f_write_data;
    p6_write_bytes  <= f_write_bytes;
    p6_stack_write  <= f_stack_write;
    p6_stack_level  <= f_stack_level;
    // a job end writes no stack entry, so its tag and bytes decoded share the entry's register
    p6_stack_data   <= f_done_valid ? {f_done_tag, f_done_decoded} : f_stack_data;
    p6_done_valid   <= f_done_valid;
    p6_done_code    <= f_done_code;
    p6_done_free    <= f_done_free;
    p6_done_record  <= f_done_record;
  end

  // window slot for the write, or replay
  logic [HAZARD_SLOTS-1:0] slot_taken;
  logic [HAZARD_SLOTS-1:0] p7_slot_onehot;
  logic                    slot_found;
  logic [SLOT_BITS-1:0]    slot_index;
  logic                    p6_replay;
  logic                    p6_wait;
  logic                    p6_commit;
  logic                    p6_record;

  assign slot_taken = window_busy | p7_slot_onehot;

  engine_find_first #(
    .WIDTH (HAZARD_SLOTS)
  ) u_slot (
    .request (~slot_taken),
    .found   (slot_found),
    .index   (slot_index)
  );

  // Priority alone can leave a context replayed on a full window for ever, because another
  // context's write, picked earlier, takes the slot that frees. The last free slot is therefore
  // kept for the first context replayed on a full window until its operation commits.
  logic [HAZARD_SLOTS-1:0] slot_free;
  logic                    slot_spare;
  logic                    reserve_valid;
  logic [5:0]              reserve_ctx;
  logic                    reserve_other;
  logic                    window_full;

  assign slot_free     = ~slot_taken;
  assign slot_spare    = (slot_free & (slot_free - 1'b1)) != '0;
  assign reserve_other = reserve_valid & (reserve_ctx != p6_ctx);
  assign window_full   = ~slot_found | (reserve_other & ~slot_spare);

  assign p6_wait   = p6_valid & ~p6_bank_lost & p6_refill_wait;
  assign p6_replay = p6_valid & ~p6_wait
                   & (p6_bank_lost | (p6_write_valid & window_full) | (p6_done_valid & ~queue_room));
  assign p6_commit = p6_valid & ~p6_wait & ~p6_replay;

  // Write the parse state as soon as the commit is decided, a cycle before the context is ready
  // again, so that the state needs no P7 copy.
  assign parse_wen   = p6_commit;
  assign parse_waddr = p6_ctx;
  assign parse_wdata = p6_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid <= 1'b0;
    end else if (~reserve_valid & p6_valid & ~p6_wait & ~p6_bank_lost & p6_write_valid & ~slot_found) begin
      reserve_valid <= 1'b1;
    end else if (reserve_valid & p6_commit & (p6_ctx == reserve_ctx)) begin
      reserve_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~reserve_valid) begin
      reserve_ctx <= p6_ctx;
    end
  end

  // a completion record takes the window port of an operation that writes nothing
  assign p6_record = ~(p6_valid & p6_write_valid) & record_valid & slot_found & ~(reserve_valid & ~slot_spare);
  assign record_accept = p6_record;

  // place the write in its 16-byte slot
  logic [3:0]   lane;
  logic [127:0] placed_data;
  logic [15:0]  placed_mask;
  logic [15:0]  byte_run;

  assign lane        = p6_write_offset[3:0];
  assign placed_data = p6_write_data << {lane, 3'd0};
  assign byte_run    = 16'((17'd1 << p6_write_bytes) - 17'd1);
  assign placed_mask = byte_run << lane;

  // P7 commit
  logic         p7_valid;
  logic         p7_commit;
  logic         p7_replay;
  logic         p7_wait;
  logic [8:0]   p7_row;
  logic [3:0]   p7_mode;
  logic [4:0]   p7_pos;
  logic         p7_free;
  logic [6:0]   p7_head;
  logic         p7_job_start;
  logic         p7_enter;
  logic [SLOT_BITS-1:0] p7_slot;
  logic [19:0]  p7_tag;
  logic [1:0]   p7_quarter;
  logic [127:0] p7_data;
  logic [15:0]  p7_mask;
  logic         p7_record;
  logic         p7_string;
  logic         p7_done;
  logic [2:0]   p7_done_code;
  logic [20:0]  p7_done_free;
  logic [15:0]  p7_done_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p7_valid       <= 1'b0;
      p7_commit      <= 1'b0;
      p7_replay      <= 1'b0;
      p7_wait        <= 1'b0;
      p7_enter       <= 1'b0;
      p7_stack_write <= 1'b0;
      p7_done        <= 1'b0;
    end else begin
      p7_valid       <= p6_valid;
      p7_commit      <= p6_commit;
      p7_replay      <= p6_replay;
      p7_wait        <= p6_wait;
      p7_enter       <= (p6_commit & p6_write_valid) | p6_record;
      p7_stack_write <= p6_commit & p6_stack_write;
      p7_done        <= p6_commit & p6_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    p7_ctx          <= p6_ctx;
    p7_row          <= p6_row;
    p7_mode         <= p6_mode;
    p7_pos          <= p6_pos;
    p7_free         <= p6_free;
    p7_head         <= p6_head;
    p7_job_start    <= p6_job_start;
    p7_slot         <= slot_index;
    p7_tag          <= p6_record ? record_tag : {p6_ctx, p6_write_offset[19:6]};
    p7_quarter      <= p6_record ? record_quarter : p6_write_offset[5:4];
    p7_data         <= p6_record ? record_data : placed_data;
    p7_mask         <= p6_record ? 16'hffff : placed_mask;
    p7_record       <= p6_record;
    p7_string       <= ~p6_record & p6_string;
    p7_stack_level  <= p6_stack_level;
    p7_stack_data   <= p6_stack_data;
    p7_done_code    <= p6_done_code;
    p7_done_free    <= p6_done_free;
    p7_done_record  <= p6_done_record;
  end

  for (genvar slot = 0; slot < HAZARD_SLOTS; slot++) begin : g_p7_slot
    assign p7_slot_onehot[slot] = p7_enter & (p7_slot == SLOT_BITS'(slot));
  end

  // window entry
  assign enter_valid   = p7_enter;
  assign enter_slot    = p7_slot;
  assign enter_tag     = p7_tag;
  assign enter_quarter = p7_quarter;
  assign enter_data    = p7_data;
  assign enter_mask    = p7_mask;
  assign enter_record  = p7_record;
  assign enter_string  = p7_string;

  assign done_valid   = p7_done;
  assign done_ctx     = p7_ctx;
  assign done_tag     = p7_stack_data[63:32];
  assign done_code    = ((p7_done_code == 3'd0) & done_write_error) ? 3'd7 : p7_done_code;
  assign done_decoded = p7_stack_data[31:0];
  assign done_free    = p7_done_free;
  assign done_record  = p7_done_record;

  assign finish_valid     = p7_valid;
  assign finish_ctx       = p7_ctx;
  assign finish_commit    = p7_commit;
  assign finish_replay    = p7_replay;
  assign finish_wait      = p7_wait;
  assign finish_mode      = p7_mode;
  assign finish_job_start = p7_job_start;
  assign finish_pos       = p7_pos;
  assign finish_free      = p7_commit & p7_free;
  assign finish_head      = p7_head;
  assign ahead_ctx        = p6_ctx;
  assign miss_valid       = p7_wait;
  assign miss_row         = p7_row;

  assign stage_valid = {p7_valid, p6_valid, p5_valid, p4_valid, p3_valid, p2_valid, p1_valid};

endmodule
