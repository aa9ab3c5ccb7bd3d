# swath_bp build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:
.DEFAULT_GOAL := ci-flow

BUILD ?= build
DESIGN_NAME := swath_bp
OUT := $(BUILD)/$(DESIGN_NAME)
LOGS := $(OUT)/logs
STAMPS := $(OUT)/stamps

include flow/settings.mk
include tools/flow.mk
include tools/bench.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

SYNTH_NETLIST := $(OUT)/synth/$(DESIGN_NAME).v
SYNTH_SDC := $(OUT)/synth/$(DESIGN_NAME).sdc
FLOORPLAN_DB := $(OUT)/1_floorplan.odb
PDN_DB := $(OUT)/2_pdn.odb
SCAN_DB := $(OUT)/3_scan.odb
GPL_DB := $(OUT)/4_gpl.odb
SPARE_DB := $(OUT)/4_spare.odb
STITCH_DB := $(OUT)/4_stitch.odb
DPL_DB := $(OUT)/5_dpl.odb
GRT_DB := $(OUT)/6_grt.odb
GPL_NETLIST := $(OUT)/4_stitch.v
CI_CHECK_MODES := func shift
CI_CHECK_REPORTS := $(foreach mode,$(CI_CHECK_MODES),$(OUT)/reports/ci_check_$(mode).txt)
SIGNOFF_CI_ONLY ?= lock,design,bench,coverage,mutants

.PHONY: synth floorplan pdn scan place spares stitch dpl grt ci-flow equivalence early floorplan-check signoff \
  model-test signoff-bench test picture versions clean FORCE

# Stage targets
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
scan: $(SCAN_DB)
place: $(GPL_DB)
spares: $(SPARE_DB)
stitch: $(STITCH_DB)
dpl: $(DPL_DB)
grt: $(GRT_DB)
ci-flow: $(CI_CHECK_REPORTS)

# Stamps of stage inputs
# A stamp holds the hashes of a stage's input files and the values of its
# settings, and is rewritten only when they change, so a stage runs again
# when its inputs change and never for a date alone.
STAMP_FILES_platform := $(MACRO_VIEWS)
STAMP_VARS_platform := $(MACRO_ANTENNA_GATE_AREA)
STAMP_FILES_synth := design.json $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC_FILE) $(MACRO_LIBS) $(MACRO_LEFS)
STAMP_VARS_synth := $(DESIGN_NAME) $(SYNTH_LIB_FILE) $(DONT_USE_CELLS) $(TECH_LEF) $(SC_LEF)
LAYOUT_FILES := flow/settings.mk $(SYNTH_NETLIST) $(SYNTH_SDC) $(MACRO_LEFS) $(MACRO_LIBS)
STAMP_FILES_floorplan := $(LAYOUT_FILES) flow/floorplan.tcl flow/floorplan.py
STAMP_FILES_pdn := $(LAYOUT_FILES) $(FLOORPLAN_DB) flow/pdn.tcl
STAMP_FILES_scan := $(LAYOUT_FILES) $(PDN_DB) flow/scan_replace.tcl
STAMP_FILES_place := $(LAYOUT_FILES) $(SCAN_DB) flow/place.tcl
STAMP_FILES_spares := $(LAYOUT_FILES) $(GPL_DB) flow/spares.tcl flow/spares.py flow/spares.toml
STAMP_FILES_stitch := $(LAYOUT_FILES) $(SPARE_DB) flow/scan_stitch.tcl
STAMP_FILES_dpl := $(LAYOUT_FILES) $(STITCH_DB) flow/place.tcl
STAMP_FILES_grt := $(LAYOUT_FILES) $(DPL_DB) flow/route_check.tcl
STAMP_FILES_ci_check_func := $(LAYOUT_FILES) $(STITCH_DB) flow/ci_check.tcl constraints/func.sdc
STAMP_FILES_ci_check_shift := $(LAYOUT_FILES) $(STITCH_DB) flow/ci_check.tcl constraints/shift.sdc
STAMP_FILES_netlist := $(LAYOUT_FILES) $(STITCH_DB) flow/write_netlist.tcl
STAMP_FILES_equivalence := design.json $(RTL_FILES) $(GPL_NETLIST) tools/equivalence.sh $(MACRO_LIBS)
STAMP_VARS_equivalence := $(SYNTH_LIB_FILE) $(EQUIVALENCE_BUDGET_S)

