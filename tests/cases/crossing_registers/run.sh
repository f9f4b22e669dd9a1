#!/bin/bash
# Crossing register placement on the placed partition, with bad patterns
set -u
cd "$(dirname "$0")/../../.."

def=build/drx_line/placed.def
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
export LEFS="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
export DEF=$def
export DRX_SCRIPTS=${DRX_SCRIPTS:-flow/scripts}
work=build/drx_line/check_cases
mkdir -p "$work"

# Take the pattern that the partition's settings give
CONFIGURED=$(sed -n 's/^export CROSSING_FIRST_STAGES *= *//p' flow/drx_line/config.mk)
export CONFIGURED
if [[ -z $CONFIGURED || ! -f $def ]]; then
  echo "crossing-registers cases: no pattern in flow/drx_line/config.mk or no $def; run make place-line"
  exit 1
fi

echo "crossing-registers cases: on $def, pattern $CONFIGURED"
openroad -exit -no_init -threads 2 tests/cases/crossing_registers/cases.tcl 2>&1 | tee "$work/crossing_registers.log" |
  grep -E '^(case |crossing)'
status=${PIPESTATUS[0]}
if [[ $status == 0 ]] && grep -q '3 as expected, 0 not' "$work/crossing_registers.log"; then
  echo "crossing-registers cases: PASS"
else
  echo "crossing-registers cases: FAIL (exit $status, see $work/crossing_registers.log)"
  exit 1
fi
