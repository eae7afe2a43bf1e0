#!/bin/sh
# Unit test of the top level's own units
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/top}
verilator=${VERILATOR:-verilator}

rtl="$root/rtl/wfec_ingress.v $root/rtl/wfec_crc32.v $root/rtl/wfec_slot_map.v
     $root/rtl/wfec_egress.v $root/rtl/wfec_rr_stage.v $root/rtl/wfec_regs.v
     $root/rtl/wfec_reset.v $root/rtl/wfec_clock_root.v
     $root/rtl/wfec_icg.v $root/rtl/wfec_sync.v $root/rtl/wfec_test_mux.v"
models="$root/tb/models/ICGx1_ASAP7_75t_R.v $root/tb/models/INVx1_ASAP7_75t_R.v $root/tb/models/AO22x1_ASAP7_75t_R.v"

rm -rf "$build"
mkdir -p "$build"

for top in wfec_ingress wfec_egress wfec_rr_stage wfec_regs wfec_reset wfec_clock_root; do
  $verilator --lint-only -Wall -Wno-LATCH --top-module $top -I"$root/rtl" $rtl $models
done

$verilator --binary --timing -j 4 -Wno-fatal --top-module tb_top_units -Mdir "$build/obj" \
  -I"$root/rtl" "$here/tb_top_units.sv" $rtl $models > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/Vtb_top_units" "$@" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
