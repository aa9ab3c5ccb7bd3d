// Views test top of swath_bp

module top_views (
  input clk_bp, input scan_clk, input rst_bp_n, input test_mode, input scan_en,
  input [7:0] scan_in, output [7:0] scan_out,
  input HCLK, input HRESETn, input HSEL, input [1:0] HTRANS, input HWRITE, input [2:0] HSIZE, input HREADY,
  input [11:0] HADDR, input [31:0] HWDATA, output [31:0] HRDATA, output HREADYOUT, output HRESP, output irq,
  output beam_valid, input beam_ready, output [31:0] beam_data, output [7:0] beam_index, output [15:0] beam_ping,
  output ready_seen
);

  wire clk_fe_out, fe_clock, fe_wrap;
  wire [3:0] fe_launch_delay, ready_delay;
  wire stave_valid, stave_period, stave_ready;
  wire [5:0] stave_index;
  wire [31:0] stave_data;

  swath_bp u_swath_bp (
    .clk_bp(clk_bp), .scan_clk(scan_clk), .rst_bp_n(rst_bp_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out),
    .HCLK(HCLK), .HRESETn(HRESETn), .HSEL(HSEL), .HTRANS(HTRANS), .HWRITE(HWRITE), .HSIZE(HSIZE), .HREADY(HREADY),
    .HADDR(HADDR), .HWDATA(HWDATA), .HRDATA(HRDATA), .HREADYOUT(HREADYOUT), .HRESP(HRESP), .irq(irq),
    .beam_valid(beam_valid), .beam_ready(beam_ready), .beam_data(beam_data), .beam_index(beam_index),
    .beam_ping(beam_ping),
    .clk_fe_out(clk_fe_out), .stave_valid(stave_valid), .stave_ready(stave_ready), .stave_data(stave_data),
    .stave_index(stave_index), .stave_period(stave_period)
  );

  // Front-end launch clock
  // Four delay cells ahead of the clock buffer hold every ingest launch at
  // least 1.0 ns after the clk_fe_out pin edge at ff, the budget's minimum,
  // with one chain instead of one on each of the 40 data nets.
  sky130_fd_sc_hd__dlygate4sd3_1 u_fe_launch_delay_0 (.A(clk_fe_out), .X(fe_launch_delay[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_fe_launch_delay_1 (.A(fe_launch_delay[0]), .X(fe_launch_delay[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_fe_launch_delay_2 (.A(fe_launch_delay[1]), .X(fe_launch_delay[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_fe_launch_delay_3 (.A(fe_launch_delay[2]), .X(fe_launch_delay[3]));
  sky130_fd_sc_hd__clkbuf_16 u_fe_clock (.A(fe_launch_delay[3]), .X(fe_clock));

  // Twisted-ring counter on the ingest inputs
  sky130_fd_sc_hd__inv_1 u_fe_wrap (.A(stave_data[31]), .Y(fe_wrap));
  sky130_fd_sc_hd__dfxtp_1 u_fe_valid (.CLK(fe_clock), .D(fe_wrap), .Q(stave_valid));
  sky130_fd_sc_hd__dfxtp_1 u_fe_period (.CLK(fe_clock), .D(stave_valid), .Q(stave_period));
  sky130_fd_sc_hd__dfxtp_1 u_fe_index_0 (.CLK(fe_clock), .D(stave_period), .Q(stave_index[0]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_index_1 (.CLK(fe_clock), .D(stave_index[0]), .Q(stave_index[1]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_index_2 (.CLK(fe_clock), .D(stave_index[1]), .Q(stave_index[2]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_index_3 (.CLK(fe_clock), .D(stave_index[2]), .Q(stave_index[3]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_index_4 (.CLK(fe_clock), .D(stave_index[3]), .Q(stave_index[4]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_index_5 (.CLK(fe_clock), .D(stave_index[4]), .Q(stave_index[5]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_0 (.CLK(fe_clock), .D(stave_index[5]), .Q(stave_data[0]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_1 (.CLK(fe_clock), .D(stave_data[0]), .Q(stave_data[1]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_2 (.CLK(fe_clock), .D(stave_data[1]), .Q(stave_data[2]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_3 (.CLK(fe_clock), .D(stave_data[2]), .Q(stave_data[3]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_4 (.CLK(fe_clock), .D(stave_data[3]), .Q(stave_data[4]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_5 (.CLK(fe_clock), .D(stave_data[4]), .Q(stave_data[5]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_6 (.CLK(fe_clock), .D(stave_data[5]), .Q(stave_data[6]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_7 (.CLK(fe_clock), .D(stave_data[6]), .Q(stave_data[7]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_8 (.CLK(fe_clock), .D(stave_data[7]), .Q(stave_data[8]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_9 (.CLK(fe_clock), .D(stave_data[8]), .Q(stave_data[9]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_10 (.CLK(fe_clock), .D(stave_data[9]), .Q(stave_data[10]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_11 (.CLK(fe_clock), .D(stave_data[10]), .Q(stave_data[11]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_12 (.CLK(fe_clock), .D(stave_data[11]), .Q(stave_data[12]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_13 (.CLK(fe_clock), .D(stave_data[12]), .Q(stave_data[13]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_14 (.CLK(fe_clock), .D(stave_data[13]), .Q(stave_data[14]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_15 (.CLK(fe_clock), .D(stave_data[14]), .Q(stave_data[15]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_16 (.CLK(fe_clock), .D(stave_data[15]), .Q(stave_data[16]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_17 (.CLK(fe_clock), .D(stave_data[16]), .Q(stave_data[17]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_18 (.CLK(fe_clock), .D(stave_data[17]), .Q(stave_data[18]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_19 (.CLK(fe_clock), .D(stave_data[18]), .Q(stave_data[19]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_20 (.CLK(fe_clock), .D(stave_data[19]), .Q(stave_data[20]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_21 (.CLK(fe_clock), .D(stave_data[20]), .Q(stave_data[21]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_22 (.CLK(fe_clock), .D(stave_data[21]), .Q(stave_data[22]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_23 (.CLK(fe_clock), .D(stave_data[22]), .Q(stave_data[23]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_24 (.CLK(fe_clock), .D(stave_data[23]), .Q(stave_data[24]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_25 (.CLK(fe_clock), .D(stave_data[24]), .Q(stave_data[25]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_26 (.CLK(fe_clock), .D(stave_data[25]), .Q(stave_data[26]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_27 (.CLK(fe_clock), .D(stave_data[26]), .Q(stave_data[27]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_28 (.CLK(fe_clock), .D(stave_data[27]), .Q(stave_data[28]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_29 (.CLK(fe_clock), .D(stave_data[28]), .Q(stave_data[29]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_30 (.CLK(fe_clock), .D(stave_data[29]), .Q(stave_data[30]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_data_31 (.CLK(fe_clock), .D(stave_data[30]), .Q(stave_data[31]));

  // Capture of stave_ready
  // The register takes its clock straight from the pin, since any front-end
  // clock insertion counts fully against the hold of stave_ready. Four delay
  // cells on the data give it the budget's 1.0 ns minimum at ff.
  sky130_fd_sc_hd__dlygate4sd3_1 u_fe_ready_delay_0 (.A(stave_ready), .X(ready_delay[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_fe_ready_delay_1 (.A(ready_delay[0]), .X(ready_delay[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_fe_ready_delay_2 (.A(ready_delay[1]), .X(ready_delay[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_fe_ready_delay_3 (.A(ready_delay[2]), .X(ready_delay[3]));
  sky130_fd_sc_hd__dfxtp_1 u_fe_ready (.CLK(clk_fe_out), .D(ready_delay[3]), .Q(ready_seen));

endmodule
