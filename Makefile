# Limequat-CSE: synthesis and layout of cse_slice and cse_top.
#
# Each stage keeps a key of the contents of its inputs and settings, and runs
# again only when that key changes. All results are under build/.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS := 8
PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

include tools/tools.mk

# Libraries of the slow, fast and typical corners: RVT first, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
fast_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz
typical_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib
SLOW_LIBS := $(foreach vt,$(VTS),$(call slow_libs,$(vt))) $(MACRO_LIBS)
FAST_LIBS := $(foreach vt,$(VTS),$(call fast_libs,$(vt))) $(MACRO_LIBS)
TYPICAL_LIBS := $(foreach vt,$(VTS),$(call typical_libs,$(vt))) $(MACRO_LIBS)
SYNTH_LIB_FILES := $(SLOW_LIBS)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SYNTH_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)

# Cells kept out of the netlist: the platform's, DFFHQx4 (no scan twin),
# flops other than RVT, and the scan flops that the swap puts in later
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL
SYNTH_DONT_USE := $(DONT_USE)

rtl_of = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL ?= $(call rtl_of,designs/cse_slice.json)
TOP_RTL ?= $(call rtl_of,design.json)

# Outlines frozen at RTL freeze, derived in the plan ("Sizes and margins")
SLICE_DIE := 92.016 209.520
TOP_DIE := 489.240 244.620

SLICE := $(BUILD)/cse_slice
TOP := $(BUILD)/cse_top
SLICE_RESULTS := $(SLICE)/orfs/results/asap7/cse_slice/base
TOP_RESULTS := $(TOP)/orfs/results/asap7/cse_top/base

# A stage's key: the hashes of its input files and its settings. The file
# changes, and so does its date, only when they do.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| $(PROJECT)/| |'; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stage inputs changed: $(patsubst $(BUILD)/%,%,$@)"; fi
endef

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/orfs PROJECT=$(PROJECT) LEVEL_BUILD=$(BUILD)/$(1) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOLS)

SCAN_SCRIPTS := scripts/scan_swap.tcl scripts/scan_stitch.tcl scripts/scan_util.tcl
SLICE_HOOKS := flow/tapcell.tcl flow/pdn_slice.tcl flow/place_repair.tcl flow/port_registers.tcl flow/placed_hooks.tcl $(SCAN_SCRIPTS)
TOP_HOOKS := flow/tapcell.tcl flow/pdn_top.tcl flow/top_rc.tcl flow/place_repair.tcl $(SCAN_SCRIPTS)
FORCE:
.PHONY: FORCE

.PHONY: all ci-flow slice slice-synth slice-floorplan slice-place slice-abstract slice-early \
  top top-synth top-floorplan top-place top-early check-floorplan clean
all: ci-flow
ci-flow: check-tools slice-early top-early check-floorplan slice-routed-check top-routed-check
slice: slice-abstract
top: top-place

# cse_slice ------------------------------------------------------------------

slice-synth: $(SLICE)/synth/synth.v
$(SLICE)/synth/inputs.key: FORCE
	$(call stamp,$(SLICE_RTL) constraints/cse_slice/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_LIB_FILES) '$(SYNTH_DONT_USE)' $(THREADS))
$(SLICE)/synth/synth.v: $(SLICE)/synth/inputs.key
	$(call synthesize,cse_slice,$@,$(SLICE)/synth,constraints/cse_slice/func.sdc,$(SLICE_RTL),,rst_n)

slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
$(SLICE)/floorplan/plan.key: $(SLICE)/synth/synth.v FORCE
	$(call stamp,$< scripts/floorplan.py $(CELL_LEFS) $(MACRO_LEFS),'$(SLICE_DIE)')
$(SLICE)/floorplan/plan.done: $(SLICE)/floorplan/plan.key
	$(PYTHON) scripts/floorplan.py --level cse_slice --netlist $(SLICE)/synth/synth.v --die $(SLICE_DIE) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(SLICE)/floorplan > $(SLICE)/floorplan/floorplan.log
	touch $@
$(SLICE)/floorplan/inputs.key: $(SLICE)/floorplan/plan.done FORCE
	$(call stamp,$(SLICE)/synth/synth.v $(addprefix $(SLICE)/floorplan/,outline.mk floorplan.tcl) $(SLICE_HOOKS) flow/cse_slice/config.mk constraints/cse_slice/func.sdc tools/tools.mk,'$(DONT_USE)')
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE)/floorplan/inputs.key
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/synth/synth.v $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/cse_slice/func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call orfs,cse_slice) do-1_synth do-floorplan

