# Block constraints of swath_bp for the SoC top

# clk_bp
create_clock -name clk_bp -period 12.121 [get_ports clk_bp]
set_clock_uncertainty -setup 0.364 [get_clocks clk_bp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_bp]

# clk_fe_out
# The block divides clk_bp by four and forwards the result on this pin, where
# the front end takes its clock.
create_generated_clock -name clk_fe_out -source [get_ports clk_bp] -master_clock clk_bp \
  -divide_by 4 [get_ports clk_fe_out]
set_clock_uncertainty -setup 1.455 [get_clocks clk_fe_out]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fe_out]

# HCLK
create_clock -name HCLK -period 20.0 [get_ports HCLK]
set_clock_uncertainty -setup 0.600 [get_clocks HCLK]
set_clock_uncertainty -hold 0.050 [get_clocks HCLK]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Clock relations
# HCLK has no phase relation to clk_bp. Inside the block every crossing
# passes a two-flop synchronizer or a handshake that holds its data, and no
# port is timed against both, so paths between them are not timed.
set_clock_groups -asynchronous -group {clk_bp clk_fe_out} -group HCLK
# scan_clk takes the place of every functional clock at its test mux while
# test_mode is high, so the two never clock the same path at once.
set_clock_groups -logically_exclusive -group scan_clk -group {clk_bp clk_fe_out HCLK}

# Stave ingest
# Ingest is timed from the forwarded clock at its pin, as the front end
# launches and captures on clk_fe_out.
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
set_max_delay 12.121 -from [get_ports {rst_bp_n HRESETn}]
set_false_path -hold -from [get_ports {rst_bp_n HRESETn}]

# Test ports
# test_mode is static. It is set before the clocks start and changes only
# with every clock stopped, so no path from it is timed.
set_false_path -from [get_ports test_mode]
set_input_delay -clock scan_clk -max 10.0 [get_ports {scan_en scan_in*}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay -clock scan_clk -max 10.0 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0.0 [get_ports scan_out*]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
