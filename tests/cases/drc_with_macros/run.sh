#!/bin/bash
# DRC check with macros against small layouts, clean and faulty
set -u
cd "$(dirname "$0")/../../.."

python=${PYTHON_EXE:-python3}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
work=build/checks/drc_with_macros_cases
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if ! $python tests/cases/drc_with_macros/make_cases.py "$work"; then
  echo "case setup: the layouts could not be written"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the check on one layout and compare its verdict and message
expect() {
  local name=$1 want=$2 message=$3
  shift 3
  $python scripts/drc_with_macros.py --top CASE_TOP --work "$work/$name" --threads 2 \
    --deck-option=--table=metaln "$@" > "$work/$name.log" 2>&1
  local status=$?
  local met=0
  if [[ $want == pass && $status == 0 ]] && grep -q "PASS" "$work/$name.log"; then
    met=1
  elif [[ $want == fail && $status == 1 ]] && grep -q "FAIL.*$message" "$work/$name.log"; then
    met=1
  fi
  if [[ $met == 1 ]]; then
    echo "case $name: $want as expected"
    passed=$((passed + 1))
  else
    echo "case $name: expected $want${message:+ on '$message'}, exit $status (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Check the clean stack, whose only markers are the macro's own
expect spaced pass "" --gds "$work/spaced.gds" --macro-gds "$work/macro.gds" --deck "$deck"

# Check the faulty layouts: abutted macros, a top-level wire beside the
# macro's own fault, no macro placed, a missing macro layout, a deck that
# does not finish
expect abutted fail "of the project's making" --gds "$work/abutted.gds" --macro-gds "$work/macro.gds" --deck "$deck"
expect intruded fail "of the project's making" --gds "$work/intruded.gds" --macro-gds "$work/macro.gds" --deck "$deck"
expect no_macro fail "has no cell CASE_MACRO" --gds "$work/no_macro.gds" --macro-gds "$work/macro.gds" --deck "$deck"
expect no_macro_gds fail "is missing" --gds "$work/spaced.gds" --macro-gds "$work/absent.gds" --deck "$deck"
printf 'import sys\nsys.exit(0)\n' > "$work/silent_deck.py"
expect silent_deck fail "did not finish" --gds "$work/spaced.gds" --macro-gds "$work/macro.gds" --deck "$work/silent_deck.py"

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
