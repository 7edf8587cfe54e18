// GF(256) inner product

module rsd_gf_dot #(
  parameter int TERMS = 16
) (
  input  logic [8*TERMS-1:0] a,
  input  logic [8*TERMS-1:0] b,
  output logic [7:0]         y
);

  // Sum the carry-free products of all terms first and reduce once, so no
  // operand passes through a multiple-forming network before the AND plane
  logic [14:0] wide;

  always_comb begin
    wide = 15'd0;
    for (int i = 0; i < TERMS; i++) begin
      for (int j = 0; j < 8; j++) begin
        for (int k = 0; k < 8; k++) begin
          wide[j+k] = wide[j+k] ^ (a[8*i+j] & b[8*i+k]);
        end
      end
    end
  end

  // Reduce by x^8 = x^4 + x^3 + x^2 + 1
  function automatic logic [55:0] high_powers();
    logic [7:0]  value;
    logic [55:0] table_bits;
    value = 8'h1d;
    for (int e = 0; e < 7; e++) begin
      table_bits[8*e +: 8] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
    return table_bits;
  endfunction

  localparam logic [55:0] HIGH_POWERS = high_powers();

  always_comb begin
    y = wide[7:0];
    for (int e = 0; e < 7; e++) begin
      y = y ^ (HIGH_POWERS[8*e +: 8] & {8{wide[8+e]}});
    end
  end

endmodule
