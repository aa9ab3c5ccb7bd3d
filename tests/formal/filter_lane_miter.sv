// Filter lane gate equivalence

module filter_lane_miter #(
  parameter int LANES = 4
) (
  input  logic clk,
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
  input  logic [31:0] tap_read_data
);

  logic [15:0] tap_half;
  logic [31:0] lane_sample [LANES];
  logic [LANES-1:0] lane_sample_load;
  logic [LANES-1:0] lane_clock;
  logic [29:0] gated_real [LANES][4];
  logic [29:0] gated_imag [LANES][4];
  logic [29:0] reference_real [LANES][4];
  logic [29:0] reference_imag [LANES][4];

  // Tie scan enable low
  // Scan enable opens every group gate, while release 2.1 still held its
  // registers through the load multiplexers, so the lanes agree in
  // functional mode only.
  filter_lane_gates #(
    .LANES (LANES)
  ) u_gated (
    .clk               (clk),
    .scan_en           (1'b0),
    .bp_phase          (bp_phase),
    .busy              (busy),
    .sector            (sector),
    .capture           (capture),
    .first_sum         (first_sum),
    .rounding_offset   (rounding_offset),
    .lane_enable       (lane_enable),
    .rotation_low      (rotation_low),
    .rotation_high     (rotation_high),
    .zero_low          (zero_low),
    .zero_high         (zero_high),
    .history_read_data (history_read_data),
    .tap_read_data     (tap_read_data),
    .tap_half          (tap_half),
    .lane_sample       (lane_sample),
    .lane_sample_load  (lane_sample_load),
    .lane_result_real  (gated_real),
    .lane_result_imag  (gated_imag)
  );

  // Connect the release 2.1 lanes as its matched filter did
  for (genvar lane = 0; lane < LANES; lane++) begin : g_reference
    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[lane]),
      .test_enable (1'b0),
      .gated_clk   (lane_clock[lane])
    );

    filter_lane_mux u_lane (
      .clk             (lane_clock[lane]),
      .sample_load     (lane_sample_load[lane]),
      .sample          (lane_sample[lane]),
      .operand_load    (busy & (sector == 2'd1)),
      .tap             (tap_half),
      .first_tap       (first_sum),
      .rounding_offset (rounding_offset),
      .capture         (capture),
      .result_real     (reference_real[lane]),
      .result_imag     (reference_imag[lane])
    );
  end

  // Compare each lane pair
  // Every register is compared, not only the results, so a group that loads
  // in a wrong cycle fails where it loads.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    logic results_equal;
    logic registers_equal;

    assign results_equal = gated_real[lane] == reference_real[lane] && gated_imag[lane] == reference_imag[lane];
    assign registers_equal =
      u_gated.g_lane[lane].u_lane.next_sample == g_reference[lane].u_lane.next_sample &&
      u_gated.g_lane[lane].u_lane.sample_real == g_reference[lane].u_lane.sample_real &&
      u_gated.g_lane[lane].u_lane.sample_imag == g_reference[lane].u_lane.sample_imag &&
      u_gated.g_lane[lane].u_lane.tap_real == g_reference[lane].u_lane.tap_real &&
      u_gated.g_lane[lane].u_lane.tap_imag == g_reference[lane].u_lane.tap_imag &&
      u_gated.g_lane[lane].u_lane.product_real_real == g_reference[lane].u_lane.product_real_real &&
      u_gated.g_lane[lane].u_lane.product_imag_imag == g_reference[lane].u_lane.product_imag_imag &&
      u_gated.g_lane[lane].u_lane.product_real_imag == g_reference[lane].u_lane.product_real_imag &&
      u_gated.g_lane[lane].u_lane.product_imag_real == g_reference[lane].u_lane.product_imag_real &&
      u_gated.g_lane[lane].u_lane.sum_real == g_reference[lane].u_lane.sum_real &&
      u_gated.g_lane[lane].u_lane.sum_imag == g_reference[lane].u_lane.sum_imag &&
      u_gated.g_lane[lane].u_lane.accumulator_real == g_reference[lane].u_lane.accumulator_real &&
      u_gated.g_lane[lane].u_lane.accumulator_imag == g_reference[lane].u_lane.accumulator_imag;

    always_comb begin
      assert (results_equal);
      assert (registers_equal);
    end
  end

endmodule
