# PHYSICAL FLOW
THREADS ?= 8
BUILD ?= build
FLOW_TAG ?=
FLOW_DIR ?= $(BUILD)/flow$(if $(FLOW_TAG),-$(FLOW_TAG))
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
MODES := func capture shift

FLOW_LIBRARY := flow/settings.tcl flow/lib.tcl flow/layer_rc.tcl scripts/threads/processors.c
LAYOUT_SETTINGS := flow/settings_layout.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
# The layout stages run pinned: placement, routing and repair make a different layout on another thread
# count, and the clock tree stage also on another count of processors with the same thread count. So
# THREADS does not reach them: each runs on FLOW_THREADS threads, on FLOW_CPUS, a list of exactly that
# many processors (any such list serves, and two builds side by side can take two lists), and sees
# FLOW_THREADS as the machine's processor count through scripts/threads/processors.c, loaded with
# LD_PRELOAD. OpenROAD lowers a thread count above the machine's hardware threads without failing, so
# each stamp checks the list and asks OpenROAD for the count it gives, and stops the build where either
# falls short (scripts/threads/tool_threads.sh); each stage fails and removes its output where its log
# shows a session on another count or without the library (scripts/threads/check_threads.sh).
FLOW_THREADS := 8
FLOW_CPUS ?= 0-7
PROCESSORS_SHIM := $(abspath $(BUILD))/tools/processors.so
FLOW_ENV := FLOW_DIR=$(FLOW_DIR) THREADS=$(FLOW_THREADS)
# $(call pinned_openroad,THREADS,CPUS): OpenROAD on THREADS threads, on the processors CPUS, shown
# THREADS as the machine's processor count.
pinned_openroad = env FLOW_PROCESSORS=$(1) LD_PRELOAD=$(PROCESSORS_SHIM) taskset -c $(2) openroad -exit -no_init -threads $(1)
OPENROAD := $(call pinned_openroad,$(FLOW_THREADS),$(FLOW_CPUS))
LOGS := $(FLOW_DIR)/logs

.PHONY: synth scan floorplan place cts route eco tune final gds ci-flow check-floorplan check-floorplan-faults flow-constraints flow-faults flow-clean \
	check-threads check-threads-faults check-layout-digests check-layout-digests-faults layout-digests FORCE

synth: $(FLOW_DIR)/synth/netlist.v
scan: $(FLOW_DIR)/scan/scan.odb
floorplan: $(FLOW_DIR)/floorplan/floorplan.odb
place: $(FLOW_DIR)/place/placed.odb
cts: $(FLOW_DIR)/cts/cts.odb
route: $(FLOW_DIR)/route/routed.odb
eco: $(FLOW_DIR)/route/eco.odb
tune: $(FLOW_DIR)/route/tuned.odb
final: $(FLOW_DIR)/final/$(TOP).odb
gds: $(FLOW_DIR)/final/$(TOP).gds
flow-constraints: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/constraints_$(mode).txt)
ci-flow: $(FLOW_DIR)/place/global.odb flow-constraints flow-faults check-floorplan check-floorplan-faults check-threads-faults \
	check-layout-digests-faults

