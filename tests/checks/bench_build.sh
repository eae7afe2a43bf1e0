#!/bin/sh
# Top-level bench built for the open simulator: bench_build.sh DIR DESIGN_FILE...
# BENCH_INCLUDE names a folder searched for includes ahead of rtl/.
set -u

build=${1:?usage: bench_build.sh DIR DESIGN_FILE...}
shift
verilator=${VERILATOR:-verilator}
include=${BENCH_INCLUDE:+-I$BENCH_INCLUDE}

models="tb/models/fakeram_256x128.v tb/models/fakeram7_256x34.v tb/models/fakeram7_64x28.v
        tb/models/ICGx1_ASAP7_75t_R.v tb/models/INVx1_ASAP7_75t_R.v tb/models/AO22x1_ASAP7_75t_R.v"

# The bench's scenarios compile into one long C++ function that takes the
# compiler about twenty minutes to optimize, so the build is unoptimized.
# Each run still takes seconds.
mkdir -p "$build"
if ! $verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    --top-module wfec_tb -Mdir "$build/obj" $include -Irtl -Itb \
    $models "$@" model/wfec_model.sv tb/wfec_gen.sv tb/wfec_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  exit 1
fi
