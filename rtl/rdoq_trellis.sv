// Lane trellis

module rdoq_trellis (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         opt_valid,
  input  logic         opt_first,
  input  logic         opt_dc,
  input  logic [9:0]   opt_n,
  input  logic         opt_entry,
  input  logic         opt_end,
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
  input  logic [26:0]  opt_rate_zero_set0,
  input  logic [26:0]  opt_rate_zero_set1,
  input  logic [26:0]  opt_rate_zero_set2,
  input  logic [131:0] opt_rate_q0e_set0,
  input  logic [131:0] opt_rate_q0o_set0,
  input  logic [131:0] opt_rate_q1e_set1,
  input  logic [131:0] opt_rate_q1e_set2,
  input  logic [131:0] opt_rate_q1o_set1,
  input  logic [131:0] opt_rate_q1o_set2,
  input  logic [47:0]  opt_start_q0e,
  input  logic [47:0]  opt_start_q0o,
  input  logic [38:0]  opt_skip,
  input  logic [47:0]  opt_zero_cost,
  input  logic [8:0]   opt_rate_cbf1,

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
  logic        path_valid [STATES];
  logic [47:0] path_metric [STATES];
  logic [5:0]  path_level [STATES];
  logic [11:0] path_class [STATES];
  logic [4:0]  choice [STATES];

  // Destinations 0 and 2 use Q0 and may start a path, 1 and 3 use Q1
  rdoq_state_unit #(.HAS_START(1'b1)) u_state0 (
    .clk          (clk),
    .valid        (opt_valid),
    .first        (opt_first),
    .entry        (opt_entry),
    .skip_allowed (opt_end),
    .same_valid   (path_valid[0]),
    .same_metric  (path_metric[0]),
    .same_level   (path_level[0]),
    .same_class   (path_class[0]),
    .other_valid  (path_valid[1]),
    .other_metric (path_metric[1]),
    .other_level  (path_level[1]),
    .other_class  (path_class[1]),
    .base_zero    (opt_base_zero),
    .base_even    (opt_base_q0e),
    .base_odd     (opt_base_q0o),
    .rate_zero    (opt_rate_zero_set0),
    .rate_even    (opt_rate_q0e_set0),
    .rate_odd     (opt_rate_q0o_set0),
    .even_ok      (opt_ok[0]),
    .even_level   (opt_level[5:0]),
    .odd_ok       (opt_ok[1]),
    .odd_level    (opt_level[11:6]),
    .start_ok     (opt_ok[0]),
    .start_cost   (opt_start_q0e),
    .start_level  (opt_level[5:0]),
    .skip_cost    (opt_skip),
    .path_valid   (path_valid[0]),
    .path_metric  (path_metric[0]),
    .path_level   (path_level[0]),
    .path_class   (path_class[0]),
    .choice       (choice[0])
  );

  rdoq_state_unit #(.HAS_START(1'b0)) u_state1 (
    .clk          (clk),
    .valid        (opt_valid),
    .first        (opt_first),
    .entry        (opt_entry),
    .skip_allowed (opt_end),
    .same_valid   (path_valid[2]),
    .same_metric  (path_metric[2]),
    .same_level   (path_level[2]),
    .same_class   (path_class[2]),
    .other_valid  (path_valid[3]),
    .other_metric (path_metric[3]),
    .other_level  (path_level[3]),
    .other_class  (path_class[3]),
    .base_zero    (opt_base_zero),
    .base_even    (opt_base_q1e),
    .base_odd     (opt_base_q1o),
    .rate_zero    (opt_rate_zero_set1),
    .rate_even    (opt_rate_q1e_set1),
    .rate_odd     (opt_rate_q1o_set2),
    .even_ok      (opt_ok[2]),
    .even_level   (opt_level[17:12]),
    .odd_ok       (opt_ok[3]),
    .odd_level    (opt_level[23:18]),
    .start_ok     (1'b0),
    .start_cost   (48'd0),
    .start_level  (6'd0),
    .skip_cost    (opt_skip),
    .path_valid   (path_valid[1]),
    .path_metric  (path_metric[1]),
    .path_level   (path_level[1]),
    .path_class   (path_class[1]),
    .choice       (choice[1])
  );

  rdoq_state_unit #(.HAS_START(1'b1)) u_state2 (
    .clk          (clk),
    .valid        (opt_valid),
    .first        (opt_first),
    .entry        (opt_entry),
    .skip_allowed (opt_end),
    .same_valid   (path_valid[1]),
    .same_metric  (path_metric[1]),
    .same_level   (path_level[1]),
    .same_class   (path_class[1]),
    .other_valid  (path_valid[0]),
    .other_metric (path_metric[0]),
    .other_level  (path_level[0]),
    .other_class  (path_class[0]),
    .base_zero    (opt_base_zero),
    .base_even    (opt_base_q0e),
    .base_odd     (opt_base_q0o),
    .rate_zero    (opt_rate_zero_set0),
    .rate_even    (opt_rate_q0e_set0),
    .rate_odd     (opt_rate_q0o_set0),
    .even_ok      (opt_ok[0]),
    .even_level   (opt_level[5:0]),
    .odd_ok       (opt_ok[1]),
    .odd_level    (opt_level[11:6]),
    .start_ok     (opt_ok[1]),
    .start_cost   (opt_start_q0o),
    .start_level  (opt_level[11:6]),
    .skip_cost    (opt_skip),
    .path_valid   (path_valid[2]),
    .path_metric  (path_metric[2]),
    .path_level   (path_level[2]),
    .path_class   (path_class[2]),
    .choice       (choice[2])
  );

  rdoq_state_unit #(.HAS_START(1'b0)) u_state3 (
    .clk          (clk),
    .valid        (opt_valid),
    .first        (opt_first),
    .entry        (opt_entry),
    .skip_allowed (opt_end),
    .same_valid   (path_valid[3]),
    .same_metric  (path_metric[3]),
    .same_level   (path_level[3]),
    .same_class   (path_class[3]),
    .other_valid  (path_valid[2]),
    .other_metric (path_metric[2]),
    .other_level  (path_level[2]),
    .other_class  (path_class[2]),
    .base_zero    (opt_base_zero),
    .base_even    (opt_base_q1e),
    .base_odd     (opt_base_q1o),
    .rate_zero    (opt_rate_zero_set2),
    .rate_even    (opt_rate_q1e_set2),
    .rate_odd     (opt_rate_q1o_set1),
    .even_ok      (opt_ok[2]),
    .even_level   (opt_level[17:12]),
    .odd_ok       (opt_ok[3]),
    .odd_level    (opt_level[23:18]),
    .start_ok     (1'b0),
    .start_cost   (48'd0),
    .start_level  (6'd0),
    .skip_cost    (opt_skip),
    .path_valid   (path_valid[3]),
    .path_metric  (path_metric[3]),
    .path_level   (path_level[3]),
    .path_class   (path_class[3]),
    .choice       (choice[3])
  );

  // Carry the position into S6
  logic        s6_valid;
  logic        s6_first;
  logic        s6_dc;
  logic [9:0]  s6_n;
  logic [1:0]  s6_log2w;
  logic [1:0]  s6_log2h;
  logic [13:0] s6_q;
  logic        s6_sign;
  logic [47:0] s6_zero_cost;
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
  logic [47:0]       best_metric;
  logic [47:0]       coded_cost;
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
      best_metric = best_metric | (path_metric[state] & {48{best[state]}});
    end
  end

  assign any_valid = |best;
  assign coded_cost = best_metric + 48'(s6_rate_cbf1);
  assign all_zero = ~any_valid | (s6_zero_cost <= coded_cost);
  assign chosen_cost = all_zero ? s6_zero_cost[44:0] : coded_cost[44:0];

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
