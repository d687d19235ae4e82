// Wear-leveling remap between media issue and the media command port. Each
// issued line reads its region's word in MAP, and two cycles later the
// physical region joins the tag and offset in a short command queue in front
// of the media command register. Every write also queues an increment of its
// physical region's WEAR count, done one at a time as a read-modify-write.
// Firmware reaches either table in the gaps left by this traffic.
module mecc_remap (
  input  logic        clk,
  input  logic        reset,

  input  logic        issue_valid,
  input  logic        issue_write,
  input  logic [5:0]  issue_entry,
  input  logic [29:0] issue_addr,
  output logic        issue_ready,
  output logic        write_cmd_sent,

  output logic        media_cmd_valid,
  input  logic        media_cmd_ready,
  output logic        media_cmd_write,
  output logic [29:0] media_cmd_addr,
  output logic [5:0]  media_cmd_tag,

  input  logic        table_req,
  input  logic        table_wear,
  input  logic        table_write,
  input  logic [9:0]  table_index,
  input  logic [15:0] table_wdata,
  output logic        table_done,
  output logic [15:0] table_rdata
);

  localparam int COMMAND_DEPTH = 4;
  localparam int WEAR_DEPTH = 4;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_READ,
    PORT_DATA,
    PORT_WRITE
  } port_state_t;

  // Issue
  logic issue_fire;

  assign issue_fire = issue_valid && issue_ready;

  // MAP lookup pipeline
  logic        lookup_read_valid;
  logic        lookup_read_write;
  logic [5:0]  lookup_read_entry;
  logic [1:0]  lookup_read_field;
  logic [19:0] lookup_read_offset;
  logic        lookup_data_valid;
  logic        lookup_data_write;
  logic [5:0]  lookup_data_entry;
  logic [1:0]  lookup_data_field;
  logic [19:0] lookup_data_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_read_valid <= 1'b0;
      lookup_data_valid <= 1'b0;
    end else begin
      lookup_read_valid <= issue_fire;
      lookup_data_valid <= lookup_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      lookup_read_write <= issue_write;
      lookup_read_entry <= issue_entry;
      lookup_read_field <= issue_addr[21:20];
      lookup_read_offset <= issue_addr[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read_valid) begin
      lookup_data_write <= lookup_read_write;
      lookup_data_entry <= lookup_read_entry;
      lookup_data_field <= lookup_read_field;
      lookup_data_offset <= lookup_read_offset;
    end
  end

  // Firmware request
  logic firmware_busy;
  logic firmware_waiting;
  logic firmware_finish;
  logic firmware_read_finish;

  assign firmware_waiting = table_req && !table_done && !firmware_busy;

  // MAP port
  port_state_t map_state;
  logic        map_firmware_start;
  logic        map_firmware_write;
  logic        map_finish;
  logic        map_ce;
  logic        map_we;
  logic [7:0]  map_addr;
  logic [63:0] map_wdata;
  logic [63:0] map_rdata;
  logic [1:0]  map_select;
  logic [15:0] map_field;
  logic [63:0] map_merged;

  // Firmware waits for a cycle without an issue, then holds issue_ready low
  // until its own MAP access is through.
  assign map_firmware_start = firmware_waiting && !table_wear && !issue_valid;
  assign map_firmware_write = map_state == PORT_DATA && table_write;
  assign map_finish = (map_state == PORT_DATA && !table_write) || map_state == PORT_WRITE;

  always_ff @(posedge clk) begin
    if (reset) begin
      map_state <= PORT_IDLE;
    end else begin
      case (map_state)
        PORT_IDLE: begin
          if (map_firmware_start) begin
            map_state <= PORT_READ;
          end
        end
        PORT_READ: begin
          map_state <= PORT_DATA;
        end
        PORT_DATA: begin
          if (table_write) begin
            map_state <= PORT_WRITE;
          end else begin
            map_state <= PORT_IDLE;
          end
        end
        default: begin
          map_state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      map_ce <= 1'b0;
      map_we <= 1'b0;
    end else begin
      map_ce <= issue_fire || map_firmware_start || map_firmware_write;
      map_we <= map_firmware_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      map_addr <= issue_addr[29:22];
    end else if (map_firmware_start) begin
      map_addr <= table_index[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (map_firmware_write) begin
      map_wdata <= map_merged;
    end
  end

  mecc_sram_256x64 u_map (
    .clk   (clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdata)
  );

  assign map_select = lookup_data_valid ? lookup_data_field : table_index[1:0];
  assign map_field = map_rdata[16 * map_select +: 16];

  // Fields are merged by a loop with constant indices, so that no tool has to
  // model a part-select write at a variable position
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      map_merged[16 * field +: 16] = table_index[1:0] == 2'(field) ? table_wdata : map_rdata[16 * field +: 16];
    end
  end

  // Command queue
  logic [36:0] command_slot [COMMAND_DEPTH];
  logic [1:0]  command_write_pointer;
  logic [1:0]  command_read_pointer;
  logic [2:0]  command_count;
  logic        command_pop;
  logic [36:0] command_head;

  assign command_pop = command_count != 3'd0 && (!media_cmd_valid || media_cmd_ready);
  assign command_head = command_slot[command_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      command_write_pointer <= 2'd0;
      command_read_pointer <= 2'd0;
      command_count <= 3'd0;
    end else begin
      if (lookup_data_valid) begin
        command_write_pointer <= command_write_pointer + 2'd1;
      end
      if (command_pop) begin
        command_read_pointer <= command_read_pointer + 2'd1;
      end
      command_count <= command_count + {2'd0, lookup_data_valid} - {2'd0, command_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_data_valid) begin
      command_slot[command_write_pointer] <= {lookup_data_write, lookup_data_entry, map_field[9:0], lookup_data_offset};
    end
  end

  // Media command register
  always_ff @(posedge clk) begin
    if (reset) begin
      media_cmd_valid <= 1'b0;
      media_cmd_write <= 1'b0;
      write_cmd_sent <= 1'b0;
    end else begin
      media_cmd_valid <= command_pop || (media_cmd_valid && !media_cmd_ready);
      write_cmd_sent <= media_cmd_valid && media_cmd_ready && media_cmd_write;
      if (command_pop) begin
        media_cmd_write <= command_head[36];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_pop) begin
      media_cmd_tag <= command_head[35:30];
      media_cmd_addr <= command_head[29:0];
    end
  end

  // Wear increment queue
  logic [9:0] wear_slot [WEAR_DEPTH];
  logic [1:0] wear_write_pointer;
  logic [1:0] wear_read_pointer;
  logic [2:0] wear_count;
  logic       wear_push;
  logic       writes_in_lookup;

  assign wear_push = lookup_data_valid && lookup_data_write;
  assign writes_in_lookup = (lookup_read_valid && lookup_read_write) || wear_push;

  // WEAR port
  port_state_t wear_state;
  logic        wear_for_firmware;
  logic [1:0]  wear_field;
  logic        wear_port_free;
  logic        wear_update_start;
  logic        wear_firmware_start;
  logic        wear_write_start;
  logic        wear_finish;
  logic        wear_ce;
  logic        wear_we;
  logic [7:0]  wear_addr;
  logic [63:0] wear_wdata;
  logic [63:0] wear_rdata;
  logic [15:0] wear_value;
  logic [15:0] wear_new_value;
  logic [63:0] wear_merged;

  // A new read may follow a write at once, because the write is done at the
  // edge that loads the read address.
  assign wear_port_free = wear_state == PORT_IDLE || wear_state == PORT_WRITE;
  assign wear_update_start = wear_port_free && wear_count != 3'd0;
  assign wear_firmware_start = firmware_waiting && table_wear && wear_port_free && wear_count == 3'd0 && !writes_in_lookup;
  assign wear_write_start = wear_state == PORT_DATA && (!wear_for_firmware || table_write);
  assign wear_finish = wear_for_firmware && ((wear_state == PORT_DATA && !table_write) || wear_state == PORT_WRITE);

  always_ff @(posedge clk) begin
    if (reset) begin
      wear_write_pointer <= 2'd0;
      wear_read_pointer <= 2'd0;
      wear_count <= 3'd0;
    end else begin
      if (wear_push) begin
        wear_write_pointer <= wear_write_pointer + 2'd1;
      end
      if (wear_update_start) begin
        wear_read_pointer <= wear_read_pointer + 2'd1;
      end
      wear_count <= wear_count + {2'd0, wear_push} - {2'd0, wear_update_start};
    end
  end

  always_ff @(posedge clk) begin
    if (wear_push) begin
      wear_slot[wear_write_pointer] <= map_field[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wear_state <= PORT_IDLE;
      wear_for_firmware <= 1'b0;
    end else begin
      case (wear_state)
        PORT_READ: begin
          wear_state <= PORT_DATA;
        end
        PORT_DATA: begin
          if (wear_write_start) begin
            wear_state <= PORT_WRITE;
          end else begin
            wear_state <= PORT_IDLE;
          end
        end
        default: begin
          if (wear_update_start || wear_firmware_start) begin
            wear_state <= PORT_READ;
          end else begin
            wear_state <= PORT_IDLE;
          end
        end
      endcase
      if (wear_update_start) begin
        wear_for_firmware <= 1'b0;
      end else if (wear_firmware_start) begin
        wear_for_firmware <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wear_ce <= 1'b0;
      wear_we <= 1'b0;
    end else begin
      wear_ce <= wear_update_start || wear_firmware_start || wear_write_start;
      wear_we <= wear_write_start;
    end
  end

  always_ff @(posedge clk) begin
    if (wear_update_start) begin
      wear_addr <= wear_slot[wear_read_pointer][9:2];
      wear_field <= wear_slot[wear_read_pointer][1:0];
    end else if (wear_firmware_start) begin
      wear_addr <= table_index[9:2];
      wear_field <= table_index[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (wear_write_start) begin
      wear_wdata <= wear_merged;
    end
  end

  mecc_sram_256x64 u_wear (
    .clk   (clk),
    .ce    (wear_ce),
    .we    (wear_we),
    .addr  (wear_addr),
    .wdata (wear_wdata),
    .rdata (wear_rdata)
  );

  assign wear_value = wear_rdata[16 * wear_field +: 16];

  always_comb begin
    if (wear_for_firmware) begin
      wear_new_value = table_wdata;
    end else if (wear_value == 16'hFFFF) begin
      wear_new_value = wear_value;
    end else begin
      wear_new_value = wear_value + 16'd1;
    end
  end

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      wear_merged[16 * field +: 16] = wear_field == 2'(field) ? wear_new_value : wear_rdata[16 * field +: 16];
    end
  end

  // Issue back-pressure
  // Every lookup in flight may still need a queue slot, and every one may be a
  // write that needs a wear slot. The next cycle's issue is counted as if it
  // happens, so issue_ready does not wait for issue_valid.
  logic [2:0] command_claims;
  logic [2:0] wear_claims;
  logic       map_blocks_issue;

  assign command_claims = command_count + {2'd0, lookup_read_valid} + {2'd0, lookup_data_valid} + {2'd0, issue_ready};
  assign wear_claims = wear_count + {2'd0, lookup_read_valid && lookup_read_write} + {2'd0, wear_push} + {2'd0, issue_ready};
  assign map_blocks_issue = map_firmware_start || map_state == PORT_READ || map_firmware_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_ready <= 1'b0;
    end else begin
      issue_ready <= command_claims < 3'(COMMAND_DEPTH) && wear_claims < 3'(WEAR_DEPTH) && !map_blocks_issue;
    end
  end

  // Firmware completion
  assign firmware_finish = map_finish || wear_finish;
  assign firmware_read_finish = !table_write && (map_state == PORT_DATA || (wear_for_firmware && wear_state == PORT_DATA));

  always_ff @(posedge clk) begin
    if (reset) begin
      firmware_busy <= 1'b0;
      table_done <= 1'b0;
    end else begin
      if (map_firmware_start || wear_firmware_start) begin
        firmware_busy <= 1'b1;
      end else if (firmware_finish) begin
        firmware_busy <= 1'b0;
      end
      table_done <= firmware_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (firmware_read_finish) begin
      table_rdata <= table_wear ? wear_value : map_field;
    end
  end

endmodule
