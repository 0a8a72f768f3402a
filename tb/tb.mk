# TESTBENCH
# make bench builds the testbench around the RTL that design.json lists and runs every run that it names.
BENCH_DIR ?= build/bench
BENCH_DESIGN ?= design.json
BENCH_THREADS ?= 4

BENCH_QUERY = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' $(BENCH_DESIGN)

.PHONY: bench bench-build

bench-build:
	@test -f $(BENCH_DESIGN) || { echo "bench: $(BENCH_DESIGN) is missing"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@rtl="$$($(BENCH_QUERY) "' '.join(d['files'])")"; \
	inc="$$($(BENCH_QUERY) "' '.join('-I' + p for p in d.get('inc') or [])")"; \
	test -n "$$rtl" || { echo "bench: $(BENCH_DESIGN) lists no RTL"; exit 1; }; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -j $(BENCH_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module gae_tb --Mdir $(BENCH_DIR)/obj \
	  -o gae_tb $$inc $$rtl sim/models/*.v tb/*.sv > $(BENCH_DIR)/build.log 2>&1 || \
	  { grep -m 5 '%Error' $(BENCH_DIR)/build.log; echo "bench: the build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# A run passes when its last line is BENCH PASS and it printed no BENCH FAIL and no error of the simulator.
bench: bench-build
	@$(BENCH_QUERY) "'\n'.join(' '.join(a) if isinstance(a, list) else a for a in d['bench']['plusargs'])" \
	  > $(BENCH_DIR)/runs.txt || { echo "bench: $(BENCH_DESIGN) has no bench plusargs"; exit 1; }
	@period="$$($(BENCH_QUERY) "d['clocks'][0]['period_ns']")"; \
	failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s%N); \
	  timeout 600 $(BENCH_DIR)/obj/gae_tb $$args +period_ns=$$period > $$log 2>&1; \
	  code=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | grep -v '^FIGURE \|^- \|^ *$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    printf '%-24s pass %7d ms\n' "$$name" "$$took"; \
	  else \
	    printf '%-24s FAIL %7d ms  %s\n' "$$name" "$$took" "$$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' $$log)"; \
	    failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed
