// Stave ingest

module stave_ingest (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [1:0] bp_phase,
  input  logic write_window,
  input  logic run,
  input  logic switch_request,
  input  logic stave_valid,
  input  logic [31:0] stave_data,
  input  logic [5:0] stave_index,
  input  logic stave_period,
  output logic stave_ready,
  output logic [3:0] history_write_enable,
  output logic [8:0] history_address,
  output logic [31:0] history_write_data,
  input  logic [2:0] filter_seq,
  input  logic [6:0] filter_released,
  output logic [2:0] closed_count,
  output logic [4:0] sample_slot,
  output logic [31:0] slot_valid,
  output logic [15:0] sample_ping,
  output logic sample_page,
  output logic active_page,
  output logic sample_open,
  output logic synced,
  output logic [15:0] index_errors,
  output logic [15:0] ping_count
);

  logic open;
  logic [5:0] expected;
  logic [4:0] slot;
  logic [2:0] sample_count;
  logic [15:0] ping;
  logic page;
  logic [31:0] valid;
  logic [15:0] errors;
  logic [2:0] closed;
  logic ready;

  logic held;
  logic held_starts;
  logic held_period;
  logic [5:0] held_index;
  logic [4:0] held_slot;
  logic [31:0] held_data;
  logic held_write;

  logic next_synced;
  logic next_open;
  logic [5:0] next_expected;
  logic [4:0] next_slot;
  logic [2:0] next_sample_count;
  logic [15:0] next_ping;
  logic next_page;
  logic [31:0] next_valid;
  logic [15:0] next_errors;
  logic [2:0] next_closed;
  logic next_ready;
  logic next_held;
  logic next_held_starts;
  logic next_held_period;
  logic [5:0] next_held_index;
  logic [4:0] next_held_slot;
  logic [31:0] next_held_data;
  logic next_held_write;

  logic accept;
  logic starts;
  logic keep;
  logic [1:0] error_step;
  logic [16:0] error_sum;
  logic [2:0] needed_filter_seq;

  assign accept = stave_valid & ready;

  // Apply the transfer rule
  always_comb begin
    next_synced = synced;
    next_open = open;
    next_expected = expected;
    next_slot = slot;
    next_sample_count = sample_count;
    next_ping = ping;
    next_page = page;
    next_valid = valid;
    next_closed = closed;
    next_held = held;
    next_held_starts = held_starts;
    next_held_period = held_period;
    next_held_index = held_index;
    next_held_slot = held_slot;
    next_held_data = held_data;
    error_step = 2'd0;
    starts = 1'b0;
    keep = 1'b0;

    // Apply this cycle's history write
    if (held_write) begin
      if (held_starts) begin
        next_slot = held_slot;
        next_sample_count = sample_count + 3'd1;
        next_open = 1'b1;
        if (held_period) begin
          next_ping = ping + 16'd1;
          next_valid = '0;
          next_page = page ^ switch_request;
        end
        next_valid[held_slot] = held_index == 6'd0;
        if (held_index != 6'd0) begin
          error_step = error_step + 2'd1;
        end
      end
      next_expected = held_index + 6'd1;
      if (held_index == 6'd63) begin
        next_open = 1'b0;
        next_closed = closed + 3'd1;
      end
      next_held = 1'b0;
    end

    // Close an open sample on a restart
    if (accept) begin
      starts = stave_period | ~next_open | (stave_index < next_expected);
      keep = 1'b1;
      if (starts & next_open) begin
        next_valid[next_slot] = 1'b0;
        next_open = 1'b0;
        next_closed = next_closed + 3'd1;
        error_step = error_step + 2'd1;
      end

      // Drop staves until synced
      if (!next_synced) begin
        if (stave_period & run) begin
          next_synced = 1'b1;
        end else begin
          keep = 1'b0;
        end
      end
      if (keep & starts & ~run) begin
        next_synced = 1'b0;
        keep = 1'b0;
      end

      // Flag a skipped index
      if (keep & ~starts & (stave_index > next_expected)) begin
        next_valid[next_slot] = 1'b0;
        error_step = error_step + 2'd1;
      end

      // Hold the transfer
      if (keep) begin
        next_held = 1'b1;
        next_held_starts = starts;
        next_held_period = stave_period;
        next_held_index = stave_index;
        next_held_slot = starts ? next_slot + 5'd1 : next_slot;
        next_held_data = stave_data;
      end
    end
  end

  // Count index errors with saturation
  assign error_sum = {1'b0, errors} + {15'd0, error_step};
  assign next_errors = error_sum[16] ? 16'hffff : error_sum[15:0];

  // Wait for the filter's release
  // A held stave of sample q waits until the filter works on sample q - 1 and
  // has finished reading that stave, since the write reuses the slot that the
  // filter reads at its last tap.
  assign needed_filter_seq = next_held_starts ? next_sample_count - 3'd1 : next_sample_count - 3'd2;
  assign next_held_write = next_held & (filter_seq == needed_filter_seq) & ({1'b0, next_held_index} < filter_released);
  assign next_ready = ~next_held | next_held_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      open <= 1'b0;
      expected <= 6'd0;
      slot <= 5'd0;
      sample_count <= 3'd0;
      ping <= 16'd0;
      page <= 1'b0;
      valid <= '0;
      errors <= 16'd0;
      closed <= 3'd0;
      ready <= 1'b0;
      held <= 1'b0;
      held_write <= 1'b0;
    end else begin
      synced <= next_synced;
      open <= next_open;
      expected <= next_expected;
      slot <= next_slot;
      sample_count <= next_sample_count;
      ping <= next_ping;
      page <= next_page;
      valid <= next_valid;
      errors <= next_errors;
      closed <= next_closed;
      ready <= next_ready;
      held <= next_held;
      held_write <= next_held_write;
    end
  end

  always_ff @(posedge clk) begin
    held_starts <= next_held_starts;
    held_period <= next_held_period;
    held_index <= next_held_index;
    held_slot <= next_held_slot;
    held_data <= next_held_data;
  end

  // Write in the middle of the cycle
  // The window is a clk_bp register that is high only around the clk_mem edge
  // in the middle of the clk_fe cycle, so exactly one clk_mem edge sees the
  // enable and nothing it samples moves at that edge.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      history_write_enable[bank] = held_write & write_window & (held_index[1:0] == bank[1:0]);
    end
  end

  assign history_address = {held_index[5:2], held_slot};
  assign history_write_data = held_data;

`ifndef SYNTHESIS
  // Arm the clk_fe alignment check at the first reset
  // Before any reset the reset synchronizer and the dividers hold no defined
  // state, and a random start in simulation can make up a clk_fe edge at time
  // 0 with rst_n high, so the check waits for rst_n to fall once.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  // Check clk_fe alignment
  // The check rests in test mode, where every root runs on scan_clk and
  // bp_phase no longer marks the clk_fe edges.
  property edge_ends_phase_zero;
    @(posedge clk) disable iff (test_mode || !rst_n || !reset_seen) bp_phase == 2'b00;
  endproperty

  assert property (edge_ends_phase_zero);
`endif

  assign stave_ready = ready;
  assign closed_count = closed;
  assign sample_slot = slot;
  assign slot_valid = valid;
  assign sample_ping = ping;
  assign sample_page = page;
  assign active_page = page;
  assign sample_open = open;
  assign index_errors = errors;
  assign ping_count = ping;

endmodule
