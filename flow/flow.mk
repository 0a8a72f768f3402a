SHELL := /bin/bash

# PATHS
GAE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
GAE_BUILD_DIR ?= $(GAE_ROOT)/build/gae
DESIGN_JSON ?= $(GAE_ROOT)/design.json
FLOW_THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad

# RTL from the design description, unless given on the command line
GAE_RTL_FILES ?= $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(DESIGN_JSON) 2>/dev/null)
GAE_RTL_INCLUDES ?= $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d.get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)
RTL_PATHS = $(abspath $(GAE_RTL_FILES))

# SETTINGS
# The platform's list also bars ICG* and SDF*. The RTL's clock gates are ICG cells, so ICG* is dropped, and SDF*
# stays barred only in synthesis, because the scan swap brings the scan flops in afterwards. DFFHQx4, DFFLQx4 and
# the asynchronous flop have no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*
ORFS_WORK = $(GAE_BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/gae/base
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(GAE_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) GAE_ROOT=$(GAE_ROOT) \
	GAE_RTL_FILES="$(RTL_PATHS)" GAE_RTL_INCLUDES="$(abspath $(GAE_RTL_INCLUDES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)"

export GAE_ROOT GAE_BUILD_DIR FLOW_HOME
export GAE_DONT_USE = $(PLACE_DONT_USE)
export GAE_MAX_SIGNAL_LAYER = M7
export GAE_MIN_SIGNAL_LAYER = M2
export GAE_UTILIZATION = 0.53
export GAE_ASPECT = 1.3

FLOOR_SCRIPTS = $(addprefix $(GAE_ROOT)/flow/,setup.tcl floorplan.tcl pdn.tcl scan_swap.tcl)
PLACE_SCRIPTS = $(addprefix $(GAE_ROOT)/flow/,setup.tcl place.tcl scan_stitch.tcl)
SDC_FILES = $(GAE_ROOT)/constraints/func.sdc

RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Each stage keeps a list of its inputs' checksums and settings. The list is rewritten only when its content
# changes, so a stage reruns on new content and never on a new date alone.
define inputs_list
	@mkdir -p $(GAE_BUILD_DIR)/stamps
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: synth floorplan place ci-flow flow-checks check-floorplan FORCE
FORCE:
.DELETE_ON_ERROR:

# SYNTHESIS
$(GAE_BUILD_DIR)/stamps/synth.inputs: FORCE
	@test -n "$(GAE_RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) is missing or lists no files"; exit 1; }
	$(call inputs_list,$(RTL_PATHS) $(GAE_ROOT)/flow/config.mk $(SDC_FILES),$(SYNTH_DONT_USE) $(FLOW_HOME))

$(GAE_BUILD_DIR)/1_synth.odb: $(GAE_BUILD_DIR)/stamps/synth.inputs
	@mkdir -p $(GAE_BUILD_DIR)/logs
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(GAE_BUILD_DIR)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $(GAE_BUILD_DIR)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/gae/base/synth_stat.txt $(GAE_BUILD_DIR)/logs/1_synth_stat.txt

synth: $(GAE_BUILD_DIR)/1_synth.odb

# FLOORPLAN, TAPS, GRID AND SCAN FLOPS
$(GAE_BUILD_DIR)/stamps/floorplan.inputs: $(GAE_BUILD_DIR)/1_synth.odb FORCE
	$(call inputs_list,$(GAE_BUILD_DIR)/1_synth.odb $(FLOOR_SCRIPTS) $(SDC_FILES),$(GAE_DONT_USE) $(GAE_UTILIZATION) $(GAE_ASPECT) $(GAE_MAX_SIGNAL_LAYER))

$(GAE_BUILD_DIR)/2_floorplan.odb: $(GAE_BUILD_DIR)/stamps/floorplan.inputs
	@mkdir -p $(GAE_BUILD_DIR)/logs $(GAE_BUILD_DIR)/reports
	set -o pipefail; $(RUN_OPENROAD) $(GAE_ROOT)/flow/floorplan.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/2_floorplan.log

floorplan: $(GAE_BUILD_DIR)/2_floorplan.odb

# PLACEMENT, SCAN CHAINS, REPAIR AND PLACED TIMING
$(GAE_BUILD_DIR)/stamps/place.inputs: $(GAE_BUILD_DIR)/2_floorplan.odb FORCE
	$(call inputs_list,$(GAE_BUILD_DIR)/2_floorplan.odb $(PLACE_SCRIPTS) $(SDC_FILES),$(GAE_DONT_USE) $(GAE_MAX_SIGNAL_LAYER) $(GAE_MIN_SIGNAL_LAYER))

$(GAE_BUILD_DIR)/3_place.odb: $(GAE_BUILD_DIR)/stamps/place.inputs
	@mkdir -p $(GAE_BUILD_DIR)/logs $(GAE_BUILD_DIR)/reports
	set -o pipefail; $(RUN_OPENROAD) $(GAE_ROOT)/flow/place.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/3_place.log

place: $(GAE_BUILD_DIR)/3_place.odb

# CI: SYNTHESIS THROUGH PLACEMENT, THEN THE FLOW AND FLOORPLAN CHECKS
flow-checks: $(GAE_BUILD_DIR)/3_place.odb
	set -o pipefail; $(RUN_OPENROAD) $(GAE_ROOT)/flow/checks.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/flow_checks.log

check-floorplan: $(GAE_BUILD_DIR)/3_place.odb
	set -o pipefail; $(RUN_OPENROAD) $(GAE_ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/check_floorplan.log

ci-flow: flow-checks check-floorplan
