// Register file unit test

`timescale 1ns / 1ps

module tb_rsd_regs;

  localparam realtime CLK_HALF  = 4.3475;
  localparam realtime PCLK_HALF = 10.0;
  localparam int      RST_CYCLES  = 16;
  localparam int      PRST_CYCLES = 8;

  // Line configuration as the shadows hold it, enable in bit 0
  typedef logic [72:0] config_t;

  logic              clk;
  logic              pclk;
  logic              rst_n_raw;
  logic              presetn_raw;
  logic              rst_n;
  logic              presetn;
  logic              psel;
  logic              penable;
  logic              pwrite;
  logic [11:0]       paddr;
  logic [31:0]       pwdata;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic [3:0]        line_enable;
  logic [3:0][7:0]   line_ileave;
  logic [3:0][7:0]   line_depth;
  logic [3:0][7:0]   line_length;
  logic [3:0][4:0]   line_parity;
  logic [3:0][12:0]  line_delay;
  logic [3:0][1:0]   det_shift;
  logic [3:0][7:0]   det_margin;
  logic [3:0][11:0]  det_thresh;
  logic [3:0][7:0]   det_ref_init;
  logic [3:0][7:0]   events;

  int errors;
  realtime complete_time;
  int event_total [4][8];

  // Allowed whole states for the monitors
  config_t    allowed_config [3][4];
  int         allowed_config_count;
  logic [31:0] allowed_stat [3][4][8];
  int          allowed_stat_count;
  bit          config_monitor_on;
  bit          stat_monitor_on;

  rsd_rst_sync u_clk_rst (
    .clk        (clk),
    .rst_n      (rst_n_raw),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n)
  );

  rsd_rst_sync u_pclk_rst (
    .clk        (pclk),
    .rst_n      (presetn_raw),
    .test_mode  (1'b0),
    .rst_n_sync (presetn)
  );

  rsd_regs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .line_enable  (line_enable),
    .line_ileave  (line_ileave),
    .line_depth   (line_depth),
    .line_length  (line_length),
    .line_parity  (line_parity),
    .line_delay   (line_delay),
    .det_shift    (det_shift),
    .det_margin   (det_margin),
    .det_thresh   (det_thresh),
    .det_ref_init (det_ref_init),
    .events       (events)
  );

  // Clocks with a seed-dependent phase
  initial begin
    clk = 1'b0;
    #($urandom_range(0, 8000) / 1000.0);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  function automatic config_t shadow(int n);
    return {det_ref_init[n], det_thresh[n], det_margin[n], det_shift[n], line_delay[n],
            line_parity[n], line_length[n], line_depth[n], line_ileave[n], line_enable[n]};
  endfunction

  function automatic config_t config_default();
    return {8'd0, 12'd0, 8'd0, 2'd0, 13'd0, 5'd16, 8'd64, 8'd1, 8'd1, 1'b0};
  endfunction

  function automatic config_t config_random(bit enable);
    config_t value;
    value = {$urandom, $urandom, $urandom};
    value[0] = enable;
    return value;
  endfunction

  function automatic logic [31:0] word_line_cfg(config_t value);
    return {value[24:17], value[16:9], value[8:1], 7'd0, value[0]};
  endfunction

  function automatic logic [31:0] word_line_cfg2(config_t value);
    return {3'd0, value[42:30], 11'd0, value[29:25]};
  endfunction

  function automatic logic [31:0] word_det_cfg(config_t value);
    return {4'd0, value[64:53], value[52:45], 6'd0, value[44:43]};
  endfunction

  function automatic logic [31:0] word_det_init(config_t value);
    return {24'd0, value[72:65]};
  endfunction

  function automatic logic [11:0] line_address(int n, int offset);
    return 12'h100 + 12'(n * 'h40) + 12'(offset);
  endfunction

  // APB access, setup then access phase, waiting on pready
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;

    // Sample the response at the edge, as a master does
    @(posedge pclk);
    while (!pready) begin
      @(posedge pclk);
    end
    read_data     = prdata;
    error         = pslverr;
    complete_time = $realtime;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb(1'b1, address, data, unused, error);
    if (error) begin
      $error("write %h: unexpected pslverr", address);
      errors++;
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    apb(1'b0, address, 32'd0, value, error);
    if (error || value !== expected) begin
      $error("read %h: got %h err %b, expected %h", address, value, error, expected);
      errors++;
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb(1'b0, address, 32'd0, value, error);
    if (error) begin
      $error("read %h: unexpected pslverr", address);
      errors++;
    end
  endtask

  task automatic program_line(int n, config_t value);
    write_ok(line_address(n, 'h00), word_line_cfg(value));
    write_ok(line_address(n, 'h04), word_line_cfg2(value));
    write_ok(line_address(n, 'h08), word_det_cfg(value));
    write_ok(line_address(n, 'h0C), word_det_init(value));
  endtask

  task automatic wait_idle(input logic [11:0] address);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'd1;
    while (value[0]) begin
      read_value(address, value);
      polls++;
      if (polls > 200) begin
        $error("register %h stays busy", address);
        errors++;
        return;
      end
    end
  endtask

  task automatic apply_and_wait();
    write_ok(12'h004, 32'h1);
    wait_idle(12'h004);
  endtask

  task automatic check_shadows(config_t expected [4], string label);
    for (int n = 0; n < 4; n++) begin
      if (shadow(n) !== expected[n]) begin
        $error("%s: line %0d shadow %h, expected %h", label, n, shadow(n), expected[n]);
        errors++;
      end
    end
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Events on the clk side, counted as driven
  task automatic pulse_events(int n, int k, int count);
    repeat (count) begin
      @(posedge clk);
      #0.5;
      events[n][k] = 1'b1;
      event_total[n][k]++;
      @(posedge clk);
      #0.5;
      events[n][k] = 1'b0;
    end
  endtask

  task automatic read_stats(output logic [31:0] value [4][8]);
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 8; k++) begin
        read_value(line_address(n, 'h10 + 4 * k), value[n][k]);
      end
    end
  endtask

  task automatic snapshot_and_wait(bit clear);
    write_ok(12'h008, {30'd0, clear, 1'b1});
    wait_idle(12'h008);
  endtask

  task automatic reset_clk();
    @(posedge clk);
    #1.3;
    rst_n_raw = 1'b0;
    clk_cycles(RST_CYCLES);
    #1.3;
    rst_n_raw = 1'b1;
  endtask

  task automatic reset_pclk();
    @(posedge pclk);
    #3.1;
    presetn_raw = 1'b0;
    pclk_cycles(PRST_CYCLES);
    #3.1;
    presetn_raw = 1'b1;
  endtask

  // Deposit a counter value through the hierarchy
  logic [31:0] deposit_value;
  int          deposit_line;
  int          deposit_index;
  event        deposit_event;

  for (genvar n = 0; n < 4; n++) begin : g_deposit
    for (genvar k = 0; k < 8; k++) begin : g_counter
      always @(deposit_event) begin
        if (deposit_line == n && deposit_index == k) begin
          dut.g_line_counter[n].g_counter[k].count_q = deposit_value;
        end
      end
    end
  end

  task automatic deposit(int n, int k, logic [31:0] value);
    @(negedge clk);
    deposit_line  = n;
    deposit_index = k;
    deposit_value = value;
    -> deposit_event;
    #0.1;
  endtask

  // No port takes an APB transfer in reset
  always @(posedge pclk) begin
    if (!presetn && pready !== 1'b0) begin
      $error("pready high in reset");
      errors++;
    end
  end

  // Shadows only ever hold one whole allowed configuration
  always @(posedge clk) begin
    if (config_monitor_on) begin
      bit found;
      found = 1'b0;
      for (int a = 0; a < allowed_config_count; a++) begin
        bit same;
        same = 1'b1;
        for (int n = 0; n < 4; n++) begin
          if (shadow(n) !== allowed_config[a][n]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        $error("shadows hold a mixed configuration at %0t", $realtime);
        errors++;
      end
    end
  end

  // Readable statistics only ever hold one whole allowed snapshot
  always @(posedge pclk) begin
    if (stat_monitor_on) begin
      bit found;
      found = 1'b0;
      for (int a = 0; a < allowed_stat_count; a++) begin
        bit same;
        same = 1'b1;
        for (int n = 0; n < 4; n++) begin
          for (int k = 0; k < 8; k++) begin
            if (dut.stat[n][k] !== allowed_stat[a][n][k]) begin
              same = 1'b0;
            end
          end
        end
        if (same) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        $error("statistics hold a mixed snapshot at %0t", $realtime);
        errors++;
      end
    end
  end

  // Tests

  task automatic test_reset_values();
    config_t expected [4];
    $display("regs: reset values");
    read_expect(12'h000, 32'h5253_4401);
    read_expect(12'h004, 32'd0);
    read_expect(12'h008, 32'd0);
    for (int n = 0; n < 4; n++) begin
      expected[n] = config_default();
      read_expect(line_address(n, 'h00), 32'h4001_0100);
      read_expect(line_address(n, 'h04), 32'h0000_0010);
      read_expect(line_address(n, 'h08), 32'd0);
      read_expect(line_address(n, 'h0C), 32'd0);
      for (int k = 0; k < 8; k++) begin
        read_expect(line_address(n, 'h10 + 4 * k), 32'd0);
      end
    end
    check_shadows(expected, "reset");
  endtask

  task automatic test_fields();
    $display("regs: register fields");
    for (int n = 0; n < 4; n++) begin
      write_ok(line_address(n, 'h00), 32'hFFFF_FFFF);
      write_ok(line_address(n, 'h04), 32'hFFFF_FFFF);
      write_ok(line_address(n, 'h08), 32'hFFFF_FFFF);
      write_ok(line_address(n, 'h0C), 32'hFFFF_FFFF);
      read_expect(line_address(n, 'h00), 32'hFFFF_FF01);
      read_expect(line_address(n, 'h04), 32'h1FFF_001F);
      read_expect(line_address(n, 'h08), 32'h0FFF_FF03);
      read_expect(line_address(n, 'h0C), 32'h0000_00FF);
      write_ok(line_address(n, 'h00), 32'h0);
      write_ok(line_address(n, 'h04), 32'h0);
      write_ok(line_address(n, 'h08), 32'h0);
      write_ok(line_address(n, 'h0C), 32'h0);
      read_expect(line_address(n, 'h00), 32'h0);
      read_expect(line_address(n, 'h04), 32'h0);
      read_expect(line_address(n, 'h08), 32'h0);
      read_expect(line_address(n, 'h0C), 32'h0);
    end
  endtask

  task automatic test_errors();
    logic [11:0] bad [10] = '{12'h00C, 12'h0FC, 12'h130, 12'h13C, 12'h1F0, 12'h200, 12'hFFC, 12'h001, 12'h102, 12'h143};
    logic [31:0] value;
    logic error;
    $display("regs: pslverr and read-only writes");
    write_ok(line_address(0, 'h00), 32'h1122_3300);
    for (int i = 0; i < 10; i++) begin
      apb(1'b0, bad[i], 32'd0, value, error);
      if (error !== 1'b1 || value !== 32'd0) begin
        $error("read %h: err %b data %h, expected pslverr and 0", bad[i], error, value);
        errors++;
      end
      apb(1'b1, bad[i], 32'hFFFF_FFFF, value, error);
      if (error !== 1'b1) begin
        $error("write %h: no pslverr", bad[i]);
        errors++;
      end
    end
    // An unaligned write near LINE_CFG must not land
    apb(1'b1, 12'h101, 32'hFFFF_FFFF, value, error);
    read_expect(line_address(0, 'h00), 32'h1122_3300);
    write_ok(12'h000, 32'hFFFF_FFFF);
    read_expect(12'h000, 32'h5253_4401);
    write_ok(line_address(2, 'h14), 32'hFFFF_FFFF);
    read_expect(line_address(2, 'h14), 32'd0);
    write_ok(12'h004, 32'h0);
    read_expect(12'h004, 32'h0);
    write_ok(12'h008, 32'h2);
    read_expect(12'h008, 32'h0);
  endtask

  task automatic test_apply();
    config_t first [4];
    config_t second [4];
    config_t expected [4];
    $display("regs: apply");
    for (int n = 0; n < 4; n++) begin
      first[n] = config_random(n != 3);
      program_line(n, first[n]);
    end
    apply_and_wait();
    check_shadows(first, "apply from defaults");

    // A running line keeps its configuration, a stopped or stopping one takes the new one
    second[0] = config_random(1'b1);
    second[1] = config_random(1'b0);
    second[2] = config_random(1'b1);
    second[3] = config_random(1'b1);
    for (int n = 0; n < 4; n++) begin
      program_line(n, second[n]);
    end
    apply_and_wait();
    expected[0] = first[0];
    expected[1] = second[1];
    expected[2] = first[2];
    expected[3] = second[3];
    check_shadows(expected, "apply to running lines");

    // A write while busy is ignored
    write_ok(12'h004, 32'h1);
    write_ok(12'h004, 32'h1);
    read_expect(12'h004, 32'h1);
    wait_idle(12'h004);

    for (int n = 0; n < 4; n++) begin
      program_line(n, config_default());
    end
    apply_and_wait();
    apply_and_wait();
    for (int n = 0; n < 4; n++) begin
      expected[n] = config_default();
    end
    check_shadows(expected, "apply of defaults");
  endtask

  task automatic test_snapshot();
    logic [31:0] value [4][8];
    $display("regs: snapshot");
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 8; k++) begin
        pulse_events(n, k, 1 + k + 8 * n);
      end
    end
    snapshot_and_wait(1'b0);
    read_stats(value);
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 8; k++) begin
        if (value[n][k] !== 32'(1 + k + 8 * n)) begin
          $error("snapshot line %0d counter %0d: %0d", n, k, value[n][k]);
          errors++;
        end
      end
    end

    // Clear while copying, then the next snapshot starts from zero
    snapshot_and_wait(1'b1);
    read_expect(line_address(3, 'h2C), 32'd32);
    pulse_events(1, 2, 3);
    snapshot_and_wait(1'b0);
    read_expect(line_address(1, 'h18), 32'd3);
    read_expect(line_address(3, 'h2C), 32'd0);
    snapshot_and_wait(1'b1);
  endtask

  // Random events while snapshots clear: nothing is lost or counted twice
  task automatic test_conservation();
    int  seen [4][8];
    logic [31:0] value [4][8];
    bit  running;
    $display("regs: conservation with clearing snapshots");
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 8; k++) begin
        seen[n][k] = 0;
        event_total[n][k] = 0;
      end
    end
    running = 1'b1;
    fork
      begin
        while (running) begin
          @(posedge clk);
          #0.5;
          for (int n = 0; n < 4; n++) begin
            for (int k = 0; k < 8; k++) begin
              events[n][k] = ($urandom_range(0, 2) == 0);
              if (events[n][k]) begin
                event_total[n][k]++;
              end
            end
          end
        end
        @(posedge clk);
        #0.5;
        events = '0;
      end
      begin
        repeat (6) begin
          pclk_cycles($urandom_range(3, 40));
          snapshot_and_wait(1'b1);
          read_stats(value);
          for (int n = 0; n < 4; n++) begin
            for (int k = 0; k < 8; k++) begin
              seen[n][k] += value[n][k];
            end
          end
        end
        running = 1'b0;
      end
    join
    clk_cycles(4);
    snapshot_and_wait(1'b1);
    read_stats(value);
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 8; k++) begin
        seen[n][k] += value[n][k];
        if (seen[n][k] != event_total[n][k]) begin
          $error("line %0d counter %0d: %0d counted, %0d events", n, k, seen[n][k], event_total[n][k]);
          errors++;
        end
      end
    end
  endtask

  task automatic test_saturation();
    $display("regs: saturation");
    deposit(2, 5, 32'hFFFF_FFFD);
    pulse_events(2, 5, 5);
    snapshot_and_wait(1'b1);
    read_expect(line_address(2, 'h24), 32'hFFFF_FFFF);
  endtask

  // First cycle after each reset ends
  task automatic test_first_cycle();
    logic [31:0] value;
    logic error;
    $display("regs: access in the first cycle after reset");
    write_ok(line_address(1, 'h0C), 32'h5A);
    fork
      reset_pclk();
    join_none
    @(negedge presetn);
    @(posedge presetn);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = line_address(1, 'h04);
    @(posedge pclk);
    #1;
    penable = 1'b1;
    if (pready !== 1'b1 || prdata !== 32'h10 || pslverr !== 1'b0) begin
      $error("first access after presetn: pready %b data %h err %b", pready, prdata, pslverr);
      errors++;
    end
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    read_expect(line_address(1, 'h0C), 32'h0);

    // An access that starts in reset completes after it
    fork
      reset_pclk();
    join_none
    @(negedge presetn);
    apb(1'b1, line_address(1, 'h0C), 32'h77, value, error);
    if (error) begin
      $error("write across presetn: pslverr");
      errors++;
    end
    read_expect(line_address(1, 'h0C), 32'h77);
    write_ok(line_address(1, 'h0C), 32'h0);

    // An event in the first clk cycle after rst_n counts
    snapshot_and_wait(1'b1);
    fork
      reset_clk();
    join_none
    @(negedge rst_n);
    @(posedge rst_n);
    #0.5;
    events[0][1] = 1'b1;
    @(posedge clk);
    #0.5;
    events[0][1] = 1'b0;
    clk_cycles(2);
    snapshot_and_wait(1'b1);
    read_expect(line_address(0, 'h14), 32'd1);
  endtask

  // Assert the chosen resets together, each for its minimum length
  task automatic pulse_resets(bit core, bit apb, output bit apply_pending, output bit snap_pending);
    apply_pending = 1'b0;
    snap_pending  = 1'b0;
    fork
      if (core) begin
        rst_n_raw = 1'b0;
        #(RST_CYCLES * 2 * CLK_HALF);
        rst_n_raw = 1'b1;
        apply_pending = dut.apply_req;
        snap_pending  = dut.snap_req;
      end
      if (apb) begin
        presetn_raw = 1'b0;
        #(PRST_CYCLES * 2 * PCLK_HALF);
        presetn_raw = 1'b1;
      end
    join
  endtask

  // Apply with a reset asserted at every clk step of the transfer
  task automatic test_apply_reset(bit core, bit apb);
    config_t old_config [4];
    config_t new_config [4];
    config_t expected [4];
    bit      is_old;
    bit      is_new;
    bit      is_default;
    bit      apply_pending;
    bit      snap_pending;
    realtime write_end;
    realtime reset_start;
    int      count_old;
    int      count_new;
    int      count_default;
    count_old = 0;
    count_new = 0;
    count_default = 0;
    $display("regs: apply with %s in each cycle", core ? (apb ? "both resets" : "rst_n") : "presetn");
    for (int step = 0; step < 34; step++) begin
      // Start from a known configuration
      config_monitor_on = 1'b0;
      for (int n = 0; n < 4; n++) begin
        old_config[n] = config_random(1'b0);
        program_line(n, old_config[n]);
      end
      apply_and_wait();
      for (int n = 0; n < 4; n++) begin
        new_config[n] = config_random(n[0]);
        program_line(n, new_config[n]);
      end
      allowed_config[0] = old_config;
      allowed_config[1] = new_config;
      for (int n = 0; n < 4; n++) begin
        allowed_config[2][n] = config_default();
      end
      allowed_config_count = 3;
      config_monitor_on = 1'b1;

      fork
        begin
          write_ok(12'h004, 32'h1);
          write_end = complete_time;
        end
        begin
          @(posedge pclk);
          #($urandom_range(0, 8000) / 1000.0);
          #(step * 2 * CLK_HALF);
          reset_start = $realtime;
          pulse_resets(core, apb, apply_pending, snap_pending);
        end
      join
      pclk_cycles(8);
      clk_cycles(8);
      wait_idle(12'h004);
      clk_cycles(4);
      config_monitor_on = 1'b0;

      is_old = 1'b1;
      is_new = 1'b1;
      is_default = 1'b1;
      for (int n = 0; n < 4; n++) begin
        if (shadow(n) !== old_config[n]) begin
          is_old = 1'b0;
        end
        if (shadow(n) !== new_config[n]) begin
          is_new = 1'b0;
        end
        if (shadow(n) !== config_default()) begin
          is_default = 1'b0;
        end
      end
      count_old += is_old;
      count_new += is_new;
      count_default += is_default;

      // A presetn that meets the APPLY write itself lets the write land
      // after the reset, with the register defaults
      if (core && apb) begin
        if (!is_default) begin
          $error("step %0d: configuration not default after both resets", step);
          errors++;
        end
      end else if (core) begin
        if (!(is_default || is_new) || (apply_pending && !is_new)) begin
          $error("step %0d: rst_n left neither defaults nor the pending new configuration", step);
          errors++;
        end
      end else if (write_end < reset_start) begin
        if (!(is_old || is_new)) begin
          $error("step %0d: presetn left neither old nor new configuration", step);
          errors++;
        end
      end else if (!is_default) begin
        $error("step %0d: an APPLY written across presetn did not take the defaults", step);
        errors++;
      end

      // The handshake still works afterwards
      for (int n = 0; n < 4; n++) begin
        expected[n] = config_random(1'b0);
        program_line(n, expected[n]);
      end
      apply_and_wait();
      check_shadows(expected, $sformatf("apply after reset step %0d", step));
    end
    $display("regs:   outcomes old %0d, new %0d, defaults %0d", count_old, count_new, count_default);
  endtask

  // Snapshot with a reset asserted at every clk step of the transfer
  task automatic test_snapshot_reset(bit core, bit apb, bit clear);
    logic [31:0] older [4][8];
    logic [31:0] newer [4][8];
    logic [31:0] zero [4][8];
    logic [31:0] value [4][8];
    bit          same_newer;
    bit          same_zero;
    bit          apply_pending;
    bit          snap_pending;
    realtime     write_end;
    realtime     reset_start;
    int          count_newer;
    int          count_zero;
    count_newer = 0;
    count_zero = 0;
    $display("regs: snapshot%s with %s in each cycle", clear ? " and clear" : "",
             core ? (apb ? "both resets" : "rst_n") : "presetn");
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 8; k++) begin
        zero[n][k] = 32'd0;
      end
    end
    for (int step = 0; step < 34; step++) begin
      // Readable registers hold an older snapshot, counters a newer count
      stat_monitor_on = 1'b0;
      snapshot_and_wait(1'b1);
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 8; k++) begin
          deposit(n, k, 32'(100 + step + 8 * n + k));
        end
      end
      snapshot_and_wait(1'b0);
      read_stats(older);
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 8; k++) begin
          deposit(n, k, 32'(5000 + 3 * step + 8 * n + k));
          newer[n][k] = 32'(5000 + 3 * step + 8 * n + k);
        end
      end
      allowed_stat[0] = older;
      allowed_stat[1] = newer;
      allowed_stat[2] = zero;
      allowed_stat_count = 3;
      stat_monitor_on = 1'b1;

      fork
        begin
          write_ok(12'h008, {30'd0, clear, 1'b1});
          write_end = complete_time;
        end
        begin
          @(posedge pclk);
          #($urandom_range(0, 8000) / 1000.0);
          #(step * 2 * CLK_HALF);
          reset_start = $realtime;
          pulse_resets(core, apb, apply_pending, snap_pending);
        end
      join
      pclk_cycles(8);
      clk_cycles(8);
      wait_idle(12'h008);
      pclk_cycles(4);
      stat_monitor_on = 1'b0;

      read_stats(value);
      same_newer = 1'b1;
      same_zero  = 1'b1;
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 8; k++) begin
          if (value[n][k] !== newer[n][k]) begin
            same_newer = 1'b0;
          end
          if (value[n][k] !== 32'd0) begin
            same_zero = 1'b0;
          end
        end
      end
      count_newer += same_newer;
      count_zero += same_zero;

      // A presetn clears the readable registers. A SNAP write that meets the
      // presetn lands after it and copies the new count.
      if (apb && !core && write_end > reset_start) begin
        if (!same_newer) begin
          $error("step %0d: SNAP written across presetn did not copy the counters", step);
          errors++;
        end
      end else if (apb) begin
        if (!same_zero) begin
          $error("step %0d: statistics not zero after presetn", step);
          errors++;
        end
      end else if (!(same_newer || same_zero) || (snap_pending && !same_zero)) begin
        $error("step %0d: rst_n left neither the new snapshot nor one served again", step);
        errors++;
      end

      // Counters are zero after rst_n, else kept or, with clear, cleared whole
      snapshot_and_wait(1'b0);
      read_stats(value);
      same_newer = 1'b1;
      same_zero  = 1'b1;
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 8; k++) begin
          if (value[n][k] !== newer[n][k]) begin
            same_newer = 1'b0;
          end
          if (value[n][k] !== 32'd0) begin
            same_zero = 1'b0;
          end
        end
      end
      if (core) begin
        if (!same_zero) begin
          $error("step %0d: counters not cleared by rst_n", step);
          errors++;
        end
      end else if (clear ? !(same_zero || same_newer) : !same_newer) begin
        $error("step %0d: counters neither kept nor cleared whole", step);
        errors++;
      end
    end
    $display("regs:   outcomes new snapshot %0d, zero %0d", count_newer, count_zero);
  endtask

  initial begin
    errors = 0;
    config_monitor_on = 1'b0;
    stat_monitor_on = 1'b0;
    allowed_config_count = 0;
    allowed_stat_count = 0;
    rst_n_raw = 1'b1;
    presetn_raw = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    events = '0;
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 8; k++) begin
        event_total[n][k] = 0;
      end
    end
    // Start with the resets released so that asserting them is an edge in every simulator
    pclk_cycles(4);
    rst_n_raw = 1'b0;
    presetn_raw = 1'b0;
    pclk_cycles(PRST_CYCLES);
    presetn_raw = 1'b1;
    clk_cycles(RST_CYCLES);
    rst_n_raw = 1'b1;
    clk_cycles(4);

    test_reset_values();
    test_fields();
    test_errors();
    test_apply();
    test_snapshot();
    test_conservation();
    test_saturation();
    test_first_cycle();
    test_apply_reset(1'b0, 1'b1);
    test_apply_reset(1'b1, 1'b0);
    test_apply_reset(1'b1, 1'b1);
    test_snapshot_reset(1'b0, 1'b1, 1'b0);
    test_snapshot_reset(1'b1, 1'b0, 1'b0);
    test_snapshot_reset(1'b0, 1'b1, 1'b1);
    test_snapshot_reset(1'b1, 1'b0, 1'b1);
    test_snapshot_reset(1'b1, 1'b1, 1'b1);

    if (errors == 0) begin
      $display("regs: PASS");
    end else begin
      $display("regs: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
