// March C- memory BIST

module rsd_mbist #(
  parameter int NUM_SP  = 3,
  parameter int NUM_DP  = 1,
  parameter int NUM_SUB = 0
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    mbist_en,
  output logic                                    sp_bist_en,
  output logic                                    sp_bist_men,
  output logic                                    sp_bist_wen,
  output logic                                    sp_bist_ren,
  output logic [8:0]                              sp_bist_addr,
  output logic [63:0]                             sp_bist_din,
  output logic [63:0]                             sp_bist_bm,
  input  logic [NUM_SP*64-1:0]                    sp_rdata,
  output logic                                    dp_bist_en,
  output logic                                    dp_bist_a_men,
  output logic                                    dp_bist_a_wen,
  output logic                                    dp_bist_b_men,
  output logic                                    dp_bist_b_ren,
  output logic [8:0]                              dp_bist_a_addr,
  output logic [8:0]                              dp_bist_b_addr,
  output logic [15:0]                             dp_bist_a_din,
  output logic [15:0]                             dp_bist_a_bm,
  input  logic [(NUM_DP > 0 ? NUM_DP : 1)*16-1:0] dp_rdata,
  input  logic [(NUM_SUB > 0 ? NUM_SUB : 1)-1:0]  sub_done,
  input  logic [(NUM_SUB > 0 ? NUM_SUB : 1)-1:0]  sub_fail,
  output logic                                    mbist_done,
  output logic                                    mbist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    MARCH,
    LEAVE,
    EXIT,
    DRAIN,
    DONE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t      state;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second;
  logic        two_ops;
  logic        down;
  logic        op_write;
  logic        op_value;
  logic        last_address;
  logic        element_end;

  logic        out_en;
  logic        out_men;
  logic        out_wen;
  logic        out_ren;
  logic [8:0]  out_addr;
  logic        out_value;

  logic        read_1;
  logic        expect_1;
  logic        read_2;
  logic        expect_2;
  logic        mismatch;
  logic        fail_seen;
  logic        subs_done;
  logic        subs_fail;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops      = (element != 3'd0) & (element != LAST_ELEMENT);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign op_write     = (element == 3'd0) | (two_ops & second);
  assign op_value     = op_write ? element[0] : ~element[0];
  assign last_address = down ? (address == 9'd0) : (address == 9'd511);
  assign element_end  = last_address & (~two_ops | second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else if (!mbist_en) begin
      state   <= IDLE;
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state <= ENTER;
        end
        ENTER: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= MARCH;
        end
        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              address <= down ? address - 9'd1 : address + 9'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= LEAVE;
            end else begin
              element <= element + 3'd1;
              address <= ((element + 3'd1 == 3'd3) || (element + 3'd1 == 3'd4)) ? 9'd511 : 9'd0;
            end
          end
        end
        LEAVE: begin
          state <= EXIT;
        end
        EXIT: begin
          state <= DRAIN;
        end
        DRAIN: begin
          state <= DONE;
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // Register the macro controls. The states around MARCH give the idle
  // cycle that the macros need before and after BIST_EN changes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_en    <= 1'b0;
      out_men   <= 1'b0;
      out_wen   <= 1'b0;
      out_ren   <= 1'b0;
      out_addr  <= '0;
      out_value <= 1'b0;
    end else begin
      out_en    <= mbist_en & ((state == SETTLE) | (state == MARCH) | (state == LEAVE));
      out_men   <= mbist_en & (state == MARCH);
      out_wen   <= mbist_en & (state == MARCH) & op_write;
      out_ren   <= mbist_en & (state == MARCH) & ~op_write;
      out_addr  <= address;
      out_value <= op_value;
    end
  end

  assign sp_bist_en   = out_en;
  assign sp_bist_men  = out_men;
  assign sp_bist_wen  = out_wen;
  assign sp_bist_ren  = out_ren;
  assign sp_bist_addr = out_addr;
  assign sp_bist_din  = {64{out_value}};
  assign sp_bist_bm   = {64{1'b1}};

  // Write through port A and read through port B of a two-port macro
  assign dp_bist_en     = out_en;
  assign dp_bist_a_men  = out_men & out_wen;
  assign dp_bist_a_wen  = out_wen;
  assign dp_bist_b_men  = out_men & out_ren;
  assign dp_bist_b_ren  = out_ren;
  assign dp_bist_a_addr = out_addr;
  assign dp_bist_b_addr = out_addr;
  assign dp_bist_a_din  = {16{out_value}};
  assign dp_bist_a_bm   = {16{1'b1}};

  // Compare read data two edges after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1   <= 1'b0;
      expect_1 <= 1'b0;
      read_2   <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      read_1   <= out_men & out_ren;
      expect_1 <= out_value;
      read_2   <= read_1;
      expect_2 <= expect_1;
    end
  end

  always_comb begin
    mismatch = 1'b0;
    for (int i = 0; i < NUM_SP; i++) begin
      mismatch = mismatch | (sp_rdata[64*i +: 64] != {64{expect_2}});
    end
    for (int i = 0; i < NUM_DP; i++) begin
      mismatch = mismatch | (dp_rdata[16*i +: 16] != {16{expect_2}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_seen <= 1'b0;
    end else if (!mbist_en) begin
      fail_seen <= 1'b0;
    end else if (read_2 && mismatch) begin
      fail_seen <= 1'b1;
    end
  end

  // Collect the results of sub-blocks
  if (NUM_SUB > 0) begin : g_sub
    assign subs_done = &sub_done;
    assign subs_fail = |sub_fail;
  end else begin : g_no_sub
    assign subs_done = 1'b1;
    assign subs_fail = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= mbist_en & (state == DONE) & subs_done;
      mbist_fail <= mbist_en & (state == DONE) & subs_done & (fail_seen | subs_fail);
    end
  end

endmodule
