// IEEE 1149.1 test access port

module jtag_tap (
  input  logic        tck,
  input  logic        tap_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request,
  input  logic [44:0] bist_status
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1D35_E001;
  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;

  // TAP controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [44:0] dr_shift;
  logic [5:0]  dr_top;

  // step the TAP controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // Every flop of the TAP resets at once, because tck may be stopped while
  // trst_n is asserted.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift    <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // length of the selected data register, less one
  always_comb begin
    case (instruction)
      IR_IDCODE:       dr_top = 6'd31;
      IR_MBIST_STATUS: dr_top = 6'd44;
      default:         dr_top = 6'd0;
    endcase
  end

  // data registers share one shift register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {13'd0, IDCODE_VALUE};
        IR_MBIST_STATUS: dr_shift <= bist_status;
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      for (int index = 0; index < 45; index++) begin
        if (index == int'(dr_top)) begin
          dr_shift[index] <= tdi;
        end else if (index < 44) begin
          dr_shift[index] <= dr_shift[index + 1];
        end
      end
    end
  end

  // request a run from Update-DR of MBIST_CTRL
  assign bist_request = (state == UPDATE_DR) & (instruction == IR_MBIST_CTRL) & dr_shift[0];

  // drive tdo from the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
