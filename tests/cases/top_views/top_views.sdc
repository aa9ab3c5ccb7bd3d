# Constraints of the views test top

# clk_bp
create_clock -name clk_bp -period 12.121 [get_ports clk_bp]
set_clock_uncertainty -setup 0.364 [get_clocks clk_bp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_bp]

# clk_fe_out
create_generated_clock -name clk_fe_out -source [get_ports clk_bp] -divide_by 4 [get_pins u_swath_bp/clk_fe_out]
set_clock_uncertainty -setup 1.455 [get_clocks clk_fe_out]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fe_out]

# HCLK
create_clock -name HCLK -period 20.0 [get_ports HCLK]
set_clock_uncertainty -setup 0.600 [get_clocks HCLK]
set_clock_uncertainty -hold 0.050 [get_clocks HCLK]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Clock relations
# HCLK has no phase relation to clk_bp, and scan_clk replaces every
# functional clock while test_mode is high.
set_clock_groups -asynchronous -group {clk_bp clk_fe_out} -group HCLK
set_clock_groups -logically_exclusive -group scan_clk -group {clk_bp clk_fe_out HCLK}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Stave ingest on the clk_fe period
# Ingest samples its inputs and launches stave_ready on clk_fe, which rises
# only at the clk_bp edges at which clk_fe_out rises, but the views relate
# these checks to clk_bp. The relations follow the integration notes,
# section Forwarded clock and stave ingest.
set ingest_inputs [get_pins {u_swath_bp/stave_valid u_swath_bp/stave_period u_swath_bp/stave_data[*]
  u_swath_bp/stave_index[*]}]
set_multicycle_path -setup -end 4 -from [get_clocks clk_fe_out] -to $ingest_inputs
set_multicycle_path -hold -end 3 -from [get_clocks clk_fe_out] -to $ingest_inputs
set_multicycle_path -setup -start 4 -through [get_pins u_swath_bp/stave_ready] -to [get_clocks clk_fe_out]
set_multicycle_path -hold -start 3 -through [get_pins u_swath_bp/stave_ready] -to [get_clocks clk_fe_out]

# Ingest setup uncertainty
# The block samples ingest on clk_fe, whose setup uncertainty is that of
# clk_fe_out, while the views relate the check to clk_bp, whose uncertainty
# is smaller. The inter-clock value restores the block's own.
set_clock_uncertainty -setup 1.455 -from [get_clocks clk_fe_out] -to [get_clocks clk_bp]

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
# Both are released through reset synchronizers inside the block, and each
# path from them is bounded by one clk_bp period without clock latency or
# uncertainty, as in the block's functional constraints.
set_max_delay 12.121 -ignore_clock_latency -from [get_ports {rst_bp_n HRESETn}]
set_false_path -hold -from [get_ports {rst_bp_n HRESETn}]

# Scan ports
# The views time the functional mode alone and have no arcs on them.
set_false_path -from [get_ports {scan_in*}]
set_false_path -to [get_ports {scan_out*}]

# On-chip variation
# The views' delay arcs carry no derate, as the block's own timing applies
# these to its cells and wires.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
# The clock ports take the block constraints' driver, so that the clock
# latencies compare with the block's insertion report. Data ports are driven
# ideally, as the views were written, so that the slack compares with the
# block's own timing path for path.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk_bp HCLK scan_clk}]
set_load 0.020 [all_outputs]