slice-place: $(SLICE)/place/placed.def
$(SLICE)/place/inputs.key: $(SLICE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$< $(SLICE_HOOKS) flow/cse_slice/config.mk tools/tools.mk,'$(DONT_USE)')
$(SLICE_RESULTS)/3_place.odb: $(SLICE)/place/inputs.key
	$(call orfs,cse_slice) do-place
$(SLICE)/place/placed.def: $(SLICE_RESULTS)/3_place.odb
	env LEVEL=cse_slice ODB=$< DEF=$@ REPORTS=$(SLICE)/place \
	  LIB_FILES='$(SLOW_LIBS)' \
	  SDC=constraints/cse_slice/func.sdc $(PNR_SHELL) -no_init -threads $(THREADS) -exit scripts/placed_report.tcl \
	  > $(SLICE)/place/report.log 2>&1 || { tail -20 $(SLICE)/place/report.log; exit 1; }

# The slice's views for the top, each corner in a session of its own, from
# the functional constraints without their driving cells
SLICE_VIEWS := $(SLICE)/abstract/cse_slice.lef $(foreach corner,slow typical fast,$(SLICE)/abstract/cse_slice_$(corner).lib)
slice-abstract: $(SLICE_VIEWS)
$(SLICE)/abstract/inputs.key: $(SLICE_RESULTS)/3_place.odb FORCE
	$(call stamp,$< flow/abstract.tcl constraints/cse_slice/func.sdc tools/tools.mk,)
$(SLICE_VIEWS) &: $(SLICE)/abstract/inputs.key
	grep -v '^set_driving_cell' constraints/cse_slice/func.sdc > $(SLICE)/abstract/views.sdc
	for corner in slow typical fast; do \
	  env ODB=$(SLICE_RESULTS)/3_place.odb SDC=$(SLICE)/abstract/views.sdc CORNER=$$corner OUT=$(SLICE)/abstract \
	    LIB_FILES="$$(case $$corner in slow) echo '$(SLOW_LIBS)';; typical) echo '$(TYPICAL_LIBS)';; fast) echo '$(FAST_LIBS)';; esac)" \
	    $(PNR_SHELL) -no_init -threads $(THREADS) -exit flow/abstract.tcl > $(SLICE)/abstract/$$corner.log 2>&1 \
	    || { tail -20 $(SLICE)/abstract/$$corner.log; exit 1; }; \
	done

slice-early: $(SLICE)/place/placed.def
	signoff run signoff/cse_slice.toml --early $<

# cse_top --------------------------------------------------------------------

top-synth: $(TOP)/synth/synth.v
$(TOP)/synth/inputs.key: FORCE
	$(call stamp,$(TOP_RTL) constraints/cse_top/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_LIB_FILES) '$(SYNTH_DONT_USE)' $(THREADS))
$(TOP)/synth/synth.v: $(TOP)/synth/inputs.key
	$(call synthesize,cse_top,$@,$(TOP)/synth,constraints/cse_top/func.sdc,$(TOP_RTL),cse_slice,rst_n reg_rst_n trst_n)

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP)/floorplan/plan.key: $(TOP)/synth/synth.v $(SLICE_VIEWS) FORCE
	$(call stamp,$< $(SLICE)/abstract/cse_slice.lef scripts/floorplan.py $(CELL_LEFS) $(MACRO_LEFS),'$(TOP_DIE)')
$(TOP)/floorplan/plan.done: $(TOP)/floorplan/plan.key
	$(PYTHON) scripts/floorplan.py --level cse_top --netlist $(TOP)/synth/synth.v --die $(TOP_DIE) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(SLICE)/abstract/cse_slice.lef --out $(TOP)/floorplan > $(TOP)/floorplan/floorplan.log
	touch $@
$(TOP)/floorplan/inputs.key: $(TOP)/floorplan/plan.done FORCE
	$(call stamp,$(TOP)/synth/synth.v $(SLICE_VIEWS) $(addprefix $(TOP)/floorplan/,outline.mk floorplan.tcl) $(TOP_HOOKS) flow/cse_top/config.mk constraints/cse_top/func.sdc tools/tools.mk,'$(DONT_USE)')
$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/floorplan/inputs.key
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/cse_top/func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,cse_top) do-1_synth do-floorplan

top-place: $(TOP)/place/placed.def $(TOP)/place/placed.png
$(TOP)/place/inputs.key: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$< $(TOP_HOOKS) flow/cse_top/config.mk tools/tools.mk,'$(DONT_USE)')
$(TOP_RESULTS)/3_place.odb: $(TOP)/place/inputs.key
	$(call orfs,cse_top) do-place
