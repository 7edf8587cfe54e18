#!/bin/sh
# Top-level unit testbenches, run as: run.sh [SEED] [BENCH...]

set -u

here=$(cd "$(dirname "$0")" && pwd)
seed=${1:-1}
if [ $# -gt 0 ]; then
  shift
fi
benches=${*:-regs ingress detect merge}
build=${BUILD_DIR:-$here/../../../build/unit/top}
limit=${UNIT_TIMEOUT:-120}
failed=0

if [ -z "${PDK_ROOT:-}" ]; then
  echo "unit/top: PDK_ROOT is not set, the SRAM models cannot be found"
  exit 1
fi
if [ -z "${UNIT_SIM:-}" ] && ! command -v verilator > /dev/null 2>&1; then
  echo "unit/top: verilator not found and UNIT_SIM not set"
  exit 1
fi
mkdir -p "$build" || exit 1

for bench in $benches; do
  list=$here/rsd_$bench.f
  top=tb_rsd_$bench
  log=$build/$bench.log
  if [ ! -f "$list" ]; then
    echo "unit/top: $bench: no file list $list"
    failed=1
    continue
  fi
  echo "unit/top: $bench, seed $seed"
  start=$(date +%s)

  # Build and run the bench. UNIT_SIM, where set, is a command that takes
  # FILELIST TOP SEED and runs one bench in another simulator.
  if [ -n "${UNIT_SIM:-}" ]; then
    timeout "$limit" $UNIT_SIM "$list" "$top" "$seed" > "$log" 2>&1
    status=$?
  else
    rm -rf "$build/obj_$bench"
    timeout "$limit" verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
      --top-module "$top" -Mdir "$build/obj_$bench" -F "$list" > "$log" 2>&1 &&
      timeout "$limit" "$build/obj_$bench/V$top" "+verilator+seed+$seed" >> "$log" 2>&1
    status=$?
  fi

  # Pass only on the bench's own verdict and a clean exit
  elapsed=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && grep -q "^$bench: PASS" "$log"; then
    echo "unit/top: $bench passed in ${elapsed} s"
  else
    echo "unit/top: $bench FAILED (exit $status, ${elapsed} s), see $log"
    grep -E "ERROR|Error|FAIL" "$log" | head -10
    failed=1
  fi
done

exit $failed
