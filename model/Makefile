# ============================================================================
# Makefile : protocol model checks
# ============================================================================

BUILD  ?= ../build/model
PYTHON ?= python3
RUNS   ?=

.PHONY: model deps clean

model:
	$(PYTHON) run_models.py --build $(BUILD) $(if $(RUNS),--only $(RUNS))

deps:
	command -v rumur >/dev/null || apt-get install -y rumur

clean:
	rm -rf $(BUILD)
