# REFERENCE MODEL

.PHONY: model-check model

model-check:
	python3 -m model.check

# MURPHI MODELS

MURPHI_BUILD := build/model/murphi
MURPHI_MODELS := sa_lifecycle commit_pipeline
MURPHI_CHECKERS := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%)
MURPHI_SECONDS := 300

# The thread count is fixed when rumur generates the checker.
$(MURPHI_CHECKERS:%=%.c): $(MURPHI_BUILD)/%.c: model/murphi/%.m
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	mkdir -p $(@D)
	rumur --threads 2 --output $@ $<

$(MURPHI_CHECKERS): $(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

model: $(MURPHI_CHECKERS)
	@for checker in $(MURPHI_CHECKERS); do \
	  echo "$$checker"; \
	  if ! timeout $(MURPHI_SECONDS) $$checker > $$checker.log 2>&1 || ! grep -q "No error found" $$checker.log; then \
	    grep -v "states explored\|liveness constraints" $$checker.log | tail -n 100; \
	    echo "$$checker failed or ran past $(MURPHI_SECONDS) s, log in $$checker.log"; \
	    exit 1; \
	  fi; \
	  sed -n '/State Space Explored/,$$p' $$checker.log; \
	done
