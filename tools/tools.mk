# Tools of the flow: gatesyn synthesizes, laypnr runs the layout steps of
# OpenROAD-flow-scripts and the layout scripts. Pictures come from openroad,
# which the Makefile calls itself.

GATESYN ?= gatesyn
PNR_SHELL ?= $(shell command -v laypnr)

TOOL_VERSIONS := gatesyn=0.19.0 laypnr=0.25.0 poppy=2026-12-14 eqcheck=0.14.0

# Synthesis of one level: $(call synthesize,TOP,NETLIST,REPORTS,SDC,RTL,BLACKBOXES,RESETS)
define synthesize
	@mkdir -p $(3)
	@env SYNTH_TOP='$(1)' SYNTH_NETLIST='$(abspath $(2)).tmp' SYNTH_REPORTS='$(abspath $(3))' \
	  SYNTH_SDC='$(4)' SYNTH_SDC_DIR=/opt/signoff SYNTH_RTL_FILES='$(5)' SYNTH_BLACKBOXES='$(6)' \
	  SYNTH_RESETS='$(7)' SYNTH_LIB_FILES='$(SYNTH_LIB_FILES)' SYNTH_LEF_FILES='$(SYNTH_LEF_FILES)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(3)/synth.log || true
	@mv $(2).tmp $(2)
endef

# ORFS steps run in laypnr, which reads gatesyn's netlist as SYNTH_NETLIST_FILES
ORFS_TOOLS := OPENROAD_EXE=$(PNR_SHELL) YOSYS_EXE=/bin/false

# A layout script of the project's own: $(call layout_script,SCRIPT,LOG)
define layout_script
	$(PNR_SHELL) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

.PHONY: check-tools
check-tools:
	@$(GATESYN) --version | grep -q '^gatesyn 0.19.0 ' || { echo "gatesyn is not 0.19.0"; exit 1; }
	@$(PNR_SHELL) --version | grep -q '^laypnr 0.25.0 ' || { echo "laypnr is not 0.25.0"; exit 1; }
	@poppy --version | grep -q '^poppy 2026-12-14 ' || { echo "poppy is not 2026-12-14"; exit 1; }
	@eqcheck --version | grep -q '^eqcheck 0.14.0 ' || { echo "eqcheck is not 0.14.0"; exit 1; }
	@echo "tools: $(TOOL_VERSIONS)"

# Equivalence ----------------------------------------------------------------
# eqcheck proves the last laid-out netlist of each level, scan chains and all,
# equal to the RTL, with scan_en held at 0 and the scan outputs left out on
# both sides. The top takes cse_slice as a black box on both sides. The
# netlist comes from the database, and the synthesis stages guide the proof.

EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
SLICE_EQUIV_ODB = $(SLICE_LAYOUT)/6_final.odb
TOP_EQUIV_ODB = $(TOP_LAYOUT)/6_final.odb
SLICE_EQUIV_NETLIST = $(SLICE)/equiv/final.v
TOP_EQUIV_NETLIST = $(TOP)/equiv/final.v
SLICE_EQUIV_DIR = $(SLICE)/equiv
TOP_EQUIV_DIR = $(TOP)/equiv

# The netlist of a laid-out database: $(call laid_netlist,ODB,NETLIST,LIBS)
define laid_netlist
	@mkdir -p $(dir $(2))
	env LIB_FILES='$(3)' ODB=$(1) NETLIST=$(2).tmp \
	  $(PNR_SHELL) -no_init -threads $(EQUIV_THREADS) -exit scripts/write_netlist.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	@mv $(2).tmp $(2)
endef

.PHONY: equiv equiv-slice equiv-top
equiv: equiv-slice equiv-top

equiv-slice: slice-synth slice-final
	$(call laid_netlist,$(SLICE_EQUIV_ODB),$(SLICE_EQUIV_NETLIST),$(SLOW_LIBS))
	$(PYTHON) tools/equiv.py --top cse_slice --netlist $(SLICE_EQUIV_NETLIST) --stages $(SLICE)/synth/stages \
	  --out $(SLICE_EQUIV_DIR) --rtl $(SLICE_RTL) --lib $(SLOW_LIBS) --clock clk \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)

equiv-top: top-synth top-final
	$(call laid_netlist,$(TOP_EQUIV_ODB),$(TOP_EQUIV_NETLIST),$(SLOW_LIBS) $(SLICE)/views/cse_slice_slow.lib)
	$(PYTHON) tools/equiv.py --top cse_top --netlist $(TOP_EQUIV_NETLIST) --stages $(TOP)/synth/stages \
	  --out $(TOP_EQUIV_DIR) --rtl $(TOP_RTL) --lib $(SLOW_LIBS) --clock clk reg_clk tck --blackbox cse_slice \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)

# Own checks -----------------------------------------------------------------
# The targets that the sign-off command does not measure, on the final DEF of
# each level: SLVT share, hold-buffer area, chain balance (from the chain
# definitions of the final netlists), the slice's
# starting utilization (against the synthesized netlist) and the top's
# channels

SLICE_CHECK_DEF = $(SLICE)/final/final.def
TOP_CHECK_DEF = $(TOP)/final/final.def
CHECK_LEFS = $(CELL_LEFS) $(MACRO_LEFS) $(SLICE)/views/cse_slice.lef

.PHONY: own-checks
own-checks: slice-final top-final scan-chains
	@status=0; \
	$(PYTHON) scripts/check_vt_share.py --def $(SLICE_CHECK_DEF) --level cse_slice || status=1; \
	$(PYTHON) scripts/check_vt_share.py --def $(TOP_CHECK_DEF) --level cse_top || status=1; \
	$(PYTHON) scripts/check_hold_area.py --def $(SLICE_CHECK_DEF) --lef $(CHECK_LEFS) --level cse_slice || status=1; \
	$(PYTHON) scripts/check_hold_area.py --def $(TOP_CHECK_DEF) --lef $(CHECK_LEFS) --level cse_top || status=1; \
	$(PYTHON) scripts/check_chain_balance.py --chains $(SLICE_CHAINS) --level cse_slice || status=1; \
	$(PYTHON) scripts/check_chain_balance.py --chains $(TOP_CHAINS) --level cse_top || status=1; \
	$(PYTHON) scripts/check_utilization.py --def $(SLICE_CHECK_DEF) --netlist $(SLICE)/synth/synth.v --lef $(CHECK_LEFS) || status=1; \
	$(PYTHON) scripts/check_channels.py --def $(TOP_CHECK_DEF) --lef $(CHECK_LEFS) || status=1; \
	if [ $$status -ne 0 ]; then echo "own checks: a target is missed or could not be measured"; fi; \
	exit $$status

# Unknown values -------------------------------------------------------------
# Poppy runs cse_top's RTL in four states from an unknown start, with the
# resets at their minimum lengths, and fails on an unknown control output.
# The clock gate's kit cell is read from the platform at run time.

XCHECK_SEED := 1
XCHECK_MODELS = $(wildcard tb/models/*.sv) -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck
xcheck:
	@mkdir -p $(BUILD)/xcheck
	poppy sim $(TOP_RTL) $(XCHECK_MODELS) -nospecify tests/x_check_tb.sv --top x_check_tb \
	  --seed $(XCHECK_SEED) --threads 4 --build-threads 4 > $(BUILD)/xcheck/sim.log 2>&1 \
	  || { grep -v 'no time unit' $(BUILD)/xcheck/sim.log | tail -30; exit 1; }
	@tail -2 $(BUILD)/xcheck/sim.log
