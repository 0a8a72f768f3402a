SHELL := /bin/bash

# PATHS
GAE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
GAE_BUILD_DIR ?= $(GAE_ROOT)/build/gae
GAE_VIEWS_DIR ?= $(abspath $(GAE_BUILD_DIR)/../views)
DESIGN_JSON ?= $(GAE_ROOT)/design.json
FLOW_THREADS ?= 8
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

export GAE_ROOT GAE_BUILD_DIR GAE_VIEWS_DIR FLOW_HOME
export GAE_DONT_USE = $(PLACE_DONT_USE)
export GAE_MAX_SIGNAL_LAYER = M7
export GAE_MIN_SIGNAL_LAYER = M2
export GAE_MIN_CLOCK_LAYER = M4
export GAE_UTILIZATION = 0.53
export GAE_ASPECT = 1.3

FLOOR_SCRIPTS = $(addprefix $(GAE_ROOT)/flow/,setup.tcl floorplan.tcl pdn.tcl scan_swap.tcl spares.tcl)
PLACE_SCRIPTS = $(addprefix $(GAE_ROOT)/flow/,setup.tcl place.tcl scan_common.tcl scan_stitch.tcl)
CTS_SCRIPTS = $(addprefix $(GAE_ROOT)/flow/,setup.tcl cts.tcl cts_mirror.tcl scan_common.tcl scan_order.tcl)
GRT_SCRIPTS = $(addprefix $(GAE_ROOT)/flow/,setup.tcl global_route.tcl)
ROUTE_SCRIPTS = $(addprefix $(GAE_ROOT)/flow/,setup.tcl route.tcl)
ECO_SCRIPTS = $(addprefix $(GAE_ROOT)/flow/,setup.tcl eco.tcl eco_apply.tcl eco_faults.tcl eco_route.tcl eco_check.tcl \
	eco_reroute.tcl)
FINAL_SCRIPTS = $(addprefix $(GAE_ROOT)/flow/,setup.tcl final.tcl)
SDC_FILES = $(GAE_ROOT)/constraints/func.sdc
LAYER_SETTINGS = $(GAE_DONT_USE) $(GAE_MIN_SIGNAL_LAYER) $(GAE_MIN_CLOCK_LAYER) $(GAE_MAX_SIGNAL_LAYER)

RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Each stage keeps a list of its inputs' checksums and settings. The list is rewritten only when its content
# changes, so a stage reruns on new content and never on a new date alone.
define inputs_list
	@mkdir -p $(GAE_BUILD_DIR)/stamps
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: synth floorplan place cts global-route route eco final gds views views-readback run-record own-checks own-checks-run ci-flow flow-checks check-floorplan spare-reach check-floorplan-fault FORCE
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

# CLOCK TREE, REPAIR AT SS AND FF
$(GAE_BUILD_DIR)/stamps/cts.inputs: $(GAE_BUILD_DIR)/3_place.odb FORCE
	$(call inputs_list,$(GAE_BUILD_DIR)/3_place.odb $(CTS_SCRIPTS) $(SDC_FILES),$(LAYER_SETTINGS))

$(GAE_BUILD_DIR)/4_cts.odb: $(GAE_BUILD_DIR)/stamps/cts.inputs
	@mkdir -p $(GAE_BUILD_DIR)/logs $(GAE_BUILD_DIR)/reports
	set -o pipefail; { $(RUN_OPENROAD) $(GAE_ROOT)/flow/cts.tcl && $(RUN_OPENROAD) $(GAE_ROOT)/flow/cts_mirror.tcl; } 2>&1 \
	  | tee $(GAE_BUILD_DIR)/logs/4_cts.log

cts: $(GAE_BUILD_DIR)/4_cts.odb

# GLOBAL ROUTE AND INCREMENTAL REPAIR
$(GAE_BUILD_DIR)/stamps/grt.inputs: $(GAE_BUILD_DIR)/4_cts.odb FORCE
	$(call inputs_list,$(GAE_BUILD_DIR)/4_cts.odb $(GRT_SCRIPTS) $(SDC_FILES),$(LAYER_SETTINGS))

