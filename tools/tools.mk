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
