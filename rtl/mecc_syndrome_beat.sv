// One media beat folded into the 16 syndromes by Horner's rule
module mecc_syndrome_beat (
  input  logic [127:0] syndromes,
  input  logic [159:0] beat,
  output logic [127:0] syndromes_next
);

  // Bits of {S_j, beat} that feed bit o of the new S_j. Beat symbol k is
  // weighted by alpha^(j(19-k)) and the old S_j by alpha^(20j).
  function automatic logic [167:0] syndrome_row(input int j, input logic [2:0] o);
    logic [2039:0]     powers;
    logic [7:0]        value;
    logic [167:0]      row;

    value = 8'h01;
    for (int e = 0; e < 255; e++) begin
      powers[8 * e +: 8] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end

    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 20; k++) begin
        value = powers[8 * ((b + j * (19 - k)) % 255) +: 8];
        row[8 * k + b] = value[o];
      end
      value = powers[8 * ((b + 20 * j) % 255) +: 8];
      row[160 + b] = value[o];
    end
    return row;
  endfunction

  for (genvar j = 1; j <= 16; j++) begin : g_syndrome
    for (genvar o = 0; o < 8; o++) begin : g_bit
      localparam logic [167:0] ROW = syndrome_row(j, 3'(o));
      assign syndromes_next[8 * (j - 1) + o] = ^({syndromes[8 * (j - 1) +: 8], beat} & ROW);
    end
  end

endmodule
