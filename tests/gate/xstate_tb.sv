// Four-state reset bench

`timescale 1ns/1ps

module gate_xstate_tb;

  localparam int CYCLES = 400;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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

  // Functional clocks, pclk out of phase
  always #4.3475 clk = ~clk;
  initial begin
    #3.1;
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

  // A bad-input case plants an unknown on one control output
`ifdef GATE_FORCE_X
  initial force chip.dut.`GATE_FORCE_X = 1'bx;
`endif

  // Control outputs: the handshakes and status that a neighbour acts on without a
  // qualifier (byte_ready, fr_valid and each lane's valid bit, apb_pready, apb_pslverr,
  // mbist_done, mbist_fail) and the scan outputs, which a tester samples in every mode.
  // The design has no interrupt or event port. Data outputs are qualified by these.
  localparam int CONTROLS = 33;
  logic [CONTROLS-1:0] control;
  string               names [CONTROLS];

  assign control = {scan_out, mbist_fail, mbist_done, apb_pslverr, apb_pready, fr_data[63], fr_data[47],
                    fr_data[31], fr_data[15], fr_valid, byte_ready};

  initial begin
    for (int n = 0; n < 4; n++) names[n] = $sformatf("dm%0d_byte_ready", n);
    names[4] = "fr_valid";
    for (int n = 0; n < 4; n++) names[5 + n] = $sformatf("fr_data[%0d] (lane %0d valid)", 16 * n + 15, n);
    names[9] = "apb_pready";
    names[10] = "apb_pslverr";
    names[11] = "mbist_done";
    names[12] = "mbist_fail";
    for (int n = 0; n < 20; n++) names[13 + n] = $sformatf("scan_out[%0d]", n);
  end

  int faults = 0;
  int unknown_cycles [CONTROLS];
  int data_cycles = 0;

  task automatic expect_low(logic value, string name, string when);
    if (value !== 1'b0) begin
      $display("gate: FAULT %s is %b %s, the interface gives 0", name, value, when);
      faults++;
    end
  endtask

  initial begin
    $display("gate: resets low from time 0, rst_n for 16 clk cycles, presetn for 8 pclk cycles");

    // Release both resets at their minimum lengths, checking the ports held in reset
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        for (int n = 0; n < 4; n++) expect_low(byte_ready[n], names[n], "in reset");
        expect_low(fr_valid, "fr_valid", "in reset");
        expect_low(mbist_done, "mbist_done", "in reset");
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge pclk);
        @(negedge pclk);
        expect_low(apb_pready, "apb_pready", "in reset");
        presetn = 1'b1;
      end
    join
    $display("gate: both resets released at %0t ps, running %0d clk cycles with idle inputs", $time, CYCLES);

    // Every control output known in every cycle after the release
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_cycles[index] == 0) $display("gate: %s is %b in cycle %0d after the release", names[index],
                                                   control[index], cycle);
          unknown_cycles[index]++;
        end
      end

      // Lanes without a byte are 0 in every bit
      if (fr_data !== 64'd0) begin
        if (data_cycles == 0) $display("gate: fr_data is %h in cycle %0d after the release", fr_data, cycle);
        data_cycles++;
      end
      if (cycle % 100 == 0) $display("gate: cycle %0d of %0d", cycle, CYCLES);
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("gate: FAULT %s unknown in %0d of %0d cycles after reset", names[index], unknown_cycles[index],
                 CYCLES);
        faults++;
      end
    end
    if (data_cycles > 0) begin
      $display("gate: FAULT fr_data not 0 in %0d of %0d cycles after reset with no lane valid", data_cycles, CYCLES);
      faults++;
    end
    if (byte_ready !== 4'b1111) begin
      $display("gate: FAULT byte_ready is %b after reset, the idle lines take and discard bytes", byte_ready);
      faults++;
    end
    if (apb_pready !== 1'b1) begin
      $display("gate: FAULT apb_pready is %b after reset", apb_pready);
      faults++;
    end
    $display("gate: %0d control outputs checked in %0d cycles, %0d faults", CONTROLS, CYCLES, faults);
    $display("gate: bench done");
    $finish;
  end

endmodule