$(GAE_BUILD_DIR)/5_1_grt.odb: $(GAE_BUILD_DIR)/stamps/grt.inputs
	@mkdir -p $(GAE_BUILD_DIR)/logs $(GAE_BUILD_DIR)/reports
	set -o pipefail; $(RUN_OPENROAD) $(GAE_ROOT)/flow/global_route.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/5_1_grt.log

global-route: $(GAE_BUILD_DIR)/5_1_grt.odb

# DETAILED ROUTE
$(GAE_BUILD_DIR)/stamps/route.inputs: $(GAE_BUILD_DIR)/5_1_grt.odb FORCE
	$(call inputs_list,$(GAE_BUILD_DIR)/5_1_grt.odb $(ROUTE_SCRIPTS),$(LAYER_SETTINGS) $(FLOW_THREADS))

$(GAE_BUILD_DIR)/5_route.odb: $(GAE_BUILD_DIR)/stamps/route.inputs
	@mkdir -p $(GAE_BUILD_DIR)/logs $(GAE_BUILD_DIR)/reports
	set -o pipefail; $(RUN_OPENROAD) $(GAE_ROOT)/flow/route.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/5_2_route.log

route: $(GAE_BUILD_DIR)/5_route.odb

# ECO ON THE ROUTED LAYOUT
# Extraction and repair of what misses there (flow/eco.tcl). With nothing to repair the routed database goes on as it
# is. Otherwise the repair is made in place on the routed database (flow/eco_apply.tcl), and the touched nets lose
# their wires. The router then routes them among the wires of all other nets, which it may route again where a
# violation names them (flow/eco_route.tcl), and the last session checks antennas and timing and writes the stage's
# database (flow/eco_check.tcl). A violation that the router leaves asks for a full route of the repaired layout
# (flow/eco_reroute.tcl) before that check. A trial may set GAE_ECO_SETUP_MARGIN and GAE_ECO_HOLD_MARGIN (ps).
GAE_ECO_SETUP_MARGIN ?= 5
GAE_ECO_HOLD_MARGIN ?= 8
export GAE_ECO_SETUP_MARGIN GAE_ECO_HOLD_MARGIN
ECO_ROUTE = GAE_ECO_DIR=$(GAE_BUILD_DIR)/eco $(RUN_OPENROAD)

$(GAE_BUILD_DIR)/stamps/eco.inputs: $(GAE_BUILD_DIR)/5_route.odb FORCE
	$(call inputs_list,$(GAE_BUILD_DIR)/5_route.odb $(ECO_SCRIPTS) $(SDC_FILES),$(LAYER_SETTINGS) $(FLOW_THREADS) $(GAE_ECO_SETUP_MARGIN) $(GAE_ECO_HOLD_MARGIN))

$(GAE_BUILD_DIR)/5_3_eco.odb: $(GAE_BUILD_DIR)/stamps/eco.inputs
	@mkdir -p $(GAE_BUILD_DIR)/logs $(GAE_BUILD_DIR)/reports
	rm -rf $(GAE_BUILD_DIR)/eco
	set -o pipefail; $(RUN_OPENROAD) $(GAE_ROOT)/flow/eco.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/5_3_eco.log
	@if [ ! -f $(GAE_BUILD_DIR)/eco/eco_changes.tcl ]; then \
	  test -f $@ || { echo "the ECO stage wrote neither a database nor a change list"; exit 1; }; \
	  echo "ECO stage: nothing to repair"; exit 0; \
	fi; \
	set -o pipefail; $(RUN_OPENROAD) $(GAE_ROOT)/flow/eco_apply.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/5_3_eco_apply.log || exit 1; \
	set -o pipefail; $(ECO_ROUTE) $(GAE_ROOT)/flow/eco_route.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/5_3_eco_route.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 3 ]; then \
	  echo "ECO full route"; \
	  $(ECO_ROUTE) $(GAE_ROOT)/flow/eco_reroute.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/5_3_eco_route_full.log || exit 1; \
	elif [ $$status -ne 0 ]; then exit 1; fi; \
	$(ECO_ROUTE) $(GAE_ROOT)/flow/eco_check.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/5_3_eco_check.log || exit 1; \
	test -f $@

