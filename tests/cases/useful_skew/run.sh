#!/bin/bash
# SRAM clock step of the tree hook on the partition's clock tree, with bad settings
set -u
cd "$(dirname "$0")/../../.."

results=build/drx_line/orfs/results/ihp-sg13g2/drx_line/base
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
export ODB=$results/4_1_cts.odb
export SDC=$results/4_cts.sdc
export SLOW_LIBS="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
export DRX_SCRIPTS=${DRX_SCRIPTS:-$PWD/flow/scripts}
work=build/drx_line/check_cases
mkdir -p "$work"

# Stop without the router or the clock tree database
if [[ -z ${PNR:-} || ! -f $ODB || ! -f $SDC ]]; then
  echo "useful-skew cases: no router command in PNR, or no $ODB; run make grt-line"
  exit 1
fi

echo "useful-skew cases: on $ODB"
$PNR tests/cases/useful_skew/cases.tcl > "$work/useful_skew.log" 2>&1
status=$?
grep -E '^(case |useful-skew)' "$work/useful_skew.log"
if [[ $status == 0 ]] && grep -q '3 as expected, 0 not' "$work/useful_skew.log"; then
  echo "useful-skew cases: PASS"
else
  echo "useful-skew cases: FAIL (exit $status, see $work/useful_skew.log)"
  exit 1
fi
