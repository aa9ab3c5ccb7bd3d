# ECO 1 on the routed database of release 1.1

ECO_NAME := swath_bp_eco1
ECO_OUT := $(BUILD)/$(ECO_NAME)
ECO_PATCH := eco/eco1.patch
ECO_SOURCES := $(ECO_OUT)/src
ECO_DESIGN := $(ECO_OUT)/design.json

.PHONY: eco-sources eco-bench

# Patched copy of the frozen sources
STAMP_FILES_eco_sources := $(ECO_PATCH) scripts/eco_sources.py design.json \
  $(shell find rtl tb model tests -type f 2>/dev/null | sort)

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(STAMPS)/eco_sources.sha
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_SOURCES) --design $@

# Synthesis of the patched sources
# The frozen synthesis script and settings, on the patched copy's RTL files.
ECO_SYNTH_NETLIST := $(ECO_OUT)/synth/$(DESIGN_NAME).v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
STAMP_FILES_eco_synth = $(ECO_DESIGN) $(ECO_RTL_FILES) tools/synth.tcl $(SYNTH_SDC_FILE) $(MACRO_LIBS) $(MACRO_LEFS)
STAMP_VARS_eco_synth = $(STAMP_VARS_synth)
$(STAMPS)/eco_synth.sha: $(ECO_DESIGN) $(MACRO_LIBS) $(MACRO_LEFS)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(LOGS)
	rm -rf $(@D)
	$(SYNTHESIS) $(@D) $(ECO_RTL_FILES) 2>&1 | tee $(LOGS)/eco_synth.log
	cp $(SYNTH_SDC_FILE) $(@D)/$(DESIGN_NAME).sdc
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# Changed cones
# The frozen and patched netlists are compared register by register, and the
# cones of every changed register input come from the patched netlist. The
# scope names the instances of the modules that the patch changes.
ECO_SCOPE := u_ping_sequencer u_ahb_regs
ECO_BASE_DB ?= $(FINAL_DB)
ECO_EDITS := $(ECO_OUT)/eco1_edits.tcl
ECO_REPORTS := $(ECO_OUT)/reports
STAMP_FILES_eco_cones = $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_cones.py $(SYNTH_LIB_FILE) $(MACRO_LIBS)
STAMP_VARS_eco_cones = $(ECO_SCOPE)
$(STAMPS)/eco_cones.sha: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)

$(ECO_EDITS): $(STAMPS)/eco_cones.sha
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_cones.py --frozen $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	  --liberty $(SYNTH_LIB_FILE) $(MACRO_LIBS) --scope $(ECO_SCOPE) --out $@.new --report $(ECO_REPORTS)/eco1_cones.txt
	mv $@.new $@

# ECO stages
# Each reads the database of the one before, starting from the frozen final
# database, and writes its own with the DEF beside it.
ECO_LOGIC_DB := $(ECO_OUT)/10_eco1_logic.odb
ECO_PLACE_DB := $(ECO_OUT)/11_eco1_place.odb
ECO_ROUTE_DB := $(ECO_OUT)/12_eco1_route.odb
ECO_FINAL_DB := $(ECO_OUT)/final/$(DESIGN_NAME).odb
ECO_FINAL_GDS := $(ECO_OUT)/final/$(DESIGN_NAME).gds
ECO_LAYOUT_FILES := flow/settings.mk $(MACRO_LEFS) $(MACRO_LIBS) constraints/func.sdc constraints/shift.sdc
STAMP_FILES_eco_logic = $(ECO_LAYOUT_FILES) $(ECO_BASE_DB) $(ECO_EDITS) flow/eco1_logic.tcl
STAMP_FILES_eco_place = $(ECO_LAYOUT_FILES) $(ECO_LOGIC_DB) $(ECO_EDITS) flow/eco1_place.tcl $(OUT)/reports/scan_order.txt
STAMP_FILES_eco_route = $(ECO_LAYOUT_FILES) $(ECO_PLACE_DB) $(ECO_EDITS) flow/eco1_route.tcl
STAMP_FILES_eco_final = $(ECO_LAYOUT_FILES) $(ECO_ROUTE_DB) flow/finish.tcl
STAMP_FILES_eco_gds = $(ECO_FINAL_DB) flow/gds.py $(CELL_GDS) $(MACRO_LEFS)
$(STAMPS)/eco_logic.sha: $(ECO_BASE_DB) $(ECO_EDITS)
$(STAMPS)/eco_place.sha: $(ECO_LOGIC_DB)
$(STAMPS)/eco_route.sha: $(ECO_PLACE_DB)
$(STAMPS)/eco_final.sha: $(ECO_ROUTE_DB)
$(STAMPS)/eco_gds.sha: $(ECO_FINAL_DB)

