#!/bin/bash
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
views=${1:-${GAE_VIEWS_DIR:-$root/build/views}}
work=${READBACK_WORK:-$(mktemp -d /tmp/views_readback.XXXXXX)}
mkdir -p "$work"
rm -f "$work"/*.log "$work"/model_arcs_*.txt "$work"/arcless_*.txt
views=$(cd "$views" 2>/dev/null && pwd) || { echo "Error: no views folder ${1:-}"; exit 1; }
work=$(cd "$work" && pwd)

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export VIEWS_DIR=$views READBACK_WORK=$work
export TECH_LEF=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
export SOC_POWER_LAYERS="M8 M9"
export BLOCK_TOP_LAYER=${GAE_MAX_SIGNAL_LAYER:-M7}
export OUTPUT_LOAD=10                                  # fF, the func SDC's set_load
export ARC_TOLERANCE=2                                 # ps, model arc against flat timing with derates
threads=4
errors=0
findings=0

echo "views: $views"
echo "logs: $work"

# COMPARED ARCS
# Every port that gae_ss.lib times against a clock, with that clock. A sample of six ports missed 21 arcs of the 1.1
# models that were more than 2 ps from flat timing, map_tready among them.
if ! READBACK_ARCS=$(awk '
  /^ *pin\("/ { split($0, part, "\""); pin = part[2] }
  /^ *related_pin : "/ { split($0, part, "\""); if (!(pin in clock)) { clock[pin] = part[2]; order[++count] = pin }
                         else if (clock[pin] != part[2]) { print "port " pin " has arcs to two clocks"; exit 1 } }
  END { if (count < 100) { print "gae_ss.lib times only " count " ports"; exit 1 }
        for (i = 1; i <= count; i++) printf "%s %s ", order[i], clock[order[i]] }
' "$views/gae_ss.lib" 2>&1); then
  echo "Error: $READBACK_ARCS"
  exit 1
fi
export READBACK_ARCS
echo "compared ports: $(( $(echo "$READBACK_ARCS" | wc -w) / 2 ))"

# FILES
for view in gae.lef gae_ss.lib gae_ff.lib gae_func.sdc gae_shift.sdc gae.v gae_ss.spef gae_ff.spef gae.gds; do
  if [ ! -s "$views/$view" ]; then
    echo "Error: $view is missing or empty"
    errors=$((errors + 1))
  fi
done
if [ ! -s "$TECH_LEF" ]; then
  echo "Error: $TECH_LEF is missing"
  errors=$((errors + 1))
fi
[ $errors = 0 ] || exit 1

# SESSIONS
# A session fails on a non-zero exit, on any error line, or when its script stops short of its last line.
session() {
  local name=$1 tool=$2 script=$3
  local log=$work/${name// /_}.log
  echo
  echo "== $name"
  if [ "$tool" = openroad ]; then
    openroad -no_init -no_splash -exit -threads $threads "$root/scripts/$script" > "$log" 2>&1
  else
    sta -no_init -no_splash -threads $threads -exit "$root/scripts/$script" > "$log" 2>&1
  fi
  local status=$?
  findings=$((findings + $(grep -c '^Finding' "$log")))
  grep -Ev '^\[INFO|^OpenSTA [0-9]|^License GPL|^This (is free|program comes)|^under certain|^$|readback done$' "$log"
  if [ $status != 0 ] || grep -Eq '^(Error|\[ERROR)' "$log" || ! grep -q 'readback done$' "$log"; then
    echo "Error: the $name session failed (exit $status), see $log"
    errors=$((errors + 1))
    return 1
  fi
}

# ABSTRACT AND TIMING MODELS
session abstract openroad views_readback_abstract.tcl

# CONSTRAINTS, NETLIST AND PARASITICS
# The SDC views are read without the flow around them, so they must not source or name a file.
echo
for mode in func shift; do
  matches=$(grep -nE '^[[:space:]]*source[[:space:]]|(^|[[:space:]{"])/[A-Za-z]' "$views/gae_$mode.sdc" | head -5)
  if [ -n "$matches" ]; then
    echo "$matches"
    echo "Error: gae_$mode.sdc sources or names a file"
    errors=$((errors + 1))
  else
    echo "gae_$mode.sdc names no file"
  fi
done
if cmp -s "$views/gae_ss.spef" "$views/gae_ff.spef"; then
  echo
  echo "gae_ss.spef and gae_ff.spef are the same extraction"
fi
for mode in func shift; do
  for corner in ss ff; do
    READBACK_MODE=$mode READBACK_CORNER=$corner session "$mode $corner" sta views_readback_modes.tcl
  done
done

# MODELS AGAINST FLAT TIMING
for corner in ss ff; do
  if [ -s "$work/model_arcs_$corner.txt" ] && [ -f "$work/arcless_gae_$corner.txt" ]; then
    READBACK_CORNER=$corner session "port arcs at ${corner^^}" sta views_readback_arcs.tcl
  else
    echo
    echo "Error: the abstract session left no model figures for gae_$corner.lib, so its port arcs were not compared"
    errors=$((errors + 1))
  fi
done

# GDS
echo
echo "== gds"
cat > "$work/gds_readback.py" <<'EOF'
import pya
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox()
print("top cells: %s, bbox %.3f %.3f %.3f %.3f um" % (" ".join(tops), box.left, box.bottom, box.right, box.top))
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print("empty cells: %s" % (" ".join(empty) if empty else "none"))
EOF
size=$(awk '$1 == "SIZE" { printf "%.3f %.3f", $2, $4; exit }' "$views/gae.lef")
if klayout -b -rd gds="$views/gae.gds" -r "$work/gds_readback.py" > "$work/gds.log" 2>&1; then
  cat "$work/gds.log"
  if ! grep -q "^top cells: gae, bbox 0.000 0.000 $size um" "$work/gds.log"; then
    echo "Error: the GDS top cell is not gae at the LEF outline of $size um"
    errors=$((errors + 1))
  fi
  if ! grep -q '^empty cells: none' "$work/gds.log"; then
    echo "Finding: the GDS has cells without layout, which the SoC stream-out must supply"
    findings=$((findings + 1))
  fi
else
  cat "$work/gds.log"
  echo "Error: KLayout could not read gae.gds"
  errors=$((errors + 1))
fi

# SUMMARY
echo
echo "readback: errors $errors, findings $findings"
[ $errors = 0 ]
