#!/bin/bash
# ECO derivation against bad inputs
set -u
cd "$(dirname "$0")/../../.."

work=build/checks/eco_derive
synth=${ECO_SYNTH:?}
routed=${ROUTED:?}
mkdir -p "$work"
passed=0
failed=0

# Run one case and expect a failure with the given message
expect_failure() {
  local name=$1 reason=$2
  shift 2
  echo "case $name: running"
  python3 scripts/eco_derive.py "$@" --out "$work/$name.tcl" > "$work/$name.log" 2>&1
  local status=$?
  if [[ $status != 0 ]] && grep -Eq "$reason" "$work/$name.log"; then
    echo "case $name: failed as expected"
    passed=$((passed + 1))
  else
    echo "case $name: expected a failure on '$reason', exit $status (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Drop one old register of the decoder from a copy of the routed netlist
python3 - "$routed" "$work/routed_short.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\n\s*sg13g2_sdfrbpq_\d \\u_decoder\.state\[0\]\S*\s*\([^;]*\);", "\n", text, count=1)
if count != 1:
    sys.exit("no register u_decoder.state[0] in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PY

expect_failure scope "new register .* lies outside u_fft\." \
  --synth "$synth" --routed "$routed" --scope u_fft. --liberty $LIBERTY
expect_failure lost_register "the routed layout lacks 1 registers" \
  --synth "$synth" --routed "$work/routed_short.v" --scope u_decoder. --liberty $LIBERTY
expect_failure no_liberty "no Liberty view of drx_line" \
  --synth "$synth" --routed "$routed" --scope u_decoder. --liberty $(echo $LIBERTY | tr ' ' '\n' | grep -v drx_line)

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
