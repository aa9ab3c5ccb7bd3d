# Reset X check of the final netlist

# Poppy starts every register at X and runs the kit's cell and SRAM models
# with no cell delays.
XCHECK_KIT := $(PDK_ROOT)/sky130A/libs.ref
XCHECK_SIMULATOR = poppy sim --top xcheck_tb --timescale 1ns/1ps --threads 1 --build-threads 3 --seed 1 \
  -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
  -v $(XCHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v -v $(XCHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(foreach name,$(MACRO_NAMES),-v $(XCHECK_KIT)/sky130_sram_macros/verilog/$(name).v)
XCHECK_NETLIST ?= $(OUT)/final/$(DESIGN_NAME).v
XCHECK_BUILD ?= $(OUT)/xcheck
XCHECK_CUT ?=

.PHONY: xcheck

# Control outputs known after reset
# XCHECK_CUT=PORT runs a copy of the netlist with that output undriven,
# which must fail. The netlist is not rebuilt here, so run make final first.
xcheck:
	python3 tests/xcheck/xcheck.py --netlist $(XCHECK_NETLIST) --build $(XCHECK_BUILD) \
	  $(if $(XCHECK_CUT),--cut $(XCHECK_CUT)) --simulator "$(XCHECK_SIMULATOR)"
