// Single-port 512x64 SRAM wrapper

module rsd_sram_sp512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic [63:0] dout;
  logic        read_issued;
  logic        capture_clk;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (en),
    .A_WEN      (en & we),
    .A_REN      (en & ~we),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_BM       (wmask),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  (bist_bm)
  );

  // Track a read in flight
  always_ff @(posedge clk) begin
    read_issued <= bist_en ? (bist_men & bist_ren) : (en & ~we);
  end

  // Capture the macro output at its pins
  rsd_cg u_capture_cg (
    .clk     (clk),
    .enable  (read_issued),
    .test_en (test_mode),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
