// AHB-Lite register interface

module ahb_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic HRESETn,
  input  logic core_reset,
  input  logic HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0] HTRANS,
  input  logic HWRITE,
  input  logic [2:0] HSIZE,
  input  logic [31:0] HWDATA,
  input  logic HREADY,
  output logic HREADYOUT,
  output logic [31:0] HRDATA,
  output logic HRESP,
  output logic run,
  output logic host_request,
  output logic host_write,
  output logic [11:0] host_address,
  output logic [31:0] host_write_data,
  input  logic host_acknowledge,
  input  logic host_error,
  input  logic [31:0] host_read_data,
  input  logic core_irq,
  output logic irq
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_START,
    CORE_WAIT
  } state_t;

  typedef enum logic [1:0] {
    READ_CONTROL,
    READ_STATUS,
    READ_CORE
  } read_select_t;

  state_t state;
  read_select_t read_select;
  logic acknowledge;
  logic accept;
  logic phase_valid;
  logic [11:0] phase_address;
  logic phase_write;
  logic [2:0] phase_size;
  logic released;
  logic replay;
  logic take;
  logic [11:0] take_address;
  logic take_write;
  logic [2:0] take_size;
  logic bad_access;
  logic local_access;
  logic core_access;
  logic control_write;
  logic access_write;
  logic [11:2] access_address;
  logic [31:0] core_read_data;

  // Synchronize core status
  // The acknowledge synchronizer resets to 1, so after a bus reset no request
  // starts until the core has been seen to drop the acknowledge of an
  // aborted handshake.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_acknowledge),
    .q     (acknowledge)
  );

  synchronizer u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_irq),
    .q     (irq)
  );

  // Hold address phase
  // These flops have no reset, so a transfer sampled while the synchronized
  // bus reset is still asserted is kept. It waits until the first edge with
  // the logic out of reset, which takes it as if its address phase came then.
  assign accept = HSEL & HTRANS[1] & HREADY;

  always_ff @(posedge clk) begin
    if (HREADY) begin
      phase_valid <= HSEL & HTRANS[1];
      phase_address <= HADDR;
      phase_write <= HWRITE;
      phase_size <= HSIZE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  assign replay = phase_valid & ~released;

  // Decode address phase
  assign take = accept | replay;
  assign take_address = replay ? phase_address : HADDR;
  assign take_write = replay ? phase_write : HWRITE;
  assign take_size = replay ? phase_size : HSIZE;
  assign bad_access = (take_size != 3'b010) | (take_address[1:0] != 2'b00);
  assign local_access = (take_address[11:3] == 9'd0);
  assign core_access = take_address[11] | ((take_address[11:2] >= 10'h010) & (take_address[11:2] <= 10'h017));

  // Run bus state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_select <= READ_CONTROL;
      access_write <= 1'b0;
      access_address <= '0;
    end else begin
      case (state)
        ERROR_FIRST: state <= ERROR_SECOND;
        CORE_START: begin
          if (core_reset) begin
            state <= ERROR_FIRST;
          end else if (!acknowledge) begin
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (core_reset) begin
            state <= ERROR_FIRST;
          end else if (acknowledge) begin
            state <= host_error ? ERROR_FIRST : IDLE;
          end
        end
        default: state <= IDLE;
      endcase

      if (take) begin
        access_write <= take_write;
        access_address <= take_address[11:2];
        if (bad_access | ~(local_access | core_access) | (core_access & core_reset)) begin
          state <= ERROR_FIRST;
        end else if (core_access) begin
          state <= CORE_START;
          read_select <= READ_CORE;
        end else begin
          read_select <= take_address[2] ? READ_STATUS : READ_CONTROL;
        end
      end
    end
  end

  // Drive response
  // A held transfer is in its data phase, so its wait states are legal. They
  // follow HRESETn itself, so HREADYOUT stays high while the bus is in reset.
  assign HREADYOUT = ~(HRESETn & replay) & ((state == IDLE) | (state == ERROR_SECOND));
  assign HRESP = (state == ERROR_FIRST) | (state == ERROR_SECOND);

  always_comb begin
    case (read_select)
      READ_CONTROL: HRDATA = {31'd0, run};
      READ_STATUS: HRDATA = {30'd0, irq, core_reset};
      default: HRDATA = core_read_data;
    endcase
  end

  // Write control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_write <= 1'b0;
      run <= 1'b0;
    end else begin
      control_write <= take & take_write & ~bad_access & (take_address[11:2] == 10'd0);
      if (core_reset) begin
        run <= 1'b0;
      end else if (control_write) begin
        run <= HWDATA[0];
      end
    end
  end

  // Hand core access to the core clock
  // Address, direction and data load only as the request rises and have no
  // reset, so a bus reset never changes them while the core may sample them.
  always_ff @(posedge clk) begin
    if (state == CORE_START && !core_reset && !acknowledge) begin
      host_write <= access_write;
      host_address[11:2] <= access_address;
      host_write_data <= HWDATA;
    end
  end

  assign host_address[1:0] = 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_request <= 1'b0;
      core_read_data <= '0;
    end else begin
      if (state == CORE_START && !core_reset && !acknowledge) begin
        host_request <= 1'b1;
      end

      if (state == CORE_WAIT && (core_reset || acknowledge)) begin
        host_request <= 1'b0;
      end

      if (state == CORE_WAIT && acknowledge) begin
        core_read_data <= host_read_data;
      end
    end
  end

endmodule
