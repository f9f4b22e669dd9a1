#!/bin/bash
# Repair census against the release top and bad inputs
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/report_repair
work=${REPAIR_CASES:-build/repair_cases}
results=${REPAIR_CASE_RESULTS:-build/drx_top/orfs/results/ihp-sg13g2/drx_top/base}
mkdir -p "$work"
passed=0
failed=0

# Run the census on one case and compare its verdict and reason with the expected ones
expect() {
  local name=$1 want=$2 reason=$3
  shift 3
  echo "case $name: running make report-repair $*"
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory report-repair THREADS=2 \
    REPAIR_OUT=$work/$name "$@" > "$work/$name.log" 2>&1
  local status=$?
  local met=0
  if [[ $want == pass && $status == 0 ]] && grep -Eq "$reason" "$work/$name.log"; then
    met=1
  elif [[ $want == fail && $status != 0 ]] && grep -Eq "^report_repair: ERROR .*$reason" "$work/$name.log"; then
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

# Check that the release top passes, with its ties kept through the tree
expect release pass '^report_repair: all [0-9]+ tied pins .* keep their values' \
  REPAIR_RESULTS=$results "REPAIR_STAGES=placement=3_6_place_repair_timing post-tree=4_cts"

# Check that every bad input stops the census
expect missing_database fail 'missing database .*/absent/4_cts.odb' \
  REPAIR_RESULTS=$cases/absent REPAIR_STAGES=post-tree=4_cts
expect empty_database fail 'missing database .*/empty/4_cts.odb' \
  REPAIR_RESULTS=$cases/empty REPAIR_STAGES=post-tree=4_cts
expect text_database fail 'cannot read .*/text/4_cts.odb' \
  REPAIR_RESULTS=$cases/text REPAIR_STAGES=post-tree=4_cts
expect missing_ties fail 'missing tie list .*/absent_ties.txt' \
  REPAIR_RESULTS=$results REPAIR_STAGES=post-tree=4_cts REPAIR_TIES_REFERENCE=$cases/absent_ties.txt
expect flipped_ties fail '1 of 3 tied pins of .*flipped_ties.txt changed' \
  REPAIR_RESULTS=$results REPAIR_STAGES=post-tree=4_cts REPAIR_TIES_REFERENCE=$cases/flipped_ties.txt

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
