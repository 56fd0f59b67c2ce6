// Lane rate select

module rdoq_rate_select #(
  parameter int METRIC_BITS = 43
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              pd_first,
  input  logic              pd_dc,
  input  logic [9:0]        pd_n,
  input  logic [4:0]        pd_x,
  input  logic [4:0]        pd_y,
  input  logic [5:0]        pd_d,
  input  logic              pd_entry,
  input  logic              pd_end,
  input  logic              pd_cs,
  input  logic [1:0]        pd_log2w,
  input  logic [1:0]        pd_log2h,
  input  logic [1:0]        pd_comp,
  input  logic [3743:0]     lane_rates,

  input  logic              cd_valid,
  input  logic [33:0]       cd_ds0,
  input  logic              cd_q0e_ok,
  input  logic [13:0]       cd_q0e_lvl,
  input  logic [33:0]       cd_q0e_ds,
  input  logic              cd_q0o_ok,
  input  logic [13:0]       cd_q0o_lvl,
  input  logic [33:0]       cd_q0o_ds,
  input  logic              cd_q1e_ok,
  input  logic [13:0]       cd_q1e_lvl,
  input  logic [33:0]       cd_q1e_ds,
  input  logic              cd_q1o_ok,
  input  logic [13:0]       cd_q1o_lvl,
  input  logic [33:0]       cd_q1o_ds,
  input  logic [37:0]       cd_zsum,
  input  logic [13:0]       cd_q,
  input  logic              cd_sign,
  input  logic [3:0]        saved_valid,
  input  logic [4*METRIC_BITS-1:0] saved_metric,

  output logic [161:0]      next_sig_rate,
  output logic [159:0]      next_gt_rate,
  output logic [159:0]      next_rice_rate,

  output logic              opt_valid,
  output logic              opt_first,
  output logic              opt_dc,
  output logic [9:0]        opt_n,
  output logic              opt_entry,
  output logic [1:0]        opt_log2w,
  output logic [1:0]        opt_log2h,
  output logic [13:0]       opt_q,
  output logic              opt_sign,
  output logic [34:0]       opt_base_zero,
  output logic [34:0]       opt_base_q0e,
  output logic [34:0]       opt_base_q0o,
  output logic [34:0]       opt_base_q1e,
  output logic [34:0]       opt_base_q1o,
  output logic [3:0]        opt_ok,
  output logic [23:0]       opt_level,
  output logic [3:0]        opt_late_ok,
  output logic [3:0]        opt_late_start,
  output logic [4*METRIC_BITS-1:0] opt_late_cost,
  output logic [METRIC_BITS-1:0] opt_zero_cost,
  output logic [8:0]        opt_rate_cbf1
);

  localparam int CONTEXTS = 208;

  // Group of a last-position coordinate
  function automatic logic [3:0] last_group(input logic [4:0] coordinate);
    logic [3:0] group;
    if (coordinate < 5'd4) begin
      group = {2'b00, coordinate[1:0]};
    end else if (coordinate < 5'd6) begin
      group = 4'd4;
    end else if (coordinate < 5'd8) begin
      group = 4'd5;
    end else if (coordinate < 5'd12) begin
      group = 4'd6;
    end else if (coordinate < 5'd16) begin
      group = 4'd7;
    end else if (coordinate < 5'd24) begin
      group = 4'd8;
    end else begin
      group = 4'd9;
    end
    return group;
  endfunction

  // Rice code length in bits, zero below level 4
  // With m = (level - 4) >> (shift + 1), the length is m + 1 + shift below m = 6
  // and 7 + shift + 2 * floor(log2(m - 5)) above. Both are found from constant
  // thresholds on the level, to keep the subtract and the priority encoder off
  // the path into the trellis.
  function automatic logic [4:0] rice_length(input logic [13:0] level, input int shift);
    logic [6:0] excess;
    logic [2:0] quotient;
    logic [3:0] exponent;
    logic [4:0] length;
    excess = 7'(level) - 7'd4;
    quotient = 3'(excess >> (shift + 1));
    exponent = '0;
    for (int power = 1; power < 12; power++) begin
      if (32'(level) >= 4 + ((5 + (1 << power)) << (shift + 1))) begin
        exponent = 4'(power);
      end
    end
    if (level < 14'd4) begin
      length = '0;
    end else if (32'(level) < 4 + (6 << (shift + 1))) begin
      length = 5'(quotient) + 5'(1 + shift);
    end else begin
      length = 5'(7 + shift) + {exponent, 1'b0};
    end
    return length;
  endfunction

  // Unpack the rate copy
  logic [17:0] rate [CONTEXTS];

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_unpack
    assign rate[context_index] = lane_rates[18 * context_index +: 18];
  end

  // Regions of the anti-diagonal
  logic        chroma;
  logic [1:0]  region_sig;
  logic [2:0]  region_gt_luma;
  logic [1:0]  region_gt_chroma;

  assign chroma = pd_comp != 2'd0;

  always_comb begin
    if (pd_d < 6'd2) begin
      region_sig = 2'd0;
    end else if (pd_d < 6'd5) begin
      region_sig = 2'd1;
    end else if (pd_d < 6'd10) begin
      region_sig = 2'd2;
    end else begin
      region_sig = 2'd3;
    end

    if (pd_d < 6'd3) begin
      region_gt_luma = 3'(pd_d);
    end else if (pd_d < 6'd5) begin
      region_gt_luma = 3'd3;
    end else if (pd_d < 6'd10) begin
      region_gt_luma = 3'd4;
    end else begin
      region_gt_luma = 3'd5;
    end

    if (pd_d == 6'd0) begin
      region_gt_chroma = 2'd0;
    end else if (pd_d < 6'd3) begin
      region_gt_chroma = 2'd1;
    end else if (pd_d < 6'd10) begin
      region_gt_chroma = 2'd2;
    end else begin
      region_gt_chroma = 2'd3;
    end
  end

  // Pick significance contexts, index 3 * set + class
  logic [17:0] sig_rate [9];

  for (genvar set = 0; set < 3; set++) begin : g_sig_set
    for (genvar sig_class = 0; sig_class < 3; sig_class++) begin : g_sig_class
      logic [17:0] luma_choice [4];
      for (genvar region = 0; region < 4; region++) begin : g_region
        assign luma_choice[region] = rate[12 * set + 4 * sig_class + region];
      end
      assign sig_rate[3 * set + sig_class] = chroma ? rate[141 + 3 * set + sig_class] : luma_choice[region_sig];
    end
  end

  // Pick greater-than contexts and sum the level-class combinations
  logic [9:0]  gt_even_two [4];
  logic [9:0]  gt_even_four [4];
  logic [8:0]  gt_odd_one [4];
  logic [9:0]  gt_odd_three [4];
  logic [9:0]  gt_odd_five [4];

  for (genvar gt_class = 0; gt_class < 4; gt_class++) begin : g_gt_class
    logic [17:0] gt1_luma [6];
    logic [17:0] par_luma [6];
    logic [17:0] gt3_luma [6];
    logic [17:0] gt1_chroma [4];
    logic [17:0] par_chroma [4];
    logic [17:0] gt3_chroma [4];
    logic [17:0] gt1;
    logic [17:0] par;
    logic [17:0] gt3;

    for (genvar region = 0; region < 6; region++) begin : g_luma
      assign gt1_luma[region] = rate[36 + 6 * gt_class + region];
      assign par_luma[region] = rate[60 + 6 * gt_class + region];
      assign gt3_luma[region] = rate[84 + 6 * gt_class + region];
    end

    for (genvar region = 0; region < 4; region++) begin : g_chroma
      assign gt1_chroma[region] = rate[150 + 4 * gt_class + region];
      assign par_chroma[region] = rate[166 + 4 * gt_class + region];
      assign gt3_chroma[region] = rate[182 + 4 * gt_class + region];
    end

    assign gt1 = chroma ? gt1_chroma[region_gt_chroma] : gt1_luma[region_gt_luma];
    assign par = chroma ? par_chroma[region_gt_chroma] : par_luma[region_gt_luma];
    assign gt3 = chroma ? gt3_chroma[region_gt_chroma] : gt3_luma[region_gt_luma];

    // Bins are {bits1, bits0}: gt1 1, parity, gt3 for levels 2, 4, 3 and 5 upwards
    assign gt_even_two[gt_class] = 10'(gt1[17:9]) + 10'(par[8:0]) + 10'(gt3[8:0]);
    assign gt_even_four[gt_class] = 10'(gt1[17:9]) + 10'(par[8:0]) + 10'(gt3[17:9]);
    assign gt_odd_one[gt_class] = gt1[8:0];
    assign gt_odd_three[gt_class] = 10'(gt1[17:9]) + 10'(par[17:9]) + 10'(gt3[8:0]);
    assign gt_odd_five[gt_class] = 10'(gt1[17:9]) + 10'(par[17:9]) + 10'(gt3[17:9]);
  end

  // Pick the sub-block and block flag contexts
  logic [17:0] csbf_rate;
  logic [17:0] cbf_rate;

  always_comb begin
    case ({chroma, pd_cs})
      2'b01: csbf_rate = rate[139];
      2'b10: csbf_rate = rate[204];
      2'b11: csbf_rate = rate[205];
      default: csbf_rate = rate[138];
    endcase
  end

  always_comb begin
    case (pd_comp)
      2'd1: cbf_rate = rate[206];
      2'd2: cbf_rate = rate[207];
      default: cbf_rate = rate[140];
    endcase
  end

  // Sum the last-position prefix and suffix of both axes
  logic [11:0] last_axis_rate [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_last_axis
    localparam int LUMA_BASE = axis == 0 ? 108 : 123;
    localparam int CHROMA_BASE = axis == 0 ? 198 : 201;

    logic [4:0]  coordinate;
    logic [1:0]  size;
    logic [3:0]  group;
    logic [3:0]  group_max;
    logic [8:0]  bin_rate [9];
    logic [11:0] prefix_sum;
    logic [7:0]  suffix;

    assign coordinate = axis == 0 ? pd_x : pd_y;
    assign size = axis == 0 ? pd_log2w : pd_log2h;
    assign group = last_group(coordinate);
    assign group_max = 4'd3 + {size, 1'b0};

    for (genvar bin = 0; bin < 9; bin++) begin : g_bin
      // Context of this bin for each {chroma, size}, zero where the axis has no such bin
      logic [17:0] choice [8];
      logic [17:0] entry;

      for (genvar kind = 0; kind < 8; kind++) begin : g_kind
        localparam int LOG2 = (kind % 4) + 2;
        localparam bit HAS_BIN = bin < 2 * (kind % 4) + 3;
        localparam int LUMA_CONTEXT = LUMA_BASE + 3 * (LOG2 - 2) + ((LOG2 - 1) >> 2) + (bin >> ((LOG2 + 1) >> 2));
        localparam int CHROMA_CONTEXT = CHROMA_BASE + (bin >> (LOG2 > 4 ? 2 : LOG2 - 2));
        localparam int CONTEXT = kind < 4 ? LUMA_CONTEXT : CHROMA_CONTEXT;
        if (HAS_BIN) begin : g_used
          assign choice[kind] = rate[CONTEXT];
        end else begin : g_unused
          assign choice[kind] = '0;
        end
      end

      assign entry = choice[{chroma, size}];

      always_comb begin
        if (4'(bin) < group) begin
          bin_rate[bin] = entry[17:9];
        end else if (4'(bin) == group && group < group_max) begin
          bin_rate[bin] = entry[8:0];
        end else begin
          bin_rate[bin] = '0;
        end
      end
    end

    always_comb begin
      prefix_sum = '0;
      for (int bin = 0; bin < 9; bin++) begin
        prefix_sum = prefix_sum + 12'(bin_rate[bin]);
      end
    end

    assign suffix = group > 4'd3 ? {group[3:1] - 3'd1, 5'b00000} : '0;
    assign last_axis_rate[axis] = prefix_sum + 12'(suffix);
  end

  // Register the position's contexts at the end of S2
  logic        s3_first;
  logic        s3_dc;
  logic [9:0]  s3_n;
  logic        s3_entry;
  logic        s3_end;
  logic [1:0]  s3_log2w;
  logic [1:0]  s3_log2h;
  logic [17:0] s3_sig_rate [9];
  logic [9:0]  s3_gt_even_two [4];
  logic [9:0]  s3_gt_even_four [4];
  logic [8:0]  s3_gt_odd_one [4];
  logic [9:0]  s3_gt_odd_three [4];
  logic [9:0]  s3_gt_odd_five [4];
  logic [17:0] s3_csbf_rate;
  logic [17:0] s3_cbf_rate;
  logic [12:0] s3_last_rate;

  always_ff @(posedge clk) begin
    s3_first <= pd_first;
    s3_dc <= pd_dc;
    s3_n <= pd_n;
    s3_entry <= pd_entry;
    s3_end <= pd_end;
    s3_log2w <= pd_log2w;
    s3_log2h <= pd_log2h;
    s3_sig_rate <= sig_rate;
    s3_gt_even_two <= gt_even_two;
    s3_gt_even_four <= gt_even_four;
    s3_gt_odd_one <= gt_odd_one;
    s3_gt_odd_three <= gt_odd_three;
    s3_gt_odd_five <= gt_odd_five;
    s3_csbf_rate <= csbf_rate;
    s3_cbf_rate <= cbf_rate;
    s3_last_rate <= 13'(last_axis_rate[0]) + 13'(last_axis_rate[1]);
  end

  // Hold them through S3, while the candidates are computed
  logic        s4_first;
  logic        s4_dc;
  logic [9:0]  s4_n;
  logic        s4_entry;
  logic        s4_end;
  logic [1:0]  s4_log2w;
  logic [1:0]  s4_log2h;
  logic [17:0] s4_sig_rate [9];
  logic [9:0]  s4_gt_even_two [4];
  logic [9:0]  s4_gt_even_four [4];
  logic [8:0]  s4_gt_odd_one [4];
  logic [9:0]  s4_gt_odd_three [4];
  logic [9:0]  s4_gt_odd_five [4];
  logic [17:0] s4_csbf_rate;
  logic [17:0] s4_cbf_rate;
  logic [12:0] s4_last_rate;

  always_ff @(posedge clk) begin
    s4_first <= s3_first;
    s4_dc <= s3_dc;
    s4_n <= s3_n;
    s4_entry <= s3_entry;
    s4_end <= s3_end;
    s4_log2w <= s3_log2w;
    s4_log2h <= s3_log2h;
    s4_sig_rate <= s3_sig_rate;
    s4_gt_even_two <= s3_gt_even_two;
    s4_gt_even_four <= s3_gt_even_four;
    s4_gt_odd_one <= s3_gt_odd_one;
    s4_gt_odd_three <= s3_gt_odd_three;
    s4_gt_odd_five <= s3_gt_odd_five;
    s4_csbf_rate <= s3_csbf_rate;
    s4_cbf_rate <= s3_cbf_rate;
    s4_last_rate <= s3_last_rate;
  end

  // Greater-than and Rice rates of each candidate, index 4 * candidate + class
  logic [13:0] level [4];
  logic [9:0]  gt_rate [16];
  logic [9:0]  rice_rate [16];

  assign level[0] = cd_q0e_lvl;
  assign level[1] = cd_q0o_lvl;
  assign level[2] = cd_q1e_lvl;
  assign level[3] = cd_q1o_lvl;

  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
    for (genvar class_index = 0; class_index < 4; class_index++) begin : g_class
      if (candidate % 2 == 0) begin : g_even
        assign gt_rate[4 * candidate + class_index] = level[candidate] == 14'd2 ? s4_gt_even_two[class_index] : s4_gt_even_four[class_index];
      end else begin : g_odd
        always_comb begin
          if (level[candidate] == 14'd1) begin
            gt_rate[4 * candidate + class_index] = 10'(s4_gt_odd_one[class_index]);
          end else if (level[candidate] == 14'd3) begin
            gt_rate[4 * candidate + class_index] = s4_gt_odd_three[class_index];
          end else begin
            gt_rate[4 * candidate + class_index] = s4_gt_odd_five[class_index];
          end
        end
      end
      assign rice_rate[4 * candidate + class_index] = {rice_length(level[candidate], class_index), 5'b00000};
    end
  end

  // Rates of the coming position, for the trellis to pick by class
  for (genvar sig_index = 0; sig_index < 9; sig_index++) begin : g_next_sig
    assign next_sig_rate[18 * sig_index +: 18] = s4_sig_rate[sig_index];
  end

  for (genvar rate_index = 0; rate_index < 16; rate_index++) begin : g_next_rate
    assign next_gt_rate[10 * rate_index +: 10] = gt_rate[rate_index];
    assign next_rice_rate[10 * rate_index +: 10] = rice_rate[rate_index];
  end

  // Track the all-zero cost before and after the position
  // Costs are kept in METRIC_BITS: Ds is below 2^32 and a position's rates below
  // 2^13, so no cost of a 1,024-position block reaches 2^43.
  logic [METRIC_BITS-1:0] zero_total;
  logic [METRIC_BITS-1:0] zero_before;
  logic [METRIC_BITS-1:0] zero_after;

  assign zero_before = s4_first ? '0 : zero_total;
  assign zero_after = zero_before + METRIC_BITS'(cd_ds0);

  always_ff @(posedge clk) begin
    if (cd_valid) begin
      zero_total <= zero_after;
    end
  end

  // Start costs of destinations 0 and 2
  logic [METRIC_BITS-1:0] start_cost [2];

  assign start_cost[0] = zero_before + METRIC_BITS'(cd_q0e_ds) + METRIC_BITS'(s4_last_rate) + METRIC_BITS'(gt_rate[0]) + METRIC_BITS'(rice_rate[0]);
  assign start_cost[1] = zero_before + METRIC_BITS'(cd_q0o_ds) + METRIC_BITS'(s4_last_rate) + METRIC_BITS'(gt_rate[4]) + METRIC_BITS'(rice_rate[4]);

  // Choose between start and skip for each destination, start first among equals
  // The choice comes from the sign of one sum of every term of both costs, which
  // runs beside the two cost sums rather than after them.
  localparam int MARGIN_BITS = METRIC_BITS + 2;

  logic [METRIC_BITS-1:0] late_cost [4];
  logic [3:0]             late_ok;
  logic [3:0]             late_start;
  logic [38:0]            skip_part;

  assign skip_part = 39'(cd_zsum) + 39'(s4_csbf_rate[8:0]);

  for (genvar state = 0; state < 4; state++) begin : g_late
    logic [METRIC_BITS-1:0] saved;
    logic [METRIC_BITS-1:0] skip_cost;
    logic                   skip_ok;

    assign saved = saved_metric[METRIC_BITS * state +: METRIC_BITS];
    assign skip_cost = saved + METRIC_BITS'(skip_part);
    assign skip_ok = s4_end & saved_valid[state];

    if (state == 0 || state == 2) begin : g_start
      localparam int CANDIDATE = state / 2;

      logic                   start_ok;
      logic [33:0]            start_distortion;
      logic [MARGIN_BITS-1:0] margin;

      assign start_ok = state == 0 ? cd_q0e_ok : cd_q0o_ok;
      assign start_distortion = state == 0 ? cd_q0e_ds : cd_q0o_ds;
      assign margin = MARGIN_BITS'(saved) + MARGIN_BITS'(skip_part)
                    - MARGIN_BITS'(zero_before) - MARGIN_BITS'(start_distortion) - MARGIN_BITS'(s4_last_rate)
                    - MARGIN_BITS'(gt_rate[4 * CANDIDATE]) - MARGIN_BITS'(rice_rate[4 * CANDIDATE]);
      assign late_start[state] = start_ok & (~skip_ok | ~margin[MARGIN_BITS-1]);
      assign late_ok[state] = start_ok | skip_ok;
      assign late_cost[state] = late_start[state] ? start_cost[CANDIDATE] : skip_cost;
    end else begin : g_skip
      assign late_start[state] = 1'b0;
      assign late_ok[state] = skip_ok;
      assign late_cost[state] = skip_cost;
    end
  end

  // Add the coded sub-block flag at a sub-block entry
  logic [8:0] flag_rate;

  assign flag_rate = s4_entry ? s4_csbf_rate[17:9] : '0;

  // Register every option's rate and cost part at the end of S4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opt_valid <= 1'b0;
    end else begin
      opt_valid <= cd_valid;
    end
  end

  always_ff @(posedge clk) begin
    opt_first <= s4_first;
    opt_dc <= s4_dc;
    opt_n <= s4_n;
    opt_entry <= s4_entry;
    opt_log2w <= s4_log2w;
    opt_log2h <= s4_log2h;
    opt_q <= cd_q;
    opt_sign <= cd_sign;
    opt_base_zero <= 35'(cd_ds0) + 35'(flag_rate);
    opt_base_q0e <= 35'(cd_q0e_ds) + 35'(flag_rate);
    opt_base_q0o <= 35'(cd_q0o_ds) + 35'(flag_rate);
    opt_base_q1e <= 35'(cd_q1e_ds) + 35'(flag_rate);
    opt_base_q1o <= 35'(cd_q1o_ds) + 35'(flag_rate);
    opt_ok <= {cd_q1o_ok, cd_q1e_ok, cd_q0o_ok, cd_q0e_ok};
    for (int candidate = 0; candidate < 4; candidate++) begin
      opt_level[6 * candidate +: 6] <= level[candidate] > 14'd63 ? 6'd63 : level[candidate][5:0];
    end
    opt_late_ok <= late_ok;
    opt_late_start <= late_start;
    for (int state = 0; state < 4; state++) begin
      opt_late_cost[METRIC_BITS * state +: METRIC_BITS] <= late_cost[state];
    end
    opt_zero_cost <= zero_after + METRIC_BITS'(s4_cbf_rate[8:0]);
    opt_rate_cbf1 <= s4_cbf_rate[17:9];
  end

endmodule
