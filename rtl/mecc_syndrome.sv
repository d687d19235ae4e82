// Media read side. Every beat is registered, the symbols of failed dies are
// forced to zero, and the beat is folded into the 16 syndromes while its data
// symbols are placed in the line register. The cycle after the last beat is
// folded, the line lands in RAW (and RR for a read) and the syndromes are
// tested for zero, and the cycle after that the outcome is reported.
module mecc_syndrome (
  input  logic         clk,
  input  logic         reset,
  input  logic [9:0]   die_fail_mask,

  input  logic         media_rd_valid,
  input  logic [5:0]   media_rd_tag,
  input  logic [159:0] media_rd_data,

  output logic [5:0]   lookup_tag,
  input  logic         lookup_is_read,

  output logic         land_valid,
  output logic [5:0]   land_entry,
  output logic         land_is_read,
  output logic [511:0] land_data,
  output logic [127:0] land_syndromes,
  output logic [9:0]   land_mask,

  output logic         report_valid,
  output logic [5:0]   report_entry,
  output logic         report_clean,
  output logic         report_fail,
  output logic         dirty_push,
  output logic [5:0]   dirty_entry,
  output logic         dirty_is_read
);

  // Beat register
  logic         beat_valid;
  logic [5:0]   beat_tag;
  logic [159:0] beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= media_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag <= media_rd_tag;
    beat_data <= media_rd_data;
  end

  // Beat position in the line, one-hot, for the beat in the beat register
  logic [3:0] beat_position;
  logic [3:0] next_position;
  logic       first_beat;
  logic       last_beat;

  assign next_position = beat_valid ? {beat_position[2:0], beat_position[3]} : beat_position;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_position <= 4'b0001;
    end else begin
      beat_position <= next_position;
    end
  end

  assign first_beat = beat_position[0];
  assign last_beat = beat_position[3];

  // Die-fail mask. It is taken in the cycle beat 0 is on the port, together
  // with the beat, so that masking starts from a register.
  logic [9:0]   line_mask;
  logic [159:0] masked_beat;

  always_ff @(posedge clk) begin
    if (next_position[0]) begin
      line_mask <= die_fail_mask;
    end
  end

  for (genvar die = 0; die < 10; die++) begin : g_die
    assign masked_beat[16 * die +: 16] = line_mask[die] ? 16'h0000 : beat_data[16 * die +: 16];
  end

  // Syndrome fold
  logic [127:0] syndromes;
  logic [127:0] syndromes_carry;
  logic [127:0] syndromes_next;

  assign syndromes_carry = first_beat ? 128'd0 : syndromes;

  mecc_syndrome_beat u_fold (
    .syndromes      (syndromes_carry),
    .beat           (masked_beat),
    .syndromes_next (syndromes_next)
  );

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      syndromes <= syndromes_next;
    end
  end

  // Data symbols 0..63, beat 3 adds only 60..63
  logic [511:0] line_data;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_position[0]) begin
      line_data[159:0] <= masked_beat;
    end
    if (beat_valid && beat_position[1]) begin
      line_data[319:160] <= masked_beat;
    end
    if (beat_valid && beat_position[2]) begin
      line_data[479:320] <= masked_beat;
    end
    if (beat_valid && beat_position[3]) begin
      line_data[511:480] <= masked_beat[31:0];
    end
  end

  // Landing. The next line's beat 0 is folded at the end of the landing cycle
  // at the earliest, so the line and syndrome registers feed RAW directly.
  assign lookup_tag = beat_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= beat_valid && last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && last_beat) begin
      land_entry <= beat_tag;
      land_is_read <= lookup_is_read;
      land_mask <= line_mask;
    end
  end

  assign land_data = line_data;
  assign land_syndromes = syndromes;

  // Zero test in the landing cycle
  logic       syndromes_zero;
  logic       many_failed;
  logic [3:0] failed_dies;

  always_comb begin
    failed_dies = 4'd0;
    for (int die = 0; die < 10; die++) begin
      failed_dies = failed_dies + {3'd0, land_mask[die]};
    end
  end

  assign syndromes_zero = land_syndromes == 128'd0;
  assign many_failed = failed_dies > 4'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
      report_clean <= 1'b0;
      report_fail <= 1'b0;
      dirty_push <= 1'b0;
    end else begin
      report_valid <= land_valid;
      report_clean <= land_valid && syndromes_zero && !many_failed;
      report_fail <= land_valid && many_failed;
      dirty_push <= land_valid && !syndromes_zero && !many_failed;
    end
  end

  // Entry and kind stay in the landing registers until the next line's beat 3
  assign report_entry = land_entry;
  assign dirty_entry = land_entry;
  assign dirty_is_read = land_is_read;

endmodule
