// Chien search, Forney correction and output

module rsd_chien (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         enable,
  input  logic [7:0]   cfg_length,
  input  logic [4:0]   cfg_parity,
  input  logic         result_valid,
  input  logic [135:0] result_locator,
  input  logic [127:0] result_evaluator,
  input  logic [4:0]   result_length,
  input  logic         result_failure,
  input  logic         result_missing,
  output logic         result_take,
  output logic         read_en,
  output logic [8:0]   read_addr,
  input  logic [15:0]  read_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_data,
  output logic         ev_codeword,
  output logic         ev_corrected,
  output logic         ev_uncorrectable,
  output logic         ev_byte_fixed
);

  // Output entry: {codeword corrected, first, last, parity, corrected,
  // erased, uncorrectable, missing, byte}
  localparam int DEPTH = 4;

  logic             active;
  logic [7:0]       position;
  logic             slot;
  logic [7:0]       locator [17];
  logic [7:0]       evaluator [16];
  logic [4:0]       locator_length;
  logic             failure;
  logic             missing;

  logic             launch;
  logic             last_position;
  logic             take;
  logic [DEPTH-1:0] entry_valid;
  logic [15:0]      head;
  logic [15:0]      entry [1:DEPTH-1];
  logic             pop;
  logic             push;
  logic [15:0]      push_entry;
  logic [2:0]       occupancy;

  logic             s1_valid;
  logic             s2_valid;

  // Launch one position a clock while the output can absorb everything in flight
  always_comb begin
    occupancy = {2'b00, s1_valid} + {2'b00, s2_valid};
    for (int k = 0; k < DEPTH; k++) begin
      occupancy = occupancy + {2'b00, entry_valid[k]};
    end
  end

  assign launch = enable & active & (occupancy < 3'(DEPTH));
  assign last_position = (position == cfg_length - 8'd1);
  assign take = enable & result_valid & (~active | (launch & last_position));
  assign result_take = take;

  assign read_en = launch;
  assign read_addr = {slot, position};

  // Step the locator and evaluator to the next position
  logic [7:0] locator_step [17];
  logic [7:0] evaluator_step [16];

  assign locator_step[0] = locator[0];
  assign evaluator_step[0] = evaluator[0];

  for (genvar i = 1; i < 17; i++) begin : g_locator_step
    rsd_gf_cmul #(.POWER(i)) u_step (
      .a (locator[i]),
      .y (locator_step[i])
    );
  end

  for (genvar k = 1; k < 16; k++) begin : g_evaluator_step
    rsd_gf_cmul #(.POWER(k)) u_step (
      .a (evaluator[k]),
      .y (evaluator_step[k])
    );
  end

  logic search_clk;

  rsd_cg u_search_cg (
    .clk     (clk),
    .enable  (take | launch),
    .test_en (test_mode),
    .gclk    (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (take) begin
      for (int i = 0; i < 17; i++) begin
        locator[i] <= result_locator[8*i +: 8];
      end
      for (int k = 0; k < 16; k++) begin
        evaluator[k] <= result_evaluator[8*k +: 8];
      end
      locator_length <= result_length;
      failure <= result_failure;
      missing <= result_missing;
    end else begin
      for (int i = 0; i < 17; i++) begin
        locator[i] <= locator_step[i];
      end
      for (int k = 0; k < 16; k++) begin
        evaluator[k] <= evaluator_step[k];
      end
    end
  end

  // Search control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= 8'd0;
      slot <= 1'b0;
    end else if (!enable) begin
      active <= 1'b0;
      position <= 8'd0;
      slot <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
      position <= 8'd0;
      if (active) begin
        slot <= ~slot;
      end
    end else if (launch) begin
      position <= position + 8'd1;
      if (last_position) begin
        active <= 1'b0;
        slot <= ~slot;
      end
    end
  end

  // Stage 1: locator halves and evaluator at this position
  logic [7:0] even_sum;
  logic [7:0] odd_sum;
  logic [7:0] evaluator_sum;

  always_comb begin
    even_sum = 8'h00;
    odd_sum = 8'h00;
    for (int i = 0; i < 17; i++) begin
      if (i % 2 == 0) begin
        even_sum = even_sum ^ locator[i];
      end else begin
        odd_sum = odd_sum ^ locator[i];
      end
    end
    evaluator_sum = 8'h00;
    for (int k = 0; k < 16; k++) begin
      evaluator_sum = evaluator_sum ^ evaluator[k];
    end
  end

  logic [7:0] s1_even;
  logic [7:0] s1_odd;
  logic [7:0] s1_evaluator;
  logic       s1_first;
  logic       s1_last;
  logic       s1_parity;
  logic [4:0] s1_length;
  logic       s1_failure;
  logic       s1_missing;
  logic       s1_clk;
  logic [8:0] parity_start;

  assign parity_start = {1'b0, cfg_length} - {4'd0, cfg_parity};

  rsd_cg u_s1_cg (
    .clk     (clk),
    .enable  (launch),
    .test_en (test_mode),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_even <= even_sum;
    s1_odd <= odd_sum;
    s1_evaluator <= evaluator_sum;
    s1_first <= (position == 8'd0);
    s1_last <= last_position;
    s1_parity <= ({1'b0, position} >= parity_start);
    s1_length <= locator_length;
    s1_failure <= failure;
    s1_missing <= missing;
  end

  // Stage 2: root test and inverse of the odd half
  logic [7:0] odd_inverse;

  rsd_gf_inv u_inverse (
    .a (s1_odd),
    .y (odd_inverse)
  );

  logic [7:0] s2_inverse;
  logic [7:0] s2_evaluator;
  logic       s2_root;
  logic       s2_odd_zero;
  logic       s2_first;
  logic       s2_last;
  logic       s2_parity;
  logic [4:0] s2_length;
  logic       s2_failure;
  logic       s2_missing;
  logic       s2_clk;

  rsd_cg u_s2_cg (
    .clk     (clk),
    .enable  (s1_valid),
    .test_en (test_mode),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_inverse <= odd_inverse;
    s2_evaluator <= s1_evaluator;
    s2_root <= (s1_even == s1_odd);
    s2_odd_zero <= (s1_odd == 8'h00);
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_parity <= s1_parity;
    s2_length <= s1_length;
    s2_failure <= s1_failure;
    s2_missing <= s1_missing;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= launch;
      s2_valid <= s1_valid & enable;
    end
  end

  // Stage 3: Forney value e = Omega(x) / Psi_odd(x), applied to the stored byte
  logic [7:0] error_value;
  logic [7:0] correction;
  logic       apply;
  logic       corrected;
  logic [4:0] roots_total;
  logic       bad_root;
  logic       changed;
  logic       uncorrectable;
  logic [4:0] root_count;
  logic       bad_seen;
  logic       changed_seen;

  rsd_gf_mul u_forney (
    .a (s2_inverse),
    .b (s2_evaluator),
    .y (error_value)
  );

  assign apply = s2_root & ~s2_odd_zero & ~s2_failure;
  assign correction = apply ? error_value : 8'h00;
  assign corrected = (correction != 8'h00);
  assign roots_total = (s2_first ? 5'd0 : root_count) + {4'd0, s2_root};
  assign bad_root = (~s2_first & bad_seen) | (s2_root & s2_odd_zero);
  assign changed = (~s2_first & changed_seen) | corrected;
  assign uncorrectable = s2_failure | (s2_last & (bad_root | (roots_total != s2_length)));

  assign push = s2_valid;
  assign push_entry = {
    changed & ~uncorrectable,
    s2_first,
    s2_last,
    s2_parity,
    corrected,
    read_data[8],
    uncorrectable,
    s2_missing,
    read_data[7:0] ^ correction
  };

  logic tally_clk;

  rsd_cg u_tally_cg (
    .clk     (clk),
    .enable  (push),
    .test_en (test_mode),
    .gclk    (tally_clk)
  );

  always_ff @(posedge tally_clk) begin
    root_count <= roots_total;
    bad_seen <= bad_root;
    changed_seen <= changed;
  end

  // Output queue with the head in a register
  logic [DEPTH:0] kept_valid;
  logic [DEPTH-1:0] load_new;
  logic queue_clk;

  assign pop = entry_valid[0] & out_ready;

  always_comb begin
    kept_valid[DEPTH] = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      kept_valid[k] = pop ? ((k + 1 < DEPTH) ? entry_valid[(k + 1 < DEPTH) ? k+1 : 0] : 1'b0) : entry_valid[k];
    end
    for (int k = 0; k < DEPTH; k++) begin
      load_new[k] = push & ~kept_valid[k] & ((k == 0) ? 1'b1 : kept_valid[(k > 0) ? k-1 : 0]);
    end
  end

  rsd_cg u_queue_cg (
    .clk     (clk),
    .enable  (pop | push),
    .test_en (test_mode),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 16'h0000;
    end else if (load_new[0]) begin
      head <= push_entry;
    end else if (pop) begin
      head <= entry[1];
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int k = 1; k < DEPTH; k++) begin
      if (load_new[k]) begin
        entry[k] <= push_entry;
      end else if (pop && k + 1 < DEPTH) begin
        entry[k] <= entry[(k + 1 < DEPTH) ? k+1 : 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (!enable) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid[DEPTH-1:0] | load_new;
    end
  end

  assign out_valid = entry_valid[0];
  assign out_data = {entry_valid[0], head[14:0]};

  // Events, one clock after the byte leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_codeword <= 1'b0;
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_byte_fixed <= 1'b0;
    end else begin
      ev_codeword <= pop & head[13];
      ev_corrected <= pop & head[13] & head[15];
      ev_uncorrectable <= pop & head[13] & head[9];
      ev_byte_fixed <= pop & head[11];
    end
  end

endmodule
