// Two-entry skid buffer

module rsd_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             head_free;
  logic             head_load;
  logic             skid_load;
  logic             head_valid_next;
  logic             skid_valid_next;
  logic             head_clk;
  logic             skid_clk;

  // Move entries
  assign take      = in_valid & in_ready;
  assign head_free = ~out_valid | out_ready;
  assign head_load = head_free & (skid_valid | take);
  assign skid_load = take & ~head_free;

  assign head_valid_next = ~flush & (head_free ? (skid_valid | take) : 1'b1);
  assign skid_valid_next = ~flush & ~head_free & (skid_valid | take);

  // Keep ready registered, low in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= head_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // Head entry
  rsd_cg u_head_cg (
    .clk     (clk),
    .enable  (head_load),
    .test_en (test_mode),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // Skid entry
  rsd_cg u_skid_cg (
    .clk     (clk),
    .enable  (skid_load),
    .test_en (test_mode),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
