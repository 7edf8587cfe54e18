// Register file, statistics and clock domain transfers

module rsd_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pclk,
  input  logic              presetn,
  input  logic              test_mode,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,
  output logic [3:0]        line_enable,
  output logic [3:0][7:0]   line_ileave,
  output logic [3:0][7:0]   line_depth,
  output logic [3:0][7:0]   line_length,
  output logic [3:0][4:0]   line_parity,
  output logic [3:0][12:0]  line_delay,
  output logic [3:0][1:0]   det_shift,
  output logic [3:0][7:0]   det_margin,
  output logic [3:0][11:0]  det_thresh,
  output logic [3:0][7:0]   det_ref_init,
  input  logic [3:0][7:0]   events
);

  typedef struct packed {
    logic [7:0]  ref_init;
    logic [11:0] thresh;
    logic [7:0]  margin;
    logic [1:0]  shift;
    logic [12:0] delay;
    logic [4:0]  parity;
    logic [7:0]  length;
    logic [7:0]  depth;
    logic [7:0]  ileave;
    logic        enable;
  } line_config_t;

  localparam line_config_t CONFIG_DEFAULT = '{
    ref_init : 8'd0,
    thresh   : 12'd0,
    margin   : 8'd0,
    shift    : 2'd0,
    delay    : 13'd0,
    parity   : 5'd16,
    length   : 8'd64,
    depth    : 8'd1,
    ileave   : 8'd1,
    enable   : 1'b0
  };

  localparam logic [31:0] ID_VALUE = 32'h5253_4401;

  localparam logic [9:0] WORD_ID    = 10'h000;
  localparam logic [9:0] WORD_APPLY = 10'h001;
  localparam logic [9:0] WORD_SNAP  = 10'h002;

  localparam logic [3:0] OFFSET_LINE_CFG  = 4'd0;
  localparam logic [3:0] OFFSET_LINE_CFG2 = 4'd1;
  localparam logic [3:0] OFFSET_DET_CFG   = 4'd2;
  localparam logic [3:0] OFFSET_DET_INIT  = 4'd3;
  localparam logic [3:0] OFFSET_STATS     = 4'd4;

  // APB side
  logic         access_clk;
  logic [9:0]   word;
  logic         line_space;
  logic [1:0]   line;
  logic [3:0]   offset;
  logic [2:0]   stat_index;
  logic         mapped;
  logic [31:0]  read_value;
  logic [9:0]   word_q;
  logic         mapped_q;
  logic         write_now;
  logic         write_apply;
  logic         write_snap;

  line_config_t config_reg [4];
  line_config_t apply_data [4];
  logic         apply_data_clk;
  logic         apply_req;
  logic         apply_ack_sync;
  logic         apply_busy;
  logic         apply_start;

  logic         snap_req;
  logic         snap_ack_sync;
  logic         snap_busy;
  logic         snap_start;
  logic         snap_clear;
  logic         snap_clear_clk;
  logic         snap_capture;
  logic [31:0]  stat [4][8];

  // Core side
  logic         apply_req_sync;
  logic         apply_ack;
  logic         apply_commit;
  logic         apply_capture_load;
  logic         apply_capture_clk;
  line_config_t apply_capture [4];
  line_config_t shadow [4];

  logic         snap_req_sync;
  logic         snap_ack;
  logic         snap_copy;
  logic         counter_clear;
  logic [3:0][7:0] event_seen;

  // Decode the address in the setup phase
  assign word       = paddr[11:2];
  assign line_space = (paddr[11:8] == 4'h1);
  assign line       = paddr[7:6];
  assign offset     = paddr[5:2];
  assign stat_index = 3'(offset - OFFSET_STATS);

  always_comb begin
    mapped = 1'b0;
    if (paddr[1:0] == 2'b00) begin
      if (word == WORD_ID || word == WORD_APPLY || word == WORD_SNAP) begin
        mapped = 1'b1;
      end else if (line_space && offset < 4'd12) begin
        mapped = 1'b1;
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (mapped && !pwrite) begin
      if (word == WORD_ID) begin
        read_value = ID_VALUE;
      end else if (word == WORD_APPLY) begin
        read_value[0] = apply_busy;
      end else if (word == WORD_SNAP) begin
        read_value[0] = snap_busy;
      end else if (offset == OFFSET_LINE_CFG) begin
        read_value[0]     = config_reg[line].enable;
        read_value[15:8]  = config_reg[line].ileave;
        read_value[23:16] = config_reg[line].depth;
        read_value[31:24] = config_reg[line].length;
      end else if (offset == OFFSET_LINE_CFG2) begin
        read_value[4:0]   = config_reg[line].parity;
        read_value[28:16] = config_reg[line].delay;
      end else if (offset == OFFSET_DET_CFG) begin
        read_value[1:0]   = config_reg[line].shift;
        read_value[15:8]  = config_reg[line].margin;
        read_value[27:16] = config_reg[line].thresh;
      end else if (offset == OFFSET_DET_INIT) begin
        read_value[7:0]   = config_reg[line].ref_init;
      end else begin
        read_value = stat[line][stat_index];
      end
    end
  end

  // Keep ready low in reset, zero wait states after it
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready <= 1'b0;
    end else begin
      pready <= 1'b1;
    end
  end

  // Register the response while selected. An access that waited out a reset
  // is loaded here in its access phase.
  rsd_cg u_access_cg (
    .clk     (pclk),
    .enable  (psel),
    .test_en (test_mode),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk or negedge presetn) begin
    if (!presetn) begin
      prdata   <= 32'd0;
      pslverr  <= 1'b0;
      word_q   <= 10'd0;
      mapped_q <= 1'b0;
    end else begin
      prdata   <= read_value;
      pslverr  <= ~mapped;
      word_q   <= word;
      mapped_q <= mapped;
    end
  end

  // Write at the end of the access phase
  assign write_now   = psel & penable & pwrite & pready & mapped_q;
  assign write_apply = write_now & (word_q == WORD_APPLY);
  assign write_snap  = write_now & (word_q == WORD_SNAP);

  for (genvar n = 0; n < 4; n++) begin : g_config
    logic [24:0] line_cfg_q;
    logic [17:0] line_cfg2_q;
    logic [21:0] det_cfg_q;
    logic [7:0]  det_init_q;
    logic        write_line;
    logic line_cfg_clk;
    logic line_cfg2_clk;
    logic det_cfg_clk;
    logic det_init_clk;

    assign write_line = write_now & (word_q[9:6] == 4'h1) & (word_q[5:4] == n);

    rsd_cg u_line_cfg_cg (
      .clk     (pclk),
      .enable  (write_line & (word_q[3:0] == OFFSET_LINE_CFG)),
      .test_en (test_mode),
      .gclk    (line_cfg_clk)
    );

    always_ff @(posedge line_cfg_clk or negedge presetn) begin
      if (!presetn) begin
        line_cfg_q <= {CONFIG_DEFAULT.length, CONFIG_DEFAULT.depth, CONFIG_DEFAULT.ileave, CONFIG_DEFAULT.enable};
      end else begin
        line_cfg_q <= {pwdata[31:8], pwdata[0]};
      end
    end

    rsd_cg u_line_cfg2_cg (
      .clk     (pclk),
      .enable  (write_line & (word_q[3:0] == OFFSET_LINE_CFG2)),
      .test_en (test_mode),
      .gclk    (line_cfg2_clk)
    );

    always_ff @(posedge line_cfg2_clk or negedge presetn) begin
      if (!presetn) begin
        line_cfg2_q <= {CONFIG_DEFAULT.delay, CONFIG_DEFAULT.parity};
      end else begin
        line_cfg2_q <= {pwdata[28:16], pwdata[4:0]};
      end
    end

    rsd_cg u_det_cfg_cg (
      .clk     (pclk),
      .enable  (write_line & (word_q[3:0] == OFFSET_DET_CFG)),
      .test_en (test_mode),
      .gclk    (det_cfg_clk)
    );

    always_ff @(posedge det_cfg_clk or negedge presetn) begin
      if (!presetn) begin
        det_cfg_q <= {CONFIG_DEFAULT.thresh, CONFIG_DEFAULT.margin, CONFIG_DEFAULT.shift};
      end else begin
        det_cfg_q <= {pwdata[27:16], pwdata[15:8], pwdata[1:0]};
      end
    end

    rsd_cg u_det_init_cg (
      .clk     (pclk),
      .enable  (write_line & (word_q[3:0] == OFFSET_DET_INIT)),
      .test_en (test_mode),
      .gclk    (det_init_clk)
    );

    always_ff @(posedge det_init_clk or negedge presetn) begin
      if (!presetn) begin
        det_init_q <= CONFIG_DEFAULT.ref_init;
      end else begin
        det_init_q <= pwdata[7:0];
      end
    end

    // Gather the line's fields for reads and the apply
    assign config_reg[n] = {det_init_q, det_cfg_q, line_cfg2_q, line_cfg_q};
  end

  // Apply request, raised only by a write while idle
  assign apply_busy  = apply_req | apply_ack_sync;
  assign apply_start = write_apply & pwdata[0] & ~apply_busy;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apply_req <= 1'b0;
    end else begin
      apply_req <= apply_start | (apply_req & ~apply_ack_sync);
    end
  end

  // Load the apply data only while idle. It has no reset, so a pclk reset
  // never changes it under a transfer.
  rsd_cg u_apply_data_cg (
    .clk     (pclk),
    .enable  (apply_start),
    .test_en (test_mode),
    .gclk    (apply_data_clk)
  );

  always_ff @(posedge apply_data_clk) begin
    apply_data <= config_reg;
  end

  rsd_sync u_apply_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (apply_ack),
    .q     (apply_ack_sync)
  );

  // Apply on the core side, capture then commit
  rsd_sync u_apply_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apply_req),
    .q     (apply_req_sync)
  );

  assign apply_capture_load = apply_req_sync & ~apply_ack & ~apply_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_commit <= 1'b0;
      apply_ack    <= 1'b0;
    end else begin
      apply_commit <= apply_capture_load;
      apply_ack    <= apply_commit | (apply_ack & apply_req_sync);
    end
  end

  rsd_cg u_apply_capture_cg (
    .clk     (clk),
    .enable  (apply_capture_load),
    .test_en (test_mode),
    .gclk    (apply_capture_clk)
  );

  always_ff @(posedge apply_capture_clk) begin
    apply_capture <= apply_data;
  end

  // Commit per line, a running line keeps its configuration
  for (genvar n = 0; n < 4; n++) begin : g_shadow
    line_config_t shadow_q;
    logic         commit_line;
    logic         shadow_clk;

    assign commit_line = apply_commit & ~(shadow[n].enable & apply_capture[n].enable);

    rsd_cg u_shadow_cg (
      .clk     (clk),
      .enable  (commit_line),
      .test_en (test_mode),
      .gclk    (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_q <= CONFIG_DEFAULT;
      end else begin
        shadow_q <= apply_capture[n];
      end
    end

    assign shadow[n] = shadow_q;

    assign line_enable[n]  = shadow[n].enable;
    assign line_ileave[n]  = shadow[n].ileave;
    assign line_depth[n]   = shadow[n].depth;
    assign line_length[n]  = shadow[n].length;
    assign line_parity[n]  = shadow[n].parity;
    assign line_delay[n]   = shadow[n].delay;
    assign det_shift[n]    = shadow[n].shift;
    assign det_margin[n]   = shadow[n].margin;
    assign det_thresh[n]   = shadow[n].thresh;
    assign det_ref_init[n] = shadow[n].ref_init;
  end

  // Snapshot request, raised only by a write while idle
  assign snap_busy    = snap_req | snap_ack_sync;
  assign snap_start   = write_snap & pwdata[0] & ~snap_busy;
  assign snap_capture = snap_req & snap_ack_sync;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snap_req <= 1'b0;
    end else begin
      snap_req <= snap_start | (snap_req & ~snap_ack_sync);
    end
  end

  rsd_cg u_snap_clear_cg (
    .clk     (pclk),
    .enable  (snap_start),
    .test_en (test_mode),
    .gclk    (snap_clear_clk)
  );

  always_ff @(posedge snap_clear_clk) begin
    snap_clear <= pwdata[1];
  end

  rsd_sync u_snap_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  // Snapshot on the core side
  rsd_sync u_snap_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  assign snap_copy     = snap_req_sync & ~snap_ack;
  assign counter_clear = snap_copy & snap_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_copy | (snap_ack & snap_req_sync);
    end
  end

  // Register the events at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= events;
    end
  end

  // Saturating counters. An event in the copy cycle belongs to the new period.
  for (genvar n = 0; n < 4; n++) begin : g_line_counter
    logic snap_data_clk;
    logic stat_clk;

    // Copy on the core side and capture on the APB side, one gate per line
    rsd_cg u_snap_data_cg (
      .clk     (clk),
      .enable  (snap_copy),
      .test_en (test_mode),
      .gclk    (snap_data_clk)
    );

    rsd_cg u_stat_cg (
      .clk     (pclk),
      .enable  (snap_capture),
      .test_en (test_mode),
      .gclk    (stat_clk)
    );

    for (genvar k = 0; k < 8; k++) begin : g_counter
      logic [31:0] count_q;
      logic [31:0] snap_q;
      logic [31:0] stat_q;
      logic        counter_clk;

      rsd_cg u_counter_cg (
        .clk     (clk),
        .enable  (event_seen[n][k] | counter_clear),
        .test_en (test_mode),
        .gclk    (counter_clk)
      );

      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          count_q <= 32'd0;
        end else begin
          count_q <= counter_clear ? {31'd0, event_seen[n][k]} : count_q + {31'd0, ~&count_q};
        end
      end

      always_ff @(posedge snap_data_clk) begin
        snap_q <= count_q;
      end

      always_ff @(posedge stat_clk or negedge presetn) begin
        if (!presetn) begin
          stat_q <= 32'd0;
        end else begin
          stat_q <= snap_q;
        end
      end

      assign stat[n][k] = stat_q;
    end
  end

endmodule
