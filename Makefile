SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/gae.toml

.PHONY: all ci cases model-test latency signoff-bench signoff-early signoff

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

latency:
	scripts/latency_check.sh

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
signoff-early: $(GAE_BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(GAE_BUILD_DIR)/3_place.odb

# SIGN-OFF
# From a clean build folder: the whole flow to GDS and the views, then the sign-off command and our own checks on the
# final layout. The target fails when either fails. The sign-off command records the run's main figures in
# runs/signoff.csv, which is committed with the run's record.
signoff:
	@case "$(GAE_BUILD_DIR)" in */build/*) ;; *) echo "signoff: GAE_BUILD_DIR must lie in a build folder"; exit 1;; esac
	rm -rf $(GAE_BUILD_DIR) $(GAE_VIEWS_DIR)
	$(MAKE) views
	@mkdir -p $(GAE_BUILD_DIR)/logs; status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(GAE_BUILD_DIR) --record 2>&1 | tee $(GAE_BUILD_DIR)/logs/signoff.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# CI
# The function checks, then the flow through global placement with its own checks, then the early sign-off run.
ci: model-test signoff-bench latency ci-flow signoff-early

# NETLIST SIMULATIONS OF OUR OWN
.PHONY: scan-shift four-state

scan-shift:
	scripts/scan_shift.sh $(GAE_BUILD_DIR)/6_final.v

four-state:
	scripts/four_state.sh $(GAE_BUILD_DIR)/6_final.v
