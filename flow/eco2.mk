# ECO 2 on the routed database of revision B

ECO_NAME := swath_bp_eco2
ECO_OUT := $(BUILD)/$(ECO_NAME)
ECO_PATCH := eco/eco2.patch
ECO_SOURCES := $(ECO_OUT)/src
ECO_DESIGN := $(ECO_OUT)/design.json
ECO_REPORTS := $(ECO_OUT)/reports

.PHONY: eco-sources eco-bench eco-synth

# Patched copy of the frozen sources
STAMP_FILES_eco_sources := $(ECO_PATCH) scripts/eco_sources.py design.json \
  $(shell find rtl tb model tests -type f 2>/dev/null | sort)

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(STAMPS)/eco_sources.sha
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_SOURCES) --design $@

# Synthesis of the patched sources
# The frozen synthesis script and settings, on the patched copy's RTL files.
# The equivalence checks compare the ECO's layout with this netlist.
ECO_SYNTH_NETLIST := $(ECO_OUT)/synth/$(DESIGN_NAME).v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
STAMP_FILES_eco_synth = $(ECO_DESIGN) $(ECO_RTL_FILES) tools/synth.tcl $(SYNTH_SDC_FILE) $(MACRO_LIBS) $(MACRO_LEFS)
STAMP_VARS_eco_synth = $(STAMP_VARS_synth)
$(STAMPS)/eco_synth.sha: $(ECO_DESIGN) $(MACRO_LIBS) $(MACRO_LEFS)

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(LOGS)
	rm -rf $(@D)
	$(SYNTHESIS) $(@D) $(ECO_RTL_FILES) 2>&1 | tee $(LOGS)/eco_synth.log
	cp $(SYNTH_SDC_FILE) $(@D)/$(DESIGN_NAME).sdc
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# Sign-off of the patched sources
SIGNOFF_ECO_CI_ONLY ?= lock,design,bench
eco-bench: $(ECO_DESIGN)
	signoff run signoff/$(ECO_NAME).toml -D build=$(BUILD) --only $(SIGNOFF_ECO_CI_ONLY)

# ECO stages
# Each reads the database of the one before, starting from revision B's
# final database, and writes its own with the DEF beside it. The cell map
# names each spare's function and connections, and revision B's spare list
# is what the map is checked against.
ECO_BASE_DB ?= $(FINAL_DB)
ECO_MAP := flow/eco2_cells.toml
ECO_SPARES := views/release_2.0/$(DESIGN_NAME)_spares.txt
ECO_CONNECT_DB := $(ECO_OUT)/10_eco2_connect.odb
ECO_ROUTE_DB := $(ECO_OUT)/11_eco2_route.odb
ECO_FINAL_DB := $(ECO_OUT)/final/$(DESIGN_NAME).odb
ECO_FINAL_GDS := $(ECO_OUT)/final/$(DESIGN_NAME).gds
ECO_LAYOUT_FILES := flow/settings.mk $(MACRO_LEFS) $(MACRO_LIBS) constraints/func.sdc constraints/shift.sdc
STAMP_FILES_eco_connect = $(ECO_LAYOUT_FILES) $(ECO_BASE_DB) $(ECO_MAP) $(ECO_SPARES) flow/eco2_map.py flow/eco2_connect.tcl
STAMP_FILES_eco_route = $(ECO_LAYOUT_FILES) $(ECO_CONNECT_DB) flow/eco2_route.tcl
STAMP_FILES_eco_final = $(ECO_LAYOUT_FILES) $(ECO_ROUTE_DB) flow/finish.tcl
STAMP_FILES_eco_gds = $(ECO_FINAL_DB) flow/gds.py $(CELL_GDS) $(MACRO_LEFS)
$(STAMPS)/eco_connect.sha: $(ECO_BASE_DB)
$(STAMPS)/eco_route.sha: $(ECO_CONNECT_DB)
$(STAMPS)/eco_final.sha: $(ECO_ROUTE_DB)
$(STAMPS)/eco_gds.sha: $(ECO_FINAL_DB)

.PHONY: eco eco-connect eco-route
eco: $(ECO_FINAL_GDS) $(ECO_SYNTH_NETLIST)
eco-connect: $(ECO_CONNECT_DB)
eco-route: $(ECO_ROUTE_DB)

$(ECO_CONNECT_DB): $(STAMPS)/eco_connect.sha
	@mkdir -p $(@D)
	$(call layout_stage,flow/eco2_connect.tcl,$@,$(ECO_BASE_DB),ECO_MAP=$(ECO_MAP) ECO_SPARES=$(ECO_SPARES))

$(ECO_ROUTE_DB): $(STAMPS)/eco_route.sha
	$(call layout_stage,flow/eco2_route.tcl,$@,$(ECO_CONNECT_DB),)

$(ECO_FINAL_DB): $(STAMPS)/eco_final.sha
	@mkdir -p $(@D)
	$(call layout_stage,flow/finish.tcl,$@,$(ECO_ROUTE_DB),)

$(ECO_FINAL_GDS): $(STAMPS)/eco_gds.sha
	python3 flow/gds.py --def $(basename $(ECO_FINAL_DB)).def --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --out $@.new 2>&1 | tee $(LOGS)/eco_gds.log
	mv $@.new $@

