# FORMAL PROOFS
# The BUSY bound runs its base case and induction step side by side, on two threads. The core reset
# proof and its cover run take one thread each. The faults target passes when the overflow assertion
# fails on every broken copy of the RTL.
BUILD ?= build
FORMAL_DIR ?= $(BUILD)/formal

.PHONY: prove prove-faults

PROOFS := ring_busy ring_core_reset ring_core_reset_cover

prove:
	@mkdir -p $(FORMAL_DIR)
	set -o pipefail; (failed=0; for name in $(PROOFS); do \
		FORMAL_BUILD=$(FORMAL_DIR) bash tests/formal/run_proof.sh $$name || failed=1; \
	done; exit $$failed) 2>&1 | tee $(FORMAL_DIR)/prove.log

prove-faults:
	@mkdir -p $(FORMAL_DIR)-faults
	set -o pipefail; BUILD=$(FORMAL_DIR)-faults bash tests/formal/ring_busy.faults.sh 2>&1 | tee $(FORMAL_DIR)-faults/prove_faults.log
