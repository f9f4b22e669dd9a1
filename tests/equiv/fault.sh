#!/bin/bash
# Equivalence check against a line netlist with one gate changed

set -u
cd "$(dirname "$0")/../.."

out=build/checks/equiv_fault
netlist=${LINE_NETLIST:?}
copy=$out/netlist/synth.v
rm -rf "$out/netlist"
mkdir -p "$out/netlist"

# Turn the first two-input NAND into a NOR, with the stages beside it
python3 - "$netlist" "$copy" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)", text, re.M)
if not match:
    sys.exit(f"fault: no sg13g2_nand2_1 in {sys.argv[1]}")
begin, end = match.span()
text = text[:begin] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + match.group(3) + text[end:]
open(sys.argv[2], "w").write(text)
print(f"test-check-equiv: gate {match.group(3)} is now a NOR")
PYTHON
if [[ $? != 0 ]]; then
  echo "test-check-equiv: could not make the fault case"
  echo "test-check-equiv: FAIL"
  exit 1
fi
if [[ -d $(dirname "$netlist")/stages ]]; then
  cp -r "$(dirname "$netlist")/stages" "$out/netlist/stages"
fi

# The check must find a difference, not merely stop
EQUIV_OUT=$out LINE_NETLIST=$copy "${EQUIVALENCE:?}" line | tee "$out/check.log"
status=${PIPESTATUS[0]}
if [[ $status != 0 ]] && grep -q "^check-equiv: line differs" "$out/check.log"; then
  echo "test-check-equiv: the check found the changed gate"
  echo "test-check-equiv: PASS"
else
  echo "test-check-equiv: the check did not report a difference (exit $status)"
  echo "test-check-equiv: FAIL"
  exit 1
fi
