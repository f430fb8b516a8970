# MUTANT PROOFS
# Each proof plants a register-unit mutant and proves it equal to the RTL
# behind the AXI4-Lite slave and the block's clock divider.
PROOF_DIR ?= build/mutants/proof

.PHONY: mutant-proof

mutant-proof:
	scripts/prove_mutant.sh tb/formal/mutant_99.json $(PROOF_DIR)/mutant_99
