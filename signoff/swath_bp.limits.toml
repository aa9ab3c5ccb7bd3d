# Swath beam processor: limits of the specification

kind = "block"
kit = "sky130hd"

# About 38,000 cells planned at four lanes; the ceiling is twice that
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[timing]
# Longest bound on a crossing or asynchronous input: one clk_bp period
max_delay_ns = 12.121

# Clocks of the functional mode
[[timing.clock]]
name = ["clk_bp"]
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 24.242
uncertainty_ns = [0.05, 0.727]

[[timing.clock]]
name = ["clk_fe"]
modes = ["func"]
period_ns = 48.485
uncertainty_ns = [0.05, 1.455]

[[timing.clock]]
name = ["clk_fe_out"]
modes = ["func"]
period_ns = 48.485
uncertainty_ns = [0.05, 1.455]

[[timing.clock]]
name = ["HCLK"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Clock of scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Stave ingest, timed from the forwarded clk_fe pin
[[timing.port]]
name = ["stave_*"]
modes = ["func"]
input_ns = [1.0, 17.0]
output_ns = [1.0, 17.0]
against = "pin"

# Beam output to the DMA bridge
[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

# AHB-Lite slave and its interrupt
[[timing.port]]
name = ["HSEL", "HADDR*", "HTRANS*", "HWRITE", "HSIZE*", "HWDATA*", "HREADY*", "HRDATA*", "HRESP", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Sustained swath rate at the chosen five lanes: 16,384/5 + 256 = 3,532.8 cycles
[[goal]]
figure = "bench_swath_cycles"
max = 3532

# Outline at RTL freeze: bounding box of the L at 46% starting utilization
# (3,770.16 x 2,257.60 um, notch of a quarter at the northwest corner)
[[goal]]
figure = "die_area_um2"
max = 8511600

# Power on the full-rate workload at tt, macros at their fixed figures above:
# revision C recovers 8.6 mW of release 2.1's 108.56 mW
[[goal]]
figure = "power_mw"
max = 100.0
