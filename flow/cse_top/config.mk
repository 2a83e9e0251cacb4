# cse_top: the four slices from their abstract, the column's memories and the
# top's own logic. PROJECT and LEVEL_BUILD come from the project's Makefile.

export PLATFORM = asap7
export DESIGN_NAME = cse_top
export DESIGN_NICKNAME = cse_top
export SDC_FILE = $(PROJECT)/constraints/cse_top/func.sdc
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/synth.v

# Libraries: every Vt, slow and fast corners; the memories, and the slice's
# abstract with its view for each corner
SLICE_VIEWS = $(PROJECT)/build/cse_slice/abstract
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(SLICE_VIEWS)/cse_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/cse_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/cse_slice_fast.lib
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/top_rc.tcl

# Floorplan: outline, macros and pins from scripts/floorplan.py
include $(LEVEL_BUILD)/floorplan/outline.mk
export FOOTPRINT_TCL = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 2.16 1.08
export TAPCELL_TCL = $(PROJECT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/pdn_top.tcl

# Scan: the register-port flops, then the core's, in the top's own chains
export POST_FLOORPLAN_TCL = $(PROJECT)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/scripts/scan_stitch.tcl
export SCAN_CLOCKS = reg_clk clk
export SCAN_END_LATCH = 0
export SCAN_PORTS = 16 23

# Signals up to M7, the only layer over the slices; M8 and M9 carry supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export POST_RESIZE_TCL = $(PROJECT)/flow/place_repair.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