eco: $(GAE_BUILD_DIR)/5_3_eco.odb

# FILL, FINAL DATABASE, EXTRACTION AND FINAL TIMING
$(GAE_BUILD_DIR)/stamps/final.inputs: $(GAE_BUILD_DIR)/5_3_eco.odb FORCE
	$(call inputs_list,$(GAE_BUILD_DIR)/5_3_eco.odb $(FINAL_SCRIPTS) $(SDC_FILES),$(FLOW_HOME))

$(GAE_BUILD_DIR)/6_final.odb: $(GAE_BUILD_DIR)/stamps/final.inputs
	@mkdir -p $(GAE_BUILD_DIR)/logs $(GAE_BUILD_DIR)/reports
	set -o pipefail; $(RUN_OPENROAD) $(GAE_ROOT)/flow/final.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/6_final.log

# GDS
# KLayout streams the DEF with the platform's layer map and the kit's cell layouts, keeping the cells as instances.
# The technology file is a run-time copy whose LEF paths count from the DEF's folder. The SRAMs have no layout.
# The DEF is streamed through a copy without the router's short end jogs, which KLayout draws shorter than OpenROAD
# (flow/stream_def.py).
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x34.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3

define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(1)
	set -o pipefail; $(PYTHON) $(GAE_ROOT)/flow/stream_def.py $(1)/6_final.def $(1)/6_final.stream.def \
	  | tee $(1)/logs/6_stream_def.log
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gae -rd in_def=$(1)/6_final.stream.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(1)/6_final.new.gds -rd tech_file=$(1)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/6_gds.log
	mv $(1)/6_final.new.gds $(1)/6_final.gds
endef

$(GAE_BUILD_DIR)/6_final.gds: $(GAE_BUILD_DIR)/6_final.odb $(GAE_ROOT)/flow/stream_def.py
	$(call stream_gds,$(GAE_BUILD_DIR))

final: $(GAE_BUILD_DIR)/6_final.odb
gds: $(GAE_BUILD_DIR)/6_final.gds

# HAND-OFF VIEWS
# The abstract, each corner's timing model and each mode's SDC are written in sessions of their own. The platform
# has one set of extraction rules, so the SPEF of both corners is the same extraction.
VIEW_SESSIONS = lef netlist ss ff func shift

$(GAE_BUILD_DIR)/stamps/view_%.done: $(GAE_BUILD_DIR)/6_final.odb $(GAE_ROOT)/flow/views.tcl $(GAE_ROOT)/constraints/func.sdc $(GAE_ROOT)/constraints/shift.sdc
	@mkdir -p $(GAE_VIEWS_DIR) $(GAE_BUILD_DIR)/logs
	set -o pipefail; GAE_VIEW=$* $(RUN_OPENROAD) $(GAE_ROOT)/flow/views.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/7_view_$*.log
	touch $@

views: $(GAE_BUILD_DIR)/6_final.gds $(foreach session,$(VIEW_SESSIONS),$(GAE_BUILD_DIR)/stamps/view_$(session).done)
	cp $(GAE_BUILD_DIR)/6_final.gds $(GAE_VIEWS_DIR)/gae.gds
	cp $(GAE_BUILD_DIR)/6_final.spef $(GAE_VIEWS_DIR)/gae_ss.spef
	cp $(GAE_BUILD_DIR)/6_final.spef $(GAE_VIEWS_DIR)/gae_ff.spef

# Each view read back by the tool that consumes it, with the Liberty's port arcs against flat timing at SS
views-readback: views
	set -o pipefail; READBACK_WORK=$(GAE_BUILD_DIR)/readback $(GAE_ROOT)/scripts/views_readback.sh $(GAE_VIEWS_DIR) \
	  2>&1 | tee $(GAE_BUILD_DIR)/logs/views_readback.log

