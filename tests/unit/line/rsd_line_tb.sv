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
  int  live_max;
  int  live_limit;
  bit  expect_hold;
  bit  expect_fill;

  // Planned symbols, repeated over the stream, with their gaps and verdicts
  localparam int GAPS_TIGHT = 0;
  localparam int GAPS_LIST  = 1;

  int plan_sizes [$];
  int plan_lead;
  int plan_modes [$];
  int plan_gaps [$];
  int plan_gap_policy;
  int plan_need_percent;
  int plan_first_gap;

  // Output stage coverage of out_ready
  localparam int READY_RANDOM = 0;
  localparam int READY_SCRIPT = 1;

  int  ready_pattern;
  int  rise_count;
  int  hold_left;
  bit  last_out_ready;
  bit  last_out_valid;
  int  toggle_run;
  int  toggle_run_max;
  int  rise_ready_up;
  int  rise_ready_down;
  int  low_one_full;
  int  low_both_full;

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

  function automatic int tag_words(input int size);
    return (size + 15) / 16;
  endfunction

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

  // Set planned gaps and verdicts. Tight gaps make every pair of gaps exactly
  // the given share of the rule's minimum, or larger where a gap would go
  // below 0, starting from the given first gap.
  task automatic apply_plan();
    int need;
    int mode;
    for (int s = 0; s < symbols; s++) begin
      if (plan_gap_policy == GAPS_LIST) begin
        symbol_gap[s] = plan_gaps[s % plan_gaps.size()];
      end else if (s < 2) begin
        symbol_gap[s] = plan_first_gap;
      end else begin
        need = (tag_words(symbol_size[s - 2]) + tag_words(symbol_size[s - 1]) + 8) * plan_need_percent / 100;
        symbol_gap[s] = (need > symbol_gap[s - 1]) ? need - symbol_gap[s - 1] : 0;
      end

      // Send the first verdicts at their deadlines, and the last one after
      // its symbol, which has no deadline
      mode = plan_modes[s % plan_modes.size()];
      if ((mode == EARLY2 && s < 2) || (mode == EARLY && s < 1)) begin
        mode = EDGE;
      end
      if (mode >= EDGE && s + 1 >= symbols) begin
        mode = ONTIME;
      end
      symbol_mode[s] = mode;
    end

    // Check the stimulus against the gap rule where it claims to keep it
    if (plan_gap_policy == GAPS_TIGHT && plan_need_percent >= 100) begin
      for (int s = 0; s + 2 < symbols; s++) begin
        expect_true(symbol_gap[s + 1] + symbol_gap[s + 2] >= tag_words(symbol_size[s]) + tag_words(symbol_size[s + 1]) + 8,
                    $sformatf("bench plan: gaps after symbols %0d and %0d break the gap rule", s + 1, s + 2));
      end
    end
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

    // Cut the stream into symbols, from the plan if there is one
    sizes.delete();
    k = 0;
    if (plan_sizes.size() > 0 && plan_lead > 0) begin
      sizes.push_back(plan_lead);
      k += plan_lead;
    end
    while (k < bytes_in) begin
      if (plan_sizes.size() > 0) begin
        sizes.push_back(plan_sizes[(sizes.size() - (plan_lead > 0)) % plan_sizes.size()]);
      end else begin
        sizes.push_back(size_min + int'($urandom_range(0, size_max - size_min)));
      end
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

      // Give each gap the larger word count of the two symbols before it, so
      // with 4 extra cycles every pair of gaps meets the demapper's rule
      symbol_gap[s] = tag_words(sizes[(s >= 1) ? s - 1 : s]);
      if (s >= 2 && tag_words(sizes[s - 2]) > symbol_gap[s]) begin
        symbol_gap[s] = tag_words(sizes[s - 2]);
      end
      symbol_gap[s] += gap_extra;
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

    if (plan_sizes.size() > 0) begin
      apply_plan();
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

      // Live table entries
      if (int'(dut.u_tag.count) > live_max) begin
        live_max = int'(dut.u_tag.count);
      end

      // out_ready against the output stage's head and spare entries
      toggle_run = (out_valid && out_ready != last_out_ready) ? toggle_run + 1 : 0;
      if (toggle_run > toggle_run_max) begin
        toggle_run_max = toggle_run;
      end
      if (out_valid && !last_out_valid && out_ready && !last_out_ready) begin
        rise_ready_up++;
      end
      if (out_valid && !last_out_valid && !out_ready && last_out_ready) begin
        rise_ready_down++;
      end
      if (!out_ready && out_valid && !dut.spare_valid) begin
        low_one_full++;
      end
      if (!out_ready && dut.spare_valid) begin
        low_both_full++;
      end
      last_out_ready = out_ready;
      last_out_valid = out_valid;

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

  // Step out_ready through windows of 200 cycles: a change every cycle, two
  // windows of a change in the cycle out_valid rises (up and down in turn),
  // and holds that start with the head alone or with head and spare full
  function automatic bit scripted_ready();
    bit rose;
    rose = out_valid && !last_out_valid;
    if (hold_left > 0) begin
      hold_left--;
      return 1'b0;
    end
    case ((cycle / 200) % 5)
      0: begin
        return ~out_ready;
      end
      1, 2: begin
        if (!out_valid) begin
          return 1'(rise_count % 2);
        end
        if (rose) begin
          rise_count++;
          return 1'(rise_count % 2);
        end
        return 1'b1;
      end
      3: begin
        if (out_valid && !dut.spare_valid && $urandom_range(0, 2) == 0) begin
          hold_left = int'($urandom_range(0, 3));
          return 1'b0;
        end
        return 1'b1;
      end
      default: begin
        if (dut.spare_valid || (out_valid && $urandom_range(0, 3) == 0)) begin
          hold_left = int'($urandom_range(1, 6));
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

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
      if (ready_pattern == READY_SCRIPT) begin
        out_ready = scripted_ready();
      end else if (long_stall_left > 0) begin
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
    int bursts;
    int burst_bytes;
    int burst_cycles;
    int cycles_here;
    int slow_bursts;
    real lowest_rate;
    real rate;
    ileave = i_value;
    depth  = d_value;
    length = n_value;
    parity = r_value;
    delay  = e_value;
    errors_before = errors;
    build_case(size_min, size_max, gap_extra, mix, codewords, alternate_14);
    $display("case %s: I=%0d D=%0d N=%0d R=%0d E=%0d L=%0d, %0d bytes in %0d symbols",
             name, ileave, depth, length, parity, delay, latency, bytes_in, symbols);
    if (plan_sizes.size() > 0) begin
      string text;
      text = "";
      for (int s = 0; s < 8 && s < symbols; s++) begin
        text = {text, $sformatf(" %0d+%0d", symbol_size[s], symbol_gap[s])};
      end
      $display("case %s: first symbols, bytes+gap:%s", name, text);
    end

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
    live_max = 0;
    toggle_run = 0;
    toggle_run_max = 0;
    rise_ready_up = 0;
    rise_ready_down = 0;
    low_one_full = 0;
    low_both_full = 0;
    rise_count = 0;
    hold_left = 0;
    last_out_ready = out_ready;
    last_out_valid = 1'b0;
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

    // Rate of every burst, from its first byte shown to its last byte taken
    bursts = 0;
    burst_bytes = 0;
    burst_cycles = 0;
    slow_bursts = 0;
    lowest_rate = 100.0;
    for (int s = 0; s < symbols; s++) begin
      if (present_cycle[s] >= 0 && last_accept_cycle[s] >= 0) begin
        cycles_here = last_accept_cycle[s] - present_cycle[s] + 1;
        bursts++;
        burst_bytes += symbol_size[s];
        burst_cycles += cycles_here;
        rate = 100.0 * real'(symbol_size[s]) / real'(cycles_here);
        if (cycles_here > symbol_size[s]) begin
          slow_bursts++;
        end
        if (rate < lowest_rate) begin
          lowest_rate = rate;
        end
      end
    end
    rate = (burst_cycles > 0) ? 100.0 * real'(burst_bytes) / real'(burst_cycles) : 0.0;
    $display("case %s: %0d bursts, %0d bytes in %0d burst cycles (%0.2f%%), slowest burst %0.2f%%, %0d bursts below one byte a cycle, up to %0d live table entries",
             name, bursts, burst_bytes, burst_cycles, rate, lowest_rate, slow_bursts, live_max);
    if (plan_sizes.size() > 0) begin
      $display("FIGURE %s_burst_rate_pct %0.2f", name, rate);
      $display("FIGURE %s_slowest_burst_pct %0.2f", name, lowest_rate);
      $display("FIGURE %s_in_ready_low_cycles %0d", name, refused_cycles);
      $display("FIGURE %s_live_entries_max %0d", name, live_max);
      $display("FIGURE %s_verdicts_missing %0d", name, missing_events);
    end
    if (ready_pattern == READY_SCRIPT || stall_percent > 0) begin
      $display("case %s: out_ready changed %0d cycles running, rose %0d and fell %0d times as out_valid rose, low %0d cycles with the head full and %0d with head and spare full",
               name, toggle_run_max, rise_ready_up, rise_ready_down, low_one_full, low_both_full);
    end

    if (expect_full_rate) begin
      expect_true(front_min == FRONT_CYCLES && front_max == FRONT_CYCLES,
                  $sformatf("front-end latency %0d to %0d cycles, expected %0d", front_min, front_max, FRONT_CYCLES));
      expect_true(refused_cycles == 0, $sformatf("in_ready low in %0d cycles of a burst", refused_cycles));
      expect_true(slow_bursts == 0 && bursts == symbols,
                  $sformatf("%0d of %0d bursts took more than a cycle a byte, %0d symbols", slow_bursts, bursts, symbols));
      front_measured = front_max;
    end
    if (expect_hold) begin
      expect_true(refused_cycles > 0, "in_ready never fell, so the case did not reach its hold");
    end
    if (live_limit > 0) begin
      expect_true(live_max <= live_limit, $sformatf("%0d live table entries, more than %0d", live_max, live_limit));
    end
    if (expect_fill) begin
      expect_true(live_max >= 13, $sformatf("the table held at most %0d entries, so it never filled", live_max));
    end
    $display("case %s: %0d codewords out, %0d corrected, %0d uncorrectable, %0d bytes fixed, decode latency up to %0d cycles",
             name, seen_codewords, seen_corrected, seen_uncorrectable, seen_fixed, decode_max);
    $display("case %s: %0d bytes checked, front-end latency %0d to %0d, in_ready low %0d cycles, %0d verdicts defaulted, %0d reads with overlapping entries, %0d errors",
             name, cw_count, front_min, front_max, refused_cycles, missing_events, overlap_reads, errors - errors_before);
    cfg_enable = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  // Run the planned symbols, then clear the plan and its checks
  task automatic run_plan(input string name, input int i_value, input int d_value, input int n_value,
                          input int r_value, input int e_value, input int codewords, input bit expect_full_rate);
    run_case(name, i_value, d_value, n_value, r_value, e_value, 1, 1, 0, MIX_ONTIME, codewords, 1'b0, expect_full_rate);
    plan_sizes.delete();
    plan_modes.delete();
    plan_gaps.delete();
    plan_lead = 0;
    expect_hold = 1'b0;
    expect_fill = 1'b0;
    live_limit = 0;
  endtask

  // Plan a lead symbol and one or two repeating sizes, all with one kind of verdict
  task automatic plan_symbols(input int lead, input int first, input int second, input int mode);
    plan_lead = lead;
    plan_sizes.delete();
    plan_sizes.push_back(first);
    if (second > 0) begin
      plan_sizes.push_back(second);
    end
    plan_modes.delete();
    plan_modes.push_back(mode);
  endtask

  // Check that the output stage met every out_ready case
  task automatic check_ready_cases(input string name);
    expect_true(toggle_run_max >= 32, $sformatf("%s: out_ready changed at most %0d cycles running", name, toggle_run_max));
    expect_true(rise_ready_up > 0 && rise_ready_down > 0,
                $sformatf("%s: out_ready rose %0d and fell %0d times as out_valid rose", name, rise_ready_up, rise_ready_down));
    expect_true(low_one_full > 0 && low_both_full > 0,
                $sformatf("%s: out_ready low %0d cycles with the head full, %0d with both entries", name, low_one_full,
                          low_both_full));
  endtask

  // Plan tight gaps at the given share of the rule's minimum
  task automatic tight_gaps(input int percent, input int first_gap);
    plan_gap_policy = GAPS_TIGHT;
    plan_need_percent = percent;
    plan_first_gap = first_gap;
  endtask

  // Plan a repeating list of gaps
  task automatic listed_gaps(input int first, input int second);
    plan_gap_policy = GAPS_LIST;
    plan_gaps.delete();
    plan_gaps.push_back(first);
    plan_gaps.push_back(second);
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
    plan_lead = 0;
    live_limit = 0;
    expect_hold = 1'b0;
    expect_fill = 1'b0;
    ready_pattern = READY_RANDOM;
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
        // Symbols longer than E break the length rule on purpose, so that
        // reads wait for their verdicts
        run_case("hold", 4, 5, 64, 0, 30, 60, 80, 6, MIX_EARLY, 20, 1'b0, 1'b0);
        run_case("defaults", 8, 3, 64, 0, 90, 50, 90, 6, MIX_ALL, 20, 1'b0, 1'b0);
        run_case("zero-delay", 1, 1, 32, 0, 0, 20, 40, 4, MIX_EARLY, 10, 1'b0, 1'b0);
        run_case("last-held", 1, 1, 64, 0, 39, 40, 40, 4, MIX_ALL, 20, 1'b0, 1'b0);
      end
      "sweep": begin
        check_bank_runs();

        // Symbols longer than E keep L short, and their reads wait for verdicts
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
        // Gaps of ceil(S/16) + 1 meet the write-back's own need with none of
        // the gap rule's 6 cycles of margin, and 3 cycles less fill the table
        run_case("gap", 1, 1, 64, 0, 100, 100, 100, 1, MIX_FINAL, 250, 1'b0, 1'b1);
        run_case("gap-short", 1, 1, 64, 0, 100, 100, 100, -2, MIX_FINAL, 250, 1'b0, 1'b0);
        expect_true(refused_cycles > 0, "gaps below the rule never filled the table");
      end
      "overlap": begin
        // These cases break the gap rule on purpose, overlap the length rule too
        run_case("overlap", 1, 1, 64, 0, 16, 800, 800, -100, MIX_DURING, 250, 1'b0, 1'b0);
        expect_true(overlap_reads > 0, "no read found two table entries");
        run_case("full", 1, 1, 64, 0, 800, 700, 800, -100, MIX_SHORT, 250, 1'b0, 1'b0);
        run_case("tiny", 1, 1, 64, 0, 8, 2, 3, -10, MIX_SHORT, 40, 1'b0, 1'b0);
      end
      "deadline": begin
        // Symbols of exactly E bytes: a symbol's first byte is read in the
        // cycle the next one's first byte is shown, which is its deadline
        live_limit = 3;
        plan_symbols(0, 16, 0, EDGE);
        tight_gaps(100, 0);
        run_plan("deadline_edge_i1", 1, 1, 64, 0, 16, 40, 1'b1);
        live_limit = 3;
        plan_symbols(0, 16, 0, MISSING);
        tight_gaps(100, 5);
        run_plan("deadline_missing_i1", 1, 1, 64, 0, 16, 40, 1'b1);
        live_limit = 3;
        plan_symbols(0, 16, 0, EARLY2);
        tight_gaps(100, 0);
        run_plan("deadline_early_i1", 1, 1, 64, 0, 16, 40, 1'b1);

        // With I = 4 and D = 5 a 3-byte lead symbol puts every later start on
        // branch j = 3, whose byte has no extra delay
        live_limit = 3;
        plan_symbols(3, 64, 0, EDGE);
        tight_gaps(100, 8);
        run_plan("deadline_edge_i4", 4, 5, 64, 0, 64, 40, 1'b1);
        live_limit = 3;
        plan_symbols(3, 64, 0, MISSING);
        tight_gaps(100, 0);
        run_plan("deadline_missing_i4", 4, 5, 64, 0, 64, 40, 1'b1);
        live_limit = 3;
        plan_symbols(3, 64, 0, EARLY2);
        tight_gaps(100, 8);
        run_plan("deadline_early_i4", 4, 5, 64, 0, 64, 40, 1'b1);

        // One byte over E breaks the length rule: the first byte's read comes
        // with the symbol's last byte and waits for the deadline
        expect_hold = 1'b1;
        plan_symbols(0, 17, 0, EDGE);
        tight_gaps(100, 0);
        run_plan("deadline_over_edge_i1", 1, 1, 64, 0, 16, 40, 1'b0);
        expect_hold = 1'b1;
        plan_symbols(0, 17, 0, MISSING);
        tight_gaps(100, 0);
        run_plan("deadline_over_missing_i1", 1, 1, 64, 0, 16, 40, 1'b0);
        expect_hold = 1'b1;
        plan_symbols(3, 65, 0, EDGE);
        tight_gaps(100, 8);
        run_plan("deadline_over_edge_i4", 4, 5, 64, 0, 64, 40, 1'b0);
      end
      "pairs": begin
        // Every verdict at its deadline and every pair of gaps at the rule's
        // minimum, first with the long symbol's gap 0, then the short one's,
        // then split evenly
        for (int first = 0; first <= 72; first += 36) begin
          live_limit = 3;
          plan_symbols(0, 896, 128, EDGE);
          tight_gaps(100, first);
          run_plan($sformatf("pairs_896_128_first%0d", first), 1, 1, 64, 0, 896, 320, 1'b1);
        end
        live_limit = 3;
        plan_symbols(0, 896, 128, EDGE);
        listed_gaps(60, 12);
        run_plan("pairs_896_128_workload", 1, 1, 64, 0, 896, 320, 1'b1);
        for (int first = 0; first <= 65; first += 32) begin
          live_limit = 3;
          plan_symbols(0, 896, 2, EDGE);
          tight_gaps(100, (first == 64) ? 65 : first);
          run_plan($sformatf("pairs_896_2_first%0d", (first == 64) ? 65 : first), 1, 1, 64, 0, 896, 240, 1'b1);
        end

        // Random lengths from 2 to 896 bytes
        live_limit = 3;
        plan_symbols(0, 2, 0, EDGE);
        plan_sizes.delete();
        for (int s = 0; s < 64; s++) begin
          plan_sizes.push_back((s % 3 == 0) ? 2 + int'($urandom_range(0, 14)) : int'($urandom_range(2, 896)));
        end
        tight_gaps(100, 0);
        run_plan("pairs_random", 1, 1, 64, 0, 896, 240, 1'b1);

        // Gaps well below the rule fill the table and cost rate, not data
        expect_hold = 1'b1;
        expect_fill = 1'b1;
        plan_symbols(0, 896, 128, EDGE);
        listed_gaps(0, 0);
        run_plan("below_896_128_gaps0", 1, 1, 64, 0, 896, 240, 1'b0);
        expect_hold = 1'b1;
        plan_symbols(0, 896, 128, EDGE);
        tight_gaps(50, 0);
        run_plan("below_896_128_half", 1, 1, 64, 0, 896, 240, 1'b0);
        expect_hold = 1'b1;
        expect_fill = 1'b1;
        plan_symbols(0, 896, 2, EDGE);
        listed_gaps(0, 0);
        run_plan("below_896_2_gaps0", 1, 1, 64, 0, 896, 240, 1'b0);
      end
      "outready": begin
        ready_pattern = READY_SCRIPT;
        run_case("outready", 16, 9, 64, 0, 200, 100, 200, 4, MIX_ALL, 100, 1'b0, 1'b0);
        check_ready_cases("outready");
        coded = 1'b1;
        clean_symbols = 1'b1;
        run_case("outready-decode", 16, 9, 64, 16, 200, 100, 200, 4, MIX_ONTIME, 100, 1'b0, 1'b0);
        check_ready_cases("outready-decode");
        coded = 1'b0;
        clean_symbols = 1'b0;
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
      if (decode_max > 0 && stall_percent == 0 && ready_pattern == READY_RANDOM) begin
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
