// Merge of the four decoded streams onto the framer

module rsd_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  out_valid,
  output logic [3:0]  out_ready,
  input  logic [63:0] out_data,
  output logic        fr_valid,
  input  logic        fr_ready,
  output logic [63:0] fr_data
);

  logic [3:0]  head_valid;
  logic [59:0] head_data;
  logic        load;
  logic        frame_load;
  logic        frame_clk;
  logic [63:0] frame_next;

  // Load a new frame when the output is empty or taken
  assign load       = ~fr_valid | fr_ready;
  assign frame_load = load & ((|head_valid) | fr_valid);

  // Buffer each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rsd_skid #(
      .WIDTH (15)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .flush     (1'b0),
      .in_valid  (out_valid[lane]),
      .in_ready  (out_ready[lane]),
      .in_data   (out_data[16*lane +: 15]),
      .out_valid (head_valid[lane]),
      .out_ready (load),
      .out_data  (head_data[15*lane +: 15])
    );

    assign frame_next[16*lane +: 16] = head_valid[lane] ? {1'b1, head_data[15*lane +: 15]} : 16'h0000;
  end

  // Frame register at the pins
  rsd_cg u_frame_cg (
    .clk     (clk),
    .enable  (frame_load),
    .test_en (test_mode),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      fr_data  <= 64'd0;
    end else begin
      fr_valid <= |head_valid;
      fr_data  <= frame_next;
    end
  end

endmodule
