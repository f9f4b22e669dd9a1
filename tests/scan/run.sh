#!/bin/bash
# Scan shift check of the placed netlists

set -u
cd "$(dirname "$0")/../.."

out=${SCAN_OUT:-build/checks/scan}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
levels=("$@")
if [[ ${#levels[@]} == 0 ]]; then
  levels=(line top)
fi
mkdir -p "$out"
passed=0
failed=0

# Give up on a level with a reason
miss() {
  echo "check-scan: $1"
  failed=$((failed + 1))
}

# Write a netlist from a placed DEF into $netlist, unless one is given
write_netlist() {
  local level=$1 def=$2 lefs=$3 given=$4
  netlist=
  if [[ -n $given ]]; then
    echo "check-scan: $level netlist taken from $given"
    netlist=$given
    return
  fi
  if [[ ! -f $def ]]; then
    echo "check-scan: $def is missing"
    return
  fi
  if LEFS="$lefs" DEF=$def OUT=$out/$level.v openroad -exit -no_init -threads "${THREADS:-4}" \
       tests/scan/write_netlist.tcl > "$out/$level.netlist.log" 2>&1; then
    grep "^write_netlist:" "$out/$level.netlist.log"
    netlist=$out/$level.v
  else
    echo "check-scan: no netlist from $def, see $out/$level.netlist.log"
  fi
}

# Count the chain members in a stitch report: chain and length a line
lengths_of() {
  awk '{count[$1]++} END {for (chain in count) print chain, count[chain]}' "$1" | sort -n
}

# Count the scan and plain flip-flops of a netlist
count_flops() {
  grep -cE "^ *sg13g2_sdf[a-z0-9_]+ " "$1"
}
count_plain() {
  grep -cE "^ *sg13g2_df[a-z0-9_]+ " "$1"
}

# Give flops a small clock-to-Q delay, so that a flop behind a clock gate or
# buffer still sees the old Q of its neighbour in a zero-delay run
cells=$out/sg13g2_stdcell_qdelay.v
sed -e 's/^\(\s*\)buf (Q, /\1buf #0.1 (Q, /' -e 's/^\(\s*\)buf (Q_N, /\1buf #0.1 (Q_N, /' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
echo "check-scan: cell models with a Q delay on $(grep -c 'buf #0.1 (Q' "$cells") outputs"

# Take the stitch report only if the placed DEF was written after it
report_of() {
  local report=$1 def=$2 given=$3
  if [[ ! -f $report ]]; then
    echo "check-scan: no stitch report $report" >&2
  elif [[ -z $given && $report -nt $def ]]; then
    echo "check-scan: $report is newer than $def, so the placement is being redone" >&2
  else
    lengths_of "$report"
  fi
}

# Write the netlist of the partition once, for both levels
write_netlist drx_line "${LINE_DEF:?}" "${LINE_LEFS:?}" "${LINE_NETLIST:-}"
line_netlist=$netlist
line_lengths=$(report_of "${LINE_CHAINS:?}" "$LINE_DEF" "${LINE_NETLIST:-}")

for level in "${levels[@]}"; do
  start=$SECONDS
  lengths=$out/$level.lengths
  sram=$kit/sg13g2_sram/verilog
  models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  if [[ -z $line_netlist || -z $line_lengths ]]; then
    miss "$level has no partition netlist or chain report"
    continue
  fi
  case $level in
    line)
      netlists=$line_netlist
      echo "$line_lengths" > "$lengths"
      expected_flops=$(awk '{sum += $2} END {print sum}' "$lengths")
      flops=$(count_flops "$line_netlist")
      plain=$(count_plain "$line_netlist")
      ;;
    top)
      write_netlist drx_top "${TOP_DEF:?}" "${TOP_LEFS:?}" "${TOP_NETLIST:-}"
      top_netlist=$netlist
      top_lengths=$(report_of "${TOP_CHAINS:?}" "$TOP_DEF" "${TOP_NETLIST:-}")
      if [[ -z $top_netlist || -z $top_lengths ]]; then
        miss "top has no netlist or chain report"
        continue
      fi
      netlists="$top_netlist $line_netlist"
      models+=" $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
      models+=" $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"

      # Chain 9L + k of the top is chain k of partition L
      {
        for line in 0 1 2 3; do
          echo "$line_lengths" | awk -v base=$((9 * line)) '{print base + $1, $2}'
        done
        echo "$top_lengths"
      } > "$lengths"
      expected_flops=$(echo "$top_lengths" | awk '{sum += $2} END {print sum}')
      flops=$(count_flops "$top_netlist")
      plain=$(count_plain "$top_netlist")
      ;;
    *)
      miss "no level $level"
      continue
      ;;
  esac

  # Every flop must be a scan flop on one of the reported chains
  echo "check-scan: $level has $flops scan flops and $plain plain ones, the stitch report lists $expected_flops"
  if [[ $flops != "$expected_flops" || $plain != 0 ]]; then
    miss "$level flops and stitch report disagree"
    continue
  fi

  # Write the file list and shift
  list=$out/scan_$level.f
  {
    echo "-DFUNCTIONAL"
    echo "+lengths=$lengths"
    printf '%s\n' $models
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v"
    echo "$cells"
    printf '%s\n' $netlists
    echo "tests/scan/scan_shift.sv"
    echo "tests/scan/scan_${level}_tb.sv"
  } > "$list"
  log=$out/scan_$level.log
  echo "check-scan: shifting through the $level netlist, log in $log"
  "${SIMULATE:?}" netlist "$list" "scan_${level}_tb" 2>&1 | tee "$log" | grep --line-buffered "^scan_$level:"
  status=${PIPESTATUS[0]}
  if [[ $status == 0 ]] && grep -q "^scan_$level: PASS$" "$log"; then
    echo "check-scan: $level passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    grep -i "error" "$log" | head -5
    miss "$level failed (exit $status) in $((SECONDS - start)) s"
  fi
done

echo "check-scan: $passed passed, $failed failed"
if [[ $failed == 0 ]]; then
  echo "check-scan: PASS"
else
  echo "check-scan: FAIL"
  exit 1
fi
