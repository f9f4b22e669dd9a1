#!/bin/bash
# Partition repair census against a missing database
set -u
cd "$(dirname "$0")/../../.."

work=build/line_repair_cases
mkdir -p "$work"

# Read a results folder that holds no database
echo "report-line-repair case: missing database"
if make --no-print-directory report-line-repair LINE_REPAIR_RESULTS=tests/cases/report_line_repair \
     REPORTS="$work" > "$work/missing.log" 2>&1; then
  echo "report-line-repair case missing database: passed, a failure was expected"
  exit 1
fi
grep -m1 "no table" "$work/missing.log"
echo "report-line-repair case missing database: failed as expected"
