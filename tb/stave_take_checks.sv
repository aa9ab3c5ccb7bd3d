// Stave take checks

module stave_take_checks #(
  parameter real DRIVE_DELAY_NS = 1.0
) (
  input logic clk_fe_out,
  input logic stave_valid,
  input logic stave_ready,
  input logic [31:0] stave_data,
  input logic [5:0] stave_index,
  input logic stave_period,
  input int staves_sent,
  input int core_resets
);

  int staves_taken = 0;
  int restarts_taken = 0;

  initial
    $display("bench: stave take check in %m");

  // Judge each transfer once the driver has counted it
  // send_stave counts its stave one drive delay after the edge that took it,
  // so the judge looks two drive delays after the edge. The stave that a core
  // reset holds on the port is taken with no count, and it is all zero.
  task automatic judge_take(input int sent_before, input logic [38:0] stave, input realtime edge_time);
    #(2.0 * DRIVE_DELAY_NS);
    if (staves_sent == sent_before && core_resets > restarts_taken && stave == '0)
      restarts_taken++;
    else if (staves_sent != sent_before + 1)
      $error("stave taken at %0t ps that the bench did not send: index %0d period %0d data %08x (%0d taken, %0d sent)",
             edge_time, stave[37:32], stave[38], stave[31:0], staves_taken, staves_sent + restarts_taken);
    else if (staves_taken != staves_sent + restarts_taken)
      $error("%0d staves taken, where the driver sent %0d and held %0d through core resets", staves_taken,
             staves_sent, restarts_taken);
  endtask

  // Count transfers
  always @(posedge clk_fe_out) begin
    if (stave_valid === 1'b1 && stave_ready === 1'b1) begin
      staves_taken++;
      fork
        judge_take(staves_sent, {stave_period, stave_index, stave_data}, $realtime);
      join_none
    end
  end

endmodule

bind swath_bp_tb stave_take_checks #(
  .DRIVE_DELAY_NS (DRIVE_DELAY_NS)
) u_stave_take_checks (
  .clk_fe_out   (clk_fe_out),
  .stave_valid  (stave_valid),
  .stave_ready  (stave_ready),
  .stave_data   (stave_data),
  .stave_index  (stave_index),
  .stave_period (stave_period),
  .staves_sent  (staves_sent),
  .core_resets  (core_resets)
);
