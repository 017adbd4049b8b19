// ============================================================================
// tfu_lane.sv: lane tile, one channel of one sample
// ============================================================================

module tfu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_valid,
  input  logic         op_use,
  input  logic         op_level,
  input  logic         op_last,
  input  logic [127:0] op_texel,
  input  logic [67:0]  op_weight,
  input  logic [7:0]   op_lod_frac,
  input  logic [31:0]  op_depth_ref,
  input  logic [1:0]   op_format,
  input  logic         op_trilinear,
  input  logic         op_compare,
  input  logic [2:0]   op_compare_func,
  input  logic [2:0]   op_probes,
  input  logic [1:0]   op_channel,
  input  logic         res_ready,
  output logic [31:0]  res_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = 3'd0;

  // ===========================================================================
  // Reset stage 2, valid bits and quad tracking
  // ===========================================================================

  logic        reset;
  logic [10:3] valid;
  logic        quad_open;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid     <= '0;
      quad_open <= 1'b0;
    end else begin
      valid <= {valid[9:3], op_valid};
      if (op_valid) begin
        quad_open <= !op_last;
      end
    end
  end

  // ===========================================================================
  // Stage clocks, each gated by the valid bit that loads the stage
  // ===========================================================================

  logic [10:2] advancing;
  logic [11:3] stage_clock;

  assign advancing = {valid[10:3], op_valid};

  for (genvar stage = 3; stage <= 11; stage++) begin : g_stage_gate
    clock_gate stage_gate (
      .clk         (clk),
      .enable      (advancing[stage-1] || reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // ===========================================================================
  // Footprint flags
  // ===========================================================================

  logic       first_3;
  logic       last_3;
  logic       hold_3;
  logic       blend_3;
  logic       plain_3;
  logic [2:0] probes_3;
  logic [7:0] lod_3;

  always_ff @(posedge stage_clock[3]) begin
    first_3  <= !quad_open;
    last_3   <= op_last;
    hold_3   <= op_use && op_trilinear && !op_level;
    blend_3  <= op_use && op_trilinear && op_level;
    plain_3  <= op_use && !op_trilinear;
    probes_3 <= op_probes;
    lod_3    <= op_lod_frac;
  end

  logic       first_4;
  logic       last_4;
  logic       hold_4;
  logic       blend_4;
  logic       plain_4;
  logic [2:0] probes_4;
  logic [7:0] lod_4;
  logic       unorm_4;

  always_ff @(posedge stage_clock[4]) begin
    first_4  <= first_3;
    last_4   <= last_3;
    hold_4   <= hold_3;
    blend_4  <= blend_3;
    plain_4  <= plain_3;
    probes_4 <= probes_3;
    lod_4    <= lod_3;
  end

  logic       first_5;
  logic       last_5;
  logic       hold_5;
  logic       blend_5;
  logic       plain_5;
  logic       unorm_5;
  logic [2:0] probes_5;
  logic [7:0] lod_5;

  always_ff @(posedge stage_clock[5]) begin
    first_5  <= first_4;
    last_5   <= last_4;
    hold_5   <= hold_4;
    blend_5  <= blend_4;
    plain_5  <= plain_4;
    unorm_5  <= unorm_4;
    probes_5 <= probes_4;
    lod_5    <= lod_4;
  end

  logic       first_6;
  logic       last_6;
  logic       hold_6;
  logic       blend_6;
  logic       plain_6;
  logic       unorm_6;
  logic [2:0] probes_6;
  logic [7:0] lod_6;

  always_ff @(posedge stage_clock[6]) begin
    first_6  <= first_5;
    last_6   <= last_5;
    hold_6   <= hold_5;
    blend_6  <= blend_5;
    plain_6  <= plain_5;
    unorm_6  <= unorm_5;
    probes_6 <= probes_5;
    lod_6    <= lod_5;
  end

  logic       first_7;
  logic       last_7;
  logic       unorm_7;
  logic [2:0] probes_7;

  always_ff @(posedge stage_clock[7]) begin
    first_7  <= first_6;
    last_7   <= last_6;
    unorm_7  <= unorm_6;
    probes_7 <= probes_6;
  end

  logic       first_8;
  logic       last_8;
  logic       unorm_8;
  logic [2:0] probes_8;

  always_ff @(posedge stage_clock[8]) begin
    first_8  <= first_7;
    last_8   <= last_7;
    unorm_8  <= unorm_7;
    probes_8 <= probes_7;
  end

  // ===========================================================================
  // Units
  // ===========================================================================

  logic [3:0][15:0] mantissa_4;
  logic [3:0]       negative_4;
  logic [3:0][1:0]  class_4;
  logic [7:0]       exponent_4;

  unpack unpack_unit (
    .clock_3      (stage_clock[3]),
    .clock_4      (stage_clock[4]),
    .texel        (op_texel),
    .weight       (op_weight),
    .format       (op_format),
    .channel      (op_channel),
    .compare      (op_compare),
    .compare_func (op_compare_func),
    .depth_ref    (op_depth_ref),
    .mantissa_4   (mantissa_4),
    .negative_4   (negative_4),
    .class_4      (class_4),
    .exponent_4   (exponent_4),
    .unorm_4      (unorm_4)
  );

  logic [7:0]  exponent_6;
  logic [1:0]  class_6;
  logic [32:0] sum_7;

  weighted_sum sum_unit (
    .clock_3    (stage_clock[3]),
    .clock_4    (stage_clock[4]),
    .clock_5    (stage_clock[5]),
    .clock_6    (stage_clock[6]),
    .clock_7    (stage_clock[7]),
    .weight     (op_weight),
    .mantissa_4 (mantissa_4),
    .negative_4 (negative_4),
    .class_4    (class_4),
    .exponent_4 (exponent_4),
    .exponent_6 (exponent_6),
    .class_6    (class_6),
    .sum_7      (sum_7)
  );

  logic        makes_term_8;
  logic [7:0]  term_exponent_8;
  logic [32:0] term_9;
  logic [1:0]  term_class_9;

  mip_blend blend_unit (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clock_7         (stage_clock[7]),
    .clock_8         (stage_clock[8]),
    .clock_9         (stage_clock[9]),
    .valid_6         (valid[6]),
    .hold_6          (hold_6),
    .blend_6         (blend_6),
    .plain_6         (plain_6),
    .last_6          (last_6),
    .lod_6           (lod_6),
    .exponent_6      (exponent_6),
    .class_6         (class_6),
    .valid_7         (valid[7]),
    .sum_7           (sum_7),
    .valid_8         (valid[8]),
    .makes_term_8    (makes_term_8),
    .term_exponent_8 (term_exponent_8),
    .term_9          (term_9),
    .term_class_9    (term_class_9)
  );

  logic        done_11;
  logic [39:0] sum_11;
  logic [7:0]  exponent_11;
  logic [1:0]  class_11;
  logic        unorm_11;
  logic        lower_11;
  logic [2:0]  probes_11;

  probe_accumulator accumulator_unit (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clock_9         (stage_clock[9]),
    .clock_10        (stage_clock[10]),
    .clock_11        (stage_clock[11]),
    .valid_8         (valid[8]),
    .first_8         (first_8),
    .last_8          (last_8),
    .unorm_8         (unorm_8),
    .probes_8        (probes_8),
    .makes_term_8    (makes_term_8),
    .term_exponent_8 (term_exponent_8),
    .term_9          (term_9),
    .term_class_9    (term_class_9),
    .valid_10        (valid[10]),
    .done_11         (done_11),
    .sum_11          (sum_11),
    .exponent_11     (exponent_11),
    .class_11        (class_11),
    .unorm_11        (unorm_11),
    .lower_11        (lower_11),
    .probes_11       (probes_11)
  );

  logic        result_valid;
  logic [31:0] result;

  fp32_round round_unit (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (done_11),
    .in_sum      (sum_11),
    .in_exponent (exponent_11),
    .in_class    (class_11),
    .in_unorm    (unorm_11),
    .in_lower    (lower_11),
    .in_probes   (probes_11),
    .out_valid   (result_valid),
    .out_result  (result)
  );

  result_fifo fifo_unit (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (result_valid),
    .push_data (result),
    .pop_ready (res_ready),
    .head      (res_data)
  );

endmodule
