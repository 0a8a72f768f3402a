SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/gae.toml

.PHONY: all ci eco-faults-test formal-sn01 request-proof cases model-test latency signoff-bench signoff-early signoff signoff-steps signoff-run signoff-release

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

# PROOFS ABOUT TWO MUTANTS
# The Sn01 operand copies with their gate held open, and the APB slave with the load enable of its request data
# stuck at 1
formal-sn01:
	formal/sn01_copies.sh rtl sim/models build/formal/sn01

request-proof:
	formal/request_hold.sh rtl build/formal/request_hold

# FAULT REPORTS OF THE ECO ROUNDS
# The reading that the ECO stage's rounds and check share, on a report whose fault names a bracketed touched net
eco-faults-test:
	tclsh scripts/eco_faults_test.tcl

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
signoff-early: $(GAE_BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(GAE_BUILD_DIR)/3_place.odb --out build/signoff/early

# SIGN-OFF
# The sign-off command records the run's main figures in runs/signoff.csv, which is committed with the run's record.
signoff:
	@case "$(GAE_BUILD_DIR)" in */build/*) ;; *) echo "signoff: GAE_BUILD_DIR must lie in a build folder"; exit 1;; esac
	rm -rf $(GAE_BUILD_DIR) $(GAE_VIEWS_DIR)
	$(MAKE) gds
	$(MAKE) --keep-going signoff-steps

# The steps after the GDS run in a sub-make with --keep-going, so that each runs even when one before it failed and
# the target still fails. A shell line holding both the sign-off command and $(MAKE) would be run under make -n.
# .WAIT keeps the order under -j.
signoff-steps: signoff-run .WAIT own-checks .WAIT views-readback .WAIT spare-reach

signoff-run:
	@mkdir -p $(GAE_BUILD_DIR)/logs
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) -D build=$(GAE_BUILD_DIR) --record 2>&1 | tee $(GAE_BUILD_DIR)/logs/signoff.log

# Release bars, on the build folder of a finished make signoff
signoff-release:
	signoff run $(SIGNOFF_CONFIG) -D build=$(GAE_BUILD_DIR) --release --out build/signoff/release

# CI
# Two sides run side by side, each one job at a time: the layout side (the flow through global placement with its
# own checks, then the early sign-off run) and the function side (the model, the reading of the ECO stage's fault
# reports, the function checks, the two proofs and the latency check). The layout side is the longer. Each writes
# its own log, which is printed when it ends, and CI fails when either side fails.
.PHONY: ci-layout ci-function
ci-layout: ci-flow signoff-early
ci-function: model-test eco-faults-test signoff-bench formal-sn01 request-proof latency

ci:
	@mkdir -p build/logs; echo "ci: the layout side writes build/logs/ci_layout.log, the function side build/logs/ci_function.log"; \
	$(MAKE) -j1 ci-layout > build/logs/ci_layout.log 2>&1 & layout=$$!; \
	$(MAKE) -j1 ci-function > build/logs/ci_function.log 2>&1; function_status=$$?; \
	cat build/logs/ci_function.log; \
	wait $$layout; layout_status=$$?; \
	cat build/logs/ci_layout.log; \
	echo "ci: function side exit $$function_status, layout side exit $$layout_status"; \
	test $$function_status -eq 0 && test $$layout_status -eq 0

# NETLIST SIMULATIONS OF OUR OWN
.PHONY: scan-shift four-state

scan-shift:
	scripts/scan_shift.sh $(GAE_BUILD_DIR)/6_final.v

four-state:
	scripts/four_state.sh $(GAE_BUILD_DIR)/6_final.v
