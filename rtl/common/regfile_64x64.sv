// 64x64 1R1W register file wrapper

module regfile_64x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        bist_in_range;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        check_q;
  logic        expect_q;

  // ignore BIST addresses beyond the depth
  assign bist_in_range = bist_addr[7:6] == 2'b00;

  // select the BIST port while it owns the macro
  assign macro_wen   = bist_en ? (bist_we & bist_in_range) : wen;
  assign macro_waddr = bist_en ? bist_addr[5:0] : waddr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wdata;
  assign macro_wmask = bist_en ? {64{1'b1}} : wmask;
  assign macro_ren   = bist_en ? (bist_re & bist_in_range) : ren;
  assign macro_raddr = bist_en ? bist_addr[5:0] : raddr;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

  // compare a BIST read in the following cycle
  always_ff @(posedge clk) begin
    check_q  <= bist_en & bist_re & bist_in_range;
    expect_q <= bist_expect;
  end

  assign bist_mismatch = check_q & (rdata != {64{expect_q}});

endmodule
