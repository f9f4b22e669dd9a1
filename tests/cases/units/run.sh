#!/bin/bash
# Unit testbenches against a strobe window one cycle too late

set -u
cd "$(dirname "$0")/../../.."

out=${UNITS_OUT:-build/checks/units}/fault
mkdir -p "$out"

# Widen the late edge of the strobe window by one cycle
source=rtl/top/drx_strobe.sv
copy=$out/drx_strobe.sv
python3 - "$source" "$copy" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
line = "localparam logic [14:0] LATEST   = 15'(PERIOD + TOLERANCE - 1);"
if text.count(line) != 1:
    sys.exit(f"fault: expected one line {line!r} in {sys.argv[1]}")
open(sys.argv[2], "w").write(text.replace(line, line.replace(" - 1);", ");")))
PYTHON
if [[ $? != 0 ]]; then
  echo "test-check-units: could not make the fault case"
  echo "test-check-units: FAIL"
  exit 1
fi
echo "test-check-units: $copy accepts and replaces strobes one cycle late"

# The runner must fail, naming the control bench
UNITS_OUT=$out REPLACE=$copy tests/units/run.sh 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
if [[ $status != 0 ]] && grep -q "replaced by $copy" "$out/run.log" &&
   grep -q "^check-units: drx_control_tb FAIL" "$out/run.log"; then
  echo "test-check-units: the check failed on the fault case, naming drx_control_tb"
  echo "test-check-units: PASS"
else
  echo "test-check-units: the check did not fail on drx_control_tb (exit $status)"
  echo "test-check-units: FAIL"
  exit 1
fi
