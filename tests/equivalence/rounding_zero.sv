// ============================================================================
// rounding_zero.sv: rounding unit on a zero sum of finite class
// ============================================================================

module rounding_zero (
  input logic [7:0] in_exponent,
  input logic       in_unorm,
  input logic       in_lower,
  input logic [2:0] in_probes
);

  logic [31:0] result;
  logic        valid;

  // The copy has its stage registers made transparent
  fp32_round_copy round (
    .clk         (1'b0),
    .reset       (1'b0),
    .scan_en     (1'b0),
    .in_valid    (1'b1),
    .in_sum      (40'd0),
    .in_exponent (in_exponent),
    .in_class    (2'd0),
    .in_unorm    (in_unorm),
    .in_lower    (in_lower),
    .in_probes   (in_probes),
    .out_valid   (valid),
    .out_result  (result)
  );

  always_comb begin
    assert (result == 32'h0000_0000);
  end

endmodule
