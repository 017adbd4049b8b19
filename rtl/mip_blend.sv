// ============================================================================
// mip_blend.sv: held level 0 and the trilinear blend
// ============================================================================

module mip_blend (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clock_7,
  input  logic        clock_8,
  input  logic        clock_9,
  input  logic        valid_6,
  input  logic        hold_6,
  input  logic        blend_6,
  input  logic        plain_6,
  input  logic        last_6,
  input  logic [7:0]  lod_6,
  input  logic [7:0]  exponent_6,
  input  logic [1:0]  class_6,
  input  logic        valid_7,
  input  logic [32:0] sum_7,
  input  logic        valid_8,
  output logic        makes_term_8,
  output logic [7:0]  term_exponent_8,
  output logic [32:0] term_9,
  output logic [1:0]  term_class_9
);

  localparam logic [1:0] FINITE = 2'd0;

  // Rows of the carry-save tree, summed modulo 2^41
  localparam int WIDTH        = 41;
  localparam int DIGITS       = 5;
  localparam int ROWS         = 2 * DIGITS;
  localparam int EARLY_LEVELS = 2;
  localparam int LATE_LEVELS  = 3;

  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  localparam int LEVELS     = EARLY_LEVELS + LATE_LEVELS;
  localparam int EARLY_ROWS = rows_after(EARLY_LEVELS);

  // ===========================================================================
  // Held level 0 and blend control
  // ===========================================================================

  // The exponent and class of the held level 0 are kept here, a cycle ahead
  // of its sum, so that the shift amounts can be registered. Both sides see
  // the footprints in the same order.
  logic       held;
  logic [7:0] held_exponent;
  logic [1:0] held_class;

  // Without a held level 0 the blend takes (0, 0, finite)
  logic [7:0] base_exponent;
  logic [1:0] base_class;
  logic [8:0] difference;
  logic       lod_zero;
  logic       base_leads;
  logic [8:0] distance;
  logic [5:0] shift;
  logic [5:0] base_shift;
  logic [5:0] level_shift;
  logic [8:0] base_weight;
  logic [8:0] level_weight;
  logic [7:0] term_exponent;
  logic [1:0] term_class;

  assign base_exponent = held ? held_exponent : 8'd0;
  assign base_class    = held ? held_class : FINITE;

  // The operand of the smaller exponent moves right by the difference. At
  // lod 0 level 1 has no weight, so the term keeps X0 and S0 stays in place
  // whatever X1 is. Level 1's rows are zero then, so its shift is left as is.
  assign difference  = {1'b0, exponent_6} - {1'b0, base_exponent};
  assign lod_zero    = lod_6 == 8'd0;
  assign base_leads  = difference[8] || lod_zero;
  assign distance    = difference[8] ? -difference : difference;
  assign shift       = plain_6 ? 6'd0 : (distance > 9'd33 ? 6'd33 : distance[5:0]);
  assign base_shift  = base_leads ? 6'd0 : shift;
  assign level_shift = difference[8] ? shift : 6'd0;

  // A zero base weight stands for S0 = 0, and a bilinear sum passes the
  // multiplier as 256 x S
  assign base_weight   = blend_6 && held ? 9'd256 - {1'b0, lod_6} : 9'd0;
  // A plain footprint's sum passes the blend by its own register, and a
  // held one makes no term, so neither weights the multiplier: its rows stay
  // zero.
  assign level_weight  = blend_6 ? {1'b0, lod_6} : 9'd0;
  assign term_exponent = blend_6 && base_leads ? base_exponent : exponent_6;
  assign term_class    = blend_6 ? base_class | (lod_6 != 8'd0 ? class_6 : FINITE) : class_6;

  // The last footprint of a quad drops a level 0 left without its level 1
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else if (valid_6) begin
      held <= (hold_6 || (held && !blend_6)) && !last_6;
    end
  end

  logic hold_clock;

  clock_gate hold_gate (
    .clk         (clk),
    .enable      ((valid_6 && hold_6) || reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_exponent <= exponent_6;
    held_class    <= class_6;
  end

  // ===========================================================================
  // Cycle 7
  // ===========================================================================

  logic       hold_7;
  logic       blend_7;
  logic       plain_7;
  logic       makes_term_7;
  logic [5:0] base_shift_7;
  logic [5:0] level_shift_7;
  logic [8:0] base_weight_7;
  logic [8:0] level_weight_7;
  logic [7:0] term_exponent_7;
  logic [1:0] term_class_7;

  always_ff @(posedge clock_7) begin
    hold_7          <= hold_6;
    blend_7         <= blend_6;
    plain_7         <= plain_6;
    makes_term_7    <= blend_6 || plain_6;
    base_shift_7    <= base_shift;
    level_shift_7   <= level_shift;
    base_weight_7   <= base_weight;
    level_weight_7  <= level_weight;
    term_exponent_7 <= term_exponent;
    term_class_7    <= term_class;
  end

  // Held sum S0, loaded as the level-0 sum leaves cycle 7
  logic        sum_clock;
  logic [32:0] held_sum;

  clock_gate sum_gate (
    .clk         (clk),
    .enable      ((valid_7 && hold_7) || reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    held_sum <= sum_7;
  end

  // ===========================================================================
  // Alignment and partial products
  // ===========================================================================

  logic [32:0] base_operand;
  logic [32:0] level_operand;

  // A shift of 33 leaves 0 or -1, as any longer one would
  assign base_operand  = $signed(held_sum) >>> base_shift_7;
  assign level_operand = $signed(sum_7) >>> level_shift_7;

  // (256 - l) x S0 + l x S1 from radix-4 Booth digits of both weights. A
  // weight is at most 256, so its top digit is never negative and the carry
  // of digit i can sit in the free low columns of row i + 1.
  logic [WIDTH-1:0] product_rows [ROWS];

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [10:0]       weight_padded;
    logic [32:0]       operand;
    logic [DIGITS-1:0] negate;

    assign weight_padded = {1'b0, side == 0 ? base_weight_7 : level_weight_7, 1'b0};
    assign operand       = side == 0 ? base_operand : level_operand;

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic [2:0]       triple;
      logic             one;
      logic             two;
      logic [33:0]      selected;
      logic [33:0]      bits;
      logic [WIDTH-1:0] row;

      assign triple    = weight_padded[2*i +: 3];
      assign one       = triple[1] ^ triple[0];
      assign two       = triple[2] ? !triple[1] && !triple[0] : triple[1] && triple[0];
      assign negate[i] = triple[2];
      assign selected  = one ? {operand[32], operand} : (two ? {operand, 1'b0} : 34'd0);
      assign bits      = selected ^ {34{negate[i]}};
      assign row       = WIDTH'($signed(bits)) << (2 * i);

      if (i == 0) begin : g_first
        assign product_rows[DIGITS*side+i] = row;
      end else begin : g_next
        assign product_rows[DIGITS*side+i] = row | (WIDTH'(negate[i-1]) << (2 * i - 2));
      end
    end
  end

  // ===========================================================================
  // Carry-save tree, cut by the cycle-8 register
  // ===========================================================================

  // Each level of 3:2 compressors takes rows_after(level) rows
  logic [WIDTH-1:0] rows_8 [EARLY_ROWS];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN     = rows_after(level);
    localparam int GROUPS = IN / 3;

    logic [WIDTH-1:0] rows_in [IN];
    logic [WIDTH-1:0] rows_out [IN-GROUPS];

    for (genvar row = 0; row < IN; row++) begin : g_in
      if (level == 0) begin : g_products
        assign rows_in[row] = product_rows[row];
      end else if (level == EARLY_LEVELS) begin : g_register
        assign rows_in[row] = rows_8[row];
      end else begin : g_previous
        assign rows_in[row] = g_level[level-1].rows_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows_in[3*group];
      assign b = rows_in[3*group+1];
      assign c = rows_in[3*group+2];

      assign rows_out[2*group]   = a ^ b ^ c;
      assign rows_out[2*group+1] = ((a & b) | (c & (a | b))) << 1;
    end

    for (genvar row = 3 * GROUPS; row < IN; row++) begin : g_pass
      assign rows_out[row-GROUPS] = rows_in[row];
    end
  end

  // ===========================================================================
  // Cycles 8 and 9
  // ===========================================================================

  logic [1:0]  term_class_8;
  logic [32:0] blended;

  // Only a blend takes the product rows. A plain footprint's term is its
  // sum, 256 S >> 8, which it takes from a register of its own. A footprint
  // that makes no term (level 0 of a trilinear sample, or one that the lane
  // does not use) leaves the term as it was: the accumulator adds zero in
  // place of a term that is not made.
  logic        rows_clock;
  logic        plain_clock;
  logic        term_clock;
  logic        plain_8;
  logic [32:0] plain_sum_8;

  clock_gate rows_gate (
    .clk         (clk),
    .enable      ((valid_7 && blend_7) || reset),
    .test_enable (scan_en),
    .gated_clk   (rows_clock)
  );

  clock_gate plain_gate (
    .clk         (clk),
    .enable      ((valid_7 && plain_7) || reset),
    .test_enable (scan_en),
    .gated_clk   (plain_clock)
  );

  always_ff @(posedge plain_clock) begin
    plain_sum_8 <= sum_7;
  end

  clock_gate term_gate (
    .clk         (clk),
    .enable      ((valid_8 && makes_term_8) || reset),
    .test_enable (scan_en),
    .gated_clk   (term_clock)
  );

  always_ff @(posedge rows_clock) begin
    for (int row = 0; row < EARLY_ROWS; row++) begin
      rows_8[row] <= g_level[EARLY_LEVELS-1].rows_out[row];
    end
  end

  always_ff @(posedge clock_8) begin
    makes_term_8    <= makes_term_7;
    plain_8         <= plain_7;
    term_exponent_8 <= term_exponent_7;
    term_class_8    <= term_class_7;
  end

  // T = P >> 8, the low bits of P feeding only the carry
  assign blended = 33'((g_level[LEVELS-1].rows_out[0] + g_level[LEVELS-1].rows_out[1]) >> 8);

  always_ff @(posedge term_clock) begin
    term_9 <= plain_8 ? plain_sum_8 : blended;
  end

  always_ff @(posedge clock_9) begin
    term_class_9 <= term_class_8;
  end

endmodule
