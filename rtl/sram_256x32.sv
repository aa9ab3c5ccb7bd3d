// 256 by 32 SRAM wrapper

module sram_256x32 (
  input  logic clk_mem,
  input  logic rst_mem_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic p0_enable,
  input  logic p0_write,
  input  logic [3:0] p0_mask,
  input  logic [7:0] p0_address,
  input  logic [31:0] p0_write_data,
  output logic [31:0] p0_read_data,
  input  logic p1_enable,
  input  logic [7:0] p1_address,
  output logic [31:0] p1_read_data
);

  logic clk0;
  logic clk1;
  logic [31:0] macro_data0;
  logic [31:0] macro_data1;
  logic read_pending0;
  logic read_pending1;

  // Gate each port
  clock_gate u_gate0 (
    .clk         (clk_mem),
    .enable      (p0_enable),
    .test_enable (scan_en),
    .gated_clk   (clk0)
  );

  clock_gate u_gate1 (
    .clk         (clk_mem),
    .enable      (p1_enable),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  // Chip selects stay inactive in test mode
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (~(p0_enable & ~test_mode)),
    .web0   (~p0_write),
    .wmask0 (p0_mask),
    .addr0  (p0_address),
    .din0   (p0_write_data),
    .dout0  (macro_data0),
    .clk1   (clk1),
    .csb1   (~(p1_enable & ~test_mode)),
    .addr1  (p1_address),
    .dout1  (macro_data1)
  );

  // Track reads issued
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      read_pending0 <= 1'b0;
      read_pending1 <= 1'b0;
    end else begin
      read_pending0 <= p0_enable & ~p0_write & ~test_mode;
      read_pending1 <= p1_enable & ~test_mode;
    end
  end

  // Register read data
  // The macro drives its output after the falling edge, so the register takes
  // it at the next rising edge and holds it until the next read completes.
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      p0_read_data <= '0;
      p1_read_data <= '0;
    end else begin
      if (read_pending0) begin
        p0_read_data <= macro_data0;
      end
      if (read_pending1) begin
        p1_read_data <= macro_data1;
      end
    end
  end

endmodule
