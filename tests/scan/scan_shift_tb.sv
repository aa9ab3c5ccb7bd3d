// Scan shift testbench

`timescale 1ns / 1ps

// Chip select check, bound into every macro
// The selects are read 1 ns after each scan_clk edge, once the netlist has
// settled, so the zero-delay updates at the edge are not taken as glitches.
module scan_select_check (
  input logic csb0,
  input logic csb1
);

  localparam real SETTLE_NS = 1.0;
  localparam int SHOWN_ERRORS = 4;

  initial scan_shift_tb.select_macros++;

  always @(scan_shift_tb.scan_clk) begin
    #(SETTLE_NS);
    if (scan_shift_tb.test_mode === 1'b1) begin
      scan_shift_tb.select_samples++;
      if (csb0 !== 1'b1 || csb1 !== 1'b1) begin
        scan_shift_tb.select_active++;
        if (scan_shift_tb.select_active <= SHOWN_ERRORS) begin
          $display("scan: %m: chip selects csb0=%b csb1=%b in test mode at %0t", csb0, csb1, $time);
        end
      end
    end
  end

endmodule

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 2048;
  localparam int SHOWN_ERRORS = 4;
  localparam real PERIOD_NS = 40.0;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  int longest;
  logic stream [CHAINS][5 * MAX_LENGTH];
  int compared [CHAINS];
  int wrong [CHAINS];
  int wrong_total;
  int select_macros;
  int select_samples;
  int select_active;

  // Both chip selects of every macro stay high while test_mode is high
  bind sky130_sram_2kbyte_1rw1r_32x512_8 scan_select_check u_select_check (.csb0 (csb0), .csb1 (csb1));
  bind sky130_sram_1kbyte_1rw1r_32x256_8 scan_select_check u_select_check (.csb0 (csb0), .csb1 (csb1));

  // Hold every clock but scan_clk and both resets inactive
  // With test_mode high each domain reset comes from its port, and clk_bp
  // is held low as in the shift constraints.
  swath_bp dut (
    .clk_bp       (1'b0),
    .rst_bp_n     (1'b1),
    .HCLK         (1'b0),
    .HRESETn      (1'b1),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .clk_fe_out   (),
    .stave_valid  (1'b0),
    .stave_ready  (),
    .stave_data   (32'd0),
    .stave_index  (6'd0),
    .stave_period (1'b0),
    .beam_valid   (),
    .beam_ready   (1'b0),
    .beam_data    (),
    .beam_index   (),
    .beam_ping    (),
    .HSEL         (1'b0),
    .HADDR        (12'd0),
    .HTRANS       (2'd0),
    .HWRITE       (1'b0),
    .HSIZE        (3'd0),
    .HWDATA       (32'd0),
    .HREADY       (1'b1),
    .HREADYOUT    (),
    .HRDATA       (),
    .HRESP        (),
    .irq          ()
  );

  // Build each chain's input stream
  // Each pattern fills the longest chain: alternating bits, all zeros, all
  // ones, then a pseudo-random run seeded by the chain number, which a
  // short between two chains or a wrong length cannot pass. The random run
  // goes on while the last patterns leave the chains.
  task automatic build_streams();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ 16'(chain + 1);
      for (int index = 0; index < 5 * longest; index++) begin
        case (index / longest)
          0: stream[chain][index] = 1'((index + chain) % 2);
          1: stream[chain][index] = 1'b0;
          2: stream[chain][index] = 1'b1;
          default: begin
            stream[chain][index] = lfsr[0];
            lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
          end
        endcase
      end
    end
  endtask

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])
          || lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: no valid +length%0d", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      $display("scan: chain %0d length %0d", chain, lengths[chain]);
    end
    build_streams();

    // Let the clock gates' latches open on the low clock
    #(2 * PERIOD_NS);

    // Shift until every stream has left its chain
    // Inputs change on the falling edge, and scan_out is read there, after
    // the rising edge has moved the bits one flop on.
    for (int edge_count = 1; edge_count < 5 * longest; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][edge_count - 1];
      end
      #(PERIOD_NS / 2) scan_clk = 1'b1;
      #(PERIOD_NS / 2) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= lengths[chain] && edge_count - lengths[chain] < 4 * longest) begin
          compared[chain]++;
          if (scan_out[chain] !== stream[chain][edge_count - lengths[chain]]) begin
            wrong[chain]++;
            if (wrong[chain] <= SHOWN_ERRORS) begin
              $display("scan: chain %0d bit %0d: expected %b, got %b", chain, edge_count - lengths[chain],
                       stream[chain][edge_count - lengths[chain]], scan_out[chain]);
            end
          end
        end
      end
    end

    // Report every chain
    wrong_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d, %0d bits compared, %0d wrong", chain, lengths[chain], compared[chain],
               wrong[chain]);
      wrong_total += wrong[chain];
    end
    $display("scan: chip selects of %0d macros sampled %0d times in test mode, %0d active", select_macros,
             select_samples, select_active);
    if (wrong_total > 0) begin
      $error("SCAN FAIL: %0d wrong bits", wrong_total);
    end else if (select_macros == 0 || select_samples == 0 || select_active > 0) begin
      $error("SCAN FAIL: chip selects active in test mode or never sampled");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
