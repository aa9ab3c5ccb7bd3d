// Swath merger

module swath_merger (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] bp_phase,
  input  logic result_valid,
  input  logic [7:0] result_rank,
  input  logic [31:0] result_data,
  input  logic result_half,
  input  logic start,
  input  logic [2:0] start_seq,
  input  logic [15:0] start_ping,
  output logic busy,
  output logic done,
  output logic merge_write_enable,
  output logic [8:0] merge_write_address,
  output logic [31:0] merge_write_data,
  output logic merge_read_enable,
  output logic [8:0] merge_read_address,
  input  logic [31:0] merge_read_data,
  output logic beam_valid,
  input  logic beam_ready,
  output logic [31:0] beam_data,
  output logic [7:0] beam_index,
  output logic [15:0] beam_ping
);

  localparam int FIFO_DEPTH = 4;

  logic memory_edge;
  logic request_edge;
  logic pending_valid;
  logic [8:0] pending_address;
  logic [31:0] pending_data;

  logic half;
  logic reading;
  logic [8:0] read_count;
  logic writes_clear;
  logic read_space;
  logic read_request;
  logic await_valid;
  logic arrive_valid;
  logic fifo_push;
  logic fifo_pop;
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic [1:0] fifo_write_pointer;
  logic [1:0] fifo_read_pointer;
  logic [2:0] fifo_count;
  logic transfer;

  // Find the clk_mem edges
  // Requests to the macro change only at clk_mem falling edges, so nothing it
  // samples moves at a rising edge, in silicon or in simulation.
  assign memory_edge = ~bp_phase[0];
  assign request_edge = bp_phase[0];

  // Hold a result for the next write slot
  // Results come at most every other clk_bp cycle, so one waiting entry is
  // enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      merge_write_enable <= 1'b0;
      merge_write_address <= '0;
    end else if (request_edge) begin
      pending_valid <= pending_valid && result_valid;
      merge_write_enable <= pending_valid || result_valid;
      merge_write_address <= pending_valid ? pending_address : {result_half, result_rank};
    end else if (result_valid) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      pending_address <= {result_half, result_rank};
      pending_data <= result_data;
    end
    if (request_edge) begin
      merge_write_data <= pending_valid ? pending_data : result_data;
    end
  end

  // Issue reads in rank order
  // The first read waits until no write is waiting, so the last beam of the
  // sample is in the macro before its half is read. Later writes go to the
  // other half.
  assign writes_clear = !pending_valid && !result_valid;
  assign read_space = fifo_count + 3'(merge_read_enable) + 3'(arrive_valid) < 3'(FIFO_DEPTH);
  assign read_request = busy && !read_count[8] && read_space && (reading || writes_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      half <= 1'b0;
      reading <= 1'b0;
      read_count <= '0;
      merge_read_enable <= 1'b0;
      merge_read_address <= '0;
    end else begin
      if (!busy && start) begin
        busy <= 1'b1;
        half <= start_seq[0];
        reading <= 1'b0;
        read_count <= '0;
      end
      if (transfer && beam_index == 8'd255) begin
        busy <= 1'b0;
      end
      if (request_edge) begin
        merge_read_enable <= read_request;
        merge_read_address <= {half, read_count[7:0]};
      end
      if (request_edge && read_request) begin
        reading <= 1'b1;
        read_count <= read_count + 9'd1;
      end
    end
  end

  // Follow reads through the macro
  // Read data is visible from the clk_bp cycle after arrive_valid loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      await_valid <= 1'b0;
    end else if (request_edge) begin
      await_valid <= merge_read_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else if (memory_edge) begin
      arrive_valid <= await_valid;
    end
  end

  assign fifo_push = arrive_valid && request_edge;

  // Queue read data
  assign fifo_pop = fifo_count != 3'd0 && (!beam_valid || beam_ready);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write_pointer] <= merge_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // Drive the beam port
  assign transfer = beam_valid && beam_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_data <= '0;
      beam_index <= '0;
      beam_ping <= '0;
      done <= 1'b0;
    end else begin
      if (fifo_pop) begin
        beam_valid <= 1'b1;
        beam_data <= fifo_data[fifo_read_pointer];
      end else if (beam_ready) begin
        beam_valid <= 1'b0;
      end
      if (!busy && start) begin
        beam_index <= '0;
        beam_ping <= start_ping;
      end else if (transfer) begin
        beam_index <= beam_index + 8'd1;
      end
      done <= transfer && beam_index == 8'd255;
    end
  end

  // Check the interfaces
  assert property (@(posedge clk) disable iff (!rst_n) result_valid |=> !result_valid);
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

endmodule
