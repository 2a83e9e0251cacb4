# Hand-off views ---------------------------------------------------------------
# Each level's GDS, abstract, timing views and parasitics at SS, TT and FF,
# netlists, the SDC of every mode, scan chains with their test protocol, and
# the top's TAP instruction set, from the final databases, with a manifest.
# Every session that loads timing holds one corner. HANDOFF=DIR writes them
# elsewhere.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func bist shift capture
HANDOFF_SCRIPTS := flow/handoff_timing.tcl flow/handoff_layout.tcl flow/handoff_sdc.tcl scripts/scan_chains.py
HANDOFF_VIEWS = $(1).gds $(1).lef $(1).v $(1)_physical.v $(1)_scan_chains.txt $(1)_scan.stil \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# A level's timing views and parasitics, each corner in a session of its own,
# from the functional constraints without their driving cells. The kit's
# extraction rules hold a single process corner, so the SPEF of every corner
# is the same extraction and differs only in node numbering:
# $(call handoff_timing,LEVEL,ODB,WIRE VALUES,PARTITION VIEWS)
define handoff_timing
	grep -v '^set_driving_cell' constraints/$(1)/func.sdc > $(HANDOFF_WORK)/$(1)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  env LEVEL=$(1) CORNER=$$corner ODB=$(2) SDC=$(HANDOFF_WORK)/$(1)/views.sdc WIRE_VALUES=$(3) \
	    PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    SPEF=$(HANDOFF)/$(1)/$(1)_$$corner.spef LIB=$(HANDOFF)/$(1)/$(1)_$$corner.lib \
	    LIB_FILES="$$(case $$corner in ss) echo '$(SLOW_LIBS)';; tt) echo '$(TYPICAL_LIBS)';; ff) echo '$(FAST_LIBS)';; esac) $(if $(4),$(4)_$$corner.lib)" \
	    $(PNR_SHELL) -no_init -threads $(THREADS) -exit flow/handoff_timing.tcl > $(HANDOFF_WORK)/$(1)/timing_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/timing_$$corner.log; exit 1; }; \
	done
endef

# Abstract with supply pins on their layer, and the netlists:
# $(call handoff_layout,LEVEL,ODB,SUPPLY LAYER,1 for pins made from the straps)
define handoff_layout
	env ODB=$(2) SUPPLY_LAYER=$(3) STRAP_PINS=$(4) LEF=$(HANDOFF)/$(1)/$(1).lef \
	  NETLIST=$(HANDOFF)/$(1)/$(1).v PHYSICAL_NETLIST=$(HANDOFF)/$(1)/$(1)_physical.v \
	  $(PNR_SHELL) -no_init -threads $(THREADS) -exit flow/handoff_layout.tcl > $(HANDOFF_WORK)/$(1)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/layout.log; exit 1; }
endef

# Each mode's SDC as the timer resolves it at SS on the extracted design, and
# the written file read back alone, in sessions of their own:
# $(call handoff_sdc,LEVEL,ODB,PARTITION VIEWS)
define handoff_sdc
	for mode in $(HANDOFF_MODES); do \
	  for step in write check; do \
	    env LEVEL=$(1) MODE=$$mode ODB=$(2) LIB_FILES='$(SLOW_LIBS) $(if $(3),$(3)_ss.lib)' \
	      SPEF=$(HANDOFF)/$(1)/$(1)_ss.spef SLACK=$(HANDOFF_WORK)/$(1)/$$mode.slack \
	      $$(if [ $$step = write ]; then echo SDC=constraints/$(1)/$$mode.sdc WRITE=$(HANDOFF)/$(1)/$(1)_$$mode.sdc; \
	         else echo SDC=$(HANDOFF)/$(1)/$(1)_$$mode.sdc; fi) \
	      $(PNR_SHELL) -no_init -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$${mode}_$$step.log 2>&1 \
	      || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$${mode}_$$step.log; exit 1; }; \
	  done; \
	done
endef

define handoff_start
	$(if $(HANDOFF),,$(error HANDOFF is empty))
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(BUILD)/$(1)/final/final.gds $(HANDOFF)/$(1)/$(1).gds
endef

