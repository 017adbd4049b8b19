// ============================================================================
// accumulator_exponent.sv: probe accumulator against its exponent mutant
// ============================================================================

module accumulator_exponent (
  input logic        clk,
  input logic        reset_in,
  input logic        valid_in,
  input logic        first_in,
  input logic        last_in,
  input logic        unorm_in,
  input logic [2:0]  probes_in,
  input logic        makes_term_in,
  input logic [7:0]  term_exponent_in,
  input logic [32:0] term_in,
  input logic [1:0]  term_class_in
);

  // ==========================================================================
  // Stage 8 inputs
  // ==========================================================================

  // Every field of cycles 8 and 9 is free in every cycle, a superset of what
  // the tile's earlier stages can deliver. Only the valid bits and the first
  // flag follow the tile's rules. A reset clears the valid bits and the open
  // quad at one edge, and a valid footprint is first exactly when no open
  // quad is ahead of it.
  logic        reset;
  logic        valid_8;
  logic        valid_9;
  logic        valid_10;
  logic        open;
  logic        free_first_8;
  logic        first_8;
  logic        last_8;
  logic        unorm_8;
  logic [2:0]  probes_8;
  logic        makes_term_8;
  logic [7:0]  term_exponent_8;
  logic [32:0] term_9;
  logic [1:0]  term_class_9;

  always_ff @(posedge clk) begin
    reset           <= reset_in;
    free_first_8    <= first_in;
    last_8          <= last_in;
    unorm_8         <= unorm_in;
    probes_8        <= probes_in;
    makes_term_8    <= makes_term_in;
    term_exponent_8 <= term_exponent_in;
    term_9          <= term_in;
    term_class_9    <= term_class_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_8  <= 1'b0;
      valid_9  <= 1'b0;
      valid_10 <= 1'b0;
      open     <= 1'b0;
    end else begin
      valid_8  <= valid_in;
      valid_9  <= valid_8;
      valid_10 <= valid_9;
      if (valid_8) begin
        open <= !last_8;
      end
    end
  end

  assign first_8 = valid_8 && !reset ? !open : free_first_8;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic clock_9;
  logic clock_10;
  logic clock_11;

  clock_gate gate_9 (
    .clk         (clk),
    .enable      (valid_8 || reset),
    .test_enable (1'b0),
    .gated_clk   (clock_9)
  );

  clock_gate gate_10 (
    .clk         (clk),
    .enable      (valid_9 || reset),
    .test_enable (1'b0),
    .gated_clk   (clock_10)
  );

  clock_gate gate_11 (
    .clk         (clk),
    .enable      (valid_10 || reset),
    .test_enable (1'b0),
    .gated_clk   (clock_11)
  );

  // ==========================================================================
  // Two copies of the accumulator
  // ==========================================================================

  logic        done_original;
  logic        done_mutant;
  logic [39:0] sum_original;
  logic [39:0] sum_mutant;
  logic [7:0]  exponent_original;
  logic [7:0]  exponent_mutant;
  logic [1:0]  class_original;
  logic [1:0]  class_mutant;
  logic        unorm_original;
  logic        unorm_mutant;
  logic        lower_original;
  logic        lower_mutant;
  logic [2:0]  probes_original;
  logic [2:0]  probes_mutant;

  probe_accumulator accumulator_original (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .clock_9         (clock_9),
    .clock_10        (clock_10),
    .clock_11        (clock_11),
    .valid_8         (valid_8),
    .first_8         (first_8),
    .last_8          (last_8),
    .unorm_8         (unorm_8),
    .probes_8        (probes_8),
    .makes_term_8    (makes_term_8),
    .term_exponent_8 (term_exponent_8),
    .term_9          (term_9),
    .term_class_9    (term_class_9),
    .valid_10        (valid_10),
    .done_11         (done_original),
    .sum_11          (sum_original),
    .exponent_11     (exponent_original),
    .class_11        (class_original),
    .unorm_11        (unorm_original),
    .lower_11        (lower_original),
    .probes_11       (probes_original)
  );

  probe_accumulator_mutant accumulator_mutant (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .clock_9         (clock_9),
    .clock_10        (clock_10),
    .clock_11        (clock_11),
    .valid_8         (valid_8),
    .first_8         (first_8),
    .last_8          (last_8),
    .unorm_8         (unorm_8),
    .probes_8        (probes_8),
    .makes_term_8    (makes_term_8),
    .term_exponent_8 (term_exponent_8),
    .term_9          (term_9),
    .term_class_9    (term_class_9),
    .valid_10        (valid_10),
    .done_11         (done_mutant),
    .sum_11          (sum_mutant),
    .exponent_11     (exponent_mutant),
    .class_11        (class_mutant),
    .unorm_11        (unorm_mutant),
    .lower_11        (lower_mutant),
    .probes_11       (probes_mutant)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A finished quad leaves with equal fields, except that its exponent may
  // differ when its sum is 0 and its class finite, which the rounding unit
  // turns into +0 whatever the exponent. Datapath registers start from
  // values of their own in each copy, and the checks start after the first
  // reset.
  logic armed;

  initial armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    if (armed) begin
      assert (done_original == done_mutant);
      if (done_original) begin
        assert (sum_original == sum_mutant && class_original == class_mutant);
        assert (unorm_original == unorm_mutant && lower_original == lower_mutant &&
                probes_original == probes_mutant);
        assert (exponent_original == exponent_mutant ||
                (sum_original == 40'd0 && class_original == 2'd0));
      end
    end
  end

endmodule
