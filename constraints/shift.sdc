# Scan shift mode

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Test inputs held
# test_mode high puts every clock root on scan_clk and every domain reset on
# its port, and scan_en high selects the scan inputs and opens every clock
# gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clk_bp held low
# Only the dividers and their run synchronizer take the clk_bp port
# directly. They are off the chains and feed only the test mux inputs that
# test_mode deselects, and the tester holds clk_bp low while it shifts.
set_case_analysis 0 [get_ports clk_bp]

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
# As in the functional mode, the whole design is held to the 0.5 ns of the
# macros' other inputs in place of the Liberty's 0.04 ns on address and mask.
set_max_transition 0.5 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Every port
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 10.0 $shift_inputs
set_input_delay {*}$scan_outside -min 0.0 $shift_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
