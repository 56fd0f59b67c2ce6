// CTU-start sequencer

module rdoq_sequencer #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      ctu_req,
  output logic [LANES-1:0]      ctu_grant,
  output logic [LANES-1:0]      lane_copy,
  input  logic [2*LANES-1:0]    copy_busy,
  input  logic [LANES-1:0]      block_done,
  input  logic [LANES-1:0]      lane_busy,

  output logic                  snapshot_request,
  output logic                  current_copy,
  input  logic                  fill_last,

  output logic [31:0]           status,
  output logic [32*LANES-1:0]   blocks,
  output logic [31:0]           ctus
);

  logic             current;
  logic [LANES-1:0] reading;
  logic             fill_busy;
  logic             all_current;
  logic             other_busy;
  logic             open;
  logic [LANES-1:0] join_ready;
  logic [31:0]      block_count [LANES];
  logic [31:0]      ctu_count;

  // Check the opening conditions
  always_comb begin
    all_current = 1'b1;
    other_busy = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (reading[i] != current) begin
        all_current = 1'b0;
      end
      if (copy_busy[2 * i + int'(!current)]) begin
        other_busy = 1'b1;
      end
    end
  end

  // Open for the lowest requesting lane; the others see the new copy next cycle and join
  assign open = (|ctu_req) && all_current && !other_busy && !fill_busy;

  // Grant lanes that switch to the newest copy once its fill is done
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign join_ready[i] = ctu_req[i] && (reading[i] != current) && !fill_busy;
    assign ctu_grant[i] = join_ready[i];
    assign lane_copy[i] = join_ready[i] ? current : reading[i];
  end

  // Switch copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      reading <= '0;
      fill_busy <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (open) begin
        current <= !current;
      end
      for (int i = 0; i < LANES; i++) begin
        if (join_ready[i]) begin
          reading[i] <= current;
        end
      end
      if (open) begin
        fill_busy <= 1'b1;
      end else if (fill_last) begin
        fill_busy <= 1'b0;
      end
      snapshot_request <= open;
    end
  end

  assign current_copy = current;

  // Count blocks and CTUs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_count <= '0;
      for (int i = 0; i < LANES; i++) begin
        block_count[i] <= '0;
      end
    end else begin
      if (open) begin
        ctu_count <= ctu_count + 32'd1;
      end
      for (int i = 0; i < LANES; i++) begin
        if (block_done[i]) begin
          block_count[i] <= block_count[i] + 32'd1;
        end
      end
    end
  end

  assign ctus = ctu_count;

  for (genvar i = 0; i < LANES; i++) begin : g_blocks
    assign blocks[32 * i +: 32] = block_count[i];
  end

  // Status fields
  always_comb begin
    status = '0;
    status[LANES-1:0] = lane_busy;
    status[8] = fill_busy;
    status[9] = !all_current;
    status[16 +: LANES] = reading;
    status[24] = current;
  end

endmodule
