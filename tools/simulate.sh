#!/bin/bash
# Simulator hook

set -u
mode=$1
list=$2
top=$3

# Pin the threads, and run netlists without timing
options=(sim -f "$list" --top "$top" --seed 1 --threads "${THREADS:-4}" --build-threads "${THREADS:-4}")
if [[ $mode == netlist ]]; then
  options+=(-nospecify)
fi

exec "${SIM_EXE:-poppy}" "${options[@]}"
