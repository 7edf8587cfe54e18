// Line partition

module rsd_line (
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

  logic        rst_n_sync;

  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_first;
  logic        byte_last;
  logic [4:0]  byte_symbol;
  logic        byte_accept;
  logic        verdict_valid;
  logic        verdict_erased;
  logic [4:0]  verdict_symbol;
  logic        enable;
  logic [7:0]  ileave;
  logic [7:0]  depth;
  logic [7:0]  length;
  logic [4:0]  parity;
  logic [12:0] delay;
  logic        bist_mode;
  logic        cfg_change;
  logic        cfg_clk;
  logic [1:0]  settle_count;
  logic        derive;
  logic [2:0]  bist_tail;
  logic        bist_clk;
  logic [2:0]  enable_age;
  logic        active;
  logic        clear;

  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_read;
  logic        skid_write;
  logic [7:0]  skid_data [2];
  logic        skid_clk;
  logic        skid_push;
  logic        skid_pop;
  logic        from_pins;
  logic        available;
  logic [7:0]  push_data;

  logic        releasing;
  logic [12:0] write_position;
  logic [12:0] read_position;
  logic [12:0] read_ahead;
  logic [7:0]  read_data;
  logic        read_hold;
  logic        room;
  logic        read_erased;
  logic        read_missing;
  logic        self_read;
  logic        stall;
  logic        advance;
  logic        issue;

  logic [7:0]  byte_index;
  logic        frame_clk;
  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic        c_valid;
  logic        c_first;
  logic        c_last;
  logic        cw_clk;
  logic        cw_valid;
  logic        cw_ready;
  logic [7:0]  cw_data;
  logic        cw_erased;
  logic        cw_missing;
  logic        cw_first;
  logic        cw_last;

  logic        decoded_valid;
  logic        decoded_ready;
  logic [15:0] decoded_data;
  logic        decoded_drop;
  logic        take;
  logic        head_free;
  logic        head_load;
  logic        spare_load;
  logic        out_valid_next;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [14:0] spare_data;
  logic [14:0] head_data;
  logic        head_clk;
  logic        spare_clk;
  logic        leave;
  logic        changed_seen;

  logic        sp_bist_en;
  logic        sp_bist_men;
  logic        sp_bist_wen;
  logic        sp_bist_ren;
  logic [8:0]  sp_bist_addr;
  logic [63:0] sp_bist_din;
  logic [63:0] sp_bist_bm;
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;
  logic [63:0] tag_rdata;
  logic        dp_bist_en;
  logic        dp_bist_a_men;
  logic        dp_bist_a_wen;
  logic        dp_bist_b_men;
  logic        dp_bist_b_ren;
  logic [8:0]  dp_bist_a_addr;
  logic [8:0]  dp_bist_b_addr;
  logic [15:0] dp_bist_a_din;
  logic [15:0] dp_bist_a_bm;
  logic [15:0] dp_rdata;

  rsd_rst_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Register the inputs at the pins. The byte register also keeps the ready
  // that was driven, so a byte shown without being taken still counts for
  // the verdict deadline.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      byte_valid     <= 1'b0;
      byte_ready     <= 1'b0;
      byte_first     <= 1'b0;
      byte_last      <= 1'b0;
      byte_symbol    <= '0;
      verdict_valid  <= 1'b0;
      verdict_erased <= 1'b0;
      verdict_symbol <= '0;
    end else begin
      byte_valid     <= in_valid;
      byte_ready     <= in_ready;
      byte_first     <= in_first;
      byte_last      <= in_last;
      byte_symbol    <= in_symbol;
      verdict_valid  <= vd_valid;
      verdict_erased <= vd_erased;
      verdict_symbol <= vd_symbol;
    end
  end

  // Load the configuration only when a pin differs from its register
  assign cfg_change = (cfg_enable != enable)
                    | (cfg_ileave != ileave)
                    | (cfg_depth != depth)
                    | (cfg_length != length)
                    | (cfg_parity != parity)
                    | (cfg_delay != delay)
                    | (mbist_en != bist_mode);

  rsd_cg u_cfg_cg (
    .clk     (clk),
    .enable  (cfg_change),
    .test_en (test_mode),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      enable    <= 1'b0;
      ileave    <= '0;
      depth     <= '0;
      length    <= '0;
      parity    <= '0;
      delay     <= '0;
      bist_mode <= 1'b0;
    end else begin
      enable    <= cfg_enable;
      ileave    <= cfg_ileave;
      depth     <= cfg_depth;
      length    <= cfg_length;
      parity    <= cfg_parity;
      delay     <= cfg_delay;
      bist_mode <= mbist_en;
    end
  end

  // Clock the derived constants for three edges after each load. The
  // deepest of them (latency, block_step) is three registers from the
  // configuration, and reset opens the gate as well, since the constants
  // reset to zero and not to their value for a zero configuration.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      settle_count <= 2'd3;
    end else if (cfg_change) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign derive = (settle_count != 2'd0);

  always_ff @(posedge clk) begin
    byte_data <= in_data;
  end

  assign byte_accept = byte_valid & byte_ready;

  // Start a few cycles after the enable, once the derived constants are valid
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      enable_age <= '0;
    end else if (!enable || bist_mode) begin
      enable_age <= '0;
    end else if (enable_age != 3'd4) begin
      enable_age <= enable_age + 3'd1;
    end
  end

  assign active = enable & ~bist_mode & (enable_age == 3'd4);
  assign clear  = ~active;

  // Buffer the bytes that arrive while the core holds
  assign from_pins = (skid_count == 2'd0);
  assign available = byte_accept | ~from_pins;
  assign push_data = from_pins ? byte_data : skid_data[skid_read];

  // A byte due to leave in the cycle it arrives (E = 0) is not in the table
  // yet, so it waits one cycle in the buffer
  assign self_read = from_pins & (read_position == write_position);
  assign stall     = releasing & (read_hold | ~cw_ready | self_read);
  assign advance   = active & available & ~stall;
  assign issue     = advance & releasing;

  assign skid_push       = byte_accept & ~(advance & from_pins);
  assign skid_pop        = advance & ~from_pins;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      skid_count <= '0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      in_ready   <= 1'b0;
    end else if (clear) begin
      skid_count <= '0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_read  <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ skid_push;
      in_ready   <= (skid_count_next == 2'd0) & room;
    end
  end

  rsd_cg u_skid_cg (
    .clk     (clk),
    .enable  (skid_push),
    .test_en (test_mode),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data[skid_write] <= byte_data;
  end

  rsd_dil u_dil (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .test_mode      (test_mode),
    .clear          (clear),
    .derive         (derive),
    .cfg_ileave     (ileave),
    .cfg_depth      (depth),
    .cfg_delay      (delay),
    .push           (advance),
    .push_data      (push_data),
    .releasing      (releasing),
    .write_position (write_position),
    .read_position  (read_position),
    .read_ahead     (read_ahead),
    .read_data      (read_data),
    .bist_en        (sp_bist_en),
    .bist_men       (sp_bist_men),
    .bist_wen       (sp_bist_wen),
    .bist_ren       (sp_bist_ren),
    .bist_addr      (sp_bist_addr),
    .bist_din       (sp_bist_din),
    .bist_bm        (sp_bist_bm),
    .bank0_rdata    (bank0_rdata),
    .bank1_rdata    (bank1_rdata)
  );

  rsd_tag u_tag (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .test_mode       (test_mode),
    .clear           (clear),
    .byte_valid      (byte_valid),
    .byte_accept     (byte_accept),
    .byte_first      (byte_first),
    .byte_last       (byte_last),
    .byte_symbol     (byte_symbol),
    .vd_valid        (verdict_valid),
    .vd_erased       (verdict_erased),
    .vd_symbol       (verdict_symbol),
    .read_position   (read_position),
    .read_ahead      (read_ahead),
    .read_possible   (releasing & available),
    .read_issue      (issue),
    .read_hold       (read_hold),
    .room            (room),
    .read_erased     (read_erased),
    .read_missing    (read_missing),
    .verdict_missing (ev_verdict_missing),
    .bist_en         (sp_bist_en),
    .bist_men        (sp_bist_men),
    .bist_wen        (sp_bist_wen),
    .bist_ren        (sp_bist_ren),
    .bist_addr       (sp_bist_addr),
    .bist_din        (sp_bist_din),
    .bist_bm         (sp_bist_bm),
    .tag_rdata       (tag_rdata)
  );

  // Frame codewords on the deinterleaved stream
  rsd_cg u_frame_cg (
    .clk     (clk),
    .enable  (issue | clear),
    .test_en (test_mode),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      byte_index <= '0;
    end else if (clear || byte_index == length - 8'd1) begin
      byte_index <= '0;
    end else begin
      byte_index <= byte_index + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      b_valid  <= 1'b0;
      c_valid  <= 1'b0;
      cw_valid <= 1'b0;
    end else begin
      b_valid  <= issue & ~clear;
      c_valid  <= b_valid & ~clear;
      cw_valid <= c_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    b_first <= (byte_index == 8'd0);
    b_last  <= (byte_index == length - 8'd1);
    c_first <= b_first;
    c_last  <= b_last;
  end

  // Hand the byte to the decoder
  rsd_cg u_cw_cg (
    .clk     (clk),
    .enable  (c_valid),
    .test_en (test_mode),
    .gclk    (cw_clk)
  );

  always_ff @(posedge cw_clk) begin
    cw_data    <= read_data;
    cw_erased  <= read_erased;
    cw_missing <= read_missing;
    cw_first   <= c_first;
    cw_last    <= c_last;
  end

  rsd_decoder u_decoder (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .test_mode        (test_mode),
    .enable           (active),
    .derive           (derive),
    .cfg_length       (length),
    .cfg_parity       (parity),
    .cw_valid         (cw_valid),
    .cw_ready         (cw_ready),
    .cw_data          (cw_data),
    .cw_erased        (cw_erased),
    .cw_missing       (cw_missing),
    .cw_first         (cw_first),
    .cw_last          (cw_last),
    .out_valid        (decoded_valid),
    .out_ready        (decoded_ready),
    .out_data         (decoded_data),
    .ev_codeword      (),
    .ev_corrected     (),
    .ev_uncorrectable (),
    .ev_byte_fixed    (),
    .ev_erasure_drop  (decoded_drop),
    .bist_en          (dp_bist_en),
    .bist_a_men       (dp_bist_a_men),
    .bist_a_wen       (dp_bist_a_wen),
    .bist_b_men       (dp_bist_b_men),
    .bist_b_ren       (dp_bist_b_ren),
    .bist_a_addr      (dp_bist_a_addr),
    .bist_b_addr      (dp_bist_b_addr),
    .bist_a_din       (dp_bist_a_din),
    .bist_a_bm        (dp_bist_a_bm),
    .bist_rdata       (dp_rdata)
  );

  // Output stage with a spare entry. The decoder sees a registered ready,
  // and out_ready only steers this stage, so the top's route keeps most of
  // the cycle.
  assign take             = decoded_valid & decoded_ready;
  assign head_free        = ~out_valid | out_ready;
  assign head_load        = head_free & (spare_valid | take);
  assign spare_load       = take & ~head_free;
  assign out_valid_next   = active & (head_free ? (spare_valid | take) : 1'b1);
  assign spare_valid_next = active & ~head_free & (spare_valid | take);

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      out_valid     <= 1'b0;
      spare_valid   <= 1'b0;
      decoded_ready <= 1'b0;
    end else begin
      out_valid     <= out_valid_next;
      spare_valid   <= spare_valid_next;
      decoded_ready <= ~spare_valid_next;
    end
  end

  rsd_cg u_head_cg (
    .clk     (clk),
    .enable  (head_load),
    .test_en (test_mode),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : decoded_data[14:0];
  end

  rsd_cg u_spare_cg (
    .clk     (clk),
    .enable  (spare_load),
    .test_en (test_mode),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= decoded_data[14:0];
  end

  assign out_data = {out_valid, head_data};

  // Count codewords and corrections as bytes leave the pins
  assign leave = out_valid & out_ready;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      ev_codeword      <= 1'b0;
      ev_corrected     <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_byte_fixed    <= 1'b0;
      ev_erasure_drop  <= 1'b0;
      changed_seen     <= 1'b0;
    end else begin
      ev_codeword      <= leave & head_data[13];
      ev_corrected     <= leave & head_data[13] & ~head_data[9] & (changed_seen | head_data[11]);
      ev_uncorrectable <= leave & head_data[13] & head_data[9];
      ev_byte_fixed    <= leave & head_data[11];
      ev_erasure_drop  <= decoded_drop;
      if (clear || (leave && head_data[13])) begin
        changed_seen <= 1'b0;
      end else if (leave && head_data[11]) begin
        changed_seen <= 1'b1;
      end
    end
  end

  // Run the BIST clock in BIST mode and for four edges after it ends. The
  // controller clears its state on the first of them, and the macro controls
  // and the read compare stages take up to three more to reach idle.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      bist_tail <= 3'd4;
    end else if (bist_mode) begin
      bist_tail <= 3'd4;
    end else if (bist_tail != 3'd0) begin
      bist_tail <= bist_tail - 3'd1;
    end
  end

  rsd_cg u_mbist_cg (
    .clk     (clk),
    .enable  (bist_mode | (bist_tail != 3'd0)),
    .test_en (test_mode),
    .gclk    (bist_clk)
  );

  rsd_mbist #(
    .NUM_SP  (3),
    .NUM_DP  (1),
    .NUM_SUB (0)
  ) u_mbist (
    .clk            (bist_clk),
    .rst_n          (rst_n_sync),
    .mbist_en       (bist_mode),
    .sp_bist_en     (sp_bist_en),
    .sp_bist_men    (sp_bist_men),
    .sp_bist_wen    (sp_bist_wen),
    .sp_bist_ren    (sp_bist_ren),
    .sp_bist_addr   (sp_bist_addr),
    .sp_bist_din    (sp_bist_din),
    .sp_bist_bm     (sp_bist_bm),
    .sp_rdata       ({tag_rdata, bank1_rdata, bank0_rdata}),
    .dp_bist_en     (dp_bist_en),
    .dp_bist_a_men  (dp_bist_a_men),
    .dp_bist_a_wen  (dp_bist_a_wen),
    .dp_bist_b_men  (dp_bist_b_men),
    .dp_bist_b_ren  (dp_bist_b_ren),
    .dp_bist_a_addr (dp_bist_a_addr),
    .dp_bist_b_addr (dp_bist_b_addr),
    .dp_bist_a_din  (dp_bist_a_din),
    .dp_bist_a_bm   (dp_bist_a_bm),
    .dp_rdata       (dp_rdata),
    .sub_done       (1'b1),
    .sub_fail       (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Chains are stitched in layout
  assign scan_out = 4'b0000;

endmodule
