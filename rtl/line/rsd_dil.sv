// Convolutional deinterleaver

module rsd_dil (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        derive,
  input  logic [7:0]  cfg_ileave,
  input  logic [7:0]  cfg_depth,
  input  logic [12:0] cfg_delay,
  input  logic        push,
  input  logic [7:0]  push_data,
  output logic        releasing,
  output logic [12:0] write_position,
  output logic [12:0] read_position,
  output logic [12:0] read_ahead,
  output logic [7:0]  read_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bank0_rdata,
  output logic [63:0] bank1_rdata
);

  // Address bit that picks the bank of a byte address
  function automatic logic [2:0] lowest_set_bit(input logic [7:0] value);
    logic [2:0] position;
    position = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (value[i]) begin
        position = 3'(i);
      end
    end
    return position;
  endfunction

  // Byte address inside a bank, with the bank bit taken out
  function automatic logic [11:0] inner_address(input logic [12:0] address, input logic [2:0] bank_bit);
    logic [11:0] inner;
    case (bank_bit)
      3'd0:    inner = address[12:1];
      3'd1:    inner = {address[12:2], address[0]};
      3'd2:    inner = {address[12:3], address[1:0]};
      3'd3:    inner = {address[12:4], address[2:0]};
      3'd4:    inner = {address[12:5], address[3:0]};
      3'd5:    inner = {address[12:6], address[4:0]};
      3'd6:    inner = {address[12:7], address[5:0]};
      default: inner = {address[12:8], address[6:0]};
    endcase
    return inner;
  endfunction

  // Bank word made from a finished group of 16 bytes
  function automatic logic [63:0] bank_word(input logic [15:0][7:0] group, input logic [2:0] bank_bit,
                                            input logic bank, input logic half);
    logic [63:0] word;
    logic [3:0]  offset;
    logic [2:0]  lane_bits;
    word = '0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_bits = 3'(lane);
      case (bank_bit)
        3'd0:    offset = {lane_bits, bank};
        3'd1:    offset = {lane_bits[2:1], bank, lane_bits[0]};
        3'd2:    offset = {lane_bits[2], bank, lane_bits[1:0]};
        3'd3:    offset = {bank, lane_bits};
        default: offset = {half, lane_bits};
      endcase
      word[8*lane +: 8] = group[offset];
    end
    return word;
  endfunction

  logic [7:0]  depth_less;
  logic [7:0]  ileave_less;
  logic [12:0] span_low;
  logic [12:0] span_high;
  logic [12:0] span;
  logic [12:0] latency;
  logic [12:0] block_step;
  logic [7:0]  last_column;
  logic [2:0]  bank_bit;
  logic        derive_clk;

  logic [12:0] fill_left;
  logic [7:0]  ahead_column;
  logic        ahead_block_end;
  logic        count_clk;

  logic [15:1][7:0] recent;
  logic [15:0][7:0] fill_bytes;
  logic             recent_clk;
  logic [15:0][7:0] group_data;
  logic [8:0]       group_index;
  logic             group_clk;
  logic             group_done;
  logic [1:0]       todo;
  logic [1:0]       written;

  logic        wide;
  logic        read_bank;
  logic [11:0] read_inner;
  logic [1:0]  blocked;
  logic        group_bank;
  logic        half;
  logic [1:0]  write;
  logic [11:0] half_inner;
  logic [8:0]  write_word;
  logic [63:0] write_data0;
  logic [63:0] write_data1;
  logic [1:0]  read;

  logic        issue;
  logic        self_hit;
  logic        fill_hit;
  logic        group_hit;
  logic [3:0]  fill_index;
  logic        bypass;
  logic [7:0]  bypass_byte;

  logic        issued;
  logic        b_bypass;
  logic [7:0]  b_byte;
  logic        b_bank;
  logic [2:0]  b_lane;
  logic        b_clk;
  logic        c_bypass;
  logic [7:0]  c_byte;
  logic        c_bank;
  logic [2:0]  c_lane;
  logic        c_clk;
  logic [63:0] c_word;

  // Derive the static constants from the configuration. The product takes
  // two cycles, which the line's start-up delay covers.
  assign depth_less  = cfg_depth - 8'd1;
  assign ileave_less = cfg_ileave - 8'd1;

  rsd_cg u_derive_cg (
    .clk     (clk),
    .enable  (derive),
    .test_en (test_mode),
    .gclk    (derive_clk)
  );

  always_ff @(posedge derive_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_low    <= '0;
      span_high   <= '0;
      span        <= '0;
      latency     <= '0;
      block_step  <= '0;
      last_column <= '0;
      bank_bit    <= '0;
    end else begin
      span_low    <= 13'(depth_less * ileave_less[3:0]);
      span_high   <= 13'(depth_less * ileave_less[7:4]);
      span        <= span_low + (span_high << 4);
      latency     <= span + cfg_delay;
      block_step  <= 13'd1 - span;
      last_column <= ileave_less;
      bank_bit    <= (cfg_ileave == 8'd1) ? 3'd0 : lowest_set_bit(cfg_depth);
    end
  end

  // Step the write and read positions. The read position of the byte after
  // next is kept as well, so the table can look it up a cycle early.
  rsd_cg u_count_cg (
    .clk     (clk),
    .enable  (push | clear),
    .test_en (test_mode),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position  <= '0;
      read_position   <= '0;
      read_ahead      <= '0;
      ahead_column    <= '0;
      ahead_block_end <= 1'b0;
      fill_left       <= '0;
      releasing       <= 1'b0;
    end else if (clear) begin
      write_position  <= '0;
      read_position   <= '0;
      read_ahead      <= (last_column == 8'd0) ? 13'd1 : 13'(cfg_depth);
      ahead_column    <= (last_column == 8'd0) ? 8'd0 : 8'd1;
      ahead_block_end <= (last_column <= 8'd1);
      fill_left       <= latency;
      releasing       <= (latency == 13'd0);
    end else begin
      write_position <= write_position + 13'd1;
      if (releasing) begin
        read_position <= read_ahead;
        if (ahead_block_end) begin
          ahead_column    <= '0;
          ahead_block_end <= (last_column == 8'd0);
          read_ahead      <= read_ahead + block_step;
        end else begin
          ahead_column    <= ahead_column + 8'd1;
          ahead_block_end <= (ahead_column + 8'd1 == last_column);
          read_ahead      <= read_ahead + 13'(cfg_depth);
        end
      end else begin
        fill_left <= fill_left - 13'd1;
        releasing <= (fill_left == 13'd1);
      end
    end
  end

  // Keep the last 15 input bytes
  rsd_cg u_recent_cg (
    .clk     (clk),
    .enable  (push),
    .test_en (test_mode),
    .gclk    (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent <= {push_data, recent[15:2]};
  end

  // Hand each finished group of 16 bytes to the bank write
  assign group_done = push & (write_position[3:0] == 4'hF);

  rsd_cg u_group_cg (
    .clk     (clk),
    .enable  (group_done),
    .test_en (test_mode),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_data  <= {push_data, recent};
    group_index <= write_position[12:4];
  end

  // Write each finished group in cycles whose read uses the other bank. It
  // needs two word writes before the next group is due 16 pushes later, and
  // reads flip the bank bit at every step D inside a block and repeat a bank
  // only across a block change (never twice running, since I = 1 takes bank
  // bit 0), so each bank is free in one of any three reads.
  assign wide       = ~bank_bit[2];
  assign read_bank  = read_position[bank_bit];
  assign blocked[0] = releasing & ~read_bank;
  assign blocked[1] = releasing & read_bank;
  assign group_bank = group_index[bank_bit[1:0]];
  assign half       = ~todo[0];

  assign write[0] = wide ? (todo[0] & ~blocked[0]) : ((|todo) & ~group_bank & ~blocked[0]);
  assign write[1] = wide ? (todo[1] & ~blocked[1]) : ((|todo) & group_bank & ~blocked[1]);
  assign written  = wide ? write : ((|write) ? {half, ~half} : 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      todo <= 2'b00;
    end else if (clear) begin
      todo <= 2'b00;
    end else if (group_done) begin
      todo <= 2'b11;
    end else begin
      todo <= todo & ~written;
    end
  end

  // A group must never finish while the one before it still waits
  assert property (@(posedge clk) disable iff (!rst_n) !(group_done && ((todo & ~written) != 2'b00)));

  assign half_inner  = inner_address({group_index, half, 3'b000}, bank_bit);
  assign write_word  = wide ? group_index : half_inner[11:3];
  assign write_data0 = bank_word(group_data, bank_bit, 1'b0, half);
  assign write_data1 = bank_word(group_data, bank_bit, 1'b1, half);

  // Read the byte due to leave
  assign issue      = push & releasing;
  assign read_inner = inner_address(read_position, bank_bit);
  assign read[0]    = issue & ~read_bank;
  assign read[1]    = issue & read_bank;

  rsd_sram_sp512x64 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (read[0] | write[0]),
    .we        (write[0]),
    .addr      (write[0] ? write_word : read_inner[11:3]),
    .wdata     (write_data0),
    .wmask     ({64{1'b1}}),
    .rdata     (bank0_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  rsd_sram_sp512x64 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (read[1] | write[1]),
    .we        (write[1]),
    .addr      (write[1] ? write_word : read_inner[11:3]),
    .wdata     (write_data1),
    .wmask     ({64{1'b1}}),
    .rdata     (bank1_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // Serve bytes not yet in a bank from the registers. Fill index 0 is the
  // byte being pushed.
  assign self_hit    = (read_position == write_position);
  assign fill_hit    = (read_position[12:4] == write_position[12:4]);
  assign group_hit   = (|todo) & (read_position[12:4] == group_index);
  assign fill_index  = read_position[3:0] - write_position[3:0];
  assign fill_bytes  = {recent, push_data};
  assign bypass      = self_hit | fill_hit | group_hit;

  always_comb begin
    if (self_hit) begin
      bypass_byte = push_data;
    end else if (fill_hit) begin
      bypass_byte = fill_bytes[fill_index];
    end else begin
      bypass_byte = group_data[read_position[3:0]];
    end
  end

  // Carry the byte's source over the macro access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue & ~clear;
    end
  end

  rsd_cg u_b_cg (
    .clk     (clk),
    .enable  (issue),
    .test_en (test_mode),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_bypass <= bypass;
    b_byte   <= bypass_byte;
    b_bank   <= read_bank;
    b_lane   <= read_inner[2:0];
  end

  rsd_cg u_c_cg (
    .clk     (clk),
    .enable  (issued),
    .test_en (test_mode),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_bypass <= b_bypass;
    c_byte   <= b_byte;
    c_bank   <= b_bank;
    c_lane   <= b_lane;
  end

  // Pick the byte from the captured word
  assign c_word    = c_bank ? bank1_rdata : bank0_rdata;
  assign read_data = c_bypass ? c_byte : c_word[8*c_lane +: 8];

endmodule
