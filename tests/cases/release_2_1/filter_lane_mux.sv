// Release 2.1 filter lane
// Reference of the lane gate proof, kept so that the proof runs without the
// repository's history. The lines below this header are the output of
//   git show f27df20:rtl/filter_lane.sv | sed -e '1d' -e 's/^module filter_lane (/module filter_lane_mux (/'

module filter_lane_mux (
  input  logic clk,
  input  logic sample_load,
  input  logic [31:0] sample,
  input  logic operand_load,
  input  logic [15:0] tap,
  input  logic first_tap,
  input  logic [14:0] rounding_offset,
  input  logic capture,
  output logic [29:0] result_real [4],
  output logic [29:0] result_imag [4]
);

  logic [31:0] next_sample;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [7:0] tap_real;
  logic signed [7:0] tap_imag;
  logic signed [23:0] product_real_real;
  logic signed [23:0] product_imag_imag;
  logic signed [23:0] product_real_imag;
  logic signed [23:0] product_imag_real;
  logic signed [24:0] sum_real;
  logic signed [24:0] sum_imag;
  logic signed [29:0] accumulator_real [4];
  logic signed [29:0] accumulator_imag [4];
  logic signed [29:0] head_real;
  logic signed [29:0] head_imag;

  // Stage the history sample
  always_ff @(posedge clk) begin
    if (sample_load) begin
      next_sample <= sample;
    end
    if (operand_load) begin
      sample_real <= next_sample[31:16];
      sample_imag <= next_sample[15:0];
    end
    tap_real <= tap[15:8];
    tap_imag <= tap[7:0];
  end

  // Multiply by the conjugate tap
  always_ff @(posedge clk) begin
    product_real_real <= tap_real * sample_real;
    product_imag_imag <= tap_imag * sample_imag;
    product_real_imag <= tap_real * sample_imag;
    product_imag_real <= tap_imag * sample_real;
  end

  // Add the products
  always_ff @(posedge clk) begin
    sum_real <= product_real_real + product_imag_imag;
    sum_imag <= product_real_imag - product_imag_real;
  end

  // Accumulate four sectors in rotation
  // The sector being summed always enters the last register and reaches the
  // head again four cycles later. Thirty-two taps of at most 2^23 each fit in
  // 30 bits, so the sum never wraps. The first tap starts from the rounding
  // offset, so the write-out only shifts and saturates.
  assign head_real = first_tap ? 30'(rounding_offset) : accumulator_real[0];
  assign head_imag = first_tap ? 30'(rounding_offset) : accumulator_imag[0];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      accumulator_real[index] <= accumulator_real[index + 1];
      accumulator_imag[index] <= accumulator_imag[index + 1];
    end
    accumulator_real[3] <= head_real + 30'(sum_real);
    accumulator_imag[3] <= head_imag + 30'(sum_imag);
  end

  // Hold the finished round
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int index = 0; index < 4; index++) begin
        result_real[index] <= accumulator_real[index];
        result_imag[index] <= accumulator_imag[index];
      end
    end
  end

endmodule
