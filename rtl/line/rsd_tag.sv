// Symbol tag store and verdict table

module rsd_tag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        byte_valid,
  input  logic        byte_accept,
  input  logic        byte_first,
  input  logic        byte_last,
  input  logic [4:0]  byte_symbol,
  input  logic        vd_valid,
  input  logic        vd_erased,
  input  logic [4:0]  vd_symbol,
  input  logic [12:0] read_position,
  input  logic [12:0] read_ahead,
  input  logic        read_possible,
  input  logic        read_issue,
  output logic        read_hold,
  output logic        room,
  output logic        read_erased,
  output logic        read_missing,
  output logic        verdict_missing,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] tag_rdata
);

  localparam int ENTRIES = 14;
  localparam int ROWS    = 16;

  // A byte's symbol is found from the address ranges in the table until its
  // verdict code is written, so the store only holds verdict codes. Code 13
  // marks a verdict taken as clean at its deadline.
  localparam logic [3:0] CODE_MISSING = 4'hD;
  localparam logic [3:0] CODE_CLEAN   = 4'hE;
  localparam logic [3:0] CODE_ERASED  = 4'hF;

  // Highest set bit of a hit vector
  function automatic logic [3:0] highest_set_bit(input logic [ENTRIES-1:0] value);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (value[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  // Ring index after the given one
  function automatic logic [3:0] next_index(input logic [3:0] index);
    return (index == 4'(ENTRIES - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  logic [ROWS-1:0]    entry_valid;
  logic [ROWS-1:0]    entry_complete;
  logic [ROWS-1:0]    entry_erased;
  logic [ROWS-1:0]    entry_defaulted;
  logic [ENTRIES-1:0] entry_wrapped;
  logic [12:0]        entry_start  [ROWS];
  logic [12:0]        entry_finish [ROWS];
  logic [ENTRIES-1:0] entry_clk;

  logic [3:0]  head;
  logic [3:0]  tail;
  logic [3:0]  newest;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        pending;
  logic [4:0]  newest_symbol;
  logic [4:0]  expected_symbol;
  logic [12:0] accept_position;
  logic        table_clk;

  logic [1:0]  early_valid;
  logic [1:0]  early_erased;
  logic [4:0]  early_symbol [2];
  logic        early_clk;

  logic        allocate;
  logic        extend;
  logic        resolve;
  logic        deadline;
  logic        slot;
  logic        verdict_now;
  logic        verdict_early;
  logic        new_known;
  logic        new_erased;
  logic [4:0]  window;
  logic        keep;
  logic [1:0]  early_drop;

  logic [ENTRIES-1:0] covered;
  logic [ENTRIES-1:0] newer_region;
  logic [ENTRIES-1:0] hits_newer;
  logic [ENTRIES-1:0] hits_older;
  logic [3:0]         chosen;

  logic               extend_newest;
  logic [12:0]        newest_start;
  logic [12:0]        newest_finish;
  logic               newest_wrapped;
  logic [12:0]        newest_start_next;
  logic [12:0]        newest_finish_next;
  logic               newest_wrapped_next;
  logic [1:0]         next_above_start;
  logic [1:0]         next_below_finish;
  logic [1:0]         next_in_newest;
  logic               read_in_newest;
  logic [12:0]        head_start;
  logic [12:0]        head_finish;

  logic        head_ready;
  logic        write_back;
  logic        free;
  logic        first_word;
  logic        final_word;
  logic [8:0]  next_word;
  logic [15:0] nibble_mask;
  logic [63:0] write_mask;
  logic [3:0]  write_code;
  logic [8:0]  write_word;

  logic        issued;
  logic [ENTRIES-1:0] b_covered;
  logic [3:0]  b_nibble;
  logic        b_clk;
  logic        c_hit;
  logic        c_erased;
  logic        c_missing;
  logic [3:0]  c_nibble;
  logic        c_clk;
  logic [3:0]  stored_code;

  // Classify this cycle's byte and verdict
  assign allocate = byte_accept & byte_first;
  assign extend   = byte_accept & ~byte_first;
  assign resolve  = vd_valid & pending & (vd_symbol == newest_symbol);

  // A verdict still missing when the next symbol's first byte shows up is
  // taken as clean. A verdict in that same cycle still counts.
  assign deadline = byte_valid & byte_first & pending & ~resolve;

  // Verdict of a new symbol, from this cycle or kept from before
  assign slot          = byte_symbol[0];
  assign verdict_now   = vd_valid & (vd_symbol == byte_symbol);
  assign verdict_early = early_valid[slot] & (early_symbol[slot] == byte_symbol);
  assign new_known     = verdict_now | verdict_early;
  assign new_erased    = verdict_now ? vd_erased : early_erased[slot];

  // Keep verdicts of the next two symbols. The byte stream can lag a full
  // symbol behind the error stream while the input is held, so a verdict can
  // arrive before the first byte of the symbol ahead of it.
  assign window = allocate ? byte_symbol + 5'd1 : expected_symbol;
  assign keep   = vd_valid & ~resolve & ~(allocate & verdict_now) & ((vd_symbol == window) | (vd_symbol == window + 5'd1));

  for (genvar i = 0; i < 2; i++) begin : g_early_drop
    assign early_drop[i] = allocate & ((i == int'(slot)) | (early_symbol[i] != byte_symbol + 5'd1));
  end

  rsd_cg u_early_cg (
    .clk     (clk),
    .enable  (clear | allocate | keep),
    .test_en (test_mode),
    .gclk    (early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 2'b00;
    end else if (clear) begin
      early_valid <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (keep && vd_symbol[0] == 1'(i)) begin
          early_valid[i] <= 1'b1;
        end else if (early_drop[i]) begin
          early_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge early_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (keep && vd_symbol[0] == 1'(i)) begin
        early_symbol[i] <= vd_symbol;
        early_erased[i] <= vd_erased;
      end
    end
  end

  // Look the read position up in the table
  for (genvar e = 0; e < ENTRIES; e++) begin : g_lookup
    logic above_start;
    logic below_finish;
    assign above_start     = (read_position >= entry_start[e]);
    assign below_finish    = (read_position <= entry_finish[e]);
    assign covered[e]      = entry_valid[e] & (entry_wrapped[e] ? (above_start | below_finish) : (above_start & below_finish));
    assign newer_region[e] = (4'(e) < head);
  end

  // Only the newest symbol can be pending. Decide a cycle early whether the
  // next read lies in it, from the next read position and the newest
  // symbol's next extent, so the hold comes straight from registers.
  assign extend_newest       = extend & entry_valid[newest] & ~entry_complete[newest];
  assign newest_start_next   = allocate ? accept_position : newest_start;
  assign newest_finish_next  = (allocate | extend_newest) ? accept_position : newest_finish;
  assign newest_wrapped_next = allocate ? 1'b0 : (extend_newest ? (accept_position < newest_start) : newest_wrapped);
  assign next_above_start[0]  = (read_position >= newest_start_next);
  assign next_below_finish[0] = (read_position <= newest_finish_next);
  assign next_above_start[1]  = (read_ahead >= newest_start_next);
  assign next_below_finish[1] = (read_ahead <= newest_finish_next);
  assign next_in_newest       = newest_wrapped_next ? (next_above_start | next_below_finish) : (next_above_start & next_below_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_start   <= '0;
      newest_finish  <= '0;
      newest_wrapped <= 1'b0;
      read_in_newest <= 1'b0;
    end else if (clear) begin
      newest_start   <= '0;
      newest_finish  <= '0;
      newest_wrapped <= 1'b0;
      read_in_newest <= 1'b0;
    end else begin
      newest_start   <= newest_start_next;
      newest_finish  <= newest_finish_next;
      newest_wrapped <= newest_wrapped_next;
      read_in_newest <= read_issue ? next_in_newest[1] : next_in_newest[0];
    end
  end

  // A verdict or a default in this cycle settles the entry before the read's
  // flags are looked up in the next cycle, so such a read need not wait.
  assign read_hold = pending & read_in_newest & ~resolve & ~deadline;

  // Write verdict codes back in cycles that cannot read. The choice leaves
  // out the hold, so the macro's address does not wait for it.
  assign head_start  = entry_start[head];
  assign head_finish = entry_finish[head];
  assign head_ready  = entry_valid[head] & entry_complete[head] & ~(pending & (head == newest));
  assign write_back  = head_ready & ~read_possible;
  assign write_word  = first_word ? head_start[12:4] : next_word;
  assign final_word  = (write_word == head_finish[12:4]);
  assign free        = write_back & final_word;
  assign write_code  = entry_erased[head] ? CODE_ERASED : (entry_defaulted[head] ? CODE_MISSING : CODE_CLEAN);

  for (genvar n = 0; n < 16; n++) begin : g_mask
    assign nibble_mask[n]       = (~first_word | (4'(n) >= head_start[3:0])) & (~final_word | (4'(n) <= head_finish[3:0]));
    assign write_mask[4*n +: 4] = {4{nibble_mask[n]}};
  end

  rsd_sram_sp512x64 u_store (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (read_issue | write_back),
    .we        (write_back),
    .addr      (write_back ? write_word : read_position[12:4]),
    .wdata     ({16{write_code}}),
    .wmask     (write_mask),
    .rdata     (tag_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // Count the entries. The room leaves out an entry freed in this cycle, so
  // the ready does not wait for the write-back decision.
  assign count_next = count + 4'(allocate) - 4'(free);
  assign room       = (count + 4'(allocate) <= 4'(ENTRIES - 2));

  // Table pointers and the newest symbol
  rsd_cg u_table_cg (
    .clk     (clk),
    .enable  (clear | byte_accept | resolve | deadline | write_back),
    .test_en (test_mode),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      head            <= '0;
      tail            <= '0;
      newest          <= '0;
      count           <= '0;
      pending         <= 1'b0;
      newest_symbol   <= '0;
      expected_symbol <= '0;
      accept_position <= '0;
      first_word      <= 1'b1;
      next_word       <= '0;
    end else if (clear) begin
      head            <= '0;
      tail            <= '0;
      newest          <= '0;
      count           <= '0;
      pending         <= 1'b0;
      newest_symbol   <= '0;
      expected_symbol <= '0;
      accept_position <= '0;
      first_word      <= 1'b1;
    end else begin
      count <= count_next;
      if (byte_accept) begin
        accept_position <= accept_position + 13'd1;
      end
      if (allocate) begin
        tail            <= next_index(tail);
        newest          <= tail;
        newest_symbol   <= byte_symbol;
        expected_symbol <= byte_symbol + 5'd1;
        pending         <= ~new_known;
      end else if (resolve || deadline) begin
        pending <= 1'b0;
      end
      if (free) begin
        head <= next_index(head);
      end
      if (write_back) begin
        first_word <= final_word;
        next_word  <= write_word + 9'd1;
      end
    end
  end

  // Table entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        allocate_here;
    logic        extend_here;
    logic        resolve_here;
    logic        default_here;
    logic        free_here;
    logic        valid;
    logic        complete;
    logic        erased;
    logic        defaulted;
    logic        wrapped;
    logic [12:0] start;
    logic [12:0] finish;

    assign allocate_here = allocate & (tail == 4'(e));
    assign extend_here   = extend & (newest == 4'(e)) & valid & ~complete;
    assign resolve_here  = resolve & (newest == 4'(e));
    assign default_here  = deadline & (newest == 4'(e));
    assign free_here     = free & (head == 4'(e));

    rsd_cg u_entry_cg (
      .clk     (clk),
      .enable  (clear | allocate_here | extend_here | resolve_here | default_here | free_here),
      .test_en (test_mode),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        valid     <= 1'b0;
        complete  <= 1'b0;
        erased    <= 1'b0;
        defaulted <= 1'b0;
      end else if (clear) begin
        valid     <= 1'b0;
        complete  <= 1'b0;
        erased    <= 1'b0;
        defaulted <= 1'b0;
      end else if (allocate_here) begin
        valid     <= 1'b1;
        complete  <= byte_last;
        erased    <= new_known & new_erased;
        defaulted <= 1'b0;
      end else begin
        if (free_here) begin
          valid <= 1'b0;
        end
        if (extend_here && byte_last) begin
          complete <= 1'b1;
        end
        if (resolve_here) begin
          erased <= vd_erased;
        end
        if (default_here) begin
          defaulted <= 1'b1;
        end
      end
    end

    always_ff @(posedge entry_clk[e]) begin
      if (allocate_here) begin
        start   <= accept_position;
        finish  <= accept_position;
        wrapped <= 1'b0;
      end else if (extend_here) begin
        finish  <= accept_position;
        wrapped <= (accept_position < start);
      end
    end

    assign entry_valid[e]     = valid;
    assign entry_complete[e]  = complete;
    assign entry_erased[e]    = erased;
    assign entry_defaulted[e] = defaulted;
    assign entry_wrapped[e]   = wrapped;
    assign entry_start[e]     = start;
    assign entry_finish[e]    = finish;
  end

  // Rows 14 and 15 are never indexed. Let them repeat rows 12 and 13, so the
  // 4-bit reads stay defined at the least cost in gates.
  for (genvar e = ENTRIES; e < ROWS; e++) begin : g_spare
    assign entry_valid[e]     = entry_valid[e-2];
    assign entry_complete[e]  = entry_complete[e-2];
    assign entry_erased[e]    = entry_erased[e-2];
    assign entry_defaulted[e] = entry_defaulted[e-2];
    assign entry_start[e]     = entry_start[e-2];
    assign entry_finish[e]    = entry_finish[e-2];
  end

  // Carry the lookup over the macro access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued          <= 1'b0;
      verdict_missing <= 1'b0;
    end else begin
      issued          <= read_issue & ~clear;
      verdict_missing <= deadline & ~clear;
    end
  end

  rsd_cg u_b_cg (
    .clk     (clk),
    .enable  (read_issue),
    .test_en (test_mode),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_covered <= covered;
    b_nibble  <= read_position[3:0];
  end

  // Take the newest entry that covers the byte. Words that the head has
  // already written hold its own code, so they need no exception. An older
  // entry covers the byte as well only when its symbol was written 8192 bytes
  // earlier and its codes are still waiting. The entries keep their codes and
  // the head stays put over the read cycle, because the tag store is not
  // written while a read is possible.
  assign hits_newer = b_covered & newer_region;
  assign hits_older = b_covered & ~newer_region;
  assign chosen     = (|hits_newer) ? highest_set_bit(hits_newer) : highest_set_bit(hits_older);

  rsd_cg u_c_cg (
    .clk     (clk),
    .enable  (issued),
    .test_en (test_mode),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_hit     <= |b_covered;
    c_erased  <= entry_erased[chosen];
    c_missing <= entry_defaulted[chosen];
    c_nibble  <= b_nibble;
  end

  // Take the code from the table or from the store
  assign stored_code  = tag_rdata[4*c_nibble +: 4];
  assign read_erased  = c_hit ? c_erased : (stored_code == CODE_ERASED);
  assign read_missing = c_hit ? c_missing : (stored_code == CODE_MISSING);

endmodule
