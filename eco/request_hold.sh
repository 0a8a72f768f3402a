#!/bin/bash
set -u
rtl=$(cd "${1:?usage: request_hold.sh PATCHED_RTL_DIR WORK_DIR}" && pwd) || exit 1
work=$(mkdir -p "${2:?usage: request_hold.sh PATCHED_RTL_DIR WORK_DIR}" && cd "$2" && pwd) || exit 1
here=$(cd "$(dirname "$0")" && pwd)
for tool in sby yosys yices-smt2; do
  command -v "$tool" >/dev/null || { echo "request hold: missing tool $tool"; exit 1; }
done
for file in gae_apb.sv gae_sync.sv gae_reset_sync.sv; do
  [ -f "$rtl/$file" ] || { echo "request hold: $rtl/$file is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# MUTANT
python3 - "$rtl/gae_apb.sv" "$work/gae_apb_mutant.sv" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
block = re.compile(r"(always_ff @\(posedge clk\) begin\n\s*)if \(access && running_seen\) begin(\n\s*request_address <= )")
found = len(block.findall(text))
if found != 1:
    sys.exit(f"request hold: the load of the request data was found {found} times, not once")
text = block.sub(r"\1if (1'b1) begin\2", text)
text, renamed = re.subn(r"\bmodule gae_apb\b", "module gae_apb_mutant", text)
if renamed != 1:
    sys.exit("request hold: module gae_apb not found")
open(sys.argv[2], "w").write(text)
PY

write_sby() {  # name, mode, depth, extra define
  cat > "$work/$1.sby" <<SBY
[options]
mode $2
depth $3

[engines]
smtbmc yices

[script]
read -formal $4 gae_sync.sv gae_reset_sync.sv gae_apb.sv gae_apb_mutant.sv request_hold.sv
prep -top request_hold

[files]
$rtl/gae_sync.sv
$rtl/gae_reset_sync.sv
$rtl/gae_apb.sv
$work/gae_apb_mutant.sv
$here/request_hold.sv
SBY
}
write_sby proof prove 12 ""
write_sby control prove 12 "-DNO_HOLD"
write_sby reach cover 40 ""

# PROOF, CONTROL AND COVER
# The proof must pass, the control without the master's hold must fail, and the cover must reach all three
# statements. Anything else, a time-out or a missing result included, fails the script.
run_task() {
  (cd "$work" && timeout 600 sby -f "$1.sby" > "$1.log" 2>&1)
  grep -o "DONE (PASS\|DONE (FAIL\|DONE (ERROR\|DONE (UNKNOWN" "$work/$1.log" | tail -1 | sed 's/DONE (//'
}

status=0
proof=$(run_task proof)
if [ "$proof" = PASS ]; then
  echo "request hold: proof passed, the mutant's outputs equal the slave's under the APB3 protocol, PRDATA after a cut aside"
else
  echo "request hold: proof did not pass (${proof:-no result}), see $work/proof.log"
  status=1
fi
control=$(run_task control)
if [ "$control" = FAIL ]; then
  echo "request hold: control failed as it must, with a trace in $work/control/engine_0"
else
  echo "request hold: control did not fail (${control:-no result}), see $work/control.log"
  status=1
fi
reach=$(run_task reach)
reached=$(grep -c "Reached cover statement" "$work/reach.log")
if [ "$reach" = PASS ] && [ "$reached" -eq 3 ]; then
  echo "request hold: cover run reached a completed read and write, a refused access, and a PRDATA that differs after a cut"
else
  echo "request hold: cover run did not reach all three statements (${reach:-no result}, $reached reached), see $work/reach.log"
  status=1
fi
exit $status
