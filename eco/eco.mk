# RELEASE 1.2: FUNCTIONAL ECO ON THE 1.1 LAYOUT
# The 1.1 sources and flow stay as they are. The patched RTL and testbench are copies in the ECO build folder, and
# the ECO stage edits a copy of the 1.1 final database.
ECO_BUILD_DIR ?= $(abspath $(GAE_BUILD_DIR)/../gae_eco)
ECO_SOURCE_DIR = $(ECO_BUILD_DIR)/src
ECO_VIEWS_DIR ?= $(abspath $(GAE_BUILD_DIR)/../views_eco)
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE_DIR)/,$(GAE_RTL_FILES))
ECO_PATCHES = $(GAE_ROOT)/eco/rtl.patch $(GAE_ROOT)/eco/bench.patch

.PHONY: eco-sources eco-synth eco-diff eco-layout eco-gds eco-views eco-views-readback eco-own-checks eco-record eco-request-proof

# PATCHED SOURCES
$(ECO_SOURCE_DIR)/design.json: $(DESIGN_JSON) $(RTL_PATHS) $(wildcard $(GAE_ROOT)/tb/*) $(ECO_PATCHES) $(GAE_ROOT)/eco/sources.py
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r $(GAE_ROOT)/rtl $(GAE_ROOT)/tb $(ECO_SOURCE_DIR)/
	patch -p1 -s -d $(ECO_SOURCE_DIR) < $(GAE_ROOT)/eco/rtl.patch
	patch -p1 -s -d $(ECO_SOURCE_DIR) < $(GAE_ROOT)/eco/bench.patch
	$(PYTHON) $(GAE_ROOT)/eco/sources.py $(DESIGN_JSON) $(ECO_SOURCE_DIR) $(GAE_ROOT) > $@.new
	mv $@.new $@

eco-sources: $(ECO_SOURCE_DIR)/design.json

# The mutant of the patched APB slave whose load enable of the request data is stuck at 1 (second mutant draw),
# proved to give the slave's outputs under the APB3 protocol except PRDATA after an APB reset that cuts a request,
# the case that the bench's cut writes test, with a cover run and a control run that must fail
eco-request-proof: eco-sources
	$(GAE_ROOT)/formal/request_hold.sh $(ECO_SOURCE_DIR)/rtl $(ECO_BUILD_DIR)/request_hold

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis as the base flow's, on the patched copy. Its netlist is the reference of the ECO's
# equivalence check.
ECO_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(GAE_ROOT)/flow/config.mk \
	WORK_HOME=$(ECO_BUILD_DIR)/orfs FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) GAE_ROOT=$(GAE_ROOT) \
	GAE_RTL_FILES="$(ECO_RTL_FILES)" GAE_RTL_INCLUDES="" DONT_USE_CELLS="$(SYNTH_DONT_USE)"

$(ECO_BUILD_DIR)/stamps/synth.inputs: $(ECO_SOURCE_DIR)/design.json FORCE
	@mkdir -p $(ECO_BUILD_DIR)/stamps
	@{ sha256sum $(ECO_RTL_FILES) $(GAE_ROOT)/flow/config.mk $(SDC_FILES); echo '$(SYNTH_DONT_USE) $(FLOW_HOME)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of the patched synthesis changed"; fi

$(ECO_BUILD_DIR)/1_synth.v: $(ECO_BUILD_DIR)/stamps/synth.inputs
	@mkdir -p $(ECO_BUILD_DIR)/logs
	$(ECO_ORFS_MAKE) clean_synth
	$(ECO_ORFS_MAKE) synth
	cp $(ECO_BUILD_DIR)/orfs/results/asap7/gae/base/1_2_yosys.v $@

eco-synth: $(ECO_BUILD_DIR)/1_synth.v

# LOGIC DIFFERENCE
# The cells to add and the pins to reconnect, from the 1.1 and patched netlists, with the nets they read taken from
# the 1.1 layout.
$(ECO_BUILD_DIR)/eco_patch.tcl: $(ECO_BUILD_DIR)/1_synth.v $(GAE_BUILD_DIR)/1_synth.v $(GAE_BUILD_DIR)/6_final.v $(GAE_ROOT)/eco/logic_diff.py
	$(PYTHON) $(GAE_ROOT)/eco/logic_diff.py $(GAE_BUILD_DIR)/1_synth.v $(ECO_BUILD_DIR)/1_synth.v \
	  $(GAE_BUILD_DIR)/6_final.v $(ECO_BUILD_DIR)/logic_diff.txt $@.new
	mv $@.new $@

eco-diff: $(ECO_BUILD_DIR)/eco_patch.tcl

# ECO STAGE
# Cells added and placed, touched nets routed incrementally, then extraction, timing of both modes at SS, TT and FF,
# and the final database, DEF, netlist and SPEF.
# The router runs in a session of its own, on the placed database with its access points (eco/eco_place.tcl). The
# chain report of 1.1 goes with it for our own checks, because the ECO changes no chain.
$(ECO_BUILD_DIR)/eco_placed.odb: $(ECO_BUILD_DIR)/eco_patch.tcl $(GAE_BUILD_DIR)/6_final.odb $(GAE_ROOT)/eco/eco_place.tcl $(SDC_FILES)
	@mkdir -p $(ECO_BUILD_DIR)/logs $(ECO_BUILD_DIR)/reports
	cp $(GAE_BUILD_DIR)/reports/scan_chains.txt $(ECO_BUILD_DIR)/reports/scan_chains.txt
	set -o pipefail; GAE_ECO_DIR=$(ECO_BUILD_DIR) $(RUN_OPENROAD) $(GAE_ROOT)/eco/eco_place.tcl 2>&1 | tee $(ECO_BUILD_DIR)/logs/eco_place.log

# Each round routes in one session and checks the layout around the change in the next, which ends the stage with
# the final database when it finds no fault. A fault asks for another round, four at most.
$(ECO_BUILD_DIR)/6_final.odb: $(ECO_BUILD_DIR)/eco_placed.odb $(GAE_ROOT)/eco/eco_route.tcl $(GAE_ROOT)/eco/eco_final.tcl $(SDC_FILES)
	@set -o pipefail; for round in 1 2 3 4; do \
	  echo "ECO routing round $$round"; \
	  ECO_ROUND=$$round GAE_ECO_DIR=$(ECO_BUILD_DIR) $(RUN_OPENROAD) $(GAE_ROOT)/eco/eco_route.tcl 2>&1 \
	    | tee $(ECO_BUILD_DIR)/logs/eco_route_stage_$$round.log || exit 1; \
	  ECO_ROUND=$$round GAE_ECO_DIR=$(ECO_BUILD_DIR) $(RUN_OPENROAD) $(GAE_ROOT)/eco/eco_final.tcl 2>&1 \
	    | tee $(ECO_BUILD_DIR)/logs/eco_final_$$round.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then exit 1; fi; \
	done; \
	exit 1

# Both modes at SS, TT and FF, on the ECO layout and on the 1.1 layout for comparison, one session each.
ECO_TIMING = func:ss func:tt func:ff shift:ss shift:tt shift:ff

$(ECO_BUILD_DIR)/reports/eco_timing.txt: $(ECO_BUILD_DIR)/6_final.odb $(GAE_ROOT)/eco/timing.tcl
	@echo "# Generated by the eco_timing.txt rule of eco/eco.mk with eco/timing.tcl: worst slack of both layouts." > $@.new
	@for layout in start:$(GAE_BUILD_DIR) eco:$(ECO_BUILD_DIR); do \
	  for check in $(ECO_TIMING); do \
	    mode=$${check%:*}; corner=$${check#*:}; name=$${layout%%:*}_$${mode}_$$corner; \
	    ECO_MODE=$$mode ECO_CORNER=$$corner ECO_LAYOUT_DIR=$${layout#*:} ECO_REPORT=$(ECO_BUILD_DIR)/reports/timing_$$name.txt \
	      $(OPENROAD) -no_init -no_splash -exit -threads 2 $(GAE_ROOT)/eco/timing.tcl > $(ECO_BUILD_DIR)/logs/timing_$$name.log 2>&1 & \
	  done; \
	  wait; \
	done
	@for layout in start eco; do for check in $(ECO_TIMING); do \
	  name=$${layout}_$${check/:/_}; \
	  test -s $(ECO_BUILD_DIR)/reports/timing_$$name.txt || { echo "timing $$name failed, see $(ECO_BUILD_DIR)/logs/timing_$$name.log"; exit 1; }; \
	  echo "$$layout $$(cat $(ECO_BUILD_DIR)/reports/timing_$$name.txt)" >> $@.new; \
	done; done
	@mv $@.new $@
	@cat $@

eco-layout: $(ECO_BUILD_DIR)/6_final.odb $(ECO_BUILD_DIR)/reports/eco_timing.txt

# GDS AND VIEWS OF THE ECO LAYOUT
$(ECO_BUILD_DIR)/6_final.gds: $(ECO_BUILD_DIR)/6_final.odb $(GAE_ROOT)/flow/stream_def.py
	$(call stream_gds,$(ECO_BUILD_DIR))

eco-gds: $(ECO_BUILD_DIR)/6_final.gds

$(ECO_BUILD_DIR)/stamps/view_%.done: $(ECO_BUILD_DIR)/6_final.odb $(GAE_ROOT)/flow/views.tcl $(SDC_FILES) $(GAE_ROOT)/constraints/shift.sdc
	@mkdir -p $(ECO_VIEWS_DIR) $(ECO_BUILD_DIR)/logs $(ECO_BUILD_DIR)/stamps
	set -o pipefail; GAE_VIEW=$* GAE_BUILD_DIR=$(ECO_BUILD_DIR) GAE_VIEWS_DIR=$(ECO_VIEWS_DIR) $(RUN_OPENROAD) \
	  $(GAE_ROOT)/flow/views.tcl 2>&1 | tee $(ECO_BUILD_DIR)/logs/7_view_$*.log
	touch $@

eco-views: $(ECO_BUILD_DIR)/6_final.gds $(ECO_BUILD_DIR)/reports/eco_timing.txt \
  $(foreach session,$(VIEW_SESSIONS),$(ECO_BUILD_DIR)/stamps/view_$(session).done)
	cp $(ECO_BUILD_DIR)/6_final.gds $(ECO_VIEWS_DIR)/gae.gds
	cp $(ECO_BUILD_DIR)/6_final.spef $(ECO_VIEWS_DIR)/gae_ss.spef
	cp $(ECO_BUILD_DIR)/6_final.spef $(ECO_VIEWS_DIR)/gae_ff.spef

eco-views-readback: eco-views
	set -o pipefail; READBACK_WORK=$(ECO_BUILD_DIR)/readback GAE_BUILD_DIR=$(ECO_BUILD_DIR) \
	  $(GAE_ROOT)/scripts/views_readback.sh $(ECO_VIEWS_DIR) 2>&1 | tee $(ECO_BUILD_DIR)/logs/views_readback.log

# OWN CHECKS ON THE ECO LAYOUT
# The floorplan check reads the starting utilization from the floorplan database, which the ECO does not change. It
# is copied in the recipe, since a rule for that path would clash with the floorplan stage's rule in the sub-make.
eco-own-checks: eco-views
	cp $(GAE_BUILD_DIR)/2_floorplan.odb $(ECO_BUILD_DIR)/2_floorplan.odb
	$(MAKE) --no-print-directory own-checks-run GAE_BUILD_DIR=$(ECO_BUILD_DIR) GAE_VIEWS_DIR=$(ECO_VIEWS_DIR)

# RECORD OF THE ECO RUN
# The logic difference, the cells added with their places, the touched nets, the timing before and after, and the
# layout picture with the added cells marked. It builds nothing of the layout.
ECO_RECORD_DIR ?= $(abspath $(GAE_BUILD_DIR)/../record_eco)

eco-record:
	@for file in $(ECO_BUILD_DIR)/6_final.odb $(ECO_BUILD_DIR)/logic_diff.txt $(ECO_BUILD_DIR)/reports/eco_changes.txt \
	  $(ECO_BUILD_DIR)/reports/eco_timing.txt; do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(ECO_RECORD_DIR)
	cp $(ECO_BUILD_DIR)/logic_diff.txt $(ECO_BUILD_DIR)/reports/eco_changes.txt $(ECO_BUILD_DIR)/reports/eco_timing.txt \
	  $(ECO_RECORD_DIR)/
	$(PYTHON) $(GAE_ROOT)/scripts/overview_picture.py $(ECO_BUILD_DIR)/6_final.odb $(ECO_RECORD_DIR)/overview_eco.png \
	  --mark $(ECO_BUILD_DIR)/reports/eco_changes.txt
	@echo "ECO record in $(ECO_RECORD_DIR)"
