// GF(256) inverse

module rsd_gf_inv (
  input  logic [7:0] a,
  output logic [7:0] y
);

  // Build the table at elaboration: the inverse of alpha^k is alpha^(255-k).
  // Zero maps to zero.
  function automatic logic [2047:0] inverse_table();
    logic [7:0]    power [255];
    logic [7:0]    value;
    logic [2047:0] table_bits;
    value = 8'h01;
    for (int k = 0; k < 255; k++) begin
      power[k] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
    table_bits = '0;
    for (int k = 0; k < 255; k++) begin
      table_bits[8*power[k] +: 8] = power[(255 - k) % 255];
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] INVERSE = inverse_table();

  assign y = INVERSE[8*a +: 8];

endmodule
