// Sample count properties

module samples_sent_checker (
  input logic clk,
  input logic rst_n,
  input logic merge_done,
  input logic [15:0] samples_sent,
  input logic [3:0] irq_status,
  input logic [3:0] irq_enable,
  input logic core_irq,
  input logic [1:0] host_state,
  input logic request_rise,
  input logic register_access,
  input logic [2:0] register_index,
  input logic [31:0] host_read_data
);

  logic history = 1'b0;
  logic running;
  logic [15:0] last_count;
  logic last_done;
  logic last_reset_n;
  logic [3:0] last_status;
  logic [3:0] last_enable;
  logic last_count_read;

  // Keep the previous cycle
  always_ff @(posedge clk) begin
    history <= 1'b1;
    last_count <= samples_sent;
    last_done <= merge_done;
    last_reset_n <= rst_n;
    last_status <= irq_status;
    last_enable <= irq_enable;
    last_count_read <= host_state == 2'd0 && request_rise && register_access && register_index == 3'd7;
  end

  assign running = history && last_reset_n && rst_n;

  // Check the count, its status bit and its read-back
  always_comb begin
    if (running) begin
      assert (samples_sent == last_count + {15'd0, last_done});
      if (last_done && last_count == 16'hFFFF)
        assert (samples_sent == 16'h0000);
      if (last_done)
        assert (irq_status[2]);
      assert (core_irq == |(last_status & last_enable));
      if (last_count_read)
        assert (host_read_data == {16'd0, last_count});
    end
    if (!rst_n)
      assert (samples_sent == 16'h0000 && irq_status[2] == 1'b0 && irq_enable[2] == 1'b0);
  end

endmodule

bind ping_sequencer samples_sent_checker u_samples_sent_checker (
  .clk             (clk),
  .rst_n           (rst_n),
  .merge_done      (merge_done),
  .samples_sent    (samples_sent),
  .irq_status      (irq_status),
  .irq_enable      (irq_enable),
  .core_irq        (core_irq),
  .host_state      (host_state),
  .request_rise    (request_rise),
  .register_access (register_access),
  .register_index  (register_index),
  .host_read_data  (host_read_data)
);
