# Busanport-EFPGA

Busanport-EFPGA is an embedded FPGA array for a networking SoC, implemented
in ASAP7 with a 1.05 GHz user clock. Eight identical logic-cluster tiles
stand in two rows of four above a configuration strip, which holds the
register port, the configuration controller, the tile clock roots and the
registered 128-bit user ports. Each tile holds four clusters of two slices
(6-input LUTs, F7/F8, carry lookahead, flops, one slice as distributed RAM or
shift registers), a full input crossbar and a switch box. The configuration
is loaded as 32-bit frames over the register port, one word per
configuration cycle.

![Top-level layout](doc/images/efpga_top.png)

The design is **not signed off**. The open items stand in
[signoff/pending](signoff/pending) with their figures.

## Targets and results

The figures below come from the routed tile of run R05 and the routed top
of run R07 ([runs/runs.rst](runs/runs.rst), flow at commit 4a2566e with the
top's fill stage of the next commit), and from the sign-off command's
function checks at commit cd8a790. Slacks are the flow's own timing with
extracted parasitics at the tile; the top's layout has shorts, which the
extractor refuses, so its slacks use placement estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| User clock, setup at SS | 0.952 ns, slack >= 0 | tile 20.0 ps, top 18.0 ps (estimated) | met in the flow |
| Hold at FF | slack >= 0 | tile 11.3 ps, top 9.4 ps (estimated) | met in the flow |
| Skew inside a tile | 30 ps | 7.7 ps (SS), 12.9 ps (FF) | met |
| Skew between tile clock pins | 40 ps | 57.1 ps (SS), 21.4 ps (FF) | pending |
| Port registers from their mean | 47.6 ps | 4.4 ps (SS), 8.5 ps (FF) | met |
| Clock slew at registers | 60 ps at TT | 37.9 ps at SS | met |
| Tile utilization and shape | 62%, 2:1 | 61.6% at floorplan; 69.12 x 138.24 um | met |
| Channels between tiles | 10 um | 9.50 um (columns), 8.64 um (rows) | met |
| SLVT share | 32% per level | tile 4.7%, top 1.5% | met |
| Placed cells | about 310,000 | 353,500 (8 x 43,218 + 7,777, taps and fill excluded) | over; see the specification, section 2.1 |
| Configuration stalls | 0 | 0 (`test=workload`) | met |
| Router violations | 0 | tile 0, top 15 | pending |
| Equivalence, last netlist to RTL | proved | both levels proved | met |
| Mutants caught | 85% and 70% | tile 100% and 100%, top 93% and 100% | met |
| Static IR drop at virus power | 0.8% tile, 1.6% top | not measured yet | open |
| Idle power over virus power | 15% | not measured yet | open |
| Sign-off | SIGNOFF PASS at both levels | tile: a first whole run (R09) passed slack at every mode and corner, lvs, drc, routing, equivalence, coverage and mutants, and failed structure, electrical, crossings, power and gatesim; top not run | open |

The die is 313.632 x 324.000 um, with the tiles in two rows of four above a
strip of top logic. The cluster count is 4, set from the first synthesis
([runs/r01_first_synthesis.rst](runs/r01_first_synthesis.rst)). The
sign-off command's loop check cannot pass on this fabric, for a fault of
its timer that [signoff/pending](signoff/pending) describes; `make
check-loops` stands in for it. The known misses of the testbench are listed
in [doc/verification.rst](doc/verification.rst).

## Build and test

The project needs the installed tools that [tools/README.rst](tools/README.rst)
lists (synthesis, place and route, simulation and equivalence), KLayout and
Verilator, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs a level off.

| Command | Result |
|---|---|
| `make check` | The landing checks (the test command): testbench and lock at both levels, mutants, the flow at full size through detailed routing with its checks, early constraint checks, equivalence |
| `make flow` | Both levels from RTL to GDS, with the tile's hand-off views |
| `make signoff` | Both levels to GDS and the full sign-off run at each level; the project's own sign-off scripts (scan shift, four-state run, flat timing) are not written yet |
| `tb/run.sh` | The testbench's runs in Verilator |

`.ci/run` calls `make check`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | Testbench, Python reference model and bitstream assembler, generated vectors |
| `constraints/` | SDC by level, with the modes `user`, `config` and `shift` |
| `flow/` | One Tcl script per stage, and the level settings |
| `tools/` | Tool commands, the synthesis script and tool notes |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, plan review, integration notes |
| `runs/` | Run table and records of deciding runs |
