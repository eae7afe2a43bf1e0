#!/bin/sh
# Reset simulation of the top from unknown and random starts: run.sh rtl|netlist|layout [FILE.v EDIT.sed]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

source=${1:?usage: run.sh rtl|netlist|layout [FILE.v EDIT.sed]}
# A bad case under tests/cases/ is a sed script that edits one RTL file
edited=${2:-}
edit=${3:-}
build_dir=${BUILD_DIR:-build}
build=${RESET_BUILD:-$build_dir/checks/reset_xstate}/$source${edit:+_case}
models=${CELL_MODELS:?CELL_MODELS must name the cell models}
simulate=${SIM_RUN:-sh tools/sim.sh}
seeds=${RANDOM_SEEDS:-1 2 3 4 5 6}

# Sources, by default those of the checkout and its build
rtl_dir=${RTL_DIR:-rtl}
synth_netlists=${SYNTH_NETLISTS:-$build_dir/wfec/synth.v $build_dir/wfec_slice/synth.v $build_dir/wfec_ctrl/synth.v}
final_netlists=${FINAL_NETLISTS:-$build_dir/wfec/final.v $build_dir/wfec_slice/final.v $build_dir/wfec_ctrl/final.v}

test -s "$models" || { echo "reset_xstate: FAILED, no cell models at $models"; exit 1; }
rm -rf "$build"
mkdir -p "$build"

# Design files
macros="tb/models/fakeram_256x128.v tb/models/fakeram7_256x34.v tb/models/fakeram7_64x28.v"
case $source in
  rtl)
    design=""
    for file in "$rtl_dir"/*.v; do
      if [ -n "$edit" ] && [ "$(basename "$file")" = "$edited" ]; then
        sed -f "$edit" "$file" > "$build/$edited"
        if cmp -s "$file" "$build/$edited"; then
          echo "reset_xstate: FAILED, $edit does not change $file"
          exit 1
        fi
        file=$build/$edited
      fi
      design="$design $file"
    done
    ;;
  netlist)
    design=$synth_netlists
    ;;
  layout)
    design=$final_netlists
    ;;
  *)
    echo "reset_xstate: unknown source $source" >&2
    exit 2
    ;;
esac
for file in $design $macros; do
  test -s "$file" || { echo "reset_xstate: FAILED, $file is missing"; exit 1; }
done
if [ -n "$edit" ] && ! echo "$design" | grep -q "$build/$edited"; then
  echo "reset_xstate: FAILED, no $rtl_dir/$edited to edit"
  exit 1
fi

netlist=""
[ "$source" != rtl ] && netlist=--netlist

# What STATUS reads after reset: layout revision 2 in bits 31:28
status_reset=${STATUS_RESET:-20000000}
expect=$build/reset_xstate_expect.sv
printf "package reset_xstate_expect;\n  localparam logic [31:0] STATUS_RESET = 32'h%s;\nendpackage\n" \
  "$status_reset" > "$expect"

# One run from the unknown start, then one from each random start
failed=0
run() {
  name=$1
  shift
  status=0
  $simulate --top reset_xstate_tb --log "$build/$name.log" --include "$rtl_dir" $netlist "$@" \
    $design $macros "$models" "$expect" "$here/reset_xstate_tb.sv" || status=$?
  result=$(grep -E '^reset_xstate: (passed|FAILED)' "$build/$name.log" | tail -1 || true)
  if [ $status -eq 0 ] && echo "$result" | grep -q '^reset_xstate: passed'; then
    echo "ok    $source $name: ${result#reset_xstate: passed, }"
  else
    echo "FAIL  $source $name: ${result:-no result} (exit $status, log $build/$name.log)"
    grep -E '^(ERROR|Error|error)' "$build/$name.log" | head -3 | sed 's/^/      /'
    grep -E '^  [^ ]+: wrong in' "$build/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

run unknown_start --seed 1
for seed in $seeds; do
  run "random_start_$seed" --seed "$seed" --random-start "wfec:$seed"
done

if [ $failed -ne 0 ]; then
  echo "reset check of the $source: $failed runs failed"
  exit 1
fi
echo "reset check of the $source: passed"
