// Beamformer lane gate equivalence

module beam_lane_miter (
  input  logic clk,
  input  logic enable,
  input  logic [31:0] operand,
  input  logic first_stave,
  input  logic [15:0] next_step,
  input  logic accumulate_first,
  input  logic result_load
);

  logic [31:0] gated_i;
  logic [31:0] gated_q;
  logic [31:0] reference_i;
  logic [31:0] reference_q;

  // Tie scan enable low
  // Scan enable opens the result gate, while release 2.1 still held the
  // results through the load multiplexer, so the lanes agree in functional
  // mode only.
  beam_lane u_gated (
    .clk              (clk),
    .scan_en          (1'b0),
    .enable           (enable),
    .operand          (operand),
    .first_stave      (first_stave),
    .next_step        (next_step),
    .accumulate_first (accumulate_first),
    .result_load      (result_load),
    .result_i         (gated_i),
    .result_q         (gated_q)
  );

  beam_lane_mux u_reference (
    .clk              (clk),
    .scan_en          (1'b0),
    .enable           (enable),
    .operand          (operand),
    .first_stave      (first_stave),
    .next_step        (next_step),
    .accumulate_first (accumulate_first),
    .result_load      (result_load),
    .result_i         (reference_i),
    .result_q         (reference_q)
  );

  // Compare the lanes
  logic results_equal;
  logic registers_equal;

  assign results_equal = gated_i == reference_i && gated_q == reference_q;
  assign registers_equal =
    u_gated.u_phase_generator.step == u_reference.u_phase_generator.step &&
    u_gated.u_phase_generator.phase == u_reference.u_phase_generator.phase &&
    u_gated.u_phase_generator.weight_i == u_reference.u_phase_generator.weight_i &&
    u_gated.u_phase_generator.weight_q == u_reference.u_phase_generator.weight_q &&
    u_gated.operand_i == u_reference.operand_i &&
    u_gated.operand_q == u_reference.operand_q &&
    u_gated.product_ii == u_reference.product_ii &&
    u_gated.product_qq == u_reference.product_qq &&
    u_gated.product_qi == u_reference.product_qi &&
    u_gated.product_iq == u_reference.product_iq &&
    u_gated.sum_i == u_reference.sum_i &&
    u_gated.sum_q == u_reference.sum_q &&
    u_gated.accumulator_i == u_reference.accumulator_i &&
    u_gated.accumulator_q == u_reference.accumulator_q;

  always_comb begin
    assert (results_equal);
    assert (registers_equal);
  end

endmodule
