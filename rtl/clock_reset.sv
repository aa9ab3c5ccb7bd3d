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

  logic run;
  logic div2_q;
  logic div4_q;
  logic fe_low_q;
  logic restart;
  logic phase_fe_low;
  logic phase_restart;
  logic core_reset_async_n;

  // Synchronize run on the clk_bp tree
  // The divider phase replica below must read run from a register on its own
  // tree, since a launch from the port clock lands 3 ns or more ahead of the
  // tree's registers. The dividers read it from the tree instead, a pair whose
  // late launch leaves hold safe.
  synchronizer u_run_sync (
    .clk   (clk_bp_root),
    .rst_n (1'b1),
    .d     (rst_bp_n),
    .q     (run)
  );

  // Divide the port clock
  // The dividers have no reset and stay off the scan chains. After a stop in
  // mid-cycle the restart waits until clk_fe has been low for two clk_bp
  // cycles, so a short reset never shortens a clk_fe low phase.
  // Blocking assignments, each reading the old values above it, make the
  // divided clocks rise in the same simulation step as clk_bp, so every
  // domain samples the values from before the shared edge.
  always_ff @(posedge clk_bp) begin
    restart = run & (div4_q | fe_low_q);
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

  // Replicate divider phase
  assign phase_restart = run & (bp_phase[1] | phase_fe_low);

  always_ff @(posedge clk_bp_root) begin
    bp_phase[0] <= phase_restart & ~bp_phase[0];
    bp_phase[1] <= bp_phase[0] ? bp_phase[1] : (phase_restart & ~bp_phase[1]);
    phase_fe_low <= ~bp_phase[1];
  end

  // Open the history write window
  // It is high in the two middle clk_bp cycles of each clk_fe cycle (bp_phase
  // 10 and 01) and moves only at clk_mem falling edges, so a clk_fe write is
  // sampled at the clk_mem edge in the middle of the clk_fe cycle alone.
  always_ff @(posedge clk_bp_root) begin
    write_window <= bp_phase[1];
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
  // The checks rest while rst_bp_n is low, because the dividers and their
  // replica have no reset and may start in any state.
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

  property phase_matches_dividers;
    @(posedge clk_bp) disable iff (test_mode || !rst_bp_n) bp_phase === {div4_q, div2_q};
  endproperty

  assert property (mem_high_single);
  assert property (fe_high_full);
  assert property (fe_high_bounded);
  assert property (fe_low_full);
  assert property (fe_rises_with_mem);
  assert property (phase_matches_dividers);

endmodule
