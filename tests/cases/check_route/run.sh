#!/bin/bash
# Routed-layout check against the routed partition and bad copies of it
set -u
cd "$(dirname "$0")/../../.."

: "${LEFS:?}" "${SLOW_LIBS:?}" "${FAST_LIBS:?}" "${SDC:?}"
threads=${THREADS:-2}
final=${FINAL:-build/drx_line/final}
drc_report=${DRC_REPORT:-build/drx_line/orfs/reports/ihp-sg13g2/drx_line/base/5_route_drc.rpt}
route_log=${ROUTE_LOG:-build/drx_line/orfs/logs/ihp-sg13g2/drx_line/base/5_2_route.log}
work=build/route_check/cases
export LEFS SLOW_LIBS FAST_LIBS
mkdir -p "$work"
passed=0
failed=0

# Items that fail on the clean partition, which a bad copy may fail too
clean_failures=""

# Name the items that a log fails
failed_items() {
  sed -n 's/^check_route: FAIL \([A-Za-z_]*\): .*/\1/p' "$1" | sort -u
}

# Run the check with the clean inputs, as changed by the assignments given
run_check() {
  local name=$1
  shift
  env LEVEL=drx_line DEF="$final/drx_line.def" SLOW_SPEF="$final/drx_line_slow.spef" \
    FAST_SPEF="$final/drx_line_fast.spef" SDC="$SDC" CONFIG=flow/drx_line/config.mk \
    PENDING=signoff/pending DRC_REPORT="$drc_report" ROUTE_LOG="$route_log" OUT="$work/$name" "$@" \
    timeout 900 openroad -exit -no_init -threads "$threads" scripts/check_route.tcl > "$work/$name.log" 2>&1
}

# Compare a case's verdict on one item, and its reason, with the expected ones
# A case may name further items that its change fails too.
expect() {
  local name=$1 want=$2 item=$3 reason=$4 also=$5
  shift 5
  run_check "$name" "$@"
  local status=$?
  local log=$work/$name.log
  local extra
  extra=$(comm -23 <(failed_items "$log") <(printf '%s\n' $clean_failures "$item" $also | sort -u) | tr '\n' ' ')
  local met=0
  if [[ $want == fail ]]; then
    if [[ $status == 1 && -z $extra ]] && grep -q "^check_route: FAIL $item: .*$reason" "$log" \
       && tail -1 "$log" | grep -q '^check_route: FAIL ('; then
      met=1
    fi
  elif [[ -z $extra ]] && grep -q "^check_route: PASS $item: .*$reason" "$log"; then
    met=1
  fi
  if [[ $met == 1 ]]; then
    echo "case $name: $want on $item as expected: $(grep -m1 "^check_route: [A-Z]* $item: " "$log")"
    passed=$((passed + 1))
  else
    echo "case $name: expected $want on $item ($reason), exit $status${extra:+, also failing $extra}(see $log)"
    failed=$((failed + 1))
  fi
}

for input in "$final/drx_line.def" "$final/drx_line_slow.spef" "$final/drx_line_fast.spef" "$drc_report" "$route_log"; do
  if [[ ! -f $input ]]; then
    echo "case setup: $input is missing; run make final-line"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Check the clean partition, whose layout and constraint items must pass
run_check clean
clean_failures=$(failed_items "$work/clean.log" | tr '\n' ' ')
if tail -1 "$work/clean.log" | grep -q '^check_route: \(PASS\|FAIL (\)' \
   && ! grep -q '^check_route: FAIL \(macros\|supply\|routing\|drc\|sdc\|unconstrained\|[A-Z_][A-Z_]*\):' "$work/clean.log"; then
  echo "case clean: layout and constraint items pass${clean_failures:+, slack fails on $clean_failures}"
  passed=$((passed + 1))
else
  echo "case clean: expected the layout and constraint items to pass (see $work/clean.log)"
  failed=$((failed + 1))
fi
grep '^check_route: ' "$work/clean.log" | sed 's/^/  /'

