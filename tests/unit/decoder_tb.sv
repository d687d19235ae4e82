// Unit testbench of the solver and corrector against the reference model's vectors
module decoder_tb;

  parameter int POSITIONS_PER_CYCLE = 10;
  parameter int SEED = 1;

  localparam int MAX_VECTORS = 512;
  localparam int TRACE_STEPS = 16;
  localparam int TIMEOUT_CYCLES = 40000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = !clk;

  // Decoder under test
  logic             dirty_push;
  logic [5:0]       dirty_entry;
  logic             dirty_is_read;
  logic             syn_read_valid;
  logic [5:0]       syn_read_entry;
  logic             syn_read_grant;
  logic [127:0]     syn_rdata_syndromes;
  logic [9:0]       syn_rdata_mask;
  logic             solved_valid;
  logic             solved_ready;
  logic [5:0]       solved_entry;
  logic             solved_is_read;
  logic [16:0][7:0] solved_locator;
  logic [15:0][7:0] solved_evaluator;
  logic [4:0]       solved_degree;
  logic             raw_corr_valid;
  logic             raw_corr_write;
  logic [5:0]       raw_corr_entry;
  logic [511:0]     raw_corr_data;
  logic             raw_corr_grant;
  logic [511:0]     raw_rdata;
  logic             rr_corr_valid;
  logic [5:0]       rr_corr_entry;
  logic [511:0]     rr_corr_data;
  logic             rr_corr_grant;
  logic             dec_done;
  logic [5:0]       dec_entry;
  logic             dec_ok;

  mecc_bm u_bm (
    .clk                 (clk),
    .reset               (reset),
    .dirty_push          (dirty_push),
    .dirty_entry         (dirty_entry),
    .dirty_is_read       (dirty_is_read),
    .syn_read_valid      (syn_read_valid),
    .syn_read_entry      (syn_read_entry),
    .syn_read_grant      (syn_read_grant),
    .syn_rdata_syndromes (syn_rdata_syndromes),
    .syn_rdata_mask      (syn_rdata_mask),
    .solved_valid        (solved_valid),
    .solved_ready        (solved_ready),
    .solved_entry        (solved_entry),
    .solved_is_read      (solved_is_read),
    .solved_locator      (solved_locator),
    .solved_evaluator    (solved_evaluator),
    .solved_degree       (solved_degree)
  );

  mecc_chien #(
    .POSITIONS_PER_CYCLE (POSITIONS_PER_CYCLE)
  ) u_chien (
    .clk              (clk),
    .reset            (reset),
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

  // Vectors from model/mecc_rs.py
  logic               vector_is_read [MAX_VECTORS];
  logic [9:0]         vector_mask [MAX_VECTORS];
  logic [127:0]       vector_syndromes [MAX_VECTORS];
  logic [511:0]       vector_received [MAX_VECTORS];
  logic               vector_ok [MAX_VECTORS];
  logic [511:0]       vector_corrected [MAX_VECTORS];
  logic [135:0]       vector_locator [MAX_VECTORS];
  logic [127:0]       vector_evaluator [MAX_VECTORS];
  logic [7:0]         vector_degree [MAX_VECTORS];
  logic [263:0]       trace_delta [MAX_VECTORS * TRACE_STEPS];
  logic [263:0]       trace_theta [MAX_VECTORS * TRACE_STEPS];
  logic [7:0]         trace_gamma [MAX_VECTORS * TRACE_STEPS];
  logic [7:0]         trace_k [MAX_VECTORS * TRACE_STEPS];
  int                 vector_count;
  int                 traced_count;

  initial begin
    string vector_file;
    string trace_file;
    int    fd;
    int    fields;
    logic  [3:0] is_read_field;
    logic  [3:0] ok_field;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/decoder_vectors.hex";
    end
    if (!$value$plusargs("trace=%s", trace_file)) begin
      trace_file = "tests/cases/decoder_vectors.trace";
    end
    fd = $fopen(vector_file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    vector_count = 0;
    while (!$feof(fd) && vector_count < MAX_VECTORS) begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h\n",
                       is_read_field, vector_mask[vector_count], vector_syndromes[vector_count],
                       vector_received[vector_count], ok_field, vector_corrected[vector_count],
                       vector_locator[vector_count], vector_evaluator[vector_count],
                       vector_degree[vector_count]);
      if (fields == 9) begin
        vector_is_read[vector_count] = is_read_field[0];
        vector_ok[vector_count] = ok_field[0];
        vector_count++;
      end else if (fields > 0) begin
        $fatal(1, "%s: vector %0d has %0d of 9 fields", vector_file, vector_count, fields);
      end
    end
    $fclose(fd);
    fd = $fopen(trace_file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", trace_file);
    end
    traced_count = 0;
    while (!$feof(fd) && traced_count < MAX_VECTORS * TRACE_STEPS) begin
      fields = $fscanf(fd, "%h %h %h %h\n", trace_delta[traced_count], trace_theta[traced_count],
                       trace_gamma[traced_count], trace_k[traced_count]);
      if (fields == 4) begin
        traced_count++;
      end
    end
    $fclose(fd);
    traced_count = traced_count / TRACE_STEPS;
    $display("decoder_tb: P=%0d, %0d vectors, solver trace for the first %0d",
             POSITIONS_PER_CYCLE, vector_count, traced_count);
  end

  // Line store stand-in: fixed-priority landing blocks the RAW ports, other
  // RR users block the correction write (sometimes for a long burst, to back
  // up the corrector), and read data is on the bus only in the second cycle
  // after the grant
  logic [137:0] syndrome_memory [64];
  logic [511:0] raw_memory [64];
  logic         landing;
  logic         rr_busy;
  int           rr_burst;
  logic [1:0]   syn_read_stage;
  logic [5:0]   syn_read_address;
  logic [137:0] syn_read_data;
  logic [1:0]   raw_read_stage;
  logic [5:0]   raw_read_address;
  logic [511:0] raw_read_data;
  logic [511:0] noise;

  assign syn_read_grant = syn_read_valid && !landing;
  assign raw_corr_grant = raw_corr_valid && !landing;
  assign rr_corr_grant = rr_corr_valid && !rr_busy;
  assign syn_rdata_syndromes = syn_read_stage[1] ? syn_read_data[127:0] : noise[127:0];
  assign syn_rdata_mask = syn_read_stage[1] ? syn_read_data[137:128] : noise[137:128];
  assign raw_rdata = raw_read_stage[1] ? raw_read_data : noise;

  always @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      noise[32 * w +: 32] <= $urandom;
    end
    landing <= !reset && ($urandom % 4 == 0);
    if (rr_burst > 0) begin
      rr_burst <= rr_burst - 1;
      rr_busy <= 1'b1;
    end else begin
      rr_burst <= ($urandom % 64 == 0) ? 16 + $urandom % 32 : 0;
      rr_busy <= !reset && ($urandom % 3 == 0);
    end
    syn_read_stage <= {syn_read_stage[0], syn_read_grant};
    if (syn_read_grant) begin
      syn_read_address <= syn_read_entry;
    end
    if (syn_read_stage[0]) begin
      syn_read_data <= syndrome_memory[syn_read_address];
    end
    raw_read_stage <= {raw_read_stage[0], raw_corr_grant && !raw_corr_write};
    if (raw_corr_grant && !raw_corr_write) begin
      raw_read_address <= raw_corr_entry;
    end
    if (raw_read_stage[0]) begin
      raw_read_data <= raw_memory[raw_read_address];
    end
  end

  // Stimulus: lines pushed in vector order, at least four cycles apart, with
  // at most 64 in flight
  int entry_vector [64];
  int pushed;
  int completed;
  int solved;
  int writes_seen [MAX_VECTORS];
  int errors;
  int steps_checked;
  int decoded_ok;
  int flagged;
  int cycles;

  initial begin
    int gap;
    int seed;
    errors = 0;
    rr_burst = 0;
    pushed = 0;
    dirty_push = 1'b0;
    dirty_entry = '0;
    dirty_is_read = 1'b0;
    for (int v = 0; v < MAX_VECTORS; v++) begin
      writes_seen[v] = 0;
    end
    seed = SEED;
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    while (pushed < vector_count) begin
      if (pushed - completed < 64) begin
        entry_vector[pushed % 64] = pushed;
        syndrome_memory[pushed % 64] = {vector_mask[pushed], vector_syndromes[pushed]};
        raw_memory[pushed % 64] = vector_received[pushed];
        dirty_push = 1'b1;
        dirty_entry = 6'(pushed % 64);
        dirty_is_read = vector_is_read[pushed];
        pushed++;
        @(negedge clk);
        dirty_push = 1'b0;
        gap = 3 + $urandom % 4;
        repeat (gap) @(negedge clk);
      end else begin
        @(negedge clk);
      end
    end
  end

  // Solver result against the model
  always @(posedge clk) begin
    if (!reset && solved_valid && solved_ready) begin
      if (entry_vector[solved_entry] != solved) begin
        $display("ERROR solver result for entry %0d out of order", solved_entry);
        errors++;
      end else if (solved_locator != vector_locator[solved] ||
                   solved_evaluator != vector_evaluator[solved] ||
                   8'(solved_degree) != vector_degree[solved] ||
                   solved_is_read != vector_is_read[solved]) begin
        $display("ERROR vector %0d solver result differs", solved);
        $display("  locator   %h expected %h", solved_locator, vector_locator[solved]);
        $display("  evaluator %h expected %h", solved_evaluator, vector_evaluator[solved]);
        $display("  degree    %0d expected %0d", solved_degree, vector_degree[solved]);
        errors++;
      end
      solved++;
    end
  end

  // Solver arrays step by step against the model trace. The last step's
  // result is checked on solved_* instead when the next line loads over it.
  logic check_step;
  int   check_vector;
  int   check_index;

  always @(posedge clk) begin
    check_step <= 1'b0;
    if (!reset && u_bm.advance && !(u_bm.finish && u_bm.load) &&
        entry_vector[u_bm.line_entry] < traced_count) begin
      check_step <= 1'b1;
      check_vector <= entry_vector[u_bm.line_entry];
      check_index <= entry_vector[u_bm.line_entry] * TRACE_STEPS + int'(u_bm.step);
    end
  end

  always @(negedge clk) begin
    if (check_step) begin
      if (u_bm.delta != trace_delta[check_index] || u_bm.theta != trace_theta[check_index] ||
          u_bm.gamma != trace_gamma[check_index] || 6'(u_bm.k) != trace_k[check_index][5:0]) begin
        $display("ERROR vector %0d step %0d solver arrays differ", check_vector,
                 check_index % TRACE_STEPS);
        $display("  delta %h expected %h", u_bm.delta, trace_delta[check_index]);
        $display("  theta %h expected %h", u_bm.theta, trace_theta[check_index]);
        errors++;
      end
      steps_checked++;
    end
  end

  // Cells 16 to 31-r of both arrays must be zero before step r, in every line
  // and not only the traced ones. This is why the theta product of cell 16
  // never reaches a result.
  int zero_steps;

  always @(posedge clk) begin
    if (!reset && u_bm.active) begin
      for (int i = 16; i < 32 - int'(u_bm.step); i++) begin
        if (u_bm.delta[i] != 8'd0 || u_bm.theta[i] != 8'd0) begin
          $display("ERROR entry %0d step %0d solver cell %0d not zero (delta %h, theta %h)",
                   u_bm.line_entry, u_bm.step, i, u_bm.delta[i], u_bm.theta[i]);
          errors++;
        end
      end
      zero_steps++;
    end
  end

  // Corrected writes and outcomes
  always @(posedge clk) begin
    if (!reset && rr_corr_valid && rr_corr_grant) begin
      check_write(rr_corr_entry, 1'b1, rr_corr_data);
    end
    if (!reset && raw_corr_valid && raw_corr_grant && raw_corr_write) begin
      check_write(raw_corr_entry, 1'b0, raw_corr_data);
    end
    if (!reset && dec_done) begin
      if (entry_vector[dec_entry] != completed) begin
        $display("ERROR outcome for entry %0d out of order", dec_entry);
        errors++;
      end else begin
        if (dec_ok != vector_ok[completed]) begin
          $display("ERROR vector %0d dec_ok %0d expected %0d", completed, dec_ok,
                   vector_ok[completed]);
          errors++;
        end
        if (writes_seen[completed] != (vector_ok[completed] ? 1 : 0)) begin
          $display("ERROR vector %0d has %0d writes", completed, writes_seen[completed]);
          errors++;
        end
      end
      if (dec_ok) begin
        decoded_ok++;
      end else begin
        flagged++;
      end
      completed++;
    end
  end

  task automatic check_write(input logic [5:0] entry, input logic to_rr, input logic [511:0] data);
    int v;
    v = entry_vector[entry];
    writes_seen[v]++;
    if (to_rr != vector_is_read[v]) begin
      $display("ERROR vector %0d written to the wrong buffer", v);
      errors++;
    end
    if (data != vector_corrected[v]) begin
      $display("ERROR vector %0d corrected data differs", v);
      $display("  got      %h", data);
      $display("  expected %h", vector_corrected[v]);
      errors++;
    end
  endtask

  // No control output may be unknown once reset is released, and no entry
  // while its valid is high
  always @(negedge clk) begin
    if (!reset) begin
      if ($isunknown(syn_read_valid) || $isunknown(solved_valid) || $isunknown(solved_ready) ||
          $isunknown(raw_corr_valid) || $isunknown(raw_corr_write) || $isunknown(rr_corr_valid) ||
          $isunknown(dec_done) || $isunknown(dec_ok)) begin
        $display("ERROR unknown control output at %0t", $time);
        errors++;
      end
      if ((syn_read_valid && $isunknown(syn_read_entry)) ||
          (raw_corr_valid && $isunknown(raw_corr_entry)) ||
          (rr_corr_valid && $isunknown(rr_corr_entry)) ||
          (dec_done && $isunknown(dec_entry))) begin
        $display("ERROR unknown entry with its valid at %0t", $time);
        errors++;
      end
    end
  end

  // Corner coverage: queue depth and solver waiting on the corrector
  int queue_peak;
  int solver_stalls;

  always @(posedge clk) begin
    if (!reset) begin
      if (int'(7'(u_bm.queue_write_pointer - u_bm.queue_read_pointer)) > queue_peak) begin
        queue_peak = int'(7'(u_bm.queue_write_pointer - u_bm.queue_read_pointer));
      end
      if (u_bm.active && u_bm.last_step && !u_bm.output_free) begin
        solver_stalls++;
      end
    end
  end

  // End of run
  initial begin
    completed = 0;
    queue_peak = 0;
    solver_stalls = 0;
    solved = 0;
    steps_checked = 0;
    zero_steps = 0;
    decoded_ok = 0;
    flagged = 0;
    cycles = 0;
    wait (vector_count > 0);
    while (completed < vector_count && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    if (completed < vector_count) begin
      $display("ERROR timeout with %0d of %0d lines done", completed, vector_count);
      errors++;
    end
    $display("decoder_tb: %0d cycles, %0d lines corrected, %0d flagged, %0d solver steps checked",
             cycles, decoded_ok, flagged, steps_checked);
    $display("decoder_tb: queue peak %0d, %0d cycles of solver waiting on the corrector",
             queue_peak, solver_stalls);
    $display("decoder_tb: upper solver cells checked in %0d step cycles", zero_steps);
    if (zero_steps < 16 * vector_count) begin
      $display("ERROR upper solver cells checked in %0d step cycles, fewer than 16 per line", zero_steps);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "decoder_tb FAILED with %0d errors", errors);
    end
    $display("decoder_tb PASSED");
    $finish;
  end

endmodule
