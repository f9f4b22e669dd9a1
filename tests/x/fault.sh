#!/bin/bash
# Reset check against a line with an unreset flop on line_down

set -u
cd "$(dirname "$0")/../.."

out=${X_OUT:-build/checks/x}/fault
mkdir -p "$out"

# Move line_down onto a flop without reset, loaded only when held changes
source=rtl/line/drx_line_control.sv
copy=$out/drx_line_control.sv
python3 - "$source" "$copy" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
lines = ["      line_down       <= 1'b1;\n", "      line_down       <= held;\n"]
for line in lines:
    if text.count(line) != 1:
        sys.exit(f"fault: expected one line {line.strip()!r} in {sys.argv[1]}")
    text = text.replace(line, "")
flop = """  always_ff @(posedge clk) begin
    if (held != held_before) begin
      line_down <= held;
    end
  end

endmodule"""
head, tail = text.rsplit("endmodule", 1)
open(sys.argv[2], "w").write((head + flop + tail).rstrip("\n") + "\n")
PYTHON
if [[ $? != 0 ]]; then
  echo "test-check-x: could not make the fault case"
  echo "test-check-x: FAIL"
  exit 1
fi
echo "test-check-x: $copy holds line_down on a flop without reset"

# The check must fail, and name line_down
X_OUT=$out REPLACE=$copy tests/x/run.sh line top
status=$?
if [[ $status != 0 ]] && grep -q "line_down is unknown" "$out/x_line.log"; then
  echo "test-check-x: the check failed on the fault case, naming line_down"
  echo "test-check-x: PASS"
else
  echo "test-check-x: the check did not fail on the fault case (exit $status)"
  echo "test-check-x: FAIL"
  exit 1
fi
