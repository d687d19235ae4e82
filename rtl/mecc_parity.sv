// Parity remainder step over GF(2^8): remainder = (sum * x^16) mod g(x)
module mecc_parity (
  input  logic [127:0] sum,
  output logic [127:0] remainder
);

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  // x^m mod g(x) for m = 16..31. The coefficient of x^i of entry m-16 sits in
  // bits 8(16(m-16)+i)+7..8(16(m-16)+i).
  function automatic logic [2047:0] reduced_powers();
    logic [135:0]  generator;
    logic [7:0]    root;
    logic [127:0]  power;
    logic [2047:0] reduced;
    logic [7:0]    top;

    generator = '0;
    generator[7:0] = 8'h01;
    root = 8'h01;
    for (int root_index = 1; root_index <= 16; root_index++) begin
      root = gf_multiply(root, 8'h02);
      for (int i = 16; i > 0; i--) begin
        generator[8 * i +: 8] = generator[8 * (i - 1) +: 8] ^ gf_multiply(root, generator[8 * i +: 8]);
      end
      generator[7:0] = gf_multiply(root, generator[7:0]);
    end

    power = generator[127:0];
    for (int m = 0; m < 16; m++) begin
      reduced[128 * m +: 128] = power;
      top = power[127:120];
      for (int i = 15; i > 0; i--) begin
        power[8 * i +: 8] = power[8 * (i - 1) +: 8] ^ gf_multiply(top, generator[8 * i +: 8]);
      end
      power[7:0] = gf_multiply(top, generator[7:0]);
    end
    return reduced;
  endfunction

  localparam logic [2047:0] REDUCED = reduced_powers();

  // Sum bits that feed remainder bit 8j+o. Symbol t of a 16-symbol vector sits
  // in bits 8t+7..8t and is the coefficient of x^(15-t). It moves to x^(31-t),
  // and output symbol j is the coefficient of x^(15-j).
  function automatic logic [127:0] parity_row(input int j, input logic [2:0] o);
    logic [7:0]   product;
    logic [127:0] row;
    for (int t = 0; t < 16; t++) begin
      for (int b = 0; b < 8; b++) begin
        product = gf_multiply(8'h01 << b, REDUCED[128 * (15 - t) + 8 * (15 - j) +: 8]);
        row[8 * t + b] = product[o];
      end
    end
    return row;
  endfunction

  for (genvar j = 0; j < 16; j++) begin : g_symbol
    for (genvar o = 0; o < 8; o++) begin : g_bit
      localparam logic [127:0] ROW = parity_row(j, 3'(o));
      assign remainder[8 * j + o] = ^(sum & ROW);
    end
  end

endmodule
