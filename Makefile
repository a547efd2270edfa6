# Top-level make file of macsec_ingress

SHELL := /bin/bash
TOP := macsec_ingress
CONFIG := signoff/$(TOP).toml
THREADS ?= 8
BUILD := build

.PHONY: all ci bench bursts burst-search mutants early units clean

all: place

-include mk/model.mk
-include mk/flow.mk
-include mk/scan.mk
-include mk/gate.mk
-include mk/physical.mk
-include mk/ir.mk
-include mk/views.mk
-include mk/signoff.mk
-include mk/formal.mk

# SIGN-OFF GROUPS
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench -j $(THREADS)

# Burst latency against the stated figures, outside the signed-off bench runs
bursts:
	BENCH_BUILD=$(BUILD)/bench THREADS=$(THREADS) tests/run_bench.sh --extra latency_bursts

burst-search:
	BENCH_BUILD=$(BUILD)/bench THREADS=$(THREADS) tests/burst_search.sh

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff-mutants -j $(THREADS)

early: $(BUILD)/flow/place/global.odb
	signoff run $(CONFIG) --early $(BUILD)/flow/place/global.odb --out $(BUILD)/signoff-early -j $(THREADS)

# UNIT TESTS
units:
	@status=0; for script in tests/unit/run_*.sh; do bash $$script || status=1; done; exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash .ci/steps.sh

clean:
	rm -rf $(BUILD)/*
