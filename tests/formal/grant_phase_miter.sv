// Host grant phase equivalence

module grant_phase_miter (
  input  logic clk,
  input  logic rst_n,
  input  logic lock,
  input  logic table_request,
  input  logic run,
  input  logic [2:0] closed_count,
  input  logic [15:0] sample_ping,
  input  logic sample_page,
  input  logic active_page,
  input  logic sample_open,
  input  logic synced,
  input  logic [15:0] index_errors,
  input  logic [15:0] ping_count,
  input  logic filter_busy,
  input  logic filter_done,
  input  logic beam_busy,
  input  logic beam_done,
  input  logic merge_busy,
  input  logic merge_done,
  input  logic [8:0] table_read_address,
  input  logic [31:0] coeff_p0_read_data,
  input  logic host_request,
  input  logic host_write,
  input  logic [11:0] host_address,
  input  logic [31:0] host_write_data,
  input  logic beam_port_valid,
  input  logic beam_port_ready
);

  logic phase_valid;
  logic [1:0] bp_phase;
  logic table_read_enable;
  logic checking = 1'b0;

  // Recover the divider phase as the clock unit does
  // The phase holds 00 after a core reset until the first clk_fe edge is
  // seen, and then counts down by one every clk_bp cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      bp_phase <= 2'b00;
    end else if (!phase_valid) begin
      if (lock) begin
        phase_valid <= 1'b1;
        bp_phase <= 2'b01;
      end
    end else begin
      bp_phase <= bp_phase - 2'd1;
    end
  end

  // Request table reads as the beamformer does, at clk_mem falling edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_enable <= 1'b0;
    end else if (bp_phase[0]) begin
      table_read_enable <= table_request;
    end
  end

  logic [119:0] design_outputs;
  logic [119:0] variant_outputs;

  ping_sequencer u_design (
    .clk (clk), .rst_n (rst_n), .bp_phase (bp_phase), .run (run), .ingest_run (design_outputs[0]),
    .closed_count (closed_count), .sample_ping (sample_ping), .sample_page (sample_page),
    .active_page (active_page), .sample_open (sample_open), .synced (synced), .index_errors (index_errors),
    .ping_count (ping_count), .switch_request (design_outputs[1]), .filter_start (design_outputs[2]),
    .filter_start_seq (design_outputs[5:3]), .filter_busy (filter_busy), .filter_done (filter_done),
    .beam_start (design_outputs[6]), .beam_start_seq (design_outputs[9:7]), .beam_start_page (design_outputs[10]),
    .beam_busy (beam_busy), .beam_done (beam_done), .merge_start (design_outputs[11]),
    .merge_start_seq (design_outputs[14:12]), .merge_start_ping (design_outputs[30:15]), .merge_busy (merge_busy),
    .merge_done (merge_done), .filter_shift (design_outputs[34:31]), .beam_shift (design_outputs[38:35]),
    .table_read_enable (table_read_enable), .table_read_address (table_read_address),
    .coeff_p0_enable (design_outputs[39]), .coeff_p0_write (design_outputs[40]),
    .coeff_p0_address (design_outputs[49:41]), .coeff_p0_write_data (design_outputs[81:50]),
    .coeff_p0_read_data (coeff_p0_read_data), .host_request (host_request), .host_write (host_write),
    .host_address (host_address), .host_write_data (host_write_data), .host_acknowledge (design_outputs[82]),
    .host_error (design_outputs[83]), .host_read_data (design_outputs[115:84]), .beam_port_valid (beam_port_valid),
    .beam_port_ready (beam_port_ready), .core_irq (design_outputs[116])
  );

  ping_sequencer_variant u_variant (
    .clk (clk), .rst_n (rst_n), .bp_phase (bp_phase), .run (run), .ingest_run (variant_outputs[0]),
    .closed_count (closed_count), .sample_ping (sample_ping), .sample_page (sample_page),
    .active_page (active_page), .sample_open (sample_open), .synced (synced), .index_errors (index_errors),
    .ping_count (ping_count), .switch_request (variant_outputs[1]), .filter_start (variant_outputs[2]),
    .filter_start_seq (variant_outputs[5:3]), .filter_busy (filter_busy), .filter_done (filter_done),
    .beam_start (variant_outputs[6]), .beam_start_seq (variant_outputs[9:7]), .beam_start_page (variant_outputs[10]),
    .beam_busy (beam_busy), .beam_done (beam_done), .merge_start (variant_outputs[11]),
    .merge_start_seq (variant_outputs[14:12]), .merge_start_ping (variant_outputs[30:15]), .merge_busy (merge_busy),
    .merge_done (merge_done), .filter_shift (variant_outputs[34:31]), .beam_shift (variant_outputs[38:35]),
    .table_read_enable (table_read_enable), .table_read_address (table_read_address),
    .coeff_p0_enable (variant_outputs[39]), .coeff_p0_write (variant_outputs[40]),
    .coeff_p0_address (variant_outputs[49:41]), .coeff_p0_write_data (variant_outputs[81:50]),
    .coeff_p0_read_data (coeff_p0_read_data), .host_request (host_request), .host_write (host_write),
    .host_address (host_address), .host_write_data (host_write_data), .host_acknowledge (variant_outputs[82]),
    .host_error (variant_outputs[83]), .host_read_data (variant_outputs[115:84]), .beam_port_valid (beam_port_valid),
    .beam_port_ready (beam_port_ready), .core_irq (variant_outputs[116])
  );

  assign design_outputs[119:117] = '0;
  assign variant_outputs[119:117] = '0;

  // Start both copies from one core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
    if (checking) begin
      assert (design_outputs == variant_outputs);
    end
  end

endmodule
