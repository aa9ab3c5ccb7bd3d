// Gated filter lanes

module filter_lane_gates #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [1:0] bp_phase,
  input  logic busy,
  input  logic [1:0] sector,
  input  logic capture,
  input  logic first_sum,
  input  logic [14:0] rounding_offset,
  input  logic [LANES-1:0] lane_enable,
  input  logic [1:0] rotation_low,
  input  logic [1:0] rotation_high,
  input  logic zero_low,
  input  logic zero_high,
  input  logic [31:0] history_read_data [4],
  input  logic [31:0] tap_read_data,
  output logic [15:0] tap_half,
  output logic [31:0] lane_sample [LANES],
  output logic [LANES-1:0] lane_sample_load,
  output logic [29:0] lane_result_real [LANES][4],
  output logic [29:0] lane_result_imag [LANES][4]
);

  logic [LANES-1:0] lane_clock;
  logic operand_load;

  // Feed and gate the lanes
  // lane_gates.sh copies these sections of rtl/matched_filter.sv into the
  // included file, so the proof always sees the gates that the filter builds.
  `include "matched_filter_lanes.svh"

endmodule