# Check each bad layout; a moved macro's pins also leave their wires
for mutation in "unrouted:routing:1 unrouted" \
                "pin_unreached:routing:[1-9][0-9]* of [0-9]* pins not reached" \
                "macro_overlap:macros:over :routing" \
                "macro_turned:macros:turned R90:routing" \
                "macro_off_grid:macros:off the grid:routing" \
                "macro_outside:macros:outside the core:routing" \
                "macro_unplaced:macros:status UNPLACED:routing" \
                "supply_open:supply:1 of [0-9]* supply pins open or on the wrong net" \
                "supply_swapped:supply:1 of [0-9]* supply pins open or on the wrong net" \
                "supply_bare:supply:1 without special wiring (VSS)"; do
  IFS=: read -r name item reason also <<< "$mutation"
  if ! MUTATION=$name DEF="$final/drx_line.def" OUT="$work/$name.def" \
       timeout 600 openroad -exit -no_init -threads "$threads" tests/cases/check_route/mutate.tcl > "$work/$name.mutate.log" 2>&1; then
    echo "case $name: the bad layout could not be made (see $work/$name.mutate.log)"
    failed=$((failed + 1))
    continue
  fi
  expect "$name" fail "$item" "$reason" "$also" DEF="$work/$name.def"
done

# Check bad constraints: a missing port, and outputs with no delay
{ cat "$SDC"; echo 'set_input_delay -clock core 1.0 [get_ports no_such_port]'; } > "$work/missing_port.sdc"
expect missing_port fail sdc "STA-0366.*no_such_port" "" SDC="$work/missing_port.sdc"
grep -v '^set_output_delay' "$SDC" > "$work/no_output_delay.sdc"
expect no_output_delay fail unconstrained "[1-9][0-9]* unconstrained endpoints" "" SDC="$work/no_output_delay.sdc"

# Check slack against the pending list, with the core period halved and doubled
key=route_check_drx_line_setup_slow
sed 's/-name core -period 8.0 /-name core -period 4.0 /' "$SDC" > "$work/fast_core.sdc"
sed 's/-name core -period 8.0 /-name core -period 16.0 /' "$SDC" > "$work/slow_core.sdc"
: > "$work/pending_none"
echo "$key  the core period is halved for this case" > "$work/pending_reason"
echo "$key" > "$work/pending_bare"
expect slack_negative fail setup_slow "not pending" "" SDC="$work/fast_core.sdc" PENDING="$work/pending_none"
expect slack_pending pass setup_slow "pending as $key" "" SDC="$work/fast_core.sdc" PENDING="$work/pending_reason"
expect slack_no_reason fail setup_slow "without a reason" "" SDC="$work/fast_core.sdc" PENDING="$work/pending_bare"
expect slack_stale fail setup_slow "must leave the pending list" "" SDC="$work/slow_core.sdc" PENDING="$work/pending_reason"

# Check the router's reports: one violation, none, a garbled one and a later count
printf 'violation type: Short\n\tsrcs: net:net1 net:net2\n\tbbox = (1.8200, 343.4600) - (2.0200, 343.6600) on Layer Metal2\n' \
  > "$work/one_violation.rpt"
echo "report truncated" > "$work/garbled.rpt"
{ cat "$route_log"; echo '[INFO DRT-0199]   Number of violations = 2.'; } > "$work/dirty_route.log"
expect drc_violation fail drc "1 violations in the report" "" DRC_REPORT="$work/one_violation.rpt"
expect drc_missing fail drc "cannot read $work/no_such.rpt" "" DRC_REPORT="$work/no_such.rpt"
expect drc_garbled fail drc "holds no violation entries" "" DRC_REPORT="$work/garbled.rpt"
expect drc_log fail drc "2 in the router's last count" "" ROUTE_LOG="$work/dirty_route.log"

# Check that missing views fail the check
expect missing_def fail DEF "cannot read" "" DEF="$work/no_such.def"
expect missing_spef fail SLOW_SPEF "cannot read" "" SLOW_SPEF="$work/no_such.spef"

# Drop the first net's parasitics from the fast SPEF
awk '!done && /^\*D_NET/ {skip = 1} skip && /^\*END/ {skip = 0; done = 1; next} !skip' \
  "$final/drx_line_fast.spef" > "$work/short.spef"
expect spef_net fail FAST_SPEF "1 loaded drivers unannotated" "" FAST_SPEF="$work/short.spef"

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
