#!/bin/sh
# Scan shift simulation of one level: run.sh LEVEL NETLIST [PARTITION_NETLIST...]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

level=${1:?usage: run.sh LEVEL NETLIST [PARTITION_NETLIST...]}
shift
# At the top the partitions' stitched netlists come along, so that chains 0
# to 13 are shifted end to end
netlists="$*"
build=${SCAN_BUILD:-${BUILD_DIR:-build}/checks/scan_shift/$level}
models=${CELL_MODELS:?CELL_MODELS must name the cell models}
table=${SCAN_TABLE:-doc/scan_chains.csv}
simulate=${SIM_RUN:-sh tools/sim.sh}

rm -rf "$build"
mkdir -p "$build"
for file in "$models" $netlists; do
  test -s "$file" || { echo "scan shift check of $level: FAILED, $file is missing"; exit 1; }
done

# Chains as the netlist has them, against the chain table
if ! python3 "$here/scan_chains.py" --table "$table" "$level" "$build/chains.svh" $netlists > "$build/chains.txt" 2>&1; then
  grep -E '^(FAIL|scan chains)' "$build/chains.txt" || tail -5 "$build/chains.txt"
  echo "scan shift check of $level: FAILED"
  exit 1
fi
grep '^ok' "$build/chains.txt" || true

macros="tb/models/fakeram_256x128.v tb/models/fakeram7_256x34.v tb/models/fakeram7_64x28.v"
status=0
$simulate --top scan_shift_tb --log "$build/shift.log" --netlist --include "$build" \
  $netlists $macros "$models" "$here/scan_shift_tb.sv" || status=$?

grep -E '^(ok|ERROR)' "$build/shift.log" | sed -e 's/^ERROR: [^ ]*: /FAIL  /' -e 's/ at [0-9.]* *[a-z]*s$//' || true
if [ $status -eq 0 ] && grep -q '^scan_shift: passed' "$build/shift.log"; then
  echo "scan shift check of $level: passed, $(sed -n 's/^scan_shift: passed, //p' "$build/shift.log")"
  exit 0
fi
echo "scan shift check of $level: FAILED (exit $status, log $build/shift.log)"
exit 1
