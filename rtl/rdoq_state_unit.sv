// Trellis state unit

module rdoq_state_unit #(
  parameter int METRIC_BITS = 43
) (
  input  logic                   clk,

  input  logic                   valid,
  input  logic                   first,
  input  logic                   entry,

  input  logic                   same_valid,
  input  logic [METRIC_BITS:0]   same_sum,
  input  logic [METRIC_BITS:0]   same_carry,
  input  logic [5:0]             same_level,
  input  logic [8:0]             same_rate_zero,
  input  logic [10:0]            same_rate_even,
  input  logic                   other_valid,
  input  logic [METRIC_BITS:0]   other_sum,
  input  logic [METRIC_BITS:0]   other_carry,
  input  logic [5:0]             other_level,
  input  logic [10:0]            other_rate_odd,

  input  logic [34:0]            base_zero,
  input  logic [34:0]            base_even,
  input  logic [34:0]            base_odd,
  input  logic                   even_ok,
  input  logic [5:0]             even_level,
  input  logic                   odd_ok,
  input  logic [5:0]             odd_level,
  input  logic                   late_ok,
  input  logic                   late_start,
  input  logic [METRIC_BITS-1:0] late_cost,
  input  logic [5:0]             start_level,

  input  logic [53:0]            next_sig_rate,
  input  logic [39:0]            next_gt_even,
  input  logic [39:0]            next_gt_odd,
  input  logic [39:0]            next_rice_even,
  input  logic [39:0]            next_rice_odd,

  output logic                   path_valid,
  output logic [METRIC_BITS:0]   path_sum,
  output logic [METRIC_BITS:0]   path_carry,
  output logic [METRIC_BITS-1:0] path_metric,
  output logic [5:0]             path_level,
  output logic [8:0]             path_rate_zero,
  output logic [10:0]            path_rate_even,
  output logic [10:0]            path_rate_odd,
  output logic [4:0]             choice,
  output logic                   saved_valid,
  output logic [METRIC_BITS-1:0] saved_metric
);

  // The loop keeps each metric as a sum and a carry vector, modulo 2^WIDE. Costs
  // stay below 2^METRIC_BITS, so the sign of a difference of two costs is exact
  // in WIDE bits, and no carry has to ripple through the loop.
  localparam int WIDE = METRIC_BITS + 1;

  typedef logic [WIDE-1:0] wide_t;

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

  // Carry into every bit through a Kogge-Stone tree
  function automatic wide_t prefix_carry(input wide_t generate_in, input wide_t propagate_in);
    wide_t group_generate;
    wide_t group_propagate;
    group_generate = generate_in;
    group_propagate = propagate_in;
    for (int span = 1; span < WIDE; span = span * 2) begin
      for (int bit_index = WIDE - 1; bit_index >= span; bit_index--) begin
        group_generate[bit_index] = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[bit_index - span]);
        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
      end
    end
    return group_generate;
  endfunction

  // Carry-save row: {carry, sum} of three terms, with a carry into bit 0
  function automatic logic [2*WIDE-1:0] save_carry(input wide_t first_term, input wide_t second_term, input wide_t third_term,
                                                   input logic carry_in);
    wide_t row_sum;
    wide_t row_carry;
    row_sum = first_term ^ second_term ^ third_term;
    row_carry = {(first_term[WIDE-2:0] & second_term[WIDE-2:0]) | (third_term[WIDE-2:0] & (first_term[WIDE-2:0] | second_term[WIDE-2:0])), carry_in};
    return {row_carry, row_sum};
  endfunction

  // Top bit of sum + carry + carry_in, the sign of the value they hold
  function automatic logic sign_of(input wide_t row_sum, input wide_t row_carry, input logic carry_in);
    wide_t generate_bits;
    wide_t carry;
    generate_bits = row_sum & row_carry;
    generate_bits[0] = generate_bits[0] | ((row_sum[0] ^ row_carry[0]) & carry_in);
    carry = prefix_carry(generate_bits, row_sum ^ row_carry);
    return row_sum[WIDE-1] ^ row_carry[WIDE-1] ^ carry[WIDE-2];
  endfunction

  // Whole value of a sum and carry pair
  function automatic logic [METRIC_BITS-1:0] resolve(input wide_t row_sum, input wide_t row_carry);
    logic [METRIC_BITS-2:0] carry;
    carry = (METRIC_BITS-1)'(prefix_carry(row_sum & row_carry, row_sum ^ row_carry));
    return row_sum[METRIC_BITS-1:0] ^ row_carry[METRIC_BITS-1:0] ^ {carry, 1'b0};
  endfunction

  // Mask the predecessors before a block's first position
  logic same_live;
  logic other_live;
  logic own_live;

  assign same_live = same_valid & ~first;
  assign other_live = other_valid & ~first;
  assign own_live = path_valid & ~first;

  // Option costs A, B and C as sum and carry, the late option (start or skip) whole
  wide_t cost_sum [3];
  wide_t cost_carry [3];
  wide_t late_wide;

  for (genvar option = 0; option < 3; option++) begin : g_cost
    wide_t metric_sum;
    wide_t metric_carry;
    wide_t distortion;
    wide_t rate;
    wide_t row_sum;
    wide_t row_carry;

    assign metric_sum = option == 2 ? other_sum : same_sum;
    assign metric_carry = option == 2 ? other_carry : same_carry;
    assign distortion = option == 0 ? WIDE'(base_zero) : option == 1 ? WIDE'(base_even) : WIDE'(base_odd);
    assign rate = option == 0 ? WIDE'(same_rate_zero) : option == 1 ? WIDE'(same_rate_even) : WIDE'(other_rate_odd);
    assign {row_carry, row_sum} = save_carry(metric_sum, metric_carry, distortion, 1'b0);
    assign {cost_carry[option], cost_sum[option]} = save_carry(row_sum, row_carry, rate, 1'b0);
  end

  assign late_wide = WIDE'(late_cost);

  // Compare every pair, the earlier option winning ties
  // A against B leaves out the shared metric and compares the local parts.
  wide_t local_row_sum;
  wide_t local_row_carry;
  wide_t local_sum;
  wide_t local_carry;
  logic  zero_not_above_even;
  wide_t pair_sum [2];
  wide_t pair_carry [2];
  logic  zero_not_above_odd;
  logic  even_not_above_odd;
  logic [2:0] not_above_late;

  assign {local_row_carry, local_row_sum} = save_carry(WIDE'(base_even), WIDE'(same_rate_even), ~WIDE'(base_zero), 1'b1);
  assign {local_carry, local_sum} = save_carry(local_row_sum, local_row_carry, ~WIDE'(same_rate_zero), 1'b1);
  assign zero_not_above_even = ~sign_of(local_sum, local_carry, 1'b0);

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    wide_t row_sum;
    wide_t row_carry;

    assign {row_carry, row_sum} = save_carry(cost_sum[2], cost_carry[2], ~cost_sum[pair], 1'b1);
    assign {pair_carry[pair], pair_sum[pair]} = save_carry(row_sum, row_carry, ~cost_carry[pair], 1'b1);
  end

  assign zero_not_above_odd = ~sign_of(pair_sum[0], pair_carry[0], 1'b0);
  assign even_not_above_odd = ~sign_of(pair_sum[1], pair_carry[1], 1'b0);

  for (genvar option = 0; option < 3; option++) begin : g_late_pair
    wide_t row_sum;
    wide_t row_carry;

    assign {row_carry, row_sum} = save_carry(late_wide, ~cost_sum[option], ~cost_carry[option], 1'b1);
    assign not_above_late[option] = ~sign_of(row_sum, row_carry, 1'b1);
  end

  logic [3:0] exists;
  logic [3:0] win;

  assign exists[0] = same_live;
  assign exists[1] = same_live & even_ok;
  assign exists[2] = other_live & odd_ok;
  assign exists[3] = late_ok;

  assign win[0] = exists[0] & (~exists[1] | zero_not_above_even) & (~exists[2] | zero_not_above_odd) & (~exists[3] | not_above_late[0]);
  assign win[1] = exists[1] & (~exists[0] | ~zero_not_above_even) & (~exists[2] | even_not_above_odd) & (~exists[3] | not_above_late[1]);
  assign win[2] = exists[2] & (~exists[0] | ~zero_not_above_odd) & (~exists[1] | ~even_not_above_odd) & (~exists[3] | not_above_late[2]);
  assign win[3] = exists[3] & (~exists[0] | ~not_above_late[0]) & (~exists[1] | ~not_above_late[1]) & (~exists[2] | ~not_above_late[2]);

  // Whole option costs, beside the compare, for the result and the saved state
  logic [METRIC_BITS-1:0] whole_cost [4];

  for (genvar option = 0; option < 3; option++) begin : g_whole
    assign whole_cost[option] = resolve(cost_sum[option], cost_carry[option]);
  end

  assign whole_cost[3] = late_cost;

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
  logic [3:0]             take;
  logic                   next_valid;
  wide_t                  next_sum;
  wide_t                  next_carry;
  logic [METRIC_BITS-1:0] next_metric;
  logic [5:0]             next_level;
  logic [5:0]             next_class;
  logic [8:0]             next_rate_zero;
  logic [10:0]            next_rate_even;
  logic [10:0]            next_rate_odd;

  assign take = valid ? win : 4'b0001;

  always_comb begin
    next_valid = |exists;
    next_sum = late_wide & {WIDE{win[3]}};
    next_carry = '0;
    next_metric = '0;
    next_level = '0;
    next_class = '0;
    next_rate_zero = '0;
    next_rate_even = '0;
    next_rate_odd = '0;
    for (int option = 0; option < 3; option++) begin
      next_sum = next_sum | (cost_sum[option] & {WIDE{win[option]}});
      next_carry = next_carry | (cost_carry[option] & {WIDE{win[option]}});
    end
    for (int option = 0; option < 4; option++) begin
      next_metric = next_metric | (whole_cost[option] & {METRIC_BITS{win[option]}});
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
      path_sum <= next_sum;
      path_carry <= next_carry;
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
