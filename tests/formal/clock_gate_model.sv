// Clock gate model

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Start with the gate closed
  // The value matters only when a proof starts with clk high, and keeps the
  // gated clock low until the first low phase has loaded the latch.
  logic enable_latched = 1'b0;

  // Latch the enable while clk is low
  always_latch begin
    if (!clk) begin
      enable_latched <= enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
