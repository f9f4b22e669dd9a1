#!/bin/bash
# Hand-off checks against the routed partition and bad inputs
set -u
cd "$(dirname "$0")/../../.."

: "${LEFS:?}" "${SLOW_LIBS:?}" "${FAST_LIBS:?}" "${SRAM_GDS:?}"
threads=${THREADS:-2}
cases=tests/cases/handoff
final=build/drx_line/final
work=build/handoff/cases
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run one command, and compare its verdict and reason with the expected ones
expect() {
  local name=$1 want=$2 reason=$3
  shift 3
  echo "case $name: running $1 ${*:2:3}..."
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local met=0
  if [[ $want == pass && $status == 0 ]] && grep -Eq -- "$reason" "$work/$name.log"; then
    met=1
  elif [[ $want == fail && $status != 0 ]] && grep -Eq -- "$reason" "$work/$name.log"; then
    met=1
  fi
  if [[ $met == 1 ]]; then
    echo "case $name: $want as expected: $(grep -Em1 -- "$reason" "$work/$name.log")"
    passed=$((passed + 1))
  else
    echo "case $name: expected $want on '$reason', exit $status (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Run the SDC writer on the partition, in the given role and with the given source
write_sdc() {
  local role=$1 name=$2 sdc=$3 vars=$4
  env LEVEL=drx_line MODE=func ROLE="$role" SDC="$sdc" VARS="$vars" CORNERS="slow fast" \
    OUT="$work/$name.sdc" AS_READ="$work/$name.as_read.sdc" LEFS="$LEFS" LIBS_slow="$SLOW_LIBS" LIBS_fast="$FAST_LIBS" \
    DEF=$final/drx_line.def SPEF_slow=$final/drx_line_slow.spef SPEF_fast=$final/drx_line_fast.spef \
    timeout 900 openroad -exit -no_init -threads "$threads" scripts/handoff_sdc.tcl
}

for input in "$final/drx_line.def" "$final/drx_line_slow.spef" "$final/drx_line_fast.spef" build/drx_line/final.gds; do
  if [[ ! -f $input ]]; then
    echo "case setup: $input is missing; run make final-line"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Check stand-alone files, a good one and one with every fault
expect check_clean pass "PASS .* stands alone" tclsh scripts/handoff_sdc_check.tcl $cases/standalone.sdc
for fault in 'source:invalid command name "source"' 'proc:invalid command name "proc"' 'variable:can.t read "cfg_budget"' \
             'handle:object handle _5634a1b2c3d00000_p_Pin' 'expr:invalid command name "expr"'; do
  expect "check_${fault%%:*}" fail "FAIL .*not_standalone.sdc line [0-9]+: .*${fault#*:}" \
    tclsh scripts/handoff_sdc_check.tcl $cases/not_standalone.sdc
done
expect check_missing fail "FAIL .*cannot read $work/no_such.sdc" tclsh scripts/handoff_sdc_check.tcl $work/no_such.sdc

# Write the partition's functional SDC, then from sources it cannot resolve
expect writer_clean pass "PASS drx_line func: .* stands alone" write_sdc write clean constraints/drx_line.sdc HOLD_TEST_CONTROLS=1
expect compare_clean pass "PASS drx_line func: .* gives the same" write_sdc compare clean constraints/drx_line.sdc HOLD_TEST_CONTROLS=1
expect writer_unresolved fail "FAIL $cases/unresolved.sdc line 11: can't read \"cfg_budget\"" \
  write_sdc write unresolved $cases/unresolved.sdc HOLD_TEST_CONTROLS=1
export CFG_BUDGET=3.5
expect writer_environment fail "FAIL $cases/environment.sdc line 11: can't read \"::env\(CFG_BUDGET\)\"" \
  write_sdc write environment $cases/environment.sdc HOLD_TEST_CONTROLS=1
unset CFG_BUDGET

# Compare a written file whose register budget was changed by hand
if [[ -f $work/clean.sdc ]]; then
  sed 's/-max 3.5 \[get_ports {cfg_sel/-max 3.4 [get_ports {cfg_sel/' $work/clean.sdc > $work/changed.sdc
  cp $work/clean.as_read.sdc $work/changed.as_read.sdc
  expect compare_changed fail "FAIL drx_line func: [0-9]+ lines of .* differ" write_sdc compare changed constraints/drx_line.sdc HOLD_TEST_CONTROLS=1
fi

# Check the GDS with its SRAM emptied, and against a changed SRAM
gds_check() {
  python3 scripts/handoff_gds.py --gds "$1" --def $final/drx_line.def --top drx_line "${@:2}" --out $work/drx_line.gds
}
python3 $cases/mutate_gds.py ghost build/drx_line/final.gds $work/ghost.gds RM_IHPSG13_1P_512x64_c2_bm_bist
python3 $cases/mutate_gds.py stale "$SRAM_GDS" $work/stale_sram.gds RM_IHPSG13_1P_512x64_c2_bm_bist
expect gds_clean pass "holds all of .*RM_IHPSG13_1P_512x64_c2_bm_bist.gds" gds_check build/drx_line/final.gds --match "$SRAM_GDS"
expect gds_ghost fail "FAIL no layout for RM_IHPSG13_1P_512x64_c2_bm_bist \(empty cell\)" gds_check $work/ghost.gds
expect gds_merged pass "wrote .* with the merged macros" gds_check $work/ghost.gds --merge "$SRAM_GDS" --match "$SRAM_GDS"
expect gds_stale fail "FAIL RM_IHPSG13_1P_512x64_c2_bm_bist in drx_line lacks part of .*stale_sram.gds: RM_IHPSG13_1P_512x64_c2_bm_bist \(1 of" gds_check build/drx_line/final.gds --match $work/stale_sram.gds

# Check the netlists with one instance dropped from the logic netlist
netlist_check() {
  python3 scripts/handoff_netlists.py --def $final/drx_line.def $(for lef in $LEFS; do echo --lef "$lef"; done) \
    --physical $final/drx_line.v --logic "$1"
}
awk '/^ sg13g2_(fill|decap|antennanp)/ {skip = 1} skip {if (/;$/) skip = 0; next} {print}' $final/drx_line.v > $work/logic.v
awk '!done && /^ sg13g2_nand2_1 / {done = 1; skip = 1} skip && /;$/ {skip = 0; next} !skip' $work/logic.v > $work/short.v
expect netlist_clean pass "PASS $work/logic.v: [0-9]+ instances" netlist_check $work/logic.v
expect netlist_short fail "FAIL $work/short.v: sg13g2_nand2_1 [0-9]+ for [0-9]+" netlist_check $work/short.v

# Write a manifest over an empty view
mkdir -p $work/manifest/drx_line
: > $work/manifest/drx_line/drx_line.v
expect manifest_empty fail "FAIL .*drx_line.v is empty" python3 scripts/handoff_manifest.py --root $work/manifest \
  --level drx_line "" build/drx_line/final.def

# Read the modes of a configuration that names none
expect modes_clean pass "^func\|constraints/drx_line.sdc\|HOLD_TEST_CONTROLS=1" python3 scripts/handoff_modes.py signoff/drx_line.toml
expect modes_none fail "FAIL $cases/no_modes.toml names no \[\[mode\]\]" python3 scripts/handoff_modes.py $cases/no_modes.toml

# Write the pin order of the partition, then with a paired bus it lacks
pin_order() {
  env LEVELS=drx_line MODES=func OUT="$work/pins.rst" DEF_drx_line=$final/drx_line.def LEFS_drx_line="$LEFS" \
    SDC_drx_line_func="$work/clean.sdc" CONFIG_drx_line="$1" \
    timeout 600 openroad -exit -no_init -threads 1 scripts/pin_order.tcl
}
echo "export PAIRED_PINS = sb_rd no_such_bus" > $work/paired.mk
expect pins_clean pass "pin_order: wrote $work/pins.rst" pin_order flow/drx_line/config.mk
expect pins_unpaired fail "FAIL drx_line has no pins of the paired bus sb_rd" pin_order $work/paired.mk

# Ask for the views with the partition's final views missing
expect make_missing fail "handoff: missing $work/no_such_final/drx_line.def" env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
  make --no-print-directory handoff-line LINE_FINAL=$work/no_such_final HANDOFF=$work/missing

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
