// Clock and reset generation

module clock_reset (
  input  logic clk_bp,
  input  logic scan_clk,
  input  logic HCLK,
  input  logic test_mode,
  input  logic rst_bp_n,
  input  logic HRESETn,
  output logic clk_bp_root,
  output logic clk_mem_root,
  output logic clk_fe_root,
  output logic hclk_root,
  output logic rst_bp_sync_n,
  output logic rst_mem_sync_n,
  output logic rst_fe_sync_n,
  output logic hreset_sync_n,
  output logic core_reset_hclk,
  output logic [1:0] bp_phase,
  output logic write_window
);

  logic divider_run;
  logic div2_q;
  logic div4_q;
  logic fe_low_q;
  logic restart;
  logic fe_toggle;
  logic fe_seen;
  logic fe_seen_last;
  logic fe_edge_seen;
  logic phase_valid;
  logic core_reset_async_n;

  // Synchronize run on the port clock
  // The dividers and this synchronizer form the divider group ahead of the
  // test muxes. Its only inputs are rst_bp_n and its own state, so no tree
  // register launches into it.
  synchronizer u_divider_run_sync (
    .clk   (clk_bp),
    .rst_n (1'b1),
    .d     (rst_bp_n),
    .q     (divider_run)
  );

  // Divide the port clock
  // The dividers have no reset and stay off the scan chains. After a stop in
  // mid-cycle the restart waits until clk_fe has been low for two clk_bp
  // cycles, so a short reset never shortens a clk_fe low phase.
  // Blocking assignments, each reading the old values above it, make the
  // divided clocks rise in the same simulation step as clk_bp, so every
  // domain samples the values from before the shared edge.
  always_ff @(posedge clk_bp) begin
    restart = divider_run & (div4_q | fe_low_q);
    fe_low_q = ~div4_q;
    div4_q = div2_q ? div4_q : (restart & ~div4_q);
    div2_q = restart & ~div2_q;
  end

  // Select roots
  clock_mux u_bp_mux (
    .clk0    (clk_bp),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_bp_root)
  );

  clock_mux u_mem_mux (
    .clk0    (div2_q),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_mem_root)
  );

  clock_mux u_fe_mux (
    .clk0    (div4_q),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_fe_root)
  );

  clock_mux u_hclk_mux (
    .clk0    (HCLK),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (hclk_root)
  );

  // Toggle at every clk_fe edge
  always_ff @(posedge clk_fe_root or negedge rst_fe_sync_n) begin
    if (!rst_fe_sync_n) begin
      fe_toggle <= 1'b0;
    end else begin
      fe_toggle <= ~fe_toggle;
    end
  end

  // Recover the divider phase on the clk_bp tree
  // The toggle is sampled as an ordinary synchronous path. Its change shows in
  // the cycle after a clk_fe edge, where the dividers stand at 10, so the
  // counter loads 01 at the end of it and counts down from there.
  assign fe_edge_seen = fe_seen ^ fe_seen_last;

  always_ff @(posedge clk_bp_root or negedge rst_bp_sync_n) begin
    if (!rst_bp_sync_n) begin
      fe_seen <= 1'b0;
      fe_seen_last <= 1'b0;
      phase_valid <= 1'b0;
      bp_phase <= 2'b00;
    end else begin
      fe_seen <= fe_toggle;
      fe_seen_last <= fe_seen;
      if (fe_edge_seen) begin
        phase_valid <= 1'b1;
        bp_phase <= 2'b01;
      end else if (phase_valid) begin
        bp_phase <= bp_phase - 2'd1;
      end
    end
  end

  // Open the history write window
  // It is high in the two middle clk_bp cycles of each clk_fe cycle (bp_phase
  // 10 and 01) and moves only at clk_mem falling edges, so a clk_fe write is
  // sampled at the clk_mem edge in the middle of the clk_fe cycle alone.
  always_ff @(posedge clk_bp_root or negedge rst_bp_sync_n) begin
    if (!rst_bp_sync_n) begin
      write_window <= 1'b0;
    end else begin
      write_window <= bp_phase[1];
    end
  end

  // Synchronize domain resets
  reset_synchronizer u_bp_reset (
    .clk       (clk_bp_root),
    .rst_in_n  (rst_bp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_bp_sync_n)
  );

  reset_synchronizer u_mem_reset (
    .clk       (clk_mem_root),
    .rst_in_n  (rst_bp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_mem_sync_n)
  );

  reset_synchronizer u_fe_reset (
    .clk       (clk_fe_root),
    .rst_in_n  (rst_bp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fe_sync_n)
  );

  reset_synchronizer u_hclk_reset (
    .clk       (hclk_root),
    .rst_in_n  (HRESETn),
    .test_mode (test_mode),
    .rst_out_n (hreset_sync_n)
  );

  // Carry core reset status to HCLK
  // The reset synchronizer captures an asynchronous assertion, and two more
  // flops settle it before any bus response logic sees it. The bus reset
  // leaves these flops running, so the status is current as soon as the bus
  // logic leaves its own reset.
  reset_synchronizer u_core_reset_capture (
    .clk       (hclk_root),
    .rst_in_n  (rst_bp_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_async_n)
  );

  synchronizer u_core_reset_sync (
    .clk   (hclk_root),
    .rst_n (1'b1),
    .d     (~core_reset_async_n),
    .q     (core_reset_hclk)
  );

  // Check divided clock pulses
  // clk_mem is high for one clk_bp cycle and low for at least one, clk_fe high
  // for two and low for at least two, and clk_fe rises only with clk_mem.
  // The checks rest while rst_bp_n is low, because the dividers have no reset
  // and may start in any state.
  property mem_high_single;
    @(posedge clk_bp) disable iff (!rst_bp_n) div2_q |=> !div2_q;
  endproperty

  property fe_high_full;
    @(posedge clk_bp) disable iff (!rst_bp_n) $rose(div4_q) |=> div4_q;
  endproperty

  property fe_high_bounded;
    @(posedge clk_bp) disable iff (!rst_bp_n) div4_q && $past(div4_q) |=> !div4_q;
  endproperty

  property fe_low_full;
    @(posedge clk_bp) disable iff (!rst_bp_n) $fell(div4_q) |=> !div4_q;
  endproperty

  property fe_rises_with_mem;
    @(posedge clk_bp) disable iff (!rst_bp_n) $rose(div4_q) |-> div2_q;
  endproperty

  assert property (mem_high_single);
  assert property (fe_high_full);
  assert property (fe_high_bounded);
  assert property (fe_low_full);
  assert property (fe_rises_with_mem);

`ifndef SYNTHESIS
  // Arm the phase checks at the first clk_fe domain reset
  // Before it the toggle holds no defined state. A random start in simulation
  // can also leave a reset low with no falling edge while clk_fe is stopped,
  // which keeps the toggle from clearing until the next reset.
  logic fe_reset_seen = 1'b0;

  always @(negedge rst_fe_sync_n) begin
    fe_reset_seen <= 1'b1;
  end

  // The recovered phase equals the dividers in every cycle once it is valid
  property phase_matches_dividers;
    @(posedge clk_bp) disable iff (test_mode || !rst_bp_n || !fe_reset_seen)
      phase_valid |-> bp_phase == {div4_q, div2_q};
  endproperty

  // The window never moves at a clk_mem rising edge
  property window_still_at_mem_edge;
    @(posedge clk_bp) disable iff (test_mode || !rst_bp_n || !fe_reset_seen)
      phase_valid && !bp_phase[0] |=> $stable(write_window);
  endproperty

  // Nothing is seen before the dividers run
  property phase_waits_for_clk_fe;
    @(posedge clk_bp) disable iff (test_mode || !rst_bp_n || !fe_reset_seen)
      !phase_valid |-> bp_phase == 2'b00 && !write_window;
  endproperty

  assert property (phase_matches_dividers);
  assert property (window_still_at_mem_edge);
  assert property (phase_waits_for_clk_fe);
`endif

endmodule
