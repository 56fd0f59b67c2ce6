// Context store

module rdoq_context_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          bin_valid,
  input  logic [9:0]    bin_data,
  input  logic          bin_enable,

  input  logic          access_request,
  input  logic          access_write,
  input  logic [7:0]    access_context,
  input  logic [31:0]   access_wdata,
  output logic          access_done,
  output logic [31:0]   access_rdata,

  input  logic          snapshot_request,
  output logic          snapshot_taken,
  output logic [1455:0] frozen_indexes
);

  localparam int CONTEXTS = 208;
  localparam logic [6:0] RESET_INDEX = 7'd64;

  // Bin stage, the port register
  logic       take_valid;
  logic [7:0] take_context;
  logic       take_value;

  // Modify stage
  logic       modify_bin;
  logic       modify_read;
  logic       modify_load;
  logic [7:0] modify_context;
  logic       modify_value;

  // Write stage
  logic        write_valid;
  logic [7:0]  write_context;
  logic [31:0] write_state;

  // Word written at the last edge
  logic        written_valid;
  logic [7:0]  written_context;
  logic [31:0] written_state;

  logic         read_issue;
  logic         load_issue;
  logic [7:0]   read_context;
  logic [1:0]   read_enable;
  logic [1:0]   write_enable;
  logic [127:0] read_data;
  logic [5:0]   next_select;
  logic [5:0]   source_select;
  logic [31:0]  current_state;
  logic [31:0]  updated_state;

  logic [63:0]  write_word;
  logic [63:0]  write_mask;
  logic [6:0]   write_index;
  logic [6:0]   written_index;
  logic [6:0]   shadow_data;
  logic [1:0]   snapshot_delay;

  logic [6:0]  shadow [CONTEXTS];

  // Take a bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= bin_valid && bin_enable && (bin_data[7:0] < 8'(CONTEXTS));
    end
  end

  always_ff @(posedge clk) begin
    take_context <= bin_data[7:0];
    take_value <= bin_data[8];
  end

  // Issue register reads in free read slots, loads once three cycles pass without a bin
  assign read_issue = access_request && !access_write && !take_valid && !modify_read;
  assign load_issue = access_request && access_write && !take_valid && !modify_bin && !write_valid;
  assign read_context = take_valid ? take_context : access_context;

  // Select the macro by the top context bit
  assign read_enable[0] = (take_valid || read_issue) && !read_context[7];
  assign read_enable[1] = (take_valid || read_issue) && read_context[7];
  assign write_enable[0] = write_valid && !write_context[7];
  assign write_enable[1] = write_valid && write_context[7];

  rdoq_regfile_64x64 u_regfile [1:0] (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_context[6:1]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_context[6:1]),
    .write_data    (write_word),
    .write_mask    (write_mask)
  );

  // Advance to the modify stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_bin <= 1'b0;
      modify_read <= 1'b0;
      modify_load <= 1'b0;
    end else begin
      modify_bin <= take_valid;
      modify_read <= read_issue;
      modify_load <= load_issue;
    end
  end

  always_ff @(posedge clk) begin
    modify_context <= read_context;
    modify_value <= take_value;
    source_select <= next_select;
  end

  // Choose the source of the state a cycle ahead: the write behind, the one behind that, or the macro half
  always_comb begin
    logic follows_modify;
    logic follows_write;
    follows_modify = (modify_bin || modify_load) && modify_context == read_context;
    follows_write = write_valid && write_context == read_context && !follows_modify;
    next_select[0] = !follows_modify && !follows_write && read_context[7:0] ==? 8'b0??????0;
    next_select[1] = !follows_modify && !follows_write && read_context[7:0] ==? 8'b0??????1;
    next_select[2] = !follows_modify && !follows_write && read_context[7:0] ==? 8'b1??????0;
    next_select[3] = !follows_modify && !follows_write && read_context[7:0] ==? 8'b1??????1;
    next_select[4] = follows_modify;
    next_select[5] = follows_write;
  end

  // Pick the half, or bypass the two writes that the read missed
  always_comb begin
    current_state = ({32{source_select[0]}} & read_data[31:0])
                  | ({32{source_select[1]}} & read_data[63:32])
                  | ({32{source_select[2]}} & read_data[95:64])
                  | ({32{source_select[3]}} & read_data[127:96])
                  | ({32{source_select[4]}} & write_state)
                  | ({32{source_select[5]}} & written_state);
  end

  // Add with carry-in; the upper half is formed for both carries and picked by the lower half's carry
  function automatic logic [9:0] add_select10(input logic [9:0] a, input logic [9:0] b, input logic carry_in);
    logic [5:0] low;
    logic [4:0] high0;
    logic [4:0] high1;
    low = 6'(({1'b0, a[4:0], 1'b1} + {1'b0, b[4:0], carry_in}) >> 1);
    high0 = a[9:5] + b[9:5];
    high1 = a[9:5] + b[9:5] + 5'd1;
    return {low[5] ? high1 : high0, low[4:0]};
  endfunction

  function automatic logic [13:0] add_select14(input logic [13:0] a, input logic [13:0] b, input logic carry_in);
    logic [7:0] low;
    logic [6:0] high0;
    logic [6:0] high1;
    low = 8'(({1'b0, a[6:0], 1'b1} + {1'b0, b[6:0], carry_in}) >> 1);
    high0 = a[13:7] + b[13:7];
    high1 = a[13:7] + b[13:7] + 7'd1;
    return {low[7] ? high1 : high0, low[6:0]};
  endfunction

  // Update both estimates with one add each
  // A bin of 0 subtracts p >> w, written as ~(p >> w) with a carry-in; a bin of 1 adds
  // (all ones - p) >> w, which is ~(p >> w) within the bits that the shift leaves. The loop through
  // the bypass holds a single carry chain.
  always_comb begin
    logic [9:0]  shifted0;
    logic [13:0] shifted1;
    logic [9:0]  addend0;
    logic [13:0] addend1;
    shifted0 = current_state[9:0] >> current_state[27:24];
    shifted1 = current_state[23:10] >> current_state[31:28];
    addend0 = modify_value ? ~shifted0 & (10'h3ff >> current_state[27:24]) : ~shifted0;
    addend1 = modify_value ? ~shifted1 & (14'h3fff >> current_state[31:28]) : ~shifted1;
    updated_state[9:0] = add_select10(current_state[9:0], addend0, !modify_value);
    updated_state[23:10] = add_select14(current_state[23:10], addend1, !modify_value);
    updated_state[31:24] = current_state[31:24];
  end

  assign access_done = modify_read || load_issue;
  assign access_rdata = current_state;

  // Register the write; a load takes the held register data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      write_valid <= modify_bin || modify_load;
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_context <= modify_context;
    write_state <= modify_load ? access_wdata : updated_state;
    written_context <= write_context;
    written_state <= write_state;
    written_index <= write_index;
  end

  // Write one half of the word
  assign write_word = {write_state, write_state};
  assign write_mask = write_context[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  // Rate index of the written state, entered in the shadow array a cycle later
  assign write_index = 7'(({1'b0, write_state[9:0], 4'b0000} + {1'b0, write_state[23:10]}) >> 8);
  assign shadow_data = rst_n ? written_index : RESET_INDEX;

  // Shadow array, one gated entry per context
  for (genvar x = 0; x < CONTEXTS; x++) begin : g_shadow
    logic entry_enable;
    logic entry_clk;
    assign entry_enable = !rst_n || (written_valid && written_context == 8'(x));
    rdoq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );
    logic [6:0] entry;
    always_ff @(posedge entry_clk) begin
      entry <= shadow_data;
    end
    assign shadow[x] = entry;
  end

  // Copy the shadow at the fourth edge after the open cycle begins, before that edge's write, so that
  // the copy holds exactly the bins taken before the open cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_delay <= 2'b00;
      snapshot_taken <= 1'b0;
    end else begin
      snapshot_delay <= {snapshot_delay[0], snapshot_request};
      snapshot_taken <= snapshot_delay[1];
    end
  end

  logic frozen_clk;

  rdoq_clock_gate u_frozen_gate (
    .clk         (clk),
    .enable      (snapshot_delay[1]),
    .scan_enable (scan_en),
    .gated_clk   (frozen_clk)
  );

  // Keep the snapshot inverted
  // The kit's flops have only a QN output, so an inverted copy needs no inverter between the two arrays.
  for (genvar x = 0; x < CONTEXTS; x++) begin : g_frozen
    logic [6:0] entry_inverted;
    always_ff @(posedge frozen_clk) begin
      entry_inverted <= ~shadow[x];
    end
    assign frozen_indexes[7 * x +: 7] = ~entry_inverted;
  end

endmodule
