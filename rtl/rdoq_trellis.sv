// Lane trellis

module rdoq_trellis #(
  parameter int METRIC_BITS = 43
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         opt_valid,
  input  logic         opt_first,
  input  logic         opt_dc,
  input  logic [9:0]   opt_n,
  input  logic         opt_entry,
  input  logic [1:0]   opt_log2w,
  input  logic [1:0]   opt_log2h,
  input  logic [13:0]  opt_q,
  input  logic         opt_sign,
  input  logic [34:0]  opt_base_zero,
  input  logic [34:0]  opt_base_q0e,
  input  logic [34:0]  opt_base_q0o,
  input  logic [34:0]  opt_base_q1e,
  input  logic [34:0]  opt_base_q1o,
  input  logic [3:0]   opt_ok,
  input  logic [23:0]  opt_level,
  input  logic [3:0]   opt_late_ok,
  input  logic [3:0]   opt_late_start,
  input  logic [4*METRIC_BITS-1:0] opt_late_cost,
  input  logic [METRIC_BITS-1:0] opt_zero_cost,
  input  logic [8:0]   opt_rate_cbf1,

  input  logic [161:0] next_sig_rate,
  input  logic [159:0] next_gt_rate,
  input  logic [159:0] next_rice_rate,

  output logic [3:0]   saved_valid,
  output logic [4*METRIC_BITS-1:0] saved_metric,

  output logic         dec_valid,
  output logic [9:0]   dec_n,
  output logic [15:0]  dec_bits,
  output logic [13:0]  dec_q,
  output logic         dec_sign,
  output logic         dec_first,
  output logic         dec_dc,
  output logic [1:0]   dec_log2w,
  output logic [1:0]   dec_log2h,
  output logic         res_valid,
  output logic [1:0]   res_state,
  output logic         res_zero,
  output logic [47:0]  res_cost
);

  localparam int STATES = 4;

  // Path state of the four destinations
  logic                   path_valid [STATES];
  logic [METRIC_BITS:0]   path_sum [STATES];
  logic [METRIC_BITS:0]   path_carry [STATES];
  logic [METRIC_BITS-1:0] path_metric [STATES];
  logic [5:0]  path_level [STATES];
  logic [8:0]  path_rate_zero [STATES];
  logic [10:0] path_rate_even [STATES];
  logic [10:0] path_rate_odd [STATES];
  logic [4:0]  choice [STATES];

  // Destination d follows same-parity state SAME[d] and the other state OTHER[d]
  // States 0 and 1 use Q0 and states 2 and 3 Q1, for the position after them too.
  localparam int SAME [STATES] = '{0, 2, 1, 3};
  localparam int OTHER [STATES] = '{1, 3, 0, 2};

  for (genvar state = 0; state < STATES; state++) begin : g_state
    localparam int QUANTIZER = state == 0 || state == 2 ? 0 : 1;
    localparam int OWN_QUANTIZER = state / 2;
    localparam int OWN_SET = state == 0 ? 0 : state - 1;

    logic [5:0] start_level;

    assign start_level = state == 0 ? opt_level[5:0] : state == 2 ? opt_level[11:6] : 6'd0;

    rdoq_state_unit #(.METRIC_BITS(METRIC_BITS)) u_state (
      .clk            (clk),
      .valid          (opt_valid),
      .first          (opt_first),
      .entry          (opt_entry),
      .same_valid     (path_valid[SAME[state]]),
      .same_sum       (path_sum[SAME[state]]),
      .same_carry     (path_carry[SAME[state]]),
      .same_level     (path_level[SAME[state]]),
      .same_rate_zero (path_rate_zero[SAME[state]]),
      .same_rate_even (path_rate_even[SAME[state]]),
      .other_valid    (path_valid[OTHER[state]]),
      .other_sum      (path_sum[OTHER[state]]),
      .other_carry    (path_carry[OTHER[state]]),
      .other_level    (path_level[OTHER[state]]),
      .other_rate_odd (path_rate_odd[OTHER[state]]),
      .base_zero      (opt_base_zero),
      .base_even      (QUANTIZER == 0 ? opt_base_q0e : opt_base_q1e),
      .base_odd       (QUANTIZER == 0 ? opt_base_q0o : opt_base_q1o),
      .even_ok        (opt_ok[2 * QUANTIZER]),
      .even_level     (opt_level[12 * QUANTIZER +: 6]),
      .odd_ok         (opt_ok[2 * QUANTIZER + 1]),
      .odd_level      (opt_level[12 * QUANTIZER + 6 +: 6]),
      .late_ok        (opt_late_ok[state]),
      .late_start     (state == 0 || state == 2 ? opt_late_start[state] : 1'b0),
      .late_cost      (opt_late_cost[METRIC_BITS * state +: METRIC_BITS]),
      .start_level    (start_level),
      .next_sig_rate  (next_sig_rate[54 * OWN_SET +: 54]),
      .next_gt_even   (next_gt_rate[80 * OWN_QUANTIZER +: 40]),
      .next_gt_odd    (next_gt_rate[80 * OWN_QUANTIZER + 40 +: 40]),
      .next_rice_even (next_rice_rate[80 * OWN_QUANTIZER +: 40]),
      .next_rice_odd  (next_rice_rate[80 * OWN_QUANTIZER + 40 +: 40]),
      .path_valid     (path_valid[state]),
      .path_sum       (path_sum[state]),
      .path_carry     (path_carry[state]),
      .path_metric    (path_metric[state]),
      .path_level     (path_level[state]),
      .path_rate_zero (path_rate_zero[state]),
      .path_rate_even (path_rate_even[state]),
      .path_rate_odd  (path_rate_odd[state]),
      .choice         (choice[state]),
      .saved_valid    (saved_valid[state]),
      .saved_metric   (saved_metric[METRIC_BITS * state +: METRIC_BITS])
    );
  end

  // Carry the position into S6
  logic        s6_valid;
  logic        s6_first;
  logic        s6_dc;
  logic [9:0]  s6_n;
  logic [1:0]  s6_log2w;
  logic [1:0]  s6_log2h;
  logic [13:0] s6_q;
  logic        s6_sign;
  logic [METRIC_BITS-1:0] s6_zero_cost;
  logic [METRIC_BITS:0]   s6_zero_margin;
  logic [8:0]  s6_rate_cbf1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= opt_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_first <= opt_first;
    s6_dc <= opt_dc;
    s6_n <= opt_n;
    s6_log2w <= opt_log2w;
    s6_log2h <= opt_log2h;
    s6_q <= opt_q;
    s6_sign <= opt_sign;
    s6_zero_cost <= opt_zero_cost;
    s6_zero_margin <= {1'b0, opt_zero_cost} - (METRIC_BITS+1)'(opt_rate_cbf1);
    s6_rate_cbf1 <= opt_rate_cbf1;
  end

  // Pack the option codes: 0 none, 1 A, 2 B, 3 C, 4 D, 5 E
  logic [15:0] packed_choice;

  always_comb begin
    for (int state = 0; state < STATES; state++) begin
      packed_choice[4 * state +: 4] = '0;
      for (int option = 0; option < 5; option++) begin
        if (choice[state][option]) begin
          packed_choice[4 * state +: 4] = 4'(option + 1);
        end
      end
    end
  end

  // Pick the best state at DC, the lowest index among equal metrics
  logic [STATES-1:0] best;
  logic [1:0]        best_state;
  logic              any_valid;
  logic [METRIC_BITS-1:0] best_metric;
  logic [METRIC_BITS-1:0] coded_cost;
  logic              all_zero;
  logic [44:0]       chosen_cost;

  always_comb begin
    for (int state = 0; state < STATES; state++) begin
      best[state] = path_valid[state];
      for (int rival = 0; rival < STATES; rival++) begin
        if (rival < state) begin
          best[state] = best[state] & (~path_valid[rival] | (path_metric[state] < path_metric[rival]));
        end else if (rival > state) begin
          best[state] = best[state] & (~path_valid[rival] | (path_metric[state] <= path_metric[rival]));
        end
      end
    end
  end

  always_comb begin
    best_state = '0;
    best_metric = '0;
    for (int state = 0; state < STATES; state++) begin
      if (best[state]) begin
        best_state = 2'(state);
      end
      best_metric = best_metric | (path_metric[state] & {METRIC_BITS{best[state]}});
    end
  end

  // Compare Jz - Rcbf1 with the best metric, beside the Rcbf1 add
  assign any_valid = |best;
  assign coded_cost = best_metric + METRIC_BITS'(s6_rate_cbf1);
  assign all_zero = ~any_valid | s6_zero_margin[METRIC_BITS] | (s6_zero_margin[METRIC_BITS-1:0] <= best_metric);
  assign chosen_cost = 45'(all_zero ? s6_zero_cost : coded_cost);

  // Register decisions and the block result at the end of S6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      dec_valid <= s6_valid;
      res_valid <= s6_valid & s6_dc;
    end
  end

  always_ff @(posedge clk) begin
    dec_n <= s6_n;
    dec_bits <= packed_choice;
    dec_q <= s6_q;
    dec_sign <= s6_sign;
    dec_first <= s6_first;
    dec_dc <= s6_dc;
    dec_log2w <= s6_log2w;
    dec_log2h <= s6_log2h;
    res_state <= best_state;
    res_zero <= all_zero;
    res_cost <= {~all_zero, 2'b00, chosen_cost};
  end

endmodule