$(TOP)/place/placed.def: $(TOP_RESULTS)/3_place.odb
	env LEVEL=cse_top ODB=$< DEF=$@ REPORTS=$(TOP)/place \
	  LIB_FILES='$(SLOW_LIBS) $(SLICE)/abstract/cse_slice_slow.lib' \
	  SDC=constraints/cse_top/func.sdc $(PNR_SHELL) -no_init -threads $(THREADS) -exit scripts/placed_report.tcl \
	  > $(TOP)/place/report.log 2>&1 || { tail -20 $(TOP)/place/report.log; exit 1; }
$(TOP)/place/placed.png: $(TOP)/place/placed.def
	env QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ LEF_FILES='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) $(SLICE)/abstract/cse_slice.lef' \
	  openroad -no_init -no_splash -exit scripts/save_image.tcl > $(TOP)/place/image.log 2>&1 \
	  || { tail -20 $(TOP)/place/image.log; exit 1; }

top-early: $(TOP)/place/placed.def
	signoff run signoff/cse_top.toml -D slice_views=build/cse_slice/abstract --early $<

# Layout after placement ------------------------------------------------------
# Clock tree, global and detailed routing with fill cells, an ECO round on the
# routed database, the final database and the GDS. These stages run in a work
# area of their own (LEVEL/layout), which starts from a copy of the placed
# database, so that placement can run again beside them. Each stage keeps its
# database there and runs again when what it reads changes.

SLICE_LAYOUT := $(SLICE)/layout/results/asap7/cse_slice/base
TOP_LAYOUT := $(TOP)/layout/results/asap7/cse_top/base

orfs_layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/$(1)/layout.mk \
  WORK_HOME=$(BUILD)/$(1)/layout PROJECT=$(PROJECT) LEVEL_BUILD=$(BUILD)/$(1) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOLS)

LAYOUT_HOOKS := flow/cts_pre.tcl flow/cts_post.tcl flow/port_buffers.tcl

# The ECO rounds on a routed level, two in sessions of their own, the second
# on the first one's routing and extraction:
# $(call eco_round,LEVEL,RESULTS,SLOW LIBS,FAST LIBS,WIRE VALUES,HOLD MARGIN), each
# session $(call eco_session,LEVEL,IN,OUT,REPORTS,SLOW LIBS,FAST LIBS,WIRE VALUES,HOLD MARGIN,ENV).
# A round runs ahead of metal fill, which made the final extraction read
# about 10 ps worse at SS than the round's own (run S2), hence its setup
# margin. One round left the slice 11 ps short on its own extraction after
# 2,309 hold buffers (run S6), hence the second.
ECO_SETUP_MARGIN := 15
# Setup passes on the routed wires at the end of a round, while setup misses
ECO_SETUP_PASSES := 3
define eco_session
	mkdir -p $(4)
	rm -f $(4)/eco_drc.rpt
	env ODB=$(2) OUT=$(3) SDC=$(RESULTS_OF_$(1))/5_1_grt.sdc MODE_SDCS=constraints/$(1)/bist.sdc \
	  SLOW_LIB_FILES='$(5)' FAST_LIB_FILES='$(6)' WIRE_VALUES=$(7) DONT_USE='$(DONT_USE)' \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) REPORTS=$(4) \
	  HOLD_SLACK_MARGIN=$(8) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) $(9) \
	  $(PNR_SHELL) -no_init -threads $(THREADS) -exit flow/eco.tcl > $(4)/eco.log 2>&1 \
	  || { tail -20 $(4)/eco.log; exit 1; }
endef
define eco_round
	$(call eco_session,$(1),$(2)/5_3_fillcell.odb,$(2)/5_eco1.odb,$(BUILD)/$(1)/eco/round1,$(3),$(4),$(5),$(6))
	$(call eco_session,$(1),$(2)/5_eco1.odb,$(2)/5_route.odb,$(BUILD)/$(1)/eco,$(3),$(4),$(5),$(6))
endef
RESULTS_OF_cse_slice = $(SLICE_LAYOUT)
RESULTS_OF_cse_top = $(TOP_LAYOUT)

# Routed timing of a level at each corner, in a session of its own:
# $(call routed_report,LEVEL,ODB,SDC,SPEF,SLOW LIBS,FAST LIBS)
define routed_report
	mkdir -p $(BUILD)/$(1)/routed
	for corner in slow fast; do \
	  env LEVEL=$(1) ODB=$(2) SDC=$(3) SPEF=$(4) CORNER=$$corner REPORTS=$(BUILD)/$(1)/routed \
	    LIB_FILES="$$(if [ $$corner = slow ]; then echo '$(5)'; else echo '$(6)'; fi)" \
	    $(PNR_SHELL) -no_init -threads $(THREADS) -exit scripts/routed_report.tcl > $(BUILD)/$(1)/routed/$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/routed/$$corner.log; exit 1; }; \
	done
