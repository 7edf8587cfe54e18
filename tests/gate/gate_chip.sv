// Full chip with idle functional inputs

module gate_chip (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [3:0]  byte_ready,
  output logic        fr_valid,
  output logic [63:0] fr_data,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [31:0] apb_prdata
);

  // Demapper and APB idle, framer ready
  logic       idle = 1'b0;
  logic [7:0] byte_data = '0;
  logic [11:0] err_data = '0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic       fr_ready = 1'b1;

  rsd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .dm0_byte_valid(idle),
    .dm0_byte_ready(byte_ready[0]),
    .dm0_byte_data(byte_data),
    .dm0_byte_first(idle),
    .dm0_byte_last(idle),
    .dm0_byte_align(idle),
    .dm0_err_valid(idle),
    .dm0_err_data(err_data),
    .dm0_err_first(idle),
    .dm0_err_last(idle),
    .dm1_byte_valid(idle),
    .dm1_byte_ready(byte_ready[1]),
    .dm1_byte_data(byte_data),
    .dm1_byte_first(idle),
    .dm1_byte_last(idle),
    .dm1_byte_align(idle),
    .dm1_err_valid(idle),
    .dm1_err_data(err_data),
    .dm1_err_first(idle),
    .dm1_err_last(idle),
    .dm2_byte_valid(idle),
    .dm2_byte_ready(byte_ready[2]),
    .dm2_byte_data(byte_data),
    .dm2_byte_first(idle),
    .dm2_byte_last(idle),
    .dm2_byte_align(idle),
    .dm2_err_valid(idle),
    .dm2_err_data(err_data),
    .dm2_err_first(idle),
    .dm2_err_last(idle),
    .dm3_byte_valid(idle),
    .dm3_byte_ready(byte_ready[3]),
    .dm3_byte_data(byte_data),
    .dm3_byte_first(idle),
    .dm3_byte_last(idle),
    .dm3_byte_align(idle),
    .dm3_err_valid(idle),
    .dm3_err_data(err_data),
    .dm3_err_first(idle),
    .dm3_err_last(idle),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_data(fr_data),
    .apb_psel(idle),
    .apb_penable(idle),
    .apb_pwrite(idle),
    .apb_paddr(paddr),
    .apb_pwdata(pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

endmodule
