// Impulse noise detector for one line

module rsd_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic [1:0]  cfg_shift,
  input  logic [7:0]  cfg_margin,
  input  logic [11:0] cfg_thresh,
  input  logic [7:0]  cfg_ref_init,
  output logic        ready,
  input  logic        err_valid,
  input  logic [11:0] err_data,
  input  logic        err_first,
  input  logic        err_last,
  input  logic [5:0]  err_tag,
  output logic        vd_valid,
  output logic        vd_erased,
  output logic [5:0]  vd_tag,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] ref_rdata
);

  // Tone stage
  logic [11:0] shifted;
  logic [7:0]  scaled;
  logic [12:0] tone_next;
  logic        tone_valid;
  logic [7:0]  tone_scaled;
  logic [12:0] tone;
  logic        tone_first;
  logic        tone_last;
  logic [5:0]  tone_tag;
  logic        tone_clk;
  logic        tone_beyond;
  logic        tone_fresh;
  logic [2:0]  tone_lane;
  logic [8:0]  tone_word;
  logic        first_bypass;
  logic [7:0]  first_lane;
  logic [7:0]  stored_lane;
  logic [7:0]  ref_lane;

  // Compare stage
  logic        cmp_valid;
  logic [7:0]  cmp_scaled;
  logic [7:0]  cmp_ref;
  logic [8:0]  cmp_limit;
  logic [2:0]  cmp_lane;
  logic [8:0]  cmp_word;
  logic        cmp_beyond;
  logic        cmp_first;
  logic        cmp_last;
  logic [5:0]  cmp_tag;
  logic        cmp_clk;
  logic        exceed;
  logic [7:0]  ref_new;

  // Word 0 and the working word
  logic [63:0] first_word;
  logic        first_touch;
  logic [63:0] work;
  logic [63:0] work_updated;
  logic        work_refill;
  logic        work_touch;
  logic        work_dirty;
  logic [8:0]  work_word;
  logic        work_word_clk;

  // Verdict
  logic [12:0] count;
  logic [12:0] count_next;
  logic        count_clk;
  logic        done;
  logic [5:0]  done_tag;
  logic        done_clk;
  logic        vd_clk;

  // Reference memory port
  logic        close_now;
  logic        writeback;
  logic        flush_dirty;
  logic        read_pending;
  logic [8:0]  read_word;
  logic        read_request;
  logic        read_request_clk;
  logic        start_read;
  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        mem_en_next;
  logic        mem_we_next;
  logic [8:0]  mem_addr_next;
  logic [63:0] mem_wdata_next;
  logic        mem_addr_clk;
  logic        mem_wdata_clk;

  // Fill on enable
  logic        enable_seen;
  logic        fill_start;
  logic        filling;
  logic [8:0]  fill_word;
  logic        fill_clk;

  // Scale and number each tone
  assign shifted   = err_data >> cfg_shift;
  assign scaled    = (|shifted[11:8]) ? 8'hFF : shifted[7:0];
  assign tone_next = err_first ? 13'd0 : (tone[12] ? tone : tone + 13'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= err_valid;
    end
  end

  rsd_cg u_tone_cg (
    .clk     (clk),
    .enable  (err_valid),
    .test_en (test_mode),
    .gclk    (tone_clk)
  );

  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone        <= 13'd0;
      tone_scaled <= 8'd0;
      tone_first  <= 1'b0;
      tone_last   <= 1'b0;
      tone_tag    <= 6'd0;
    end else begin
      tone        <= tone_next;
      tone_scaled <= scaled;
      tone_first  <= err_first;
      tone_last   <= err_last;
      tone_tag    <= err_tag;
    end
  end

  // Pick the reference lane: word 0 from its own register, later words from
  // the prefetched word at a word start and from the working word after it
  assign tone_beyond = tone[12];
  assign tone_lane   = tone[2:0];
  assign tone_word   = tone[11:3];
  assign tone_fresh  = (tone_lane == 3'd0);
  assign first_lane  = first_word[8*tone_lane +: 8];
  assign stored_lane = tone_fresh ? ref_rdata[7:0] : work[8*tone_lane +: 8];

  // Forward the lane still being tracked, which only a symbol of one tone
  // directly followed by the next symbol can ask for
  assign first_bypass = first_touch & (cmp_lane == tone_lane);
  assign ref_lane     = (tone_word != 9'd0) ? stored_lane : (first_bypass ? ref_new : first_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= tone_valid;
    end
  end

  rsd_cg u_cmp_cg (
    .clk     (clk),
    .enable  (tone_valid),
    .test_en (test_mode),
    .gclk    (cmp_clk)
  );

  always_ff @(posedge cmp_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_scaled <= 8'd0;
      cmp_ref    <= 8'd0;
      cmp_limit  <= 9'd0;
      cmp_lane   <= 3'd0;
      cmp_word   <= 9'd0;
      cmp_beyond <= 1'b0;
      cmp_first  <= 1'b0;
      cmp_last   <= 1'b0;
      cmp_tag    <= 6'd0;
    end else begin
      cmp_scaled <= tone_scaled;
      cmp_ref    <= ref_lane;
      cmp_limit  <= {1'b0, ref_lane} + {1'b0, cfg_margin};
      cmp_lane   <= tone_lane;
      cmp_word   <= tone_word;
      cmp_beyond <= tone_beyond;
      cmp_first  <= tone_first;
      cmp_last   <= tone_last;
      cmp_tag    <= tone_tag;
    end
  end

  // Compare and track
  assign exceed = ~cmp_beyond & ({1'b0, cmp_scaled} > cmp_limit);

  always_comb begin
    ref_new = cmp_ref;
    if (!exceed && cmp_scaled > cmp_ref) begin
      ref_new = cmp_ref + 8'd1;
    end else if (!exceed && cmp_scaled < cmp_ref) begin
      ref_new = cmp_ref - 8'd1;
    end
  end

  assign first_touch = cmp_valid & ~cmp_beyond & (cmp_word == 9'd0);
  assign work_touch  = cmp_valid & ~cmp_beyond & (cmp_word != 9'd0);

  // Track word 0 in its own register, so that a symbol start never waits
  // for the memory
  for (genvar lane = 0; lane < 8; lane++) begin : g_first
    logic [7:0] lane_q;
    logic       lane_load;
    logic       lane_clk;

    assign lane_load = fill_start | (first_touch & (cmp_lane == lane));

    rsd_cg u_lane_cg (
      .clk     (clk),
      .enable  (lane_load),
      .test_en (test_mode),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= fill_start ? cfg_ref_init : ref_new;
    end

    assign first_word[8*lane +: 8] = lane_q;
  end

  // Update the working word a lane at a time, or reload it at a word start.
  // A reload shares its edge with the last lane of the previous word, which
  // leaves through the write-back register instead.
  assign work_refill = tone_valid & tone_fresh & ~tone_beyond & (tone_word != 9'd0);

  // Merge the tracked lane with a fixed slice per lane, because a variable
  // slice here comes out of Yosys as a negative shift that Verilator misreads
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      work_updated[8*lane +: 8] = (cmp_lane == lane) ? ref_new : work[8*lane +: 8];
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_work
    logic [7:0] lane_q;
    logic       lane_load;
    logic       lane_clk;

    assign lane_load = work_refill | (work_touch & (cmp_lane == lane));

    rsd_cg u_lane_cg (
      .clk     (clk),
      .enable  (lane_load),
      .test_en (test_mode),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= work_refill ? ref_rdata[8*lane +: 8] : ref_new;
    end

    assign work[8*lane +: 8] = lane_q;
  end

  rsd_cg u_work_word_cg (
    .clk     (clk),
    .enable  (work_refill),
    .test_en (test_mode),
    .gclk    (work_word_clk)
  );

  always_ff @(posedge work_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_word <= 9'd0;
    end else begin
      work_word <= tone_word;
    end
  end

  // Count tones over the limit
  assign count_next = (cmp_first ? 13'd0 : count) + {12'd0, exceed};

  rsd_cg u_count_cg (
    .clk     (clk),
    .enable  (cmp_valid),
    .test_en (test_mode),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 13'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= cmp_valid & cmp_last;
    end
  end

  rsd_cg u_done_cg (
    .clk     (clk),
    .enable  (cmp_valid & cmp_last),
    .test_en (test_mode),
    .gclk    (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_tag <= cmp_tag;
  end

  // Register the verdict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
    end else begin
      vd_valid <= done;
    end
  end

  rsd_cg u_vd_cg (
    .clk     (clk),
    .enable  (done),
    .test_en (test_mode),
    .gclk    (vd_clk)
  );

  always_ff @(posedge vd_clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_erased <= 1'b0;
      vd_tag    <= 6'd0;
    end else begin
      vd_erased <= count > {1'b0, cfg_thresh};
      vd_tag    <= done_tag;
    end
  end

  // Write back the working word after its last lane, or when the next symbol
  // starts. A symbol that ends inside a word, or whose last tone was lost,
  // leaves its open word in the working register until then.
  assign close_now   = tone_valid & tone_first;
  assign writeback   = work_touch & ((cmp_lane == 3'd7) | close_now);
  assign flush_dirty = close_now & work_dirty & ~work_touch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_dirty <= 1'b0;
    end else if (filling) begin
      work_dirty <= 1'b0;
    end else begin
      work_dirty <= (work_touch & ~writeback) | (work_dirty & ~work_touch & ~flush_dirty);
    end
  end

  // Request the next word at each word start
  assign read_request = tone_valid & tone_fresh & ~tone_beyond & (tone_word != 9'd511);
  assign start_read   = read_pending & ~filling & ~writeback & ~flush_dirty;

  rsd_cg u_read_request_cg (
    .clk     (clk),
    .enable  (read_request),
    .test_en (test_mode),
    .gclk    (read_request_clk)
  );

  always_ff @(posedge read_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 9'd0;
    end else begin
      read_word <= tone_word + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (filling) begin
      read_pending <= 1'b0;
    end else if (read_request) begin
      read_pending <= 1'b1;
    end else if (start_read) begin
      read_pending <= 1'b0;
    end
  end

  // Drive the macro from registers, writes ahead of reads
  always_comb begin
    mem_en_next    = 1'b0;
    mem_we_next    = 1'b0;
    mem_addr_next  = read_word;
    mem_wdata_next = work_updated;
    if (filling) begin
      mem_en_next    = 1'b1;
      mem_we_next    = 1'b1;
      mem_addr_next  = fill_word;
      mem_wdata_next = {8{cfg_ref_init}};
    end else if (writeback) begin
      mem_en_next    = 1'b1;
      mem_we_next    = 1'b1;
      mem_addr_next  = cmp_word;
    end else if (flush_dirty) begin
      mem_en_next    = 1'b1;
      mem_we_next    = 1'b1;
      mem_addr_next  = work_word;
      mem_wdata_next = work;
    end else if (start_read) begin
      mem_en_next    = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_en <= mem_en_next;
      mem_we <= mem_we_next;
    end
  end

  rsd_cg u_mem_addr_cg (
    .clk     (clk),
    .enable  (mem_en_next),
    .test_en (test_mode),
    .gclk    (mem_addr_clk)
  );

  always_ff @(posedge mem_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= 9'd0;
    end else begin
      mem_addr <= mem_addr_next;
    end
  end

  rsd_cg u_mem_wdata_cg (
    .clk     (clk),
    .enable  (mem_we_next),
    .test_en (test_mode),
    .gclk    (mem_wdata_clk)
  );

  always_ff @(posedge mem_wdata_clk) begin
    mem_wdata <= mem_wdata_next;
  end

  rsd_sram_sp512x64 u_ref (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (mem_en),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     (mem_wdata),
    .wmask     ({64{1'b1}}),
    .rdata     (ref_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // Fill every word with REF_INIT when the line is enabled
  assign fill_start = enable & ~enable_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      filling     <= 1'b0;
      ready       <= 1'b0;
    end else begin
      enable_seen <= enable;
      if (!enable) begin
        filling <= 1'b0;
        ready   <= 1'b0;
      end else if (fill_start) begin
        filling <= 1'b1;
        ready   <= 1'b0;
      end else if (filling && fill_word == 9'd511) begin
        filling <= 1'b0;
        ready   <= 1'b1;
      end
    end
  end

  rsd_cg u_fill_cg (
    .clk     (clk),
    .enable  (filling | fill_start),
    .test_en (test_mode),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_word <= 9'd0;
    end else begin
      fill_word <= filling ? fill_word + 9'd1 : 9'd0;
    end
  end

endmodule
