# Hand-off views of swath_bp

# Views and their source
# Every view comes from one routed database, HANDOFF_DB, with the DEF beside
# it and the merged GDS. Both default to the final layout, and can point at a
# copy of it, which is then only read. HANDOFF_PLACED=1 lets a placed database
# through for trials of the scripts, and its views say so in their first line.
HANDOFF := $(OUT)/handoff
HANDOFF_WORK := $(OUT)/handoff_work
HANDOFF_DB ?= $(FINAL_DB)
HANDOFF_DEF = $(basename $(HANDOFF_DB)).def
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_CORNERS := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
HANDOFF_TEXT := $(HANDOFF)/$(DESIGN_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib) \
  $(HANDOFF)/$(DESIGN_NAME)_pins.txt $(HANDOFF)/$(DESIGN_NAME)_spares.txt
HANDOFF_VIEWS := $(HANDOFF_TEXT) $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF)/$(DESIGN_NAME).sdc $(HANDOFF)/$(DESIGN_NAME).gds
PYTHON_EXE ?= python3
.PHONY: handoff handoff-check handoff-views handoff-top

# Libraries and extraction rules of each corner
HANDOFF_LIBS_$(SLOW_CORNER) = $(LIB_SLOW)
HANDOFF_LIBS_$(TYPICAL_CORNER) = $(LIB_TYPICAL)
HANDOFF_LIBS_$(FAST_CORNER) = $(LIB_FAST)
HANDOFF_RULES_$(SLOW_CORNER) := max
HANDOFF_RULES_$(TYPICAL_CORNER) := nom
HANDOFF_RULES_$(FAST_CORNER) := min

# Stamps of the views' inputs
STAMP_FILES_handoff_abstract := flow/settings.mk $(HANDOFF_DB) flow/handoff_abstract.tcl $(MACRO_LEFS)
STAMP_FILES_handoff_lef := $(HANDOFF_WORK)/abstract.lef $(HANDOFF_DEF) flow/handoff_lef.py $(SC_LEF) $(MACRO_LEFS)
STAMP_FILES_handoff_pins := $(HANDOFF_DEF) scripts/pin_order.py
STAMP_FILES_handoff_spares = $(HANDOFF_DEF) scripts/spare_list.py scripts/check_spares.py $(SPARE_USED)
STAMP_FILES_handoff_sdc := constraints/block.sdc
STAMP_FILES_handoff_gds := $(HANDOFF_GDS) flow/handoff_gds.py
$(foreach corner,$(HANDOFF_CORNERS),$(eval STAMP_FILES_handoff_$(corner) := flow/settings.mk $(HANDOFF_DB) flow/handoff_timing.tcl \
  constraints/func.sdc $(HANDOFF_LIBS_$(corner)) $(MACRO_LEFS) \
  $(RC_RULES_DIR)/rules.openrcx.sky130A.$(HANDOFF_RULES_$(corner)).calibre))
$(STAMPS)/handoff_abstract.sha: $(HANDOFF_DB) $(MACRO_LEFS)
$(STAMPS)/handoff_lef.sha: $(HANDOFF_WORK)/abstract.lef $(MACRO_LEFS)
$(STAMPS)/handoff_pins.sha: $(HANDOFF_DB)
$(STAMPS)/handoff_spares.sha: $(HANDOFF_DB)
$(STAMPS)/handoff_gds.sha: $(HANDOFF_GDS)
$(foreach corner,$(HANDOFF_CORNERS),$(STAMPS)/handoff_$(corner).sha): $(HANDOFF_DB) $(MACRO_LIBS) $(MACRO_LEFS)

# Abstract and netlist
$(HANDOFF_WORK)/abstract.lef $(HANDOFF)/$(DESIGN_NAME).v &: $(STAMPS)/handoff_abstract.sha
	@mkdir -p $(LOGS) $(HANDOFF) $(HANDOFF_WORK)
	IN_DB=$(HANDOFF_DB) OUT_ABSTRACT=$(HANDOFF_WORK)/abstract.lef OUT_NETLIST=$(HANDOFF)/$(DESIGN_NAME).v \
	  $(LAYOUT) flow/handoff_abstract.tcl 2>&1 | tee $(LOGS)/handoff_abstract.log
	@test -s $(HANDOFF_WORK)/abstract.lef && test -s $(HANDOFF)/$(DESIGN_NAME).v

