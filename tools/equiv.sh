#!/bin/sh
# Equivalence of build/LEVEL/synth.v against the RTL: sh tools/equiv.sh LEVEL
set -eu

level=$1
case $level in
  wfec) boxes="--blackbox wfec_slice --blackbox wfec_ctrl"; clocks="['clk', 'reg_clk']" ;;
  wfec_slice|wfec_ctrl) boxes=""; clocks="['clk']" ;;
  *) echo "usage: sh tools/equiv.sh wfec|wfec_slice|wfec_ctrl" >&2; exit 2 ;;
esac

root=$(pwd)
libs=""
lib_options=""
for lib in $EQUIV_LIBS; do
  libs="$libs${libs:+, }'$lib'"
  lib_options="$lib_options --lib $lib"
done

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down
work=$(realpath "build/$level")
mkdir -p "$work/equiv"
cp "$work/synth.v" "$work/equiv/net.v"

# Reference: the RTL as word-level cells, partitions as boxes at the top
$SYNTH ref --top "$level" -I rtl $boxes $lib_options --threads "$THREADS" \
  -o "$work/equiv/ref.v" --findings "$work/equiv/ref.found" \
  $(ls rtl/*.v) 2> "$work/equiv/ref.log"

# An x of the RTL may take any value only where the findings say the RTL has one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/equiv/ref.found"; then
  golden_x=dont_care
  echo "equiv: the RTL leaves values open, so its x may take any value:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/equiv/ref.found"
fi

extra=""
if [ "$level" = wfec ]; then
  # Two clocks: glitches and crossings stay with the sign-off crossing check
  extra="control_rule: off"
fi

cat > "$work/equiv/job.yaml" <<EOF
input_paths:
  - ['equiv/ref.v', 'equiv/ref.v.boxes']
  - ['equiv/net.v', 'equiv/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
hints: ['stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'equiv/report.json'
log_file: 'equiv/equiv.log'
$extra
EOF

cd "$work"
status=0
$EQUIV --config equiv/job.yaml > equiv/result.txt 2>&1 || status=$?
tail -5 equiv/result.txt
cd "$root"
if [ $status -ne 0 ]; then
  echo "equiv: $level FAILED (exit $status, 0 is the only pass)"
  exit 1
fi
echo "equiv: $level equivalent"
