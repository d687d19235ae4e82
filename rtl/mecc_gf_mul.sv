// GF(2^8) multiplier over x^8+x^4+x^3+x^2+1
module mecc_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // Bit k of mask n selects partial product a[k/8] & b[k%8] when x^(k/8 + k%8)
  // reduced modulo the field polynomial has bit n set. Every product bit is
  // then one balanced parity tree.
  function automatic logic [511:0] reduction_masks();
    logic [7:0]   power [15];
    logic [511:0] masks;
    power[0] = 8'h01;
    for (int e = 1; e < 15; e++) begin
      power[e] = {power[e - 1][6:0], 1'b0} ^ (power[e - 1][7] ? 8'h1D : 8'h00);
    end
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          masks[64 * n + 8 * i + j] = power[i + j][n];
        end
      end
    end
    return masks;
  endfunction

  localparam logic [511:0] MASK = reduction_masks();

  logic [63:0] partial;

  for (genvar i = 0; i < 8; i++) begin : g_partial
    assign partial[8 * i +: 8] = b & {8{a[i]}};
  end

  for (genvar n = 0; n < 8; n++) begin : g_product
    assign product[n] = ^(partial & MASK[64 * n +: 64]);
  end

endmodule
