# SCAN CHAINS
# Stitching runs on the placed database, ahead of the clock tree. SCAN_DB and SCAN_NETLIST can name
# a later database and netlist, to write the chain definition of the chains as built and shift them.
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow$(if $(FLOW_TAG),-$(FLOW_TAG))
SCAN_THREADS ?= 4
SCAN_PLACED_DB ?= $(FLOW_DIR)/place/placed.odb
SCAN_DIR ?= $(FLOW_DIR)/scan_chains
SCAN_DB ?= $(SCAN_DIR)/stitched.odb
SCAN_NETLIST ?= $(SCAN_DIR)/netlist.v
SCAN_CHAINS ?= $(SCAN_DIR)/chains.json
SCAN_SIM_DIR ?= $(SCAN_DIR)/sim
# Stitching runs on SCAN_CPUS, a list of exactly SCAN_THREADS processors, and sees SCAN_THREADS as
# the machine's processor count, as the layout stages do (mk/flow.mk).
SCAN_CPUS ?= 0-3
SCAN_OPENROAD := $(call pinned_openroad,$(SCAN_THREADS),$(SCAN_CPUS))
SCAN_LOGS := $(FLOW_DIR)/logs

.PHONY: scan-chains scan-definition scan-check scan-check-faults scan-sim scan-sim-faults FORCE

scan-chains: $(SCAN_DIR)/chains.json

# Same rule as the flow's stamps: a stage reruns when the content of its inputs or the thread count
# that OpenROAD gives changes, and a stage fails when its log shows a session on another count.
define scan_stamp
	@mkdir -p $(@D)
	@given=$$(bash scripts/threads/tool_threads.sh $(SCAN_THREADS) $(SCAN_CPUS) $(PROCESSORS_SHIM)) && \
		{ echo "$(FLOW_HOME) $(PDK_ROOT) threads $$given processors $$given"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SCAN_DIR)/stitch.sha256: $(SCAN_PLACED_DB) flow/scan_chains.tcl scripts/scan/scan_lib.tcl flow/settings.tcl flow/lib.tcl \
		scripts/threads/processors.c FORCE | $(PROCESSORS_SHIM)
	$(scan_stamp)

$(SCAN_DIR)/definition.sha256: $(SCAN_DIR)/stitched.odb scripts/scan/chain_definition.tcl scripts/scan/scan_lib.tcl FORCE | $(PROCESSORS_SHIM)
	$(scan_stamp)

$(SCAN_DIR)/stitched.odb: $(SCAN_DIR)/stitch.sha256
	@mkdir -p $(SCAN_LOGS)
	set -o pipefail; FLOW_DIR=$(FLOW_DIR) THREADS=$(SCAN_THREADS) SCAN_PLACED_DB=$(SCAN_PLACED_DB) SCAN_DIR=$(SCAN_DIR) \
		$(SCAN_OPENROAD) flow/scan_chains.tcl 2>&1 | tee $(SCAN_LOGS)/scan_chains.log
	@$(call ran_on,$(SCAN_THREADS),$(SCAN_LOGS)/scan_chains.log)
	@$(call recorded_layout,scan_chains/stitched.odb)

$(SCAN_DIR)/netlist.v: $(SCAN_DIR)/stitched.odb ;

$(SCAN_DIR)/chains.json: $(SCAN_DIR)/definition.sha256
	@mkdir -p $(SCAN_LOGS)
	set -o pipefail; SCAN_DB=$(SCAN_DIR)/stitched.odb SCAN_CHAINS=$@ \
		$(SCAN_OPENROAD) scripts/scan/chain_definition.tcl 2>&1 | tee $(SCAN_LOGS)/scan_definition.log
	@$(call ran_on,$(SCAN_THREADS),$(SCAN_LOGS)/scan_definition.log)

# CHAIN DEFINITION OF ANOTHER DATABASE
scan-definition: $(SCAN_DB)
	@mkdir -p $(SCAN_LOGS) $(dir $(SCAN_CHAINS))
	set -o pipefail; SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) \
		$(SCAN_OPENROAD) scripts/scan/chain_definition.tcl 2>&1 | tee $(SCAN_LOGS)/scan_definition.log
	@$(call ran_on,$(SCAN_THREADS),$(SCAN_LOGS)/scan_definition.log)

# CHECKS
# These always run. The faults targets pass when every broken input is caught.
scan-check: $(SCAN_CHAINS)
	@mkdir -p $(SCAN_LOGS)
	set -o pipefail; python3 scripts/scan/check_chains.py $(SCAN_CHAINS) 2>&1 | tee $(SCAN_LOGS)/scan_check.log

scan-check-faults: $(SCAN_CHAINS)
	@mkdir -p $(SCAN_LOGS)
	set -o pipefail; python3 scripts/scan/check_chains.faults.py $(SCAN_CHAINS) 2>&1 | tee $(SCAN_LOGS)/scan_check_faults.log

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_LOGS)
	set -o pipefail; NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_CHAINS) BUILD=$(SCAN_SIM_DIR) THREADS=$(SCAN_THREADS) \
		bash tests/scan/run_scan_sim.sh 2>&1 | tee $(SCAN_LOGS)/scan_sim.log

scan-sim-faults: $(SCAN_DB) $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_LOGS)
	set -o pipefail; SCAN_DB=$(SCAN_DB) NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_CHAINS) BUILD=$(SCAN_SIM_DIR)-faults \
		THREADS=$(SCAN_THREADS) OPENROAD="$(SCAN_OPENROAD)" \
		bash tests/scan/run_scan_sim.faults.sh 2>&1 | tee $(SCAN_LOGS)/scan_sim_faults.log

FORCE:
