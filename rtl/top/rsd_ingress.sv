// Line ingress and arming

module rsd_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        detect_ready,
  input  logic        dm_byte_valid,
  output logic        dm_byte_ready,
  input  logic [7:0]  dm_byte_data,
  input  logic        dm_byte_first,
  input  logic        dm_byte_last,
  input  logic        dm_byte_align,
  input  logic        dm_err_valid,
  input  logic [11:0] dm_err_data,
  input  logic        dm_err_first,
  input  logic        dm_err_last,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [7:0]  in_data,
  output logic        in_first,
  output logic        in_last,
  output logic [4:0]  in_symbol,
  output logic        err_valid,
  output logic [11:0] err_data,
  output logic        err_first,
  output logic        err_last,
  output logic [5:0]  err_tag,
  input  logic        det_valid,
  input  logic        det_erased,
  input  logic [5:0]  det_tag,
  output logic        vd_valid,
  output logic        vd_erased,
  output logic [4:0]  vd_symbol
);

  localparam logic [1:0] DISARMED = 2'd0;
  localparam logic [1:0] SEEK     = 2'd1;
  localparam logic [1:0] TRIAL    = 2'd2;
  localparam logic [1:0] ARMED    = 2'd3;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        usable;
  logic        seeking;
  logic        err_start;
  logic        byte_start;
  logic        trial_open;
  logic        arm_now;
  logic        void_now;
  logic        restart;

  logic        byte_take;
  logic        byte_next_symbol;
  logic [4:0]  byte_symbol;
  logic [4:0]  byte_symbol_next;
  logic        byte_symbol_load;
  logic        byte_symbol_clk;
  logic [14:0] entry;
  logic [14:0] head;

  logic        err_take;
  logic        err_live;
  logic        err_live_next;
  logic        err_tag_load;
  logic [5:0]  err_tag_next;
  logic        err_data_clk;
  logic        err_tag_clk;

  logic        det_match;
  logic        hold_valid;
  logic        hold_valid_next;
  logic        hold_erased;
  logic [4:0]  hold_symbol;
  logic        hold_load;
  logic        hold_clk;
  logic        vd_next_valid;
  logic        vd_clk;

  // Decide arming from this cycle's markers
  assign usable     = enable & detect_ready;
  assign seeking    = (state == SEEK) | (state == TRIAL);
  assign err_start  = dm_err_valid & dm_err_first;
  assign byte_start = dm_byte_valid & dm_byte_ready & dm_byte_first;
  assign trial_open = (state == TRIAL) | err_start;
  assign arm_now    = usable & seeking & byte_start & trial_open & dm_byte_align;
  assign void_now   = usable & seeking & byte_start & trial_open & ~dm_byte_align;
  assign restart    = usable & seeking & err_start;

  always_comb begin
    state_next = state;
    if (!usable) begin
      state_next = DISARMED;
    end else if (state == DISARMED) begin
      state_next = SEEK;
    end else if (arm_now) begin
      state_next = ARMED;
    end else if (void_now) begin
      state_next = SEEK;
    end else if (restart) begin
      state_next = TRIAL;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISARMED;
    end else begin
      state <= state_next;
    end
  end

  // Pass armed bytes, discard the rest
  assign byte_take        = dm_byte_valid & usable & ((state == ARMED) | arm_now);
  assign byte_next_symbol = byte_start & usable & (state == ARMED);
  assign byte_symbol_load = arm_now | byte_next_symbol;
  assign byte_symbol_next = arm_now ? 5'd0 : byte_symbol + 5'd1;

  rsd_cg u_byte_symbol_cg (
    .clk     (clk),
    .enable  (byte_symbol_load),
    .test_en (test_mode),
    .gclk    (byte_symbol_clk)
  );

  always_ff @(posedge byte_symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_symbol <= 5'd0;
    end else begin
      byte_symbol <= byte_symbol_next;
    end
  end

  assign entry = {byte_symbol_load ? byte_symbol_next : byte_symbol, dm_byte_last, dm_byte_first, dm_byte_data};

  rsd_skid #(
    .WIDTH (15)
  ) u_byte_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .flush     (~usable),
    .in_valid  (byte_take),
    .in_ready  (dm_byte_ready),
    .in_data   (entry),
    .out_valid (in_valid),
    .out_ready (in_ready),
    .out_data  (head)
  );

  assign in_data   = head[7:0];
  assign in_first  = head[8];
  assign in_last   = head[9];
  assign in_symbol = head[14:10];

  // Forward errors from a symbol start on
  assign err_take      = dm_err_valid & usable & (state != DISARMED) & (dm_err_first | err_live);
  assign err_live_next = err_take ? ~dm_err_last : (err_live & usable & (state != DISARMED));
  assign err_tag_load  = err_take & dm_err_first;
  assign err_tag_next  = seeking ? {~err_tag[5], 5'd0} : {err_tag[5], err_tag[4:0] + 5'd1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_first <= 1'b0;
      err_last  <= 1'b0;
      err_live  <= 1'b0;
    end else begin
      err_valid <= err_take;
      err_first <= dm_err_first;
      err_last  <= dm_err_last;
      err_live  <= err_live_next;
    end
  end

  rsd_cg u_err_data_cg (
    .clk     (clk),
    .enable  (err_take),
    .test_en (test_mode),
    .gclk    (err_data_clk)
  );

  always_ff @(posedge err_data_clk) begin
    err_data <= dm_err_data;
  end

  // Count symbols on the error stream, epoch in bit 5
  rsd_cg u_err_tag_cg (
    .clk     (clk),
    .enable  (err_tag_load),
    .test_en (test_mode),
    .gclk    (err_tag_clk)
  );

  always_ff @(posedge err_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_tag <= 6'd0;
    end else begin
      err_tag <= err_tag_next;
    end
  end

  // Hold the trial symbol's verdict until its first byte arms the line.
  // A verdict from an abandoned trial carries the old epoch and is dropped.
  assign det_match = det_valid & (det_tag[5] == err_tag[5]);
  assign hold_load = (state == TRIAL) & det_match & ~restart;

  always_comb begin
    hold_valid_next = 1'b0;
    if (state == TRIAL) begin
      hold_valid_next = (hold_valid | det_match) & ~restart & usable;
    end else if (state == ARMED) begin
      hold_valid_next = hold_valid & det_match & usable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  rsd_cg u_hold_cg (
    .clk     (clk),
    .enable  (hold_load),
    .test_en (test_mode),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_erased <= det_erased;
    hold_symbol <= det_tag[4:0];
  end

  // Register the verdict toward the partition
  assign vd_next_valid = (state == ARMED) & usable & (det_match | hold_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
    end else begin
      vd_valid <= vd_next_valid;
    end
  end

  rsd_cg u_vd_cg (
    .clk     (clk),
    .enable  (vd_next_valid),
    .test_en (test_mode),
    .gclk    (vd_clk)
  );

  always_ff @(posedge vd_clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_erased <= 1'b0;
      vd_symbol <= 5'd0;
    end else begin
      vd_erased <= det_match ? det_erased : hold_erased;
      vd_symbol <= det_match ? det_tag[4:0] : hold_symbol;
    end
  end

endmodule
