# Swath beam processor sign-off

include = ["signoff/swath_bp.limits.toml", "signoff/swath_bp.sources.toml"]
design = "design.json"

# power_case names the case folder of the power run: make service-power
# sets it to service_rate for the power at the stave rate
[vars]
build = "build"
power_case = "workload"

# The run-time copies of the SRAM LEFs give each input pin an antenna gate
# area, which the kit's LEF lacks, so that the antenna check covers them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/swath_bp/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/swath_bp/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[files]
synth = "$build/swath_bp/synth/swath_bp.v"
def = "$build/swath_bp/final/swath_bp.def"
gds = "$build/swath_bp/final/swath_bp.gds"

# Hand-off views, equal to those that make handoff builds from the final layout
[[rebuilt]]
committed = "views/swath_bp.lef"
built = "$build/swath_bp/handoff/swath_bp.lef"

[[rebuilt]]
committed = "views/swath_bp_*.lib"
built = "$build/swath_bp/handoff/swath_bp_*.lib"

[[rebuilt]]
committed = "views/swath_bp_pins.txt"
built = "$build/swath_bp/handoff/swath_bp_pins.txt"

# Spare cells, where the next metal-only ECO starts
[[rebuilt]]
committed = "views/swath_bp_spares.txt"
built = "$build/swath_bp/handoff/swath_bp_spares.txt"

# The supplies are fed only at the met5 strap ends that the top reaches (the
# west and east edges, and the east edge alone for the arm), listed in the
# included sources file that make power-sources writes from the final DEF
[power]
workload = "test=workload +case=$power_case"

[[mode]]
name = "func"
sdc = "constraints/func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"

# The spare cells need no entry. On a placed and routed trial with them,
# structure took a tied gate with an open output as no fault, equiv and rtl
# compared with scan_en and test_mode at 0, where a spare flip-flop's Q only
# reaches the next flop's scan input, and crossings found no path through
# them (run r11).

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
