// ============================================================================
// unpack.sv: texel format decode and shared exponent
// ============================================================================

module unpack (
  input  logic             clock_3,
  input  logic             clock_4,
  input  logic [127:0]     texel,
  input  logic [67:0]      weight,
  input  logic [1:0]       format,
  input  logic [1:0]       channel,
  input  logic             compare,
  input  logic [2:0]       compare_func,
  input  logic [31:0]      depth_ref,
  output logic [3:0][15:0] mantissa_4,
  output logic [3:0]       negative_4,
  output logic [3:0][1:0]  class_4,
  output logic [7:0]       exponent_4,
  output logic             unorm_4
);

  localparam logic [1:0] RGBA8   = 2'd0;
  localparam logic [1:0] RGBA16  = 2'd1;
  localparam logic [1:0] RGBA16F = 2'd2;
  localparam logic [1:0] D32F    = 2'd3;

  localparam logic [1:0] FINITE  = 2'd0;
  localparam logic [1:0] POS_INF = 2'd1;
  localparam logic [1:0] NEG_INF = 2'd2;
  localparam logic [1:0] NAN     = 2'd3;

  localparam logic [7:0] HALF_BIAS_STEP = 8'd112;

  // ===========================================================================
  // Format decode, between the pins and the cycle-3 register
  // ===========================================================================

  // Every texel is held as a significand g and a biased exponent e', where
  // e' is e less 112 for binary16, so the four exponents compare as they are.
  // UNORM texels take g = m << 8 and e' = 0 and follow the float path. The
  // shadow compare keeps only its pass bits and leaves g at zero. A texel of
  // zero weight is not live, so it takes no part in X and keeps m = 0. The
  // weight test runs beside the decode, ahead of the cycle-3 register, so
  // that the exponent maximum of cycle 3 takes no extra gate.
  logic             depth_channel;
  logic             compare_mode;
  logic             float_depth;
  logic             half_mode;
  logic             unorm;
  logic [3:0][23:0] significand;
  logic [3:0][7:0]  biased;
  logic [3:0]       negative;
  logic [3:0][1:0]  texel_class;
  logic [3:0]       weighted;
  logic [3:0]       live;
  logic [3:0]       pass;
  logic [5:0]       not_below;

  assign depth_channel = format == D32F && channel == 2'd0;
  assign compare_mode  = depth_channel && compare;
  assign float_depth   = depth_channel && !compare;
  assign half_mode     = format == RGBA16F;
  assign unorm         = !half_mode && !float_depth;

  for (genvar k = 0; k < 4; k++) begin : g_decode
    logic [31:0] word;
    logic [4:0]  half_exponent;
    logic [7:0]  single_exponent;
    logic [1:0]  special;

    assign word            = texel[32*k +: 32];
    assign half_exponent   = word[14:10];
    assign single_exponent = word[30:23];

    // The compare sees the texel only in compare mode, so that its logic is
    // still while colour and float texels pass.
    logic [31:0] compared;

    assign compared = word & {32{compare_mode}};

    depth_compare compare_unit (
      .compare_func (compare_func),
      .reference    (depth_ref),
      .depth        (compared),
      .pass         (pass[k])
    );

    always_comb begin
      negative[k]    = 1'b0;
      special        = FINITE;
      biased[k]      = 8'd0;
      significand[k] = 24'd0;
      case (format)
        RGBA8: begin
          significand[k] = {word[7:0], word[7:0], 8'd0};
        end
        RGBA16: begin
          significand[k] = {word[15:0], 8'd0};
        end
        RGBA16F: begin
          negative[k]    = word[15];
          biased[k]      = {3'd0, half_exponent[4:1], half_exponent[0] || half_exponent == 5'd0};
          significand[k] = {half_exponent != 5'd0, word[9:0], 13'd0};
          if (half_exponent == 5'h1F) begin
            special = word[9:0] != 10'd0 ? NAN : (word[15] ? NEG_INF : POS_INF);
          end
        end
        D32F: begin
          if (float_depth) begin
            negative[k]    = word[31];
            biased[k]      = {single_exponent[7:1], single_exponent[0] || single_exponent == 8'd0};
            significand[k] = {single_exponent != 8'd0, word[22:0]};
            if (single_exponent == 8'hFF) begin
              special = word[22:0] != 23'd0 ? NAN : (word[31] ? NEG_INF : POS_INF);
            end
          end else if (channel == 2'd3) begin
            significand[k] = {16'hFFFF, 8'd0};
          end
        end
      endcase
    end

    assign texel_class[k] = special;
    assign weighted[k]    = weight[17*k +: 17] != 17'd0;
    assign live[k]        = special == FINITE && significand[k] != 24'd0 && weighted[k];
  end

  // Exponent order of slot pairs 01, 02, 03, 12, 13, 23
  assign not_below[0] = biased[0] >= biased[1];
  assign not_below[1] = biased[0] >= biased[2];
  assign not_below[2] = biased[0] >= biased[3];
  assign not_below[3] = biased[1] >= biased[2];
  assign not_below[4] = biased[1] >= biased[3];
  assign not_below[5] = biased[2] >= biased[3];

  // ===========================================================================
  // Cycle 3
  // ===========================================================================

  logic [3:0][23:0] significand_3;
  logic [3:0][7:0]  biased_3;
  logic [3:0]       negative_3;
  logic [3:0][1:0]  class_3;
  logic [3:0]       live_3;
  logic [5:0]       not_below_3;
  logic [3:0]       pass_3;
  logic             compare_mode_3;
  logic             half_mode_3;
  logic             unorm_3;

  always_ff @(posedge clock_3) begin
    significand_3  <= significand;
    biased_3       <= biased;
    negative_3     <= negative;
    class_3        <= texel_class;
    live_3         <= live;
    not_below_3    <= not_below;
    pass_3         <= pass;
    compare_mode_3 <= compare_mode;
    half_mode_3    <= half_mode;
    unorm_3        <= unorm;
  end

  // ===========================================================================
  // Shared exponent and mantissa alignment
  // ===========================================================================

  // Leading slot: greatest live exponent, the lowest slot on a tie
  logic [3:0] leads;
  logic [7:0] top;
  logic [7:0] exponent;

  assign leads[0] = live_3[0] && (!live_3[1] || not_below_3[0]) && (!live_3[2] || not_below_3[1]) && (!live_3[3] || not_below_3[2]);
  assign leads[1] = live_3[1] && (!live_3[0] || !not_below_3[0]) && (!live_3[2] || not_below_3[3]) && (!live_3[3] || not_below_3[4]);
  assign leads[2] = live_3[2] && (!live_3[0] || !not_below_3[1]) && (!live_3[1] || !not_below_3[3]) && (!live_3[3] || not_below_3[5]);
  assign leads[3] = live_3[3] && (!live_3[0] || !not_below_3[2]) && (!live_3[1] || !not_below_3[4]) && (!live_3[2] || !not_below_3[5]);

  always_comb begin
    top = 8'd0;
    for (int k = 0; k < 4; k++) begin
      top = top | (biased_3[k] & {8{leads[k]}});
    end
  end

  // Shared exponent X
  always_comb begin
    if (live_3 == 4'd0) begin
      exponent = 8'd0;
    end else if (half_mode_3) begin
      exponent = top + HALF_BIAS_STEP;
    end else begin
      exponent = top;
    end
  end

  logic [3:0][15:0] mantissa;

  // m = g >> (8 + X - e), zero from a shift of 24
  for (genvar k = 0; k < 4; k++) begin : g_align
    logic [7:0]  distance;
    logic [15:0] aligned;

    assign distance = top - biased_3[k];
    assign aligned  = live_3[k] && distance[7:4] == 4'd0 ? significand_3[k][23:8] >> distance[3:0] : 16'd0;

    assign mantissa[k] = compare_mode_3 ? {16{pass_3[k]}} : aligned;
  end

  // ===========================================================================
  // Cycle 4
  // ===========================================================================

  always_ff @(posedge clock_4) begin
    mantissa_4 <= mantissa;
    negative_4 <= negative_3;
    class_4    <= class_3;
    exponent_4 <= exponent;
    unorm_4    <= unorm_3;
  end

endmodule
