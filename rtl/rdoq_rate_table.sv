// Rate table

module rdoq_rate_table
  import rdoq_frac_bits_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    fill_start,
  input  logic                    fill_copy,
  input  logic [1455:0]           frozen_indexes,
  output logic                    fill_last,

  input  logic [LANES-1:0]        rate_copy,
  output logic [LANES*3744-1:0]   lane_rates
);

  localparam int GROUPS = 26;
  localparam int GROUP_BITS = 8 * 18;
  localparam logic [6:0] RESET_INDEX = 7'd64;
  localparam logic [17:0] RESET_ENTRY = {frac_bits1(RESET_INDEX), frac_bits0(RESET_INDEX)};

  // Fill position, one-hot by group
  logic              fill_active;
  logic [GROUPS-1:0] fill_select;
  logic              fill_target;
  logic              fill_read;
  logic [55:0]       group_indexes;

  // Converted group
  logic                  convert_valid;
  logic [GROUPS-1:0]     convert_select;
  logic                  convert_target;
  logic [55:0]           convert_indexes;
  logic [GROUP_BITS-1:0] group_data;

  logic [3743:0] copy_rates [2];

  // Step through the groups of eight contexts
  assign fill_read = fill_start || fill_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_select <= GROUPS'(1);
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= fill_read;
      if (fill_read) begin
        fill_active <= !fill_select[GROUPS-1];
        fill_select <= {fill_select[GROUPS-2:0], fill_select[GROUPS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_target <= fill_copy;
    end
  end

  // Read the group's rate indexes
  always_comb begin
    group_indexes = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_indexes = group_indexes | (frozen_indexes[56 * g +: 56] & {56{fill_select[g]}});
    end
  end

  always_ff @(posedge clk) begin
    convert_select <= fill_select;
    convert_target <= fill_start ? fill_copy : fill_target;
    convert_indexes <= group_indexes;
  end

  // Convert through the fractional-bit table; reset writes rate index 64
  for (genvar j = 0; j < 8; j++) begin : g_convert
    logic [6:0] index;
    assign index = convert_indexes[7 * j +: 7];
    assign group_data[18 * j +: 18] = rst_n ? {frac_bits1(index), frac_bits0(index)} : RESET_ENTRY;
  end

  assign fill_last = convert_valid && convert_select[GROUPS-1];

  // Two copies, one gated clock per group
  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic                  group_enable;
      logic                  group_clk;
      logic [GROUP_BITS-1:0] group_rates;
      assign group_enable = !rst_n || (convert_valid && convert_target == 1'(c) && convert_select[g]);
      rdoq_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable),
        .scan_enable (scan_en),
        .gated_clk   (group_clk)
      );
      always_ff @(posedge group_clk) begin
        group_rates <= group_data;
      end
      assign copy_rates[c][GROUP_BITS * g +: GROUP_BITS] = group_rates;
    end
  end

  // Give each lane its copy
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [3743:0] select0;
    logic [3743:0] select1;
    assign select0 = {3744{!rate_copy[i]}};
    assign select1 = {3744{rate_copy[i]}};
    assign lane_rates[3744 * i +: 3744] = (copy_rates[0] & select0) | (copy_rates[1] & select1);
  end

endmodule
