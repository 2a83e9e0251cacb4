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

# Latency of every code width on the RTL, in the simulator with the kit's
# sequential cell models (the clock gate wrapper uses the kit's cell):
# $(call latency_sim,LOG)
LATENCY_WALL_S ?= 600

define latency_sim
	@mkdir -p $(dir $(1))
	timeout $(LATENCY_WALL_S) poppy sim $(TOP_RTL) model/cse_model_pkg.sv model/cse_engine_model_pkg.sv \
	  tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tests/latency_tb.sv \
	  -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -nospecify \
	  --top latency_tb --threads 2 --build-threads 2 > $(1) 2>&1 \
	  || { grep -v 'no time unit' $(1) | tail -30; echo "latency: simulation failed or ran past $(LATENCY_WALL_S) s, see $(1)"; exit 1; }
endef
