// Codeword buffer

module rsd_cwb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic [7:0]  cfg_length,
  input  logic        write_valid,
  input  logic [7:0]  write_data,
  input  logic        write_erased,
  input  logic        write_last,
  output logic        room,
  output logic        near_end,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [15:0] read_data,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_a_addr,
  input  logic [8:0]  bist_b_addr,
  input  logic [15:0] bist_a_din,
  input  logic [15:0] bist_a_bm
);

  logic       write;
  logic [7:0] write_position;
  logic       write_slot;
  logic [8:0] stored;
  logic [9:0] capacity;

  assign write = write_valid & enable;

  // Slot c mod 2 holds codeword c, so a slot entry is free once the codeword
  // two back has been read past it and the pair behaves as a 2N-byte queue
  assign capacity = {1'b0, cfg_length, 1'b0};

  // Room for the byte in this clock and the eight the front end may still
  // deliver after cw_ready falls
  assign room = ({1'b0, stored} + 10'd9 <= capacity);

  // The last byte needs a free hold bank in the syndrome unit
  assign near_end = ({1'b0, write_position} + 9'd9 >= {1'b0, cfg_length});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 9'd0;
    end else if (!enable) begin
      stored <= 9'd0;
    end else if (write && !read_en) begin
      stored <= stored + 9'd1;
    end else if (read_en && !write) begin
      stored <= stored - 9'd1;
    end
  end

  logic framing_clk;

  rsd_cg u_framing_cg (
    .clk     (clk),
    .enable  (write | ~enable),
    .test_en (test_mode),
    .gclk    (framing_clk)
  );

  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= 8'd0;
      write_slot <= 1'b0;
    end else if (!enable) begin
      write_position <= 8'd0;
      write_slot <= 1'b0;
    end else if (write_last) begin
      write_position <= 8'd0;
      write_slot <= ~write_slot;
    end else begin
      write_position <= write_position + 8'd1;
    end
  end

  rsd_sram_dp512x16 u_sram (
    .clk         (clk),
    .test_mode   (test_mode),
    .a_en        (write),
    .a_addr      ({write_slot, write_position}),
    .a_wdata     ({7'd0, write_erased, write_data}),
    .a_wmask     (16'hffff),
    .b_en        (read_en),
    .b_addr      (read_addr),
    .b_rdata     (read_data),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_a_bm   (bist_a_bm),
    .bist_b_men  (bist_b_men),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr)
  );

endmodule
