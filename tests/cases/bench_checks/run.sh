#!/bin/bash
# Top testbench checks against bad inputs
set -u
cd "$(dirname "$0")/../../.."

work=${BENCH_CHECKS_DIR:-build/checks/bench}
threads=${THREADS:-2}
bench=$work/obj/drx_top_tb
mkdir -p "$work"
passed=0
failed=0

# Build the bench unless a current one is given
if [[ -n ${BENCH_BINARY:-} ]]; then
  bench=$BENCH_BINARY
else
  echo "case setup: building the top testbench in $work/obj"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal --top-module drx_top_tb -f tb/drx_top_tb.f \
       --Mdir "$work/obj" -o drx_top_tb > "$work/build.log" 2>&1; then
    echo "case setup: the build failed (see $work/build.log)"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi
if [[ ! -x $bench ]]; then
  echo "case setup: no testbench at $bench"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run one bad input and look for the check's own message in a failing run
expect() {
  local name=$1 reason=$2
  shift 2
  local log=$work/$name.log
  echo "case $name: running $*"
  "$bench" "$@" +period_ns=8 > "$log" 2>&1
  if [[ $(tail -n 20 "$log" | grep -c '^BENCH FAIL') == 1 ]] && grep -Eq "$reason" "$log"; then
    echo "case $name: failed on '$reason' as expected"
    passed=$((passed + 1))
  else
    echo "case $name: expected a failure on '$reason' (see $log)"
    failed=$((failed + 1))
  fi
}

expect ready_blip "STALL_CYCLES reads [1-9][0-9]* after symbol 1, served with dec_ready high" \
  +run=dec_stall +fault=ready_blip
expect line3_stall "line 3 symbol 2: [0-9]+ of [0-9]+ tones delivered after 1,410 cycles held" \
  +run=dec_stall +fault=line3_stall
expect line3_drops "DEC_DROPS after 1,410 cycles held .* reads 0*[1-9]" \
  +run=dec_stall +fault=line3_stall
expect bound_short "DEC_DROPS with stalls summed to the bound .* reads 0*[1-9]" \
  +run=dec_stall +fault=bound_short
expect deadline "line 3 symbol 3 slot [0-9]+: got" \
  +run=dec_stall +fault=deadline
expect bound_long "no tone was dropped just past the stall bound" \
  +run=dec_stall +fault=bound_long
expect fill_late "line 0 taps after the fill before the pass are not all turned" \
  +run=workload +fault=fill_late
expect tap_poke "line 0 taps after the fill during the pass are not all as filled" \
  +run=workload +fault=tap_poke
expect lane2_slow "down now clears [0-9]+ to [0-9]+ cycles after a lane release, depending on the line" \
  +run=reset_lane +fault=lane2_slow
expect lane_step "line 3 down now clear [0-9]+ cycles after a core release" \
  +run=reset_lane +fault=lane_step

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
