// Check counts and the first failure of a run
class mecc_tb_log;

  static int     passed = 0;
  static int     failed = 0;
  static string  first_failure = "";
  static longint cycle = 0;

  static function void check(bit condition, string message);
    if (condition) begin
      passed++;
      return;
    end
    failed++;
    if (first_failure == "") first_failure = message;
    if (failed <= 25) $display("[cycle %0d] check failed: %s", cycle, message);
  endfunction

endclass
