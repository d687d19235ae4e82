// Reset check input: the ports of mecc, with a response valid that no reset reaches
module mecc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic         host_cmd_write,
  input  logic [29:0]  host_cmd_addr,
  input  logic [511:0] host_cmd_wdata,
  input  logic [63:0]  host_cmd_wmask,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic         host_rsp_write,
  output logic [1:0]   host_rsp_status,
  output logic [511:0] host_rsp_rdata,
  output logic         media_cmd_valid,
  input  logic         media_cmd_ready,
  output logic         media_cmd_write,
  output logic [29:0]  media_cmd_addr,
  output logic [5:0]   media_cmd_tag,
  output logic         media_wr_valid,
  input  logic         media_wr_ready,
  output logic [159:0] media_wr_data,
  input  logic         media_rd_valid,
  input  logic [5:0]   media_rd_tag,
  input  logic [159:0] media_rd_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   ring_node_id,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [15:0]  ring_out_data
);

  assign scan_out = '0;
  assign host_rsp_write = 1'b0;
  assign host_rsp_status = '0;
  assign host_rsp_rdata = '0;
  assign media_cmd_write = 1'b0;
  assign media_cmd_addr = '0;
  assign media_cmd_tag = '0;
  assign media_wr_data = '0;
  assign ring_out_data = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_cmd_ready <= 1'b0;
      media_cmd_valid <= 1'b0;
      media_wr_valid <= 1'b0;
    end
  end

  // The fault: the valid only follows the host's ready
  always_ff @(posedge clk) begin
    if (host_rsp_ready && host_rsp_valid) begin
      host_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
    end
  end

endmodule
