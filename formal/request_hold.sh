#!/bin/bash
set -u
rtl=$(cd "${1:?usage: formal/request_hold.sh RTL_DIR WORK_DIR}" && pwd) || exit 1
work=$(mkdir -p "${2:?usage: formal/request_hold.sh RTL_DIR WORK_DIR}" && cd "$2" && pwd) || exit 1
here=$(cd "$(dirname "$0")" && pwd)
. "$here/sby_task.sh"
check_inputs "request hold" "$rtl/gae_apb.sv" "$rtl/gae_sync.sv" "$rtl/gae_reset_sync.sv"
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

# PROOF, CONTROL AND COVER
# The proof must pass, the control without the master's hold must fail, and the cover must reach all three
# statements. Anything else, a time-out or a missing result included, fails the script.
script="read -formal %s gae_sync.sv gae_reset_sync.sv gae_apb.sv gae_apb_mutant.sv request_hold.sv
prep -top request_hold"
files="$rtl/gae_sync.sv
$rtl/gae_reset_sync.sv
$rtl/gae_apb.sv
$work/gae_apb_mutant.sv
$here/request_hold.sv"

status=0
result=$(run_task "$work" proof prove 12 off "$(printf "$script" "")" "$files")
expect_result proof "$result" PASS \
  "request hold: proof passed, the mutant's outputs equal the slave's under the APB3 protocol, PRDATA after a cut aside" "$work"
result=$(run_task "$work" control prove 12 off "$(printf "$script" -DNO_HOLD)" "$files")
expect_result control "$result" FAIL "request hold: control failed as it must, with a trace in $work/control/engine_0" "$work"
result=$(run_task "$work" reach cover 40 off "$(printf "$script" "")" "$files")
reached=$(grep -c "Reached cover statement" "$work/reach.log")
[ "$result" = PASS ] && [ "$reached" -ne 3 ] && result="PASS with $reached of 3 statements reached"
expect_result reach "$result" PASS \
  "request hold: cover run reached a completed read and write, a refused access, and a PRDATA that differs after a cut" "$work"
exit $status
