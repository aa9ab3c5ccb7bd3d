// Beamformer

module beamformer #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] bp_phase,
  input  logic start,
  input  logic [2:0] start_seq,
  input  logic start_page,
  output logic busy,
  output logic done,
  input  logic [3:0] beam_shift,
  output logic [3:0] sector_read_enable,
  output logic [7:0] sector_read_address [4],
  input  logic [31:0] sector_read_data [4],
  output logic table_read_enable,
  output logic [8:0] table_read_address,
  input  logic [31:0] table_read_data,
  output logic result_valid,
  output logic [7:0] result_rank,
  output logic [31:0] result_data,
  output logic result_half
);

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    ROUNDS,
    DRAIN
  } state_t;

  typedef struct packed {
    logic valid;
    logic first_stave;
    logic last_stave;
    logic last_round;
    logic [LANES-1:0] lanes;
    logic [LANES-1:0] parity;
  } read_token_t;

  typedef struct packed {
    logic valid;
    logic first_stave;
    logic last_stave;
    logic last_round;
    logic [LANES-1:0] lanes;
  } stave_token_t;

  typedef struct packed {
    logic valid;
    logic rank;
    logic [2:0] lane;
    logic [1:0] select;
  } table_token_t;

  state_t state;
  logic memory_edge;
  logic request_edge;
  logic half;
  logic page;
  logic [7:0] round_base;
  logic [8:0] next_base;
  logic last_round;
  logic [4:0] read_index;

  logic [LANES-1:0][8:0] lane_beam;
  logic [LANES-1:0] lane_used;
  logic [LANES-1:0] lane_parity;
  logic even_used;
  logic odd_used;
  logic [7:0] even_address;
  logic [7:0] odd_address;

  logic step_window;
  logic rank_window;
  logic [2:0] table_lane;
  logic [8:0] table_beam;
  logic table_rank;
  logic table_request;

  read_token_t issue_read;
  read_token_t await_read;
  table_token_t issue_table;
  table_token_t await_table;
  table_token_t arrive_table;
  logic table_capture;
  logic [LANES-1:0][15:0] next_step;
  logic [LANES-1:0][7:0] beam_rank;

  stave_token_t operand_token;
  stave_token_t product_token;
  stave_token_t sum_token;
  stave_token_t accumulate_token;
  logic result_load;
  logic result_last_round;
  logic [LANES-1:0] result_lanes;
  logic operand_round_end;
  logic [LANES-1:0][3:0] operand_select;
  logic [LANES-1:0][31:0] lane_operand;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0][31:0] lane_result_i;
  logic [LANES-1:0][31:0] lane_result_q;

  logic [LANES-1:0] unload_select;
  logic [LANES-1:0] unload_lanes;
  logic unload_last_round;
  logic unload_active;
  logic unload_last;
  logic [7:0] unload_rank;
  logic [31:0] unload_i;
  logic [31:0] unload_q;
  logic select_valid;
  logic select_last;
  logic [7:0] select_rank;
  logic signed [31:0] select_i;
  logic signed [31:0] select_q;
  logic [3:0] shift_amount;
  logic [14:0] rounding_bias;
  logic round_valid;
  logic round_last;
  logic [7:0] round_rank;
  logic signed [31:0] round_i;
  logic signed [31:0] round_q;

  // Clamp to 16 bits
  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -32'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Find the clk_mem edges
  // Requests to the macros change only at clk_mem falling edges, so nothing
  // they sample moves at a rising edge, in silicon or in simulation.
  assign memory_edge = ~bp_phase[0];
  assign request_edge = bp_phase[0];
  assign busy = state != IDLE;
  assign result_half = half;

  // Describe the current round
  assign next_base = {1'b0, round_base} + 9'(LANES);
  assign last_round = next_base[8];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_beam[lane] = {1'b0, round_base} + 9'(lane);
      lane_used[lane] = ~lane_beam[lane][8];
      lane_parity[lane] = lane_beam[lane][5];
    end
  end

  assign even_used = |(lane_used & ~lane_parity);
  assign odd_used = |(lane_used & lane_parity);

  // Address the round's even and odd sector
  // A round spans at most two adjacent sectors. When its first sector is odd
  // the even one is the next sector up.
  assign even_address = {half, round_base[7:6] + {1'b0, round_base[5]}, read_index};
  assign odd_address = {half, round_base[7:6], read_index};

  // Schedule beam table reads
  // Steps of the next round are read in read cycles 16 on, then the ranks of
  // this round, well after the previous round's ranks have been unloaded.
  assign step_window = read_index[4] && (read_index[3:0] < 4'(LANES));
  assign rank_window = read_index[4] && (read_index[3:0] >= 4'(LANES)) && (read_index[3:0] < 4'(2 * LANES));

  always_comb begin
    table_rank = 1'b0;
    table_lane = read_index[2:0];
    table_beam = {1'b0, round_base} + 9'(read_index[2:0]);
    if (state == ROUNDS && step_window) begin
      table_beam = next_base + 9'(read_index[2:0]);
    end
    if (state == ROUNDS && rank_window) begin
      table_rank = 1'b1;
      table_lane = 3'(read_index[3:0] - 4'(LANES));
      table_beam = {1'b0, round_base} + 9'(table_lane);
    end
    table_request = (state == FILL || (state == ROUNDS && (step_window || rank_window))) && !table_beam[8];
  end

  // Sequence the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      half <= 1'b0;
      page <= 1'b0;
      round_base <= '0;
      read_index <= '0;
    end else if (state == IDLE) begin
      if (start) begin
        state <= FILL;
        half <= start_seq[0];
        page <= start_page;
        round_base <= '0;
        read_index <= '0;
      end
    end else if (round_valid && round_last) begin
      state <= IDLE;
    end else if (request_edge) begin
      if (state == FILL) begin
        read_index <= read_index + 5'd1;
        if (read_index == 5'(LANES - 1)) begin
          state <= ROUNDS;
          read_index <= '0;
        end
      end
      if (state == ROUNDS) begin
        read_index <= read_index + 5'd1;
        if (read_index == 5'd31 && last_round) begin
          state <= DRAIN;
        end
        if (read_index == 5'd31 && !last_round) begin
          round_base <= next_base[7:0];
        end
      end
    end
  end

  // Issue reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_read_enable <= '0;
      sector_read_address[0] <= '0;
      sector_read_address[1] <= '0;
      sector_read_address[2] <= '0;
      sector_read_address[3] <= '0;
      table_read_enable <= 1'b0;
      table_read_address <= '0;
      issue_read <= '0;
      issue_table <= '0;
    end else if (request_edge) begin
      sector_read_enable <= {4{state == ROUNDS}} & {odd_used, odd_used, even_used, even_used};
      sector_read_address[0] <= even_address;
      sector_read_address[1] <= even_address;
      sector_read_address[2] <= odd_address;
      sector_read_address[3] <= odd_address;
      table_read_enable <= table_request;
      table_read_address <= table_rank ? {2'b11, page, table_beam[7:2]} : {page, ~page, table_beam[7:1]};
      issue_read.valid <= state == ROUNDS;
      issue_read.first_stave <= read_index == 5'd0;
      issue_read.last_stave <= read_index == 5'd31;
      issue_read.last_round <= last_round;
      issue_read.lanes <= lane_used;
      issue_read.parity <= lane_parity;
      issue_table.valid <= table_request;
      issue_table.rank <= table_rank;
      issue_table.lane <= table_lane;
      issue_table.select <= table_beam[1:0];
    end
  end

  // Follow reads through the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      await_read <= '0;
      await_table <= '0;
    end else if (request_edge) begin
      await_read <= issue_read;
      await_table <= issue_table;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_table <= '0;
    end else if (memory_edge) begin
      arrive_table <= await_table;
    end
  end

  // Capture beam table entries
  // Table data is visible from the clk_bp cycle after arrive_table loads,
  // which is the cycle with bp_phase[0] high.
  assign table_capture = arrive_table.valid && request_edge;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (table_capture && !arrive_table.rank && arrive_table.lane == 3'(lane)) begin
        next_step[lane] <= arrive_table.select[0] ? table_read_data[31:16] : table_read_data[15:0];
      end
      if (table_capture && arrive_table.rank && arrive_table.lane == 3'(lane)) begin
        beam_rank[lane] <= table_read_data[8 * arrive_table.select +: 8];
      end
    end
  end

  // Steer sector data to the lanes
  // The even stave of a read is taken in the first clk_bp cycle after the read
  // register loads and the odd stave in the second, so each lane's select
  // moves from its sector's even-stave bank to its odd-stave bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_token <= '0;
      operand_round_end <= 1'b0;
      operand_select <= '0;
    end else if (memory_edge) begin
      operand_token.valid <= await_read.valid;
      operand_token.first_stave <= await_read.first_stave;
      operand_token.last_stave <= 1'b0;
      operand_token.last_round <= await_read.last_round;
      operand_token.lanes <= await_read.lanes;
      operand_round_end <= await_read.last_stave;
      for (int lane = 0; lane < LANES; lane++) begin
        operand_select[lane] <= await_read.parity[lane] ? 4'b0100 : 4'b0001;
      end
    end else begin
      operand_token.first_stave <= 1'b0;
      operand_token.last_stave <= operand_round_end;
      for (int lane = 0; lane < LANES; lane++) begin
        operand_select[lane] <= operand_select[lane] << 1;
      end
    end
  end

  beam_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .bank_data (sector_read_data),
    .select    (operand_select),
    .operand   (lane_operand)
  );

  // Pipeline lane control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_token <= '0;
      sum_token <= '0;
      accumulate_token <= '0;
      result_load <= 1'b0;
      result_last_round <= 1'b0;
      result_lanes <= '0;
    end else begin
      product_token <= operand_token;
      sum_token <= product_token;
      accumulate_token <= sum_token;
      result_load <= accumulate_token.valid && accumulate_token.last_stave;
      result_last_round <= accumulate_token.last_round;
      result_lanes <= accumulate_token.lanes;
    end
  end

  // Enable each lane while it holds work
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = (operand_token.valid && operand_token.lanes[lane])
                          || (product_token.valid && product_token.lanes[lane])
                          || (sum_token.valid && sum_token.lanes[lane])
                          || (accumulate_token.valid && accumulate_token.lanes[lane])
                          || (result_load && result_lanes[lane]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : beam_lanes
    beam_lane u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .enable           (lane_enable[lane]),
      .operand          (lane_operand[lane]),
      .first_stave      (operand_token.first_stave),
      .next_step        (next_step[lane]),
      .accumulate_first (accumulate_token.first_stave),
      .result_load      (result_load),
      .result_i         (lane_result_i[lane]),
      .result_q         (lane_result_q[lane])
    );
  end

  // Unload the results in beam order
  // The one-hot select walks up from lane 0 and runs off the used lanes after
  // the last one, which are always the lowest lanes of the round.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_select <= '0;
      unload_lanes <= '0;
      unload_last_round <= 1'b0;
    end else if (result_load) begin
      unload_select <= LANES'(1);
      unload_lanes <= result_lanes;
      unload_last_round <= result_last_round;
    end else if (unload_active && !select_valid) begin
      unload_select <= unload_select << 1;
    end
  end

  assign unload_active = |(unload_select & unload_lanes);
  assign unload_last = ~|((unload_select << 1) & unload_lanes);

  always_comb begin
    unload_rank = '0;
    unload_i = '0;
    unload_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      unload_rank = unload_rank | (beam_rank[lane] & {8{unload_select[lane]}});
      unload_i = unload_i | (lane_result_i[lane] & {32{unload_select[lane]}});
      unload_q = unload_q | (lane_result_q[lane] & {32{unload_select[lane]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= unload_active && !select_valid;
      select_last <= unload_last_round && unload_last;
    end
  end

  always_ff @(posedge clk) begin
    select_rank <= unload_rank;
    select_i <= unload_i;
    select_q <= unload_q;
  end

  // Copy the shift setting
  // The local copy keeps the wire from the core register out of the rounding
  // adder and the shifter. The setting only changes while the engine is idle.
  always_ff @(posedge clk) begin
    shift_amount <= beam_shift;
    rounding_bias <= (beam_shift == 4'd0) ? 15'd0 : 15'd1 << (beam_shift - 4'd1);
  end

  // Add the rounding bias
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_last <= 1'b0;
    end else begin
      round_valid <= select_valid;
      round_last <= select_valid && select_last;
    end
  end

  always_ff @(posedge clk) begin
    round_rank <= select_rank;
    round_i <= select_i + 32'(rounding_bias);
    round_q <= select_q + 32'(rounding_bias);
  end

  // Shift, saturate and send to the merger
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      result_valid <= round_valid;
      done <= round_valid && round_last;
    end
  end

  always_ff @(posedge clk) begin
    result_rank <= round_rank;
    result_data <= {saturate(round_i >>> shift_amount), saturate(round_q >>> shift_amount)};
  end

  // Check the start handshake
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

  // Check the table schedule
  // A rank must not be replaced while the previous round is still unloading.
  // The check rests in test mode, where the clk_mem edges no longer alternate.
  assert property (@(posedge clk) disable iff (test_mode || !rst_n)
    table_capture && arrive_table.rank |-> !unload_active);

endmodule
