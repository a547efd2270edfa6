# PHYSICAL CHECKS
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow$(if $(FLOW_TAG),-$(FLOW_TAG))
PHYSICAL_DB ?= $(FLOW_DIR)/final/macsec_ingress.odb
PHYSICAL_FLOORPLAN_DB ?= $(FLOW_DIR)/floorplan/floorplan.odb
PHYSICAL_REPORTS ?= $(FLOW_DIR)/reports/physical
PHYSICAL_CHAINS ?= $(PHYSICAL_REPORTS)/chains.json
PHYSICAL_FAULTS_DIR ?= $(FLOW_DIR)/physical_faults
PHYSICAL_CONSTRAINTS ?= constraints
PHYSICAL_OPENROAD := openroad -exit -no_init -threads 1
PHYSICAL_ENV := PHYSICAL_DB=$(PHYSICAL_DB) PHYSICAL_FLOORPLAN_DB=$(PHYSICAL_FLOORPLAN_DB) \
	PHYSICAL_CHAINS=$(PHYSICAL_CHAINS) PHYSICAL_CONSTRAINTS=$(abspath $(PHYSICAL_CONSTRAINTS)) OPENROAD="$(PHYSICAL_OPENROAD)"

.PHONY: check-physical check-physical-faults physical-chains

# The chain definition is traced afresh from the database that is checked. A failed trace leaves no
# file, which fails the balance check while the other checks still run. The checks take the database
# as it stands and never remake it, so it is no prerequisite.
physical-chains:
	@test -f $(PHYSICAL_DB) || { echo "FAIL no database $(PHYSICAL_DB)"; exit 1; }
	@mkdir -p $(PHYSICAL_REPORTS)
	@rm -f $(PHYSICAL_CHAINS)
	-set -o pipefail; SCAN_DB=$(PHYSICAL_DB) SCAN_CHAINS=$(PHYSICAL_CHAINS) \
		$(PHYSICAL_OPENROAD) scripts/scan/chain_definition.tcl 2>&1 | tee $(PHYSICAL_REPORTS)/chain_definition.log

check-physical: physical-chains
	$(PHYSICAL_ENV) PHYSICAL_REPORTS=$(PHYSICAL_REPORTS) bash scripts/physical/check_physical.sh

check-physical-faults: physical-chains
	$(PHYSICAL_ENV) PHYSICAL_FAULTS_DIR=$(PHYSICAL_FAULTS_DIR) bash scripts/physical/check_physical.faults.sh 2>&1 \
		| tee $(PHYSICAL_REPORTS)/faults.log; exit $${PIPESTATUS[0]}

# SCAN ENABLE
# The port-to-pin delay of the scan enable's tree, with the final stage's SPEF. An empty SCAN_ENABLE_SPEF
# takes placement's estimate, which serves an unrouted database only.
SCAN_ENABLE_DB ?= $(PHYSICAL_DB)
SCAN_ENABLE_SPEF ?= $(FLOW_DIR)/final/macsec_ingress.spef
SCAN_ENABLE_REPORTS ?= $(FLOW_DIR)/reports/scan_enable
SCAN_ENABLE_FAULTS_DIR ?= $(FLOW_DIR)/scan_enable_faults
SCAN_ENABLE_ENV := SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) \
	SCAN_ENABLE_CONSTRAINTS=$(abspath $(PHYSICAL_CONSTRAINTS)) OPENROAD="$(PHYSICAL_OPENROAD)"

.PHONY: check-scan-enable check-scan-enable-faults

check-scan-enable:
	@mkdir -p $(SCAN_ENABLE_REPORTS)
	set -o pipefail; $(SCAN_ENABLE_ENV) SCAN_ENABLE_REPORTS=$(SCAN_ENABLE_REPORTS) bash scripts/scan_enable/check_scan_enable.sh \
		2>&1 | tee $(SCAN_ENABLE_REPORTS)/summary.txt

check-scan-enable-faults:
	@mkdir -p $(SCAN_ENABLE_FAULTS_DIR)
	set -o pipefail; $(SCAN_ENABLE_ENV) SCAN_ENABLE_FAULTS_DIR=$(SCAN_ENABLE_FAULTS_DIR) bash scripts/scan_enable/check_scan_enable.faults.sh \
		2>&1 | tee $(SCAN_ENABLE_FAULTS_DIR)/faults.log