endef

# The final database as DEF, GDS and netlist, with a picture: $(call final_files,LEVEL,RESULTS,LEFS)
define final_files
	mkdir -p $(BUILD)/$(1)/final
	cp $(2)/6_final.def $(BUILD)/$(1)/final/final.def
	cp $(2)/6_final.gds $(BUILD)/$(1)/final/final.gds
	cp $(2)/6_final.v $(BUILD)/$(1)/final/final.v
	env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/final/final.def PNG=$(BUILD)/$(1)/final/final.png \
	  LEF_FILES='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(3)' \
	  openroad -no_init -no_splash -exit scripts/save_image.tcl > $(BUILD)/$(1)/final/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final/image.log; exit 1; }
endef

.PHONY: slice-layout-start slice-cts slice-grt slice-route slice-eco slice-final slice-views signoff-slice \
  top-layout-start top-cts top-grt top-route top-eco top-final signoff-top slice-routed-check top-routed-check

# cse_slice
slice-layout-start: $(SLICE_LAYOUT)/3_place.odb
$(SLICE_LAYOUT)/3_place.odb: $(SLICE_RESULTS)/3_place.odb
	mkdir -p $(SLICE_LAYOUT)
	cp $(SLICE_RESULTS)/3_place.sdc $(SLICE_LAYOUT)/3_place.sdc
	cp $< $@

slice-cts: $(SLICE_LAYOUT)/4_cts.odb
$(SLICE)/cts/inputs.key: $(SLICE_LAYOUT)/3_place.odb FORCE
	$(call stamp,$(SLICE_LAYOUT)/3_place.odb $(LAYOUT_HOOKS) flow/cse_slice/layout.mk flow/cse_slice/config.mk constraints/cse_slice/func.sdc,)
$(SLICE_LAYOUT)/4_cts.odb: $(SLICE)/cts/inputs.key
	$(call orfs_layout,cse_slice) do-cts

slice-grt: $(SLICE_LAYOUT)/5_1_grt.odb
$(SLICE_LAYOUT)/5_1_grt.odb: $(SLICE_LAYOUT)/4_cts.odb
	$(call orfs_layout,cse_slice) do-5_1_grt

slice-route: $(SLICE_LAYOUT)/5_3_fillcell.odb
$(SLICE_LAYOUT)/5_3_fillcell.odb: $(SLICE_LAYOUT)/5_1_grt.odb
	$(call orfs_layout,cse_slice) do-5_2_route do-5_3_fillcell

slice-eco: $(SLICE_LAYOUT)/5_route.odb
SLICE_ECO_HOLD_MARGIN := 5
$(SLICE)/eco/inputs.key: FORCE
	$(call stamp,flow/eco.tcl flow/port_buffers.tcl constraints/cse_slice/bist.sdc,hold_margin=$(SLICE_ECO_HOLD_MARGIN) setup_margin=$(ECO_SETUP_MARGIN) setup_passes=$(ECO_SETUP_PASSES))
$(SLICE_LAYOUT)/5_route.odb: $(SLICE_LAYOUT)/5_3_fillcell.odb $(SLICE)/eco/inputs.key
	$(call eco_round,cse_slice,$(SLICE_LAYOUT),$(SLOW_LIBS),$(FAST_LIBS),$(PLATFORM_DIR)/setRC.tcl,$(SLICE_ECO_HOLD_MARGIN))

slice-final: $(SLICE)/final/final.def
$(SLICE)/final/final.def: $(SLICE_LAYOUT)/5_route.odb
	$(call orfs_layout,cse_slice) do-5_route.sdc do-finish do-gds
	$(call final_files,cse_slice,$(SLICE_LAYOUT),$(MACRO_LEFS))

# The routed slice's views for the top, each corner in a session of its own,
# from the functional constraints without their driving cells
SLICE_ROUTED_VIEWS := $(SLICE)/views/cse_slice.lef $(foreach corner,slow typical fast,$(SLICE)/views/cse_slice_$(corner).lib $(SLICE)/views/cse_slice_$(corner)_clock.txt)
slice-views: $(SLICE_ROUTED_VIEWS)
$(SLICE)/views/inputs.key: $(SLICE)/final/final.def FORCE
	$(call stamp,$(SLICE)/final/final.def flow/views.tcl constraints/cse_slice/func.sdc,)