# cse_slice
$(HANDOFF_WORK)/cse_slice.done: $(SLICE)/final/final.def $(HANDOFF_SCRIPTS) $(wildcard constraints/cse_slice/*.sdc)
	$(call handoff_start,cse_slice)
	$(call handoff_layout,cse_slice,$(SLICE_LAYOUT)/6_final.odb,M6)
	$(call handoff_timing,cse_slice,$(SLICE_LAYOUT)/6_final.odb,$(PLATFORM_DIR)/setRC.tcl,)
	$(call handoff_sdc,cse_slice,$(SLICE_LAYOUT)/6_final.odb,)
	$(PYTHON) scripts/scan_chains.py --netlist $(HANDOFF)/cse_slice/cse_slice.v --top cse_slice --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $(HANDOFF)/cse_slice/cse_slice_scan_chains.txt --stil $(HANDOFF)/cse_slice/cse_slice_scan.stil \
	  --clocks clk --scan-enable scan_en --hold test_mode=1 rst_n=1 --period 10 > $(HANDOFF_WORK)/cse_slice/scan.log \
	  || { tail -20 $(HANDOFF_WORK)/cse_slice/scan.log; exit 1; }
	touch $@

# cse_top, with the slice's views of the same corner. In test the tester
# drives clk and reg_clk in phase, holds both core resets off and keeps the
# TAP, which is not scanned, in Test-Logic-Reset.
$(HANDOFF_WORK)/cse_top.done: $(TOP)/final/final.def $(HANDOFF_WORK)/cse_slice.done $(HANDOFF_SCRIPTS) \
  $(wildcard constraints/cse_top/*.sdc) scripts/tap_instructions.py doc/interface.rst $(TOP_RTL)
	$(call handoff_start,cse_top)
	$(call handoff_layout,cse_top,$(TOP_LAYOUT)/6_final.odb,M9,1)
	$(call handoff_timing,cse_top,$(TOP_LAYOUT)/6_final.odb,flow/top_rc.tcl,$(HANDOFF)/cse_slice/cse_slice)
	$(call handoff_sdc,cse_top,$(TOP_LAYOUT)/6_final.odb,$(HANDOFF)/cse_slice/cse_slice)
	$(PYTHON) scripts/scan_chains.py --netlist $(HANDOFF)/cse_top/cse_top.v --top cse_top \
	  --block cse_slice=$(HANDOFF)/cse_slice/cse_slice.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $(HANDOFF)/cse_top/cse_top_scan_chains.txt --stil $(HANDOFF)/cse_top/cse_top_scan.stil \
	  --clocks clk reg_clk --scan-enable scan_en --hold test_mode=1 rst_n=1 reg_rst_n=1 trst_n=0 tck=0 --period 10 \
	  > $(HANDOFF_WORK)/cse_top/scan.log || { tail -20 $(HANDOFF_WORK)/cse_top/scan.log; exit 1; }
	$(PYTHON) scripts/tap_instructions.py --rtl $(TOP_RTL) --doc doc/interface.rst \
	  --netlist $(HANDOFF)/cse_top/cse_top.v $(HANDOFF)/cse_slice/cse_slice.v --out $(HANDOFF)/cse_top/cse_top_tap.txt
	touch $@

# Every view with its hash and size, and the commit it was built from
.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.txt
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_WORK)/cse_slice.done $(HANDOFF_WORK)/cse_top.done FORCE
	@for view in $(addprefix cse_slice/,$(call HANDOFF_VIEWS,cse_slice)) $(addprefix cse_top/,$(call HANDOFF_VIEWS,cse_top)) cse_top/cse_top_tap.txt; do \
	  test -s $(HANDOFF)/$$view || { echo "handoff: $(HANDOFF)/$$view is missing or empty"; exit 1; }; \
	done
	@{ echo "# Limequat-CSE hand-off views: SHA-256, bytes, file"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  if [ -z "$$(git status --porcelain)" ]; then echo "tree clean"; \
	  else echo "tree modified"; git status --porcelain | sed 's/^/  /'; fi; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST.txt -printf '%P\n' | sort | while read -r view; do \
	    printf '%s %10d %s\n' "$$(sha256sum < "$$view" | cut -d' ' -f1)" "$$(stat -c %s "$$view")" "$$view"; \
	  done; } > $(HANDOFF_WORK)/MANIFEST.txt
	@mv $(HANDOFF_WORK)/MANIFEST.txt $@
	@sed -n 2,3p $@
	@echo "handoff: $$(find $(HANDOFF) -type f ! -name MANIFEST.txt | wc -l) files in $(HANDOFF)"
