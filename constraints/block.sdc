# Block constraints of swath_bp for the SoC top

# clk_bp
create_clock -name clk_bp -period 12.121 [get_ports clk_bp]
set_clock_uncertainty -setup 0.364 [get_clocks clk_bp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_bp]

# clk_mem and clk_fe
# The dividers are flip-flops on the clk_bp port, so each divided clock is
# created on the output of the test mux that follows its divider, as in the
# block's own functional constraints.
create_generated_clock -name clk_mem -source [get_ports clk_bp] -master_clock clk_bp \
  -divide_by 2 [get_pins *u_mem_mux.u_cell/X]
set_clock_uncertainty -setup 0.727 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.050 [get_clocks clk_mem]

create_generated_clock -name clk_fe -source [get_ports clk_bp] -master_clock clk_bp \
  -divide_by 4 [get_pins *u_fe_mux.u_cell/X]
set_clock_uncertainty -setup 1.455 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fe]

# clk_fe_out
# The forwarded clock is clk_fe through buffers alone, and the front end
# launches and captures on it.
create_generated_clock -name clk_fe_out -source [get_pins *u_fe_mux.u_cell/X] -master_clock clk_fe \
  -combinational [get_ports clk_fe_out]
set_clock_uncertainty -setup 1.455 [get_clocks clk_fe_out]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fe_out]

# HCLK
create_clock -name HCLK -period 20.0 [get_ports HCLK]
set_clock_uncertainty -setup 0.600 [get_clocks HCLK]
set_clock_uncertainty -hold 0.050 [get_clocks HCLK]

# Functional mode
# test_mode low selects the functional clock roots and scan_en low closes
# the scan inputs, as in the signed-off functional constraints. Shift is
# timed to the budgets of the integration notes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Stave ingest
set_input_delay -clock clk_fe_out -max 17.0 [get_ports {stave_valid stave_data* stave_index* stave_period}]
set_input_delay -clock clk_fe_out -min 1.0 [get_ports {stave_valid stave_data* stave_index* stave_period}]
set_output_delay -clock clk_fe_out -max 17.0 [get_ports stave_ready]
set_output_delay -clock clk_fe_out -min 1.0 [get_ports stave_ready]

# Beam output
set_input_delay -clock clk_bp -max 6.1 [get_ports beam_ready]
set_input_delay -clock clk_bp -min 0.0 [get_ports beam_ready]
set_output_delay -clock clk_bp -max 6.1 [get_ports {beam_valid beam_data* beam_index* beam_ping*}]
set_output_delay -clock clk_bp -min 0.0 [get_ports {beam_valid beam_data* beam_index* beam_ping*}]

# AHB-Lite slave and interrupt
set_input_delay -clock HCLK -max 9.0 [get_ports {HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY}]
set_input_delay -clock HCLK -min 0.0 [get_ports {HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY}]
set_output_delay -clock HCLK -max 9.0 [get_ports {HREADYOUT HRDATA* HRESP irq}]
set_output_delay -clock HCLK -min 0.0 [get_ports {HREADYOUT HRDATA* HRESP irq}]

# Asynchronous resets
# rst_bp_n and HRESETn assert at any time and are released through reset
# synchronizers, so each path from them is bounded by one clk_bp period and
# has no hold check.
set_max_delay 12.121 -ignore_clock_latency -from [get_ports {rst_bp_n HRESETn}]
set_false_path -hold -from [get_ports {rst_bp_n HRESETn}]

# Test ports
# test_mode is static and changes only with every clock stopped, so no path
# from it is timed. scan_in and scan_out carry data only while the chains
# shift, so here their paths are only bounded by one clk_bp period and have
# no hold check.
set_false_path -from [get_ports test_mode]
set_max_delay 12.121 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 12.121 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# HCLK crossings
# Control crosses in both directions through two-flop synchronizers, and the
# address, data and read data that it qualifies are held until the
# acknowledge. The host address and data also reach the coefficient macro's
# port 0 on clk_mem, and the beam table read's select in the beamformer.
# Each crossing is bounded by one clk_bp period and has no hold check. The
# bounds name the block's own cells at one end, so that they reach no path
# of the top between these clocks.
set bus_side [get_cells {u_ahb_regs.*}]
set core_side [get_cells {u_request_sync.* u_ping_sequencer.* u_beamformer.* u_coefficients.*}]
set_max_delay 12.121 -ignore_clock_latency -from [get_clocks HCLK] -to $core_side
set_false_path -hold -from [get_clocks HCLK] -to $core_side
set_max_delay 12.121 -ignore_clock_latency -from [get_clocks {clk_bp clk_mem}] -to $bus_side
set_false_path -hold -from [get_clocks {clk_bp clk_mem}] -to $bus_side

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
