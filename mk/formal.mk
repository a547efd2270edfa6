# FORMAL PROOFS
# A proof runs its base case and induction step side by side, on two threads. The faults target
# passes when the overflow assertion fails on every broken copy of the RTL.
BUILD ?= build
FORMAL_DIR ?= $(BUILD)/formal

.PHONY: prove prove-faults

prove:
	@mkdir -p $(FORMAL_DIR)
	set -o pipefail; FORMAL_BUILD=$(FORMAL_DIR) bash tests/formal/run_proof.sh ring_busy 2>&1 | tee $(FORMAL_DIR)/prove.log

prove-faults:
	@mkdir -p $(FORMAL_DIR)-faults
	set -o pipefail; BUILD=$(FORMAL_DIR)-faults bash tests/formal/ring_busy.faults.sh 2>&1 | tee $(FORMAL_DIR)-faults/prove_faults.log
