// Control outputs known through and after both resets, from an all-X start
`timescale 1ns / 1ps

module reset_tb;

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         host_cmd_valid;
  wire          host_cmd_ready;
  logic         host_cmd_write;
  logic [29:0]  host_cmd_addr;
  logic [511:0] host_cmd_wdata;
  logic [63:0]  host_cmd_wmask;
  wire          host_rsp_valid;
  logic         host_rsp_ready;
  wire          host_rsp_write;
  wire  [1:0]   host_rsp_status;
  wire  [511:0] host_rsp_rdata;
  wire          media_cmd_valid;
  logic         media_cmd_ready;
  wire          media_cmd_write;
  wire  [29:0]  media_cmd_addr;
  wire  [5:0]   media_cmd_tag;
  wire          media_wr_valid;
  logic         media_wr_ready;
  wire  [159:0] media_wr_data;
  logic         media_rd_valid;
  logic [5:0]   media_rd_tag;
  logic [159:0] media_rd_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [1:0]   ring_node_id;
  logic         ring_in_valid;
  wire          ring_in_ready;
  logic [15:0]  ring_in_data;
  wire          ring_out_valid;
  logic         ring_out_ready;
  wire  [15:0]  ring_out_data;

  mecc dut (.*);

  localparam real CLK_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_RING_CYCLES = 10;
  localparam int AFTER_RING_CYCLES = 30;

  // Registers see a reset from the fourth edge after it is asserted, so
  // outputs are judged from the fifth.
  localparam int SETTLE_EDGES = 5;

  // Control outputs of each clock domain
  wire [10:0] core_controls = {scan_out[6:0], host_cmd_ready, host_rsp_valid, media_cmd_valid, media_wr_valid};
  wire [2:0] ring_controls = {scan_out[7], ring_in_ready, ring_out_valid};
  string core_names [11] = '{"scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
                             "scan_out[1]", "scan_out[0]", "host_cmd_ready", "host_rsp_valid",
                             "media_cmd_valid", "media_wr_valid"};
  string ring_names [3] = '{"scan_out[7]", "ring_in_ready", "ring_out_valid"};

  int core_edges;
  int ring_edges;
  int core_samples;
  int ring_samples;
  int unknown;
  bit done;
  bit [10:0] core_seen;
  bit [2:0] ring_seen;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // Sampled mid-cycle in each domain
  always @(negedge clk) begin
    if (!done && core_edges >= SETTLE_EDGES) begin
      core_samples++;
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        if ($isunknown(core_controls[bit_index])) begin
          unknown++;
          if (!core_seen[bit_index]) begin
            core_seen[bit_index] = 1'b1;
            $display("%0t ps: %s is %b", $time, core_names[10 - bit_index], core_controls[bit_index]);
          end
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (!done && ring_edges >= SETTLE_EDGES) begin
      ring_samples++;
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if ($isunknown(ring_controls[bit_index])) begin
          unknown++;
          if (!ring_seen[bit_index]) begin
            ring_seen[bit_index] = 1'b1;
            $display("%0t ps: %s is %b", $time, ring_names[2 - bit_index], ring_controls[bit_index]);
          end
        end
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_cmd_valid = 1'b0;
    host_cmd_write = 1'b0;
    host_cmd_addr = '0;
    host_cmd_wdata = '0;
    host_cmd_wmask = '0;
    host_rsp_ready = 1'b1;
    media_cmd_ready = 1'b1;
    media_wr_ready = 1'b1;
    media_rd_valid = 1'b0;
    media_rd_tag = '0;
    media_rd_data = '0;
    ring_node_id = 2'd1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;

    #(RESET_RING_CYCLES * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(AFTER_RING_CYCLES * RING_PERIOD);
    done = 1'b1;

    $display("Data outputs still unknown at the end: host_rsp_rdata %0d, host_rsp_status %0d, host_rsp_write %0d, media_cmd %0d, media_wr_data %0d, ring_out_data %0d bits",
             count_unknown(host_rsp_rdata), count_unknown(host_rsp_status), count_unknown(host_rsp_write),
             count_unknown({media_cmd_write, media_cmd_addr, media_cmd_tag}), count_unknown(media_wr_data),
             count_unknown(ring_out_data));
    $display("Reset check: 14 control outputs, %0d core and %0d ring samples, %0d unknown", core_samples, ring_samples, unknown);
    if (unknown == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

  function automatic int count_unknown(input logic [511:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

endmodule
