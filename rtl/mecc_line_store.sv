// Line buffers WM, RR and RAW with their port arbiters. Each macro is
// single-ported, so every requester asks for its port in cycle c and is
// granted by fixed priority in the same cycle. The winner is registered into
// the port register, the macro acts at the end of cycle c+1, and read data is
// valid in cycle c+2 for the consumer's first register.
module mecc_line_store (
  input  logic         clk,
  input  logic         reset,

  input  logic         wm_write_valid,
  input  logic         wm_write_load,
  input  logic [5:0]   wm_write_entry,
  input  logic [511:0] wm_write_data,
  input  logic         wm_read_valid,
  input  logic [5:0]   wm_read_entry,
  output logic         wm_read_grant,
  output logic [511:0] wm_rdata,

  input  logic         land_valid,
  input  logic [5:0]   land_entry,
  input  logic         land_is_read,
  input  logic [511:0] land_data,
  input  logic [127:0] land_syndromes,
  input  logic [9:0]   land_mask,

  input  logic         rr_head_valid,
  input  logic [5:0]   rr_head_entry,
  output logic         rr_head_grant,
  input  logic         rr_mask_valid,
  input  logic [5:0]   rr_mask_entry,
  input  logic [63:0]  rr_mask_data,
  output logic         rr_mask_grant,
  input  logic         rr_corr_valid,
  input  logic [5:0]   rr_corr_entry,
  input  logic [511:0] rr_corr_data,
  output logic         rr_corr_grant,
  input  logic         rr_merge_valid,
  input  logic [5:0]   rr_merge_entry,
  output logic         rr_merge_grant,
  output logic [511:0] rr_rdata,

  input  logic         raw_corr_valid,
  input  logic         raw_corr_write,
  input  logic [5:0]   raw_corr_entry,
  input  logic [511:0] raw_corr_data,
  output logic         raw_corr_grant,
  input  logic         raw_merge_valid,
  input  logic [5:0]   raw_merge_entry,
  output logic         raw_merge_grant,
  output logic [511:0] raw_rdata,

  input  logic         syn_read_valid,
  input  logic [5:0]   syn_read_entry,
  output logic         syn_read_grant,
  output logic [127:0] syn_rdata_syndromes,
  output logic [9:0]   syn_rdata_mask
);

  // WM: host write first, then encoder read
  logic         wm_ce;
  logic         wm_we;
  logic [5:0]   wm_addr;
  logic [511:0] wm_wdata;

  assign wm_read_grant = wm_read_valid && !wm_write_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      wm_ce <= 1'b0;
      wm_we <= 1'b0;
    end else begin
      wm_ce <= wm_write_valid || wm_read_valid;
      wm_we <= wm_write_valid;
    end
  end

  // Write data loads whenever a write is offered, so the accept decision
  // drives only the write enable and the address select
  always_ff @(posedge clk) begin
    if (wm_write_valid) begin
      wm_addr <= wm_write_entry;
    end else if (wm_read_valid) begin
      wm_addr <= wm_read_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (wm_write_load) begin
      wm_wdata <= wm_write_data;
    end
  end

  mecc_sram_64x256 u_wm0 (
    .clk   (clk),
    .ce    (wm_ce),
    .we    (wm_we),
    .addr  (wm_addr),
    .wdata (wm_wdata[255:0]),
    .rdata (wm_rdata[255:0])
  );

  mecc_sram_64x256 u_wm1 (
    .clk   (clk),
    .ce    (wm_ce),
    .we    (wm_we),
    .addr  (wm_addr),
    .wdata (wm_wdata[511:256]),
    .rdata (wm_rdata[511:256])
  );

  // RR: landing write, head read, mask write, correction write, merge read
  logic         rr_land;
  logic         rr_ce;
  logic         rr_we;
  logic [5:0]   rr_addr;
  logic [511:0] rr_wdata;

  assign rr_land = land_valid && land_is_read;
  assign rr_head_grant = rr_head_valid && !rr_land;
  assign rr_mask_grant = rr_mask_valid && !rr_land && !rr_head_valid;
  assign rr_corr_grant = rr_corr_valid && !rr_land && !rr_head_valid && !rr_mask_valid;
  assign rr_merge_grant = rr_merge_valid && !rr_land && !rr_head_valid && !rr_mask_valid && !rr_corr_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      rr_ce <= 1'b0;
      rr_we <= 1'b0;
    end else begin
      rr_ce <= rr_land || rr_head_valid || rr_mask_valid || rr_corr_valid || rr_merge_valid;
      rr_we <= rr_land || rr_mask_grant || rr_corr_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rr_land) begin
      rr_addr <= land_entry;
      rr_wdata <= land_data;
    end else if (rr_head_valid) begin
      rr_addr <= rr_head_entry;
    end else if (rr_mask_valid) begin
      rr_addr <= rr_mask_entry;
      rr_wdata <= {448'd0, rr_mask_data};
    end else if (rr_corr_valid) begin
      rr_addr <= rr_corr_entry;
      rr_wdata <= rr_corr_data;
    end else if (rr_merge_valid) begin
      rr_addr <= rr_merge_entry;
    end
  end

  mecc_sram_64x256 u_rr0 (
    .clk   (clk),
    .ce    (rr_ce),
    .we    (rr_we),
    .addr  (rr_addr),
    .wdata (rr_wdata[255:0]),
    .rdata (rr_rdata[255:0])
  );

  mecc_sram_64x256 u_rr1 (
    .clk   (clk),
    .ce    (rr_ce),
    .we    (rr_we),
    .addr  (rr_addr),
    .wdata (rr_wdata[511:256]),
    .rdata (rr_rdata[511:256])
  );

  // RAW data: landing write, corrector access, merge read
  logic         raw_ce;
  logic         raw_we;
  logic [5:0]   raw_addr;
  logic [511:0] raw_wdata;

  assign raw_corr_grant = raw_corr_valid && !land_valid;
  assign raw_merge_grant = raw_merge_valid && !land_valid && !raw_corr_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_ce <= 1'b0;
      raw_we <= 1'b0;
    end else begin
      raw_ce <= land_valid || raw_corr_valid || raw_merge_valid;
      raw_we <= land_valid || (raw_corr_grant && raw_corr_write);
    end
  end

  always_ff @(posedge clk) begin
    if (land_valid) begin
      raw_addr <= land_entry;
      raw_wdata <= land_data;
    end else if (raw_corr_valid) begin
      raw_addr <= raw_corr_entry;
      raw_wdata <= raw_corr_data;
    end else if (raw_merge_valid) begin
      raw_addr <= raw_merge_entry;
    end
  end

  mecc_sram_64x256 u_raw0 (
    .clk   (clk),
    .ce    (raw_ce),
    .we    (raw_we),
    .addr  (raw_addr),
    .wdata (raw_wdata[255:0]),
    .rdata (raw_rdata[255:0])
  );

  mecc_sram_64x256 u_raw1 (
    .clk   (clk),
    .ce    (raw_ce),
    .we    (raw_we),
    .addr  (raw_addr),
    .wdata (raw_wdata[511:256]),
    .rdata (raw_rdata[511:256])
  );

  // RAW syndromes and applied mask: landing write, solver read
  logic         syn_ce;
  logic         syn_we;
  logic [5:0]   syn_addr;
  logic [137:0] syn_wdata;
  logic [255:0] syn_rdata;

  assign syn_read_grant = syn_read_valid && !land_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      syn_ce <= 1'b0;
      syn_we <= 1'b0;
    end else begin
      syn_ce <= land_valid || syn_read_valid;
      syn_we <= land_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (land_valid) begin
      syn_addr <= land_entry;
      syn_wdata <= {land_mask, land_syndromes};
    end else if (syn_read_valid) begin
      syn_addr <= syn_read_entry;
    end
  end

  mecc_sram_64x256 u_raw2 (
    .clk   (clk),
    .ce    (syn_ce),
    .we    (syn_we),
    .addr  (syn_addr),
    .wdata ({118'd0, syn_wdata}),
    .rdata (syn_rdata)
  );

  assign syn_rdata_syndromes = syn_rdata[127:0];
  assign syn_rdata_mask = syn_rdata[137:128];

endmodule
