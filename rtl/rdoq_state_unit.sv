// Trellis state unit

module rdoq_state_unit #(
  parameter bit HAS_START = 1'b0
) (
  input  logic         clk,

  input  logic         valid,
  input  logic         first,
  input  logic         entry,
  input  logic         skip_allowed,

  input  logic         same_valid,
  input  logic [47:0]  same_metric,
  input  logic [5:0]   same_level,
  input  logic [11:0]  same_class,
  input  logic         other_valid,
  input  logic [47:0]  other_metric,
  input  logic [5:0]   other_level,
  input  logic [11:0]  other_class,

  input  logic [34:0]  base_zero,
  input  logic [34:0]  base_even,
  input  logic [34:0]  base_odd,
  input  logic [26:0]  rate_zero,
  input  logic [131:0] rate_even,
  input  logic [131:0] rate_odd,
  input  logic         even_ok,
  input  logic [5:0]   even_level,
  input  logic         odd_ok,
  input  logic [5:0]   odd_level,
  input  logic         start_ok,
  input  logic [47:0]  start_cost,
  input  logic [5:0]   start_level,
  input  logic [38:0]  skip_cost,

  output logic         path_valid,
  output logic [47:0]  path_metric,
  output logic [5:0]   path_level,
  output logic [11:0]  path_class,
  output logic [4:0]   choice
);

  // Template class of the last two levels, one-hot
  function automatic logic [11:0] template_class(input logic [5:0] newest, input logic [5:0] older);
    logic [2:0]  small_sum;
    logic [1:0]  nonzero;
    logic [6:0]  full_sum;
    logic [1:0]  sig_class;
    logic [2:0]  gt_excess;
    logic [1:0]  gt_class;
    logic [1:0]  rice;
    logic [3:0]  class_number;
    logic [11:0] one_hot;
    small_sum = (newest > 6'd3 ? 3'd3 : newest[2:0]) + (older > 6'd3 ? 3'd3 : older[2:0]);
    nonzero = 2'(newest != 6'd0) + 2'(older != 6'd0);
    full_sum = 7'(newest) + 7'(older);
    sig_class = small_sum > 3'd2 ? 2'd2 : 2'(small_sum + 3'd1 >> 1);
    gt_excess = small_sum - 3'(nonzero);
    gt_class = gt_excess > 3'd3 ? 2'd3 : gt_excess[1:0];
    rice = full_sum > 7'd63 ? 2'd3 : full_sum[5:4];
    case (sig_class)
      2'd0: class_number = 4'd0;
      2'd1: class_number = 4'd1 + 4'(gt_class);
      default: class_number = 4'd2 + {1'b0, rice, 1'b0} + 4'(gt_class);
    endcase
    one_hot = '0;
    one_hot[class_number] = 1'b1;
    return one_hot;
  endfunction

  // Mask the predecessors before a block's first position
  logic same_live;
  logic other_live;
  logic own_live;

  assign same_live = same_valid & ~first;
  assign other_live = other_valid & ~first;
  assign own_live = path_valid & ~first;

  // Pick the predecessors' rates by template class
  logic [8:0]  zero_rate;
  logic [10:0] even_rate;
  logic [10:0] odd_rate;

  always_comb begin
    zero_rate = rate_zero[8:0] & {9{same_class[0]}};
    zero_rate = zero_rate | (rate_zero[17:9] & {9{|same_class[2:1]}});
    zero_rate = zero_rate | (rate_zero[26:18] & {9{|same_class[11:3]}});
    even_rate = '0;
    odd_rate = '0;
    for (int class_index = 0; class_index < 12; class_index++) begin
      even_rate = even_rate | (rate_even[11 * class_index +: 11] & {11{same_class[class_index]}});
      odd_rate = odd_rate | (rate_odd[11 * class_index +: 11] & {11{other_class[class_index]}});
    end
  end

  // Option costs, A to E
  logic [47:0] cost [5];
  logic [4:0]  exists;
  logic [47:0] saved_metric;
  logic        saved_valid;

  assign cost[0] = same_metric + 48'(base_zero) + 48'(zero_rate);
  assign cost[1] = same_metric + 48'(base_even) + 48'(even_rate);
  assign cost[2] = other_metric + 48'(base_odd) + 48'(odd_rate);
  assign cost[3] = start_cost;
  assign cost[4] = saved_metric + 48'(skip_cost);

  assign exists[0] = same_live;
  assign exists[1] = same_live & even_ok;
  assign exists[2] = other_live & odd_ok;
  assign exists[3] = HAS_START & start_ok;
  assign exists[4] = skip_allowed & saved_valid;

  // Compare every pair, the earlier option winning ties
  logic [4:0] beats [5];

  always_comb begin
    for (int option = 0; option < 5; option++) begin
      for (int rival = 0; rival < 5; rival++) begin
        if (rival == option) begin
          beats[option][rival] = 1'b1;
        end else if (rival > option) begin
          beats[option][rival] = ~exists[rival] | (cost[option] <= cost[rival]);
        end else begin
          beats[option][rival] = ~exists[rival] | (cost[option] < cost[rival]);
        end
      end
    end
  end

  logic [4:0] win;

  always_comb begin
    for (int option = 0; option < 5; option++) begin
      win[option] = exists[option] & (&beats[option]);
    end
  end

  // Select the winner's path state
  logic [11:0] option_class [5];
  logic [5:0]  option_level [5];
  logic        next_valid;
  logic [47:0] next_metric;
  logic [5:0]  next_level;
  logic [11:0] next_class;

  assign option_class[0] = template_class(6'd0, same_level);
  assign option_class[1] = template_class(even_level, same_level);
  assign option_class[2] = template_class(odd_level, other_level);
  assign option_class[3] = template_class(start_level, 6'd0);
  assign option_class[4] = 12'd1;

  assign option_level[0] = 6'd0;
  assign option_level[1] = even_level;
  assign option_level[2] = odd_level;
  assign option_level[3] = start_level;
  assign option_level[4] = 6'd0;

  always_comb begin
    next_valid = |exists;
    next_metric = '0;
    next_level = '0;
    next_class = '0;
    for (int option = 0; option < 5; option++) begin
      next_metric = next_metric | (cost[option] & {48{win[option]}});
      next_level = next_level | (option_level[option] & {6{win[option]}});
      next_class = next_class | (option_class[option] & {12{win[option]}});
    end
  end

  // Update the path state on valid positions only
  always_ff @(posedge clk) begin
    if (valid) begin
      path_valid <= next_valid;
      path_metric <= next_metric;
      path_level <= next_level;
      path_class <= next_class;
    end
  end

  // Save the state ahead of each sub-block entry for the skip option
  always_ff @(posedge clk) begin
    if (valid && entry) begin
      saved_valid <= own_live;
      saved_metric <= path_metric;
    end
  end

  always_ff @(posedge clk) begin
    choice <= win & {5{valid}};
  end

endmodule
