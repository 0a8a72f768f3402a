SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/gae.toml

.PHONY: all ci cases model-test latency signoff-bench signoff-early

all: place

include flow/flow.mk
include tb/tb.mk

# MODEL AND CASES
cases:
	python3 model/make_cases.py

model-test:
	python3 -m unittest discover -s model -v

# FUNCTION
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

latency:
	scripts/latency_check.sh

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
signoff-early: $(GAE_BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(GAE_BUILD_DIR)/3_place.odb

# CI
# The function checks, then the flow through global placement with its own checks, then the early sign-off run.
ci: model-test signoff-bench latency ci-flow signoff-early
