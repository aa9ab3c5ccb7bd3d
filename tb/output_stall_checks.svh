// Output stall checks

  localparam logic [31:0] OUTPUT_STALL_BIT = 32'h8;
  localparam int OUTPUT_STALL_WAITS = 1024;
  localparam int HOLD_DRAIN_LIMIT = 4000;
  localparam int MEET_LEAD_WAITS = 200;
  localparam int MEET_SHIFT_LIMIT = 4;
  localparam int PACE_STAVE_SLACK = 16;
  localparam int PACE_PERIOD_SLACK = 16;

  // Bench reference of the waiting count and of IRQ_STATUS[3]
  logic stall_valid_seen;
  logic stall_ready_seen;
  int stall_count;
  int stall_sets = 0;
  realtime stall_set_time;
  logic stall_status = 1'b0;

  // Hold in progress
  logic hold_kept = 1'b0;
  int hold_waits_done;
  int hold_sets_before;
  logic hold_time_irq = 1'b0;
  int holds_checked = 0;

  // Planned meeting of an IRQ_STATUS access and a set
  realtime meet_plan_edge;
  realtime meet_planned_edge;
  int meet_shift;
  logic meet_planned;

  always @(posedge clk_bp or negedge rst_bp_n) begin
    if (!rst_bp_n) begin
      stall_valid_seen <= 1'b0;
      stall_ready_seen <= 1'b0;
      stall_count <= 0;
      stall_status <= 1'b0;
    end else begin
      if (stall_valid_seen && !stall_ready_seen && stall_count == OUTPUT_STALL_WAITS - 1) begin
        stall_sets <= stall_sets + 1;
        stall_set_time <= $realtime;
        stall_status <= 1'b1;
      end
      if (!stall_valid_seen)
        stall_count <= 0;
      else if (!stall_ready_seen)
        stall_count <= (stall_count + 1) % OUTPUT_STALL_WAITS;
      stall_valid_seen <= beam_valid === 1'b1;
      stall_ready_seen <= beam_ready === 1'b1;
    end
  end

  // Case folders beside the testbench's own folder
  // The sign-off runs the bench from the project's root, also on a patched
  // copy of the sources elsewhere, so the path comes from the source file.
  function automatic string case_root(input string source);
    int slashes;

    slashes = 0;
    for (int i = source.len() - 1; i >= 0; i--) begin
      if (source[i] == "/") begin
        slashes++;
        if (slashes == 2)
          return {source.substr(0, i), "tests/cases/"};
      end
    end
    if (slashes == 1)
      return "tests/cases/";
    return "../tests/cases/";
  endfunction

  // Release a held beam once a core reset has cleared the output
  initial forever begin
    @(negedge rst_bp_n);
    if (hold_kept) begin
      @(posedge clk_bp);
      #(DRIVE_DELAY_NS);
      beam_ready = 1'b1;
      hold_kept = 1'b0;
      $display("bench: beam_ready released in the core reset at cycle %0d", cycle);
    end
  end

  // Start a hold from the next beam on the port
  task automatic start_hold(input int line);
    int edges;

    edges = 0;
    do begin
      @(posedge clk_bp);
      edges++;
      if (edges > BEAM_WAIT_CYCLES)
        fail($sformatf("script line %0d: no beam within %0d cycles for an output hold", line, BEAM_WAIT_CYCLES));
    end while (beam_valid !== 1'b1);
    #(DRIVE_DELAY_NS);
    beam_ready = 1'b0;
    hold_waits_done = 0;
    hold_sets_before = stall_sets;
  endtask

  // Count waiting cycles, as beam_valid high at a clk_bp edge with beam_ready held low
  task automatic hold_waits(input int waits, input int line);
    int edges;

    edges = 0;
    for (int done = 0; done < waits; ) begin
      @(posedge clk_bp);
      edges++;
      if (beam_valid === 1'b1) begin
        done++;
        hold_waits_done++;
        if (hold_waits_done == OUTPUT_STALL_WAITS && hold_time_irq) begin
          automatic realtime edge_time = $realtime;
          fork
            check_irq_rise(edge_time);
          join_none
        end
      end else if (hold_waits_done > 0) begin
        fail($sformatf("script line %0d: beam_valid fell after %0d waiting cycles", line, hold_waits_done));
      end else if (edges > BEAM_WAIT_CYCLES) begin
        fail($sformatf("script line %0d: no beam offered to the held output", line));
      end
    end
  endtask

  // Let one beam through, which holds the count
  task automatic pass_one_beam(input int line);
    #(DRIVE_DELAY_NS);
    beam_ready = 1'b1;
    @(posedge clk_bp);
    if (beam_valid !== 1'b1)
      fail($sformatf("script line %0d: no beam to transfer after %0d waiting cycles", line, hold_waits_done));
    #(DRIVE_DELAY_NS);
    beam_ready = 1'b0;
  endtask

  // Raise beam_ready and drain the output until beam_valid falls, which clears the count
  task automatic release_output(input int line);
    int edges;

    #(DRIVE_DELAY_NS);
    beam_ready = 1'b1;
    edges = 0;
    do begin
      @(posedge clk_bp);
      edges++;
      if (edges > HOLD_DRAIN_LIMIT)
        fail($sformatf("script line %0d: beam_valid did not fall within %0d cycles of a hold", line,
                       HOLD_DRAIN_LIMIT));
    end while (beam_valid !== 1'b0);
    @(posedge clk_bp);
  endtask

  // Read OUTPUT_STALL against the case and the bench reference
  task automatic check_output_stall(input logic expected, input int line, input string when);
    logic response;
    logic [31:0] status;

    if (stall_status !== expected)
      fail($sformatf("script line %0d: the case expects OUTPUT_STALL %0d %s, the bench reference %0d", line, expected,
                     when, stall_status));
    host_read(IRQ_STATUS, response, status);
    if (response !== OKAY || status[31:4] !== '0 || status[3] !== expected)
      fail($sformatf("script line %0d: IRQ_STATUS read %s %s %s, where OUTPUT_STALL is %0d", line,
                     response_name(response), hex32(status), when, expected));
  endtask

  task automatic clear_output_stall(input string purpose);
    host_write(IRQ_STATUS, OUTPUT_STALL_BIT, OKAY, purpose);
    stall_status = 1'b0;
    host_check(IRQ_STATUS, OKAY, OUTPUT_STALL_BIT, 32'h0, purpose);
  endtask

  // Script operation: hold beam_ready low for a pattern of waiting cycles
  task automatic output_hold(input logic [63:0] command, input int line);
    logic keep;
    logic clear;
    logic time_irq;
    logic expected;
    int repeats;
    int run;
    int last;
    int first;
    int rises;
    string outcome;
    logic final_beam;

    keep = command[59];
    clear = command[58];
    time_irq = command[57];
    expected = command[56];
    repeats = int'(command[55:48]);
    run = int'(command[47:32]);
    final_beam = command[31];
    first = int'(command[30:16]);
    last = int'(command[15:0]);

    stave_idle();

    // Hold the last beam of the case before it can leave
    if (final_beam) begin
      wait (expected_pointer == expected_count - 1);
      #(DRIVE_DELAY_NS);
      beam_ready = 1'b0;
      hold_waits_done = 0;
      hold_sets_before = stall_sets;
    end else if (!hold_kept) begin
      if (time_irq && irq !== 1'b0)
        fail($sformatf("script line %0d: irq high before an output hold that times it", line));
      start_hold(line);
    end else begin
      @(posedge clk_bp);
    end
    rises = irq_rises_timed;
    hold_time_irq = time_irq;
    for (int repeat_number = 0; repeat_number < repeats; repeat_number++) begin
      hold_waits(repeat_number == 0 && first > 0 ? first : run, line);
      pass_one_beam(line);
    end
    hold_waits(last, line);

    if (keep) begin
      check_output_stall(expected, line, "while the beam is held");
      hold_kept = 1'b1;
      $display("bench: line %0d: beam held after %0d waiting cycles, OUTPUT_STALL %0d, cycle %0d", line,
               hold_waits_done, expected, cycle);
      return;
    end
    hold_kept = 1'b0;
    hold_time_irq = 1'b0;

    // The output empties while beam_ready is still low
    if (final_beam) begin
      repeat (3) begin
        @(posedge clk_bp);
        if (beam_valid !== 1'b0)
          fail($sformatf("script line %0d: a beam after the last of the case", line));
      end
    end
    release_output(line);

    // irq from the 1,024th waiting cycle
    if (time_irq) begin
      if (hold_waits_done < OUTPUT_STALL_WAITS)
        fail($sformatf("script line %0d: irq timed on a hold of %0d waiting cycles", line, hold_waits_done));
      wait (irq_rises_timed > rises);
    end

    check_output_stall(expected, line, "after the hold");
    if (stall_sets > hold_sets_before && !expected)
      fail($sformatf("script line %0d: the bench reference set OUTPUT_STALL where the case does not", line));
    if (clear && expected)
      clear_output_stall($sformatf("script line %0d: OUTPUT_STALL clear", line));
    holds_checked++;
    outcome = (clear && expected) ? " and cleared" : "";
    $display("bench: line %0d: output held for %0d waiting cycles and %0d transfers, OUTPUT_STALL %0d%s, cycle %0d",
             line, hold_waits_done, repeats, expected, outcome, cycle);
  endtask

  // Paced bridge under sustained input
  logic pace_running = 1'b0;
  logic pace_driving = 1'b0;
  int pace_number = 0;
  longint pace_stave_start = -1;
  longint pace_stave_wait;
  longint pace_reference_wait = -1;
  longint pace_reference_period = -1;

  // Longest stave wait while a pace runs
  always @(posedge clk_fe_out) begin
    if (pace_running && stave_valid === 1'b1 && stave_ready !== 1'b1) begin
      if (pace_stave_start < 0)
        pace_stave_start = cycle;
      if (cycle - pace_stave_start > pace_stave_wait)
        pace_stave_wait = cycle - pace_stave_start;
    end else begin
      pace_stave_start = -1;
    end
  end

  // Raise beam_ready in one clk_bp cycle of every `period`
  // Each pace has its own number, so a driver left from the previous pace
  // stops even where the next one starts at the same edge.
  task automatic drive_pace(input int period, input int number);
    int phase;

    phase = 0;
    while (pace_driving && pace_number == number) begin
      @(posedge clk_bp);
      #(DRIVE_DELAY_NS);
      if (pace_number != number)
        break;
      phase = (phase + 1) % period;
      beam_ready = pace_driving ? phase == 0 : 1'b1;
    end
  endtask

  // Check OUTPUT_STALL after each paced sample and the stave port against full rate
  task automatic check_pace(input int period, input int samples, input logic expected, input int start,
                            input int line);
    int sets_before;
    string purpose;
    longint left;
    longint previous_left;
    longint longest_period;

    previous_left = -1;
    longest_period = 0;
    for (int sample = 0; sample < samples; sample++) begin
      sets_before = stall_sets;
      wait (expected_pointer >= start + (sample + 1) * BEAMS);
      left = cycle;
      if (previous_left >= 0 && left - previous_left > longest_period)
        longest_period = left - previous_left;
      previous_left = left;
      purpose = $sformatf("after paced sample %0d of %0d at one beam in %0d cycles", sample + 1, samples, period);
      check_output_stall(expected, line, purpose);
      if (stall_sets - sets_before != int'(expected))
        fail($sformatf("script line %0d: the bench reference set OUTPUT_STALL %0d times %s", line,
                       stall_sets - sets_before, purpose));
      if (expected)
        clear_output_stall($sformatf("script line %0d: OUTPUT_STALL clear %s", line, purpose));
      $display("bench: line %0d: paced sample %0d of %0d left at one beam in %0d cycles, OUTPUT_STALL %0d, cycle %0d",
               line, sample + 1, samples, period, expected, cycle);
    end
    pace_driving = 1'b0;
    @(posedge clk_bp);

    // A bridge that keeps up sends the samples at the full rate period and
    // never holds the stave port longer. The queues ahead of the output can
    // absorb a few samples of a slower bridge before the stave port waits, so
    // the period is the check that catches one over four samples.
    if (period == 1) begin
      pace_reference_wait = pace_stave_wait;
      pace_reference_period = longest_period;
    end else if (pace_reference_wait < 0 || pace_reference_period <= 0) begin
      fail($sformatf("script line %0d: a paced bridge with no full rate samples to compare with", line));
    end else if (longest_period > pace_reference_period + PACE_PERIOD_SLACK) begin
      fail($sformatf("script line %0d: at one beam in %0d cycles samples left up to %0d cycles apart, at full rate %0d",
                     line, period, longest_period, pace_reference_period));
    end else if (pace_stave_wait > pace_reference_wait + PACE_STAVE_SLACK) begin
      fail($sformatf("script line %0d: at one beam in %0d cycles the stave port waited %0d cycles, at full rate %0d",
                     line, period, pace_stave_wait, pace_reference_wait));
    end
    $display("bench: line %0d: %0d samples at one beam in %0d cycles, up to %0d cycles apart (full rate %0d), longest stave wait %0d cycles (full rate %0d)",
             line, samples, period, longest_period, pace_reference_period, pace_stave_wait, pace_reference_wait);
    pace_running = 1'b0;
  endtask

  // Script operation: pace beam_ready over the next samples while the script sends them
  task automatic output_pace(input logic [63:0] command, input int line);
    logic expected;
    int samples;
    int period;
    int start;

    expected = command[56];
    samples = int'(command[55:48]);
    period = int'(command[47:32]);
    start = int'(command[31:0]);

    stave_idle();
    if (period < 1 || samples < 1)
      fail($sformatf("script line %0d: output pace of %0d samples at one beam in %0d cycles", line, samples, period));
    if (stall_status !== 1'b0 || hold_kept)
      fail($sformatf("script line %0d: OUTPUT_STALL set or a beam held before a paced bridge", line));

    // Start from an empty output
    while (expected_pointer < start || beam_valid !== 1'b0)
      @(posedge clk_bp);
    pace_stave_wait = 0;
    pace_stave_start = -1;
    pace_running = 1'b1;
    pace_driving = 1'b1;
    pace_number++;
    fork
      drive_pace(period, pace_number);
      check_pace(period, samples, expected, start, line);
    join_none
  endtask

  // Plan an access so that the set falls at clk_bp edge `target` of it
  // The access goes out at the drive point of a later HCLK edge, as in
  // meet_access, and the hold lets beams through to move the set there.
  task automatic plan_meet(input int target, input realtime natural_edge);
    realtime follow;
    realtime phase;
    realtime planned;
    longint shift;

    meet_planned = 1'b0;
    for (int edge_number = 1; edge_number < 4 * MEET_LEAD_WAITS; edge_number++) begin
      follow = last_hclk_rise + (edge_number + 2) * HCLK_PERIOD_NS;
      phase = follow - bp_rise;
      phase = phase - bp_period * $floor(phase / bp_period);
      if (phase < MEET_MARGIN_NS || bp_period - phase < MEET_MARGIN_NS)
        continue;
      planned = follow - phase + target * bp_period;
      shift = longint'((planned - natural_edge) / bp_period);
      if (planned < natural_edge - 0.01 || shift > MEET_SHIFT_LIMIT)
        continue;
      meet_plan_edge = last_hclk_rise + edge_number * HCLK_PERIOD_NS;
      meet_shift = int'(shift);
      meet_planned = 1'b1;
      meet_planned_edge = planned;
      return;
    end
  endtask

  // One access against the set of a hold
  task automatic meet_stall(input logic write, input int target, input int line, output logic [31:0] read_data);
    realtime natural_edge;
    realtime planned;
    longint drive_edge;
    logic response;
    int waits;

    start_hold(line);
    hold_waits(OUTPUT_STALL_WAITS - MEET_LEAD_WAITS, line);
    natural_edge = $realtime + MEET_LEAD_WAITS * bp_period;
    plan_meet(target, natural_edge);
    if (!meet_planned)
      fail($sformatf("script line %0d: no HCLK edge meets clk_bp edge %0d of an output stall", line, target));
    planned = meet_planned_edge;

    fork
      begin
        for (int shift = 0; shift < meet_shift; shift++)
          pass_one_beam(line);
        hold_waits(MEET_LEAD_WAITS, line);
        if ($realtime - planned > 0.01 || planned - $realtime > 0.01)
          fail($sformatf("1,024th waiting cycle at %0t ps, where the bench planned it for %0t ps", $realtime,
                         planned));
        release_output(line);
      end
      begin
        while ($realtime < meet_plan_edge - 0.01)
          @(posedge HCLK);
        #(DRIVE_DELAY_NS);
        ahb_drive_time = $realtime;
        drive_edge = hclk_edges;
        ahb_access(write, IRQ_STATUS, SIZE_WORD, OUTPUT_STALL_BIT, response, read_data, waits);
        if (response !== OKAY || sample_edge != drive_edge + 1)
          fail($sformatf("%s of IRQ_STATUS against an output stall got %s, sampled at HCLK edge %0d of %0d",
                         direction_name(write), response_name(response), sample_edge, drive_edge + 1));
      end
    join
  endtask

  // Script operation: sweep a read and a clearing write of IRQ_STATUS over the set
  // As for SAMPLE_SENT, a read that sees OUTPUT_STALL clear means that the
  // write sampled alike acts no later than the set, so the bit must read 1
  // after it. A read that sees it set means the write clears it.
  task automatic output_meet(input int line);
    logic saw_new [MEET_EDGES];
    logic kept [MEET_EDGES];
    logic [31:0] data;
    logic response;
    int news;

    stave_idle();
    if (stall_status !== 1'b0)
      fail($sformatf("script line %0d: OUTPUT_STALL set before the sweep of its meets", line));
    for (int target = 0; target < MEET_EDGES; target++) begin
      meet_stall(1'b0, target, line, data);
      saw_new[target] = data[3];
      clear_output_stall("OUTPUT_STALL clear after a read in the sweep");

      meet_stall(1'b1, target, line, data);
      host_read(IRQ_STATUS, response, data);
      if (response !== OKAY)
        fail("IRQ_STATUS read after a clearing write got ERROR");
      kept[target] = data[3];
      if (kept[target])
        clear_output_stall("OUTPUT_STALL clear after the sweep's write");
      stall_status = 1'b0;
      $display("bench: set at clk_bp edge %0d of the request: OUTPUT_STALL read %0d, %0d after clearing", target,
               saw_new[target], kept[target]);
    end

    news = 0;
    for (int target = 0; target < MEET_EDGES; target++) begin
      news += saw_new[target];
      if (target > 0 && saw_new[target] && !saw_new[target - 1])
        fail("a read with the set at a later clk_bp edge saw OUTPUT_STALL where an earlier one did not");
      if (kept[target] === saw_new[target])
        fail($sformatf("OUTPUT_STALL reads %0d after a clearing write with the set at edge %0d, where the read saw %0d",
                       kept[target], target, saw_new[target]));
    end
    if (news == 0 || news == MEET_EDGES)
      fail($sformatf("the sweep of %0d clk_bp edges never found where OUTPUT_STALL and a clearing write meet",
                     MEET_EDGES));
    $display("bench: line %0d: OUTPUT_STALL set and clearing write met at clk_bp edge %0d, and the set won", line,
             news);
  endtask

  // Long output stall of the backpressure run
  // stave_ready also falls for a few cycles while the filter holds a history
  // slot, so the stall reaches the stave port with the fall after which
  // stave_ready stays low until the hold ends. OUTPUT_STALL must set, and irq
  // rise, before that.
  initial begin
    longint hold_start;
    longint set_cycle;
    longint stave_fall;
    logic stave_ready_before;

    wait (monitors_enabled === 1'b1);
    if (test_name == "backpressure") begin
      wait (beams_checked > 0);
      fork
        begin
          sample_checks_busy = 1'b1;
          host_write(IRQ_ENABLE, OUTPUT_STALL_BIT, OKAY, "OUTPUT_STALL enable");
          sample_checks_busy = 1'b0;
        end
        begin
          while (beam_ready !== 1'b0)
            @(posedge clk_bp);
          hold_start = cycle;
        end
      join
      fork
        begin
          wait (stall_sets > 0);
          set_cycle = cycle;
          check_irq_rise(stall_set_time - bp_period);
        end
        begin
          stave_fall = -1;
          stave_ready_before = 1'b1;
          do begin
            @(posedge clk_bp);
            if (stave_ready === 1'b0 && stave_ready_before === 1'b1)
              stave_fall = cycle;
            stave_ready_before = stave_ready;
          end while (beam_ready !== 1'b1);
          if (stave_ready !== 1'b0)
            stave_fall = -1;
        end
      join

      // A case of fewer samples than the stall holds may never reach the stave port
      if (stave_fall < 0 && expected_count >= INGEST_STALL_SAMPLES * BEAMS)
        fail($sformatf("the output stall of %0d cycles never held the stave port", OUTPUT_STALL_CYCLES));
      if (stave_fall < 0)
        $display("bench: output held from cycle %0d: OUTPUT_STALL set after %0d cycles, the stave port was not held",
                 hold_start, set_cycle - hold_start);
      else if (stave_fall <= set_cycle)
        fail($sformatf("stave_ready fell for good %0d cycles into the output stall, before OUTPUT_STALL set at %0d",
                       stave_fall - hold_start, set_cycle - hold_start));
      else
        $display("bench: output held from cycle %0d: OUTPUT_STALL set after %0d cycles, stave_ready fell for good after %0d",
                 hold_start, set_cycle - hold_start, stave_fall - hold_start);
    end
  end