$(STAMPS)/synth.sha: $(MACRO_LIBS) $(MACRO_LEFS)
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) $(MACRO_LEFS)
$(STAMPS)/pdn.sha: $(FLOORPLAN_DB)
$(STAMPS)/scan.sha: $(PDN_DB)
$(STAMPS)/place.sha: $(SCAN_DB)
$(STAMPS)/spares.sha: $(GPL_DB)
$(STAMPS)/stitch.sha: $(SPARE_DB)
$(STAMPS)/dpl.sha: $(STITCH_DB)
$(STAMPS)/grt.sha: $(DPL_DB)
$(STAMPS)/ci_check_func.sha $(STAMPS)/ci_check_shift.sha: $(STITCH_DB)
$(STAMPS)/netlist.sha: $(STITCH_DB)
$(STAMPS)/equivalence.sha: $(GPL_NETLIST)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_FILES_$*); echo 'settings: $(STAMP_VARS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $* changed"; fi

# Run-time copies of the macro views
# The Liberty copy drops the 0.04 ns slew limit of the address and mask pins,
# which no cell meets. The LEF copy gives each input pin an antenna gate
# area, which the kit's LEF lacks, so that the router can repair antennas.
$(OUT)/platform/%.lib: $(STAMPS)/platform.sha
	@mkdir -p $(@D)
	sed -E '/max_transition *: *0\.04 *;/d' $(MACRO_VIEW_DIR)/lib/$*_$(MACRO_CORNER).lib > $@.new
	! grep -qE 'max_transition *: *0\.04' $@.new
	mv $@.new $@

$(OUT)/platform/%.lef: $(STAMPS)/platform.sha
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION +INPUT *;/ { print "    ANTENNAGATEAREA $(MACRO_ANTENNA_GATE_AREA) ;"; added++ } \
	  END { if (!added) exit 1 }' $(MACRO_VIEW_DIR)/lef/$*.lef > $@.new
	mv $@.new $@

# Synthesis
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	rm -rf $(@D)
	$(SYNTHESIS) $(@D) $(RTL_FILES) 2>&1 | tee $(LOGS)/synth.log
	cp $(SYNTH_SDC_FILE) $(SYNTH_SDC)
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# Layout stages
# Each stage reads IN_DB and writes OUT_DB with its DEF beside it.
LAYOUT_ENV = NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SYNTH_SDC) $(if $(filter 1,$(FLOW_FREE_SCAN_EN)),FLOW_FREE_SCAN_EN=1)
define layout_stage
	@mkdir -p $(LOGS) $(OUT)/reports
	@echo "flow: $(notdir $(2)) from $(1)"
	$(4) IN_DB=$(3) OUT_DB=$(2) $(LAYOUT_ENV) $(LAYOUT) $(1) 2>&1 | tee $(LOGS)/$(notdir $(basename $(2))).log
	@test -s $(basename $(2)).def || { echo "flow: $(basename $(2)).def was not written"; exit 1; }
endef

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,$@,)

$(PDN_DB): $(STAMPS)/pdn.sha
	$(call layout_stage,flow/pdn.tcl,$@,$(FLOORPLAN_DB))

$(SCAN_DB): $(STAMPS)/scan.sha
	$(call layout_stage,flow/scan_replace.tcl,$@,$(PDN_DB))

$(GPL_DB): $(STAMPS)/place.sha
	$(call layout_stage,flow/place.tcl,$@,$(SCAN_DB),PLACE_STEP=global)

