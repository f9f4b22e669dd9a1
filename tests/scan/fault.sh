#!/bin/bash
# Scan shift check against a line netlist with one chain connection swapped

set -u
cd "$(dirname "$0")/../.."

out=${SCAN_OUT:-build/checks/scan}/fault
mkdir -p "$out"

# Write the netlist of the placed partition
if ! LEFS="${LINE_LEFS:?}" DEF=${LINE_DEF:?} OUT=$out/drx_line.v openroad -exit -no_init -threads "${THREADS:-4}" \
     tests/scan/write_netlist.tcl > "$out/drx_line.netlist.log" 2>&1; then
  echo "test-check-scan: no netlist from $LINE_DEF"
  echo "test-check-scan: FAIL"
  exit 1
fi

# Swap the scan inputs of flops 100 and 200 of chain 2
copy=$out/drx_line_swapped.v
python3 - "${LINE_CHAINS:?}" "$out/drx_line.v" "$copy" <<'PYTHON'
import re, sys
members = [line.split()[2].replace("\\", "") for line in open(sys.argv[1]) if line.split()[0] == "2"]
first, second = members[100], members[200]
text = open(sys.argv[2]).read()

def scan_input(name):
    match = re.search(r"\\" + re.escape(name) + r"\s+\(.*?\.SCD\(([^)]*)\)", text, re.S)
    if not match:
        sys.exit(f"fault: no scan input found on {name}")
    return match

one, two = scan_input(first), scan_input(second)
spans = sorted([(one.span(1), two.group(1)), (two.span(1), one.group(1))])
for (begin, end), net in reversed(spans):
    text = text[:begin] + net + text[end:]
open(sys.argv[3], "w").write(text)
print(f"test-check-scan: chain 2 flops {first} and {second} now take {two.group(1).strip()} and {one.group(1).strip()}")
PYTHON
if [[ $? != 0 ]]; then
  echo "test-check-scan: could not make the fault case"
  echo "test-check-scan: FAIL"
  exit 1
fi

# The check must fail on chain 2 alone
SCAN_OUT=$out LINE_NETLIST=$copy tests/scan/run.sh line
status=$?
failing=$(grep -c "^scan_line: chain .* FAIL" "$out/scan_line.log")
if [[ $status != 0 ]] && grep -q "^scan_line: chain 2 FAIL" "$out/scan_line.log" && [[ $failing == 1 ]]; then
  echo "test-check-scan: the check failed on chain 2 of the fault case"
  echo "test-check-scan: PASS"
else
  echo "test-check-scan: the check did not single out chain 2 (exit $status, $failing chains failed)"
  echo "test-check-scan: FAIL"
  exit 1
fi
