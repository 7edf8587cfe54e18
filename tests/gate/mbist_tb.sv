// Memory BIST bench

`timescale 1ns/1ps

// Macros seen by the monitors
package gate_mbist_pkg;
  int    macros = 0;
  int    failing = 0;
  string failing_names = "";
endpackage

// BIST traffic of one macro, checked against a copy of what BIST wrote into it
module gate_macro_monitor #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             bist_en,
  input logic             write,
  input logic [8:0]       write_address,
  input logic [WIDTH-1:0] write_data,
  input logic [WIDTH-1:0] write_mask,
  input logic             read,
  input logic [8:0]       read_address,
  input logic [WIDTH-1:0] read_data,
  input logic             report
);
  import gate_mbist_pkg::*;

  logic [WIDTH-1:0] copy [512];
  logic [511:0]     written;
  logic [511:0]     read_seen;
  int               writes = 0;
  int               reads = 0;
  int               wrong = 0;
  logic             pending = 1'b0;
  logic [8:0]       pending_address;
  string            name;

  initial begin
    name = $sformatf("%m");
    macros++;
  end

  // Compare a read one edge after it was issued, when the macro output holds it
  always @(posedge clk) begin
    if (pending) begin
      if (read_data !== copy[pending_address]) begin
        if (wrong == 0) $display("gate: %s reads %h at word %0d, %h was written", name, read_data, pending_address,
                                 copy[pending_address]);
        wrong++;
      end
    end
    pending = bist_en & read;
    pending_address = read_address;
    if (bist_en & read) begin
      reads++;
      read_seen[read_address] = 1'b1;
    end
    if (bist_en & write) begin
      copy[write_address] = (copy[write_address] & ~write_mask) | (write_data & write_mask);
      writes++;
      written[write_address] = 1'b1;
    end
  end

  always @(posedge report) begin
    $display("gate: %s: %0d BIST writes, %0d reads, %0d of 512 words written, %0d read, %0d wrong reads", name,
             writes, reads, $countones(written), $countones(read_seen), wrong);
    if (writes != 5 * 512 || reads != 5 * 512 || !(&written) || !(&read_seen) || wrong != 0) begin
      failing++;
      failing_names = {failing_names, " ", name};
    end
  end
endmodule

`ifdef GATE_STUCK_BIT
// Stuck bit in one macro's array, chosen by its instance path
module gate_stuck_bit (
  input logic clk
);
  string target;
  int    address;
  int    bit_index;
  int    value;
  logic  active = 1'b0;

  initial begin
    if (!$value$plusargs("stuck_macro=%s", target) || !$value$plusargs("stuck_address=%d", address)
        || !$value$plusargs("stuck_bit=%d", bit_index) || !$value$plusargs("stuck_value=%d", value)) begin
      $display("gate: the stuck bit needs +stuck_macro, +stuck_address, +stuck_bit and +stuck_value");
      $fatal(1);
    end
    active = contains($sformatf("%m"), target);
    if (active) $display("gate: word %0d bit %0d stuck at %0d in %m", address, bit_index, value);
  end

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // Force the bit back after every edge, which holds it for the next read
  always @(negedge clk) begin
    if (active) i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value[0];
  end
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist gate_stuck_bit stuck (.clk(A_BIST_CLK));
`endif

bind RM_IHPSG13_1P_512x64_c2_bm_bist gate_macro_monitor #(.WIDTH(64)) monitor (
  .clk(A_BIST_CLK),
  .bist_en(A_BIST_EN),
  .write(A_BIST_MEN & A_BIST_WEN),
  .write_address(A_BIST_ADDR),
  .write_data(A_BIST_DIN),
  .write_mask(A_BIST_BM),
  .read(A_BIST_MEN & A_BIST_REN),
  .read_address(A_BIST_ADDR),
  .read_data(A_DOUT),
  .report(gate_mbist_tb.report)
);

bind RM_IHPSG13_2P_512x16_c2_bm_bist gate_macro_monitor #(.WIDTH(16)) monitor (
  .clk(B_BIST_CLK),
  .bist_en(A_BIST_EN & B_BIST_EN),
  .write(A_BIST_MEN & A_BIST_WEN),
  .write_address(A_BIST_ADDR),
  .write_data(A_BIST_DIN),
  .write_mask(A_BIST_BM),
  .read(B_BIST_MEN & B_BIST_REN),
  .read_address(B_BIST_ADDR),
  .read_data(B_DOUT),
  .report(gate_mbist_tb.report)
);

module gate_mbist_tb;
  import gate_mbist_pkg::*;

  localparam int DONE_EDGE = 5132;
  localparam int LIMIT = 6000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_en = 1'b1;
  logic [19:0] scan_in = '0;
  logic        report = 1'b0;
  wire  [19:0] scan_out;
  wire         mbist_done;
  wire         mbist_fail;
  wire  [3:0]  byte_ready;
  wire         fr_valid;
  wire  [63:0] fr_data;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [31:0] apb_prdata;

  // Start both clocks once the cells have settled from unknown, since with delays an edge into
  // logic that is still settling trips the timing checks before reset has taken hold
  initial begin
    #20;
    forever #4.3475 clk = ~clk;
  end
  initial begin
    #23.1;
    forever #10 pclk = ~pclk;
  end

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

  int faults = 0;

  task automatic fault(string text);
    $display("gate: FAULT %s", text);
    faults++;
  endtask

  initial begin
    int edges;
    $display("gate: mbist_en set in reset, rst_n low for 16 clk cycles, presetn for 8 pclk cycles");

    // Release both resets at their minimum lengths
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join_none

    // Count clk edges from the release to mbist_done
    wait (rst_n === 1'b1);
    edges = 0;
    while (mbist_done !== 1'b1 && edges < LIMIT) begin
      @(posedge clk);
      edges++;

      // Sample half a cycle on, when the edge has reached the port through the tree and the output path
      @(negedge clk);
      if (mbist_done === 1'b1) break;
      if (edges % 1000 == 0) $display("gate: %0d clk edges after the release, mbist_done %b, mbist_fail %b", edges,
                                      mbist_done, mbist_fail);
    end
    if (mbist_done !== 1'b1) fault($sformatf("mbist_done is %b %0d clk edges after the release", mbist_done, edges));
    else $display("gate: mbist_done rose at clk edge %0d after the release, mbist_fail %b", edges, mbist_fail);
    if (mbist_done === 1'b1 && edges != DONE_EDGE)
      fault($sformatf("mbist_done rose at edge %0d, the interface gives %0d", edges, DONE_EDGE));
    if (mbist_fail !== 1'b0) fault($sformatf("mbist_fail is %b", mbist_fail));

    // Both must hold until the next reset
    repeat (200) @(negedge clk) begin
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
        fault($sformatf("mbist_done %b, mbist_fail %b after the end", mbist_done, mbist_fail));
        break;
      end
    end

    // Every macro tested by the march, each word written and read five times
    report = 1'b1;
    #1;
    if (macros != 20) fault($sformatf("%0d macros found in the netlist, not 20", macros));
    if (failing != 0) fault($sformatf("%0d macros not tested whole or read wrong:%s", failing, failing_names));
    $display("gate: %0d macros tested, %0d faults", macros, faults);
    $display("gate: bench done");
    $finish;
  end

  // Print the edges that a timed check watches
`ifdef GATE_WATCH
`include "gate_watch.svh"
`endif

endmodule
