// GF(256) squarer

module rsd_gf_sqr (
  input  logic [7:0] a,
  output logic [7:0] y
);

  // Bit k of a maps to alpha^(2k), so squaring is a fixed XOR network
  function automatic logic [63:0] columns();
    logic [7:0]  value;
    logic [63:0] table_bits;
    value = 8'h01;
    for (int k = 0; k < 8; k++) begin
      table_bits[8*k +: 8] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
    return table_bits;
  endfunction

  localparam logic [63:0] COLUMNS = columns();

  always_comb begin
    y = 8'h00;
    for (int k = 0; k < 8; k++) begin
      y = y ^ (COLUMNS[8*k +: 8] & {8{a[k]}});
    end
  end

endmodule