# RUN RECORD
# The tables and pictures of a run record, from the final layout, its logs and the sign-off command's report. The
# target builds nothing of the layout, so it can be run on a finished build folder without touching it.
GAE_SIGNOFF_DIR ?= $(abspath $(GAE_BUILD_DIR)/../signoff/gae)
GAE_RECORD_DIR ?= $(abspath $(GAE_BUILD_DIR)/../record)

run-record:
	@for file in $(GAE_BUILD_DIR)/6_final.odb $(GAE_SIGNOFF_DIR)/report.json; do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(GAE_RECORD_DIR)/hold
	$(PYTHON) $(GAE_ROOT)/scripts/stage_table.py $(GAE_BUILD_DIR) --signoff $(GAE_SIGNOFF_DIR)/report.json > $(GAE_RECORD_DIR)/stages.rst
	$(PYTHON) $(GAE_ROOT)/scripts/overview_picture.py $(GAE_BUILD_DIR)/6_final.odb $(GAE_RECORD_DIR)/overview.png \
	  --spares $(GAE_BUILD_DIR)/reports/spares.txt
	cd $(GAE_BUILD_DIR) && klayout -zz -r $(GAE_ROOT)/scripts/routed_picture.py -rd def=6_final.def -rd tech=klayout.lyt \
	  -rd out=$(GAE_RECORD_DIR)/routed.png
	$(PYTHON) $(GAE_ROOT)/scripts/ir_map.py $(GAE_SIGNOFF_DIR)/ir/VSS.voltage.csv 0 $(GAE_RECORD_DIR)/ir_vss.png --scale-mv 16.2
	$(PYTHON) $(GAE_ROOT)/scripts/ir_map.py $(GAE_SIGNOFF_DIR)/ir/VDD.voltage.csv 0.7 $(GAE_RECORD_DIR)/ir_vdd.png --scale-mv 16.2
	HOLD_ODB=$(GAE_BUILD_DIR)/6_final.odb HOLD_SPEF=$(GAE_BUILD_DIR)/6_final.spef HOLD_OUT=$(GAE_RECORD_DIR)/hold/hold_buffers.txt \
	  GAE_BUILD_DIR=$(GAE_RECORD_DIR)/hold $(RUN_OPENROAD) $(GAE_ROOT)/scripts/hold_buffers.tcl > $(GAE_RECORD_DIR)/hold/run.log 2>&1 \
	  || { tail -n 5 $(GAE_RECORD_DIR)/hold/run.log; exit 1; }
	@echo "run record tables and pictures in $(GAE_RECORD_DIR)"

# OWN CHECKS ON THE FINAL LAYOUT
# Each check runs even when one before it fails, and the target fails when any does.
CLOCK_CHECKS = func:ss func:ff shift:ss shift:ff
OWN_CHECKS = clock_tree vt_share fanout floorplan scan_shift four_state

own-checks: views
	@$(MAKE) --no-print-directory own-checks-run