# LEF with the L outline and antenna areas
$(HANDOFF)/$(DESIGN_NAME).lef: $(STAMPS)/handoff_lef.sha
	python3 flow/handoff_lef.py --abstract $(HANDOFF_WORK)/abstract.lef --def $(HANDOFF_DEF) \
	  --lef $(SC_LEF) $(MACRO_LEFS) --out $@.new 2>&1 | tee $(LOGS)/handoff_lef.log
	mv $@.new $@

# Liberty and SPEF of each corner
# Each corner is a session of its own with only that corner's libraries.
$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(STAMPS)/handoff_%.sha
	@mkdir -p $(LOGS) $(HANDOFF) $(HANDOFF_WORK)
	CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(HANDOFF_RULES_$*).calibre \
	  IN_DB=$(HANDOFF_DB) SDC_FILE=constraints/func.sdc WORK_DIR=$(HANDOFF_WORK) \
	  OUT_LIB=$@ OUT_SPEF=$(HANDOFF)/$(DESIGN_NAME)_$*.spef $(if $(HANDOFF_PLACED),HANDOFF_PLACED=1) \
	  $(LAYOUT) flow/handoff_timing.tcl 2>&1 | tee $(LOGS)/handoff_$*.log
	@test -s $@

# Pin order
$(HANDOFF)/$(DESIGN_NAME)_pins.txt: $(STAMPS)/handoff_pins.sha
	@mkdir -p $(HANDOFF)
	python3 scripts/pin_order.py $(HANDOFF_DEF) $@.new
	mv $@.new $@

# Spare cells, where a metal-only ECO starts
# After an ECO, SPARE_USED names its cell map, and the list marks the spares
# that the ECO used.
SPARE_USED ?=
$(HANDOFF)/$(DESIGN_NAME)_spares.txt: $(STAMPS)/handoff_spares.sha
	@mkdir -p $(HANDOFF)
	python3 scripts/spare_list.py --def $(HANDOFF_DEF) $(if $(SPARE_USED),--used $(SPARE_USED)) --out $@.new
	mv $@.new $@

# Block constraints for the top
$(HANDOFF)/$(DESIGN_NAME).sdc: $(STAMPS)/handoff_sdc.sha
	@mkdir -p $(HANDOFF)
	cp constraints/block.sdc $@

# Crossing and reset ends of each SDC
# The timer lists every end of an HCLK crossing, a reset and a scan port on
# the final layout under the functional constraints, under the block SDC and
# under release 3.0's block SDC, which the check must see differ.
HANDOFF_SDC_PATHS := $(HANDOFF_WORK)/sdc_paths
HANDOFF_SDC_func := constraints/func.sdc
HANDOFF_SDC_block := constraints/block.sdc
HANDOFF_SDC_release_3_0 := tests/cases/block_sdc/release_3_0.sdc
HANDOFF_SDC_TABLES := $(foreach name,func block release_3_0,$(HANDOFF_SDC_PATHS)/$(name).tsv)
$(foreach name,func block release_3_0,$(eval STAMP_FILES_handoff_paths_$(name) := flow/settings.mk $(HANDOFF_DB) \
  flow/block_sdc_paths.tcl $(HANDOFF_SDC_$(name)) $(LIB_SLOW) $(MACRO_LEFS)))
$(foreach name,func block release_3_0,$(STAMPS)/handoff_paths_$(name).sha): $(HANDOFF_DB) $(MACRO_LIBS) $(MACRO_LEFS)

$(HANDOFF_SDC_PATHS)/%.tsv: $(STAMPS)/handoff_paths_%.sha
	@mkdir -p $(LOGS) $(HANDOFF_SDC_PATHS)
	CORNER_LIBS="$(LIB_SLOW)" IN_DB=$(HANDOFF_DB) SDC_FILE=$(HANDOFF_SDC_$*) OUT_TABLE=$@.new \
	  $(LAYOUT) flow/block_sdc_paths.tcl 2>&1 | tee $(LOGS)/handoff_paths_$*.log
	mv $@.new $@

# GDS with the pins on the drawing datatype
$(HANDOFF)/$(DESIGN_NAME).gds: $(STAMPS)/handoff_gds.sha
	@mkdir -p $(LOGS) $(HANDOFF)
	$(PYTHON_EXE) flow/handoff_gds.py --gds $(HANDOFF_GDS) --top $(DESIGN_NAME) --out $@.new 2>&1 \
	  | tee $(LOGS)/handoff_gds.log
	mv $@.new $@

