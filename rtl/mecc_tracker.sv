// Ordering and hazard tracker over 64 in-flight lines. Entries are allocated
// as a circular queue in acceptance order, so the head is the oldest line and
// the only one that may respond and retire. Each entry records the youngest
// older entry of its line and waits on that entry's quiet flags, which chain
// the same-line order back through every older entry.
module mecc_tracker (
  input  logic         clk,
  input  logic         reset,
  input  logic [2:0]   retry_limit,
  output logic [6:0]   free_count,
  output logic         idle,
  output logic         event_corrected,
  output logic         event_uncorrectable,

  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic         cmd_partial,
  input  logic [29:0]  cmd_addr,
  input  logic [63:0]  cmd_wmask,
  output logic         cmd_accept,
  output logic [5:0]   cmd_entry,
  output logic         cmd_open_next,

  output logic         rsp_load,
  output logic         rsp_load_write,
  output logic [1:0]   rsp_load_status,
  input  logic         rsp_taken,

  output logic         rr_head_valid,
  output logic [5:0]   rr_head_entry,
  input  logic         rr_head_grant,
  output logic         rr_mask_valid,
  output logic [5:0]   rr_mask_entry,
  output logic [63:0]  rr_mask_data,
  input  logic         rr_mask_grant,

  output logic         issue_valid,
  output logic         issue_write,
  output logic [5:0]   issue_entry,
  output logic [29:0]  issue_addr,
  input  logic         issue_ready,

  output logic         enc_start,
  output logic [5:0]   enc_entry,
  output logic         enc_partial,
  input  logic         enc_ready,
  input  logic         enc_done,
  input  logic [5:0]   enc_done_entry,

  input  logic [5:0]   lookup_tag,
  output logic         lookup_is_read,

  input  logic         report_valid,
  input  logic [5:0]   report_entry,
  input  logic         report_clean,
  input  logic         report_fail,

  input  logic         dec_done,
  input  logic [5:0]   dec_entry,
  input  logic         dec_ok
);

  localparam int ENTRIES = 64;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_FULL = 2'd1;
  localparam logic [1:0] KIND_PARTIAL = 2'd2;

  localparam logic [1:0] STATUS_CLEAN = 2'b00;
  localparam logic [1:0] STATUS_CORRECTED = 2'b01;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'b10;

  // Entry table
  logic [ENTRIES-1:0]       valid;
  logic [1:0]               kind [ENTRIES];
  logic [29:0]              line [ENTRIES];
  logic [5:0]               prev [ENTRIES];
  logic [ENTRIES-1:0]       wait_write;
  logic [ENTRIES-1:0]       wait_read;
  logic [ENTRIES-1:0]       read_sent;
  logic [ENTRIES-1:0]       read_done;
  logic [1:0]               status [ENTRIES];
  logic [2:0]               retries [ENTRIES];
  logic [ENTRIES-1:0]       write_started;
  logic [ENTRIES-1:0]       write_done;
  logic [ENTRIES-1:0]       mask_written;

  logic [5:0]  head;
  logic [5:0]  tail;

  // Entry order masks: from_head[e] is e >= head and below_tail[e] is
  // e < tail. They are kept as registers beside the pointers, so that the
  // issue pick and the accept compare start from flops, not from a compare.
  logic [ENTRIES-1:0] from_head;
  logic [ENTRIES-1:0] below_tail;

  // Quiet flags
  logic [ENTRIES-1:0] entry_read;
  logic [ENTRIES-1:0] entry_full;
  logic [ENTRIES-1:0] writes_quiet;
  logic [ENTRIES-1:0] reads_quiet;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_read[e] = kind[e] == KIND_READ;
      entry_full[e] = kind[e] == KIND_FULL;
      writes_quiet[e] = (entry_read[e] || write_done[e]) && !wait_write[e];
      reads_quiet[e] = (entry_full[e] || read_done[e]) && !wait_read[e];
    end
  end

  // Response and retirement
  logic       retire;
  logic [5:0] head_next;
  logic [5:0] respond;
  logic [1:0] read_pipe;
  logic       load_pending;
  logic       respond_read_ready;
  logic       respond_write_ready;
  logic       respond_idle;

  assign retire = load_pending && rsp_taken;
  assign head_next = head + 6'd1;
  assign respond = retire ? head_next : head;
  assign respond_idle = read_pipe == 2'b00;

  // Candidate flags
  // Both possible candidates are read through one-hot marks and retire picks
  // one of them at the end. Indexing by the incremented head put the adder and
  // a 64-way mux in front of the RR priority.
  logic [ENTRIES-1:0] head_mark;
  logic [ENTRIES-1:0] next_mark;
  logic [ENTRIES-1:0] read_waiting;
  logic [ENTRIES-1:0] read_ready;
  logic [ENTRIES-1:0] write_ready;
  logic               head_read_waiting;
  logic               head_read_ready;
  logic               head_write_ready;
  logic               next_read_waiting;
  logic               next_read_ready;
  logic               next_write_ready;
  logic               head_report;
  logic               next_report;
  logic [1:0]         head_status;
  logic [1:0]         next_status;

  assign head_mark = from_head & ~(from_head << 1);
  assign next_mark = {head_mark[ENTRIES-2:0], head_mark[ENTRIES-1]};

  // A dropped partial write still waits for its mask to reach RR, because a
  // late mask write would land in the RR word of the entry's next owner.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_waiting[e] = valid[e] && entry_read[e];
      read_ready[e] = read_waiting[e] && read_done[e];
      write_ready[e] = valid[e] && !entry_read[e] && write_done[e] && (entry_full[e] || mask_written[e]);
    end
  end

  always_comb begin
    head_status = '0;
    next_status = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_status = head_status | (status[e] & {2{head_mark[e]}});
      next_status = next_status | (status[e] & {2{next_mark[e]}});
    end
  end

  assign head_read_waiting = |(head_mark & read_waiting);
  assign head_read_ready = |(head_mark & read_ready);
  assign head_write_ready = |(head_mark & write_ready);
  assign next_read_waiting = |(next_mark & read_waiting);
  assign next_read_ready = |(next_mark & read_ready);
  assign next_write_ready = |(next_mark & write_ready);

  assign head_report = report_valid && report_entry == head && (report_clean || report_fail);
  assign next_report = report_valid && report_entry == head_next && (report_clean || report_fail);
  assign respond_read_ready = retire ? next_read_ready || (next_read_waiting && next_report)
                                     : head_read_ready || (head_read_waiting && head_report);
  assign respond_write_ready = retire ? next_write_ready : head_write_ready;

  assign rr_head_valid = respond_idle && respond_read_ready;
  assign rr_head_entry = respond;

  assign rsp_load = read_pipe[1] || (respond_idle && respond_write_ready);
  assign rsp_load_write = !read_pipe[1];
  assign rsp_load_status = read_pipe[1] || !retire ? head_status : next_status;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe <= 2'b00;
      load_pending <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[0], rr_head_valid && rr_head_grant};
      load_pending <= rsp_load;
    end
  end

  assign event_corrected = retire && head_status == STATUS_CORRECTED;
  assign event_uncorrectable = retire && head_status == STATUS_UNCORRECTABLE;

  // Mask queue
  logic [2:0]  mask_count;
  logic [2:0]  mask_count_next;
  logic [1:0]  mask_read;
  logic [1:0]  mask_write;
  logic [5:0]  mask_entry [4];
  logic [63:0] mask_bits [4];
  logic        mask_push;
  logic        mask_pop;

  assign mask_pop = rr_mask_valid && rr_mask_grant;
  assign mask_push = cmd_accept && cmd_partial;
  assign mask_count_next = mask_count + {2'b00, mask_push} - {2'b00, mask_pop};

  assign rr_mask_valid = mask_count != 3'd0;
  assign rr_mask_entry = mask_entry[mask_read];
  assign rr_mask_data = mask_bits[mask_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_count <= 3'd0;
      mask_read <= 2'd0;
      mask_write <= 2'd0;
    end else begin
      mask_count <= mask_count_next;
      if (mask_pop) begin
        mask_read <= mask_read + 2'd1;
      end
      if (mask_push) begin
        mask_write <= mask_write + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mask_push) begin
      mask_entry[mask_write] <= tail;
      mask_bits[mask_write] <= cmd_wmask;
    end
  end

  // Search helpers
  // Both searches are trees six levels deep. Loops in which the last match
  // wins were synthesized as chains of 64 steps.
  function automatic logic [5:0] highest_set(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] hit;
    logic [5:0]         index [ENTRIES];
    hit = bits;
    for (int e = 0; e < ENTRIES; e++) begin
      index[e] = 6'(e);
    end
    for (int width = ENTRIES / 2; width >= 1; width = width / 2) begin
      for (int pair = 0; pair < width; pair++) begin
        index[pair] = hit[2 * pair + 1] ? index[2 * pair + 1] : index[2 * pair];
        hit[pair] = hit[2 * pair + 1] || hit[2 * pair];
      end
    end
    return index[0];
  endfunction

  function automatic logic [ENTRIES-1:0] any_below(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] seen;
    seen = bits << 1;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      seen = seen | (seen << span);
    end
    return seen;
  endfunction

  function automatic logic [ENTRIES-1:0] oldest_set(input logic [ENTRIES-1:0] bits, input logic [ENTRIES-1:0] order);
    logic [ENTRIES-1:0] ahead;
    ahead = bits & order;
    return |ahead ? ahead & ~any_below(ahead) : bits & ~any_below(bits);
  endfunction

  // Accept, the first critical loop
  logic [6:0]         free_next;
  logic               mask_full_next;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] match_below_tail;
  logic [5:0]         youngest_below;
  logic [5:0]         youngest_any;
  logic               found;
  logic [5:0]         found_entry;

  assign cmd_accept = cmd_valid && free_count != 7'd0 && (!cmd_partial || mask_count != 3'd4);
  assign cmd_entry = tail;
  assign free_next = free_count - {6'd0, cmd_accept} + {6'd0, retire};

  // The queue's fill after this cycle is decoded with the RR grant applied
  // last, because the grant comes through the line store's priority late in
  // the cycle.
  assign mask_full_next = mask_pop ? mask_count == 3'd4 && mask_push
                                   : (mask_count == 3'd4 && !mask_push) || (mask_count == 3'd3 && mask_push);
  assign cmd_open_next = free_next != 7'd0 && !mask_full_next;

  // An entry retiring in this cycle is reused one cycle later, so it is never
  // recorded as the new entry's predecessor.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = valid[e] && line[e] == cmd_addr && !(retire && head == 6'(e));
      match_below_tail[e] = match[e] && below_tail[e];
    end
  end

  assign youngest_below = highest_set(match_below_tail);
  assign youngest_any = highest_set(match);

  assign found = |match;
  assign found_entry = |match_below_tail ? youngest_below : youngest_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 6'd0;
      tail <= 6'd0;
      from_head <= '1;
      below_tail <= '0;
      free_count <= 7'd64;
    end else begin
      free_count <= free_next;
      if (cmd_accept) begin
        tail <= tail + 6'd1;
        below_tail <= tail == 6'd63 ? '0 : below_tail | (ENTRIES'(1) << tail);
      end
      if (retire) begin
        head <= head_next;
        from_head <= head == 6'd63 ? '1 : from_head & ~(ENTRIES'(1) << head);
      end
    end
  end

  assign idle = free_count == 7'd64;

  // Media issue: the oldest eligible entry, a read or a write start. Two picks
  // are made from the flags alone, the oldest read and the oldest read or
  // write, and enc_ready and issue_ready only choose between them at the end,
  // because both arrive late from their units. The picks stay one-hot, so the
  // address and kind are taken by AND-OR rather than by a mux on an index.
  logic [ENTRIES-1:0] read_eligible;
  logic [ENTRIES-1:0] write_eligible;
  logic [ENTRIES-1:0] any_eligible;
  logic [ENTRIES-1:0] entry_partial;
  logic [ENTRIES-1:0] oldest_read;
  logic [ENTRIES-1:0] oldest_any;
  logic [ENTRIES-1:0] chosen_mark;
  logic [5:0]         chosen;
  logic [29:0]        chosen_line;
  logic               issue_taken;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_eligible[e] = valid[e] && !entry_full[e] && !read_sent[e] && !wait_write[e];
      write_eligible[e] = valid[e] && !entry_read[e] && !write_started[e] && !wait_write[e] && !wait_read[e]
                          && (entry_full[e] || (read_done[e] && status[e] != STATUS_UNCORRECTABLE && mask_written[e]));
      any_eligible[e] = read_eligible[e] || write_eligible[e];
      entry_partial[e] = kind[e] == KIND_PARTIAL;
    end
  end

  assign oldest_read = oldest_set(read_eligible, from_head);
  assign oldest_any = oldest_set(any_eligible, from_head);
  assign chosen_mark = enc_ready ? oldest_any : oldest_read;

  always_comb begin
    chosen = '0;
    chosen_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      chosen = chosen | (6'(e) & {6{chosen_mark[e]}});
      chosen_line = chosen_line | (line[e] & {30{chosen_mark[e]}});
    end
  end

  assign issue_valid = issue_ready && (enc_ready ? |any_eligible : |read_eligible);
  assign issue_write = enc_ready && !(|(oldest_any & read_eligible));
  assign issue_entry = chosen;
  assign issue_addr = chosen_line;
  assign issue_taken = issue_valid;

  assign enc_start = issue_valid && issue_write;
  assign enc_entry = chosen;
  assign enc_partial = |(chosen_mark & entry_partial);

  assign lookup_is_read = entry_read[lookup_tag];

  // Entry updates
  logic [ENTRIES-1:0] wait_write_seen;
  logic [ENTRIES-1:0] wait_read_seen;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wait_write_seen[e] = writes_quiet[prev[e]] || (retire && head == prev[e]);
      wait_read_seen[e] = reads_quiet[prev[e]] || (retire && head == prev[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (cmd_accept && tail == 6'(e)) begin
          valid[e] <= 1'b1;
        end else if (retire && head == 6'(e)) begin
          valid[e] <= 1'b0;
        end
      end
    end
  end

  // The free tail entry takes the held command in every cycle, so that only
  // the valid bit waits for the accept decision. A free entry is read by
  // nothing, so the early loads are never seen.
  logic [ENTRIES-1:0] entry_load;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_load[e] = cmd_valid && tail == 6'(e) && !valid[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_load[e]) begin
        kind[e] <= !cmd_write ? KIND_READ : (cmd_partial ? KIND_PARTIAL : KIND_FULL);
        line[e] <= cmd_addr;
        prev[e] <= found_entry;
        wait_write[e] <= found;
        wait_read[e] <= found;
        read_sent[e] <= 1'b0;
        read_done[e] <= 1'b0;
        status[e] <= STATUS_CLEAN;
        retries[e] <= 3'd0;
        write_started[e] <= 1'b0;
        write_done[e] <= 1'b0;
        mask_written[e] <= 1'b0;
      end else begin
        if (wait_write[e] && wait_write_seen[e]) begin
          wait_write[e] <= 1'b0;
        end
        if (wait_read[e] && wait_read_seen[e]) begin
          wait_read[e] <= 1'b0;
        end

        if (issue_taken && chosen_mark[e]) begin
          if (issue_write) begin
            write_started[e] <= 1'b1;
          end else begin
            read_sent[e] <= 1'b1;
          end
        end

        if (mask_pop && rr_mask_entry == 6'(e)) begin
          mask_written[e] <= 1'b1;
        end

        if (enc_done && enc_done_entry == 6'(e)) begin
          write_done[e] <= 1'b1;
        end

        // A line with more than two failed dies is final at once
        if (report_valid && report_entry == 6'(e)) begin
          if (report_clean) begin
            read_done[e] <= 1'b1;
            status[e] <= STATUS_CLEAN;
          end else if (report_fail) begin
            read_done[e] <= 1'b1;
            status[e] <= STATUS_UNCORRECTABLE;
            if (kind[e] == KIND_PARTIAL) begin
              write_done[e] <= 1'b1;
            end
          end
        end

        // A failed decode reads the line again under the same tag
        if (dec_done && dec_entry == 6'(e)) begin
          if (dec_ok) begin
            read_done[e] <= 1'b1;
            status[e] <= STATUS_CORRECTED;
          end else if (retries[e] < retry_limit) begin
            retries[e] <= retries[e] + 3'd1;
            read_sent[e] <= 1'b0;
          end else begin
            read_done[e] <= 1'b1;
            status[e] <= STATUS_UNCORRECTABLE;
            if (kind[e] == KIND_PARTIAL) begin
              write_done[e] <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
