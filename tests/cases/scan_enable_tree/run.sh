#!/bin/bash
# Scan enable tree hook against the placed partition and bad copies of it
set -u
cd "$(dirname "$0")/../../.."

: "${LEFS:?}" "${SLOW_LIBS:?}" "${SDC:?}" "${PLATFORM_DIR:?}"
def=${DEF:-build/drx_line/placed.def}
work=build/scan_tree_cases
mkdir -p "$work"
passed=0
failed=0
[[ -s $def ]] || { echo "scan_enable_tree cases: no placed partition $def"; exit 1; }

# Run one case, and compare its ending with the expected message
expect() {
  local name=$1 want=$2 message=$3 port=$4
  echo "scan_enable_tree case: $name"
  env CASE="$name" DEF="$def" HOOK=flow/scripts/scan_enable_tree.tcl SCAN_ENABLE="$port" \
    SCAN_ENABLE_GROUP=8 SCAN_ENABLE_SLEW=0.8 LEFS="$LEFS" SLOW_LIBS="$SLOW_LIBS" SDC="$SDC" PLATFORM_DIR="$PLATFORM_DIR" \
    timeout 600 openroad -exit -no_init -threads 2 tests/cases/scan_enable_tree/case.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [[ $want == pass && $status -eq 0 ]] && grep -q "$message" "$work/$name.log"; then
    echo "scan_enable_tree case $name: built as expected"
    passed=$((passed + 1))
  elif [[ $want == fail && $status -ne 0 ]] && grep -q "$message" "$work/$name.log"; then
    echo "scan_enable_tree case $name: refused as expected ($message)"
    passed=$((passed + 1))
  else
    echo "scan_enable_tree case $name: exit $status, expected to $want with '$message', see $work/$name.log"
    failed=$((failed + 1))
  fi
}

expect clean pass "scan_enable_tree: .* cells, .* um2, 4 levels" scan_en
expect inverted fail "sees the inverted scan enable" scan_en
expect no_port fail "no net on port" no_such_port
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
