# Flow settings of swath_bp

export DESIGN_NAME = swath_bp
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd

# Threads per run
# Pinned, so that runs repeat.
export NUM_CORES = 6

# Kit views
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
MACRO_VIEW_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Macro views
# The flow reads run-time copies of the SRAM views from the build folder.
MACRO_CORNER = TT_1p8V_25C
MACRO_ANTENNA_GATE_AREA = 0.06
MACRO_VIEWS = $(foreach name,$(MACRO_NAMES),$(MACRO_VIEW_DIR)/lib/$(name)_$(MACRO_CORNER).lib $(MACRO_VIEW_DIR)/lef/$(name).lef)
export MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(OUT)/platform/$(name).lib)
export MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(OUT)/platform/$(name).lef)

# Corners
# The macros have a typical view only, which every corner reads.
SLOW_CORNER = ss_100C_1v60
TYPICAL_CORNER = tt_025C_1v80
FAST_CORNER = ff_n40C_1v95
export LIB_SLOW = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(SLOW_CORNER).lib $(MACRO_LIBS)
export LIB_TYPICAL = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(TYPICAL_CORNER).lib $(MACRO_LIBS)
export LIB_FAST = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(FAST_CORNER).lib $(MACRO_LIBS)

# Cells kept out
# Probe and low-power cells as on the platform, and flip-flops with an
# enable pin, whose scan twins are slower than a mux in front of sdfxtp.
# Scan flip-flops come only from scan replacement.
export DONT_USE_CELLS = \
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
  sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# Synthesis
export SYNTH_LIB_FILE = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(SLOW_CORNER).lib
export SYNTH_SDC_FILE = constraints/func.sdc
export SIGNOFF_SDC_DIR = /opt/signoff

# Layout
# The layout stages read the functional SDC with scan_en free, so that shift
# paths get hold repair at the functional clocks.
FLOW_FREE_SCAN_EN = 1

# Equivalence
export EQUIVALENCE_BUDGET_S = 900
