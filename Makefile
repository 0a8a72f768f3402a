SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/gae.toml

.PHONY: all ci formal-sn01 cases model-test latency signoff-bench eco-signoff-bench signoff-early signoff signoff-eco signoff-release

all: place

include flow/flow.mk
include tb/tb.mk
include eco/eco.mk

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

# The Sn01 operand copies with their gate held open, the first known survivor of the mutant draw
formal-sn01:
	formal/sn01_copies.sh rtl sim/models build/formal/sn01

# The patched copy of release 1.2, with its bench and mutants
eco-signoff-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/eco_bench

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
signoff-early: $(GAE_BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(GAE_BUILD_DIR)/3_place.odb --out build/signoff/early

# SIGN-OFF
# From clean build folders: release 1.1 rebuilt to its GDS and signed off, then the functional ECO of release 1.2 on
# its final database, the ECO layout's GDS and views, its sign-off and our own checks on it. The target fails when
# any of them fails. The sign-off command records each run's main figures in runs/signoff.csv, which is committed
# with the run's record.
ECO_SIGNOFF_CONFIG = signoff/gae_eco.toml

signoff:
	@case "$(GAE_BUILD_DIR)" in */build/*) ;; *) echo "signoff: GAE_BUILD_DIR must lie in a build folder"; exit 1;; esac
	rm -rf $(GAE_BUILD_DIR) $(GAE_VIEWS_DIR) $(ECO_BUILD_DIR) $(ECO_VIEWS_DIR)
	$(MAKE) gds
	@mkdir -p $(GAE_BUILD_DIR)/logs; status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(GAE_BUILD_DIR) --record 2>&1 | tee $(GAE_BUILD_DIR)/logs/signoff.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# The ECO half of make signoff, on a build folder that holds the 1.1 final database: the ECO, its timing in both modes
# at SS, TT and FF, GDS and views, the sign-off command, our own checks and the read-back of the views
signoff-eco:
	$(MAKE) eco-views
	@mkdir -p $(ECO_BUILD_DIR)/logs; status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(GAE_BUILD_DIR) -D eco=$(ECO_BUILD_DIR) --record 2>&1 \
	  | tee $(ECO_BUILD_DIR)/logs/signoff.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-views-readback || status=1; \
	exit $$status

# The release bars of the ECO layout, on the build folders of a finished make signoff
signoff-release:
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(GAE_BUILD_DIR) -D eco=$(ECO_BUILD_DIR) --release --out build/signoff/release

# CI
# Two sides run side by side, each one job at a time: the layout side (the flow through global placement with its
# own checks, then the early sign-off run) and the function side (the model, the function checks of both releases
# and the proofs about two mutants). The layout side is the longer. Each writes its own log, which is
# printed when it ends, and CI fails when either side fails.
.PHONY: ci-layout ci-function
ci-layout: ci-flow signoff-early
ci-function: model-test signoff-bench eco-signoff-bench formal-sn01 eco-request-proof latency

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
