#!/bin/bash
# Scan enable tree census against a missing database
set -u
cd "$(dirname "$0")/../../.."

work=build/scan_tree_cases
mkdir -p "$work"

# Read a results folder that holds no database
echo "report-scan-tree case: missing database"
if make --no-print-directory report-scan-tree LINE_REPAIR_RESULTS=tests/cases/report_scan_tree \
     LINE_REPAIR_STAGES=6_final REPORTS="$work" > "$work/missing.log" 2>&1; then
  echo "report-scan-tree case missing database: passed, a failure was expected"
  exit 1
fi
echo "report-scan-tree case missing database: failed as expected"
