// Reed-Solomon decoder

module rsd_decoder #(
  parameter int SOLVER_MULTS = 34
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        derive,
  input  logic [7:0]  cfg_length,
  input  logic [4:0]  cfg_parity,
  input  logic        cw_valid,
  output logic        cw_ready,
  input  logic [7:0]  cw_data,
  input  logic        cw_erased,
  input  logic        cw_missing,
  input  logic        cw_first,
  input  logic        cw_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,
  output logic        ev_codeword,
  output logic        ev_corrected,
  output logic        ev_uncorrectable,
  output logic        ev_byte_fixed,
  output logic        ev_erasure_drop,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_a_addr,
  input  logic [8:0]  bist_b_addr,
  input  logic [15:0] bist_a_din,
  input  logic [15:0] bist_a_bm,
  output logic [15:0] bist_rdata
);

  logic         running;
  logic         room;
  logic         near_end;

  logic         hold_valid;
  logic [7:0]   hold_syndrome;
  logic [7:0]   hold_position;
  logic [4:0]   hold_erasures;
  logic         hold_missing;
  logic         syndrome_shift;
  logic         position_shift;
  logic         hold_release;

  logic         result_valid;
  logic [135:0] result_locator;
  logic [127:0] result_evaluator;
  logic [4:0]   result_length;
  logic         result_failure;
  logic         result_missing;
  logic         result_take;

  logic         read_en;
  logic [8:0]   read_addr;
  logic [15:0]  read_data;

  // Register the static configuration, so that no deep path starts at a
  // port. The units run one clock after enable rises, when these hold the
  // committed values; enable falling flushes at once.
  logic       live;
  logic [7:0] length;
  logic [4:0] parity;
  logic       derive_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= enable;
    end
  end

  rsd_cg u_derive_cg (
    .clk     (clk),
    .enable  (derive),
    .test_en (test_mode),
    .gclk    (derive_clk)
  );

  always_ff @(posedge derive_clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= 8'd0;
      parity <= 5'd0;
    end else begin
      length <= cfg_length;
      parity <= cfg_parity;
    end
  end

  assign live = running & enable;

  // Every cw_valid byte is taken, and cw_ready promises room for eight more.
  // A codeword's last bytes also wait for a free hold bank.
  assign cw_ready = live & room & ~(near_end & hold_valid);

  rsd_synd u_synd (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .enable         (live),
    .byte_valid     (cw_valid),
    .byte_data      (cw_data),
    .byte_erased    (cw_erased),
    .byte_missing   (cw_missing),
    .byte_last      (cw_last),
    .hold_valid     (hold_valid),
    .hold_syndrome  (hold_syndrome),
    .hold_position  (hold_position),
    .hold_erasures  (hold_erasures),
    .hold_missing   (hold_missing),
    .syndrome_shift (syndrome_shift),
    .position_shift (position_shift),
    .hold_release   (hold_release)
  );

  rsd_kes #(
    .SOLVER_MULTS (SOLVER_MULTS)
  ) u_kes (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .enable           (live),
    .cfg_length       (length),
    .cfg_parity       (parity),
    .hold_valid       (hold_valid),
    .hold_syndrome    (hold_syndrome),
    .hold_position    (hold_position),
    .hold_erasures    (hold_erasures),
    .hold_missing     (hold_missing),
    .syndrome_shift   (syndrome_shift),
    .position_shift   (position_shift),
    .hold_release     (hold_release),
    .result_valid     (result_valid),
    .result_locator   (result_locator),
    .result_evaluator (result_evaluator),
    .result_length    (result_length),
    .result_failure   (result_failure),
    .result_missing   (result_missing),
    .result_take      (result_take),
    .erasure_drop     (ev_erasure_drop)
  );

  rsd_cwb u_cwb (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (live),
    .cfg_length   (length),
    .write_valid  (cw_valid),
    .write_data   (cw_data),
    .write_erased (cw_erased),
    .write_last   (cw_last),
    .room         (room),
    .near_end     (near_end),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .bist_en      (bist_en),
    .bist_a_men   (bist_a_men),
    .bist_a_wen   (bist_a_wen),
    .bist_b_men   (bist_b_men),
    .bist_b_ren   (bist_b_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_addr  (bist_b_addr),
    .bist_a_din   (bist_a_din),
    .bist_a_bm    (bist_a_bm)
  );

  assign bist_rdata = read_data;

  rsd_chien u_chien (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .enable           (live),
    .cfg_length       (length),
    .cfg_parity       (parity),
    .result_valid     (result_valid),
    .result_locator   (result_locator),
    .result_evaluator (result_evaluator),
    .result_length    (result_length),
    .result_failure   (result_failure),
    .result_missing   (result_missing),
    .result_take      (result_take),
    .read_en          (read_en),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .ev_codeword      (ev_codeword),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_byte_fixed    (ev_byte_fixed)
  );

endmodule
