// Media write side. A line is fetched from WM into one of two line slots, and
// for a partial write its old line from RAW is merged in under the byte mask
// read first from RR. The parity remainder absorbs 16 symbols a cycle from the
// oldest unabsorbed slot, and the four beats leave from the oldest full slot,
// so fetch, absorb and send of successive lines overlap. A finished parity
// waits in its own register for beat 3 while the next line absorbs.
module mecc_encoder (
  input  logic         clk,
  input  logic         reset,

  input  logic         enc_start,
  input  logic [5:0]   enc_entry,
  input  logic         enc_partial,
  output logic         enc_ready,
  output logic         enc_done,
  output logic [5:0]   enc_done_entry,
  input  logic         write_cmd_sent,

  output logic         wm_read_valid,
  output logic [5:0]   wm_read_entry,
  input  logic         wm_read_grant,
  input  logic [511:0] wm_rdata,

  output logic         rr_merge_valid,
  output logic [5:0]   rr_merge_entry,
  input  logic         rr_merge_grant,
  // Only the byte mask in bits 63:0 of an RR word is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] rr_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         raw_merge_valid,
  output logic [5:0]   raw_merge_entry,
  input  logic         raw_merge_grant,
  input  logic [511:0] raw_rdata,

  output logic         media_wr_valid,
  input  logic         media_wr_ready,
  output logic [159:0] media_wr_data
);

  // Line slots
  logic [1:0]   slot_full;
  logic [1:0]   slot_absorbed;
  logic [5:0]   slot0_entry;
  logic [5:0]   slot1_entry;
  logic [511:0] slot0_data;
  logic [511:0] slot1_data;

  // Fetch state
  logic        fetch_valid;
  logic [5:0]  fetch_entry;
  logic        fetch_partial;
  logic        fill_slot;
  logic [1:0]  fill_select;
  logic        start_taken;
  logic        fetch_finish;
  logic        line_request;

  logic        mask_asked;
  logic        mask_present;
  logic [1:0]  mask_flight;
  logic        mask_arriving;
  logic [63:0] merge_mask;

  logic        new_asked;
  logic        new_present;
  logic [1:0]  new_flight;
  logic        new_arriving;
  logic [63:0] new_bytes;

  logic        old_asked;
  logic        old_present;
  logic [1:0]  old_flight;
  logic        old_arriving;

  assign fill_select = fill_slot ? 2'b10 : 2'b01;
  assign mask_arriving = mask_flight[1];
  assign new_arriving = new_flight[1];
  assign old_arriving = old_flight[1];

  // Requests. The mask comes first because it decides which bytes each of the
  // two data reads writes into the slot, and the data reads wait for a free
  // slot because read data cannot be held back.
  assign line_request = fetch_valid && !slot_full[fill_slot] && (!fetch_partial || mask_present);

  assign rr_merge_valid = fetch_valid && fetch_partial && !mask_asked;
  assign rr_merge_entry = fetch_entry;
  assign wm_read_valid = line_request && !new_asked;
  assign wm_read_entry = fetch_entry;
  assign raw_merge_valid = line_request && fetch_partial && !old_asked;
  assign raw_merge_entry = fetch_entry;

  // A new line is taken in the cycle the last read of the current one arrives
  assign fetch_finish = fetch_valid && (new_present || new_arriving) && (!fetch_partial || old_present || old_arriving);
  assign enc_ready = !fetch_valid || fetch_finish;
  assign start_taken = enc_start && enc_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fill_slot <= 1'b0;
      mask_asked <= 1'b0;
      mask_present <= 1'b0;
      mask_flight <= 2'b00;
      new_asked <= 1'b0;
      new_present <= 1'b0;
      new_flight <= 2'b00;
      old_asked <= 1'b0;
      old_present <= 1'b0;
      old_flight <= 2'b00;
    end else begin
      mask_flight <= {mask_flight[0], rr_merge_valid && rr_merge_grant};
      new_flight <= {new_flight[0], wm_read_valid && wm_read_grant};
      old_flight <= {old_flight[0], raw_merge_valid && raw_merge_grant};

      if (fetch_finish) begin
        fill_slot <= !fill_slot;
      end

      if (start_taken) begin
        fetch_valid <= 1'b1;
        mask_asked <= 1'b0;
        mask_present <= 1'b0;
        new_asked <= 1'b0;
        new_present <= 1'b0;
        old_asked <= 1'b0;
        old_present <= 1'b0;
      end else if (fetch_finish) begin
        fetch_valid <= 1'b0;
      end else begin
        if (rr_merge_valid && rr_merge_grant) begin
          mask_asked <= 1'b1;
        end
        if (mask_arriving) begin
          mask_present <= 1'b1;
        end
        if (wm_read_valid && wm_read_grant) begin
          new_asked <= 1'b1;
        end
        if (new_arriving) begin
          new_present <= 1'b1;
        end
        if (raw_merge_valid && raw_merge_grant) begin
          old_asked <= 1'b1;
        end
        if (old_arriving) begin
          old_present <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_taken) begin
      fetch_entry <= enc_entry;
      fetch_partial <= enc_partial;
    end
    if (mask_arriving) begin
      merge_mask <= rr_rdata[63:0];
    end
  end

  // Merge into the fill slot, byte k from WM when mask bit k is set
  logic [63:0]  fill_write;
  logic [511:0] fill_data;

  assign new_bytes = fetch_partial ? merge_mask : {64{1'b1}};

  for (genvar k = 0; k < 64; k++) begin : g_byte
    assign fill_write[k] = (new_arriving && new_bytes[k]) || (old_arriving && !merge_mask[k]);
    assign fill_data[8 * k +: 8] = new_arriving && new_bytes[k] ? wm_rdata[8 * k +: 8] : raw_rdata[8 * k +: 8];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 64; k++) begin
      if (fill_write[k] && fill_select[0]) begin
        slot0_data[8 * k +: 8] <= fill_data[8 * k +: 8];
      end
      if (fill_write[k] && fill_select[1]) begin
        slot1_data[8 * k +: 8] <= fill_data[8 * k +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_finish && fill_select[0]) begin
      slot0_entry <= fetch_entry;
    end
    if (fetch_finish && fill_select[1]) begin
      slot1_entry <= fetch_entry;
    end
  end

  // Parity absorb
  logic         absorb_slot;
  logic         absorb_slot_next;
  logic [1:0]   absorb_select;
  logic [1:0]   absorb_step;
  logic [1:0]   absorb_step_next;
  logic [7:0]   absorb_pick;
  logic         absorb_first;
  logic         absorb_go;
  logic         absorb_finish;
  logic [127:0] absorb_chunk;
  logic [127:0] absorb_sum;
  logic [127:0] remainder;
  logic [127:0] remainder_next;
  logic [127:0] parity;
  logic         parity_valid;

  assign absorb_select = absorb_slot ? 2'b10 : 2'b01;

  // The last step waits while the previous line's parity still waits for beat 3
  assign absorb_go = slot_full[absorb_slot] && !slot_absorbed[absorb_slot] && !(absorb_step == 2'd3 && parity_valid);
  assign absorb_finish = absorb_go && absorb_step == 2'd3;
  assign absorb_slot_next = absorb_finish ? !absorb_slot : absorb_slot;
  assign absorb_step_next = absorb_go ? absorb_step + 2'd1 : absorb_step;

  // Decoded copies of slot and step (bit 4 slot + step, and step 0) drive the
  // 128-bit select, so that no single flop fans out to both slots.
  always_ff @(posedge clk) begin
    if (reset) begin
      absorb_pick <= 8'b0000_0001;
      absorb_first <= 1'b1;
    end else begin
      absorb_pick <= 8'd1 << {absorb_slot_next, absorb_step_next};
      absorb_first <= absorb_step_next == 2'd0;
    end
  end

  assign absorb_chunk = ({128{absorb_pick[0]}} & slot0_data[127:0])
                      | ({128{absorb_pick[1]}} & slot0_data[255:128])
                      | ({128{absorb_pick[2]}} & slot0_data[383:256])
                      | ({128{absorb_pick[3]}} & slot0_data[511:384])
                      | ({128{absorb_pick[4]}} & slot1_data[127:0])
                      | ({128{absorb_pick[5]}} & slot1_data[255:128])
                      | ({128{absorb_pick[6]}} & slot1_data[383:256])
                      | ({128{absorb_pick[7]}} & slot1_data[511:384]);

  assign absorb_sum = absorb_chunk ^ (remainder & {128{!absorb_first}});

  mecc_parity u_parity (
    .sum       (absorb_sum),
    .remainder (remainder_next)
  );

  always_ff @(posedge clk) begin
    if (absorb_go) begin
      remainder <= remainder_next;
    end
    if (absorb_finish) begin
      parity <= remainder_next;
    end
  end

  // Beat output
  logic         send_slot;
  logic         send_slot_next;
  logic [1:0]   send_select;
  logic [1:0]   send_beat;
  logic [1:0]   send_beat_next;
  logic [7:0]   send_pick;
  logic         send_last;
  logic         send_available;
  logic         absorb_started;
  logic         send_advance;
  logic         send_take;
  logic         send_retire;
  logic [159:0] send_data;
  logic [6:0]   credits_received;
  logic [6:0]   credits_used;
  logic         credit_taken;
  logic         beat_valid;
  logic         beat_last;
  logic [5:0]   beat_entry;
  logic [159:0] beat_data;

  assign send_select = send_slot ? 2'b10 : 2'b01;
  assign send_last = send_beat == 2'd3;

  // Beat 0 waits until the line has started to absorb, so that its parity is
  // ready for beat 3 and the four beats leave back to back.
  assign absorb_started = slot_absorbed[send_slot] || (absorb_slot == send_slot && absorb_step != 2'd0);

  always_comb begin
    case (send_beat)
      2'd0: send_available = slot_full[send_slot] && absorb_started && credits_received != credits_used;
      2'd3: send_available = parity_valid;
      default: send_available = 1'b1;
    endcase
  end

  assign send_data = ({160{send_pick[0]}} & slot0_data[159:0])
                   | ({160{send_pick[1]}} & slot0_data[319:160])
                   | ({160{send_pick[2]}} & slot0_data[479:320])
                   | ({160{send_pick[3]}} & {parity, slot0_data[511:480]})
                   | ({160{send_pick[4]}} & slot1_data[159:0])
                   | ({160{send_pick[5]}} & slot1_data[319:160])
                   | ({160{send_pick[6]}} & slot1_data[479:320])
                   | ({160{send_pick[7]}} & {parity, slot1_data[511:480]});

  // media_wr_ready loads the beat register without a register in between
  assign send_advance = !beat_valid || media_wr_ready;
  assign send_take = send_advance && send_available;
  assign send_retire = send_take && send_last;
  assign credit_taken = send_take && send_beat == 2'd0;
  assign send_slot_next = send_retire ? !send_slot : send_slot;
  assign send_beat_next = send_take ? send_beat + 2'd1 : send_beat;

  // send_pick is the decoded copy of slot and beat (bit 4 slot + beat)
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      send_slot <= 1'b0;
      send_beat <= 2'd0;
      send_pick <= 8'b0000_0001;
    end else begin
      if (send_advance) begin
        beat_valid <= send_available;
        beat_last <= send_last;
      end
      send_beat <= send_beat_next;
      send_slot <= send_slot_next;
      send_pick <= 8'd1 << {send_slot_next, send_beat_next};
    end
  end

  // The beat register loads on every advance, whether a beat is available or
  // not, to keep the gate count from media_wr_ready to its enable at one.
  always_ff @(posedge clk) begin
    if (send_advance) begin
      beat_data <= send_data;
      beat_entry <= send_slot ? slot1_entry : slot0_entry;
    end
  end

  assign media_wr_valid = beat_valid;
  assign media_wr_data = beat_data;
  assign enc_done = beat_valid && media_wr_ready && beat_last;
  assign enc_done_entry = beat_entry;

  // Write credits. Commands sent and first beats taken are counted apart, so
  // credit_taken only enables a register and never feeds an adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits_received <= 7'd0;
      credits_used <= 7'd0;
    end else begin
      if (write_cmd_sent) begin
        credits_received <= credits_received + 7'd1;
      end
      if (credit_taken) begin
        credits_used <= credits_used + 7'd1;
      end
    end
  end

  // Slot and absorb control
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full <= 2'b00;
      slot_absorbed <= 2'b00;
      absorb_slot <= 1'b0;
      absorb_step <= 2'd0;
      parity_valid <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fetch_finish && fill_select[slot]) begin
          slot_full[slot] <= 1'b1;
        end else if (send_retire && send_select[slot]) begin
          slot_full[slot] <= 1'b0;
        end
        if (absorb_finish && absorb_select[slot]) begin
          slot_absorbed[slot] <= 1'b1;
        end else if (send_retire && send_select[slot]) begin
          slot_absorbed[slot] <= 1'b0;
        end
      end

      absorb_step <= absorb_step_next;
      absorb_slot <= absorb_slot_next;

      if (absorb_finish) begin
        parity_valid <= 1'b1;
      end else if (send_retire) begin
        parity_valid <= 1'b0;
      end
    end
  end

endmodule
