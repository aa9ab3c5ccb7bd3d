// Sample count and SAMPLE_SENT checks

  localparam logic [11:0] IRQ_STATUS = 12'h054;
  localparam logic [11:0] SAMPLES_SENT = 12'h05C;
  localparam logic [31:0] SAMPLE_SENT_BIT = 32'h4;
  localparam logic [31:0] IRQ_BITS = 32'hF;

  localparam int MEET_EDGES = 4;
  localparam real MEET_MARGIN_NS = 1.5;
  localparam int STALL_READ_SPACING = 900;
  localparam int END_RESET_CYCLES = 24;
  localparam int END_BUS_RESET_CYCLES = 6;

  int unsigned samples_sent_seen;
  realtime bp_rise;
  realtime bp_period;
  logic sample_checks_closed = 1'b0;
  logic sample_checks_busy = 1'b0;
  logic meet_sweep_done = 1'b0;
  int stall_reads;
  int stall_clears_decided;
  int irq_rises_timed;

  // Count the swath samples whose last beam left since the last core reset
  always @(posedge clk_bp or negedge rst_bp_n) begin
    if (!rst_bp_n)
      samples_sent_seen <= 0;
    else if (beam_valid === 1'b1 && beam_ready === 1'b1 && beam_index === 8'd255)
      samples_sent_seen <= samples_sent_seen + 1;
  end

  always @(posedge clk_bp) begin
    if (bp_rise > 0.0)
      bp_period = $realtime - bp_rise;
    bp_rise = $realtime;
  end

  // Start the background checks of the run
  initial begin
    stall_reads = 0;
    stall_clears_decided = 0;
    irq_rises_timed = 0;
    wait (monitors_enabled === 1'b1);
    if (test_name == "ping_history")
      sweep_meets();
    else if (test_name == "backpressure")
      read_during_stalls();
  end

  // Stop them before the script or the end of the run uses the bus
  task automatic close_sample_checks();
    if (sample_checks_closed)
      return;
    sample_checks_closed = 1'b1;
    wait (sample_checks_busy === 1'b0);
    if (test_name == "ping_history" && !meet_sweep_done)
      fail("the script used the bus before the sweep of SAMPLE_SENT meets was complete");
  endtask

  // Place the transfer of beam 255 against a core access
  // The address phase is sampled at the next HCLK edge, and beam 255 is
  // held until it can be transferred at clk_bp edge `target` after the HCLK
  // edge that follows (edge 0 is the last one at or before it). An HCLK
  // edge within MEET_MARGIN_NS of a clk_bp edge is skipped, so that the
  // request's synchronizer never samples a change at its clock edge.
  task automatic meet_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                             input int target, output logic [31:0] read_data, output logic taken);
    realtime follow;
    realtime phase;
    realtime transfer_time;
    longint drive_edge;
    int unsigned count_before;
    logic irq_before;
    logic response;
    int waits;

    taken = 1'b0;
    do
      @(posedge clk_bp);
    while (!(beam_valid === 1'b1 && beam_ready === 1'b1 && beam_index === 8'd254));
    #(DRIVE_DELAY_NS);
    beam_ready = 1'b0;
    wait (beam_valid === 1'b1 && beam_index === 8'd255);
    if (sample_checks_closed) begin
      beam_ready = 1'b1;
      return;
    end
    sample_checks_busy = 1'b1;
    count_before = samples_sent_seen;

    // Let the previous handshake settle
    repeat (8) @(posedge HCLK);
    do begin
      @(posedge HCLK);
      #(DRIVE_DELAY_NS);
      follow = last_hclk_rise + 2.0 * HCLK_PERIOD_NS;
      phase = follow - bp_rise;
      phase = phase - bp_period * $floor(phase / bp_period);
    end while (phase < MEET_MARGIN_NS || bp_period - phase < MEET_MARGIN_NS);
    ahb_drive_time = $realtime;
    drive_edge = hclk_edges;
    transfer_time = follow - phase + target * bp_period;

    fork
      ahb_access(write, address, SIZE_WORD, write_data, response, read_data, waits);
      begin
        #(transfer_time - bp_period / 2.0 - $realtime);
        beam_ready = 1'b1;
        irq_before = irq;
        @(posedge clk_bp);
        if ($realtime - transfer_time > 0.01 || transfer_time - $realtime > 0.01)
          fail($sformatf("clk_bp edge at %0t ps, where the bench planned beam 255 for %0t ps", $realtime,
                         transfer_time));
        #(DRIVE_DELAY_NS);
        if (samples_sent_seen != count_before + 1)
          fail("beam 255 was not transferred at the planned clk_bp edge");
        if (!write && irq_before === 1'b0)
          check_irq_rise(transfer_time);
      end
    join

    if (sample_edge != drive_edge + 1)
      fail($sformatf("%s of %03x was sampled at HCLK edge %0d, not %0d", direction_name(write), address,
                     sample_edge, drive_edge + 1));
    if (response !== OKAY)
      fail($sformatf("%s of %03x next to the last beam of a sample got ERROR", direction_name(write), address));
    taken = 1'b1;
  endtask

  // Time irq from a transfer of beam 255 that sets SAMPLE_SENT
  // The core's interrupt register rises two clk_bp edges after the transfer,
  // and irq follows at the second HCLK edge after that, or the third where
  // the edges nearly meet.
  task automatic check_irq_rise(input realtime transfer_time);
    realtime level_time;
    int edges;

    level_time = transfer_time + 2.0 * bp_period;
    #(level_time + 0.001 - $realtime);
    edges = 0;
    do begin
      @(posedge HCLK);
      #(0.1);
      edges++;
      if (irq === 1'b1 && edges < 2)
        fail("irq rose at the first HCLK edge after the core's interrupt register");
    end while (irq !== 1'b1 && edges < 3);
    if (irq !== 1'b1)
      fail("irq not high at the third HCLK edge after the core's interrupt register");
    irq_rises_timed++;
    $display("bench: irq rose at HCLK edge %0d after the core's interrupt register", edges);
  endtask

  // Sweep a read and a clearing write over the clk_bp edges around the set
  // A read and a write sampled alike act at the same clk_bp edge. Where the
  // read still sees the old count, the clearing write acts no later than the
  // set, so SAMPLE_SENT must read 1 after it, the meeting cycle included.
  // Where the read sees the new count, the set came first and the write
  // clears it.
  task automatic sweep_meets();
    logic saw_new [MEET_EDGES];
    logic kept [MEET_EDGES];
    logic [31:0] data;
    logic taken;
    logic response;
    int unsigned count_before;
    int news;

    wait (beams_checked > 0);
    sample_checks_busy = 1'b1;
    host_write(IRQ_ENABLE, SAMPLE_SENT_BIT, OKAY, "SAMPLE_SENT enable for the sweep");
    sample_checks_busy = 1'b0;
    for (int target = 0; target < MEET_EDGES; target++) begin
      count_before = samples_sent_seen;
      meet_access(1'b0, SAMPLES_SENT, '0, target, data, taken);
      if (!taken)
        return;
      if (data[31:16] !== 16'd0 || (data[15:0] !== 16'(count_before) && data[15:0] !== 16'(count_before + 1)))
        fail($sformatf("SAMPLES_SENT read %s next to the last beam of sample %0d", hex32(data), count_before + 1));
      saw_new[target] = data[15:0] === 16'(count_before + 1);
      sample_checks_busy = 1'b0;

      meet_access(1'b1, IRQ_STATUS, SAMPLE_SENT_BIT, target, data, taken);
      if (!taken)
        return;
      repeat (4) @(posedge clk_bp);
      host_read(IRQ_STATUS, response, data);
      if (response !== OKAY)
        fail("IRQ_STATUS read after a clearing write got ERROR");
      kept[target] = data[2];
      sample_checks_busy = 1'b0;
      $display("bench: beam 255 at clk_bp edge %0d of the request: %s count read, SAMPLE_SENT %0d after clearing",
               target, saw_new[target] ? "new" : "old", kept[target]);
    end

    news = 0;
    for (int target = 0; target < MEET_EDGES; target++) begin
      news += saw_new[target];
      if (target > 0 && saw_new[target] && !saw_new[target - 1])
        fail("a read with beam 255 at a later clk_bp edge saw the new count where an earlier one did not");
      if (kept[target] === saw_new[target])
        fail($sformatf("SAMPLE_SENT reads %0d after a clearing write with beam 255 at edge %0d, where the read saw %s",
                       kept[target], target, saw_new[target] ? "the new count" : "the old count"));
    end
    if (news == 0 || news == MEET_EDGES)
      fail($sformatf("the sweep of %0d clk_bp edges never found where the set and a clearing write meet",
                     MEET_EDGES));
    if (irq_rises_timed == 0)
      fail("the sweep timed no rise of irq");
    $display("bench: SAMPLE_SENT set and clearing write met at clk_bp edge %0d, and the set won", news);
    meet_sweep_done = 1'b1;
  endtask

  // Read the count and clear SAMPLE_SENT while beam_ready stalls
  // A read returns the count of some cycle within the access. A clear stands
  // when no last beam left from the write's start to the read's end, and is
  // set again when one left after the write and before the read.
  task automatic read_during_stalls();
    int unsigned low;
    int unsigned high;
    int unsigned cleared_from;
    int unsigned cleared_to;
    logic response;
    logic [31:0] data;

    wait (beams_checked > 0);
    while (!sample_checks_closed && expected_pointer < expected_count) begin
      repeat (STALL_READ_SPACING + 97 * (stall_reads % 11)) @(posedge clk_bp);
      if (sample_checks_closed)
        break;
      sample_checks_busy = 1'b1;
      low = samples_sent_seen;
      host_read(SAMPLES_SENT, response, data);
      high = samples_sent_seen;
      if (response !== OKAY || data[31:16] !== 16'd0 || data[15:0] < 16'(low) || data[15:0] > 16'(high))
        fail($sformatf("SAMPLES_SENT read %s %s while %0d to %0d samples had left", response_name(response),
                       hex32(data), low, high));
      stall_reads++;

      if (stall_reads % 3 == 0) begin
        cleared_from = samples_sent_seen;
        host_write(IRQ_STATUS, SAMPLE_SENT_BIT, OKAY, "SAMPLE_SENT clear in a stall");
        cleared_to = samples_sent_seen;
        repeat (200) @(posedge clk_bp);
        low = samples_sent_seen;
        host_read(IRQ_STATUS, response, data);
        if (response !== OKAY)
          fail("IRQ_STATUS read in a stall got ERROR");
        if (samples_sent_seen == cleared_from && data[2] !== 1'b0)
          fail("SAMPLE_SENT set again with no last beam sent since it was cleared");
        if (low > cleared_to && data[2] !== 1'b1)
          fail("SAMPLE_SENT not set by a last beam sent after it was cleared");
        if (samples_sent_seen == cleared_from || low > cleared_to)
          stall_clears_decided++;
      end
      sample_checks_busy = 1'b0;
    end
  endtask

  // Check what a run leaves behind
  task automatic check_samples_sent_at_end();
    logic response;
    logic [31:0] status;
    logic [31:0] enable;

    close_sample_checks();
    host_check(SAMPLES_SENT, OKAY, 32'hFFFFFFFF, {16'd0, 16'(samples_sent_seen)}, "SAMPLES_SENT at the end");
    host_read(IRQ_STATUS, response, status);
    host_read(IRQ_ENABLE, response, enable);
    if (status[31:4] !== '0 || enable[31:4] !== '0)
      fail($sformatf("IRQ_STATUS %s or IRQ_ENABLE %s has bits beyond [3:0]", hex32(status), hex32(enable)));
    repeat (4) @(posedge HCLK);
    host_check(BUS_STATUS, OKAY, 32'h2, {30'd0, |(status & enable), 1'b0}, "irq against IRQ_STATUS and IRQ_ENABLE");
    $display("bench: SAMPLES_SENT %0d as counted on the beam port, IRQ_STATUS %s, IRQ_ENABLE %s", samples_sent_seen,
             hex32(status), hex32(enable));
    if (test_name == "backpressure")
      $display("bench: %0d reads of SAMPLES_SENT in stalls, %0d SAMPLE_SENT clears decided", stall_reads,
               stall_clears_decided);

    if (test_name == "bus_errors")
      check_samples_sent_access();
    if (test_name == "bus_reset")
      bus_reset_alone();
    if (test_name == "core_reset")
      core_reset_alone();
  endtask

  // Bus rules of SAMPLES_SENT
  task automatic check_samples_sent_access();
    logic [31:0] count;

    count = {16'd0, 16'(samples_sent_seen)};
    for (int offset = 0; offset < 4; offset++) begin
      expect_error(1'b1, SAMPLES_SENT + 12'(offset), SIZE_BYTE, ~count);
      expect_error(1'b0, SAMPLES_SENT + 12'(offset), SIZE_BYTE, '0);
      if (offset % 2 == 0) begin
        expect_error(1'b1, SAMPLES_SENT + 12'(offset), SIZE_HALFWORD, ~count);
        expect_error(1'b0, SAMPLES_SENT + 12'(offset), SIZE_HALFWORD, '0);
      end
      if (offset != 0) begin
        expect_error(1'b1, SAMPLES_SENT + 12'(offset), SIZE_WORD, ~count);
        expect_error(1'b0, SAMPLES_SENT + 12'(offset), SIZE_WORD, '0);
      end
    end
    host_write(SAMPLES_SENT, ~count, OKAY, "write to the read-only SAMPLES_SENT");
    host_check(SAMPLES_SENT, OKAY, 32'hFFFFFFFF, count, "SAMPLES_SENT after refused and ignored writes");
    expect_error(1'b0, SAMPLES_SENT + 12'h004, SIZE_WORD, '0);
    $display("bench: SAMPLES_SENT answers word reads only, and ignores a word write");
  endtask

  // Bus reset with no traffic, and a read in its first HCLK cycle
  task automatic bus_reset_alone();
    logic response;
    logic [31:0] status;
    logic [31:0] data;
    int waits;

    host_write(IRQ_ENABLE, IRQ_BITS, OKAY, "IRQ_ENABLE before a bus reset alone");
    host_read(IRQ_STATUS, response, status);
    if (status[2] !== 1'b1 || samples_sent_seen == 0)
      fail("the run sent no sample before the bus reset alone, which then shows nothing");
    repeat (4) @(posedge HCLK);
    host_check(BUS_STATUS, OKAY, 32'h2, 32'h2, "irq before a bus reset alone");

    ahb_drive_point();
    HRESETn = 1'b0;
    bus_resets++;
    repeat (END_BUS_RESET_CYCLES) @(posedge HCLK);
    #(DRIVE_DELAY_NS);
    HRESETn = 1'b1;
    ahb_drive_time = $realtime;
    bus_release_edge = hclk_edges;
    ahb_access(1'b0, SAMPLES_SENT, SIZE_WORD, '0, response, data, waits);
    if (sample_edge - bus_release_edge != 1)
      fail("bench missed the first HCLK cycle after the bus reset alone");
    if (response !== OKAY || data !== {16'd0, 16'(samples_sent_seen)})
      fail($sformatf("SAMPLES_SENT read in the first cycle after a bus reset got %s %s, not OKAY %0d",
                     response_name(response), hex32(data), samples_sent_seen));
    $display("bench: SAMPLES_SENT read at the first edge after a bus reset alone got %0d after %0d wait states",
             data, waits);

    host_check(IRQ_STATUS, OKAY, IRQ_BITS, status, "IRQ_STATUS across a bus reset alone");
    host_check(IRQ_ENABLE, OKAY, IRQ_BITS, IRQ_BITS, "IRQ_ENABLE across a bus reset alone");
    repeat (4) @(posedge HCLK);
    host_check(BUS_STATUS, OKAY, 32'h2, 32'h2, "irq after a bus reset alone");
  endtask

  // Core reset with no traffic, and reads in and just after it
  task automatic core_reset_alone();
    logic response;
    logic [31:0] data;
    int waits;
    longint sampled;
    longint first_edge;

    host_write(IRQ_ENABLE, SAMPLE_SENT_BIT, OKAY, "IRQ_ENABLE before a core reset alone");
    host_check(IRQ_STATUS, OKAY, SAMPLE_SENT_BIT, SAMPLE_SENT_BIT, "SAMPLE_SENT before a core reset alone");
    if (samples_sent_seen == 0)
      fail("the run sent no sample before the core reset alone, which then shows nothing");
    repeat (4) @(posedge HCLK);
    host_check(BUS_STATUS, OKAY, 32'h2, 32'h2, "irq before a core reset alone");

    // Read in the reset, from its third HCLK edge
    @(posedge clk_bp);
    #(DRIVE_DELAY_NS);
    rst_bp_n = 1'b0;
    do begin
      @(posedge HCLK);
      #(DRIVE_DELAY_NS);
    end while (hclk_edges - reset_assert_edge < RESET_STATUS_EDGES - 1);
    ahb_drive_time = $realtime;
    ahb_access(1'b0, SAMPLES_SENT, SIZE_WORD, '0, response, data, waits);
    if (response !== ERROR || waits != 1)
      fail($sformatf("SAMPLES_SENT read in a core reset got %s after %0d wait states", response_name(response),
                     waits));
    repeat (END_RESET_CYCLES) @(posedge clk_bp);
    #(DRIVE_DELAY_NS);
    rst_bp_n = 1'b1;

    // Read in the first HCLK cycle after the release
    first_edge = 1;
    if (last_hclk_rise + HCLK_PERIOD_NS - $realtime >= DRIVE_DELAY_NS)
      ahb_drive_time = $realtime;
    else
      first_edge = 2;
    ahb_access(1'b0, SAMPLES_SENT, SIZE_WORD, '0, response, data, waits);
    sampled = sample_edge - reset_release_edge;
    if (sampled > first_edge || response !== ERROR || waits != 1)
      fail($sformatf("SAMPLES_SENT read sampled at HCLK edge %0d after a core reset got %s after %0d wait states",
                     sampled, response_name(response), waits));
    $display("bench: SAMPLES_SENT read at HCLK edge %0d after a core reset alone got ERROR", sampled);

    // Read at the first HCLK edge that the core serves
    while (hclk_edges - reset_release_edge < CORE_SERVED_EDGE - 1) begin
      @(posedge HCLK);
      #(DRIVE_DELAY_NS);
    end
    ahb_drive_time = $realtime;
    ahb_access(1'b0, SAMPLES_SENT, SIZE_WORD, '0, response, data, waits);
    sampled = sample_edge - reset_release_edge;
    if (sampled < CORE_SERVED_EDGE || sampled > CORE_SERVED_EDGE + 1 || response !== OKAY || data !== 32'd0)
      fail($sformatf("SAMPLES_SENT read sampled at HCLK edge %0d after a core reset got %s %s", sampled,
                     response_name(response), hex32(data)));
    $display("bench: SAMPLES_SENT read at HCLK edge %0d after a core reset alone got 0", sampled);

    host_check(IRQ_STATUS, OKAY, IRQ_BITS, 32'h0, "IRQ_STATUS after a core reset alone");
    host_check(IRQ_ENABLE, OKAY, IRQ_BITS, 32'h0, "IRQ_ENABLE after a core reset alone");
    host_check(BUS_STATUS, OKAY, 32'h2, 32'h0, "irq after a core reset alone");
  endtask
