// Chien search and Forney corrector. A solved line waits in the input
// register while the previous one is searched. The search tests P positions a
// cycle, and a three-stage pipeline turns every root into an error value in
// the error vector. After the last position we read the received data from
// RAW, add the error vector, and write the line to RR or back to RAW.
module mecc_chien #(
  parameter int POSITIONS_PER_CYCLE = 10
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             solved_valid,
  output logic             solved_ready,
  input  logic [5:0]       solved_entry,
  input  logic             solved_is_read,
  input  logic [16:0][7:0] solved_locator,
  input  logic [15:0][7:0] solved_evaluator,
  input  logic [4:0]       solved_degree,

  output logic             raw_corr_valid,
  output logic             raw_corr_write,
  output logic [5:0]       raw_corr_entry,
  output logic [511:0]     raw_corr_data,
  input  logic             raw_corr_grant,
  input  logic [511:0]     raw_rdata,

  output logic             rr_corr_valid,
  output logic [5:0]       rr_corr_entry,
  output logic [511:0]     rr_corr_data,
  input  logic             rr_corr_grant,

  output logic             dec_done,
  output logic [5:0]       dec_entry,
  output logic             dec_ok
);

  localparam int P = POSITIONS_PER_CYCLE;
  localparam int POSITIONS = 80;
  localparam int DATA_SYMBOLS = 64;
  localparam int GROUPS = (POSITIONS + P - 1) / P;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int COUNT_BITS = $clog2(POSITIONS + 1);

  // Position i is tested at X^-1 = alpha^(176+i). The evaluator terms carry an
  // extra X^-17 so that the error value is Omega / Lambda_odd.
  localparam int FIRST_POWER = 176;
  localparam int EVALUATOR_SHIFT = 17;

  // Lambda_odd is inverted in GF((2^4)^2), with GF(16) over z^4+z+1 and
  // y^2 = y + 15. The basis-change columns (alpha^7 down to alpha^0, and back)
  // are derived and checked in model/mecc_rs.py.
  localparam logic [63:0] TO_COMPOSITE = 64'h1648_C132_2140_2B01;
  localparam logic [63:0] FROM_COMPOSITE = 64'h2504_0957_4499_4E01;
  localparam logic [3:0]  COMPOSITE_LAMBDA = 4'hF;

  // Field arithmetic
  function automatic logic [7:0] times_alpha(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] alpha_power(int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int e = 0; e < exponent % 255; e++) begin
      power = times_alpha(power);
    end
    return power;
  endfunction

  function automatic logic [3:0] gf16_multiply(logic [3:0] a, logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 4; i++) begin
      product = product ^ (shifted & {4{b[i]}});
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'h3 : 4'h0);
    end
    return product;
  endfunction

  function automatic logic [63:0] gf16_inverses();
    logic [63:0] inverse;
    inverse = '0;
    for (int a = 1; a < 16; a++) begin
      for (int b = 1; b < 16; b++) begin
        if (gf16_multiply(4'(a), 4'(b)) == 4'h1) begin
          inverse[4 * a +: 4] = 4'(b);
        end
      end
    end
    return inverse;
  endfunction

  localparam logic [63:0] GF16_INVERSE = gf16_inverses();

  // 1 / (high y + low) = (high d) y + (high + low) d with
  // d = 1 / (lambda high^2 + high low + low^2)
  function automatic logic [7:0] composite_inverse(logic [7:0] value);
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    high = value[7:4];
    low = value[3:0];
    norm = gf16_multiply(gf16_multiply(high, high), COMPOSITE_LAMBDA);
    norm = norm ^ gf16_multiply(high, low) ^ gf16_multiply(low, low);
    norm_inverse = GF16_INVERSE[4 * norm +: 4];
    return {gf16_multiply(high, norm_inverse), gf16_multiply(high ^ low, norm_inverse)};
  endfunction

  // Linear maps are held as eight 8-bit columns (column i at bits 8i+7..8i)
  // or as eight rows. Row n picks the input bits whose parity is output bit n.
  function automatic logic [63:0] transpose(logic [63:0] columns);
    logic [63:0] rows;
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < 8; n++) begin
        rows[8 * n + i] = columns[8 * i + n];
      end
    end
    return rows;
  endfunction

  function automatic logic [7:0] times_matrix(logic [7:0] value, logic [63:0] rows);
    logic [7:0] product;
    for (int n = 0; n < 8; n++) begin
      product[n] = ^(value & rows[8 * n +: 8]);
    end
    return product;
  endfunction

  // Rows of the product with a constant, optionally followed by the change
  // to the composite basis
  function automatic logic [63:0] constant_matrix(logic [7:0] constant, logic composite);
    logic [7:0]  column;
    logic [63:0] columns;
    column = constant;
    for (int i = 0; i < 8; i++) begin
      columns[8 * i +: 8] = composite ? times_matrix(column, transpose(TO_COMPOSITE)) : column;
      column = times_alpha(column);
    end
    return transpose(columns);
  endfunction

  // Rows for alpha^(step * (j + shift)), 64 bits for each of the 17 terms
  function automatic logic [1087:0] term_matrices(int step, int shift);
    logic [1087:0] matrices;
    for (int j = 0; j < 17; j++) begin
      matrices[64 * j +: 64] = constant_matrix(alpha_power(step * (j + shift)), 1'b0);
    end
    return matrices;
  endfunction

  // Evaluation masks over the 17 terms (136 bits), one for every bit n of
  // every position p of a group, at bits 136(8p+n)+135..136(8p+n). Bit 0 of
  // pick takes the even terms and bit 1 the odd ones.
  function automatic logic [P*8*136-1:0] evaluation_masks(int shift, logic [1:0] pick,
                                                         logic composite);
    logic [P*8*136-1:0] masks;
    logic [63:0]        rows;
    logic               used;
    for (int p = 0; p < P; p++) begin
      for (int j = 0; j < 17; j++) begin
        used = (j % 2 == 0) ? pick[0] : pick[1];
        rows = constant_matrix(alpha_power(p * (j + shift)), composite);
        for (int n = 0; n < 8; n++) begin
          for (int i = 0; i < 8; i++) begin
            masks[136 * (8 * p + n) + 8 * j + i] = used & rows[8 * n + i];
          end
        end
      end
    end
    return masks;
  endfunction

  localparam logic [1087:0] LOCATOR_LOAD = term_matrices(FIRST_POWER, 0);
  localparam logic [1087:0] LOCATOR_STEP = term_matrices(P, 0);
  localparam logic [1087:0] EVALUATOR_LOAD = term_matrices(FIRST_POWER, EVALUATOR_SHIFT);
  localparam logic [1087:0] EVALUATOR_STEP = term_matrices(P, EVALUATOR_SHIFT);

  // Lambda_even and Lambda_odd come out in the composite basis, which leaves
  // the root test unchanged and feeds the inverter directly
  localparam logic [P*8*136-1:0] EVEN_MASK = evaluation_masks(0, 2'b01, 1'b1);
  localparam logic [P*8*136-1:0] ODD_MASK = evaluation_masks(0, 2'b10, 1'b1);
  localparam logic [P*8*136-1:0] EVALUATOR_MASK = evaluation_masks(EVALUATOR_SHIFT, 2'b11, 1'b0);
  localparam logic [63:0] FROM_COMPOSITE_ROWS = transpose(FROM_COMPOSITE);

  function automatic logic [4:0] degree_of(logic [16:0][7:0] locator);
    logic [4:0] degree;
    degree = '0;
    for (int j = 1; j < 17; j++) begin
      if (locator[j] != 8'd0) begin
        degree = 5'(j);
      end
    end
    return degree;
  endfunction

  // Input register
  logic             held_valid;
  logic [5:0]       held_entry;
  logic             held_is_read;
  logic [16:0][7:0] held_locator;
  logic [15:0][7:0] held_evaluator;
  logic [4:0]       held_degree;
  logic             start;

  assign solved_ready = !held_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (solved_valid && !held_valid) begin
      held_valid <= 1'b1;
    end else if (start) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (solved_valid && !held_valid) begin
      held_entry <= solved_entry;
      held_is_read <= solved_is_read;
      held_locator <= solved_locator;
      held_evaluator <= solved_evaluator;
      held_degree <= solved_degree;
    end
  end

  // Search registers
  logic                  searching;
  logic [GROUP_BITS-1:0] group;
  logic                  last_group;
  logic [5:0]            search_entry;
  logic                  search_is_read;
  logic [4:0]            search_degree;
  logic                  search_degree_fits;
  logic [16:0][7:0]      locator_term;
  logic [15:0][7:0]      evaluator_term;

  // Read and write-back state
  logic                  tail_request;
  logic                  tail_granted;
  logic [5:0]            tail_entry;
  logic                  tail_is_read;
  logic [4:0]            tail_degree;
  logic                  tail_degree_fits;
  logic [1:0]            read_delay;
  logic                  capture;
  logic                  line_ok;
  logic                  out_valid;
  logic [5:0]            out_entry;
  logic                  out_is_read;
  logic [511:0]          corrected;
  logic                  write_granted;

  // The next line may start once the previous line's RAW read is granted. Its
  // first error byte lands three cycles later, after that read is captured.
  assign last_group = group == GROUP_BITS'(GROUPS - 1);
  assign start = held_valid && !searching && (!tail_request || tail_granted);

  always_ff @(posedge clk) begin
    if (reset) begin
      searching <= 1'b0;
      group <= '0;
    end else if (start) begin
      searching <= 1'b1;
      group <= '0;
    end else if (searching) begin
      searching <= !last_group;
      group <= group + GROUP_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      search_entry <= held_entry;
      search_is_read <= held_is_read;
      search_degree <= degree_of(held_locator);
      search_degree_fits <= degree_of(held_locator) == held_degree;
      for (int j = 0; j < 17; j++) begin
        locator_term[j] <= times_matrix(held_locator[j], LOCATOR_LOAD[64 * j +: 64]);
      end
      for (int j = 0; j < 16; j++) begin
        evaluator_term[j] <= times_matrix(held_evaluator[j], EVALUATOR_LOAD[64 * j +: 64]);
      end
    end else if (searching) begin
      for (int j = 0; j < 17; j++) begin
        locator_term[j] <= times_matrix(locator_term[j], LOCATOR_STEP[64 * j +: 64]);
      end
      for (int j = 0; j < 16; j++) begin
        evaluator_term[j] <= times_matrix(evaluator_term[j], EVALUATOR_STEP[64 * j +: 64]);
      end
    end
  end

  // Evaluations of the P positions of this group. Each bit is the parity of
  // the term bits picked by a constant mask, one balanced tree per bit.
  logic [135:0]      locator_bits;
  logic [127:0]      evaluator_bits;
  logic [P-1:0][7:0] even_value;
  logic [P-1:0][7:0] odd_value;
  logic [P-1:0][7:0] evaluator_value;

  assign locator_bits = locator_term;
  assign evaluator_bits = evaluator_term;

  for (genvar p = 0; p < P; p++) begin : g_position
    for (genvar n = 0; n < 8; n++) begin : g_bit
      assign even_value[p][n] = ^(locator_bits & EVEN_MASK[136 * (8 * p + n) +: 136]);
      assign odd_value[p][n] = ^(locator_bits & ODD_MASK[136 * (8 * p + n) +: 136]);
      assign evaluator_value[p][n] = ^(evaluator_bits & EVALUATOR_MASK[136 * (8 * p + n) +: 128]);
    end
  end

  // Stage A: root test, Lambda_odd and Omega
  logic                  a_valid;
  logic [GROUP_BITS-1:0] a_group;
  logic [P-1:0]          a_match;
  logic [P-1:0][7:0]     a_odd;
  logic [P-1:0][7:0]     a_evaluator;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      a_group <= '0;
    end else begin
      a_valid <= searching;
      a_group <= group;
    end
  end

  always_ff @(posedge clk) begin
    if (searching) begin
      for (int p = 0; p < P; p++) begin
        a_match[p] <= even_value[p] == odd_value[p];
      end
      a_odd <= odd_value;
      a_evaluator <= evaluator_value;
    end
  end

  // Stage B: roots of this group, inverse of Lambda_odd
  localparam int GROUP_COUNT_BITS = $clog2(P + 1);

  logic                        b_valid;
  logic [GROUP_BITS-1:0]       b_group;
  logic [P-1:0]                b_root;
  logic [GROUP_COUNT_BITS-1:0] b_group_roots;
  logic [P-1:0][7:0]           b_inverse;
  logic [P-1:0][7:0]           b_evaluator;
  logic [P-1:0]                a_root;
  logic [GROUP_COUNT_BITS-1:0] a_group_roots;

  // Positions past 79 in the last group are not part of the shortened code
  always_comb begin
    a_group_roots = '0;
    for (int p = 0; p < P; p++) begin
      a_root[p] = a_valid && a_match[p] && 32'(a_group) * P + p < POSITIONS;
      a_group_roots = a_group_roots + GROUP_COUNT_BITS'(a_root[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
      b_group <= '0;
      b_root <= '0;
      b_group_roots <= '0;
    end else begin
      b_valid <= a_valid;
      b_group <= a_group;
      b_root <= a_root;
      b_group_roots <= a_group_roots;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      for (int p = 0; p < P; p++) begin
        b_inverse[p] <= times_matrix(composite_inverse(a_odd[p]), FROM_COMPOSITE_ROWS);
        b_evaluator[p] <= a_evaluator[p];
      end
    end
  end

  // Stage C: error values into the error vector, root count
  logic [P-1:0][7:0]            error_value;
  logic [DATA_SYMBOLS-1:0][7:0] error_vector;
  logic [COUNT_BITS-1:0]        root_count;

  for (genvar p = 0; p < P; p++) begin : g_forney
    logic [7:0] product;

    mecc_gf_mul u_forney_mul (
      .a       (b_inverse[p]),
      .b       (b_evaluator[p]),
      .product (product)
    );

    assign error_value[p] = b_root[p] ? product : 8'd0;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DATA_SYMBOLS; s++) begin
      if (b_valid && b_group == GROUP_BITS'(s / P)) begin
        error_vector[s] <= error_value[s % P];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      root_count <= '0;
    end else if (b_valid) begin
      if (b_group == '0) begin
        root_count <= COUNT_BITS'(b_group_roots);
      end else begin
        root_count <= root_count + COUNT_BITS'(b_group_roots);
      end
    end
  end

  // RAW read after the search. Only one RAW access is outstanding: the read
  // waits while a corrected line is still waiting to be written.
  assign tail_granted = tail_request && !out_valid && raw_corr_grant;
  assign capture = read_delay[1];
  // A locator whose degree differs from the solver's can still have as many
  // roots as its degree, but its evaluator does not cancel the syndromes
  assign line_ok = tail_degree_fits && tail_degree != 5'd0 && root_count == COUNT_BITS'(tail_degree);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_request <= 1'b0;
      read_delay <= 2'b00;
    end else begin
      if (searching && last_group) begin
        tail_request <= 1'b1;
      end else if (tail_granted) begin
        tail_request <= 1'b0;
      end
      read_delay <= {read_delay[0], tail_granted};
    end
  end

  always_ff @(posedge clk) begin
    if (searching && last_group) begin
      tail_entry <= search_entry;
      tail_is_read <= search_is_read;
      tail_degree <= search_degree;
      tail_degree_fits <= search_degree_fits;
    end
  end

  // Corrected line and write
  assign write_granted = out_valid && (out_is_read ? rr_corr_grant : raw_corr_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (capture && line_ok) begin
      out_valid <= 1'b1;
    end else if (write_granted) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture && line_ok) begin
      out_entry <= tail_entry;
      out_is_read <= tail_is_read;
      corrected <= raw_rdata ^ error_vector;
    end
  end

  assign rr_corr_valid = out_valid && out_is_read;
  assign rr_corr_entry = out_entry;
  assign rr_corr_data = corrected;
  assign raw_corr_valid = out_valid ? !out_is_read : tail_request;
  assign raw_corr_write = out_valid;
  assign raw_corr_entry = out_valid ? out_entry : tail_entry;
  assign raw_corr_data = corrected;

  // Outcome
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_done <= 1'b0;
      dec_ok <= 1'b0;
    end else begin
      dec_done <= write_granted || (capture && !line_ok);
      dec_ok <= write_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (write_granted) begin
      dec_entry <= out_entry;
    end else if (capture) begin
      dec_entry <= tail_entry;
    end
  end

endmodule