$(SLICE_ROUTED_VIEWS) &: $(SLICE)/views/inputs.key
	mkdir -p $(SLICE)/views
	grep -v '^set_driving_cell' constraints/cse_slice/func.sdc > $(SLICE)/views/views.sdc
	for corner in slow typical fast; do \
	  env ODB=$(SLICE_LAYOUT)/6_final.odb SDC=$(SLICE)/views/views.sdc CORNER=$$corner OUT=$(SLICE)/views \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules WIRE_VALUES=$(PLATFORM_DIR)/setRC.tcl \
	    LIB_FILES="$$(case $$corner in slow) echo '$(SLOW_LIBS)';; typical) echo '$(TYPICAL_LIBS)';; fast) echo '$(FAST_LIBS)';; esac)" \
	    $(PNR_SHELL) -no_init -threads $(THREADS) -exit flow/views.tcl > $(SLICE)/views/$$corner.log 2>&1 \
	    || { tail -20 $(SLICE)/views/$$corner.log; exit 1; }; \
	done

# The routed slice's own timing at both corners, unrouted nets and the last
# router DRC report, against signoff/pending
slice-routed-check: $(SLICE)/final/final.def
	$(call routed_report,cse_slice,$(SLICE_LAYOUT)/6_final.odb,constraints/cse_slice/func.sdc,$(SLICE_LAYOUT)/6_final.spef,$(SLOW_LIBS),$(FAST_LIBS))
	$(PYTHON) scripts/check_flow.py --level cse_slice --log $(SLICE)/routed/slow.log $(SLICE)/routed/fast.log \
	  --drc $(SLICE)/layout/reports/asap7/cse_slice/base/5_route_drc.rpt $(SLICE)/eco/round1/eco_drc.rpt $(SLICE)/eco/eco_drc.rpt --pending signoff/pending

signoff-slice: $(SLICE)/final/final.def
	signoff run signoff/cse_slice.toml -j $(THREADS)

# cse_top, on the routed slice's views and GDS
top-layout-start: $(TOP_LAYOUT)/3_place.odb
$(TOP_LAYOUT)/3_place.odb: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_LAYOUT)
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_LAYOUT)/3_place.sdc
	cp $< $@

top-cts: $(TOP_LAYOUT)/4_cts.odb
$(TOP)/cts/inputs.key: $(TOP_LAYOUT)/3_place.odb $(SLICE_ROUTED_VIEWS) FORCE
	$(call stamp,$(TOP_LAYOUT)/3_place.odb $(SLICE_ROUTED_VIEWS) $(LAYOUT_HOOKS) flow/cse_top/layout.mk flow/cse_top/config.mk \
	  flow/top_rc.tcl flow/cse_top/cts.sdc constraints/cse_top/func.sdc,)
$(TOP_LAYOUT)/4_cts.odb: $(TOP)/cts/inputs.key
	$(call orfs_layout,cse_top) do-cts

top-grt: $(TOP_LAYOUT)/5_1_grt.odb
$(TOP_LAYOUT)/5_1_grt.odb: $(TOP_LAYOUT)/4_cts.odb
	$(call orfs_layout,cse_top) do-5_1_grt

top-route: $(TOP_LAYOUT)/5_3_fillcell.odb
$(TOP_LAYOUT)/5_3_fillcell.odb: $(TOP_LAYOUT)/5_1_grt.odb
	$(call orfs_layout,cse_top) do-5_2_route do-5_3_fillcell

top-eco: $(TOP_LAYOUT)/5_route.odb
TOP_ECO_HOLD_MARGIN := 8
$(TOP)/eco/inputs.key: FORCE
	$(call stamp,flow/eco.tcl flow/slice_clock.tcl flow/port_buffers.tcl constraints/cse_top/bist.sdc constraints/cse_top/shift.sdc $(SLICE)/views/cse_slice_slow_clock.txt,hold_margin=$(TOP_ECO_HOLD_MARGIN) scan_hold_margin=$(TOP_SCAN_HOLD_MARGIN) setup_margin=$(ECO_SETUP_MARGIN) setup_passes=$(ECO_SETUP_PASSES) rounds=3)
