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
# Only the dividers take the clk_bp port
# directly. They are off the chains and feed only the test mux inputs that
# test_mode deselects, and the tester holds clk_bp low while it shifts.
set_case_analysis 0 [get_ports clk_bp]

# Resets held inactive
# In test mode each domain reset comes straight from its port through the
# bypass of its reset synchronizer, and the tester holds rst_bp_n and
# HRESETn high while the chains shift, as the scan shift testbench does. They
# are held here so that their recovery and removal checks are left out.
set_case_analysis 1 [get_ports {rst_bp_n HRESETn}]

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

# Functional inputs of the scan flip-flops
# Every scan flip-flop has SCE on scan_en, which the scan enable tree check
# confirms, so in shift each one takes SCD and its D input carries no data.
# The Liberty hold arcs on D have no SCE condition, so hold is cut on paths
# from registers to D. Setup on D and hold from the ports stay timed.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *] -filter "name == D"]

# Inputs of the SRAM macros
# The SRAM wrappers drive each chip select as ~(enable & ~test_mode), so both
# ports of every macro are deselected in test mode and their address, data,
# mask and write enable pins carry no data in shift. The scan shift
# simulation asserts that both chip selects of every macro stay high while
# test_mode is high. Their hold checks are cut here. Setup to these pins
# stays timed.
set_false_path -hold -to [get_pins {*.u_macro/din0* *.u_macro/addr0* *.u_macro/wmask0* *.u_macro/web0 *.u_macro/addr1*}]
