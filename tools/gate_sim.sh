#!/bin/sh
# Gate-level simulation run, as: gate_sim.sh FILE_LIST TOP [OPTIONS..]

if ! command -v poppy > /dev/null 2>&1; then
  echo "gate_sim: poppy not found"
  exit 127
fi
list=$1
top=$2
shift 2

# Run from X in four states, without the cells' timing blocks, on GATE_THREADS threads
exec poppy sim -f "$list" --top "$top" --seed 1 -nospecify --threads "${GATE_THREADS:-2}" --build-threads "${GATE_THREADS:-2}" "$@"