$(TOP_LAYOUT)/5_route.odb: export SLICE_CLOCK_MEAN = $(SLICE)/views/cse_slice_slow_clock.txt
# Three rounds, then one that mends the scan inputs' hold with
# the fast corner alone loaded, in the shift mode's constraints.
# The scan inputs' margin covers the 13 ps by which this round read hold
# above sign-off on the scan input into u_slice0 (run F1)
TOP_SCAN_HOLD_MARGIN := 20
TOP_ECO_SLOW = $(SLOW_LIBS) $(SLICE)/views/cse_slice_slow.lib
TOP_ECO_FAST = $(FAST_LIBS) $(SLICE)/views/cse_slice_fast.lib
$(TOP_LAYOUT)/5_route.odb: $(TOP_LAYOUT)/5_3_fillcell.odb $(TOP)/eco/inputs.key
	$(call eco_session,cse_top,$(TOP_LAYOUT)/5_3_fillcell.odb,$(TOP_LAYOUT)/5_eco1.odb,$(TOP)/eco/round1,$(TOP_ECO_SLOW),$(TOP_ECO_FAST),flow/top_rc.tcl,$(TOP_ECO_HOLD_MARGIN))
	$(call eco_session,cse_top,$(TOP_LAYOUT)/5_eco1.odb,$(TOP_LAYOUT)/5_eco2.odb,$(TOP)/eco/round2,$(TOP_ECO_SLOW),$(TOP_ECO_FAST),flow/top_rc.tcl,$(TOP_ECO_HOLD_MARGIN))
	$(call eco_session,cse_top,$(TOP_LAYOUT)/5_eco2.odb,$(TOP_LAYOUT)/5_eco3.odb,$(TOP)/eco/round3,$(TOP_ECO_SLOW),$(TOP_ECO_FAST),flow/top_rc.tcl,$(TOP_ECO_HOLD_MARGIN))
	$(call eco_session,cse_top,$(TOP_LAYOUT)/5_eco3.odb,$(TOP_LAYOUT)/5_route.odb,$(TOP)/eco,$(TOP_ECO_SLOW),$(TOP_ECO_FAST),flow/top_rc.tcl,$(TOP_ECO_HOLD_MARGIN),ECO_SCAN_ONLY=1 SDC=constraints/cse_top/shift.sdc SCAN_HOLD_MARGIN=$(TOP_SCAN_HOLD_MARGIN))

top-final: $(TOP)/final/final.def
$(TOP)/final/inputs.key: $(TOP_LAYOUT)/5_route.odb $(SLICE)/final/final.def FORCE
	$(call stamp,$(TOP_LAYOUT)/5_route.odb $(SLICE)/final/final.gds,)
$(TOP)/final/final.def: $(TOP)/final/inputs.key
	$(call orfs_layout,cse_top) do-5_route.sdc do-finish do-gds
	$(call final_files,cse_top,$(TOP_LAYOUT),$(MACRO_LEFS) $(SLICE)/views/cse_slice.lef)

top-routed-check: $(TOP)/final/final.def
	$(call routed_report,cse_top,$(TOP_LAYOUT)/6_final.odb,constraints/cse_top/func.sdc,$(TOP_LAYOUT)/6_final.spef,$(SLOW_LIBS) $(SLICE)/views/cse_slice_slow.lib,$(FAST_LIBS) $(SLICE)/views/cse_slice_fast.lib)
	$(PYTHON) scripts/check_flow.py --level cse_top --log $(TOP)/routed/slow.log $(TOP)/routed/fast.log \
	  --drc $(TOP)/layout/reports/asap7/cse_top/base/5_route_drc.rpt $(TOP)/eco/round1/eco_drc.rpt $(TOP)/eco/round2/eco_drc.rpt $(TOP)/eco/round3/eco_drc.rpt $(TOP)/eco/eco_drc.rpt --pending signoff/pending

signoff-top: $(TOP)/final/final.def
	signoff run signoff/cse_top.toml -j $(THREADS)

# Checks ---------------------------------------------------------------------

check-floorplan: $(SLICE)/place/placed.def $(TOP)/place/placed.def
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --lef $(CELL_LEFS) $(MACRO_LEFS) $(SLICE)/abstract/cse_slice.lef

# Flat timing of cse_top with the final netlist of cse_slice under each of
# u_slice0 to u_slice3 and each level's parasitics, every mode at SS and FF,
# each in a session of its own
FLAT_TIMING := $(BUILD)/flat_timing
FLAT_TIMING_JOBS := 4

.PHONY: flat-timing
flat-timing: $(TOP)/final/final.def $(SLICE)/final/final.def
	$(PYTHON) scripts/flat_timing.py --shell '$(PNR_SHELL)' \
	  --top-netlist $(TOP)/final/final.v --slice-netlist $(SLICE)/final/final.v \
	  --top-spef $(TOP_LAYOUT)/6_final.spef --slice-spef $(SLICE_LAYOUT)/6_final.spef \
	  --slow-libs $(SLOW_LIBS) --fast-libs $(FAST_LIBS) \
	  --out $(FLAT_TIMING) --jobs $(FLAT_TIMING_JOBS) --threads 1

