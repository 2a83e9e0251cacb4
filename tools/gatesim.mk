# Gate-level simulation of the routed netlists in Poppy, from unknown
# register states, with the kit's cell models and no specify blocks.
# $(call gate_sim,LOG,TESTBENCH,FILES,DEFINES,PLUSARGS,PASS LINE)
# fails on a compile error, a failed check, a run past GATESIM_WALL_S
# seconds, or a log without the pass line.

GATESIM_THREADS ?= 6
GATESIM_WALL_S ?= 1200

define gate_sim
	@mkdir -p $(dir $(1))
	timeout $(GATESIM_WALL_S) poppy sim $(3) -v $(GATESIM_CELLS) -nospecify $(addprefix +define+,$(4)) \
	  --top $(2) --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) $(5) > $(1) 2>&1 \
	  || { grep -v 'no time unit' $(1) | tail -30; echo "gate sim: $(2) failed, or ran past $(GATESIM_WALL_S) s, see $(1)"; exit 1; }
	@grep '^$(6)' $(1) || { tail -30 $(1); echo "gate sim: no '$(6)' in $(1)"; exit 1; }
endef
