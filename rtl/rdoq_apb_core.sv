// APB registers, core side

module rdoq_apb_core #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                request_async,
  input  logic [2:0]          request_kind,
  input  logic [7:0]          request_index,
  input  logic                request_write,
  input  logic [31:0]         request_wdata,
  output logic                acknowledge,
  output logic [31:0]         acknowledge_rdata,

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

  localparam logic [2:0] KIND_CONTROL = 3'd0;
  localparam logic [2:0] KIND_STATUS = 3'd1;
  localparam logic [2:0] KIND_BLOCKS = 3'd2;
  localparam logic [2:0] KIND_CTUS = 3'd3;
  localparam logic [2:0] KIND_CONTEXT = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACK
  } state_t;

  state_t      state;
  logic        request;
  logic        armed;
  logic [2:0]  kind;
  logic [7:0]  index;
  logic        write;
  logic [31:0] wdata;
  logic [31:0] register_data;

  rdoq_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_async),
    .data_out (request)
  );

  // Read the addressed register
  always_comb begin
    register_data = '0;
    case (kind)
      KIND_CONTROL: begin
        register_data[0] = bin_enable;
      end
      KIND_STATUS: begin
        register_data = status;
      end
      KIND_BLOCKS: begin
        for (int i = 0; i < LANES; i++) begin
          if (index[1:0] == 2'(i)) begin
            register_data = blocks[32 * i +: 32];
          end
        end
      end
      KIND_CTUS: begin
        register_data = ctus;
      end
      default: begin
        register_data = '0;
      end
    endcase
  end

  // Perform the request once; drop it if it is withdrawn first
  // A request still up from before a core reset is ignored until it falls, because its access already failed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      bin_enable <= 1'b1;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (request && armed) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!request) begin
            state <= IDLE;
          end else if (kind != KIND_CONTEXT) begin
            if (write && kind == KIND_CONTROL) begin
              bin_enable <= wdata[0];
            end
            acknowledge <= 1'b1;
            state <= ACK;
          end else if (access_done) begin
            acknowledge <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the held request under the synchronized request
  always_ff @(posedge clk) begin
    if (state == IDLE && request && armed) begin
      kind <= request_kind;
      index <= request_index;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  // Hold the read data under the acknowledge
  always_ff @(posedge clk) begin
    if (state == BUSY && request && kind != KIND_CONTEXT) begin
      acknowledge_rdata <= register_data;
    end else if (state == BUSY && request && access_done) begin
      acknowledge_rdata <= access_rdata;
    end
  end

  assign access_request = state == BUSY && kind == KIND_CONTEXT && request;
  assign access_write = write;
  assign access_context = index;
  assign access_wdata = wdata;

endmodule