# STAMPS
# A stamp holds a hash of its stage's inputs and of the thread count that OpenROAD gives, and is
# rewritten only when that hash changes, so a stage reruns when the content of its inputs changes and
# never for a date alone.
define stamp
	@mkdir -p $(@D)
	@given=$$(bash scripts/threads/tool_threads.sh $(FLOW_THREADS) $(FLOW_CPUS) $(PROCESSORS_SHIM)) && \
		{ echo "$(FLOW_HOME) $(PDK_ROOT) threads $$given processors $$given"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Every stamp asks OpenROAD for its count through the processor count library, built here.
$(PROCESSORS_SHIM): scripts/threads/processors.c
	@mkdir -p $(@D)
	gcc -O2 -shared -fPIC -o $@ $< -ldl

$(FLOW_DIR)/synth/inputs.sha256 $(FLOW_DIR)/scan/inputs.sha256 $(FLOW_DIR)/floorplan/inputs.sha256 \
	$(FLOW_DIR)/place/global.sha256 $(FLOW_DIR)/place/placed.sha256 $(FLOW_DIR)/cts/inputs.sha256 $(FLOW_DIR)/route/global.sha256 \
	$(FLOW_DIR)/route/detail.sha256 $(FLOW_DIR)/route/eco.sha256 $(FLOW_DIR)/route/tuned.sha256 $(FLOW_DIR)/final/inputs.sha256 \
	$(FLOW_DIR)/final/gds.sha256 $(FLOW_DIR)/reports/constraints.sha256: | $(PROCESSORS_SHIM)

# $(call ran_on,COUNT,LOG...): fails and removes the target unless every OpenROAD session in the logs
# ran on COUNT threads.
ran_on = bash scripts/threads/check_threads.sh $(1) $(2) || { rm -f $@; exit 1; }

# $(call recorded_layout,KEY): fails and removes the stage's output KEY (a path in FLOW_DIR) unless it
# equals the recorded layout's (runs/layout_digests.txt); NEW_LAYOUT=1 builds a new layout on.
NEW_LAYOUT ?= 0
recorded_layout = NEW_LAYOUT=$(NEW_LAYOUT) bash scripts/layout/digest.sh check $(FLOW_DIR) $(1) || { rm -f $(FLOW_DIR)/$(1); exit 1; }

$(FLOW_DIR)/synth/inputs.sha256: $(RTL_FILES) flow/synth.tcl flow/abc.script $(FLOW_LIBRARY) FORCE
	$(stamp)

$(FLOW_DIR)/scan/inputs.sha256: $(FLOW_DIR)/synth/netlist.v flow/scan.tcl $(FLOW_LIBRARY) FORCE
	$(stamp)

$(FLOW_DIR)/floorplan/inputs.sha256: $(FLOW_DIR)/scan/scan.odb flow/floorplan.tcl $(FLOW_LIBRARY) FORCE
	$(stamp)

$(FLOW_DIR)/place/global.sha256: $(FLOW_DIR)/floorplan/floorplan.odb flow/place_global.tcl $(CONSTRAINTS) $(FLOW_LIBRARY) FORCE
	$(stamp)

$(FLOW_DIR)/place/placed.sha256: $(FLOW_DIR)/place/global.odb flow/place_detail.tcl $(CONSTRAINTS) $(FLOW_LIBRARY) FORCE
	$(stamp)

$(FLOW_DIR)/cts/inputs.sha256: $(FLOW_DIR)/scan_chains/stitched.odb flow/cts.tcl $(CONSTRAINTS) $(FLOW_LIBRARY) $(LAYOUT_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/route/global.sha256: $(FLOW_DIR)/cts/cts.odb flow/route_global.tcl $(CONSTRAINTS) $(FLOW_LIBRARY) $(LAYOUT_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/route/detail.sha256: $(FLOW_DIR)/route/global.odb flow/route_detail.tcl $(FLOW_LIBRARY) $(LAYOUT_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/route/eco.sha256: $(FLOW_DIR)/route/routed.odb flow/eco.tcl flow/extract.tcl flow/lib_layout.tcl $(CONSTRAINTS) $(FLOW_LIBRARY) $(LAYOUT_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/route/tuned.sha256: $(FLOW_DIR)/route/eco.odb flow/eco_tune.tcl flow/extract.tcl flow/lib_layout.tcl $(CONSTRAINTS) $(FLOW_LIBRARY) $(LAYOUT_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/final/inputs.sha256: $(FLOW_DIR)/route/tuned.odb flow/final.tcl flow/lib_layout.tcl $(FLOW_LIBRARY) $(LAYOUT_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/final/gds.sha256: $(FLOW_DIR)/final/$(TOP).odb flow/gds.py FORCE
	$(stamp)

$(FLOW_DIR)/reports/constraints.sha256: $(FLOW_DIR)/place/global.odb flow/check_constraints.tcl $(CONSTRAINTS) $(FLOW_LIBRARY) FORCE
	$(stamp)

# STAGES
$(FLOW_DIR)/synth/netlist.v: $(FLOW_DIR)/synth/inputs.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log | { grep -E '^(ERROR|Warning)' || true; }
	@$(call recorded_layout,synth/netlist.v)

$(FLOW_DIR)/scan/scan.odb: $(FLOW_DIR)/scan/inputs.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/scan.log)
	@$(call recorded_layout,scan/scan.odb)

$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan/inputs.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/floorplan.log)
	@$(call recorded_layout,floorplan/floorplan.odb)

$(FLOW_DIR)/place/global.odb: $(FLOW_DIR)/place/global.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) $(OPENROAD) flow/place_global.tcl 2>&1 | tee $(LOGS)/place_global.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/place_global.log)
	@$(call recorded_layout,place/global.odb)

$(FLOW_DIR)/place/placed.odb: $(FLOW_DIR)/place/placed.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) $(OPENROAD) flow/place_detail.tcl 2>&1 | tee $(LOGS)/place_detail.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/place_detail.log)
	@$(call recorded_layout,place/placed.odb)

$(FLOW_DIR)/cts/cts.odb: $(FLOW_DIR)/cts/inputs.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/cts.log)
	@$(call recorded_layout,cts/cts.odb)

