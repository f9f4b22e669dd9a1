#!/bin/bash
# DRC marker sorting against bad inputs
set -u
cd "$(dirname "$0")/../../.."

work=build/checks/drc_markers
mkdir -p "$work"
python=${PYTHON_EXE:?}
passed=0
failed=0

# Write a layout with one macro and marker databases around it
"$python" - "$work" <<'PY'
import sys
import klayout.db as db
import klayout.rdb as rdb
work = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
macro = layout.create_cell("KIT_MACRO")
macro.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 5000))
top = layout.create_cell("TOP")
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Vector(20000, 20000))))
layout.write(f"{work}/layout.gds")
for name, box in (("inside", db.DBox(22, 21, 23, 22)), ("outside", db.DBox(5, 5, 6, 6))):
    report = rdb.ReportDatabase(name)
    report.top_cell_name = "TOP"
    cell = report.create_cell("TOP")
    category = report.create_category("metal1_pin_Offgrid")
    report.create_item(cell.rdb_id(), category.rdb_id()).add_value(box)
    report.save(f"{work}/{name}.lyrdb")
PY

# Run one case and compare its exit status with the expected one
expect() {
  local name=$1 status=$2 markers=$3
  echo "case $name: running"
  "$python" scripts/drc_markers_in_macros.py --gds "$work/layout.gds" --markers "$markers" \
    --macros KIT_MACRO --inside metal1_pin_Offgrid > "$work/$name.log" 2>&1
  local got=$?
  if [[ $got == "$status" ]]; then
    echo "case $name: exit $got as expected"
    passed=$((passed + 1))
  else
    echo "case $name: exit $got, expected $status (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

expect inside 0 "$work/inside.lyrdb"
expect outside 1 "$work/outside.lyrdb"
expect missing 1 "$work/none.lyrdb"
echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
