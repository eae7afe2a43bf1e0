#!/bin/sh
# Top-level bench at every ACCUMULATORS value: run.sh [SEED...]
# Exits 1 when a build fails or a run ends without its verdict. A bench
# failure is a result, listed in the summary.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

seeds=${*:-1}
tests="workload idle losses retransmit errors window backpressure recovery limits registers resets"
out=${BUILD_DIR:-build}/checks/accumulators
rm -rf "$out"
mkdir -p "$out"

# One build and its runs per value, side by side
for acc in 1 2 3 4; do
  (
    dir=$out/acc$acc
    width=1
    [ "$acc" -gt 2 ] && width=2
    mkdir -p "$dir/include"
    sed -e "s/^\`define WFEC_ACC .*/\`define WFEC_ACC $acc/" \
        -e "s/^\`define WFEC_ACC_W .*/\`define WFEC_ACC_W $width/" \
        rtl/wfec_defs.vh > "$dir/include/wfec_defs.vh"
    if ! grep -q "^\`define WFEC_ACC $acc\$" "$dir/include/wfec_defs.vh" ||
       ! grep -q "^\`define WFEC_ACC_W $width\$" "$dir/include/wfec_defs.vh"; then
      echo "$acc - - build: no ACCUMULATORS define to set" > "$dir/results"
      exit 1
    fi
    if ! BENCH_INCLUDE=$dir/include sh tests/checks/bench_build.sh "$dir" rtl/*.v > "$dir/build.out" 2>&1; then
      echo "$acc - - build: FAILED" > "$dir/results"
      exit 1
    fi
    : > "$dir/results"
    for seed in $seeds; do
      for test in $tests; do
        log=$dir/$test.$seed.log
        "$dir/obj/Vwfec_tb" +test="$test" +seed="$seed" > "$log" 2>&1
        verdict=$(grep -m 1 "^BENCH " "$log" || echo "NO VERDICT")
        first=$(grep -m 1 "^ERROR" "$log" | cut -c1-160)
        echo "$acc $seed $test $verdict $first" >> "$dir/results"
      done
    done
  ) &
done
wait

# Summary, and the first recovery after idle at the first seed
first_seed=$(echo $seeds | cut -d' ' -f1)
for acc in 1 2 3 4; do
  cat "$out/acc$acc/results"
  grep -h "first recovery, " "$out/acc$acc/recovery.$first_seed.log" 2>/dev/null |
    sed "s/^\[[^]]*\] /$acc first: /"
done | tee "$out/summary.txt"
if grep -q "NO VERDICT\|build:" "$out/summary.txt"; then
  exit 1
fi
