# Swath beam processor sign-off after ECO 2

include = ["signoff/swath_bp_eco2.limits.toml", "signoff/swath_bp.sources.toml"]

# The patched copy of the frozen sources, which make eco-sources writes
design = "$build/swath_bp_eco2/design.json"

[vars]
build = "build"

# Final database of revision B
# ECO 2 is made in metal alone with revision B's spare cells, so the cells,
# their places and the clock tree stay as they are, and so do li1, via4 and
# met5. The router rewires met1 to met4 and their vias, with mcon contacts
# at the reconnected pins.
[frozen]
start = "$build/swath_bp/final/swath_bp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["li1", "via4", "met5"]
reason = """a metal-only ECO on revision B's spare cells; the except list names the nets that the ECO connected or \
cut and rerouted, whose new mcon contacts at their pins put via shapes on li1, and the merged li1 of the GDS \
stays equal to revision B's (make eco-li1-check)"""
# Names below are written by scripts/eco_frozen.py from the ECO's changed nets
except = [
  '_02508_',
  '_30602_',
  '_30766_',
  'eco2_carry_0',
  'eco2_carry_1',
  'eco2_carry_10',
  'eco2_carry_2',
  'eco2_carry_3',
  'eco2_carry_4',
  'eco2_carry_5',
  'eco2_carry_6',
  'eco2_carry_7',
  'eco2_carry_8',
  'eco2_carry_9',
  'eco2_clear_n',
  'eco2_count_reset',
  'eco2_enable_far',
  'eco2_enable_next',
  'eco2_index_5',
  'eco2_index_56',
  'eco2_index_a',
  'eco2_irq_n',
  'eco2_irq_next',
  'eco2_read_56',
  'eco2_read_bit',
  'eco2_read_n',
  'eco2_read_next',
  'eco2_read_term',
  'eco2_ready_1',
  'eco2_ready_2',
  'eco2_ready_3',
  'eco2_ready_4',
  'eco2_ready_5',
  'eco2_ready_delayed',
  'eco2_ready_n',
  'eco2_register_load_n',
  'eco2_stall_n',
  'eco2_stall_n_far',
  'eco2_status_clear',
  'eco2_status_far',
  'eco2_status_n',
  'eco2_status_next',
  'eco2_sum_0',
  'eco2_sum_1',
  'eco2_sum_2',
  'eco2_sum_3',
  'eco2_sum_4',
  'eco2_sum_5',
  'eco2_sum_6',
  'eco2_sum_7',
  'eco2_sum_8',
  'eco2_sum_9',
  'eco2_valid',
  'eco2_valid_1',
  'eco2_valid_2',
  'eco2_valid_3',
  'eco2_valid_4',
  'eco2_valid_5',
  'eco2_wait_next_0',
  'eco2_wait_next_1',
  'eco2_wait_next_2',
  'eco2_wait_next_3',
  'eco2_wait_next_4',
  'eco2_wait_next_5',
  'eco2_wait_next_6',
  'eco2_wait_next_7',
  'eco2_wait_next_8',
  'eco2_wait_next_9',
  'net57714',
  'net57782',
  'net63457',
  'net74847',
  'scan_chain_0_q_578',
  'scan_chain_0_q_579',
  'scan_chain_0_q_581',
  'scan_chain_0_q_582',
  'scan_chain_2_q_778',
  'scan_chain_2_q_863',
  'scan_chain_2_q_864',
  'scan_chain_2_q_872',
  'scan_chain_2_q_873',
  'scan_chain_2_q_876',
  'spare_g23_high_0',
  'spare_g23_low_0',
  'spare_g32_low_0',
  'spare_g48_low_0',
  'spare_g50_low_0',
  'spare_g51_low_0',
  'spare_g54_high_0',
  'spare_seq_low_0',
  'spare_seq_low_1',
  'spare_seq_low_2',
  'spare_seq_low_3',
]
# End of the written names

# Size of the ECO: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The run-time copies of the SRAM LEFs give each input pin an antenna gate
# area, which the kit's LEF lacks, so that the antenna check covers them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/swath_bp/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/swath_bp/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[files]
synth = "$build/swath_bp_eco2/synth/swath_bp.v"
def = "$build/swath_bp_eco2/final/swath_bp.def"
gds = "$build/swath_bp_eco2/final/swath_bp.gds"

# Hand-off views, equal to those that make handoff builds from the final layout
[[rebuilt]]
committed = "views/swath_bp.lef"
built = "$build/swath_bp_eco2/handoff/swath_bp.lef"

[[rebuilt]]
committed = "views/swath_bp_*.lib"
built = "$build/swath_bp_eco2/handoff/swath_bp_*.lib"

[[rebuilt]]
committed = "views/swath_bp_pins.txt"
built = "$build/swath_bp_eco2/handoff/swath_bp_pins.txt"

# Spare cells, where the next metal-only ECO starts
[[rebuilt]]
committed = "views/swath_bp_spares.txt"
built = "$build/swath_bp_eco2/handoff/swath_bp_spares.txt"

# The supplies are fed only at the met5 strap ends that the top reaches (the
# west and east edges, and the east edge alone for the arm), listed in the
# included sources file that make power-sources writes from the final DEF
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = "constraints/func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"

# The spare cells need no entry, used or not. On the routed trial of ECO 2,
# equiv and rtl matched each used spare flip-flop, which keeps its spare
# name, to its register in the patched RTL by its function, structure took the
# unused gates with tied inputs and open outputs as no fault, and crossings
# found the new registers on clk_bp alone, reached from HCLK only through the
# qualified address and write data and the existing handshake (run r13).

# Scan inserted by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"

[[allow]]
what = "unread_input"
names = ["HTRANS[0]"]
reason = "an AHB-Lite slave treats SEQ like NONSEQ, so only HTRANS[1] is read"

# SRAM pins with a slew limit that no cell meets
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty sets 0.04 ns on address and mask pins, which no driver meets; they are held to the SDC's 0.5 ns"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_bp_n", "HRESETn"]
modes = ["func"]
reason = "asynchronous assertion, released through a reset synchronizer in each domain"

# Bus handshake and status
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.host_request", "u_ahb_regs.run", "u_ping_sequencer.core_irq", "u_ping_sequencer.host_acknowledge"]
reason = "request and acknowledge of the four-phase handshake, RUN and the interrupt level, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.host_address", "u_ahb_regs.host_write", "u_ahb_regs.host_write_data"]
reason = "held by the bus side from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ping_sequencer.host_error", "u_ping_sequencer.host_read_data"]
reason = "held by the core side while the acknowledge is high; the bus side takes them once the synchronized acknowledge rises"
