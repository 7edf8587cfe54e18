// Detector unit test

`timescale 1ns / 1ps

module tb_rsd_detect;

  localparam realtime CLK_HALF = 4.3475;
  localparam int      VD_CYCLES = 4;

  logic        clk;
  logic        rst_n;
  logic        enable;
  logic [1:0]  cfg_shift;
  logic [7:0]  cfg_margin;
  logic [11:0] cfg_thresh;
  logic [7:0]  cfg_ref_init;
  logic        ready;
  logic        err_valid;
  logic [11:0] err_data;
  logic        err_first;
  logic        err_last;
  logic [5:0]  err_tag;
  logic        vd_valid;
  logic        vd_erased;
  logic [5:0]  vd_tag;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic [63:0] ref_rdata;

  int errors;
  int cycle;
  bit checking;

  // Reference model
  logic [7:0] model_ref [4096];
  int         expected_cycle [$];
  bit         expected_erased [$];
  logic [5:0] expected_tag [$];
  int         verdicts;

  rsd_detect dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .enable       (enable),
    .cfg_shift    (cfg_shift),
    .cfg_margin   (cfg_margin),
    .cfg_thresh   (cfg_thresh),
    .cfg_ref_init (cfg_ref_init),
    .ready        (ready),
    .err_valid    (err_valid),
    .err_data     (err_data),
    .err_first    (err_first),
    .err_last     (err_last),
    .err_tag      (err_tag),
    .vd_valid     (vd_valid),
    .vd_erased    (vd_erased),
    .vd_tag       (vd_tag),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .ref_rdata    (ref_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Every verdict comes exactly VD_CYCLES after the symbol's last tone
  always @(posedge clk) begin
    if (checking && vd_valid) begin
      verdicts++;
      if (expected_cycle.size() == 0) begin
        $error("verdict with none expected in cycle %0d", cycle);
        errors++;
      end else begin
        if (cycle != expected_cycle[0] || vd_erased !== expected_erased[0] || vd_tag !== expected_tag[0]) begin
          $error("verdict in cycle %0d erased %b tag %0d, expected cycle %0d erased %b tag %0d", cycle,
                 vd_erased, vd_tag, expected_cycle[0], expected_erased[0], expected_tag[0]);
          errors++;
        end
        void'(expected_cycle.pop_front());
        void'(expected_erased.pop_front());
        void'(expected_tag.pop_front());
      end
    end
  end

  // Word 0 is held in a register, the other words in the macro. After a lost
  // last tone the open word stays in the working register until the next symbol.
  function automatic logic [7:0] memory_lane(int tone);
    logic [63:0] word;
    if (tone < 8) begin
      word = dut.first_word;
    end else if (dut.work_dirty && tone / 8 == dut.work_word) begin
      word = dut.work;
    end else begin
      word = dut.u_ref.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[tone / 8];
    end
    return word[8 * (tone % 8) +: 8];
  endfunction

  task automatic check_memory(string label);
    int mismatches;
    mismatches = 0;
    for (int t = 0; t < 4096; t++) begin
      if (memory_lane(t) !== model_ref[t]) begin
        if (mismatches < 4) begin
          $error("%s: reference of tone %0d is %0d, model %0d", label, t, memory_lane(t), model_ref[t]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
  endtask

  // Enable the line and wait for the fill and prefetch
  task automatic start(logic [7:0] ref_init);
    int waited;
    @(posedge clk);
    #1;
    enable = 1'b0;
    cfg_ref_init = ref_init;
    @(posedge clk);
    #1;
    enable = 1'b1;
    waited = 0;
    @(posedge clk);
    while (!ready) begin
      @(posedge clk);
      waited++;
      if (waited > 600) begin
        $error("detector not ready after the fill");
        errors++;
        return;
      end
    end
    $display("detect:   ready %0d cycles after enable", waited + 1);
    for (int t = 0; t < 4096; t++) begin
      model_ref[t] = ref_init;
    end
    // The last fill write reaches the macro one edge after ready
    repeat (2) @(posedge clk);
    check_memory("fill");
  endtask

  // Model one symbol and send it, with random gaps between tones, then idle
  // for a number of cycles. A symbol that loses its last tone marker gets no verdict.
  task automatic send_symbol(int errors_in [$], logic [5:0] tag, int gap_percent, output int count,
                             input int idle = 4, input bit drop_last = 1'b0);
    int tones;
    tones = errors_in.size();
    count = 0;
    for (int t = 0; t < tones; t++) begin
      int scaled;
      int limit;
      scaled = errors_in[t] >> cfg_shift;
      if (scaled > 255) begin
        scaled = 255;
      end
      if (t < 4096) begin
        limit = model_ref[t] + cfg_margin;
        if (scaled > limit) begin
          count++;
        end else if (scaled > model_ref[t]) begin
          model_ref[t] = model_ref[t] + 1;
        end else if (scaled < model_ref[t]) begin
          model_ref[t] = model_ref[t] - 1;
        end
      end
      while ($urandom_range(0, 99) < gap_percent) begin
        @(posedge clk);
      end
      #1;
      err_valid = 1'b1;
      err_data  = 12'(errors_in[t]);
      err_first = (t == 0);
      err_last  = (t == tones - 1) && !drop_last;
      err_tag   = tag;
      if (t == tones - 1 && !drop_last) begin
        expected_cycle.push_back(cycle + VD_CYCLES);
        expected_erased.push_back(count > cfg_thresh);
        expected_tag.push_back(tag);
      end
      @(posedge clk);
      #0.1;
      err_valid = 1'b0;
      err_first = 1'b0;
      err_last  = 1'b0;
    end
    repeat (idle) @(posedge clk);
  endtask

  task automatic expect_count(int errors_in [$], logic [5:0] tag, int expected_count, bit expected_erased_value, string label);
    int count;
    send_symbol(errors_in, tag, 0, count);
    if (count != expected_count || (count > cfg_thresh) != expected_erased_value) begin
      $error("%s: model counts %0d, hand count %0d", label, count, expected_count);
      errors++;
    end
  endtask

  task automatic drain(string label);
    repeat (VD_CYCLES + 4) @(posedge clk);
    if (expected_cycle.size() != 0) begin
      $error("%s: %0d verdicts missing", label, expected_cycle.size());
      errors++;
      expected_cycle.delete();
      expected_erased.delete();
      expected_tag.delete();
    end
    check_memory(label);
  endtask

  // Tests

  // SHIFT 1, MARGIN 4, THRESH 2, REF_INIT 10:
  //   errors 20 30 40 12 5000 scale to 10 15 20 6 255, limit 14, three over: erased,
  //   references become 10 10 10 9 10;
  //   errors 22 28 29 12 16 scale to 11 14 14 6 8, none over: clean,
  //   references become 11 11 11 8 9;
  //   errors 31 31 31 scale to 15, limit 15, none over: clean, references 12 12 12;
  //   errors 40 40 40 0 scale to 20 over limit 16 three times: count 3, erased
  //   with THRESH 2 and clean with THRESH 3
  task automatic test_hand();
    $display("detect: hand-computed symbols");
    cfg_shift  = 2'd1;
    cfg_margin = 8'd4;
    cfg_thresh = 12'd2;
    start(8'd10);
    expect_count('{20, 30, 40, 12, 5000}, 6'd0, 3, 1'b1, "symbol A");
    expect_count('{22, 28, 29, 12, 16}, 6'd1, 0, 1'b0, "symbol B");
    expect_count('{31, 31, 31}, 6'd2, 0, 1'b0, "symbol C");
    drain("hand symbols A to C");
    if (memory_lane(0) !== 8'd12 || memory_lane(3) !== 8'd8 || memory_lane(4) !== 8'd9 || memory_lane(5) !== 8'd10) begin
      $error("hand references %0d %0d %0d %0d, expected 12 8 9 10", memory_lane(0), memory_lane(3),
             memory_lane(4), memory_lane(5));
      errors++;
    end
    expect_count('{40, 40, 40, 0}, 6'd3, 3, 1'b1, "symbol D");
    cfg_thresh = 12'd3;
    expect_count('{40, 40, 40, 0}, 6'd4, 3, 1'b0, "symbol E");
    drain("hand symbols D and E");
  endtask

  // Saturation of the scaled error and tones past 4,095
  task automatic test_limits();
    int long_symbol [$];
    $display("detect: saturation and tones past 4095");
    cfg_shift  = 2'd3;
    cfg_margin = 8'd0;
    cfg_thresh = 12'd4095;
    start(8'd254);
    expect_count('{4095, 2040, 2047, 2032}, 6'd9, 3, 1'b0, "saturation");
    drain("saturation");
    // Tones past 4,095 would exceed the limit if they were compared
    cfg_shift  = 2'd0;
    cfg_margin = 8'd100;
    cfg_thresh = 12'd0;
    start(8'd0);
    for (int t = 0; t < 4100; t++) begin
      long_symbol.push_back(t < 4096 ? (t % 100) : 4095);
    end
    expect_count(long_symbol, 6'd33, 0, 1'b0, "long symbol");
    drain("long symbol");
  endtask

  // Random symbols against the model, tones back to back or with gaps
  task automatic test_random();
    int symbol [$];
    int count;
    $display("detect: random symbols against the model");
    for (int run = 0; run < 4; run++) begin
      cfg_shift  = 2'($urandom_range(0, 3));
      cfg_margin = 8'($urandom_range(0, 12));
      cfg_thresh = 12'($urandom_range(0, 40));
      start(8'($urandom_range(0, 60)));
      for (int s = 0; s < 12; s++) begin
        int tones;
        int mean;
        tones = (s % 4 == 0) ? $urandom_range(1, 12) : $urandom_range(20, 300);
        mean = $urandom_range(0, 400);
        symbol.delete();
        for (int t = 0; t < tones; t++) begin
          symbol.push_back($urandom_range(0, 9) == 0 ? $urandom_range(0, 4095) : $urandom_range(mean / 2, mean + 20));
        end
        send_symbol(symbol, 6'(s), (run % 2) ? 30 : 0, count, $urandom_range(0, 5), $urandom_range(0, 5) == 0);
      end
      drain($sformatf("random run %0d", run));
    end
  endtask

  // Symbols back to back: one tone each, a lost last tone in every word
  // position, and symbols that end exactly on a word
  task automatic test_back_to_back();
    int symbol [$];
    int count;
    $display("detect: symbols back to back and lost last tones");

    // Six one-tone symbols in a row each raise tone 0 by one: 40 becomes 46
    cfg_shift  = 2'd0;
    cfg_margin = 8'd255;
    cfg_thresh = 12'd4095;
    start(8'd40);
    for (int s = 0; s < 6; s++) begin
      send_symbol('{200}, 6'(s), 0, count, 0);
    end
    drain("one-tone symbols");
    if (memory_lane(0) !== 8'd46) begin
      $error("one-tone symbols: reference of tone 0 is %0d, expected 46", memory_lane(0));
      errors++;
    end

    cfg_margin = 8'd3;
    cfg_thresh = 12'd0;
    start(8'd40);
    for (int tones = 1; tones < 30; tones++) begin
      symbol.delete();
      for (int t = 0; t < tones; t++) begin
        symbol.push_back($urandom_range(30, 50));
      end
      send_symbol(symbol, 6'(tones), 0, count, tones % 3, tones % 2 == 1);
    end
    for (int s = 0; s < 4; s++) begin
      symbol.delete();
      for (int t = 0; t < 8 * (s + 1); t++) begin
        symbol.push_back($urandom_range(0, 90));
      end
      send_symbol(symbol, 6'(40 + s), 0, count, 0);
    end
    drain("back to back");
  endtask

  // A reset in mid-symbol leaves no verdict and the line works after a new enable
  task automatic test_reset();
    int symbol [$];
    int count;
    $display("detect: reset in mid-symbol");
    cfg_shift  = 2'd0;
    cfg_margin = 8'd2;
    cfg_thresh = 12'd1;
    start(8'd20);
    for (int t = 0; t < 40; t++) begin
      symbol.push_back(30);
    end
    fork
      send_symbol(symbol, 6'd7, 0, count);
      begin
        repeat (20) @(posedge clk);
        #1.5;
      end
    join_any
    disable fork;
    rst_n = 1'b0;
    enable = 1'b0;
    err_valid = 1'b0;
    err_first = 1'b0;
    err_last = 1'b0;
    // Start with reset released so that asserting it is an edge in every simulator
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
    expected_cycle.delete();
    expected_erased.delete();
    expected_tag.delete();
    repeat (8) @(posedge clk);
    if (ready !== 1'b0) begin
      $error("ready after reset without an enable");
      errors++;
    end
    start(8'd20);
    symbol.delete();
    for (int t = 0; t < 17; t++) begin
      symbol.push_back(t * 3);
    end
    send_symbol(symbol, 6'd8, 0, count);
    drain("after reset");
  endtask

  // The BIST port reaches the macro and its output register
  task automatic test_bist_port();
    $display("detect: BIST port");
    enable = 1'b0;
    @(posedge clk);
    #1;
    bist_en   = 1'b1;
    @(posedge clk);
    #1;
    bist_men  = 1'b1;
    bist_wen  = 1'b1;
    bist_addr = 9'd300;
    bist_din  = 64'h0123_4567_89AB_CDEF;
    bist_bm   = {64{1'b1}};
    @(posedge clk);
    #1;
    bist_wen  = 1'b0;
    bist_ren  = 1'b1;
    @(posedge clk);
    #1;
    bist_men  = 1'b0;
    bist_ren  = 1'b0;
    @(posedge clk);
    #1;
    if (ref_rdata !== 64'h0123_4567_89AB_CDEF) begin
      $error("BIST read gave %h", ref_rdata);
      errors++;
    end
    bist_en = 1'b0;
    @(posedge clk);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    verdicts = 0;
    checking = 1'b0;
    rst_n = 1'b1;
    enable = 1'b0;
    cfg_shift = 2'd0;
    cfg_margin = 8'd0;
    cfg_thresh = 12'd0;
    cfg_ref_init = 8'd0;
    err_valid = 1'b0;
    err_data = 12'd0;
    err_first = 1'b0;
    err_last = 1'b0;
    err_tag = 6'd0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 9'd0;
    bist_din = 64'd0;
    bist_bm = 64'd0;
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) @(posedge clk);

    test_hand();
    test_limits();
    test_random();
    test_back_to_back();
    test_reset();
    test_bist_port();

    $display("detect:   %0d verdicts checked, VD_CYCLES = %0d", verdicts, VD_CYCLES);
    if (errors == 0) begin
      $display("detect: PASS");
    end else begin
      $display("detect: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
