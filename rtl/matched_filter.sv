// Matched filter

module matched_filter #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] bp_phase,
  input  logic start,
  input  logic [2:0] start_seq,
  output logic busy,
  output logic done,
  input  logic [3:0] filter_shift,
  input  logic [4:0] sample_slot,
  input  logic [31:0] slot_valid,
  output logic [2:0] filter_seq,
  output logic [6:0] filter_released,
  output logic [3:0] history_read_enable,
  output logic [8:0] history_read_address [4],
  input  logic [31:0] history_read_data [4],
  output logic tap_read_enable,
  output logic [8:0] tap_read_address,
  input  logic [31:0] tap_read_data,
  output logic [3:0] sector_write_enable,
  output logic [7:0] sector_write_address [4],
  output logic [31:0] sector_write_data [4]
);

  localparam int CAPTURE_DELAY = 12;

  logic launch_pending;
  logic launch;
  logic [2:0] working_seq;
  logic [6:0] released_staves;
  logic half;
  logic [4:0] newest_slot;
  logic [31:0] valid_slots;
  logic [3:0] shift;
  logic [14:0] rounding_offset;

  logic running;
  logic group;
  logic [5:0] base;
  logic [4:0] tap;
  logic [1:0] sector;
  logic round_end;
  logic last_round;
  logic [6:0] round_limit;

  logic [4:0] read_slot;
  logic read_zero;
  logic [3:0] read_request;
  logic [8:0] read_address [4];
  logic [1:0] rotation_low;
  logic [1:0] rotation_high;
  logic zero_low;
  logic zero_high;

  logic fetch_valid;
  logic fetch_group;
  logic [4:0] fetch_tap;

  logic release_pending;
  logic [6:0] release_value;

  logic [3:0] capture_countdown;
  logic capture;
  logic first_sum;
  logic [5:0] finished_base;
  logic finished_group;
  logic finished_final;

  logic write_active;
  logic [2:0] write_lane;
  logic write_pair;
  logic write_final;
  logic finishing;
  logic [6:0] write_stave;
  logic [31:0] write_even;
  logic [31:0] write_odd;
  logic [7:0] write_address;
  logic [3:0] write_enable;

  logic [15:0] tap_half;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_clock;
  logic [31:0] lane_sample [LANES];
  logic [LANES-1:0] lane_sample_load;
  logic operand_load;
  logic [29:0] lane_result_real [LANES][4];
  logic [29:0] lane_result_imag [LANES][4];
  logic [29:0] selected_real [4];
  logic [29:0] selected_imag [4];

  // Shift and saturate one result
  function automatic logic [15:0] scale(input logic [29:0] value, input logic [3:0] amount);
    logic signed [29:0] shifted;
    shifted = $signed(value) >>> amount;
    if (shifted > 30'sd32767) begin
      scale = 16'h7fff;
    end else if (shifted < -30'sd32768) begin
      scale = 16'h8000;
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  // Start on a clk_mem boundary
  // The first schedule cycle must be one whose ending edge is a clk_mem edge,
  // so every memory request below is held through a whole clk_mem low phase.
  assign launch = (start | launch_pending) & bp_phase[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_pending <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      working_seq <= 3'd7;
      released_staves <= 7'd64;
    end else begin
      launch_pending <= (start | launch_pending) & ~bp_phase[0];
      done <= finishing;
      if (start) begin
        busy <= 1'b1;
        working_seq <= start_seq;
        released_staves <= 7'd0;
      end else if (finishing) begin
        busy <= 1'b0;
      end
      if (release_pending) begin
        released_staves <= release_value;
      end
    end
  end

  // Hand the release to ingest
  // Ingest samples these at clk_fe edges, so they load only in clk_bp cycles
  // that do not end on one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_seq <= 3'd7;
      filter_released <= 7'd64;
    end else if (bp_phase != 2'b00) begin
      filter_seq <= working_seq;
      filter_released <= released_staves;
    end
  end

  // Latch the sample
  always_ff @(posedge clk) begin
    if (start) begin
      half <= start_seq[0];
      newest_slot <= sample_slot;
      valid_slots <= slot_valid;
      shift <= filter_shift;
    end
  end

  assign rounding_offset = (shift == 4'd0) ? 15'd0 : 15'(1 << (shift - 4'd1));

  // Step the schedule
  // History for tap t is read in the window of tap t and waits in the lanes'
  // next-sample registers. Its tap words are read one window later, and the
  // lanes multiply two windows later, so the last sum of a round lands twelve
  // cycles after the round's last window.
  assign round_limit = {1'b0, base} + 7'(LANES);
  assign last_round = round_limit >= 7'd64;
  assign round_end = running & (tap == 5'd31) & (sector == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      sector <= 2'd0;
    end else begin
      if (launch) begin
        running <= 1'b1;
        sector <= 2'd0;
      end else begin
        if (busy) begin
          sector <= sector + 2'd1;
        end
        if (round_end & last_round & group) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      group <= 1'b0;
      base <= 6'd0;
      tap <= 5'd0;
    end else if (running) begin
      if (sector == 2'd3) begin
        tap <= tap + 5'd1;
      end
      if (round_end) begin
        if (!last_round) begin
          base <= round_limit[5:0];
        end else begin
          group <= 1'b1;
          base <= 6'd0;
        end
      end
    end
  end

  // Request history
  // Lanes 0 to 3 read in the first clk_mem cycle of a tap, lanes 4 and 5 in
  // the second. LANES consecutive staves use each bank at most twice. An
  // invalid slot issues no read and loads zero into the lanes.
  assign read_slot = newest_slot - tap;
  assign read_zero = ~valid_slots[read_slot];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      logic [2:0] lane;
      logic [6:0] stave;
      offset = 2'(bank) - base[1:0];
      lane = {sector[1], offset};
      stave = {1'b0, base} + 7'(lane);
      read_request[bank] = running & ~read_zero & (lane < 3'(LANES)) & (stave < 7'd64);
      read_address[bank] = {stave[5:2], read_slot};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_read_enable <= 4'd0;
    end else if (bp_phase[0]) begin
      history_read_enable <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (bp_phase[0]) begin
      history_read_address <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (bp_phase[0] & ~sector[1]) begin
      rotation_low <= base[1:0];
      zero_low <= read_zero;
    end
    if (bp_phase[0] & sector[1]) begin
      rotation_high <= base[1:0];
      zero_high <= read_zero;
    end
  end

  // Request taps one window later
  always_ff @(posedge clk) begin
    if (sector == 2'd3) begin
      fetch_group <= group;
      fetch_tap <= tap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      tap_read_enable <= 1'b0;
      tap_read_address <= 9'd0;
    end else begin
      if (sector == 2'd3) begin
        fetch_valid <= running;
      end
      if (bp_phase[0]) begin
        tap_read_enable <= fetch_valid;
        tap_read_address <= {2'b00, fetch_group, fetch_tap, sector[1]};
      end
    end
  end

  // Release finished staves
  // The last history read of a round is presented in the cycle after
  // round_end, so the release takes effect at that cycle's ending edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_value <= 7'd64;
    end else begin
      release_pending <= round_end & group;
      release_value <= last_round ? 7'd64 : round_limit;
    end
  end

  // Capture finished rounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_countdown <= 4'd0;
      capture <= 1'b0;
    end else begin
      if (round_end) begin
        capture_countdown <= 4'(CAPTURE_DELAY);
      end else if (capture_countdown != 4'd0) begin
        capture_countdown <= capture_countdown - 4'd1;
      end
      capture <= capture_countdown == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (round_end) begin
      finished_base <= base;
      finished_group <= group;
      finished_final <= group & last_round;
    end
  end

  // Mark the sums of tap 0
  // They reach the accumulators in the window of tap 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sum <= 1'b0;
    end else if (sector == 2'd3) begin
      first_sum <= running & (tap == 5'd2);
    end
  end

  // Feed the lanes
  // Tap words arrive every clk_mem cycle and each holds two sectors. The low
  // sector is taken in the first clk_bp cycle after the word appears.
  assign tap_half = bp_phase[0] ? tap_read_data[15:0] : tap_read_data[31:16];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] bank;
      if (lane < 4) begin
        bank = rotation_low + 2'(lane);
        lane_sample[lane] = zero_low ? 32'd0 : history_read_data[bank];
        lane_sample_load[lane] = busy & (sector == 2'd1);
      end else begin
        bank = rotation_high + 2'(lane);
        lane_sample[lane] = zero_high ? 32'd0 : history_read_data[bank];
        lane_sample_load[lane] = busy & (sector == 2'd3);
      end
    end
  end

  // Gate each lane outside its rounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_enable[lane] <= (running & ({1'b0, base} + 7'(lane) < 7'd64)) | (capture_countdown != 4'd0);
      end
    end
  end

  // Gate the register groups of each lane
  // A group's gate stands beside the lane's gate on the same clock, never
  // behind it, and takes the lane's enable with the group's load. Lanes 0 to
  // 3 load the next sample in the operand's cycle, so one gate serves both.
  assign operand_load = busy & (sector == 2'd1);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic sample_clock;
    logic operand_clock;
    logic result_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[lane])
    );

    clock_gate u_operand_group_gate (
      .clk         (clk),
      .enable      (lane_enable[lane] & operand_load),
      .test_enable (scan_en),
      .gated_clk   (operand_clock)
    );

    clock_gate u_result_group_gate (
      .clk         (clk),
      .enable      (lane_enable[lane] & capture),
      .test_enable (scan_en),
      .gated_clk   (result_clock)
    );

    if (lane < 4) begin : g_shared
      assign sample_clock = operand_clock;
    end else begin : g_own
      clock_gate u_sample_group_gate (
        .clk         (clk),
        .enable      (lane_enable[lane] & lane_sample_load[lane]),
        .test_enable (scan_en),
        .gated_clk   (sample_clock)
      );
    end

    filter_lane u_lane (
      .clk             (lane_clock[lane]),
      .sample_clk      (sample_clock),
      .operand_clk     (operand_clock),
      .result_clk      (result_clock),
      .sample          (lane_sample[lane]),
      .tap             (tap_half),
      .first_tap       (first_sum),
      .rounding_offset (rounding_offset),
      .result_real     (lane_result_real[lane]),
      .result_imag     (lane_result_imag[lane])
    );
  end

  // Write results
  // Lanes past stave 63 would wrap onto stave 0, so they write nothing.
  assign write_stave = {1'b0, finished_base} + 7'(write_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_lane <= 3'd0;
      write_pair <= 1'b0;
      write_final <= 1'b0;
      finishing <= 1'b0;
      write_enable <= 4'd0;
    end else begin
      finishing <= 1'b0;
      if (capture) begin
        write_active <= 1'b1;
        write_lane <= 3'd0;
        write_pair <= 1'b0;
        write_final <= finished_final;
      end else if (bp_phase[0]) begin
        write_enable <= 4'd0;
        if (write_active) begin
          if (write_stave < 7'd64) begin
            write_enable[{1'b0, write_stave[0]}] <= 1'b1;
            write_enable[{1'b1, write_stave[0]}] <= 1'b1;
          end
          write_pair <= ~write_pair;
          if (write_pair) begin
            write_lane <= write_lane + 3'd1;
            if (write_lane == 3'(LANES - 1)) begin
              write_active <= 1'b0;
              finishing <= write_final;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      selected_real[index] = lane_result_real[0][index];
      selected_imag[index] = lane_result_imag[0][index];
      for (int lane = 1; lane < LANES; lane++) begin
        if (write_lane == 3'(lane)) begin
          selected_real[index] = lane_result_real[lane][index];
          selected_imag[index] = lane_result_imag[lane][index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bp_phase[0] & write_active) begin
      write_address <= {half, finished_group, write_pair, write_stave[5:1]};
      write_even <= {scale(selected_real[{write_pair, 1'b0}], shift), scale(selected_imag[{write_pair, 1'b0}], shift)};
      write_odd <= {scale(selected_real[{write_pair, 1'b1}], shift), scale(selected_imag[{write_pair, 1'b1}], shift)};
    end
  end

  assign sector_write_enable = write_enable;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      sector_write_address[bank] = write_address;
      sector_write_data[bank] = bank[1] ? write_odd : write_even;
    end
  end

`ifndef SYNTHESIS
  // Arm the alignment checks at a reset entered while the domain ran
  // In a random-start simulation a reset entered before the first clock edge
  // can leave the clk_fe domain unreset while clk_fe is stopped. The filter
  // may then start on ingest's random state against a phase that has not
  // locked, which hardware, held by the reset level, never does.
  logic ran = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      ran <= 1'b1;
    end
  end

  always @(negedge rst_n) begin
    if (ran) begin
      reset_seen <= 1'b1;
    end
  end

  // Check schedule alignment
  // The checks rest in test mode, where bp_phase stops stepping.
  property phase_steps_down;
    @(posedge clk) disable iff (test_mode || !rst_n || !reset_seen)
      running |-> bp_phase == 2'($past(bp_phase) - 2'd1);
  endproperty

  property sector_matches_phase;
    @(posedge clk) disable iff (test_mode || !rst_n || !reset_seen) running |-> sector[0] == bp_phase[0];
  endproperty

  assert property (phase_steps_down);
  assert property (sector_matches_phase);
`endif

  property start_only_when_idle;
    @(posedge clk) disable iff (!rst_n) start |-> !busy;
  endproperty

  assert property (start_only_when_idle);

endmodule
