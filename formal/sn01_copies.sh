#!/bin/bash
set -u
rtl=$(cd "${1:?usage: formal/sn01_copies.sh RTL_DIR MODELS_DIR WORK_DIR}" && pwd) || exit 1
models=$(cd "${2:?usage: formal/sn01_copies.sh RTL_DIR MODELS_DIR WORK_DIR}" && pwd) || exit 1
work=$(mkdir -p "${3:?usage: formal/sn01_copies.sh RTL_DIR MODELS_DIR WORK_DIR}" && cd "$3" && pwd) || exit 1
here=$(cd "$(dirname "$0")" && pwd)
. "$here/sby_task.sh"
check_inputs "sn01 copies" "$rtl/gae_clock_gate.sv" "$rtl/gae_slot_ring.sv" "$rtl/gae_value_chain.sv" "$rtl/gae_normalize.sv" \
  "$models/ICGx1_ASAP7_75t_L.v"
rm -rf "$work"
mkdir -p "$work"

# MUTANT
# The reset term of the chain's gate enable held at 1, so the gate is open in every cycle
python3 - "$rtl/gae_value_chain.sv" "$work/gae_value_chain_mutant.sv" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
text, found = re.subn(r"\.enable(\s*)\(enable \| rst\)", r".enable\1(enable | 1'b1)", text)
if found != 1:
    sys.exit(f"sn01 copies: the gate enable 'enable | rst' was found {found} times, not once")
text, renamed = re.subn(r"\bmodule gae_value_chain\b", "module gae_value_chain_mutant", text)
if renamed != 1:
    sys.exit("sn01 copies: module gae_value_chain not found")
open(sys.argv[2], "w").write(text)
PY

# PROOF, CONTROLS AND COVER
# The proof must pass. The controls judge copy 0 too early after a reset and copy 1 in slot 8, and must fail. The
# cover must reach copy 1 differing outside its read slot. Anything else fails the script.
script="read_slang --top sn_copies ICGx1_ASAP7_75t_L.v gae_clock_gate.sv gae_slot_ring.sv gae_value_chain.sv gae_value_chain_mutant.sv gae_normalize.sv sn_copies.sv
read -formal %s sn_copy_hold.sv
prep -top sn_copy_hold"
files="$models/ICGx1_ASAP7_75t_L.v
$rtl/gae_clock_gate.sv
$rtl/gae_slot_ring.sv
$rtl/gae_value_chain.sv
$work/gae_value_chain_mutant.sv
$rtl/gae_normalize.sv
$here/sn_copies.sv
$here/sn_copy_hold.sv"

status=0
result=$(run_task "$work" proof prove 44 on "$(printf "$script" "")" "$files")
expect_result proof "$result" PASS "sn01 copies: proof passed, the copies read by the schedule are equal with the gate open" "$work"
result=$(run_task "$work" control_early prove 60 on "$(printf "$script" -DCONTROL_EARLY)" "$files")
expect_result control_early "$result" FAIL "sn01 copies: control judging copy 0 right after a reset failed as it must" "$work"
result=$(run_task "$work" control_slot8 prove 60 on "$(printf "$script" -DCONTROL_SLOT8)" "$files")
expect_result control_slot8 "$result" FAIL "sn01 copies: control judging copy 1 in slot 8 failed as it must" "$work"
result=$(run_task "$work" reach cover 80 on "$(printf "$script" -DCOVER_DIFFERENCE)" "$files")
expect_result reach "$result" PASS "sn01 copies: cover run reached copy 1 differing outside its read slot" "$work"
exit $status
