// March C- memory BIST controller

module mbist_controller #(
  parameter int MACROS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              bist_en,
  output logic              bist_we,
  output logic              bist_re,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_expect,
  input  logic [MACROS-1:0] mismatch,
  output logic              done,
  output logic [MACROS-1:0] fail
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic       running;
  logic       draining;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_step;
  logic       two_steps;
  logic       descending;
  logic       element_end;
  logic       address_end;
  logic [2:0] next_element;
  logic       next_descending;

  // decode the element
  assign two_steps  = (element != 3'd0) & (element != ELEMENT_LAST);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign address_end = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end = ~two_steps | write_step;
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);

  // step through the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      draining   <= 1'b0;
      done       <= 1'b0;
      element    <= 3'd0;
      address    <= 8'd0;
      write_step <= 1'b0;
    end else if (running) begin
      if (!element_end) begin
        write_step <= 1'b1;
      end else begin
        write_step <= 1'b0;
        if (!address_end) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == ELEMENT_LAST) begin
          running  <= 1'b0;
          draining <= 1'b1;
        end else begin
          element <= next_element;
          address <= next_descending ? 8'd255 : 8'd0;
        end
      end
    end else if (draining) begin
      draining <= 1'b0;
      done     <= 1'b1;
    end else if (start) begin
      running    <= 1'b1;
      done       <= 1'b0;
      element    <= 3'd0;
      address    <= 8'd0;
      write_step <= 1'b0;
    end
  end

  // collect mismatches, one cycle behind each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start & ~running & ~draining) begin
      fail <= '0;
    end else if (running | draining) begin
      fail <= fail | mismatch;
    end
  end

  // drive the shared BIST port
  assign bist_en     = running;
  assign bist_we     = running & (~two_steps | write_step) & (element != ELEMENT_LAST);
  assign bist_re     = running & ((two_steps & ~write_step) | (element == ELEMENT_LAST));
  assign bist_addr   = address;
  assign bist_data   = (element == 3'd1) | (element == 3'd3);
  assign bist_expect = (element == 3'd2) | (element == 3'd4);

endmodule
