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

if ! sh "$here/../bench_build.sh" "$build" $design; then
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