$(SPARE_DB): $(STAMPS)/spares.sha
	$(call layout_stage,flow/spares.tcl,$@,$(GPL_DB))

$(STITCH_DB): $(STAMPS)/stitch.sha
	$(call layout_stage,flow/scan_stitch.tcl,$@,$(SPARE_DB))

$(DPL_DB): $(STAMPS)/dpl.sha
	$(call layout_stage,flow/place.tcl,$@,$(STITCH_DB),PLACE_STEP=detail)

$(GRT_DB): $(STAMPS)/grt.sha
	$(call layout_stage,flow/route_check.tcl,$@,$(DPL_DB))

# Clock tree, routing and final layout
# The tree starts only once the global route check has passed.
CTS_DB := $(OUT)/7_cts.odb
ROUTE_DB := $(OUT)/8_route.odb
ECO_DB := $(OUT)/9_eco.odb
CLOCK_PLAN := $(OUT)/reports/clock_plan_ss_100C_1v60.txt
FINAL_DB := $(OUT)/final/$(DESIGN_NAME).odb
FINAL_GDS := $(OUT)/final/$(DESIGN_NAME).gds
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach name,$(MACRO_NAMES),$(MACRO_VIEW_DIR)/gds/$(name).gds)
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
SKEW_RUNS := ss_100C_1v60:LIB_SLOW:max ff_n40C_1v95:LIB_FAST:min tt_025C_1v80:LIB_TYPICAL:nom
.PHONY: cts route balance final clock-skew final-picture
cts: $(CTS_DB)
route: $(ROUTE_DB)
balance: $(ECO_DB)
final: $(FINAL_GDS)
STAMP_FILES_cts := $(LAYOUT_FILES) $(DPL_DB) flow/cts.tcl
STAMP_FILES_route := $(LAYOUT_FILES) $(CTS_DB) flow/route.tcl constraints/shift.sdc
STAMP_FILES_eco := $(LAYOUT_FILES) $(ROUTE_DB) flow/eco.tcl flow/clock_balance.py flow/clock_skew.tcl \
  constraints/func.sdc constraints/shift.sdc
STAMP_FILES_final := $(LAYOUT_FILES) $(ECO_DB) flow/finish.tcl constraints/shift.sdc
STAMP_FILES_gds := $(FINAL_DB) flow/gds.py $(CELL_GDS) $(MACRO_LEFS)
$(STAMPS)/cts.sha: $(DPL_DB)
$(STAMPS)/route.sha: $(CTS_DB)
$(STAMPS)/eco.sha: $(ROUTE_DB)
$(STAMPS)/final.sha: $(ECO_DB)
$(STAMPS)/gds.sha: $(FINAL_DB)

$(CTS_DB): $(STAMPS)/cts.sha | $(GRT_DB)
	$(call layout_stage,flow/cts.tcl,$@,$(DPL_DB))

$(ROUTE_DB): $(STAMPS)/route.sha
	$(call layout_stage,flow/route.tcl,$@,$(CTS_DB))

# Balance the clock ends on the routed design
# The insertion and skew report reads the routed DEF at the slow corner and
# writes the plan of ends and pairs, which the ECO stage turns into pad
# changes before its last repairs.
$(ECO_DB): $(STAMPS)/eco.sha
	@mkdir -p $(LOGS) $(OUT)/reports
	CORNER=$(SLOW_CORNER) CORNER_LIBS="$(LIB_SLOW)" RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	  DEF=$(basename $(ROUTE_DB)).def SDC_FILE=constraints/func.sdc REPORT=$(OUT)/reports/clock_skew_routed.txt \
	  PLAN=$(CLOCK_PLAN) openroad -no_init -no_splash -exit flow/clock_skew.tcl 2>&1 | tee $(LOGS)/clock_plan.log
	@test -s $(CLOCK_PLAN)
	$(call layout_stage,flow/eco.tcl,$@,$(ROUTE_DB),CLOCK_PLAN=$(CLOCK_PLAN))