# Scan chain definitions of the final netlists, a shift through every chain
# of each level, and BIST through the TAP on the final top
GATESIM := $(BUILD)/gatesim
GATESIM_CELLS := $(GATESIM)/cells/asap7_cells.v
SLICE_CHAINS := $(SLICE)/final/scan_chains.txt
TOP_CHAINS := $(TOP)/final/scan_chains.txt
SLICE_GATE_FILES = $(SLICE)/final/final.v tb/models/fakeram_256x128.sv
TOP_GATE_FILES = $(TOP)/final/final.v $(SLICE)/final/final.v tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv

include tools/gatesim.mk
include tools/proofs.mk

$(SLICE)/final/final.v: $(SLICE)/final/final.def ;
$(TOP)/final/final.v: $(TOP)/final/final.def ;

.PHONY: scan-chains scan-shift tap-bist xcheck-gates gate-checks
gate-checks: scan-shift tap-bist xcheck-gates

scan-chains: $(SLICE_CHAINS) $(TOP_CHAINS)
$(SLICE_CHAINS): $(SLICE)/final/final.v scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py --netlist $< --top cse_slice --lef $(CELL_LEFS) $(MACRO_LEFS) --out $@
$(TOP_CHAINS): $(TOP)/final/final.v $(SLICE)/final/final.v scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py --netlist $< --top cse_top --block cse_slice=$(SLICE)/final/final.v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --out $@

$(GATESIM_CELLS): scripts/sim_cells.py
	$(PYTHON) scripts/sim_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

scan-shift: $(SLICE_CHAINS) $(TOP_CHAINS) $(GATESIM_CELLS)
	$(call gate_sim,$(GATESIM)/shift_slice.log,scan_shift_tb,$(SLICE_GATE_FILES) tests/scan_shift_tb.sv,,+chains=$(SLICE_CHAINS),SCAN SHIFT PASS)
	$(call gate_sim,$(GATESIM)/shift_top.log,scan_shift_tb,$(TOP_GATE_FILES) tests/scan_shift_tb.sv,SCAN_TOP,+chains=$(TOP_CHAINS),SCAN SHIFT PASS)

tap-bist: $(TOP)/final/final.v $(SLICE)/final/final.v $(GATESIM_CELLS)
	$(call gate_sim,$(GATESIM)/bist.log,tap_bist_tb,$(TOP_GATE_FILES) tests/tap_bist_tb.sv,,,TAP BIST PASS)
	$(call gate_sim,$(GATESIM)/bist_write_buffer_fault.log,tap_bist_tb,$(TOP_GATE_FILES) tests/tap_bist_tb.sv,,+mem_fault=u_write_buffer.u_bank2 +expect_fail=040000,TAP BIST PASS)
	$(call gate_sim,$(GATESIM)/bist_staging_fault.log,tap_bist_tb,$(TOP_GATE_FILES) tests/tap_bist_tb.sv,,+mem_fault=u_slice1.u_staging.u_bank3 +expect_fail=000080,TAP BIST PASS)

# The four-state check on the final netlists, every register unknown at start
XCHECK_PASS := 1 passed, 0 failed
XCHECK_PLUSARGS ?=
xcheck-gates: $(TOP)/final/final.v $(SLICE)/final/final.v $(GATESIM_CELLS)
	$(call gate_sim,$(GATESIM)/xcheck.log,x_check_tb,$(TOP_GATE_FILES) tests/x_check_tb.sv,GATE_NETLIST,$(XCHECK_PLUSARGS),$(XCHECK_PASS))
	@grep -h '^x check:' $(GATESIM)/xcheck.log

# Staging read to write-buffer write for every code width, on the RTL,
# against the 11-cycle bound and signoff/pending
.PHONY: latency
latency:
	$(call latency_sim,$(BUILD)/latency/sim.log)
	$(PYTHON) scripts/check_latency.py --log $(BUILD)/latency/sim.log --pending signoff/pending

# The unpacker's byte-shift terms and lane fields and the packer's second
# word against the steps that the scheduler can reach, at every lane count
.PHONY: step-reach
step-reach:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/step_reach.py --jobs 4 --latency 0 > $(BUILD)/step_reach.log 2>&1 \
	  || { tail -30 $(BUILD)/step_reach.log; exit 1; }
	@tail -1 $(BUILD)/step_reach.log

# Power of the slice at 1-bit codes, at the rate that the result credits
# allow: the power check on the rate run's w = 1 job, an estimate beside the
# peak-load figure
.PHONY: power-w1
power-w1: $(SLICE)/final/final.def
	signoff run signoff/cse_slice.toml --only power -j $(THREADS) -D power_workload=+test=rate \
	  -D power_from=table_w1_power_start_ns -D power_to=table_w1_power_end_ns --out $(BUILD)/power_w1

