#!/usr/bin/env bash
# ==========================================================================
# bench_poppy.sh: run the testbench cases in Poppy, four-state
# ==========================================================================
#
# Usage: tools/bench_poppy.sh [case ...]
#   SEED=N seeds the run. Registers start unknown (x).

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
build=$root/build/tb/poppy
mkdir -p "$build"

python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + ["tb/kit_cells.sv"] + design["bench"]["files"]:
    print(name)
' > "$build/sources.f"
python3 model/make_cases.py "${cases[@]}" > "$build/make_cases.log"

status=0
for name in "${cases[@]}"; do
  start=$(date +%s.%N)
  poppy sim -f "$build/sources.f" --top efpga_tb --seed "$seed" \
    +test="$name" +period_ns=0.952 > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1 || true)
  [ -n "$verdict" ] || verdict=$(grep -E '^poppy: error' "$build/$name.log" | head -1 || true)
  printf '%-10s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
