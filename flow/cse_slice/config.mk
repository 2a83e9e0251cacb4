# cse_slice: one scan slice, hardened once and placed four times in cse_top.
# PROJECT and LEVEL_BUILD come from the project's Makefile.

export PLATFORM = asap7
export DESIGN_NAME = cse_slice
export DESIGN_NICKNAME = cse_slice
export SDC_FILE = $(PROJECT)/constraints/cse_slice/func.sdc
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/synth.v

# Libraries: every Vt, slow and fast corners, staging banks with both
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: outline, macros and pins from scripts/floorplan.py
include $(LEVEL_BUILD)/floorplan/outline.mk
export FOOTPRINT_TCL = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 2.16 1.08
export TAPCELL_TCL = $(PROJECT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/pdn_slice.tcl

# Scan: sixteen chains from the west edge to the east edge
export POST_FLOORPLAN_TCL = $(PROJECT)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/placed_hooks.tcl
export SCAN_CLOCKS = clk
export SCAN_END_LATCH = 1
export SCAN_PORTS = 0 15

# Signals up to M6, where the supply pins are too
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export POST_RESIZE_TCL = $(PROJECT)/flow/place_repair.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
