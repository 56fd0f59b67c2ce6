// Lane front end

module rdoq_front_end (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [31:0] coef_data,

  output logic        ctu_req,
  input  logic        ctu_grant,
  input  logic        lane_copy,
  output logic [1:0]  copy_busy,

  input  logic        cost_pop,
  input  logic [9:0]  read_word,
  output logic [9:0]  alloc_word,
  output logic        blocks_open,
  output logic        front_busy,

  output logic        pd_valid,
  output logic        pd_first,
  output logic        pd_dc,
  output logic [9:0]  pd_n,
  output logic [4:0]  pd_x,
  output logic [4:0]  pd_y,
  output logic [5:0]  pd_d,
  output logic        pd_entry,
  output logic        pd_end,
  output logic        pd_cs,
  output logic [1:0]  pd_log2w,
  output logic [1:0]  pd_log2h,
  output logic [1:0]  pd_comp,
  output logic        pd_copy,

  output logic        cd_valid,
  output logic [33:0] cd_ds0,
  output logic        cd_q0e_ok,
  output logic [13:0] cd_q0e_lvl,
  output logic [33:0] cd_q0e_ds,
  output logic        cd_q0o_ok,
  output logic [13:0] cd_q0o_lvl,
  output logic [33:0] cd_q0o_ds,
  output logic        cd_q1e_ok,
  output logic [13:0] cd_q1e_lvl,
  output logic [33:0] cd_q1e_ds,
  output logic        cd_q1o_ok,
  output logic [13:0] cd_q1o_lvl,
  output logic [33:0] cd_q1o_ds,
  output logic [37:0] cd_zsum,
  output logic [13:0] cd_q,
  output logic        cd_sign
);

  // Buffer two beats at the input
  logic [31:0] skid_head;
  logic [31:0] skid_tail;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_take;
  logic        skid_pop;
  logic        head_valid;
  logic        head_load;
  logic        tail_load;

  assign skid_take = coef_valid & coef_ready;
  assign head_valid = skid_count != 2'd0;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_take & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (~skid_take & skid_pop) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      coef_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      coef_ready <= ~skid_count_next[1];
    end
  end

  assign head_load = (skid_pop & (skid_count[1] | skid_take)) | (~head_valid & skid_take);
  assign tail_load = skid_take & skid_count[0] & ~skid_pop;

  always_ff @(posedge clk) begin
    if (head_load) begin
      skid_head <= skid_count[1] ? skid_tail : coef_data;
    end
    if (tail_load) begin
      skid_tail <= coef_data;
    end
  end

  // Decide when the head beat leaves S0
  logic [9:0]  beat;
  logic [9:0]  beat_last;
  logic        block_real;
  logic        head_first;
  logic        head_second;
  logic        head_third;
  logic        head_last;
  logic [9:0]  word_slack;
  logic        head_real;
  logic [1:0]  head_log2w;
  logic [1:0]  head_log2h;
  logic        head_ctu;
  logic [9:0]  head_words;
  logic [9:0]  guard_distance;
  logic [9:0]  head_beat_last;
  logic        credit_ok;
  logic        guard_ok;
  logic        room_ok;
  logic        first_go;
  logic        release_beat;
  logic        open_block;
  logic [1:0]  outstanding;

  assign head_log2w = skid_head[17:16];
  assign head_log2h = skid_head[19:18];
  assign head_ctu = skid_head[22];
  assign head_real = head_first ? (skid_head[21:20] != 2'd3) : block_real;
  assign head_words = 10'd4 << ({1'b0, head_log2w} + {1'b0, head_log2h});

  // Check that the old word under the block's top word has been read. The slack uses the read pointer
  // of the cycle before, which is one word pessimistic at most.
  assign guard_distance = word_slack + head_words;
  assign guard_ok = guard_distance < 10'd512;
  assign credit_ok = ~outstanding[1];
  assign room_ok = ~head_real | (credit_ok & guard_ok);
  assign first_go = room_ok & (~head_ctu | ctu_grant);

  assign release_beat = head_valid & (~head_first | first_go);
  assign skid_pop = release_beat;
  assign ctu_req = head_valid & head_first & head_ctu & room_ok;
  assign open_block = release_beat & head_first & head_real;
  assign head_beat_last = head_real ? ((head_words << 2) - 10'd1) : 10'd2;
  assign blocks_open = outstanding != 2'd0;

  // Track the beat index at the head, with its flags registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 10'd0;
      beat_last <= 10'd2;
      block_real <= 1'b0;
      head_first <= 1'b1;
      head_second <= 1'b0;
      head_third <= 1'b0;
      head_last <= 1'b0;
    end else if (release_beat) begin
      if (head_first) begin
        beat_last <= head_beat_last;
        block_real <= head_real;
      end
      if (head_last) begin
        beat <= 10'd0;
      end else begin
        beat <= beat + 10'd1;
      end
      head_first <= head_last;
      head_second <= head_first;
      head_third <= head_second;
      head_last <= ~head_first & ~head_last & ((beat + 10'd1) == beat_last);
    end
  end

  // Count the open blocks and allocate their ring words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
      alloc_word <= 10'd0;
      word_slack <= 10'd1023;
    end else begin
      if (open_block & ~cost_pop) begin
        outstanding <= outstanding + 2'd1;
      end else if (~open_block & cost_pop) begin
        outstanding <= outstanding - 2'd1;
      end
      if (open_block) begin
        alloc_word <= alloc_word + head_words;
        word_slack <= alloc_word + head_words - 10'd1 - read_word;
      end else begin
        word_slack <= alloc_word - 10'd1 - read_word;
      end
    end
  end

  // Keep the block's scale and copy for its later beats
  logic [15:0] block_scale;
  logic        block_copy;

  always_ff @(posedge clk) begin
    if (release_beat & head_second) begin
      block_scale <= skid_head[31:16];
    end
    if (open_block) begin
      block_copy <= lane_copy;
    end
  end

  // Hold a block's first beat until its third beat leaves S0, so that scale and mu are known
  logic        in_valid;
  logic        in_first;
  logic        in_second;
  logic        in_third;
  logic [15:0] in_magnitude;
  logic        in_sign;
  logic [15:0] in_header;
  logic [10:0] in_fields;
  logic [15:0] in_scale;
  logic        in_copy;
  logic [15:0] coefficient;

  assign coefficient = skid_head[15:0];
  assign in_valid = release_beat & head_real;
  assign in_first = head_first;
  assign in_second = head_second;
  assign in_third = head_third;
  assign in_sign = coefficient[15];
  assign in_magnitude = in_sign ? (16'd0 - coefficient) : coefficient;
  assign in_header = skid_head[31:16];
  assign in_fields = {skid_head[27:23], skid_head[21:16]};
  assign in_scale = in_second ? skid_head[31:16] : block_scale;
  assign in_copy = head_first ? lane_copy : block_copy;

  logic        hold0_valid;
  logic        hold0_first;
  logic [15:0] hold0_magnitude;
  logic        hold0_sign;
  logic [10:0] hold0_fields;
  logic [15:0] hold0_scale;
  logic        hold0_copy;
  logic        hold1_valid;
  logic        hold1_first;
  logic [15:0] hold1_magnitude;
  logic        hold1_sign;
  logic [10:0] hold1_fields;
  logic [15:0] hold1_scale;
  logic        hold1_copy;
  logic        emit;
  logic        hold0_from_hold1;
  logic        hold0_from_input;
  logic        hold1_from_input;

  assign emit = hold0_valid & (~hold0_first | (in_valid & in_third));
  assign hold0_from_hold1 = emit & hold1_valid;
  assign hold0_from_input = in_valid & ((emit & ~hold1_valid) | ~hold0_valid);
  assign hold1_from_input = in_valid & hold0_valid & (~emit | hold1_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold0_valid <= 1'b0;
      hold1_valid <= 1'b0;
    end else begin
      hold0_valid <= hold0_from_hold1 | hold0_from_input | (hold0_valid & ~emit);
      hold1_valid <= hold1_from_input | (hold1_valid & ~emit);
    end
  end

  always_ff @(posedge clk) begin
    if (hold0_from_hold1) begin
      hold0_first <= hold1_first;
      hold0_magnitude <= hold1_magnitude;
      hold0_sign <= hold1_sign;
      hold0_fields <= hold1_fields;
      hold0_copy <= hold1_copy;
    end else if (hold0_from_input) begin
      hold0_first <= in_first;
      hold0_magnitude <= in_magnitude;
      hold0_sign <= in_sign;
      hold0_fields <= in_fields;
      hold0_copy <= in_copy;
    end
    if (in_valid & in_second) begin
      hold0_scale <= in_header;
    end else if (hold0_from_hold1) begin
      hold0_scale <= hold1_scale;
    end else if (hold0_from_input) begin
      hold0_scale <= in_scale;
    end
    if (hold1_from_input) begin
      hold1_first <= in_first;
      hold1_magnitude <= in_magnitude;
      hold1_sign <= in_sign;
      hold1_fields <= in_fields;
      hold1_scale <= in_scale;
      hold1_copy <= in_copy;
    end
  end

  // Latch the header of the emitted block
  logic [4:0]  block_shift;
  logic [15:0] block_mu;
  logic [1:0]  block_log2w;
  logic [1:0]  block_log2h;
  logic [1:0]  block_comp;

  always_ff @(posedge clk) begin
    if (emit & hold0_first) begin
      block_shift <= hold0_fields[10:6];
      block_mu <= in_header;
      block_log2w <= hold0_fields[1:0];
      block_log2h <= hold0_fields[3:2];
      block_comp <= hold0_fields[5:4];
    end
  end

  // Scale the head of the hold
  logic        scaled_valid;
  logic        scaled_first;
  logic [31:0] scaled_product;
  logic        scaled_sign;
  logic [4:0]  scaled_shift;
  logic [15:0] scaled_mu;
  logic [1:0]  scaled_log2w;
  logic [1:0]  scaled_log2h;
  logic [1:0]  scaled_comp;
  logic        scaled_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    scaled_product <= hold0_magnitude * hold0_scale;
    scaled_sign <= hold0_sign;
    scaled_first <= hold0_first;
    scaled_copy <= hold0_copy;
    if (hold0_first) begin
      scaled_shift <= hold0_fields[10:6];
      scaled_mu <= in_header;
      scaled_log2w <= hold0_fields[1:0];
      scaled_log2h <= hold0_fields[3:2];
      scaled_comp <= hold0_fields[5:4];
    end else begin
      scaled_shift <= block_shift;
      scaled_mu <= block_mu;
      scaled_log2w <= block_log2w;
      scaled_log2h <= block_log2h;
      scaled_comp <= block_comp;
    end
  end

  // Shift and clip to quarter steps
  logic [31:0] shifted;
  logic [15:0] quarter;
  logic        quarter_valid;
  logic        quarter_first;
  logic [15:0] quarter_u;
  logic        quarter_sign;
  logic [15:0] quarter_mu;
  logic [1:0]  quarter_log2w;
  logic [1:0]  quarter_log2h;
  logic [1:0]  quarter_comp;
  logic        quarter_copy;

  assign shifted = scaled_product >> scaled_shift;
  assign quarter = (shifted[31:16] != 16'd0) ? 16'hFFFF : shifted[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    quarter_u <= quarter;
    quarter_sign <= scaled_sign;
    quarter_first <= scaled_first;
    quarter_mu <= scaled_mu;
    quarter_log2w <= scaled_log2w;
    quarter_log2h <= scaled_log2h;
    quarter_comp <= scaled_comp;
    quarter_copy <= scaled_copy;
  end

  // Walk the scan backwards
  logic [9:0] walk_n;
  logic [2:0] walk_sx;
  logic [2:0] walk_sy;
  logic [9:0] here_n;
  logic [2:0] here_sx;
  logic [2:0] here_sy;
  logic [2:0] width_last;
  logic [2:0] height_last;
  logic [9:0] block_last;
  logic [1:0] inner_x;
  logic [1:0] inner_y;
  logic [3:0] diagonal;
  logic [3:0] next_y;
  logic [2:0] next_x;
  logic [2:0] step_sx;
  logic [2:0] step_sy;

  assign width_last = 3'((4'd1 << quarter_log2w) - 4'd1);
  assign height_last = 3'((4'd1 << quarter_log2h) - 4'd1);
  assign block_last = (10'd16 << ({1'b0, quarter_log2w} + {1'b0, quarter_log2h})) - 10'd1;
  assign here_n = quarter_first ? block_last : walk_n;
  assign here_sx = quarter_first ? width_last : walk_sx;
  assign here_sy = quarter_first ? height_last : walk_sy;

  // Look up the position inside the sub-block
  always_comb begin
    case (here_n[3:0])
      4'd0: begin inner_x = 2'd0; inner_y = 2'd0; end
      4'd1: begin inner_x = 2'd0; inner_y = 2'd1; end
      4'd2: begin inner_x = 2'd1; inner_y = 2'd0; end
      4'd3: begin inner_x = 2'd0; inner_y = 2'd2; end
      4'd4: begin inner_x = 2'd1; inner_y = 2'd1; end
      4'd5: begin inner_x = 2'd2; inner_y = 2'd0; end
      4'd6: begin inner_x = 2'd0; inner_y = 2'd3; end
      4'd7: begin inner_x = 2'd1; inner_y = 2'd2; end
      4'd8: begin inner_x = 2'd2; inner_y = 2'd1; end
      4'd9: begin inner_x = 2'd3; inner_y = 2'd0; end
      4'd10: begin inner_x = 2'd1; inner_y = 2'd3; end
      4'd11: begin inner_x = 2'd2; inner_y = 2'd2; end
      4'd12: begin inner_x = 2'd3; inner_y = 2'd1; end
      4'd13: begin inner_x = 2'd2; inner_y = 2'd3; end
      4'd14: begin inner_x = 2'd3; inner_y = 2'd2; end
      default: begin inner_x = 2'd3; inner_y = 2'd3; end
    endcase
  end

  // Step back to the previous sub-block
  assign diagonal = {1'b0, here_sx} + {1'b0, here_sy};
  assign next_y = (diagonal > {1'b0, width_last}) ? (diagonal - {1'b0, width_last} - 4'd1) : 4'd0;
  assign next_x = 3'(diagonal - 4'd1 - next_y);

  always_comb begin
    if ((here_sx != 3'd0) & (here_sy != height_last)) begin
      step_sx = here_sx - 3'd1;
      step_sy = here_sy + 3'd1;
    end else begin
      step_sx = next_x;
      step_sy = next_y[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_valid) begin
      walk_n <= here_n - 10'd1;
      if (here_n[3:0] == 4'd0) begin
        walk_sx <= step_sx;
        walk_sy <= step_sy;
      end else begin
        walk_sx <= here_sx;
        walk_sy <= here_sy;
      end
    end
  end

  // Register the position descriptor at the end of S1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd_valid <= 1'b0;
    end else begin
      pd_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    pd_first <= quarter_first;
    pd_dc <= here_n == 10'd0;
    pd_n <= here_n;
    pd_x <= {here_sx, inner_x};
    pd_y <= {here_sy, inner_y};
    pd_d <= {1'b0, here_sx, inner_x} + {1'b0, here_sy, inner_y};
    pd_entry <= (here_n[3:0] == 4'd15) & (here_n[9:4] != 6'd0);
    pd_end <= (here_n[3:0] == 4'd0) & (here_n[9:4] != 6'd0);
    pd_cs <= diagonal > 4'd2;
    pd_log2w <= quarter_log2w;
    pd_log2h <= quarter_log2h;
    pd_comp <= quarter_comp;
    pd_copy <= quarter_copy;
  end

  // Square U and weigh the candidate errors
  // A candidate lies within 11 quarter steps of U, so its error is one of r, r + 8, r - 4 and r + 4
  // with r = U mod 4, and its distortion needs only a 7-bit square.
  function automatic logic [6:0] weigh(input logic [3:0] error, input logic [15:0] mu);
    logic [22:0] product;
    product = 23'(error * error) * 23'(mu);
    return 7'(product >> 16);
  endfunction

  logic [1:0] remainder;
  logic [3:0] error_near;
  logic [3:0] error_far;
  logic [3:0] error_above;
  logic [3:0] error_below;

  assign remainder = quarter_u[1:0];
  assign error_near = {2'd0, remainder};
  assign error_far = {2'd2, remainder};
  assign error_above = 4'd4 - {2'd0, remainder};
  assign error_below = {2'd1, remainder};

  logic [31:0] square_u;
  logic [13:0] square_q;
  logic        square_sign;
  logic [15:0] square_mu;
  logic [6:0]  ds_near;
  logic [6:0]  ds_far;
  logic [6:0]  ds_above;
  logic [6:0]  ds_below;
  logic        square_restart;
  logic        square_copy;

  always_ff @(posedge clk) begin
    square_u <= quarter_u * quarter_u;
    square_q <= quarter_u[15:2];
    square_sign <= quarter_sign;
    square_mu <= quarter_mu;
    ds_near <= weigh(error_near, quarter_mu);
    ds_far <= weigh(error_far, quarter_mu);
    ds_above <= weigh(error_above, quarter_mu);
    ds_below <= weigh(error_below, quarter_mu);
    square_restart <= here_n[3:0] == 4'd15;
  end

  assign square_copy = pd_copy;

  // Weigh U squared and pick the candidate levels
  logic [12:0] half_q;
  logic [13:0] top_q0;
  logic [13:0] top_q1;
  logic        q0_top_odd;
  logic        q1_top_odd;
  logic [6:0]  q0_top_ds;
  logic [6:0]  q0_low_ds;
  logic [6:0]  q1_top_ds;
  logic [6:0]  q1_low_ds;
  logic [31:0] weighted_high;
  logic [15:0] weighted_low;

  assign half_q = square_q[13:1];
  assign top_q0 = square_q[0] ? ({1'b0, half_q} + 14'd1) : {1'b0, half_q};
  assign top_q1 = {1'b0, half_q} + 14'd1;
  assign q0_top_odd = top_q0[0];
  assign q1_top_odd = top_q1[0];
  assign q0_top_ds = square_q[0] ? ds_above : ds_near;
  assign q0_low_ds = square_q[0] ? ds_below : ds_far;
  assign q1_top_ds = square_q[0] ? ds_near : ds_above;
  assign q1_low_ds = square_q[0] ? ds_far : ds_below;
  assign weighted_high = square_u[31:16] * square_mu;
  assign weighted_low = 16'(32'(square_u[15:0] * square_mu) >> 16);

  logic        weight_valid;
  logic [31:0] weight_high;
  logic [15:0] weight_low;
  logic        weight_restart;
  logic        weight_copy;
  logic        weight_q0e_ok;
  logic [13:0] weight_q0e_lvl;
  logic [6:0]  weight_q0e_ds;
  logic        weight_q0o_ok;
  logic [13:0] weight_q0o_lvl;
  logic [6:0]  weight_q0o_ds;
  logic        weight_q1e_ok;
  logic [13:0] weight_q1e_lvl;
  logic [6:0]  weight_q1e_ds;
  logic [13:0] weight_q1o_lvl;
  logic [6:0]  weight_q1o_ds;
  logic [13:0] weight_q;
  logic        weight_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= pd_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_high <= weighted_high;
    weight_low <= weighted_low;
    weight_restart <= square_restart;
    weight_copy <= square_copy;
    weight_q <= square_q;
    weight_sign <= square_sign;
    weight_q0e_lvl <= q0_top_odd ? (top_q0 - 14'd1) : top_q0;
    weight_q0e_ds <= q0_top_odd ? q0_low_ds : q0_top_ds;
    weight_q0e_ok <= q0_top_odd ? (top_q0 != 14'd1) : (top_q0 != 14'd0);
    weight_q0o_lvl <= q0_top_odd ? top_q0 : (top_q0 - 14'd1);
    weight_q0o_ds <= q0_top_odd ? q0_top_ds : q0_low_ds;
    weight_q0o_ok <= top_q0 != 14'd0;
    weight_q1e_lvl <= q1_top_odd ? (top_q1 - 14'd1) : top_q1;
    weight_q1e_ds <= q1_top_odd ? q1_low_ds : q1_top_ds;
    weight_q1e_ok <= top_q1 != 14'd1;
    weight_q1o_lvl <= q1_top_odd ? top_q1 : (top_q1 - 14'd1);
    weight_q1o_ds <= q1_top_odd ? q1_top_ds : q1_low_ds;
  end

  // Add up Ds(0) and the sub-block zero sum
  logic [32:0] ds_zero;
  logic [37:0] zsum_base;
  logic        summed_copy;

  assign ds_zero = {1'b0, weight_high} + {17'd0, weight_low};
  assign zsum_base = weight_restart ? 38'd0 : cd_zsum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd_valid <= 1'b0;
    end else begin
      cd_valid <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_valid) begin
      cd_zsum <= zsum_base + {5'd0, ds_zero};
    end
  end

  always_ff @(posedge clk) begin
    cd_ds0 <= {1'b0, ds_zero};
    cd_q0e_ok <= weight_q0e_ok;
    cd_q0e_lvl <= weight_q0e_lvl;
    cd_q0e_ds <= {27'd0, weight_q0e_ds};
    cd_q0o_ok <= weight_q0o_ok;
    cd_q0o_lvl <= weight_q0o_lvl;
    cd_q0o_ds <= {27'd0, weight_q0o_ds};
    cd_q1e_ok <= weight_q1e_ok;
    cd_q1e_lvl <= weight_q1e_lvl;
    cd_q1e_ds <= {27'd0, weight_q1e_ds};
    cd_q1o_ok <= 1'b1;
    cd_q1o_lvl <= weight_q1o_lvl;
    cd_q1o_ds <= {27'd0, weight_q1o_ds};
    cd_q <= weight_q;
    cd_sign <= weight_sign;
    summed_copy <= weight_copy;
  end

  // Report the copies in use from S1 to S4
  logic [1:0] copy_in_hold;
  logic [1:0] copy_in_pipe;

  assign copy_in_hold[0] = (hold0_valid & ~hold0_copy) | (hold1_valid & ~hold1_copy);
  assign copy_in_hold[1] = (hold0_valid & hold0_copy) | (hold1_valid & hold1_copy);
  assign copy_in_pipe[0] = (scaled_valid & ~scaled_copy) | (quarter_valid & ~quarter_copy)
                         | (pd_valid & ~pd_copy) | (weight_valid & ~weight_copy) | (cd_valid & ~summed_copy);
  assign copy_in_pipe[1] = (scaled_valid & scaled_copy) | (quarter_valid & quarter_copy)
                         | (pd_valid & pd_copy) | (weight_valid & weight_copy) | (cd_valid & summed_copy);
  assign copy_busy = copy_in_hold | copy_in_pipe;

  // Report activity
  assign front_busy = head_valid | hold0_valid | hold1_valid | scaled_valid | quarter_valid | weight_valid
                    | cd_valid;

endmodule
