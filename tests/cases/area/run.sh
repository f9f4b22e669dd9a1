#!/bin/bash
# Area report against tiny placed levels
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/area
work=${AREA_CASES:-build/area_cases}
cell_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
mkdir -p "$work"
passed=0
failed=0

# Run make area on one case and compare its verdict and reason with the expected ones
expect() {
  local name=$1 want=$2 reason=$3
  shift 3
  echo "case $name: running make area $*"
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory area \
    AREA_LINE_DEF=$cases/good_line.def AREA_TOP_DEF=$cases/good_top.def \
    AREA_LEFS="$cell_lef $cases/cells.lef" \
    AREA_SUMMARIES="$cases/good_line.summary $cases/good_top.summary" \
    AREA_RUN="case $name" AREA_OUT=$work/$name.rst "$@" > "$work/$name.log" 2>&1
  local status=$?
  local met=0
  if [[ $want == pass && $status == 0 ]] && grep -Eq "$reason" "$work/$name.rst"; then
    met=1
  elif [[ $want == fail && $status != 0 ]] && grep -Eq "^report_area: ERROR .*$reason" "$work/$name.log"; then
    met=1
  fi
  if [[ $met == 1 ]]; then
    echo "case $name: $want as expected"
    passed=$((passed + 1))
  else
    echo "case $name: expected $want on '$reason', exit $status (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Check that the good levels pass with the sums worked out by hand
expect good_units pass '^``u_unit``  +98  +13  +111  +87\.1  +2  +4$'
expect good_levels pass '^drx_top  +98  +13  +16  +127  +400  +35\.0$'

# Check that every bad input stops the report
expect unknown_master fail 'have a master in no LEF: sg13g2_nand7_1' AREA_TOP_DEF=$cases/unknown_master.def
expect no_area fail 'master sg13g2_nand2_9 of _000001_ has no area' AREA_TOP_DEF=$cases/no_area.def
expect unclassified_master fail '1 instances of .*unclassified_master.def are unclassified' AREA_TOP_DEF=$cases/unclassified_master.def
expect unclassified_name fail '1 instances of .*unclassified_name.def are unclassified' AREA_TOP_DEF=$cases/unclassified_name.def
expect short_components fail 'declares 7 components and holds 6' AREA_TOP_DEF=$cases/short_components.def
expect unplaced fail '_000002_ in tests/cases/area/unplaced.def is not placed' AREA_TOP_DEF=$cases/unplaced.def
expect stray_net fail 'net u_unit.count\[1\] of .* names no instance _000009_' AREA_TOP_DEF=$cases/stray_net.def
expect missing_pin fail 'names pin C, which sg13g2_nand2_1 lacks' AREA_TOP_DEF=$cases/missing_pin.def
expect not_def fail 'cells.lef is no placed DEF' AREA_TOP_DEF=$cases/cells.lef
expect unknown_site fail 'site WideSite of .* is in no LEF' AREA_TOP_DEF=$cases/unknown_site.def
expect missing_lef fail 'missing LEF tests/cases/area/absent.lef' AREA_LEFS="$cell_lef $cases/absent.lef"
expect missing_def fail 'missing DEF tests/cases/area/absent.def' AREA_TOP_DEF=$cases/absent.def
expect wrong_total fail 'drx_top does not add up to .*wrong_area.summary' \
  AREA_SUMMARIES="$cases/good_line.summary $cases/wrong_area.summary"
expect stray_summary fail 'summary .*good_line.summary is of drx_line, which no DEF holds' AREA_LINE_DEF=$cases/good_top.def
expect bad_summary fail 'cells.lef gives no level' AREA_SUMMARIES="$cases/good_line.summary $cases/cells.lef"
expect missing_summary fail 'missing placement summary' AREA_SUMMARIES="$cases/good_line.summary $cases/absent.summary"

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
