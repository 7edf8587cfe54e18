// Clock gate invariants of the line partition

module rsd_line_gates (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [4:0]  in_symbol,
  input  logic        vd_valid,
  input  logic        vd_erased,
  input  logic [4:0]  vd_symbol,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_ileave,
  input  logic [7:0]  cfg_depth,
  input  logic [7:0]  cfg_length,
  input  logic [4:0]  cfg_parity,
  input  logic [12:0] cfg_delay,
  output logic        ev_codeword,
  output logic        ev_corrected,
  output logic        ev_uncorrectable,
  output logic        ev_byte_fixed,
  output logic        ev_erasure_drop,
  output logic        ev_verdict_missing,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  logic [7:0]  depth_less;
  logic [7:0]  ileave_less;
  logic [2:0]  bank_bit;
  logic [12:0] span_low;
  logic [12:0] span_high;
  logic [12:0] span;
  logic        derived_inputs;
  logic        derived_sum;
  logic        derived_last;
  logic        bist_cleared;
  logic        bist_driven;
  logic        bist_read;
  logic        bist_compared;
  logic        started;

  rsd_line u_line (.*);

  // Start from reset
  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Configuration registers load whenever a pin differs
  always_comb begin
    if (!u_line.cfg_change) begin
      assert ({cfg_enable, cfg_ileave, cfg_depth, cfg_length, cfg_parity, cfg_delay, mbist_en}
              == {u_line.enable, u_line.ileave, u_line.depth, u_line.length, u_line.parity, u_line.delay,
                  u_line.bist_mode});
    end
  end

  // Recompute the constants from the configuration registers
  assign depth_less  = u_line.depth - 8'd1;
  assign ileave_less = u_line.ileave - 8'd1;
  assign span_low    = 13'(depth_less * ileave_less[3:0]);
  assign span_high   = 13'(depth_less * ileave_less[7:4]);
  assign span        = u_line.u_dil.span_low + (u_line.u_dil.span_high << 4);

  always_comb begin
    bank_bit = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (u_line.depth[i]) begin
        bank_bit = 3'(i);
      end
    end
    if (u_line.ileave == 8'd1) begin
      bank_bit = 3'd0;
    end
  end

  // Derived constants hold their loaded value once the counter allows it
  assign derived_inputs = (u_line.u_dil.span_low == span_low)
                        & (u_line.u_dil.span_high == span_high)
                        & (u_line.u_dil.last_column == ileave_less)
                        & (u_line.u_dil.bank_bit == bank_bit)
                        & (u_line.u_decoder.length == u_line.length)
                        & (u_line.u_decoder.parity == u_line.parity);
  assign derived_sum    = (u_line.u_dil.span == span);
  assign derived_last   = (u_line.u_dil.latency == u_line.u_dil.span + u_line.delay)
                        & (u_line.u_dil.block_step == 13'd1 - u_line.u_dil.span);

  always_comb begin
    if (u_line.settle_count <= 2'd2) begin
      assert (derived_inputs);
    end
    if (u_line.settle_count <= 2'd1) begin
      assert (derived_sum);
    end
    if (u_line.settle_count == 2'd0) begin
      assert (derived_last);
    end
  end

  // The BIST controller reaches idle stage by stage after BIST mode
  assign bist_cleared  = (u_line.u_mbist.state == 3'd0)
                       & (u_line.u_mbist.element == 3'd0)
                       & (u_line.u_mbist.address == 9'd0)
                       & ~u_line.u_mbist.second
                       & ~u_line.u_mbist.fail_seen
                       & ~u_line.u_mbist.out_en
                       & ~u_line.u_mbist.out_men
                       & ~u_line.u_mbist.out_wen
                       & ~u_line.u_mbist.out_ren
                       & ~u_line.u_mbist.mbist_done
                       & ~u_line.u_mbist.mbist_fail;
  assign bist_driven   = (u_line.u_mbist.out_addr == 9'd0)
                       & ~u_line.u_mbist.out_value
                       & ~u_line.u_mbist.read_1;
  assign bist_read     = ~u_line.u_mbist.expect_1
                       & ~u_line.u_mbist.read_2;
  assign bist_compared = ~u_line.u_mbist.expect_2;

  always_comb begin
    assert (u_line.bist_tail <= 3'd4);
    if (!u_line.bist_mode && u_line.bist_tail <= 3'd3) begin
      assert (bist_cleared);
    end
    if (!u_line.bist_mode && u_line.bist_tail <= 3'd2) begin
      assert (bist_driven);
    end
    if (!u_line.bist_mode && u_line.bist_tail <= 3'd1) begin
      assert (bist_read);
    end
    if (!u_line.bist_mode && u_line.bist_tail == 3'd0) begin
      assert (bist_compared);
    end
  end

endmodule
