// Syndromes and erasure positions

module rsd_synd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_erased,
  input  logic        byte_missing,
  input  logic        byte_last,
  output logic        hold_valid,
  output logic [7:0]  hold_syndrome,
  output logic [7:0]  hold_position,
  output logic [4:0]  hold_erasures,
  output logic        hold_missing,
  input  logic        syndrome_shift,
  input  logic        position_shift,
  input  logic        hold_release
);

  logic [7:0] syndrome [16];
  logic [7:0] position [16];
  logic [4:0] erasures;
  logic       missing;
  logic       started;
  logic [7:0] locator_step;

  logic [7:0] syndrome_scaled [16];
  logic [7:0] syndrome_next [16];
  logic [7:0] position_next [16];
  logic [4:0] erasures_next;
  logic       missing_next;
  logic [7:0] locator_scaled;
  logic       accept;
  logic       complete;

  assign accept = byte_valid & enable;
  assign complete = accept & byte_last;

  // Horner step per syndrome: S_j = S_j * alpha^j + byte
  for (genvar j = 0; j < 16; j++) begin : g_horner
    rsd_gf_cmul #(.POWER(j)) u_scale (
      .a (syndrome[j]),
      .y (syndrome_scaled[j])
    );
    assign syndrome_next[j] = (started ? syndrome_scaled[j] : 8'h00) ^ byte_data;
  end

  // Erasure positions are kept as alpha^-t, newest first; the solver's
  // locator product does not depend on their order
  always_comb begin
    position_next[0] = byte_erased ? locator_step : position[0];
    for (int k = 1; k < 16; k++) begin
      position_next[k] = byte_erased ? position[k-1] : position[k];
    end
  end

  always_comb begin
    erasures_next = started ? erasures : 5'd0;
    if (byte_erased && erasures_next != 5'd31) begin
      erasures_next = erasures_next + 5'd1;
    end
  end

  assign missing_next = (started & missing) | byte_missing;

  // Step alpha^-t from byte to byte
  rsd_gf_cmul #(.POWER(254)) u_locator_step (
    .a (locator_step),
    .y (locator_scaled)
  );

  // Accumulators
  logic accumulate_clk;

  rsd_cg u_accumulate_cg (
    .clk     (clk),
    .enable  (accept),
    .test_en (test_mode),
    .gclk    (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int j = 0; j < 16; j++) begin
      syndrome[j] <= syndrome_next[j];
    end
    for (int k = 0; k < 16; k++) begin
      position[k] <= position_next[k];
    end
    erasures <= erasures_next;
    missing <= missing_next;
  end

  // Codeword framing
  logic framing_clk;

  rsd_cg u_framing_cg (
    .clk     (clk),
    .enable  (accept | ~enable),
    .test_en (test_mode),
    .gclk    (framing_clk)
  );

  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      locator_step <= 8'h01;
    end else if (!enable || byte_last) begin
      started <= 1'b0;
      locator_step <= 8'h01;
    end else begin
      started <= 1'b1;
      locator_step <= locator_scaled;
    end
  end

  // Hold bank for the solver, emptied one entry a step
  logic syndrome_hold_clk;
  logic position_hold_clk;

  rsd_cg u_syndrome_hold_cg (
    .clk     (clk),
    .enable  (complete | syndrome_shift),
    .test_en (test_mode),
    .gclk    (syndrome_hold_clk)
  );

  rsd_cg u_position_hold_cg (
    .clk     (clk),
    .enable  (complete | position_shift),
    .test_en (test_mode),
    .gclk    (position_hold_clk)
  );

  logic [7:0] syndrome_hold [16];
  logic [7:0] position_hold [16];

  always_ff @(posedge syndrome_hold_clk) begin
    if (complete) begin
      for (int j = 0; j < 16; j++) begin
        syndrome_hold[j] <= syndrome_next[j];
      end
      hold_erasures <= erasures_next;
      hold_missing <= missing_next;
    end else begin
      for (int j = 0; j < 15; j++) begin
        syndrome_hold[j] <= syndrome_hold[j+1];
      end
      syndrome_hold[15] <= 8'h00;
    end
  end

  always_ff @(posedge position_hold_clk) begin
    if (complete) begin
      for (int k = 0; k < 16; k++) begin
        position_hold[k] <= position_next[k];
      end
    end else begin
      for (int k = 0; k < 15; k++) begin
        position_hold[k] <= position_hold[k+1];
      end
      position_hold[15] <= 8'h00;
    end
  end

  assign hold_syndrome = syndrome_hold[0];
  assign hold_position = position_hold[0];

  // Hold state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (!enable) begin
      hold_valid <= 1'b0;
    end else if (complete) begin
      hold_valid <= 1'b1;
    end else if (hold_release) begin
      hold_valid <= 1'b0;
    end
  end

endmodule
