#!/bin/sh
# Solver and coefficient unit test at every accumulator count
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/solver}
verilator=${VERILATOR:-verilator}

mkdir -p "$build"
python3 "$here/reference.py" vectors "$build"

for acc in 1 2 3 4; do
  work="$build/acc$acc"
  rm -rf "$work"
  mkdir -p "$work"

  # Own copy of the defines with this accumulator count, found ahead of rtl/
  sed "s/^\`define WFEC_ACC .*/\`define WFEC_ACC $acc/" "$root/rtl/wfec_defs.vh" > "$work/wfec_defs.vh"
  grep -q "^\`define WFEC_ACC $acc\$" "$work/wfec_defs.vh"

  rtl="$root/rtl/wfec_ctrl_solver.v $root/rtl/wfec_ctrl_coef.v $root/rtl/wfec_gf_mul.v $root/rtl/wfec_gf_inv.v"

  for top in wfec_ctrl_solver wfec_ctrl_coef; do
    $verilator --lint-only -Wall --top-module $top -I"$work" -I"$root/rtl" $rtl
  done

  $verilator --binary --timing -j 4 -Wall --top-module tb_solver -Mdir "$work/obj" \
    -I"$work" -I"$root/rtl" "$here/tb_solver.sv" $rtl > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }

  "$work/obj/Vtb_solver" +cases="$build/cases.hex" +coef="$build/coef.hex" +dump="$work/dump.txt"
  python3 "$here/reference.py" rebuild "$work/dump.txt"
done

echo "solver unit test passed"
