#!/bin/sh
# Control unit bench at every accumulator count, exits 1 on any failure
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/ctrl}
verilator=${VERILATOR:-verilator}
counts=${ACCUMULATORS:-"1 2 3 4"}

status=0
for acc in $counts; do
  work="$build/acc$acc"
  mkdir -p "$work"

  # Own copy of the defines with this accumulator count, found ahead of rtl/
  width=1
  [ "$acc" -gt 2 ] && width=2
  sed -e "s/^\`define WFEC_ACC .*/\`define WFEC_ACC $acc/" \
      -e "s/^\`define WFEC_ACC_W .*/\`define WFEC_ACC_W $width/" \
      "$root/rtl/wfec_defs.vh" > "$work/wfec_defs.vh"

  if ! $verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module wfec_ctrl_tb -Mdir "$work/obj" -I"$work" -I"$root/rtl" \
      "$here/wfec_ctrl_tb.sv" \
      "$root"/rtl/wfec_ctrl*.v "$root"/rtl/wfec_gf_*.v "$root/rtl/wfec_icg.v" \
      "$root/rtl/wfec_sram_256x34.v" "$root/rtl/wfec_sram_64x28.v" \
      "$root/tb/models/fakeram7_256x34.v" "$root/tb/models/fakeram7_64x28.v" "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
      > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "control bench: build with $acc accumulators failed"
    status=1
    continue
  fi

  log="$work/run.log"
  "$work/obj/Vwfec_ctrl_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1
  if [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "control bench: $acc accumulators passed"
  else
    grep "BENCH FAIL" "$log" | head -20
    echo "control bench: $acc accumulators FAILED (log $log)"
    status=1
  fi
done
exit $status
