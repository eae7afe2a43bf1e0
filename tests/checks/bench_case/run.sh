#!/bin/sh
# Top-level bench on the RTL with one file edited: run.sh FILE.v EDIT.sed TEST MESSAGE
# Passes only when the run ends in BENCH FAIL and prints MESSAGE.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

edited=${1:?usage: run.sh FILE.v EDIT.sed TEST MESSAGE}
edit=${2:?usage: run.sh FILE.v EDIT.sed TEST MESSAGE}
test=${3:?usage: run.sh FILE.v EDIT.sed TEST MESSAGE}
message=${4:?usage: run.sh FILE.v EDIT.sed TEST MESSAGE}
build=${BUILD_DIR:-build}/checks/bench_case/$(basename "$edit" .sed)
verilator=${VERILATOR:-verilator}

rm -rf "$build"
mkdir -p "$build"

# Design files, one of them edited
design=""
for file in rtl/*.v; do
  if [ "$(basename "$file")" = "$edited" ]; then
    sed -f "$edit" "$file" > "$build/$edited"
    if cmp -s "$file" "$build/$edited"; then
      echo "bench case: FAILED, $edit does not change $file"
      exit 1
    fi
    file=$build/$edited
  fi
  design="$design $file"
done
if ! echo "$design" | grep -q "$build/$edited"; then
  echo "bench case: FAILED, no rtl/$edited to edit"
  exit 1
fi

models="tb/models/fakeram_256x128.v tb/models/fakeram7_256x34.v tb/models/fakeram7_64x28.v
        tb/models/ICGx1_ASAP7_75t_R.v tb/models/INVx1_ASAP7_75t_R.v tb/models/AO22x1_ASAP7_75t_R.v"

# The bench's scenarios compile into one long C++ function that takes the
# compiler about twenty minutes to optimize, so the build is unoptimized.
# Each run still takes seconds.
if ! $verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    --top-module wfec_tb -Mdir "$build/obj" -Irtl -Itb \
    $models $design model/wfec_model.sv tb/wfec_gen.sv tb/wfec_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "bench case: FAILED, build of $edit"
  exit 1
fi

log=$build/run.log
"$build/obj/Vwfec_tb" +test="$test" > "$log" 2>&1
if grep -q "^BENCH FAIL" "$log" && grep -q "$message" "$log"; then
  grep -m 1 "$message" "$log"
  echo "bench case $edit: the bench fails, as it must"
  exit 0
fi
tail -5 "$log"
echo "bench case: FAILED, the bench did not fail with '$message' on $edit (log $log)"
exit 1
