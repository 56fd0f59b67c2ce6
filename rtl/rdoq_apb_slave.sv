// APB slave, pclk side

module rdoq_apb_slave #(
  parameter int LANES = 2
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_running,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic [2:0]  request_kind,
  output logic [7:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_async,
  input  logic [31:0] acknowledge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5244_5131;

  localparam logic [2:0] KIND_CONTROL = 3'd0;
  localparam logic [2:0] KIND_STATUS = 3'd1;
  localparam logic [2:0] KIND_BLOCKS = 3'd2;
  localparam logic [2:0] KIND_CTUS = 3'd3;
  localparam logic [2:0] KIND_CONTEXT = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT
  } state_t;

  state_t      state;
  logic        acknowledge;
  logic [31:0] scratch;

  logic [9:0]  word;
  logic        is_id;
  logic        is_scratch;
  logic        is_control;
  logic        is_status;
  logic        is_blocks;
  logic        is_ctus;
  logic        is_context;
  logic        is_core;
  logic        read_only;
  logic        refused;
  logic        setup;
  logic        complete;
  logic [2:0]  kind;
  logic [7:0]  index;

  rdoq_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge_async),
    .data_out (acknowledge)
  );

  // Decode the register
  assign word = paddr[11:2];
  assign is_id = word == 10'h000;
  assign is_scratch = word == 10'h001;
  assign is_control = word == 10'h002;
  assign is_status = word == 10'h003;
  assign is_blocks = word >= 10'h004 && word < 10'(4 + LANES);
  assign is_ctus = word == 10'h008;
  assign is_context = word[9:8] == 2'b01 && word[7:0] < 8'd208;
  assign is_core = is_control || is_status || is_blocks || is_ctus || is_context;
  assign read_only = is_id || is_status || is_blocks || is_ctus;
  assign refused = !(is_id || is_scratch || is_core) || (pwrite && read_only);

  always_comb begin
    kind = KIND_CONTEXT;
    index = word[7:0];
    if (is_control) begin
      kind = KIND_CONTROL;
    end else if (is_status) begin
      kind = KIND_STATUS;
    end else if (is_blocks) begin
      kind = KIND_BLOCKS;
      index = word[7:0] - 8'd4;
    end else if (is_ctus) begin
      kind = KIND_CTUS;
    end
  end

  assign setup = psel && !penable;
  assign complete = psel && penable && pready;

  // Serve the transfer
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (complete) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
          end else if (setup) begin
            if (refused || (is_core && !core_running)) begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= '0;
            end else if (!is_core) begin
              pready <= 1'b1;
              prdata <= pwrite ? 32'h0 : (is_id ? ID_VALUE : scratch);
            end else if (acknowledge) begin
              state <= HOLD;
            end else begin
              request <= 1'b1;
              state <= WAIT;
            end
          end
        end
        HOLD: begin
          if (!core_running) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= IDLE;
          end else if (!acknowledge) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_running) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= IDLE;
          end else if (acknowledge) begin
            request <= 1'b0;
            pready <= 1'b1;
            prdata <= request_write ? 32'h0 : acknowledge_rdata;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the core access until the next one
  always_ff @(posedge pclk) begin
    if (state == IDLE && setup && is_core) begin
      request_kind <= kind;
      request_index <= index;
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

  // Scratch register
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      scratch <= '0;
    end else if (state == IDLE && complete && pwrite && is_scratch && !pslverr) begin
      scratch <= pwdata;
    end
  end

endmodule