$(FLOW_DIR)/route/global.odb: $(FLOW_DIR)/route/global.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) $(OPENROAD) flow/route_global.tcl 2>&1 | tee $(LOGS)/route_global.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/route_global.log)
	@$(call recorded_layout,route/global.odb)

$(FLOW_DIR)/route/routed.odb: $(FLOW_DIR)/route/detail.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) $(OPENROAD) flow/route_detail.tcl 2>&1 | tee $(LOGS)/route_detail.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/route_detail.log)
	@$(call recorded_layout,route/routed.odb)

# Five rounds of repair and reroute, each in a session of its own and reading the one before: two in
# functional mode, hold alone in shift mode, functional setup by sizing alone, then buffers beside the
# single-size gates on the last setup misses.
$(FLOW_DIR)/route/eco.odb: $(FLOW_DIR)/route/eco.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) ECO_ROUND=1 ECO_OUTPUT=eco1.odb $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco1.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/eco1.log)
	@$(call recorded_layout,route/eco1.odb)
	set -o pipefail; $(FLOW_ENV) ECO_ROUND=2 ECO_OUTPUT=eco2.odb $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco2.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/eco2.log)
	@$(call recorded_layout,route/eco2.odb)
	set -o pipefail; $(FLOW_ENV) ECO_ROUND=3 ECO_OUTPUT=eco3.odb $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco3.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/eco3.log)
	@$(call recorded_layout,route/eco3.odb)
	set -o pipefail; $(FLOW_ENV) ECO_ROUND=4 ECO_OUTPUT=eco4.odb $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco4.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/eco4.log)
	@$(call recorded_layout,route/eco4.odb)
	set -o pipefail; $(FLOW_ENV) ECO_ROUND=5 ECO_OUTPUT=eco.odb $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco5.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/eco5.log)
	@$(call recorded_layout,route/eco.odb)

# One more round in a stage of its own: useful skew, late leaves and clock sink slew, sizing and hold, in
# the extracted view with the changed nets estimated (flow/eco_tune.tcl). Its second pass repeats it on
# the first's routed database where that still misses setup or hold, and otherwise keeps that database.
$(FLOW_DIR)/route/tuned.odb: $(FLOW_DIR)/route/tuned.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) TUNE_PASS=1 $(OPENROAD) flow/eco_tune.tcl 2>&1 | tee $(LOGS)/tune.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/tune.log)
	@$(call recorded_layout,route/tune1.odb)
	set -o pipefail; $(FLOW_ENV) TUNE_PASS=2 $(OPENROAD) flow/eco_tune.tcl 2>&1 | tee $(LOGS)/tune2.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/tune2.log)
	@$(call recorded_layout,route/tuned.odb)

$(FLOW_DIR)/final/$(TOP).odb: $(FLOW_DIR)/final/inputs.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/final.log)
	@$(call recorded_layout,final/$(TOP).odb)

$(FLOW_DIR)/final/$(TOP).v $(FLOW_DIR)/final/$(TOP).def: $(FLOW_DIR)/final/$(TOP).odb ;

# GDS
# The kit's SRAM views come first, as in the flow's own macro_view.
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACRO_MASTERS),$(SRAM_DIR)/lef/$(macro).lef)
GDS_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACRO_MASTERS),$(SRAM_DIR)/gds/$(macro).gds)

$(FLOW_DIR)/final/$(TOP).gds: $(FLOW_DIR)/final/gds.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final/$(TOP).def $@ $(PLATFORM_DIR)/sg13g2.map $(GDS_LEFS) $(GDS_VIEWS) 2>&1 | tee $(LOGS)/gds.log

