// Gate enable checks

module gate_enable_checks #(
  parameter int REPORT_LIMIT = 4
) (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic domain_reset_n
);

  int judged_edges = 0;
  int failures = 0;

  initial
    $display("bench: gate enable check in %m");

  // Judge the enables latched at each edge out of reset
  // An unknown enable turns the gated clock from 0 to X, which the simulator
  // takes as a rising edge, so the registers behind the gate would load known
  // values and hide the X. Sampled values are judged, as the gate's latch
  // holds them at the edge, and the reset is sampled too, so the first edge
  // judged is the one after the domain reset releases.
  always @(posedge clk) begin
    if ($sampled(domain_reset_n) === 1'b1) begin
      judged_edges++;
      if ($isunknown({$sampled(enable), $sampled(test_enable)})) begin
        failures++;
        if (failures <= REPORT_LIMIT)
          $error("unknown clock gate enable in %m at %0t ps: enable %b test_enable %b", $realtime,
                 $sampled(enable), $sampled(test_enable));
      end
    end
  end

  // Fail a check that judged nothing
  // It prints only on failure, because the bench's last line must stay BENCH PASS.
  final begin
    if (judged_edges == 0)
      $error("gate enable check in %m judged no clock edge out of reset");
    if (failures > REPORT_LIMIT)
      $error("%0d unknown enables in %m, the first %0d reported", failures, REPORT_LIMIT);
  end

endmodule

// Judge every gate from the clk_bp domain reset
// Each enable is made of clk_bp and clk_fe registers and the scan_en port.
// The clk_fe and clk_mem resets assert with it and release after it, so while
// it is released every source register runs or is held in reset.
bind clock_gate gate_enable_checks u_gate_enable_checks (
  .clk            (clk),
  .enable         (enable),
  .test_enable    (test_enable),
  .domain_reset_n (swath_bp.rst_bp_sync_n)
);
