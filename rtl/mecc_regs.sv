// Core-clock configuration and status registers behind the ring crossing. The
// ring node holds a request level with stable address and data, and we carry
// out each request exactly once after its synchronized level is seen, then
// raise core_ack until the level falls. MAP_DATA and WEAR_DATA are passed on
// to the remap as a table request and answered when it is done.
module mecc_regs (
  input  logic        clk,
  input  logic        reset,

  input  logic        ring_req,
  input  logic        ring_req_write,
  input  logic [5:0]  ring_req_addr,
  input  logic [15:0] ring_req_wdata,
  output logic        core_ack,
  output logic [15:0] core_rdata,

  output logic        enable,
  output logic [2:0]  retry_limit,
  output logic [9:0]  die_fail_mask,
  input  logic [6:0]  free_count,
  input  logic        idle,
  input  logic        event_corrected,
  input  logic        event_uncorrectable,

  output logic        table_req,
  output logic        table_wear,
  output logic        table_write,
  output logic [9:0]  table_index,
  output logic [15:0] table_wdata,
  input  logic        table_done,
  input  logic [15:0] table_rdata
);

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_DIE_FAIL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_FREE_ENTRIES = 6'h03;
  localparam logic [5:0] ADDR_CORRECTED = 6'h04;
  localparam logic [5:0] ADDR_UNCORRECTABLE = 6'h05;
  localparam logic [5:0] ADDR_MAP_INDEX = 6'h08;
  localparam logic [5:0] ADDR_MAP_DATA = 6'h09;
  localparam logic [5:0] ADDR_WEAR_INDEX = 6'h0A;
  localparam logic [5:0] ADDR_WEAR_DATA = 6'h0B;

  // Request crossing
  logic request;

  mecc_sync u_request_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (request)
  );

  // Access decode
  logic access_start;
  logic access_table;
  logic write_strobe;
  logic read_strobe;

  assign access_start = request && !core_ack && !table_req;
  assign access_table = ring_req_addr == ADDR_MAP_DATA || ring_req_addr == ADDR_WEAR_DATA;
  assign write_strobe = access_start && !access_table && ring_req_write;
  assign read_strobe = access_start && !access_table && !ring_req_write;

  // CTRL keeps ENABLE and RETRY_LIMIT in one register
  logic [3:0] control;

  always_ff @(posedge clk) begin
    if (reset) begin
      control <= 4'b0100;
    end else if (write_strobe && ring_req_addr == ADDR_CTRL) begin
      control <= ring_req_wdata[3:0];
    end
  end

  assign enable = control[0];
  assign retry_limit = control[3:1];

  // DIE_FAIL and table indices
  logic [9:0] map_index;
  logic [9:0] wear_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      die_fail_mask <= 10'd0;
      map_index <= 10'd0;
      wear_index <= 10'd0;
    end else begin
      if (write_strobe && ring_req_addr == ADDR_DIE_FAIL) begin
        die_fail_mask <= ring_req_wdata[9:0];
      end
      if (write_strobe && ring_req_addr == ADDR_MAP_INDEX) begin
        map_index <= ring_req_wdata[9:0];
      end
      if (write_strobe && ring_req_addr == ADDR_WEAR_INDEX) begin
        wear_index <= ring_req_wdata[9:0];
      end
    end
  end

  // Event counters
  // A clearing write in the same cycle as an event leaves a count of one, so
  // no event is lost.
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_count <= 16'd0;
    end else if (write_strobe && ring_req_addr == ADDR_CORRECTED) begin
      corrected_count <= {15'd0, event_corrected};
    end else if (event_corrected && corrected_count != 16'hFFFF) begin
      corrected_count <= corrected_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      uncorrectable_count <= 16'd0;
    end else if (write_strobe && ring_req_addr == ADDR_UNCORRECTABLE) begin
      uncorrectable_count <= {15'd0, event_uncorrectable};
    end else if (event_uncorrectable && uncorrectable_count != 16'hFFFF) begin
      uncorrectable_count <= uncorrectable_count + 16'd1;
    end
  end

  // Read data
  logic [15:0] read_value;

  always_comb begin
    case (ring_req_addr)
      ADDR_CTRL: read_value = {12'd0, control};
      ADDR_DIE_FAIL: read_value = {6'd0, die_fail_mask};
      ADDR_STATUS: read_value = {15'd0, idle};
      ADDR_FREE_ENTRIES: read_value = {9'd0, free_count};
      ADDR_CORRECTED: read_value = corrected_count;
      ADDR_UNCORRECTABLE: read_value = uncorrectable_count;
      ADDR_MAP_INDEX: read_value = {6'd0, map_index};
      ADDR_WEAR_INDEX: read_value = {6'd0, wear_index};
      default: read_value = 16'd0;
    endcase
  end

  // Table access
  // The table fields are captured at the start, because a ring reset may
  // change the ring's request registers before the remap is done.
  logic table_abandoned;

  always_ff @(posedge clk) begin
    // A table access cut by a core reset starts again from its captured
    // fields once the reset ends, because the remap restarts and a repeated
    // access of the same entry is harmless.
    if (reset) begin
      table_req <= table_req && request;
      table_abandoned <= 1'b0;
    end else begin
      if (access_start && access_table) begin
        table_req <= 1'b1;
      end else if (table_done) begin
        table_req <= 1'b0;
      end
      if (access_start) begin
        table_abandoned <= 1'b0;
      end else if (table_req && !request) begin
        table_abandoned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start && access_table) begin
      table_wear <= ring_req_addr == ADDR_WEAR_DATA;
      table_write <= ring_req_write;
      table_index <= ring_req_addr == ADDR_WEAR_DATA ? wear_index : map_index;
      table_wdata <= ring_req_wdata;
    end
  end

  // Acknowledge
  // A table access whose request fell while it was in progress was dropped by
  // a ring reset. It still finishes, but without an acknowledge, so that a new
  // request raised meanwhile is not answered with its data.
  logic table_answer;

  assign table_answer = table_req && table_done && !table_abandoned && request;

  // A core reset keeps an acknowledge that the ring may already have seen,
  // until the request falls, so that a finished access is never made twice.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ack <= core_ack && request;
    end else if (access_start && !access_table) begin
      core_ack <= 1'b1;
    end else if (table_answer) begin
      core_ack <= 1'b1;
    end else if (!request) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      core_rdata <= read_value;
    end else if (table_answer && !table_write) begin
      core_rdata <= table_rdata;
    end
  end

endmodule
