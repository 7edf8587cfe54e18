// Key-equation solver

module rsd_kes #(
  parameter int SOLVER_MULTS = 34
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         enable,
  input  logic [7:0]   cfg_length,
  input  logic [4:0]   cfg_parity,
  input  logic         hold_valid,
  input  logic [7:0]   hold_syndrome,
  input  logic [7:0]   hold_position,
  input  logic [4:0]   hold_erasures,
  input  logic         hold_missing,
  output logic         syndrome_shift,
  output logic         position_shift,
  output logic         hold_release,
  output logic         result_valid,
  output logic [135:0] result_locator,
  output logic [127:0] result_evaluator,
  output logic [4:0]   result_length,
  output logic         result_failure,
  output logic         result_missing,
  input  logic         result_take,
  output logic         erasure_drop
);

  // Two clocks per step when the update multipliers are shared
  localparam bit HALF_RATE = (SOLVER_MULTS == 34);

  typedef enum logic [1:0] {
    IDLE,
    ITERATE,
    EVALUATE,
    DONE
  } state_t;

  state_t     state;
  logic [3:0] round;
  logic       phase;

  logic [7:0] psi [17];
  logic [7:0] bpoly [17];
  logic [7:0] window [16];
  logic [7:0] gamma;
  logic [4:0] length;
  logic [7:0] scale;
  logic [4:0] erasures;
  logic       missing;

  logic [7:0] shorten;
  logic [3:0] shorten_step;
  logic       shorten_ready;

  logic       start;
  logic       iterate;
  logic       evaluate;
  logic       round_end;
  logic       erasure_step;
  logic       bm_step;
  logic       update;
  logic       window_shift;
  logic       length_ok;
  logic       change;
  logic       drop;
  logic [4:0] erasures_kept;

  logic [7:0] discrepancy_sum;
  logic [7:0] discrepancy;
  logic [7:0] evaluator_low;
  logic [7:0] psi_update [17];
  logic [7:0] bpoly_update [17];
  logic [7:0] window_above [17];

  // Shortening factor alpha^-(N-1), by square and multiply from the top bit
  logic [7:0] exponent;
  logic [7:0] shorten_square;
  logic [7:0] shorten_scaled;
  logic       shorten_clk;

  assign exponent = cfg_length - 8'd1;
  assign shorten_ready = (shorten_step == 4'd8);

  rsd_gf_sqr u_shorten_square (
    .a (shorten),
    .y (shorten_square)
  );

  rsd_gf_cmul #(.POWER(254)) u_shorten_scale (
    .a (shorten_square),
    .y (shorten_scaled)
  );

  rsd_cg u_shorten_cg (
    .clk     (clk),
    .enable  (~enable | ~shorten_ready),
    .test_en (test_mode),
    .gclk    (shorten_clk)
  );

  always_ff @(posedge shorten_clk or negedge rst_n) begin
    if (!rst_n) begin
      shorten <= 8'h01;
      shorten_step <= 4'd0;
    end else if (!enable) begin
      shorten <= 8'h01;
      shorten_step <= 4'd0;
    end else begin
      shorten <= exponent[3'd7 - shorten_step[2:0]] ? shorten_scaled : shorten_square;
      shorten_step <= shorten_step + 4'd1;
    end
  end

  // Step control
  assign iterate = (state == ITERATE);
  assign evaluate = (state == EVALUATE);
  assign result_valid = (state == DONE);
  assign start = enable & hold_valid & shorten_ready & ((state == IDLE) | (result_valid & result_take));
  assign round_end = HALF_RATE ? phase : 1'b1;
  assign update = (erasure_step | bm_step) & round_end;
  assign window_shift = iterate & round_end & (round != 4'd15);
  assign length_ok = ({length, 1'b0} <= ({2'b00, round} + {1'b0, erasures}));

  assign drop = (hold_erasures > cfg_parity);
  assign erasures_kept = drop ? 5'd0 : hold_erasures;

  assign syndrome_shift = start | window_shift;
  assign position_shift = erasure_step & round_end;
  assign hold_release = iterate & round_end & (round == 4'd15);

  // The kind of each step is decided a clock ahead, so the selects that fan
  // out to every multiplier come straight from registers
  logic [3:0] round_next;
  logic       erasure_next;
  logic       bm_next;

  assign round_next = round + 4'd1;
  assign erasure_next = ({1'b0, round_next} < erasures);
  assign bm_next = ~erasure_next & ({1'b0, round_next} < cfg_parity);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      round <= 4'd0;
      phase <= 1'b0;
      erasure_step <= 1'b0;
      bm_step <= 1'b0;
      erasure_drop <= 1'b0;
    end else if (!enable) begin
      state <= IDLE;
      round <= 4'd0;
      phase <= 1'b0;
      erasure_step <= 1'b0;
      bm_step <= 1'b0;
      erasure_drop <= 1'b0;
    end else begin
      erasure_drop <= start & drop;
      if (start) begin
        state <= ITERATE;
        round <= 4'd0;
        phase <= 1'b0;
        erasure_step <= (erasures_kept != 5'd0);
        bm_step <= (erasures_kept == 5'd0) & (cfg_parity != 5'd0);
      end else if (iterate) begin
        phase <= HALF_RATE & ~phase;
        if (round_end) begin
          round <= round_next;
          erasure_step <= erasure_next & (round != 4'd15);
          bm_step <= bm_next & (round != 4'd15);
          if (round == 4'd15) begin
            state <= EVALUATE;
          end
        end
      end else if (evaluate) begin
        round <= round + 4'd1;
        if (round == 4'd7) begin
          state <= DONE;
          round <= 4'd0;
        end
      end else if (result_valid && result_take) begin
        state <= IDLE;
      end
    end
  end

  // Window of scaled syndromes, W_i = T_(r-i); W_16 is always zero
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      window_above[i] = (i < 15) ? window[i+1] : 8'h00;
    end
    window_above[16] = 8'h00;
  end

  // Scaled syndrome feed T_j = S_j * alpha^(-(N-1)j)
  logic [7:0] feed;
  logic [7:0] scale_next;

  rsd_gf_mul u_feed (
    .a (scale),
    .b (hold_syndrome),
    .y (feed)
  );

  rsd_gf_mul u_scale_step (
    .a (shorten),
    .b (scale),
    .y (scale_next)
  );

  // Solver datapath
  if (HALF_RATE) begin : g_half_rate

    logic [7:0] factor [17];
    logic [7:0] product [17];
    logic [7:0] operand [17];
    logic [7:0] multiplier [17];
    logic [7:0] product_shared [17];
    logic [7:0] window_padded [17];
    logic [7:0] delta_held;
    logic       change_held;
    logic       delta_clk;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        window_padded[i] = window[i];
      end
      window_padded[16] = 8'h00;
    end

    // Discrepancy in the first clock, gamma*Psi in the second
    for (genvar i = 0; i < 17; i++) begin : g_first
      always_comb begin
        if (erasure_step) begin
          factor[i] = hold_position;
        end else if (bm_step && phase) begin
          factor[i] = gamma;
        end else begin
          factor[i] = window_padded[i];
        end
      end
      rsd_gf_mul u_mul (
        .a (factor[i]),
        .b (psi[i]),
        .y (product[i])
      );
    end

    always_comb begin
      discrepancy_sum = 8'h00;
      for (int i = 0; i < 16; i++) begin
        discrepancy_sum = discrepancy_sum ^ product[i];
      end
    end

    rsd_cg u_delta_cg (
      .clk     (clk),
      .enable  (bm_step & ~phase),
      .test_en (test_mode),
      .gclk    (delta_clk)
    );

    always_ff @(posedge delta_clk) begin
      delta_held <= discrepancy_sum;
      change_held <= (discrepancy_sum != 8'h00) & length_ok;
    end

    // Delta*B in the second clock, S*Psi for the evaluator afterwards
    for (genvar i = 0; i < 17; i++) begin : g_second
      assign operand[i] = evaluate ? psi[i] : ((i > 0) ? bpoly[(i > 0) ? i-1 : 0] : 8'h00);
      assign multiplier[i] = evaluate ? window_above[i] : delta_held;
      rsd_gf_mul u_mul (
        .a (multiplier[i]),
        .b (operand[i]),
        .y (product_shared[i])
      );
    end

    always_comb begin
      evaluator_low = 8'h00;
      for (int i = 0; i < 17; i++) begin
        evaluator_low = evaluator_low ^ product_shared[i];
      end
    end

    always_comb begin
      psi_update[0] = start ? 8'h01 : (erasure_step ? psi[0] : (product[0] ^ product_shared[0]));
      bpoly_update[0] = erasure_step ? psi[0] : (change_held ? psi[0] : 8'h00);
      for (int i = 1; i < 17; i++) begin
        psi_update[i] = start ? 8'h00 : (erasure_step ? (psi[i] ^ product[i-1]) : (product[i] ^ product_shared[i]));
        bpoly_update[i] = erasure_step ? (psi[i] ^ product[i-1]) : (change_held ? psi[i] : bpoly[i-1]);
      end
    end

    assign change = change_held;
    assign discrepancy = delta_held;

  end else begin : g_full_rate

    logic [127:0] psi_low;
    logic [127:0] window_all;
    logic [7:0]   factor [17];
    logic [7:0]   product_scaled [17];
    logic [7:0]   bpoly_gated [17];
    logic [7:0]   product_update [17];
    logic [7:0]   psi_base [17];

    // Discrepancy over 16 terms; W_16 is zero so Psi_16 takes no part
    always_comb begin
      for (int i = 0; i < 16; i++) begin
        psi_low[8*i +: 8] = psi[i];
        window_all[8*i +: 8] = window[i];
      end
    end

    rsd_gf_dot #(
      .TERMS (16)
    ) u_discrepancy (
      .a (psi_low),
      .b (window_all),
      .y (discrepancy_sum)
    );

    // gamma*Psi, erasure factor X*Psi, or S*Psi for the evaluator
    for (genvar i = 0; i < 17; i++) begin : g_scaled
      always_comb begin
        if (evaluate) begin
          factor[i] = window_above[i];
        end else if (erasure_step) begin
          factor[i] = hold_position;
        end else begin
          factor[i] = gamma;
        end
      end
      rsd_gf_mul u_mul (
        .a (factor[i]),
        .b (psi[i]),
        .y (product_scaled[i])
      );
    end

    always_comb begin
      evaluator_low = 8'h00;
      for (int i = 0; i < 17; i++) begin
        evaluator_low = evaluator_low ^ product_scaled[i];
      end
    end

    // Delta*x*B, the broadcast that sets the clock. B is zeroed outside a
    // Berlekamp-Massey step, so the product enters the locator through its
    // last XOR and no select follows it.
    assign bpoly_gated[0] = 8'h00;
    assign product_update[0] = 8'h00;

    for (genvar i = 1; i < 17; i++) begin : g_update
      assign bpoly_gated[i] = bm_step ? bpoly[i-1] : 8'h00;
      rsd_gf_mul u_mul (
        .a (discrepancy_sum),
        .b (bpoly_gated[i]),
        .y (product_update[i])
      );
    end

    assign change = (discrepancy_sum != 8'h00) & length_ok;
    assign discrepancy = discrepancy_sum;

    always_comb begin
      psi_base[0] = erasure_step ? psi[0] : product_scaled[0];
      for (int i = 1; i < 17; i++) begin
        psi_base[i] = erasure_step ? (psi[i] ^ product_scaled[i-1]) : product_scaled[i];
      end
    end

    always_comb begin
      bpoly_update[0] = erasure_step ? psi[0] : (change ? psi[0] : 8'h00);
      for (int i = 0; i < 17; i++) begin
        psi_update[i] = (start ? ((i == 0) ? 8'h01 : 8'h00) : psi_base[i]) ^ product_update[i];
      end
      for (int i = 1; i < 17; i++) begin
        bpoly_update[i] = erasure_step ? (psi[i] ^ product_scaled[i-1]) : (change ? psi[i] : bpoly[i-1]);
      end
    end

  end

  // Evaluator coefficients 15-2c and 14-2c, zero at and above R
  logic [7:0] evaluator_high_kept;
  logic [7:0] evaluator_low_kept;
  logic [4:0] index_high;
  logic [4:0] index_low;

  assign index_high = 5'd15 - {1'b0, round[2:0], 1'b0};
  assign index_low = 5'd14 - {1'b0, round[2:0], 1'b0};
  assign evaluator_high_kept = (index_high < cfg_parity) ? discrepancy_sum : 8'h00;
  assign evaluator_low_kept = (index_low < cfg_parity) ? evaluator_low : 8'h00;

  // Locator, set to 1 at the start of a codeword
  logic psi_clk;

  rsd_cg u_psi_cg (
    .clk     (clk),
    .enable  (start | update),
    .test_en (test_mode),
    .gclk    (psi_clk)
  );

  always_ff @(posedge psi_clk) begin
    for (int i = 0; i < 17; i++) begin
      psi[i] <= psi_update[i];
    end
  end

  // Correction polynomial, then the evaluator shifted in from the bottom
  logic bpoly_clk;

  rsd_cg u_bpoly_cg (
    .clk     (clk),
    .enable  (start | update | evaluate),
    .test_en (test_mode),
    .gclk    (bpoly_clk)
  );

  always_ff @(posedge bpoly_clk) begin
    for (int i = 0; i < 17; i++) begin
      if (start) begin
        bpoly[i] <= (i == 0) ? 8'h01 : 8'h00;
      end else if (evaluate) begin
        if (i == 0) begin
          bpoly[i] <= evaluator_low_kept;
        end else if (i == 1) begin
          bpoly[i] <= evaluator_high_kept;
        end else begin
          bpoly[i] <= bpoly[i-2];
        end
      end else begin
        bpoly[i] <= bpoly_update[i];
      end
    end
  end

  // Syndrome window
  logic window_clk;

  rsd_cg u_window_cg (
    .clk     (clk),
    .enable  (start | window_shift | evaluate),
    .test_en (test_mode),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (start) begin
        window[i] <= (i == 0) ? hold_syndrome : 8'h00;
      end else if (evaluate) begin
        window[i] <= (i < 14) ? window[(i < 14) ? i+2 : 0] : 8'h00;
      end else if (i == 0) begin
        window[i] <= feed;
      end else begin
        window[i] <= window[i-1];
      end
    end
  end

  // Power of the shortening factor for the next syndrome
  logic scale_clk;

  rsd_cg u_scale_cg (
    .clk     (clk),
    .enable  (start | window_shift),
    .test_en (test_mode),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (start) begin
      scale <= shorten;
    end else begin
      scale <= scale_next;
    end
  end

  // Length and previous discrepancy
  logic length_clk;

  rsd_cg u_length_cg (
    .clk     (clk),
    .enable  (start | (bm_step & round_end & change)),
    .test_en (test_mode),
    .gclk    (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (start) begin
      length <= erasures_kept;
      gamma <= 8'h01;
    end else begin
      length <= round + 5'd1 + erasures - length;
      gamma <= discrepancy;
    end
  end

  // Codeword facts
  logic codeword_clk;

  rsd_cg u_codeword_cg (
    .clk     (clk),
    .enable  (start),
    .test_en (test_mode),
    .gclk    (codeword_clk)
  );

  always_ff @(posedge codeword_clk) begin
    erasures <= erasures_kept;
    missing <= hold_missing;
  end

  // Result
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      result_locator[8*i +: 8] = psi[i];
    end
    for (int k = 0; k < 16; k++) begin
      result_evaluator[8*k +: 8] = bpoly[k];
    end
  end

  // The search must find L roots. A locator whose degree is below L is a
  // failure too, so L is passed rather than the degree.
  assign result_length = length;

  assign result_failure = ({length, 1'b0} > ({1'b0, cfg_parity} + {1'b0, erasures}));
  assign result_missing = missing;

endmodule
