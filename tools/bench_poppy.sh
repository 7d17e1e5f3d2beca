#!/usr/bin/env bash
# ==========================================================================
# bench_poppy.sh: run the testbench cases in Poppy, four-state
# ==========================================================================
#
# Usage: tools/bench_poppy.sh [case ...]
#   SEED=N seeds the run. Registers start unknown (x). NETLIST=1 runs the
#   routed netlists of both levels instead of the RTL (TILE_NETLIST and
#   TOP_NETLIST name others), TB_BUILD=DIR builds in DIR (default
#   build/tb/poppy), JOBS=N runs N cases at once, and PERIOD_NS=T sets the
#   user clock's period (default 0.952, the 1.05 GHz part's).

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
jobs=${JOBS:-1}
build=${TB_BUILD:-$root/build/tb/poppy}
mkdir -p "$build"

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

if [ "${NETLIST:-0}" = 1 ]; then
  options=(-nospecify)
  python3 tb/make_cell_models.py --output "$build/cell_models.sv" > "$build/cell_models.log"
  if ! cmp -s tb/cell_models.sv "$build/cell_models.sv"; then
    echo "BENCH FAIL tb/cell_models.sv differs from tb/make_cell_models.py's output"
    exit 1
  fi
  sources=(rtl/efpga_pkg.sv tb/cell_models.sv
           "${TILE_NETLIST:-build/efpga_tile/final.v}" "${TOP_NETLIST:-build/efpga_top/final.v}")
else
  options=()
  mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + ["tb/kit_cells.sv"]:
    print(name)
')
fi
mapfile -t -O ${#sources[@]} sources < <(python3 -c '
import json
for name in json.load(open("design.json"))["bench"]["files"]:
    print(name)
')
for name in "${sources[@]}"; do
  [ -f "$name" ] || { echo "BENCH FAIL missing source $name"; exit 1; }
done
printf '%s\n' "${sources[@]}" > "$build/sources.f"
python3 model/make_cases.py "${cases[@]}" > "$build/make_cases.log"

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# One thread a run: with more, one run stopped on an internal fault of the
# simulator and never finished.
run_case() {
  local name=$1 start seconds verdict
  start=$(date +%s.%N)
  timeout "${RUN_TIMEOUT:-1800}" poppy sim -f "$build/sources.f" --top efpga_tb --seed "$seed" \
    --threads 1 "${options[@]}" +test="$name" +period_ns="${PERIOD_NS:-0.952}" > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1 || true)
  [ -n "$verdict" ] || verdict=$(grep -E '^poppy: (error|note)' "$build/$name.log" | head -1 || true)
  printf '%-10s %8.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
}

start=$(date +%s)
for name in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_case "$name" &
done
wait

status=0
for name in "${cases[@]}"; do
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1 || true)" = "BENCH PASS" ] || status=1
done
printf '%-10s %8d s\n' "total" "$(( $(date +%s) - start ))"
exit $status
