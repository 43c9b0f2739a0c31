// 256x64 single-port RAM wrapper

module ram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        check_q;
  logic        expect_q;

  // select the BIST port while it owns the macro
  assign macro_ce    = bist_en ? (bist_we | bist_re) : ce;
  assign macro_we    = bist_en ? bist_we : we;
  assign macro_addr  = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // compare a BIST read in the following cycle
  always_ff @(posedge clk) begin
    check_q  <= bist_en & bist_re & ~bist_we;
    expect_q <= bist_expect;
  end

  assign bist_mismatch = check_q & (rdata != {64{expect_q}});

endmodule
