// Bowhead-RSD top level

module rsd_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        dm0_byte_valid,
  output logic        dm0_byte_ready,
  input  logic [7:0]  dm0_byte_data,
  input  logic        dm0_byte_first,
  input  logic        dm0_byte_last,
  input  logic        dm0_byte_align,
  input  logic        dm0_err_valid,
  input  logic [11:0] dm0_err_data,
  input  logic        dm0_err_first,
  input  logic        dm0_err_last,
  input  logic        dm1_byte_valid,
  output logic        dm1_byte_ready,
  input  logic [7:0]  dm1_byte_data,
  input  logic        dm1_byte_first,
  input  logic        dm1_byte_last,
  input  logic        dm1_byte_align,
  input  logic        dm1_err_valid,
  input  logic [11:0] dm1_err_data,
  input  logic        dm1_err_first,
  input  logic        dm1_err_last,
  input  logic        dm2_byte_valid,
  output logic        dm2_byte_ready,
  input  logic [7:0]  dm2_byte_data,
  input  logic        dm2_byte_first,
  input  logic        dm2_byte_last,
  input  logic        dm2_byte_align,
  input  logic        dm2_err_valid,
  input  logic [11:0] dm2_err_data,
  input  logic        dm2_err_first,
  input  logic        dm2_err_last,
  input  logic        dm3_byte_valid,
  output logic        dm3_byte_ready,
  input  logic [7:0]  dm3_byte_data,
  input  logic        dm3_byte_first,
  input  logic        dm3_byte_last,
  input  logic        dm3_byte_align,
  input  logic        dm3_err_valid,
  input  logic [11:0] dm3_err_data,
  input  logic        dm3_err_first,
  input  logic        dm3_err_last,
  output logic        fr_valid,
  input  logic        fr_ready,
  output logic [63:0] fr_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  output logic        mbist_done,
  output logic        mbist_fail
);

  logic              rst_n_sync;
  logic              presetn_sync;

  // Configuration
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

  // Partition streams
  logic [3:0]        in_valid;
  logic [3:0]        in_ready;
  logic [3:0][7:0]   in_data;
  logic [3:0]        in_first;
  logic [3:0]        in_last;
  logic [3:0][4:0]   in_symbol;
  logic [3:0]        vd_valid;
  logic [3:0]        vd_erased;
  logic [3:0][4:0]   vd_symbol;
  logic [3:0]        out_valid;
  logic [3:0]        out_ready;
  logic [63:0]       out_data;

  // Detector streams
  logic [3:0]        err_valid;
  logic [3:0][11:0]  err_data;
  logic [3:0]        err_first;
  logic [3:0]        err_last;
  logic [3:0][5:0]   err_tag;
  logic [3:0]        det_ready;
  logic [3:0]        det_valid;
  logic [3:0]        det_erased;
  logic [3:0][5:0]   det_tag;
  logic [255:0]      ref_rdata;

  // Events and test
  logic [3:0]        ev_codeword;
  logic [3:0]        ev_corrected;
  logic [3:0]        ev_uncorrectable;
  logic [3:0]        ev_byte_fixed;
  logic [3:0]        ev_erasure_drop;
  logic [3:0]        ev_verdict_missing;
  logic [3:0][7:0]   events;
  logic [3:0]        line_mbist_done;
  logic [3:0]        line_mbist_fail;
  logic              bist_en;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [63:0]       bist_din;
  logic [63:0]       bist_bm;
  logic              top_mbist_done;
  logic              top_mbist_fail;

  // Reset synchronizers
  rsd_rst_sync u_clk_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  rsd_rst_sync u_pclk_rst_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (presetn_sync)
  );

  // Register file
  rsd_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .pclk         (pclk),
    .presetn      (presetn_sync),
    .test_mode    (test_mode),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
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

  // Count each line's events in register order
  for (genvar n = 0; n < 4; n++) begin : g_events
    assign events[n][0] = ev_codeword[n];
    assign events[n][1] = ev_corrected[n];
    assign events[n][2] = ev_uncorrectable[n];
    assign events[n][3] = ev_byte_fixed[n];
    assign events[n][4] = ev_erasure_drop[n];
    assign events[n][5] = ev_verdict_missing[n];
    assign events[n][6] = vd_valid[n] & vd_erased[n];
    assign events[n][7] = vd_valid[n];
  end

  // Line 0 ingress and detector
  rsd_ingress u_ingress0 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .test_mode     (test_mode),
    .enable        (line_enable[0]),
    .detect_ready  (det_ready[0]),
    .dm_byte_valid (dm0_byte_valid),
    .dm_byte_ready (dm0_byte_ready),
    .dm_byte_data  (dm0_byte_data),
    .dm_byte_first (dm0_byte_first),
    .dm_byte_last  (dm0_byte_last),
    .dm_byte_align (dm0_byte_align),
    .dm_err_valid  (dm0_err_valid),
    .dm_err_data   (dm0_err_data),
    .dm_err_first  (dm0_err_first),
    .dm_err_last   (dm0_err_last),
    .in_valid      (in_valid[0]),
    .in_ready      (in_ready[0]),
    .in_data       (in_data[0]),
    .in_first      (in_first[0]),
    .in_last       (in_last[0]),
    .in_symbol     (in_symbol[0]),
    .err_valid     (err_valid[0]),
    .err_data      (err_data[0]),
    .err_first     (err_first[0]),
    .err_last      (err_last[0]),
    .err_tag       (err_tag[0]),
    .det_valid     (det_valid[0]),
    .det_erased    (det_erased[0]),
    .det_tag       (det_tag[0]),
    .vd_valid      (vd_valid[0]),
    .vd_erased     (vd_erased[0]),
    .vd_symbol     (vd_symbol[0])
  );

  rsd_detect u_detect0 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .test_mode    (test_mode),
    .enable       (line_enable[0]),
    .cfg_shift    (det_shift[0]),
    .cfg_margin   (det_margin[0]),
    .cfg_thresh   (det_thresh[0]),
    .cfg_ref_init (det_ref_init[0]),
    .ready        (det_ready[0]),
    .err_valid    (err_valid[0]),
    .err_data     (err_data[0]),
    .err_first    (err_first[0]),
    .err_last     (err_last[0]),
    .err_tag      (err_tag[0]),
    .vd_valid     (det_valid[0]),
    .vd_erased    (det_erased[0]),
    .vd_tag       (det_tag[0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .ref_rdata    (ref_rdata[63:0])
  );

  // Line 1 ingress and detector
  rsd_ingress u_ingress1 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .test_mode     (test_mode),
    .enable        (line_enable[1]),
    .detect_ready  (det_ready[1]),
    .dm_byte_valid (dm1_byte_valid),
    .dm_byte_ready (dm1_byte_ready),
    .dm_byte_data  (dm1_byte_data),
    .dm_byte_first (dm1_byte_first),
    .dm_byte_last  (dm1_byte_last),
    .dm_byte_align (dm1_byte_align),
    .dm_err_valid  (dm1_err_valid),
    .dm_err_data   (dm1_err_data),
    .dm_err_first  (dm1_err_first),
    .dm_err_last   (dm1_err_last),
    .in_valid      (in_valid[1]),
    .in_ready      (in_ready[1]),
    .in_data       (in_data[1]),
    .in_first      (in_first[1]),
    .in_last       (in_last[1]),
    .in_symbol     (in_symbol[1]),
    .err_valid     (err_valid[1]),
    .err_data      (err_data[1]),
    .err_first     (err_first[1]),
    .err_last      (err_last[1]),
    .err_tag       (err_tag[1]),
    .det_valid     (det_valid[1]),
    .det_erased    (det_erased[1]),
    .det_tag       (det_tag[1]),
    .vd_valid      (vd_valid[1]),
    .vd_erased     (vd_erased[1]),
    .vd_symbol     (vd_symbol[1])
  );

  rsd_detect u_detect1 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .test_mode    (test_mode),
    .enable       (line_enable[1]),
    .cfg_shift    (det_shift[1]),
    .cfg_margin   (det_margin[1]),
    .cfg_thresh   (det_thresh[1]),
    .cfg_ref_init (det_ref_init[1]),
    .ready        (det_ready[1]),
    .err_valid    (err_valid[1]),
    .err_data     (err_data[1]),
    .err_first    (err_first[1]),
    .err_last     (err_last[1]),
    .err_tag      (err_tag[1]),
    .vd_valid     (det_valid[1]),
    .vd_erased    (det_erased[1]),
    .vd_tag       (det_tag[1]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .ref_rdata    (ref_rdata[127:64])
  );

  // Line 2 ingress and detector
  rsd_ingress u_ingress2 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .test_mode     (test_mode),
    .enable        (line_enable[2]),
    .detect_ready  (det_ready[2]),
    .dm_byte_valid (dm2_byte_valid),
    .dm_byte_ready (dm2_byte_ready),
    .dm_byte_data  (dm2_byte_data),
    .dm_byte_first (dm2_byte_first),
    .dm_byte_last  (dm2_byte_last),
    .dm_byte_align (dm2_byte_align),
    .dm_err_valid  (dm2_err_valid),
    .dm_err_data   (dm2_err_data),
    .dm_err_first  (dm2_err_first),
    .dm_err_last   (dm2_err_last),
    .in_valid      (in_valid[2]),
    .in_ready      (in_ready[2]),
    .in_data       (in_data[2]),
    .in_first      (in_first[2]),
    .in_last       (in_last[2]),
    .in_symbol     (in_symbol[2]),
    .err_valid     (err_valid[2]),
    .err_data      (err_data[2]),
    .err_first     (err_first[2]),
    .err_last      (err_last[2]),
    .err_tag       (err_tag[2]),
    .det_valid     (det_valid[2]),
    .det_erased    (det_erased[2]),
    .det_tag       (det_tag[2]),
    .vd_valid      (vd_valid[2]),
    .vd_erased     (vd_erased[2]),
    .vd_symbol     (vd_symbol[2])
  );

  rsd_detect u_detect2 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .test_mode    (test_mode),
    .enable       (line_enable[2]),
    .cfg_shift    (det_shift[2]),
    .cfg_margin   (det_margin[2]),
    .cfg_thresh   (det_thresh[2]),
    .cfg_ref_init (det_ref_init[2]),
    .ready        (det_ready[2]),
    .err_valid    (err_valid[2]),
    .err_data     (err_data[2]),
    .err_first    (err_first[2]),
    .err_last     (err_last[2]),
    .err_tag      (err_tag[2]),
    .vd_valid     (det_valid[2]),
    .vd_erased    (det_erased[2]),
    .vd_tag       (det_tag[2]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .ref_rdata    (ref_rdata[191:128])
  );

  // Line 3 ingress and detector
  rsd_ingress u_ingress3 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .test_mode     (test_mode),
    .enable        (line_enable[3]),
    .detect_ready  (det_ready[3]),
    .dm_byte_valid (dm3_byte_valid),
    .dm_byte_ready (dm3_byte_ready),
    .dm_byte_data  (dm3_byte_data),
    .dm_byte_first (dm3_byte_first),
    .dm_byte_last  (dm3_byte_last),
    .dm_byte_align (dm3_byte_align),
    .dm_err_valid  (dm3_err_valid),
    .dm_err_data   (dm3_err_data),
    .dm_err_first  (dm3_err_first),
    .dm_err_last   (dm3_err_last),
    .in_valid      (in_valid[3]),
    .in_ready      (in_ready[3]),
    .in_data       (in_data[3]),
    .in_first      (in_first[3]),
    .in_last       (in_last[3]),
    .in_symbol     (in_symbol[3]),
    .err_valid     (err_valid[3]),
    .err_data      (err_data[3]),
    .err_first     (err_first[3]),
    .err_last      (err_last[3]),
    .err_tag       (err_tag[3]),
    .det_valid     (det_valid[3]),
    .det_erased    (det_erased[3]),
    .det_tag       (det_tag[3]),
    .vd_valid      (vd_valid[3]),
    .vd_erased     (vd_erased[3]),
    .vd_symbol     (vd_symbol[3])
  );

  rsd_detect u_detect3 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .test_mode    (test_mode),
    .enable       (line_enable[3]),
    .cfg_shift    (det_shift[3]),
    .cfg_margin   (det_margin[3]),
    .cfg_thresh   (det_thresh[3]),
    .cfg_ref_init (det_ref_init[3]),
    .ready        (det_ready[3]),
    .err_valid    (err_valid[3]),
    .err_data     (err_data[3]),
    .err_first    (err_first[3]),
    .err_last     (err_last[3]),
    .err_tag      (err_tag[3]),
    .vd_valid     (det_valid[3]),
    .vd_erased    (det_erased[3]),
    .vd_tag       (det_tag[3]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .ref_rdata    (ref_rdata[255:192])
  );

  // Line 0 partition
  rsd_line u_line0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid[0]),
    .in_ready           (in_ready[0]),
    .in_data            (in_data[0]),
    .in_first           (in_first[0]),
    .in_last            (in_last[0]),
    .in_symbol          (in_symbol[0]),
    .vd_valid           (vd_valid[0]),
    .vd_erased          (vd_erased[0]),
    .vd_symbol          (vd_symbol[0]),
    .out_valid          (out_valid[0]),
    .out_ready          (out_ready[0]),
    .out_data           (out_data[15:0]),
    .cfg_enable         (line_enable[0]),
    .cfg_ileave         (line_ileave[0]),
    .cfg_depth          (line_depth[0]),
    .cfg_length         (line_length[0]),
    .cfg_parity         (line_parity[0]),
    .cfg_delay          (line_delay[0]),
    .ev_codeword        (ev_codeword[0]),
    .ev_corrected       (ev_corrected[0]),
    .ev_uncorrectable   (ev_uncorrectable[0]),
    .ev_byte_fixed      (ev_byte_fixed[0]),
    .ev_erasure_drop    (ev_erasure_drop[0]),
    .ev_verdict_missing (ev_verdict_missing[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .mbist_en           (mbist_en),
    .mbist_done         (line_mbist_done[0]),
    .mbist_fail         (line_mbist_fail[0])
  );

  // Line 1 partition
  rsd_line u_line1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid[1]),
    .in_ready           (in_ready[1]),
    .in_data            (in_data[1]),
    .in_first           (in_first[1]),
    .in_last            (in_last[1]),
    .in_symbol          (in_symbol[1]),
    .vd_valid           (vd_valid[1]),
    .vd_erased          (vd_erased[1]),
    .vd_symbol          (vd_symbol[1]),
    .out_valid          (out_valid[1]),
    .out_ready          (out_ready[1]),
    .out_data           (out_data[31:16]),
    .cfg_enable         (line_enable[1]),
    .cfg_ileave         (line_ileave[1]),
    .cfg_depth          (line_depth[1]),
    .cfg_length         (line_length[1]),
    .cfg_parity         (line_parity[1]),
    .cfg_delay          (line_delay[1]),
    .ev_codeword        (ev_codeword[1]),
    .ev_corrected       (ev_corrected[1]),
    .ev_uncorrectable   (ev_uncorrectable[1]),
    .ev_byte_fixed      (ev_byte_fixed[1]),
    .ev_erasure_drop    (ev_erasure_drop[1]),
    .ev_verdict_missing (ev_verdict_missing[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .mbist_en           (mbist_en),
    .mbist_done         (line_mbist_done[1]),
    .mbist_fail         (line_mbist_fail[1])
  );

  // Line 2 partition
  rsd_line u_line2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid[2]),
    .in_ready           (in_ready[2]),
    .in_data            (in_data[2]),
    .in_first           (in_first[2]),
    .in_last            (in_last[2]),
    .in_symbol          (in_symbol[2]),
    .vd_valid           (vd_valid[2]),
    .vd_erased          (vd_erased[2]),
    .vd_symbol          (vd_symbol[2]),
    .out_valid          (out_valid[2]),
    .out_ready          (out_ready[2]),
    .out_data           (out_data[47:32]),
    .cfg_enable         (line_enable[2]),
    .cfg_ileave         (line_ileave[2]),
    .cfg_depth          (line_depth[2]),
    .cfg_length         (line_length[2]),
    .cfg_parity         (line_parity[2]),
    .cfg_delay          (line_delay[2]),
    .ev_codeword        (ev_codeword[2]),
    .ev_corrected       (ev_corrected[2]),
    .ev_uncorrectable   (ev_uncorrectable[2]),
    .ev_byte_fixed      (ev_byte_fixed[2]),
    .ev_erasure_drop    (ev_erasure_drop[2]),
    .ev_verdict_missing (ev_verdict_missing[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .mbist_en           (mbist_en),
    .mbist_done         (line_mbist_done[2]),
    .mbist_fail         (line_mbist_fail[2])
  );

  // Line 3 partition
  rsd_line u_line3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid[3]),
    .in_ready           (in_ready[3]),
    .in_data            (in_data[3]),
    .in_first           (in_first[3]),
    .in_last            (in_last[3]),
    .in_symbol          (in_symbol[3]),
    .vd_valid           (vd_valid[3]),
    .vd_erased          (vd_erased[3]),
    .vd_symbol          (vd_symbol[3]),
    .out_valid          (out_valid[3]),
    .out_ready          (out_ready[3]),
    .out_data           (out_data[63:48]),
    .cfg_enable         (line_enable[3]),
    .cfg_ileave         (line_ileave[3]),
    .cfg_depth          (line_depth[3]),
    .cfg_length         (line_length[3]),
    .cfg_parity         (line_parity[3]),
    .cfg_delay          (line_delay[3]),
    .ev_codeword        (ev_codeword[3]),
    .ev_corrected       (ev_corrected[3]),
    .ev_uncorrectable   (ev_uncorrectable[3]),
    .ev_byte_fixed      (ev_byte_fixed[3]),
    .ev_erasure_drop    (ev_erasure_drop[3]),
    .ev_verdict_missing (ev_verdict_missing[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .mbist_en           (mbist_en),
    .mbist_done         (line_mbist_done[3]),
    .mbist_fail         (line_mbist_fail[3])
  );

  // Chains of the top's own flops are stitched in layout
  assign scan_out[19:16] = 4'b0000;

  // Framer merge
  rsd_merge u_merge (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .test_mode (test_mode),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .fr_valid  (fr_valid),
    .fr_ready  (fr_ready),
    .fr_data   (fr_data)
  );

  // Memory BIST of the reference macros, with the partitions' results
  rsd_mbist #(
    .NUM_SP  (4),
    .NUM_DP  (0),
    .NUM_SUB (4)
  ) u_mbist (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .mbist_en       (mbist_en),
    .sp_bist_en     (bist_en),
    .sp_bist_men    (bist_men),
    .sp_bist_wen    (bist_wen),
    .sp_bist_ren    (bist_ren),
    .sp_bist_addr   (bist_addr),
    .sp_bist_din    (bist_din),
    .sp_bist_bm     (bist_bm),
    .sp_rdata       (ref_rdata),
    .dp_bist_en     (),
    .dp_bist_a_men  (),
    .dp_bist_a_wen  (),
    .dp_bist_b_men  (),
    .dp_bist_b_ren  (),
    .dp_bist_a_addr (),
    .dp_bist_b_addr (),
    .dp_bist_a_din  (),
    .dp_bist_a_bm   (),
    .dp_rdata       (16'h0000),
    .sub_done       (line_mbist_done),
    .sub_fail       (line_mbist_fail),
    .mbist_done     (top_mbist_done),
    .mbist_fail     (top_mbist_fail)
  );

  // Register the BIST result at the pins
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= top_mbist_done & (&line_mbist_done);
      mbist_fail <= top_mbist_fail | (|line_mbist_fail);
    end
  end

endmodule
