// Lane

module rdoq_lane (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           coef_valid,
  output logic           coef_ready,
  input  logic [31:0]    coef_data,
  output logic           lvl_valid,
  input  logic           lvl_ready,
  output logic [15:0]    lvl_data,
  output logic           cost_valid,
  input  logic           cost_ready,
  output logic [47:0]    cost_data,

  output logic           ctu_req,
  input  logic           ctu_grant,
  input  logic           lane_copy,
  output logic [1:0]     copy_busy,
  output logic           rate_copy,
  input  logic [3743:0]  lane_rates,
  output logic           block_done,
  output logic           lane_busy
);

  // Front end to rate select
  logic            pd_valid;
  logic            pd_first;
  logic            pd_dc;
  logic [9:0]      pd_n;
  logic [4:0]      pd_x;
  logic [4:0]      pd_y;
  logic [5:0]      pd_d;
  logic            pd_entry;
  logic            pd_end;
  logic            pd_cs;
  logic [1:0]      pd_log2w;
  logic [1:0]      pd_log2h;
  logic [1:0]      pd_comp;
  logic            pd_copy;
  logic            cd_valid;
  logic [33:0]     cd_ds0;
  logic            cd_q0e_ok;
  logic [13:0]     cd_q0e_lvl;
  logic [33:0]     cd_q0e_ds;
  logic            cd_q0o_ok;
  logic [13:0]     cd_q0o_lvl;
  logic [33:0]     cd_q0o_ds;
  logic            cd_q1e_ok;
  logic [13:0]     cd_q1e_lvl;
  logic [33:0]     cd_q1e_ds;
  logic            cd_q1o_ok;
  logic [13:0]     cd_q1o_lvl;
  logic [33:0]     cd_q1o_ds;
  logic [37:0]     cd_zsum;
  logic [13:0]     cd_q;
  logic            cd_sign;

  // Rate select to trellis
  logic            opt_valid;
  logic            opt_first;
  logic            opt_dc;
  logic [9:0]      opt_n;
  logic            opt_entry;
  logic [1:0]      opt_log2w;
  logic [1:0]      opt_log2h;
  logic [13:0]     opt_q;
  logic            opt_sign;
  logic [34:0]     opt_base_zero;
  logic [34:0]     opt_base_q0e;
  logic [34:0]     opt_base_q0o;
  logic [34:0]     opt_base_q1e;
  logic [34:0]     opt_base_q1o;
  logic [3:0]      opt_ok;
  logic [23:0]     opt_level;
  logic [3:0]      opt_late_ok;
  logic [3:0]      opt_late_start;
  logic [191:0]    opt_late_cost;
  logic [47:0]     opt_zero_cost;
  logic [8:0]      opt_rate_cbf1;
  logic [161:0]    next_sig_rate;
  logic [159:0]    next_gt_rate;
  logic [159:0]    next_rice_rate;

  // Trellis to rate select
  logic [3:0]      saved_valid;
  logic [191:0]    saved_metric;

  // Trellis to traceback
  logic            dec_valid;
  logic [9:0]      dec_n;
  logic [15:0]     dec_bits;
  logic [13:0]     dec_q;
  logic            dec_sign;
  logic            dec_first;
  logic            dec_dc;
  logic [1:0]      dec_log2w;
  logic [1:0]      dec_log2h;
  logic            res_valid;
  logic [1:0]      res_state;
  logic            res_zero;
  logic [47:0]     res_cost;

  // Ring pointers and activity
  logic [9:0]      alloc_word;
  logic            blocks_open;
  logic            front_busy;
  logic            cost_pop;
  logic [9:0]      read_word;
  logic [9:0]      traced_word;
  logic            back_busy;

  rdoq_front_end u_front_end (
    .clk         (clk),
    .rst_n       (rst_n),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_data   (coef_data),
    .ctu_req     (ctu_req),
    .ctu_grant   (ctu_grant),
    .lane_copy   (lane_copy),
    .copy_busy   (copy_busy),
    .cost_pop    (cost_pop),
    .read_word   (read_word),
    .alloc_word  (alloc_word),
    .blocks_open (blocks_open),
    .front_busy  (front_busy),
    .pd_valid    (pd_valid),
    .pd_first    (pd_first),
    .pd_dc       (pd_dc),
    .pd_n        (pd_n),
    .pd_x        (pd_x),
    .pd_y        (pd_y),
    .pd_d        (pd_d),
    .pd_entry    (pd_entry),
    .pd_end      (pd_end),
    .pd_cs       (pd_cs),
    .pd_log2w    (pd_log2w),
    .pd_log2h    (pd_log2h),
    .pd_comp     (pd_comp),
    .pd_copy     (pd_copy),
    .cd_valid    (cd_valid),
    .cd_ds0      (cd_ds0),
    .cd_q0e_ok   (cd_q0e_ok),
    .cd_q0e_lvl  (cd_q0e_lvl),
    .cd_q0e_ds   (cd_q0e_ds),
    .cd_q0o_ok   (cd_q0o_ok),
    .cd_q0o_lvl  (cd_q0o_lvl),
    .cd_q0o_ds   (cd_q0o_ds),
    .cd_q1e_ok   (cd_q1e_ok),
    .cd_q1e_lvl  (cd_q1e_lvl),
    .cd_q1e_ds   (cd_q1e_ds),
    .cd_q1o_ok   (cd_q1o_ok),
    .cd_q1o_lvl  (cd_q1o_lvl),
    .cd_q1o_ds   (cd_q1o_ds),
    .cd_zsum     (cd_zsum),
    .cd_q        (cd_q),
    .cd_sign     (cd_sign)
  );

  rdoq_rate_select u_rate_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .pd_first       (pd_first),
    .pd_dc          (pd_dc),
    .pd_n           (pd_n),
    .pd_x           (pd_x),
    .pd_y           (pd_y),
    .pd_d           (pd_d),
    .pd_entry       (pd_entry),
    .pd_end         (pd_end),
    .pd_cs          (pd_cs),
    .pd_log2w       (pd_log2w),
    .pd_log2h       (pd_log2h),
    .pd_comp        (pd_comp),
    .lane_rates     (lane_rates),
    .cd_valid       (cd_valid),
    .cd_ds0         (cd_ds0),
    .cd_q0e_ok      (cd_q0e_ok),
    .cd_q0e_lvl     (cd_q0e_lvl),
    .cd_q0e_ds      (cd_q0e_ds),
    .cd_q0o_ok      (cd_q0o_ok),
    .cd_q0o_lvl     (cd_q0o_lvl),
    .cd_q0o_ds      (cd_q0o_ds),
    .cd_q1e_ok      (cd_q1e_ok),
    .cd_q1e_lvl     (cd_q1e_lvl),
    .cd_q1e_ds      (cd_q1e_ds),
    .cd_q1o_ok      (cd_q1o_ok),
    .cd_q1o_lvl     (cd_q1o_lvl),
    .cd_q1o_ds      (cd_q1o_ds),
    .cd_zsum        (cd_zsum),
    .cd_q           (cd_q),
    .cd_sign        (cd_sign),
    .saved_valid    (saved_valid),
    .saved_metric   (saved_metric),
    .next_sig_rate  (next_sig_rate),
    .next_gt_rate   (next_gt_rate),
    .next_rice_rate (next_rice_rate),
    .opt_valid      (opt_valid),
    .opt_first      (opt_first),
    .opt_dc         (opt_dc),
    .opt_n          (opt_n),
    .opt_entry      (opt_entry),
    .opt_log2w      (opt_log2w),
    .opt_log2h      (opt_log2h),
    .opt_q          (opt_q),
    .opt_sign       (opt_sign),
    .opt_base_zero  (opt_base_zero),
    .opt_base_q0e   (opt_base_q0e),
    .opt_base_q0o   (opt_base_q0o),
    .opt_base_q1e   (opt_base_q1e),
    .opt_base_q1o   (opt_base_q1o),
    .opt_ok         (opt_ok),
    .opt_level      (opt_level),
    .opt_late_ok    (opt_late_ok),
    .opt_late_start (opt_late_start),
    .opt_late_cost  (opt_late_cost),
    .opt_zero_cost  (opt_zero_cost),
    .opt_rate_cbf1  (opt_rate_cbf1)
  );

  rdoq_trellis u_trellis (
    .clk            (clk),
    .rst_n          (rst_n),
    .opt_valid      (opt_valid),
    .opt_first      (opt_first),
    .opt_dc         (opt_dc),
    .opt_n          (opt_n),
    .opt_entry      (opt_entry),
    .opt_log2w      (opt_log2w),
    .opt_log2h      (opt_log2h),
    .opt_q          (opt_q),
    .opt_sign       (opt_sign),
    .opt_base_zero  (opt_base_zero),
    .opt_base_q0e   (opt_base_q0e),
    .opt_base_q0o   (opt_base_q0o),
    .opt_base_q1e   (opt_base_q1e),
    .opt_base_q1o   (opt_base_q1o),
    .opt_ok         (opt_ok),
    .opt_level      (opt_level),
    .opt_late_ok    (opt_late_ok),
    .opt_late_start (opt_late_start),
    .opt_late_cost  (opt_late_cost),
    .opt_zero_cost  (opt_zero_cost),
    .opt_rate_cbf1  (opt_rate_cbf1),
    .next_sig_rate  (next_sig_rate),
    .next_gt_rate   (next_gt_rate),
    .next_rice_rate (next_rice_rate),
    .saved_valid    (saved_valid),
    .saved_metric   (saved_metric),
    .dec_valid      (dec_valid),
    .dec_n          (dec_n),
    .dec_bits       (dec_bits),
    .dec_q          (dec_q),
    .dec_sign       (dec_sign),
    .dec_first      (dec_first),
    .dec_dc         (dec_dc),
    .dec_log2w      (dec_log2w),
    .dec_log2h      (dec_log2h),
    .res_valid      (res_valid),
    .res_state      (res_state),
    .res_zero       (res_zero),
    .res_cost       (res_cost)
  );

  rdoq_traceback u_traceback (
    .clk         (clk),
    .rst_n       (rst_n),
    .dec_valid   (dec_valid),
    .dec_n       (dec_n),
    .dec_bits    (dec_bits),
    .dec_q       (dec_q),
    .dec_sign    (dec_sign),
    .dec_first   (dec_first),
    .dec_dc      (dec_dc),
    .dec_log2w   (dec_log2w),
    .dec_log2h   (dec_log2h),
    .res_valid   (res_valid),
    .res_state   (res_state),
    .res_zero    (res_zero),
    .res_cost    (res_cost),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (lvl_ready),
    .lvl_data    (lvl_data),
    .cost_valid  (cost_valid),
    .cost_ready  (cost_ready),
    .cost_data   (cost_data),
    .block_done  (block_done),
    .cost_pop    (cost_pop),
    .read_word   (read_word),
    .traced_word (traced_word),
    .back_busy   (back_busy)
  );

  assign rate_copy = pd_copy;
  assign lane_busy = front_busy | pd_valid | back_busy | blocks_open | (alloc_word != traced_word);

endmodule