$(FINAL_DB): $(STAMPS)/final.sha
	@mkdir -p $(@D)
	$(call layout_stage,flow/finish.tcl,$@,$(ECO_DB))

$(FINAL_GDS): $(STAMPS)/gds.sha
	python3 flow/gds.py --def $(basename $(FINAL_DB)).def --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --out $@.new 2>&1 | tee $(LOGS)/gds.log
	mv $@.new $@

# Insertion delay and skew at every corner
# Each corner is a session of its own on the final DEF, with the functional
# constraints as the sign-off reads them. SKEW_LIMIT, INSERTION_LIMIT_BP and
# INSERTION_LIMIT_DIVIDED override the limits.
clock-skew: $(FINAL_DB)
	@mkdir -p $(LOGS) $(OUT)/reports
	failed=0; for run in $(SKEW_RUNS); do \
	  IFS=: read -r corner libraries rules <<< "$$run"; \
	  CORNER=$$corner CORNER_LIBS="$${!libraries}" RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$$rules.calibre \
	    DEF=$(basename $(FINAL_DB)).def SDC_FILE=constraints/func.sdc REPORT=$(OUT)/reports/clock_skew_$$corner.txt \
	    openroad -no_init -no_splash -exit flow/clock_skew.tcl 2>&1 | tee $(LOGS)/clock_skew_$$corner.log || failed=1; \
	done; \
	exit $$failed

# Picture of the routed layout
final-picture: $(OUT)/final/$(DESIGN_NAME).png

$(OUT)/final/$(DESIGN_NAME).png: $(FINAL_DB)
	{ for lef in $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS); do echo "read_lef $$lef"; done; \
	  echo "read_def $(basename $(FINAL_DB)).def"; \
	  echo "save_image -resolution 2 $@"; } | QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash
	@test -s $@

# Checks of the CI flow
# The placed design fails on an unconstrained endpoint, an SDC object that
# matches nothing, an illegal macro or an unconnected supply pin, in each
# mode as the sign-off reads its SDC.
$(OUT)/reports/ci_check_%.txt: $(STAMPS)/ci_check_%.sha
	@mkdir -p $(LOGS) $(@D)
	IN_DB=$(STITCH_DB) REPORT=$@.new SDC_FILE=constraints/$*.sdc $(LAYOUT) flow/ci_check.tcl 2>&1 | tee $(LOGS)/ci_check_$*.log
	mv $@.new $@
	@cat $@

# Equivalence of the placed netlist and the RTL
$(GPL_NETLIST): $(STAMPS)/netlist.sha
	@mkdir -p $(LOGS)
	IN_DB=$(STITCH_DB) OUT_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl 2>&1 | tee $(LOGS)/write_netlist.log
	@test -s $@

# Spare list of the placed design
# A base layout's list marks no spare as used, so the equivalence job drops
# every spare flip-flop of the netlist copy.
PLACED_SPARE_LIST := $(OUT)/reports/$(DESIGN_NAME)_spares_placed.txt
$(PLACED_SPARE_LIST): $(STITCH_DB) scripts/spare_list.py scripts/check_spares.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py --def $(basename $(STITCH_DB)).def --out $@

equivalence: $(STAMPS)/equivalence.sha $(PLACED_SPARE_LIST)
	@mkdir -p $(LOGS)
	SPARE_LIST=$(PLACED_SPARE_LIST) $(EQUIVALENCE) $(OUT)/equivalence $(GPL_NETLIST) $(OUT)/synth/stages $(RTL_FILES) 2>&1 \
	  | tee $(LOGS)/equivalence.log

