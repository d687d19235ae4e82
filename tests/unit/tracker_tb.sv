`timescale 1ns/1ps

// Tracker bench with stand-ins for the host interface, line store, remap and
// media, syndrome unit, decoder and encoder
module tracker_tb;

  // Inputs of the tracker are set with non-blocking assignments, from the
  // initial block too, so that the tracker never samples one mid-update
  /* verilator lint_off INITIALDLY */

  localparam int ENTRIES = 64;

  localparam int READ = 0;
  localparam int FULL = 1;
  localparam int PARTIAL = 2;

  localparam int LAND_RANDOM = -1;
  localparam int LAND_CLEAN = 0;
  localparam int LAND_DIRTY = 1;
  localparam int LAND_FAIL = 2;

  localparam int DECODE_RANDOM = -1;
  localparam int DECODE_FAIL = 0;
  localparam int DECODE_OK = 1;

  localparam int WORD_NONE = 0;
  localparam int WORD_DATA = 1;
  localparam int WORD_MASK = 2;
  localparam int WORD_JUNK = 3;

  localparam int STATUS_CLEAN = 0;
  localparam int STATUS_CORRECTED = 1;
  localparam int STATUS_UNCORRECTABLE = 2;

  logic clk = 1'b0;
  always #1 clk = !clk;

  // Tracker ports
  logic        reset;
  logic [2:0]  retry_limit;
  logic [6:0]  free_count;
  logic        idle;
  logic        event_corrected;
  logic        event_uncorrectable;
  logic        cmd_valid;
  logic        cmd_write;
  logic        cmd_partial;
  logic [29:0] cmd_addr;
  logic [63:0] cmd_wmask;
  logic        cmd_accept;
  logic [5:0]  cmd_entry;
  logic        cmd_open_next;
  logic        rsp_load;
  logic        rsp_load_write;
  logic [1:0]  rsp_load_status;
  logic        rsp_taken;
  logic        rr_head_valid;
  logic [5:0]  rr_head_entry;
  logic        rr_head_grant;
  logic        rr_mask_valid;
  logic [5:0]  rr_mask_entry;
  logic [63:0] rr_mask_data;
  logic        rr_mask_grant;
  logic        issue_valid;
  logic        issue_write;
  logic [5:0]  issue_entry;
  logic [29:0] issue_addr;
  logic        issue_ready;
  logic        enc_start;
  logic [5:0]  enc_entry;
  logic        enc_partial;
  logic        enc_ready;
  logic        enc_done;
  logic [5:0]  enc_done_entry;
  logic [5:0]  lookup_tag;
  logic        lookup_is_read;
  logic        report_valid;
  logic [5:0]  report_entry;
  logic        report_clean;
  logic        report_fail;
  logic        dec_done;
  logic [5:0]  dec_entry;
  logic        dec_ok;

  mecc_tracker dut (.*);

  // Knobs, set by each case
  int  send_percent;
  int  issue_percent;
  int  rsp_percent;
  int  wr_ready_percent;
  int  clean_percent;
  int  fail_percent;
  int  decode_ok_percent;
  int  media_delay_min;
  int  media_delay_max;
  int  decode_delay_min;
  int  decode_delay_max;
  bit  host_pause;
  bit  rr_busy;

  // Loop bounds are variables rather than constants, so that Verilator does
  // not unroll the bench's loops, which more than doubles the build time
  int  table_size = ENTRIES;
  int  burst_reads = 12;
  int  burst_partials = 48;
  int  gap_runs = 30;
  int  rate_reads = 8;
  int  reset_commands = 200;

  int  errors;
  int  cycle;
  int  last_progress;
  int  lost;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Commands, by id
  int next_id;
  int host_queue[$];
  int command_kind[int];
  int command_line[int];
  int command_value[int];
  int land_plan[int];
  int land_plan_again[int];
  int decode_plan[int];
  int decode_plan_again[int];
  int delay_plan[int];

  // What happened to each command, by id
  int entry_of[int];
  int sequence_of[int];
  int attempts[int];
  int status_of[int];
  bit read_sent[int];
  bit read_done[int];
  bit write_started[int];
  bit write_sent[int];
  bit dropped[int];
  bit mask_written[int];
  int accept_cycle[int];
  int retire_cycle[int];
  int write_start_cycle[int];
  int write_sent_cycle[int];
  int read_done_cycle[int];
  int mask_cycle[int];
  int last_beat_cycle[int];
  int response_cycle[int];
  int responded[$];

  // Entry table as the bench sees it
  bit shadow_valid[ENTRIES];
  int shadow_id[ENTRIES];
  int shadow_count;
  int next_sequence;
  int expected[$];
  int taken_id;
  int masks_queued;

  // Host memory, media array, line buffers
  int reference[int];
  int media[int];
  int rr_word[ENTRIES];
  int rr_value[ENTRIES];
  int raw_value[ENTRIES];
  bit raw_good[ENTRIES];

  function automatic int memory_value(input int line, input bit from_media);
    if (from_media) begin
      return media.exists(line) ? media[line] : 0;
    end
    return reference.exists(line) ? reference[line] : 0;
  endfunction

  function automatic int merged(input int old_value, input int id);
    return old_value * 3 + id + 1;
  endfunction

  function automatic int add_command(input int kind, input int line);
    int id;
    id = next_id;
    next_id++;
    command_kind[id] = kind;
    command_line[id] = line;
    command_value[id] = 100000 + id;
    host_queue.push_back(id);
    return id;
  endfunction

  function automatic bit older_same_line(input int other, input int id);
    return sequence_of[other] < sequence_of[id] && command_line[other] == command_line[id];
  endfunction

  // Same-line rules, checked against every older entry rather than the chain
  task automatic check_read_rule(input int id);
    for (int entry = 0; entry < table_size; entry++) begin
      int other;
      if (!shadow_valid[entry]) continue;
      other = shadow_id[entry];
      if (other == id || !older_same_line(other, id)) continue;
      if (command_kind[other] != READ && !write_sent[other] && !dropped[other]) begin
        fail($sformatf("read of command %0d issued before older write %0d was sent", id, other));
      end
    end
  endtask

  task automatic check_write_rule(input int id);
    for (int entry = 0; entry < table_size; entry++) begin
      int other;
      if (!shadow_valid[entry]) continue;
      other = shadow_id[entry];
      if (other == id || !older_same_line(other, id)) continue;
      if (command_kind[other] != READ && !write_sent[other] && !dropped[other]) begin
        fail($sformatf("write %0d started before older write %0d was sent", id, other));
      end
      if (command_kind[other] != FULL && !read_done[other]) begin
        fail($sformatf("write %0d started before older read %0d was done", id, other));
      end
    end
  endtask

  function automatic bit pick(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic int between(input int low, input int high);
    return int'($urandom_range(high, low));
  endfunction

  // Host interface stand-in
  bit host_ready;
  bit host_rsp_valid;
  bit host_rsp_ready;
  int held_id = -1;

  // Read return: beats on the port, fold, landing, report
  bit pending[ENTRIES];
  int pending_value[ENTRIES];
  int pending_at[ENTRIES];
  bit port_active;
  int port_tag;
  int port_beat;
  int port_value;
  bit fold_valid;
  int fold_tag;
  int fold_value;
  bit land_valid;
  int land_value;
  bit rr_land;

  // Decoder stand-in
  int dirty_queue[$];
  bit decoder_busy;
  int decoder_tag;
  int decoder_timer;
  bit decoder_result;
  bit correct_request;

  // Encoder stand-in: merge and absorb, then beats
  bit merge_busy;
  int merge_tag;
  bit merge_request;
  int merge_timer;
  int merge_value;
  bit beat_busy;
  int beat_tag;
  int beat_count;
  int beat_value;
  bit wr_ready;

  // Head read data, two cycles after the grant
  bit head_pipe_valid[2];
  int head_pipe_word[2];
  int head_pipe_value[2];

  // Retirement cycles still owed an event pulse
  int corrected_due[$];
  int uncorrectable_due[$];

  // Line store arbitration: landing, head read, mask, correction, merge
  assign rr_land = land_valid && lookup_is_read;
  assign rr_head_grant = rr_head_valid && !rr_land;
  assign rr_mask_grant = rr_mask_valid && !rr_land && !rr_head_valid && !rr_busy;

  assign enc_ready = !merge_busy;
  assign enc_done = beat_busy && wr_ready && beat_count == 3;
  assign enc_done_entry = 6'(beat_tag);

  // Final read outcome, shared by the report and the decoder
  task automatic finish_read(input int id, input int status);
    read_done[id] = 1;
    read_done_cycle[id] = cycle;
    status_of[id] = status;
    if (status == STATUS_UNCORRECTABLE && command_kind[id] == PARTIAL) begin
      dropped[id] = 1;
    end
  endtask

  task automatic clear_standins();
    host_ready = 0;
    host_rsp_valid = 0;
    held_id = -1;
    cmd_valid <= 1'b0;
    cmd_write <= 1'b0;
    cmd_partial <= 1'b0;
    cmd_addr <= '0;
    cmd_wmask <= '0;
    rsp_taken <= 1'b0;
    issue_ready <= 1'b0;
    lookup_tag <= '0;
    report_valid <= 1'b0;
    report_entry <= '0;
    report_clean <= 1'b0;
    report_fail <= 1'b0;
    dec_done <= 1'b0;
    dec_entry <= '0;
    dec_ok <= 1'b0;
    wr_ready <= 1'b0;
    for (int entry = 0; entry < table_size; entry++) begin
      shadow_valid[entry] = 0;
      pending[entry] = 0;
      rr_word[entry] = WORD_NONE;
      raw_good[entry] = 0;
    end
    shadow_count = 0;
    expected.delete();
    host_queue.delete();
    dirty_queue.delete();
    taken_id = -1;
    masks_queued = 0;
    port_active = 0;
    fold_valid = 0;
    land_valid <= 1'b0;
    decoder_busy = 0;
    correct_request = 0;
    merge_busy <= 1'b0;
    merge_request = 0;
    beat_busy <= 1'b0;
    head_pipe_valid[0] = 0;
    head_pipe_valid[1] = 0;
    corrected_due.delete();
    uncorrectable_due.delete();
    media.delete();
    reference.delete();
  endtask

  always @(posedge clk) begin
    if (reset) begin
      lost += expected.size() + host_queue.size() + (held_id >= 0 ? 1 : 0);
      clear_standins();
    end else begin
      int id;
      int entry;
      bit cmd_stays;
      bit transfer;
      bit open;
      bit correct_grant;
      bit merge_grant;
      int candidates[$];
      int head_word;
      int head_value;

      correct_grant = correct_request && !rr_land && !rr_head_valid && !rr_mask_valid && !rr_busy;
      merge_grant = merge_request && !rr_land && !rr_head_valid && !rr_mask_valid
                    && !correct_request && !rr_busy;

      // Checks against the bench's own table
      if (int'(free_count) != ENTRIES - shadow_count) begin
        fail($sformatf("free_count %0d with %0d entries in use", free_count, shadow_count));
      end
      if (idle != (shadow_count == 0)) begin
        fail("idle does not match the entries in use");
      end

      // Retirement, in the cycle after the response was taken. It is handled
      // before this cycle's load, which may be the next head's.
      if (rsp_taken) begin
        id = taken_id;
        entry = entry_of[id];
        if (!shadow_valid[entry] || shadow_id[entry] != id) begin
          fail($sformatf("retire of command %0d", id));
        end
        shadow_valid[entry] = 0;
        shadow_count--;
        retire_cycle[id] = cycle;
        last_progress = cycle;
        if (command_kind[id] != FULL && !dropped[id] && status_of[id] == STATUS_CORRECTED) begin
          corrected_due.push_back(cycle);
        end
        if (dropped[id] || (command_kind[id] == READ && status_of[id] == STATUS_UNCORRECTABLE)) begin
          uncorrectable_due.push_back(cycle);
        end
        rr_word[entry] = WORD_NONE;
      end

      // An event pulse comes in the cycle of the retirement or the next
      if (event_corrected) begin
        if (corrected_due.size() == 0) begin
          fail("event_corrected without a corrected line retiring");
        end else begin
          void'(corrected_due.pop_front());
        end
      end
      if (event_uncorrectable) begin
        if (uncorrectable_due.size() == 0) begin
          fail("event_uncorrectable without an uncorrectable line retiring");
        end else begin
          void'(uncorrectable_due.pop_front());
        end
      end
      if ((corrected_due.size() != 0 && cycle - corrected_due[0] > 1)
          || (uncorrectable_due.size() != 0 && cycle - uncorrectable_due[0] > 1)) begin
        fail("no event pulse for a retired line");
        corrected_due.delete();
        uncorrectable_due.delete();
      end

      // Accept
      if (cmd_accept) begin
        if (!cmd_valid || held_id < 0) begin
          fail("accept without a held command");
        end else begin
          id = held_id;
          entry = int'(cmd_entry);
          if (shadow_valid[entry]) begin
            fail($sformatf("accept into entry %0d, which is in use", entry));
          end
          shadow_valid[entry] = 1;
          shadow_id[entry] = id;
          shadow_count++;
          entry_of[id] = entry;
          sequence_of[id] = next_sequence;
          next_sequence++;
          attempts[id] = 0;
          read_sent[id] = 0;
          read_done[id] = 0;
          write_started[id] = 0;
          write_sent[id] = 0;
          dropped[id] = 0;
          mask_written[id] = 0;
          accept_cycle[id] = cycle;
          expected.push_back(id);
          last_progress = cycle;
          if (command_kind[id] == PARTIAL) begin
            masks_queued++;
            if (masks_queued > 4) begin
              fail("more than four masks waiting");
            end
          end
        end
      end

      // Media issue
      if (enc_start && !(issue_valid && issue_ready && issue_write)) begin
        fail("enc_start without a write issue");
      end
      if (issue_valid && issue_ready) begin
        entry = int'(issue_entry);
        id = shadow_id[entry];
        if (!shadow_valid[entry]) begin
          fail($sformatf("issue for free entry %0d", entry));
        end else if (int'(issue_addr) != command_line[id]) begin
          fail($sformatf("issue address %0h for command %0d", issue_addr, id));
        end else if (issue_write) begin
          if (command_kind[id] == READ || write_started[id]) begin
            fail($sformatf("write start for command %0d", id));
          end
          if (!enc_start || !enc_ready || enc_partial != (command_kind[id] == PARTIAL)) begin
            fail("write issue without a matching encoder start");
          end
          if (command_kind[id] == PARTIAL && (!read_done[id] || dropped[id] || !mask_written[id])) begin
            fail($sformatf("partial write %0d started before its old line and mask", id));
          end
          check_write_rule(id);
          write_started[id] = 1;
          write_start_cycle[id] = cycle;
          merge_busy <= 1'b1;
          merge_tag = entry;
          merge_request = command_kind[id] == PARTIAL;
          merge_timer = 4;
          merge_value = command_value[id];
        end else begin
          if (command_kind[id] == FULL || read_sent[id] || read_done[id]) begin
            fail($sformatf("read issue for command %0d", id));
          end
          if (pending[entry] || (port_active && port_tag == entry) || (fold_valid && fold_tag == entry)) begin
            fail($sformatf("tag %0d used by two outstanding reads", entry));
          end
          check_read_rule(id);
          read_sent[id] = 1;
          pending[entry] = 1;
          pending_value[entry] = memory_value(command_line[id], 1);
          pending_at[entry] = cycle + (delay_plan.exists(id) ? delay_plan[id]
                                                             : between(media_delay_min, media_delay_max));
        end
      end

      // RR port
      if (rr_mask_grant) begin
        entry = int'(rr_mask_entry);
        id = shadow_id[entry];
        if (!shadow_valid[entry] || command_kind[id] != PARTIAL || mask_written[id]) begin
          fail($sformatf("mask written into entry %0d, which does not wait for one", entry));
        end else begin
          mask_written[id] = 1;
          mask_cycle[id] = cycle;
          if (rr_mask_data == '1) begin
            fail("partial write with a full mask");
          end
        end
        rr_word[entry] = WORD_MASK;
        masks_queued--;
      end
      if (rr_head_grant) begin
        head_word = rr_word[rr_head_entry];
        head_value = rr_value[rr_head_entry];
      end
      if (merge_grant) begin
        id = shadow_id[merge_tag];
        if (rr_word[merge_tag] != WORD_MASK || !raw_good[merge_tag]) begin
          fail($sformatf("merge of command %0d without its mask or a good old line", id));
        end
        merge_value = merged(raw_value[merge_tag], id);
        merge_request = 0;
      end
      if (correct_grant) begin
        rr_word[decoder_tag] = WORD_DATA;
        rr_value[decoder_tag] = raw_value[decoder_tag];
        correct_request = 0;
      end

      // Landing into RAW, and into RR for a read entry
      if (land_valid) begin
        int outcome;
        entry = int'(lookup_tag);
        id = shadow_id[entry];
        if (!shadow_valid[entry] || lookup_is_read != (command_kind[id] == READ)) begin
          fail($sformatf("lookup of tag %0d", entry));
        end
        if (attempts[id] == 0 && land_plan.exists(id)) begin
          outcome = land_plan[id];
        end else if (attempts[id] != 0 && land_plan_again.exists(id)) begin
          outcome = land_plan_again[id];
        end else if (pick(fail_percent)) begin
          outcome = LAND_FAIL;
        end else if (pick(clean_percent)) begin
          outcome = LAND_CLEAN;
        end else begin
          outcome = LAND_DIRTY;
        end
        raw_value[entry] = land_value;
        raw_good[entry] = outcome == LAND_CLEAN;
        if (rr_land) begin
          rr_word[entry] = outcome == LAND_CLEAN ? WORD_DATA : WORD_JUNK;
          rr_value[entry] = land_value;
        end
        report_valid <= 1'b1;
        report_entry <= 6'(entry);
        report_clean <= outcome == LAND_CLEAN;
        report_fail <= outcome == LAND_FAIL;
      end else begin
        report_valid <= 1'b0;
        report_clean <= 1'b0;
        report_fail <= 1'b0;
      end

      // Report, one cycle after the landing
      if (report_valid) begin
        entry = int'(report_entry);
        id = shadow_id[entry];
        if (report_clean) begin
          finish_read(id, STATUS_CLEAN);
        end else if (report_fail) begin
          finish_read(id, STATUS_UNCORRECTABLE);
        end else begin
          dirty_queue.push_back(entry);
        end
      end

      // Decoder outcome
      if (dec_done) begin
        entry = int'(dec_entry);
        id = shadow_id[entry];
        if (!shadow_valid[entry] || !read_sent[id] || read_done[id]) begin
          fail($sformatf("decode outcome for entry %0d", entry));
        end else if (dec_ok) begin
          raw_good[entry] = 1;
          finish_read(id, STATUS_CORRECTED);
        end else if (attempts[id] < int'(retry_limit)) begin
          attempts[id]++;
          read_sent[id] = 0;
        end else begin
          finish_read(id, STATUS_UNCORRECTABLE);
        end
      end

      // Write beats taken
      if (enc_done) begin
        id = shadow_id[beat_tag];
        if (!shadow_valid[beat_tag] || !write_started[id] || write_sent[id]) begin
          fail($sformatf("write sent for entry %0d", beat_tag));
        end
        write_sent[id] = 1;
        write_sent_cycle[id] = cycle;
        media[command_line[id]] = beat_value;
      end

      // Response into the host register, checked against the host's record
      host_rsp_ready = pick(rsp_percent);
      open = !host_rsp_valid || host_rsp_ready;
      if (head_pipe_valid[1] && !(rsp_load && !rsp_load_write)) begin
        fail("RR head read without a read response two cycles later");
      end
      if (rsp_load) begin
        if (expected.size() == 0) begin
          fail("response without a command");
        end else begin
          int status;
          id = expected[0];
          if (rsp_load_write != (command_kind[id] != READ)) begin
            fail($sformatf("response for command %0d has the wrong kind", id));
          end
          if (command_kind[id] == READ) begin
            status = status_of[id];
            if (!read_done[id]) begin
              fail($sformatf("read response for command %0d before its line is done", id));
            end else if (!head_pipe_valid[1]) begin
              fail("read response without an RR read");
            end else if (status != STATUS_UNCORRECTABLE) begin
              if (head_pipe_word[1] != WORD_DATA
                  || head_pipe_value[1] != memory_value(command_line[id], 0)) begin
                fail($sformatf("read %0d returned %0d (word %0d), expected %0d", id,
                               head_pipe_value[1], head_pipe_word[1],
                               memory_value(command_line[id], 0)));
              end
            end
          end else if (dropped[id]) begin
            status = STATUS_UNCORRECTABLE;
            if (!mask_written[id]) begin
              fail($sformatf("dropped write %0d responded before its mask was written", id));
            end
          end else begin
            status = command_kind[id] == PARTIAL ? status_of[id] : STATUS_CLEAN;
            if (!write_sent[id]) begin
              fail($sformatf("write response for command %0d before it was sent", id));
            end
          end
          if (int'(rsp_load_status) != status) begin
            fail($sformatf("command %0d responded with status %0d, expected %0d", id,
                           rsp_load_status, status));
          end
          if (open) begin
            void'(expected.pop_front());
            taken_id = id;
            responded.push_back(id);
            response_cycle[id] = cycle;
            if (command_kind[id] == FULL) begin
              reference[command_line[id]] = command_value[id];
            end else if (command_kind[id] == PARTIAL && !dropped[id]) begin
              reference[command_line[id]] = merged(memory_value(command_line[id], 0), id);
            end
          end
        end
      end
      rsp_taken <= rsp_load && open;
      host_rsp_valid = (rsp_load && open) || !open;
      head_pipe_valid[1] = head_pipe_valid[0];
      head_pipe_word[1] = head_pipe_word[0];
      head_pipe_value[1] = head_pipe_value[0];
      head_pipe_valid[0] = rr_head_grant;
      head_pipe_word[0] = head_word;
      head_pipe_value[0] = head_value;

      // Host command register, which must never lose a held command
      cmd_stays = cmd_valid && !cmd_accept;
      transfer = host_ready && !host_pause && host_queue.size() != 0 && pick(send_percent);
      if (transfer && cmd_stays) begin
        fail("host interface would overwrite a held command");
      end
      if (transfer) begin
        id = host_queue.pop_front();
        held_id = id;
        cmd_valid <= 1'b1;
        cmd_write <= command_kind[id] != READ;
        cmd_partial <= command_kind[id] == PARTIAL;
        cmd_addr <= 30'(command_line[id]);
        cmd_wmask <= command_kind[id] == PARTIAL ? 64'h00ff_00ff_00ff_00ff : '1;
      end else if (!cmd_stays) begin
        cmd_valid <= 1'b0;
        held_id = -1;
      end
      host_ready = !(host_ready || cmd_stays) || cmd_open_next;

      // Issue back-pressure from the remap
      issue_ready <= pick(issue_percent);

      // Read beats, then fold, landing and report
      land_valid <= fold_valid;
      lookup_tag <= 6'(fold_tag);
      land_value = fold_value;
      fold_valid = port_active && port_beat == 3;
      fold_tag = port_tag;
      fold_value = port_value;
      if (port_active && port_beat == 3) begin
        last_beat_cycle[shadow_id[port_tag]] = cycle;
      end
      if (port_active && port_beat != 3) begin
        port_beat++;
      end else begin
        port_active = 0;
        candidates.delete();
        for (int tag = 0; tag < table_size; tag++) begin
          if (pending[tag] && pending_at[tag] <= cycle) begin
            candidates.push_back(tag);
          end
        end
        if (candidates.size() != 0) begin
          entry = candidates[between(0, candidates.size() - 1)];
          id = shadow_id[entry];
          if (!shadow_valid[entry] || !read_sent[id] || read_done[id]) begin
            fail($sformatf("read beat for tag %0d with no outstanding read", entry));
          end
          pending[entry] = 0;
          port_active = 1;
          port_tag = entry;
          port_beat = 0;
          port_value = pending_value[entry];
        end
      end

      // Decoder: one dirty line at a time, in landing order
      dec_done <= 1'b0;
      if (decoder_busy) begin
        if (decoder_timer > 0) begin
          decoder_timer--;
          if (decoder_timer == 0) begin
            correct_request = decoder_result && command_kind[shadow_id[decoder_tag]] == READ;
          end
        end else if (!correct_request) begin
          dec_done <= 1'b1;
          dec_entry <= 6'(decoder_tag);
          dec_ok <= decoder_result;
          decoder_busy = 0;
        end
      end else if (dirty_queue.size() != 0) begin
        decoder_tag = dirty_queue.pop_front();
        id = shadow_id[decoder_tag];
        decoder_busy = 1;
        decoder_timer = between(decode_delay_min, decode_delay_max);
        if (attempts[id] == 0 && decode_plan.exists(id)) begin
          decoder_result = decode_plan[id] == DECODE_OK;
        end else if (attempts[id] != 0 && decode_plan_again.exists(id)) begin
          decoder_result = decode_plan_again[id] == DECODE_OK;
        end else begin
          decoder_result = pick(decode_ok_percent);
        end
      end

      // Encoder: merge read, four cycles of absorb, four beats
      if (enc_done) begin
        beat_busy <= 1'b0;
      end else if (beat_busy && wr_ready) begin
        beat_count <= beat_count + 1;
      end
      if (merge_busy && !merge_request) begin
        if (merge_timer > 0) begin
          merge_timer--;
        end else if (!beat_busy) begin
          beat_busy <= 1'b1;
          beat_tag <= merge_tag;
          beat_count <= 0;
          beat_value = merge_value;
          merge_busy <= 1'b0;
        end
      end
      wr_ready <= pick(wr_ready_percent);

      if (shadow_count != 0 && cycle - last_progress > 3000) begin
        fail("no accept or retirement for 3000 cycles");
        last_progress = cycle;
      end
    end
    cycle++;
  end

  // Case tasks
  task automatic set_defaults();
    send_percent = 100;
    issue_percent = 100;
    rsp_percent = 100;
    wr_ready_percent = 100;
    clean_percent = 100;
    fail_percent = 0;
    decode_ok_percent = 100;
    media_delay_min = 2;
    media_delay_max = 6;
    decode_delay_min = 16;
    decode_delay_max = 24;
    host_pause = 0;
    rr_busy <= 1'b0;
    retry_limit <= 3'd1;
  endtask

  task automatic core_reset();
    reset <= 1'b1;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input string name, input int limit);
    int start;
    start = cycle;
    while ((host_queue.size() != 0 || shadow_count != 0 || cmd_valid || host_rsp_valid)
           && cycle - start < limit) begin
      @(posedge clk);
    end
    if (host_queue.size() != 0 || shadow_count != 0) begin
      fail($sformatf("%s: not drained after %0d cycles, %0d entries in use", name, limit, shadow_count));
    end
    wait_cycles(4);
    if (free_count != 7'd64 || !idle || rr_mask_valid || issue_valid) begin
      fail($sformatf("%s: tracker not idle after draining", name));
    end
  endtask

  // Read every line back and compare with the host's memory
  task automatic read_back(input int first_line, input int line_count);
    for (int line = first_line; line < first_line + line_count; line++) begin
      void'(add_command(READ, line));
    end
  endtask

  // Message model counterexample: a dropped partial write must not retire
  // while its mask is still queued, or the mask lands in the next line's RR
  // word when the entry is reused.
  task automatic case_stale_mask();
    int partial;
    int reuse;
    set_defaults();
    rr_busy <= 1'b1;
    partial = add_command(PARTIAL, 'h200);
    land_plan[partial] = LAND_FAIL;
    for (int index = 0; index < table_size - 1; index++) begin
      void'(add_command(READ, 'h300 + index % 2));
    end
    reuse = add_command(READ, 'h300);
    wait_cycles(200);
    if (!dropped.exists(partial) || !dropped[partial]) begin
      fail("stale mask: the partial write was not dropped");
    end
    if (retire_cycle.exists(partial)) begin
      fail("stale mask: the dropped partial write retired before its mask was written");
    end
    rr_busy <= 1'b0;
    wait_drained("stale mask", 2000);
    if (entry_of[reuse] != entry_of[partial] || accept_cycle[reuse] != retire_cycle[partial] + 1) begin
      fail("stale mask: the entry was not reused in the cycle after the retirement");
    end
    if (mask_cycle[partial] >= retire_cycle[partial]) begin
      fail("stale mask: mask written after the retirement");
    end
    $display("case stale mask: partial dropped in cycle %0d, mask in %0d, retired in %0d, entry %0d reused in %0d",
             read_done_cycle[partial], mask_cycle[partial], retire_cycle[partial],
             entry_of[reuse], accept_cycle[reuse]);
  endtask

  // DR-2: a full tracker of same-line traffic under issue back-pressure, and
  // the cycle at which the 65th command reuses the oldest entry
  task automatic case_full_reuse();
    int first;
    int last;
    set_defaults();
    issue_percent = 0;
    first = add_command(FULL, 'h40);
    for (int index = 1; index < table_size; index++) begin
      void'(add_command(index % 2 == 1 ? READ : (index % 3 == 0 ? PARTIAL : FULL), 'h40));
    end
    last = add_command(FULL, 'h40);
    wait_cycles(100);
    if (shadow_count != ENTRIES || !cmd_valid || held_id != last) begin
      fail("full reuse: tracker not full with the last command held");
    end
    issue_percent = 30;
    wait_drained("full reuse", 20000);
    if (entry_of[last] != entry_of[first] || accept_cycle[last] != retire_cycle[first] + 1) begin
      fail("full reuse: the last command did not take the first entry in the cycle after it retired");
    end
    $display("case full reuse: entry %0d retired in cycle %0d and was taken again in cycle %0d",
             entry_of[first], retire_cycle[first], accept_cycle[last]);
    set_defaults();
    read_back('h40, 1);
    wait_drained("full reuse read-back", 500);
  endtask

  // DR-3: partial write then full write to one line
  task automatic case_partial_then_full();
    int partial;
    int full;
    int read;
    set_defaults();
    partial = add_command(PARTIAL, 'h51);
    full = add_command(FULL, 'h51);
    read = add_command(READ, 'h51);
    land_plan[partial] = LAND_CLEAN;
    wait_drained("partial then full", 1000);
    if (write_start_cycle[full] <= write_sent_cycle[partial]) begin
      fail("partial then full: the full write started before the partial write was sent");
    end
    $display("case partial then full: old line done %0d, partial sent %0d, full started %0d, read returned %0d",
             read_done_cycle[partial], write_sent_cycle[partial], write_start_cycle[full], command_value[full]);
  endtask

  // DR-4: P3 on line C with an error, R1 on line A with an error, P2 on line A clean
  task automatic case_three_entries();
    int partial_c;
    int read_a;
    int partial_a;
    set_defaults();
    partial_c = add_command(PARTIAL, 'h6c);
    read_a = add_command(READ, 'h6a);
    partial_a = add_command(PARTIAL, 'h6a);
    land_plan[partial_c] = LAND_DIRTY;
    land_plan[read_a] = LAND_DIRTY;
    land_plan[partial_a] = LAND_CLEAN;
    delay_plan[partial_c] = 2;
    delay_plan[read_a] = 3;
    delay_plan[partial_a] = 4;
    wait_drained("three entries", 1000);
    if (write_start_cycle[partial_a] <= read_done_cycle[read_a]) begin
      fail("three entries: P2 started before R1 was corrected");
    end
    if (status_of[partial_c] != STATUS_CORRECTED) begin
      fail("three entries: P3 not corrected");
    end
    $display("case three entries: P3 corrected %0d, R1 corrected %0d, P2 started %0d, all retired by %0d",
             read_done_cycle[partial_c], read_done_cycle[read_a], write_start_cycle[partial_a],
             retire_cycle[partial_a]);
  endtask

  // DR-8: 48 partial writes at one per cycle while 12 reads land and return
  task automatic case_partial_burst();
    int first_partial;
    int last_partial;
    set_defaults();
    media_delay_min = 1;
    media_delay_max = 3;
    for (int index = 0; index < burst_reads; index++) begin
      void'(add_command(READ, 'h700 + index));
    end
    first_partial = next_id;
    for (int index = 0; index < burst_partials; index++) begin
      void'(add_command(PARTIAL, 'h800 + index % 16));
    end
    last_partial = next_id - 1;
    wait_drained("partial burst", 5000);
    $display("case partial burst: 48 partial writes accepted in cycles %0d to %0d, last retired %0d",
             accept_cycle[first_partial], accept_cycle[last_partial], retire_cycle[last_partial]);
    read_back('h800, 16);
    wait_drained("partial burst read-back", 1000);
  endtask

  // An accept of a line in the very cycle its older entry retires
  task automatic case_retire_and_accept();
    int hits;
    hits = 0;
    for (int gap = 0; gap < gap_runs; gap++) begin
      int older;
      int younger;
      set_defaults();
      delay_plan[next_id] = 2;
      older = add_command(READ, 'h90);
      wait_cycles(gap + 1);
      younger = add_command(FULL, 'h90);
      wait_drained("retire and accept", 500);
      // The retiring entry is left out of the compare, so the write has no
      // wait and starts in the next cycle
      if (accept_cycle[younger] == retire_cycle[older]) begin
        hits++;
        if (write_start_cycle[younger] != accept_cycle[younger] + 1) begin
          fail("retire and accept: the write waited on the entry that retired");
        end
      end
    end
    if (hits == 0) begin
      fail("retire and accept: never met in one cycle");
    end
    $display("case retire and accept: same cycle in %0d of 30 runs", hits);
  endtask

  // A write behind a same-line read that is already done has its waits clear
  // in its first cycle and starts in the cycle after
  task automatic case_behind_done_read();
    int slow;
    int read;
    int write;
    set_defaults();
    slow = add_command(READ, 'h5c);
    delay_plan[slow] = 60;
    read = add_command(READ, 'h5d);
    delay_plan[read] = 2;
    land_plan[read] = LAND_CLEAN;
    while (!read_done.exists(read) || !read_done[read]) begin
      @(posedge clk);
    end
    write = add_command(FULL, 'h5d);
    wait_drained("behind done read", 500);
    if (write_start_cycle[write] != accept_cycle[write] + 2) begin
      fail($sformatf("behind done read: accepted in %0d, started in %0d", accept_cycle[write],
                     write_start_cycle[write]));
    end
    $display("case behind done read: write accepted in cycle %0d and started in %0d",
             accept_cycle[write], write_start_cycle[write]);
  endtask

  // A partial write whose old line is done before its mask reaches RR waits
  // for the mask
  task automatic case_late_mask();
    int partial;
    set_defaults();
    rr_busy <= 1'b1;
    partial = add_command(PARTIAL, 'h5a);
    land_plan[partial] = LAND_CLEAN;
    wait_cycles(60);
    if (!read_done[partial] || write_started[partial]) begin
      fail("late mask: the write did not wait for its mask");
    end
    rr_busy <= 1'b0;
    wait_drained("late mask", 500);
    $display("case late mask: old line done %0d, mask written %0d, write started %0d",
             read_done_cycle[partial], mask_cycle[partial], write_start_cycle[partial]);
  endtask

  // Clean read latency, and back-to-back read heads
  task automatic case_latency_and_rate();
    int read;
    int first;
    int worst;
    set_defaults();
    read = add_command(READ, 'ha0);
    land_plan[read] = LAND_CLEAN;
    wait_drained("latency", 200);
    if (response_cycle[read] - last_beat_cycle[read] != 5) begin
      fail($sformatf("clean read took %0d cycles from its last beat", response_cycle[read] - last_beat_cycle[read]));
    end
    $display("case latency: last beat registered at the end of cycle %0d, response register loaded at the end of cycle %0d",
             last_beat_cycle[read], response_cycle[read]);

    set_defaults();
    first = next_id;
    delay_plan[first] = 40;
    for (int index = 0; index < rate_reads; index++) begin
      void'(add_command(READ, 'hb0 + index));
    end
    wait_drained("rate", 400);
    worst = 0;
    for (int id = first + 1; id < first + rate_reads; id++) begin
      if (retire_cycle[id] - retire_cycle[id - 1] > worst) begin
        worst = retire_cycle[id] - retire_cycle[id - 1];
      end
    end
    if (worst > 3) begin
      fail($sformatf("back-to-back read heads retired %0d cycles apart", worst));
    end
    $display("case rate: back-to-back clean read heads retire %0d cycles apart", worst);
  endtask

  // Reissue after failed decodes, within and beyond the retry limit
  task automatic case_reissue();
    int second_try;
    int gives_up;
    int partial;
    set_defaults();
    second_try = add_command(READ, 'hc0);
    gives_up = add_command(READ, 'hc1);
    partial = add_command(PARTIAL, 'hc2);
    land_plan[second_try] = LAND_DIRTY;
    decode_plan[second_try] = DECODE_FAIL;
    land_plan_again[second_try] = LAND_DIRTY;
    decode_plan_again[second_try] = DECODE_OK;
    land_plan[gives_up] = LAND_DIRTY;
    decode_plan[gives_up] = DECODE_FAIL;
    land_plan_again[gives_up] = LAND_DIRTY;
    decode_plan_again[gives_up] = DECODE_FAIL;
    land_plan[partial] = LAND_DIRTY;
    decode_plan[partial] = DECODE_FAIL;
    land_plan_again[partial] = LAND_DIRTY;
    decode_plan_again[partial] = DECODE_FAIL;
    wait_drained("reissue", 1000);
    if (status_of[second_try] != STATUS_CORRECTED || status_of[gives_up] != STATUS_UNCORRECTABLE
        || !dropped[partial]) begin
      fail("reissue: wrong final status");
    end
    $display("case reissue: corrected on the second read, uncorrectable after two, partial write dropped");
  endtask

  // Random traffic over a few lines, with back-pressure everywhere
  task automatic case_random(input int count, input int lines, input string name);
    set_defaults();
    send_percent = 70;
    issue_percent = 70;
    rsp_percent = 70;
    wr_ready_percent = 80;
    clean_percent = 70;
    fail_percent = 5;
    decode_ok_percent = 80;
    media_delay_min = 1;
    media_delay_max = 40;
    decode_delay_min = 10;
    decode_delay_max = 30;
    retry_limit <= 3'd2;
    for (int index = 0; index < count; index++) begin
      int roll;
      roll = between(0, 9);
      void'(add_command(roll < 5 ? READ : (roll < 8 ? FULL : PARTIAL), 'h1000 + between(0, lines - 1)));
    end
    wait_drained(name, count * 40);
    $display("case %s: %0d commands over %0d lines", name, count, lines);
  endtask

  initial begin
    int sent;
    errors = 0;
    lost = 0;
    cycle = 0;
    next_id = 0;
    next_sequence = 0;
    set_defaults();
    core_reset();

    case_stale_mask();
    case_full_reuse();
    case_partial_then_full();
    case_late_mask();
    case_behind_done_read();
    case_three_entries();
    case_partial_burst();
    case_retire_and_accept();
    case_latency_and_rate();
    case_reissue();
    case_random(4000, 6, "random");

    // Core reset in mid-traffic, then a command in the first cycle after it
    set_defaults();
    send_percent = 80;
    for (int index = 0; index < reset_commands; index++) begin
      void'(add_command(index % 3 == 0 ? PARTIAL : READ, 'h2000 + index % 5));
    end
    wait_cycles(150);
    sent = shadow_count;
    core_reset();
    if (free_count != 7'd64 || !idle || rsp_load || rr_head_valid || rr_mask_valid || issue_valid) begin
      fail("reset in mid-traffic left the tracker busy");
    end
    $display("case reset: %0d entries in use when reset, all free after it", sent);
    case_random(500, 4, "random after reset");

    if (responded.size() + lost != next_id) begin
      fail($sformatf("%0d commands, %0d responses, %0d dropped by reset", next_id, responded.size(), lost));
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("tracker_tb: PASS, %0d commands, %0d cycles", next_id, cycle);
    $finish;
  end

endmodule
