// Scan shift bench

`timescale 1ns/1ps

module gate_scan_tb;

`ifdef GATE_FULL_CHIP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN_BITS = 64;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic              mbist_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift clock at 25 MHz on both clocks
  always #20 clk = ~clk;

`ifdef GATE_FULL_CHIP
  wire        mbist_done;
  wire        mbist_fail;
  wire [3:0]  byte_ready;
  wire        fr_valid;
  wire [63:0] fr_data;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [31:0] apb_prdata;

  gate_chip chip (
    .clk(clk),
    .pclk(clk),
    .rst_n(rst_n),
    .presetn(rst_n),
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
`else
  logic        zero = 1'b0;
  logic [12:0] zeros = '0;
  wire         in_ready;
  wire         out_valid;
  wire  [15:0] out_data;
  wire  [5:0]  events;
  wire         mbist_done;
  wire         mbist_fail;

  rsd_line dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(zero),
    .in_ready(in_ready),
    .in_data(zeros[7:0]),
    .in_first(zero),
    .in_last(zero),
    .in_symbol(zeros[4:0]),
    .vd_valid(zero),
    .vd_erased(zero),
    .vd_symbol(zeros[4:0]),
    .out_valid(out_valid),
    .out_ready(zero),
    .out_data(out_data),
    .cfg_enable(zero),
    .cfg_ileave(zeros[7:0]),
    .cfg_depth(zeros[7:0]),
    .cfg_length(zeros[7:0]),
    .cfg_parity(zeros[4:0]),
    .cfg_delay(zeros),
    .ev_codeword(events[0]),
    .ev_corrected(events[1]),
    .ev_uncorrectable(events[2]),
    .ev_byte_fixed(events[3]),
    .ev_erasure_drop(events[4]),
    .ev_verdict_missing(events[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );
`endif

  // Stream into every chain: a flush of zeros, a marker, the 0011 pattern, and zeros
  function automatic logic stream_bit(int cycle, int flush);
    if (cycle < flush) return 1'b0;
    if (cycle == flush) return 1'b1;
    if (cycle <= flush + PATTERN_BITS) return ((cycle - flush - 1) % 4) >= 2;
    return 1'b0;
  endfunction

  logic [CHAINS-1:0] seen [];

  initial begin
    int flush;
    int cycles;
    int length;
    int wrong;
    int first_wrong;
    logic expected;

    if (!$value$plusargs("flush=%d", flush) || flush < 1) begin
      $display("gate: no +flush=CYCLES given");
      $fatal(1);
    end
    cycles = 2 * flush + 1 + PATTERN_BITS;
    seen = new[cycles];
    $display("gate: shifting %0d chains for %0d cycles at 40 ns, flush %0d", CHAINS, cycles, flush);
    $display("gate: scan_en 1 at 0 ps");

    // Shift, reading scan_out before each new bit goes in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = {CHAINS{stream_bit(cycle, flush)}};
      if (cycle % 500 == 499) $display("gate: shifted %0d of %0d cycles", cycle + 1, cycles);
    end

    // Measure each chain from its marker and compare the stream behind it
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (int cycle = flush; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] === 1'b1) begin
          length = cycle - flush;
          break;
        end
      end
      if (length <= 0) begin
        $display("gate: chain %0d length none pattern lost", chain);
        continue;
      end
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length; cycle < cycles; cycle++) begin
        expected = stream_bit(cycle - length, flush);
        if (seen[cycle][chain] !== expected) begin
          if (wrong == 0) first_wrong = cycle - length;
          wrong++;
        end
      end
      if (length + flush + 1 + PATTERN_BITS > cycles) begin
        $display("gate: chain %0d length %0d pattern cut, the chain is longer than the flush", chain, length);
      end else if (wrong == 0) begin
        $display("gate: chain %0d length %0d pattern unchanged", chain, length);
      end else begin
        $display("gate: chain %0d length %0d pattern changed in %0d bits, first at stream bit %0d", chain, length,
                 wrong, first_wrong);
      end
    end
    $display("gate: shift done");
    $finish;
  end

  // Print the edges that a timed check watches
`ifdef GATE_WATCH
`include "gate_watch.svh"
`endif

endmodule
