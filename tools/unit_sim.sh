#!/bin/sh
# Unit testbench run, as: unit_sim.sh [-F] FILE_LIST TOP SEED [PLUSARGS..]

# Take paths in the list from the list's own folder with -F
list_flag=-f
if [ "$1" = "-F" ]; then
  list_flag=-F
  shift
fi
list=$1
top=$2
seed=$3
shift 3

# Run in four-state simulation on two threads; the exit code carries the verdict
poppy sim $list_flag "$list" --top "$top" --seed "$seed" --threads 2 "$@"
