#!/usr/bin/env bash
# ==========================================================================
# run.sh: build the testbench in Verilator and run its cases
# ==========================================================================
#
# Usage: tb/run.sh [case ...]
#   SEED=N seeds the random start state, RANDOM_START=0 starts from zeros,
#   TB_BUILD=DIR builds in DIR (default build/tb/verilator).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  mapfile -t cases < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry.split("=", 1)[1])
')
fi
seed=${SEED:-1}
reset_fill=$(( ${RANDOM_START:-1} * 2 ))
period=0.952
build=${TB_BUILD:-$root/build/tb/verilator}
mkdir -p "$build"

# sources and cases
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + ["tb/kit_cells.sv"] + design["bench"]["files"]:
    print(name)
')
python3 model/make_cases.py "${cases[@]}" > "$build/make_cases.log"

# build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
  --top-module efpga_tb -Mdir "$build/obj" -o efpga_tb \
  -j "$(nproc)" "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# runs
status=0
total=0
for name in "${cases[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/efpga_tb" +test="$name" +verilator+rand+reset+$reset_fill +verilator+seed+"$seed" \
    +period_ns=$period > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1 || true)
  [ -n "$verdict" ] || verdict=$(grep -E '%Error' "$build/$name.log" | head -1 || true)
  printf '%-10s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
printf '%-10s %6.2f s\n' "total" "$total"
exit $status
