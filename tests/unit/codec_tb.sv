// Unit testbench for mecc_syndrome and mecc_encoder
module codec_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  int cycle = 0;
  int checks = 0;
  int errors = 0;

  // Syndrome unit
  logic [9:0]   die_fail_mask;
  logic         media_rd_valid;
  logic [5:0]   media_rd_tag;
  logic [159:0] media_rd_data;
  logic [5:0]   lookup_tag;
  logic         lookup_is_read;
  logic         land_valid;
  logic [5:0]   land_entry;
  logic         land_is_read;
  logic [511:0] land_data;
  logic [127:0] land_syndromes;
  logic [9:0]   land_mask;
  logic         report_valid;
  logic [5:0]   report_entry;
  logic         report_clean;
  logic         report_fail;
  logic         dirty_push;
  logic [5:0]   dirty_entry;
  logic         dirty_is_read;

  logic [63:0]  is_read_table;

  assign lookup_is_read = is_read_table[lookup_tag];

  mecc_syndrome u_syndrome (
    .clk            (clk),
    .reset          (reset),
    .die_fail_mask  (die_fail_mask),
    .media_rd_valid (media_rd_valid),
    .media_rd_tag   (media_rd_tag),
    .media_rd_data  (media_rd_data),
    .lookup_tag     (lookup_tag),
    .lookup_is_read (lookup_is_read),
    .land_valid     (land_valid),
    .land_entry     (land_entry),
    .land_is_read   (land_is_read),
    .land_data      (land_data),
    .land_syndromes (land_syndromes),
    .land_mask      (land_mask),
    .report_valid   (report_valid),
    .report_entry   (report_entry),
    .report_clean   (report_clean),
    .report_fail    (report_fail),
    .dirty_push     (dirty_push),
    .dirty_entry    (dirty_entry),
    .dirty_is_read  (dirty_is_read)
  );

  // Encoder
  logic         enc_start;
  logic [5:0]   enc_entry;
  logic         enc_partial;
  logic         enc_ready;
  logic         enc_done;
  logic [5:0]   enc_done_entry;
  logic         write_cmd_sent;
  logic         wm_read_valid;
  logic [5:0]   wm_read_entry;
  logic         wm_read_grant;
  logic [511:0] wm_rdata;
  logic         rr_merge_valid;
  logic [5:0]   rr_merge_entry;
  logic         rr_merge_grant;
  logic [511:0] rr_rdata;
  logic         raw_merge_valid;
  logic [5:0]   raw_merge_entry;
  logic         raw_merge_grant;
  logic [511:0] raw_rdata;
  logic         media_wr_valid;
  logic         media_wr_ready;
  logic [159:0] media_wr_data;

  logic         wm_allow;
  logic         rr_allow;
  logic         raw_allow;

  assign wm_read_grant = wm_read_valid && wm_allow;
  assign rr_merge_grant = rr_merge_valid && rr_allow;
  assign raw_merge_grant = raw_merge_valid && raw_allow;

  mecc_encoder u_encoder (
    .clk             (clk),
    .reset           (reset),
    .enc_start       (enc_start),
    .enc_entry       (enc_entry),
    .enc_partial     (enc_partial),
    .enc_ready       (enc_ready),
    .enc_done        (enc_done),
    .enc_done_entry  (enc_done_entry),
    .write_cmd_sent  (write_cmd_sent),
    .wm_read_valid   (wm_read_valid),
    .wm_read_entry   (wm_read_entry),
    .wm_read_grant   (wm_read_grant),
    .wm_rdata        (wm_rdata),
    .rr_merge_valid  (rr_merge_valid),
    .rr_merge_entry  (rr_merge_entry),
    .rr_merge_grant  (rr_merge_grant),
    .rr_rdata        (rr_rdata),
    .raw_merge_valid (raw_merge_valid),
    .raw_merge_entry (raw_merge_entry),
    .raw_merge_grant (raw_merge_grant),
    .raw_rdata       (raw_rdata),
    .media_wr_valid  (media_wr_valid),
    .media_wr_ready  (media_wr_ready),
    .media_wr_data   (media_wr_data)
  );

  // GF(2^8) with x^8+x^4+x^3+x^2+1, from log and antilog tables
  logic [7:0] gf_exp [510];
  int         gf_log [256];
  logic [7:0] generator [17];

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'd0 || b == 8'd0) begin
      return 8'd0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  initial begin
    logic [8:0] value;
    value = 9'd1;
    for (int e = 0; e < 255; e++) begin
      gf_exp[e] = value[7:0];
      gf_exp[e + 255] = value[7:0];
      gf_log[value[7:0]] = e;
      value = value << 1;
      if (value[8]) begin
        value = value ^ 9'h11d;
      end
    end
    for (int i = 0; i < 17; i++) begin
      generator[i] = 8'd0;
    end
    generator[0] = 8'd1;
    for (int j = 1; j <= 16; j++) begin
      for (int i = 16; i > 0; i--) begin
        generator[i] = generator[i - 1] ^ gf_mul(gf_exp[j], generator[i]);
      end
      generator[0] = gf_mul(gf_exp[j], generator[0]);
    end
  end

  // A word holds symbol i at bits 8i+7..8i, data 0..63 then parity 64..79
  function automatic logic [639:0] encode(input logic [511:0] data);
    logic [7:0] remainder [16];
    logic [7:0] feedback;
    for (int i = 0; i < 16; i++) begin
      remainder[i] = 8'd0;
    end
    // Symbol-serial division, remainder[i] is the coefficient of x^i
    for (int i = 0; i < 64; i++) begin
      feedback = data[8 * i +: 8] ^ remainder[15];
      for (int d = 15; d > 0; d--) begin
        remainder[d] = remainder[d - 1] ^ gf_mul(feedback, generator[d]);
      end
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    encode[511:0] = data;
    for (int j = 0; j < 16; j++) begin
      encode[512 + 8 * j +: 8] = remainder[15 - j];
    end
  endfunction

  function automatic logic [127:0] syndromes_of(input logic [639:0] word);
    logic [7:0] value;
    for (int j = 1; j <= 16; j++) begin
      value = 8'd0;
      for (int i = 0; i < 80; i++) begin
        value = gf_mul(value, gf_exp[j]) ^ word[8 * i +: 8];
      end
      syndromes_of[8 * (j - 1) +: 8] = value;
    end
  endfunction

  function automatic logic [511:0] random_line();
    for (int i = 0; i < 16; i++) begin
      random_line[32 * i +: 32] = $urandom;
    end
  endfunction

  function automatic logic [159:0] random_beat();
    for (int i = 0; i < 5; i++) begin
      random_beat[32 * i +: 32] = $urandom;
    end
  endfunction

  function automatic int count_ones(input logic [9:0] mask);
    count_ones = 0;
    for (int i = 0; i < 10; i++) begin
      count_ones += int'(mask[i]);
    end
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Test control
  int   reset_cycles = 4;
  bit   reset_junk = 1'b0;

  int   read_lines_left = 0;
  int   back_to_back_percent = 50;
  int   read_beat = -1;
  int   read_gap = 0;
  logic [639:0] read_word;
  logic [5:0]   read_tag;
  int   mask_change_percent = 10;
  int   table_change_percent = 20;

  int   write_lines_left = 0;
  int   start_percent = 60;
  bit   start_every_fourth = 1'b0;
  int   start_misses = 0;
  int   partial_percent = 40;
  int   allow_percent = 70;
  int   rr_allow_percent = 40;
  int   ready_percent = 60;
  int   credit_percent = 50;
  int   credit_lead = 2;
  int   next_entry = 0;
  int   starts = 0;
  int   credits_given = 0;

  logic [511:0] wm_memory [64];
  logic [63:0]  mask_memory [64];
  logic [511:0] raw_memory [64];

  typedef struct packed {
    int         due;
    logic [5:0] entry;
  } read_return_t;

  read_return_t wm_returns [$];
  read_return_t rr_returns [$];
  read_return_t raw_returns [$];

  typedef struct packed {
    logic [5:0]   entry;
    logic [639:0] word;
  } write_line_t;

  write_line_t write_expected [$];

  typedef struct packed {
    int           cycle;
    logic [5:0]   entry;
    logic         is_read;
    logic [511:0] data;
    logic [127:0] syndromes;
    logic [9:0]   mask;
  } landing_t;

  landing_t landing_expected [$];
  landing_t report_expected [$];

  // Stimulus, all driven from one process so the order within a cycle is fixed
  always @(negedge clk) begin
    // Reset
    reset = reset_cycles > 0;
    if (reset_cycles > 0) begin
      reset_cycles--;
    end

    // Media read beats
    media_rd_valid = 1'b0;
    media_rd_tag = 6'($urandom);
    media_rd_data = random_beat();
    if (reset) begin
      read_beat = -1;
      read_gap = 0;
      media_rd_valid = reset_junk;
    end else if (read_beat >= 0) begin
      media_rd_valid = 1'b1;
      media_rd_tag = read_tag;
      media_rd_data = read_word[160 * read_beat +: 160];
      read_beat++;
    end else if (read_gap > 0) begin
      read_gap--;
    end else if (read_lines_left > 0) begin
      int errors_in_line;
      int position;
      // Some all-zero lines have zero syndromes under any die-fail mask
      read_word = ($urandom % 100 < 8) ? 640'd0 : encode(random_line());
      errors_in_line = ($urandom % 100 < 40) ? 0 : 1 + $urandom % 12;
      for (int e = 0; e < errors_in_line; e++) begin
        position = $urandom % 80;
        read_word[8 * position +: 8] = read_word[8 * position +: 8] ^ 8'(1 + $urandom % 255);
      end
      read_tag = 6'($urandom);
      media_rd_valid = 1'b1;
      media_rd_tag = read_tag;
      media_rd_data = read_word[159:0];
      read_beat = 1;
      read_lines_left--;
    end
    if (read_beat == 4) begin
      read_beat = -1;
      read_gap = ($urandom % 100 < back_to_back_percent) ? 0 : 1 + $urandom % 6;
    end

    if ($urandom % 100 < mask_change_percent) begin
      int choice;
      choice = $urandom % 8;
      case (choice)
        0, 1, 2, 3: die_fail_mask = 10'd0;
        4, 5: die_fail_mask = 10'd1 << ($urandom % 10);
        6: die_fail_mask = (10'd1 << ($urandom % 10)) | (10'd1 << ($urandom % 10));
        default: die_fail_mask = 10'($urandom);
      endcase
    end
    if ($urandom % 100 < table_change_percent) begin
      is_read_table[$urandom % 64] = 1'($urandom);
    end

    // Encoder starts
    enc_start = 1'b0;
    enc_entry = 6'($urandom);
    enc_partial = 1'($urandom);
    if (!reset && write_lines_left > 0) begin
      bit want;
      want = start_every_fourth ? (cycle % 4 == 0) : ($urandom % 100 < start_percent);
      if (want && !enc_ready) begin
        start_misses++;
      end
      if (want && enc_ready) begin
        logic [511:0] merged;
        logic [63:0]  mask;
        write_line_t  expected_line;
        enc_start = 1'b1;
        enc_entry = 6'(next_entry);
        enc_partial = $urandom % 100 < partial_percent;
        wm_memory[next_entry] = random_line();
        raw_memory[next_entry] = random_line();
        case ($urandom % 4)
          0: mask = {64{1'b1}};
          1: mask = 64'd0;
          default: mask = {$urandom, $urandom};
        endcase
        mask_memory[next_entry] = mask;
        merged = wm_memory[next_entry];
        if (enc_partial) begin
          for (int k = 0; k < 64; k++) begin
            if (!mask[k]) begin
              merged[8 * k +: 8] = raw_memory[next_entry][8 * k +: 8];
            end
          end
        end
        expected_line.entry = 6'(next_entry);
        expected_line.word = encode(merged);
        write_expected.push_back(expected_line);
        next_entry = (next_entry + 1) % 64;
        starts++;
        write_lines_left--;
      end
    end

    // Line-store stand-in, grants and read data two cycles after the grant
    wm_allow = $urandom % 100 < allow_percent;
    rr_allow = $urandom % 100 < rr_allow_percent;
    raw_allow = $urandom % 100 < allow_percent;
    wm_rdata = random_line();
    rr_rdata = random_line();
    raw_rdata = random_line();
    if (wm_returns.size() > 0 && wm_returns[0].due == cycle) begin
      wm_rdata = wm_memory[wm_returns[0].entry];
      void'(wm_returns.pop_front());
    end
    if (rr_returns.size() > 0 && rr_returns[0].due == cycle) begin
      rr_rdata[63:0] = mask_memory[rr_returns[0].entry];
      void'(rr_returns.pop_front());
    end
    if (raw_returns.size() > 0 && raw_returns[0].due == cycle) begin
      raw_rdata = raw_memory[raw_returns[0].entry];
      void'(raw_returns.pop_front());
    end

    // Media command credits and write sink
    write_cmd_sent = !reset && credits_given < starts + credit_lead && $urandom % 100 < credit_percent;
    media_wr_ready = $urandom % 100 < ready_percent;
  end

  // Checks on the values of the cycle that ends at this edge
  int   write_beat = 0;
  int   first_beats = 0;
  bit   held_valid = 1'b0;
  logic [159:0] held_data;
  bit   wm_waiting = 1'b0;
  bit   rr_waiting = 1'b0;
  bit   raw_waiting = 1'b0;
  logic [5:0] waiting_entry [3];
  int   first_transfer = -1;
  int   last_transfer = -1;
  int   lines_landed = 0;
  int   lines_written = 0;
  int   reports_clean = 0;
  int   reports_fail = 0;
  int   reports_dirty = 0;

  read_return_t read_return;
  bit   port_valid = 1'b0;
  logic [5:0]   port_tag;
  logic [159:0] port_beat;
  logic [9:0]   port_mask;
  int   model_beat = 0;
  logic [9:0]   model_mask;
  logic [639:0] model_word;

  always @(posedge clk) begin
    if (reset) begin
      landing_expected.delete();
      report_expected.delete();
      write_expected.delete();
      wm_returns.delete();
      rr_returns.delete();
      raw_returns.delete();
      port_valid = 1'b0;
      model_beat = 0;
      write_beat = 0;
      first_beats = 0;
      starts = 0;
      credits_given = 0;
      held_valid = 1'b0;
      wm_waiting = 1'b0;
      rr_waiting = 1'b0;
      raw_waiting = 1'b0;
    end else begin
      // Syndrome unit: the beat that was on the port last cycle sits in the beat
      // register now, and the die-fail mask of its line was taken with beat 0
      if (port_valid) begin
        if (model_beat == 0) begin
          model_mask = port_mask;
        end
        model_word[160 * model_beat +: 160] = port_beat;
        for (int die = 0; die < 10; die++) begin
          if (model_mask[die]) begin
            model_word[160 * model_beat + 16 * die +: 16] = 16'd0;
          end
        end
        checks++;
        if (lookup_tag != port_tag) begin
          fail($sformatf("lookup_tag %0d, expected %0d", lookup_tag, port_tag));
        end
        if (model_beat == 3) begin
          landing_t landing;
          landing.cycle = cycle + 1;
          landing.entry = port_tag;
          landing.is_read = lookup_is_read;
          landing.data = model_word[511:0];
          landing.syndromes = syndromes_of(model_word);
          landing.mask = model_mask;
          landing_expected.push_back(landing);
        end
        model_beat = (model_beat + 1) % 4;
      end
      port_valid = media_rd_valid;
      port_tag = media_rd_tag;
      port_beat = media_rd_data;
      port_mask = die_fail_mask;

      if (landing_expected.size() > 0 && landing_expected[0].cycle < cycle) begin
        fail("line did not land");
        void'(landing_expected.pop_front());
      end
      if (land_valid) begin
        checks++;
        if (landing_expected.size() == 0 || landing_expected[0].cycle != cycle) begin
          fail("unexpected landing");
        end else begin
          landing_t expected;
          expected = landing_expected.pop_front();
          if (land_entry != expected.entry || land_is_read != expected.is_read || land_mask != expected.mask) begin
            fail($sformatf("landing entry %0d read %0d mask %03h, expected %0d %0d %03h", land_entry, land_is_read, land_mask, expected.entry, expected.is_read, expected.mask));
          end
          if (land_data != expected.data) begin
            fail("landing data");
          end
          if (land_syndromes != expected.syndromes) begin
            fail($sformatf("syndromes %032h, expected %032h", land_syndromes, expected.syndromes));
          end
          expected.cycle = cycle + 1;
          report_expected.push_back(expected);
          lines_landed++;
        end
      end

      if (report_valid) begin
        checks++;
        if (report_expected.size() == 0 || report_expected[0].cycle != cycle) begin
          fail("unexpected report");
        end else begin
          landing_t expected;
          bit many;
          bit clean;
          expected = report_expected.pop_front();
          many = count_ones(expected.mask) > 2;
          clean = expected.syndromes == 128'd0 && !many;
          if (report_entry != expected.entry || report_clean != clean || report_fail != many || dirty_push != (!clean && !many)) begin
            fail($sformatf("report entry %0d clean %0d fail %0d dirty %0d", report_entry, report_clean, report_fail, dirty_push));
          end
          if (dirty_push && (dirty_entry != expected.entry || dirty_is_read != expected.is_read)) begin
            fail("dirty entry");
          end
          reports_clean += int'(clean);
          reports_fail += int'(many);
          reports_dirty += int'(!clean && !many);
        end
      end else if (dirty_push) begin
        fail("dirty push without report");
      end
      if (report_expected.size() > 0 && report_expected[0].cycle < cycle) begin
        fail("missing report");
        void'(report_expected.pop_front());
      end

      // Encoder requests must hold until granted, and data returns two cycles later
      checks++;
      if (wm_waiting && !(wm_read_valid && wm_read_entry == waiting_entry[0])) begin
        fail("WM request dropped before its grant");
      end
      if (rr_waiting && !(rr_merge_valid && rr_merge_entry == waiting_entry[1])) begin
        fail("RR request dropped before its grant");
      end
      if (raw_waiting && !(raw_merge_valid && raw_merge_entry == waiting_entry[2])) begin
        fail("RAW request dropped before its grant");
      end
      wm_waiting = wm_read_valid && !wm_read_grant;
      rr_waiting = rr_merge_valid && !rr_merge_grant;
      raw_waiting = raw_merge_valid && !raw_merge_grant;
      waiting_entry[0] = wm_read_entry;
      waiting_entry[1] = rr_merge_entry;
      waiting_entry[2] = raw_merge_entry;
      read_return.due = cycle + 2;
      if (wm_read_grant) begin
        read_return.entry = wm_read_entry;
        wm_returns.push_back(read_return);
      end
      if (rr_merge_grant) begin
        read_return.entry = rr_merge_entry;
        rr_returns.push_back(read_return);
      end
      if (raw_merge_grant) begin
        read_return.entry = raw_merge_entry;
        raw_returns.push_back(read_return);
      end

      // Beats held while not ready
      if (held_valid && !(media_wr_valid && media_wr_data == held_data)) begin
        fail("beat changed while waiting for ready");
      end
      held_valid = media_wr_valid && !media_wr_ready;
      held_data = media_wr_data;

      // Beats against the independent encoder
      if (media_wr_valid && media_wr_ready) begin
        checks++;
        if (write_expected.size() == 0) begin
          fail("unexpected write beat");
        end else begin
          if (write_beat == 0) begin
            first_beats++;
            if (first_beats > credits_given) begin
              fail("first beat sent without a credit");
            end
          end
          if (media_wr_data != write_expected[0].word[160 * write_beat +: 160]) begin
            fail($sformatf("entry %0d beat %0d data", write_expected[0].entry, write_beat));
          end
          if (enc_done != (write_beat == 3)) begin
            fail("enc_done not with the fourth beat");
          end
          if (write_beat == 3) begin
            if (enc_done_entry != write_expected[0].entry) begin
              fail("enc_done_entry");
            end
            void'(write_expected.pop_front());
            lines_written++;
          end
          if (first_transfer < 0) begin
            first_transfer = cycle;
          end
          last_transfer = cycle;
          write_beat = (write_beat + 1) % 4;
        end
      end else if (enc_done) begin
        fail("enc_done without a transfer");
      end
      if (write_cmd_sent) begin
        credits_given++;
      end
    end
    cycle++;
  end

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((read_lines_left > 0 || read_beat >= 0 || landing_expected.size() > 0 || report_expected.size() > 0 || write_lines_left > 0 || write_expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("timeout");
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic measure_writes(input int lines, input bit every_fourth, input int partial);
    int    cycles;
    string kind;
    string pace;
    start_every_fourth = every_fourth;
    partial_percent = partial;
    start_percent = 100;
    allow_percent = 100;
    rr_allow_percent = 100;
    ready_percent = 100;
    credit_percent = 100;
    credit_lead = 8;
    start_misses = 0;
    first_transfer = -1;
    write_lines_left = lines;
    wait_idle(20 * lines);
    cycles = last_transfer - first_transfer + 1;
    kind = partial > 0 ? "partial writes" : "full writes";
    pace = every_fourth ? "started every fourth cycle" : "started when ready";
    $display("encoder, %s %s: %0d lines in %0d cycles, %.2f cycles per line", kind, pace, lines, cycles, real'(cycles) / lines);
    if (every_fourth) begin
      $display("encoder, starts refused at a fourth cycle: %0d", start_misses);
    end
    if (partial == 0) begin
      checks++;
      if (cycles != 4 * lines) begin
        fail("write beats not back to back");
      end
      if (every_fourth && start_misses > 0) begin
        fail("enc_ready low at a start every fourth cycle");
      end
    end
    start_every_fourth = 1'b0;
  endtask

  task automatic reset_in_traffic(input int length, input int beat_at_reset);
    back_to_back_percent = 100;
    read_lines_left = 10;
    write_lines_left = 20;
    start_percent = 100;
    ready_percent = 0;
    do begin
      @(posedge clk);
    end while (read_beat != beat_at_reset || read_lines_left > 8 || !media_wr_valid);
    reset_cycles = length;
    reset_junk = 1'b1;
    read_lines_left = 40;
    write_lines_left = 40;
    credit_percent = 0;
    repeat (length) @(posedge clk);
    lines_landed = 0;
    lines_written = 0;
    reset_junk = 1'b0;
    ready_percent = 60;
    @(negedge clk);
    #1;
    checks++;
    if (reset) begin
      fail("reset still asserted");
    end
    if (media_wr_valid || land_valid || report_valid || wm_read_valid || rr_merge_valid || raw_merge_valid) begin
      fail("activity left over from before the reset");
    end
    if (!enc_ready || !enc_start || !media_rd_valid) begin
      fail("no start and no beat in the first cycle after reset");
    end

    // No credit is left over from before the reset
    repeat (30) begin
      @(posedge clk);
      if (media_wr_valid) begin
        fail("write beat before any credit after reset");
      end
    end
    credit_percent = 50;
    wait_idle(5000);
    $display("after a %0d-cycle reset: %0d lines landed, %0d lines written", length, lines_landed, lines_written);
    checks++;
    if (lines_landed != 40 || lines_written != 40) begin
      fail("lines lost after reset");
    end
    start_percent = 60;
  endtask

  // Known answers from the reference model: data symbol k = k, and the same
  // codeword with symbol 5 ^ 5a, symbol 70 ^ 01 and die 3 failed
  initial begin
    logic [511:0] ramp;
    logic [639:0] word;
    #1;
    for (int k = 0; k < 64; k++) begin
      ramp[8 * k +: 8] = 8'(k);
    end
    word = encode(ramp);
    checks++;
    if (word[639:512] != 128'hfdbdd0d98a56a279af60254c214f5c9b || syndromes_of(word) != 128'd0) begin
      fail("reference encoder disagrees with the known answer");
    end
    word[8 * 5 +: 8] = word[8 * 5 +: 8] ^ 8'h5a;
    word[8 * 70 +: 8] = word[8 * 70 +: 8] ^ 8'h01;
    for (int beat = 0; beat < 4; beat++) begin
      word[160 * beat + 48 +: 16] = 16'd0;
    end
    checks++;
    if (syndromes_of(word) != 128'h8e7c154241f21288c4984b06e8b5efea) begin
      fail("reference syndromes disagree with the known answer");
    end
  end

  initial begin
    die_fail_mask = 10'd0;
    is_read_table = {$urandom, $urandom};
    repeat (6) @(posedge clk);

    // Random traffic on both units
    read_lines_left = 400;
    write_lines_left = 300;
    wait_idle(20000);
    $display("random: %0d lines landed (%0d clean, %0d dirty, %0d failed), %0d lines written",
             lines_landed, reports_clean, reports_dirty, reports_fail, lines_written);

    // Scarce write credits and a slow sink
    credit_percent = 5;
    credit_lead = 0;
    ready_percent = 30;
    lines_written = 0;
    write_lines_left = 60;
    wait_idle(20000);
    $display("scarce credits: %0d lines written", lines_written);
    credit_percent = 50;
    credit_lead = 2;
    ready_percent = 60;

    // Reset in mid-traffic with a write beat waiting for ready: three cycles
    // after two beats of a line, and one cycle while the last beat sits in
    // the beat register
    reset_in_traffic(3, 2);
    reset_in_traffic(1, -1);

    // Back-to-back read lines
    back_to_back_percent = 100;
    lines_landed = 0;
    read_lines_left = 64;
    wait_idle(2000);
    $display("syndrome back to back: %0d lines landed", lines_landed);
    checks++;
    if (lines_landed != 64) begin
      fail("back-to-back lines lost");
    end
    back_to_back_percent = 50;

    // Write throughput
    measure_writes(64, 1'b0, 0);
    measure_writes(64, 1'b1, 0);
    measure_writes(32, 1'b0, 100);

    $display("codec_tb: %0d checks, %0d errors", checks, errors);
    if (errors > 0) begin
      $fatal(1, "codec_tb FAILED");
    end
    $display("codec_tb PASSED");
    $finish;
  end

endmodule
