// Lane traceback

module rdoq_traceback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dec_valid,
  input  logic [9:0]  dec_n,
  input  logic [15:0] dec_bits,
  input  logic [13:0] dec_q,
  input  logic        dec_sign,
  input  logic        dec_first,
  input  logic        dec_dc,
  input  logic [1:0]  dec_log2w,
  input  logic [1:0]  dec_log2h,
  input  logic        res_valid,
  input  logic [1:0]  res_state,
  input  logic        res_zero,
  input  logic [47:0] res_cost,

  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [15:0] lvl_data,
  output logic        cost_valid,
  input  logic        cost_ready,
  output logic [47:0] cost_data,

  output logic        block_done,
  output logic        cost_pop,
  output logic [9:0]  read_word,
  output logic [9:0]  traced_word,
  output logic        back_busy
);

  localparam int BUFFER_WORDS = 4;

  // Bit 15 of each index slot marks blocks in the ring. In a block's DC word, slots 0 to 2 hold its all-zero
  // flag and its state b, and slot 3 of its top word flags the block's last word. The read side needs no
  // other record of the blocks, however many are in the ring.
  // Allocate the block's words after the previous block
  logic [9:0]  block_base;
  logic [9:0]  next_base;
  logic [9:0]  dec_words;
  logic [9:0]  position_base;
  logic [8:0]  write_word;
  logic        write_enable;
  logic        write_bank;

  assign dec_words = 10'd4 << ({1'b0, dec_log2w} + {1'b0, dec_log2h});
  assign position_base = dec_first ? next_base : block_base;
  assign write_word = 9'(position_base + {2'd0, dec_n[9:2]});
  assign write_enable = dec_valid & (dec_n[1:0] == 2'd0);
  assign write_bank = write_word[8];

  // Collect four positions into one word
  logic [15:0] survivor_slot [1:3];
  logic [15:0] index_slot [1:3];
  logic [63:0] survivor_word;
  logic [63:0] index_word;
  logic [9:0]  written_word;

  always_ff @(posedge clk) begin
    if (dec_valid & (dec_n[1:0] != 2'd0)) begin
      survivor_slot[dec_n[1:0]] <= dec_bits;
      index_slot[dec_n[1:0]] <= {dec_first, dec_sign, dec_q};
    end
  end

  assign survivor_word = {survivor_slot[3], survivor_slot[2], survivor_slot[1], dec_bits};
  assign index_word = {index_slot[3],
                       dec_dc & res_state[1], index_slot[2][14:0],
                       dec_dc & res_state[0], index_slot[1][14:0],
                       dec_dc & res_zero, dec_sign, dec_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_base <= 10'd0;
      next_base <= 10'd0;
      written_word <= 10'd0;
    end else begin
      if (dec_valid & dec_first) begin
        block_base <= next_base;
        next_base <= next_base + dec_words;
      end
      if (write_enable & dec_dc) begin
        written_word <= next_base;
      end
    end
  end

  // Read the ring in order, up to four words ahead of the trace. A block's first beat may leave S0 only
  // once the word under its top word has been read, and the read-ahead keeps the 32x32 sequences free of
  // input stalls.
  logic       read_issue;
  logic       read_bank;
  logic       read_pending;
  logic       read_pending_bank;
  logic [2:0] buffer_claimed;
  logic [2:0] buffer_count;
  logic [1:0] buffer_head;
  logic [1:0] buffer_tail;
  logic       word_done;
  logic       buffer_room;

  assign read_bank = read_word[8];
  assign buffer_room = (buffer_claimed != 3'(BUFFER_WORDS)) | word_done;
  assign read_issue = (read_word != written_word) & buffer_room & ~(write_enable & (write_bank == read_bank));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= 10'd0;
      read_pending <= 1'b0;
      buffer_claimed <= 3'd0;
      buffer_count <= 3'd0;
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      traced_word <= 10'd0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_word <= read_word + 10'd1;
      end
      if (read_issue & ~word_done) begin
        buffer_claimed <= buffer_claimed + 3'd1;
      end else if (~read_issue & word_done) begin
        buffer_claimed <= buffer_claimed - 3'd1;
      end
      if (read_pending & ~word_done) begin
        buffer_count <= buffer_count + 3'd1;
      end else if (~read_pending & word_done) begin
        buffer_count <= buffer_count - 3'd1;
      end
      if (read_pending) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (word_done) begin
        buffer_head <= buffer_head + 2'd1;
        traced_word <= traced_word + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_pending_bank <= read_bank;
    end
  end

  // Give a write its bank first and let the read wait a cycle
  logic [63:0] survivor_read [2];
  logic [63:0] index_read [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write = write_enable & (write_bank == 1'(bank));
    assign bank_read = read_issue & (read_bank == 1'(bank));
    assign bank_address = bank_write ? write_word[7:0] : read_word[7:0];

    rdoq_sram_256x64 u_surv_bank (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (survivor_word),
      .rdata (survivor_read[bank])
    );

    rdoq_sram_256x64 u_index_bank (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (index_word),
      .rdata (index_read[bank])
    );
  end

  logic [63:0] survivor_buffer [BUFFER_WORDS];
  logic [63:0] index_buffer [BUFFER_WORDS];

  always_ff @(posedge clk) begin
    if (read_pending) begin
      survivor_buffer[buffer_tail] <= survivor_read[read_pending_bank];
      index_buffer[buffer_tail] <= index_read[read_pending_bank];
    end
  end

  // Trace one position a cycle from DC up
  localparam logic [1:0] MODE_PATH = 2'd0;
  localparam logic [1:0] MODE_SKIP = 2'd1;
  localparam logic [1:0] MODE_ZERO = 2'd2;

  logic [63:0] survivor_current;
  logic [63:0] index_current;
  logic [9:0]  trace_n;
  logic [1:0]  trace_state;
  logic [1:0]  trace_mode;
  logic        trace_step;
  logic        output_room;
  logic [1:0]  slot;
  logic        block_start;
  logic [1:0]  state_here;
  logic [1:0]  mode_here;
  logic [15:0] survivor_slot_here;
  logic [14:0] index_slot_here;
  logic [2:0]  option;
  logic        last_word;
  logic        take_even;
  logic        take_odd;
  logic        take_level;
  logic [1:0]  state_next;
  logic [1:0]  mode_next;

  assign survivor_current = survivor_buffer[buffer_head];
  assign index_current = index_buffer[buffer_head];
  assign slot = trace_n[1:0];
  assign block_start = trace_n == 10'd0;
  assign trace_step = (buffer_count != 3'd0) & output_room;
  assign word_done = trace_step & (slot == 2'd3);
  assign last_word = index_current[63];

  always_comb begin
    survivor_slot_here = survivor_current[16 * slot +: 16];
    index_slot_here = index_current[16 * slot +: 15];
  end

  // Start a block from the result marks of its DC word
  assign state_here = block_start ? {index_current[47], index_current[31]} : trace_state;
  assign mode_here = block_start ? (index_current[15] ? MODE_ZERO : MODE_PATH) : trace_mode;
  assign option = survivor_slot_here[4 * state_here +: 3];

  // Follow the option: 1 A, 2 B, 3 C, 4 D, 5 E
  assign take_even = (option == 3'd2) | ((option == 3'd4) & ~state_here[1]);
  assign take_odd = (option == 3'd3) | ((option == 3'd4) & state_here[1]);
  assign take_level = (mode_here == MODE_PATH) & (take_even | take_odd);

  always_comb begin
    state_next = state_here;
    mode_next = mode_here;
    case (mode_here)
      MODE_PATH: begin
        if ((option == 3'd1) | (option == 3'd2)) begin
          state_next = {state_here[0], state_here[1]};
        end else if (option == 3'd3) begin
          state_next = {state_here[0], ~state_here[1]};
        end else if (option == 3'd4) begin
          mode_next = MODE_ZERO;
        end else if (option == 3'd5) begin
          mode_next = MODE_SKIP;
        end
      end
      MODE_SKIP: begin
        if (trace_n[3:0] == 4'd15) begin
          mode_next = MODE_PATH;
        end
      end
      default: begin
        mode_next = MODE_ZERO;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_n <= 10'd0;
      trace_state <= 2'd0;
      trace_mode <= MODE_PATH;
    end else if (trace_step) begin
      trace_state <= state_next;
      trace_mode <= mode_next;
      if (word_done & last_word) begin
        trace_n <= 10'd0;
      end else begin
        trace_n <= trace_n + 10'd1;
      end
    end
  end

  // Rebuild the level in Q0 (states 0, 2) or Q1 (states 1, 3)
  logic [13:0] position_q;
  logic        position_sign;
  logic [13:0] top_level;
  logic [13:0] magnitude;
  logic [15:0] level;

  assign position_q = index_slot_here[13:0];
  assign position_sign = index_slot_here[14];
  assign top_level = (~state_here[0] & ~position_q[0]) ? {1'b0, position_q[13:1]} : ({1'b0, position_q[13:1]} + 14'd1);
  assign magnitude = (take_odd == top_level[0]) ? top_level : (top_level - 14'd1);
  assign level = ~take_level ? 16'd0 : (position_sign ? (16'd0 - {2'd0, magnitude}) : {2'd0, magnitude});

  // Buffer two levels
  logic        level_pop;
  logic        level_second_valid;
  logic [15:0] level_second;

  assign level_pop = lvl_valid & lvl_ready;
  assign output_room = ~level_second_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl_valid <= 1'b0;
      level_second_valid <= 1'b0;
    end else begin
      lvl_valid <= level_second_valid | trace_step | (lvl_valid & ~level_pop);
      level_second_valid <= (level_second_valid & ~level_pop) | (trace_step & lvl_valid & ~level_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (level_pop | ~lvl_valid) begin
      lvl_data <= level_second_valid ? level_second : level;
    end
    if (trace_step & lvl_valid & ~level_pop) begin
      level_second <= level;
    end
  end

  // Queue two costs
  logic        cost_second_valid;
  logic [47:0] cost_second;

  assign cost_pop = cost_valid & cost_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      cost_second_valid <= 1'b0;
      block_done <= 1'b0;
    end else begin
      cost_valid <= cost_second_valid | res_valid | (cost_valid & ~cost_pop);
      cost_second_valid <= (cost_second_valid & ~cost_pop) | (res_valid & ((cost_valid & ~cost_pop) | cost_second_valid));
      block_done <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cost_pop | ~cost_valid) begin
      cost_data <= cost_second_valid ? cost_second : res_cost;
    end
    if (res_valid & (cost_second_valid | (cost_valid & ~cost_pop))) begin
      cost_second <= res_cost;
    end
  end

  // Report activity
  assign back_busy = lvl_valid | cost_valid | (buffer_claimed != 3'd0) | (read_word != written_word);

endmodule