# Every view, read back
# The check also damages one view at a time and fails unless each damaged
# copy fails.
CHECK_HANDOFF = $(PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF) --def $(HANDOFF_DEF) \
  --design $(DESIGN_NAME) --corners $(HANDOFF_CORNERS) $(if $(HANDOFF_PLACED),--placed) --self-test \
  --sdc-paths $(HANDOFF_SDC_PATHS) --sdc-paths-old $(HANDOFF_SDC_PATHS)/release_3_0.tsv

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SDC_TABLES) handoff-top
	@mkdir -p $(OUT)/reports
	$(CHECK_HANDOFF) 2>&1 | tee $(OUT)/reports/handoff_check.txt

handoff-check: $(HANDOFF_SDC_TABLES)
	@mkdir -p $(OUT)/reports
	$(CHECK_HANDOFF) 2>&1 | tee $(OUT)/reports/handoff_check.txt

# Copy the text views for a commit
handoff-views: $(HANDOFF_TEXT)
	@mkdir -p views
	cp $(HANDOFF_TEXT) views/

# Views test top
# A small top places the abstract, routes to every block pin, meets the
# supply straps with a ring and times the three Liberty views against the
# block's own timing on its extracted wires. Each stage saves its database
# and reruns only when its stamp changes. The test runs on 4 threads.
HANDOFF_TOP := $(OUT)/handoff_top
HANDOFF_TOP_CASE := tests/cases/top_views
HANDOFF_TOP_THREADS := 4
HANDOFF_TOP_ENV = THREADS=$(HANDOFF_TOP_THREADS) CASE_DIR=$(HANDOFF_TOP_CASE) BLOCK_LEF=$(HANDOFF)/$(DESIGN_NAME).lef
$(HANDOFF_TOP)/%: private NUM_CORES = $(HANDOFF_TOP_THREADS)

STAMP_FILES_handoff_top_floorplan := $(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF_TOP_CASE)/floorplan.tcl \
  $(HANDOFF_TOP_CASE)/top_views.v
STAMP_FILES_handoff_top_power := $(HANDOFF_TOP)/1_floorplan.odb $(HANDOFF_TOP_CASE)/power.tcl
STAMP_FILES_handoff_top_place := $(HANDOFF_TOP)/2_power.odb $(HANDOFF_TOP_CASE)/place.tcl
STAMP_FILES_handoff_top_route := $(HANDOFF_TOP)/3_place.odb $(HANDOFF_TOP_CASE)/route.tcl
STAMP_FILES_handoff_top_checks := $(HANDOFF_TOP)/4_route.odb $(HANDOFF_TOP_CASE)/check_routes.tcl
$(foreach corner,$(HANDOFF_CORNERS),$(eval STAMP_FILES_handoff_top_$(corner) := $(HANDOFF_TOP)/4_route.odb \
  $(HANDOFF)/$(DESIGN_NAME)_$(corner).lib $(HANDOFF_LIBS_$(corner)) $(HANDOFF_TOP_CASE)/timing.tcl \
  $(HANDOFF_TOP_CASE)/interfaces.tcl $(HANDOFF_TOP_CASE)/top_views.sdc \
  $(RC_RULES_DIR)/rules.openrcx.sky130A.$(HANDOFF_RULES_$(corner)).calibre))
$(foreach corner,$(HANDOFF_CORNERS),$(eval STAMP_FILES_handoff_top_block_$(corner) := $(HANDOFF_TOP)/top_$(corner).txt \
  $(HANDOFF_DB) $(HANDOFF)/$(DESIGN_NAME)_$(corner).spef $(HANDOFF_LIBS_$(corner)) $(MACRO_LEFS) constraints/func.sdc \
  $(HANDOFF_TOP_CASE)/block_timing.tcl $(HANDOFF_TOP_CASE)/interfaces.tcl))
$(STAMPS)/handoff_top_floorplan.sha: $(HANDOFF)/$(DESIGN_NAME).lef
$(STAMPS)/handoff_top_power.sha: $(HANDOFF_TOP)/1_floorplan.odb
$(STAMPS)/handoff_top_place.sha: $(HANDOFF_TOP)/2_power.odb
$(STAMPS)/handoff_top_route.sha: $(HANDOFF_TOP)/3_place.odb
$(STAMPS)/handoff_top_checks.sha: $(HANDOFF_TOP)/4_route.odb
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(STAMPS)/handoff_top_$(corner).sha: $(HANDOFF_TOP)/4_route.odb \
  $(HANDOFF)/$(DESIGN_NAME)_$(corner).lib))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(STAMPS)/handoff_top_block_$(corner).sha: $(HANDOFF_TOP)/top_$(corner).txt \
  $(HANDOFF_DB) $(HANDOFF)/$(DESIGN_NAME)_$(corner).lib $(MACRO_LEFS)))

