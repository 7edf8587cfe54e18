// GF(256) multiplier

module rsd_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] y
);

  // Operand a may arrive late: the multiples of b are formed first, so a
  // only drives the AND plane and a three-level XOR tree.
  logic [7:0] multiple [8];

  always_comb begin
    multiple[0] = b;
    for (int k = 1; k < 8; k++) begin
      multiple[k] = {multiple[k-1][6:0], 1'b0} ^ (multiple[k-1][7] ? 8'h1d : 8'h00);
    end
  end

  // Sum the selected multiples
  always_comb begin
    y = 8'h00;
    for (int k = 0; k < 8; k++) begin
      y = y ^ (multiple[k] & {8{a[k]}});
    end
  end

endmodule