.PHONY: eco eco-logic eco-place eco-route
eco: $(ECO_FINAL_GDS)
eco-logic: $(ECO_LOGIC_DB)
eco-place: $(ECO_PLACE_DB)
eco-route: $(ECO_ROUTE_DB)

$(ECO_LOGIC_DB): $(STAMPS)/eco_logic.sha
	$(call layout_stage,flow/eco1_logic.tcl,$@,$(ECO_BASE_DB),ECO_EDITS=$(ECO_EDITS))

$(ECO_PLACE_DB): $(STAMPS)/eco_place.sha
	$(call layout_stage,flow/eco1_place.tcl,$@,$(ECO_LOGIC_DB),ECO_EDITS=$(ECO_EDITS) SCAN_ORDER=$(OUT)/reports/scan_order.txt)

$(ECO_ROUTE_DB): $(STAMPS)/eco_route.sha
	$(call layout_stage,flow/eco1_route.tcl,$@,$(ECO_PLACE_DB),ECO_EDITS=$(ECO_EDITS))

$(ECO_FINAL_DB): $(STAMPS)/eco_final.sha
	@mkdir -p $(@D)
	$(call layout_stage,flow/finish.tcl,$@,$(ECO_ROUTE_DB))

$(ECO_FINAL_GDS): $(STAMPS)/eco_gds.sha
	python3 flow/gds.py --def $(basename $(ECO_FINAL_DB)).def --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --out $@.new 2>&1 | tee $(LOGS)/eco_gds.log
	mv $@.new $@

# Own checks on the ECO's layout
# Each runs the frozen design's target in a make of its own whose build
# folder is the ECO's, with the ECO's final database taken as built.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_FINAL_DB) -o $(ECO_FINAL_GDS) OUT=$(ECO_OUT) \
  MACRO_LEFS='$(MACRO_LEFS)' MACRO_LIBS='$(MACRO_LIBS)' \
  DPL_DB=$(ECO_FINAL_DB) STITCH_DB=$(ECO_FINAL_DB) SCAN_NETLIST=$(ECO_OUT)/final/$(DESIGN_NAME).v
.PHONY: eco-checks eco-signoff
eco-checks: $(ECO_FINAL_GDS) $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/ci_summary.py --keep-going --report $(ECO_REPORTS)/eco_check_steps.txt \
	  "insertion delay and skew at every corner=$(ECO_MAKE) clock-skew" \
	  "floorplan and scan targets=$(ECO_MAKE) floorplan-check" \
	  "scan enable tree=$(ECO_MAKE) scan-enable" \
	  "scan shift through every chain=$(ECO_MAKE) scan-shift" \
	  "no unknown control output after reset=$(ECO_MAKE) xcheck" \
	  "hand-off views and their read-back check=$(ECO_MAKE) handoff" \
	  "supply feed points of the final layout=$(ECO_MAKE) power-sources-check" \
	  "frozen exceptions of the sign-off configuration=$(MAKE) --no-print-directory eco-frozen-check"

# Frozen exceptions
# The added flip-flops and the swept cells go into the except list of the
# ECO's sign-off configuration, which make eco-frozen-check holds current.
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_LOGIC_DB)
	python3 scripts/eco_frozen.py --cells $(ECO_REPORTS)/eco1_cells.txt --config signoff/$(ECO_NAME).toml

eco-frozen-check: $(ECO_LOGIC_DB)
	python3 scripts/eco_frozen.py --cells $(ECO_REPORTS)/eco1_cells.txt --config signoff/$(ECO_NAME).toml --check

# Copy the ECO's text views for a commit
# Release 1.2 hands over the ECO's views. The Liberty files of release 1.1
# stay in views/release_1.1, since the LEF and pin order of both are equal.
.PHONY: eco-handoff-views
eco-handoff-views:
	$(ECO_MAKE) handoff-views

# Picture of the ECO's layout
# The open tools draw the routed DEF off screen, with the ECO's new cells
# highlighted, once whole and once around the new cells.
.PHONY: eco-picture
eco-picture: $(ECO_OUT)/final/$(DESIGN_NAME).png

$(ECO_OUT)/final/$(DESIGN_NAME).png: $(ECO_FINAL_DB) flow/eco1_picture.tcl
	DEF=$(basename $(ECO_FINAL_DB)).def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/eco1_picture.tcl
	@test -s $@ && test -s $(basename $@)_cells.png

# Proof of the sample count on the patched copy
# The bench cannot send 65,536 samples, so the count's upper bits and wrap
# rest on this proof.
.PHONY: eco-proof
eco-proof: $(ECO_DESIGN)
	python3 $(ECO_SOURCES)/tests/formal/samples_sent_proof.py

# Sign-off of the patched sources
eco-bench: $(ECO_DESIGN)
	signoff run signoff/$(ECO_NAME).toml -D build=$(BUILD) --only $(SIGNOFF_ECO_CI_ONLY)
