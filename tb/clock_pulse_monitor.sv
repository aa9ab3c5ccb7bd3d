// Forwarded clock pulse monitor

module clock_pulse_monitor #(
  parameter int STOP_CYCLES = 6,
  parameter int RESTART_CYCLES = 3
) (
  input  logic clk_bp,
  input  logic clk_fe_out,
  input  logic rst_bp_n,
  input  logic enable,
  output int pulses_checked,
  output int reset_entries,
  output int reset_exits
);

  // Times are compared to one picosecond, the bench's precision
  localparam real TOLERANCE_NS = 0.002;

  realtime clk_bp_rise;
  realtime clk_bp_period;
  realtime forwarded_rise;
  realtime forwarded_fall;
  logic seen_rise;
  logic seen_fall;
  logic in_reset;
  int reset_cycles;
  int release_cycles;
  logic awaiting_restart;
  logic long_reset;
  int due_cycles;

  initial begin
    clk_bp_rise = 0.0;
    clk_bp_period = 0.0;
    seen_rise = 1'b0;
    seen_fall = 1'b0;
    in_reset = 1'b0;
    reset_cycles = 0;
    release_cycles = 0;
    awaiting_restart = 1'b0;
    long_reset = 1'b0;
    due_cycles = 0;
    pulses_checked = 0;
    reset_entries = 0;
    reset_exits = 0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: clk_fe_out at %0t ps: %s", $time, message);

    // Block here, since a simulator may run on to the end of the time step after $finish
    $finish;
    wait (1'b0);
  endtask

  // Track clk_bp and the reset
  always @(posedge clk_bp) begin
    if (clk_bp_rise > 0.0)
      clk_bp_period = $realtime - clk_bp_rise;
    clk_bp_rise = $realtime;

    if (!enable) begin
      in_reset = 1'b0;
      awaiting_restart = 1'b0;
      seen_rise = 1'b0;
      seen_fall = 1'b0;
    end else if (!rst_bp_n) begin
      if (!in_reset)
        reset_entries++;
      in_reset = 1'b1;
      reset_cycles++;
      if (reset_cycles > STOP_CYCLES && clk_fe_out !== 1'b0)
        fail($sformatf("not held low %0d clk_bp cycles into core reset", reset_cycles));
    end else begin
      if (in_reset) begin
        reset_exits++;
        awaiting_restart = 1'b1;
        long_reset = reset_cycles > STOP_CYCLES;
        release_cycles = 0;
        due_cycles = 0;
      end
      in_reset = 1'b0;
      reset_cycles = 0;

      // Restart at the third edge after a full stop, else once low for two cycles
      if (awaiting_restart) begin
        release_cycles++;
        if (release_cycles > RESTART_CYCLES && long_reset)
          fail($sformatf("no pulse by clk_bp edge %0d after a full core reset", release_cycles - 1));
        if (release_cycles > RESTART_CYCLES && due_cycles > 1)
          fail($sformatf("no pulse by clk_bp edge %0d after a short core reset, low for two cycles",
                         release_cycles - 1));
        if (release_cycles >= RESTART_CYCLES && clk_fe_out === 1'b0 && seen_fall
            && $realtime - forwarded_fall >= 2.0 * clk_bp_period - TOLERANCE_NS)
          due_cycles++;
      end
    end
  end

  // Check every rising edge
  always @(posedge clk_fe_out) begin
    if (enable) begin
      if ($realtime != clk_bp_rise)
        fail("rising edge not aligned with a clk_bp rising edge");
      if (in_reset && reset_cycles > STOP_CYCLES)
        fail("rising edge during core reset");
      if (awaiting_restart && long_reset && release_cycles < RESTART_CYCLES)
        fail($sformatf("rising edge at clk_bp edge %0d after core reset, before edge %0d", release_cycles,
                       RESTART_CYCLES));
      if (seen_fall && $realtime - forwarded_fall < 2.0 * clk_bp_period - TOLERANCE_NS)
        fail($sformatf("low time %0.3f ns, shorter than two clk_bp periods", $realtime - forwarded_fall));
      forwarded_rise = $realtime;
      seen_rise = 1'b1;
      awaiting_restart = 1'b0;
    end
  end

  // Check every falling edge
  always @(negedge clk_fe_out) begin
    if (enable) begin
      if ($realtime != clk_bp_rise)
        fail("falling edge not aligned with a clk_bp rising edge");
      if (seen_rise) begin
        if ($realtime - forwarded_rise < 2.0 * clk_bp_period - TOLERANCE_NS)
          fail($sformatf("high time %0.3f ns, shorter than two clk_bp periods", $realtime - forwarded_rise));
        if ($realtime - forwarded_rise > 2.0 * clk_bp_period + TOLERANCE_NS)
          fail($sformatf("high time %0.3f ns, longer than two clk_bp periods", $realtime - forwarded_rise));
        pulses_checked++;
      end
      forwarded_fall = $realtime;
      seen_fall = 1'b1;
    end
  end

endmodule
