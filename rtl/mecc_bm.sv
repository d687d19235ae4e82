// Berlekamp-Massey solver with erasure initialization, in the reformulated
// inversionless form. Dirty lines wait in a queue in landing order. For each
// line we read its syndromes and die-fail mask from RAW, run one erasure step
// per erased symbol and then error steps, sixteen steps in all at one per
// cycle, and hold the errata locator, high-part evaluator and the degree that
// a decodable locator must have for the corrector.
module mecc_bm (
  input  logic             clk,
  input  logic             reset,

  input  logic             dirty_push,
  input  logic [5:0]       dirty_entry,
  input  logic             dirty_is_read,

  output logic             syn_read_valid,
  output logic [5:0]       syn_read_entry,
  input  logic             syn_read_grant,
  input  logic [127:0]     syn_rdata_syndromes,
  input  logic [9:0]       syn_rdata_mask,

  output logic             solved_valid,
  input  logic             solved_ready,
  output logic [5:0]       solved_entry,
  output logic             solved_is_read,
  output logic [16:0][7:0] solved_locator,
  output logic [15:0][7:0] solved_evaluator,
  output logic [4:0]       solved_degree
);

  localparam int STEPS = 16;
  localparam int QUEUE_DEPTH = 64;

  // The arrays hold Lambda x^32 above Lambda S, so they need 33 cells once the
  // locator can reach degree 16
  localparam int CELLS = 33;
  localparam int MARKER = 32;

  // Erasure locators alpha^(79-i), eight per die in step order
  function automatic logic [1023:0] erasure_locators();
    logic [7:0]    power [255];
    logic [1023:0] locators;
    int            symbol;
    power[0] = 8'h01;
    for (int e = 1; e < 255; e++) begin
      power[e] = {power[e - 1][6:0], 1'b0} ^ (power[e - 1][7] ? 8'h1D : 8'h00);
    end
    locators = '0;
    for (int die = 0; die < 10; die++) begin
      for (int slot = 0; slot < 8; slot++) begin
        symbol = 20 * (slot / 2) + 2 * die + slot % 2;
        locators[64 * die + 8 * slot +: 8] = power[79 - symbol];
      end
    end
    return locators;
  endfunction

  localparam logic [1023:0] ERASURE_LOCATOR = erasure_locators();

  function automatic logic [3:0] lowest_die(logic [9:0] mask);
    logic [3:0] die;
    die = '0;
    for (int d = 9; d >= 0; d--) begin
      if (mask[d]) begin
        die = 4'(d);
      end
    end
    return die;
  endfunction

  // Dirty queue
  logic [6:0] queue_data [QUEUE_DEPTH];
  logic [6:0] queue_write_pointer;
  logic [6:0] queue_read_pointer;
  logic       queue_empty;
  logic       queue_pop;

  assign queue_empty = queue_write_pointer == queue_read_pointer;

  always_ff @(posedge clk) begin
    if (dirty_push) begin
      queue_data[queue_write_pointer[5:0]] <= {dirty_entry, dirty_is_read};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      if (dirty_push) begin
        queue_write_pointer <= queue_write_pointer + 7'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 7'd1;
      end
    end
  end

  // Syndrome fetch and staging
  logic         fetch_request;
  logic [1:0]   fetch_delay;
  logic         staged;
  logic [5:0]   next_entry;
  logic         next_is_read;
  logic [127:0] staged_syndromes;
  logic [9:0]   staged_mask;
  logic         load;

  assign queue_pop = !queue_empty && !fetch_request && fetch_delay == 2'b00 && !staged;
  assign syn_read_valid = fetch_request;
  assign syn_read_entry = next_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_request <= 1'b0;
      fetch_delay <= 2'b00;
      staged <= 1'b0;
    end else begin
      if (queue_pop) begin
        fetch_request <= 1'b1;
      end else if (syn_read_grant) begin
        fetch_request <= 1'b0;
      end
      fetch_delay <= {fetch_delay[0], syn_read_grant};
      if (fetch_delay[1]) begin
        staged <= 1'b1;
      end else if (load) begin
        staged <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {next_entry, next_is_read} <= queue_data[queue_read_pointer[5:0]];
    end
    if (fetch_delay[1]) begin
      staged_syndromes <= syn_rdata_syndromes;
      staged_mask <= syn_rdata_mask;
    end
  end

  // Failed dies of the staged line
  logic [9:0] staged_second_mask;
  logic [3:0] staged_first_die;
  logic [3:0] staged_second_die;
  logic [1:0] staged_die_count;

  assign staged_second_mask = staged_mask & (staged_mask - 10'd1);
  assign staged_first_die = lowest_die(staged_mask);
  assign staged_second_die = lowest_die(staged_second_mask);
  assign staged_die_count = {1'b0, staged_mask != '0} + {1'b0, staged_second_mask != '0};

  // Step control
  logic       active;
  logic [3:0] step;
  logic [3:0] next_step;
  logic       last_step;
  logic       output_free;
  logic       advance;
  logic       finish;
  logic [5:0] line_entry;
  logic       line_is_read;
  logic [3:0] first_die;
  logic [3:0] second_die;
  logic [1:0] die_count;
  logic       erasing;
  logic       next_erasing;
  logic [7:0] next_locator;

  assign next_step = step + 4'd1;
  assign output_free = !solved_valid || solved_ready;
  assign advance = active && (!last_step || output_free);
  assign finish = active && last_step && output_free;
  assign load = staged && (!active || finish);
  assign next_erasing = {1'b0, next_step} < {die_count, 3'b000};
  assign next_locator = ERASURE_LOCATOR[{next_step[3] ? second_die : first_die, next_step[2:0], 3'd0} +: 8];

  // last_step is a flop because it gates the enables of both arrays
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      step <= '0;
      last_step <= 1'b0;
      erasing <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
      step <= '0;
      last_step <= 1'b0;
      erasing <= staged_die_count != 2'd0;
    end else if (advance) begin
      active <= !last_step;
      step <= next_step;
      last_step <= next_step == 4'(STEPS - 1);
      erasing <= next_erasing;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      line_entry <= next_entry;
      line_is_read <= next_is_read;
      first_die <= staged_first_die;
      second_die <= staged_second_die;
      die_count <= staged_die_count;
    end
  end

  // Step arrays
  logic [CELLS-1:0][7:0] delta;
  logic [CELLS-1:0][7:0] theta;
  logic [7:0]            gamma;
  logic signed [5:0]     k;
  logic [CELLS-1:0][7:0] delta_next;
  logic [CELLS-1:0][7:0] theta_next;
  logic [CELLS-1:0][7:0] delta_above;
  logic [CELLS-1:0][7:0] gamma_products;
  logic [CELLS-1:0][7:0] theta_products;
  logic [7:0]            operand;
  logic                  update;
  logic signed [5:0]     k_next;

  // An erasure step multiplies by (1 + X x) through the same cells, with
  // gamma held at one and theta kept equal to delta
  assign update = !erasing && delta[0] != 8'd0 && k >= 0;
  assign delta_above = {8'd0, delta[CELLS-1:1]};

  // ~k is -k-1 in two's complement
  always_comb begin
    if (update) begin
      k_next = ~k;
    end else if (!erasing) begin
      k_next = k + 6'sd1;
    end else begin
      k_next = k;
    end
  end

  // The top cell has nothing above it, so it needs no gamma product
  assign gamma_products[CELLS-1] = 8'd0;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    if (i < CELLS - 1) begin : g_gamma
      mecc_gf_mul u_gamma_mul (
        .a       (gamma),
        .b       (delta_above[i]),
        .product (gamma_products[i])
      );
    end

    mecc_gf_mul u_theta_mul (
      .a       (operand),
      .b       (theta[i]),
      .product (theta_products[i])
    );
  end

  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      delta_next[i] = gamma_products[i] ^ theta_products[i];
      if (erasing) begin
        theta_next[i] = delta_next[i];
      end else if (update) begin
        theta_next[i] = delta_above[i];
      end else begin
        theta_next[i] = theta[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < CELLS; i++) begin
        if (i < STEPS) begin
          delta[i] <= staged_syndromes[8 * i +: 8];
          theta[i] <= staged_syndromes[8 * i +: 8];
        end else begin
          delta[i] <= (i == MARKER) ? 8'd1 : 8'd0;
          theta[i] <= (i == MARKER) ? 8'd1 : 8'd0;
        end
      end
      gamma <= 8'd1;
      k <= '0;
    end else if (advance) begin
      delta <= delta_next;
      theta <= theta_next;
      k <= k_next;
      if (update) begin
        gamma <= delta[0];
      end
    end
  end

  // The operand is delta_0 in an error step and the erasure locator in an
  // erasure step. We register it a step ahead so that its broadcast to all 33
  // cells starts at a flop instead of a mux.
  always_ff @(posedge clk) begin
    if (load) begin
      if (staged_die_count != 2'd0) begin
        operand <= ERASURE_LOCATOR[{staged_first_die, 6'd0} +: 8];
      end else begin
        operand <= staged_syndromes[7:0];
      end
    end else if (advance) begin
      operand <= next_erasing ? next_locator : delta_next[0];
    end
  end

  // The r = 16 - f error steps leave k = r - 2L, where L is the length of the
  // error locator. Only a locator of degree f + L can belong to a decodable
  // line, and k is even, so the degree is 8 + f/2 - k/2. A line is decodable
  // only when 2L + f <= 16, that is when k >= 0; for k < 0 the degree is 0,
  // which the corrector never accepts.
  logic [5:0] errata_degree;

  assign errata_degree = k_next[5] ? 6'd0
                                   : 6'd8 + {2'b00, die_count, 2'b00} - 6'(k_next >>> 1);

  // Result for the corrector
  always_ff @(posedge clk) begin
    if (reset) begin
      solved_valid <= 1'b0;
    end else if (finish) begin
      solved_valid <= 1'b1;
    end else if (solved_ready) begin
      solved_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      solved_entry <= line_entry;
      solved_is_read <= line_is_read;
      solved_locator <= delta_next[MARKER:STEPS];
      solved_evaluator <= delta_next[STEPS-1:0];
      solved_degree <= errata_degree[4:0];
    end
  end

endmodule
