# SCAN SHIFT IR DROP
# Random-fill shift activity from a simulation of the final netlist, and static drop on VDD and VSS fed
# at the eight TopMetal2 taps. IR_CHAINS can name the chain definition of another database.
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow$(if $(FLOW_TAG),-$(FLOW_TAG))
IR_DB ?= $(FLOW_DIR)/final/macsec_ingress.odb
IR_NETLIST ?= $(FLOW_DIR)/final/macsec_ingress.v
IR_CHAINS ?= $(FLOW_DIR)/scan_chains/chains.json
IR_OUT ?= $(FLOW_DIR)/reports/scan_ir
IR_THREADS ?= $(or $(THREADS),2)

# Shift power is almost all dynamic, so the fast corner draws the most current and gives the largest drop.
IR_CORNER ?= fast_1p32V_m40C
IR_POWER_SCALE ?= 1.25
IR_LIMIT_PCT ?= 2.0
IR_MIN_ANNOTATED_PCT ?= 95
IR_SCOPE := shift_activity_tb/dut

IR_ENV := IR_DB=$(IR_DB) IR_NETLIST=$(IR_NETLIST) IR_CHAINS=$(IR_CHAINS) IR_OUT=$(IR_OUT) IR_SCOPE=$(IR_SCOPE) \
	IR_CORNER=$(IR_CORNER) IR_POWER_SCALE=$(IR_POWER_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	IR_MIN_ANNOTATED_PCT=$(IR_MIN_ANNOTATED_PCT) THREADS=$(IR_THREADS)

.PHONY: check-scan-ir check-scan-ir-faults

check-scan-ir: $(IR_DB) $(IR_NETLIST) $(IR_CHAINS)
	@mkdir -p $(IR_OUT)
	set -o pipefail; $(IR_ENV) bash scripts/ir/check_scan_ir.sh 2>&1 | tee $(IR_OUT)/check.log

check-scan-ir-faults: $(IR_DB) $(IR_NETLIST) $(IR_CHAINS)
	@mkdir -p $(IR_OUT)
	set -o pipefail; $(IR_ENV) bash scripts/ir/check_scan_ir.faults.sh 2>&1 | tee $(IR_OUT)/check_faults.log
