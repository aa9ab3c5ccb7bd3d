# Functional mode

# clk_bp
create_clock -name clk_bp -period 12.121 [get_ports clk_bp]
set_clock_uncertainty -setup 0.364 [get_clocks clk_bp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_bp]

# clk_mem and clk_fe
# The dividers are flip-flops on the clk_bp port, so each divided clock is
# created on the output of the test mux that follows its divider. Its latency
# then holds the divider's clock-to-output delay and the mux.
create_generated_clock -name clk_mem -source [get_ports clk_bp] -master_clock clk_bp \
  -divide_by 2 [get_pins *u_mem_mux.u_cell/X]
set_clock_uncertainty -setup 0.727 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.050 [get_clocks clk_mem]

create_generated_clock -name clk_fe -source [get_ports clk_bp] -master_clock clk_bp \
  -divide_by 4 [get_pins *u_fe_mux.u_cell/X]
set_clock_uncertainty -setup 1.455 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fe]

# clk_fe_out
# The forwarded clock is clk_fe through buffers alone, so it is a
# combinational copy on the output port, and ingest data count from it.
create_generated_clock -name clk_fe_out -source [get_pins *u_fe_mux.u_cell/X] -master_clock clk_fe \
  -combinational [get_ports clk_fe_out]
set_clock_uncertainty -setup 1.455 [get_clocks clk_fe_out]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fe_out]

# HCLK
create_clock -name HCLK -period 20.0 [get_ports HCLK]
set_clock_uncertainty -setup 0.600 [get_clocks HCLK]
set_clock_uncertainty -hold 0.050 [get_clocks HCLK]

# Test inputs held
# test_mode low selects the functional clock roots and the synchronized
# resets, and scan_en low closes the scan inputs and the clock gates' test
# enables. The placement flow sets FLOW_FREE_SCAN_EN so that scan_en stays
# free there and shift paths get hold repair at the functional clocks.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(FLOW_FREE_SCAN_EN)]} {
  # Hold scan_en low in sign-off
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Transition limit
# The SRAM Liberty sets 0.04 ns on the address and mask pins, which no cell
# meets, and the layout reads a copy without it. The SDC can bound slew only
# on the design, clocks and ports, so the whole design is held to the 0.5 ns
# that the macros' other inputs carry.
set_max_transition 0.5 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Stave ingest
# Ingest is timed against the forwarded clock pin, as the front end
# launches and captures on clk_fe_out.
set ingest_inputs [get_ports {stave_valid stave_data* stave_index* stave_period}]
set_input_delay -clock clk_fe_out -max 17.0 $ingest_inputs
set_input_delay -clock clk_fe_out -min 1.0 $ingest_inputs
set_output_delay -clock clk_fe_out -max 17.0 [get_ports stave_ready]
set_output_delay -clock clk_fe_out -min 1.0 [get_ports stave_ready]

# Beam output
set bp_outside [at_mean_arrival clk_bp]
set_input_delay {*}$bp_outside -max 6.1 [get_ports beam_ready]
set_input_delay {*}$bp_outside -min 0.0 [get_ports beam_ready]
set beam_outputs [get_ports {beam_valid beam_data* beam_index* beam_ping*}]
set_output_delay {*}$bp_outside -max 6.1 $beam_outputs
set_output_delay {*}$bp_outside -min 0.0 $beam_outputs

# AHB-Lite slave and interrupt
set hclk_outside [at_mean_arrival HCLK]
set ahb_inputs [get_ports {HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY}]
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {HREADYOUT HRDATA* HRESP irq}]
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Asynchronous resets
# rst_bp_n and HRESETn assert at any time and are released through reset
# synchronizers, so each path from them is bounded by one clk_bp period and
# has no hold check.
set reset_inputs [get_ports {rst_bp_n HRESETn}]
set_max_delay 12.121 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports
# scan_in and scan_out carry data only while the chains shift, which the
# shift mode times. Here scan_en holds every scan flip-flop on its D input
# and nothing outside samples scan_out, so their paths are only bounded by
# one clk_bp period and have no hold check.
set_max_delay 12.121 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 12.121 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# HCLK crossings
# Control crosses in both directions through two-flop synchronizers. The
# address, data and read data that it qualifies are held until the
# acknowledge, and the host address and data also reach the coefficient
# macro's port 0 on clk_mem. Each such path is bounded by one clk_bp period
# and has no hold check.
set_max_delay 12.121 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks {clk_bp clk_mem}]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks {clk_bp clk_mem}]
set_max_delay 12.121 -ignore_clock_latency -from [get_clocks clk_bp] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks clk_bp] -to [get_clocks HCLK]
