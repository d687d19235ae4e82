`timescale 1ps/1ps
// Random traffic around mecc with a per-cycle trace for the cycle model
module model_harness;

  parameter int POSITIONS_PER_CYCLE = 5;

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_DIE_FAIL = 6'h01;
  localparam logic [5:0] ADDR_MAP_INDEX = 6'h08;
  localparam logic [5:0] ADDR_MAP_DATA = 6'h09;
  localparam logic [5:0] ADDR_WEAR_INDEX = 6'h0A;
  localparam logic [5:0] ADDR_WEAR_DATA = 6'h0B;

  // Ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         host_cmd_valid = 1'b0;
  logic         host_cmd_ready;
  logic         host_cmd_write = 1'b0;
  logic [29:0]  host_cmd_addr = '0;
  logic [511:0] host_cmd_wdata = '0;
  logic [63:0]  host_cmd_wmask = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b0;
  logic         host_rsp_write;
  logic [1:0]   host_rsp_status;
  logic [511:0] host_rsp_rdata;

  logic         media_cmd_valid;
  logic         media_cmd_ready = 1'b0;
  logic         media_cmd_write;
  logic [29:0]  media_cmd_addr;
  logic [5:0]   media_cmd_tag;
  logic         media_wr_valid;
  logic         media_wr_ready = 1'b0;
  logic [159:0] media_wr_data;
  logic         media_rd_valid = 1'b0;
  logic [5:0]   media_rd_tag = '0;
  logic [159:0] media_rd_data = '0;

  logic [1:0]   ring_node_id = 2'd0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [15:0]  ring_out_data;

  mecc #(
    .POSITIONS_PER_CYCLE (POSITIONS_PER_CYCLE)
  ) u_mecc (.*);

  // Run settings
  longint seed = 1;
  longint traffic_cycles = 4000;
  longint core_reset_at = 0;
  longint drain_limit = 20000;
  string  trace_name = "trace.txt";

  // xorshift64*, one state per process so that the streams do not interleave
  function automatic logic [63:0] next_random(ref logic [63:0] state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int below(ref logic [63:0] state, input int limit);
    logic [63:0] value;
    value = next_random(state);
    return int'(value[62:32] % limit);
  endfunction

  function automatic logic [511:0] random_line(ref logic [63:0] state);
    logic [511:0] line;
    for (int word = 0; word < 8; word++) begin
      line[64 * word +: 64] = next_random(state);
    end
    return line;
  endfunction

  // Clocks and resets
  always #555 clk = ~clk;

  initial begin
    #3300;
    forever #5000 ring_clk = ~ring_clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Resets are released from clocked blocks. When an initial block waited for
  // the edge and then released rst_n, the DUT already saw the new value at
  // that edge, a cycle earlier than the trace showed it.
  always @(posedge clk) begin
    if (cycle == 53) begin
      rst_n <= 1'b1;
    end
  end

  // Host regions and their physical regions, written to MAP before traffic
  localparam int REGIONS = 3;
  localparam int LINES = 64;

  logic [9:0]  region_of [REGIONS] = '{10'h001, 10'h2A5, 10'h3FF};
  logic [9:0]  physical_of [REGIONS] = '{10'h155, 10'h0C3, 10'h2E0};
  logic [29:0] line_address [LINES];

  // The first eight lines take most of the traffic, so that same-line chains
  // are common, and the rest spread it out in the wide phases
  initial begin
    line_address[0] = {region_of[0], 20'h00000};
    line_address[1] = {region_of[0], 20'h00001};
    line_address[2] = {region_of[1], 20'h00000};
    line_address[3] = {region_of[1], 20'hFFFFF};
    line_address[4] = {region_of[2], 20'h12345};
    line_address[5] = {region_of[2], 20'h00001};
    line_address[6] = {region_of[0], 20'h80000};
    line_address[7] = {region_of[1], 20'h00010};
    for (int line = 8; line < LINES; line++) begin
      line_address[line] = {region_of[line % REGIONS], 20'(line * 4099)};
    end
  end

  // Traffic phases. Each phase sets how often the host offers and how often
  // each ready is high, so that the tracker both drains and fills up.
  logic [63:0] phase_random = 64'h0;
  int          offer_percent = 60;
  int          rsp_ready_percent = 90;
  int          cmd_ready_percent = 90;
  int          wr_ready_percent = 90;
  int          read_delay_max = 30;
  int          error_percent = 20;
  int          line_span = 8;
  int          partial_percent = 30;
  int          head_line_percent = 0;
  bit          alternate = 1'b0;
  longint      phase_end = 0;
  longint      burst_start = 0;
  bit          traffic_on = 1'b0;
  bit          traffic_done = 1'b0;
  bit          configured = 1'b0;

  always @(posedge clk) begin
    if (cycle == 0) begin
      phase_random = 64'h9E37_79B9_7F4A_7C15 ^ seed;
    end
    if (configured && !traffic_done && cycle >= phase_end) begin
      phase_end <= cycle + 150 + below(phase_random, 400);
      line_span <= below(phase_random, 3) == 0 ? LINES : 8;
      partial_percent <= 30;
      head_line_percent <= below(phase_random, 3) == 0 ? 50 : 0;
      alternate <= 1'b0;
      burst_start <= 0;
      case (below(phase_random, 8))
        0: begin
          offer_percent <= 90;
          rsp_ready_percent <= 100;
          cmd_ready_percent <= 100;
          wr_ready_percent <= 100;
          read_delay_max <= 8;
        end
        1: begin
          offer_percent <= 80;
          rsp_ready_percent <= 70;
          cmd_ready_percent <= 8;
          wr_ready_percent <= 80;
          read_delay_max <= 40;
        end
        2: begin
          offer_percent <= 70;
          rsp_ready_percent <= 10;
          cmd_ready_percent <= 80;
          wr_ready_percent <= 60;
          read_delay_max <= 20;
        end
        4: begin
          offer_percent <= 100;
          rsp_ready_percent <= 100;
          cmd_ready_percent <= 100;
          wr_ready_percent <= 100;
          read_delay_max <= 4;
          line_span <= LINES;
          partial_percent <= 80;
        end
        5: begin
          offer_percent <= 100;
          rsp_ready_percent <= 100;
          cmd_ready_percent <= 100;
          wr_ready_percent <= 100;
          read_delay_max <= 4;
          line_span <= LINES;
          alternate <= 1'b1;
        end
        // The tracker drains for 100 cycles and then takes a burst of mostly
        // partial writes against a stalled response port. Head reads and
        // landings hold RR meanwhile, so the mask queue fills up.
        6: begin
          offer_percent <= 0;
          rsp_ready_percent <= 100;
          cmd_ready_percent <= 100;
          wr_ready_percent <= 100;
          read_delay_max <= 4;
          line_span <= LINES;
          partial_percent <= 70;
          burst_start <= cycle + 100;
        end
        3: begin
          offer_percent <= 30;
          rsp_ready_percent <= 50;
          cmd_ready_percent <= 50;
          wr_ready_percent <= 50;
          read_delay_max <= 60;
        end
        default: begin
          offer_percent <= 60;
          rsp_ready_percent <= 90;
          cmd_ready_percent <= 90;
          wr_ready_percent <= 90;
          read_delay_max <= 30;
        end
      endcase
      error_percent <= 5 + below(phase_random, 40);
    end else if (!traffic_done && burst_start != 0 && cycle == burst_start) begin
      offer_percent <= 100;
      rsp_ready_percent <= 5;
    end
  end

  // Host command driver, which holds each command until it is taken
  logic [63:0] host_random = 64'h0;
  longint      commands_taken = 0;
  longint      responses_taken = 0;
  longint      dropped_commands = 0;

  // Lines of the commands still without a response, oldest first. Offering
  // the oldest one's line again makes a new entry meet the retiring head.
  logic [29:0] open_lines [$];

  always @(posedge clk) begin
    int kind;
    if (cycle == 0) begin
      host_random = 64'hD1B5_4A32_D192_ED03 ^ (seed << 1);
    end
    if (host_cmd_valid && host_cmd_ready) begin
      commands_taken <= commands_taken + 1;
      open_lines.push_back(host_cmd_addr);
    end
    if (host_rsp_valid && host_rsp_ready && open_lines.size() != 0) begin
      void'(open_lines.pop_front());
    end
    if (!host_cmd_valid || host_cmd_ready) begin
      if (traffic_on && !traffic_done && below(host_random, 100) < offer_percent) begin
        kind = below(host_random, 100);
        // Sixteen reads, then sixteen partial writes that meet their landings on RR
        if (alternate) begin
          kind = commands_taken % 32 < 16 ? 0 : 99;
        end
        host_cmd_valid <= 1'b1;
        host_cmd_write <= kind >= 40 - partial_percent / 4;
        if (open_lines.size() != 0 && below(host_random, 100) < head_line_percent) begin
          host_cmd_addr <= open_lines[0];
        end else begin
          host_cmd_addr <= line_address[below(host_random, line_span)];
        end
        host_cmd_wdata <= random_line(host_random);
        if (kind < 100 - partial_percent) begin
          host_cmd_wmask <= '1;
        end else if (below(host_random, 12) == 0) begin
          host_cmd_wmask <= '0;
        end else begin
          host_cmd_wmask <= next_random(host_random);
        end
      end else begin
        host_cmd_valid <= 1'b0;
      end
    end
  end

  logic [63:0] response_random = 64'h0;

  always @(posedge clk) begin
    if (cycle == 0) begin
      response_random = 64'h94D0_49BB_1331_11EB ^ (seed << 4);
    end
    if (host_rsp_valid && host_rsp_ready) begin
      responses_taken <= responses_taken + 1;
    end
    host_rsp_ready <= rst_n && below(response_random, 100) < rsp_ready_percent;
  end

  // Media controller. Lines never written read as the all-zero codeword.
  logic [63:0]  media_random = 64'h0;
  logic [639:0] media_store [logic [29:0]];
  logic [29:0]  write_address [$];
  logic [159:0] write_beats [4];
  int           write_beat_count = 0;
  logic [5:0]   read_tag [$];
  logic [639:0] read_line [$];
  longint       read_due [$];
  logic [639:0] send_line;
  logic [5:0]   send_tag;
  int           send_beat = 4;
  logic [9:0]   flagged_dies = '0;
  int           media_errors = 0;

  function automatic logic [639:0] damage(ref logic [63:0] state, input logic [639:0] line,
                                          input logic [9:0] dies, input int percent);
    logic [639:0] result;
    int           count;
    int           symbol;
    int           choice;
    result = line;
    for (int die = 0; die < 10; die++) begin
      if (dies[die]) begin
        for (int beat = 0; beat < 4; beat++) begin
          result[160 * beat + 16 * die +: 16] = 16'(next_random(state));
        end
      end
    end
    if (below(state, 100) < percent) begin
      choice = below(state, 20);
      if (choice < 12) begin
        count = 1 + below(state, 4);
      end else if (choice < 16) begin
        count = 5 + below(state, 4);
      end else if (choice < 19) begin
        count = 9 + below(state, 6);
      end else begin
        count = 0;
        symbol = below(state, 10);
        for (int beat = 0; beat < 4; beat++) begin
          result[160 * beat + 16 * symbol +: 16] ^= 16'(next_random(state)) | 16'h0101;
        end
      end
      for (int error = 0; error < count; error++) begin
        symbol = below(state, 80);
        result[8 * symbol +: 8] ^= 8'(1 + below(state, 255));
      end
    end
    return result;
  endfunction

  always @(posedge clk) begin
    int pick;
    int due_count;
    if (cycle == 0) begin
      media_random = 64'hA076_1D64_78BD_642F ^ (seed << 2);
    end
    media_cmd_ready <= rst_n && below(media_random, 100) < cmd_ready_percent;
    media_wr_ready <= rst_n && below(media_random, 100) < wr_ready_percent;

    // The media controller shares rst_n and forgets everything in flight
    if (!rst_n) begin
      read_tag.delete();
      read_line.delete();
      read_due.delete();
      write_address.delete();
      write_beat_count = 0;
      send_beat = 4;
    end

    // Commands
    if (rst_n && media_cmd_valid && media_cmd_ready) begin
      if (media_cmd_write) begin
        write_address.push_back(media_cmd_addr);
      end else begin
        for (int i = 0; i < read_tag.size(); i++) begin
          if (read_tag[i] == media_cmd_tag) begin
            $display("MEDIA ERROR cycle %0d: tag %0d reused while outstanding", cycle, media_cmd_tag);
            media_errors++;
          end
        end
        read_tag.push_back(media_cmd_tag);
        read_line.push_back(media_store.exists(media_cmd_addr) ? media_store[media_cmd_addr] : '0);
        read_due.push_back(cycle + 1 + below(media_random, read_delay_max));
      end
    end

    // Write beats, applied once all four are taken
    if (rst_n && media_wr_valid && media_wr_ready) begin
      write_beats[write_beat_count] = media_wr_data;
      if (write_beat_count == 3) begin
        if (write_address.size() == 0) begin
          $display("MEDIA ERROR cycle %0d: write beats without a command", cycle);
          media_errors++;
        end else begin
          media_store[write_address.pop_front()] = {write_beats[3], write_beats[2], write_beats[1], write_beats[0]};
        end
        write_beat_count = 0;
      end else begin
        write_beat_count++;
      end
    end

    // Read beats, four in a row per tag, reads answered in random order
    if (send_beat < 3) begin
      send_beat = send_beat + 1;
      media_rd_valid <= 1'b1;
      media_rd_tag <= send_tag;
      media_rd_data <= send_line[160 * send_beat +: 160];
    end else begin
      send_beat = 4;
      due_count = 0;
      for (int i = 0; i < read_due.size(); i++) begin
        if (read_due[i] <= cycle) begin
          due_count++;
        end
      end
      if (rst_n && due_count != 0 && below(media_random, 4) != 0) begin
        pick = below(media_random, due_count);
        for (int i = 0; i < read_due.size(); i++) begin
          if (read_due[i] <= cycle) begin
            if (pick == 0) begin
              send_tag = read_tag[i];
              send_line = damage(media_random, read_line[i], flagged_dies, error_percent);
              read_tag.delete(i);
              read_line.delete(i);
              read_due.delete(i);
              break;
            end
            pick--;
          end
        end
        send_beat = 0;
        media_rd_valid <= 1'b1;
        media_rd_tag <= send_tag;
        media_rd_data <= send_line[159:0];
      end else begin
        media_rd_valid <= 1'b0;
        media_rd_tag <= 6'(next_random(media_random));
        media_rd_data <= {next_random(media_random), next_random(media_random), next_random(media_random)};
      end
    end
  end

  // Ring master. One request at a time, each answered before the next goes.
  logic [63:0] ring_random = 64'h0;
  logic [15:0] request_header [$];
  logic [15:0] request_data [$];
  int          flit_stage = 0;
  int          reply_flits = 0;
  longint      ring_cycle = 0;
  longint      next_ring_event = 0;
  int          requests_done = 0;
  int          setup_requests = 0;
  bit          core_reset_seen = 1'b0;

  function automatic void request(input bit write, input logic [5:0] address, input logic [15:0] data);
    request_header.push_back({1'b0, write, 2'd0, 6'd0, address});
    request_data.push_back(data);
  endfunction

  initial begin
    for (int region = 0; region < REGIONS; region++) begin
      request(1'b1, ADDR_MAP_INDEX, {6'd0, region_of[region]});
      request(1'b1, ADDR_MAP_DATA, {6'h2A, physical_of[region]});
      request(1'b1, ADDR_WEAR_INDEX, {6'd0, physical_of[region]});
      request(1'b1, ADDR_WEAR_DATA, 16'h0000);
    end
    request(1'b1, ADDR_DIE_FAIL, 16'h0000);
    request(1'b1, ADDR_CTRL, 16'h0005);
    setup_requests = request_header.size();
  end

  always @(posedge ring_clk) begin
    int choice;
    ring_cycle <= ring_cycle + 1;
    if (ring_cycle == 5) begin
      ring_rst_n <= 1'b1;
    end
    if (ring_cycle == 0) begin
      ring_random = 64'hBF58_476D_1CE4_E5B9 ^ (seed << 3);
    end
    if (ring_out_valid && ring_out_ready) begin
      reply_flits = reply_flits + 1;
    end
    case (flit_stage)
      0: begin
        if (ring_rst_n && request_header.size() != 0) begin
          ring_in_valid <= 1'b1;
          ring_in_data <= request_header[0];
          flit_stage = 1;
        end
      end
      1: begin
        if (ring_in_ready) begin
          ring_in_data <= request_data[0];
          flit_stage = 2;
        end
      end
      2: begin
        if (ring_in_ready) begin
          ring_in_valid <= 1'b0;
          reply_flits = 0;
          flit_stage = 3;
        end
      end
      default: begin
        if (reply_flits >= 2) begin
          if (request_header[0][5:0] == ADDR_DIE_FAIL) begin
            flagged_dies <= request_data[0][9:0];
          end
          void'(request_header.pop_front());
          void'(request_data.pop_front());
          requests_done = requests_done + 1;
          flit_stage = 0;
        end
      end
    endcase

    // A core reset clears DIE_FAIL and ENABLE, so firmware sets ENABLE again
    if (!rst_n && traffic_on && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      flagged_dies <= '0;
      request(1'b1, ADDR_CTRL, 16'h0005);
    end

    // Configuration changes in mid-traffic
    if (traffic_on && !traffic_done && ring_cycle >= next_ring_event && request_header.size() == 0) begin
      next_ring_event <= ring_cycle + 4 + below(ring_random, 30);
      choice = below(ring_random, 10);
      if (choice < 5) begin
        case (below(ring_random, 8))
          0, 1, 2: request(1'b1, ADDR_DIE_FAIL, 16'h0000);
          3, 4: request(1'b1, ADDR_DIE_FAIL, 16'(1 << below(ring_random, 10)));
          5, 6: request(1'b1, ADDR_DIE_FAIL, 16'((1 << below(ring_random, 5)) | (32 << below(ring_random, 5))));
          default: request(1'b1, ADDR_DIE_FAIL, 16'h0007 << below(ring_random, 7));
        endcase
      end else if (choice < 7) begin
        request(1'b1, ADDR_CTRL, 16'(1 + 2 * below(ring_random, 4)));
      end else if (choice < 8) begin
        request(1'b1, ADDR_CTRL, 16'h0000);
        request(1'b1, ADDR_CTRL, 16'h0005);
      end else if (choice < 9) begin
        request(1'b1, ADDR_MAP_INDEX, {6'd0, region_of[below(ring_random, REGIONS)]});
        request(1'b0, ADDR_MAP_DATA, 16'h0000);
      end else begin
        request(1'b1, ADDR_WEAR_INDEX, {6'd0, physical_of[below(ring_random, REGIONS)]});
        request(1'b0, ADDR_WEAR_DATA, 16'h0000);
      end
    end
  end

  // Run control
  longint traffic_start = 0;

  // Core reset alone in mid-traffic. Every line in flight is dropped without
  // a response, so the count of open commands starts again after it.
  always @(posedge clk) begin
    if (core_reset_at != 0 && traffic_on && cycle == traffic_start + core_reset_at) begin
      rst_n <= 1'b0;
    end
    if (core_reset_at != 0 && traffic_on && cycle == traffic_start + core_reset_at + 12) begin
      rst_n <= 1'b1;
      dropped_commands <= commands_taken - responses_taken;
      open_lines.delete();
    end
  end

  always @(posedge clk) begin
    if (!configured && requests_done >= setup_requests && setup_requests != 0) begin
      configured <= 1'b1;
      traffic_on <= 1'b1;
      traffic_start <= cycle;
    end
    if (traffic_on && !traffic_done && cycle >= traffic_start + traffic_cycles) begin
      traffic_done <= 1'b1;
      rsp_ready_percent <= 100;
      cmd_ready_percent <= 100;
      wr_ready_percent <= 100;
      read_delay_max <= 10;
    end
  end

  // Trace: one line per cycle, sampled mid-cycle. Line 0 is the cycle before
  // the first rising edge, so the model starts from the power-up state.
  int     trace_file;
  longint trace_cycle = 0;
  longint drain_start = 0;

  task automatic write_trace();
    $fwrite(trace_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h",
            trace_cycle, rst_n, host_cmd_valid, host_cmd_write, host_cmd_addr, host_cmd_wdata,
            host_cmd_wmask, host_rsp_ready, media_cmd_ready, media_wr_ready, media_rd_valid,
            media_rd_tag, media_rd_data);
    $fwrite(trace_file, " | %h %h %h %h %h %h %h %h %h %h %h %h",
            host_cmd_ready, host_rsp_valid, host_rsp_write, host_rsp_status, host_rsp_rdata,
            media_cmd_valid, media_cmd_write, media_cmd_addr, media_cmd_tag, media_wr_valid,
            media_wr_data, scan_out);
    $fwrite(trace_file, " | %h %h %h %h %h %h %h %h",
            u_mecc.enable, u_mecc.retry_limit, u_mecc.die_fail_mask, u_mecc.table_req,
            u_mecc.table_wear, u_mecc.table_write, u_mecc.table_index, u_mecc.table_wdata);
    $fwrite(trace_file, " | %h %h %h %h %h %h",
            u_mecc.free_count, u_mecc.idle, u_mecc.event_corrected, u_mecc.event_uncorrectable,
            u_mecc.table_done, u_mecc.table_rdata);
    $fwrite(trace_file, " | %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
            u_mecc.cmd_accept, u_mecc.cmd_entry, u_mecc.cmd_open_next, u_mecc.issue_valid,
            u_mecc.issue_ready, u_mecc.issue_write, u_mecc.issue_entry, u_mecc.enc_start,
            u_mecc.enc_ready, u_mecc.enc_done, u_mecc.lookup_is_read, u_mecc.land_valid,
            u_mecc.land_entry, u_mecc.report_valid, u_mecc.report_clean, u_mecc.report_fail);
    $fwrite(trace_file, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
            u_mecc.dirty_push, u_mecc.syn_read_valid, u_mecc.solved_valid, u_mecc.solved_ready,
            u_mecc.dec_done, u_mecc.dec_ok, u_mecc.dec_entry, u_mecc.rsp_load,
            u_mecc.rsp_load_status, u_mecc.rr_head_valid, u_mecc.rr_head_entry, u_mecc.rr_mask_valid,
            u_mecc.rr_corr_valid, u_mecc.rr_merge_valid, u_mecc.raw_corr_valid, u_mecc.write_cmd_sent);
    trace_cycle++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    void'($value$plusargs("trace=%s", trace_name));
    void'($value$plusargs("core_reset=%d", core_reset_at));
    if (seed == 0) begin
      seed = 1;
    end
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0) begin
      $display("HARNESS ERROR: cannot open %s", trace_name);
      $finish;
    end
    $fwrite(trace_file, "# seed %0d positions %0d\n", seed, POSITIONS_PER_CYCLE);
    #1;
    write_trace();
    forever begin
      @(negedge clk);
      write_trace();
      if (traffic_done && drain_start == 0) begin
        drain_start = cycle;
      end
      if (traffic_done && responses_taken + dropped_commands == commands_taken && !host_cmd_valid
          && request_header.size() == 0 && cycle > drain_start + 50) begin
        break;
      end
      if (traffic_done && cycle > drain_start + drain_limit) begin
        $display("HARNESS ERROR: %0d commands still without a response",
                 commands_taken - responses_taken - dropped_commands);
        media_errors++;
        break;
      end
    end
    $fclose(trace_file);
    $display("harness: seed %0d, %0d cycles traced, %0d commands, %0d responses, %0d dropped by reset, %0d media errors",
             seed, trace_cycle, commands_taken, responses_taken, dropped_commands, media_errors);
    $finish;
  end

endmodule
