// GF(2^8) arithmetic and the RS(80,64) code as the testbench sees it
class mecc_tb_code;

  static logic [7:0] exp_table [512];
  static logic [7:0] log_table [256];
  static logic [7:0] generator [16];

  static function logic [7:0] mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) return 8'd0;
    return exp_table[int'(log_table[a]) + int'(log_table[b])];
  endfunction

  static function logic [7:0] alpha_power(int power);
    return exp_table[power % 255];
  endfunction

  // Field over 0x11D with alpha = 0x02, and g(x) with roots alpha^1 to alpha^16
  static function void build();
    int value = 1;
    logic [7:0] poly [17];
    for (int i = 0; i < 255; i++) begin
      exp_table[i] = 8'(value);
      exp_table[i + 255] = 8'(value);
      log_table[value] = 8'(i);
      value = value << 1;
      if (value >= 256) value = value ^ 'h11d;
    end
    exp_table[510] = exp_table[0];
    exp_table[511] = exp_table[1];
    log_table[0] = 8'd0;

    // poly[j] is the coefficient of x^j
    for (int j = 0; j < 17; j++) poly[j] = 8'd0;
    poly[0] = 8'd1;
    for (int i = 1; i <= 16; i++) begin
      for (int j = 16; j > 0; j--) poly[j] = poly[j-1] ^ mul(poly[j], exp_table[i]);
      poly[0] = mul(poly[0], exp_table[i]);
    end
    for (int j = 0; j < 16; j++) generator[j] = poly[j];
  endfunction

  // Symbol i sits at bits 8i+7..8i and is the coefficient of x^(79-i)
  static function logic [639:0] encode(logic [511:0] data);
    logic [7:0] remainder [16];
    logic [7:0] feedback;
    logic [639:0] word;
    for (int j = 0; j < 16; j++) remainder[j] = 8'd0;
    for (int k = 0; k < 64; k++) begin
      feedback = data[8*k +: 8] ^ remainder[15];
      for (int j = 15; j > 0; j--) remainder[j] = remainder[j-1] ^ mul(feedback, generator[j]);
      remainder[0] = mul(feedback, generator[0]);
    end
    word[511:0] = data;
    for (int j = 0; j < 16; j++) word[512 + 8*j +: 8] = remainder[15 - j];
    return word;
  endfunction

  static function logic [7:0] syndrome(logic [639:0] word, int j);
    logic [7:0] sum = 8'd0;
    for (int i = 0; i < 80; i++) sum = mul(sum, exp_table[j]) ^ word[8*i +: 8];
    return sum;
  endfunction

  // Hex text, two digits a symbol, symbol 0 first
  static function logic [639:0] symbols(string text);
    logic [639:0] word = '0;
    for (int i = 0; i < text.len() / 2 && i < 80; i++) word[8*i +: 8] = 8'(text.substr(2*i, 2*i + 1).atohex());
    return word;
  endfunction

  static function string text(logic [511:0] data);
    string line = "";
    for (int i = 0; i < 64; i++) line = {line, $sformatf("%h", data[8*i +: 8])};
    return line;
  endfunction

  // Symbols that differ, outside the given dies
  static function int distance(logic [639:0] word, logic [639:0] other, logic [9:0] dies);
    int count = 0;
    for (int i = 0; i < 80; i++) if (!dies[die_of(i)] && word[8*i +: 8] != other[8*i +: 8]) count++;
    return count;
  endfunction

  static function int die_of(int symbol);
    return (symbol % 20) / 2;
  endfunction

  static function logic [511:0] zero_dies(logic [511:0] data, logic [9:0] dies);
    for (int i = 0; i < 64; i++) if (dies[die_of(i)]) data[8*i +: 8] = 8'd0;
    return data;
  endfunction

  static function logic [511:0] merge(logic [511:0] old_line, logic [511:0] new_line, logic [63:0] mask);
    logic [511:0] line = old_line;
    for (int k = 0; k < 64; k++) if (mask[k]) line[8*k +: 8] = new_line[8*k +: 8];
    return line;
  endfunction

  // Garbage on whole dies, then errors on distinct symbols outside them
  static function logic [639:0] corrupt(logic [639:0] word, logic [9:0] dies, int errors);
    logic [79:0] touched = '0;
    int symbol;
    for (int i = 0; i < 80; i++) begin
      if (dies[die_of(i)]) begin
        word[8*i +: 8] = word[8*i +: 8] ^ mecc_tb_random::nonzero_byte();
        touched[i] = 1'b1;
      end
    end
    for (int n = 0; n < errors; n++) begin
      do symbol = mecc_tb_random::range(0, 79); while (touched[symbol]);
      touched[symbol] = 1'b1;
      word[8*symbol +: 8] = word[8*symbol +: 8] ^ mecc_tb_random::nonzero_byte();
    end
    return word;
  endfunction

  // Media contents of a line never written in the run
  static function logic [511:0] initial_line(logic [29:0] phys);
    logic [511:0] line;
    for (int w = 0; w < 8; w++) line[64*w +: 64] = mecc_tb_random::mix({phys, 3'(w), 31'h2d5a_17c3});
    return line;
  endfunction

endclass
