// Ingress unit test

`timescale 1ns / 1ps

module tb_rsd_ingress;

  localparam realtime CLK_HALF = 4.3475;
  localparam int      MAX_SYMBOLS = 80;

  logic        clk;
  logic        rst_n;
  logic        enable;
  logic        detect_ready;
  logic        dm_byte_valid;
  logic        dm_byte_ready;
  logic [7:0]  dm_byte_data;
  logic        dm_byte_first;
  logic        dm_byte_last;
  logic        dm_byte_align;
  logic        dm_err_valid;
  logic [11:0] dm_err_data;
  logic        dm_err_first;
  logic        dm_err_last;
  logic        in_valid;
  logic        in_ready;
  logic [7:0]  in_data;
  logic        in_first;
  logic        in_last;
  logic [4:0]  in_symbol;
  logic        err_valid;
  logic [11:0] err_data;
  logic        err_first;
  logic        err_last;
  logic [5:0]  err_tag;
  logic        det_valid;
  logic        det_erased;
  logic [5:0]  det_tag;
  logic        vd_valid;
  logic        vd_erased;
  logic [4:0]  vd_symbol;

  int errors;
  int cycle;
  bit checking;

  // Scenario of the current run
  int  symbol_count;
  int  symbol_bytes [MAX_SYMBOLS];
  int  symbol_tones [MAX_SYMBOLS];
  bit  symbol_align [MAX_SYMBOLS];
  bit  symbol_erased [MAX_SYMBOLS];
  int  byte_lag [MAX_SYMBOLS];
  int  err_sent;
  int  byte_sent;
  int  err_first_cycle [MAX_SYMBOLS];
  int  byte_first_cycle [MAX_SYMBOLS];
  int  stall_percent;
  bit  short_gap;
  int  expected_armed;

  // What the partition and detector sides saw
  int  byte_log_symbol [$];
  int  byte_log_index [$];
  int  byte_log_number [$];
  int  byte_log_cycle [$];
  int  verdict_log_number [$];
  int  verdict_log_erased [$];
  int  verdict_log_cycle [$];
  int  tone_symbol;
  int  tone_index;
  int  seek_cycle;
  int  forwarded_number [MAX_SYMBOLS];
  int  first_byte_cycle;

  rsd_ingress dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .enable        (enable),
    .detect_ready  (detect_ready),
    .dm_byte_valid (dm_byte_valid),
    .dm_byte_ready (dm_byte_ready),
    .dm_byte_data  (dm_byte_data),
    .dm_byte_first (dm_byte_first),
    .dm_byte_last  (dm_byte_last),
    .dm_byte_align (dm_byte_align),
    .dm_err_valid  (dm_err_valid),
    .dm_err_data   (dm_err_data),
    .dm_err_first  (dm_err_first),
    .dm_err_last   (dm_err_last),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_symbol     (in_symbol),
    .err_valid     (err_valid),
    .err_data      (err_data),
    .err_first     (err_first),
    .err_last      (err_last),
    .err_tag       (err_tag),
    .det_valid     (det_valid),
    .det_erased    (det_erased),
    .det_tag       (det_tag),
    .vd_valid      (vd_valid),
    .vd_erased     (vd_erased),
    .vd_symbol     (vd_symbol)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bytes carry their symbol and index, tones their symbol in the upper bits
  function automatic logic [7:0] byte_value(int symbol, int index);
    return 8'(symbol * 37 + index * 5);
  endfunction

  function automatic logic [11:0] tone_value(int symbol, int index);
    return {5'(symbol), 7'(index)};
  endfunction

  // Error stream of the demapper. A symbol starts only after the previous
  // symbol's first byte and at least four idle cycles after its last tone.
  task automatic send_errors();
    for (int k = 0; k < symbol_count; k++) begin
      if (k > 0) begin
        wait (byte_sent >= k);
        repeat (short_gap ? 3 : 4 + $urandom_range(0, 3)) @(posedge clk);
      end
      for (int t = 0; t < symbol_tones[k]; t++) begin
        #1;
        dm_err_valid = 1'b1;
        dm_err_data  = tone_value(k, t);
        dm_err_first = (t == 0);
        dm_err_last  = (t == symbol_tones[k] - 1);
        if (t == 0) begin
          err_first_cycle[k] = cycle;
          err_sent = k + 1;
        end
        @(posedge clk);
        #0.1;
        dm_err_valid = 1'b0;
        dm_err_first = 1'b0;
        dm_err_last  = 1'b0;
      end
    end
  endtask

  // Byte stream of the demapper, first byte no earlier than the symbol's first tone
  task automatic send_bytes();
    for (int k = 0; k < symbol_count; k++) begin
      wait (err_sent > k);
      repeat (byte_lag[k]) @(posedge clk);
      if (symbol_bytes[k] == 0) begin
        byte_sent = k + 1;
      end
      for (int b = 0; b < symbol_bytes[k]; b++) begin
        if (b > 0 || byte_lag[k] > 0) begin
          #1;
        end
        dm_byte_valid = 1'b1;
        dm_byte_data  = byte_value(k, b);
        dm_byte_first = (b == 0);
        dm_byte_last  = (b == symbol_bytes[k] - 1);
        dm_byte_align = symbol_align[k];
        @(posedge clk);
        while (!dm_byte_ready) begin
          @(posedge clk);
        end
        if (b == 0) begin
          byte_first_cycle[k] = cycle;
          byte_sent = k + 1;
        end
        #0.1;
        dm_byte_valid = 1'b0;
        dm_byte_first = 1'b0;
        dm_byte_last  = 1'b0;
      end
    end
  endtask

  // Partition side: random stalls, log every accepted byte
  always @(posedge clk) begin
    if (checking && in_valid && in_ready) begin
      byte_log_symbol.push_back(in_data);
      byte_log_number.push_back(in_first ? int'(in_symbol) : -1);
      byte_log_index.push_back({in_last, in_first});
      byte_log_cycle.push_back(cycle);
      if (in_first && first_byte_cycle < 0) begin
        first_byte_cycle = cycle;
      end
    end
    if (checking && vd_valid) begin
      verdict_log_number.push_back(vd_symbol);
      verdict_log_erased.push_back(vd_erased);
      verdict_log_cycle.push_back(cycle);
    end
    #1;
    in_ready = ($urandom_range(0, 99) >= stall_percent);
  end

  // Detector model: check each forwarded tone, answer four cycles after the last one
  always @(posedge clk) begin
    if (checking && err_valid) begin
      int symbol;
      int index;
      symbol = int'(err_data[11:7]);
      index  = int'(err_data[6:0]);
      if (err_first) begin
        tone_symbol++;
        while (tone_symbol % 32 != symbol) begin
          tone_symbol++;
        end
        tone_index = 0;
      end
      if (symbol != (tone_symbol % 32) || index != tone_index) begin
        $error("tone %0d of symbol %0d forwarded as tone %0d of %0d", tone_index, tone_symbol, index, symbol);
        errors++;
      end
      if (err_last != (index == symbol_tones[tone_symbol] - 1)) begin
        $error("err_last misplaced in symbol %0d", tone_symbol);
        errors++;
      end
      if (err_first) begin
        forwarded_number[tone_symbol] = int'(err_tag[4:0]);
      end
      tone_index++;
      if (err_last) begin
        fork
          automatic logic [5:0] tag = err_tag;
          automatic bit erased = symbol_erased[tone_symbol];
          begin
            repeat (3) @(posedge clk);
            #1;
            det_valid  = 1'b1;
            det_erased = erased;
            det_tag    = tag;
            @(posedge clk);
            #1;
            det_valid  = 1'b0;
          end
        join_none
      end
    end
  end

  // Ready stays low in reset
  always @(posedge clk) begin
    if (!rst_n && (dm_byte_ready !== 1'b0 || in_valid !== 1'b0 || err_valid !== 1'b0 || vd_valid !== 1'b0)) begin
      $error("a port is active in reset");
      errors++;
    end
  end

  task automatic clear_logs();
    byte_log_symbol.delete();
    byte_log_number.delete();
    byte_log_index.delete();
    byte_log_cycle.delete();
    verdict_log_number.delete();
    verdict_log_erased.delete();
    verdict_log_cycle.delete();
    first_byte_cycle = -1;
  endtask

  // The first aligned symbol whose first tone comes once the line seeks
  function automatic int armed_after(int from_cycle);
    for (int k = 0; k < symbol_count; k++) begin
      if (err_first_cycle[k] >= from_cycle && symbol_align[k]) begin
        return k;
      end
    end
    return symbol_count;
  endfunction

  task automatic make_scenario(int count, int min_bytes, int max_bytes);
    symbol_count = count;
    tone_symbol = -1;
    for (int k = 0; k < MAX_SYMBOLS; k++) begin
      forwarded_number[k] = -1;
    end
    for (int k = 0; k < count; k++) begin
      symbol_bytes[k]  = $urandom_range(min_bytes, max_bytes);
      symbol_tones[k]  = $urandom_range(1, 20);
      symbol_align[k]  = 1'b1;
      symbol_erased[k] = $urandom_range(0, 1);
      byte_lag[k]      = $urandom_range(0, symbol_tones[k] + 3);
    end
  endtask

  // Run the scenario and compare both sides with the expected armed symbol
  task automatic run_and_check(string label);
    int position;
    err_sent = 0;
    byte_sent = 0;
    fork
      send_errors();
      send_bytes();
    join
    repeat (40) @(posedge clk);
    stall_percent = 0;
    repeat (20) @(posedge clk);
    check_numbers(label);

    // Bytes of the armed symbol and every later one, in order
    position = 0;
    for (int k = expected_armed; k < symbol_count; k++) begin
      for (int b = 0; b < symbol_bytes[k]; b++) begin
        if (position >= byte_log_symbol.size()) begin
          $error("%s: byte %0d of symbol %0d never reached the partition", label, b, k);
          errors++;
          return;
        end
        if (byte_log_symbol[position] != byte_value(k, b) ||
            byte_log_index[position] != {b == symbol_bytes[k] - 1, b == 0} ||
            (b == 0 && byte_log_number[position] != (k - expected_armed) % 32)) begin
          $error("%s: byte %0d of symbol %0d wrong: data %h markers %0d number %0d", label, b, k,
                 byte_log_symbol[position], byte_log_index[position], byte_log_number[position]);
          errors++;
          return;
        end
        position++;
      end
    end
    if (position != byte_log_symbol.size()) begin
      $error("%s: %0d extra bytes reached the partition", label, byte_log_symbol.size() - position);
      errors++;
    end

    // One verdict per armed symbol, in order, none before the first byte
    if (verdict_log_number.size() != symbol_count - expected_armed) begin
      $error("%s: %0d verdicts for %0d armed symbols", label, verdict_log_number.size(), symbol_count - expected_armed);
      errors++;
      return;
    end
    for (int k = expected_armed; k < symbol_count; k++) begin
      int v;
      v = k - expected_armed;
      if (verdict_log_number[v] != v % 32 || verdict_log_erased[v] != symbol_erased[k]) begin
        $error("%s: verdict %0d is number %0d erased %0d, expected %0d erased %0d", label, v,
               verdict_log_number[v], verdict_log_erased[v], v % 32, symbol_erased[k]);
        errors++;
      end
    end
    if (verdict_log_cycle.size() > 0 && verdict_log_cycle[0] <= byte_first_cycle[expected_armed]) begin
      $error("%s: first verdict in cycle %0d, its first byte accepted in cycle %0d", label,
             verdict_log_cycle[0], byte_first_cycle[expected_armed]);
      errors++;
    end
  endtask

  task automatic reset_dut();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    enable = 1'b0;
    detect_ready = 1'b0;
    // Start with reset released so that asserting it is an edge in every simulator
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic start_line();
    @(posedge clk);
    #1;
    enable = 1'b1;
    detect_ready = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  // Tests

  task automatic test_disabled();
    $display("ingress: disabled line discards");
    clear_logs();
    make_scenario(6, 3, 12);
    expected_armed = symbol_count;
    enable = 1'b1;
    detect_ready = 1'b0;
    run_and_check("detector not ready");
    enable = 1'b0;
    detect_ready = 1'b1;
    clear_logs();
    run_and_check("disabled");
    detect_ready = 1'b0;
  endtask

  task automatic test_arming_orders();
    $display("ingress: arming, first tone before and with the first byte");
    for (int lag = 0; lag < 3; lag++) begin
      reset_dut();
      start_line();
      clear_logs();
      make_scenario(8, 2, 10);
      for (int k = 0; k < symbol_count; k++) begin
        byte_lag[k] = lag;
      end
      expected_armed = 0;
      stall_percent = 20;
      run_and_check($sformatf("byte lag %0d", lag));
    end
  endtask

  task automatic test_align();
    $display("ingress: arming waits for an aligned symbol");
    reset_dut();
    start_line();
    clear_logs();
    make_scenario(10, 2, 10);
    symbol_align[0] = 1'b0;
    symbol_align[1] = 1'b0;
    symbol_align[4] = 1'b0;
    // Verdicts of the first unaligned and the armed symbol come before their first bytes
    byte_lag[0] = symbol_tones[0] + 6;
    byte_lag[2] = symbol_tones[2] + 9;
    expected_armed = 2;
    stall_percent = 10;
    run_and_check("align");
  endtask

  // Enable inside a symbol: between its first tone and first byte, or after its first byte
  task automatic test_enable_window();
    $display("ingress: enable inside a symbol, both marker orders");
    for (int variant = 0; variant < 3; variant++) begin
      reset_dut();
      clear_logs();
      make_scenario(8, 4, 10);
      byte_lag[2] = 6;
      expected_armed = 3;
      stall_percent = 0;
      err_sent = 0;
      byte_sent = 0;
      fork
        send_errors();
        send_bytes();
        begin
          if (variant == 0) begin
            wait (err_sent == 3);
            repeat (2) @(posedge clk);
          end else if (variant == 1) begin
            wait (byte_sent == 3);
          end else begin
            wait (err_sent == 3);
          end
          #0.5;
          enable = 1'b1;
          detect_ready = 1'b1;
          seek_cycle = cycle + 1;
        end
      join
      repeat (60) @(posedge clk);
      if (armed_after(seek_cycle) != 3) begin
        $error("enable window %0d: line seeks from cycle %0d, symbol 3 starts in cycle %0d", variant,
               seek_cycle, err_first_cycle[3]);
        errors++;
      end
      check_logs_only($sformatf("enable window %0d", variant));
    end
  endtask

  // Errors of every armed symbol reach the detector with the symbol's number
  task automatic check_numbers(string label);
    for (int k = expected_armed; k < symbol_count; k++) begin
      if (forwarded_number[k] != (k - expected_armed) % 32) begin
        $error("%s: symbol %0d forwarded with number %0d, expected %0d", label, k, forwarded_number[k],
               (k - expected_armed) % 32);
        errors++;
      end
    end
  endtask

  task automatic check_logs_only(string label);
    int position;
    check_numbers(label);
    position = 0;
    for (int k = expected_armed; k < symbol_count; k++) begin
      for (int b = 0; b < symbol_bytes[k]; b++) begin
        if (position >= byte_log_symbol.size() || byte_log_symbol[position] != byte_value(k, b)) begin
          $error("%s: byte %0d of symbol %0d missing or wrong", label, b, k);
          errors++;
          return;
        end
        position++;
      end
    end
    if (position != byte_log_symbol.size()) begin
      $error("%s: %0d extra bytes", label, byte_log_symbol.size() - position);
      errors++;
    end
    if (verdict_log_number.size() != symbol_count - expected_armed) begin
      $error("%s: %0d verdicts, expected %0d", label, verdict_log_number.size(), symbol_count - expected_armed);
      errors++;
    end
    for (int v = 0; v < verdict_log_number.size(); v++) begin
      if (verdict_log_number[v] != v % 32 || verdict_log_erased[v] != symbol_erased[expected_armed + v]) begin
        $error("%s: verdict %0d wrong", label, v);
        errors++;
      end
    end
  endtask

  task automatic test_numbering_and_stalls();
    $display("ingress: numbering past 32 with stalls");
    reset_dut();
    start_line();
    clear_logs();
    make_scenario(MAX_SYMBOLS, 1, 24);
    expected_armed = 0;
    stall_percent = 40;
    run_and_check("numbering");
  endtask

  // A verdict of an abandoned trial that arrives once the next trial has
  // started must not be taken for the new symbol. This needs a gap one cycle
  // shorter than the detector's minimum, so only the ingress is exercised.
  task automatic test_abandoned_trial();
    $display("ingress: verdict of an abandoned trial");
    reset_dut();
    start_line();
    clear_logs();
    make_scenario(6, 2, 8);
    symbol_align[0] = 1'b0;
    symbol_erased[0] = 1'b1;
    symbol_erased[1] = 1'b0;
    byte_lag[0] = 0;
    symbol_bytes[0] = 1;
    short_gap = 1'b1;
    expected_armed = 1;
    stall_percent = 0;
    run_and_check("abandoned trial");
    short_gap = 1'b0;
  endtask

  // A symbol with no bytes breaks the marker order: its trial is dropped
  // when the next first tone starts a new one, verdict included
  task automatic test_restart();
    $display("ingress: a second first tone restarts the trial");
    reset_dut();
    start_line();
    clear_logs();
    make_scenario(6, 2, 8);
    symbol_bytes[0] = 0;
    symbol_tones[0] = 3;
    byte_lag[0] = 0;
    short_gap = 1'b0;
    expected_armed = 1;
    stall_percent = 0;
    run_and_check("restart");
  endtask

  // One cycle from the pins to the partition when nothing stalls
  task automatic test_delay();
    $display("ingress: delay");
    reset_dut();
    start_line();
    clear_logs();
    make_scenario(4, 8, 8);
    expected_armed = 0;
    stall_percent = 0;
    run_and_check("delay");
    for (int i = 0; i < byte_log_cycle.size(); i++) begin
      if (i > 0 && byte_log_cycle[i] != byte_log_cycle[i - 1] + 1 && byte_log_index[i][0] == 1'b0) begin
        $error("byte %0d accepted %0d cycles after the one before it", i, byte_log_cycle[i] - byte_log_cycle[i - 1]);
        errors++;
      end
    end
    if (first_byte_cycle != byte_first_cycle[0] + 1) begin
      $error("first byte at the partition in cycle %0d, accepted at the pins in cycle %0d", first_byte_cycle, byte_first_cycle[0]);
      errors++;
    end
    $display("ingress:   INGRESS_CYCLES = %0d", first_byte_cycle - byte_first_cycle[0]);
  endtask

  // Disable in mid-traffic, then arm again
  task automatic test_disable_midway();
    $display("ingress: disable in mid-traffic and arm again");
    reset_dut();
    start_line();
    clear_logs();
    make_scenario(12, 4, 12);
    stall_percent = 30;
    err_sent = 0;
    byte_sent = 0;
    fork
      send_errors();
      send_bytes();
      begin
        // Fill the skid buffer, then disable with bytes in it
        wait (byte_sent == 4);
        stall_percent = 100;
        repeat (4) @(posedge clk);
        #1;
        if (in_valid !== 1'b1 || dm_byte_ready !== 1'b0) begin
          $error("disable: buffer not full before the disable");
          errors++;
        end
        enable = 1'b0;
        detect_ready = 1'b0;
        @(posedge clk);
        #1;
        stall_percent = 30;
        if (dm_byte_ready !== 1'b1 || in_valid !== 1'b0) begin
          $error("disable: ready %b in_valid %b after flush", dm_byte_ready, in_valid);
          errors++;
        end
        clear_logs();
        wait (byte_sent == 6);
        if (byte_log_symbol.size() != 0 || verdict_log_number.size() != 0) begin
          $error("disable: %0d bytes and %0d verdicts passed while disabled", byte_log_symbol.size(),
                 verdict_log_number.size());
          errors++;
        end
        repeat (2) @(posedge clk);
        #1;
        enable = 1'b1;
        detect_ready = 1'b1;
        seek_cycle = cycle + 1;
      end
    join
    repeat (60) @(posedge clk);
    expected_armed = armed_after(seek_cycle);
    $display("ingress:   re-armed at symbol %0d", expected_armed);
    check_logs_only("re-armed");
  endtask

  // Reset in mid-traffic, then arm again from the first aligned symbol
  task automatic test_reset_midway();
    $display("ingress: reset in mid-traffic");
    reset_dut();
    start_line();
    clear_logs();
    make_scenario(10, 4, 12);
    stall_percent = 30;
    err_sent = 0;
    byte_sent = 0;
    fork
      send_errors();
      send_bytes();
      begin
        wait (byte_sent == 3);
        #1.2;
        rst_n = 1'b0;
        clear_logs();
        repeat (16) @(posedge clk);
        #1;
        rst_n = 1'b1;
        seek_cycle = cycle + 1;
      end
    join
    repeat (60) @(posedge clk);
    expected_armed = armed_after(seek_cycle);
    $display("ingress:   armed at symbol %0d after reset", expected_armed);
    check_logs_only("after reset");
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    rst_n = 1'b1;
    enable = 1'b0;
    detect_ready = 1'b0;
    dm_byte_valid = 1'b0;
    dm_byte_data = 8'd0;
    dm_byte_first = 1'b0;
    dm_byte_last = 1'b0;
    dm_byte_align = 1'b0;
    dm_err_valid = 1'b0;
    dm_err_data = 12'd0;
    dm_err_first = 1'b0;
    dm_err_last = 1'b0;
    det_valid = 1'b0;
    det_erased = 1'b0;
    det_tag = 6'd0;
    in_ready = 1'b1;
    stall_percent = 0;
    short_gap = 1'b0;
    expected_armed = -1;
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) @(posedge clk);

    test_disabled();
    test_arming_orders();
    test_align();
    test_enable_window();
    test_numbering_and_stalls();
    test_abandoned_trial();
    test_restart();
    test_delay();
    test_disable_midway();
    test_reset_midway();

    if (errors == 0) begin
      $display("ingress: PASS");
    end else begin
      $display("ingress: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