# Floorplan, ring, placement and routes of the top
define handoff_top_stage
	@mkdir -p $(LOGS) $(HANDOFF_TOP)
	@echo "handoff-top: $(notdir $(2)) from $(notdir $(1))"
	$(HANDOFF_TOP_ENV) IN_DB=$(3) OUT_DB=$(2) $(LAYOUT) $(1) 2>&1 | tee $(LOGS)/handoff_top_$(notdir $(basename $(2))).log
	@test -s $(2)
endef

$(HANDOFF_TOP)/1_floorplan.odb: $(STAMPS)/handoff_top_floorplan.sha
	$(call handoff_top_stage,$(HANDOFF_TOP_CASE)/floorplan.tcl,$@,)

$(HANDOFF_TOP)/2_power.odb: $(STAMPS)/handoff_top_power.sha
	$(call handoff_top_stage,$(HANDOFF_TOP_CASE)/power.tcl,$@,$(HANDOFF_TOP)/1_floorplan.odb)

$(HANDOFF_TOP)/3_place.odb: $(STAMPS)/handoff_top_place.sha
	$(call handoff_top_stage,$(HANDOFF_TOP_CASE)/place.tcl,$@,$(HANDOFF_TOP)/2_power.odb)

$(HANDOFF_TOP)/4_route.odb: $(STAMPS)/handoff_top_route.sha
	$(call handoff_top_stage,$(HANDOFF_TOP_CASE)/route.tcl,$@,$(HANDOFF_TOP)/3_place.odb)

# Router markers, reached pins and opens
$(HANDOFF_TOP)/route_checks.txt: $(STAMPS)/handoff_top_checks.sha
	@echo "handoff-top: routing checks"
	$(HANDOFF_TOP_ENV) IN_DB=$(HANDOFF_TOP)/4_route.odb REPORT=$@.new $(LAYOUT) $(HANDOFF_TOP_CASE)/check_routes.tcl 2>&1 \
	  | tee $(LOGS)/handoff_top_checks.log
	mv $@.new $@

# Timing of the top and of the block at each corner
# Each corner is a session of its own with only that corner's libraries,
# and the block's session takes the top's loads on its ports.
$(HANDOFF_TOP)/top_%.txt: $(STAMPS)/handoff_top_%.sha
	@echo "handoff-top: timing of the top at $*"
	$(HANDOFF_TOP_ENV) CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" BLOCK_LIB=$(HANDOFF)/$(DESIGN_NAME)_$*.lib \
	  RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(HANDOFF_RULES_$*).calibre IN_DB=$(HANDOFF_TOP)/4_route.odb \
	  RESULTS=$@.new $(LAYOUT) $(HANDOFF_TOP_CASE)/timing.tcl 2>&1 | tee $(LOGS)/handoff_top_$*.log
	mv $@.new $@

$(HANDOFF_TOP)/block_%.txt: $(STAMPS)/handoff_top_block_%.sha
	@echo "handoff-top: own timing of the block at $*"
	$(HANDOFF_TOP_ENV) CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" BLOCK_DB=$(HANDOFF_DB) \
	  BLOCK_SPEF=$(HANDOFF)/$(DESIGN_NAME)_$*.spef SDC_FILE=constraints/func.sdc TOP_RESULTS=$(HANDOFF_TOP)/top_$*.txt \
	  RESULTS=$@.new $(LAYOUT) $(HANDOFF_TOP_CASE)/block_timing.tcl 2>&1 | tee $(LOGS)/handoff_top_block_$*.log
	mv $@.new $@

# Every check of the top
handoff-top: $(HANDOFF_TOP)/route_checks.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/top_$(corner).txt \
  $(HANDOFF_TOP)/block_$(corner).txt)
	@mkdir -p $(OUT)/reports
	@echo "handoff-top: comparing the timing"
	python3 $(HANDOFF_TOP_CASE)/compare_timing.py --work $(HANDOFF_TOP) --corners $(HANDOFF_CORNERS) \
	  --report $(OUT)/reports/handoff_top_timing.txt
	@cat $(HANDOFF_TOP)/route_checks.txt