# Own checks on the ECO's layout
# Each runs revision B's target in a make of its own whose build folder is
# the ECO's, with the ECO's databases taken as built, since that make would
# otherwise start the ECO's stages from its own final database. The chains are
# revision B's, since the ECO keeps every flip-flop on its chain, so their
# descriptions come from revision B's reports.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_FINAL_DB) -o $(ECO_FINAL_GDS) -o $(ECO_ROUTE_DB) -o $(ECO_CONNECT_DB) \
  OUT=$(ECO_OUT) \
  MACRO_LEFS='$(MACRO_LEFS)' MACRO_LIBS='$(MACRO_LIBS)' \
  DPL_DB=$(ECO_FINAL_DB) STITCH_DB=$(ECO_FINAL_DB) SCAN_NETLIST=$(ECO_OUT)/final/$(DESIGN_NAME).v \
  SPARE_USED=$(ECO_MAP)
ECO_CHAIN_REPORTS := $(ECO_REPORTS)/scan_chains.txt $(ECO_REPORTS)/scan_order.txt
.PHONY: eco-checks eco-equivalence

$(ECO_REPORTS)/scan_%.txt: $(OUT)/reports/scan_%.txt
	@mkdir -p $(@D)
	cp $< $@

eco-checks: $(ECO_FINAL_GDS) $(MACRO_LEFS) $(MACRO_LIBS) $(ECO_CHAIN_REPORTS)
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/ci_summary.py --keep-going --report $(ECO_REPORTS)/eco_check_steps.txt \
	  "insertion delay and skew at every corner=$(ECO_MAKE) clock-skew" \
	  "floorplan and scan targets=$(ECO_MAKE) floorplan-check" \
	  "scan enable tree=$(ECO_MAKE) scan-enable" \
	  "scan shift through every chain=$(ECO_MAKE) scan-shift" \
	  "no unknown control output after reset=$(ECO_MAKE) xcheck" \
	  "hand-off views and their read-back check=$(ECO_MAKE) handoff" \
	  "supply feed points of the final layout=$(ECO_MAKE) power-sources-check" \
	  "readiness of the unused spare cells=$(ECO_MAKE) spare-check" \
	  "equivalence of the ECO netlist and the patched RTL=$(MAKE) --no-print-directory eco-equivalence" \
	  "li1 of the ECO equal to revision B's=$(MAKE) --no-print-directory eco-li1-check" \
	  "frozen exceptions of the sign-off configuration=$(MAKE) --no-print-directory eco-frozen-check"

# Frozen exceptions
# The changed nets whose mcon contacts moved go into the except list of the
# ECO's sign-off configuration, which make eco-frozen-check holds current.
.PHONY: eco-frozen eco-frozen-check
ECO_FROZEN_ARGS = --nets $(ECO_REPORTS)/eco2_nets.txt --start $(basename $(FINAL_DB)).def \
  --layout $(basename $(ECO_FINAL_DB)).def --config signoff/$(ECO_NAME).toml
eco-frozen: $(ECO_FINAL_DB)
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS)

eco-frozen-check: $(ECO_FINAL_DB)
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --check

# li1 of the ECO
# The sign-off's frozen check takes the mcon contacts of the changed nets as
# li1 changes, so the merged li1 of both GDS files is compared here. The bad
# input adds one li1 square in the notch, which must fail.
.PHONY: eco-li1-check eco-li1-bad-input
eco-li1-check: $(ECO_FINAL_GDS)
	$(PYTHON_EXE) scripts/check_li1.py --start $(FINAL_GDS) --layout $(ECO_FINAL_GDS) 2>&1 | tee $(ECO_REPORTS)/li1_check.txt

eco-li1-bad-input: $(ECO_FINAL_GDS)
	! $(PYTHON_EXE) scripts/check_li1.py --start $(FINAL_GDS) --layout $(ECO_FINAL_GDS) --add 500.0 2000.0 2>&1 \
	  | tee $(ECO_REPORTS)/li1_bad_input.txt

# Equivalence of the ECO's netlist and the patched RTL
# The netlist copy keeps the used spare flip-flops, which the spare list of
# the ECO's hand-off views marks.
ECO_SPARE_LIST := $(ECO_OUT)/handoff/$(DESIGN_NAME)_spares.txt
eco-equivalence: $(ECO_FINAL_GDS) $(ECO_SYNTH_NETLIST)
	$(ECO_MAKE) $(ECO_SPARE_LIST)
	@mkdir -p $(LOGS)
	SPARE_LIST=$(ECO_SPARE_LIST) $(EQUIVALENCE) $(ECO_OUT)/equivalence $(ECO_OUT)/final/$(DESIGN_NAME).v \
	  $(ECO_OUT)/synth/stages $(ECO_RTL_FILES) 2>&1 | tee $(LOGS)/eco_equivalence.log

# Copy the ECO's text views for a commit
.PHONY: eco-handoff-views
eco-handoff-views:
	$(ECO_MAKE) handoff-views

# Picture of the ECO's layout
# The open tools draw the routed DEF off screen with the ECO's spares and
# nets highlighted, once whole and once around the sequencer.
.PHONY: eco-picture
eco-picture: $(ECO_OUT)/final/$(DESIGN_NAME).png

$(ECO_OUT)/final/$(DESIGN_NAME).png: $(ECO_FINAL_DB) flow/eco2_picture.tcl $(ECO_MAP)
	DEF=$(basename $(ECO_FINAL_DB)).def IMAGE=$@ NETS=$(ECO_REPORTS)/eco2_nets.txt \
	  CELLS="$$(python3 -c 'import tomllib; print(" ".join(c["instance"] for c in tomllib.load(open("$(ECO_MAP)", "rb"))["cell"]))')" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/eco2_picture.tcl
	@test -s $@ && test -s $(basename $@)_sequencer.png
