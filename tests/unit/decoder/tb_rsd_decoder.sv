// Decoder unit testbench

`timescale 1ns / 1ps

module tb_rsd_decoder;

  parameter int SOLVER_MULTS = 34;

  localparam int LATENCY_LIMIT = 48;
  localparam int POLY = 40;

  // Codeword under test, with the outcome the decoding rules give
  class codeword_t;
    int         index;
    int         length;
    int         parity;
    int         erasures;
    int         errors;
    int         kind;
    bit         correctable;
    bit         drop;
    bit         missing;
    logic [7:0] original [256];
    logic [7:0] received [256];
    bit         erased [256];
    bit         missing_byte [256];
    logic [7:0] expect_byte [256];
    logic [6:0] expect_status [256];
    bit         from_file;
    int         last_in_cycle;
    int         first_out_cycle;
    int         stalls_before;
  endclass

  logic        clk;
  logic        rst_n;
  logic        enable;
  logic [7:0]  cfg_length;
  logic [4:0]  cfg_parity;
  logic        cw_valid;
  logic        cw_ready;
  logic [7:0]  cw_data;
  logic        cw_erased;
  logic        cw_missing;
  logic        cw_first;
  logic        cw_last;
  logic        out_valid;
  logic        out_ready;
  logic [15:0] out_data;
  logic        ev_codeword;
  logic        ev_corrected;
  logic        ev_uncorrectable;
  logic        ev_byte_fixed;
  logic        ev_erasure_drop;
  logic [15:0] bist_rdata;

  rsd_decoder #(
    .SOLVER_MULTS (SOLVER_MULTS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .enable           (enable),
    .derive           (1'b1),
    .cfg_length       (cfg_length),
    .cfg_parity       (cfg_parity),
    .cw_valid         (cw_valid),
    .cw_ready         (cw_ready),
    .cw_data          (cw_data),
    .cw_erased        (cw_erased),
    .cw_missing       (cw_missing),
    .cw_first         (cw_first),
    .cw_last          (cw_last),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .ev_codeword      (ev_codeword),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_byte_fixed    (ev_byte_fixed),
    .ev_erasure_drop  (ev_erasure_drop),
    .bist_en          (1'b0),
    .bist_a_men       (1'b0),
    .bist_a_wen       (1'b0),
    .bist_b_men       (1'b0),
    .bist_b_ren       (1'b0),
    .bist_a_addr      (9'd0),
    .bist_b_addr      (9'd0),
    .bist_a_din       (16'h0000),
    .bist_a_bm        (16'h0000),
    .bist_rdata       (bist_rdata)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #4.3475 clk = ~clk;
    end
  end

  // Reference side: field arithmetic, random numbers, encoder and decoder.
  // Kept in a class so that Verilator does not copy them into every caller.
  class rs_model;

    logic [7:0]  gf_exp [512];
    int          gf_log [256];
    int unsigned rng_state;
    int          next_index;
    int          roots;

    function new(input int seed);
      gf_exp[0] = 8'h01;
      for (int k = 1; k < 512; k++) begin
        gf_exp[k] = {gf_exp[k-1][6:0], 1'b0} ^ (gf_exp[k-1][7] ? 8'h1d : 8'h00);
      end
      for (int k = 0; k < 255; k++) begin
        gf_log[gf_exp[k]] = k;
      end
      gf_log[0] = 0;
      rng_state = unsigned'(seed) * 32'd2654435761 + 32'd1;
      if (rng_state == 0) begin
        rng_state = 1;
      end
      next_index = 0;
    endfunction

    function logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
      if (a == 8'h00 || b == 8'h00) begin
        return 8'h00;
      end
      return gf_exp[gf_log[a] + gf_log[b]];
    endfunction

    function logic [7:0] gf_pow(input int exponent);
      int e;
      e = exponent % 255;
      if (e < 0) begin
        e = e + 255;
      end
      return gf_exp[e];
    endfunction

    function logic [7:0] gf_inv(input logic [7:0] a);
      return gf_exp[(255 - gf_log[a]) % 255];
    endfunction

    // Random numbers, repeatable across simulators

    function int unsigned rand32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 17);
      rng_state = rng_state ^ (rng_state << 5);
      return rng_state;
    endfunction

    function int rand_range(input int low, input int high);
      return low + int'(rand32() % unsigned'(high - low + 1));
    endfunction

    // Systematic encoder, generator roots alpha^0 .. alpha^(R-1)
    function void encode(codeword_t c);
      logic [7:0] generator [17];
      logic [7:0] remainder [16];
      logic [7:0] feedback;
      int         n;
      int         r;
      n = c.length;
      r = c.parity;
      for (int i = 0; i < 17; i++) begin
        generator[i] = 8'h00;
      end
      generator[0] = 8'h01;
      for (int j = 0; j < r; j++) begin
        for (int i = j + 1; i > 0; i--) begin
          generator[i] = generator[i-1] ^ gf_mul(generator[i], gf_pow(j));
        end
        generator[0] = gf_mul(generator[0], gf_pow(j));
      end
      for (int i = 0; i < 16; i++) begin
        remainder[i] = 8'h00;
      end
      for (int t = 0; t < n - r; t++) begin
        feedback = c.original[t] ^ ((r > 0) ? remainder[r-1] : 8'h00);
        for (int i = r - 1; i > 0; i--) begin
          remainder[i] = remainder[i-1] ^ gf_mul(feedback, generator[i]);
        end
        if (r > 0) begin
          remainder[0] = gf_mul(feedback, generator[0]);
        end
      end
      for (int k = 0; k < r; k++) begin
        c.original[n-r+k] = remainder[r-1-k];
      end
    endfunction

    function logic [7:0] syndrome(input logic [7:0] bytes [256], input int n, input int j);
      logic [7:0] s;
      s = 8'h00;
      for (int t = 0; t < n; t++) begin
        s = s ^ gf_mul(bytes[t], gf_pow(j * (n - 1 - t)));
      end
      return s;
    endfunction

    function logic [7:0] poly_eval(input logic [7:0] p [POLY], input logic [7:0] x);
      logic [7:0] v;
      v = 8'h00;
      for (int i = POLY - 1; i >= 0; i--) begin
        v = gf_mul(v, x) ^ p[i];
      end
      return v;
    endfunction

    // Reference decoder, written from the decoding rules with inversion
    function void reference_decode(codeword_t c);
      logic [7:0] s [16];
      logic [7:0] psi [POLY];
      logic [7:0] b [POLY];
      logic [7:0] t [POLY];
      logic [7:0] omega [POLY];
      logic [7:0] derivative [POLY];
      logic [7:0] delta;
      logic [7:0] x;
      logic [7:0] e;
      int         n;
      int         r;
      int         f;
      int         l;
      bit         fail;
      bit         bad;
      bit         changed;
      bit         unc_last;
      n = c.length;
      r = c.parity;
      for (int j = 0; j < 16; j++) begin
        s[j] = (j < r) ? syndrome(c.received, n, j) : 8'h00;
      end
      f = 0;
      for (int k = 0; k < n; k++) begin
        f = f + int'(c.erased[k]);
      end
      c.drop = (f > r);
      for (int i = 0; i < POLY; i++) begin
        psi[i] = 8'h00;
      end
      psi[0] = 8'h01;
      if (c.drop) begin
        f = 0;
      end else begin
        for (int k = 0; k < n; k++) begin
          if (c.erased[k]) begin
            x = gf_pow(n - 1 - k);
            for (int i = POLY - 1; i > 0; i--) begin
              psi[i] = psi[i] ^ gf_mul(x, psi[i-1]);
            end
          end
        end
      end
      b = psi;
      l = f;
      for (int rr = f; rr < r; rr++) begin
        delta = 8'h00;
        for (int i = 0; i <= l; i++) begin
          if (rr - i >= 0) begin
            delta = delta ^ gf_mul(psi[i], s[rr-i]);
          end
        end
        if (delta == 8'h00) begin
          for (int i = POLY - 1; i > 0; i--) begin
            b[i] = b[i-1];
          end
          b[0] = 8'h00;
        end else if (2 * l <= rr + f) begin
          t[0] = psi[0];
          for (int i = 1; i < POLY; i++) begin
            t[i] = psi[i] ^ gf_mul(delta, b[i-1]);
          end
          for (int i = 0; i < POLY; i++) begin
            b[i] = gf_mul(gf_inv(delta), psi[i]);
          end
          l = rr + 1 + f - l;
          psi = t;
        end else begin
          for (int i = POLY - 1; i > 0; i--) begin
            psi[i] = psi[i] ^ gf_mul(delta, b[i-1]);
          end
          for (int i = POLY - 1; i > 0; i--) begin
            b[i] = b[i-1];
          end
          b[0] = 8'h00;
        end
      end
      fail = (2 * l > r + f);
      for (int k = 0; k < POLY; k++) begin
        omega[k] = 8'h00;
        if (k < r) begin
          for (int i = 0; i <= k; i++) begin
            omega[k] = omega[k] ^ gf_mul(psi[i], s[k-i]);
          end
        end
      end
      for (int i = 0; i < POLY; i++) begin
        derivative[i] = ((i + 1) % 2 == 1 && i + 1 < POLY) ? psi[i+1] : 8'h00;
      end
      // Compare the root count in its own method: inline, Verilator 5.046
      // folded the count to its start value after this loop
      roots = 0;
      bad = 1'b0;
      changed = 1'b0;
      for (int k = 0; k < n; k++) begin
        c.expect_byte[k] = c.received[k];
        x = gf_pow(-(n - 1 - k));
        if (poly_eval(psi, x) == 8'h00) begin
          roots = roots + 1;
          if (poly_eval(derivative, x) == 8'h00) begin
            bad = 1'b1;
          end else if (!fail) begin
            e = gf_mul(gf_pow(n - 1 - k), gf_mul(poly_eval(omega, x), gf_inv(poly_eval(derivative, x))));
            c.expect_byte[k] = c.received[k] ^ e;
          end
        end
      end
      // The search must find L roots, as the model checks; a locator of
      // lower degree than L also fails
      unc_last = fail | bad | roots_differ(l);
      for (int k = 0; k < n; k++) begin
        changed = c.expect_byte[k] != c.received[k];
        c.expect_status[k] = {
          k == 0,
          k == n - 1,
          k >= n - r,
          changed,
          c.erased[k],
          fail | ((k == n - 1) & unc_last),
          c.missing
        };
      end
    endfunction

    function bit roots_differ(input int length);
      return roots != length;
    endfunction

    // Build one codeword with a mix of erasures and errors
    function codeword_t make_codeword(input int n, input int r);
      codeword_t c;
      int        f;
      int        e;
      int        k;
      int        wrong;
      c = new();
      c.index = next_index;
      next_index = next_index + 1;
      c.length = n;
      c.parity = r;
      c.kind = rand_range(0, 99);
      c.last_in_cycle = -1;
      c.first_out_cycle = -1;
      for (int t = 0; t < n; t++) begin
        c.original[t] = 8'(rand32());
        c.erased[t] = 1'b0;
        c.missing_byte[t] = 1'b0;
      end
      encode(c);
      for (int j = 0; j < r; j++) begin
        if (syndrome(c.original, n, j) != 8'h00) begin
          $error("encoder gave a nonzero syndrome %0d for N=%0d R=%0d", j, n, r);
        end
      end
      if (c.kind < 10) begin
        f = 0;
        e = 0;
      end else if (c.kind < 50) begin
        f = rand_range(0, r);
        e = rand_range(0, (r - f) / 2);
      end else if (c.kind < 70) begin
        f = 2 * rand_range(0, r / 2) + ((r % 2));
        e = (r - f) / 2;
      end else if (c.kind < 85) begin
        f = rand_range(0, r);
        e = (r - f) / 2 + rand_range(1, 3);
      end else if (c.kind < 95) begin
        f = r + rand_range(1, 4);
        e = rand_range(0, r / 2 + 1);
      end else begin
        f = rand_range(0, 3);
        e = rand_range(0, 24);
      end
      c.received = c.original;
      k = 0;
      while (k < f) begin
        int t;
        t = rand_range(0, n - 1);
        if (!c.erased[t]) begin
          c.erased[t] = 1'b1;
          if (rand_range(0, 9) < 7) begin
            c.received[t] = c.original[t] ^ 8'(rand_range(1, 255));
          end
          k = k + 1;
        end
      end
      k = 0;
      while (k < e) begin
        int t;
        t = rand_range(0, n - 1);
        if (!c.erased[t] && c.received[t] == c.original[t]) begin
          c.received[t] = c.original[t] ^ 8'(rand_range(1, 255));
          k = k + 1;
        end
      end
      c.missing = (rand_range(0, 9) == 0);
      if (c.missing) begin
        c.missing_byte[rand_range(0, n - 1)] = 1'b1;
      end
      c.erasures = f;
      c.errors = e;
      wrong = 0;
      for (int t = 0; t < n; t++) begin
        wrong = wrong + int'(c.received[t] != c.original[t]);
      end
      if (f > r) begin
        c.correctable = (2 * wrong <= r);
      end else begin
        c.correctable = (2 * e + f <= r);
      end
      reference_decode(c);
      return c;
    endfunction

  endclass

  rs_model model;

  // Test state
  codeword_t source [$];
  codeword_t expected [$];
  int        source_position;
  int        cycle;
  int        failures;
  int        checked;
  int        checked_correctable;
  int        checked_uncorrectable;
  int        checked_drop;
  int        checked_file;
  int        out_position;
  int        stall_count;
  int        ready_percent;
  int        stall_from;
  int        stall_until;
  int        source_percent;
  int        front_depth;
  bit        strict_latency;
  int        max_latency;
  int        latency_table [string];

  // Front end model: a read starts only in a clock with cw_ready = 1 and its
  // byte is presented front_depth clocks later, so front_depth + 1 bytes can
  // still arrive after cw_ready falls (at most 8 allowed)
  localparam int FRONT_MAX = 7;

  logic [11:0] front_pipe [FRONT_MAX];
  bit          front_busy [FRONT_MAX];
  bit          source_blocked;
  int          blocked_cycles;

  // Inputs staged for the falling edge
  logic        reset_release;
  logic        enable_set;
  logic [7:0]  length_set;
  logic [4:0]  parity_set;
  logic        drive_valid;
  logic [11:0] drive_byte;
  logic        drive_ready;

  // Event counters
  int ev_codeword_count;
  int ev_corrected_count;
  int ev_uncorrectable_count;
  int ev_byte_fixed_count;
  int ev_erasure_drop_count;
  int expect_codeword_count;
  int expect_corrected_count;
  int expect_uncorrectable_count;
  int expect_byte_fixed_count;
  int expect_drop_min;
  int expect_drop_max;
  int output_bubbles;
  int output_bytes;
  bit output_started;

  task automatic fail_check(input string message);
    failures = failures + 1;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Monitor and drivers, all sampled on the rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;

    // Output check
    if (out_valid && out_data[15] !== 1'b1) begin
      fail_check("status valid bit differs from out_valid");
    end
    if (!out_valid && out_data[15] !== 1'b0) begin
      fail_check("status valid bit set without out_valid");
    end
    if (out_valid && expected.size() == 0) begin
      fail_check("output without a codeword in flight");
    end
    if (out_valid && expected.size() > 0) begin
      codeword_t c;
      c = expected[0];
      if (out_data[14] && out_position == 0 && c.first_out_cycle < 0) begin
        int latency;
        int allowed;
        string key;
        c.first_out_cycle = cycle;
        latency = cycle - c.last_in_cycle;
        allowed = strict_latency ? LATENCY_LIMIT : LATENCY_LIMIT + stall_count - c.stalls_before;
        if (c.last_in_cycle < 0) begin
          fail_check($sformatf("codeword %0d left before its last byte went in", c.index));
        end else if (latency > allowed) begin
          fail_check($sformatf("codeword %0d latency %0d over %0d", c.index, latency, allowed));
        end
        if (strict_latency) begin
          key = $sformatf("N=%0d R=%0d", c.length, c.parity);
          if (!latency_table.exists(key) || latency_table[key] < latency) begin
            latency_table[key] = latency;
          end
          if (latency > max_latency) begin
            max_latency = latency;
          end
        end
      end
      if (out_ready) begin
        logic [7:0] want_byte;
        logic [6:0] want_status;
        want_byte = c.expect_byte[out_position];
        want_status = c.expect_status[out_position];
        if (out_data[7:0] !== want_byte || out_data[14:8] !== want_status) begin
          fail_check($sformatf("codeword %0d N=%0d R=%0d f=%0d e=%0d byte %0d: got %02h/%02h, want %02h/%02h",
            c.index, c.length, c.parity, c.erasures, c.errors, out_position,
            out_data[7:0], out_data[14:8], want_byte, want_status));
        end
        if (c.correctable && !c.from_file && (out_data[7:0] !== c.original[out_position] || out_data[9])) begin
          fail_check($sformatf("codeword %0d correctable but byte %0d is %02h, status %02h, original %02h",
            c.index, out_position, out_data[7:0], out_data[14:8], c.original[out_position]));
        end
        if (out_data[11] !== (out_data[7:0] != c.received[out_position])) begin
          fail_check($sformatf("codeword %0d byte %0d corrected bit wrong", c.index, out_position));
        end
        if (out_data[9] && !want_status[1]) begin
          fail_check("uncorrectable where the rules give none");
        end
        if (c.expect_status[0][1] && out_data[11]) begin
          fail_check("byte changed in a codeword uncorrectable from its first byte");
        end
        if (out_data[11]) begin
          expect_byte_fixed_count = expect_byte_fixed_count + 1;
        end
        output_bytes = output_bytes + 1;
        out_position = out_position + 1;
        if (out_position == c.length) begin
          bit changed_any;
          changed_any = 1'b0;
          for (int k = 0; k < c.length; k++) begin
            changed_any = changed_any | (c.expect_byte[k] != c.received[k]);
          end
          expect_codeword_count = expect_codeword_count + 1;
          if (c.expect_status[c.length-1][1]) begin
            expect_uncorrectable_count = expect_uncorrectable_count + 1;
          end else if (changed_any) begin
            expect_corrected_count = expect_corrected_count + 1;
          end
          if (c.drop) begin
            expect_drop_min = expect_drop_min + 1;
            expect_drop_max = expect_drop_max + 1;
          end
          checked = checked + 1;
          if (c.from_file) begin
            checked_file = checked_file + 1;
          end
          if (c.correctable) begin
            checked_correctable = checked_correctable + 1;
          end
          if (c.expect_status[c.length-1][1]) begin
            checked_uncorrectable = checked_uncorrectable + 1;
          end
          if (c.drop) begin
            checked_drop = checked_drop + 1;
          end
          void'(expected.pop_front());
          out_position = 0;
          if (expected.size() == 0) begin
            output_started = 1'b0;
          end
        end
      end
    end
    if (out_valid && !out_ready) begin
      stall_count = stall_count + 1;
    end

    // Throughput: idle output clocks once the stream has started
    if (out_valid && expected.size() > 0) begin
      output_started = 1'b1;
    end else if (!out_valid && output_started && enable) begin
      output_bubbles = output_bubbles + 1;
    end

    // Events
    ev_codeword_count = ev_codeword_count + int'(ev_codeword);
    ev_corrected_count = ev_corrected_count + int'(ev_corrected);
    ev_uncorrectable_count = ev_uncorrectable_count + int'(ev_uncorrectable);
    ev_byte_fixed_count = ev_byte_fixed_count + int'(ev_byte_fixed);
    ev_erasure_drop_count = ev_erasure_drop_count + int'(ev_erasure_drop);

    // Input side: record each codeword's last byte
    if (cw_valid && cw_last) begin
      for (int q = 0; q < expected.size(); q++) begin
        if (expected[q].last_in_cycle < 0) begin
          expected[q].last_in_cycle = cycle;
          expected[q].stalls_before = (q > 0 && expected[0].last_in_cycle >= 0) ? expected[0].stalls_before : stall_count;
          break;
        end
      end
    end

    // Flush: everything in flight is lost
    if (!enable) begin
      for (int q = 0; q < expected.size(); q++) begin
        if (expected[q].drop) begin
          expect_drop_max = expect_drop_max + 1;
        end
      end
      expected.delete();
      out_position = 0;
      source_position = 0;
      for (int d = 0; d < FRONT_MAX; d++) begin
        front_busy[d] = 1'b0;
      end
    end

    // Front end pipeline
    begin
      logic [11:0] arriving;
      bit          arriving_valid;
      bit          start;
      arriving = front_pipe[front_depth-1];
      arriving_valid = front_busy[front_depth-1];
      for (int d = FRONT_MAX - 1; d > 0; d--) begin
        front_pipe[d] = front_pipe[d-1];
        front_busy[d] = front_busy[d-1];
      end
      start = enable && source.size() > 0 && model.rand_range(0, 99) < source_percent;
      source_blocked = start && !cw_ready;
      if (source_blocked && expected.size() > 0) begin
        blocked_cycles = blocked_cycles + 1;
      end
      start = start && cw_ready;
      front_busy[0] = start;
      if (start) begin
        codeword_t c;
        int        t;
        c = source[0];
        t = source_position;
        front_pipe[0] = {t == 0, t == c.length - 1, c.missing_byte[t], c.erased[t], c.received[t]};
        if (t == 0) begin
          expected.push_back(c);
        end
        source_position = source_position + 1;
        if (source_position == c.length) begin
          source_position = 0;
          void'(source.pop_front());
        end
      end
      drive_valid = arriving_valid;
      drive_byte = arriving;
    end

    if (cycle >= stall_from && cycle < stall_until) begin
      drive_ready = 1'b0;
      strict_latency = 1'b0;
    end else begin
      drive_ready = (model.rand_range(0, 99) < ready_percent);
    end
  end

  // Apply every input on the falling edge, away from the sampling edge, so
  // that no simulator can order a drive against the gated clocks
  always @(negedge clk) begin
    rst_n = reset_release;
    enable = enable_set;
    cfg_length = length_set;
    cfg_parity = parity_set;
    cw_valid = drive_valid;
    cw_first = drive_byte[11];
    cw_last = drive_byte[10];
    cw_missing = drive_byte[9];
    cw_erased = drive_byte[8];
    cw_data = drive_byte[7:0];
    out_ready = drive_ready;
  end

  // Run a block of codewords at one configuration
  task automatic run_block(input int n, input int r, input int count, input int ready, input int rate,
                           input int depth, input bit flush_inside);
    int flush_at;
    flush_at = flush_inside ? model.rand_range(n, count * n / 2) : -1;
    enable_set = 1'b0;
    repeat (3) @(posedge clk);
    length_set = 8'(n);
    parity_set = 5'(r);
    ready_percent = ready;
    source_percent = rate;
    front_depth = depth;
    strict_latency = (ready == 100);
    output_started = 1'b0;
    @(posedge clk);
    enable_set = 1'b1;
    for (int k = 0; k < count; k++) begin
      source.push_back(model.make_codeword(n, r));
    end
    while (source.size() > 0 || expected.size() > 0) begin
      @(posedge clk);
      if (flush_at >= 0) begin
        flush_at = flush_at - 1;
        if (flush_at < 0) begin
          $display("  flush in mid-traffic at cycle %0d", cycle);
          enable_set = 1'b0;
          source.delete();
          @(posedge clk);
          @(posedge clk);
          enable_set = 1'b1;
          for (int k = 0; k < 3; k++) begin
            source.push_back(model.make_codeword(n, r));
          end
        end
      end
      if (cycle > 4000000) begin
        fail_check("time-out");
        $finish;
      end
    end
    output_started = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // Vectors from the reference model
  task automatic run_file(input string path);
    int         fd;
    int         code;
    string      line;
    int         n;
    int         r;
    int         f;
    int         e;
    int         in_byte;
    int         erased_bit;
    int         out_byte;
    int         status;
    int         cases;
    codeword_t  c;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_check($sformatf("cannot open the vector file %s", path));
      return;
    end
    cases = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) begin
        break;
      end
      if (line.len() == 0 || line.substr(0, 0) == "#" || line.substr(0, 0) == "\n") begin
        continue;
      end
      if (line.substr(0, 0) == "E") begin
        break;
      end
      if (line.substr(0, 0) != "C") begin
        fail_check($sformatf("unparsed vector line: %s", line));
        continue;
      end
      code = $sscanf(line, "C %d %d %d %d", n, r, f, e);
      if (code != 4) begin
        fail_check($sformatf("unparsed case header: %s", line));
        break;
      end
      c = new();
      c.index = model.next_index;
      model.next_index = model.next_index + 1;
      c.length = n;
      c.parity = r;
      c.erasures = f;
      c.errors = e;
      c.from_file = 1'b1;
      c.last_in_cycle = -1;
      c.first_out_cycle = -1;
      c.missing = 1'b0;
      c.correctable = 1'b0;
      for (int t = 0; t < n; t++) begin
        code = $fgets(line, fd);
        code = $sscanf(line, "%h %d %h %h", in_byte, erased_bit, out_byte, status);
        if (code != 4) begin
          fail_check($sformatf("unparsed byte line: %s", line));
        end
        c.received[t] = 8'(in_byte);
        c.original[t] = 8'(in_byte);
        c.erased[t] = (erased_bit != 0);
        c.missing_byte[t] = 1'b0;
        c.expect_byte[t] = 8'(out_byte);
        c.expect_status[t] = 7'(status & 8'h7f);
        if ((status & 8'h81) != 8'h80) begin
          fail_check($sformatf("vector status %02h breaks the file format", status));
        end
      end
      c.drop = 1'b0;
      begin
        int flagged;
        flagged = 0;
        for (int t = 0; t < n; t++) begin
          flagged = flagged + int'(c.erased[t]);
        end
        c.drop = (flagged > r);
      end
      if (n != int'(length_set) || r != int'(parity_set) || !enable_set) begin
        while (source.size() > 0 || expected.size() > 0) begin
          @(posedge clk);
        end
        enable_set = 1'b0;
        repeat (3) @(posedge clk);
        length_set = 8'(n);
        parity_set = 5'(r);
        @(posedge clk);
        enable_set = 1'b1;
      end
      source.push_back(c);
      cases = cases + 1;
    end
    $fclose(fd);
    while (source.size() > 0 || expected.size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    $display("  %0d vector cases run", cases);
  endtask

  // Test plan
  typedef struct {
    int length;
    int parity;
    int count;
    int ready;
    int rate;
    int depth;
    bit flush;
    bit sustain;
    bit long_stall;
  } block_t;

  block_t plan [$];

  // Test sequence
  initial begin
    int    seed;
    int    blocks;
    string vectors;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = int'($urandom() % 1000000) + 1;
    end
    model = new(seed);
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 14;
    end
    $display("decoder unit test: SOLVER_MULTS=%0d seed=%0d", SOLVER_MULTS, seed);

    cycle = 0;
    failures = 0;
    out_position = 0;
    source_position = 0;
    max_latency = 0;
    ready_percent = 100;
    source_percent = 100;
    front_depth = 4;
    stall_from = 0;
    stall_until = 0;
    for (int d = 0; d < FRONT_MAX; d++) begin
      front_busy[d] = 1'b0;
      front_pipe[d] = '0;
    end
    reset_release = 1'b0;
    enable_set = 1'b0;
    length_set = 8'd64;
    parity_set = 5'd16;
    drive_valid = 1'b0;
    drive_byte = '0;
    drive_ready = 1'b0;
    rst_n = 1'b0;
    enable = 1'b0;
    cfg_length = 8'd64;
    cfg_parity = 5'd16;
    cw_valid = 1'b0;
    cw_data = 8'h00;
    cw_erased = 1'b0;
    cw_missing = 1'b0;
    cw_first = 1'b0;
    cw_last = 1'b0;
    out_ready = 1'b0;

    // Reset for 16 clocks; nothing may be offered or unknown
    repeat (16) @(posedge clk);
    if (cw_ready !== 1'b0 || out_valid !== 1'b0) begin
      fail_check("cw_ready or out_valid not low in reset");
    end
    reset_release = 1'b1;
    @(posedge clk);
    if ($isunknown({cw_ready, out_valid, out_data, ev_codeword, ev_corrected, ev_uncorrectable,
                    ev_byte_fixed, ev_erasure_drop})) begin
      fail_check("output unknown after reset");
    end

    // Fixed blocks first: sustained rate at N=64 and N=255, the shortest
    // codewords, R=0 and a long output stall; random blocks after them
    plan = '{
      '{64, 16, 24, 100, 100, 4, 0, 1, 0},
      '{255, 16, 6, 100, 100, 7, 0, 1, 0},
      '{32, 16, 16, 100, 100, 7, 0, 0, 0},
      '{32, 2, 12, 100, 60, 3, 0, 0, 0},
      '{80, 0, 8, 70, 100, 4, 0, 0, 0},
      '{48, 8, 12, 100, 100, FRONT_MAX, 0, 0, 1}
    };
    for (int b = 0; b < blocks; b++) begin
      block_t random_block;
      random_block.length = model.rand_range(32, 255);
      random_block.parity = 2 * model.rand_range(0, 8);
      random_block.count = model.rand_range(6, 16);
      random_block.ready = (model.rand_range(0, 2) == 0) ? 100 : model.rand_range(20, 95);
      random_block.rate = (model.rand_range(0, 1) == 0) ? 100 : model.rand_range(30, 95);
      random_block.depth = model.rand_range(1, FRONT_MAX);
      random_block.flush = (model.rand_range(0, 3) == 0);
      random_block.sustain = 1'b0;
      random_block.long_stall = 1'b0;
      plan.push_back(random_block);
    end

    foreach (plan[b]) begin
      $display("block: N=%0d R=%0d ready %0d%% rate %0d%% front depth %0d%s%s", plan[b].length,
               plan[b].parity, plan[b].ready, plan[b].rate, plan[b].depth,
               plan[b].flush ? ", flush" : "", plan[b].long_stall ? ", long output stall" : "");
      blocked_cycles = 0;
      output_bubbles = 0;
      output_bytes = 0;
      if (plan[b].long_stall) begin
        stall_from = cycle + 130;
        stall_until = cycle + 430;
      end
      run_block(plan[b].length, plan[b].parity, plan[b].count, plan[b].ready, plan[b].rate, plan[b].depth,
                plan[b].flush);
      if (plan[b].sustain) begin
        $display("  input blocked %0d clocks, output idle %0d clocks over %0d bytes", blocked_cycles,
                 output_bubbles, output_bytes);
        if (blocked_cycles != 0 || output_bubbles != 0) begin
          fail_check("one byte per clock not sustained");
        end
      end
    end

    // Vectors from the reference model, run from the repository root
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/rs_cases.txt";
    end
    begin
      $display("block: vectors from %s", vectors);
      ready_percent = 60;
      source_percent = 100;
      strict_latency = 1'b0;
      front_depth = 4;
      run_file(vectors);
    end

    // Event totals
    repeat (4) @(posedge clk);
    if (ev_codeword_count != expect_codeword_count) begin
      fail_check($sformatf("ev_codeword %0d, want %0d", ev_codeword_count, expect_codeword_count));
    end
    if (ev_corrected_count != expect_corrected_count) begin
      fail_check($sformatf("ev_corrected %0d, want %0d", ev_corrected_count, expect_corrected_count));
    end
    if (ev_uncorrectable_count != expect_uncorrectable_count) begin
      fail_check($sformatf("ev_uncorrectable %0d, want %0d", ev_uncorrectable_count, expect_uncorrectable_count));
    end
    if (ev_byte_fixed_count != expect_byte_fixed_count) begin
      fail_check($sformatf("ev_byte_fixed %0d, want %0d", ev_byte_fixed_count, expect_byte_fixed_count));
    end
    if (ev_erasure_drop_count < expect_drop_min || ev_erasure_drop_count > expect_drop_max) begin
      fail_check($sformatf("ev_erasure_drop %0d, want %0d to %0d", ev_erasure_drop_count, expect_drop_min,
                           expect_drop_max));
    end

    foreach (latency_table[key]) begin
      $display("latency %s: %0d clocks", key, latency_table[key]);
    end
    $display("codewords %0d: correctable %0d, uncorrectable %0d, erasures dropped %0d, from vectors %0d",
             checked, checked_correctable, checked_uncorrectable, checked_drop, checked_file);
    $display("events: codeword %0d corrected %0d uncorrectable %0d byte_fixed %0d erasure_drop %0d",
             ev_codeword_count, ev_corrected_count, ev_uncorrectable_count, ev_byte_fixed_count,
             ev_erasure_drop_count);
    $display("FIGURE decode_latency_cycles %0d", max_latency);
    if (failures == 0 && checked > 0) begin
      $display("%0d passed, 0 failed", checked);
    end else begin
      $display("%0d passed, %0d failed", checked, failures);
      $error("decoder unit test failed");
    end
    $finish;
  end

endmodule
