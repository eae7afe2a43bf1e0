#!/bin/sh
# Builds the slice unit bench and runs it for a few seeds; exits 1 on any failure
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/slice}
verilator=${VERILATOR:-verilator}
seeds=${SEEDS:-"1 2 3"}

mkdir -p "$build"

if ! $verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module wfec_slice_tb -Mdir "$build/obj" -I"$root/rtl" \
    "$here/wfec_slice_tb.sv" \
    "$root"/rtl/wfec_slice*.v "$root/rtl/wfec_sram_256x128.v" "$root/rtl/wfec_icg.v" \
    "$root/tb/models/fakeram_256x128.v" "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "slice bench: build failed"
  exit 1
fi

status=0
for seed in $seeds; do
  log="$build/seed$seed.log"
  "$build/obj/Vwfec_slice_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
  if [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "slice bench: seed $seed passed"
  else
    grep "BENCH FAIL" "$log" | head -10
    echo "slice bench: seed $seed FAILED (log $log)"
    status=1
  fi
done
exit $status
