// Line partition unit testbench

`timescale 1ns / 1ps

module rsd_line_tb;

  localparam int ONTIME  = 0;
  localparam int EARLY   = 1;
  localparam int EARLY2  = 2;
  localparam int FINAL   = 3;
  localparam int DURING  = 4;
  localparam int EDGE    = 5;
  localparam int LATE    = 6;
  localparam int MISSING = 7;

  localparam int MIX_ONTIME = 0;
  localparam int MIX_EARLY  = 1;
  localparam int MIX_ALL    = 2;
  localparam int MIX_FINAL  = 3;
  localparam int MIX_DURING = 4;
  localparam int MIX_SHORT  = 5;

  localparam int FRONT_CYCLES = 4;

  real   period_ns = 8.695;
  string test_name = "basic";
  int    seed = 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [7:0]  in_data = '0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [4:0]  in_symbol = '0;
  logic        vd_valid = 1'b0;
  logic        vd_erased = 1'b0;
  logic [4:0]  vd_symbol = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [15:0] out_data;
  logic        cfg_enable = 1'b0;
  logic [7:0]  cfg_ileave = 8'd1;
  logic [7:0]  cfg_depth = 8'd1;
  logic [7:0]  cfg_length = 8'd64;
  logic [4:0]  cfg_parity = 5'd0;
  logic [12:0] cfg_delay = '0;
  logic        ev_codeword;
  logic        ev_corrected;
  logic        ev_uncorrectable;
  logic        ev_byte_fixed;
  logic        ev_erasure_drop;
  logic        ev_verdict_missing;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  rsd_line dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_first           (in_first),
    .in_last            (in_last),
    .in_symbol          (in_symbol),
    .vd_valid           (vd_valid),
    .vd_erased          (vd_erased),
    .vd_symbol          (vd_symbol),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .cfg_enable         (cfg_enable),
    .cfg_ileave         (cfg_ileave),
    .cfg_depth          (cfg_depth),
    .cfg_length         (cfg_length),
    .cfg_parity         (cfg_parity),
    .cfg_delay          (cfg_delay),
    .ev_codeword        (ev_codeword),
    .ev_corrected       (ev_corrected),
    .ev_uncorrectable   (ev_uncorrectable),
    .ev_byte_fixed      (ev_byte_fixed),
    .ev_erasure_drop    (ev_erasure_drop),
    .ev_verdict_missing (ev_verdict_missing),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_en           (mbist_en),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Case description and transmit side
  int ileave;
  int depth;
  int length;
  int parity;
  int delay;
  int latency;
  int bytes_out;
  int bytes_in;
  int symbols;

  logic [7:0] original [];
  logic [7:0] clean [];
  bit         coded;
  bit         clean_symbols;
  logic [7:0] stream [];
  int         position_symbol [];
  int         accept_cycle [];
  int         symbol_start [];
  int         symbol_size [];
  int         symbol_gap [];
  int         symbol_mode [];
  bit         symbol_erased [];
  int         present_cycle [];
  int         last_accept_cycle [];
  int         verdict_cycle [];
  bit         codeword_missing [];

  typedef struct {
    int when;
    int symbol;
  } verdict_t;

  verdict_t verdict_queue [$];

  // Run state
  int  cycle;
  int  errors;
  bit  running;
  int  next_byte;
  int  gap_left;
  int  current_symbol;
  int  cw_count;
  int  out_count;
  int  missing_events;
  int  front_min;
  int  front_max;
  int  refused_cycles;
  bit  accepted_any;
  int  stall_percent;
  int  long_stall_left;
  bit  long_stalls;
  int  vd_symbol_index;
  int  abort_cycles;
  int  seen_codewords;
  int  seen_corrected;
  int  seen_uncorrectable;
  int  seen_fixed;
  bit  seen_change;
  int  pulse_codewords;
  int  pulse_corrected;
  int  pulse_uncorrectable;
  int  pulse_fixed;
  int  last_in_cycle [$];
  bit  first_timed;
  int  decode_max;
  int  overlap_reads;
  int  front_measured;

  // Check a condition and count a failure
  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $error("cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic int stream_position(input int m);
    return m + (depth - 1) * (m % ileave);
  endfunction

  function automatic bit expected_erased(input int s);
    return (symbol_mode[s] <= EDGE) ? symbol_erased[s] : 1'b0;
  endfunction

  function automatic bit expected_missing(input int s);
    return (symbol_mode[s] >= LATE);
  endfunction

  // GF(256) product, polynomial 0x11D
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  // Make every codeword a valid Reed-Solomon codeword (generator roots
  // alpha^0 .. alpha^(R-1)), keep it as the expected output, then change up
  // to R/2 bytes of each
  task automatic encode_codewords(input int codewords);
    logic [7:0] generator [17];
    logic [7:0] remainder [16];
    logic [7:0] root;
    logic [7:0] feedback;
    logic [7:0] sum;
    int         errors_here;
    int         t;
    for (int i = 0; i <= 16; i++) begin
      generator[i] = 8'h00;
    end
    generator[0] = 8'h01;
    root = 8'h01;
    for (int j = 0; j < parity; j++) begin
      for (int i = j + 1; i > 0; i--) begin
        generator[i] = generator[i - 1] ^ gf_mul(generator[i], root);
      end
      generator[0] = gf_mul(generator[0], root);
      root = gf_mul(root, 8'h02);
    end
    for (int c = 0; c < codewords; c++) begin
      for (int i = 0; i < parity; i++) begin
        remainder[i] = 8'h00;
      end
      for (int k = 0; k < length - parity; k++) begin
        feedback = original[c * length + k] ^ remainder[parity - 1];
        for (int i = parity - 1; i > 0; i--) begin
          remainder[i] = remainder[i - 1] ^ gf_mul(feedback, generator[i]);
        end
        remainder[0] = gf_mul(feedback, generator[0]);
      end
      for (int i = 0; i < parity; i++) begin
        original[c * length + length - parity + i] = remainder[parity - 1 - i];
      end

      // Check the first syndrome of the encoder
      sum = 8'h00;
      for (int k = 0; k < length; k++) begin
        sum = sum ^ original[c * length + k];
      end
      expect_true(sum == 8'h00, "bench encoder gives a nonzero syndrome");

      for (int k = 0; k < length; k++) begin
        clean[c * length + k] = original[c * length + k];
      end
      errors_here = int'($urandom_range(0, parity / 2));
      for (int e = 0; e < errors_here; e++) begin
        t = int'($urandom_range(0, length - 1));
        original[c * length + t] = original[c * length + t] ^ 8'(1 + $urandom_range(0, 254));
      end
    end
  endtask

  function automatic int gcd(input int a, input int b);
    int x;
    int y;
    int t;
    x = a;
    y = b;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return x;
  endfunction

  // Queue a verdict, kept in time order
  task automatic schedule_verdict(input int when, input int s);
    verdict_t item;
    int       index;
    item.when = when;
    item.symbol = s;
    index = 0;
    while (index < verdict_queue.size() && verdict_queue[index].when <= when) begin
      index++;
    end
    verdict_queue.insert(index, item);
  endtask

  // Build the interleaved stream, its symbols and their verdicts
  task automatic build_case(input int size_min, input int size_max, input int gap_extra, input int mix,
                            input int codewords, input bit alternate_14);
    int p;
    int k;
    int s;
    int pick;
    int sizes [$];
    latency   = (depth - 1) * (ileave - 1) + delay;
    bytes_out = codewords * length;
    bytes_in  = bytes_out + latency;
    original  = new[bytes_out];
    stream    = new[bytes_in];
    position_symbol = new[bytes_in];
    accept_cycle    = new[bytes_in];
    for (int i = 0; i < bytes_in; i++) begin
      stream[i] = 8'($urandom);
      accept_cycle[i] = -1;
    end
    clean = new[bytes_out];
    for (int m = 0; m < bytes_out; m++) begin
      original[m] = 8'($urandom);
      clean[m] = original[m];
    end
    if (coded) begin
      encode_codewords(codewords);
    end
    for (int m = 0; m < bytes_out; m++) begin
      p = stream_position(m);
      if (p < bytes_in) begin
        stream[p] = original[m];
      end
    end

    // Cut the stream into symbols
    sizes.delete();
    k = 0;
    while (k < bytes_in) begin
      sizes.push_back(size_min + int'($urandom_range(0, size_max - size_min)));
      k += sizes[sizes.size() - 1];
    end
    symbols = sizes.size();
    symbol_start      = new[symbols];
    symbol_size       = new[symbols];
    symbol_gap        = new[symbols];
    symbol_mode       = new[symbols];
    symbol_erased     = new[symbols];
    present_cycle     = new[symbols];
    last_accept_cycle = new[symbols];
    verdict_cycle     = new[symbols];
    k = 0;
    for (s = 0; s < symbols; s++) begin
      symbol_start[s] = k;
      symbol_size[s] = (k + sizes[s] > bytes_in) ? bytes_in - k : sizes[s];
      for (int i = 0; i < symbol_size[s]; i++) begin
        position_symbol[k + i] = s;
      end
      k += symbol_size[s];
      symbol_gap[s] = (symbol_size[s] + 15) / 16 + gap_extra;
      if (symbol_gap[s] < 1) begin
        symbol_gap[s] = 1;
      end
      symbol_erased[s] = 1'($urandom) & ~clean_symbols;
      if (alternate_14 && s >= 14) begin
        symbol_erased[s] = ~symbol_erased[s - 14];
      end
      present_cycle[s] = -1;
      last_accept_cycle[s] = -1;
      verdict_cycle[s] = -1;
      pick = int'($urandom_range(0, 99));
      symbol_mode[s] = ONTIME;
      if (mix == MIX_FINAL && s + 1 < symbols) begin
        symbol_mode[s] = FINAL;
      end
      if (mix == MIX_DURING || mix == MIX_SHORT) begin
        symbol_mode[s] = DURING;
      end
      if (mix == MIX_SHORT && s + 2 < symbols && size_max <= delay + 1) begin
        if (pick < 10) begin
          symbol_mode[s] = LATE;
        end else if (pick < 20) begin
          symbol_mode[s] = MISSING;
        end
      end

      // A verdict that waits for the next symbol can only come when no byte
      // of its own symbol but the last is due before then, that is when S <= E + 1
      if (mix == MIX_ALL && s == 3 && size_max <= delay + 1) begin
        pick = 30;
      end
      if ((mix == MIX_EARLY || mix == MIX_ALL) && s + 2 < symbols) begin
        if (pick < 15 && s >= 1) begin
          symbol_mode[s] = EARLY;
        end else if (pick < 25 && s >= 2) begin
          symbol_mode[s] = EARLY2;
        end else if (pick < 35 && size_max <= delay + 1) begin
          symbol_mode[s] = EDGE;
        end else if (mix == MIX_ALL && pick < 45 && size_max <= delay + 1) begin
          symbol_mode[s] = LATE;
        end else if (mix == MIX_ALL && pick < 55 && size_max <= delay + 1) begin
          symbol_mode[s] = MISSING;
        end
      end
    end

    // Codewords that hold a defaulted byte
    codeword_missing = new[codewords];
    for (int c = 0; c < codewords; c++) begin
      codeword_missing[c] = 1'b0;
      for (int t = 0; t < length; t++) begin
        if (expected_missing(position_symbol[stream_position(c * length + t)])) begin
          codeword_missing[c] = 1'b1;
        end
      end
    end
  endtask

  // Sample the ports and the decoder interface at every edge
  always @(posedge clk) begin
    int m;
    int p;
    int s;
    int c;
    int t;
    logic [7:0] status;
    cycle++;
    if (running) begin
      // Bytes taken at in_*
      if (in_valid && in_first) begin
        s = position_symbol[next_byte];
        if (present_cycle[s] < 0) begin
          present_cycle[s] = cycle;
          if (symbol_mode[s] == ONTIME) begin
            schedule_verdict(cycle + symbol_size[s] + int'($urandom_range(0, 2)), s);
          end
          if (symbol_mode[s] == DURING) begin
            schedule_verdict(cycle + 2, s);
          end
          if (s > 0) begin
            if (symbol_mode[s - 1] == LATE) begin
              schedule_verdict(cycle + 2, s - 1);
            end
            if (symbol_mode[s - 1] <= DURING) begin
              expect_true(verdict_cycle[s - 1] >= 0 && verdict_cycle[s - 1] < cycle,
                          $sformatf("bench schedule: verdict of symbol %0d not sent before the next symbol", s - 1));
            end
          end
        end
      end
      if (in_valid && !in_ready && accepted_any) begin
        refused_cycles++;
      end
      if (in_valid && in_ready) begin
        accepted_any = 1'b1;
        accept_cycle[next_byte] = cycle;
        s = position_symbol[next_byte];
        if (next_byte == symbol_start[s] + symbol_size[s] - 1) begin
          last_accept_cycle[s] = cycle;
          gap_left = symbol_gap[s];
          if (symbol_mode[s] == FINAL) begin
            schedule_verdict(cycle + symbol_gap[s], s);
          end
          if (s + 1 < symbols && symbol_mode[s + 1] == EARLY) begin
            schedule_verdict(cycle + 5, s + 1);
          end
          if (s + 2 < symbols && symbol_mode[s + 2] == EARLY2) begin
            schedule_verdict(cycle + 6, s + 2);
          end
        end
        next_byte++;
      end
      if (vd_valid) begin
        verdict_cycle[vd_symbol_index] = cycle;
      end
      if (ev_verdict_missing) begin
        missing_events++;
      end
      if (dut.issue && $countones(dut.u_tag.covered) > 1) begin
        overlap_reads++;
      end

      // Front end to decoder
      if (dut.cw_valid) begin
        m = cw_count;
        if (m < bytes_out) begin
          p = stream_position(m);
          s = position_symbol[p];
          expect_true(dut.cw_data == original[m], $sformatf("byte %0d: data %02h, expected %02h", m, dut.cw_data, original[m]));
          expect_true(dut.cw_erased == expected_erased(s), $sformatf("byte %0d (symbol %0d): erased %0b, expected %0b", m, s, dut.cw_erased, expected_erased(s)));
          expect_true(dut.cw_missing == expected_missing(s), $sformatf("byte %0d (symbol %0d): missing %0b, expected %0b", m, s, dut.cw_missing, expected_missing(s)));
          expect_true(dut.cw_first == (m % length == 0), $sformatf("byte %0d: first %0b", m, dut.cw_first));
          expect_true(dut.cw_last == (m % length == length - 1), $sformatf("byte %0d: last %0b", m, dut.cw_last));
          if (accept_cycle[m + latency] >= 0) begin
            front_min = (cycle - accept_cycle[m + latency] < front_min) ? cycle - accept_cycle[m + latency] : front_min;
            front_max = (cycle - accept_cycle[m + latency] > front_max) ? cycle - accept_cycle[m + latency] : front_max;
          end
        end else begin
          expect_true(1'b0, "more bytes than sent");
        end
        cw_count++;
      end

      // Decode latency, from a codeword's last byte into the decoder to its
      // first byte at out_data
      if (dut.cw_valid && dut.cw_last) begin
        last_in_cycle.push_back(cycle);
      end
      if (out_valid && out_data[14] && !first_timed && last_in_cycle.size() > 0) begin
        decode_max = (cycle - last_in_cycle[0] > decode_max) ? cycle - last_in_cycle[0] : decode_max;
        void'(last_in_cycle.pop_front());
        first_timed = 1'b1;
      end
      if (out_valid && out_ready) begin
        first_timed = 1'b0;
      end

      // Events against the status of the bytes that left
      pulse_codewords     += int'(ev_codeword);
      pulse_corrected     += int'(ev_corrected);
      pulse_uncorrectable += int'(ev_uncorrectable);
      pulse_fixed         += int'(ev_byte_fixed);
      if (out_valid && out_ready) begin
        seen_fixed += int'(out_data[11]);
        seen_change = seen_change | out_data[11];
        if (out_data[13]) begin
          seen_codewords++;
          seen_uncorrectable += int'(out_data[9]);
          seen_corrected += int'(seen_change && !out_data[9]);
          seen_change = 1'b0;
        end
      end

      // Decoded stream; with no parity every byte passes unchanged, and coded
      // bytes come back corrected
      if (out_valid && out_ready) begin
        if (coded && out_count < bytes_out) begin
          m = out_count;
          t = m % length;
          expect_true(out_data[7:0] == clean[m], $sformatf("out byte %0d: data %02h, expected %02h", m, out_data[7:0], clean[m]));
          expect_true(out_data[11] == (clean[m] != original[m]), $sformatf("out byte %0d: corrected %0b", m, out_data[11]));
          expect_true(out_data[14:12] == {t == 0, t == length - 1, t >= length - parity}, $sformatf("out byte %0d: status %02h", m, out_data[15:8]));
          expect_true(!out_data[9], $sformatf("out byte %0d: uncorrectable", m));
        end
        if (parity == 0 && out_count < bytes_out) begin
          m = out_count;
          c = m / length;
          t = m % length;
          s = position_symbol[stream_position(m)];
          status = {1'b1, t == 0, t == length - 1, 1'b0, 1'b0, expected_erased(s), 1'b0, codeword_missing[c]};
          expect_true(out_data[7:0] == original[m], $sformatf("out byte %0d: data %02h, expected %02h", m, out_data[7:0], original[m]));
          expect_true(out_data[15:8] == status, $sformatf("out byte %0d: status %02h, expected %02h", m, out_data[15:8], status));
        end
        out_count++;
      end
    end
  end

  // Drive the ports between edges
  always @(negedge clk) begin
    int s;
    bit first_now;
    bit edge_sent;
    if (!running) begin
      in_valid = 1'b0;
      vd_valid = 1'b0;
    end else begin
      // Bytes
      first_now = 1'b0;
      if (gap_left > 0) begin
        gap_left--;
        in_valid = 1'b0;
      end else if (next_byte < bytes_in) begin
        s = position_symbol[next_byte];
        in_valid  = 1'b1;
        in_data   = stream[next_byte];
        in_first  = (next_byte == symbol_start[s]);
        in_last   = (next_byte == symbol_start[s] + symbol_size[s] - 1);
        in_symbol = 5'(s);
        first_now = in_first && present_cycle[s] < 0;
      end else begin
        in_valid = 1'b0;
      end

      // Verdicts, one a cycle
      vd_valid = 1'b0;
      edge_sent = 1'b0;
      if (first_now && s > 0 && symbol_mode[s - 1] == EDGE) begin
        vd_valid = 1'b1;
        vd_symbol = 5'(s - 1);
        vd_erased = symbol_erased[s - 1];
        vd_symbol_index = s - 1;
        edge_sent = 1'b1;
      end
      if (!edge_sent && verdict_queue.size() > 0 && verdict_queue[0].when <= cycle + 1) begin
        vd_valid = 1'b1;
        vd_symbol = 5'(verdict_queue[0].symbol);
        vd_erased = symbol_erased[verdict_queue[0].symbol];
        vd_symbol_index = verdict_queue[0].symbol;
        void'(verdict_queue.pop_front());
      end

      // Backpressure on the decoded stream
      if (long_stalls && long_stall_left == 0 && $urandom_range(0, 1999) == 0) begin
        long_stall_left = int'($urandom_range(300, 1500));
      end
      if (long_stall_left > 0) begin
        long_stall_left--;
        out_ready = 1'b0;
      end else begin
        out_ready = ($urandom_range(0, 99) >= stall_percent);
      end
    end
  end

  // Run one configuration to its last decoded byte
  task automatic run_case(input string name, input int i_value, input int d_value, input int n_value,
                          input int r_value, input int e_value, input int size_min, input int size_max,
                          input int gap_extra, input int mix, input int codewords, input bit alternate_14,
                          input bit expect_full_rate);
    int limit;
    int errors_before;
    int expected_missing_events;
    ileave = i_value;
    depth  = d_value;
    length = n_value;
    parity = r_value;
    delay  = e_value;
    errors_before = errors;
    build_case(size_min, size_max, gap_extra, mix, codewords, alternate_14);
    $display("case %s: I=%0d D=%0d N=%0d R=%0d E=%0d L=%0d, %0d bytes in %0d symbols",
             name, ileave, depth, length, parity, delay, latency, bytes_in, symbols);

    // Enable the line
    @(negedge clk);
    cfg_enable = 1'b0;
    repeat (4) @(negedge clk);
    cfg_ileave = 8'(ileave);
    cfg_depth  = 8'(depth);
    cfg_length = 8'(length);
    cfg_parity = 5'(parity);
    cfg_delay  = 13'(delay);
    cfg_enable = 1'b1;
    next_byte = 0;
    gap_left = 0;
    cw_count = 0;
    out_count = 0;
    missing_events = 0;
    front_min = 1 << 30;
    front_max = 0;
    refused_cycles = 0;
    overlap_reads = 0;
    seen_codewords = 0;
    seen_corrected = 0;
    seen_uncorrectable = 0;
    seen_fixed = 0;
    seen_change = 1'b0;
    pulse_codewords = 0;
    pulse_corrected = 0;
    pulse_uncorrectable = 0;
    pulse_fixed = 0;
    last_in_cycle.delete();
    first_timed = 1'b0;
    accepted_any = 1'b0;
    verdict_queue.delete();

    // Start the streams once the line takes bytes, as the ingress arms it
    while (!in_ready) begin
      @(negedge clk);
    end
    running = 1'b1;

    // Wait for every byte, or drop the enable in mid-traffic
    limit = cycle + 4 * bytes_in + 20000;
    if (abort_cycles > 0) begin
      limit = cycle + abort_cycles;
    end
    while (out_count < bytes_out && cycle < limit) begin
      @(posedge clk);
    end
    if (abort_cycles > 0) begin
      @(negedge clk);
      running = 1'b0;
      cfg_enable = 1'b0;
      @(posedge clk);
      $display("case %s: enable dropped with %0d bytes in and %0d out", name, next_byte, out_count);
      abort_cycles = 0;
      repeat (8) @(posedge clk);
      expect_true(!out_valid && !in_ready, "line not idle after the enable fell");
      return;
    end
    repeat (8) @(posedge clk);
    running = 1'b0;
    expect_true(out_count == bytes_out, $sformatf("%0d of %0d bytes left the line", out_count, bytes_out));
    expect_true(cw_count == bytes_out, $sformatf("%0d of %0d bytes reached the decoder", cw_count, bytes_out));
    expect_true(seen_codewords == bytes_out / length, $sformatf("%0d codewords left the line", seen_codewords));
    expect_true(pulse_codewords == seen_codewords && pulse_corrected == seen_corrected &&
                pulse_uncorrectable == seen_uncorrectable && pulse_fixed == seen_fixed,
                $sformatf("events %0d/%0d/%0d/%0d, status shows %0d/%0d/%0d/%0d codewords/corrected/uncorrectable/fixed",
                          pulse_codewords, pulse_corrected, pulse_uncorrectable, pulse_fixed,
                          seen_codewords, seen_corrected, seen_uncorrectable, seen_fixed));
    if (parity == 0) begin
      expect_true(seen_fixed == 0 && seen_uncorrectable == 0, "bytes changed with no parity");
    end

    // Every missing or late verdict was defaulted once
    expected_missing_events = 0;
    for (int s = 0; s < symbols; s++) begin
      if (symbol_mode[s] >= LATE) begin
        expected_missing_events++;
      end
    end
    expect_true(missing_events == expected_missing_events,
                $sformatf("%0d verdict-missing events, expected %0d", missing_events, expected_missing_events));
    if (expect_full_rate) begin
      expect_true(front_min == FRONT_CYCLES && front_max == FRONT_CYCLES,
                  $sformatf("front-end latency %0d to %0d cycles, expected %0d", front_min, front_max, FRONT_CYCLES));
      expect_true(refused_cycles == 0, $sformatf("in_ready low in %0d cycles of a burst", refused_cycles));
      front_measured = front_max;
    end
    $display("case %s: %0d codewords out, %0d corrected, %0d uncorrectable, %0d bytes fixed, decode latency up to %0d cycles",
             name, seen_codewords, seen_corrected, seen_uncorrectable, seen_fixed, decode_max);
    $display("case %s: %0d bytes checked, front-end latency %0d to %0d, in_ready low %0d cycles, %0d verdicts defaulted, %0d reads with overlapping entries, %0d errors",
             name, cw_count, front_min, front_max, refused_cycles, missing_events, overlap_reads, errors - errors_before);
    cfg_enable = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  // Reads alternate between the banks except at a block change, for every legal I and D
  task automatic check_bank_runs();
    int bank_bit;
    int run;
    int worst;
    int bank;
    int last_bank;
    int pairs;
    int count;
    worst = 0;
    pairs = 0;
    for (int i = 1; i <= 255; i++) begin
      for (int d = 1; d <= 255; d++) begin
        if (gcd(i, d) == 1 && (d - 1) * (i - 1) + 16 <= 8192) begin
          pairs++;
          bank_bit = 0;
          if (i > 1) begin
            while (((d >> bank_bit) & 1) == 0) begin
              bank_bit++;
            end
          end
          count = i * (2 << bank_bit) + 2;
          run = 0;
          last_bank = -1;
          for (int m = 0; m < count; m++) begin
            bank = ((m + (d - 1) * (m % i)) >> bank_bit) & 1;
            run = (bank == last_bank) ? run + 1 : 1;
            last_bank = bank;
            worst = (run > worst) ? run : worst;
          end
        end
      end
    end
    $display("bank runs: %0d legal (I, D) pairs, longest run of reads on one bank %0d", pairs, worst);
    expect_true(worst <= 2, $sformatf("a bank is read %0d times in a row", worst));
  endtask

  // Reset, then run the selected test
  initial begin
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    front_measured = 0;
    decode_max = 0;
    abort_cycles = 0;
    coded = 1'b0;
    clean_symbols = 1'b0;
    running = 1'b0;
    stall_percent = 0;
    long_stalls = 1'b0;
    long_stall_left = 0;
    $display("test %s, seed %0d", test_name, seed);
    repeat (16) @(negedge clk);
    expect_true(!$isunknown({in_ready, out_valid, ev_codeword, ev_corrected, ev_uncorrectable, ev_byte_fixed,
                             ev_erasure_drop, ev_verdict_missing, scan_out, mbist_done, mbist_fail}),
                "an output is unknown in reset");
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_true(!$isunknown({in_ready, out_valid, ev_codeword, ev_corrected, ev_uncorrectable, ev_byte_fixed,
                             ev_erasure_drop, ev_verdict_missing, scan_out, mbist_done, mbist_fail}),
                "an output is unknown after reset");

    case (test_name)
      "basic": begin
        run_case("basic", 16, 9, 64, 16, 200, 100, 200, 4, MIX_ONTIME, 40, 1'b0, 1'b1);
        coded = 1'b1;
        clean_symbols = 1'b1;
        run_case("decode", 16, 9, 64, 16, 200, 100, 200, 4, MIX_ONTIME, 40, 1'b0, 1'b1);
        coded = 1'b0;
        clean_symbols = 1'b0;
      end
      "case5": begin
        run_case("case5", 1, 128, 64, 0, 150, 100, 150, 4, MIX_ONTIME, 40, 1'b0, 1'b1);
      end
      "reuse": begin
        run_case("reuse", 64, 127, 64, 0, 64, 40, 64, 4, MIX_ALL, 6, 1'b1, 1'b0);
      end
      "verdicts": begin
        run_case("hold", 4, 5, 64, 0, 30, 60, 80, 6, MIX_EARLY, 20, 1'b0, 1'b0);
        run_case("defaults", 8, 3, 64, 0, 90, 50, 90, 6, MIX_ALL, 20, 1'b0, 1'b0);
        run_case("zero-delay", 1, 1, 32, 0, 0, 20, 40, 4, MIX_EARLY, 10, 1'b0, 1'b0);
        run_case("last-held", 1, 1, 64, 0, 39, 40, 40, 4, MIX_ALL, 20, 1'b0, 1'b0);
      end
      "sweep": begin
        check_bank_runs();
        run_case("sweep-1-1", 1, 1, 32, 0, 1, 16, 40, 4, MIX_ONTIME, 4, 1'b0, 1'b0);
        run_case("sweep-2-3", 2, 3, 32, 0, 2, 16, 40, 4, MIX_ONTIME, 4, 1'b0, 1'b0);
        run_case("sweep-3-2", 3, 2, 33, 0, 0, 16, 40, 4, MIX_ONTIME, 4, 1'b0, 1'b0);
        run_case("sweep-3-4", 3, 4, 33, 0, 3, 16, 40, 4, MIX_ONTIME, 4, 1'b0, 1'b0);
        run_case("sweep-3-128", 3, 128, 33, 0, 5, 16, 40, 4, MIX_ONTIME, 4, 1'b0, 1'b0);
        run_case("sweep-5-64", 5, 64, 35, 0, 1, 16, 40, 4, MIX_ONTIME, 4, 1'b0, 1'b0);
        run_case("sweep-7-32", 7, 32, 35, 0, 2, 16, 40, 4, MIX_ONTIME, 4, 1'b0, 1'b0);
        run_case("sweep-9-16", 9, 16, 36, 0, 7, 16, 40, 4, MIX_ONTIME, 4, 1'b0, 1'b0);
        run_case("sweep-15-8", 15, 8, 45, 0, 3, 16, 40, 4, MIX_ONTIME, 4, 1'b0, 1'b0);
        run_case("sweep-17-6", 17, 6, 34, 0, 0, 16, 40, 4, MIX_ONTIME, 4, 1'b0, 1'b0);
        run_case("sweep-255-32", 255, 32, 255, 0, 4, 16, 40, 4, MIX_ONTIME, 2, 1'b0, 1'b0);
      end
      "stalls": begin
        stall_percent = 30;
        long_stalls = 1'b1;
        run_case("stalls", 8, 7, 64, 0, 100, 80, 100, 4, MIX_ALL, 40, 1'b0, 1'b0);
      end
      "gap": begin
        run_case("gap", 1, 1, 64, 0, 100, 100, 100, 1, MIX_FINAL, 250, 1'b0, 1'b1);
        run_case("gap-short", 1, 1, 64, 0, 100, 100, 100, -2, MIX_FINAL, 250, 1'b0, 1'b0);
        expect_true(refused_cycles > 0, "gaps below the rule never filled the table");
      end
      "overlap": begin
        run_case("overlap", 1, 1, 64, 0, 16, 800, 800, -100, MIX_DURING, 250, 1'b0, 1'b0);
        expect_true(overlap_reads > 0, "no read found two table entries");
        run_case("full", 1, 1, 64, 0, 800, 700, 800, -100, MIX_SHORT, 250, 1'b0, 1'b0);
        run_case("tiny", 1, 1, 64, 0, 8, 2, 3, -10, MIX_SHORT, 40, 1'b0, 1'b0);
      end
      "flush": begin
        abort_cycles = 1700;
        run_case("flushed", 16, 9, 64, 0, 200, 100, 200, 4, MIX_ALL, 40, 1'b0, 1'b0);
        run_case("after-flush", 16, 9, 64, 0, 200, 100, 200, 4, MIX_ALL, 40, 1'b0, 1'b0);
      end
      "mbist": begin
        mbist_en = 1'b1;
        start = cycle;
        while (!mbist_done && cycle < start + 20000) begin
          @(posedge clk);
        end
        $display("mbist: done %0b, fail %0b after %0d cycles", mbist_done, mbist_fail, cycle - start);
        expect_true(mbist_done, "BIST did not finish");
        expect_true(!mbist_fail, "BIST failed");
        mbist_en = 1'b0;
        repeat (4) @(posedge clk);
        expect_true(!mbist_done, "done stays high after mbist_en falls");
      end
      default: begin
        expect_true(1'b0, $sformatf("unknown test %s", test_name));
      end
    endcase

    if (errors == 0) begin
      if (front_measured > 0) begin
        $display("FIGURE front_cycles %0d", front_measured);
      end
      if (decode_max > 0 && stall_percent == 0) begin
        $display("FIGURE decode_latency_cycles %0d", decode_max);
      end
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5ms);
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
