#!/bin/bash
# Usage: scripts/four_state.sh [netlist]
set -u
cd "$(dirname "$0")/.."
source scripts/netlist_sim.sh

netlist=${1:-build/gae/6_final.v}
work=build/dft/four_state
mkdir -p "$work"

fail() {
  echo "four-state: FAIL, $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "netlist $netlist is missing"

# NETLIST PORTS
if ! ports=$(check_input_ports "$netlist"); then
  echo "$ports"
  fail "$netlist has cells driving its input ports"
fi

# BUILD
write_cell_models "$work/cells.v" || fail "no cell models"
if ! iverilog -g2005 -s four_state_tb -o "$work/four_state.vvp" tests/netlist/four_state_tb.v "$work/cells.v" \
    sim/models/fakeram7_256x34.v sim/models/fakeram_256x128.v "$netlist" > "$work/build.log" 2>&1; then
  fail "the build failed, see $work/build.log"
fi

# RESET AND IDLE RUN
timeout 540 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation timed out, see $work/run.log"
grep -v '^four_state_tb\|\$finish' "$work/run.log" | head -14
if [ $status -ne 0 ] || ! grep -qx 'FOUR STATE PASS' "$work/run.log"; then
  fail "see $work/run.log"
fi
echo "four-state: pass, no control output or res_tdata of $netlist is unknown after the reset"
