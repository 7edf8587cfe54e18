// GF(256) multiply by a power of alpha

module rsd_gf_cmul #(
  parameter int POWER = 1
) (
  input  logic [7:0] a,
  output logic [7:0] y
);

  function automatic logic [63:0] columns(input int power);
    logic [7:0]  value;
    logic [63:0] table_bits;
    value = 8'h01;
    for (int step = 0; step < power % 255; step++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
    for (int k = 0; k < 8; k++) begin
      table_bits[8*k +: 8] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
    return table_bits;
  endfunction

  localparam logic [63:0] COLUMNS = columns(POWER);

  // Sum the columns selected by the input bits
  always_comb begin
    y = 8'h00;
    for (int k = 0; k < 8; k++) begin
      y = y ^ (COLUMNS[8*k +: 8] & {8{a[k]}});
    end
  end

endmodule
