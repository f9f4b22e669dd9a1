#!/usr/bin/env bash
# Every check of a landing
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
OUT=build/check
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
    tail -25 "$OUT/$name.log"
  fi
}

# run one step in the background, its verdict collected by finish
background() {
  local name=$1
  shift
  echo "=== $name (in the background): $*"
  ( local start=$SECONDS
    if "$@" > "$OUT/$name.log" 2>&1; then
      echo "PASS $((SECONDS - start))" > "$OUT/$name.result"
    else
      echo "FAIL $((SECONDS - start))" > "$OUT/$name.result"
    fi ) &
  background_jobs+=("$name:$!")
}

# wait for the background steps and count them
finish() {
  local entry name verdict seconds
  for entry in "${background_jobs[@]}"; do
    name=${entry%%:*}
    wait "${entry##*:}"
    if [ -r "$OUT/$name.result" ]; then
      read -r verdict seconds < "$OUT/$name.result"
    else
      verdict=FAIL
      seconds=?
    fi
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
      echo "--- $name: PASS ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name: FAIL ($seconds s), last lines of $OUT/$name.log:"
      tail -25 "$OUT/$name.log"
    fi
  done
}
background_jobs=()
rm -f "$OUT"/*.result

# sign-off verdicts: OPEN and PARTIAL exit 0, FAIL and ERROR do not
step lock       signoff lock
step tables     bash -c "python3 model/gen_tables.py $OUT/drx_tables_pkg.sv && cmp $OUT/drx_tables_pkg.sv rtl/common/drx_tables_pkg.sv"

# benches, coverage and mutants of both levels and of the ECOs' patched
# copies, beside the layout runs
step eco-sources make eco-sources
step eco2-sources make eco2-sources
background line-bench signoff run signoff/drx_line.toml --only lock,design,bench,coverage,mutants --out "$OUT/signoff_line" -j "$THREADS"
background top-bench  signoff run signoff/drx_top.toml --only lock,design,bench,coverage,mutants --out "$OUT/signoff_top" -j "$THREADS"
background eco-bench  signoff run signoff/drx_top_eco.toml --only lock,design,bench,coverage,mutants --out "$OUT/signoff_eco" -j "$THREADS"
background eco2-bench signoff run signoff/drx_top_eco2.toml --only lock,design,bench,coverage,mutants --out "$OUT/signoff_eco2" -j "$THREADS"

# layout of both levels through detailed routing, the partition first
step route-line make place-line grt-line route-line final-line abstract-line THREADS="$THREADS"
step route-top  make place-top grt-top route-top final-top THREADS="$THREADS"
step route-eco  make eco-final THREADS="$THREADS"
step route-check-eco make check-route-eco THREADS="$THREADS"
step route-eco2 make eco2-final THREADS="$THREADS"
step route-check-eco2 make check-route-eco2 THREADS="$THREADS"
step eco-derive-cases make test-eco-derive
step drc-macro-cases make test-drc-with-macros
step route-check make check-route THREADS="$THREADS"
step route-cases make test-check-route THREADS="$THREADS"
step area       make area AREA_OUT="$OUT/area.rst" AREA_RUN="continuous integration"
step area-cases make test-area
step floorplan  make check-floorplan THREADS="$THREADS"
step floorplan-cases make test-check-floorplan THREADS="$THREADS"
step crossing-cases make test-crossing-registers THREADS="$THREADS"
step scan-tree-cases make test-scan-enable-tree THREADS="$THREADS"
step scan-census-cases make test-report-scan-tree THREADS="$THREADS"
step tie-cases  make test-share-ties
step repair-census-cases make test-report-repair
step estimate-cases make test-estimate-cuts
step useful-skew-cases make test-useful-skew THREADS="$THREADS"
step early-line make early-line THREADS="$THREADS"
step early-top  make early-top THREADS="$THREADS"

# own checks
step reset-x    make check-x THREADS="$THREADS"
step scan       make check-scan THREADS="$THREADS"
step equiv      make check-equiv THREADS="$THREADS"
step equiv-final make check-equiv-final THREADS="$THREADS"
step reset-x-eco make check-x-eco THREADS="$THREADS"
step scan-eco   make check-scan-eco THREADS="$THREADS"
step equiv-eco  make check-equiv-eco THREADS="$THREADS"
step equiv-final-eco make check-equiv-final-eco THREADS="$THREADS"
step reset-x-eco2 make check-x-eco2 THREADS="$THREADS"
step scan-eco2  make check-scan-eco2 THREADS="$THREADS"
step equiv-eco2 make check-equiv-eco2 THREADS="$THREADS"
step equiv-final-eco2 make check-equiv-final-eco2 THREADS="$THREADS"
step units      make check-units THREADS="$THREADS"
step units-cases make test-check-units THREADS="$THREADS"

finish

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