# Clock gates of the placed netlist against the RTL
# Every gate is instantiated in the RTL, so synthesis and the layout must
# keep their number, neither inferring nor dropping one.
.PHONY: gate-count
gate-count: $(GPL_NETLIST)
	python3 scripts/count_clock_gates.py --netlist $(GPL_NETLIST) \
	  --liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(TYPICAL_CORNER).lib $(MACRO_LIBS)

# Early sign-off on the placed DEF
early: $(STITCH_DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(basename $(STITCH_DB)).def

# Floorplan and scan targets of the placed design
floorplan-check: $(STITCH_DB)
	python3 scripts/check_floorplan.py $(basename $(STITCH_DB)).def

# Proof of the host grant phase
# The sequencer's grant ignores the first clk_bp cycle of a clk_mem cycle
# only through the table read, which the proof shows on a copy without it.
.PHONY: grant-proof
grant-proof:
	sh tests/formal/grant_phase.sh $(OUT)/formal/grant_phase

# Proof of the lane gates
# The lanes clock their register groups through gates where release 2.1
# loaded them through multiplexers, so each gated lane is proved equal to
# release 2.1's lane in every cycle.
.PHONY: gate-proof
gate-proof:
	sh tests/formal/lane_gates.sh $(OUT)/formal/lane_gates

# Proof of the sample count
# No bench run sends the 65,536 swath samples after which SAMPLES_SENT wraps,
# so the count's upper bits and its wrap are proved, and the proof must fail
# on two broken copies of the sequencer.
.PHONY: samples-proof
samples-proof:
	python3 tests/formal/samples_sent_proof.py $(OUT)/formal/samples_sent

# Reference model
model-test:
	python3 model/test_model.py

# Sign-off of the sources
signoff-bench:
	signoff run signoff/$(DESIGN_NAME).toml --only $(SIGNOFF_CI_ONLY)

# CI steps, in order, stopping at the first failure
test:
	@mkdir -p $(OUT)/reports
	python3 scripts/ci_summary.py --report $(OUT)/reports/ci_steps.txt \
	  "model self-tests=$(MAKE) --no-print-directory model-test" \
	  "sign-off of the sources ($(SIGNOFF_CI_ONLY))=$(MAKE) --no-print-directory signoff-bench" \
	  "stave take check on every bench run=$(MAKE) --no-print-directory stave-take" \
	  "gate enable check on every bench run=$(MAKE) --no-print-directory gate-enables" \
	  "proof of the host grant phase=$(MAKE) --no-print-directory grant-proof" \
	  "proof of the lane gates=$(MAKE) --no-print-directory gate-proof" \
	  "proof of the sample count=$(MAKE) --no-print-directory samples-proof" \
  "RTL shift with every assertion on=$(MAKE) --no-print-directory shift-assertions" \
	  "flow through global placement=$(MAKE) --no-print-directory ci-flow" \
	  "equivalence of the placed netlist=$(MAKE) --no-print-directory equivalence" \
	  "clock gates of the placed netlist against the RTL=$(MAKE) --no-print-directory gate-count" \
	  "early sign-off of the placed design=$(MAKE) --no-print-directory early" \
	  "floorplan and scan targets=$(MAKE) --no-print-directory floorplan-check" \
  "scan enable tree=$(MAKE) --no-print-directory scan-enable" \
  "scan shift through every chain=$(MAKE) --no-print-directory scan-shift"

# Full sign-off
# Every stage from synthesis to GDS, the project's own checks and the whole
# sign-off run, all of them whatever fails, since their failures are the next
# work. SIGNOFF_ARGS passes --record or --release to the sign-off run.
signoff: $(FINAL_GDS)
	@mkdir -p $(OUT)/reports
	python3 scripts/ci_summary.py --keep-going --report $(OUT)/reports/signoff_steps.txt \
	  "insertion delay and skew at every corner=$(MAKE) --no-print-directory clock-skew" \
	  "floorplan and scan targets=$(MAKE) --no-print-directory floorplan-check" \
	  "scan enable tree=$(MAKE) --no-print-directory scan-enable" \
	  "scan shift through every chain=$(MAKE) --no-print-directory scan-shift" \
	  "no unknown control output after reset=$(MAKE) --no-print-directory xcheck" \
	  "hand-off views and their read-back check=$(MAKE) --no-print-directory handoff" \
	  "supply feed points of the final layout=$(MAKE) --no-print-directory power-sources-check" \
	  "readiness of the spare cells=$(MAKE) --no-print-directory spare-check" \
	  "sign-off=signoff run signoff/$(DESIGN_NAME).toml -D build=$(BUILD) $(SIGNOFF_ARGS)"

# Feed points of the supply straps
# The sign-off's drop check feeds VDD and VSS only at the met5 strap ends that
# the top can reach, which the configuration includes from a generated file.
POWER_SOURCES := signoff/$(DESIGN_NAME).sources.toml
.PHONY: power-sources power-sources-check
power-sources:
	python3 scripts/power_sources.py --def $(basename $(FINAL_DB)).def --out $(POWER_SOURCES)

power-sources-check:
	python3 scripts/power_sources.py --def $(basename $(FINAL_DB)).def --out $(POWER_SOURCES) --check

# Split of the sign-off power
# The split reads the power table, activity and report of the sign-off's
# output folder, SIGNOFF_OUT. The bad-input cases run it on damaged copies
# of that run, each of which must fail.
SIGNOFF_OUT ?= build/signoff/swath_bp
POWER_SPLIT_ARGS = --netlist $(basename $(FINAL_DB)).v --limits signoff/$(DESIGN_NAME).limits.toml \
  --liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(TYPICAL_CORNER).lib
.PHONY: power-split power-split-bad-inputs

power-split:
	@mkdir -p $(OUT)/reports/power
	python3 scripts/power_split.py --signoff $(SIGNOFF_OUT) $(POWER_SPLIT_ARGS) --out $(OUT)/reports/power 2>&1 \
	  | tee $(OUT)/reports/power/power_split.txt

# Power at the stave rate
# The sign-off's power check runs the workload test on the service_rate case,
# one swath sample every 6,875 clk_bp cycles, in an output folder of its own,
# and the split reads it.
SERVICE_POWER_OUT := $(OUT)/service_power
.PHONY: service-power
service-power: $(FINAL_GDS)
	signoff run signoff/$(DESIGN_NAME).toml -D build=$(BUILD) -D power_case=service_rate --only power \
	  --out $(SERVICE_POWER_OUT)
	@mkdir -p $(OUT)/reports/service_power
	python3 scripts/power_split.py --signoff $(SERVICE_POWER_OUT) $(POWER_SPLIT_ARGS) \
	  --out $(OUT)/reports/service_power 2>&1 | tee $(OUT)/reports/service_power/power_split.txt

power-split-bad-inputs:
	@mkdir -p $(OUT)/reports
	python3 tests/cases/power_split/run_bad_inputs.py --signoff $(SIGNOFF_OUT) $(POWER_SPLIT_ARGS) \
	  --out $(OUT)/power_split_bad_inputs 2>&1 | tee $(OUT)/reports/power_split_bad_inputs.txt

# Pins of the hand-off abstract against a released one
# RELEASED_LEF names the released abstract. The pin order and shapes must be
# equal, and each pin whose antenna figures changed is listed.
RELEASED_LEF ?= views/$(DESIGN_NAME).lef
.PHONY: lef-pin-changes
lef-pin-changes:
	@mkdir -p $(OUT)/reports
	python3 scripts/lef_pin_changes.py --released $(RELEASED_LEF) --built $(OUT)/handoff/$(DESIGN_NAME).lef \
	  --out $(OUT)/reports/lef_pin_changes.txt

# Readiness of the spare cells
# The database gives each spare's dont_touch flag, and the routed DEF the
# rest. The bad-input cases run the check on damaged copies of the layout,
# each of which must fail.
SPARE_DUMP := $(OUT)/reports/spare_dump.txt
STAMP_FILES_spare_dump := $(FINAL_DB) flow/spare_dump.tcl
$(STAMPS)/spare_dump.sha: $(FINAL_DB)
.PHONY: spare-check spare-bad-inputs

$(SPARE_DUMP): $(STAMPS)/spare_dump.sha
	@mkdir -p $(LOGS) $(@D)
	IN_DB=$(FINAL_DB) REPORT=$@.new $(LAYOUT) flow/spare_dump.tcl 2>&1 | tee $(LOGS)/spare_dump.log
	mv $@.new $@

# After an ECO, SPARE_USED names its cell map and BASE_SPARE_LIST the base
# layout's spare list, and the check holds the used spares to the map and
# every spare to that list.
SPARE_ECO_ARGS = $(if $(SPARE_USED),--used $(SPARE_USED) --base $(BASE_SPARE_LIST))

spare-check: $(SPARE_DUMP)
	python3 scripts/check_spares.py --def $(basename $(FINAL_DB)).def --dump $(SPARE_DUMP) --plan flow/spares.toml \
	  $(SPARE_ECO_ARGS) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) 2>&1 | tee $(OUT)/reports/spare_check.txt

