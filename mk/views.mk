# HAND-OFF VIEWS
# Every view is built from the final layout of FLOW_DIR into VIEWS_DIR. VIEWS_SCAN_NETLIST and
# VIEWS_CONSTRAINTS can name the stitched netlist and the constraints folder of an earlier layout.
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow$(if $(FLOW_TAG),-$(FLOW_TAG))
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SCAN_NETLIST ?= $(FLOW_DIR)/scan_chains/netlist.v
VIEWS_CONSTRAINTS ?= constraints
# The views are committed and the sign-off command holds them equal to the built ones, so they are
# written on the layout stages' thread count and processors.
VIEWS_THREADS := $(FLOW_THREADS)
VIEWS_FINAL := $(FLOW_DIR)/final
VIEWS_DB := $(VIEWS_FINAL)/$(TOP).odb
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_REPORTS := $(VIEWS_DIR)/reports
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func capture shift
VIEWS_OPENROAD := $(call pinned_openroad,$(VIEWS_THREADS),$(FLOW_CPUS))
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS) THREADS=$(VIEWS_THREADS)
VIEWS_SCRIPTS := scripts/views/views_lib.tcl $(FLOW_LIBRARY) $(LAYOUT_SETTINGS)
# The views read the layout as it stands and never remake it.
VIEWS_KEEP := -o $(VIEWS_DB) -o $(VIEWS_FINAL)/$(TOP).v -o $(VIEWS_FINAL)/$(TOP).gds -o $(VIEWS_SCAN_NETLIST)

VIEWS_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef \
	$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_DIR)/$(TOP)_scan.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	$(VIEWS_DIR)/$(TOP)_chains.json
VIEWS_TIMING := $(foreach mode,$(VIEWS_MODES),$(VIEWS_REPORTS)/timing_$(mode)_slow_1p08V_125C.txt $(VIEWS_REPORTS)/timing_$(mode)_fast_1p32V_m40C.txt)
VIEWS_IR := $(VIEWS_REPORTS)/ir_func.txt $(VIEWS_REPORTS)/ir_shift.txt

.PHONY: views views-files views-commit views-check views-check-faults

# The files alone, for the sign-off command's rebuilt check; the reports follow in the own checks.
views-files: $(VIEWS_FILES)

views: $(VIEWS_FILES) $(VIEWS_TIMING) $(VIEWS_IR)
	@grep -H -E '^(tns|wns|worst slack)' $(VIEWS_TIMING)
	@grep -h -E '^(drop|SCAN IR)' $(VIEWS_REPORTS)/ir_shift.txt
	@grep -h -E '^  drop/' $(VIEWS_REPORTS)/ir_func.txt

# GDS AND NETLISTS
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_FINAL)/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_scan.v: $(VIEWS_SCAN_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# LEF ABSTRACT AND NETLIST WITH SUPPLY PINS
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).pg.v &: $(VIEWS_DB) scripts/views/abstract.tcl $(VIEWS_SCRIPTS) | $(PROCESSORS_SHIM)
	@mkdir -p $(VIEWS_LOGS)
	set -o pipefail; $(VIEWS_ENV) VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_PG_NETLIST=$(VIEWS_DIR)/$(TOP).pg.v \
		$(VIEWS_OPENROAD) scripts/views/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/abstract.log
	@$(call ran_on,$(VIEWS_THREADS),$(VIEWS_LOGS)/abstract.log)

# PARASITICS
# The kit's qualified OpenRCX rules are the nominal ones from its reference extractor, which the flow uses
# too. Its min, nom and max rules made with Magic are left out of the kit's own flow setup, so one
# extraction serves the three corners: nominal at the typical corner, and with its capacitance scaled as
# sign-off scales it at the slow and fast corners.
$(VIEWS_WORK)/$(TOP).spef $(VIEWS_WORK)/$(TOP)_slow.spef $(VIEWS_WORK)/$(TOP)_fast.spef &: $(VIEWS_DB) flow/extract.tcl \
		$(FLOW_LIBRARY) | $(PROCESSORS_SHIM)
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	set -o pipefail; EXTRACT_DB=$(VIEWS_DB) EXTRACT_SPEF=$(VIEWS_WORK)/$(TOP).spef \
		EXTRACT_SLOW_SPEF=$(VIEWS_WORK)/$(TOP)_slow.spef EXTRACT_FAST_SPEF=$(VIEWS_WORK)/$(TOP)_fast.spef \
		THREADS=$(VIEWS_THREADS) $(VIEWS_OPENROAD) flow/extract.tcl 2>&1 | tee $(VIEWS_LOGS)/extract.log
	@$(call ran_on,$(VIEWS_THREADS),$(VIEWS_LOGS)/extract.log)

