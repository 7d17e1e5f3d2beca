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

The figures below come from the routed layouts of run R03 (commit
8d0fe6e, [runs/r03_first_route.rst](runs/r03_first_route.rst)) and from the
testbench at commit 71ebd6d, unless the row says otherwise. Slacks are at SS
with extracted parasitics from the flow's own timing; the sign-off timing
run has not been made yet.

| Target | Limit | Measured | Status |
|---|---|---|---|
| User clock, setup at SS | 0.952 ns, slack >= 0 | tile -72.1 ps, top -102.7 ps | pending |
| Hold at FF | slack >= 0 | tile 13.8 ps, top 6.2 ps | met |
| Skew inside a tile | 30 ps | 5.1 ps (SS) | met |
| Skew between tile clock pins | 40 ps | 27 ps (SS) | met |
| Port registers from their mean | 47.6 ps | 3.1 ps (SS) | met |
| Clock slew at registers, TT | 60 ps | 26 ps | met |
| Tile utilization and shape | 62%, 2:1 | 61.7% at floorplan, 64.7% routed; 77.49 x 154.98 um | met |
| Channels between tiles | 10 um | 8.05 um (columns), 9.18 um (rows) | met |
| SLVT share | 32% per level | tile 7.7% | met |
| Placed cells | about 310,000 | 399,400 (8 x 49,117 + 6,507, taps and fill excluded) | over; see the specification, section 2.1 |
| Configuration stalls | 0 | 0 (`test=workload`) | met |
| Router violations | 0 | 0 at both levels | met |
| Equivalence, last netlist to RTL | proved | both levels proved | met |
| Mutants caught (top) | 85% and 70% | 77% and 50% | pending |
| Static IR drop at virus power | 0.8% tile, 1.6% top | not measured yet | open |
| Idle power over virus power | 15% | not measured yet | open |
| Sign-off | SIGNOFF PASS at both levels | not run in full yet | open |

The die is 342.74 x 349.38 um, with the tiles in two rows of four above a
strip of top logic. The cluster count is 4, set from the first synthesis
([runs/r01_first_synthesis.rst](runs/r01_first_synthesis.rst)).

## Build and test

The project needs the installed tools that [tools/README.rst](tools/README.rst)
lists (synthesis, place and route, simulation and equivalence), KLayout and
Verilator, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs a level off.

| Command | Result |
|---|---|
| `make check` | The landing checks (the test command): testbench and lock at both levels, mutants, the flow at full size through detailed routing with its checks, early constraint checks, equivalence |
| `make flow` | Both levels from RTL to GDS, with the tile's hand-off views |
| `make signoff` | A clean rebuild of every level and the full sign-off run with the project's own scripts |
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
