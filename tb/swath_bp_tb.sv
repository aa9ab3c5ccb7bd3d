// Swath beam processor testbench

module swath_bp_tb;

  localparam int COEFF_WORDS = 512;
  localparam int SCRIPT_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int BEAMS = 256;

  // Script operations
  localparam logic [3:0] OP_STAVE = 4'd0;
  localparam logic [3:0] OP_HOST_WRITE = 4'd1;
  localparam logic [3:0] OP_GAP = 4'd2;
  localparam logic [3:0] OP_OUTPUT_HOLD = 4'd3;
  localparam logic [3:0] OP_BUS_RESET = 4'd4;
  localparam logic [3:0] OP_CORE_RESET = 4'd5;
  localparam logic [3:0] OP_OUTPUT_MEET = 4'd6;
  localparam logic [3:0] OP_HOST_READ = 4'd7;
  localparam logic [3:0] OP_OUTPUT_PACE = 4'd8;
  localparam logic [3:0] OP_POLL = 4'd9;
  localparam logic [3:0] OP_END = 4'd15;

  // Register addresses
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] BUS_STATUS = 12'h004;
  localparam logic [11:0] CORE_STATUS = 12'h040;
  localparam logic [11:0] PAGE_SWITCH = 12'h044;
  localparam logic [11:0] SHIFT = 12'h048;
  localparam logic [11:0] IRQ_ENABLE = 12'h058;
  localparam logic [11:0] COEFF_BASE = 12'h800;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALFWORD = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;

  // Bounds from the interface document, sections Wait states and Resets
  localparam int HOST_ACCESS_LIMIT = 27;
  localparam int RESET_STATUS_EDGES = 3;
  localparam int RESET_ABORT_EDGES = 5;
  localparam int STAVE_RESTART_EDGES = 4;

  // Output rate, one beam per clk_mem cycle while beam_ready is high
  localparam int SAMPLE_OUTPUT_CYCLES = 2 * (BEAMS - 1);

  // Bounds of the bench
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam int RESET_ACCESS_ROOM = 8;
  localparam int DOMAIN_RELEASE_CYCLES = 32;
  localparam int STATUS_LIMIT = 16;
  localparam int BEAM_WAIT_CYCLES = 20000;
  localparam int CORE_SERVED_EDGE = 5;
  localparam int POLL_LIMIT = 20000;
  localparam int WATCHDOG_CYCLES = 50000;
  localparam int RUN_LIMIT_MS = 20;
  localparam int QUIET_CYCLES = 1000;
  localparam int SWEEP_PULSES = 24;
  localparam logic [31:0] SWEEP_SHIFT = 32'h00000B07;
  localparam int SWEEP_RESET_CYCLES = 8;
  localparam int SWEEP_IDLE_CYCLES = 4;
  localparam real SWEEP_OFFSET_NS = 1.4;
  localparam int SWEEP_TAIL_STEPS = 4;
  localparam int SWEEP_STEP_LIMIT = 4 * (HOST_ACCESS_LIMIT + 2);
  localparam int FIGURE_SKIP = 2;
  localparam int FIGURE_MIN_SAMPLES = 6;
  localparam int OUTPUT_STALL_CYCLES = 16000;
  localparam int INGEST_STALL_CYCLES = 4000;
  localparam int INGEST_STALL_SAMPLES = 8;

  // Ports
  logic clk_bp;
  logic rst_bp_n;
  logic HCLK;
  logic HRESETn;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic clk_fe_out;
  logic stave_valid;
  logic stave_ready;
  logic [31:0] stave_data;
  logic [5:0] stave_index;
  logic stave_period;
  logic beam_valid;
  logic beam_ready;
  logic [31:0] beam_data;
  logic [7:0] beam_index;
  logic [15:0] beam_ping;
  logic HSEL;
  logic [11:0] HADDR;
  logic [1:0] HTRANS;
  logic HWRITE;
  logic [2:0] HSIZE;
  logic [31:0] HWDATA;
  logic HREADY;
  logic HREADYOUT;
  logic [31:0] HRDATA;
  logic HRESP;
  logic irq;

  swath_bp dut (.*);

  // Another slave's wait state, for the HREADY check
  logic other_slave_wait;
  assign HREADY = HREADYOUT & ~other_slave_wait;

  // Run settings
  string test_name;
  string case_folder;
  real period_ns;
  int unsigned seed;

  // Case images
  logic [32:0] coefficient_image [COEFF_WORDS];
  logic [32:0] config_image [1];
  logic [64:0] script [SCRIPT_DEPTH];
  logic [64:0] expected [EXPECT_DEPTH];
  int script_length;
  int expected_count;

  // Progress
  longint cycle;
  longint progress_cycle;
  int expected_pointer;
  int beams_checked;
  int beams_in_sample;
  int samples_completed;
  longint completion_cycle [EXPECT_DEPTH / BEAMS];
  longint sample_first_cycle;
  logic sample_stalled;
  int samples_at_full_rate;
  int staves_sent;
  int core_resets;
  int bus_resets;
  logic monitors_enabled;
  logic beam_held;
  logic [55:0] beam_held_value;
  longint stave_stall_start;
  longint longest_stave_stall;
  realtime stave_drive_time;
  realtime ahb_drive_time;
  realtime reset_release_time;
  longint hclk_edges;
  realtime last_hclk_rise;
  longint reset_assert_edge;
  longint reset_release_edge;
  longint bus_release_edge;
  longint sample_edge;
  longint done_edge;
  logic coefficient_error_seen;
  logic [2:0] idle_size;

  int ahb_transfers;
  int ahb_errors;
  int forwarded_pulses;
  int forwarded_stops;
  int forwarded_restarts;

  ahb_lite_monitor #(
    .WAIT_LIMIT (HOST_ACCESS_LIMIT)
  ) u_ahb_monitor (
    .HCLK            (HCLK),
    .HRESETn         (HRESETn),
    .enable          (monitors_enabled),
    .HSEL            (HSEL),
    .HTRANS          (HTRANS),
    .HREADY          (HREADY),
    .HREADYOUT       (HREADYOUT),
    .HRESP           (HRESP),
    .HRDATA          (HRDATA),
    .transfers       (ahb_transfers),
    .error_responses (ahb_errors)
  );

  clock_pulse_monitor u_clock_monitor (
    .clk_bp         (clk_bp),
    .clk_fe_out     (clk_fe_out),
    .rst_bp_n       (rst_bp_n),
    .enable         (monitors_enabled),
    .pulses_checked (forwarded_pulses),
    .reset_entries  (forwarded_stops),
    .reset_exits    (forwarded_restarts)
  );

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d, %0t ps)", message, cycle, $time);

    // Block here, since a simulator may run on to the end of the time step after $finish
    $finish;
    wait (1'b0);
  endtask

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("%08x", value);
  endfunction

  function automatic string beam_text(input logic [55:0] beam);
    return $sformatf("ping %0d index %0d data %08x", beam[55:40], beam[39:32], beam[31:0]);
  endfunction

  function automatic string direction_name(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string response_name(input logic response);
    if (response)
      return "ERROR";
    return "OKAY";
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.121;
    clk_bp = 1'b0;
    forever #(period_ns / 2.0) clk_bp = ~clk_bp;
  end

  // HCLK is asynchronous, so start it on an unrelated phase
  initial begin
    HCLK = 1'b0;
    #3.3;
    forever #(HCLK_PERIOD_NS / 2.0) HCLK = ~HCLK;
  end

  always @(posedge clk_bp)
    cycle <= cycle + 1;

  always @(posedge HCLK) begin
    hclk_edges <= hclk_edges + 1;
    last_hclk_rise = $realtime;
  end

  // Number HCLK edges from each core reset edge
  always @(negedge rst_bp_n)
    reset_assert_edge = hclk_edges;

  always @(posedge rst_bp_n)
    reset_release_edge = hclk_edges;

  // Watchdog
  always @(posedge clk_bp) begin
    if (cycle - progress_cycle > WATCHDOG_CYCLES)
      fail($sformatf("no transfer on any port for %0d clk_bp cycles", WATCHDOG_CYCLES));
  end

  // Beam output check
  always @(posedge clk_bp) begin
    if (monitors_enabled) begin
      if (!rst_bp_n) begin
        if (beam_valid !== 1'b0)
          fail("beam_valid high during core reset");
        beam_held = 1'b0;
      end else begin
        if ($isunknown({beam_valid, stave_ready}))
          fail($sformatf("unknown beam_valid=%b or stave_ready=%b", beam_valid, stave_ready));
        if (beam_held && (!beam_valid || {beam_ping, beam_index, beam_data} !== beam_held_value))
          fail($sformatf("beam changed while stalled: held %s, now valid %b %s", beam_text(beam_held_value),
                         beam_valid, beam_text({beam_ping, beam_index, beam_data})));
        if (beams_in_sample > 0 && beam_ready !== 1'b1)
          sample_stalled = 1'b1;
        if (beam_valid && beam_ready)
          check_beam();
        beam_held = beam_valid && !beam_ready;
        beam_held_value = {beam_ping, beam_index, beam_data};
      end
    end
  end

  task automatic check_beam();
    logic [63:0] want;

    if (expected_pointer >= expected_count)
      fail($sformatf("beam beyond the %0d expected: %s", expected_count,
                     beam_text({beam_ping, beam_index, beam_data})));
    want = expected[expected_pointer][63:0];
    if (want[63:60] == 4'hF)
      fail($sformatf("beam %s arrived where the case expects a core reset (line %0d)",
                     beam_text({beam_ping, beam_index, beam_data}), expected_pointer));
    if ({beam_ping, beam_index, beam_data} !== {want[55:40], want[39:32], want[31:0]})
      fail($sformatf("beam %0d (expect line %0d): expected %s, seen %s", beams_checked, expected_pointer,
                     beam_text(want[55:0]), beam_text({beam_ping, beam_index, beam_data})));

    if (beams_in_sample == 0) begin
      sample_first_cycle = cycle;
      sample_stalled = 1'b0;
    end

    expected_pointer++;
    beams_checked++;
    beams_in_sample++;
    progress_cycle = cycle;

    if (beams_in_sample == BEAMS) begin
      check_output_rate();
      completion_cycle[samples_completed] = cycle;
      samples_completed++;
      beams_in_sample = 0;
      $display("bench: swath sample %0d of ping %0d complete at cycle %0d (%0d beams checked)",
               samples_completed, beam_ping, cycle, beams_checked);
    end
  endtask

  // A sample sent without a stall takes one clk_mem cycle a beam
  task automatic check_output_rate();
    if (sample_stalled)
      return;
    if (cycle - sample_first_cycle > SAMPLE_OUTPUT_CYCLES)
      fail($sformatf("swath sample %0d took %0d cycles from first to last beam with beam_ready high, bound %0d",
                     samples_completed + 1, cycle - sample_first_cycle, SAMPLE_OUTPUT_CYCLES));
    samples_at_full_rate++;
  endtask

  // Stave port in reset
  always @(posedge clk_bp) begin
    if (monitors_enabled && !rst_bp_n && stave_ready !== 1'b0)
      fail("stave_ready high during core reset");
  end

  // Interrupt in either reset
  always @(posedge HCLK) begin
    if (monitors_enabled && irq !== 1'b0) begin
      if (!HRESETn)
        fail("irq high during bus reset");
      if (!rst_bp_n && hclk_edges + 1 - reset_assert_edge >= RESET_STATUS_EDGES)
        fail("irq high at the third HCLK edge of a core reset or later");
    end
  end

  // Longest stall on the stave port
  always @(posedge clk_fe_out) begin
    if (stave_valid && !stave_ready) begin
      if (stave_stall_start < 0)
        stave_stall_start = cycle;
      if (cycle - stave_stall_start > longest_stave_stall)
        longest_stave_stall = cycle - stave_stall_start;
    end else begin
      stave_stall_start = -1;
    end
  end

  // Backpressure on the beam port
  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  task automatic drive_random_ready();
    int unsigned mode;
    int unsigned length;

    // Block the output until the stall reaches ingest
    wait (beams_checked > 0);
    @(posedge clk_bp);
    #(DRIVE_DELAY_NS);
    beam_ready = 1'b0;
    $display("bench: beam_ready held low for %0d cycles from cycle %0d", OUTPUT_STALL_CYCLES, cycle);
    repeat (OUTPUT_STALL_CYCLES) @(posedge clk_bp);

    forever begin
      mode = next_random() % 8;
      length = 64 + next_random() % 2048;
      if (mode == 7)
        length = 9000 + next_random() % 4000;
      repeat (length) begin
        @(posedge clk_bp);
        #(DRIVE_DELAY_NS);
        case (mode)
          0, 1: beam_ready = 1'b1;
          2, 3: beam_ready = next_random() % 2 == 0;
          4, 5: beam_ready = next_random() % 8 == 0;
          6: beam_ready = next_random() % 8 != 0;
          default: beam_ready = 1'b0;
        endcase
      end
    end
  endtask

  // AHB master
  task automatic ahb_drive_point();
    if ($realtime != ahb_drive_time) begin
      @(posedge HCLK);
      #(DRIVE_DELAY_NS);
      ahb_drive_time = $realtime;
    end
  endtask

  task automatic ahb_idle();
    HSEL = 1'b0;
    HADDR = '0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
    HSIZE = idle_size;
  endtask

  // One transfer from its address phase, started at a drive point
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic response,
                            output logic [31:0] read_data, output int waits);
    int expected_waits;

    ahb_drive_point();
    HSEL = 1'b1;
    HADDR = address;
    HTRANS = 2'b10;
    HWRITE = write;
    HSIZE = size;

    // Hold the address phase while HREADY is low
    do
      @(posedge HCLK);
    while (HREADY !== 1'b1);
    sample_edge = hclk_edges + 1;
    #(DRIVE_DELAY_NS);
    ahb_idle();
    HWDATA = write ? write_data : '0;

    waits = 0;
    @(posedge HCLK);
    while (HREADYOUT !== 1'b1) begin
      waits++;
      if (waits > HOST_ACCESS_LIMIT)
        fail($sformatf("access to %03x held more than %0d HCLK cycles", address, HOST_ACCESS_LIMIT));
      @(posedge HCLK);
    end
    done_edge = hclk_edges + 1;
    response = HRESP;
    read_data = HRDATA;

    // CONTROL and BUS_STATUS have no wait states, unless sampled before the third edge after a bus reset
    expected_waits = 0;
    if (bus_resets > 0 && sample_edge - bus_release_edge <= 2)
      expected_waits = 3 - int'(sample_edge - bus_release_edge);
    if ((address == CONTROL || address == BUS_STATUS) && size == SIZE_WORD && waits != expected_waits)
      fail($sformatf("access to %03x took %0d wait states, not %0d", address, waits, expected_waits));

    #(DRIVE_DELAY_NS);
    ahb_drive_time = $realtime;
    HWDATA = '0;
    progress_cycle = cycle;
  endtask

  task automatic host_write(input logic [11:0] address, input logic [31:0] data, input logic expect_response,
                            input string purpose);
    logic response;
    logic [31:0] ignored;
    int waits;

    ahb_access(1'b1, address, SIZE_WORD, data, response, ignored, waits);
    if (response !== expect_response)
      fail($sformatf("%s: write %s to %03x: expected %s, seen %s", purpose, hex32(data), address,
                     response_name(expect_response), response_name(response)));
  endtask

  task automatic host_read(input logic [11:0] address, output logic response, output logic [31:0] data);
    int waits;

    ahb_access(1'b0, address, SIZE_WORD, '0, response, data, waits);
  endtask

  task automatic host_check(input logic [11:0] address, input logic expect_response, input logic [31:0] mask,
                            input logic [31:0] expect_data, input string purpose);
    logic response;
    logic [31:0] data;

    host_read(address, response, data);
    if (response !== expect_response)
      fail($sformatf("%s: read of %03x: expected %s, seen %s", purpose, address,
                     response_name(expect_response), response_name(response)));
    if (expect_response == OKAY && (data & mask) !== (expect_data & mask))
      fail($sformatf("%s: read of %03x: expected %s under mask %s, seen %s", purpose, address,
                     hex32(expect_data), hex32(mask), hex32(data)));
  endtask

  // Wait for the core-reset status bit to read as given
  task automatic await_core_reset_status(input logic value, input int limit, input string purpose);
    logic response;
    logic [31:0] data;
    int reads;

    reads = 0;
    do begin
      host_read(BUS_STATUS, response, data);
      if (response !== OKAY)
        fail($sformatf("%s: BUS_STATUS read got ERROR", purpose));
      reads++;
      if (data[0] !== value && reads >= limit)
        fail($sformatf("%s: BUS_STATUS.CORE_RESET not %0d after %0d reads", purpose, value, reads));
    end while (data[0] !== value);
  endtask

  // Stave port
  task automatic stave_drive_point();
    if ($realtime != stave_drive_time) begin
      @(posedge clk_fe_out);
      #(DRIVE_DELAY_NS);
      stave_drive_time = $realtime;
    end
  endtask

  task automatic stave_idle();
    stave_valid = 1'b0;
    stave_data = '0;
    stave_index = '0;
    stave_period = 1'b0;
  endtask

  task automatic send_stave(input logic [63:0] command);
    stave_drive_point();
    stave_valid = 1'b1;
    stave_data = command[31:0];
    stave_index = command[37:32];
    stave_period = command[38];

    do
      @(posedge clk_fe_out);
    while (stave_ready !== 1'b1);

    #(DRIVE_DELAY_NS);
    stave_drive_time = $realtime;
    staves_sent++;
    progress_cycle = cycle;
  endtask

  // Case files
  task automatic load_case();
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
      fail($sformatf("%s/config.hex is empty or missing", case_folder));

    script_length = 0;
    while (script_length < SCRIPT_DEPTH && script[script_length][64] === 1'b0)
      script_length++;
    expected_count = 0;
    while (expected_count < EXPECT_DEPTH && expected[expected_count][64] === 1'b0)
      expected_count++;
    if (script_length == 0)
      fail($sformatf("%s/script.hex is empty or missing", case_folder));
    if (expected_count == 0)
      fail($sformatf("%s/expect.hex is empty or missing", case_folder));
    if (script_length == SCRIPT_DEPTH || expected_count == EXPECT_DEPTH)
      fail($sformatf("%s is longer than the bench holds", case_folder));

    $display("bench: case %s: %0d commands, %0d expected lines", case_folder, script_length, expected_count);
  endtask

  // Power-on reset
  // Both resets fall after time 0, so every asynchronous reset sees an edge
  // even where the simulator starts them at 0. From a random start a domain
  // reset can start low and see no edge, and the divided clocks stop in
  // reset, so the core reset is given twice. The second pulse falls once
  // every domain has left reset and clears what the first one missed.
  task automatic power_on_reset();
    #(DRIVE_DELAY_NS);
    rst_bp_n = 1'b0;
    HRESETn = 1'b0;
    repeat (16) @(posedge clk_bp);

    @(posedge clk_bp);
    #(DRIVE_DELAY_NS);
    rst_bp_n = 1'b1;
    repeat (DOMAIN_RELEASE_CYCLES) @(posedge clk_bp);
    #(DRIVE_DELAY_NS);
    rst_bp_n = 1'b0;
    repeat (16) @(posedge clk_bp);

    @(posedge HCLK);
    #(DRIVE_DELAY_NS);
    HRESETn = 1'b1;
    @(posedge clk_bp);
    #(DRIVE_DELAY_NS);
    rst_bp_n = 1'b1;

    repeat (8) @(posedge clk_bp);
    monitors_enabled = 1'b1;
    if ($isunknown({HREADYOUT, HRESP, irq, clk_fe_out}))
      fail($sformatf("unknown output after reset: HREADYOUT=%b HRESP=%b irq=%b clk_fe_out=%b", HREADYOUT, HRESP,
                     irq, clk_fe_out));
    $display("bench: reset released at cycle %0d", cycle);
  endtask

  // Coefficients, shifts and RUN
  task automatic configure();
    await_core_reset_status(1'b0, STATUS_LIMIT, "configure");
    for (int word = 0; word < COEFF_WORDS; word++)
      host_write(COEFF_BASE + 12'(4 * word), coefficient_image[word][31:0], OKAY, "coefficient load");
    host_write(SHIFT, config_image[0][31:0], OKAY, "shift setting");
    host_write(CONTROL, 32'd1, OKAY, "RUN");
    $display("bench: %0d coefficient words, SHIFT %s and RUN written at cycle %0d",
             COEFF_WORDS, hex32(config_image[0][31:0]), cycle);
  endtask

  // Core reset in mid-traffic
  task automatic core_reset(input logic [63:0] command, input logic mid_traffic);
    int wait_cycles;
    int low_cycles;
    real assert_offset;
    logic in_flight_fits;
    logic forced_access;
    int marker;

    wait_cycles = int'(command[31:0]);
    low_cycles = int'(command[47:32]);
    if (low_cycles < 1)
      fail("core reset of zero length");
    stave_idle();
    core_resets++;

    // Vary the reset edges within the clk_bp cycle
    case (core_resets % 4)
      0: assert_offset = 0.025;
      1: assert_offset = 0.5;
      2: assert_offset = 0.975;
      default: assert_offset = 0.1;
    endcase
    in_flight_fits = low_cycles * period_ns >= (RESET_ABORT_EDGES + RESET_ACCESS_ROOM) * HCLK_PERIOD_NS;

    // Count a mid-traffic reset from the start of a sample's beams
    // The reset then falls while the merger sends, so a clk_bp domain that
    // the reset misses shows on the beam port.
    if (mid_traffic) begin
      fork
        wait (beam_valid === 1'b1);
        begin
          repeat (BEAM_WAIT_CYCLES) @(posedge clk_bp);
          fail($sformatf("no beam within %0d cycles before a mid-traffic core reset", BEAM_WAIT_CYCLES));
        end
      join_any
      disable fork;
    end
    $display("bench: core reset %0d in %0d cycles for %0d cycles, from cycle %0d%s", core_resets, wait_cycles,
             low_cycles, cycle, mid_traffic ? " (counted from a beam on the port)" : "");

    fork

      // Reset pulse
      begin
        repeat (wait_cycles + 1) @(posedge clk_bp);
        #(assert_offset * period_ns);
        rst_bp_n = 1'b0;
        reset_release_time = $realtime + low_cycles * period_ns;

        if (mid_traffic) begin
          marker = expected_pointer;
          while (marker < expected_count && expected[marker][63:60] != 4'hF)
            marker++;
          if (marker >= expected_count)
            fail("core reset with no reset mark left in expect.hex");
          $display("bench: core reset cut the output at expect line %0d, the mark is line %0d",
                   expected_pointer, marker);
          expected_pointer = marker + 1;
          beams_in_sample = 0;
        end

        #(low_cycles * period_ns);
        rst_bp_n = 1'b1;
      end

      // Stave held on the port through the reset
      begin
        wait (rst_bp_n === 1'b0);
        stave_valid = 1'b1;
        wait (rst_bp_n === 1'b1);
        await_stave_restart();
      end

      // Host accesses around the reset
      begin
        coefficient_error_seen = 1'b0;
        if (in_flight_fits) begin
          if (wait_cycles > 4)
            repeat (wait_cycles - 4) @(posedge clk_bp);
          access_in_flight_at_reset();
        end
        wait (rst_bp_n === 1'b0);
        accesses_in_core_reset(forced_access);
        wait (rst_bp_n === 1'b1);
        access_after_core_reset(forced_access);
        if (!forced_access)
          tap_change_after_core_reset();
      end

    join

    await_core_reset_status(1'b0, STATUS_LIMIT, "after core reset");

    // Check that the core registers were cleared
    host_check(CONTROL, OKAY, 32'h1, 32'h0, "RUN after core reset");
    if ((config_image[0][31:0] & 32'h0F0F) == 32'h0)
      fail("core reset case with SHIFT 0, which cannot show that the reset cleared it");
    host_check(SHIFT, OKAY, 32'h0F0F, 32'h0, "SHIFT after core reset");
    configure();
  endtask

  // The held stave is taken, and dropped, at the fourth clk_fe_out edge
  task automatic await_stave_restart();
    int edges;

    edges = 0;
    do begin
      @(posedge clk_fe_out);
      edges++;
      if (stave_ready === 1'b1 && edges < STAVE_RESTART_EDGES)
        fail($sformatf("stave port ready at clk_fe_out edge %0d after core reset, before edge %0d", edges,
                       STAVE_RESTART_EDGES));
      if (stave_ready !== 1'b1 && edges >= STAVE_RESTART_EDGES)
        fail($sformatf("stave port not ready by clk_fe_out edge %0d after core reset", edges));
    end while (stave_ready !== 1'b1);
    #(DRIVE_DELAY_NS);
    stave_drive_time = $realtime;
    stave_idle();
    $display("bench: stave port took the held transfer at clk_fe_out edge %0d after core reset", edges);
  endtask

  task automatic access_in_flight_at_reset();
    logic response;
    logic [31:0] data;
    int waits;
    longint edge_number;

    ahb_access(1'b0, COEFF_BASE, SIZE_WORD, '0, response, data, waits);
    if (rst_bp_n === 1'b1) begin
      $display("bench: coefficient read finished before the core reset (%s)", response_name(response));
    end else begin
      edge_number = done_edge - reset_assert_edge;
      if (edge_number > RESET_ABORT_EDGES)
        fail($sformatf("coefficient read in flight at core reset ended at HCLK edge %0d of the reset, bound %0d",
                       edge_number, RESET_ABORT_EDGES));
      coefficient_error_seen = response === ERROR;
      $display("bench: coefficient read in flight at core reset ended at HCLK edge %0d of it (%s)", edge_number,
               response_name(response));
    end
  endtask

  // Accesses during the reset
  // A coefficient read is made even where it runs past the reset, and the
  // access after the reset may then start late.
  task automatic accesses_in_core_reset(output logic forced);
    logic response;
    logic [31:0] data;
    int waits;
    logic room;

    forced = 1'b0;
    for (int step = 0; step < 5; step++) begin
      ahb_drive_point();
      room = rst_bp_n === 1'b0 && $realtime + RESET_ACCESS_ROOM * HCLK_PERIOD_NS <= reset_release_time;
      if (!room && (step > 0 || coefficient_error_seen))
        break;
      forced = !room;
      case (step)
        0: begin
          ahb_access(1'b0, COEFF_BASE + 12'h004, SIZE_WORD, '0, response, data, waits);
          check_reset_response(response, waits, "coefficient read");
        end
        1: begin
          ahb_access(1'b1, COEFF_BASE + 12'h400, SIZE_WORD, coefficient_image[256][31:0], response, data, waits);
          check_reset_response(response, waits, "coefficient write");
        end
        2: begin
          ahb_access(1'b0, CORE_STATUS, SIZE_WORD, '0, response, data, waits);
          check_reset_response(response, waits, "CORE_STATUS read");
        end
        3: begin
          host_check(BUS_STATUS, OKAY, 32'h1, 32'h1, "CORE_RESET in core reset");
          $display("bench: BUS_STATUS shows the core reset");
        end
        default: begin
          host_write(CONTROL, 32'd1, OKAY, "RUN in core reset");
          host_check(CONTROL, OKAY, 32'h1, 32'h0, "RUN in core reset");
          $display("bench: RUN stays 0 when written in core reset");
        end
      endcase
    end
  endtask

  // ERROR within five edges of the reset, and from its third edge on after one wait state
  task automatic check_reset_response(input logic response, input int waits, input string what);
    longint sampled;
    longint ended;

    sampled = sample_edge - reset_assert_edge;
    ended = done_edge - reset_assert_edge;
    if (response !== ERROR)
      fail($sformatf("%s sampled at HCLK edge %0d of the core reset got OKAY", what, sampled));
    if (sampled >= RESET_STATUS_EDGES && waits != 1)
      fail($sformatf("%s sampled at HCLK edge %0d of the core reset took %0d wait states, not 1", what, sampled,
                     waits));
    if (ended > RESET_ABORT_EDGES && ended > sampled + 2)
      fail($sformatf("%s sampled at HCLK edge %0d of the core reset ended at edge %0d", what, sampled, ended));
    $display("bench: %s sampled at HCLK edge %0d of the core reset got ERROR with %0d wait states", what,
             sampled, waits);
  endtask

  // Access in the first HCLK cycle after the reset
  // The address phase goes out at once, unless the release is within the
  // drive delay of the next HCLK edge, so that edge 1 samples it.
  task automatic access_after_core_reset(input logic late_allowed);
    logic response;
    logic [31:0] data;
    int waits;
    longint sampled;
    longint first_edge;

    first_edge = 1;
    if (ahb_drive_time != $realtime && last_hclk_rise + HCLK_PERIOD_NS - $realtime >= DRIVE_DELAY_NS)
      ahb_drive_time = $realtime;
    else
      first_edge = 2;
    ahb_access(1'b1, COEFF_BASE, SIZE_WORD, coefficient_image[0][31:0], response, data, waits);
    sampled = sample_edge - reset_release_edge;
    if (sampled > first_edge && !late_allowed)
      fail($sformatf("the first access after core reset was sampled at HCLK edge %0d", sampled));
    if (sampled <= 2 && (response !== ERROR || waits != 1))
      fail($sformatf("coefficient write sampled at HCLK edge %0d after core reset got %s with %0d wait states",
                     sampled, response_name(response), waits));
    $display("bench: coefficient write sampled at HCLK edge %0d after core reset got %s with %0d wait states",
             sampled, response_name(response), waits);
  endtask

  // Change a tap word at the first HCLK edge that the core serves
  // The request reaches the core while it has only just recovered the
  // divider phase, and a coefficient access on a wrong phase is lost or
  // repeated. The bench issues one access at a time, so when the access
  // after the reset was sampled at the second edge, the bus is free only
  // from the sixth.
  task automatic tap_change_after_core_reset();
    logic response;
    logic [31:0] data;
    int waits;
    longint sampled;

    while (hclk_edges - reset_release_edge < CORE_SERVED_EDGE - 1) begin
      @(posedge HCLK);
      #(DRIVE_DELAY_NS);
    end
    ahb_drive_time = $realtime;
    ahb_access(1'b1, COEFF_BASE, SIZE_WORD, ~coefficient_image[0][31:0], response, data, waits);
    sampled = sample_edge - reset_release_edge;
    if (sampled < CORE_SERVED_EDGE || sampled > CORE_SERVED_EDGE + 1 || response !== OKAY)
      fail($sformatf("tap write sampled at HCLK edge %0d after core reset got %s", sampled, response_name(response)));
    host_check(COEFF_BASE, OKAY, 32'hFFFFFFFF, ~coefficient_image[0][31:0], "first tap read after core reset");
    $display("bench: tap write sampled at HCLK edge %0d after core reset took %0d wait states", sampled, waits);
  endtask

  // Core register access met by a core reset
  // The reset falls at each quarter HCLK step from the address phase sample
  // until the access has ended before it in a whole HCLK cycle of steps. The
  // steps start 1.4 ns after an HCLK edge, clear of the edge and of the
  // drive point. With RUN set IDLE is 0, so the SHIFT write is refused and
  // must end ERROR wherever the reset meets it.
  task automatic sweep_access_at_core_reset(input logic write);
    string what;
    logic response;
    logic [31:0] data;
    int waits;
    real offset;
    longint start_edge;
    longint ended;
    logic before_reset;
    int tail;
    int steps;
    int okay_count;
    int crossing_count;
    int error_count;
    int before_count;
    string counts;

    what = write ? "refused SHIFT write" : "SHIFT read";
    tail = 0;
    steps = 0;
    okay_count = 0;
    crossing_count = 0;
    error_count = 0;
    before_count = 0;
    await_core_reset_status(1'b0, STATUS_LIMIT, "before the reset sweep");

    while (tail < SWEEP_TAIL_STEPS) begin
      if (steps >= SWEEP_STEP_LIMIT)
        fail($sformatf("%s still met by the core reset after %0d quarter HCLK steps", what, steps));
      offset = SWEEP_OFFSET_NS + steps * HCLK_PERIOD_NS / 4.0;

      // Set SHIFT while idle, then RUN
      host_write(SHIFT, SWEEP_SHIFT, OKAY, "SHIFT before a reset sweep step");
      host_write(CONTROL, 32'd1, OKAY, "RUN before a reset sweep step");

      // Leave the handshake idle, so that the access starts alone
      repeat (SWEEP_IDLE_CYCLES) @(posedge HCLK);
      #(DRIVE_DELAY_NS);
      ahb_drive_time = $realtime;

      // Start the access and the reset together
      fork
        ahb_access(write, SHIFT, SIZE_WORD, ~SWEEP_SHIFT & 32'h0F0F, response, data, waits);
        begin
          @(posedge HCLK);
          start_edge = hclk_edges + 1;
          #(offset);
          rst_bp_n = 1'b0;
          #(SWEEP_RESET_CYCLES * period_ns);
          rst_bp_n = 1'b1;
        end
      join
      steps++;
      if (sample_edge != start_edge)
        fail($sformatf("%s sampled at HCLK edge %0d, not at edge %0d where the reset timing starts", what,
                       sample_edge, start_edge));

      // Classify the ending
      if ($isunknown(response))
        fail($sformatf("%s with a core reset %0.2f ns after its sample ended with HRESP %b", what, offset, response));
      before_reset = done_edge <= reset_assert_edge;
      ended = done_edge - reset_assert_edge;
      if (before_reset) begin
        tail++;
        before_count++;
      end else begin
        tail = 0;
        if (ended > RESET_ABORT_EDGES)
          fail($sformatf("%s with a core reset %0.2f ns after its sample ended at HCLK edge %0d of it, bound %0d",
                         what, offset, ended, RESET_ABORT_EDGES));
        if (response === OKAY)
          okay_count++;
        else
          error_count++;
        if (response === OKAY && ended >= 2)
          crossing_count++;
      end

      // Check the response
      if (write && response !== ERROR)
        fail($sformatf("%s with a core reset %0.2f ns after its sample ended OKAY after %0d wait states", what,
                       offset, waits));
      if (!write && before_reset && response !== OKAY)
        fail($sformatf("%s ended ERROR before the core reset %0.2f ns after its sample", what, offset));
      if (!write && response === OKAY && data !== SWEEP_SHIFT)
        fail($sformatf("%s with a core reset %0.2f ns after its sample ended OKAY with %s, not %s", what, offset,
                       hex32(data), hex32(SWEEP_SHIFT)));

      // Read back the reset value
      // The core reset clears SHIFT, and a refused write that slipped past
      // the reset would show here.
      await_core_reset_status(1'b0, STATUS_LIMIT, "after a reset sweep step");
      host_check(SHIFT, OKAY, 32'hFFFFFFFF, 32'h0, $sformatf("SHIFT after a reset %0.2f ns into a %s", offset,
                                                               what));
    end

    if (okay_count + error_count == 0)
      fail($sformatf("no step of the reset sweep met the %s", what));

    // A read that ends OKAY at the second edge of the reset or later was met
    // while its acknowledgement crossed to the bus.
    if (!write && crossing_count == 0)
      fail("no SHIFT read was met by the core reset while its acknowledgement crossed to the bus");
    counts = $sformatf("%0d OKAY (%0d at the reset's second edge or later), %0d ERROR, %0d ended before it",
                       okay_count, crossing_count, error_count, before_count);
    $display("bench: %s met by a core reset at %0d quarter HCLK steps: %s", what, steps, counts);
  endtask

  // Bus reset in mid-traffic
  task automatic bus_reset(input logic [63:0] command);
    int low_cycles;
    logic response;
    logic [31:0] enables;
    logic [31:0] data;
    logic run_expected;
    int waits;
    string first_access;

    low_cycles = int'(command[15:0]);
    if (low_cycles < 1)
      fail("bus reset of zero length");
    stave_idle();
    bus_resets++;
    $display("bench: bus reset %0d for %0d HCLK cycles, from cycle %0d", bus_resets, low_cycles, cycle);

    host_read(IRQ_ENABLE, response, enables);
    if (response !== OKAY)
      fail("IRQ_ENABLE read before bus reset got ERROR");

    // Abandon a core read in flight
    ahb_drive_point();
    HSEL = 1'b1;
    HADDR = CORE_STATUS;
    HTRANS = 2'b10;
    HWRITE = 1'b0;
    HSIZE = SIZE_WORD;
    @(posedge HCLK);
    #(DRIVE_DELAY_NS);
    ahb_idle();
    @(posedge HCLK);
    #(DRIVE_DELAY_NS);
    HRESETn = 1'b0;
    repeat (low_cycles) @(posedge HCLK);
    #(DRIVE_DELAY_NS);

    // The port holds a transfer sampled at the first edge after the reset and serves it
    HRESETn = 1'b1;
    ahb_drive_time = $realtime;
    bus_release_edge = hclk_edges;

    // Idle with a byte size behind the held transfer, which keeps the size of its own address phase
    idle_size = SIZE_BYTE;
    if (test_name == "coeff_in_reset") begin
      first_access = "coefficient read";
      run_expected = 1'b0;
      ahb_access(1'b0, COEFF_BASE + 12'h014, SIZE_WORD, '0, response, data, waits);
      if (response !== OKAY || data !== coefficient_image[5][31:0])
        fail($sformatf("coefficient read at the first edge after bus reset got %s with data %s, not OKAY and %s",
                       response_name(response), hex32(data), hex32(coefficient_image[5][31:0])));
    end else begin
      first_access = "CONTROL write";
      run_expected = 1'b1;
      ahb_access(1'b1, CONTROL, SIZE_WORD, 32'd1, response, data, waits);
      if (response !== OKAY)
        fail("CONTROL write at the first edge after bus reset got ERROR");
    end
    idle_size = SIZE_WORD;
    if (sample_edge - bus_release_edge != 1)
      fail("bench missed the first HCLK cycle after bus reset");
    $display("bench: %s sampled at the first edge after bus reset got OKAY with %0d wait states", first_access,
             waits);

    // CORE_RESET shows the running core at once, and the first access has taken effect
    host_check(BUS_STATUS, OKAY, 32'h1, 32'h0, "CORE_RESET after a bus reset alone");
    await_core_reset_status(1'b0, STATUS_LIMIT, "after bus reset");
    host_check(CONTROL, OKAY, 32'h1, {31'd0, run_expected}, "RUN after bus reset and the first access");

    host_write(CONTROL, 32'd1, OKAY, "RUN after bus reset");
    host_check(CONTROL, OKAY, 32'h1, 32'h1, "RUN after bus reset");
    host_check(IRQ_ENABLE, OKAY, 32'hF, enables, "IRQ_ENABLE across bus reset");
    $display("bench: bus reset done and RUN set again at cycle %0d", cycle);
  endtask

  // Core reset pulses at every phase of the dividers
  task automatic sweep_reset_phases();
    real lengths [6] = '{0.5, 1.0, 2.0, 3.0, 5.0, 9.0};
    real offsets [4] = '{0.025, 0.3, 0.5, 0.975};

    for (int pulse = 0; pulse < SWEEP_PULSES; pulse++) begin
      repeat (4 + pulse % 5) @(posedge clk_bp);
      #(offsets[pulse % 4] * period_ns);
      rst_bp_n = 1'b0;
      #(lengths[pulse % 6] * period_ns + offsets[(pulse / 4) % 4] * period_ns);
      rst_bp_n = 1'b1;
    end
    repeat (16) @(posedge clk_bp);
    $display("bench: %0d core reset pulses swept over the divider phases, %0d stops and %0d restarts seen",
             SWEEP_PULSES, forwarded_stops, forwarded_restarts);

    // Long reset with RUN set, for every access in it
    await_core_reset_status(1'b0, STATUS_LIMIT, "after the sweep");
    host_write(CONTROL, 32'd1, OKAY, "RUN before a long core reset");
    core_reset({16'd0, 16'd160, 32'd20}, 1'b0);
  endtask

  // Bus rules beyond word accesses
  task automatic check_bus_rules();
    logic [11:0] addresses [5];
    logic [31:0] values [5];
    logic [31:0] masks [5];
    logic [11:0] unmapped [6] = '{12'h008, 12'h03C, 12'h060, 12'h0FC, 12'h100, 12'h7FC};
    int waits;

    addresses = '{CONTROL, SHIFT, IRQ_ENABLE, COEFF_BASE, COEFF_BASE + 12'h400};
    values = '{32'h1, config_image[0][31:0] & 32'h0F0F, 32'h0, coefficient_image[0][31:0],
               coefficient_image[256][31:0]};
    masks = '{32'h1, 32'h0F0F, 32'hF, 32'hFFFFFFFF, 32'hFFFFFFFF};

    // Byte, halfword and misaligned accesses
    for (int target = 0; target < 5; target++) begin
      for (int offset = 0; offset < 4; offset++) begin
        expect_error(1'b1, addresses[target] + 12'(offset), SIZE_BYTE, ~values[target]);
        expect_error(1'b0, addresses[target] + 12'(offset), SIZE_BYTE, '0);
        if (offset % 2 == 0) begin
          expect_error(1'b1, addresses[target] + 12'(offset), SIZE_HALFWORD, ~values[target]);
          expect_error(1'b0, addresses[target] + 12'(offset), SIZE_HALFWORD, '0);
        end
        if (offset != 0) begin
          expect_error(1'b1, addresses[target] + 12'(offset), SIZE_WORD, ~values[target]);
          expect_error(1'b0, addresses[target] + 12'(offset), SIZE_WORD, '0);
        end
      end
      host_check(addresses[target], OKAY, masks[target], values[target], "read-back after refused accesses");
    end

    // Unmapped words
    foreach (unmapped[index]) begin
      expect_error(1'b1, unmapped[index], SIZE_WORD, 32'hFFFFFFFF);
      expect_error(1'b0, unmapped[index], SIZE_WORD, '0);
    end
    $display("bench: byte, halfword, misaligned and unmapped accesses refused, registers unchanged");

    // IDLE transfers with HSEL
    ahb_drive_point();
    HSEL = 1'b1;
    HTRANS = 2'b00;
    HADDR = CONTROL;
    HWRITE = 1'b1;
    repeat (2) begin
      @(posedge HCLK);
      if (HREADYOUT !== 1'b1 || HRESP !== OKAY)
        fail("IDLE transfer not answered with a zero-wait OKAY");
    end
    #(DRIVE_DELAY_NS);
    ahb_drive_time = $realtime;
    ahb_idle();

    // Transfer without HSEL
    HADDR = CONTROL;
    HTRANS = 2'b10;
    HWRITE = 1'b1;
    @(posedge HCLK);
    #(DRIVE_DELAY_NS);
    ahb_idle();
    HWDATA = 32'h0;
    @(posedge HCLK);
    #(DRIVE_DELAY_NS);
    ahb_drive_time = $realtime;
    host_check(CONTROL, OKAY, 32'h1, 32'h1, "RUN after a write without HSEL");
    check_write_only_register();

    // Address phase stretched by another slave
    other_slave_wait = 1'b1;
    HSEL = 1'b1;
    HADDR = IRQ_ENABLE;
    HTRANS = 2'b10;
    HWRITE = 1'b1;
    repeat (3) @(posedge HCLK);
    #(DRIVE_DELAY_NS);
    other_slave_wait = 1'b0;
    @(posedge HCLK);
    #(DRIVE_DELAY_NS);
    ahb_idle();
    HWDATA = 32'h2;
    waits = 0;
    @(posedge HCLK);
    while (HREADYOUT !== 1'b1) begin
      waits++;
      if (waits > HOST_ACCESS_LIMIT)
        fail("IRQ_ENABLE write after a stretched address phase never finished");
      @(posedge HCLK);
    end
    if (HRESP !== OKAY)
      fail("IRQ_ENABLE write after a stretched address phase got ERROR");
    #(DRIVE_DELAY_NS);
    ahb_drive_time = $realtime;
    HWDATA = '0;
    host_check(IRQ_ENABLE, OKAY, 32'h3, 32'h2, "IRQ_ENABLE after a stretched address phase");
    host_write(IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE restore");
    $display("bench: IDLE, unselected and stretched transfers handled");
  endtask

  // PAGE_SWITCH reads 0 while CORE_STATUS is not 0
  task automatic check_write_only_register();
    logic response;
    logic [31:0] status;

    host_read(CORE_STATUS, response, status);
    if (response !== OKAY || status === 32'h0)
      fail($sformatf("CORE_STATUS read before the PAGE_SWITCH read got %s with %s", response_name(response),
                     hex32(status)));
    host_check(PAGE_SWITCH, OKAY, 32'hFFFFFFFF, 32'h0, "PAGE_SWITCH read");
    $display("bench: PAGE_SWITCH read 0 with CORE_STATUS %s", hex32(status));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data);
    logic response;
    logic [31:0] ignored;
    int waits;

    ahb_access(write, address, size, data, response, ignored, waits);
    if (response !== ERROR)
      fail($sformatf("%s of size %0d at %03x got OKAY", direction_name(write), size, address));
    if (waits != 1)
      fail($sformatf("%s of size %0d at %03x got ERROR after %0d wait states, not 1", direction_name(write), size,
                     address, waits));
  endtask

  // Polling
  task automatic poll(input logic [63:0] command, input int line);
    logic [11:0] address;
    logic [15:0] mask;
    logic [15:0] value;
    logic response;
    logic [31:0] data;
    int reads;

    address = command[59:48];
    mask = command[31:16];
    value = command[15:0];
    reads = 0;
    do begin
      host_read(address, response, data);
      if (response !== OKAY)
        fail($sformatf("script line %0d: poll of %03x got ERROR", line, address));
      reads++;
      if (reads > POLL_LIMIT)
        fail($sformatf("script line %0d: %03x never read %04x under mask %04x, last %s", line, address, value,
                       mask, hex32(data)));
    end while ((data[15:0] & mask) !== (value & mask));
    $display("bench: line %0d: %03x reached %04x under mask %04x after %0d reads, cycle %0d", line, address,
             value, mask, reads, cycle);
  endtask

  // Gap on the stave port
  task automatic gap(input int cycles);
    stave_idle();
    stave_drive_point();
    repeat (cycles) @(posedge clk_fe_out);
    #(DRIVE_DELAY_NS);
    stave_drive_time = $realtime;
  endtask

  // Throughput of the workload
  task automatic report_figure();
    int first;
    int last;
    longint span;

    if (samples_completed < FIGURE_MIN_SAMPLES)
      fail($sformatf("only %0d swath samples completed, the figure needs %0d", samples_completed,
                     FIGURE_MIN_SAMPLES));
    for (int sample = 1; sample < samples_completed; sample++)
      $display("bench: swath sample %0d came %0d cycles after the one before", sample + 1,
               completion_cycle[sample] - completion_cycle[sample - 1]);
    first = FIGURE_SKIP;
    last = samples_completed - 1 - FIGURE_SKIP;
    span = completion_cycle[last] - completion_cycle[first];
    $display("bench: steady state is samples %0d to %0d", first + 1, last + 1);
    $display("FIGURE swath_cycles %0d", (span + last - first - 1) / (last - first));
  endtask

  task automatic finish_run();
    stave_idle();
    while (expected_pointer < expected_count)
      @(posedge clk_bp);
    repeat (QUIET_CYCLES) @(posedge clk_bp);
    check_samples_sent_at_end();

    if (test_name == "clock_pulses" && forwarded_stops < SWEEP_PULSES / 2)
      fail($sformatf("clk_fe_out stops seen in only %0d core resets", forwarded_stops));
    if (forwarded_pulses == 0)
      fail("no clk_fe_out pulse was measured");
    if (test_name == "backpressure" && expected_count >= INGEST_STALL_SAMPLES * BEAMS
        && longest_stave_stall < INGEST_STALL_CYCLES)
      fail($sformatf("the output stall held the stave port for only %0d cycles", longest_stave_stall));
    $display("bench: %0d beams checked in %0d swath samples, %0d staves sent, %0d host accesses (%0d ERROR)",
             beams_checked, samples_completed, staves_sent, ahb_transfers, ahb_errors);
    $display("bench: longest stall on the stave port %0d cycles", longest_stave_stall);
    $display("bench: %0d swath samples sent with beam_ready high, each within %0d cycles", samples_at_full_rate,
             SAMPLE_OUTPUT_CYCLES);
    if (test_name == "workload" && samples_at_full_rate != samples_completed)
      fail($sformatf("only %0d of %0d workload samples were sent without a stall", samples_at_full_rate,
                     samples_completed));
    $display("bench: %0d clk_fe_out pulses measured, %0d stops and %0d restarts, %0d core and %0d bus resets",
             forwarded_pulses, forwarded_stops, forwarded_restarts, core_resets, bus_resets);
    if (test_name == "workload")
      report_figure();
    $display("BENCH PASS");
    $finish;
  endtask

  // Script
  task automatic run_script();
    logic [63:0] command;

    for (int line = 0; line < script_length; line++) begin
      command = script[line][63:0];
      if (!(command[63:60] inside {OP_STAVE, OP_GAP, OP_END}))
        close_sample_checks();
      if (!(command[63:60] inside {OP_STAVE, OP_GAP}) && pace_running) begin
        stave_idle();
        wait (pace_running === 1'b0);
      end
      case (command[63:60])
        OP_STAVE: begin
          send_stave(command);
        end
        OP_HOST_WRITE: begin
          stave_idle();
          host_write(command[59:48], command[31:0], command[40], $sformatf("script line %0d", line));
          $display("bench: line %0d: wrote %s to %03x, %s, cycle %0d", line, hex32(command[31:0]),
                   command[59:48], response_name(command[40]), cycle);
        end
        OP_GAP: begin
          gap(int'(command[31:0]));
        end
        OP_BUS_RESET: begin
          bus_reset(command);
        end
        OP_CORE_RESET: begin
          core_reset(command, 1'b1);
        end
        OP_HOST_READ: begin
          stave_idle();
          host_check(command[59:48], command[40], 32'hFFFFFFFF, command[31:0], $sformatf("script line %0d", line));
          $display("bench: line %0d: read %s from %03x, %s, cycle %0d", line, hex32(command[31:0]),
                   command[59:48], response_name(command[40]), cycle);
        end
        OP_POLL: begin
          stave_idle();
          poll(command, line);
        end
        OP_OUTPUT_HOLD: output_hold(command, line);
        OP_OUTPUT_MEET: output_meet(line);
        OP_OUTPUT_PACE: output_pace(command, line);
        OP_END: begin
          finish_run();
          return;
        end
        default: begin
          fail($sformatf("script line %0d: unknown operation %0d", line, command[63:60]));
        end
      endcase
    end
    fail("script ended without END");
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_folder))
      case_folder = test_name;
    case_folder = {case_root(`__FILE__), case_folder};
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.121;
    if (!$value$plusargs("seed=%d", seed) || seed == 0)
      seed = 1;

    cycle = 0;
    progress_cycle = 0;
    expected_pointer = 0;
    beams_checked = 0;
    beams_in_sample = 0;
    samples_completed = 0;
    sample_first_cycle = 0;
    sample_stalled = 1'b0;
    samples_at_full_rate = 0;
    staves_sent = 0;
    core_resets = 0;
    bus_resets = 0;
    monitors_enabled = 1'b0;
    beam_held = 1'b0;
    beam_held_value = '0;
    stave_stall_start = -1;
    longest_stave_stall = 0;
    stave_drive_time = -1.0;
    ahb_drive_time = -1.0;
    hclk_edges = 0;
    last_hclk_rise = 0.0;
    reset_assert_edge = 0;
    reset_release_edge = 0;
    bus_release_edge = 0;
    sample_edge = 0;
    done_edge = 0;
    reset_release_time = 0.0;
    other_slave_wait = 1'b0;
    idle_size = SIZE_WORD;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    beam_ready = 1'b1;
    HWDATA = '0;
    ahb_idle();
    stave_idle();
    rst_bp_n = 1'b1;
    HRESETn = 1'b1;

    $display("bench: run %s, clk_bp period %0.3f ns, seed %0d", test_name, period_ns, seed);
    load_case();
    power_on_reset();

    if (test_name == "backpressure")
      fork
        drive_random_ready();
      join_none
    if (test_name == "core_reset") begin
      sweep_access_at_core_reset(1'b0);
      sweep_access_at_core_reset(1'b1);
    end
    if (test_name == "clock_pulses")
      sweep_reset_phases();
    else
      configure();
    if (test_name == "bus_errors")
      check_bus_rules();
    run_script();
  end

  // Simulated time limit
  initial begin
    #(RUN_LIMIT_MS * 1.0e6);
    fail($sformatf("run longer than %0d ms of simulated time", RUN_LIMIT_MS));
  end

`include "sample_sent_checks.svh"
`include "output_stall_checks.svh"

endmodule