$(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef: $(VIEWS_WORK)/$(TOP)_slow.spef
	ln -f $< $@

$(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.spef: $(VIEWS_WORK)/$(TOP).spef
	ln -f $< $@

$(VIEWS_DIR)/$(TOP)_fast_1p32V_m40C.spef: $(VIEWS_WORK)/$(TOP)_fast.spef
	ln -f $< $@

# SDC AND TIMING REPORTS
# Each mode and corner is timed in a session of its own, as sign-off does. The slow session also writes
# the mode's standalone SDC.
$(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_REPORTS)/timing_%_slow_1p08V_125C.txt: $(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef \
		scripts/views/timing.tcl $(VIEWS_SCRIPTS) $(wildcard $(VIEWS_CONSTRAINTS)/*.sdc) | $(PROCESSORS_SHIM)
	@mkdir -p $(VIEWS_LOGS)
	set -o pipefail; $(VIEWS_ENV) MODE=$* CORNER=slow_1p08V_125C VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef \
		VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$*.sdc VIEWS_REPORT=$(VIEWS_REPORTS)/timing_$*_slow_1p08V_125C.txt \
		$(VIEWS_OPENROAD) scripts/views/timing.tcl 2>&1 | tee $(VIEWS_LOGS)/timing_$*_slow_1p08V_125C.log
	@$(call ran_on,$(VIEWS_THREADS),$(VIEWS_LOGS)/timing_$*_slow_1p08V_125C.log)

$(VIEWS_REPORTS)/timing_%_fast_1p32V_m40C.txt: $(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_fast_1p32V_m40C.spef \
		scripts/views/timing.tcl $(VIEWS_SCRIPTS) $(wildcard $(VIEWS_CONSTRAINTS)/*.sdc) | $(PROCESSORS_SHIM)
	@mkdir -p $(VIEWS_LOGS)
	set -o pipefail; $(VIEWS_ENV) MODE=$* CORNER=fast_1p32V_m40C VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_fast_1p32V_m40C.spef VIEWS_REPORT=$@ \
		$(VIEWS_OPENROAD) scripts/views/timing.tcl 2>&1 | tee $(VIEWS_LOGS)/timing_$*_fast_1p32V_m40C.log
	@$(call ran_on,$(VIEWS_THREADS),$(VIEWS_LOGS)/timing_$*_fast_1p32V_m40C.log)

# LIBERTY
# write_timing_model counts the input ports' driving cell into every arc, so the models are written
# from the functional SDC without it.
$(VIEWS_WORK)/model.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_WORK)/model.sdc scripts/views/model.tcl $(VIEWS_SCRIPTS) | $(PROCESSORS_SHIM)
	@mkdir -p $(VIEWS_LOGS)
	set -o pipefail; $(VIEWS_ENV) CORNER=$* VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEWS_MODEL_SDC=$(VIEWS_WORK)/model.sdc \
		VIEWS_LIB=$@ $(VIEWS_OPENROAD) scripts/views/model.tcl 2>&1 | tee $(VIEWS_LOGS)/model_$*.log
	@$(call ran_on,$(VIEWS_THREADS),$(VIEWS_LOGS)/model_$*.log)

# SCAN CHAIN DEFINITION
$(VIEWS_WORK)/chains.json: $(VIEWS_DB) scripts/scan/chain_definition.tcl scripts/scan/scan_lib.tcl | $(PROCESSORS_SHIM)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	set -o pipefail; SCAN_DB=$(VIEWS_DB) SCAN_CHAINS=$@ \
		$(VIEWS_OPENROAD) scripts/scan/chain_definition.tcl 2>&1 | tee $(VIEWS_LOGS)/chain_definition.log
	@$(call ran_on,$(VIEWS_THREADS),$(VIEWS_LOGS)/chain_definition.log)

$(VIEWS_DIR)/$(TOP)_chains.json: $(VIEWS_WORK)/chains.json scripts/views/chain_view.py
	@mkdir -p $(VIEWS_REPORTS)
	set -o pipefail; python3 scripts/views/chain_view.py $< $@ | tee $(VIEWS_REPORTS)/chains.txt

# IR DROP
# Random-fill shift comes from our own check, the functional workload from the sign-off command's power
# and ir checks. Each report stands whatever its verdict, since make signoff judges both.
$(VIEWS_REPORTS)/ir_shift.txt: $(VIEWS_DB) $(VIEWS_FINAL)/$(TOP).v $(VIEWS_WORK)/chains.json
	@mkdir -p $(VIEWS_REPORTS)
	rm -f $(VIEWS_WORK)/scan_ir/scan_ir.txt
	-$(MAKE) --no-print-directory $(VIEWS_KEEP) check-scan-ir IR_DB=$(VIEWS_DB) IR_NETLIST=$(VIEWS_FINAL)/$(TOP).v \
		IR_CHAINS=$(VIEWS_WORK)/chains.json IR_OUT=$(VIEWS_WORK)/scan_ir IR_THREADS=$(VIEWS_THREADS)
	grep -qE '^SCAN IR (PASS|FAIL)$$' $(VIEWS_WORK)/scan_ir/scan_ir.txt
	cp $(VIEWS_WORK)/scan_ir/scan_ir.txt $@

$(VIEWS_REPORTS)/ir_func.txt: $(VIEWS_DB) $(CONFIG) scripts/views/ir_report.py
	@mkdir -p $(VIEWS_REPORTS) $(VIEWS_LOGS)
	-signoff run $(CONFIG) --only power,ir -D layout=$(FLOW_DIR) --out $(VIEWS_WORK)/signoff_ir -j $(VIEWS_THREADS) \
		> $(VIEWS_LOGS)/signoff_ir.log 2>&1
	python3 scripts/views/ir_report.py $(VIEWS_WORK)/signoff_ir $@

# COMMITTED VIEWS
views-commit:
	@mkdir -p views
	cp $(VIEWS_DIR)/*.lef $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.sdc views/

# CHECKS
# The views against the final netlist, and OpenSTA's reading of each; the faults target passes when
# every broken view is caught.
VIEWS_CHECKED := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_DIR)/$(TOP)_scan.v $(VIEWS_DIR)/$(TOP).lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

views-check: $(VIEWS_CHECKED)
	VIEWS_DIR=$(VIEWS_DIR) bash scripts/views/check_views.sh

views-check-faults: $(VIEWS_CHECKED)
	set -o pipefail; VIEWS_DIR=$(VIEWS_DIR) bash scripts/views/check_views.faults.sh 2>&1 | tee $(VIEWS_DIR)/check_faults.log
