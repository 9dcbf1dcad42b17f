# Layout flow settings for iwf (OpenROAD-flow-scripts)

export DESIGN_NAME = iwf
export DESIGN_NICKNAME = iwf
export PLATFORM = asap7

# Project paths; FLOW_BUILD is the build folder of this run
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

# Synthesis: the netlist comes from the project's own synthesis step
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/iwf.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# the stage scripts drop SDC_FILE after synthesis; the checks read the committed file under this name
export IWF_SDC = $(SDC_FILE)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Cells: RVT first for taps, ties and fill; LVT and SLVT as synthesis chose them
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# The register files ship without a layout, which would stop the GDS merge
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: outline from the floorplan generator, macros, keep-outs and fences from its script
include $(FLOW_BUILD)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/save_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan: swap after the floorplan, stitch after the first global placement. The placer's repair
# buffers scan_en as a tree, which the floorplan check holds to a small fanout per leaf.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_BUILD)/pins.tcl

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
# checks, timing and cell figures of the placed design, and its DEF and netlist
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_placed.tcl
