// Release 2.1 beamformer lane
// Reference of the lane gate proof, kept so that the proof runs without the
// repository's history. The lines below this header are the output of
//   git show f27df20:rtl/beam_lane.sv | sed -e '1d' -e 's/^module beam_lane (/module beam_lane_mux (/'

module beam_lane_mux (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic [31:0] operand,
  input  logic first_stave,
  input  logic [15:0] next_step,
  input  logic accumulate_first,
  input  logic result_load,
  output logic [31:0] result_i,
  output logic [31:0] result_q
);

  logic lane_clk;
  logic signed [7:0] weight_i;
  logic signed [7:0] weight_q;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_qi;
  logic signed [23:0] product_iq;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [31:0] accumulator_i;
  logic signed [31:0] accumulator_q;

  // Gate the lane clock
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Generate the weight
  phase_generator u_phase_generator (
    .clk         (lane_clk),
    .first_stave (first_stave),
    .next_step   (next_step),
    .weight_i    (weight_i),
    .weight_q    (weight_q)
  );

  // Load the operand
  always_ff @(posedge lane_clk) begin
    operand_i <= operand[31:16];
    operand_q <= operand[15:0];
  end

  // Multiply
  always_ff @(posedge lane_clk) begin
    product_ii <= operand_i * weight_i;
    product_qq <= operand_q * weight_q;
    product_qi <= operand_q * weight_i;
    product_iq <= operand_i * weight_q;
  end

  // Combine the products
  always_ff @(posedge lane_clk) begin
    sum_i <= product_ii - product_qq;
    sum_q <= product_qi + product_iq;
  end

  // Accumulate over the staves
  always_ff @(posedge lane_clk) begin
    accumulator_i <= (accumulate_first ? 32'sd0 : accumulator_i) + 32'(sum_i);
    accumulator_q <= (accumulate_first ? 32'sd0 : accumulator_q) + 32'(sum_q);
  end

  // Hold the result for unloading
  always_ff @(posedge lane_clk) begin
    if (result_load) begin
      result_i <= accumulator_i;
      result_q <= accumulator_q;
    end
  end

endmodule
