# Proofs of the surviving mutants --------------------------------------------
# Each survivor of the sign-off mutant runs is compared with the RTL at the
# ports of its unit (tests/proofs/checks.json), sequentially from the reset.
# eqcheck runs first on both sides as Yosys gate cells. Where it gives no
# answer within PROOFS_EQCHECK_S, ABC's sequential equivalence engine runs on
# a Yosys miter of the same netlists. A difference, no answer or a failed
# step fails the target. Results go to build/proofs/<check>/result.json and
# build/proofs/summary.txt.

PROOFS_DIR ?= $(BUILD)/proofs
PROOFS_THREADS := 4
PROOFS_EQCHECK_S := 300
PROOFS_WALL_S := 1800
PROOFS_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)

proofs_run = $(PYTHON) tools/proofs.py --out $(PROOFS_DIR) --lib $(PROOFS_LIBS) --threads $(PROOFS_THREADS) \
  --eqcheck-wall $(PROOFS_EQCHECK_S) --wall $(PROOFS_WALL_S)

.PHONY: proofs proofs-bad-input
# PROOFS_ONLY=name runs one check of tests/proofs/checks.json
proofs:
	@command -v eqcheck >/dev/null || { echo "proofs: eqcheck is not installed"; exit 1; }
	@for tool in yosys yosys-abc yosys-witness; do command -v $$tool >/dev/null || { echo "proofs: $$tool is not installed"; exit 1; }; done
	$(proofs_run) $(if $(PROOFS_ONLY),--only $(PROOFS_ONLY))

# Mutants that change the ports (no result word leaves a slice, the
# descriptor unit never reports idle), which the flow must report as
# differences: this target fails when the flow works
proofs-bad-input:
	$(proofs_run) --only bad_slice_result_valid bad_top_desc_idle
