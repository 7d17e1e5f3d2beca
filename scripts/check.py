#!/usr/bin/env python3
# ==========================================================================
# check.py: landing checks, one line each
# ==========================================================================

import subprocess
import sys
import time

# --------------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------------

STEPS = [
    ("bench_tile",   "signoff run signoff/efpga_tile.toml --only lock,design,bench,coverage --out build/ci/bench_tile"),
    ("bench_top",    "signoff run signoff/efpga_top.toml --only lock,design,bench,coverage --out build/ci/bench_top"),
    ("mutants_top",  "signoff run signoff/efpga_top.toml --only mutants --out build/ci/mutants_top"),
    ("mutants_tile", "signoff run signoff/efpga_tile.toml --only mutants --out build/ci/mutants_tile"),
    ("flow",         "make -j3 flow"),
    ("flow_check",   "make flow-check"),
    ("loops",        "make check-loops"),
    ("early_tile",   "signoff run signoff/efpga_tile.toml --early build/efpga_tile/placed.def --out build/ci/early_tile"),
    ("early_top",    "signoff run signoff/efpga_top.toml --early build/efpga_top/placed.def --out build/ci/early_top"),
    ("equivalence",  "make equivalence"),
    ("grade_config", "signoff validate signoff/efpga_tile_1150mhz.toml && signoff validate signoff/efpga_top_1150mhz.toml"
                     " && signoff run signoff/efpga_tile_1150mhz.toml --only lock,design --out build/ci/grade_tile"
                     " && signoff run signoff/efpga_top_1150mhz.toml --only lock,design --out build/ci/grade_top"),
]


def run(name, command):
    start = time.time()
    log = f"build/ci/{name}.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60.0
    verdict = "PASS" if result.returncode == 0 else "FAIL"
    tail = open(log).read().strip().splitlines()[-3:]
    print(f"{verdict} {name:<12} {minutes:6.1f} min  exit {result.returncode}  {command}")
    for line in tail:
        print(f"     {line}")
    sys.stdout.flush()
    return result.returncode == 0


def main():
    subprocess.run("mkdir -p build/ci", shell=True, check=True)
    only = sys.argv[1:]
    passed = 0
    failed = 0
    for name, command in STEPS:
        if only and name not in only:
            continue
        if run(name, command):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
