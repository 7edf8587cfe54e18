// Scan capture bench

`timescale 1ns/1ps

module gate_capture_tb;

  localparam int CHAINS = 20;
  localparam int HALF = 20;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        mbist_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;
  wire         mbist_done;
  wire         mbist_fail;
  wire  [3:0]  byte_ready;
  wire         fr_valid;
  wire  [63:0] fr_data;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [31:0] apb_prdata;

  gate_chip chip (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .byte_ready(byte_ready),
    .fr_valid(fr_valid),
    .fr_data(fr_data),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_prdata(apb_prdata)
  );

  // Count the edges of both clocks at the chip's pins while scan_en is low
  int clk_edges = 0;
  int pclk_edges = 0;
  always @(chip.clk) if (!scan_en) clk_edges++;
  always @(chip.pclk) if (!scan_en) pclk_edges++;

  // Random bits from a 32-bit xorshift, the same in every run of one seed
  logic [31:0] state;
  function automatic logic next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // Shift one cycle with both clocks, reading scan_out before the new bits go in
  task automatic shift(output logic [CHAINS-1:0] seen, input logic [CHAINS-1:0] bits);
    seen = scan_out;
    scan_in = bits;
    #HALF;
    clk = 1'b1;
    pclk = 1'b1;
    #HALF;
    clk = 1'b0;
    pclk = 1'b0;
  endtask

  int faults = 0;

  task automatic fault(string text);
    $display("gate: FAULT %s", text);
    faults++;
  endtask

  // One capture pulse on one clock, the other still, with scan_en low a cycle either side and
  // changing half a cycle from any edge
  task automatic capture(string domain);
    #HALF;
    clk_edges = 0;
    pclk_edges = 0;
    scan_en = 1'b0;
    $display("gate: scan_en 0 at %0d ps", longint'($realtime * 1000));
    #(2 * HALF);
    if (domain == "clk") clk = 1'b1;
    else pclk = 1'b1;
    #HALF;
    clk = 1'b0;
    pclk = 1'b0;
    #(3 * HALF);
    if (domain == "clk" && (clk_edges != 2 || pclk_edges != 0))
      fault($sformatf("capture on clk saw %0d clk and %0d pclk edges, not 2 and 0", clk_edges, pclk_edges));
    if (domain == "pclk" && (pclk_edges != 2 || clk_edges != 0))
      fault($sformatf("capture on pclk saw %0d pclk and %0d clk edges, not 2 and 0", pclk_edges, clk_edges));
    scan_en = 1'b1;
    $display("gate: scan_en 1 at %0d ps", longint'($realtime * 1000));
    #HALF;
  endtask

  initial begin
    int length;
    int patterns;
    int seed;
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;
    string loaded [CHAINS];
    string unloaded [CHAINS];

    if (!$value$plusargs("shift=%d", length) || length < 1 || !$value$plusargs("patterns=%d", patterns)
        || !$value$plusargs("pattern_seed=%d", seed)) begin
      $display("gate: the bench needs +shift, +patterns and +pattern_seed");
      $fatal(1);
    end
    state = seed;
    $display("gate: %0d patterns of %0d shift cycles at 40 ns, captures alternating on clk and pclk", patterns,
             length);
    $display("gate: scan_en 1 at 0 ps");
    #HALF;

    // Load each pattern while the previous one unloads, then capture on one clock
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      foreach (loaded[chain]) begin
        loaded[chain] = "";
        unloaded[chain] = "";
      end
      for (int cycle = 0; cycle < length; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          bits[chain] = pattern < patterns ? next_bit() : 1'b0;
        end
        shift(seen, bits);
        foreach (loaded[chain]) begin
          loaded[chain] = {loaded[chain], bits[chain] ? "1" : "0"};
          unloaded[chain] = {unloaded[chain], $sformatf("%b", seen[chain])};
        end
      end
      if (pattern > 0) begin
        foreach (unloaded[chain]) $display("gate: unload %0d %0d %s", pattern - 1, chain, unloaded[chain]);
      end
      if (pattern < patterns) begin
        foreach (loaded[chain]) $display("gate: load %0d %0d %s", pattern, chain, loaded[chain]);
        $display("gate: capture %0d on %s", pattern, pattern % 2 == 0 ? "clk" : "pclk");
        capture(pattern % 2 == 0 ? "clk" : "pclk");
      end
    end
    $display("gate: %0d patterns unloaded, %0d faults", patterns, faults);
    $display("gate: bench done");
    $finish;
  end

  // Print the edges that a timed check watches
`ifdef GATE_WATCH
`include "gate_watch.svh"
`endif

endmodule
