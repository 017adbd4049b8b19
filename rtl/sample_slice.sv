// ============================================================================
// sample_slice.sv: input register and lane operands of one sample
// ============================================================================

module sample_slice (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_stage1_n,
  input  logic              scan_en,

  input  logic              tex_valid,
  input  logic              tex_ready,
  input  logic [255:0]      tex_texel,
  input  logic [7:0]        tex_frac_u,
  input  logic [7:0]        tex_frac_v,
  input  logic [7:0]        tex_lod_frac,
  input  logic [2:0]        tex_probes,
  input  logic [31:0]       tex_depth_ref,
  input  logic [2:0]        tex_sampler,
  input  logic              tex_level,
  input  logic [3:0]        tex_probe,
  input  logic              tex_last,

  input  logic [7:0][6:0]   sampler_table,

  output logic [3:0]        op_valid,
  output logic [3:0]        op_use,
  output logic [3:0]        op_level,
  output logic [3:0]        op_last,
  output logic [3:0][127:0] op_texel,
  output logic [3:0][67:0]  op_weight,
  output logic [3:0][7:0]   op_lod_frac,
  output logic [3:0][31:0]  op_depth_ref,
  output logic [3:0][1:0]   op_format,
  output logic [3:0]        op_trilinear,
  output logic [3:0]        op_compare,
  output logic [3:0][2:0]   op_compare_func,
  output logic [3:0][2:0]   op_probes
);

  // ==========================================================================
  // Reset stage 2
  // ==========================================================================

  logic rst_stage2_n;

  always_ff @(posedge clk) begin
    rst_stage2_n <= rst_stage1_n;
  end

  // ==========================================================================
  // Input register (cycle 1)
  // ==========================================================================

  logic             valid;
  logic             input_clk;
  logic [3:0][63:0] texel;
  logic [7:0]       frac_u;
  logic [7:0]       frac_v;
  logic [7:0]       lod_frac;
  logic [2:0]       probes;
  logic [31:0]      depth_ref;
  logic [2:0]       sampler;
  logic             level;
  logic [3:0]       probe;
  logic             last;

  // The raw rst_n drops a footprint that arrives in the first reset cycle,
  // while tex_ready can still be high.
  always_ff @(posedge clk) begin
    valid <= tex_valid & tex_ready & rst_n;
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tex_valid | !rst_stage2_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    texel <= tex_texel;
    frac_u <= tex_frac_u;
    frac_v <= tex_frac_v;
    lod_frac <= tex_lod_frac;
    probes <= tex_probes;
    depth_ref <= tex_depth_ref;
    sampler <= tex_sampler;
    level <= tex_level;
    probe <= tex_probe;
    last <= tex_last;
  end

  // ==========================================================================
  // Sampler entry
  // ==========================================================================

  logic       quad_open;
  logic [6:0] table_entry;
  logic [1:0] format;
  logic       trilinear;
  logic       compare;
  logic [2:0] compare_func;
  logic [2:0] entry_probes;

  always_ff @(posedge clk) begin
    if (!rst_stage2_n) begin
      quad_open <= 1'b0;
    end else if (valid) begin
      quad_open <= !last;
    end
  end

  // The table sits in the aclk domain and is read here without a
  // synchronizer, because aclk is clk divided by two with aligned edges.
  assign table_entry = sampler_table[sampler];

  // The operand register of lane 0 holds the entry for the rest of the quad.
  always_comb begin
    if (quad_open) begin
      {compare_func, compare, trilinear, format} =
        {op_compare_func[0], op_compare[0], op_trilinear[0], op_format[0]};
      entry_probes = op_probes[0];
    end else begin
      {compare_func, compare, trilinear, format} = table_entry;
      entry_probes = probes;
    end
  end

  // ==========================================================================
  // Footprint use and weights
  // ==========================================================================

  logic        use_footprint;
  logic [7:0]  blend_frac;
  logic [8:0]  frac_sum;
  logic [16:0] weight0;
  logic [16:0] weight1;
  logic [16:0] weight2;
  logic [16:0] weight3;

  assign use_footprint = ((probe >> entry_probes) == 4'd0) & (!level | trilinear);
  assign blend_frac = trilinear ? lod_frac : 8'd0;

  // One 8 x 8 product serves all four weights, and each weight is one add
  // away from it, because (256 - fu)(256 - fv) = 65536 - 256(fu + fv) + fu fv.
  assign frac_sum = {1'b0, frac_u} + {1'b0, frac_v};
  assign weight3 = 17'(frac_u * frac_v);
  assign weight1 = {1'b0, frac_u, 8'd0} - weight3;
  assign weight2 = {1'b0, frac_v, 8'd0} - weight3;
  assign weight0 = 17'h10000 - {frac_sum, 8'd0} + weight3;

  // ==========================================================================
  // Lane operand registers (cycle 2)
  // ==========================================================================

  // A D32F sample's channels 1 to 3 take no texel bit: the lane gives them
  // 0, 0 and 1.0 whatever the texels are. Channels 1 and 2 take no weight
  // either, since their texels are zero, and only channel 0 compares depth,
  // in a D32F sample with compare set. A field that a lane's sample does not
  // use keeps its last value, so its flops, the pins and the lane's own logic
  // behind them are still.
  logic depth_format;
  logic depth_compare_load;

  assign depth_format       = format == 2'd3;
  assign depth_compare_load = depth_format && compare;

  for (genvar channel = 0; channel < 4; channel++) begin : g_lane
    logic [127:0] selected;
    logic         operand_clk;
    logic         texel_clk;
    logic         weight_clk;
    logic         depth_clk;
    logic [20:0]  operand;
    logic [127:0] texel_operand;
    logic [67:0]  weight_operand;
    logic [31:0]  depth_operand;

    // channel select
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      always_comb begin
        case (format)
          2'd0:    selected[32*slot +: 32] = {24'd0, texel[slot][8*channel +: 8]};
          2'd3:    selected[32*slot +: 32] = texel[slot][31:0];
          default: selected[32*slot +: 32] = {16'd0, texel[slot][16*channel +: 16]};
        endcase
      end
    end

    always_ff @(posedge clk) begin
      op_valid[channel] <= valid;
    end

    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (valid | !rst_stage2_n),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    if (channel == 0) begin : g_all_fields
      assign texel_clk  = operand_clk;
      assign weight_clk = operand_clk;

      clock_gate u_depth_gate (
        .clk         (clk),
        .enable      ((valid & depth_compare_load) | !rst_stage2_n),
        .test_enable (scan_en),
        .gated_clk   (depth_clk)
      );
    end else begin : g_colour_fields
      clock_gate u_texel_gate (
        .clk         (clk),
        .enable      ((valid & !depth_format) | !rst_stage2_n),
        .test_enable (scan_en),
        .gated_clk   (texel_clk)
      );

      // Channel 3 of a D32F sample sums 1.0 under the weights, so it keeps
      // taking them.
      if (channel == 3) begin : g_weights
        assign weight_clk = operand_clk;
      end else begin : g_no_weights
        assign weight_clk = texel_clk;
      end

      // Loaded in reset only
      clock_gate u_depth_gate (
        .clk         (clk),
        .enable      (!rst_stage2_n),
        .test_enable (scan_en),
        .gated_clk   (depth_clk)
      );
    end

    // One register per lane sits beside its tile and drives the pins with no
    // logic between.
    always_ff @(posedge operand_clk) begin
      operand <= {use_footprint, level, last, blend_frac,
                  format, trilinear, compare, compare_func, entry_probes};
    end

    always_ff @(posedge texel_clk) begin
      texel_operand <= selected;
    end

    always_ff @(posedge weight_clk) begin
      weight_operand <= {weight3, weight2, weight1, weight0};
    end

    always_ff @(posedge depth_clk) begin
      depth_operand <= depth_ref;
    end

    assign {op_use[channel], op_level[channel], op_last[channel], op_lod_frac[channel],
            op_format[channel], op_trilinear[channel], op_compare[channel],
            op_compare_func[channel], op_probes[channel]} = operand;
    assign op_texel[channel]     = texel_operand;
    assign op_weight[channel]    = weight_operand;
    assign op_depth_ref[channel] = depth_operand;
  end

endmodule
