// Trellis state unit

module rdoq_state_unit #(
  parameter int METRIC_BITS = 43
) (
  input  logic         clk,

  input  logic         valid,
  input  logic         first,
  input  logic         entry,

  input  logic         same_valid,
  input  logic [METRIC_BITS-1:0] same_metric,
  input  logic [5:0]   same_level,
  input  logic [8:0]   same_rate_zero,
  input  logic [10:0]  same_rate_even,
  input  logic         other_valid,
  input  logic [METRIC_BITS-1:0] other_metric,
  input  logic [5:0]   other_level,
  input  logic [10:0]  other_rate_odd,

  input  logic [34:0]  base_zero,
  input  logic [34:0]  base_even,
  input  logic [34:0]  base_odd,
  input  logic         even_ok,
  input  logic [5:0]   even_level,
  input  logic         odd_ok,
  input  logic [5:0]   odd_level,
  input  logic         late_ok,
  input  logic         late_start,
  input  logic [METRIC_BITS-1:0] late_cost,
  input  logic [5:0]   start_level,

  input  logic [53:0]  next_sig_rate,
  input  logic [39:0]  next_gt_even,
  input  logic [39:0]  next_gt_odd,
  input  logic [39:0]  next_rice_even,
  input  logic [39:0]  next_rice_odd,

  output logic         path_valid,
  output logic [METRIC_BITS-1:0] path_metric,
  output logic [5:0]   path_level,
  output logic [8:0]   path_rate_zero,
  output logic [10:0]  path_rate_even,
  output logic [10:0]  path_rate_odd,
  output logic [4:0]   choice,
  output logic         saved_valid,
  output logic [METRIC_BITS-1:0] saved_metric
);

  // Significance, greater-than and Rice class of the last two levels, as {sc, gc, k}
  function automatic logic [5:0] class_fields(input logic [5:0] newest, input logic [5:0] older);
    logic [2:0] small_sum;
    logic [1:0] nonzero;
    logic [6:0] full_sum;
    logic [1:0] sig_class;
    logic [2:0] gt_excess;
    logic [1:0] gt_class;
    logic [1:0] rice;
    small_sum = (newest > 6'd3 ? 3'd3 : newest[2:0]) + (older > 6'd3 ? 3'd3 : older[2:0]);
    nonzero = 2'(newest != 6'd0) + 2'(older != 6'd0);
    full_sum = 7'(newest) + 7'(older);
    sig_class = small_sum > 3'd2 ? 2'd2 : 2'((small_sum + 3'd1) >> 1);
    gt_excess = small_sum - 3'(nonzero);
    gt_class = gt_excess > 3'd3 ? 2'd3 : gt_excess[1:0];
    rice = full_sum > 7'd63 ? 2'd3 : full_sum[5:4];
    return {sig_class, gt_class, rice};
  endfunction

  // Carry of every bit through a Kogge-Stone tree, from generate and propagate
  // The loop's adders and comparators are written out so that their depth does
  // not depend on how synthesis maps arithmetic operators.
  function automatic logic [METRIC_BITS-1:0] prefix_carry(input logic [METRIC_BITS-1:0] generate_in, input logic [METRIC_BITS-1:0] propagate_in);
    logic [METRIC_BITS-1:0] group_generate;
    logic [METRIC_BITS-1:0] group_propagate;
    group_generate = generate_in;
    group_propagate = propagate_in;
    for (int span = 1; span < METRIC_BITS; span = span * 2) begin
      for (int bit_index = METRIC_BITS - 1; bit_index >= span; bit_index--) begin
        group_generate[bit_index] = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[bit_index - span]);
        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
      end
    end
    return group_generate;
  endfunction

  // Sum of three values: one carry-save row, then the carry tree
  function automatic logic [METRIC_BITS-1:0] sum_of_three(input logic [METRIC_BITS-1:0] first_term, input logic [METRIC_BITS-1:0] second_term, input logic [METRIC_BITS-1:0] third_term);
    logic [METRIC_BITS-1:0] partial_sum;
    logic [METRIC_BITS-1:0] partial_carry;
    logic [METRIC_BITS-2:0] carry;
    partial_sum = first_term ^ second_term ^ third_term;
    partial_carry = {(first_term[METRIC_BITS-2:0] & second_term[METRIC_BITS-2:0]) | (third_term[METRIC_BITS-2:0] & (first_term[METRIC_BITS-2:0] | second_term[METRIC_BITS-2:0])), 1'b0};
    carry = (METRIC_BITS-1)'(prefix_carry(partial_sum & partial_carry, partial_sum ^ partial_carry));
    return partial_sum ^ partial_carry ^ {carry, 1'b0};
  endfunction

  // Whether left <= right, from the carry out of right - left
  function automatic logic not_above(input logic [METRIC_BITS-1:0] left, input logic [METRIC_BITS-1:0] right);
    logic [METRIC_BITS-1:0] generate_bits;
    logic [METRIC_BITS-1:0] propagate_bits;
    logic [METRIC_BITS-1:0] carry;
    generate_bits = right & ~left;
    propagate_bits = right ^ ~left;
    generate_bits[0] = generate_bits[0] | propagate_bits[0];
    carry = prefix_carry(generate_bits, propagate_bits);
    return carry[METRIC_BITS-1];
  endfunction

  // Mask the predecessors before a block's first position
  logic same_live;
  logic other_live;
  logic own_live;

  assign same_live = same_valid & ~first;
  assign other_live = other_valid & ~first;
  assign own_live = path_valid & ~first;

  // Option costs: A, B, C and the late option (start or skip)
  logic [METRIC_BITS-1:0] cost [4];
  logic [3:0]  exists;

  assign cost[0] = sum_of_three(same_metric, METRIC_BITS'(base_zero), METRIC_BITS'(same_rate_zero));
  assign cost[1] = sum_of_three(same_metric, METRIC_BITS'(base_even), METRIC_BITS'(same_rate_even));
  assign cost[2] = sum_of_three(other_metric, METRIC_BITS'(base_odd), METRIC_BITS'(other_rate_odd));
  assign cost[3] = late_cost;

  assign exists[0] = same_live;
  assign exists[1] = same_live & even_ok;
  assign exists[2] = other_live & odd_ok;
  assign exists[3] = late_ok;

  // Compare every pair, the earlier option winning ties
  logic [3:0] beats [4];
  logic [3:0] win;

  always_comb begin
    for (int option = 0; option < 4; option++) begin
      for (int rival = 0; rival < 4; rival++) begin
        if (rival == option) begin
          beats[option][rival] = 1'b1;
        end else if (rival > option) begin
          beats[option][rival] = ~exists[rival] | not_above(cost[option], cost[rival]);
        end else begin
          beats[option][rival] = ~exists[rival] | ~not_above(cost[rival], cost[option]);
        end
      end
      win[option] = exists[option] & (&beats[option]);
    end
  end

  // Last level and class that each option leaves
  logic [5:0] option_level [4];
  logic [5:0] option_class [4];
  logic [5:0] path_class;

  assign option_level[0] = 6'd0;
  assign option_level[1] = even_level;
  assign option_level[2] = odd_level;
  assign option_level[3] = late_start ? start_level : 6'd0;

  assign option_class[0] = class_fields(6'd0, same_level);
  assign option_class[1] = class_fields(even_level, same_level);
  assign option_class[2] = class_fields(odd_level, other_level);
  assign option_class[3] = late_start ? class_fields(start_level, 6'd0) : 6'd0;

  // Pick the coming position's rates for each option's class
  // The first slot takes the held class while no position is in S5, so that a
  // position arriving after a gap still finds its rates picked.
  logic [5:0]  slot_class [4];
  logic [8:0]  slot_rate_zero [4];
  logic [10:0] slot_rate_even [4];
  logic [10:0] slot_rate_odd [4];

  assign slot_class[0] = valid ? option_class[0] : path_class;
  assign slot_class[1] = option_class[1];
  assign slot_class[2] = option_class[2];
  assign slot_class[3] = option_class[3];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [1:0]  sig_class;
    logic [1:0]  gt_class;
    logic [1:0]  rice;
    logic [17:0] sig_rate;
    logic [9:0]  gt_even;
    logic [9:0]  gt_odd;
    logic [9:0]  rice_even;
    logic [9:0]  rice_odd;

    assign {sig_class, gt_class, rice} = slot_class[slot];
    assign sig_rate = sig_class == 2'd0 ? next_sig_rate[17:0] : sig_class == 2'd1 ? next_sig_rate[35:18] : next_sig_rate[53:36];
    assign gt_even = next_gt_even[10 * gt_class +: 10];
    assign gt_odd = next_gt_odd[10 * gt_class +: 10];
    assign rice_even = next_rice_even[10 * rice +: 10];
    assign rice_odd = next_rice_odd[10 * rice +: 10];

    assign slot_rate_zero[slot] = sig_rate[8:0];
    assign slot_rate_even[slot] = 11'(sig_rate[17:9]) + 11'(gt_even) + 11'(rice_even);
    assign slot_rate_odd[slot] = 11'(sig_rate[17:9]) + 11'(gt_odd) + 11'(rice_odd);
  end

  // Select the winner's path state
  logic [3:0]  take;
  logic        next_valid;
  logic [METRIC_BITS-1:0] next_metric;
  logic [5:0]  next_level;
  logic [5:0]  next_class;
  logic [8:0]  next_rate_zero;
  logic [10:0] next_rate_even;
  logic [10:0] next_rate_odd;

  assign take = valid ? win : 4'b0001;

  always_comb begin
    next_valid = |exists;
    next_metric = '0;
    next_level = '0;
    next_class = '0;
    next_rate_zero = '0;
    next_rate_even = '0;
    next_rate_odd = '0;
    for (int option = 0; option < 4; option++) begin
      next_metric = next_metric | (cost[option] & {METRIC_BITS{win[option]}});
      next_level = next_level | (option_level[option] & {6{win[option]}});
      next_class = next_class | (option_class[option] & {6{win[option]}});
      next_rate_zero = next_rate_zero | (slot_rate_zero[option] & {9{take[option]}});
      next_rate_even = next_rate_even | (slot_rate_even[option] & {11{take[option]}});
      next_rate_odd = next_rate_odd | (slot_rate_odd[option] & {11{take[option]}});
    end
  end

  // Update the path state on valid positions, the picked rates every cycle
  always_ff @(posedge clk) begin
    if (valid) begin
      path_valid <= next_valid;
      path_metric <= next_metric;
      path_level <= next_level;
      path_class <= next_class;
    end
  end

  always_ff @(posedge clk) begin
    path_rate_zero <= next_rate_zero;
    path_rate_even <= next_rate_even;
    path_rate_odd <= next_rate_odd;
  end

  // Save the state ahead of each sub-block entry for the skip option
  always_ff @(posedge clk) begin
    if (valid && entry) begin
      saved_valid <= own_live;
      saved_metric <= path_metric;
    end
  end

  // Record the option taken: A, B, C, D or E
  always_ff @(posedge clk) begin
    choice <= {win[3] & ~late_start, win[3] & late_start, win[2:0]} & {5{valid}};
  end

endmodule
