# FORMAL PROOFS
# The BUSY bound runs its base case and induction step side by side, on two threads. The core reset
# proofs and their cover runs take one thread each. The faults target passes when the checked assertion
# fails on every broken copy.
BUILD ?= build
FORMAL_DIR ?= $(BUILD)/formal

.PHONY: prove prove-faults

PROOFS := ring_busy ring_core_reset ring_core_reset_cover key_write_lane key_write_lane_cover key_write_hash \
	key_write_hash_cover

prove:
	@mkdir -p $(FORMAL_DIR)
	set -o pipefail; (failed=0; for name in $(PROOFS); do \
		FORMAL_BUILD=$(FORMAL_DIR) bash tests/formal/run_proof.sh $$name || failed=1; \
	done; exit $$failed) 2>&1 | tee $(FORMAL_DIR)/prove.log

prove-faults:
	@mkdir -p $(FORMAL_DIR)-faults
	set -o pipefail; (failed=0; for faults in ring_busy key_write; do \
		BUILD=$(FORMAL_DIR)-faults bash tests/formal/$$faults.faults.sh || failed=1; \
	done; exit $$failed) 2>&1 | tee $(FORMAL_DIR)-faults/prove_faults.log
