// Reset X check of the final netlist

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 12.121;
  localparam real BUS_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 200;
  localparam int CHECK_CYCLES = 100;
  localparam int SHOWN_ERRORS = 8;

  logic clk_bp = 1'b0;
  logic HCLK = 1'b0;
  logic rst_bp_n = 1'b0;
  logic HRESETn = 1'b0;

  logic stave_ready;
  logic beam_valid;
  logic HREADYOUT;
  logic HRESP;
  logic irq;
  logic clk_fe_out;
  logic [7:0] scan_out;
  logic [31:0] beam_data;
  logic [7:0] beam_index;
  logic [15:0] beam_ping;
  logic [31:0] HRDATA;

  // Clocks
  always #(CORE_PERIOD_NS / 2) clk_bp = ~clk_bp;
  always #(BUS_PERIOD_NS / 2) HCLK = ~HCLK;

  // Every input but the clocks and resets at rest
  swath_bp dut (
    .clk_bp       (clk_bp),
    .rst_bp_n     (rst_bp_n),
    .HCLK         (HCLK),
    .HRESETn      (HRESETn),
    .scan_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .clk_fe_out   (clk_fe_out),
    .stave_valid  (1'b0),
    .stave_ready  (stave_ready),
    .stave_data   (32'd0),
    .stave_index  (6'd0),
    .stave_period (1'b0),
    .beam_valid   (beam_valid),
    .beam_ready   (1'b1),
    .beam_data    (beam_data),
    .beam_index   (beam_index),
    .beam_ping    (beam_ping),
    .HSEL         (1'b0),
    .HADDR        (12'd0),
    .HTRANS       (2'd0),
    .HWRITE       (1'b0),
    .HSIZE        (3'd0),
    .HWDATA       (32'd0),
    .HREADY       (1'b1),
    .HREADYOUT    (HREADYOUT),
    .HRDATA       (HRDATA),
    .HRESP        (HRESP),
    .irq          (irq)
  );

  // Control outputs, whose unknown bits fail the run
  wire [5:0] control = {stave_ready, beam_valid, HREADYOUT, HRESP, irq, clk_fe_out};
  string control_names [6] = '{"stave_ready", "beam_valid", "HREADYOUT", "HRESP", "irq", "clk_fe_out"};

  // Other outputs, only counted
  // scan_out is counted but never fails the run, because with scan_en low
  // each chain output follows its last flop, which may be a data flop with
  // no reset.
  wire [8+32+8+16+32-1:0] others = {scan_out, beam_data, beam_index, beam_ping, HRDATA};
  string other_names [5] = '{"scan_out", "beam_data", "beam_index", "beam_ping", "HRDATA"};
  int other_widths [5] = '{8, 32, 8, 16, 32};

  bit checking = 1'b0;
  int samples = 0;
  int control_unknown [6];
  int other_unknown [5];
  int errors = 0;
  int fe_rises = 0;

  // Count unknown bits of one output group
  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) count++;
    return count;
  endfunction

  // Sample every output mid-cycle of both clocks
  task automatic sample(string edge_name);
    int offset = 0;
    samples++;
    foreach (control_names[index]) begin
      if ($isunknown(control[5 - index])) begin
        control_unknown[index]++;
        if (errors < SHOWN_ERRORS)
          $display("xcheck: %0.1f ns %s is %b at the %s sample", $realtime, control_names[index],
                   control[5 - index], edge_name);
        errors++;
      end
    end
    offset = $bits(others);
    foreach (other_names[index]) begin
      offset -= other_widths[index];
      if (unknown_bits(64'(others >> offset), other_widths[index]) != 0)
        other_unknown[index]++;
    end
  endtask

  always @(negedge clk_bp) if (checking) sample("clk_bp");
  always @(negedge HCLK) if (checking) sample("HCLK");
  always @(posedge clk_fe_out) if (checking) fe_rises++;

  // Show which outputs are known at a step
  task automatic show(string step);
    $display("xcheck: %s: stave_ready %b beam_valid %b HREADYOUT %b HRESP %b irq %b clk_fe_out %b scan_out %b",
             step, stave_ready, beam_valid, HREADYOUT, HRESP, irq, clk_fe_out, scan_out);
  endtask

  // Reset, settle, check
  initial begin
    $display("xcheck: every register starts unknown, resets low for %0d clk_bp cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_bp);
    show("end of reset");
    #(CORE_PERIOD_NS / 4);
    rst_bp_n = 1'b1;
    HRESETn = 1'b1;
    $display("xcheck: %0.1f ns resets released, settling for %0d clk_bp cycles", $realtime, SETTLE_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge clk_bp);
    show("end of settling");
    $display("xcheck: %0.1f ns checking for %0d clk_bp cycles", $realtime, CHECK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_bp);
    checking = 1'b0;

    // Report
    foreach (control_names[index])
      $display("xcheck: control %s unknown in %0d of %0d samples", control_names[index],
               control_unknown[index], samples);
    foreach (other_names[index])
      $display("xcheck: other %s partly unknown in %0d of %0d samples", other_names[index],
               other_unknown[index], samples);
    $display("xcheck: clk_fe_out rose %0d times in %0d clk_bp cycles", fe_rises, CHECK_CYCLES);
    if (fe_rises < CHECK_CYCLES / 4 - 1) begin
      $display("xcheck: clk_fe_out does not run");
      errors++;
    end
    if (samples == 0) errors++;
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("%0d unknown control samples or a stopped clk_fe_out", errors);
    end
    $finish;
  end

endmodule
