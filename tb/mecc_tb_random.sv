// Reproducible random numbers for the testbench
class mecc_tb_random;

  static logic [63:0] state = 64'h2545_f491_4f6c_dd1d;

  static function logic [63:0] mix(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  static function void seed(int value);
    state = mix(64'(value) ^ 64'h5851_f42d_4c95_7f2d);
  endfunction

  static function logic [31:0] next();
    logic [63:0] value;
    state = state + 64'h9e37_79b9_7f4a_7c15;
    value = mix(state);
    return value[63:32];
  endfunction

  // Uniform in low..high, both included
  static function int range(int low, int high);
    return low + int'(next() % 32'(high - low + 1));
  endfunction

  static function bit percent(int chance);
    return int'(next() % 100) < chance;
  endfunction

  static function logic [7:0] nonzero_byte();
    return 8'(range(1, 255));
  endfunction

  static function logic [511:0] line();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) value[32*w +: 32] = next();
    return value;
  endfunction

  // Partial-write masks, never all ones, with empty and single-byte cases
  static function logic [63:0] mask();
    logic [63:0] value;
    case (range(0, 5))
      0: value = '0;
      1: value = 64'd1 << range(0, 63);
      2: value = ~(64'd1 << range(0, 63));
      3: value = {next(), next()} & {next(), next()};
      default: value = {next(), next()};
    endcase
    if (value == '1) value[range(0, 63)] = 1'b0;
    return value;
  endfunction

endclass
