#!/bin/bash
# Unit testbenches

set -u
cd "$(dirname "$0")/../.."

out=${UNITS_OUT:-build/checks/units}
limit=${UNITS_TIMEOUT:-300}
simulate=${SIMULATE:?check-units: no simulator hook in SIMULATE}
benches=("$@")
if [[ ${#benches[@]} == 0 ]]; then
  for file in tests/units/*_tb.sv; do
    benches+=("$(basename "$file" .sv)")
  done
fi
mkdir -p "$out"

# Take a stand-in from REPLACE for any source of the same file name
list_with_stand_ins() {
  local line stand_in
  while read -r line || [[ -n $line ]]; do
    for stand_in in ${REPLACE:-}; do
      if [[ ${stand_in##*/} == "${line##*/}" ]]; then
        echo "check-units: $line replaced by $stand_in" >&2
        line=$stand_in
      fi
    done
    echo "$line"
  done < "$1"
}

passed=0
failed=0
failures=()
for bench in "${benches[@]}"; do
  bench=$(basename "$bench" .sv)
  source_list=tests/units/$bench.f
  list=$out/$bench.f
  log=$out/$bench.log
  rm -f "$list" "$log"

  # Check the bench and its file list
  if [[ ! -f tests/units/$bench.sv || ! -f $source_list ]]; then
    echo "check-units: $bench has no testbench or no file list $source_list"
    echo "check-units: $bench FAIL (not run)"
    failed=$((failed + 1))
    failures+=("$bench")
    continue
  fi
  list_with_stand_ins "$source_list" > "$list"

  # Run the bench under a wall-clock limit and read its verdict
  echo "check-units: $bench, log in $log"
  start=$EPOCHREALTIME
  timeout --kill-after=10 "$limit" "$simulate" rtl "$list" "$bench" 2>&1 | tee "$log" |
    grep --line-buffered -E '^(test: |[a-z]+ testbench: |ERROR)' | sed -u 's/^/  /'
  status=${PIPESTATUS[0]}
  seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  if [[ $status == 0 && $verdict == "BENCH PASS" ]]; then
    echo "check-units: $bench PASS in $seconds s"
    passed=$((passed + 1))
    continue
  fi
  if [[ $status == 124 || $status == 137 ]]; then
    echo "check-units: $bench timed out after $limit s"
  elif [[ $status == 0 ]]; then
    echo "check-units: $bench ended without a closing BENCH PASS line"
  fi
  grep -vE '^(test: |[a-z]+ testbench: |ERROR)' "$log" | tail -5 | sed 's/^/  /'
  echo "check-units: $bench FAIL (exit $status) in $seconds s"
  failed=$((failed + 1))
  failures+=("$bench")
done

echo "check-units: $passed passed, $failed failed"
if [[ $failed == 0 ]]; then
  echo "check-units: PASS"
else
  echo "check-units: FAIL (${failures[*]})"
  exit 1
fi