spare-bad-inputs: $(SPARE_DUMP)
	python3 tests/cases/spares/make_bad_inputs.py --def $(basename $(FINAL_DB)).def --dump $(SPARE_DUMP) \
	  --out $(OUT)/spare_bad_inputs $(SPARE_ECO_ARGS) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --run 2>&1 \
	  | tee $(OUT)/reports/spare_bad_inputs.txt

# Picture of the final layout with the spares
# The spare gates and flip-flops are highlighted in two colors, at 4 um per
# pixel, so that the committed picture stays small.
.PHONY: spare-picture
spare-picture: $(OUT)/final/$(DESIGN_NAME)_spares.png

$(OUT)/final/$(DESIGN_NAME)_spares.png: $(FINAL_DB) flow/spare_picture.tcl
	DEF=$(basename $(FINAL_DB)).def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/spare_picture.tcl
	@test -s $@

# Faults met by the placement repair
# Lists each net over the slew or load limit on the stitched placement, with
# its driver, loads and half perimeter, as the power analysis reads them.
.PHONY: repair-faults
repair-faults: $(OUT)/reports/repair_faults.tsv

$(OUT)/reports/repair_faults.tsv: $(STITCH_DB) flow/repair_faults.tcl
	@mkdir -p $(LOGS) $(@D)
	IN_DB=$(STITCH_DB) REPORT=$@ $(LAYOUT_ENV) $(LAYOUT) flow/repair_faults.tcl 2>&1 | tee $(LOGS)/repair_faults.log
	@test -s $@

# Picture of the gated register groups
# Registers behind a lane's group gates and behind its lane gate are
# highlighted in two colors, at 4 um per pixel.
.PHONY: gate-picture
gate-picture: $(OUT)/final/$(DESIGN_NAME)_gates.png

$(OUT)/final/$(DESIGN_NAME)_gates.png: $(FINAL_DB) flow/gate_picture.tcl
	DEF=$(basename $(FINAL_DB)).def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/gate_picture.tcl
	@test -s $@

# Picture of the placed layout
# The open tools draw it from the DEF, off screen.
picture: $(OUT)/$(DESIGN_NAME).png

$(OUT)/$(DESIGN_NAME).png: $(STITCH_DB)
	{ for lef in $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS); do echo "read_lef $$lef"; done; \
	  echo "read_def $(basename $(STITCH_DB)).def"; \
	  echo "save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $@"; } | QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash
	@test -s $@

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(OUT)

FORCE:

# Scan targets of the stitched design
include tools/scan.mk
include tools/xcheck.mk

# Hand-off views
include flow/handoff.mk
