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
