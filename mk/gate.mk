# GATE-LEVEL CHECKS
# Memory BIST and reset of the final netlist in Icarus Verilog. GATE_NETLIST can name an earlier
# netlist of the flow, such as $(FLOW_DIR)/scan_chains/netlist.v.
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow$(if $(FLOW_TAG),-$(FLOW_TAG))
GATE_NETLIST ?= $(FLOW_DIR)/final/macsec_ingress.v
GATE_DIR ?= $(FLOW_DIR)/gate

.PHONY: gate-bist gate-bist-faults gate-reset gate-reset-faults

gate-bist: $(GATE_NETLIST)
	@mkdir -p $(GATE_DIR)
	set -o pipefail; NETLIST=$(GATE_NETLIST) BUILD=$(GATE_DIR)/bist \
		bash tests/gate/run_gate_bist.sh 2>&1 | tee $(GATE_DIR)/bist.log

gate-bist-faults: $(GATE_NETLIST)
	@mkdir -p $(GATE_DIR)
	set -o pipefail; NETLIST=$(GATE_NETLIST) BUILD=$(GATE_DIR)/bist-faults \
		bash tests/gate/run_gate_bist.faults.sh 2>&1 | tee $(GATE_DIR)/bist_faults.log

gate-reset: $(GATE_NETLIST)
	@mkdir -p $(GATE_DIR)
	set -o pipefail; NETLIST=$(GATE_NETLIST) BUILD=$(GATE_DIR)/reset \
		bash tests/gate/run_gate_reset.sh 2>&1 | tee $(GATE_DIR)/reset.log

gate-reset-faults: $(GATE_NETLIST)
	@mkdir -p $(GATE_DIR)
	set -o pipefail; NETLIST=$(GATE_NETLIST) BUILD=$(GATE_DIR)/reset-faults \
		bash tests/gate/run_gate_reset.faults.sh 2>&1 | tee $(GATE_DIR)/reset_faults.log
