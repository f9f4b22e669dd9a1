#!/bin/bash
# Equivalence of synthesized netlists with the RTL

set -u
cd "$(dirname "$0")/.."
root=$PWD

# The checker refuses links in its paths, so work in the real folder
# Make the folder first, since readlink gives nothing for a missing parent
mkdir -p "${EQUIV_OUT:-build/checks/equiv}"
work=$(readlink -f "${EQUIV_OUT:-build/checks/equiv}")
if [ -z "$work" ]; then
  echo "equiv: no work folder"
  exit 1
fi
budget=${EQUIV_BUDGET_S:-900}
threads=${THREADS:-4}
passed=0
failed=0

# Quote a list for the job file
yaml_list() {
  local item items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

for level in "$@"; do
  prefix=${level^^}
  top_var=${prefix}_TOP netlist_var=${prefix}_NETLIST sources_var=${prefix}_SOURCES
  libs_var=${prefix}_LIBS clocks_var=${prefix}_CLOCKS blackbox_var=${prefix}_BLACKBOX
  top=${!top_var:-}
  netlist=${!netlist_var:-}
  start=$SECONDS
  if [[ -z $top || ! -f $netlist ]]; then
    echo "check-equiv: $level has no netlist (${netlist:-none given})"
    failed=$((failed + 1))
    continue
  fi
  stages=$(dirname "$netlist")/stages
  folder=$work/$level
  echo "check-equiv: $level, $netlist against the RTL in $folder"

  # Copy the netlist and its synthesis stages one folder below the work folder
  rm -rf "$folder"
  mkdir -p "$folder/in"
  cp "$netlist" "$folder/in/net.v"

  # Take the scan outputs off a routed netlist, whose chains drive them
  removed=()
  for port in ${REMOVE_PORTS:-}; do
    removed+=(--remove-port "$port")
    python3 - "$folder/in/net.v" "$port" <<'PY'
import re, sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
text, count = re.subn(r"\boutput\s*(\[[^]]*\])?\s*" + port + r"\s*;", lambda m: "wire " + (m.group(1) or "") + " " + port + ";", text, count=1)
text = re.sub(r"(module\s+\S+\s*\([^;]*?)\b" + port + r"\s*,", r"\1", text, count=1)
if count != 1:
    sys.exit("no output " + port + " in " + path)
open(path, "w").write(text)
PY
    [[ $? == 0 ]] || { echo "check-equiv: $level could not take $port off the netlist"; failed=$((failed + 1)); continue 2; }
  done
  hints=()
  if [[ -d $stages ]]; then
    cp -rL "$stages" "$folder/in/stages"
    hints=(in/stages)
  fi

  # Write the reference from the RTL, with the partitions as boxes
  libs=()
  for lib in ${!libs_var}; do
    libs+=(--lib "$lib")
  done
  boxes=()
  for box in ${!blackbox_var:-}; do
    boxes+=(--blackbox "$box")
  done
  if ! "${SYNTH_EXE:-gatesyn}" ref --top "$top" "${libs[@]}" "${boxes[@]}" "${removed[@]}" --threads "$threads" \
       --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" ${!sources_var} \
       > "$folder/ref.log" 2>&1; then
    echo "check-equiv: $level reference not written, see $folder/ref.log"
    failed=$((failed + 1))
    continue
  fi
  echo "check-equiv: $level reference written, $(grep -c "^x \|^undriven " "$folder/in/findings.txt") x or undriven findings"

  # Write the job, without the pulse rule for several clocks and with scan held off
  lib_paths=()
  for lib in ${!libs_var}; do
    lib_paths+=("$(readlink -f "$lib")")
  done
  cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: $(yaml_list "${lib_paths[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(yaml_list ${!clocks_var})
control_rule: off
constants: {scan_en: 0}
hints: $(yaml_list "${hints[@]}")
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

  # Prove, and pass on exit 0 alone
  (cd "$folder" && "${EQUIV_EXE:-eqcheck}" --config job.yaml > run.log 2>&1)
  status=$?
  verdict=$(grep -o "Verdict: .*" "$folder/run.log" | tail -1)
  echo "check-equiv: $level $verdict"
  case $status in
    0) outcome="equivalent" ;;
    1) outcome="differs" ;;
    2) outcome="has no answer within the budget" ;;
    *) outcome="could not be checked" ;;
  esac
  echo "check-equiv: $level $outcome (exit $status) in $((SECONDS - start)) s"
  if [[ $status == 0 ]]; then
    passed=$((passed + 1))
  else
    grep -o "Found difference for PO: .*\|suspect: .*" "$folder/run.log" | head -4 | sed "s/^/check-equiv: $level /"
    echo "check-equiv: $level log in $folder/run.log"
    failed=$((failed + 1))
  fi
done

cd "$root"
echo "check-equiv: $passed passed, $failed failed"
if [[ $failed == 0 && $passed -gt 0 ]]; then
  echo "check-equiv: PASS"
else
  echo "check-equiv: FAIL"
  exit 1
fi
