// Top-level testbench of the Greenfly-MECC engine
module mecc_tb;

  // Register addresses
  localparam logic [5:0] CTRL          = 6'h00;
  localparam logic [5:0] DIE_FAIL      = 6'h01;
  localparam logic [5:0] STATUS        = 6'h02;
  localparam logic [5:0] FREE_ENTRIES  = 6'h03;
  localparam logic [5:0] CORRECTED     = 6'h04;
  localparam logic [5:0] UNCORRECTABLE = 6'h05;
  localparam logic [5:0] MAP_INDEX     = 6'h08;
  localparam logic [5:0] MAP_DATA      = 6'h09;
  localparam logic [5:0] WEAR_INDEX    = 6'h0A;
  localparam logic [5:0] WEAR_DATA     = 6'h0B;

  localparam logic [1:0] NODE_ID = 2'd2;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Core cycles from a ring write's data flit to rst_n falling, swept in core_reset
  localparam int RESET_SWEEP_FIRST = 10;
  localparam int RESET_SWEEP_LAST = 40;

  // Outcome of one media read attempt
  localparam int CLEAN           = 0;
  localparam int FIXABLE         = 1;
  localparam int BEYOND          = 2;
  localparam int DIES_FAILED     = 3;
  // Two flagged dies leave no check symbol, so any extra error decodes to some codeword
  localparam int NO_CHECK_LEFT   = 4;

  // Ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // Ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         host_cmd_valid;
  logic         host_cmd_ready;
  logic         host_cmd_write = 1'b0;
  logic [29:0]  host_cmd_addr = '0;
  logic [511:0] host_cmd_wdata = '0;
  logic [63:0]  host_cmd_wmask = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic         host_rsp_write;
  logic [1:0]   host_rsp_status;
  logic [511:0] host_rsp_rdata;

  logic         media_cmd_valid;
  logic         media_cmd_ready;
  logic         media_cmd_write;
  logic [29:0]  media_cmd_addr;
  logic [5:0]   media_cmd_tag;
  logic         media_wr_valid;
  logic         media_wr_ready;
  logic [159:0] media_wr_data;
  logic         media_rd_valid;
  logic [5:0]   media_rd_tag = '0;
  logic [159:0] media_rd_data = '0;

  logic [1:0]   ring_node_id = NODE_ID;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [15:0]  ring_out_data;

  // Bench-side drivers, gated by the bench's own reset so that they drop at once
  logic host_cmd_offer = 1'b0;
  logic host_rsp_accept = 1'b0;
  logic media_cmd_accept = 1'b0;
  logic media_wr_accept = 1'b0;
  logic media_rd_send = 1'b0;
  logic ring_in_offer = 1'b0;
  logic ring_out_accept = 1'b0;

  assign host_cmd_valid  = host_cmd_offer & rst_n;
  assign host_rsp_ready  = host_rsp_accept & rst_n;
  assign media_cmd_ready = media_cmd_accept & rst_n;
  assign media_wr_ready  = media_wr_accept & rst_n;
  assign media_rd_valid  = media_rd_send & rst_n;
  assign ring_in_valid   = ring_in_offer & ring_rst_n;
  assign ring_out_ready  = ring_out_accept & ring_rst_n;

  mecc dut (.*);

  // Run settings
  string  test_name = "workload";
  longint max_edges = 400000;
  int     host_rsp_ready_mode = READY_HIGH;
  int     media_cmd_ready_mode = READY_HIGH;
  int     media_wr_ready_mode = READY_HIGH;
  int     ring_out_ready_mode = READY_HIGH;
  int     ready_percent = 60;
  int     media_delay_min = 4;
  int     media_delay_max = 24;
  bit     media_random_order = 1'b1;
  bit     latency_enforced = 1'b0;

  function automatic void check(bit condition, string message);
    mecc_tb_log::check(condition, message);
  endfunction

  task automatic finish_run();
    $display("checks: %0d passed, %0d failed", mecc_tb_log::passed, mecc_tb_log::failed);
    if (mecc_tb_log::failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", mecc_tb_log::first_failure);
    $finish;
  endtask

  // Host regions of the run and the lines it has touched
  int regions [$];
  bit used_lines [logic [29:0]];

  function automatic logic [29:0] fresh_line();
    logic [29:0] address;
    do begin
      address = {10'(regions[mecc_tb_random::range(0, regions.size() - 1)]), 20'(mecc_tb_random::next())};
    end while (used_lines.exists(address));
    used_lines[address] = 1'b1;
    return address;
  endfunction

  // Commands waiting to be offered, and those taken but not yet answered
  int host_queue [$];
  int pending [$];

  function automatic int make_read(logic [29:0] address);
    return mecc_tb_commands::create(1'b0, address, '0);
  endfunction

  function automatic int make_write(logic [29:0] address, logic [63:0] mask);
    return mecc_tb_commands::create(1'b1, address, mask);
  endfunction

  function automatic void post(int id);
    host_queue.push_back(id);
  endfunction

  function automatic int post_read(logic [29:0] address);
    int id = make_read(address);
    post(id);
    return id;
  endfunction

  function automatic int post_write(logic [29:0] address, logic [63:0] mask);
    int id = make_write(address, mask);
    post(id);
    return id;
  endfunction

  // Reference state
  logic [511:0] reference [logic [29:0]];
  logic [639:0] media_store [logic [29:0]];
  int wear_expected [int];
  logic [9:0] die_fail_bench = '0;
  int retry_limit_bench = 2;
  bit enable_allowed = 1'b0;
  bit enable_unknown = 1'b0;
  longint reset_edge = 0;
  int corrected_count = 0;
  int uncorrectable_count = 0;
  int miscorrections = 0;
  bit have_read_rdata = 1'b0;
  logic [511:0] last_read_rdata = '0;

  function automatic logic [511:0] reference_line(logic [29:0] address);
    if (reference.exists(address)) return reference[address];
    return mecc_tb_code::initial_line(mecc_tb_commands::physical(address));
  endfunction

  function automatic logic [639:0] stored_word(logic [29:0] phys);
    if (media_store.exists(phys)) return media_store[phys];
    return mecc_tb_code::encode(mecc_tb_code::initial_line(phys));
  endfunction

  // Core-clock bench state
  longint edge_count = 0;
  longint last_progress_edge = 0;
  longint rsp_first_edge = 0;
  bit     rsp_seen = 1'b0;
  int     max_clean_latency = -1;
  int     latency_samples = 0;
  longint read_response_edges [$];
  longint write_line_edges [$];
  int     responses_taken = 0;

  // Previous-edge samples for the hold checks
  bit           held_rsp = 1'b0;
  logic         held_rsp_write;
  logic [1:0]   held_rsp_status;
  logic [511:0] held_rsp_rdata;
  bit           held_cmd = 1'b0;
  logic         held_cmd_write;
  logic [29:0]  held_cmd_addr;
  logic [5:0]   held_cmd_tag;
  bit           held_beat = 1'b0;
  logic [159:0] held_beat_data;

  // Media model state
  int           read_ids [$];
  int           read_tags [$];
  int           read_classes [$];
  longint       read_ready [$];
  logic [639:0] read_words [$];
  logic [511:0] read_raws [$];
  bit           burst_active = 1'b0;
  int           burst_beat = 0;
  int           burst_id = 0;
  int           burst_tag = 0;
  int           burst_class = 0;
  logic [639:0] burst_word = '0;
  logic [511:0] burst_raw = '0;
  bit           tag_busy [64];
  int           tag_owner [64];
  int           write_ids [$];
  logic [29:0]  write_phys [$];
  int           write_beats [$];
  logic [639:0] write_words [$];
  int           landing_ids [$];
  longint       landing_edges [$];
  int           media_reads_total = 0;
  int           media_writes_total = 0;

  // Received words that a test gives in full, for every attempt of its command
  logic [639:0] given_words [int];

  function automatic bit reads_media(int id);
    return !mecc_tb_commands::cmds[id].write || mecc_tb_commands::cmds[id].partial;
  endfunction

  function automatic string describe(int id);
    return $sformatf("command %0d (%s %h, attempts %0d, landed %0d, write sent %0d)", id,
                     !mecc_tb_commands::cmds[id].write ? "read" : mecc_tb_commands::cmds[id].partial ? "partial write" : "write",
                     mecc_tb_commands::cmds[id].addr, mecc_tb_commands::cmds[id].attempts, mecc_tb_commands::cmds[id].delivered, mecc_tb_commands::cmds[id].write_sent);
  endfunction

  // Classify and build one media read attempt
  function automatic int classify(int errors, logic [9:0] extra_dies);
    int flagged = $countones(die_fail_bench);
    int symbol_errors = errors + 8 * $countones(extra_dies & ~die_fail_bench);
    int erasures = 8 * flagged;
    if (flagged >= 3) return DIES_FAILED;
    if (symbol_errors == 0 && erasures == 0) return CLEAN;
    if (2 * symbol_errors + erasures <= 16) return FIXABLE;
    if (erasures == 16) return NO_CHECK_LEFT;
    return BEYOND;
  endfunction

  task automatic media_read_command(logic [29:0] phys, logic [5:0] tag);
    int id = -1;
    int owner;
    int slot;
    int class_of;
    bit retry = 1'b0;
    logic [639:0] word;

    check(!tag_busy[tag], $sformatf("media read with tag %0d while that tag is outstanding", tag));

    // A read with the tag of a line that awaits a retry is that retry
    owner = tag_owner[tag];
    if (owner >= 0) begin
      if (mecc_tb_commands::cmds[owner].accepted && !mecc_tb_commands::cmds[owner].responded && !mecc_tb_commands::cmds[owner].reset_dropped &&
          mecc_tb_commands::cmds[owner].attempts > 0 && mecc_tb_commands::cmds[owner].delivered == mecc_tb_commands::cmds[owner].attempts &&
          (mecc_tb_commands::cmds[owner].last_class == BEYOND || mecc_tb_commands::cmds[owner].last_class == NO_CHECK_LEFT) &&
          mecc_tb_commands::cmds[owner].attempts <= retry_limit_bench) begin
        if (mecc_tb_commands::cmds[owner].phys == phys) begin
          id = owner;
          retry = 1'b1;
        end else if (mecc_tb_commands::cmds[owner].last_class == BEYOND) begin
          check(1'b0, $sformatf("tag %0d reused for %h while %s awaits a retry", tag, phys, describe(owner)));
        end
      end
    end

    // Otherwise the oldest command of that line that has no media read yet
    if (id < 0) begin
      foreach (pending[i]) begin
        if (mecc_tb_commands::cmds[pending[i]].phys == phys && reads_media(pending[i]) && mecc_tb_commands::cmds[pending[i]].attempts == 0) begin
          id = pending[i];
          break;
        end
      end
    end
    if (id < 0) begin
      check(1'b0, $sformatf("media read of %h (tag %0d) matches no command waiting for one", phys, tag));
      return;
    end

    // Same-line order: every older write has sent its beats or been dropped
    if (!retry) begin
      foreach (pending[i]) begin
        if (pending[i] == id) break;
        if (mecc_tb_commands::cmds[pending[i]].phys == phys && mecc_tb_commands::cmds[pending[i]].write)
          check(mecc_tb_commands::cmds[pending[i]].write_done || mecc_tb_commands::cmds[pending[i]].dropped,
                $sformatf("media read for %s sent before older %s", describe(id), describe(pending[i])));
      end
    end

    slot = mecc_tb_commands::cmds[id].attempts > 3 ? 3 : mecc_tb_commands::cmds[id].attempts;
    if (given_words.exists(id)) begin
      word = given_words[id];
      class_of = classify(mecc_tb_code::distance(word, stored_word(phys), die_fail_bench), '0);
    end else begin
      class_of = classify(mecc_tb_commands::cmds[id].plan_errors[slot], mecc_tb_commands::cmds[id].plan_dies[slot]);
      word = mecc_tb_code::corrupt(stored_word(phys), die_fail_bench | mecc_tb_commands::cmds[id].plan_dies[slot], mecc_tb_commands::cmds[id].plan_errors[slot]);
    end
    mecc_tb_commands::cmds[id].attempts++;
    mecc_tb_commands::cmds[id].tag = int'(tag);
    tag_owner[tag] = id;
    tag_busy[tag] = 1'b1;
    media_reads_total++;

    read_ids.push_back(id);
    read_tags.push_back(tag);
    read_classes.push_back(class_of);
    read_words.push_back(word);
    read_raws.push_back(mecc_tb_code::zero_dies(word[511:0], die_fail_bench));
    read_ready.push_back(mecc_tb_commands::cmds[id].hold ? NEVER : edge_count + mecc_tb_random::range(media_delay_min, media_delay_max));
  endtask

  task automatic media_write_command(logic [29:0] phys, logic [5:0] tag);
    int id = -1;

    // Same-line writes go out in acceptance order, so the oldest unsent one owns it
    foreach (pending[i]) begin
      if (mecc_tb_commands::cmds[pending[i]].phys == phys && mecc_tb_commands::cmds[pending[i]].write &&
          !mecc_tb_commands::cmds[pending[i]].write_sent && !mecc_tb_commands::cmds[pending[i]].dropped) begin
        id = pending[i];
        break;
      end
    end
    if (id < 0) begin
      check(1'b0, $sformatf("media write of %h (tag %0d) matches no host write", phys, tag));
    end else begin
      if (mecc_tb_commands::cmds[id].partial)
        check(mecc_tb_commands::cmds[id].delivered > 0 && mecc_tb_commands::cmds[id].read_final && !mecc_tb_commands::cmds[id].dropped,
              $sformatf("media write for %s before its old line was final", describe(id)));
      foreach (pending[i]) begin
        if (pending[i] == id) break;
        if (mecc_tb_commands::cmds[pending[i]].phys == phys && reads_media(pending[i]))
          check(mecc_tb_commands::cmds[pending[i]].read_final,
                $sformatf("media write for %s sent before older %s was final", describe(id), describe(pending[i])));
      end
      mecc_tb_commands::cmds[id].write_sent = 1'b1;
      if (!wear_expected.exists(int'(phys[29:20]))) wear_expected[int'(phys[29:20])] = -1;
      if (wear_expected[int'(phys[29:20])] >= 0 && wear_expected[int'(phys[29:20])] < 'hffff)
        wear_expected[int'(phys[29:20])]++;
    end
    media_writes_total++;
    write_ids.push_back(id);
    write_phys.push_back(phys);
    write_beats.push_back(0);
    write_words.push_back('0);
  endtask

  task automatic complete_media_write(int id, logic [639:0] word);
    logic [511:0] expected;
    logic [639:0] old_word;
    if (id < 0) return;
    old_word = stored_word(mecc_tb_commands::cmds[id].phys);
    expected = mecc_tb_commands::cmds[id].wdata;
    if (mecc_tb_commands::cmds[id].partial)
      expected = mecc_tb_code::merge(old_word[511:0], expected, mecc_tb_commands::cmds[id].wmask);
    check(word[511:0] == expected, $sformatf("media write data of %s differs from the expected line", describe(id)));
    check(word == mecc_tb_code::encode(word[511:0]), $sformatf("media write of %s is not a codeword", describe(id)));
    media_store[mecc_tb_commands::cmds[id].phys] = word;
    mecc_tb_commands::cmds[id].write_done = 1'b1;
  endtask

  task automatic take_media_write_beat();
    logic [639:0] word;
    if (media_wr_valid)
      check(write_ids.size() > 0, "media write beat offered before its command was taken");
    if (!(media_wr_valid && media_wr_ready) || write_ids.size() == 0) return;
    word = write_words[0];
    word[160*write_beats[0] +: 160] = media_wr_data;
    write_words[0] = word;
    write_beats[0] = write_beats[0] + 1;
    if (write_beats[0] == 4) begin
      // The media applies a write that matches no host write as well, so that
      // later reads of the line show what the engine wrote
      if (write_ids[0] < 0) media_store[write_phys[0]] = word;
      complete_media_write(write_ids[0], word);
      write_line_edges.push_back(edge_count);
      void'(write_ids.pop_front());
      void'(write_phys.pop_front());
      void'(write_beats.pop_front());
      void'(write_words.pop_front());
    end
  endtask

  // Checked on the media port alone, before this edge's beat is counted: a
  // read taken in the same edge as the fourth beat of an older write would be
  // free to miss that write.
  task automatic check_media_read_order();
    bit clear = 1'b1;
    if (!(media_cmd_valid && media_cmd_ready) || media_cmd_write) return;
    foreach (write_phys[i]) begin
      if (write_phys[i] == media_cmd_addr) begin
        clear = 1'b0;
        check(1'b0, $sformatf("media read of %h (tag %0d) taken while a write to it has %0d of 4 beats taken",
                              media_cmd_addr, media_cmd_tag, write_beats[i]));
      end
    end
    if (clear) check(1'b1, "");
  endtask

  task automatic take_media_command();
    if (!(media_cmd_valid && media_cmd_ready)) return;
    if (media_cmd_write) media_write_command(media_cmd_addr, media_cmd_tag);
    else media_read_command(media_cmd_addr, media_cmd_tag);
  endtask

  task automatic deliver(int id, int class_of, logic [511:0] raw);
    bit final_attempt;
    mecc_tb_commands::cmds[id].delivered++;
    mecc_tb_commands::cmds[id].last_class = class_of;
    mecc_tb_commands::cmds[id].last_raw = raw;
    case (class_of)
      BEYOND: final_attempt = mecc_tb_commands::cmds[id].attempts >= retry_limit_bench + 1;
      default: final_attempt = 1'b1;
    endcase
    mecc_tb_commands::cmds[id].read_final = final_attempt;
    if (mecc_tb_commands::cmds[id].partial && final_attempt && (class_of == BEYOND || class_of == DIES_FAILED))
      mecc_tb_commands::cmds[id].dropped = 1'b1;
    mecc_tb_commands::cmds[id].last_beat_edge = edge_count + 1;
    landing_ids.push_back(id);
    landing_edges.push_back(edge_count + 1);
  endtask

  // Pick the next read to answer and send its beats back to back
  task automatic drive_media_read();
    int pick = -1;
    int ready_count = 0;
    if (!burst_active) begin
      foreach (read_ids[i]) begin
        if (read_ready[i] <= edge_count) begin
          ready_count++;
          if (pick < 0) begin
            pick = i;
          end else if (media_random_order) begin
            if (mecc_tb_random::range(1, ready_count) == 1) pick = i;
          end else if (read_ready[i] < read_ready[pick]) begin
            pick = i;
          end
        end
      end
      if (pick < 0) begin
        media_rd_send <= 1'b0;
        return;
      end
      burst_active = 1'b1;
      burst_beat = 0;
      burst_id = read_ids[pick];
      burst_tag = read_tags[pick];
      burst_class = read_classes[pick];
      burst_word = read_words[pick];
      burst_raw = read_raws[pick];
      read_ids.delete(pick);
      read_tags.delete(pick);
      read_classes.delete(pick);
      read_words.delete(pick);
      read_raws.delete(pick);
      read_ready.delete(pick);
    end
    media_rd_send <= 1'b1;
    media_rd_tag <= 6'(burst_tag);
    media_rd_data <= burst_word[160*burst_beat +: 160];
    if (burst_beat == 3) begin
      burst_active = 1'b0;
      tag_busy[burst_tag] = 1'b0;
      deliver(burst_id, burst_class, burst_raw);
    end else begin
      burst_beat++;
    end
  endtask

  function automatic void release_read(int id, int delay);
    mecc_tb_commands::cmds[id].hold = 1'b0;
    foreach (read_ids[i]) if (read_ids[i] == id) read_ready[i] = edge_count + delay;
  endfunction

  // Host side
  task automatic take_host_command();
    int id;
    if (host_cmd_ready && !enable_allowed && !enable_unknown && edge_count - reset_edge > 4)
      check(1'b0, "host_cmd_ready is high while ENABLE is clear");
    if (!(host_cmd_valid && host_cmd_ready)) return;
    id = host_queue.pop_front();
    check(enable_allowed, $sformatf("command %0d taken before ENABLE was set", id));
    mecc_tb_commands::cmds[id].accepted = 1'b1;
    mecc_tb_commands::cmds[id].accept_edge = edge_count;
    if (pending.size() == 0) last_progress_edge = edge_count;
    pending.push_back(id);
  endtask

  task automatic drive_host_command();
    int id;
    if (host_queue.size() == 0) begin
      host_cmd_offer <= 1'b0;
      return;
    end
    id = host_queue[0];
    host_cmd_offer <= 1'b1;
    host_cmd_write <= mecc_tb_commands::cmds[id].write;
    host_cmd_addr <= mecc_tb_commands::cmds[id].addr;
    host_cmd_wdata <= mecc_tb_commands::cmds[id].wdata;
    host_cmd_wmask <= mecc_tb_commands::cmds[id].wmask;
  endtask

  function automatic int expected_status(int id);
    if (mecc_tb_commands::cmds[id].write && !mecc_tb_commands::cmds[id].partial) return 0;
    case (mecc_tb_commands::cmds[id].last_class)
      CLEAN: return 0;
      FIXABLE: return 1;
      BEYOND, DIES_FAILED: return 2;
      default: return -1;
    endcase
  endfunction

  task automatic check_response();
    int id;
    int status;
    int expected;
    logic [511:0] line;

    if (pending.size() == 0) begin
      check(1'b0, "host response with no command outstanding");
      return;
    end
    id = pending.pop_front();
    mecc_tb_commands::cmds[id].responded = 1'b1;
    mecc_tb_commands::cmds[id].respond_edge = edge_count;
    status = int'(host_rsp_status);
    mecc_tb_commands::cmds[id].status = status;
    responses_taken++;
    last_progress_edge = edge_count;
    check(host_rsp_write == mecc_tb_commands::cmds[id].write, $sformatf("response write flag wrong for %s", describe(id)));
    check(status != 3, $sformatf("status 11 for %s", describe(id)));

    if (reads_media(id)) begin
      check(mecc_tb_commands::cmds[id].delivered > 0 && mecc_tb_commands::cmds[id].delivered == mecc_tb_commands::cmds[id].attempts,
            $sformatf("response for %s before its media read landed", describe(id)));
      check(mecc_tb_commands::cmds[id].read_final || mecc_tb_commands::cmds[id].last_class == NO_CHECK_LEFT,
            $sformatf("response for %s after %0d of %0d attempts", describe(id), mecc_tb_commands::cmds[id].attempts, retry_limit_bench + 1));
    end

    expected = expected_status(id);
    if (mecc_tb_commands::cmds[id].last_class == NO_CHECK_LEFT && reads_media(id)) begin
      check(status == 1 || status == 2, $sformatf("status %0d for %s with two dies and errors", status, describe(id)));
      if (status == 1) begin
        miscorrections++;
        $display("note: %s with two failed dies and an error decoded to another codeword, reported 01", describe(id));
      end
      if (status == 2) expected = 2;
    end else begin
      check(status == expected, $sformatf("status %0d for %s, expected %0d", status, describe(id), expected));
    end
    if (status == 1 && reads_media(id)) corrected_count = corrected_count < 'hffff ? corrected_count + 1 : corrected_count;
    if (status == 2) uncorrectable_count = uncorrectable_count < 'hffff ? uncorrectable_count + 1 : uncorrectable_count;

    if (!mecc_tb_commands::cmds[id].write) begin
      if (expected == 0 || expected == 1) begin
        line = reference_line(mecc_tb_commands::cmds[id].addr);
        check(host_rsp_rdata == line, $sformatf("read data of %s differs from the reference", describe(id)));
        if (host_rsp_rdata != line) begin
          for (int k = 0; k < 64; k++)
            if (host_rsp_rdata[8*k +: 8] != line[8*k +: 8])
              $display("  byte %0d read %h expected %h", k, host_rsp_rdata[8*k +: 8], line[8*k +: 8]);
        end
      end else if (expected == 2) begin
        check(host_rsp_rdata == mecc_tb_commands::cmds[id].last_raw,
              $sformatf("uncorrectable read data of %s is not the last media read with failed dies zeroed", describe(id)));
      end
      last_read_rdata = host_rsp_rdata;
      have_read_rdata = 1'b1;
      read_response_edges.push_back(edge_count);
      if (mecc_tb_commands::cmds[id].last_class == CLEAN && mecc_tb_commands::cmds[id].oldest_at_landing) begin
        int latency = int'(rsp_first_edge - mecc_tb_commands::cmds[id].last_beat_edge) - 1;
        latency_samples++;
        if (latency > max_clean_latency) max_clean_latency = latency;
        if (latency_enforced) check(latency <= 7, $sformatf("clean read latency %0d cycles for %s", latency, describe(id)));
      end
    end else begin
      if (have_read_rdata)
        check(host_rsp_rdata == last_read_rdata, $sformatf("write response for %s changed host_rsp_rdata", describe(id)));
      if (status == 2) begin
        check(!mecc_tb_commands::cmds[id].write_sent, $sformatf("dropped %s reached the media", describe(id)));
      end else begin
        check(mecc_tb_commands::cmds[id].write_done, $sformatf("response for %s before its four beats were taken", describe(id)));
        if (mecc_tb_commands::cmds[id].partial) reference[mecc_tb_commands::cmds[id].addr] = mecc_tb_code::merge(reference_line(mecc_tb_commands::cmds[id].addr), mecc_tb_commands::cmds[id].wdata, mecc_tb_commands::cmds[id].wmask);
        else reference[mecc_tb_commands::cmds[id].addr] = mecc_tb_commands::cmds[id].wdata;
      end
    end
  endtask

  task automatic take_response();
    if (host_rsp_valid && !rsp_seen) begin
      rsp_seen = 1'b1;
      rsp_first_edge = edge_count;
    end
    if (host_rsp_valid && host_rsp_ready) begin
      check_response();
      rsp_seen = 1'b0;
    end
  endtask

  task automatic check_landing_ages();
    while (landing_edges.size() > 0 && landing_edges[0] <= edge_count) begin
      int id = landing_ids.pop_front();
      void'(landing_edges.pop_front());
      mecc_tb_commands::cmds[id].oldest_at_landing = pending.size() > 0 && pending[0] == id;
    end
  endtask

  // Outputs offered and not taken must hold
  task automatic check_holds();
    if (held_rsp)
      check(host_rsp_valid && host_rsp_write == held_rsp_write && host_rsp_status == held_rsp_status &&
            host_rsp_rdata == held_rsp_rdata, "host response changed before it was taken");
    if (held_cmd)
      check(media_cmd_valid && media_cmd_write == held_cmd_write && media_cmd_addr == held_cmd_addr &&
            media_cmd_tag == held_cmd_tag, "media command changed before it was taken");
    if (held_beat)
      check(media_wr_valid && media_wr_data == held_beat_data, "media write beat changed before it was taken");
    held_rsp = host_rsp_valid && !host_rsp_ready;
    held_rsp_write = host_rsp_write;
    held_rsp_status = host_rsp_status;
    held_rsp_rdata = host_rsp_rdata;
    held_cmd = media_cmd_valid && !media_cmd_ready;
    held_cmd_write = media_cmd_write;
    held_cmd_addr = media_cmd_addr;
    held_cmd_tag = media_cmd_tag;
    held_beat = media_wr_valid && !media_wr_ready;
    held_beat_data = media_wr_data;
  endtask

  function automatic logic ready_value(int mode);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      default: return mecc_tb_random::percent(ready_percent);
    endcase
  endfunction

  task automatic watchdog();
    if (edge_count > max_edges) begin
      check(1'b0, $sformatf("watchdog: run did not finish within %0d cycles", max_edges));
      finish_run();
    end
    if (pending.size() == 0) last_progress_edge = edge_count;
    if (edge_count - last_progress_edge > 6000) begin
      check(1'b0, $sformatf("watchdog: no response for 6000 cycles with %0d lines outstanding, oldest %s",
                            pending.size(), describe(pending[0])));
      finish_run();
    end
    if (mecc_tb_log::failed >= 40) finish_run();
  endtask

  // Register accesses cut by a core reset
  bit       ready_watch = 1'b0;
  longint   ready_high_edges [$];
  realtime  reset_effect_time = 0.0;
  realtime  reset_release_time = 0.0;
  realtime  rx_header_time = 0.0;
  realtime  response_header_time [int];

  always @(posedge clk) begin
    edge_count++;
    mecc_tb_log::cycle = edge_count;
    if (ready_watch && host_cmd_ready) ready_high_edges.push_back(edge_count);
    if (!rst_n && edge_count == reset_edge + 4) reset_effect_time = $realtime;
    if (!rst_n) begin
      host_cmd_offer <= 1'b0;
      host_rsp_accept <= 1'b0;
      media_cmd_accept <= 1'b0;
      media_wr_accept <= 1'b0;
      media_rd_send <= 1'b0;
      held_rsp = 1'b0;
      held_cmd = 1'b0;
      held_beat = 1'b0;
      rsp_seen = 1'b0;
      last_progress_edge = edge_count;
      if (host_cmd_ready && edge_count - reset_edge > (test_mode ? 1 : 4)) check(1'b0, "host_cmd_ready is high during reset");
    end else begin
      check_holds();
      take_response();
      check_media_read_order();
      take_media_write_beat();
      take_media_command();
      take_host_command();
      check_landing_ages();
      drive_media_read();
      drive_host_command();
      host_rsp_accept <= ready_value(host_rsp_ready_mode);
      media_cmd_accept <= ready_value(media_cmd_ready_mode);
      media_wr_accept <= ready_value(media_wr_ready_mode);
    end
    watchdog();
  end

  // Register ring: the bench is the rest of the ring
  longint      ring_edge_count = 0;
  longint      ring_reset_edge = 0;
  bit          ring_out_was_valid = 1'b0;
  bit          rx_have_header = 1'b0;
  logic [15:0] rx_header = '0;
  int          ring_flits_out = 0;

  task automatic take_ring_response(logic [15:0] header, logic [15:0] data);
    int seq;
    logic [15:0] expected;
    if (mecc_tb_ring::ring_expect.size() == 0) begin
      check(1'b0, $sformatf("ring response %h %h with no request outstanding", header, data));
      return;
    end
    seq = mecc_tb_ring::ring_expect.pop_front();
    expected = {1'b1, mecc_tb_ring::request_header[seq][14], NODE_ID, 6'd0, mecc_tb_ring::request_header[seq][5:0]};
    check(header == expected, $sformatf("ring response header %h, expected %h", header, expected));
    if (mecc_tb_ring::request_header[seq][14])
      check(data == mecc_tb_ring::request_data[seq], $sformatf("write response echoes %h, sent %h", data, mecc_tb_ring::request_data[seq]));
    mecc_tb_ring::response_data[seq] = data;
    mecc_tb_ring::response_done[seq] = 1'b1;
    response_header_time[seq] = rx_header_time;
    if (mecc_tb_ring::request_header[seq][14] && mecc_tb_ring::request_header[seq][5:0] == CTRL && !mecc_tb_ring::request_data[seq][0])
      enable_allowed = 1'b0;
  endtask

  task automatic collect_flit(logic [15:0] flit);
    logic [31:0] expected;
    ring_flits_out++;
    if (!rx_have_header) begin
      rx_header = flit;
      rx_header_time = $realtime;
      rx_have_header = 1'b1;
      return;
    end
    rx_have_header = 1'b0;
    if (rx_header[15] && rx_header[13:12] == NODE_ID) begin
      take_ring_response(rx_header, flit);
    end else if (mecc_tb_ring::forward_expect.size() == 0) begin
      check(1'b0, $sformatf("unexpected packet %h %h on ring_out", rx_header, flit));
    end else begin
      expected = mecc_tb_ring::forward_expect.pop_front();
      check({rx_header, flit} == expected,
            $sformatf("forwarded packet %h %h, expected %h", rx_header, flit, expected));
    end
  endtask

  task automatic ring_flit_taken();
    int tag = mecc_tb_ring::tx_tag.pop_front();
    int seq;
    void'(mecc_tb_ring::tx_data.pop_front());
    if (mecc_tb_ring::tx_budget > 0) mecc_tb_ring::tx_budget--;
    if (tag < 0 || tag % 2 == 0) return;
    seq = tag / 2;
    mecc_tb_ring::request_sent[seq] = 1'b1;
    if (mecc_tb_ring::request_header[seq][14]) begin
      if (mecc_tb_ring::request_header[seq][5:0] == CTRL) begin
        retry_limit_bench = int'(mecc_tb_ring::request_data[seq][3:1]);
        if (mecc_tb_ring::request_data[seq][0]) enable_allowed = 1'b1;
      end
      if (mecc_tb_ring::request_header[seq][5:0] == DIE_FAIL) die_fail_bench = mecc_tb_ring::request_data[seq][9:0];
    end
  endtask

  always @(posedge ring_clk) begin
    ring_edge_count++;
    mecc_tb_ring::ring_cycle = ring_edge_count;
    if (!ring_rst_n) begin
      ring_in_offer <= 1'b0;
      ring_out_accept <= 1'b0;
      ring_out_was_valid = 1'b0;
      if (ring_in_ready && ring_edge_count - ring_reset_edge > (test_mode ? 1 : 3)) check(1'b0, "ring_in_ready is high during ring reset");
    end else begin
      if (ring_out_valid && ring_out_was_valid) check(1'b0, "ring node offered flits in two consecutive cycles");
      ring_out_was_valid = ring_out_valid;
      if (ring_out_valid && ring_out_ready) collect_flit(ring_out_data);
      if (ring_in_valid && ring_in_ready) ring_flit_taken();
      if (mecc_tb_ring::tx_data.size() > 0 && mecc_tb_ring::tx_budget != 0) begin
        ring_in_offer <= 1'b1;
        ring_in_data <= mecc_tb_ring::tx_data[0];
      end else begin
        ring_in_offer <= 1'b0;
      end
      ring_out_accept <= ready_value(ring_out_ready_mode);
      if (mecc_tb_ring::ring_expect.size() > 0 && ring_edge_count - mecc_tb_ring::request_edge[mecc_tb_ring::ring_expect[0]] > 3000) begin
        check(1'b0, $sformatf("watchdog: no ring response to request %h in 3000 ring cycles",
                              mecc_tb_ring::request_header[mecc_tb_ring::ring_expect[0]]));
        finish_run();
      end
    end
  end

  task automatic ring_request(input bit write, input logic [5:0] address, input logic [15:0] data, output int seq);
    seq = mecc_tb_ring::request(write, address, data);
  endtask

  task automatic ring_wait(input int seq, output logic [15:0] value);
    mecc_tb_ring::wait_response(seq, value);
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [15:0] value);
    mecc_tb_ring::read(address, value);
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [15:0] value);
    mecc_tb_ring::write(address, value);
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [15:0] expected, input string name);
    mecc_tb_ring::expect_value(address, expected, name);
  endtask

  // Packets the node must pass on: requests for other nodes and responses from them
  function automatic void forward_some(int count);
    logic [1:0] node;
    for (int n = 0; n < count; n++) begin
      do node = 2'(mecc_tb_random::range(0, 3)); while (node == NODE_ID);
      mecc_tb_ring::forward({1'(mecc_tb_random::range(0, 1)), 1'(mecc_tb_random::range(0, 1)), node, 6'd0, 6'(mecc_tb_random::range(0, 63))},
                     16'(mecc_tb_random::next()));
    end
  endfunction

  // Firmware
  task automatic enable_engine(int retry_limit);
    int head = host_queue.size() > 0 ? host_queue[0] : -1;
    ring_write(CTRL, {12'd0, 3'(retry_limit), 1'b1});
    repeat (4) @(negedge clk);
    if (head >= 0)
      check(mecc_tb_commands::cmds[head].accepted, $sformatf("command %0d offered before ENABLE was not taken once it was set", head));
  endtask

  task automatic disable_engine();
    ring_write(CTRL, {12'd0, 3'(retry_limit_bench), 1'b0});
  endtask

  task automatic load_tables();
    foreach (regions[i]) begin
      ring_write(MAP_INDEX, 16'(regions[i]));
      ring_write(MAP_DATA, {6'(i * 11 + 1), mecc_tb_commands::map_target(10'(regions[i]))});
    end
    foreach (regions[i]) begin
      ring_write(WEAR_INDEX, 16'(mecc_tb_commands::map_target(10'(regions[i]))));
      ring_write(WEAR_DATA, 16'd0);
      wear_expected[int'(mecc_tb_commands::map_target(10'(regions[i])))] = 0;
    end
  endtask

  // A read is offered from before the tables are loaded, so it must wait for ENABLE
  task automatic firmware_setup(logic [9:0] die_fail, int retry_limit);
    void'(post_read(fresh_line()));
    load_tables();
    ring_write(DIE_FAIL, {6'd0, die_fail});
    enable_engine(retry_limit);
  endtask

  task automatic set_die_fail(logic [9:0] dies);
    wait_idle();
    ring_write(DIE_FAIL, {6'd0, dies});
  endtask

  task automatic set_retry_limit(int limit);
    wait_idle();
    ring_write(CTRL, {12'd0, 3'(limit), 1'b1});
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (host_queue.size() > 0 || pending.size() > 0 || read_ids.size() > 0 || burst_active || write_ids.size() > 0)
      @(negedge clk);
    wait_cycles(8);
  endtask

  task automatic wait_accepted(int id);
    while (!mecc_tb_commands::cmds[id].accepted) @(negedge clk);
  endtask

  task automatic wait_media_read(int id, int attempts);
    while (mecc_tb_commands::cmds[id].attempts < attempts) @(negedge clk);
  endtask

  task automatic check_counters();
    wait_idle();
    expect_register(CORRECTED, 16'(corrected_count), "CORRECTED");
    expect_register(UNCORRECTABLE, 16'(uncorrectable_count), "UNCORRECTABLE");
  endtask

  task automatic clear_counters();
    ring_write(CORRECTED, 16'(mecc_tb_random::next()));
    ring_write(UNCORRECTABLE, 16'(mecc_tb_random::next()));
    corrected_count = 0;
    uncorrectable_count = 0;
    expect_register(CORRECTED, 16'd0, "CORRECTED after clear");
    expect_register(UNCORRECTABLE, 16'd0, "UNCORRECTABLE after clear");
  endtask

  task automatic check_wear();
    logic [15:0] value;
    wait_idle();
    foreach (wear_expected[region]) begin
      if (wear_expected[region] < 0) continue;
      ring_write(WEAR_INDEX, 16'(region));
      ring_read(WEAR_DATA, value);
      check(value == 16'(wear_expected[region]),
            $sformatf("WEAR of physical region %0d is %0d, expected %0d", region, value, wear_expected[region]));
    end
  endtask

  task automatic check_idle_registers();
    wait_idle();
    expect_register(STATUS, 16'h0001, "STATUS when idle");
    expect_register(FREE_ENTRIES, 16'd64, "FREE_ENTRIES when idle");
  endtask

  // Read back every line the run touched
  task automatic read_back_all();
    logic [29:0] lines [$];
    wait_idle();
    foreach (used_lines[address]) lines.push_back(address);
    foreach (lines[i]) void'(post_read(lines[i]));
    wait_idle();
  endtask

  // Resets
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    reset_edge = edge_count;
    enable_allowed = 1'b0;

    // Lines in flight are dropped, and the media keeps whatever it had applied
    foreach (pending[i]) begin
      logic [639:0] word = stored_word(mecc_tb_commands::cmds[pending[i]].phys);
      mecc_tb_commands::cmds[pending[i]].reset_dropped = 1'b1;
      reference[mecc_tb_commands::cmds[pending[i]].addr] = word[511:0];
    end
    pending.delete();
    host_queue.delete();
    read_ids.delete();
    read_tags.delete();
    read_classes.delete();
    read_words.delete();
    read_raws.delete();
    read_ready.delete();
    burst_active = 1'b0;
    write_ids.delete();
    write_phys.delete();
    write_beats.delete();
    write_words.delete();
    landing_ids.delete();
    landing_edges.delete();
    for (int t = 0; t < 64; t++) begin
      tag_busy[t] = 1'b0;
      tag_owner[t] = -1;
    end
    die_fail_bench = '0;
    retry_limit_bench = 2;
    corrected_count = 0;
    uncorrectable_count = 0;
    have_read_rdata = 1'b0;

    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_edge = ring_edge_count;
    mecc_tb_ring::reset();
    rx_have_header = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Runs
  // Bench self-check of the code
  function automatic void self_test();
    logic [639:0] word = mecc_tb_code::encode(mecc_tb_random::line());
    for (int j = 1; j <= 16; j++) check(mecc_tb_code::syndrome(word, j) == 8'd0, $sformatf("bench encoder gives syndrome %0d nonzero", j));
    word[8*70 +: 8] = word[8*70 +: 8] ^ 8'h5a;
    check(mecc_tb_code::syndrome(word, 1) != 8'd0, "bench syndrome misses a parity error");
  endfunction

  function automatic void expect_attempts(int id, int count);
    $display("%s: %0d media reads, status %0d", describe(id), mecc_tb_commands::cmds[id].attempts, mecc_tb_commands::cmds[id].status);
    check(mecc_tb_commands::cmds[id].attempts == count, $sformatf("%s took %0d media reads, expected %0d", describe(id), mecc_tb_commands::cmds[id].attempts, count));
  endfunction

  function automatic void expect_status(int id, int status);
    check(mecc_tb_commands::cmds[id].status == status, $sformatf("%s ended with status %0d, expected %0d", describe(id), mecc_tb_commands::cmds[id].status, status));
  endfunction

  function automatic logic [9:0] random_dies(int count);
    logic [9:0] dies = '0;
    while ($countones(dies) < count) dies[mecc_tb_random::range(0, 9)] = 1'b1;
    return dies;
  endfunction

  function automatic int post_faulty_read(logic [29:0] address, int errors, logic [9:0] dies);
    int id = make_read(address);
    mecc_tb_commands::plan(id, 0, errors, dies);
    post(id);
    return id;
  endfunction

  function automatic int post_faulty_partial(logic [29:0] address, int errors);
    int id = make_write(address, mecc_tb_random::mask());
    mecc_tb_commands::plan(id, 0, errors, '0);
    post(id);
    return id;
  endfunction

  // Mixed traffic over a pool of lines
  function automatic void post_mix(logic [29:0] pool [$], int count, int max_errors, int error_percent);
    logic [29:0] address;
    int id;
    for (int n = 0; n < count; n++) begin
      address = pool[mecc_tb_random::range(0, pool.size() - 1)];
      case (mecc_tb_random::range(0, 9))
        0, 1, 2, 3: id = make_read(address);
        4, 5, 6: id = make_write(address, '1);
        default: id = make_write(address, mecc_tb_random::mask());
      endcase
      if (reads_media(id) && mecc_tb_random::percent(error_percent)) mecc_tb_commands::plan(id, 0, mecc_tb_random::range(1, max_errors), '0);
      post(id);
    end
  endfunction

  // Sustained clean reads and full writes to different lines
  task automatic run_workload();
    int lines = 480;
    int first;
    int skip;
    int last;
    real read_rate;
    real write_rate;
    regions = '{1, 77, 512, 1023};
    firmware_setup(10'd0, 2);
    latency_enforced = 1'b1;

    // Reads still return out of order through their random delays, but none is starved
    media_random_order = 1'b0;
    first = mecc_tb_commands::count;
    for (int n = 0; n < lines; n++) begin
      void'(post_read(fresh_line()));
      void'(post_write(fresh_line(), '1));
    end
    wait_idle();

    // While the tracker has room, one command is taken in every cycle
    for (int id = first + 1; id < first + 48; id++)
      check(mecc_tb_commands::cmds[id].accept_edge == mecc_tb_commands::cmds[id - 1].accept_edge + 1,
            $sformatf("command %0d taken %0d cycles after the one before, with the tracker not full", id,
                      mecc_tb_commands::cmds[id].accept_edge - mecc_tb_commands::cmds[id - 1].accept_edge));

    // Steady state leaves out the first and last fifth of the lines
    skip = read_response_edges.size() / 5;
    last = read_response_edges.size() - 1 - skip;
    read_rate = real'(read_response_edges[last] - read_response_edges[skip]) / real'(last - skip);
    skip = write_line_edges.size() / 5;
    last = write_line_edges.size() - 1 - skip;
    write_rate = real'(write_line_edges[last] - write_line_edges[skip]) / real'(last - skip);
    check(read_rate <= 4.0, $sformatf("%0.3f cycles per read line at the host response port, expected 4", read_rate));
    check(write_rate <= 4.0, $sformatf("%0.3f cycles per write line at the media write port, expected 4", write_rate));
    check(latency_samples > 0, "no clean read line was the oldest in flight when it landed");
    $display("clean read latency over %0d lines that were oldest at landing", latency_samples);
    $display("FIGURE read_cycles_per_line %0.3f", read_rate);
    $display("FIGURE write_cycles_per_line %0.3f", write_rate);
    $display("FIGURE clean_read_latency_cycles %0d", max_clean_latency);
  endtask

  // Response spacing over the middle three fifths of a stream of read lines
  function automatic real read_cycles_per_line(int first, int count);
    int skip = count / 5;
    int last = first + count - 1 - skip;
    return real'(read_response_edges[last] - read_response_edges[first + skip]) / real'(last - first - skip);
  endfunction

  // Symbol errors and erasures up to the bound and just beyond it
  task automatic run_errors();
    logic [9:0] dies;
    regions = '{3, 300, 700};
    firmware_setup(10'd0, 2);
    media_delay_max = 40;

    // No flagged die: up to eight errors, a dead die that is not flagged, nine or more errors
    for (int n = 0; n < 36; n++) void'(post_faulty_read(fresh_line(), n < 8 ? 8 : mecc_tb_random::range(0, 8), '0));
    for (int n = 0; n < 3; n++) void'(post_faulty_read(fresh_line(), 0, random_dies(1)));
    for (int n = 0; n < 4; n++) void'(post_faulty_read(fresh_line(), n == 3 ? 12 : 9, '0));
    for (int n = 0; n < 4; n++) void'(post_faulty_partial(fresh_line(), mecc_tb_random::range(1, 8)));
    check_counters();

    // One flagged die: up to four errors, five beyond
    dies = random_dies(1);
    set_die_fail(dies);
    for (int n = 0; n < 24; n++) void'(post_faulty_read(fresh_line(), n < 6 ? 4 : mecc_tb_random::range(0, 4), '0));
    for (int n = 0; n < 3; n++) void'(post_faulty_read(fresh_line(), 5, '0));
    for (int n = 0; n < 3; n++) void'(post_faulty_partial(fresh_line(), mecc_tb_random::range(0, 4)));
    check_counters();

    // Two flagged dies: sixteen erasures and no room for an error
    dies = random_dies(2);
    set_die_fail(dies);
    for (int n = 0; n < 10; n++) void'(post_faulty_read(fresh_line(), 0, '0));
    void'(post_faulty_read(fresh_line(), 1, '0));
    for (int n = 0; n < 3; n++) void'(post_faulty_partial(fresh_line(), 0));
    check_counters();

    set_die_fail('0);
    read_back_all();
    check_counters();
    clear_counters();
    $display("beyond-bound reads reported corrected: %0d", miscorrections);

    // Dirty lines landing back to back in acceptance order, 51 per flagged die,
    // so that CORRECTED reads 255 after five dies and 510 after ten
    media_random_order = 1'b0;
    media_delay_min = 6;
    media_delay_max = 6;
    for (int die = 0; die < 10; die++) begin
      int first;
      set_die_fail(10'd1 << die);
      first = read_response_edges.size();
      for (int n = 0; n < 51; n++) void'(post_faulty_read(fresh_line(), mecc_tb_random::range(0, 4), '0));
      wait_idle();
      $display("dirty lines with die %0d flagged: %0.3f cycles per line", die, read_cycles_per_line(first, 51));
      check_counters();
    end
    set_die_fail('0);
  endtask

  // One, two and three failed dies with and without extra errors
  task automatic run_dies();
    logic [29:0] written [$];
    int id;
    regions = '{9, 400};
    firmware_setup(10'd0, 2);
    media_delay_max = 30;

    for (int round = 0; round < 3; round++) begin
      set_die_fail(random_dies(1));
      for (int n = 0; n < 3; n++) void'(post_faulty_read(fresh_line(), 0, '0));
      for (int n = 0; n < 4; n++) void'(post_faulty_read(fresh_line(), mecc_tb_random::range(1, 4), '0));
      void'(post_faulty_read(fresh_line(), 5, '0));
      for (int n = 0; n < 2; n++) void'(post_faulty_partial(fresh_line(), mecc_tb_random::range(0, 4)));
      for (int n = 0; n < 2; n++) begin
        written.push_back(fresh_line());
        void'(post_write(written[$], '1));
      end
    end
    check_counters();

    set_die_fail(random_dies(2));
    for (int n = 0; n < 6; n++) void'(post_faulty_read(fresh_line(), 0, '0));
    foreach (written[i]) void'(post_read(written[i]));
    for (int n = 0; n < 2; n++) void'(post_faulty_read(fresh_line(), 1, '0));
    for (int n = 0; n < 2; n++) void'(post_faulty_partial(fresh_line(), 0));
    check_counters();

    // Three or more dies fail at once without a retry
    set_die_fail(random_dies(3));
    for (int n = 0; n < 4; n++) begin
      id = post_faulty_read(fresh_line(), n < 2 ? 0 : 2, '0);
    end
    for (int n = 0; n < 2; n++) void'(post_faulty_partial(fresh_line(), 0));
    void'(post_write(fresh_line(), '1));
    wait_idle();
    for (int k = mecc_tb_commands::count - 7; k < mecc_tb_commands::count - 1; k++) expect_attempts(k, 1);
    check_counters();
    set_die_fail(random_dies(4));
    id = post_faulty_read(fresh_line(), 0, '0);
    wait_idle();
    expect_status(id, 2);
    expect_attempts(id, 1);

    set_die_fail('0);
    read_back_all();
    check_counters();

    // 1023 lines with three failed dies set every bit of UNCORRECTABLE below bit 10
    set_die_fail(random_dies(3));
    clear_counters();
    for (int n = 0; n < 1023; n++) void'(post_faulty_read(fresh_line(), 0, '0));
    check_counters();
    set_die_fail('0);
  endtask

  // Each of these lines is read 1 + RETRY_LIMIT times and then reported uncorrectable.
  // Sixty-four lines at a limit above 2 would hold the head past the watchdog.
  task automatic never_decoding_lines(int limit, int count);
    int batch [$];
    bit tags [64];
    int tag_count = 0;
    set_retry_limit(limit);
    for (int n = 0; n < count; n++) batch.push_back(post_faulty_read(fresh_line(), 9, '0));
    wait_idle();
    foreach (batch[i]) begin
      int id = batch[i];
      check(mecc_tb_commands::cmds[id].attempts == limit + 1 && mecc_tb_commands::cmds[id].status == 2,
            $sformatf("%s ended with status %0d after %0d media reads, expected status 2 after %0d",
                      describe(id), mecc_tb_commands::cmds[id].status, mecc_tb_commands::cmds[id].attempts, limit + 1));
      tags[mecc_tb_commands::cmds[id].tag] = 1'b1;
    end
    foreach (tags[t]) tag_count += int'(tags[t]);
    $display("%0d lines that never decode at RETRY_LIMIT %0d used %0d tags", count, limit, tag_count);
  endtask

  // A line written in full, then a read and a partial write of mask 0 that
  // both receive the given word. Lines and words are hex, symbol 0 first, and
  // the word is the four beats in order. With RETRY_LIMIT 0 both must end
  // with status 10, and the dropped partial write must leave the line as it was.
  task automatic beyond_bound_word(input logic [9:0] dies, input string line_text, input string beats_text,
                                   input int errors, input string expected_text);
    logic [29:0] line = fresh_line();
    logic [639:0] written = mecc_tb_code::symbols(line_text);
    logic [639:0] received = mecc_tb_code::symbols(beats_text);
    logic [639:0] expected = mecc_tb_code::symbols(expected_text);
    int id;
    int writes;

    set_die_fail(dies);
    id = make_write(line, '1);
    mecc_tb_commands::cmds[id].wdata = written[511:0];
    post(id);
    wait_idle();
    check(mecc_tb_code::distance(received, stored_word(mecc_tb_commands::physical(line)), dies) == errors,
          $sformatf("given word for %h does not carry %0d errors outside die-fail mask %h", line, errors, dies));

    // Read
    id = make_read(line);
    given_words[id] = received;
    post(id);
    wait_idle();
    expect_status(id, 2);
    check(last_read_rdata == expected[511:0],
          $sformatf("read of %h beyond the bound returned %s, expected %s", line,
                    mecc_tb_code::text(last_read_rdata), mecc_tb_code::text(expected[511:0])));

    // Partial write of mask 0 on the same word
    writes = media_writes_total;
    id = make_write(line, '0);
    given_words[id] = received;
    post(id);
    wait_idle();
    expect_status(id, 2);
    check(media_writes_total == writes, $sformatf("partial write of %h beyond the bound sent %0d media writes", line, media_writes_total - writes));

    // The line keeps its old contents, read through the flagged die
    id = post_read(line);
    wait_idle();
    expect_status(id, 1);
    check(last_read_rdata == written[511:0],
          $sformatf("read of %h after a dropped partial write returned %s", line, mecc_tb_code::text(last_read_rdata)));
  endtask

  // Decode failures that recover on a later attempt or stay failed
  task automatic run_retry();
    logic [29:0] pool [$];
    int late_clean, late_fixed, never, partial_late, partial_never, never_wide;
    int id;
    regions = '{5, 600};
    firmware_setup(10'd0, 2);
    for (int n = 0; n < 16; n++) pool.push_back(fresh_line());

    late_clean = make_read(fresh_line());
    mecc_tb_commands::plan(late_clean, 0, 9, '0);
    mecc_tb_commands::plan(late_clean, 2, 0, '0);
    late_fixed = make_read(fresh_line());
    mecc_tb_commands::plan(late_fixed, 0, 10, '0);
    mecc_tb_commands::plan(late_fixed, 1, 3, '0);
    never = make_read(fresh_line());
    mecc_tb_commands::plan(never, 0, 9, '0);
    partial_late = make_write(fresh_line(), mecc_tb_random::mask());
    mecc_tb_commands::plan(partial_late, 0, 9, '0);
    mecc_tb_commands::plan(partial_late, 1, 0, '0);
    partial_never = make_write(fresh_line(), mecc_tb_random::mask());
    mecc_tb_commands::plan(partial_never, 0, 11, '0);
    never_wide = make_read(fresh_line());
    mecc_tb_commands::plan(never_wide, 0, 16, '0);
    post(late_clean);
    post_mix(pool, 10, 0, 0);
    post(late_fixed);
    post(never);
    post_mix(pool, 10, 0, 0);
    post(partial_late);
    post(partial_never);
    post(never_wide);
    post_mix(pool, 20, 8, 20);
    wait_idle();
    expect_attempts(late_clean, 3);
    expect_status(late_clean, 0);
    expect_attempts(late_fixed, 2);
    expect_status(late_fixed, 1);
    expect_attempts(never, 3);
    expect_status(never, 2);
    expect_attempts(partial_late, 2);
    expect_status(partial_late, 0);
    expect_attempts(partial_never, 3);
    expect_status(partial_never, 2);
    expect_attempts(never_wide, 3);

    // No retry at all
    set_retry_limit(0);
    never = post_faulty_read(fresh_line(), 9, '0);
    late_clean = make_read(fresh_line());
    mecc_tb_commands::plan(late_clean, 0, 9, '0);
    mecc_tb_commands::plan(late_clean, 1, 0, '0);
    post(late_clean);
    partial_late = make_write(fresh_line(), mecc_tb_random::mask());
    mecc_tb_commands::plan(partial_late, 0, 9, '0);
    mecc_tb_commands::plan(partial_late, 1, 0, '0);
    post(partial_late);
    post_mix(pool, 10, 4, 30);
    wait_idle();
    expect_attempts(never, 1);
    expect_status(never, 2);
    expect_attempts(late_clean, 1);
    expect_status(late_clean, 2);
    expect_attempts(partial_late, 1);
    expect_status(partial_late, 2);

    // The largest limit
    set_retry_limit(7);
    never = post_faulty_read(fresh_line(), 9, '0);
    late_clean = make_read(fresh_line());
    mecc_tb_commands::plan(late_clean, 0, 9, '0);
    mecc_tb_commands::plan(late_clean, 3, 0, '0);
    post(late_clean);
    wait_idle();
    expect_attempts(never, 8);
    expect_status(never, 2);
    expect_attempts(late_clean, 4);
    expect_status(late_clean, 0);

    // Lines that never decode, 64 at once so that every tag has one
    never_decoding_lines(2, 64);
    never_decoding_lines(5, 16);

    // Words beyond the bound, one failed die each, that have no codeword within it
    set_retry_limit(0);
    beyond_bound_word(10'h100,
                      "e347d06fefa43f0995ea672dfc95383a9ddc8bac6231a1cf86c4857d513f0def27ea88f6cae7cd4c0138e854d48f15c527ad5b18be86a6bf551b487944e47783",
                      {"e347d06f7fa43f0995ea672dfc95383a00008bac", "6231a1cf86c4857d513f0def27ea88f60000cd4c",
                       "bc38e854d48f15c527ad5b9cbe868f7200009d79", "44e47783a688da1b052fcf4fab740dba0000a0d5"},
                      6,
                      "e347d06f7fa43f0995ea672dfc95383a00008bac6231a1cf86c4857d513f0def27ea88f60000cd4cbc38e854d48f15c527ad5b9cbe868f7200009d7944e47783");
    beyond_bound_word(10'h001,
                      "0d4c2e6c8cca4a716e0b0fd6bacfb74715729c511f93b3c30871b72ee9ea017669a3226e635768e8282c34e49d51d5bd75892a4ad8b803b61591200bee315e9d",
                      {"14292e6c8ccad1ed6e0b0fd6bacfc24715729c51", "8183b3c30871b72ee9ea017669a3226e635768e8",
                       "fab434de9d51d5bdbf892a4ad8b803b61591200b", "98755e9d990569535911cd1c2306b83855013b73"},
                      5,
                      "00002e6c8ccad1ed6e0b0fd6bacfc24715729c510000b3c30871b72ee9ea017669a3226e635768e8000034de9d51d5bdbf892a4ad8b803b61591200b00005e9d");

    // Locator longer than the bound
    beyond_bound_word(10'h001,
                      "dd67968904104ceafab86685f8eefede1194a2ea32e084e75dd9f52088ffbd3163d24ae6072f00e72a657e3d1689b64f02a0fb4572f243942bd551459cd2c74c",
                      {"0000968904104ceafab86685f8eefe4a1194a29d", "000084e75dd9f52088a7bd3163d24ae6072f00e7",
                       "00007e3d1689b64f02a0fb45728043512bd55145", "0000c74c260da61328910ca3436ffd981b8f0b8f"},
                      5,
                      "0000968904104ceafab86685f8eefe4a1194a29d000084e75dd9f52088a7bd3163d24ae6072f00e700007e3d1689b64f02a0fb45728043512bd551450000c74c");
    beyond_bound_word(10'h010,
                      "ea317cf151f4392241029f4bd0810ae3974dc302e33e3174a6e322c58ce0e39880e4d2f097a056340f686d96ce73a6543375c541abca6a9bc186b1e77c599a13",
                      {"ea317cf1510a39220000264bd0810ae3974dc302", "e33e3174a6e322c50000e39880e4d2f097ad5634",
                       "0f686d96ce7373540000c541abca6a9bc186b1e7", "55599a133678eeec00004aab366e8ecf0e447670"},
                      5,
                      "ea317cf1510a39220000264bd0810ae3974dc302e33e3174a6e322c50000e39880e4d2f097ad56340f686d96ce7373540000c541abca6a9bc186b1e755599a13");
    beyond_bound_word(10'h200,
                      "afb96782b0ce290addee1a14f14af2ce3db63e873c7cd8736a8e6deb043e13f3b358c943659a5b9ddc92d8dfdd662dcbc0bc6efa86a27aa92d63895f28eb5a70",
                      {"afb96782b0ce2940ddee1a14f14af2ce3db60000", "3c7cd8736a8e6deb043e13f30058c943659a0000",
                       "dc92d8dfdd102dcbc0bc6efa86a27aa92d630000", "28eb5a7076cd3f173cfe83a904368e49d70f0000"},
                      5,
                      "afb96782b0ce2940ddee1a14f14af2ce3db600003c7cd8736a8e6deb043e13f30058c943659a0000dc92d8dfdd102dcbc0bc6efa86a27aa92d63000028eb5a70");
    set_die_fail('0);

    set_retry_limit(2);
    read_back_all();
    check_counters();
  endtask

  // Write W of a line is taken by the media at once, and media_wr_ready stays
  // low for 30 cycles after its command. Read R of the line is offered with W
  // (offset -1), the given number of cycles after W's media command, or after
  // W's response.
  task automatic read_behind_held_write(input int offset, input bit partial, input bit after_response,
                                        inout int behind, inout int after);
    logic [29:0] line = fresh_line();
    int write_id;
    int read_id = -1;
    bit seen_behind = 1'b0;
    write_id = post_write(line, partial ? mecc_tb_random::mask() : '1);
    if (offset < 0) read_id = post_read(line);
    media_wr_ready_mode = READY_LOW;
    while (!mecc_tb_commands::cmds[write_id].write_sent) @(negedge clk);

    for (int cycle = 0; cycle < 60; cycle++) begin
      if (!after_response && cycle == offset) read_id = post_read(line);
      if (cycle == 30) media_wr_ready_mode = READY_HIGH;
      @(negedge clk);
      if (read_id >= 0 && mecc_tb_commands::cmds[read_id].accepted && !mecc_tb_commands::cmds[write_id].write_done)
        seen_behind = 1'b1;
      if (after_response && read_id < 0 && mecc_tb_commands::cmds[write_id].responded) begin
        wait_cycles(offset);
        read_id = post_read(line);
      end
    end
    wait_idle();
    check(read_id >= 0 && mecc_tb_commands::cmds[read_id].responded, $sformatf("read behind the held write of %h not answered", line));
    if (seen_behind) behind++;
    if (read_id >= 0 && mecc_tb_commands::cmds[read_id].accept_edge > mecc_tb_commands::cmds[write_id].respond_edge) after++;
  endtask

  // Same-line chain across the wrap of the tracker
  // The chain starts at entry first with a partial write whose old line is
  // held, so nothing retires, and fills entries up to last with the same line.
  // Other lines fill every entry after it, round to tail_entry, where one more
  // command of the line arrives. It must wait for the whole chain.
  task automatic wrapped_chain(input int first, input int last, input int tail_entry, input bit newest_write);
    logic [29:0] line = fresh_line();
    int probe;
    int pads;
    int held;
    int newest;
    int older;

    // Move the head to entry first
    wait_idle();
    probe = post_read(fresh_line());
    wait_idle();
    pads = (first - mecc_tb_commands::cmds[probe].tag - 1 + 128) % 64;
    for (int n = 0; n < pads; n++) void'(post_read(fresh_line()));
    wait_idle();

    held = make_write(line, mecc_tb_random::mask());
    mecc_tb_commands::cmds[held].hold = 1'b1;
    post(held);
    for (int entry = first + 1; entry <= last; entry++) begin
      case (mecc_tb_random::range(0, 2))
        0: void'(post_read(line));
        1: void'(post_write(line, '1));
        default: void'(post_write(line, mecc_tb_random::mask()));
      endcase
    end
    for (int entry = last + 1; entry < 64 + tail_entry; entry++) void'(post_read(fresh_line()));
    newest = newest_write ? post_write(line, mecc_tb_random::percent(50) ? '1 : mecc_tb_random::mask()) : post_read(line);
    void'(post_read(line));

    wait_accepted(newest);
    older = 0;
    foreach (pending[i]) begin
      if (pending[i] == newest) break;
      older++;
    end
    check(mecc_tb_commands::cmds[held].tag == first && pending[0] == held && older == 64 - first + tail_entry,
          $sformatf("chain head in entry %0d and %0d older lines, expected entry %0d and %0d",
                    mecc_tb_commands::cmds[held].tag, older, first, 64 - first + tail_entry));
    wait_cycles(40);
    release_read(held, 0);
    wait_idle();
  endtask

  // Same-line mixes, the three-entry merge case and a write behind a retried read
  task automatic run_hazards();
    logic [29:0] line_a, line_c, line_b;
    logic [29:0] pool [$];
    int p3, r1, p2, w2, rb, wb;
    regions = '{11, 900};

    // Offered before ENABLE, so they take the first three entries
    line_a = fresh_line();
    line_c = fresh_line();
    p3 = make_write(line_c, mecc_tb_random::mask());
    mecc_tb_commands::plan(p3, 0, 1, '0);
    mecc_tb_commands::cmds[p3].hold = 1'b1;
    r1 = make_read(line_a);
    mecc_tb_commands::plan(r1, 0, 1, '0);
    mecc_tb_commands::cmds[r1].hold = 1'b1;
    post(p3);
    post(r1);
    load_tables();
    ring_write(DIE_FAIL, 16'd0);
    enable_engine(2);
    wait_media_read(r1, 1);
    p2 = make_write(line_a, mecc_tb_random::mask());
    mecc_tb_commands::cmds[p2].hold = 1'b1;
    post(p2);
    wait_media_read(p3, 1);
    wait_media_read(p2, 1);
    wait_cycles(20);

    // Old lines land back to back: P3 and R1 need the corrector, P2 is clean
    media_random_order = 1'b0;
    release_read(p3, 0);
    release_read(r1, 4);
    release_read(p2, 8);
    wait_idle();
    expect_status(p3, 1);
    expect_status(r1, 1);
    expect_status(p2, 0);
    void'(post_read(line_a));
    void'(post_read(line_c));
    wait_idle();
    media_random_order = 1'b1;

    // A younger full write must not overtake an older partial write
    media_delay_min = 0;
    media_delay_max = 60;
    line_b = fresh_line();
    p2 = make_write(line_b, mecc_tb_random::mask());
    mecc_tb_commands::cmds[p2].hold = 1'b1;
    post(p2);
    w2 = post_write(line_b, '1);
    void'(post_read(line_b));
    wait_media_read(p2, 1);
    wait_cycles(60);
    check(!mecc_tb_commands::cmds[w2].write_sent, "younger full write was sent while the older partial write waited for its old line");
    release_read(p2, 0);
    wait_idle();
    void'(post_read(line_b));

    // A write behind a read that needs two retries
    line_b = fresh_line();
    rb = make_read(line_b);
    mecc_tb_commands::plan(rb, 0, 9, '0);
    mecc_tb_commands::plan(rb, 2, 0, '0);
    post(rb);
    wb = post_write(line_b, '1);
    void'(post_read(line_b));
    wait_idle();
    expect_attempts(rb, 3);
    expect_status(rb, 0);

    // Reads of a line whose write has its command taken and its beats held
    media_delay_min = 4;
    media_delay_max = 12;
    begin
      int behind = 0;
      int after = 0;
      for (int offset = -1; offset < 46; offset++) begin
        read_behind_held_write(offset, offset % 3 == 1, 1'b0, behind, after);
      end
      for (int offset = 0; offset < 4; offset++) begin
        read_behind_held_write(offset, offset == 2, 1'b1, behind, after);
      end
      $display("reads behind a held write: %0d taken while its beats waited, %0d taken after it responded", behind, after);
      check(behind >= 20 && after >= 8, "too few reads met a write with held beats");
    end

    // Chains that wrap round the tracker, most of them ending in entries 0 to 5
    media_delay_min = 2;
    media_delay_max = 16;
    wrapped_chain(5, 5, 0, 1'b0);
    wrapped_chain(1, 5, 0, 1'b0);
    wrapped_chain(2, 5, 1, 1'b1);
    wrapped_chain(3, 4, 2, 1'b1);
    wrapped_chain(4, 4, 3, 1'b0);
    wrapped_chain(4, 7, 3, 1'b0);
    wrapped_chain(9, 40, 8, 1'b1);

    // Random same-line mixes
    media_delay_min = 0;
    media_delay_max = 60;
    for (int n = 0; n < 3; n++) pool.push_back(fresh_line());
    for (int round = 0; round < 4; round++) begin
      post_mix(pool, 50, 0, 0);
      wait_cycles(mecc_tb_random::range(0, 200));
    end
    pool.push_back(line_a);
    post_mix(pool, 60, 0, 0);
    read_back_all();
  endtask

  // Partial writes over clean and corrected old lines, and a burst over landing reads
  task automatic run_partial();
    logic [29:0] lines [$];
    int reads [$];
    int burst [$];
    int id;
    regions = '{13, 800};
    firmware_setup(10'd0, 2);

    for (int n = 0; n < 24; n++) begin
      lines.push_back(fresh_line());
      void'(post_write(lines[n], '1));
    end
    wait_idle();
    foreach (lines[n]) void'(post_faulty_partial(lines[n], n % 2 == 0 ? 0 : mecc_tb_random::range(1, 8)));
    for (int n = 0; n < 8; n++) void'(post_faulty_partial(lines[n], n % 2 == 0 ? 0 : mecc_tb_random::range(1, 8)));
    wait_idle();
    foreach (lines[n]) void'(post_read(lines[n]));
    wait_idle();

    // Twelve read lines land while 48 partial writes arrive one per cycle
    for (int n = 0; n < 12; n++) begin
      id = make_read(fresh_line());
      mecc_tb_commands::cmds[id].hold = 1'b1;
      post(id);
      reads.push_back(id);
    end
    foreach (reads[n]) wait_media_read(reads[n], 1);
    for (int n = 0; n < 48; n++) begin
      id = make_write(fresh_line(), mecc_tb_random::mask());
      post(id);
      burst.push_back(id);
    end
    wait_accepted(burst[0]);
    foreach (reads[n]) release_read(reads[n], 4 * n);
    wait_idle();
    $display("48 partial writes taken over %0d cycles", mecc_tb_commands::cmds[burst[47]].accept_edge - mecc_tb_commands::cmds[burst[0]].accept_edge + 1);
    read_back_all();

    // Masks under the heaviest RR load
    // The media answers every read at once and in order, to bring old lines
    // back as early as it can. While the response port is held for 300 cycles,
    // the head reads RR again every third cycle, read lines land and partial
    // writes keep the mask queue full.
    media_delay_min = 0;
    media_delay_max = 0;
    media_random_order = 1'b0;
    host_rsp_ready_mode = READY_LOW;
    void'(post_read(fresh_line()));
    void'(post_read(fresh_line()));
    for (int n = 0; n < 62; n++) begin
      if (n % 3 == 0) void'(post_read(fresh_line()));
      else void'(post_write(fresh_line(), mecc_tb_random::mask()));
    end
    wait_cycles(300);
    check(pending.size() >= 64, $sformatf("%0d lines taken with the response port held", pending.size()));
    host_rsp_ready_mode = READY_HIGH;
    for (int n = 0; n < 120; n++) begin
      if (n % 3 == 0) void'(post_read(fresh_line()));
      else void'(post_write(fresh_line(), mecc_tb_random::mask()));
    end
    wait_idle();
    read_back_all();
  endtask

  // Random ready patterns on every output
  task automatic run_backpressure();
    logic [29:0] pool [$];
    regions = '{17, 500, 1000};
    firmware_setup(10'd0, 2);
    host_rsp_ready_mode = READY_RANDOM;
    media_cmd_ready_mode = READY_RANDOM;
    media_wr_ready_mode = READY_RANDOM;
    ring_out_ready_mode = READY_RANDOM;
    ready_percent = 55;
    for (int n = 0; n < 40; n++) pool.push_back(fresh_line());
    post_mix(pool, 400, 8, 20);
    for (int n = 0; n < 8; n++) begin
      logic [15:0] value;
      forward_some(2);
      ring_read(STATUS, value);
      ring_read(CORRECTED, value);
      wait_cycles(100);
    end
    read_back_all();
    check_counters();
    check_idle_registers();
  endtask

  // Occupancy seen over the ring while the bench knows what is in flight
  task automatic sample_occupancy();
    int seq_free;
    int seq_status;
    int low = 1000;
    int high = 0;
    logic [15:0] free_value;
    logic [15:0] status_value;
    ring_request(1'b0, FREE_ENTRIES, 16'd0, seq_free);
    ring_request(1'b0, STATUS, 16'd0, seq_status);
    while (!mecc_tb_ring::response_done[seq_status]) begin
      @(negedge clk);
      if (pending.size() < low) low = pending.size();
      if (pending.size() > high) high = pending.size();
    end
    free_value = mecc_tb_ring::response_data[seq_free];
    status_value = mecc_tb_ring::response_data[seq_status];
    check(int'(free_value) >= 64 - high - 1 && int'(free_value) <= 64 - low + 3,
          $sformatf("FREE_ENTRIES %0d while %0d to %0d lines were in flight", free_value, low, high));
    if (low >= 4) check(status_value == 16'd0, $sformatf("STATUS %h while %0d lines were in flight", status_value, low));
  endtask

  // Every register over the ring, the tables, counters and enable gating
  task automatic run_ring();
    logic [15:0] value;
    logic [29:0] pool [$];
    logic [29:0] hot [$];
    int probe;
    int saturate_region;
    int in_flight;
    regions = '{21, 333};
    ring_out_ready_mode = READY_RANDOM;
    ready_percent = 50;

    // Reset values and unlisted addresses
    expect_register(CTRL, 16'h0004, "CTRL at reset");
    expect_register(DIE_FAIL, 16'h0000, "DIE_FAIL at reset");
    expect_register(STATUS, 16'h0001, "STATUS at reset");
    expect_register(FREE_ENTRIES, 16'd64, "FREE_ENTRIES at reset");
    expect_register(CORRECTED, 16'h0000, "CORRECTED at reset");
    expect_register(UNCORRECTABLE, 16'h0000, "UNCORRECTABLE at reset");
    expect_register(MAP_INDEX, 16'h0000, "MAP_INDEX at reset");
    expect_register(WEAR_INDEX, 16'h0000, "WEAR_INDEX at reset");
    for (int address = 0; address < 64; address++) begin
      if (address <= 5 || (address >= 8 && address <= 11)) continue;
      if (address % 4 == 2) ring_write(6'(address), 16'hffff);
      expect_register(6'(address), 16'h0000, $sformatf("unlisted address %h", address));
    end

    // Fields, read-only registers and reserved bits; a read is offered all along
    probe = post_read({10'd21, 20'h1234});
    used_lines[{10'd21, 20'h1234}] = 1'b1;
    ring_write(CTRL, 16'hfffe);
    expect_register(CTRL, 16'h000e, "CTRL after writing ffff but ENABLE");
    ring_write(CTRL, 16'h0004);
    ring_write(DIE_FAIL, 16'hffff);
    expect_register(DIE_FAIL, 16'h03ff, "DIE_FAIL after writing ffff");
    ring_write(DIE_FAIL, 16'h0000);
    ring_write(STATUS, 16'h0000);
    expect_register(STATUS, 16'h0001, "STATUS after a write");
    ring_write(FREE_ENTRIES, 16'h0000);
    expect_register(FREE_ENTRIES, 16'd64, "FREE_ENTRIES after a write");
    ring_write(MAP_INDEX, 16'hffff);
    expect_register(MAP_INDEX, 16'h03ff, "MAP_INDEX after writing ffff");
    ring_write(WEAR_INDEX, 16'hffff);
    expect_register(WEAR_INDEX, 16'h03ff, "WEAR_INDEX after writing ffff");
    check(!mecc_tb_commands::cmds[probe].accepted, "command taken while ENABLE was clear");

    // Table entries at neighbouring indices keep their own values
    ring_write(MAP_INDEX, 16'd5);
    ring_write(MAP_DATA, 16'habcd);
    ring_write(MAP_INDEX, 16'd6);
    ring_write(MAP_DATA, 16'h1234);
    ring_write(MAP_INDEX, 16'd5);
    expect_register(MAP_DATA, 16'habcd, "MAP entry 5");
    ring_write(MAP_INDEX, 16'd6);
    expect_register(MAP_DATA, 16'h1234, "MAP entry 6");
    ring_write(WEAR_INDEX, 16'd1000);
    ring_write(WEAR_DATA, 16'h5a5a);
    ring_write(WEAR_INDEX, 16'd1001);
    ring_write(WEAR_DATA, 16'ha5a5);
    ring_write(WEAR_INDEX, 16'd1000);
    expect_register(WEAR_DATA, 16'h5a5a, "WEAR entry 1000");
    ring_write(WEAR_INDEX, 16'd1001);
    expect_register(WEAR_DATA, 16'ha5a5, "WEAR entry 1001");

    // Load and read back the tables, with one region close to saturation
    load_tables();
    foreach (regions[i]) begin
      ring_write(MAP_INDEX, 16'(regions[i]));
      expect_register(MAP_DATA, {6'(i * 11 + 1), mecc_tb_commands::map_target(10'(regions[i]))}, $sformatf("MAP entry %0d", regions[i]));
    end
    saturate_region = int'(mecc_tb_commands::map_target(10'(regions[1])));
    ring_write(WEAR_INDEX, 16'(saturate_region));
    ring_write(WEAR_DATA, 16'hfffd);
    wear_expected[saturate_region] = 'hfffd;
    ring_write(DIE_FAIL, 16'h0000);
    check(!mecc_tb_commands::cmds[probe].accepted, "command taken before ENABLE");
    enable_engine(2);

    // Traffic with faults while the ring reads status and forwards packets
    for (int n = 0; n < 30; n++) pool.push_back(fresh_line());
    for (int n = 0; n < 4; n++) hot.push_back({10'(regions[1]), 20'(mecc_tb_random::next())});
    foreach (hot[i]) used_lines[hot[i]] = 1'b1;
    post_mix(pool, 250, 8, 25);
    foreach (hot[i]) void'(post_write(hot[i], '1));
    for (int n = 0; n < 4; n++) void'(post_faulty_read(fresh_line(), 9, '0));
    for (int n = 0; n < 6; n++) begin
      sample_occupancy();
      forward_some(2);
      ring_read(CORRECTED, value);
    end

    // Two requests back to back, with forwarded packets around them
    begin
      int first;
      int second;
      forward_some(1);
      ring_request(1'b0, CTRL, 16'd0, first);
      forward_some(1);
      ring_request(1'b0, DIE_FAIL, 16'd0, second);
      forward_some(1);
      ring_wait(second, value);
      check(mecc_tb_ring::response_data[first] == 16'h0005, $sformatf("CTRL reads %h during traffic", mecc_tb_ring::response_data[first]));
      check(value == 16'h0000, "DIE_FAIL changed during traffic");
    end
    check_wear();
    check_counters();
    clear_counters();

    // Clearing ENABLE stops new commands, and lines in flight still finish
    post_mix(pool, 150, 4, 20);
    while (host_queue.size() > 100) @(negedge clk);
    disable_engine();
    in_flight = pending.size();
    while (pending.size() > 0) @(negedge clk);
    wait_cycles(100);
    check(host_queue.size() > 0, "no command left to test ENABLE clear");
    $display("ENABLE cleared with %0d lines in flight and %0d offered", in_flight, host_queue.size());
    enable_engine(2);
    wait_idle();
    check_wear();
    check_counters();
    check_idle_registers();
  endtask

  // Firmware writes CTRL (ENABLE and RETRY_LIMIT 5), and rst_n falls delay
  // cycles after the write's data flit is taken. If host_cmd_ready rose
  // before the reset took effect, the core had carried out the write and
  // raised its acknowledge, so the write must not be made again after the
  // reset. Otherwise it may also be carried out once after the reset.
  task automatic reset_across_enable(input int delay, output bit done_before, inout int window);
    int seq;
    logic [15:0] value;
    bit ready_after = 1'b0;
    enable_unknown = 1'b1;
    ready_high_edges.delete();
    ready_watch = 1'b1;
    ring_request(1'b1, CTRL, 16'h000b, seq);
    while (!mecc_tb_ring::request_sent[seq]) @(negedge clk);
    wait_cycles(delay);
    core_reset_pulse(8);
    ring_wait(seq, value);
    ring_read(CTRL, value);
    wait_cycles(20);
    ready_watch = 1'b0;

    done_before = 1'b0;
    foreach (ready_high_edges[i]) begin
      if (ready_high_edges[i] <= reset_edge + 3) done_before = 1'b1;
      else ready_after = 1'b1;
    end
    if (done_before) begin
      check(value == 16'h0004, $sformatf("CTRL reads %h after a core reset %0d cycles after the write of ENABLE had been carried out",
                                         value, delay));
      check(!ready_after, $sformatf("host_cmd_ready high after a core reset that cleared ENABLE (delay %0d)", delay));

      // The node sees core_ack three ring edges before the bench sees the response header
      if (response_header_time[seq] - 30.0 > reset_effect_time) window++;
    end else begin
      check(value == 16'h0004 || value == 16'h000b, $sformatf("CTRL reads %h after a core reset met the write of ENABLE", value));
      check(ready_after == value[0], $sformatf("host_cmd_ready %s after a core reset while CTRL reads %h",
                                               ready_after ? "rose" : "stayed low", value));
    end
    if (value[0]) disable_engine();
    enable_allowed = 1'b0;
    enable_unknown = 1'b0;
  endtask

  // A MAP_DATA write to a nonzero region, cut by a core reset delay cycles
  // after its data flit while reads are being issued. With started set, the
  // core took the request before the reset, so the write must land at the
  // index it was given. Otherwise it may instead be carried out after the
  // reset at index 0.
  task automatic reset_across_map_write(input int delay, input bit started, input logic [15:0] entry_zero,
                                        input logic [29:0] pool [$], inout int waited);
    logic [9:0] index;
    logic [15:0] old_value = 16'(mecc_tb_random::next());
    logic [15:0] new_value = 16'(mecc_tb_random::next());
    logic [15:0] value;
    logic [15:0] zero_value;
    int seq;
    bit in_use;
    do begin
      index = 10'(mecc_tb_random::range(1, 1023));
      in_use = 1'b0;
      foreach (regions[i]) if (int'(index) == regions[i]) in_use = 1'b1;
    end while (in_use);
    ring_write(MAP_INDEX, {6'd0, index});
    ring_write(MAP_DATA, old_value);
    enable_engine(2);

    ring_request(1'b1, MAP_DATA, new_value, seq);
    while (!mecc_tb_ring::request_sent[seq]) @(negedge clk);
    for (int n = 0; n < 40; n++) void'(post_read(pool[n % pool.size()]));
    wait_cycles(delay);
    core_reset_pulse(40);
    ring_wait(seq, value);

    // An access finished before the reset is seen by the node long before rst_n rises
    if (started && response_header_time[seq] - 30.0 > reset_release_time) waited++;

    expect_register(MAP_INDEX, 16'h0000, "MAP_INDEX after a core reset cut a MAP_DATA write");
    ring_write(MAP_INDEX, {6'd0, index});
    ring_read(MAP_DATA, value);
    ring_write(MAP_INDEX, 16'h0000);
    ring_read(MAP_DATA, zero_value);
    if (started) begin
      check(value == new_value && zero_value == entry_zero,
            $sformatf("MAP[%0d] %h (wrote %h) and MAP[0] %h (was %h) after a core reset %0d cycles into the write",
                      index, value, new_value, zero_value, entry_zero, delay));
    end else begin
      check((value == new_value && zero_value == entry_zero) || (value == old_value && zero_value == new_value),
            $sformatf("MAP[%0d] %h (was %h, wrote %h) and MAP[0] %h (was %h) after a core reset %0d cycles into the write",
                      index, value, old_value, new_value, zero_value, entry_zero, delay));
    end
    if (zero_value != entry_zero) ring_write(MAP_DATA, entry_zero);
  endtask

  // A core reset while the encoder holds two full writes. media_wr_ready is
  // held low, so the first line keeps its beats and its parity, and the
  // second absorbs up to its last step and waits there for that parity to
  // leave. Lines written after the reset must be codewords again, which the
  // bench checks on every media write.
  task automatic reset_in_absorb();
    int first;
    int second;
    int after [8];
    int held = 0;
    wait_idle();
    media_wr_ready_mode = READY_LOW;
    first = post_write(fresh_line(), '1);
    second = post_write(fresh_line(), '1);
    while (!mecc_tb_commands::cmds[second].write_sent) @(negedge clk);
    while (held < 40) begin
      @(negedge clk);
      held = media_wr_valid ? held + 1 : 0;
    end
    check(!mecc_tb_commands::cmds[first].write_done && !mecc_tb_commands::cmds[second].write_done,
          "a write finished while media_wr_ready was held low");
    core_reset_pulse(8);
    media_wr_ready_mode = READY_HIGH;
    enable_engine(2);
    for (int n = 0; n < 8; n++) after[n] = post_write(fresh_line(), n % 2 == 0 ? '1 : mecc_tb_random::mask());
    wait_idle();
    foreach (after[n]) check(mecc_tb_commands::cmds[after[n]].write_done, $sformatf("write %0d after a reset in an absorb not written", n));
  endtask

  // rst_n alone in mid-traffic
  task automatic run_core_reset();
    logic [29:0] pool [$];
    logic [15:0] value;
    int early;
    int during;
    int after;
    int offered;
    regions = '{25, 444, 999};
    firmware_setup(10'b00000_10000, 5);
    for (int n = 0; n < 24; n++) pool.push_back(fresh_line());

    for (int pass = 0; pass < 2; pass++) begin
      post_mix(pool, 300, 4, 20);
      wait_cycles(pass == 0 ? 400 : mecc_tb_random::range(150, 600));
      check(pending.size() > 0, "no line in flight when the core reset came");
      $display("core reset with %0d lines in flight, %0d media reads and %0d media writes open",
               pending.size(), read_ids.size() + (burst_active ? 1 : 0), write_ids.size());

      // A ring read on its way when the reset comes, one during it, one right after
      ring_request(1'b0, CTRL, 16'd0, early);
      fork
        core_reset_pulse(60);
        begin
          wait_cycles(4);
          ring_request(1'b0, CTRL, 16'd0, during);
          forward_some(1);
        end
      join
      ring_request(1'b0, CTRL, 16'd0, after);
      offered = post_read(pool[0]);
      ring_wait(early, value);
      check(value == 16'h0004 || value == (pass == 0 ? 16'h000b : 16'h0007),
            $sformatf("CTRL read across the core reset gives %h", value));
      ring_wait(during, value);
      check(value == 16'h0004, $sformatf("CTRL read during the core reset gives %h", value));
      ring_wait(after, value);
      check(value == 16'h0004, $sformatf("CTRL read after the core reset gives %h", value));
      expect_register(DIE_FAIL, 16'h0000, "DIE_FAIL after core reset");
      expect_register(MAP_INDEX, 16'h0000, "MAP_INDEX after core reset");
      expect_register(WEAR_INDEX, 16'h0000, "WEAR_INDEX after core reset");
      expect_register(CORRECTED, 16'h0000, "CORRECTED after core reset");
      expect_register(UNCORRECTABLE, 16'h0000, "UNCORRECTABLE after core reset");
      expect_register(FREE_ENTRIES, 16'd64, "FREE_ENTRIES after core reset");
      expect_register(STATUS, 16'h0001, "STATUS after core reset");
      foreach (regions[i]) begin
        ring_write(MAP_INDEX, 16'(regions[i]));
        expect_register(MAP_DATA, {6'(i * 11 + 1), mecc_tb_commands::map_target(10'(regions[i]))}, "MAP entry after core reset");
      end
      wait_cycles(100);
      check(!mecc_tb_commands::cmds[offered].accepted, "command taken after core reset before ENABLE");

      ring_write(DIE_FAIL, 16'h0010);
      enable_engine(pass == 0 ? 3 : 5);
      post_mix(pool, 100, 4, 20);
      wait_idle();
      check_counters();
    end

    // Register writes cut by a core reset, swept over the crossing
    begin
      logic [15:0] entry_zero = 16'(mecc_tb_random::next());
      bit started;
      int window = 0;
      int waited = 0;
      int first_started = -1;
      wait_idle();
      ring_write(MAP_INDEX, 16'h0000);
      ring_write(MAP_DATA, entry_zero);
      disable_engine();
      for (int delay = RESET_SWEEP_FIRST; delay <= RESET_SWEEP_LAST; delay++) begin
        reset_across_enable(delay, started, window);
        if (started && first_started < 0) first_started = delay;
        reset_across_map_write(delay, started, entry_zero, pool, waited);
      end
      $display("core reset across a register write: carried out before the reset from delay %0d, %0d resets between core_ack and the node seeing it",
               first_started, window);
      $display("core reset across a MAP_DATA write: %0d resets while it waited for the remap", waited);
      check(first_started > RESET_SWEEP_FIRST, "the reset sweep starts too late to meet a register write before the core takes it");
      check(window > 0, "no core reset fell between core_ack and the node seeing it");
      check(waited > 0, "no core reset fell while a MAP_DATA write waited for the remap");
      enable_engine(2);
    end

    // In test mode rst_n reaches the core without its synchronizer
    post_mix(pool, 100, 0, 0);
    wait_cycles(150);
    test_mode = 1'b1;
    core_reset_pulse(6);
    @(negedge clk);
    test_mode = 1'b0;
    expect_register(CTRL, 16'h0004, "CTRL after a core reset in test mode");
    expect_register(FREE_ENTRIES, 16'd64, "FREE_ENTRIES after a core reset in test mode");
    enable_engine(2);
    ring_write(DIE_FAIL, 16'h0000);
    reset_in_absorb();
    read_back_all();
  endtask

  // ring_rst_n alone in mid-traffic
  task automatic run_ring_reset();
    logic [29:0] pool [$];
    logic [15:0] value;
    int seq;
    int after;
    logic [15:0] previous;
    regions = '{27, 555};
    firmware_setup(10'b00010_00000, 3);
    ring_write(MAP_INDEX, 16'h0155);
    ring_write(WEAR_INDEX, 16'h0066);
    for (int n = 0; n < 30; n++) pool.push_back(fresh_line());
    post_mix(pool, 500, 4, 20);
    wait_cycles(200);

    // The header of a write is taken and its data flit never comes
    mecc_tb_ring::tx_budget = 1;
    ring_request(1'b1, MAP_INDEX, 16'h02aa, seq);
    while (mecc_tb_ring::tx_budget != 0) @(negedge ring_clk);
    repeat (3) @(negedge ring_clk);
    ring_reset_pulse(4);
    ring_request(1'b0, MAP_INDEX, 16'd0, after);
    ring_wait(after, value);
    check(value == 16'h0155, $sformatf("MAP_INDEX %h after a write cut off by ring reset", value));

    // The reset lands while a write is on its way to the core
    previous = 16'h0066;
    for (int delay = 0; delay < 4; delay++) begin
      ring_request(1'b1, WEAR_INDEX, 16'(16'h0100 + delay), seq);
      while (!mecc_tb_ring::request_sent[seq]) @(negedge ring_clk);
      repeat (delay) @(negedge ring_clk);
      ring_reset_pulse(3);
      ring_request(1'b0, WEAR_INDEX, 16'd0, after);
      ring_wait(after, value);
      check(value == 16'(256 + delay) || value == previous, $sformatf("WEAR_INDEX %h after a write met a ring reset", value));
      previous = value;
      $display("ring reset %0d cycles after a write: WEAR_INDEX reads %h", delay, value);
    end

    // The reset lands between the two flits of a response
    ring_out_ready_mode = READY_LOW;
    ring_request(1'b0, CTRL, 16'd0, seq);
    repeat (60) @(negedge ring_clk);
    ring_out_ready_mode = READY_HIGH;
    while (!rx_have_header) @(negedge ring_clk);
    ring_out_ready_mode = READY_LOW;
    repeat (2) @(negedge ring_clk);
    ring_reset_pulse(4);
    ring_out_ready_mode = READY_HIGH;
    ring_request(1'b0, CTRL, 16'd0, after);
    ring_wait(after, value);
    check(value == 16'h0007, $sformatf("CTRL %h after ring reset", value));

    // The reset lands with forwarded packets inside the node
    forward_some(3);
    repeat (3) @(negedge ring_clk);
    ring_reset_pulse(4);
    expect_register(CTRL, 16'h0007, "CTRL after ring resets");
    expect_register(DIE_FAIL, 16'h0040, "DIE_FAIL after ring resets");

    // Streaming media writes hold a WEAR_DATA write off the WEAR port, and a
    // ring reset drops it. Physical region 5 carries no traffic in this run.
    begin
      int carried = 0;
      for (int delay = 0; delay < 4; delay++) begin
        logic [15:0] old_value = 16'(mecc_tb_random::next());
        logic [15:0] new_value = 16'(mecc_tb_random::next());
        wait_idle();
        ring_write(WEAR_INDEX, 16'd5);
        ring_write(WEAR_DATA, old_value);
        begin
          int stream_start = media_writes_total;
          for (int n = 0; n < 80; n++) void'(post_write(fresh_line(), '1));
          while (media_writes_total < stream_start + 8) @(negedge clk);
        end
        ring_request(1'b1, WEAR_DATA, new_value, seq);
        while (!mecc_tb_ring::request_sent[seq]) @(negedge ring_clk);
        repeat (delay) @(negedge ring_clk);
        ring_reset_pulse(3);
        ring_request(1'b0, WEAR_INDEX, 16'd0, after);
        ring_wait(after, value);
        check(value == 16'h0005, $sformatf("WEAR_INDEX reads %h after a ring reset cut a WEAR_DATA write", value));
        wait_idle();
        ring_write(WEAR_INDEX, 16'd5);
        ring_read(WEAR_DATA, value);
        check(value == new_value || value == old_value,
              $sformatf("WEAR[5] %h after a ring reset cut its write of %h (was %h)", value, new_value, old_value));
        if (value == new_value) carried++;
      end
      $display("WEAR_DATA writes cut by a ring reset: %0d of 4 carried out", carried);
    end

    // In test mode ring_rst_n reaches the node without its synchronizer
    forward_some(2);
    test_mode = 1'b1;
    ring_reset_pulse(2);
    @(negedge ring_clk);
    test_mode = 1'b0;
    expect_register(CTRL, 16'h0007, "CTRL after a ring reset in test mode");
    wait_idle();
    check_counters();
    read_back_all();
  endtask

  // Clean read latency among partial writes
  task automatic run_latency();
    int id;
    regions = '{29, 666};
    firmware_setup(10'd0, 2);
    latency_enforced = 1'b1;
    for (int n = 0; n < 160; n++) begin
      if (mecc_tb_random::percent(50)) void'(post_read(fresh_line()));
      else void'(post_write(fresh_line(), mecc_tb_random::mask()));
    end
    wait_idle();

    // Each read is offered ahead of a few partial writes, whose landings, masks and merges meet its own
    for (int n = 0; n < 80; n++) begin
      id = post_read(fresh_line());
      for (int k = mecc_tb_random::range(1, 4); k > 0; k--) void'(post_write(fresh_line(), mecc_tb_random::mask()));
      while (!mecc_tb_commands::cmds[id].responded) @(negedge clk);
      wait_cycles(mecc_tb_random::range(0, 16));
    end
    wait_idle();
    check(latency_samples > 0, "no clean read line was the oldest in flight when it landed");
    $display("clean read latency among partial writes: %0d cycles at most over %0d lines", max_clean_latency, latency_samples);
  endtask

  // A full tracker of same-line traffic under media command back-pressure
  task automatic run_full();
    logic [29:0] pool [$];
    logic [29:0] line;
    int first;
    int accepted;
    int stable;
    int id;
    regions = '{31, 777};
    firmware_setup(10'd0, 2);
    wait_idle();

    line = fresh_line();
    pool.push_back(line);
    media_cmd_ready_mode = READY_LOW;
    first = mecc_tb_commands::count;
    post_mix(pool, 100, 0, 0);
    accepted = 0;
    stable = 0;
    while (stable < 100) begin
      @(negedge clk);
      if (pending.size() == accepted) stable++;
      else stable = 0;
      accepted = pending.size();
    end
    $display("tracker holds %0d lines with media commands stalled", accepted);
    check(accepted >= 64 && accepted <= 66, $sformatf("%0d lines taken with the media command port stalled", accepted));
    expect_register(FREE_ENTRIES, 16'd0, "FREE_ENTRIES when full");
    expect_register(STATUS, 16'h0000, "STATUS when full");
    ready_percent = 30;
    media_cmd_ready_mode = READY_RANDOM;
    wait_idle();

    // Two lines with dropped partial writes, the ports at full rate
    media_cmd_ready_mode = READY_HIGH;
    pool.push_back(fresh_line());
    for (int n = 0; n < 200; n++) begin
      line = pool[mecc_tb_random::range(0, 1)];
      case (mecc_tb_random::range(0, 9))
        0: begin
          id = make_write(line, mecc_tb_random::mask());
          mecc_tb_commands::plan(id, 0, 9, '0);
        end
        1, 2, 3: id = make_read(line);
        4, 5, 6: id = make_write(line, '1);
        default: id = make_write(line, mecc_tb_random::mask());
      endcase
      post(id);
    end
    wait_idle();
    ready_percent = 30;
    media_cmd_ready_mode = READY_RANDOM;
    post_mix(pool, 150, 0, 0);
    read_back_all();
  endtask

  // Clocks
  real    period_ns = 1.111;
  longint clk_high_ps;
  longint clk_low_ps;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = longint'(period_ns * 500.0);
    clk_low_ps = longint'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #(3.3ns);
    forever begin
      #(5ns) ring_clk = 1'b1;
      #(5ns) ring_clk = 1'b0;
    end
  end

  initial begin : main
    int seed = 1;
    for (int t = 0; t < 64; t++) begin
      tag_busy[t] = 1'b0;
      tag_owner[t] = -1;
    end
    mecc_tb_code::build();
    mecc_tb_ring::node_id = NODE_ID;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    mecc_tb_random::seed(seed);
    $display("mecc_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    self_test();

    // Power-up reset of both domains
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload":    run_workload();
      "errors":      run_errors();
      "dies":        run_dies();
      "retry":       run_retry();
      "hazards":     run_hazards();
      "partial":     run_partial();
      "backpressure": run_backpressure();
      "ring":        run_ring();
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "latency":     run_latency();
      "full":        run_full();
      default:       check(1'b0, $sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    check(host_queue.size() == 0 && pending.size() == 0, "commands left at the end of the run");
    $display("commands %0d, responses %0d, media reads %0d, media writes %0d, cycles %0d",
             mecc_tb_commands::count, responses_taken, media_reads_total, media_writes_total, edge_count);
    finish_run();
  end

endmodule
