// Scan shift testbench of the RTL

`timescale 1ns / 1ps

// Chip select check, bound into every macro model
module shift_select_check (
  input logic csb0,
  input logic csb1
);

  localparam real SETTLE_NS = 1.0;

  initial shift_rtl_tb.select_macros++;

  always @(shift_rtl_tb.scan_clk) begin
    #(SETTLE_NS);
    if (shift_rtl_tb.test_mode === 1'b1) begin
      shift_rtl_tb.select_samples++;
      if (csb0 !== 1'b1 || csb1 !== 1'b1) begin
        $error("shift: %m: chip selects csb0=%b csb1=%b in test mode", csb0, csb1);
      end
    end
  end

endmodule

module shift_rtl_tb;

  localparam int COEFF_WORDS = 512;
  localparam int STAVES = 64;
  localparam int BEAMS = 256;
  localparam int SCRIPT_DEPTH = 1 << 16;
  localparam int CHAIN_LENGTH = 924;
  localparam int RESET_CYCLES = 16;
  localparam int QUIET_CYCLES = 64;
  localparam int BUSY_CYCLES = 200;
  localparam int SAMPLE_LIMIT_CYCLES = 20000;
  localparam int STATUS_LIMIT = 16;
  localparam int ACCESS_LIMIT = 27;
  localparam real CORE_PERIOD_NS = 12.121;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real STEP_NS = 100.0;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] BUS_STATUS = 12'h004;
  localparam logic [11:0] SHIFT = 12'h048;
  localparam logic [11:0] COEFF_BASE = 12'h800;
  localparam logic [3:0] OP_STAVE = 4'd0;

  // Ports
  logic clk_bp = 1'b0;
  logic rst_bp_n = 1'b1;
  logic HCLK = 1'b0;
  logic HRESETn = 1'b1;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic clk_fe_out;
  logic stave_valid = 1'b0;
  logic stave_ready;
  logic [31:0] stave_data = '0;
  logic [5:0] stave_index = '0;
  logic stave_period = 1'b0;
  logic beam_valid;
  logic beam_ready = 1'b1;
  logic [31:0] beam_data;
  logic [7:0] beam_index;
  logic [15:0] beam_ping;
  logic HSEL = 1'b0;
  logic [11:0] HADDR = '0;
  logic [1:0] HTRANS = 2'b00;
  logic HWRITE = 1'b0;
  logic [2:0] HSIZE = 3'b010;
  logic [31:0] HWDATA = '0;
  logic HREADY;
  logic HREADYOUT;
  logic [31:0] HRDATA;
  logic HRESP;
  logic irq;

  swath_bp dut (.*);

  assign HREADY = HREADYOUT;

  // Both chip selects of every macro stay high while test_mode is high
  bind sky130_sram_2kbyte_1rw1r_32x512_8 shift_select_check u_select_check (.csb0 (csb0), .csb1 (csb1));
  bind sky130_sram_1kbyte_1rw1r_32x256_8 shift_select_check u_select_check (.csb0 (csb0), .csb1 (csb1));

  // Case images
  string case_folder;
  string exit_style;
  logic [32:0] coefficient_image [COEFF_WORDS];
  logic [32:0] config_image [1];
  logic [64:0] script [SCRIPT_DEPTH];
  logic [64:0] expected [BEAMS];
  logic [63:0] staves [STAVES];

  // Progress
  longint cycle = 0;
  logic clk_bp_on = 1'b1;
  logic hclk_on = 1'b1;
  logic checking = 1'b0;
  int beams_checked = 0;
  int beams_total = 0;
  int samples_total = 0;
  int visits = 0;
  int shift_cycles = 0;
  int select_macros = 0;
  int select_samples = 0;

  // Clocks that stop low
  // HCLK is asynchronous to clk_bp, so it starts on an unrelated phase.
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_bp = clk_bp_on ? ~clk_bp : 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      HCLK = hclk_on ? ~HCLK : 1'b0;
    end
  end

  always @(posedge clk_bp)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $fatal(1, "SHIFT FAIL: %s (cycle %0d)", message, cycle);
  endtask

  // Check every beam of the sample against the case
  always @(posedge clk_bp) begin
    if (checking && rst_bp_n && beam_valid === 1'b1 && beam_ready) begin
      if (beams_checked >= BEAMS)
        fail("beam beyond the sample");
      if ({beam_ping, beam_index, beam_data} !== expected[beams_checked][55:0])
        fail($sformatf("beam %0d: expected ping %0d index %0d data %08x, seen ping %0d index %0d data %08x",
                       beams_checked, expected[beams_checked][55:40], expected[beams_checked][39:32],
                       expected[beams_checked][31:0], beam_ping, beam_index, beam_data));
      beams_checked++;
      beams_total++;
    end
  end

  // AHB master, one transfer at a time from an HCLK edge
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic response, output logic [31:0] read_data);
    int waits;

    @(posedge HCLK);
    #(DRIVE_DELAY_NS);
    HSEL = 1'b1;
    HADDR = address;
    HTRANS = 2'b10;
    HWRITE = write;
    do
      @(posedge HCLK);
    while (HREADY !== 1'b1);
    #(DRIVE_DELAY_NS);
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
    HWDATA = write ? write_data : '0;

    waits = 0;
    @(posedge HCLK);
    while (HREADYOUT !== 1'b1) begin
      waits++;
      if (waits > ACCESS_LIMIT)
        fail($sformatf("access to %03x held more than %0d HCLK cycles", address, ACCESS_LIMIT));
      @(posedge HCLK);
    end
    response = HRESP;
    read_data = HRDATA;
    #(DRIVE_DELAY_NS);
    HWDATA = '0;
  endtask

  task automatic host_write(input logic [11:0] address, input logic [31:0] data);
    logic response;
    logic [31:0] ignored;

    ahb_access(1'b1, address, data, response, ignored);
    if (response !== 1'b0)
      fail($sformatf("write of %08x to %03x got ERROR", data, address));
  endtask

  task automatic host_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic response;
    logic [31:0] data;

    ahb_access(1'b0, address, '0, response, data);
    if (response !== 1'b0 || (data & mask) !== (value & mask))
      fail($sformatf("read of %03x got response %b data %08x, expected OKAY and %08x under %08x", address,
                     response, data, value, mask));
  endtask

  // Load the case
  task automatic load_case();
    int count;

    foreach (coefficient_image[word])
      coefficient_image[word] = {1'b1, 32'd0};
    config_image[0] = {1'b1, 32'd0};
    foreach (script[line])
      script[line] = {1'b1, 64'd0};
    foreach (expected[line])
      expected[line] = {1'b1, 64'd0};
    $readmemh({case_folder, "/coeff.hex"}, coefficient_image);
    $readmemh({case_folder, "/config.hex"}, config_image);
    $readmemh({case_folder, "/script.hex"}, script);
    $readmemh({case_folder, "/expect.hex"}, expected);

    foreach (coefficient_image[word])
      if (coefficient_image[word][32] !== 1'b0)
        fail($sformatf("%s/coeff.hex has no word %0d", case_folder, word));
    if (config_image[0][32] !== 1'b0)
      fail($sformatf("%s/config.hex is empty", case_folder));
    foreach (expected[line])
      if (expected[line][64] !== 1'b0 || expected[line][63:60] !== 4'h0)
        fail($sformatf("%s/expect.hex line %0d is not a beam", case_folder, line));

    // Take the first sample's staves, which open with a period flag
    count = 0;
    for (int line = 0; line < SCRIPT_DEPTH && script[line][64] === 1'b0 && count < STAVES; line++) begin
      if (script[line][63:60] == OP_STAVE) begin
        if (script[line][37:32] != 6'(count) || script[line][38] != (count == 0))
          fail($sformatf("%s/script.hex line %0d is not stave %0d of the first sample", case_folder, line, count));
        staves[count] = script[line][63:0];
        count++;
      end
    end
    if (count != STAVES)
      fail($sformatf("%s/script.hex holds %0d staves, %0d needed", case_folder, count, STAVES));
    $display("shift: case %s, %0d staves and %0d beams of its first sample", case_folder, STAVES, BEAMS);
  endtask

  // Reset with both clocks running
  task automatic reset_block();
    repeat (RESET_CYCLES) @(posedge clk_bp);
    @(posedge HCLK);
    #(DRIVE_DELAY_NS);
    HRESETn = 1'b1;
    @(posedge clk_bp);
    #(DRIVE_DELAY_NS);
    rst_bp_n = 1'b1;
    repeat (8) @(posedge clk_bp);
    $display("shift: resets released at cycle %0d", cycle);
  endtask

  // Load the coefficients, SHIFT and RUN
  task automatic configure();
    logic response;
    logic [31:0] data;
    int reads;

    reads = 0;
    do begin
      ahb_access(1'b0, BUS_STATUS, '0, response, data);
      reads++;
      if (reads > STATUS_LIMIT)
        fail("BUS_STATUS.CORE_RESET never cleared");
    end while (response !== 1'b0 || data[0] !== 1'b0);
    for (int word = 0; word < COEFF_WORDS; word++)
      host_write(COEFF_BASE + 12'(4 * word), coefficient_image[word][31:0]);
    host_write(SHIFT, config_image[0][31:0]);
    host_write(CONTROL, 32'd1);
    host_check(CONTROL, 32'h1, 32'h1);
    host_check(COEFF_BASE + 12'h1fc, 32'hffffffff, coefficient_image[127][31:0]);
    $display("shift: %0d coefficient words, SHIFT and RUN written and read back at cycle %0d", COEFF_WORDS, cycle);
  endtask

  // Send the sample's staves on clk_fe_out
  task automatic send_sample();
    beams_checked = 0;
    checking = 1'b1;
    for (int number = 0; number < STAVES; number++) begin
      @(posedge clk_fe_out);
      #(DRIVE_DELAY_NS);
      stave_valid = 1'b1;
      stave_data = staves[number][31:0];
      stave_index = staves[number][37:32];
      stave_period = staves[number][38];
      do
        @(posedge clk_fe_out);
      while (stave_ready !== 1'b1);
      #(DRIVE_DELAY_NS);
      stave_valid = 1'b0;
    end
    $display("shift: %0d staves sent by cycle %0d", STAVES, cycle);
  endtask

  // Wait for every beam of the sample on the beam port
  task automatic drain_sample();
    longint start;

    start = cycle;
    while (beams_checked < BEAMS) begin
      @(posedge clk_bp);
      if (cycle - start > SAMPLE_LIMIT_CYCLES)
        fail($sformatf("only %0d of %0d beams within %0d cycles", beams_checked, BEAMS, SAMPLE_LIMIT_CYCLES));
    end
    repeat (QUIET_CYCLES) @(posedge clk_bp);
    if (beam_valid !== 1'b0)
      fail("beam_valid high after the sample drained");
    samples_total++;
    $display("shift: %0d beams of the sample checked, port quiet at cycle %0d", BEAMS, cycle);
  endtask

  // Enter test mode and shift
  // Scan data never reaches an RTL register, since the chains are stitched
  // after placement, so every register runs its functional logic on scan_clk.
  task automatic shift(input string state);
    visits++;
    checking = 1'b0;
    clk_bp_on = 1'b0;
    hclk_on = 1'b0;
    wait (clk_bp === 1'b0 && HCLK === 1'b0);
    #(STEP_NS);
    $display("shift: visit %0d, clk_bp and HCLK stopped low at cycle %0d, %s", visits, cycle, state);
    test_mode = 1'b1;
    #(STEP_NS);
    scan_en = 1'b1;
    #(STEP_NS);

    // Change scan_in at each falling edge
    for (int number = 0; number < CHAIN_LENGTH; number++) begin
      scan_in = 8'($urandom);
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
      shift_cycles++;
    end
    $display("shift: %0d scan_clk cycles at %0.0f MHz shifted", CHAIN_LENGTH, 1000.0 / SCAN_PERIOD_NS);
  endtask

  // Leave test mode
  // The documented exit enters both resets before test_mode falls and holds
  // rst_bp_n low with clk_bp running. The reverse of entry, with the resets
  // high, is not a legal exit and serves only to see the checks fail.
  task automatic leave();
    #(SCAN_PERIOD_NS / 2.0);
    scan_en = 1'b0;
    #(STEP_NS);
    if (exit_style == "reverse") begin
      test_mode = 1'b0;
      #(STEP_NS);
      clk_bp_on = 1'b1;
      hclk_on = 1'b1;
      repeat (64) @(posedge clk_bp);
      #(DRIVE_DELAY_NS);
      rst_bp_n = 1'b0;
      HRESETn = 1'b0;
      $display("shift: left test mode with both resets high, then reset at cycle %0d", cycle);
    end else begin
      rst_bp_n = 1'b0;
      HRESETn = 1'b0;
      #(STEP_NS);
      test_mode = 1'b0;
      #(STEP_NS);
      clk_bp_on = 1'b1;
      hclk_on = 1'b1;
      $display("shift: left test mode with both resets low, clocks started at cycle %0d", cycle);
    end
    reset_block();
  endtask

  // Visit test mode, leave it and configure again
  task automatic visit(input string state);
    shift(state);
    leave();
    configure();
  endtask

  // Stop at a clk_bp edge once the engine holds the given state
  task automatic await_state(input string state);
    repeat (BUSY_CYCLES) @(posedge clk_bp);
    forever begin
      @(posedge clk_bp);
      #(DRIVE_DELAY_NS);
      if (state == "filter" && dut.u_matched_filter.running === 1'b1)
        break;
      if (state == "rank" && dut.u_beamformer.arrive_table.valid === 1'b1
          && dut.u_beamformer.arrive_table.rank === 1'b1)
        break;
      if (state == "beams" && beams_checked >= BEAMS / 2)
        break;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_folder))
      fail("no +case=FOLDER");
    if (!$value$plusargs("exit=%s", exit_style))
      exit_style = "documented";
    if (exit_style != "documented" && exit_style != "reverse")
      fail($sformatf("unknown +exit=%s", exit_style));
    load_case();

    // Reset and run one sample through
    #(DRIVE_DELAY_NS);
    rst_bp_n = 1'b0;
    HRESETn = 1'b0;
    reset_block();
    configure();
    send_sample();
    drain_sample();
    visit("sample drained");

    // Shift while the filter runs
    send_sample();
    wait (dut.filter_busy === 1'b1);
    await_state("filter");
    visit("filter running");

    // Shift while a rank read of the beamformer is in flight
    send_sample();
    wait (dut.beam_busy === 1'b1);
    await_state("rank");
    visit("beamformer busy with a rank read in flight");

    // Shift while beams leave
    send_sample();
    await_state("beams");
    visit("beams on the port");

    // Run the sample through once more
    send_sample();
    drain_sample();

    $display("shift: %0d visits to test mode, %0d scan_clk cycles, %0d samples and %0d beams checked", visits,
             shift_cycles, samples_total, beams_total);
    $display("shift: chip selects of %0d macros sampled %0d times in test mode", select_macros, select_samples);
    if (select_macros != 10 || select_samples == 0)
      fail("chip selects of 10 macros not sampled");
    $display("SHIFT PASS");
    $finish;
  end

endmodule
