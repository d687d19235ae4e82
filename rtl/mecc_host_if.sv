// Host command input register and response output register
module mecc_host_if (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,
  input  logic         enable,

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

  output logic         cmd_valid,
  output logic         cmd_write,
  output logic         cmd_partial,
  output logic [29:0]  cmd_addr,
  output logic [63:0]  cmd_wmask,
  output logic [511:0] cmd_wdata,
  input  logic         cmd_accept,
  input  logic         cmd_open_next,

  input  logic         rsp_load,
  input  logic         rsp_load_write,
  input  logic [1:0]   rsp_load_status,
  input  logic [511:0] rsp_load_data,
  output logic         rsp_taken
);

  // Command register
  logic cmd_take;
  logic cmd_stays;

  assign cmd_take = host_cmd_valid && host_cmd_ready;
  assign cmd_stays = cmd_valid && !cmd_accept;

  // Ready may only rise for a cycle in which the register is sure to be free,
  // either because nothing could arrive and the held command was accepted, or
  // because the tracker has promised to accept whatever is held then. It also
  // stays low while the engine is disabled and from the cycle before reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      host_cmd_ready <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
    end else begin
      host_cmd_ready <= !reset_next && enable && (!(host_cmd_ready || cmd_stays) || cmd_open_next);
      cmd_valid <= cmd_take || cmd_stays;
      if (cmd_take) begin
        cmd_write <= host_cmd_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      cmd_addr <= host_cmd_addr;
      cmd_wmask <= host_cmd_wmask;
      cmd_wdata <= host_cmd_wdata;
    end
  end

  assign cmd_partial = cmd_write && !(&cmd_wmask);

  // Response register
  logic rsp_open;
  logic rsp_fill;

  assign rsp_open = !host_rsp_valid || host_rsp_ready;
  assign rsp_fill = rsp_load && rsp_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_rsp_valid <= 1'b0;
      host_rsp_write <= 1'b0;
      host_rsp_status <= 2'd0;
      rsp_taken <= 1'b0;
    end else begin
      host_rsp_valid <= rsp_fill || !rsp_open;
      rsp_taken <= rsp_fill;
      if (rsp_fill) begin
        host_rsp_write <= rsp_load_write;
        host_rsp_status <= rsp_load_status;
      end
    end
  end

  // A write response leaves the read data as it was
  always_ff @(posedge clk) begin
    if (rsp_fill && !rsp_load_write) begin
      host_rsp_rdata <= rsp_load_data;
    end
  end

endmodule
