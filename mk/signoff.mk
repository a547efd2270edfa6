# SIGN-OFF
# The command and our own checks judge the final database side by side, each with a log of its own in
# the build folder; our checks run each in a make of its own so that one failure leaves the others to
# run, and the summary lists every verdict.
FINAL_DIR := $(FLOW_DIR)/final
FINAL_CHAINS := $(FINAL_DIR)/chains.json
OWN_CHECKS := check-threads check-layout-digests scan-check scan-sim gate-bist gate-reset check-scan-ir check-physical check-scan-enable views views-check
OWN_FAULTS := scan-check-faults scan-sim-faults gate-bist-faults gate-reset-faults check-scan-ir-faults check-physical-faults \
	check-scan-enable-faults views-check-faults check-threads-faults check-layout-digests-faults
# The checks judge the layout as it stands and never remake it.
KEEP_LAYOUT := -o $(FINAL_DIR)/$(TOP).odb -o $(FINAL_DIR)/$(TOP).v -o $(FINAL_DIR)/$(TOP).gds
FINAL_VARS := IR_CHAINS=$(FINAL_CHAINS) SCAN_DB=$(FINAL_DIR)/$(TOP).odb SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v SCAN_CHAINS=$(FINAL_CHAINS) \
	SCAN_SIM_DIR=$(FINAL_DIR)/scan_sim

.PHONY: signoff signoff-command own-checks own-faults

signoff: $(FINAL_DIR)/$(TOP).gds views-files
	@mkdir -p $(BUILD); status=0; \
	$(MAKE) --no-print-directory signoff-command > $(BUILD)/signoff-command.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory own-checks > $(BUILD)/own-checks.log 2>&1 || status=1; \
	wait $$command || status=1; \
	echo "=== signoff command ($(BUILD)/signoff-command.log)"; tail -n 60 $(BUILD)/signoff-command.log; \
	echo "=== own checks ($(BUILD)/own-checks.log)"; grep -E '^OWN CHECK' $(BUILD)/own-checks.log; \
	exit $$status

signoff-command:
	@mkdir -p $(BUILD)
	set -o pipefail; signoff run $(CONFIG) --out $(BUILD)/signoff -j $(THREADS) 2>&1 | tee $(BUILD)/signoff.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff.log

own-checks:
	@$(MAKE) --no-print-directory $(KEEP_LAYOUT) scan-definition $(FINAL_VARS) || exit 1
	@failed=""; \
	for check in $(OWN_CHECKS) $(OWN_FAULTS); do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory $(KEEP_LAYOUT) $$check $(FINAL_VARS) || failed="$$failed $$check"; \
	done; \
	echo; \
	for check in $(OWN_CHECKS) $(OWN_FAULTS); do \
		case " $$failed " in *" $$check "*) echo "OWN CHECK FAIL $$check";; *) echo "OWN CHECK PASS $$check";; esac; \
	done; \
	test -z "$$failed"
