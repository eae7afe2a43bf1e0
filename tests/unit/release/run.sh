#!/bin/sh
# Release rate bench on control with its real units, exits 1 on failure
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/release}
verilator=${VERILATOR:-verilator}
mkdir -p "$work"

if ! $verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module wfec_release_tb -Mdir "$work/obj" -I"$root/rtl" \
    "$here/wfec_release_tb.sv" \
    "$root"/rtl/wfec_ctrl*.v "$root"/rtl/wfec_gf_*.v "$root/rtl/wfec_icg.v" \
    "$root/rtl/wfec_sram_256x34.v" "$root/rtl/wfec_sram_64x28.v" \
    "$root/tb/models/fakeram7_256x34.v" "$root/tb/models/fakeram7_64x28.v" "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "release bench: build failed"
  exit 1
fi

log="$work/run.log"
"$work/obj/Vwfec_release_tb" +verilator+seed+1 +verilator+rand+reset+2 "$@" > "$log" 2>&1
if [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  echo "release bench: passed"
else
  grep "BENCH FAIL" "$log" | head -20
  echo "release bench: FAILED (log $log)"
  exit 1
fi
