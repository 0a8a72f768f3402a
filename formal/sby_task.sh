# usage: check_inputs LABEL FILE...; exits when a tool or a file is missing
check_inputs() {
  local label=$1 tool file
  shift
  for tool in sby yosys yices-smt2 python3; do
    command -v "$tool" >/dev/null || { echo "$label: missing tool $tool"; exit 1; }
  done
  for file in "$@"; do
    [ -f "$file" ] || { echo "$label: $file is missing"; exit 1; }
  done
}

# Writes one SymbiYosys task and runs it, printing its result (PASS, FAIL, ERROR, UNKNOWN or nothing). A time-out
# gives nothing.
# usage: run_task WORK NAME MODE DEPTH MULTICLOCK SCRIPT_LINES FILES
run_task() {
  local work=$1 name=$2
  printf '[options]\nmode %s\ndepth %s\nmulticlock %s\n\n[engines]\nsmtbmc yices\n\n[script]\n%s\n\n[files]\n%s\n' \
    "$3" "$4" "$5" "$6" "$7" > "$work/$name.sby"
  (cd "$work" && timeout 900 sby -f "$name.sby" > "$name.log" 2>&1)
  grep -o "DONE (PASS\|DONE (FAIL\|DONE (ERROR\|DONE (UNKNOWN" "$work/$name.log" | tail -1 | sed 's/DONE (//'
}

# usage: expect_result NAME RESULT WANTED MESSAGE WORK; sets status=1 on a mismatch
expect_result() {
  if [ "$2" = "$3" ]; then
    echo "$4"
  else
    echo "$1: expected $3, got ${2:-no result}, see $5/$1.log"
    status=1
  fi
}
