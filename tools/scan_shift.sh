#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh: scan shift simulation of the routed netlists
# ==========================================================================
#
# Usage: tools/scan_shift.sh [tile] [top]
#   TILE_NETLIST and TOP_NETLIST name other netlists, SCAN_BUILD the build
#   folder (default build/scan_shift), SEED the stream seed, and
#   SCAN_PLUSARGS a file of chain lengths to expect in place of the count.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(tile top)
tile_netlist=${TILE_NETLIST:-build/efpga_tile/final.v}
top_netlist=${TOP_NETLIST:-build/efpga_top/final.v}
build=${SCAN_BUILD:-$root/build/scan_shift}
seed=${SEED:-1}
threads=${THREADS:-4}
mkdir -p "$build"

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

# The committed models must match what their generator makes of the kit
python3 tb/make_cell_models.py --output "$build/cell_models.sv" > "$build/cell_models.log"
if ! cmp -s tb/cell_models.sv "$build/cell_models.sv"; then
  echo "SCAN FAIL tb/cell_models.sv differs from tb/make_cell_models.py's output"
  exit 1
fi

# --------------------------------------------------------------------------
# Simulators
# --------------------------------------------------------------------------

# The tile runs four-state in poppy. The top runs in Verilator, since poppy
# managed 22,000 of its 38,000 shift cycles in 20 minutes.
simulate_poppy() {
  local dir=$1 top_level=$2
  shift 2
  printf '%s\n' "$@" > "$dir/sources.f"
  timeout 900 poppy sim -f "$dir/sources.f" --top scan_tb -GTOP_LEVEL="$top_level" \
    --seed "$seed" --threads 1 -nospecify +seed="$seed" $(cat "$dir/plusargs.txt") \
    > "$dir/scan.log" 2>&1 || true
}

# A Verilator build of the top takes about ten minutes, so it is kept
# while its inputs and options stay the same.
simulate_verilator() {
  local dir=$1 top_level=$2
  shift 2
  local options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
                 -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-assign unique --x-initial unique
                 --top-module scan_tb -GTOP_LEVEL="$top_level" -o scan_tb -j "$threads")
  local key
  key=$( (verilator --version; echo "${options[*]}"; cat "$@") | sha256sum | cut -d' ' -f1)
  if [ ! -x "$dir/obj/scan_tb" ] || [ "$(cat "$dir/obj/key" 2>/dev/null)" != "$key" ]; then
    rm -rf "$dir/obj"
    verilator "${options[@]}" -Mdir "$dir/obj" "$@" > "$dir/build.log" 2>&1 \
      || { tail -20 "$dir/build.log"; echo "SCAN FAIL Verilator build of $dir"; return 0; }
    echo "$key" > "$dir/obj/key"
  fi
  timeout 900 "$dir/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
    $(cat "$dir/plusargs.txt") > "$dir/scan.log" 2>&1 || true
}

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------

status=0
for level in "${levels[@]}"; do
  dir=$build/$level
  mkdir -p "$dir"
  rm -f "$dir/scan.log"
  start=$(date +%s)

  case $level in
    tile)
      netlists=("$tile_netlist")
      module=efpga_tile
      top_level=0
      ;;
    top)
      netlists=("$top_netlist" "$tile_netlist")
      module=efpga_top
      top_level=1
      ;;
    *)
      echo "scan_shift: unknown level $level"
      exit 1
      ;;
  esac

  # Chain lengths and polarity counted in the netlist. A fault there fails
  # the level, and the shift still runs on whatever could be counted.
  rm -f "$dir/plusargs.txt"
  counted=pass
  if ! python3 tb/scan_chains.py "$module" "${netlists[@]}" --plusargs "$dir/plusargs.txt" \
       > "$dir/chains.txt" 2>&1; then
    grep -v '^chain' "$dir/chains.txt" || true
    counted=fail
  fi
  if [ -n "${SCAN_PLUSARGS:-}" ]; then
    cp "$SCAN_PLUSARGS" "$dir/plusargs.txt"
  fi

  if [ ! -s "$dir/plusargs.txt" ]; then
    shifted="not run"
  else
    if [ "$level" = tile ]; then
      simulate_poppy "$dir" "$top_level" "$build/cell_models.sv" "${netlists[@]}" tb/scan_tb.sv
    else
      simulate_verilator "$dir" "$top_level" "$build/cell_models.sv" "${netlists[@]}" tb/scan_tb.sv
    fi
    grep -E '^(chain|gates|MISMATCH)' "$dir/scan.log" 2>/dev/null | head -30 || true
    shifted=$(grep -E '^SCAN (PASS|FAIL)' "$dir/scan.log" 2>/dev/null | tail -1 || true)
    shifted=${shifted#SCAN }
    shifted=${shifted:-no verdict}
  fi

  verdict="SCAN PASS"
  if [ "$counted" != pass ] || [ "$shifted" != PASS ]; then
    verdict="SCAN FAIL"
    status=1
  fi
  printf '%s: %s in %d s (chains counted: %s, shift: %s)\n' \
    "$level" "$verdict" "$(( $(date +%s) - start ))" "$counted" "${shifted,,}"
done
exit $status