own-checks-run:
	@mkdir -p $(GAE_BUILD_DIR)/logs; failed=""; \
	for check in $(CLOCK_CHECKS); do \
	  mode=$${check%:*}; corner=$${check#*:}; \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(RUN_OPENROAD) $(GAE_ROOT)/scripts/check_clock_tree.tcl \
	    > $(GAE_BUILD_DIR)/logs/check_clock_tree_$${mode}_$$corner.log 2>&1 || failed="$$failed clock_tree:$$check"; \
	  tail -n 8 $(GAE_BUILD_DIR)/logs/check_clock_tree_$${mode}_$$corner.log; \
	done; \
	for check in vt_share fanout; do \
	  $(RUN_OPENROAD) $(GAE_ROOT)/scripts/check_$$check.tcl > $(GAE_BUILD_DIR)/logs/check_$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 5 $(GAE_BUILD_DIR)/logs/check_$$check.log; \
	done; \
	CHECK_LAYOUT=final $(RUN_OPENROAD) $(GAE_ROOT)/scripts/check_floorplan.tcl > $(GAE_BUILD_DIR)/logs/check_floorplan_final.log 2>&1 \
	  || failed="$$failed floorplan"; \
	tail -n 5 $(GAE_BUILD_DIR)/logs/check_floorplan_final.log; \
	for check in scan_shift four_state; do \
	  $(GAE_ROOT)/scripts/$$check.sh $(GAE_BUILD_DIR)/6_final.v > $(GAE_BUILD_DIR)/logs/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 12 $(GAE_BUILD_DIR)/logs/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# CI: SYNTHESIS THROUGH PLACEMENT, THEN THE FLOW AND FLOORPLAN CHECKS
flow-checks: $(GAE_BUILD_DIR)/3_place.odb
	set -o pipefail; $(RUN_OPENROAD) $(GAE_ROOT)/flow/checks.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/flow_checks.log

check-floorplan: $(GAE_BUILD_DIR)/3_place.odb
	set -o pipefail; $(RUN_OPENROAD) $(GAE_ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/check_floorplan.log

ci-flow: flow-checks check-floorplan check-floorplan-fault

# SPARE REACH
# The report reads the final layout and builds nothing, like the run record.
spare-reach:
	@test -f $(GAE_BUILD_DIR)/6_final.odb || { echo "missing $(GAE_BUILD_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(GAE_BUILD_DIR)/reports $(GAE_BUILD_DIR)/logs
	set -o pipefail; SPARE_ODB=$(GAE_BUILD_DIR)/6_final.odb SPARE_REACH_OUT=$(GAE_BUILD_DIR)/reports/spare_reach.txt \
	  $(RUN_OPENROAD) $(GAE_ROOT)/scripts/spare_reach.tcl 2>&1 | tee $(GAE_BUILD_DIR)/logs/spare_reach.log

# FLOORPLAN CHECK ON A FAULTY COPY
# scripts/spare_fault.tcl puts spare faults into a copy of the placed database and prints each one as the words the
# floorplan check must use. The target passes only when the check fails on the copy and names every fault.
SPARE_FAULT_DIR ?= $(abspath $(GAE_BUILD_DIR)/../spare_fault)

check-floorplan-fault: $(GAE_BUILD_DIR)/3_place.odb
	rm -rf $(SPARE_FAULT_DIR)
	@mkdir -p $(SPARE_FAULT_DIR)/reports $(SPARE_FAULT_DIR)/logs
	cp $(GAE_BUILD_DIR)/2_floorplan.odb $(SPARE_FAULT_DIR)/2_floorplan.odb
	cp $(GAE_BUILD_DIR)/reports/spares.txt $(SPARE_FAULT_DIR)/reports/spares.txt
	set -o pipefail; SPARE_ODB=$(GAE_BUILD_DIR)/3_place.odb SPARE_FAULT_ODB=$(SPARE_FAULT_DIR)/3_place.odb \
	  $(RUN_OPENROAD) $(GAE_ROOT)/scripts/spare_fault.tcl 2>&1 | tee $(SPARE_FAULT_DIR)/logs/spare_fault.log
	@log=$(SPARE_FAULT_DIR)/logs/check_floorplan.log; \
	GAE_BUILD_DIR=$(SPARE_FAULT_DIR) $(RUN_OPENROAD) $(GAE_ROOT)/scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(FAIL|floorplan check)' $$log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-fault: the check passed on the faulty copy"; exit 1; fi; \
	faults=$$(sed -n 's/^fault: //p' $(SPARE_FAULT_DIR)/logs/spare_fault.log); \
	test -n "$$faults" || { echo "check-floorplan-fault: the fault script listed no fault"; exit 1; }; \
	missed=0; \
	while IFS= read -r fault; do \
	  grep '^FAIL: ' $$log | grep -qF -- "$$fault" || { echo "check-floorplan-fault: the check does not name: $$fault"; missed=1; }; \
	done <<< "$$faults"; \
	test $$missed -eq 0 && echo "check-floorplan-fault: the check fails on the faulty copy and names every fault"