# Clock-pin slew of both routed levels at SS, TT and FF, gates and macros
# included, where sign-off reads only the registers at TT. A report: it
# fails only where a session fails.
CLOCK_SLEW_LIMIT_PS := 60
.PHONY: clock-slew
clock-slew: $(SLICE)/final/final.def $(TOP)/final/final.def
	mkdir -p $(SLICE)/routed $(TOP)/routed
	for corner in slow typical fast; do \
	  libs="$$(case $$corner in slow) echo '$(SLOW_LIBS)';; typical) echo '$(TYPICAL_LIBS)';; fast) echo '$(FAST_LIBS)';; esac)"; \
	  env LEVEL=cse_slice CORNER=$$corner LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) OUT=$(SLICE)/routed/clock_slew_$$corner.txt \
	    ODB=$(SLICE_LAYOUT)/6_final.odb SPEF=$(SLICE_LAYOUT)/6_final.spef SDC=constraints/cse_slice/func.sdc LIB_FILES="$$libs" \
	    $(PNR_SHELL) -no_init -threads $(THREADS) -exit scripts/clock_slew.tcl > $(SLICE)/routed/clock_slew_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE)/routed/clock_slew_$$corner.log; exit 1; }; \
	  view=$(SLICE)/views/cse_slice_$$corner.lib; \
	  env LEVEL=cse_top CORNER=$$corner LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) OUT=$(TOP)/routed/clock_slew_$$corner.txt \
	    ODB=$(TOP_LAYOUT)/6_final.odb SPEF=$(TOP_LAYOUT)/6_final.spef SDC=constraints/cse_top/func.sdc LIB_FILES="$$libs $$view" \
	    $(PNR_SHELL) -no_init -threads $(THREADS) -exit scripts/clock_slew.tcl > $(TOP)/routed/clock_slew_$$corner.log 2>&1 \
	    || { tail -20 $(TOP)/routed/clock_slew_$$corner.log; exit 1; }; \
	  grep -h '^clock slew' $(SLICE)/routed/clock_slew_$$corner.log $(TOP)/routed/clock_slew_$$corner.log; \
	done

# Sign-off ---------------------------------------------------------------------
# Every level to GDS with its ECO rounds, the sign-off command on the slice
# and then on the top, the project's own checks and the hand-off views. Each
# part runs however the others end, and the target fails if any fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
# SIGNOFF_JOBS sets the sign-off command's jobs apart from the flow's
# threads, which fix the layouts.
SIGNOFF_JOBS ?= $(THREADS)
# Insertion delay at the top's registers per corner, for the integration notes
.PHONY: clock-arrival
clock-arrival: $(TOP)/final/final.def
	mkdir -p $(TOP)/routed
	for corner in slow typical fast; do \
	  libs="$$(case $$corner in slow) echo '$(SLOW_LIBS)';; typical) echo '$(TYPICAL_LIBS)';; fast) echo '$(FAST_LIBS)';; esac)"; \
	  env LEVEL=cse_top CORNER=$$corner ODB=$(TOP_LAYOUT)/6_final.odb SPEF=$(TOP_LAYOUT)/6_final.spef \
	    SDC=constraints/cse_top/func.sdc LIB_FILES="$$libs $(SLICE)/views/cse_slice_$$corner.lib" \
	    $(PNR_SHELL) -no_init -threads 1 -exit scripts/clock_arrival.tcl > $(TOP)/routed/clock_arrival_$$corner.log 2>&1 \
	    || { tail -20 $(TOP)/routed/clock_arrival_$$corner.log; exit 1; }; \
	  grep -h '^clock arrival' $(TOP)/routed/clock_arrival_$$corner.log; \
	done

SIGNOFF_ARGS ?=

.PHONY: signoff own-signoff-checks
own-signoff-checks: slice-routed-check top-routed-check clock-slew own-checks xcheck latency step-reach flat-timing scan-chains gate-checks

signoff: check-tools
	@mkdir -p $(BUILD)
	@status=0; \
	$(MAKE) --no-print-directory slice-views top-final || status=1; \
	signoff run signoff/cse_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_cse_slice.log 2>&1 || status=1; \
	tail -3 $(BUILD)/signoff_cse_slice.log; \
	signoff run signoff/cse_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_cse_top.log 2>&1 || status=1; \
	tail -3 $(BUILD)/signoff_cse_top.log; \
	$(MAKE) --no-print-directory -k own-signoff-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a level or a check failed"; fi; \
	exit $$status

ci-equiv: equiv
clean:
	rm -rf $(SLICE) $(TOP)

include flow/handoff.mk
