# Scan targets

# Poppy runs the shift bench on the netlist with the kit's cell and SRAM
# models and no cell delays.
SCAN_KIT := $(PDK_ROOT)/sky130A/libs.ref
SCAN_SIMULATOR = poppy sim --top scan_shift_tb --timescale 1ns/1ps --threads 1 --build-threads 4 --seed 1 \
  -DFUNCTIONAL -DUNIT_DELAY= \
  -v $(SCAN_KIT)/sky130_fd_sc_hd/verilog/primitives.v -v $(SCAN_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(foreach name,$(MACRO_NAMES),-v $(SCAN_KIT)/sky130_sram_macros/verilog/$(name).v)
SCAN_NETLIST := $(OUT)/5_dpl.v
SCAN_BREAK ?=
SCAN_SELECT ?=

STAMP_FILES_scan_netlist := $(LAYOUT_FILES) $(DPL_DB) flow/write_netlist.tcl
$(STAMPS)/scan_netlist.sha: $(DPL_DB)

.PHONY: scan-enable scan-shift shift-assertions

# Netlist after stitching and detailed placement
$(SCAN_NETLIST): $(STAMPS)/scan_netlist.sha
	@mkdir -p $(LOGS)
	IN_DB=$(DPL_DB) OUT_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl 2>&1 | tee $(LOGS)/write_scan_netlist.log
	@test -s $@

# Buffer tree of scan_en after detailed placement
scan-enable: $(DPL_DB)
	@mkdir -p $(LOGS)
	IN_DB=$(DPL_DB) SDC_FILE=$(SYNTH_SDC) FLOW_FREE_SCAN_EN=1 $(LAYOUT) tests/scan/scan_enable.tcl 2>&1 \
	  | tee $(LOGS)/scan_enable.log

# Shift through every chain
# SCAN_BREAK=CHAIN runs a copy of the netlist with that chain broken, and
# SCAN_SELECT=MACRO one with that macro's port 0 chip select tied active.
# Both must fail.
scan-shift: $(SCAN_NETLIST)
	python3 tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(OUT)/reports/scan_chains.txt \
	  --order $(OUT)/reports/scan_order.txt --build $(OUT)/scan_shift $(if $(SCAN_BREAK),--break $(SCAN_BREAK)) \
	  $(if $(SCAN_SELECT),--select $(SCAN_SELECT)) --simulator "$(SCAN_SIMULATOR)"

# RTL shift with every assertion on
# Poppy runs the RTL four-state with the kit's cell and SRAM models. The
# bench visits test mode four times and leaves it as the specification
# says. The run stops at the first failed assertion. SHIFT_EXIT=reverse
# leaves test mode with both resets high, which must fail.
SHIFT_SIMULATOR = poppy sim --top shift_rtl_tb --timescale 1ns/1ps --threads 1 --build-threads 4 --seed 1 \
  --stop-after-errors 1 -DFUNCTIONAL -DUNIT_DELAY= \
  -v $(SCAN_KIT)/sky130_fd_sc_hd/verilog/primitives.v -v $(SCAN_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(foreach name,$(MACRO_NAMES),-v $(SCAN_KIT)/sky130_sram_macros/verilog/$(name).v)
SHIFT_CASE ?= tests/cases/workload
SHIFT_EXIT ?= documented

shift-assertions:
	python3 tests/scan/shift_rtl.py --build $(OUT)/shift_rtl --case $(SHIFT_CASE) --exit $(SHIFT_EXIT) \
	  --simulator "$(SHIFT_SIMULATOR)" $(RTL_FILES)
