// Halimede RDOQ top

module rdoq #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,

  input  logic [LANES-1:0]    coef_valid,
  output logic [LANES-1:0]    coef_ready,
  input  logic [32*LANES-1:0] coef_data,

  output logic [LANES-1:0]    lvl_valid,
  input  logic [LANES-1:0]    lvl_ready,
  output logic [16*LANES-1:0] lvl_data,

  output logic [LANES-1:0]    cost_valid,
  input  logic [LANES-1:0]    cost_ready,
  output logic [48*LANES-1:0] cost_data,

  input  logic                bin_valid,
  input  logic [9:0]          bin_data,

  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  logic core_rst_n;
  logic apb_rst_n;
  logic core_running;

  logic [LANES-1:0]       lane_coef_ready;
  logic [LANES-1:0]       lane_lvl_valid;
  logic [LANES-1:0]       lane_cost_valid;
  logic [LANES-1:0]       ctu_req;
  logic [LANES-1:0]       ctu_grant;
  logic [LANES-1:0]       lane_copy;
  logic [2*LANES-1:0]     copy_busy;
  logic [LANES-1:0]       rate_copy;
  logic [3744*LANES-1:0]  lane_rates;
  logic [LANES-1:0]       block_done;
  logic [LANES-1:0]       lane_busy;

  logic                   apb_pready;
  logic                   bin_enable;
  logic [31:0]            status;
  logic [32*LANES-1:0]    blocks;
  logic [31:0]            ctus;
  logic                   access_request;
  logic                   access_write;
  logic [7:0]             access_context;
  logic [31:0]            access_wdata;
  logic                   access_done;
  logic [31:0]            access_rdata;

  logic                   snapshot_request;
  logic                   snapshot_taken;
  logic [1455:0]          frozen_indexes;
  logic                   current_copy;
  logic                   fill_last;

  // Reset synchronizers
  rdoq_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  rdoq_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_rst_n)
  );

  // Core reset as seen from pclk, for refusing core accesses
  rdoq_reset_sync u_core_reset_pclk (
    .clk         (pclk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_running)
  );

  // Lanes
  rdoq_lane u_lane [LANES-1:0] (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .coef_valid (coef_valid),
    .coef_ready (lane_coef_ready),
    .coef_data  (coef_data),
    .lvl_valid  (lane_lvl_valid),
    .lvl_ready  (lvl_ready),
    .lvl_data   (lvl_data),
    .cost_valid (lane_cost_valid),
    .cost_ready (cost_ready),
    .cost_data  (cost_data),
    .ctu_req    (ctu_req),
    .ctu_grant  (ctu_grant),
    .lane_copy  (lane_copy),
    .copy_busy  (copy_busy),
    .rate_copy  (rate_copy),
    .lane_rates (lane_rates),
    .block_done (block_done),
    .lane_busy  (lane_busy)
  );

  // Stop transfers as soon as a reset asserts
  assign coef_ready = lane_coef_ready & {LANES{core_rst_n}};
  assign lvl_valid = lane_lvl_valid & {LANES{core_rst_n}};
  assign cost_valid = lane_cost_valid & {LANES{core_rst_n}};
  assign pready = apb_pready & apb_rst_n;

  // Shared units
  rdoq_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ctu_req          (ctu_req),
    .ctu_grant        (ctu_grant),
    .lane_copy        (lane_copy),
    .copy_busy        (copy_busy),
    .block_done       (block_done),
    .lane_busy        (lane_busy),
    .snapshot_request (snapshot_request),
    .current_copy     (current_copy),
    .fill_last        (fill_last),
    .status           (status),
    .blocks           (blocks),
    .ctus             (ctus)
  );

  rdoq_context_store u_context_store (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bin_valid        (bin_valid),
    .bin_data         (bin_data),
    .bin_enable       (bin_enable),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_context   (access_context),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .snapshot_request (snapshot_request),
    .snapshot_taken   (snapshot_taken),
    .frozen_indexes   (frozen_indexes)
  );

  rdoq_rate_table #(
    .LANES (LANES)
  ) u_rate_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fill_start     (snapshot_taken),
    .fill_copy      (current_copy),
    .frozen_indexes (frozen_indexes),
    .fill_last      (fill_last),
    .rate_copy      (rate_copy),
    .lane_rates     (lane_rates)
  );

  rdoq_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .core_running   (core_running),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (apb_pready),
    .pslverr        (pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bin_enable     (bin_enable),
    .status         (status),
    .blocks         (blocks),
    .ctus           (ctus),
    .access_request (access_request),
    .access_write   (access_write),
    .access_context (access_context),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
