#!/bin/bash
# Demand estimate against the built top and bad inputs
#
# The estimate of the reference itself must give each cut the nets of the
# census; every bad input must stop it with its reason.
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/estimate_cuts
work=${ESTIMATE_CASES:-build/estimate_cases}
results=${ESTIMATE_RESULTS:-build/drx_top/orfs/results/ihp-sg13g2/drx_top/base}
mkdir -p "$work"
passed=0
failed=0

# Census of the built top's global route, which the estimate scales by
echo "census: make report-cuts"
if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory report-cuts \
    CUTS_ODB="$results/5_1_grt.odb" CUTS_OUT="$work/census.txt" > "$work/census.log" 2>&1; then
  echo "census: failed (see $work/census.log)"
  echo "estimate cases: 0 passed, 1 failed"
  exit 1
fi

expect() {
  local name=$1 want=$2 reason=$3
  shift 3
  echo "case $name: running make estimate-cuts $*"
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory estimate-cuts \
    ESTIMATE_ODB="$results/3_place.odb" ESTIMATE_OUT="$work/$name.txt" "$@" > "$work/$name.log" 2>&1
  local status=$?
  local met=0
  if [[ $want == pass && $status == 0 ]]; then
    # every cut's estimate equals its census
    if awk '$1 == "vertical" || $1 == "horizontal" {n++; if ($3 != $6) bad++} END {exit !(n > 0 && bad == 0)}' \
        "$work/$name.txt"; then
      met=1
    fi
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

expect as_built pass '' ESTIMATE_CANDIDATE=$cases/as_built.tcl ESTIMATE_CENSUS=$work/census.txt
expect bad_macro fail 'the candidate places .* which the database lacks' \
  ESTIMATE_CANDIDATE=$cases/bad_macro.tcl ESTIMATE_CENSUS=$work/census.txt
expect bad_orient fail 'orientation R90 of u_line2 is not handled' \
  ESTIMATE_CANDIDATE=$cases/bad_orient.tcl ESTIMATE_CENSUS=$work/census.txt
expect no_census fail 'cannot read' \
  ESTIMATE_CANDIDATE=$cases/as_built.tcl ESTIMATE_CENSUS=$work/missing.txt
# a census whose table lacks a cut of the estimate
head -n 5 "$work/census.txt" > "$work/short_census.txt"
expect short_census fail 'the census has no cut at' \
  ESTIMATE_CANDIDATE=$cases/as_built.tcl ESTIMATE_CENSUS=$work/short_census.txt

echo "estimate cases: $passed passed, $failed failed"
[[ $failed == 0 ]]
