// ============================================================================
// booth_digit.sv: weighted sum against its mutant on texel 1, digit 3
// ============================================================================

`timescale 1ns/1ps

module booth_digit;

  localparam int WIDTH = 33;
  localparam int ROWS  = 40;

  logic             clk;
  logic [67:0]      weight;
  logic [3:0][15:0] mantissa;
  logic [3:0]       negative;
  logic [3:0][1:0]  texel_class;
  logic [7:0]       exponent;
  logic [7:0]       exponent_original;
  logic [7:0]       exponent_mutant;
  logic [1:0]       class_original;
  logic [1:0]       class_mutant;
  logic [32:0]      sum_original;
  logic [32:0]      sum_mutant;

  weighted_sum original (
    .clock_3    (clk),
    .clock_4    (clk),
    .clock_5    (clk),
    .clock_6    (clk),
    .clock_7    (clk),
    .weight     (weight),
    .mantissa_4 (mantissa),
    .negative_4 (negative),
    .class_4    (texel_class),
    .exponent_4 (exponent),
    .exponent_6 (exponent_original),
    .class_6    (class_original),
    .sum_7      (sum_original)
  );

  weighted_sum_mutant mutant (
    .clock_3    (clk),
    .clock_4    (clk),
    .clock_5    (clk),
    .clock_6    (clk),
    .clock_7    (clk),
    .weight     (weight),
    .mantissa_4 (mantissa),
    .negative_4 (negative),
    .class_4    (texel_class),
    .exponent_4 (exponent),
    .exponent_6 (exponent_mutant),
    .class_6    (class_mutant),
    .sum_7      (sum_mutant)
  );

  logic [31:0] state;
  longint      compared;
  longint      differing;

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic report(string what);
    differing++;
    $display("difference: %s, weight %017h, mantissa %016h, negative %b", what, weight, mantissa, negative);
    if (differing == 10) begin
      $display("DIFFERENT");
      $finish;
    end
  endtask

  // Rows of one copy, summed modulo 2^33 as the carry-save tree sums them
  function automatic logic [WIDTH-1:0] original_total();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int row = 0; row < ROWS; row++)
      total += original.product_rows[row];
    return total;
  endfunction

  function automatic logic [WIDTH-1:0] mutant_total();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int row = 0; row < ROWS; row++)
      total += mutant.product_rows[row];
    return total;
  endfunction

  // The mutant changes digit 3 of weight 1 (bits 7 to 5) and so rows 12 and
  // 37 only. Every pattern of those bits, texel sign and mantissa is taken,
  // with the other inputs drawn at random. Each vector is held for two
  // clocks, so that the digits reach cycle 4.
  initial begin
    clk         = 1'b0;
    state       = 32'h2545_f491;
    compared    = 0;
    differing   = 0;
    weight      = '0;
    mantissa    = '0;
    negative    = '0;
    texel_class = '0;
    exponent    = '0;

    for (int pattern = 0; pattern < 8; pattern++) begin
      for (int sign = 0; sign < 2; sign++) begin
        for (int value = 0; value < 65536; value++) begin
          weight      = {next_random(), next_random(), 4'(next_random())};
          weight[24:22] = 3'(pattern);
          mantissa    = {next_random(), next_random()};
          mantissa[1] = 16'(value);
          negative    = 4'(next_random());
          negative[1] = sign[0];
          texel_class = 8'(next_random());
          exponent    = 8'(next_random());
          repeat (2) begin
            #1 clk = 1'b1;
            #1 clk = 1'b0;
            if (sum_original !== sum_mutant || class_original !== class_mutant ||
                exponent_original !== exponent_mutant)
              report("unit outputs");
          end

          for (int row = 0; row < ROWS; row++)
            if (row != 12 && row != 37 && original.product_rows[row] !== mutant.product_rows[row])
              report($sformatf("row %0d", row));
          if (original_total() !== mutant_total())
            report("sum of the rows");
          compared++;
        end
      end
    end

    $display("booth_digit: %0d vectors compared, %0d differing", compared, differing);
    if (differing == 0)
      $display("EQUIVALENT");
    else
      $display("DIFFERENT");
    $finish;
  end

endmodule
