#!/bin/bash
# Usage: scripts/scan_shift.sh [netlist] [chain report]
set -u
cd "$(dirname "$0")/.."
source scripts/netlist_sim.sh

netlist=${1:-build/gae/6_final.v}
report=${2:-$(dirname "$netlist")/reports/scan_chains.txt}
work=build/dft/scan_shift
mkdir -p "$work"

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -f "$report" ] || fail "chain report $report is missing"

# TIME-OUT
# On the 1.1 netlist the shift (vvp alone, without the build) took 120 to 151 s here, on a machine shared with other
# sessions' OpenROAD jobs and with a 4-thread job of our own. The limit of 540 s is 3.6 times the longest of these.
# The older cell models took 311 s alone and overran 540 s under a sign-off run, a slowdown of more than 1.74 times,
# so the limit leaves room for twice that slowdown. SCAN_SHIFT_TIMEOUT sets another limit in seconds.
limit=${SCAN_SHIFT_TIMEOUT:-540}
[[ $limit =~ ^[1-9][0-9]*$ ]] || fail "SCAN_SHIFT_TIMEOUT=$limit is not a whole number of seconds"

# CHAIN REPORT
# The kit's Verilog model of SDFH inverts at every flop, so a chain inverts when its length is odd. The report must
# say that it counts inversions that way.
if ! expected=$(awk '
  function stop(message) { print message; failed = 1; exit 1 }
  /^# .*one per flop by the kit.s Verilog model/ { rule = 1; next }
  /^#/ || /^ *$/ { next }
  $0 == "chain clock flops first last" { header = 1; next }
  header && NF == 5 && $1 == chains && $3 ~ /^[0-9]+$/ {
    clock = (chains < 8) ? "clk" : "apb_pclk"
    if ($2 != clock) stop("chain " $1 " is on " $2 ", not on " clock)
    arguments = arguments sprintf("+length%d=%d +invert%d=%d ", $1, $3, $1, $3 % 2)
    chains++
    next
  }
  { stop("unparsed line: " $0) }
  END {
    if (failed) exit 1
    if (!rule) stop("the report does not state how a chain inverts")
    if (!header) stop("the report has no chain table")
    if (chains != 9) stop("the report lists " chains " chains, not 9")
    print arguments
  }
' chains=0 "$report"); then
  fail "$report: $expected"
fi

# NETLIST PORTS
if ! ports=$(check_input_ports "$netlist"); then
  echo "$ports"
  fail "$netlist has cells driving its input ports"
fi

# BUILD
write_cell_models "$work/cells.v" || fail "no cell models"
if ! iverilog -g2005 -s scan_shift_tb -o "$work/scan_shift.vvp" tests/netlist/scan_shift_tb.v "$work/cells.v" \
    sim/models/fakeram7_256x34.v sim/models/fakeram_256x128.v "$netlist" > "$work/build.log" 2>&1; then
  fail "the build failed, see $work/build.log"
fi

# SHIFT
start=$(date +%s)
# shellcheck disable=SC2086
timeout "$limit" vvp -n "$work/scan_shift.vvp" $expected > "$work/shift.log" 2>&1
status=$?
took=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "the simulation timed out after $limit s, see $work/shift.log"
echo "scan shift: the simulation took $took s (limit $limit s)"
grep '^chain ' "$work/shift.log"
passed=$(grep -c '^chain [0-8]: pass, ' "$work/shift.log")
if [ $status -ne 0 ] || [ "$passed" -ne 9 ] || ! grep -qx 'SCAN SHIFT PASS' "$work/shift.log"; then
  fail "$passed of 9 chains shift correctly, see $work/shift.log"
fi
echo "scan shift: pass, 9 chains of $netlist match $report"
