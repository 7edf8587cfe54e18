#!/usr/bin/env bash
# Equivalence of a layout netlist with its RTL
set -euo pipefail

top=$1
run=$(realpath -m "$2")
netlist=$3
file_list=$4
stages=$5
shift 5
libs=("$@")
here=$(cd "$(dirname "$0")" && pwd)

# Lay out the run folder, with the inputs one folder below it
echo "eqcheck: preparing $run"
rm -rf "$run"
mkdir -p "$run/in"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --findings "$run/in/findings.txt" \
  -o "$run/in/ref.v" $(cat "$file_list") > "$run/ref.log" 2>&1
python3 "$here/drop_ports.py" "$netlist" "$run/in/net.v" --port scan_out
cp -r "$stages" "$run/in/stages"
joined=$(printf '%s, ' "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${joined%, }|" -e "s|@THREADS@|${THREADS:-4}|" \
  "$here/eqcheck_job.yaml" > "$run/job.yaml"

# Only exit 0 is a proof
echo "eqcheck: proving $netlist against the RTL of $top"
cd "$run"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|Found difference|diagnosis" run.log | cut -c1-240 || true
echo "eqcheck: exit $status after $SECONDS s"
exit $status
