// Greenfly-MECC media ECC engine, one channel
module mecc #(
  parameter int POSITIONS_PER_CYCLE = 5,
  parameter int SCAN_CHAINS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   host_cmd_valid,
  output logic                   host_cmd_ready,
  input  logic                   host_cmd_write,
  input  logic [29:0]            host_cmd_addr,
  input  logic [511:0]           host_cmd_wdata,
  input  logic [63:0]            host_cmd_wmask,

  output logic                   host_rsp_valid,
  input  logic                   host_rsp_ready,
  output logic                   host_rsp_write,
  output logic [1:0]             host_rsp_status,
  output logic [511:0]           host_rsp_rdata,

  output logic                   media_cmd_valid,
  input  logic                   media_cmd_ready,
  output logic                   media_cmd_write,
  output logic [29:0]            media_cmd_addr,
  output logic [5:0]             media_cmd_tag,

  output logic                   media_wr_valid,
  input  logic                   media_wr_ready,
  output logic [159:0]           media_wr_data,

  input  logic                   media_rd_valid,
  input  logic [5:0]             media_rd_tag,
  input  logic [159:0]           media_rd_data,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [1:0]             ring_node_id,
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic [15:0]            ring_out_data
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic core_reset_next;
  logic ring_reset;
  logic ring_reset_next;

  mecc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset),
    .reset_next (core_reset_next)
  );

  mecc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset),
    .reset_next (ring_reset_next)
  );

  // Configuration and status
  logic        enable;
  logic [2:0]  retry_limit;
  logic [9:0]  die_fail_mask;
  logic [6:0]  free_count;
  logic        idle;
  logic        event_corrected;
  logic        event_uncorrectable;

  // Ring crossing
  logic        ring_req;
  logic        ring_req_write;
  logic [5:0]  ring_req_addr;
  logic [15:0] ring_req_wdata;
  logic        core_ack;
  logic [15:0] core_rdata;

  // Firmware table access
  logic        table_req;
  logic        table_wear;
  logic        table_write;
  logic [9:0]  table_index;
  logic [15:0] table_wdata;
  logic        table_done;
  logic [15:0] table_rdata;

  // Registered host command
  logic         cmd_valid;
  logic         cmd_write;
  logic         cmd_partial;
  logic [29:0]  cmd_addr;
  logic [63:0]  cmd_wmask;
  logic [511:0] cmd_wdata;
  logic         cmd_accept;
  logic [5:0]   cmd_entry;
  logic         cmd_open_next;

  // Host response
  logic        rsp_load;
  logic        rsp_load_write;
  logic [1:0]  rsp_load_status;
  logic        rsp_taken;

  // Media issue
  logic        issue_valid;
  logic        issue_write;
  logic [5:0]  issue_entry;
  logic [29:0] issue_addr;
  logic        issue_ready;
  logic        write_cmd_sent;

  // Encoder control
  logic        enc_start;
  logic [5:0]  enc_entry;
  logic        enc_partial;
  logic        enc_ready;
  logic        enc_done;
  logic [5:0]  enc_done_entry;

  // Landing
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

  // Solver to corrector
  logic           solved_valid;
  logic           solved_ready;
  logic [5:0]     solved_entry;
  logic           solved_is_read;
  logic [16:0][7:0] solved_locator;
  logic [15:0][7:0] solved_evaluator;
  logic [4:0]     solved_degree;

  // Decode outcome
  logic        dec_done;
  logic [5:0]  dec_entry;
  logic        dec_ok;

  // Line store requests
  logic         rr_head_valid;
  logic [5:0]   rr_head_entry;
  logic         rr_head_grant;
  logic         rr_mask_valid;
  logic [5:0]   rr_mask_entry;
  logic [63:0]  rr_mask_data;
  logic         rr_mask_grant;
  logic         rr_corr_valid;
  logic [5:0]   rr_corr_entry;
  logic [511:0] rr_corr_data;
  logic         rr_corr_grant;
  logic         rr_merge_valid;
  logic [5:0]   rr_merge_entry;
  logic         rr_merge_grant;
  logic [511:0] rr_rdata;

  logic         raw_corr_valid;
  logic         raw_corr_write;
  logic [5:0]   raw_corr_entry;
  logic [511:0] raw_corr_data;
  logic         raw_corr_grant;
  logic         raw_merge_valid;
  logic [5:0]   raw_merge_entry;
  logic         raw_merge_grant;
  logic [511:0] raw_rdata;

  logic         syn_read_valid;
  logic [5:0]   syn_read_entry;
  logic         syn_read_grant;
  logic [127:0] syn_rdata_syndromes;
  logic [9:0]   syn_rdata_mask;

  logic         wm_read_valid;
  logic [5:0]   wm_read_entry;
  logic         wm_read_grant;
  logic [511:0] wm_rdata;

  mecc_host_if u_host_if (
    .clk             (clk),
    .reset           (core_reset),
    .reset_next      (core_reset_next),
    .enable          (enable),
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
    .rsp_load_data   (rr_rdata),
    .rsp_taken       (rsp_taken)
  );

  mecc_tracker u_tracker (
    .clk                 (clk),
    .reset               (core_reset),
    .retry_limit         (retry_limit),
    .free_count          (free_count),
    .idle                (idle),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .cmd_valid           (cmd_valid),
    .cmd_write           (cmd_write),
    .cmd_partial         (cmd_partial),
    .cmd_addr            (cmd_addr),
    .cmd_wmask           (cmd_wmask),
    .cmd_accept          (cmd_accept),
    .cmd_entry           (cmd_entry),
    .cmd_open_next       (cmd_open_next),
    .rsp_load            (rsp_load),
    .rsp_load_write      (rsp_load_write),
    .rsp_load_status     (rsp_load_status),
    .rsp_taken           (rsp_taken),
    .rr_head_valid       (rr_head_valid),
    .rr_head_entry       (rr_head_entry),
    .rr_head_grant       (rr_head_grant),
    .rr_mask_valid       (rr_mask_valid),
    .rr_mask_entry       (rr_mask_entry),
    .rr_mask_data        (rr_mask_data),
    .rr_mask_grant       (rr_mask_grant),
    .issue_valid         (issue_valid),
    .issue_write         (issue_write),
    .issue_entry         (issue_entry),
    .issue_addr          (issue_addr),
    .issue_ready         (issue_ready),
    .enc_start           (enc_start),
    .enc_entry           (enc_entry),
    .enc_partial         (enc_partial),
    .enc_ready           (enc_ready),
    .enc_done            (enc_done),
    .enc_done_entry      (enc_done_entry),
    .lookup_tag          (lookup_tag),
    .lookup_is_read      (lookup_is_read),
    .report_valid        (report_valid),
    .report_entry        (report_entry),
    .report_clean        (report_clean),
    .report_fail         (report_fail),
    .dec_done            (dec_done),
    .dec_entry           (dec_entry),
    .dec_ok              (dec_ok)
  );

  mecc_remap u_remap (
    .clk             (clk),
    .reset           (core_reset),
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

  mecc_encoder u_encoder (
    .clk             (clk),
    .reset           (core_reset),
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

  mecc_syndrome u_syndrome (
    .clk            (clk),
    .reset          (core_reset),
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

  mecc_bm u_bm (
    .clk              (clk),
    .reset            (core_reset),
    .dirty_push       (dirty_push),
    .dirty_entry      (dirty_entry),
    .dirty_is_read    (dirty_is_read),
    .syn_read_valid   (syn_read_valid),
    .syn_read_entry   (syn_read_entry),
    .syn_read_grant   (syn_read_grant),
    .syn_rdata_syndromes (syn_rdata_syndromes),
    .syn_rdata_mask   (syn_rdata_mask),
    .solved_valid     (solved_valid),
    .solved_ready     (solved_ready),
    .solved_entry     (solved_entry),
    .solved_is_read   (solved_is_read),
    .solved_locator   (solved_locator),
    .solved_evaluator (solved_evaluator),
    .solved_degree    (solved_degree)
  );

  mecc_chien #(
    .POSITIONS_PER_CYCLE (POSITIONS_PER_CYCLE)
  ) u_chien (
    .clk              (clk),
    .reset            (core_reset),
    .solved_valid     (solved_valid),
    .solved_ready     (solved_ready),
    .solved_entry     (solved_entry),
    .solved_is_read   (solved_is_read),
    .solved_locator   (solved_locator),
    .solved_evaluator (solved_evaluator),
    .solved_degree    (solved_degree),
    .raw_corr_valid   (raw_corr_valid),
    .raw_corr_write   (raw_corr_write),
    .raw_corr_entry   (raw_corr_entry),
    .raw_corr_data    (raw_corr_data),
    .raw_corr_grant   (raw_corr_grant),
    .raw_rdata        (raw_rdata),
    .rr_corr_valid    (rr_corr_valid),
    .rr_corr_entry    (rr_corr_entry),
    .rr_corr_data     (rr_corr_data),
    .rr_corr_grant    (rr_corr_grant),
    .dec_done         (dec_done),
    .dec_entry        (dec_entry),
    .dec_ok           (dec_ok)
  );

  mecc_line_store u_line_store (
    .clk                 (clk),
    .reset               (core_reset),
    .wm_write_valid      (cmd_accept & cmd_write),
    .wm_write_load       (cmd_valid & cmd_write),
    .wm_write_entry      (cmd_entry),
    .wm_write_data       (cmd_wdata),
    .wm_read_valid       (wm_read_valid),
    .wm_read_entry       (wm_read_entry),
    .wm_read_grant       (wm_read_grant),
    .wm_rdata            (wm_rdata),
    .land_valid          (land_valid),
    .land_entry          (land_entry),
    .land_is_read        (land_is_read),
    .land_data           (land_data),
    .land_syndromes      (land_syndromes),
    .land_mask           (land_mask),
    .rr_head_valid       (rr_head_valid),
    .rr_head_entry       (rr_head_entry),
    .rr_head_grant       (rr_head_grant),
    .rr_mask_valid       (rr_mask_valid),
    .rr_mask_entry       (rr_mask_entry),
    .rr_mask_data        (rr_mask_data),
    .rr_mask_grant       (rr_mask_grant),
    .rr_corr_valid       (rr_corr_valid),
    .rr_corr_entry       (rr_corr_entry),
    .rr_corr_data        (rr_corr_data),
    .rr_corr_grant       (rr_corr_grant),
    .rr_merge_valid      (rr_merge_valid),
    .rr_merge_entry      (rr_merge_entry),
    .rr_merge_grant      (rr_merge_grant),
    .rr_rdata            (rr_rdata),
    .raw_corr_valid      (raw_corr_valid),
    .raw_corr_write      (raw_corr_write),
    .raw_corr_entry      (raw_corr_entry),
    .raw_corr_data       (raw_corr_data),
    .raw_corr_grant      (raw_corr_grant),
    .raw_merge_valid     (raw_merge_valid),
    .raw_merge_entry     (raw_merge_entry),
    .raw_merge_grant     (raw_merge_grant),
    .raw_rdata           (raw_rdata),
    .syn_read_valid      (syn_read_valid),
    .syn_read_entry      (syn_read_entry),
    .syn_read_grant      (syn_read_grant),
    .syn_rdata_syndromes (syn_rdata_syndromes),
    .syn_rdata_mask      (syn_rdata_mask)
  );

  mecc_regs u_regs (
    .clk                 (clk),
    .reset               (core_reset),
    .ring_req            (ring_req),
    .ring_req_write      (ring_req_write),
    .ring_req_addr       (ring_req_addr),
    .ring_req_wdata      (ring_req_wdata),
    .core_ack            (core_ack),
    .core_rdata          (core_rdata),
    .enable              (enable),
    .retry_limit         (retry_limit),
    .die_fail_mask       (die_fail_mask),
    .free_count          (free_count),
    .idle                (idle),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .table_req           (table_req),
    .table_wear          (table_wear),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .table_done          (table_done),
    .table_rdata         (table_rdata)
  );

  mecc_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_reset_next (ring_reset_next),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_req       (ring_req),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_wdata (ring_req_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata)
  );

endmodule
