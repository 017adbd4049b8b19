// ============================================================================
// residue_multiples.sv: rounding unit against its mutant on 65,535 multiples
// ============================================================================

`timescale 1ns/1ps

module residue_multiples;

  localparam longint LIMIT = 64'd8388736;

  logic        clk;
  logic        reset;
  logic [39:0] in_sum;
  logic [7:0]  in_exponent;
  logic        in_lower;
  logic [2:0]  in_probes;
  logic        valid_original;
  logic        valid_mutant;
  logic [31:0] result_original;
  logic [31:0] result_mutant;

  fp32_round original (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .in_valid    (1'b1),
    .in_sum      (in_sum),
    .in_exponent (in_exponent),
    .in_class    (2'd0),
    .in_unorm    (1'b1),
    .in_lower    (in_lower),
    .in_probes   (in_probes),
    .out_valid   (valid_original),
    .out_result  (result_original)
  );

  fp32_round_mutant mutant (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .in_valid    (1'b1),
    .in_sum      (in_sum),
    .in_exponent (in_exponent),
    .in_class    (2'd0),
    .in_unorm    (1'b1),
    .in_lower    (in_lower),
    .in_probes   (in_probes),
    .out_valid   (valid_mutant),
    .out_result  (result_mutant)
  );

  // Every multiple q x 65,535 of the 40-bit range, each with probe counts 0
  // to 7. The unit reads in_exponent and in_lower on the float path alone, so
  // they only take varying values here.
  longint quotient;
  longint compared;
  longint differing;

  // Both copies see the same inputs, so their outputs agree in every cycle
  task automatic step();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    if (valid_original !== valid_mutant || result_original !== result_mutant) begin
      differing++;
      $display("difference: result %08h against %08h, sum %0d x 65535 three cycles before",
               result_original, result_mutant, quotient);
      if (differing == 10) begin
        $display("DIFFERENT");
        $finish;
      end
    end
    compared++;
  endtask

  initial begin
    clk         = 1'b0;
    reset       = 1'b1;
    in_sum      = '0;
    in_exponent = '0;
    in_lower    = 1'b0;
    in_probes   = '0;
    compared    = 0;
    differing   = 0;
    repeat (4)
      step();
    reset = 1'b0;

    for (quotient = -LIMIT; quotient <= LIMIT; quotient++) begin
      for (int probes = 0; probes < 8; probes++) begin
        in_sum      = 40'(quotient * 65535);
        in_probes   = 3'(probes);
        in_exponent = 8'(quotient ^ (quotient >> 8));
        in_lower    = quotient[3];
        step();
      end
    end
    repeat (4)
      step();

    $display("residue_multiples: %0d cycles compared, %0d differing", compared, differing);
    if (differing == 0)
      $display("EQUIVALENT");
    else
      $display("DIFFERENT");
    $finish;
  end

endmodule
