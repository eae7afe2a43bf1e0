#!/bin/sh
# Simulator call of the project's checks: sh tools/sim.sh --top TB --log LOG [options] FILE...
set -eu

SIM=${SIM:-poppy}
THREADS=${THREADS:-4}

top=""
log=""
seed=1
options=""
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --netlist) options="$options -nospecify"; shift ;;
    # Every register and memory under MODULE starts at a random two-state value
    --random-start)
      module=${2%%:*}
      start=${2#*:}
      options="$options --two-state=random:$start --two-state-module $module"
      shift 2 ;;
    --include) options="$options +incdir+$2"; shift 2 ;;
    --) shift; break ;;
    -*) echo "sim.sh: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done

if [ -z "$top" ] || [ -z "$log" ] || [ $# -eq 0 ]; then
  echo "usage: sh tools/sim.sh --top TB --log LOG [options] FILE..." >&2
  exit 2
fi
command -v "$SIM" > /dev/null || { echo "sim.sh: $SIM not found" >&2; exit 2; }

# Files without a timescale, such as netlists, take the cells' one. The
# simulator exits 1 on $error or a failed assertion.
status=0
"$SIM" sim --threads "$THREADS" --timescale 1ns/1ps --top "$top" --seed "$seed" \
  $options "$@" > "$log" 2>&1 || status=$?
exit $status
