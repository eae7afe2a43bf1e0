#!/bin/sh
# COUNTER_CLEAR bench of the register file, exits 1 on any failure
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${1:-$root/build/eco1/src/rtl}
build=${BUILD_DIR:-$root/build/unit/eco1_regs}
verilator=${VERILATOR:-verilator}
seed=${SEED:-1}

if [ ! -f "$rtl/wfec_ctrl_regs.v" ] || [ ! -f "$rtl/wfec_icg.v" ]; then
  echo "register bench: no register file in $rtl"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)

mkdir -p "$build"
rm -rf "$build/obj" "$build/build.log" "$build/run.log"

if ! $verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module wfec_ctrl_regs_eco1_tb -Mdir "$build/obj" -I"$rtl" \
    "$here/wfec_ctrl_regs_eco1_tb.sv" "$rtl/wfec_ctrl_regs.v" "$rtl/wfec_icg.v" \
    "$root/tb/models/ICGx1_ASAP7_75t_R.v" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "register bench: build of $rtl failed"
  exit 1
fi

log="$build/run.log"
"$build/obj/Vwfec_ctrl_regs_eco1_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
  ${CYCLES:+ +cycles=$CYCLES} > "$log" 2>&1
status=$?
grep -v -e '^BENCH PASS' -e '^- ' "$log"
if [ $status -eq 0 ] && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "register bench: $rtl passed (seed $seed)"
  exit 0
fi
echo "register bench: $rtl FAILED (seed $seed, log $log)"
exit 1
