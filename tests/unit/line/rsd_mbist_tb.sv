// Memory BIST unit testbench

`timescale 1ns / 1ps

module rsd_mbist_tb;

  real   period_ns = 8.695;
  string fault = "none";
  int    errors;
  int    cycle;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_en = 1'b0;

  // Line arrangement: three single-port and one two-port macro
  logic        sp_bist_en;
  logic        sp_bist_men;
  logic        sp_bist_wen;
  logic        sp_bist_ren;
  logic [8:0]  sp_bist_addr;
  logic [63:0] sp_bist_din;
  logic [63:0] sp_bist_bm;
  logic [191:0] sp_rdata;
  logic        dp_bist_en;
  logic        dp_bist_a_men;
  logic        dp_bist_a_wen;
  logic        dp_bist_b_men;
  logic        dp_bist_b_ren;
  logic [8:0]  dp_bist_a_addr;
  logic [8:0]  dp_bist_b_addr;
  logic [15:0] dp_bist_a_din;
  logic [15:0] dp_bist_a_bm;
  logic [15:0] dp_rdata;
  logic        line_done;
  logic        line_fail;

  // Top arrangement: four single-port macros and four sub-blocks
  logic        top_bist_en;
  logic        top_bist_men;
  logic        top_bist_wen;
  logic        top_bist_ren;
  logic [8:0]  top_bist_addr;
  logic [63:0] top_bist_din;
  logic [63:0] top_bist_bm;
  logic [255:0] top_rdata;
  logic [3:0]  sub_done = 4'b0000;
  logic [3:0]  sub_fail = 4'b0000;
  logic        top_done;
  logic        top_fail;

  rsd_mbist #(
    .NUM_SP  (3),
    .NUM_DP  (1),
    .NUM_SUB (0)
  ) u_line (
    .clk            (clk),
    .rst_n          (rst_n),
    .mbist_en       (mbist_en),
    .sp_bist_en     (sp_bist_en),
    .sp_bist_men    (sp_bist_men),
    .sp_bist_wen    (sp_bist_wen),
    .sp_bist_ren    (sp_bist_ren),
    .sp_bist_addr   (sp_bist_addr),
    .sp_bist_din    (sp_bist_din),
    .sp_bist_bm     (sp_bist_bm),
    .sp_rdata       (sp_rdata),
    .dp_bist_en     (dp_bist_en),
    .dp_bist_a_men  (dp_bist_a_men),
    .dp_bist_a_wen  (dp_bist_a_wen),
    .dp_bist_b_men  (dp_bist_b_men),
    .dp_bist_b_ren  (dp_bist_b_ren),
    .dp_bist_a_addr (dp_bist_a_addr),
    .dp_bist_b_addr (dp_bist_b_addr),
    .dp_bist_a_din  (dp_bist_a_din),
    .dp_bist_a_bm   (dp_bist_a_bm),
    .dp_rdata       (dp_rdata),
    .sub_done       (1'b1),
    .sub_fail       (1'b0),
    .mbist_done     (line_done),
    .mbist_fail     (line_fail)
  );

  rsd_mbist #(
    .NUM_SP  (4),
    .NUM_DP  (0),
    .NUM_SUB (4)
  ) u_top (
    .clk            (clk),
    .rst_n          (rst_n),
    .mbist_en       (mbist_en),
    .sp_bist_en     (top_bist_en),
    .sp_bist_men    (top_bist_men),
    .sp_bist_wen    (top_bist_wen),
    .sp_bist_ren    (top_bist_ren),
    .sp_bist_addr   (top_bist_addr),
    .sp_bist_din    (top_bist_din),
    .sp_bist_bm     (top_bist_bm),
    .sp_rdata       (top_rdata),
    .dp_bist_en     (),
    .dp_bist_a_men  (),
    .dp_bist_a_wen  (),
    .dp_bist_b_men  (),
    .dp_bist_b_ren  (),
    .dp_bist_a_addr (),
    .dp_bist_b_addr (),
    .dp_bist_a_din  (),
    .dp_bist_a_bm   (),
    .dp_rdata       (16'h0000),
    .sub_done       (sub_done),
    .sub_fail       (sub_fail),
    .mbist_done     (top_done),
    .mbist_fail     (top_fail)
  );

  // Memories with the wrappers' read timing: the macro output changes at the
  // read edge and is captured one edge later
  logic [63:0] sp_memory [4][512];
  logic [63:0] sp_dout [4];
  logic [63:0] top_memory [4][512];
  logic [63:0] top_dout [4];
  logic [15:0] dp_memory [512];
  logic [15:0] dp_dout;
  logic        sp_read_issued;
  logic        top_read_issued;
  logic        dp_read_issued;

  // Apply the selected stuck bit after every write
  function automatic logic [63:0] stuck(input logic [63:0] value, input bit active);
    return active ? (value | 64'h0000_0000_0000_0020) : value;
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (sp_bist_en && sp_bist_men && sp_bist_wen) begin
        sp_memory[i][sp_bist_addr] <= stuck((sp_memory[i][sp_bist_addr] & ~sp_bist_bm) | (sp_bist_din & sp_bist_bm),
                                            fault == "sp" && i == 1 && sp_bist_addr == 9'd100);
      end else if (sp_bist_en && sp_bist_men && sp_bist_ren) begin
        sp_dout[i] <= sp_memory[i][sp_bist_addr];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (top_bist_en && top_bist_men && top_bist_wen) begin
        top_memory[i][top_bist_addr] <= (top_memory[i][top_bist_addr] & ~top_bist_bm) | (top_bist_din & top_bist_bm);
      end else if (top_bist_en && top_bist_men && top_bist_ren) begin
        top_dout[i] <= top_memory[i][top_bist_addr];
      end
    end
    if (dp_bist_en && dp_bist_a_men && dp_bist_a_wen) begin
      dp_memory[dp_bist_a_addr] <= 16'(stuck(64'((dp_memory[dp_bist_a_addr] & ~dp_bist_a_bm) | (dp_bist_a_din & dp_bist_a_bm)),
                                             fault == "dp" && dp_bist_a_addr == 9'd511));
    end
    if (dp_bist_en && dp_bist_b_men && dp_bist_b_ren) begin
      dp_dout <= dp_memory[dp_bist_b_addr];
    end
    sp_read_issued  <= sp_bist_men & sp_bist_ren;
    top_read_issued <= top_bist_men & top_bist_ren;
    dp_read_issued  <= dp_bist_b_men & dp_bist_b_ren;
    if (sp_read_issued) begin
      sp_rdata <= {sp_dout[2], sp_dout[1], sp_dout[0]};
    end
    if (top_read_issued) begin
      top_rdata <= {top_dout[3], top_dout[2], top_dout[1], top_dout[0]};
    end
    if (dp_read_issued) begin
      dp_rdata <= dp_dout;
    end
  end

  // Check the idle cycle on each side of a BIST_EN change
  logic last_en;
  logic last_men;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && sp_bist_en != last_en) begin
      if (last_men || sp_bist_men) begin
        errors++;
        $error("cycle %0d: access next to a BIST_EN change", cycle);
      end
    end
    last_en  <= sp_bist_en;
    last_men <= sp_bist_men;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int start;
    void'($value$plusargs("fault=%s", fault));
    errors = 0;
    cycle = 0;
    $display("mbist test, fault %s", fault);
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    mbist_en = 1'b1;
    start = cycle;
    while (!line_done && cycle < start + 20000) begin
      @(negedge clk);
    end
    $display("line arrangement: done %0b, fail %0b after %0d cycles", line_done, line_fail, cycle - start);

    // The top waits for its sub-blocks and takes their failures
    repeat (20) @(negedge clk);
    if (top_done) begin
      errors++;
      $error("top arrangement done before its sub-blocks");
    end
    sub_done = 4'b1111;
    sub_fail = (fault == "sub") ? 4'b0100 : 4'b0000;
    repeat (2) @(negedge clk);
    $display("top arrangement: done %0b, fail %0b", top_done, top_fail);
    if (!line_done || !top_done) begin
      errors++;
      $error("BIST did not finish");
    end
    if (line_fail != (fault == "sp" || fault == "dp")) begin
      errors++;
      $error("line fail %0b with fault %s", line_fail, fault);
    end
    if (top_fail != (fault == "sub")) begin
      errors++;
      $error("top fail %0b with fault %s", top_fail, fault);
    end

    // Dropping the enable clears the result
    mbist_en = 1'b0;
    repeat (2) @(negedge clk);
    if (line_done || line_fail || top_done || top_fail) begin
      errors++;
      $error("result kept after mbist_en fell");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
