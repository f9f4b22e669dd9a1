#!/bin/bash
# Floorplan check against the clean levels and against bad copies of them
set -u
cd "$(dirname "$0")/../../.."

def=build/drx_line/placed.def
config=flow/drx_line/config.mk
work=build/drx_line/check_cases
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
export LEFS="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
export LEVEL=drx_line
export LIMITS=signoff/drx_line.limits.toml
export PENDING=signoff/pending
mkdir -p "$work"
passed=0
failed=0

# Run the check and compare its verdict and finding with the expected ones
expect() {
  local name=$1 want=$2 finding=$3 def_file=$4 config_file=$5
  DEF=$def_file CONFIG=$config_file openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl \
    > "$work/$name.log" 2>&1
  local status=$?
  local met=0
  if [[ $want == pass ]]; then
    [[ $status == 0 ]] && met=1
  elif [[ $status == 1 ]] && grep -q "FAIL $finding" "$work/$name.log"; then
    met=1
  fi
  if [[ $met == 1 ]]; then
    echo "case $name: $want as expected"
    passed=$((passed + 1))
  else
    echo "case $name: expected $want${finding:+ on $finding}, exit $status (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

if [[ ! -f $def ]]; then
  echo "case setup: $def is missing; run make place-line"
  echo "0 passed, 1 failed"
  exit 1
fi

# Check the clean partition
expect clean pass "" "$def" "$config"

# Check each bad layout
for mutation in pin_side:pin_sides pin_layer:pin_layers clock_pin:clock_pin macro_turned:macro_orientation \
                halo:halo macro_abut:macro_space chain_end:chain_8_end chain_clocks:chain_8; do
  name=${mutation%%:*}
  finding=${mutation#*:}
  if ! MUTATION=$name DEF=$def OUT=$work/$name.def \
       openroad -exit -no_init -threads 4 tests/cases/check_floorplan/mutate.tcl > "$work/$name.mutate.log" 2>&1; then
    echo "case $name: the bad layout could not be made (see $work/$name.mutate.log)"
    failed=$((failed + 1))
    continue
  fi
  expect "$name" fail "$finding" "$work/$name.def" "$config"
done

# Give one net a Metal5 wire, above the partition's signal layers
python3 - "$def" "$work/high_wire.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(\n    - sym_strobe \( PIN[^;]*?)( ;)", r"\1\n      + ROUTED Metal5 ( 100000 600000 ) ( 120000 * )\2", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
expect high_wire fail signal_layers "$work/high_wire.def" "$config"

# Check the layout against settings that it does not meet
for change in "utilization:s/^export UTILIZATION_TARGET = .*/export UTILIZATION_TARGET = 45/" \
              "die:s/^export DIE_AREA .*/export DIE_AREA = 0 0 800 1100/" \
              "grid_layers:s/^export GRID_LAYERS = .*/export GRID_LAYERS = Metal1 TopMetal1/" \
              "supply_pins:s/^export SUPPLY_PIN_LAYER = .*/export SUPPLY_PIN_LAYER = Metal5/" \
              "routing_layer:s/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = Metal5/"; do
  name=${change%%:*}
  sed "${change#*:}" "$config" > "$work/$name.mk"
  expect "$name" fail "$name" "$def" "$work/$name.mk"
done

# Check the top, clean and with two bad copies
top_def=build/drx_top/placed.def
top_config=flow/drx_top/config.mk
export LEFS="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef build/drx_line/abstract/drx_line.lef"
export LEVEL=drx_top
export LIMITS=signoff/drx_top.limits.toml
if [[ ! -f $top_def ]]; then
  echo "case top: $top_def is missing; run make place-top"
  failed=$((failed + 1))
else
  expect top_clean pass "" "$top_def" "$top_config"
  for mutation in precoder_height:paired_pins partition_gap:partition_gap; do
    name=${mutation%%:*}
    finding=${mutation#*:}
    if ! MUTATION=$name DEF=$top_def OUT=$work/$name.def \
         openroad -exit -no_init -threads 4 tests/cases/check_floorplan/mutate.tcl > "$work/$name.mutate.log" 2>&1; then
      echo "case $name: the bad layout could not be made (see $work/$name.mutate.log)"
      failed=$((failed + 1))
      continue
    fi
    expect "$name" fail "$finding" "$work/$name.def" "$top_config"
  done
fi

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
