// Merge unit test

`timescale 1ns / 1ps

module tb_rsd_merge;

  localparam realtime CLK_HALF = 4.3475;

  logic        clk;
  logic        rst_n;
  logic [3:0]  out_valid;
  logic [3:0]  out_ready;
  logic [63:0] out_data;
  logic        fr_valid;
  logic        fr_ready;
  logic [63:0] fr_data;

  int errors;
  int cycle;
  bit checking;
  int sent [4];
  int received [4];
  int offer_percent;
  int ready_percent;
  bit held_valid;
  logic [63:0] held_data;
  int first_offer_cycle;
  int first_frame_cycle;

  rsd_merge dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .fr_valid  (fr_valid),
    .fr_ready  (fr_ready),
    .fr_data   (fr_data)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Lane payload: lane number and a 13-bit sequence, status bit 15 as out_valid
  function automatic logic [14:0] payload(int lane, int word);
    return {2'(lane), 13'(word)};
  endfunction

  // Partitions: hold each word until it is taken
  always @(posedge clk) begin
    bit took [4];
    for (int lane = 0; lane < 4; lane++) begin
      took[lane] = checking && rst_n && out_valid[lane] && out_ready[lane];
      if (took[lane]) begin
        sent[lane]++;
      end
    end
    #1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        out_valid[lane] = 1'b0;
      end else if (!out_valid[lane] || took[lane]) begin
        out_valid[lane] = ($urandom_range(0, 99) < offer_percent);
        if (out_valid[lane] && first_offer_cycle < 0) begin
          first_offer_cycle = cycle;
        end
      end
      out_data[16*lane +: 16] = {out_valid[lane], payload(lane, sent[lane])};
    end
    fr_ready = ($urandom_range(0, 99) < ready_percent);
  end

  // Framer: lanes in order, invalid lanes zero, the frame held while not taken
  always @(posedge clk) begin
    if (!checking) begin
      held_valid = 1'b0;
    end else if (held_valid && (fr_valid !== 1'b1 || fr_data !== held_data)) begin
      $error("frame changed while stalled in cycle %0d", cycle);
      errors++;
    end
    held_valid = rst_n && fr_valid && !fr_ready;
    held_data  = fr_data;
    if (checking && rst_n && fr_valid && first_frame_cycle < 0) begin
      first_frame_cycle = cycle;
    end
    if (checking && fr_valid !== |{fr_data[63], fr_data[47], fr_data[31], fr_data[15]}) begin
      $error("fr_valid %b does not match the lane valid bits", fr_valid);
      errors++;
    end
    if (checking && rst_n && fr_valid && fr_ready) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (fr_data[16*lane+15]) begin
          if (fr_data[16*lane +: 15] !== payload(lane, received[lane])) begin
            $error("lane %0d: got %h, expected word %0d", lane, fr_data[16*lane +: 15], received[lane]);
            errors++;
          end
          received[lane]++;
        end else if (fr_data[16*lane +: 16] !== 16'h0000) begin
          $error("lane %0d: invalid lane not zero", lane);
          errors++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n && (fr_valid !== 1'b0 || out_ready !== 4'b0000)) begin
      $error("merge active in reset");
      errors++;
    end
  end

  task automatic run(int cycles, int offer, int ready, string label);
    offer_percent = offer;
    ready_percent = ready;
    repeat (cycles) @(posedge clk);
    offer_percent = 0;
    ready_percent = 100;
    repeat (20) @(posedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (sent[lane] != received[lane]) begin
        $error("%s: lane %0d sent %0d, framer received %0d", label, lane, sent[lane], received[lane]);
        errors++;
      end
    end
    $display("merge:   %s: %0d %0d %0d %0d words", label, received[0], received[1], received[2], received[3]);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    rst_n = 1'b1;
    out_valid = '0;
    out_data = '0;
    fr_ready = 1'b0;
    offer_percent = 0;
    ready_percent = 100;
    held_valid = 1'b0;
    first_offer_cycle = -1;
    first_frame_cycle = -1;
    for (int lane = 0; lane < 4; lane++) begin
      sent[lane] = 0;
      received[lane] = 0;
    end
    // Start with reset released so that asserting it is an edge in every simulator
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (4) @(posedge clk);

    $display("merge: delay and full rate");
    offer_percent = 100;
    ready_percent = 100;
    repeat (100) @(posedge clk);
    if (first_frame_cycle - first_offer_cycle != 2) begin
      $error("merge delay %0d cycles", first_frame_cycle - first_offer_cycle);
      errors++;
    end
    $display("merge:   delay %0d cycles", first_frame_cycle - first_offer_cycle);
    if (received[0] < 95 || received[3] < 95) begin
      $error("full rate not reached: %0d words in 100 cycles", received[0]);
      errors++;
    end
    run(0, 100, 100, "full rate");

    $display("merge: random stalls");
    run(3000, 60, 70, "random");

    // A frame is offered without waiting for the framer's ready
    $display("merge: long framer stall");
    offer_percent = 100;
    ready_percent = 0;
    repeat (10) @(posedge clk);
    if (fr_valid !== 1'b1 || out_ready !== 4'b0000) begin
      $error("stall: fr_valid %b out_ready %b after ten stalled cycles", fr_valid, out_ready);
      errors++;
    end
    run(200, 100, 0, "stall");

    $display("merge: bursty framer");
    run(3000, 90, 30, "bursty");

    $display("merge: reset in mid-traffic");
    offer_percent = 80;
    ready_percent = 50;
    repeat (50) @(posedge clk);
    #1.3;
    rst_n = 1'b0;
    held_valid = 1'b0;
    repeat (16) @(posedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      sent[lane] = 0;
      received[lane] = 0;
    end
    #1;
    rst_n = 1'b1;
    run(500, 80, 50, "after reset");

    if (errors == 0) begin
      $display("merge: PASS");
    end else begin
      $display("merge: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
