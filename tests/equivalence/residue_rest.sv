// ============================================================================
// residue_rest.sv: rounding unit against its mutant off the 65,535 multiples
// ============================================================================

module residue_rest (
  input logic [39:0] in_sum,
  input logic [7:0]  in_exponent,
  input logic [1:0]  in_class,
  input logic        in_unorm,
  input logic        in_lower,
  input logic [2:0]  in_probes
);

  logic [31:0] result_original;
  logic [31:0] result_mutant;
  logic        valid_original;
  logic        valid_mutant;
  logic [39:0] magnitude;
  logic [17:0] digits;
  logic        multiple;

  // Both copies have their stage registers made transparent
  fp32_round_original original (
    .clk         (1'b0),
    .reset       (1'b0),
    .scan_en     (1'b0),
    .in_valid    (1'b1),
    .in_sum      (in_sum),
    .in_exponent (in_exponent),
    .in_class    (in_class),
    .in_unorm    (in_unorm),
    .in_lower    (in_lower),
    .in_probes   (in_probes),
    .out_valid   (valid_original),
    .out_result  (result_original)
  );

  fp32_round_mutant mutant (
    .clk         (1'b0),
    .reset       (1'b0),
    .scan_en     (1'b0),
    .in_valid    (1'b1),
    .in_sum      (in_sum),
    .in_exponent (in_exponent),
    .in_class    (in_class),
    .in_unorm    (in_unorm),
    .in_lower    (in_lower),
    .in_probes   (in_probes),
    .out_valid   (valid_mutant),
    .out_result  (result_mutant)
  );

  // 2^16 is 1 modulo 65,535, so |S| is a multiple exactly when the sum of its
  // 16-bit digits is
  assign magnitude = in_sum[39] ? -in_sum : in_sum;
  assign digits    = {2'd0, magnitude[15:0]} + {2'd0, magnitude[31:16]} + {10'd0, magnitude[39:32]};
  assign multiple  = digits == 18'd0 || digits == 18'd65535 || digits == 18'd131070 || digits == 18'd196605;

  always_comb begin
    if (!in_unorm || in_class != 2'd0 || !multiple)
      assert (result_original == result_mutant);
  end

endmodule
