// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypass in test mode
  // The domain reset comes straight from the port during shift, so no scan
  // flop in this synchronizer can reset its domain while a chain loads.
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
