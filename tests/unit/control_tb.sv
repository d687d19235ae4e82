`timescale 1ps/1ps

// Ring master model, which sends packets and checks what comes back
class RingMaster;
  string       name;
  int          errors;
  int          packets;
  logic [15:0] send_queue[$];
  logic [31:0] expect_pass[$];
  logic [31:0] expect_node [4][$];
  logic [15:0] header;
  bit          have_header;

  function new(string ring_name);
    name = ring_name;
  endfunction

  function void clear();
    send_queue.delete();
    expect_pass.delete();
    for (int node = 0; node < 4; node++) begin
      expect_node[node].delete();
    end
    have_header = 0;
  endfunction

  function int outstanding();
    int total;
    total = send_queue.size() + expect_pass.size();
    for (int node = 0; node < 4; node++) begin
      total += expect_node[node].size();
    end
    return total;
  endfunction

  function void send_packet(logic [15:0] first, logic [15:0] second);
    send_queue.push_back(first);
    send_queue.push_back(second);
  endfunction

  // Requests for absent nodes are through traffic, and so is a response that
  // matches the next through packet (their data is random).
  function void receive(logic [15:0] flit);
    logic [31:0] packet;
    logic [31:0] wanted;
    int          node;
    if (!have_header) begin
      header = flit;
      have_header = 1;
      return;
    end
    have_header = 0;
    packet = {header, flit};
    packets++;
    if (!header[15] || (expect_pass.size() != 0 && packet === expect_pass[0])) begin
      if (expect_pass.size() == 0) begin
        $display("ERROR %s: unexpected through packet %08h", name, packet);
        errors++;
        return;
      end
      wanted = expect_pass.pop_front();
    end else begin
      node = int'(header[13:12]);
      if (expect_node[node].size() == 0) begin
        $display("ERROR %s: unexpected response %08h", name, packet);
        errors++;
        return;
      end
      wanted = expect_node[node].pop_front();
    end
    if (packet !== wanted) begin
      $display("ERROR %s: packet %08h, expected %08h", name, packet, wanted);
      errors++;
    end
  endfunction
endclass

module control_tb;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #556 clk = 1'b1;
      #555 clk = 1'b0;
    end
  end

  initial begin
    #2300;
    forever begin
      #5000 ring_clk = ~ring_clk;
    end
  end

  int errors = 0;
  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic void fail(string text);
    $display("ERROR %0t ps: %s", $time, text);
    errors++;
  endfunction

  function automatic bit coin(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32 * word +: 32] = $urandom();
    end
    return line;
  endfunction

  function automatic logic [15:0] saturating_increment(logic [15:0] value);
    return value == 16'hFFFF ? value : value + 16'd1;
  endfunction

  // Host interface

  typedef struct packed {
    logic         write;
    logic [29:0]  addr;
    logic [63:0]  wmask;
    logic [511:0] wdata;
  } host_command_t;

  typedef struct packed {
    logic         write;
    logic [1:0]   status;
    logic [511:0] rdata;
  } host_response_t;

  logic         host_reset = 1'b1;
  bit           host_run = 1'b0;
  int           host_valid_pct = 70;
  int           host_accept_pct = 50;
  int           host_open_pct = 30;
  int           host_load_pct = 50;
  int           host_ready_pct = 60;
  int           host_partial_pct = 40;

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
  logic         cmd_valid;
  logic         cmd_write;
  logic         cmd_partial;
  logic [29:0]  cmd_addr;
  logic [63:0]  cmd_wmask;
  logic [511:0] cmd_wdata;
  logic         cmd_accept;
  logic         cmd_open_next = 1'b0;
  logic         cmd_promised = 1'b0;
  logic         accept_coin = 1'b0;
  logic         rsp_load = 1'b0;
  logic         rsp_load_write = 1'b0;
  logic [1:0]   rsp_load_status = '0;
  logic [511:0] rsp_load_data = '0;
  logic         rsp_taken;

  mecc_host_if u_host_if (
    .clk             (clk),
    .reset           (host_reset),
    .reset_next      (host_reset),
    .enable          (1'b1),
    .host_cmd_valid  (host_cmd_valid),
    .host_cmd_ready  (host_cmd_ready),
    .host_cmd_write  (host_cmd_write),
    .host_cmd_addr   (host_cmd_addr),
    .host_cmd_wdata  (host_cmd_wdata),
    .host_cmd_wmask  (host_cmd_wmask),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_write  (host_rsp_write),
    .host_rsp_status (host_rsp_status),
    .host_rsp_rdata  (host_rsp_rdata),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_partial     (cmd_partial),
    .cmd_addr        (cmd_addr),
    .cmd_wmask       (cmd_wmask),
    .cmd_wdata       (cmd_wdata),
    .cmd_accept      (cmd_accept),
    .cmd_open_next   (cmd_open_next),
    .rsp_load        (rsp_load),
    .rsp_load_write  (rsp_load_write),
    .rsp_load_status (rsp_load_status),
    .rsp_load_data   (rsp_load_data),
    .rsp_taken       (rsp_taken)
  );

  // Tracker model, accepting at random and always after a promise
  assign cmd_accept = cmd_valid && (cmd_promised || accept_coin);

  host_command_t  host_commands[$];
  host_response_t host_responses[$];
  bit             host_taken = 1'b0;
  bit             host_loaded = 1'b0;
  bit             host_expect_taken = 1'b0;
  bit             host_in_reset = 1'b0;
  bit             host_hold = 1'b0;
  host_response_t host_held;
  logic [511:0]   host_last_read = '0;
  int             host_takes = 0;
  int             host_accepts = 0;
  int             host_loads = 0;
  int             host_delivered = 0;

  // Host and tracker stimulus
  always @(negedge clk) begin
    if (host_run) begin
      if (!host_cmd_valid || host_taken) begin
        host_cmd_valid = coin(host_valid_pct);
        host_cmd_write = coin(50);
        host_cmd_addr = 30'($urandom());
        host_cmd_wdata = random_line();
        host_cmd_wmask = coin(host_partial_pct) ? {$urandom(), $urandom()} : '1;
      end
    end else begin
      host_cmd_valid = 1'b0;
    end
    host_taken = 1'b0;
    accept_coin = coin(host_accept_pct);
    cmd_open_next = coin(host_open_pct);
    host_rsp_ready = host_run ? coin(host_ready_pct) : 1'b1;
    if (host_loaded || !rsp_load) begin
      rsp_load = host_run && coin(host_load_pct);
      rsp_load_write = coin(50);
      rsp_load_status = 2'($urandom_range(2, 0));
      rsp_load_data = random_line();
    end
    host_loaded = 1'b0;
  end

  // Host checks
  always @(posedge clk) begin
    if (host_reset) begin
      if (host_in_reset && (host_cmd_ready || cmd_valid || host_rsp_valid || rsp_taken)) begin
        fail("host interface not idle in reset");
      end
      host_in_reset = 1'b1;
      host_commands.delete();
      host_responses.delete();
      host_expect_taken = 1'b0;
      host_hold = 1'b0;
      cmd_promised <= 1'b0;
    end else begin
      host_in_reset = 1'b0;

      if (host_cmd_valid && host_cmd_ready) begin
        if (cmd_valid && !cmd_accept) begin
          fail("host command taken over an unaccepted one");
        end
        host_commands.push_back({host_cmd_write, host_cmd_addr, host_cmd_wmask, host_cmd_wdata});
        host_taken = 1'b1;
        host_takes++;
      end

      if (cmd_valid && host_commands.size() == 0) begin
        fail("command register holds a command that was never taken");
      end else if (cmd_valid && cmd_accept) begin
        host_command_t wanted;
        wanted = host_commands.pop_front();
        host_accepts++;
        if (cmd_write !== wanted.write || cmd_addr !== wanted.addr || cmd_wmask !== wanted.wmask || cmd_wdata !== wanted.wdata) begin
          fail("command register contents differ from the command taken");
        end
        if (cmd_partial !== (wanted.write && wanted.wmask != '1)) begin
          fail("cmd_partial wrong");
        end
      end

      if (rsp_taken !== host_expect_taken) begin
        fail("rsp_taken wrong");
      end
      host_expect_taken = rsp_load && (!host_rsp_valid || host_rsp_ready);
      if (host_expect_taken) begin
        host_response_t loaded;
        if (!rsp_load_write) begin
          host_last_read = rsp_load_data;
        end
        loaded = {rsp_load_write, rsp_load_status, host_last_read};
        host_responses.push_back(loaded);
        host_loaded = 1'b1;
        host_loads++;
      end

      if (host_hold && (!host_rsp_valid || {host_rsp_write, host_rsp_status, host_rsp_rdata} !== host_held)) begin
        fail("host response changed before it was taken");
      end
      host_hold = 1'b0;
      if (host_rsp_valid && host_rsp_ready) begin
        host_response_t wanted;
        if (host_responses.size() == 0) begin
          fail("host response that was never loaded");
        end else begin
          wanted = host_responses.pop_front();
          host_delivered++;
          if ({host_rsp_write, host_rsp_status, host_rsp_rdata} !== wanted) begin
            fail("host response differs from the one loaded");
          end
        end
      end else if (host_rsp_valid) begin
        host_hold = 1'b1;
        host_held = {host_rsp_write, host_rsp_status, host_rsp_rdata};
      end

      cmd_promised <= cmd_open_next;
    end
  end

  task automatic host_test();
    int takes_before;
    int first_take;

    $display("host interface: random traffic");
    host_run = 1'b1;
    repeat (2000) @(negedge clk);

    // Core reset in mid-traffic, with a command offered in the first cycle after it
    host_reset = 1'b1;
    repeat (4) @(negedge clk);
    host_cmd_valid = 1'b1;
    host_cmd_write = 1'b1;
    host_cmd_addr = 30'h2AAA_AAAA;
    host_cmd_wmask = '1;
    host_reset = 1'b0;
    first_take = -1;
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(posedge clk);
      if (first_take < 0 && host_cmd_valid && host_cmd_ready) begin
        first_take = cycle;
      end
    end
    if (first_take != 1) begin
      fail($sformatf("command after reset taken in cycle %0d, expected 1", first_take));
    end
    repeat (2000) @(negedge clk);

    $display("host interface: throughput with the tracker always open");
    host_valid_pct = 100;
    host_accept_pct = 100;
    host_open_pct = 100;
    host_load_pct = 100;
    host_ready_pct = 100;
    repeat (10) @(negedge clk);
    takes_before = host_takes;
    repeat (200) @(negedge clk);
    $display("  %0d commands taken in 200 cycles", host_takes - takes_before);
    if (host_takes - takes_before < 199) begin
      fail("host command port below one command per cycle");
    end

    host_run = 1'b0;
    host_open_pct = 30;
    host_accept_pct = 50;
    repeat (50) @(negedge clk);
    if (host_commands.size() != 0 || host_responses.size() != 0 || cmd_valid || host_rsp_valid) begin
      fail("host interface did not drain");
    end
    $display("  taken %0d, accepted %0d, responses loaded %0d, delivered %0d", host_takes, host_accepts, host_loads, host_delivered);
  endtask

  // Remap

  typedef struct packed {
    logic        write;
    logic [5:0]  tag;
    logic [29:0] addr;
  } media_command_t;

  logic        remap_reset = 1'b1;
  logic        issue_valid = 1'b0;
  logic        issue_write = 1'b0;
  logic [5:0]  issue_entry = '0;
  logic [29:0] issue_addr = '0;
  logic        issue_ready;
  logic        write_cmd_sent;
  logic        media_cmd_valid;
  logic        media_cmd_ready = 1'b0;
  logic        media_cmd_write;
  logic [29:0] media_cmd_addr;
  logic [5:0]  media_cmd_tag;
  logic        table_req = 1'b0;
  logic        table_wear = 1'b0;
  logic        table_write = 1'b0;
  logic [9:0]  table_index = '0;
  logic [15:0] table_wdata = '0;
  logic        table_done;
  logic [15:0] table_rdata;

  mecc_remap u_remap (
    .clk             (clk),
    .reset           (remap_reset),
    .issue_valid     (issue_valid),
    .issue_write     (issue_write),
    .issue_entry     (issue_entry),
    .issue_addr      (issue_addr),
    .issue_ready     (issue_ready),
    .write_cmd_sent  (write_cmd_sent),
    .media_cmd_valid (media_cmd_valid),
    .media_cmd_ready (media_cmd_ready),
    .media_cmd_write (media_cmd_write),
    .media_cmd_addr  (media_cmd_addr),
    .media_cmd_tag   (media_cmd_tag),
    .table_req       (table_req),
    .table_wear      (table_wear),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata)
  );

  logic [15:0]    remap_map [1024];
  logic [15:0]    remap_wear [1024];
  media_command_t remap_expect[$];
  int             remap_regions [10] = '{0, 1, 4, 5, 6, 7, 100, 511, 512, 1023};
  bit             issue_run = 1'b0;
  bit             issue_hold = 1'b0;
  int             issue_valid_pct = 70;
  int             issue_write_pct = 50;
  int             media_ready_pct = 60;
  bit             issue_taken = 1'b0;
  int             issues = 0;
  int             media_commands = 0;
  int             media_writes = 0;
  bit             media_write_last = 1'b0;
  bit             media_hold = 1'b0;
  media_command_t media_held;
  bit             remap_in_reset = 1'b0;
  logic [15:0]    wear_read_expect;

  function automatic logic [9:0] physical_region(logic [9:0] region);
    return remap_map[region][9:0];
  endfunction

  // Tracker issue model and media controller
  always @(negedge clk) begin
    if (issue_run) begin
      if (!issue_valid || issue_taken) begin
        issue_valid = coin(issue_valid_pct);
        if (issue_valid) begin
          issue_write = coin(issue_write_pct);
          issue_entry = issue_entry + 6'd1;
          issue_addr = {10'(remap_regions[$urandom_range(9, 0)]), 20'($urandom())};
        end
      end
    end else if (!issue_hold) begin
      issue_valid = 1'b0;
    end
    issue_taken = 1'b0;
    media_cmd_ready = coin(media_ready_pct);
  end

  // Remap checks
  always @(posedge clk) begin
    if (remap_reset) begin
      if (remap_in_reset && (issue_ready || media_cmd_valid || write_cmd_sent || table_done)) begin
        fail("remap not idle in reset");
      end
      remap_in_reset = 1'b1;
      remap_expect.delete();
      media_hold = 1'b0;
      media_write_last = 1'b0;
    end else begin
      remap_in_reset = 1'b0;

      // Firmware WEAR access starts once earlier increments are done
      if (u_remap.wear_firmware_start) begin
        if (table_write) begin
          remap_wear[table_index] = table_wdata;
        end else begin
          wear_read_expect = remap_wear[table_index];
        end
      end

      if (issue_valid && issue_ready) begin
        logic [9:0] physical;
        physical = physical_region(issue_addr[29:20]);
        remap_expect.push_back({issue_write, issue_entry, physical, issue_addr[19:0]});
        if (issue_write) begin
          remap_wear[physical] = saturating_increment(remap_wear[physical]);
        end
        issue_taken = 1'b1;
        issues++;
      end

      if (write_cmd_sent !== media_write_last) begin
        fail("write_cmd_sent does not follow the write command transfer");
      end
      media_write_last = media_cmd_valid && media_cmd_ready && media_cmd_write;

      if (media_hold && (!media_cmd_valid || {media_cmd_write, media_cmd_tag, media_cmd_addr} !== media_held)) begin
        fail("media command changed before it was taken");
      end
      media_hold = 1'b0;
      if (media_cmd_valid && media_cmd_ready) begin
        media_command_t wanted;
        if (remap_expect.size() == 0) begin
          fail("media command that was never issued");
        end else begin
          wanted = remap_expect.pop_front();
          if ({media_cmd_write, media_cmd_tag, media_cmd_addr} !== wanted) begin
            fail($sformatf("media command %h, expected %h", {media_cmd_write, media_cmd_tag, media_cmd_addr}, wanted));
          end
        end
        media_commands++;
        if (media_cmd_write) begin
          media_writes++;
        end
      end else if (media_cmd_valid) begin
        media_hold = 1'b1;
        media_held = {media_cmd_write, media_cmd_tag, media_cmd_addr};
      end
    end
  end

  task automatic table_access(input bit wear, input bit write, input logic [9:0] index, input logic [15:0] wdata,
                              output logic [15:0] rdata, output int cycles);
    @(negedge clk);
    table_req = 1'b1;
    table_wear = wear;
    table_write = write;
    table_index = index;
    table_wdata = wdata;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (table_done !== 1'b1);
    rdata = table_rdata;
    @(negedge clk);
    table_req = 1'b0;
  endtask

  task automatic remap_drain();
    issue_run = 1'b0;
    media_ready_pct = 100;
    repeat (40) @(negedge clk);
    if (remap_expect.size() != 0 || media_cmd_valid || u_remap.wear_count != 0 || u_remap.wear_state != 0) begin
      fail("remap did not drain");
    end
  endtask

  task automatic remap_check_wear(string when);
    logic [15:0] value;
    int          cycles;
    for (int index = 0; index < 10; index++) begin
      logic [9:0] physical;
      physical = physical_region(10'(remap_regions[index]));
      table_access(1'b1, 1'b0, physical, 16'd0, value, cycles);
      if (value !== remap_wear[physical]) begin
        fail($sformatf("%s: WEAR[%0d] = %h, expected %h", when, physical, value, remap_wear[physical]));
      end
    end
  endtask

  task automatic remap_test();
    logic [15:0] value;
    logic [15:0] ignored;
    int          cycles;
    int          longest;
    int          start_cycle;
    int          issues_before;
    bit          traffic_done;

    $display("remap: loading MAP and WEAR through the firmware port");
    for (int region = 0; region < 1024; region++) begin
      value = {6'(region * 5), 10'((region * 37 + 5) % 1024)};
      table_access(1'b0, 1'b1, 10'(region), value, ignored, cycles);
      remap_map[region] = value;
    end
    for (int physical = 0; physical < 1024; physical++) begin
      value = 16'(physical * 3);
      table_access(1'b1, 1'b1, 10'(physical), value, ignored, cycles);
      remap_wear[physical] = value;
    end
    // Two regions start close to saturation
    for (int index = 3; index < 5; index++) begin
      logic [9:0] physical;
      physical = physical_region(10'(remap_regions[index]));
      table_access(1'b1, 1'b1, physical, 16'hFFFD, ignored, cycles);
      remap_wear[physical] = 16'hFFFD;
    end
    longest = 0;
    for (int region = 0; region < 1024; region++) begin
      table_access(1'b0, 1'b0, 10'(region), 16'd0, value, cycles);
      longest = cycles > longest ? cycles : longest;
      if (value !== remap_map[region]) begin
        fail($sformatf("MAP[%0d] = %h, expected %h", region, value, remap_map[region]));
      end
      table_access(1'b1, 1'b0, 10'(region), 16'd0, value, cycles);
      if (value !== remap_wear[region]) begin
        fail($sformatf("WEAR[%0d] = %h, expected %h", region, value, remap_wear[region]));
      end
    end
    $display("  idle firmware read completes in %0d cycles", longest);

    $display("remap: random issue with firmware accesses and media back-pressure");
    issue_run = 1'b1;
    traffic_done = 1'b0;
    fork
      begin
        while (issues < 3000) begin
          @(negedge clk);
        end
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          int          choice;
          logic [9:0]  index;
          choice = $urandom_range(3, 0);
          if (choice == 0) begin
            index = 10'($urandom());
            table_access(1'b0, 1'b0, index, 16'd0, value, cycles);
            if (value !== remap_map[index]) begin
              fail($sformatf("MAP[%0d] read in traffic = %h, expected %h", index, value, remap_map[index]));
            end
          end else if (choice == 1) begin
            // Only regions that carry no traffic are remapped while busy
            index = 10'(200 + $urandom_range(99, 0));
            value = {6'($urandom()), remap_map[index][9:0]};
            table_access(1'b0, 1'b1, index, value, ignored, cycles);
            remap_map[index] = value;
          end else if (choice == 2) begin
            index = physical_region(10'(remap_regions[$urandom_range(9, 0)]));
            table_access(1'b1, 1'b0, index, 16'd0, value, cycles);
            if (value !== wear_read_expect) begin
              fail($sformatf("WEAR[%0d] read in traffic = %h, expected %h", index, value, wear_read_expect));
            end
          end else begin
            index = physical_region(10'(remap_regions[$urandom_range(9, 0)]));
            table_access(1'b1, 1'b1, index, coin(50) ? 16'hFFF0 : 16'($urandom_range(1000, 0)), ignored, cycles);
          end
          repeat ($urandom_range(20, 0)) @(negedge clk);
        end
      end
    join
    remap_drain();
    $display("  %0d issues, %0d media commands, %0d writes", issues, media_commands, media_writes);
    remap_check_wear("after traffic");

    $display("remap: issue rate with media_cmd_ready high");
    for (int write_pct = 0; write_pct <= 100; write_pct += 50) begin
      issue_valid_pct = 100;
      issue_write_pct = write_pct;
      media_ready_pct = 100;
      issue_run = 1'b1;
      repeat (20) @(negedge clk);
      issues_before = issues;
      start_cycle = core_cycle;
      while (issues - issues_before < 400) begin
        @(negedge clk);
      end
      $display("  %0d%% writes: %0.2f cycles per issue", write_pct, real'(core_cycle - start_cycle) / 400.0);
      if (write_pct <= 50 && core_cycle - start_cycle > 800) begin
        fail("remap issue rate below one every two cycles");
      end
      remap_drain();
    end
    remap_check_wear("after rate runs");

    $display("remap: firmware access waits for issue, then completes once idle");
    issue_valid_pct = 100;
    issue_write_pct = 0;
    media_ready_pct = 0;
    issue_run = 1'b1;
    repeat (30) @(negedge clk);
    issue_hold = 1'b1;
    fork
      begin
        table_access(1'b0, 1'b0, 10'd4, 16'd0, value, cycles);
      end
      begin
        repeat (40) @(negedge clk);
        issue_run = 1'b0;
        issue_hold = 1'b0;
        start_cycle = core_cycle;
      end
    join
    $display("  done %0d cycles after issue went idle", core_cycle - start_cycle);
    if (value !== remap_map[4] || core_cycle - start_cycle > 8) begin
      fail("firmware MAP access not completed promptly once idle");
    end
    remap_drain();

    $display("remap: core reset in mid-traffic");
    issue_valid_pct = 70;
    issue_write_pct = 50;
    media_ready_pct = 50;
    issue_run = 1'b1;
    repeat (300) @(negedge clk);
    remap_reset = 1'b1;
    repeat (3) @(negedge clk);
    issue_valid = 1'b1;
    issue_write = 1'b0;
    issue_entry = 6'd9;
    issue_addr = {10'd100, 20'h12345};
    remap_reset = 1'b0;
    issues_before = issues;
    repeat (300) @(negedge clk);
    remap_drain();
    if (issues - issues_before < 10) begin
      fail("no issue after the remap reset");
    end
  endtask

  // Registers and ring nodes

  // Nodes 0 to 3 form ring A with its master, nodes 4 and 5 form ring B,
  // a master and two nodes linked back to back.
  localparam int NODES = 6;

  logic        node_core_reset [NODES];
  logic        node_busy [NODES];
  logic        node_event_corrected [NODES];
  logic        node_event_uncorrectable [NODES];
  logic [1:0]  node_id [NODES];
  logic [6:0]  node_free [NODES];
  logic        node_idle [NODES];
  logic        node_ring_reset [NODES];
  logic        node_in_valid [NODES];
  logic        node_in_ready [NODES];
  logic [15:0] node_in_data [NODES];
  logic        node_out_valid [NODES];
  logic        node_out_ready [NODES];
  logic [15:0] node_out_data [NODES];
  logic        node_enable [NODES];
  logic [2:0]  node_retry_limit [NODES];
  logic [9:0]  node_die_fail [NODES];
  int          access_count [NODES];
  int          ack_count [NODES];
  int          map_write_count [NODES];
  int          clear_with_event [NODES];

  logic        ring_reset_a = 1'b1;
  logic        ring_reset_b = 1'b1;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    logic        ring_req;
    logic        ring_req_write;
    logic [5:0]  ring_req_addr;
    logic [15:0] ring_req_wdata;
    logic        core_ack;
    logic [15:0] core_rdata;
    logic        table_req;
    logic        table_wear;
    logic        table_write;
    logic [9:0]  table_index;
    logic [15:0] table_wdata;
    logic        table_done;
    logic [15:0] table_rdata;
    logic        issue_ready;
    logic        write_cmd_sent;
    logic        media_cmd_valid;
    logic        media_cmd_write;
    logic [29:0] media_cmd_addr;
    logic [5:0]  media_cmd_tag;
    logic        ack_before = 1'b0;
    logic        reset_before = 1'b0;
    logic        ring_reset_before = 1'b0;
    bit          clear_pending = 1'b0;

    assign node_ring_reset[node] = node < 4 ? ring_reset_a : ring_reset_b;

    mecc_ring u_ring (
      .ring_clk       (ring_clk),
      .ring_reset     (node_ring_reset[node]),
      .ring_reset_next (node_ring_reset[node]),
      .ring_node_id   (node_id[node]),
      .ring_in_valid  (node_in_valid[node]),
      .ring_in_ready  (node_in_ready[node]),
      .ring_in_data   (node_in_data[node]),
      .ring_out_valid (node_out_valid[node]),
      .ring_out_ready (node_out_ready[node]),
      .ring_out_data  (node_out_data[node]),
      .ring_req       (ring_req),
      .ring_req_write (ring_req_write),
      .ring_req_addr  (ring_req_addr),
      .ring_req_wdata (ring_req_wdata),
      .core_ack       (core_ack),
      .core_rdata     (core_rdata)
    );

    mecc_regs u_regs (
      .clk                 (clk),
      .reset               (node_core_reset[node]),
      .ring_req            (ring_req),
      .ring_req_write      (ring_req_write),
      .ring_req_addr       (ring_req_addr),
      .ring_req_wdata      (ring_req_wdata),
      .core_ack            (core_ack),
      .core_rdata          (core_rdata),
      .enable              (node_enable[node]),
      .retry_limit         (node_retry_limit[node]),
      .die_fail_mask       (node_die_fail[node]),
      .free_count          (node_free[node]),
      .idle                (node_idle[node]),
      .event_corrected     (node_event_corrected[node]),
      .event_uncorrectable (node_event_uncorrectable[node]),
      .table_req           (table_req),
      .table_wear          (table_wear),
      .table_write         (table_write),
      .table_index         (table_index),
      .table_wdata         (table_wdata),
      .table_done          (table_done),
      .table_rdata         (table_rdata)
    );

    // A busy node keeps an issue offered with the media port stalled, so
    // that MAP firmware accesses wait.
    mecc_remap u_remap (
      .clk             (clk),
      .reset           (node_core_reset[node]),
      .issue_valid     (node_busy[node]),
      .issue_write     (1'b0),
      .issue_entry     (6'd0),
      .issue_addr      (30'd0),
      .issue_ready     (issue_ready),
      .write_cmd_sent  (write_cmd_sent),
      .media_cmd_valid (media_cmd_valid),
      .media_cmd_ready (!node_busy[node]),
      .media_cmd_write (media_cmd_write),
      .media_cmd_addr  (media_cmd_addr),
      .media_cmd_tag   (media_cmd_tag),
      .table_req       (table_req),
      .table_wear      (table_wear),
      .table_write     (table_write),
      .table_index     (table_index),
      .table_wdata     (table_wdata),
      .table_done      (table_done),
      .table_rdata     (table_rdata)
    );

    // Core-side monitors
    always @(posedge clk) begin
      if (!node_core_reset[node]) begin
        if (u_regs.access_start) begin
          access_count[node]++;
        end
        if (u_remap.map_ce && u_remap.map_we) begin
          map_write_count[node]++;
        end
        if (clear_pending) begin
          if (u_regs.corrected_count !== 16'd1) begin
            fail($sformatf("node %0d: CORRECTED cleared with an event reads %0d", node, u_regs.corrected_count));
          end
          clear_with_event[node]++;
        end
        clear_pending = u_regs.write_strobe && u_regs.ring_req_addr == 6'h04 && node_event_corrected[node];
      end else begin
        clear_pending = 1'b0;
        if (reset_before && core_ack && !ack_before) begin
          fail($sformatf("node %0d: core_ack raised in reset", node));
        end
      end
      if (core_ack && !ack_before) begin
        ack_count[node]++;
      end
      ack_before = core_ack;
      reset_before = node_core_reset[node];
    end

    // Ring-side monitor
    always @(posedge ring_clk) begin
      if (node_ring_reset[node] && ring_reset_before && (node_in_ready[node] || node_out_valid[node] || ring_req)) begin
        fail($sformatf("node %0d: ring port active in reset", node));
      end
      ring_reset_before = node_ring_reset[node];
    end
  end

  // Ring A links, each with a random gate that can stall a transfer
  RingMaster   master_a = new("ring A");
  RingMaster   master_b = new("ring B");
  logic        master_a_out_valid = 1'b0;
  logic [15:0] master_a_out_data = '0;
  logic        master_a_out_ready;
  logic        master_a_in_valid;
  logic [15:0] master_a_in_data;
  logic        master_a_in_ready = 1'b0;
  logic        gate_a [5];
  int          gate_pct_a = 100;
  int          ready_mode_a = 0;
  int          valid_pct_a = 100;

  assign node_in_valid[0] = master_a_out_valid && gate_a[0];
  assign node_in_data[0] = master_a_out_data;
  assign master_a_out_ready = node_in_ready[0] && gate_a[0];
  for (genvar link = 1; link < 4; link++) begin : g_link_a
    assign node_in_valid[link] = node_out_valid[link - 1] && gate_a[link];
    assign node_in_data[link] = node_out_data[link - 1];
    assign node_out_ready[link - 1] = node_in_ready[link] && gate_a[link];
  end
  assign master_a_in_valid = node_out_valid[3] && gate_a[4];
  assign master_a_in_data = node_out_data[3];
  assign node_out_ready[3] = master_a_in_ready && gate_a[4];

  // Ring B links, all direct
  logic        master_b_out_valid = 1'b0;
  logic [15:0] master_b_out_data = '0;
  logic        master_b_out_ready;
  logic        master_b_in_valid;
  logic [15:0] master_b_in_data;
  logic        master_b_in_ready = 1'b0;
  int          ready_mode_b = 0;
  int          valid_pct_b = 100;

  assign node_in_valid[4] = master_b_out_valid;
  assign node_in_data[4] = master_b_out_data;
  assign master_b_out_ready = node_in_ready[4];
  assign node_in_valid[5] = node_out_valid[4];
  assign node_in_data[5] = node_out_data[4];
  assign node_out_ready[4] = node_in_ready[5];
  assign master_b_in_valid = node_out_valid[5];
  assign master_b_in_data = node_out_data[5];
  assign node_out_ready[5] = master_b_in_ready;

  function automatic bit ready_pattern(int mode);
    case (mode)
      1: return coin(50);
      2: return ring_cycle % 2 == 0;
      3: return ring_cycle % 2 == 1;
      4: return ring_cycle % 16 < 3;
      5: return coin(10);
      default: return 1'b1;
    endcase
  endfunction

  // Master pins
  always @(negedge ring_clk) begin
    if (ring_reset_a) begin
      master_a_out_valid = 1'b0;
      master_a_in_ready = 1'b0;
    end else begin
      master_a_out_valid = master_a.send_queue.size() != 0 && coin(valid_pct_a);
      if (master_a.send_queue.size() != 0) begin
        master_a_out_data = master_a.send_queue[0];
      end
      master_a_in_ready = ready_pattern(ready_mode_a);
    end
    for (int link = 0; link < 5; link++) begin
      gate_a[link] = coin(gate_pct_a);
    end
    if (ring_reset_b) begin
      master_b_out_valid = 1'b0;
      master_b_in_ready = 1'b0;
    end else begin
      master_b_out_valid = master_b.send_queue.size() != 0 && coin(valid_pct_b);
      if (master_b.send_queue.size() != 0) begin
        master_b_out_data = master_b.send_queue[0];
      end
      master_b_in_ready = ready_pattern(ready_mode_b);
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_reset_a) begin
      if (master_a_out_valid && master_a_out_ready) begin
        void'(master_a.send_queue.pop_front());
      end
      if (master_a_in_valid && master_a_in_ready) begin
        master_a.receive(master_a_in_data);
      end
    end
    if (!ring_reset_b) begin
      if (master_b_out_valid && master_b_out_ready) begin
        void'(master_b.send_queue.pop_front());
      end
      if (master_b_in_valid && master_b_in_ready) begin
        master_b.receive(master_b_in_data);
      end
    end
  end

  // Register model, one per node
  logic [3:0]  model_ctrl [NODES];
  logic [9:0]  model_die [NODES];
  logic [9:0]  model_map_index [NODES];
  logic [9:0]  model_wear_index [NODES];
  logic [15:0] model_corrected [NODES];
  logic [15:0] model_uncorrectable [NODES];
  logic [15:0] model_map [NODES][1024];
  logic [15:0] model_wear [NODES][1024];
  int          known_regions [6] = '{0, 3, 4, 255, 512, 1023};

  function automatic void model_core_reset(int node);
    model_ctrl[node] = 4'b0100;
    model_die[node] = '0;
    model_map_index[node] = '0;
    model_wear_index[node] = '0;
    model_corrected[node] = '0;
    model_uncorrectable[node] = '0;
  endfunction

  function automatic logic [15:0] model_access(int node, bit write, logic [5:0] addr, logic [15:0] wdata);
    logic [15:0] value;
    value = '0;
    case (addr)
      6'h00: begin
        if (write) model_ctrl[node] = wdata[3:0];
        value = {12'd0, model_ctrl[node]};
      end
      6'h01: begin
        if (write) model_die[node] = wdata[9:0];
        value = {6'd0, model_die[node]};
      end
      6'h02: value = {15'd0, node_idle[node]};
      6'h03: value = {9'd0, node_free[node]};
      6'h04: begin
        if (write) model_corrected[node] = '0;
        value = model_corrected[node];
      end
      6'h05: begin
        if (write) model_uncorrectable[node] = '0;
        value = model_uncorrectable[node];
      end
      6'h08: begin
        if (write) model_map_index[node] = wdata[9:0];
        value = {6'd0, model_map_index[node]};
      end
      6'h09: begin
        if (write) model_map[node][model_map_index[node]] = wdata;
        value = model_map[node][model_map_index[node]];
      end
      6'h0A: begin
        if (write) model_wear_index[node] = wdata[9:0];
        value = {6'd0, model_wear_index[node]};
      end
      6'h0B: begin
        if (write) model_wear[node][model_wear_index[node]] = wdata;
        value = model_wear[node][model_wear_index[node]];
      end
      default: value = '0;
    endcase
    return write ? wdata : value;
  endfunction

  function automatic logic [1:0] ring_id(int node);
    return node < 4 ? 2'(node) : 2'(node - 3);
  endfunction

  function automatic void ring_request_expect(int node, bit write, logic [5:0] addr, logic [15:0] wdata, logic [15:0] data);
    RingMaster   master;
    logic [1:0]  id;
    master = node < 4 ? master_a : master_b;
    id = ring_id(node);
    master.send_packet({1'b0, write, id, 6'd0, addr}, wdata);
    master.expect_node[id].push_back({1'b1, write, id, 6'd0, addr, data});
  endfunction

  function automatic void ring_request(int node, bit write, logic [5:0] addr, logic [15:0] wdata);
    ring_request_expect(node, write, addr, wdata, model_access(node, write, addr, wdata));
  endfunction

  function automatic void ring_through(bit ring_b);
    RingMaster   master;
    logic [15:0] header;
    logic [15:0] data;
    master = ring_b ? master_b : master_a;
    data = 16'($urandom());
    if (ring_b && coin(50)) begin
      header = {1'b0, 1'($urandom()), coin(50) ? 2'd0 : 2'd3, 6'd0, 6'($urandom())};
    end else begin
      header = {1'b1, 1'($urandom()), 2'($urandom()), 6'd0, 6'($urandom())};
    end
    master.send_packet(header, data);
    master.expect_pass.push_back({header, data});
  endfunction

  task automatic wait_drained(RingMaster master, int limit, string what);
    int cycles;
    cycles = 0;
    while (master.outstanding() != 0 && cycles < limit) begin
      @(posedge ring_clk);
      cycles++;
    end
    if (master.outstanding() != 0) begin
      fail($sformatf("%s: %0d items still outstanding after %0d ring cycles", what, master.outstanding(), limit));
      master.clear();
    end
  endtask

  task automatic check_outputs(int node);
    if (node_enable[node] !== model_ctrl[node][0] || node_retry_limit[node] !== model_ctrl[node][3:1] || node_die_fail[node] !== model_die[node]) begin
      fail($sformatf("node %0d: configuration outputs differ from the model", node));
    end
  endtask

  task automatic random_traffic(bit ring_b, int operations, bit reads_only);
    RingMaster master;
    int        addresses [10] = '{0, 1, 2, 3, 4, 5, 8, 9, 10, 11};
    master = ring_b ? master_b : master_a;
    for (int operation = 0; operation < operations; operation++) begin
      int waited;
      waited = 0;
      while (master.outstanding() > 16 && waited < 20000) begin
        @(posedge ring_clk);
        waited++;
      end
      if (waited == 20000) begin
        fail($sformatf("%s stalled", master.name));
        return;
      end
      if (coin(15)) begin
        ring_through(ring_b);
      end else begin
        int          node;
        logic [5:0]  addr;
        logic [15:0] wdata;
        bit          write;
        node = ring_b ? 4 + $urandom_range(1, 0) : $urandom_range(3, 0);
        if (coin(85)) begin
          addr = 6'(addresses[$urandom_range(9, 0)]);
        end else begin
          addr = coin(20) ? 6'(6 + $urandom_range(1, 0)) : 6'(12 + $urandom_range(51, 0));
        end
        write = !reads_only && coin(50);
        wdata = 16'($urandom());
        if (addr == 6'h08 || addr == 6'h0A) begin
          wdata[9:0] = 10'(known_regions[$urandom_range(5, 0)]);
        end
        ring_request(node, write, addr, wdata);
      end
      if (coin(30)) begin
        repeat ($urandom_range(3, 1)) @(posedge ring_clk);
      end
    end
  endtask

  task automatic pulse_events(int node, int corrected, int uncorrectable);
    int longest;
    longest = corrected > uncorrectable ? corrected : uncorrectable;
    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge clk);
      node_event_corrected[node] = cycle < corrected;
      node_event_uncorrectable[node] = cycle < uncorrectable;
    end
    @(negedge clk);
    node_event_corrected[node] = 1'b0;
    node_event_uncorrectable[node] = 1'b0;
    for (int count = 0; count < corrected; count++) begin
      model_corrected[node] = saturating_increment(model_corrected[node]);
    end
    for (int count = 0; count < uncorrectable; count++) begin
      model_uncorrectable[node] = saturating_increment(model_uncorrectable[node]);
    end
  endtask

  task automatic pulse_ring_reset_a(int cycles);
    @(negedge ring_clk);
    ring_reset_a = 1'b1;
    master_a.clear();
    repeat (cycles) @(negedge ring_clk);
    ring_reset_a = 1'b0;
  endtask

  task automatic wait_table_req(int node);
    int cycles;
    cycles = 0;
    while (cycles < 2000) begin
      @(posedge clk);
      cycles++;
      case (node)
        0: if (g_node[0].table_req) return;
        1: if (g_node[1].table_req) return;
        2: if (g_node[2].table_req) return;
        default: if (g_node[3].table_req) return;
      endcase
    end
    fail($sformatf("node %0d: table request never seen", node));
  endtask

  task automatic ring_test();
    int accesses_before;
    int acks_before;
    int writes_before;
    int start_ring_cycle;

    $display("ring A: every register of every node");
    for (int node = 0; node < 4; node++) begin
      ring_request(node, 1'b0, 6'h00, 16'd0);
      ring_request(node, 1'b0, 6'h03, 16'd0);
      ring_request(node, 1'b1, 6'h00, 16'hFFFF);
      ring_request(node, 1'b0, 6'h00, 16'd0);
      ring_request(node, 1'b1, 6'h00, 16'h0075);
      ring_request(node, 1'b0, 6'h00, 16'd0);
      ring_request(node, 1'b1, 6'h01, 16'hFFFF);
      ring_request(node, 1'b0, 6'h01, 16'd0);
      ring_request(node, 1'b1, 6'h01, 16'h0284);
      ring_request(node, 1'b0, 6'h01, 16'd0);
      ring_request(node, 1'b1, 6'h02, 16'hFFFF);
      ring_request(node, 1'b0, 6'h02, 16'd0);
      ring_request(node, 1'b1, 6'h03, 16'hFFFF);
      ring_request(node, 1'b0, 6'h03, 16'd0);
      ring_request(node, 1'b1, 6'h04, 16'hFFFF);
      ring_request(node, 1'b0, 6'h04, 16'd0);
      ring_request(node, 1'b1, 6'h05, 16'hFFFF);
      ring_request(node, 1'b0, 6'h05, 16'd0);
      ring_request(node, 1'b1, 6'h08, 16'hFFFF);
      ring_request(node, 1'b0, 6'h08, 16'd0);
      ring_request(node, 1'b1, 6'h0A, 16'hFC00);
      ring_request(node, 1'b0, 6'h0A, 16'd0);
      for (int addr = 6'h06; addr < 64; addr++) begin
        if (addr < 6'h08 || addr > 6'h0B) begin
          ring_request(node, 1'b1, 6'(addr), 16'hFFFF);
          ring_request(node, 1'b0, 6'(addr), 16'd0);
        end
      end
    end
    wait_drained(master_a, 20000, "register sweep");
    for (int node = 0; node < 4; node++) begin
      check_outputs(node);
    end

    $display("ring A: MAP and WEAR through the index and data registers");
    for (int node = 0; node < 4; node++) begin
      for (int index = 0; index < 6; index++) begin
        ring_request(node, 1'b1, 6'h08, 16'(known_regions[index]));
        ring_request(node, 1'b1, 6'h09, 16'($urandom()));
        ring_request(node, 1'b1, 6'h0A, 16'(known_regions[index]));
        ring_request(node, 1'b1, 6'h0B, 16'($urandom()));
      end
      for (int index = 0; index < 6; index++) begin
        ring_request(node, 1'b1, 6'h08, 16'(known_regions[index]));
        ring_request(node, 1'b0, 6'h09, 16'd0);
        ring_request(node, 1'b1, 6'h0A, 16'(known_regions[index]));
        ring_request(node, 1'b0, 6'h0B, 16'd0);
      end
    end
    wait_drained(master_a, 20000, "table load");

    $display("ring A: random traffic, gated links and random master ready");
    gate_pct_a = 70;
    ready_mode_a = 1;
    valid_pct_a = 60;
    start_ring_cycle = ring_cycle;
    random_traffic(1'b0, 600, 1'b0);
    wait_drained(master_a, 20000, "random traffic");
    $display("  %0d packets back in %0d ring cycles", master_a.packets, ring_cycle - start_ring_cycle);
    for (int node = 0; node < 4; node++) begin
      check_outputs(node);
    end

    $display("ring A: event counters");
    for (int node = 0; node < 4; node++) begin
      ring_request(node, 1'b1, 6'h04, 16'd0);
      ring_request(node, 1'b1, 6'h05, 16'd0);
    end
    wait_drained(master_a, 2000, "counter clear");
    for (int node = 0; node < 4; node++) begin
      pulse_events(node, $urandom_range(40, 1), $urandom_range(40, 1));
      ring_request(node, 1'b0, 6'h04, 16'd0);
      ring_request(node, 1'b0, 6'h05, 16'd0);
    end
    wait_drained(master_a, 2000, "counter reads");
    pulse_events(0, 65540, 65537);
    ring_request(0, 1'b0, 6'h04, 16'd0);
    ring_request(0, 1'b0, 6'h05, 16'd0);
    ring_request(0, 1'b1, 6'h04, 16'd0);
    ring_request(0, 1'b0, 6'h04, 16'd0);
    ring_request(0, 1'b0, 6'h05, 16'd0);
    wait_drained(master_a, 2000, "counters");
    // Clear while events keep arriving, so that some event meets the write
    @(negedge clk);
    node_event_corrected[1] = 1'b1;
    ring_request_expect(1, 1'b1, 6'h04, 16'd0, 16'd0);
    wait_drained(master_a, 2000, "clear under events");
    @(negedge clk);
    node_event_corrected[1] = 1'b0;
    ring_request(1, 1'b1, 6'h04, 16'd0);
    ring_request(1, 1'b0, 6'h04, 16'd0);
    wait_drained(master_a, 2000, "clear after events");
    if (clear_with_event[1] != 1) begin
      fail("clear in the cycle of an event was not exercised");
    end

    $display("ring A: ring reset while the core of node 2 waits on MAP");
    gate_pct_a = 100;
    ready_mode_a = 0;
    valid_pct_a = 100;
    @(negedge clk);
    node_busy[2] = 1'b1;
    ring_request(2, 1'b1, 6'h08, 16'd4);
    wait_drained(master_a, 2000, "index write");
    writes_before = map_write_count[2];
    acks_before = ack_count[2];
    accesses_before = access_count[2];
    ring_request(2, 1'b1, 6'h09, 16'hA5A5);
    wait_table_req(2);
    repeat (3) @(posedge ring_clk);
    pulse_ring_reset_a(2);
    // A new request in the first ring cycle after the reset
    ring_request(2, 1'b0, 6'h00, 16'd0);
    ring_through(1'b0);
    ring_request(3, 1'b0, 6'h01, 16'd0);
    repeat (60) @(posedge ring_clk);
    if (master_a.expect_node[2].size() != 1) begin
      fail("node 2 answered while its earlier access was still in the core");
    end
    @(negedge clk);
    node_busy[2] = 1'b0;
    wait_drained(master_a, 2000, "after ring reset");
    ring_request(2, 1'b0, 6'h09, 16'd0);
    wait_drained(master_a, 2000, "MAP read after ring reset");
    if (map_write_count[2] != writes_before + 1) begin
      fail($sformatf("node 2: %0d MAP writes for one dropped request", map_write_count[2] - writes_before));
    end
    if (ack_count[2] - acks_before != 2 || access_count[2] - accesses_before != 3) begin
      fail($sformatf("node 2: %0d acknowledges and %0d accesses, expected 2 and 3", ack_count[2] - acks_before, access_count[2] - accesses_before));
    end

    $display("ring A: ring reset in mid-traffic");
    gate_pct_a = 70;
    ready_mode_a = 1;
    fork
      random_traffic(1'b0, 60, 1'b1);
      begin
        repeat (150) @(posedge ring_clk);
        pulse_ring_reset_a(3);
      end
    join
    wait_drained(master_a, 20000, "traffic across ring reset");
    random_traffic(1'b0, 150, 1'b0);
    wait_drained(master_a, 20000, "traffic after ring reset");

    $display("ring A: core reset of node 1 while its MAP access waits");
    gate_pct_a = 100;
    ready_mode_a = 0;
    @(negedge clk);
    node_busy[1] = 1'b1;
    ring_request(1, 1'b1, 6'h00, 16'h000F);
    ring_request(1, 1'b1, 6'h08, 16'd3);
    wait_drained(master_a, 2000, "index write");
    // The read keeps the index it started with (3) across the core reset
    ring_request(1, 1'b0, 6'h09, 16'd0);
    ring_request(0, 1'b0, 6'h01, 16'd0);
    ring_through(1'b0);
    wait_table_req(1);
    @(negedge clk);
    node_core_reset[1] = 1'b1;
    model_core_reset(1);
    repeat (5) @(negedge clk);
    node_core_reset[1] = 1'b0;
    ring_request(3, 1'b0, 6'h00, 16'd0);
    ring_through(1'b0);
    repeat (30) @(negedge clk);
    node_busy[1] = 1'b0;
    wait_drained(master_a, 2000, "after core reset");
    check_outputs(1);

    $display("ring A: core reset of node 0 just after its acknowledge");
    ring_request(0, 1'b1, 6'h00, 16'h000B);
    wait_drained(master_a, 2000, "control write");
    accesses_before = access_count[0];
    ring_request(0, 1'b0, 6'h00, 16'd0);
    while (!g_node[0].core_ack) begin
      @(posedge clk);
    end
    @(negedge clk);
    node_core_reset[0] = 1'b1;
    repeat (3) @(negedge clk);
    node_core_reset[0] = 1'b0;
    model_core_reset(0);
    wait_drained(master_a, 2000, "read across core reset");
    if (access_count[0] - accesses_before != 1) begin
      fail($sformatf("node 0: read carried out %0d times", access_count[0] - accesses_before));
    end
    check_outputs(0);

    $display("ring A: request reaches node 3 while its core is in reset");
    @(negedge clk);
    node_core_reset[3] = 1'b1;
    model_core_reset(3);
    ring_request(3, 1'b0, 6'h00, 16'd0);
    repeat (60) @(posedge ring_clk);
    if (!g_node[3].ring_req) begin
      fail("node 3: request not raised during the core reset");
    end
    @(negedge clk);
    node_core_reset[3] = 1'b0;
    @(posedge clk);
    if (!g_node[3].u_regs.access_start) begin
      fail("node 3: waiting request not carried out in the first cycle after reset");
    end
    wait_drained(master_a, 2000, "request across core reset");

    $display("ring A: random traffic after the resets");
    gate_pct_a = 70;
    ready_mode_a = 1;
    random_traffic(1'b0, 200, 1'b0);
    wait_drained(master_a, 20000, "final traffic");
    for (int node = 0; node < 4; node++) begin
      check_outputs(node);
    end
  endtask

  task automatic pair_test();
    string names [6] = '{"always ready", "random 50%", "ready on even cycles", "ready on odd cycles", "3 of 16 cycles", "random 10%"};
    $display("ring B: two nodes back to back");
    for (int node = 4; node < 6; node++) begin
      for (int index = 0; index < 6; index++) begin
        ring_request(node, 1'b1, 6'h08, 16'(known_regions[index]));
        ring_request(node, 1'b1, 6'h09, 16'($urandom()));
        ring_request(node, 1'b1, 6'h0A, 16'(known_regions[index]));
        ring_request(node, 1'b1, 6'h0B, 16'($urandom()));
      end
    end
    wait_drained(master_b, 5000, "ring B table load");
    for (int mode = 0; mode < 6; mode++) begin
      int start;
      ready_mode_b = mode;
      valid_pct_b = mode == 1 ? 50 : 100;
      start = ring_cycle;
      random_traffic(1'b1, 60, 1'b0);
      wait_drained(master_b, 10000, names[mode]);
      $display("  master ready %s: 60 operations in %0d ring cycles", names[mode], ring_cycle - start);
    end
  endtask

  // Sequence

  initial begin
    for (int node = 0; node < NODES; node++) begin
      node_core_reset[node] = 1'b1;
      node_busy[node] = 1'b0;
      node_event_corrected[node] = 1'b0;
      node_event_uncorrectable[node] = 1'b0;
      node_id[node] = ring_id(node);
      node_free[node] = 7'(64 - 5 * node);
      node_idle[node] = node % 2 == 1;
      access_count[node] = 0;
      ack_count[node] = 0;
      map_write_count[node] = 0;
      clear_with_event[node] = 0;
      model_core_reset(node);
    end
    repeat (5) @(negedge ring_clk);
    ring_reset_a = 1'b0;
    ring_reset_b = 1'b0;
    @(negedge clk);
    host_reset = 1'b0;
    remap_reset = 1'b0;
    for (int node = 0; node < NODES; node++) begin
      node_core_reset[node] = 1'b0;
    end

    host_test();
    remap_test();
    ring_phase = 1'b1;
    ring_test();
    wait (pair_done);

    errors += master_a.errors + master_b.errors;
    if (errors == 0) begin
      $display("PASS control_tb at %0t ps", $time);
    end else begin
      $display("FAIL control_tb: %0d errors", errors);
    end
    $finish;
  end

  // Ring B runs alongside ring A
  bit ring_phase = 1'b0;
  bit pair_done = 1'b0;

  initial begin
    wait (ring_phase);
    pair_test();
    pair_done = 1'b1;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL control_tb: timeout");
    $finish;
  end

endmodule
