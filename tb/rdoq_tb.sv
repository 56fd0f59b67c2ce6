// Halimede RDOQ testbench

module rdoq_tb;

  localparam int LANES = 2;
  localparam int CONTEXTS = 208;
  localparam int BEAT_DEPTH = 1 << 16;
  localparam int HEADER_DEPTH = 1 << 12;
  localparam int LEVEL_DEPTH = 1 << 16;
  localparam int COST_DEPTH = 1 << 12;
  localparam int BIN_DEPTH = 1 << 12;
  localparam int PROGRAM_DEPTH = 1 << 12;
  localparam int PENDING_DEPTH = 1 << 10;
  localparam int CTU_DEPTH = 256;
  localparam int LATENCY_LIMIT = 12;
  localparam int MAX_ERRORS = 10;
  localparam real SKEW = 0.01;

  localparam logic [31:0] ID_VALUE = 32'h5244_5131;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_BLOCKS = 12'h010;
  localparam logic [11:0] REG_CTUS = 12'h020;
  localparam logic [11:0] REG_CONTEXT = 12'h400;

  // rate table kinds of a CTU: a section of the loaded case, or these
  localparam int TABLE_RESET = -1;
  localparam int TABLE_UNKNOWN = -2;

  // ctu_start handling of a queued header
  localparam int CTU_AS_CASE = 0;
  localparam int CTU_SET = 1;
  localparam int CTU_CLEAR = 2;

  // header index of the bench's own no-block header
  localparam int NO_BLOCK = -1;

  // APB outcomes
  localparam int APB_DONE = 0;
  localparam int APB_ABANDONED = 1;
  localparam int APB_TIMEOUT = 2;

  // bin feed modes
  localparam int BINS_IDLE = 0;
  localparam int BINS_CASE = 1;
  localparam int BINS_RANDOM = 2;
  localparam int BINS_LIST = 3;

  // random streams
  localparam int RNG_MAIN = 0;
  localparam int RNG_INPUT = 1;
  localparam int RNG_LEVEL = 1 + LANES;
  localparam int RNG_COST = 1 + 2 * LANES;
  localparam int RNG_BIN = 1 + 3 * LANES;
  localparam int RNG_STREAMS = 2 + 3 * LANES;

  logic                clk;
  logic                clk_early;
  logic                pclk_early;
  logic                rst_n;
  logic                pclk;
  logic                presetn;
  logic [LANES-1:0]    coef_valid;
  logic [LANES-1:0]    coef_ready;
  logic [32*LANES-1:0] coef_data;
  logic [LANES-1:0]    lvl_valid;
  logic [LANES-1:0]    lvl_ready;
  logic [16*LANES-1:0] lvl_data;
  logic [LANES-1:0]    cost_valid;
  logic [LANES-1:0]    cost_ready;
  logic [48*LANES-1:0] cost_data;
  logic                bin_valid;
  logic [9:0]          bin_data;
  logic [11:0]         paddr;
  logic                psel;
  logic                penable;
  logic                pwrite;
  logic [31:0]         pwdata;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;
  logic                test_mode;
  logic                scan_en;
  logic [7:0]          scan_in;
  logic [7:0]          scan_out;

  rdoq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .lvl_valid  (lvl_valid),
    .lvl_ready  (lvl_ready),
    .lvl_data   (lvl_data),
    .cost_valid (cost_valid),
    .cost_ready (cost_ready),
    .cost_data  (cost_data),
    .bin_valid  (bin_valid),
    .bin_data   (bin_data),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real clk_period;
  real pclk_period;
  real clk_toggle_time;
  real pclk_toggle_time;
  int errors;
  bit checks_on;

  // case vectors
  string case_name;
  logic [31:0] info_mem [0:31];
  logic [31:0] beat_mem [0:LANES*BEAT_DEPTH-1];
  logic [31:0] header_mem [0:LANES*HEADER_DEPTH-1];
  logic [15:0] level_mem [0:LANES*LEVEL_DEPTH-1];
  logic [47:0] cost_mem [0:LANES*COST_DEPTH-1];
  logic [31:0] state_mem [0:CONTEXTS-1];
  logic [31:0] final_state_mem [0:CONTEXTS-1];
  logic [11:0] bin_mem [0:BIN_DEPTH-1];
  int case_beats [LANES];
  int case_headers [LANES];
  int case_levels [LANES];
  int case_costs [LANES];
  int case_bins;
  int case_sections;
  bit case_has_states;
  bit case_has_bins;

  // bench view of the context store
  logic [31:0] context_model [0:CONTEXTS-1];
  logic [31:0] loaded_states [0:CONTEXTS-1];
  bit context_known [0:CONTEXTS-1];
  bit bin_enable_model;
  int shadow_table;

  // random streams
  logic [31:0] rng_state [RNG_STREAMS];

  // clock edge counters
  int edge_count;
  int core_release_edges;
  int apb_release_edges;

  // lane programs
  int program_header [0:LANES*PROGRAM_DEPTH-1];
  int program_gap [0:LANES*PROGRAM_DEPTH-1];
  int program_ctu [0:LANES*PROGRAM_DEPTH-1];
  int program_head [LANES];
  int program_tail [LANES];
  int background_first [LANES];
  int background_count [LANES];
  int background_next [LANES];

  // lane drivers
  bit driver_busy [LANES];
  bit driver_hold [LANES];
  int release_at_bins [LANES];
  int driver_header [LANES];
  int driver_beat [LANES];
  int driver_beats [LANES];
  int driver_wait [LANES];
  int driver_ctu [LANES];
  int driver_record [LANES];
  int stall_per_mille [LANES];
  int lvl_ready_per_mille [LANES];
  int cost_ready_per_mille [LANES];
  bit no_stall_check [LANES];

  // blocks in flight, oldest first
  int pending_header [0:LANES*PENDING_DEPTH-1];
  int pending_section [0:LANES*PENDING_DEPTH-1];
  int pending_dc_edge [0:LANES*PENDING_DEPTH-1];
  bit pending_measured [0:LANES*PENDING_DEPTH-1];
  int pending_tail [LANES];
  int level_block [LANES];
  int level_position [LANES];
  int cost_block [LANES];
  bit cost_seen [LANES];

  // lane statistics
  int beats_taken [LANES];
  int coefficients_taken [LANES];
  int blocks_checked [LANES];
  int levels_checked [LANES];
  int costs_checked [LANES];
  int blocks_since_reset [LANES];
  int stall_edges [LANES];
  int levels_due [LANES];
  int levels_given [LANES];
  int first_valid_edge [LANES];
  int last_beat_edge [LANES];
  int first_level_edge [LANES];
  int last_level_edge [LANES];
  int header_edge [LANES];
  int header_beats [LANES];
  int worst_latency;
  int latency_samples;

  // CTU bookkeeping at the ports
  int ctu_newest;
  int ctu_table [CTU_DEPTH];
  int lane_ctu [LANES];
  bit open_pending;
  int open_pending_lane;
  int last_open_edge;
  int last_join_edge;
  int quiet_ctu;
  int quiet_until;
  int shadow_before;
  bit bin_taken_now;

  // bin feed
  int bin_mode;
  int bin_per_mille;
  int bin_next;
  int bins_taken;
  bit bin_from_case;
  logic [10:0] bin_list [0:1023];
  int bin_list_count;

  // input values for the next cycle
  logic [LANES-1:0]    next_coef_valid;
  logic [32*LANES-1:0] next_coef_data;
  logic [LANES-1:0]    next_lvl_ready;
  logic [LANES-1:0]    next_cost_ready;
  logic                next_bin_valid;
  logic [9:0]          next_bin_data;
  bit                  next_bin_from_case;

  // APB master state
  real apb_begin_time;
  real apb_done_time;

  // ------------------------------------------------------------------------
  // helpers

  function automatic logic [31:0] draw(int stream);
    logic [31:0] value;
    value = rng_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    rng_state[stream] = value;
    return value;
  endfunction

  function automatic bit chance(int stream, int per_mille);
    if (per_mille >= 1000) return 1'b1;
    if (per_mille <= 0) return 1'b0;
    return (draw(stream) % 1000) < per_mille;
  endfunction

  function automatic int pick(int stream, int low, int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (%0.3f ns, edge %0d)", message, $realtime, edge_count);
    if (errors >= MAX_ERRORS) begin
      $display("rdoq_tb: stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("rdoq_tb: %s", message);
  endtask

  function automatic logic [31:0] update_context(logic [31:0] state, bit value);
    int p0;
    int p1;
    int w0;
    int w1;
    p0 = int'(state[9:0]);
    p1 = int'(state[23:10]);
    w0 = int'(state[27:24]);
    w1 = int'(state[31:28]);
    p0 = p0 - (p0 >> w0) + ((value ? 1023 : 0) >> w0);
    p1 = p1 - (p1 >> w1) + ((value ? 16383 : 0) >> w1);
    return {state[31:24], p1[13:0], p0[9:0]};
  endfunction

  function automatic int rate_index(logic [31:0] state);
    return (int'(state[9:0]) * 16 + int'(state[23:10])) / 256;
  endfunction

  // A block is named by the lane of its vector files and its header index there, so any lane can send it.
  function automatic int block_id(int source, int header);
    return header < 0 ? header : source * 65536 + header;
  endfunction

  function automatic int header_word(int block, int word);
    if (block < 0) return 0;
    return int'(header_mem[(block / 65536)*HEADER_DEPTH + 4*(block % 65536) + word]);
  endfunction

  function automatic bit header_is_block(int block);
    if (block < 0) return 1'b0;
    return header_mem[(block / 65536)*HEADER_DEPTH + 4*(block % 65536)][31:16] != 16'hFFFF;
  endfunction

  function automatic int header_size(int block);
    if (block < 0) return 0;
    return header_word(block, 1) / 65536;
  endfunction

  function automatic int header_beat_count(int block);
    return header_is_block(block) ? header_size(block) : 3;
  endfunction

  function automatic string header_text(int block);
    logic [15:0] h0;
    string component;
    if (block < 0) return "bench no-block header";
    h0 = 16'(header_word(block, 1));
    if (!header_is_block(block)) return $sformatf("block %0d of lane %0d (no-block header)", block % 65536,
                                                   block / 65536);
    component = "luma";
    if (h0[5:4] == 1) component = "Cb";
    if (h0[5:4] == 2) component = "Cr";
    return $sformatf("block %0d of lane %0d (%0dx%0d %s)", block % 65536, block / 65536, 4 << h0[1:0],
                     4 << h0[3:2], component);
  endfunction

  // The bench's own no-block header has random size, shift and reserved fields, and ctu_start unless cleared.
  function automatic logic [31:0] driver_beat_value(int lane);
    logic [31:0] word;
    if (driver_header[lane] == NO_BLOCK) begin
      word = draw(RNG_INPUT + lane);
      if (driver_beat[lane] == 0) begin
        word[21:20] = 2'b11;
        word[22] = driver_ctu[lane] != CTU_CLEAR;
      end
      return word;
    end
    word = beat_mem[(driver_header[lane] / 65536)*BEAT_DEPTH + header_word(driver_header[lane], 2)
                    + driver_beat[lane]];
    if (driver_beat[lane] == 0 && driver_ctu[lane] == CTU_SET) word[22] = 1'b1;
    if (driver_beat[lane] == 0 && driver_ctu[lane] == CTU_CLEAR) word[22] = 1'b0;
    return word;
  endfunction

  // ------------------------------------------------------------------------
  // clocks

  // The bench samples the ports on an early copy of each clock and drives them just after the edge, because
  // flops on the design's derived clocks would otherwise see inputs that change at the edge itself.
  initial begin
    clk_period = 1.176;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    clk_early = 1'b0;
    clk_toggle_time = 0.0;
    #(0.31);
    forever begin
      #(clk_period / 2.0 - SKEW);
      clk_early = ~clk_early;
      #(SKEW);
      clk = ~clk;
      clk_toggle_time = $realtime;
    end
  end

  // Bulk loads and read-backs of the context states run pclk at 2.5 ns to save time, every other access at 10 ns.
  initial begin
    pclk_period = 10.0;
    pclk = 1'b0;
    pclk_early = 1'b0;
    pclk_toggle_time = 0.0;
    #(3.07);
    forever begin
      #(pclk_period / 2.0 - SKEW);
      pclk_early = ~pclk_early;
      #(SKEW);
      pclk = ~pclk;
      pclk_toggle_time = $realtime;
    end
  end

  // apply the next input values just after the clock edge
  always @(posedge clk) begin
    #(SKEW);
    coef_valid = next_coef_valid;
    coef_data = next_coef_data;
    lvl_ready = next_lvl_ready;
    cost_ready = next_cost_ready;
    bin_valid = next_bin_valid;
    bin_data = next_bin_data;
    bin_from_case = next_bin_from_case;
  end

  // move a reset edge off every clock edge
  task automatic away_from_edges();
    for (int tries = 0; tries < 8; tries++) begin
      if ($realtime - clk_toggle_time < 0.05 || clk_toggle_time + clk_period / 2.0 - $realtime < 0.05
          || $realtime - pclk_toggle_time < 0.05 || pclk_toggle_time + pclk_period / 2.0 - $realtime < 0.05)
        #(0.07);
      else
        break;
    end
  endtask

  task automatic set_rst_n(input bit value);
    away_from_edges();
    rst_n = value;
  endtask

  task automatic set_presetn(input bit value);
    away_from_edges();
    presetn = value;
  endtask

  // ------------------------------------------------------------------------
  // reset views and checks

  always @(posedge clk_early) begin
    if (!rst_n) core_release_edges <= 0;
    else if (core_release_edges < 1000) core_release_edges <= core_release_edges + 1;
  end

  always @(posedge pclk_early) begin
    if (!presetn) apb_release_edges <= 0;
    else if (apb_release_edges < 1000) apb_release_edges <= apb_release_edges + 1;
  end

  // ports gated by a reset fall with it
  always @(negedge rst_n) begin
    #0.005;
    if (checks_on && (coef_ready !== '0 || lvl_valid !== '0 || cost_valid !== '0))
      fail($sformatf("coef_ready %b, lvl_valid %b, cost_valid %b still high after rst_n fell",
                     coef_ready, lvl_valid, cost_valid));
  end

  always @(negedge presetn) begin
    #0.005;
    if (checks_on && pready !== 1'b0) fail("pready still high after presetn fell");
  end

  // no APB completion while the pclk domain is in reset
  always @(posedge pclk_early) begin
    if (checks_on && (!presetn || apb_release_edges < 2) && pready !== 1'b0)
      fail($sformatf("pready high at a pclk edge in reset (presetn %b, edges since release %0d)",
                     presetn, apb_release_edges));
  end

  // ------------------------------------------------------------------------
  // CTU bookkeeping

  function automatic int table_section(int table_kind);
    if (table_kind == TABLE_RESET && !case_has_states) return 0;
    if (table_kind >= 0 && case_has_states && table_kind < case_sections) return table_kind;
    return -1;
  endfunction

  task automatic ctu_event(int lane, int this_edge);
    int others_current;
    if (lane_ctu[lane] != ctu_newest) begin
      lane_ctu[lane] = ctu_newest;
      last_join_edge = this_edge;
      note($sformatf("lane %0d joins CTU %0d at edge %0d", lane, ctu_newest, this_edge));
    end else begin
      others_current = 1;
      for (int other = 0; other < LANES; other++)
        if (other != lane && lane_ctu[other] != ctu_newest) others_current = 0;
      ctu_table[(ctu_newest + 1) % CTU_DEPTH] = shadow_before;
      lane_ctu[lane] = ctu_newest + 1;
      if (others_current && !open_pending) begin
        ctu_newest++;
        // the opening may be held back, so no bin may come near its cut
        if (this_edge < last_open_edge + 40 || this_edge < last_join_edge + 12) begin
          quiet_ctu = ctu_newest;
          quiet_until = this_edge + 60;
          if (bin_taken_now) ctu_table[ctu_newest % CTU_DEPTH] = TABLE_UNKNOWN;
        end
        last_open_edge = this_edge;
        note($sformatf("lane %0d opens CTU %0d at edge %0d, table %0d", lane, ctu_newest, this_edge, shadow_before));
      end else begin
        open_pending = 1'b1;
        open_pending_lane = lane;
        quiet_ctu = ctu_newest + 1;
        quiet_until = 32'h7FFF_FFFF;
        if (bin_taken_now) ctu_table[quiet_ctu % CTU_DEPTH] = TABLE_UNKNOWN;
        note($sformatf("lane %0d opens CTU %0d at edge %0d once every lane has joined CTU %0d, table %0d",
                       lane, ctu_newest + 1, this_edge, ctu_newest, shadow_before));
      end
    end

    // open a waiting CTU once the other lanes have joined
    if (open_pending) begin
      others_current = 1;
      for (int other = 0; other < LANES; other++)
        if (other != open_pending_lane && lane_ctu[other] != ctu_newest) others_current = 0;
      if (others_current) begin
        ctu_newest++;
        open_pending = 1'b0;
        last_open_edge = this_edge;
        quiet_until = this_edge + 60;
        note($sformatf("CTU %0d opens for lane %0d after the last join at edge %0d", ctu_newest,
                       open_pending_lane, this_edge));
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // lanes: drivers, monitors and scoreboards

  always @(posedge clk_early) begin
    int this_edge;
    bit in_reset;
    this_edge = edge_count;
    edge_count <= edge_count + 1;
    in_reset = !rst_n || core_release_edges < 2;

    // clear the bench's view of the sequencer in core reset
    if (!rst_n) begin
      bin_enable_model = 1'b1;
      shadow_table = TABLE_RESET;
      ctu_newest = 0;
      ctu_table[0] = TABLE_RESET;
      open_pending = 1'b0;
      quiet_ctu = 0;
      quiet_until = 0;
      last_open_edge = -1000;
      last_join_edge = -1000;
    end

    // follow the bin feed
    shadow_before = shadow_table;
    bin_taken_now = 1'b0;
    if (bin_valid && rst_n && !in_reset && bin_enable_model) begin
      bin_taken_now = 1'b1;
      if (bin_data[7:0] < CONTEXTS) begin
        context_model[bin_data[7:0]] = update_context(context_model[bin_data[7:0]], bin_data[8]);
        if (!bin_from_case || shadow_table < 0) shadow_table = TABLE_UNKNOWN;
      end
      if (bin_from_case) begin
        bins_taken++;
        if (shadow_table >= 0) shadow_table++;
      end
      if (this_edge < quiet_until && quiet_ctu > 0 && ctu_table[quiet_ctu % CTU_DEPTH] != TABLE_UNKNOWN) begin
        note($sformatf("a bin came while the cut of CTU %0d was open, so its table is unknown", quiet_ctu));
        ctu_table[quiet_ctu % CTU_DEPTH] = TABLE_UNKNOWN;
      end
    end
    next_bin_from_case = 1'b0;
    case (bin_mode)
      BINS_CASE: begin
        if (bin_next < case_bins && chance(RNG_BIN, bin_per_mille)) begin
          next_bin_valid = 1'b1;
          next_bin_data = bin_mem[bin_next][9:0];
          next_bin_from_case = 1'b1;
          bin_next++;
        end else begin
          next_bin_valid = 1'b0;
        end
      end
      BINS_RANDOM: begin
        next_bin_valid = chance(RNG_BIN, bin_per_mille);
        next_bin_data = {1'b0, draw(RNG_BIN) % 2 == 1, 8'(pick(RNG_BIN, 0, CONTEXTS - 1))};
      end
      BINS_LIST: begin
        if (bin_next < bin_list_count) begin
          next_bin_valid = !bin_list[bin_next][10];
          next_bin_data = bin_list[bin_next][9:0];
          bin_next++;
        end else begin
          next_bin_valid = 1'b0;
        end
      end
      default: next_bin_valid = 1'b0;
    endcase

    for (int lane = 0; lane < LANES; lane++) begin
      bit coef_take;
      bit lvl_take;
      bit cost_take;
      int record;
      int header;
      int section;
      int expected_index;
      logic [15:0] level_got;
      logic [15:0] level_expected;
      logic [47:0] cost_got;
      logic [47:0] cost_expected;

      coef_take = coef_valid[lane] && coef_ready[lane];
      lvl_take = lvl_valid[lane] && lvl_ready[lane];
      cost_take = cost_valid[lane] && cost_ready[lane];

      // check that no transfer happens in core reset
      if (checks_on && in_reset && (coef_take || lvl_take || cost_take))
        fail($sformatf("lane %0d transfer in reset: coef %b, lvl %b, cost %b", lane, coef_take, lvl_take,
                       cost_take));

      // drop every block of the lane in core reset
      if (!rst_n) begin
        level_block[lane] = pending_tail[lane];
        level_position[lane] = 0;
        cost_block[lane] = pending_tail[lane];
        cost_seen[lane] = 1'b0;
        blocks_since_reset[lane] = 0;
        if (driver_busy[lane] && driver_beat[lane] != 0) driver_busy[lane] = 1'b0;
        lane_ctu[lane] = 0;
      end

      if (checks_on && !in_reset) begin

        // cost latency, with no older cost waiting
        if (cost_valid[lane] && !cost_seen[lane] && cost_block[lane] != pending_tail[lane]) begin
          record = lane*PENDING_DEPTH + cost_block[lane] % PENDING_DEPTH;
          cost_seen[lane] = 1'b1;
          if (pending_dc_edge[record] < 0) begin
            fail($sformatf("lane %0d: cost of %s offered before its DC beat was taken", lane,
                           header_text(pending_header[record])));
          end else if (pending_measured[record]) begin
            latency_samples++;
            if (this_edge - 1 - pending_dc_edge[record] > worst_latency)
              worst_latency = this_edge - 1 - pending_dc_edge[record];
            if (this_edge - 1 - pending_dc_edge[record] > LATENCY_LIMIT)
              fail($sformatf("lane %0d: cost of %s rose %0d cycles after its DC beat", lane,
                             header_text(pending_header[record]), this_edge - 1 - pending_dc_edge[record]));
          end
        end

        // costs
        if (cost_take) begin
          cost_got = cost_data[48*lane +: 48];
          if (cost_block[lane] == pending_tail[lane]) begin
            fail($sformatf("lane %0d: cost %012h with no block outstanding", lane, cost_got));
          end else begin
            record = lane*PENDING_DEPTH + cost_block[lane] % PENDING_DEPTH;
            header = pending_header[record];
            section = pending_section[record];
            expected_index = section*case_costs[header / 65536] + header_word(header, 0) / 65536;
            cost_expected = cost_mem[(header / 65536)*COST_DEPTH + expected_index];
            if (cost_got !== cost_expected)
              fail($sformatf("case %s lane %0d %s section %0d: cost %012h, expected %012h", case_name, lane,
                             header_text(header), section, cost_got, cost_expected));
            costs_checked[lane]++;
            blocks_since_reset[lane]++;
            cost_block[lane]++;
            cost_seen[lane] = 1'b0;
          end
        end

        // count cycles in which a traced block owes levels and the port is ready
        if (lvl_ready[lane] && level_block[lane] != pending_tail[lane]) begin
          record = lane*PENDING_DEPTH + level_block[lane] % PENDING_DEPTH;
          if (pending_dc_edge[record] >= 0 && this_edge > pending_dc_edge[record] + LATENCY_LIMIT) begin
            levels_due[lane]++;
            if (lvl_valid[lane]) levels_given[lane]++;
          end
        end

        // levels
        if (lvl_take) begin
          level_got = lvl_data[16*lane +: 16];
          if (first_level_edge[lane] < 0) first_level_edge[lane] = this_edge;
          last_level_edge[lane] = this_edge;
          if (level_block[lane] == pending_tail[lane]) begin
            fail($sformatf("lane %0d: level %0d with no block outstanding", lane, $signed(level_got)));
          end else begin
            record = lane*PENDING_DEPTH + level_block[lane] % PENDING_DEPTH;
            header = pending_header[record];
            section = pending_section[record];
            if (pending_dc_edge[record] < 0)
              fail($sformatf("lane %0d: level of %s before its DC beat was taken", lane, header_text(header)));
            expected_index = section*case_levels[header / 65536] + header_word(header, 3) + level_position[lane];
            level_expected = level_mem[(header / 65536)*LEVEL_DEPTH + expected_index];
            if (level_got !== level_expected)
              fail($sformatf("case %s lane %0d %s section %0d position %0d: level %0d, expected %0d", case_name,
                             lane, header_text(header), section, level_position[lane], $signed(level_got),
                             $signed(level_expected)));
            levels_checked[lane]++;
            level_position[lane]++;
            if (level_position[lane] == header_size(header)) begin
              level_position[lane] = 0;
              level_block[lane]++;
              blocks_checked[lane]++;
            end
          end
        end

        // input stalls
        if (coef_valid[lane] && !coef_ready[lane]) begin
          stall_edges[lane]++;
          if (no_stall_check[lane])
            fail($sformatf("lane %0d: input stall at beat %0d of %s", lane, driver_beat[lane],
                           header_text(driver_header[lane])));
        end
        if (coef_valid[lane] && first_valid_edge[lane] < 0) first_valid_edge[lane] = this_edge;
      end

      // take beats
      if (coef_take && driver_busy[lane]) begin
        header = driver_header[lane];
        beats_taken[lane]++;
        last_beat_edge[lane] = this_edge;
        if (driver_beat[lane] == 0) begin
          header_edge[lane] = this_edge;
          header_beats[lane] = 0;
          if (coef_data[32*lane + 22]) ctu_event(lane, this_edge);
          if (header_is_block(header)) begin
            section = table_section(ctu_table[lane_ctu[lane] % CTU_DEPTH]);
            if (section < 0)
              fail($sformatf("bench: case %s lane %0d %s sent on CTU %0d, whose table %0d has no vectors",
                             case_name, lane, header_text(header), lane_ctu[lane],
                             ctu_table[lane_ctu[lane] % CTU_DEPTH]));
            record = lane*PENDING_DEPTH + pending_tail[lane] % PENDING_DEPTH;
            pending_header[record] = header;
            pending_section[record] = section < 0 ? 0 : section;
            pending_dc_edge[record] = -1;
            pending_measured[record] = 1'b0;
            driver_record[lane] = pending_tail[lane];
            pending_tail[lane]++;
          end
        end
        header_beats[lane]++;
        if (header_is_block(header)) begin
          coefficients_taken[lane]++;
          record = lane*PENDING_DEPTH + driver_record[lane] % PENDING_DEPTH;

          // a third beat means the first left the skid buffer under the cost credit
          if (driver_beat[lane] == 2 && driver_record[lane] - cost_block[lane] > 1)
            fail($sformatf("lane %0d: %s passed the skid buffer with %0d older costs outstanding", lane,
                           header_text(header), driver_record[lane] - cost_block[lane]));
          if (driver_beat[lane] == driver_beats[lane] - 1) begin
            pending_dc_edge[record] = this_edge;
            pending_measured[record] = cost_block[lane] == driver_record[lane];
          end
        end
        driver_beat[lane]++;
        if (driver_beat[lane] == driver_beats[lane]) driver_busy[lane] = 1'b0;
      end

      // offer the next beat
      if (!(coef_valid[lane] && !coef_take && rst_n)) begin
        if (!driver_busy[lane] && !driver_hold[lane] && program_head[lane] == program_tail[lane]
            && background_count[lane] > 0) begin
          program_header[lane*PROGRAM_DEPTH + program_tail[lane] % PROGRAM_DEPTH] =
            block_id(lane, background_first[lane] + background_next[lane]);
          program_gap[lane*PROGRAM_DEPTH + program_tail[lane] % PROGRAM_DEPTH] = 0;
          program_ctu[lane*PROGRAM_DEPTH + program_tail[lane] % PROGRAM_DEPTH] = CTU_CLEAR;
          program_tail[lane]++;
          background_next[lane] = (background_next[lane] + 1) % background_count[lane];
        end
        if (driver_hold[lane] && release_at_bins[lane] >= 0 && bins_taken == release_at_bins[lane]) begin
          driver_hold[lane] = 1'b0;
          release_at_bins[lane] = -1;
        end
        if (!driver_busy[lane] && !driver_hold[lane] && program_head[lane] != program_tail[lane]) begin
          driver_busy[lane] = 1'b1;
          driver_header[lane] = program_header[lane*PROGRAM_DEPTH + program_head[lane] % PROGRAM_DEPTH];
          driver_wait[lane] = program_gap[lane*PROGRAM_DEPTH + program_head[lane] % PROGRAM_DEPTH];
          driver_ctu[lane] = program_ctu[lane*PROGRAM_DEPTH + program_head[lane] % PROGRAM_DEPTH];
          driver_beat[lane] = 0;
          driver_beats[lane] = header_beat_count(driver_header[lane]);
          program_head[lane]++;
        end
        if (driver_busy[lane] && driver_wait[lane] > 0) begin
          driver_wait[lane]--;
          next_coef_valid[lane] = 1'b0;
        end else if (driver_busy[lane] && !chance(RNG_INPUT + lane, stall_per_mille[lane])) begin
          next_coef_valid[lane] = 1'b1;
          next_coef_data[32*lane +: 32] = driver_beat_value(lane);
        end else begin
          next_coef_valid[lane] = 1'b0;
          next_coef_data[32*lane +: 32] = draw(RNG_INPUT + lane);
        end
      end

      // drive output backpressure
      next_lvl_ready[lane] = chance(RNG_LEVEL + lane, lvl_ready_per_mille[lane]);
      next_cost_ready[lane] = chance(RNG_COST + lane, cost_ready_per_mille[lane]);
    end
  end

  // ------------------------------------------------------------------------
  // case loading

  task automatic load_case(input string name);
    string prefix;
    prefix = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < 32; i++) info_mem[i] = '0;
    $readmemh({prefix, ".info.hex"}, info_mem);
    if (info_mem[0] != LANES) fail($sformatf("case %s is for %0d lanes", name, info_mem[0]));
    case_has_states = info_mem[1][0];
    case_has_bins = info_mem[1][1];
    case_bins = int'(info_mem[2]);
    case_sections = int'(info_mem[3]);
    for (int lane = 0; lane < LANES; lane++) begin
      string lane_prefix;
      lane_prefix = $sformatf("%s.lane%0d", prefix, lane);
      case_beats[lane] = int'(info_mem[4 + 4*lane]);
      case_headers[lane] = int'(info_mem[5 + 4*lane]);
      case_levels[lane] = int'(info_mem[6 + 4*lane]);
      case_costs[lane] = int'(info_mem[7 + 4*lane]);
      if (case_beats[lane] > BEAT_DEPTH || 4*case_headers[lane] > HEADER_DEPTH
          || case_sections*case_levels[lane] > LEVEL_DEPTH || case_sections*case_costs[lane] > COST_DEPTH)
        fail($sformatf("case %s lane %0d does not fit the bench memories", name, lane));
      $readmemh({lane_prefix, ".beats.hex"}, beat_mem, lane*BEAT_DEPTH);
      $readmemh({lane_prefix, ".blocks.hex"}, header_mem, lane*HEADER_DEPTH);
      $readmemh({lane_prefix, ".levels.hex"}, level_mem, lane*LEVEL_DEPTH);
      $readmemh({lane_prefix, ".costs.hex"}, cost_mem, lane*COST_DEPTH);
    end
    if (case_has_states) $readmemh({prefix, ".states.hex"}, state_mem);
    if (case_has_bins) begin
      $readmemh({prefix, ".bins.hex"}, bin_mem);
      $readmemh({prefix, ".final_states.hex"}, final_state_mem);
    end
    note($sformatf("case %s: %0d+%0d headers, %0d section(s), %0d bins", name, case_headers[0], case_headers[1],
                   case_sections, case_bins));
  endtask

  // ------------------------------------------------------------------------
  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int outcome);
    int waits;

    // begin just after a pclk edge or between edges, never on one
    #(SKEW);
    if (pclk_toggle_time + pclk_period / 2.0 - $realtime < 3.0 * SKEW) #(4.0 * SKEW);
    apb_begin_time = $realtime;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk_early);
    #(2.0 * SKEW);
    penable = 1'b1;
    read_data = '0;
    error = 1'b0;
    outcome = APB_TIMEOUT;
    waits = 0;
    forever begin
      @(posedge pclk_early);
      if (!presetn) begin
        outcome = APB_ABANDONED;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        outcome = APB_DONE;
        break;
      end
      waits++;
      if (waits > 4000) break;
    end
    apb_done_time = $realtime + SKEW;
    #(2.0 * SKEW);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    int outcome;
    apb_access(1'b1, address, data, read_data, error, outcome);
    if (outcome != APB_DONE)
      fail($sformatf("APB write of %03h did not complete (outcome %0d)", address, outcome));
    else if (error != expect_error)
      fail($sformatf("APB write of %03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data,
                          input bit expect_error = 1'b0);
    bit error;
    int outcome;
    apb_access(1'b0, address, 32'h0, read_data, error, outcome);
    if (outcome != APB_DONE)
      fail($sformatf("APB read of %03h did not complete (outcome %0d)", address, outcome));
    else if (error != expect_error)
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  task automatic write_context(input int context_index, input logic [31:0] state);
    apb_write(REG_CONTEXT + 12'(4*context_index), state);
    context_model[context_index] = state;
    context_known[context_index] = 1'b1;
    shadow_table = TABLE_UNKNOWN;
  endtask

  task automatic fast_pclk(input bit fast);
    @(posedge pclk);
    pclk_period = fast ? 2.5 : 10.0;
  endtask

  task automatic load_states();
    note($sformatf("loading %0d context states of case %s through APB", CONTEXTS, case_name));
    shadow_table = TABLE_UNKNOWN;
    fast_pclk(1'b1);
    for (int x = 0; x < CONTEXTS; x++) begin
      write_context(x, state_mem[x]);
      loaded_states[x] = state_mem[x];
    end
    fast_pclk(1'b0);
    shadow_table = 0;
    bins_taken = 0;
    note("context states loaded");
  endtask

  // load only the contexts whose states differ from the loaded ones
  // Right after a core reset the shadow array holds rate index 64 everywhere, so a context whose state has that
  // rate index gives the case's table unloaded. Its macro word stays unknown, which no block reads.
  task automatic ensure_states();
    int changed;
    bit after_reset;
    after_reset = shadow_table == TABLE_RESET;
    if (shadow_table != 0 && !after_reset) begin
      load_states();
      return;
    end
    changed = 0;
    fast_pclk(1'b1);
    for (int x = 0; x < CONTEXTS; x++) begin
      if (loaded_states[x] === state_mem[x]) continue;
      if (after_reset && rate_index(state_mem[x]) == 64) continue;
      write_context(x, state_mem[x]);
      loaded_states[x] = state_mem[x];
      changed++;
    end
    fast_pclk(1'b0);
    shadow_table = 0;
    bins_taken = 0;
    if (changed > 0) note($sformatf("%0d context states of case %s loaded", changed, case_name));
  endtask

  task automatic check_contexts(input string what, input bit fast = 1'b0);
    logic [31:0] value;
    int wrong;
    int checked;
    wrong = 0;
    checked = 0;
    if (fast) fast_pclk(1'b1);
    for (int x = 0; x < CONTEXTS; x++) begin
      if (!context_known[x]) continue;
      apb_read(REG_CONTEXT + 12'(4*x), value);
      checked++;
      if (value !== context_model[x]) begin
        wrong++;
        fail($sformatf("%s: context %0d reads %08h, expected %08h", what, x, value, context_model[x]));
      end
    end
    if (fast) fast_pclk(1'b0);
    note($sformatf("%s: %0d contexts read back, %0d wrong", what, checked, wrong));
  endtask

  // ------------------------------------------------------------------------
  // sequencing helpers

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic queue_header(input int lane, input int header, input int gap = 0, input int ctu = CTU_AS_CASE,
                              input int source = -1);
    int slot;
    slot = lane*PROGRAM_DEPTH + program_tail[lane] % PROGRAM_DEPTH;
    program_header[slot] = block_id(source < 0 ? lane : source, header);
    program_gap[slot] = gap;
    program_ctu[slot] = ctu;
    program_tail[lane]++;
  endtask

  task automatic queue_all(input int lane, input int max_gap = 0, input int gap_per_mille = 0);
    for (int header = 0; header < case_headers[lane]; header++)
      queue_header(lane, header, chance(RNG_MAIN, gap_per_mille) ? pick(RNG_MAIN, 1, max_gap) : 0);
  endtask

  function automatic bit lane_idle(int lane);
    return program_head[lane] == program_tail[lane] && !driver_busy[lane] && !coef_valid[lane]
           && level_block[lane] == pending_tail[lane] && cost_block[lane] == pending_tail[lane];
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) if (!lane_idle(lane)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(input string what, input int limit = 200000);
    int cycles;
    cycles = 0;
    while (!lanes_idle()) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) begin
        for (int lane = 0; lane < LANES; lane++)
          fail($sformatf({"%s: lane %0d stuck: %0d headers queued, driver at beat %0d of %s, ",
                          "%0d levels and %0d costs of %0d blocks missing"}, what, lane,
                         program_tail[lane] - program_head[lane],
                         driver_beat[lane], header_text(driver_header[lane]),
                         pending_tail[lane] - level_block[lane], pending_tail[lane] - cost_block[lane],
                         pending_tail[lane]));
        return;
      end
    end

    // wait a little, so that an extra output shows
    wait_clk(40);
    note($sformatf("%s: done at edge %0d; blocks checked %0d/%0d, levels %0d/%0d, costs %0d/%0d, stalls %0d/%0d",
                   what, edge_count, blocks_checked[0], blocks_checked[1], levels_checked[0], levels_checked[1],
                   costs_checked[0], costs_checked[1], stall_edges[0], stall_edges[1]));
  endtask

  // With every output ready a traced block's levels leave at one a cycle, whatever the traceback's gaps.
  task automatic check_level_rate(input string what);
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("%s: lane %0d gave a level in %0d of %0d cycles in which one was owed and ready", what, lane,
                     levels_given[lane], levels_due[lane]));
      if (levels_due[lane] == 0 || 1000 * levels_given[lane] < 990 * levels_due[lane])
        fail($sformatf("%s: lane %0d gave levels in fewer than 990 of 1,000 owed cycles", what, lane));
    end
  endtask

  task automatic traffic(input int stall0, input int stall1, input int level0, input int level1, input int cost0,
                         input int cost1);
    stall_per_mille[0] = stall0;
    stall_per_mille[1] = stall1;
    lvl_ready_per_mille[0] = level0;
    lvl_ready_per_mille[1] = level1;
    cost_ready_per_mille[0] = cost0;
    cost_ready_per_mille[1] = cost1;
  endtask

  task automatic flush_programs();
    for (int lane = 0; lane < LANES; lane++) begin
      program_head[lane] = program_tail[lane];
      background_count[lane] = 0;
    end
  endtask

  task automatic clear_statistics();
    for (int lane = 0; lane < LANES; lane++) begin
      first_valid_edge[lane] = -1;
      last_beat_edge[lane] = -1;
      first_level_edge[lane] = -1;
      last_level_edge[lane] = -1;
      beats_taken[lane] = 0;
      coefficients_taken[lane] = 0;
      stall_edges[lane] = 0;
      levels_due[lane] = 0;
      levels_given[lane] = 0;
    end
  endtask

  // both resets from any state
  task automatic reset_all(input int core_cycles = 8);
    set_rst_n(1'b0);
    set_presetn(1'b0);
    flush_programs();
    wait_clk(core_cycles);
    wait_pclk(2);
    #(0.23);
    set_rst_n(1'b1);
    set_presetn(1'b1);
    after_core_reset();
    wait_pclk(3);
    checks_on = 1'b1;
  endtask

  task automatic after_core_reset();
    for (int x = 0; x < CONTEXTS; x++) loaded_states[x] = 'x;
  endtask

  function automatic logic [31:0] expected_status();
    logic [31:0] status;
    status = '0;
    for (int lane = 0; lane < LANES; lane++) status[16 + lane] = lane_ctu[lane] % 2;
    status[24] = ctu_newest % 2;
    for (int lane = 0; lane < LANES; lane++) if (lane_ctu[lane] != ctu_newest) status[9] = 1'b1;
    return status;
  endfunction

  // ------------------------------------------------------------------------
  // workload: 4:2:0 mix at the product's CTU rate, both lanes, every output ready

  task automatic test_workload();
    int window;
    int rate;
    load_case("workload");
    load_states();
    traffic(0, 0, 1000, 1000, 1000, 1000);
    clear_statistics();
    for (int lane = 0; lane < LANES; lane++) queue_all(lane);
    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    note("workload: streaming both lanes");

    // send bins for power once the last CTU is open everywhere
    wait (ctu_newest == 2 && lane_ctu[0] == 2 && lane_ctu[1] == 2);
    wait_clk(100);
    note($sformatf("workload: second CTU open on both lanes at edge %0d, bins start", edge_count));
    bin_per_mille = 400;
    bin_mode = BINS_RANDOM;
    wait (program_head[0] == program_tail[0] && program_head[1] == program_tail[1]);
    bin_mode = BINS_IDLE;
    wait_idle("workload");
    $display("FIGURE traffic_end_ns %0d", int'($realtime));

    window = last_beat_edge[0] - first_valid_edge[0] + 1;
    rate = 1000 * coefficients_taken[0] / window;
    note($sformatf({"workload: lane 0 took %0d coefficients in %0d cycles from its first valid (%0d stalls); ",
                    "lane 1 %0d in %0d"}, coefficients_taken[0], window, stall_edges[0], coefficients_taken[1],
                   last_beat_edge[1] - first_valid_edge[1] + 1));
    check_level_rate("workload");
    note($sformatf("workload: worst cost latency %0d cycles over %0d blocks", worst_latency, latency_samples));
    $display("FIGURE coef_per_kcycle %0d", rate);
    $display("FIGURE cost_latency_cycles %0d", worst_latency);
    if (rate < 995) fail($sformatf("lane 0 throughput %0d coefficients per 1,000 cycles, below 995", rate));
    if (coefficients_taken[0] != case_beats[0]) fail("workload: lane 0 beat count differs from the case");

    // check that the bins of the last CTU reached the context store
    fast_pclk(1'b1);
    for (int x = 0; x < CONTEXTS; x += 13) begin
      apb_check(REG_CONTEXT + 12'(4*x), context_model[x], $sformatf("context %0d after workload bins", x));
    end
    fast_pclk(1'b0);
  endtask

  // ------------------------------------------------------------------------
  // random traffic: stalls, backpressure per lane, one lane idle for long

  // the lane's headers before its second ctu_start header
  function automatic int first_ctu_headers(int lane);
    int starts;
    starts = 0;
    for (int header = 0; header < case_headers[lane]; header++) begin
      if (header_mem[lane*HEADER_DEPTH + 4*header + 1][6]) starts++;
      if (starts == 2) return header;
    end
    return case_headers[lane];
  endfunction

  task automatic run_random_case(input string name, input int idle_lane, input bit first_ctu);
    int idle_at;
    int count;
    load_case(name);
    ensure_states();
    for (int lane = 0; lane < LANES; lane++) begin
      count = first_ctu ? first_ctu_headers(lane) : case_headers[lane];
      idle_at = count / 2;
      for (int header = 0; header < count; header++) begin
        int gap;
        gap = chance(RNG_MAIN, 150) ? pick(RNG_MAIN, 1, 30) : 0;
        if (lane == idle_lane && header == 0) gap = 500;
        if (lane == idle_lane && header == idle_at) gap = 900;
        queue_header(lane, header, gap);
      end
      note($sformatf("random traffic: lane %0d sends %0d headers of case %s", lane, count, name));
    end
    wait_idle($sformatf("random traffic, case %s", name), 400000);
  endtask

  // odd seeds run the first CTU of the random case with one lane idle for long, even seeds the large case
  task automatic test_random();
    int idle_lane;
    idle_lane = seed % 2 == 1 ? 1 : 0;
    traffic(pick(RNG_MAIN, 0, 400), pick(RNG_MAIN, 0, 400), pick(RNG_MAIN, 300, 1000), pick(RNG_MAIN, 300, 1000),
            pick(RNG_MAIN, 100, 1000), pick(RNG_MAIN, 100, 1000));
    note($sformatf("random: stalls %0d/%0d, lvl_ready %0d/%0d, cost_ready %0d/%0d per mille", stall_per_mille[0],
                   stall_per_mille[1], lvl_ready_per_mille[0], lvl_ready_per_mille[1], cost_ready_per_mille[0],
                   cost_ready_per_mille[1]));
    if (seed % 2 == 1) note($sformatf("random: lane %0d idles for 500 cycles at the start and 900 in the middle", idle_lane));
    if (seed % 2 == 0) run_random_case("large", -1, 1'b0);
    else run_random_case("random", idle_lane, 1'b1);
  endtask

  // ------------------------------------------------------------------------
  // bank ring sequences and back-to-back 4x4 blocks, asserting no input stall

  task automatic test_sequences();
    load_case("sequences");
    traffic(0, 0, 1000, 1000, 1000, 1000);
    clear_statistics();
    for (int lane = 0; lane < LANES; lane++) begin
      driver_hold[lane] = 1'b1;
      queue_all(lane);
      no_stall_check[lane] = 1'b1;
    end
    note("sequences: lane 0 32x32-4x4-32x32 then 24 back-to-back 4x4; lane 1 32x32-16x16-16x16-32x32 and 32x32 only");
    for (int lane = 0; lane < LANES; lane++) driver_hold[lane] = 1'b0;
    wait_idle("sequences");
    check_level_rate("sequences");
    for (int lane = 0; lane < LANES; lane++) begin
      no_stall_check[lane] = 1'b0;
      note($sformatf("sequences: lane %0d took %0d beats in %0d cycles, %0d stalls", lane, beats_taken[lane],
                     last_beat_edge[lane] - first_valid_edge[lane] + 1, stall_edges[lane]));
      if (last_beat_edge[lane] - first_valid_edge[lane] + 1 != beats_taken[lane])
        fail($sformatf("sequences: lane %0d left gaps between beats", lane));
    end
  endtask

  // ------------------------------------------------------------------------
  // directed blocks: chroma last positions on a 32 axis, all zero, near zero, greater-than class, skip, last
  // level 1, last positions

  // spread the blocks of both lanes' files over the lanes by beat count, each lane opening with a CTU start
  task automatic queue_balanced();
    int load [LANES];
    int target;
    int most;
    for (int lane = 0; lane < LANES; lane++) load[lane] = 0;
    most = 0;
    for (int lane = 0; lane < LANES; lane++) if (case_headers[lane] > most) most = case_headers[lane];
    for (int header = 0; header < most; header++) begin
      for (int source = 0; source < LANES; source++) begin
        if (header >= case_headers[source]) continue;
        target = 0;
        for (int lane = 1; lane < LANES; lane++) if (load[lane] < load[target]) target = lane;
        queue_header(target, header, 0, load[target] == 0 ? CTU_SET : CTU_CLEAR, source);
        load[target] += header_beat_count(block_id(source, header));
      end
    end
    note($sformatf("case %s spread over the lanes: %0d and %0d beats", case_name, load[0], load[1]));
  endtask

  task automatic test_directed();
    string names [7];
    string only;
    names = '{"last_chroma_x4", "zero", "gt_class", "skip", "last_one", "last_pos", "last_chroma"};
    if (!$value$plusargs("case=%s", only)) only = "";
    traffic(0, 0, 1000, 1000, 1000, 1000);
    foreach (names[i]) begin
      if (only != "" && only != names[i]) continue;
      load_case(names[i]);
      ensure_states();
      queue_balanced();
      wait_idle($sformatf("directed, case %s", names[i]));
    end
  endtask

  // ------------------------------------------------------------------------
  // cost queue credit with cost_ready low

  task automatic hold_costs_and_check(input int lane, input int first, input int count, input int settle,
                                      input string what);
    int started;
    int stalls;
    int checked;
    cost_ready_per_mille[lane] = 0;
    started = pending_tail[lane];
    stalls = stall_edges[lane];
    checked = blocks_checked[lane];
    for (int header = first; header < first + count; header++) queue_header(lane, header);
    wait_clk(settle);
    note($sformatf("%s: %0d blocks entered, %0d beats of the next taken, %0d stall cycles, %0d costs out", what,
                   pending_tail[lane] - started, driver_busy[lane] ? driver_beat[lane] : 0,
                   stall_edges[lane] - stalls, costs_checked[lane]));
    if (pending_tail[lane] - started > 3 || (pending_tail[lane] - started == 3 && driver_beat[lane] > 2))
      fail($sformatf("%s: a third block went past the skid buffer with no cost taken", what));
    if (pending_tail[lane] - started < 3 || stall_edges[lane] == stalls)
      fail($sformatf("%s: the input did not stall on the third block", what));
    if (blocks_checked[lane] - checked != 2)
      fail($sformatf("%s: %0d blocks gave all their levels, expected 2", what, blocks_checked[lane] - checked));
    apb_check(REG_BLOCKS + 12'(4*lane), 32'(pending_tail[lane] - 1), $sformatf("%s: BLOCKS of lane %0d", what, lane));
    apb_check(REG_STATUS, 32'(1 << lane), $sformatf("%s: STATUS lane busy", what), 32'(1 << lane));
    cost_ready_per_mille[lane] = 1000;
    wait_idle(what);
  endtask

  task automatic test_credit();
    load_case("sequences");
    traffic(0, 0, 1000, 1000, 1000, 1000);

    // hold lane 0's costs while lane 1 keeps running
    queue_header(1, 1, 50);
    queue_header(1, 2, 50);
    hold_costs_and_check(0, 3, 3, 150, "credit, three 4x4 with cost_ready low");

    // let costs trickle out while blocks arrive back to back
    traffic(0, 100, 1000, 800, 50, 300);
    for (int header = 3; header < 10; header++) queue_header(0, header);
    queue_header(0, 27);
    queue_header(1, 1);
    queue_header(1, 2);
    wait_idle("credit, costs trickling", 400000);

    // hold levels back until the bank ring fills and the input stalls, then lose none
    traffic(0, 0, 0, 1000, 1000, 1000);
    queue_header(0, 0);
    queue_header(0, 2);
    for (int header = 3; header < 7; header++) queue_header(0, header);
    wait_clk(2300);
    note($sformatf("credit, lvl_ready low: lane 0 took %0d beats, %0d stall cycles", beats_taken[0],
                   stall_edges[0]));
    if (coef_ready[0]) fail("credit, lvl_ready low: lane 0 still takes beats with the bank ring full");
    traffic(0, 0, 1000, 1000, 1000, 1000);
    wait_idle("credit, lvl_ready low then high", 400000);
  endtask

  // ------------------------------------------------------------------------
  // CTU starts with bins to every context

  task automatic wait_bins(input int count);
    int target;
    target = bins_taken + count;
    while (bins_taken < target && bin_next < case_bins) @(posedge clk);
  endtask

  task automatic release_lanes();
    for (int lane = 0; lane < LANES; lane++) driver_hold[lane] = 1'b0;
  endtask

  task automatic hold_lanes();
    for (int lane = 0; lane < LANES; lane++) driver_hold[lane] = 1'b1;
  endtask

  // Release the held lanes so that their opening headers are taken at the edge after the cut'th bin, with a
  // bin at that edge too, and check the cut that the bench saw. A lead of N beats sends a block of N beats
  // back to back ahead of the header. The bins go on with random gaps.
  task automatic open_at(input bit [LANES-1:0] lanes, input int cut, input int lead = 0);
    int first_header [LANES];
    int opened;
    if (bins_taken >= cut - lead)
      fail($sformatf("bench: %0d bins already taken before the cut at %0d", bins_taken, cut));
    opened = ctu_newest;
    for (int lane = 0; lane < LANES; lane++) begin
      first_header[lane] = header_edge[lane];
      if (lanes[lane]) release_at_bins[lane] = cut - lead;
    end
    bin_per_mille = 1000;
    bin_mode = BINS_CASE;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) wait (release_at_bins[lane] < 0 && header_edge[lane] != first_header[lane]);
    wait (ctu_newest != opened);
    bin_per_mille = 500;
    wait_clk(2);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane] && ctu_table[lane_ctu[lane] % CTU_DEPTH] != cut)
        fail($sformatf("bench: lane %0d's header met table %0d, meant %0d", lane,
                       ctu_table[lane_ctu[lane] % CTU_DEPTH], cut));
  endtask

  task automatic test_ctu();
    int stalls_before;
    logic [31:0] value;
    load_case("ctu_bins");
    load_states();
    traffic(0, 0, 1000, 1000, 1000, 1000);
    bin_next = 0;
    bins_taken = 0;
    wait_clk(20);

    // The cuts sit where both the bin before and the bin after them change the blocks' results, so that a
    // cut one bin early or late shows.

    // open a CTU on both lanes in one cycle among bins to every context
    hold_lanes();
    queue_header(0, 0);
    queue_header(0, 1);
    queue_header(0, 2);
    queue_header(1, 0);
    for (int header = 1; header < 4; header++) queue_header(1, header);
    open_at(2'b11, 43);
    note($sformatf("ctu: lane headers taken at edges %0d and %0d", header_edge[0], header_edge[1]));
    if (header_edge[0] != header_edge[1]) fail("bench: the two opening headers were not taken in one cycle");
    wait_bins(20);
    bin_mode = BINS_IDLE;
    wait_idle("ctu, two lanes open in one cycle");

    // open on lane 0 right behind a block of the old table, and let lane 1 keep its copy for a while
    hold_lanes();
    queue_header(0, 2, 0, CTU_CLEAR);
    queue_header(0, 0);
    queue_header(0, 1);
    queue_header(0, 2);
    queue_header(1, 1, 0, CTU_CLEAR);
    queue_header(1, 2, 0, CTU_CLEAR);
    queue_header(1, 3, 0, CTU_CLEAR);
    open_at(2'b01, 103, header_beat_count(block_id(0, 2)));
    wait_bins(20);
    bin_mode = BINS_IDLE;
    driver_hold[1] = 1'b0;
    wait_clk(150);
    apb_check(REG_STATUS, expected_status(), "ctu: STATUS with lane 1 not joined", 32'h0103_0200);
    apb_check(REG_CTUS, 32'(ctu_newest), "ctu: CTUS");
    queue_header(1, 0);
    for (int header = 1; header < 4; header++) queue_header(1, header);
    wait_idle("ctu, lane 1 joins late");
    apb_check(REG_STATUS, expected_status(), "ctu: STATUS with every lane joined", 32'h0103_0300);

    // bring lane 0 to its next CTU start before lane 1 switched, with the bins idle over the wait
    hold_lanes();
    queue_header(0, 0);
    queue_header(0, 1);
    open_at(2'b01, 155);
    wait_bins(20);
    bin_mode = BINS_IDLE;
    wait (program_head[0] == program_tail[0] && header_beats[0] >= 3);
    wait_clk(40);
    stalls_before = stall_edges[0];
    driver_hold[1] = 1'b0;
    queue_header(0, 0);
    queue_header(0, 2);
    queue_header(1, 1, 0, CTU_CLEAR);
    queue_header(1, 2, 300, CTU_CLEAR);
    queue_header(1, 0);
    queue_header(1, 3);
    wait (open_pending);
    wait (!open_pending);
    wait (program_head[0] == program_tail[0] && header_beats[0] >= 3);
    note($sformatf("ctu: lane 0 waited %0d cycles for lane 1 to switch", stall_edges[0] - stalls_before));
    if (stall_edges[0] - stalls_before < 200) fail("ctu: lane 0 did not wait at its CTU start for lane 1 to switch");
    wait_clk(80);
    queue_header(1, 0);
    queue_header(1, 1);
    wait_idle("ctu, opening waits for the other lane");

    // open with a no-block header and join on lane 0 while the table fills
    hold_lanes();
    queue_header(1, 0);
    queue_header(1, 2);
    queue_header(0, 0, 8);
    queue_header(0, 2);
    open_at(2'b10, 188);
    driver_hold[0] = 1'b0;
    wait_bins(30);
    wait_idle("ctu, no-block header opens and lane 0 joins during the fill");

    // send the rest of the bins, then read every context state
    bin_per_mille = 1000;
    while (bin_next < case_bins) @(posedge clk);
    wait_clk(10);
    bin_mode = BINS_IDLE;
    note($sformatf("ctu: %0d bins sent, %0d CTUs opened", bin_next, ctu_newest));
    apb_check(REG_CTUS, 32'(ctu_newest), "ctu: CTUS");
    for (int x = 0; x < CONTEXTS; x++) begin
      if (context_model[x] !== final_state_mem[x])
        fail($sformatf("bench and model disagree on context %0d after the bins: %08h against %08h", x,
                       context_model[x], final_state_mem[x]));
    end
    check_contexts("ctu: context states after every bin", 1'b1);
    apb_read(REG_STATUS, value);
    note($sformatf("ctu: STATUS %08h", value));
  endtask

  // ------------------------------------------------------------------------
  // registers

  task automatic test_apb();
    logic [31:0] value;
    int window [8];
    int binned [11];
    logic [11:0] unmapped [10];
    window = '{0, 7, 63, 107, 128, 140, 157, 206};
    binned = '{5, 20, 21, 22, 23, 24, 25, 26, 61, 100, 101};
    unmapped = '{12'h018, 12'h01C, 12'h024, 12'h028, 12'h100, 12'h3FC, 12'h740, 12'h744, 12'h800, 12'hFFC};

    // check reset values and the pclk registers
    apb_check(REG_ID, ID_VALUE, "ID");
    apb_check(REG_SCRATCH, 32'h0, "SCRATCH after reset");
    apb_check(REG_CONTROL, 32'h1, "CONTROL after reset");
    apb_check(REG_STATUS, 32'h0, "STATUS after reset");
    for (int lane = 0; lane < LANES; lane++) apb_check(REG_BLOCKS + 12'(4*lane), 32'h0, "BLOCKS after reset");
    apb_check(REG_CTUS, 32'h0, "CTUS after reset");
    apb_write(REG_SCRATCH, 32'hA5C3_0FF1);
    apb_check(REG_SCRATCH, 32'hA5C3_0FF1, "SCRATCH");
    apb_write(REG_SCRATCH, 32'h5A3C_F00E);
    apb_check(REG_SCRATCH, 32'h5A3C_F00E, "SCRATCH");
    apb_check(REG_ID | 12'h3, ID_VALUE, "ID with paddr[1:0] = 3");
    apb_write(REG_SCRATCH | 12'h2, 32'h0123_4567);
    apb_check(REG_SCRATCH | 12'h1, 32'h0123_4567, "SCRATCH with paddr[1:0] set");

    // write read-only registers
    apb_write(REG_ID, 32'hFFFF_FFFF, 1'b1);
    apb_check(REG_ID, ID_VALUE, "ID after a write");
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_BLOCKS, 32'h1234, 1'b1);
    apb_write(REG_BLOCKS + 12'h4, 32'h1234, 1'b1);
    apb_write(REG_CTUS, 32'h55, 1'b1);
    apb_check(REG_STATUS, 32'h0, "STATUS after a write");
    apb_check(REG_BLOCKS, 32'h0, "BLOCKS after a write");
    apb_check(REG_BLOCKS + 12'h4, 32'h0, "BLOCKS of lane 1 after a write");
    apb_check(REG_CTUS, 32'h0, "CTUS after a write");

    // access unmapped addresses
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hDEAD_BEEF, 1'b1);
      apb_read(unmapped[i], value, 1'b1);
      if (value !== 32'h0) fail($sformatf("unmapped %03h reads %08h", unmapped[i], value));
    end
    apb_check(REG_SCRATCH, 32'h0123_4567, "SCRATCH after unmapped writes");
    apb_check(REG_CONTROL, 32'h1, "CONTROL after unmapped writes");

    // check that CONTROL holds bit 0 alone
    apb_write(REG_CONTROL, 32'hFFFF_FFFE);
    apb_check(REG_CONTROL, 32'h0, "CONTROL after writing FFFFFFFE");
    apb_write(REG_CONTROL, 32'hFFFF_FFFF);
    apb_check(REG_CONTROL, 32'h1, "CONTROL after writing FFFFFFFF");

    // count blocks and CTUs
    load_case("sequences");
    traffic(0, 0, 1000, 1000, 1000, 1000);
    queue_header(0, 1);
    queue_header(0, 3);
    queue_header(0, 4);
    queue_header(1, 1);
    queue_header(1, 2);
    wait_idle("apb, counted blocks");
    apb_check(REG_BLOCKS, 32'h3, "BLOCKS of lane 0");
    apb_check(REG_BLOCKS + 12'h4, 32'h2, "BLOCKS of lane 1");
    queue_header(1, NO_BLOCK);
    wait_idle("apb, a no-block header opens a CTU");
    check_counters("apb, lane 1 on the new copy");
    queue_header(0, NO_BLOCK);
    wait_idle("apb, lane 0 joins");
    check_counters("apb, both lanes on the new copy");
    apb_check(REG_STATUS, 32'h0103_0000, "STATUS with both lanes on copy 1", 32'h0103_0303);
    load_case("ctu_bins");

    // load contexts in both macros, both halves of a word, with window shifts of 0 and 15
    foreach (window[i]) begin
      write_context(window[i], state_mem[window[i]]);
      write_context(window[i] ^ 1, state_mem[window[i] ^ 1]);
    end

    // load the other contexts that the steps below bin or read
    // The macros are not reset, so a context never loaded holds whatever the macro powered up with.
    foreach (binned[i]) write_context(binned[i], state_mem[binned[i]]);
    check_contexts("apb: contexts after loading");

    // list bins in runs, one cycle apart, to both contexts of a word, with bit 9 set and to contexts above 207
    bin_list_count = 0;
    for (int i = 0; i < 192; i++) begin
      int x;
      x = window[(i / 6) % $size(window)];
      case (i % 6)
        1, 5: x = -1;
        3: x = x ^ 1;
        default: ;
      endcase
      if (i % 23 == 0) x = 208 + i % 48;
      bin_list[bin_list_count] = x < 0 ? 11'h400 : {1'b0, i % 7 == 3, i % 3 != 0, 8'(x)};
      bin_list_count++;
    end

    // drop bins with bin_enable 0
    apb_write(REG_CONTROL, 32'h0);
    bin_enable_model = 1'b0;
    bin_next = 0;
    bin_mode = BINS_LIST;
    while (bin_next < bin_list_count) @(posedge clk);
    wait_clk(10);
    bin_mode = BINS_IDLE;
    check_contexts("apb: contexts after bins with bin_enable 0");

    // take the same bins with bin_enable 1
    apb_write(REG_CONTROL, 32'h1);
    bin_enable_model = 1'b1;
    bin_next = 0;
    bin_mode = BINS_LIST;
    while (bin_next < bin_list_count) @(posedge clk);
    wait_clk(10);
    bin_mode = BINS_IDLE;
    check_contexts("apb: contexts after bins with bin_enable 1");

    // hold a CONTEXT write while bins come in every cycle
    begin
      real stop_time;
      bin_list_count = 300;
      for (int i = 0; i < bin_list_count; i++) bin_list[i] = {1'b0, i[0], 8'(20 + i % 7)};
      bin_next = 0;
      bin_mode = BINS_LIST;
      wait_clk(30);
      fork
        begin
          apb_write(REG_CONTEXT + 12'(4*60), 32'h3A5_5ABC);
        end
        begin
          while (bin_next < bin_list_count) @(posedge clk);
          stop_time = $realtime;
        end
      join
      context_model[60] = 32'h3A5_5ABC;
      note($sformatf("apb: CONTEXT write during bins finished at %0.1f ns, bins stopped at %0.1f ns",
                     apb_done_time, stop_time));
      if (apb_done_time < stop_time) fail("a CONTEXT write completed while bins came in every cycle");
      bin_mode = BINS_IDLE;
      bin_list_count = 4;
      bin_list[0] = {2'b01, 8'd60};
      bin_list[1] = {2'b00, 8'd61};
      bin_list[2] = {2'b01, 8'd60};
      bin_list[3] = {2'b11, 8'd61};
      bin_next = 0;
      bin_mode = BINS_LIST;
      wait_clk(10);
      bin_mode = BINS_IDLE;
      apb_check(REG_CONTEXT + 12'(4*60), context_model[60], "context 60 after its load and two bins");
      apb_check(REG_CONTEXT + 12'(4*61), context_model[61], "context 61 after two bins");
      for (int x = 20; x < 27; x++)
        apb_check(REG_CONTEXT + 12'(4*x), context_model[x], $sformatf("context %0d after 300 bins", x));
    end

    // read a context among bins to other contexts
    begin
      bin_list_count = 200;
      for (int i = 0; i < bin_list_count; i++) bin_list[i] = {1'b0, i[1], 8'(100 + i % 2)};
      bin_next = 0;
      bin_mode = BINS_LIST;
      apb_check(REG_CONTEXT + 12'(4*5), context_model[5], "context 5 read while bins go to 100 and 101");
      while (bin_next < bin_list_count) @(posedge clk);
      wait_clk(5);
      bin_mode = BINS_IDLE;
      apb_check(REG_CONTEXT + 12'(4*100), context_model[100], "context 100 after back-to-back bins");
      apb_check(REG_CONTEXT + 12'(4*101), context_model[101], "context 101 after back-to-back bins");
    end
    test_context_updates();
    apb_check(REG_SCRATCH, 32'h0123_4567, "SCRATCH at the end");
  endtask

  // ------------------------------------------------------------------------
  // context updates with 1s below the window shifts

  task automatic send_bin_list();
    bin_next = 0;
    bin_mode = BINS_LIST;
    while (bin_next < bin_list_count) @(posedge clk);
    wait_clk(5);
    bin_mode = BINS_IDLE;
  endtask

  task automatic test_context_updates();
    int contexts [14];
    logic [7:0] windows [14];
    int bin_counts [14];
    contexts = '{4, 5, 31, 64, 65, 127, 128, 130, 131, 170, 199, 200, 206, 207};
    windows = '{8'h21, 8'h74, 8'h42, 8'h63, 8'h85, 8'hA6, 8'hC7, 8'hD8, 8'hE9, 8'hFA, 8'hFF, 8'hB0, 8'h0C, 8'h2F};

    // check one bin of 0 on 500, 8000 with shifts 4, 7: p0 falls by 500 >> 4 = 31, p1 by 8000 >> 7 = 62
    write_context(5, 32'h747D_01F4);
    bin_list_count = 1;
    bin_list[0] = 11'h005;
    send_bin_list();
    apb_check(REG_CONTEXT + 12'h014, 32'h747C_09D5, "context 5 after one bin of 0");
    if (context_model[5] !== 32'h747C_09D5)
      fail($sformatf("bench model gives %08h for context 5 after one bin of 0, expected 747c09d5", context_model[5]));

    // load odd estimates under every pair of window shifts
    fast_pclk(1'b1);
    foreach (contexts[k]) begin
      logic [31:0] state;
      state = {windows[k], 14'(draw(RNG_MAIN)) | 14'h1, 10'(draw(RNG_MAIN)) | 10'h1};
      if (contexts[k] == 5) state = 32'h747D_01F4;
      write_context(contexts[k], state);
      bin_counts[k] = 0;
    end
    fast_pclk(1'b0);

    // send bins in rounds: single, back to back, to both contexts of a word, with idle cycles between
    bin_list_count = 0;
    for (int round = 0; round < 8; round++) begin
      foreach (contexts[k]) begin
        bit value;
        value = round == 3 || (round == 5 && k % 2 == 0);
        repeat (round == 1 ? 2 : 1) begin
          bin_list[bin_list_count] = {2'b00, value, 8'(contexts[k])};
          bin_list_count++;
          bin_counts[k]++;
        end
        if (round == 4 && k % 3 == 0) begin
          bin_list[bin_list_count] = 11'h400;
          bin_list_count++;
        end
      end
    end
    send_bin_list();
    fast_pclk(1'b1);
    foreach (contexts[k])
      apb_check(REG_CONTEXT + 12'(4*contexts[k]), context_model[contexts[k]],
                $sformatf("context %0d (w0 %0d, w1 %0d) after %0d bins", contexts[k], windows[k][3:0],
                          windows[k][7:4], bin_counts[k]));
    fast_pclk(1'b0);
    note($sformatf("apb: %0d contexts with shifts 0 to 15 read back after %0d bins", $size(contexts),
                   bin_list_count));

    // run bins of 0 until both estimates stop at 2^w - 1
    write_context(5, 32'h747D_01F4);
    write_context(130, 32'h53FF_FFFF);
    bin_list_count = 1024;
    for (int i = 0; i < bin_list_count; i++) bin_list[i] = {3'b000, 8'(i % 4 == 3 ? 130 : 5)};
    send_bin_list();
    apb_check(REG_CONTEXT + 12'h014, 32'h7401_FC0F, "context 5 after 768 bins of 0");
    apb_check(REG_CONTEXT + 12'(4*130), 32'h5300_7C07, "context 130 after 256 bins of 0");
    if (context_model[5] !== 32'h7401_FC0F || context_model[130] !== 32'h5300_7C07)
      fail($sformatf("bench model gives %08h and %08h after the runs of 0 bins", context_model[5],
                     context_model[130]));
  endtask

  // ------------------------------------------------------------------------
  // resets

  task automatic start_background(input int lane, input int first, input int count);
    background_first[lane] = first;
    background_count[lane] = count;
    background_next[lane] = 0;
  endtask

  // drop rst_n between clock edges for a time
  task automatic pulse_core_reset(input real low_ns);
    set_rst_n(1'b0);
    flush_programs();
    #(low_ns);
    set_rst_n(1'b1);
    after_core_reset();
  endtask

  // compare counters and copies with the blocks and CTUs seen since the last core reset
  task automatic check_counters(input string what);
    for (int lane = 0; lane < LANES; lane++)
      apb_check(REG_BLOCKS + 12'(4*lane), 32'(blocks_since_reset[lane]),
                $sformatf("%s: BLOCKS of lane %0d", what, lane));
    apb_check(REG_CTUS, 32'(ctu_newest), {what, ": CTUS"});
    apb_check(REG_STATUS, expected_status(), {what, ": STATUS"}, 32'h0103_0300 | 32'((1 << LANES) - 1));
  endtask

  task automatic test_reset_traffic();
    logic [31:0] value;
    bit error;
    int outcome;
    int first_edge;
    real rise;
    load_case("sequences");

    // drop rst_n in mid-traffic
    for (int round = 0; round < 2; round++) begin
      traffic(pick(RNG_MAIN, 0, 300), pick(RNG_MAIN, 0, 300), pick(RNG_MAIN, 500, 1000), pick(RNG_MAIN, 500, 1000),
              pick(RNG_MAIN, 300, 1000), pick(RNG_MAIN, 300, 1000));
      apb_write(REG_CONTROL, 32'h0);
      bin_enable_model = 1'b0;
      start_background(0, 1, 26);
      start_background(1, 0, 6);
      wait_clk(pick(RNG_MAIN, 200, 1500));
      note($sformatf("reset: rst_n falls in mid-traffic, round %0d, lane 0 at beat %0d, lane 1 at beat %0d", round,
                     driver_beat[0], driver_beat[1]));
      #(pick(RNG_MAIN, 1, 1000) * clk_period / 1000.0);
      set_rst_n(1'b0);
      flush_programs();

      // fail core accesses in reset while the pclk registers work
      apb_read(REG_CONTROL, value, 1'b1);
      if (value !== 32'h0) fail($sformatf("CONTROL read in core reset returns %08h", value));
      apb_write(REG_SCRATCH, 32'(round) + 32'h100);
      apb_check(REG_SCRATCH, 32'(round) + 32'h100, "SCRATCH in core reset");

      // offer the first beat of a block through the reset
      traffic(0, 0, 1000, 1000, 1000, 1000);
      queue_header(0, 3);
      queue_header(0, 1);
      queue_header(1, 1);
      wait_clk(2);
      #(0.29);
      set_rst_n(1'b1);
      after_core_reset();
      first_edge = edge_count;
      wait (beats_taken[0] > 0 && header_edge[0] >= first_edge);
      note($sformatf("reset: first beat after rst_n taken at edge %0d after the rise",
                     header_edge[0] - first_edge + 1));
      wait_idle($sformatf("reset round %0d", round));
      apb_check(REG_CONTROL, 32'h1, "reset: CONTROL after rst_n");
      check_counters("reset");
    end

    // return the tables and copies to rate index 64
    fast_pclk(1'b1);
    for (int x = 0; x < CONTEXTS; x += 5) write_context(x, (x % 2) ? 32'h0000_0000 : 32'h33FF_FFFF);
    write_context(140, 32'h0000_0000);
    write_context(206, 32'h33FF_FFFF);
    write_context(207, 32'h0000_0000);
    fast_pclk(1'b0);
    queue_header(1, NO_BLOCK);
    wait_idle("reset, lane 1 opens a CTU on a loaded table");
    queue_header(0, NO_BLOCK);
    wait_idle("reset, lane 0 joins");
    check_counters("reset, before rst_n");
    pulse_core_reset(6.3);
    wait_clk(4);
    queue_header(0, 1);
    queue_header(0, 3, 0, CTU_SET);
    queue_header(1, 1, 0, CTU_SET);
    queue_header(1, 2);
    wait_idle("reset, blocks on the reset table after rst_n");
    check_counters("reset, after rst_n");

    // drop presetn in mid-traffic, with a core access waiting
    traffic(100, 100, 800, 800, 800, 800);
    start_background(0, 1, 26);
    start_background(1, 0, 6);
    apb_write(REG_CONTROL, 32'h0);
    apb_write(REG_SCRATCH, 32'h7777);
    write_context(4, 32'h4321_ABCD);
    write_context(5, 32'h1234_5678);
    bin_enable_model = 1'b0;
    wait_clk(500);
    fork
      begin
        @(posedge pclk);
        apb_access(1'b0, REG_CONTEXT + 12'h10, 32'h0, value, error, outcome);
        if (outcome != APB_ABANDONED) fail($sformatf("presetn: waiting access ended with outcome %0d", outcome));
      end
      begin
        wait_pclk(3);
        #(1.7);
        set_presetn(1'b0);
        #(25.0);
        set_presetn(1'b1);
        rise = $realtime;
      end
    join

    // begin the first access at the second pclk edge after presetn rises
    wait_pclk(2);
    apb_access(1'b0, REG_CONTEXT + 12'h14, 32'h0, value, error, outcome);
    if (outcome != APB_DONE || error || value !== context_model[5])
      fail($sformatf("first access after presetn: outcome %0d, pslverr %b, data %08h, expected %08h", outcome,
                     error, value, context_model[5]));
    apb_check(REG_SCRATCH, 32'h0, "SCRATCH after presetn");
    apb_check(REG_CONTROL, 32'h0, "CONTROL keeps its value through presetn");
    apb_check(REG_CONTEXT + 12'h10, context_model[4], "context 4 after presetn");
    for (int lane = 0; lane < LANES; lane++) background_count[lane] = 0;
    wait_idle("presetn in mid-traffic");
    apb_write(REG_CONTROL, 32'h1);
    bin_enable_model = 1'b1;

    // begin core accesses before, at the first and at the second pclk edge after rst_n rises
    for (int start = 0; start <= 2; start++) begin
      @(posedge pclk);
      #(2.3);
      set_rst_n(1'b0);
      #(8.0);
      set_rst_n(1'b1);
      after_core_reset();
      rise = $realtime;
      wait_pclk(start);
      apb_access(1'b0, REG_CONTROL, 32'h0, value, error, outcome);
      note($sformatf("reset: core access begun %0.2f ns after rst_n rose: pslverr %b, data %08h",
                     apb_begin_time - rise, error, value));
      if (start < 2 && (!error || value !== 32'h0))
        fail($sformatf("a core access that began at pclk edge %0d after rst_n rose did not fail", start));
      if (start == 2 && (error || value !== 32'h1))
        fail("a core access that began at the second pclk edge after rst_n rose failed");
    end
  endtask

  // an APB core access with a reset dropped in at a given time after the pclk edge before it
  task automatic access_against_reset(input bit core_side, input bit write, input real offset, input real low,
                                      input int index);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    int outcome;
    real fall;
    real rise;
    int target;
    int other;
    int passed;
    target = 40 + index % 8;
    other = 90 + index % 8;
    old_value = context_model[target];
    new_value = {4'h3, 4'h2, 14'(index * 97 + 5), 10'(index * 31 + 7)};
    @(posedge pclk);
    fork
      apb_access(write, REG_CONTEXT + 12'(4*target), new_value, value, error, outcome);
      begin
        #(offset);
        away_from_edges();
        fall = $realtime;
        if (core_side) set_rst_n(1'b0);
        else set_presetn(1'b0);
        #(low);
        if (core_side) begin
          set_rst_n(1'b1);
          after_core_reset();
        end else begin
          set_presetn(1'b1);
        end
        rise = $realtime;
      end
    join

    // judge the outcome; an access whose pready rose before the reset may complete either way
    if (apb_done_time < fall) begin
      if (outcome != APB_DONE || error)
        fail($sformatf("access %0d finished before the reset yet failed (outcome %0d)", index, outcome));
      if (!write && value !== old_value)
        fail($sformatf("access %0d read %08h, expected %08h", index, value, old_value));
      if (write) context_model[target] = new_value;
    end else if (core_side) begin
      if (outcome != APB_DONE || (fall < apb_done_time - pclk_period && !error) || (error && value !== 32'h0)
          || (!error && !write && value !== old_value))
        fail($sformatf({"access %0d against rst_n %0.2f ns after it began: ended %0.2f ns after it began ",
                        "with outcome %0d, pslverr %b, data %08h"}, index, fall - apb_begin_time,
                       apb_done_time - apb_begin_time, outcome, error, value));
      if (write) context_known[target] = 1'b0;
    end else begin
      if (outcome != APB_ABANDONED)
        fail($sformatf("access %0d against presetn %0.2f ns after it began: outcome %0d, expected abandoned",
                       index, fall - apb_begin_time, outcome));
      if (write) context_known[target] = 1'b0;
    end

    // begin the next access at the second pclk edge after the reset input rises
    passed = 0;
    while (passed < 2) begin
      @(posedge pclk);
      if ($realtime > rise) passed++;
    end
    apb_access(1'b0, REG_CONTEXT + 12'(4*other), 32'h0, value, error, outcome);
    if (outcome != APB_DONE || error || value !== context_model[other])
      fail($sformatf("access %0d: first read after the reset: outcome %0d, pslverr %b, data %08h, expected %08h",
                     index, outcome, error, value, context_model[other]));

    // accept either value from a write that was cut off
    if (write && !context_known[target]) begin
      apb_read(REG_CONTEXT + 12'(4*target), value);
      if (value !== old_value && value !== new_value)
        fail($sformatf("access %0d: context %0d reads %08h, neither %08h nor %08h", index, target, value,
                       old_value, new_value));
      context_model[target] = value;
      context_known[target] = 1'b1;
    end
  endtask

  task automatic test_reset_cross();
    int steps;
    real offset;
    load_case("sequences");
    traffic(200, 200, 700, 700, 700, 700);
    fast_pclk(1'b1);
    for (int x = 40; x < 48; x++) write_context(x, 32'h2300_0000 | (32'(x) << 10) | 32'(x));
    for (int x = 90; x < 98; x++) write_context(x, 32'h4500_0000 | (32'(x) << 12) | 32'(x * 3));
    fast_pclk(1'b0);

    // drop rst_n at every core cycle of an access, reads and writes, streams running
    steps = int'(6.0 * pclk_period / clk_period);
    note($sformatf("reset: rst_n in each of %0d core cycles of a CONTEXT access", steps));
    for (int step = 0; step < steps; step++) begin
      start_background(0, 3, 24);
      start_background(1, 1, 3);
      offset = 0.4 + step * clk_period;
      access_against_reset(1'b1, step % 2 == 1, offset, 4.0 * clk_period + 0.05, step);
      for (int lane = 0; lane < LANES; lane++) background_count[lane] = 0;
    end
    wait_idle("rst_n against APB core accesses");

    // drop presetn at every quarter pclk cycle of an access
    steps = 20;
    note($sformatf("reset: presetn at %0d points of a CONTEXT access", steps));
    for (int step = 0; step < steps; step++) begin
      start_background(0, 3, 24);
      offset = 0.4 + step * pclk_period / 4.0;
      access_against_reset(1'b0, step % 2 == 0, offset, 2.0 * pclk_period + 0.05, 1000 + step);
      background_count[0] = 0;
    end
    wait_idle("presetn against APB core accesses");
    check_contexts("reset: contexts after the loops", 1'b1);
  endtask

  // both resets at their minimum lengths, alone and together, from random states
  task automatic test_reset_power();
    logic [31:0] value;
    real core_min;
    real apb_min;
    core_min = 4.0 * clk_period + 0.01;
    apb_min = 2.0 * pclk_period + 0.01;

    // apply each reset and both at their minimum lengths from random traffic
    load_case("sequences");
    for (int round = 0; round < 3; round++) begin
      int kind;
      string what;
      kind = round % 3;
      traffic(pick(RNG_MAIN, 0, 300), pick(RNG_MAIN, 0, 300), pick(RNG_MAIN, 400, 1000), pick(RNG_MAIN, 400, 1000),
              pick(RNG_MAIN, 300, 1000), pick(RNG_MAIN, 300, 1000));
      start_background(0, 1, 26);
      start_background(1, 0, 6);
      wait_clk(pick(RNG_MAIN, 100, 1200));
      fork
        begin
          logic [31:0] ignored;
          bit error;
          int outcome;
          @(posedge pclk);
          apb_access(pick(RNG_MAIN, 0, 1) == 1, REG_CONTEXT + 12'h100, 32'h1357_9BDF, ignored, error, outcome);
        end
        begin
          #(pick(RNG_MAIN, 0, 1000) * pclk_period / 100.0);
          what = "rst_n and presetn";
          if (kind == 1) what = "rst_n";
          if (kind == 2) what = "presetn";
          note($sformatf("reset: %s at minimum length, lanes at beats %0d and %0d", what, driver_beat[0],
                         driver_beat[1]));
          if (kind != 2) set_rst_n(1'b0);
          if (kind != 1) set_presetn(1'b0);
          flush_programs();
          if (kind == 2) begin
            #(apb_min);
            set_presetn(1'b1);
          end else begin
            #(core_min);
            set_rst_n(1'b1);
            after_core_reset();
            if (kind == 0) begin
              #(apb_min - core_min);
              set_presetn(1'b1);
            end
          end
        end
      join
      for (int lane = 0; lane < LANES; lane++) background_count[lane] = 0;
      wait_pclk(2);
      if (kind != 2) apb_check(REG_CONTROL, 32'h1, "CONTROL after a minimum rst_n");
      if (kind != 1) apb_check(REG_SCRATCH, 32'h0, "SCRATCH after a minimum presetn");
      apb_write(REG_SCRATCH, 32'(round + 1));
      traffic(0, 0, 1000, 1000, 1000, 1000);
      queue_header(0, 3);
      queue_header(0, 4);
      queue_header(1, 1);
      wait_idle($sformatf("minimum reset round %0d", round));
      check_counters("minimum reset");
    end
  endtask

  // ------------------------------------------------------------------------
  // run

  initial begin
    errors = 0;
    checks_on = 1'b0;
    edge_count = 0;
    core_release_edges = 0;
    apb_release_edges = 0;
    worst_latency = 0;
    latency_samples = 0;
    bin_mode = BINS_IDLE;
    bin_per_mille = 0;
    bin_next = 0;
    bins_taken = 0;
    bin_list_count = 0;
    bin_from_case = 1'b0;
    case_name = "none";
    case_sections = 1;
    case_has_states = 1'b0;
    case_has_bins = 1'b0;
    case_bins = 0;
    for (int x = 0; x < CONTEXTS; x++) begin
      context_model[x] = '0;
      context_known[x] = 1'b0;
      loaded_states[x] = 'x;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      case_beats[lane] = 0;
      case_headers[lane] = 0;
      case_levels[lane] = 0;
      case_costs[lane] = 0;
      program_head[lane] = 0;
      program_tail[lane] = 0;
      background_count[lane] = 0;
      background_first[lane] = 0;
      background_next[lane] = 0;
      driver_busy[lane] = 1'b0;
      driver_hold[lane] = 1'b0;
      release_at_bins[lane] = -1;
      driver_beat[lane] = 0;
      driver_beats[lane] = 0;
      driver_header[lane] = 0;
      driver_wait[lane] = 0;
      driver_ctu[lane] = 0;
      driver_record[lane] = 0;
      pending_tail[lane] = 0;
      level_block[lane] = 0;
      level_position[lane] = 0;
      cost_block[lane] = 0;
      cost_seen[lane] = 1'b0;
      blocks_since_reset[lane] = 0;
      blocks_checked[lane] = 0;
      levels_checked[lane] = 0;
      costs_checked[lane] = 0;
      header_edge[lane] = -1;
      header_beats[lane] = 0;
      no_stall_check[lane] = 1'b0;
      lane_ctu[lane] = 0;
    end
    clear_statistics();
    traffic(0, 0, 1000, 1000, 1000, 1000);
    after_core_reset();
    bin_enable_model = 1'b1;
    shadow_table = TABLE_RESET;
    ctu_newest = 0;
    for (int ctu = 0; ctu < CTU_DEPTH; ctu++) ctu_table[ctu] = TABLE_UNKNOWN;
    ctu_table[0] = TABLE_RESET;
    open_pending = 1'b0;
    open_pending_lane = 0;
    quiet_ctu = 0;
    quiet_until = 0;
    last_open_edge = -1000;
    last_join_edge = -1000;
    shadow_before = TABLE_RESET;
    bin_taken_now = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // start the power-up run with both resets released, so that the design runs from its random state
    rst_n = test_name == "reset_power";
    presetn = test_name == "reset_power";
    coef_valid = '0;
    coef_data = '0;
    lvl_ready = '0;
    cost_ready = '0;
    bin_valid = 1'b0;
    bin_data = '0;
    next_coef_valid = '0;
    next_coef_data = '0;
    next_lvl_ready = '0;
    next_cost_ready = '0;
    next_bin_valid = 1'b0;
    next_bin_data = '0;
    next_bin_from_case = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    for (int stream = 0; stream < RNG_STREAMS; stream++)
      rng_state[stream] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(stream) << 20) ^ 32'h1;
    for (int stream = 0; stream < RNG_STREAMS; stream++) void'(draw(stream));
    note($sformatf("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", test_name, seed, clk_period, pclk_period));

    if (test_name == "reset_power") begin
      // apply both resets at their minimum lengths to whatever state the simulator gave
      wait_clk(3);
      #(0.2);
      set_presetn(1'b0);
      set_rst_n(1'b0);
      #(4.0 * clk_period + 0.01);
      set_rst_n(1'b1);
      #(2.0 * pclk_period - 4.0 * clk_period);
      set_presetn(1'b1);
      wait_pclk(3);
      checks_on = 1'b1;
      note("reset: both resets at minimum length from the power-up state");
    end else begin
      reset_all();
    end

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "sequences": test_sequences();
      "directed": test_directed();
      "credit": test_credit();
      "ctu": test_ctu();
      "apb": test_apb();
      "context_updates": test_context_updates();
      "reset_traffic": test_reset_traffic();
      "reset_cross": test_reset_cross();
      "reset_power": test_reset_power();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    note($sformatf("%s: %0d blocks, %0d levels and %0d costs checked; worst cost latency %0d cycles", test_name,
                   blocks_checked[0] + blocks_checked[1], levels_checked[0] + levels_checked[1],
                   costs_checked[0] + costs_checked[1], worst_latency));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    real limit_us;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    limit_us = name == "workload" ? 90.0 : 60.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us", limit_us);
    $finish;
  end

endmodule
