# Swath beam processor sign-off after ECO 1

include = ["signoff/swath_bp_eco1.limits.toml", "signoff/swath_bp.sources.toml"]

# The patched copy of the frozen sources, which make eco-sources writes
design = "$build/swath_bp_eco1/design.json"

[vars]
build = "build"

# Frozen database of release 1.1
[frozen]
start = "$build/swath_bp/final/swath_bp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """the added flip-flops are SAMPLE_SENT, its enable and the 16-bit SAMPLES_SENT count, new sinks \
of the clk_bp tree; every other name is a gate or buffer of release 1.1 that drove only the old fan-in of a \
changed register and was swept once that register took its new cone"""
# Names below are written by scripts/eco_frozen.py from the ECO's cell list
except = [
  'u_ping_sequencer.irq_enable\[2\]$_DFFE_PP0P_',
  'u_ping_sequencer.irq_status\[2\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[0\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[10\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[11\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[12\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[13\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[14\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[15\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[1\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[2\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[3\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[4\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[5\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[6\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[7\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[8\]$_DFFE_PP0P_',
  'u_ping_sequencer.samples_sent\[9\]$_DFFE_PP0P_',
  '_32855_',
  '_61334_',
  '_61336_',
  '_61337_',
  '_61341_',
  '_61344_',
  '_61345_',
  '_61346_',
  '_61347_',
  '_61348_',
  '_61349_',
  '_61350_',
  '_61352_',
  '_61353_',
  '_61354_',
  '_61355_',
  '_61356_',
  '_61357_',
  '_61358_',
  '_61359_',
  '_61360_',
  '_61361_',
  '_61362_',
  '_61363_',
  '_61364_',
  '_61365_',
  '_61366_',
  '_61367_',
  '_61368_',
  '_61369_',
  '_61404_',
  '_61405_',
  '_61406_',
  '_61407_',
  '_61408_',
  '_61409_',
  '_61437_',
  '_61438_',
  '_61439_',
  '_61440_',
  '_61462_',
  '_61463_',
  '_61464_',
  '_61465_',
  '_61466_',
  '_61467_',
  '_61468_',
  '_61470_',
  '_61471_',
  '_61473_',
  '_61474_',
  '_61475_',
  '_61476_',
  '_61477_',
  '_61478_',
  '_61479_',
  '_61481_',
  '_61482_',
  '_61483_',
  '_61485_',
  '_61486_',
  '_61487_',
  '_61488_',
  '_61489_',
  '_61490_',
  '_61492_',
  '_61493_',
  '_61494_',
  '_61495_',
  '_61496_',
  '_61498_',
  '_61499_',
  '_61500_',
  '_61501_',
  '_61502_',
  '_61503_',
  '_61506_',
  '_61507_',
  '_61508_',
  '_61509_',
  '_61510_',
  '_61512_',
  '_61513_',
  '_61514_',
  '_61517_',
  '_61518_',
  '_61519_',
  '_61521_',
  '_61522_',
  '_61523_',
  '_61524_',
  '_62037_',
  '_62038_',
  'antload101',
  'antload31',
  'antload33',
  'antload42',
  'antload45',
  'antload47',
  'antload59',
  'antload60',
  'antload64',
  'antload81',
  'antload82',
  'antload93',
  'antload96',
  'antload97',
  'antload98',
  'hold79482',
  'hold79505',
  'load_slew57850',
  'load_slew59546',
  'load_slew60574',
  'load_slew60767',
  'load_slew60971',
  'load_slew60972',
  'load_slew60973',
  'load_slew61120',
  'load_slew61324',
  'load_slew61325',
  'load_slew61327',
  'load_slew61473',
  'load_slew61474',
  'load_slew61475',
  'load_slew61476',
  'load_slew61477',
  'load_slew61596',
  'load_slew61674',
  'load_slew61675',
  'load_slew61676',
  'load_slew61773',
  'load_slew61791',
  'rebuffer63574',
  'rebuffer64424',
  'rebuffer64531',
  'rebuffer66096',
  'rebuffer66944',
  'rebuffer66945',
  'rebuffer68076',
  'rebuffer68077',
  'rebuffer68846',
  'rebuffer68847',
  'rebuffer69295',
  'rebuffer69296',
  'rebuffer69298',
  'rebuffer69302',
  'rebuffer69901',
  'rebuffer69902',
  'rebuffer69903',
  'rebuffer70561',
  'rebuffer70562',
  'rebuffer70563',
  'rebuffer71281',
  'rebuffer71282',
  'rebuffer71285',
  'rebuffer71286',
  'rebuffer71287',
  'rebuffer71882',
  'rebuffer71883',
  'rebuffer71884',
  'rebuffer72294',
  'rebuffer72295',
  'rebuffer72296',
  'rebuffer72502',
  'rebuffer72503',
  'rebuffer72637',
  'rebuffer72638',
  'rebuffer72639',
  'rebuffer72640',
  'rebuffer72647',
  'rebuffer72753',
  'rebuffer72841',
  'rebuffer72842',
  'rebuffer72948',
  'remap74248',
  'remap74249',
  'remap75366',
  'remap75367',
  'remap75368',
  'remap75369',
  'remap75370',
  'remap75824',
  'remap75825',
]
# End of the written names

# Size of the ECO, derived in the specification, section ECO 1
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_removed"
max = 310

# The run-time copies of the SRAM LEFs give each input pin an antenna gate
# area, which the kit's LEF lacks, so that the antenna check covers them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/swath_bp/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/swath_bp/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[files]
synth = "$build/swath_bp_eco1/synth/swath_bp.v"
def = "$build/swath_bp_eco1/final/swath_bp.def"
gds = "$build/swath_bp_eco1/final/swath_bp.gds"

# Hand-off views, equal to those that make handoff builds from the final layout
[[rebuilt]]
committed = "views/swath_bp.lef"
built = "$build/swath_bp_eco1/handoff/swath_bp.lef"

[[rebuilt]]
committed = "views/swath_bp_*.lib"
built = "$build/swath_bp_eco1/handoff/swath_bp_*.lib"

[[rebuilt]]
committed = "views/swath_bp_pins.txt"
built = "$build/swath_bp_eco1/handoff/swath_bp_pins.txt"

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
