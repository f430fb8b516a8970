# MUTANT PROOFS
# Each proof plants a register-unit mutant and proves it equal to the frozen RTL
# behind the AXI4-Lite slave and the block's clock divider.
PROOF_DIR ?= build/mutants/proof

.PHONY: mutant-proof

mutant-proof:
	scripts/prove_mutant.sh tb/formal/mutant_99.json $(PROOF_DIR)/mutant_99

# The same mutant in the release 1.1 copy (make eco-source), whose register unit
# counts ring discards on a seventh pulse input (eco/eco1/40-formal.patch).
.PHONY: eco1-mutant-proof

eco1-mutant-proof: eco-source
	scripts/prove_mutant.sh tb/formal/mutant_99.json $(PROOF_DIR)/eco1_mutant_99 $(ECO1_SRC)
