// APB registers

module rdoq_apb_regs #(
  parameter int LANES = 2
) (
  input  logic                pclk,
  input  logic                presetn,
  input  logic                core_running,
  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  input  logic                clk,
  input  logic                rst_n,
  output logic                bin_enable,
  input  logic [31:0]         status,
  input  logic [32*LANES-1:0] blocks,
  input  logic [31:0]         ctus,
  output logic                access_request,
  output logic                access_write,
  output logic [7:0]          access_context,
  output logic [31:0]         access_wdata,
  input  logic                access_done,
  input  logic [31:0]         access_rdata
);

  logic        request;
  logic [2:0]  request_kind;
  logic [7:0]  request_index;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;

  rdoq_apb_slave #(
    .LANES (LANES)
  ) u_slave (
    .pclk              (pclk),
    .presetn           (presetn),
    .core_running      (core_running),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .request           (request),
    .request_kind      (request_kind),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_async (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  rdoq_apb_core #(
    .LANES (LANES)
  ) u_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_async     (request),
    .request_kind      (request_kind),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .bin_enable        (bin_enable),
    .status            (status),
    .blocks            (blocks),
    .ctus              (ctus),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_context    (access_context),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

endmodule
