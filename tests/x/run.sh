#!/bin/bash
# Reset check of both levels

set -u
cd "$(dirname "$0")/../.."

out=${X_OUT:-build/checks/x}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
levels=("$@")
if [[ ${#levels[@]} == 0 ]]; then
  levels=(line top line-netlist top-netlist)
fi
mkdir -p "$out"

# Take a stand-in from REPLACE for any source of the same file name
sources_of() {
  local file stand_in
  for file in $1; do
    for stand_in in ${REPLACE:-}; do
      if [[ $(basename "$stand_in") == $(basename "$file") ]]; then
        echo "check-x: $file replaced by $stand_in" >&2
        file=$stand_in
      fi
    done
    echo "$file"
  done
}

passed=0
failed=0
for level in "${levels[@]}"; do
  line_models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  top_models="$line_models $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  top_models+=" $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  cell_models="$cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v"
  mode=rtl
  case $level in
    line)
      bench=line
      models=$line_models
      sources=${LINE_SOURCES:?}
      ;;
    top)
      bench=top
      models="$top_models $cell_models"
      sources=${TOP_SOURCES:?}
      ;;
    line-netlist)
      bench=line
      mode=netlist
      models="$line_models $cell_models"
      sources=${LINE_NETLIST:?}
      ;;
    top-netlist)
      bench=top
      mode=netlist
      models="$top_models $cell_models"
      sources="${LINE_NETLIST:?} ${TOP_NETLIST:?}"
      ;;
    *)
      echo "check-x: no level $level"
      failed=$((failed + 1))
      continue
      ;;
  esac

  # Write the file list: models, sources, bench
  missing=0
  for file in $sources; do
    if [[ ! -f $file ]]; then
      echo "check-x: $level misses $file"
      missing=1
    fi
  done
  if [[ $missing == 1 ]]; then
    echo "check-x: $level not run"
    failed=$((failed + 1))
    continue
  fi
  list=$out/x_$level.f
  {
    echo "-DFUNCTIONAL"
    printf '%s\n' $models
    sources_of "$sources"
    echo "tests/x/x_${bench}_tb.sv"
  } > "$list"

  # Run the bench and read its verdict
  log=$out/x_$level.log
  echo "check-x: $level ($mode) from an unknown state, log in $log"
  start=$SECONDS
  "${SIMULATE:?}" "$mode" "$list" "x_${bench}_tb" 2>&1 | tee "$log" | grep --line-buffered "^x_$bench:"
  status=${PIPESTATUS[0]}
  if [[ $status == 0 ]] && grep -q "^x_$bench: PASS$" "$log"; then
    echo "check-x: $level passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "check-x: $level failed (exit $status) in $((SECONDS - start)) s"
    grep -i "error" "$log" | head -5
    failed=$((failed + 1))
  fi
done

echo "check-x: $passed passed, $failed failed"
if [[ $failed == 0 ]]; then
  echo "check-x: PASS"
else
  echo "check-x: FAIL"
  exit 1
fi
