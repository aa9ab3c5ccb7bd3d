// Ping sequencer

module ping_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] bp_phase,
  input  logic run,
  output logic ingest_run,
  input  logic [2:0] closed_count,
  input  logic [15:0] sample_ping,
  input  logic sample_page,
  input  logic active_page,
  input  logic sample_open,
  input  logic synced,
  input  logic [15:0] index_errors,
  input  logic [15:0] ping_count,
  output logic switch_request,
  output logic filter_start,
  output logic [2:0] filter_start_seq,
  input  logic filter_busy,
  input  logic filter_done,
  output logic beam_start,
  output logic [2:0] beam_start_seq,
  output logic beam_start_page,
  input  logic beam_busy,
  input  logic beam_done,
  output logic merge_start,
  output logic [2:0] merge_start_seq,
  output logic [15:0] merge_start_ping,
  input  logic merge_busy,
  input  logic merge_done,
  output logic [3:0] filter_shift,
  output logic [3:0] beam_shift,
  input  logic table_read_enable,
  input  logic [8:0] table_read_address,
  output logic coeff_p0_enable,
  output logic coeff_p0_write,
  output logic [8:0] coeff_p0_address,
  output logic [31:0] coeff_p0_write_data,
  input  logic [31:0] coeff_p0_read_data,
  input  logic host_request,
  input  logic host_write,
  input  logic [11:0] host_address,
  input  logic [31:0] host_write_data,
  output logic host_acknowledge,
  output logic host_error,
  output logic [31:0] host_read_data,
  input  logic beam_port_valid,
  input  logic beam_port_ready,
  output logic core_irq
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_COEFF_WAIT,
    HOST_COEFF_READ,
    HOST_ACKNOWLEDGE
  } host_state_t;

  logic [2:0] closed_seen;
  logic [2:0] filter_started;
  logic [2:0] filter_finished;
  logic [2:0] beam_started;
  logic [2:0] beam_finished;
  logic [2:0] merge_started;
  logic [2:0] merge_finished;
  logic [15:0] tag_ping [8];
  logic [7:0] tag_page;
  logic [2:0] filter_lead;
  logic [2:0] beam_lead;
  logic [2:0] beam_pending;
  logic filter_ready;
  logic beam_ready;
  logic merge_ready;

  logic run_synced;
  logic idle;
  logic switch_pending;
  logic switch_target;
  logic [1:0] page_carried;
  logic [1:0] page_busy;

  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [15:0] samples_sent;
  logic [15:0] index_errors_seen;
  logic beam_valid_seen;
  logic beam_ready_seen;
  logic [9:0] output_wait;
  logic output_waiting;
  logic output_stall;

  host_state_t host_state;
  logic request_seen;
  logic request_rise;
  logic register_access;
  logic [2:0] register_index;
  logic [8:0] host_word;
  logic host_taps;
  logic host_page;
  logic coeff_write_refused;
  logic write_refused;
  logic coeff_request_rise;
  logic coeff_request_waiting;
  logic host_offer;
  logic host_offer_next;
  logic host_grant;
  logic [1:0] read_wait;
  logic [31:0] register_read_data;
  logic register_write_refused;

  // Synchronize RUN
  synchronizer u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run),
    .q     (run_synced)
  );

  // Tag closed samples
  // The tag of the sample that closed is still on the ingest outputs here,
  // because the next sample opens at a later clk_fe edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_seen <= 3'd0;
      tag_page <= '0;
      for (int seq = 0; seq < 8; seq++) begin
        tag_ping[seq] <= 16'd0;
      end
    end else if (closed_count != closed_seen) begin
      closed_seen <= closed_seen + 3'd1;
      tag_page[closed_seen] <= sample_page;
      tag_ping[closed_seen] <= sample_ping;
    end
  end

  // Count finished stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_finished <= 3'd0;
      beam_finished <= 3'd0;
      merge_finished <= 3'd0;
    end else begin
      if (filter_done) begin
        filter_finished <= filter_finished + 3'd1;
      end
      if (beam_done) begin
        beam_finished <= beam_finished + 3'd1;
      end
      if (merge_done) begin
        merge_finished <= merge_finished + 3'd1;
      end
    end
  end

  // Decide stage starts
  // A stage starts a sample only when its previous one has finished, the
  // sample is ready upstream, and the double-buffer half it writes has been
  // released by the stage after it.
  assign filter_lead = filter_started - beam_finished;
  assign beam_lead = beam_started - merge_finished;
  assign filter_ready = (filter_started == filter_finished) & ~filter_busy & (filter_started != closed_seen) & (filter_lead < 3'd2);
  assign beam_ready = (beam_started == beam_finished) & ~beam_busy & (beam_started != filter_finished) & (beam_lead < 3'd2);
  assign merge_ready = (merge_started == merge_finished) & ~merge_busy & (merge_started != beam_finished);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_started <= 3'd0;
      beam_started <= 3'd0;
      merge_started <= 3'd0;
      filter_start <= 1'b0;
      beam_start <= 1'b0;
      merge_start <= 1'b0;
      filter_start_seq <= 3'd0;
      beam_start_seq <= 3'd0;
      beam_start_page <= 1'b0;
      merge_start_seq <= 3'd0;
      merge_start_ping <= 16'd0;
    end else begin
      filter_start <= filter_ready;
      beam_start <= beam_ready;
      merge_start <= merge_ready;

      if (filter_ready) begin
        filter_started <= filter_started + 3'd1;
        filter_start_seq <= filter_started;
      end

      if (beam_ready) begin
        beam_started <= beam_started + 3'd1;
        beam_start_seq <= beam_started;
        beam_start_page <= tag_page[beam_started];
      end

      if (merge_ready) begin
        merge_started <= merge_started + 3'd1;
        merge_start_seq <= merge_started;
        merge_start_ping <= tag_ping[merge_started];
      end
    end
  end

  // Track idle and page use
  // A page stays busy while any sample that carries it has not finished in
  // the beamformer, including a sample that closed in this very cycle.
  assign idle = ~run_synced & ~sample_open & (closed_count == closed_seen) & (merge_finished == closed_seen);
  assign beam_pending = closed_seen - beam_finished;

  always_comb begin
    page_carried = '0;
    for (int seq = 0; seq < 8; seq++) begin
      if (3'(seq - beam_finished) < beam_pending) begin
        page_carried[tag_page[seq]] = 1'b1;
      end
    end
    if (sample_open || closed_count != closed_seen) begin
      page_carried[sample_page] = 1'b1;
    end
  end

  always_comb begin
    for (int page = 0; page < 2; page++) begin
      page_busy[page] = ~idle & (page_carried[page] | (active_page == page[0]) | (switch_pending & (switch_target == page[0])));
    end
  end

  // Decode host access
  assign request_rise = host_request & ~request_seen;
  assign register_access = ~host_address[11];
  assign register_index = host_address[4:2];
  assign host_word = host_address[10:2];
  assign host_taps = host_word[8:7] == 2'b00;
  assign host_page = (host_word[8:7] == 2'b11) ? host_word[6] : host_word[8];
  assign coeff_write_refused = host_write & (host_taps ? ~idle : page_busy[host_page]);

  always_comb begin
    case (register_index)
      3'd0: register_read_data = {25'd0, sample_open, synced, page_busy, switch_pending, active_page, idle};
      3'd2: register_read_data = {20'd0, beam_shift, 4'd0, filter_shift};
      3'd3: register_read_data = {16'd0, index_errors};
      3'd4: register_read_data = {16'd0, ping_count};
      3'd5: register_read_data = {28'd0, irq_status};
      3'd6: register_read_data = {28'd0, irq_enable};
      3'd7: register_read_data = {16'd0, samples_sent};
      default: register_read_data = 32'd0;
    endcase
  end

  assign register_write_refused = ((register_index == 3'd1) & host_write_data[0] & switch_pending) | ((register_index == 3'd2) & ~idle);

  // Run host access engine
  // The request synchronizer and request_seen reset to 1, so a request left
  // high across a core reset is not taken as new. A coefficient access whose
  // request falls before it is performed was aborted by a bus reset and is
  // dropped, although a write already offered to the macro can still take
  // place. The write check is registered to keep the page rules off the
  // macro pins. It is one cycle old when used, which is safe because a page
  // or the taps become busy only through RUN or a page switch, and both are
  // host writes that cannot overlap this access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      request_seen <= 1'b1;
      host_acknowledge <= 1'b0;
      read_wait <= 2'd0;
      write_refused <= 1'b0;
    end else begin
      request_seen <= host_request;
      write_refused <= coeff_write_refused;

      case (host_state)
        HOST_IDLE: begin
          if (request_rise) begin
            if (register_access) begin
              host_state <= HOST_ACKNOWLEDGE;
              host_acknowledge <= 1'b1;
            end else begin
              host_state <= HOST_COEFF_WAIT;
            end
          end
        end

        HOST_COEFF_WAIT: begin
          if (!host_request) begin
            host_state <= HOST_IDLE;
          end else if (host_grant && host_write) begin
            host_state <= HOST_ACKNOWLEDGE;
            host_acknowledge <= 1'b1;
          end else if (host_grant) begin
            host_state <= HOST_COEFF_READ;
            read_wait <= 2'd2;
          end else if (write_refused) begin
            host_state <= HOST_ACKNOWLEDGE;
            host_acknowledge <= 1'b1;
          end
        end

        HOST_COEFF_READ: begin
          read_wait <= read_wait - 2'd1;
          if (read_wait == 2'd0) begin
            host_state <= HOST_ACKNOWLEDGE;
            host_acknowledge <= 1'b1;
          end
        end

        default: begin
          if (!host_request) begin
            host_state <= HOST_IDLE;
            host_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Load host response
  // Error and read data have no reset and load only as the acknowledge
  // rises, so a core reset never changes them while the bus side, which
  // sees the acknowledge through its synchronizer, may still take them.
  always_ff @(posedge clk) begin
    if (host_state == HOST_IDLE && request_rise && register_access) begin
      host_error <= host_write & register_write_refused;
      host_read_data <= register_read_data;
    end

    if (host_state == HOST_COEFF_WAIT && host_request && host_grant && host_write) begin
      host_error <= 1'b0;
    end

    if (host_state == HOST_COEFF_WAIT && host_request && !host_grant && write_refused) begin
      host_error <= 1'b1;
    end

    if (host_state == HOST_COEFF_READ && read_wait == 2'd0) begin
      host_error <= 1'b0;
      host_read_data <= coeff_p0_read_data;
    end
  end

  // Write core registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_shift <= 4'd0;
      beam_shift <= 4'd0;
      switch_pending <= 1'b0;
      switch_target <= 1'b0;
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      samples_sent <= 16'd0;
      index_errors_seen <= 16'd0;
      core_irq <= 1'b0;
    end else begin
      index_errors_seen <= index_errors;

      if (switch_pending && active_page == switch_target) begin
        switch_pending <= 1'b0;
      end

      if (host_state == HOST_IDLE && request_rise && register_access && host_write && !register_write_refused) begin
        case (register_index)
          3'd1: begin
            if (host_write_data[0]) begin
              switch_pending <= 1'b1;
              switch_target <= ~active_page;
            end
          end
          3'd2: begin
            filter_shift <= host_write_data[3:0];
            beam_shift <= host_write_data[11:8];
          end
          3'd5: irq_status <= irq_status & ~host_write_data[3:0];
          3'd6: irq_enable <= host_write_data[3:0];
          default: ;
        endcase
      end

      if (index_errors != index_errors_seen) begin
        irq_status[0] <= 1'b1;
      end
      if (switch_pending && active_page == switch_target) begin
        irq_status[1] <= 1'b1;
      end
      if (merge_done) begin
        irq_status[2] <= 1'b1;
        samples_sent <= samples_sent + 16'd1;
      end
      if (output_stall) begin
        irq_status[3] <= 1'b1;
      end

      core_irq <= |(irq_status & irq_enable);
    end
  end

  // Count output waiting cycles
  // The port signals are registered first. The count holds in a transfer
  // cycle and clears only while the output is empty, so a bridge that is
  // slow but never stops still sets OUTPUT_STALL.
  assign output_waiting = beam_valid_seen & ~beam_ready_seen;
  assign output_stall = output_waiting & (output_wait == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid_seen <= 1'b0;
      beam_ready_seen <= 1'b0;
      output_wait <= 10'd0;
    end else begin
      beam_valid_seen <= beam_port_valid;
      beam_ready_seen <= beam_port_ready;
      if (!beam_valid_seen) begin
        output_wait <= 10'd0;
      end else if (output_waiting) begin
        output_wait <= output_wait + 10'd1;
      end
    end
  end

  // Hand run and the page switch to ingest
  // Ingest samples them at clk_fe edges, so they load only in clk_bp cycles
  // that do not end on one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_run <= 1'b0;
      switch_request <= 1'b0;
    end else if (bp_phase != 2'b00) begin
      ingest_run <= run_synced;
      switch_request <= switch_pending;
    end
  end

  // Offer the host a clk_mem cycle
  // The offer loads only at clk_mem falling edges, so the port enable and
  // select never move at a rising edge. It stands while a coefficient access
  // that passed the write check waits. A table read in the same clk_mem cycle
  // still wins, and the offer then repeats.
  assign coeff_request_rise = (host_state == HOST_IDLE) & request_rise & ~register_access;
  assign coeff_request_waiting = (host_state == HOST_COEFF_WAIT) & host_request & ~write_refused;
  assign host_offer_next = (coeff_request_rise | coeff_request_waiting) & ~coeff_write_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_offer <= 1'b0;
    end else if (bp_phase[0]) begin
      host_offer <= host_offer_next;
    end
  end

  assign host_grant = host_offer & ~table_read_enable & ~bp_phase[0];

  // Share coefficient port 0
  // Table reads win every clk_mem cycle they ask for. A host access takes a
  // cycle the beamformer leaves free.
  assign coeff_p0_enable = table_read_enable | host_offer;
  assign coeff_p0_write = host_offer & ~table_read_enable & host_write;
  assign coeff_p0_address = table_read_enable ? table_read_address : host_word;
  assign coeff_p0_write_data = host_write_data;

endmodule
