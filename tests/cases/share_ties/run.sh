#!/bin/bash
# Tie sharing hook against the release top's tree database
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/share_ties
work=${SHARE_TIES_CASES:-build/share_ties_cases}
database=${SHARE_TIES_DB:-build/drx_top/orfs/results/ihp-sg13g2/drx_top/base/4_cts.odb}
mkdir -p "$work"
passed=0
failed=0

# Run the hook and compare its verdict and message with the expected ones
expect() {
  local name=$1 want=$2 reason=$3 hook=$4
  echo "case $name: running $hook on $database"
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory test-share-ties-case THREADS=2 \
    SHARE_TIES_HOOK=$hook SHARE_TIES_DB=$database SHARE_TIES_LOG=$work/$name.log > /dev/null 2>&1
  local status=$?
  local met=0
  if [[ $want == pass && $status == 0 ]] && grep -Eq "$reason" "$work/$name.log"; then
    met=1
  elif [[ $want == fail && $status != 0 ]] && grep -Eq "$reason" "$work/$name.log"; then
    met=1
  fi
  if [[ $met == 1 ]]; then
    echo "case $name: $want as expected"
    passed=$((passed + 1))
  else
    echo "case $name: expected $want on '$reason', exit $status (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Check that the hook shares ties and keeps every pin's value
expect release pass '^share_ties: [0-9]+ ties \([0-9]+ um2\) on [0-9]+ pins, [0-9]+ removed' flow/scripts/share_ties.tcl

# Check that a hook which groups pins of both values is stopped by its own check
sed 's/dict lappend singles "\$level \$group"/dict lappend singles "\$group"/' flow/scripts/share_ties.tcl > $work/mixed_values.tcl
if cmp -s flow/scripts/share_ties.tcl $work/mixed_values.tcl; then
  echo "case mixed_values: the mutation no longer applies"
  failed=$((failed + 1))
else
  expect mixed_values fail '^share_ties: ERROR share_ties: [0-9]+ of [0-9]+ tied pins changed' $work/mixed_values.tcl
fi

# Check that a missing database stops it
database=$cases/absent.odb
expect missing_database fail '^share_ties: ERROR missing database' flow/scripts/share_ties.tcl

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
