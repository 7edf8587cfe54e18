// Two-port 512x16 SRAM wrapper, port A writes, port B reads

module rsd_sram_dp512x16 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_wdata,
  input  logic [15:0] a_wmask,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [15:0] b_rdata,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [8:0]  bist_a_addr,
  input  logic [15:0] bist_a_din,
  input  logic [15:0] bist_a_bm,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr
);

  logic [15:0] a_dout;
  logic [15:0] b_dout;
  logic        read_issued;
  logic        capture_clk;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_en),
    .A_WEN      (a_en),
    .A_REN      (1'b0),
    .A_ADDR     (a_addr),
    .A_DIN      (a_wdata),
    .A_BM       (a_wmask),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_a_men),
    .A_BIST_WEN (bist_a_wen),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bist_a_addr),
    .A_BIST_DIN (bist_a_din),
    .A_BIST_BM  (bist_a_bm),
    .B_CLK      (clk),
    .B_MEN      (b_en),
    .B_WEN      (1'b0),
    .B_REN      (b_en),
    .B_ADDR     (b_addr),
    .B_DIN      (16'h0000),
    .B_BM       (16'h0000),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (bist_b_men),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (bist_b_ren),
    .B_BIST_ADDR(bist_b_addr),
    .B_BIST_DIN (16'h0000),
    .B_BIST_BM  (16'h0000)
  );

  // Track a read in flight
  always_ff @(posedge clk) begin
    read_issued <= bist_en ? (bist_b_men & bist_b_ren) : b_en;
  end

  // Capture the macro output at its pins
  rsd_cg u_capture_cg (
    .clk     (clk),
    .enable  (read_issued),
    .test_en (test_mode),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    b_rdata <= b_dout;
  end

endmodule