$(FLOW_DIR)/reports/constraints_%.txt: $(FLOW_DIR)/reports/constraints.sha256
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) MODE=$* $(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $(LOGS)/constraints_$*.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/constraints_$*.log)

# CHECKS
# These always run: they judge the databases and the settings as they are now. CHECK_STAGE=placed
# holds the detailed placement to the floorplan targets in place of the global one.
CHECK_STAGE ?= global
flow-faults: $(FLOW_DIR)/place/global.odb
	@mkdir -p $(LOGS)
	$(FLOW_ENV) OPENROAD="$(OPENROAD)" bash flow/faults.sh 2>&1 | tee $(LOGS)/flow_faults.log; exit $${PIPESTATUS[0]}

check-floorplan: $(FLOW_DIR)/place/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS)
	set -o pipefail; $(FLOW_ENV) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	@$(call ran_on,$(FLOW_THREADS),$(LOGS)/check_floorplan.log)

check-floorplan-faults: $(FLOW_DIR)/place/global.odb
	@mkdir -p $(LOGS)
	$(FLOW_ENV) OPENROAD="$(OPENROAD)" bash scripts/check_floorplan.faults.sh 2>&1 | tee $(LOGS)/check_floorplan_faults.log; exit $${PIPESTATUS[0]}

# Every layout stage's log, at the pinned count, and scan stitching's at its own: the stages fail one
# by one when they run, and this reads the logs of the layout as it stands.
LAYOUT_KEYS := synth/netlist.v scan/scan.odb floorplan/floorplan.odb place/global.odb place/placed.odb scan_chains/stitched.odb \
	cts/cts.odb route/global.odb route/routed.odb route/eco1.odb route/eco2.odb route/eco3.odb route/eco4.odb route/eco.odb \
	route/tune1.odb route/tuned.odb final/$(TOP).odb
LAYOUT_LOGS := scan floorplan place_global place_detail cts route_global route_detail eco1 eco2 eco3 eco4 eco5 tune tune2 final
check-threads:
	bash scripts/threads/check_threads.sh $(FLOW_THREADS) $(foreach log,$(LAYOUT_LOGS),$(LOGS)/$(log).log)
	bash scripts/threads/check_threads.sh $(SCAN_THREADS) $(LOGS)/scan_chains.log

check-threads-faults: $(PROCESSORS_SHIM)
	bash scripts/threads/check_threads.faults.sh $(PROCESSORS_SHIM)

# The layout as it stands against the recorded layout, stage by stage, whatever NEW_LAYOUT says; and
# the digest file renewed from the build folder (LAYOUT_RUN names the run, for the file's header).
check-layout-digests:
	@status=0; for key in $(LAYOUT_KEYS); do NEW_LAYOUT=0 bash scripts/layout/digest.sh check $(FLOW_DIR) $$key || status=1; done; exit $$status

check-layout-digests-faults:
	bash scripts/layout/digest.faults.sh

layout-digests:
	@test -n "$(LAYOUT_RUN)" || { echo "LAYOUT_RUN must name the run that built $(FLOW_DIR)"; exit 1; }
	bash scripts/layout/digest.sh write $(FLOW_DIR) "$(LAYOUT_RUN)" > runs/layout_digests.txt.new
	mv runs/layout_digests.txt.new runs/layout_digests.txt

flow-clean:
	rm -rf $(FLOW_DIR)

FORCE:

# LAYOUT PICTURE
# The macros, the cells coloured by unit and the clock trunk, without the power grid. The dump is read
# from the final database and drawn with numpy and ImageMagick, in a palette of 64 colours so that the
# picture is small enough to commit.
LAYOUT_PICTURE ?= runs/layout.png
LAYOUT_PICTURE_DATA ?= $(FLOW_DIR)/reports/layout_picture.txt
.PHONY: layout-picture
layout-picture: $(FLOW_DIR)/final/$(TOP).odb
	@mkdir -p $(dir $(LAYOUT_PICTURE_DATA))
	PICTURE_DB=$< PICTURE_DATA=$(LAYOUT_PICTURE_DATA) openroad -exit -no_init -threads 1 scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(LAYOUT_PICTURE_DATA) $(LAYOUT_PICTURE)
