#!/usr/bin/env bash
# ==========================================================================
# activity.sh: SAIF of one testbench window on the routed netlists
# ==========================================================================
#
# Usage: tools/activity.sh TEST FROM_FIGURE TO_FIGURE OUT_DIR
#   Runs +test=TEST on the final netlists of both levels and writes
#   OUT_DIR/TEST.saif over the window between the two figures that the run
#   prints, with OUT_DIR/TEST.window holding the window in ns.
#   TILE_NETLIST and TOP_NETLIST name other netlists, SEED=N seeds the
#   tiles' start state, and PERIOD_NS=T the user clock's period (default
#   0.952, the 1.05 GHz part's).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

[ $# -eq 4 ] || { echo "usage: tools/activity.sh TEST FROM_FIGURE TO_FIGURE OUT_DIR"; exit 2; }
test_name=$1
from_figure=$2
to_figure=$3
out=$4
seed=${SEED:-1}
mkdir -p "$out"

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

sources=(rtl/efpga_pkg.sv tb/cell_models.sv
         "${TILE_NETLIST:-build/efpga_tile/final.v}" "${TOP_NETLIST:-build/efpga_top/final.v}"
         tb/efpga_tb.sv tb/power_window.sv)
for name in "${sources[@]}"; do
  [ -f "$name" ] || { echo "activity: missing source $name"; exit 1; }
done
printf '%s\n' "${sources[@]}" > "$out/sources.f"
python3 model/make_cases.py "$test_name" > "$out/make_cases.log"

# Slice flops of a tile whose clock never runs keep their power-up state.
# In four states that is X throughout, which leaves their pins without a
# duty, so the tiles run in two states from a seeded random start.
simulate() {
  poppy sim -f "$out/sources.f" --top efpga_power_window --seed "$seed" \
    --threads 1 --build-threads 4 -nospecify \
    --two-state=random:"$seed" --two-state-module efpga_tile \
    +test="$test_name" +period_ns="${PERIOD_NS:-0.952}" "$@"
}

figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$2" | tail -1)
  [ -n "$value" ] || { echo "activity: no FIGURE $1 in $2"; exit 1; }
  echo "$value"
}

# --------------------------------------------------------------------------
# Whole run, for its verdict and window
# --------------------------------------------------------------------------

simulate > "$out/$test_name.run.log" 2>&1 || true
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/$test_name.run.log" | tail -1)" != "BENCH PASS" ]; then
  echo "activity: $test_name did not pass on the netlists, see $out/$test_name.run.log"
  exit 1
fi
from_ns=$(figure "$from_figure" "$out/$test_name.run.log")
to_ns=$(figure "$to_figure" "$out/$test_name.run.log")

# --------------------------------------------------------------------------
# Window
# --------------------------------------------------------------------------

# Activity is counted from a time in ps, the bench's precision
from_ps=$(python3 -c "print(round($from_ns * 1000))")
rm -f "$out/$test_name.saif"
simulate +window_end_ns="$to_ns" --activity "$out/$test_name.saif" --activity-from "$from_ps" \
  > "$out/$test_name.window.log" 2>&1 || true
if [ "$(figure "$from_figure" "$out/$test_name.window.log")" != "$from_ns" ] \
   || ! grep -q "^WINDOW END $to_ns$" "$out/$test_name.window.log" \
   || [ ! -s "$out/$test_name.saif" ]; then
  echo "activity: the window run of $test_name differs from its whole run, see $out/$test_name.window.log"
  exit 1
fi
echo "$from_ns $to_ns" > "$out/$test_name.window"
echo "activity: $test_name from $from_ns to $to_ns ns in $out/$test_name.saif"
