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

Release 1.2 is the design of commit 89d52a3, one `make signoff` from a
clean checkout of which is run R25
([runs/r25_release_signoff.rst](runs/r25_release_signoff.rst)). It holds
the function, the ports and the bitstreams of release 1.1 with 3.7% fewer
cells: the configuration bits of odd frames and the user port registers are
stored inverted, so that the kit's QN-only flops need no inverter behind
them, the tile is sized again from its smaller area, and the top's clock
trunk is held so that its skew repeats from one netlist to the next
([runs/r24_area_recovery.rst](runs/r24_area_recovery.rst)). Each release,
with its commit and runs, is listed in [doc/releases.rst](doc/releases.rst).
Neither level is signed off.

* The tile (`efpga_tile`) passed 27 checks in R25, its record check
  among them. Only its loop items stay open, which a fault of the sign-off
  command holds open (see below).
* The top (`efpga_top`) passed 29 checks in R25, including all 18
  gate-level runs, DRC and LVS. Its level check stays open because the
  tile's run is OPEN.
* Every project check passed in R25: flat timing, scan shift, four-state
  runs, idle power and the drop maps.

Every row of [signoff/pending](signoff/pending) is listed below with its
cause.

| Row | Cause |
|---|---|
| `efpga_tile:constrained:loops/*` and its early twin | tool: the sign-off's timer cuts loop arcs of its own choice whatever the constraints disable, 511 of them in user mode and 440 in config and shift on the recovered tile; the flow's timer, on the same layout and constraints, cuts only at the documented break points. `make check-loops` and `make flat-timing` stand in |
| `efpga_top:levels` | tool: follows from the first row, the only item that the tile leaves open; a tile run that is OPEN leaves the top's level check open |

## Targets and results

Release 1.2's figures come from R25, one `make signoff` from a clean
checkout of commit 89d52a3, unless the run column names R24, whose
layouts R25 rebuilt with the same DEF checksums (port timing document). Release 1.1's come from
R22 and R23 (commit 5eb496c). Slacks are the sign-off command's worst over
every mode and corner. The clock figures come from the flow's clock reports
at SS and FF with extracted parasitics, and from the flat timing.

| Target | Limit | Release 1.1 (R22, R23; commit 5eb496c) | Release 1.2 | Run and commit | Status |
|---|---|---|---|---|---|
| User clock, setup, every mode and corner | 0.952 ns, slack >= 0 | sign-off: tile 6.4 ps, top 45.4 ps; flat 32.9 ps | sign-off: tile 25.2 ps, top 56.9 ps; flat 54.9 ps | R25, 89d52a3 | met |
| Hold, every mode and corner | slack >= 0 | sign-off: tile 10.1 ps, top 10.1 ps; flat 10.6 ps | sign-off: tile 7.1 ps, top 8.6 ps; flat 7.6 ps | R25, 89d52a3 | met |
| Skew inside a tile | 30 ps | 6.7 ps (SS), 9.3 ps (FF) | 7.8 ps (SS), 11.6 ps (FF) | R25, 89d52a3 | met |
| Skew between tile clock pins | 40 ps | 9.0 ps (SS), 13.0 ps (FF) | 4.7 ps (SS), 11.2 ps (FF) | R25, 89d52a3 | met |
| Skew across all user-clock registers (flat) | 120 ps | 90.8 ps at SS with on-chip variation (14.9 ps nominal), 62.4 ps at FF | 92.0 ps at SS with on-chip variation (13.3 ps nominal), 63.1 ps at FF | R25, 89d52a3 | met |
| User-clock insertion, port to registers | reported | 443.4 to 526.7 ps at SS | 492.9 to 593.1 ps at SS; the tile's own tree grew by 38 ps and the held trunk by about 7 ps | R24, 89d52a3 | \- |
| Shortest hop across a tile edge (flat) | skew + 8 ps | 220.5 ps against 98.8 ps (SS), 111.4 against 70.4 ps (FF) | 197.9 ps against 100.0 ps (SS), 103.4 against 71.1 ps (FF) | R25, 89d52a3 | met |
| Port registers from their mean | 47.6 ps | tile 3.4 ps (SS), 5.7 ps (FF); top 1.8 ps (SS), 1.7 ps (FF) | tile 4.9 ps (SS), 6.9 ps (FF); top 2.4 ps (SS), 2.5 ps (FF) | R25, 89d52a3 | met |
| Clock slew at registers | 60 ps at TT | 32.0 ps at SS (tile), 29.6 ps (top) | 33.9 ps at SS (tile), 30.2 ps (top) | R25, 89d52a3 | met |
| Tile utilization and shape | 62%, 2:1 | 61.9% at the floorplan with scan flops; 68.85 x 137.70 um | 61.3% at the floorplan with scan flops, 64.0% placed, 65.7% routed; 68.58 x 137.16 um, height raised one step for the row channel | R25, 89d52a3 | met |
| Channels between tiles | 10 um | 9.77 um (columns), 9.18 um (rows) | 9.61 um (columns), 9.72 um (rows) | R25, 89d52a3 | met |
| SLVT share | 32% per level | tile 7.2% of 43,551 cells, top 1.0% of 6,661, at placement | tile 8.9% of 42,038 cells, top 0.1% of 6,418, at placement (floorplan check) | R25, 89d52a3 | met |
| Placed cells | about 310,000 | 363,055 (8 x 44,525 + 6,855) | 349,536 (8 x 42,833 + 6,872), taps and fill excluded | R25, 89d52a3 | over by 13%; see the specification, section 2.1 |
| Configuration stalls | 0 | 0 (`test=workload`) | 0 (`test=workload`) | R25, 89d52a3 | met |
| Router violations | 0 | tile 0, top 0 | tile 0, top 0 | R25, 89d52a3 | met |
| DRC | no class beyond a stock block's | tile and top none | tile and top none | R25, 89d52a3 | met |
| Equivalence, last netlist to RTL | proved | both levels | both levels (sign-off `equiv` and `rtl`, and `make equivalence` in CI) | R25, 89d52a3 | met |
| Mutants caught | 85% and 70% | tile 100% and 100%, top 96.7% and 100% | tile 100% and 100%, top 96.7% and 100% | R25, 89d52a3 | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | R25, 89d52a3 | met |
| Scan shift | every chain | 0 bits wrong | 0 bits wrong at both levels | R25, 89d52a3 | met |
| Four-state runs | no unknown control output after reset | 9 of 9 on the RTL, 9 of 9 on the netlists | 9 of 9 on the RTL, 9 of 9 on the netlists | R25, 89d52a3 | met |
| Power at the virus workload | reported | sign-off: tile 17.72 mW, array 144.67 mW with each tile at that figure; `make idle-power`: 129.8 mW | sign-off: tile 18.21 mW (leakage 0.049 mW), array 148.46 mW with each tile at that figure; `make idle-power`: 133.2 mW for the eight tiles and the top | R25, 89d52a3 | \- |
| Static IR drop at virus power | 0.8% tile, 1.6% top | tile 0.34% VDD, 0.32% VSS; top 1.22% VDD, 1.24% VSS | tile 0.33% VDD, 0.34% VSS; top 1.09% VDD, 1.26% VSS | R25, 89d52a3 | met |
| Static IR drop at 1.25 times virus power | 3% for the array | worst cell 1.66% VDD, 1.95% VSS; no window above its share | worst cell 1.74% VDD, 2.00% VSS; tile 0.41% and 0.42%, top 1.37% and 1.58%; no window above its share (`make ir-maps`) | R25, 89d52a3 | met |
| Idle power over virus power | 15% | 1.13% (1.465 mW against 129.8 mW) | 1.21% (1.612 mW against 133.2 mW); the tiles' leakage rose with their SLVT cells | R25, 89d52a3 | met |
| Sign-off | SIGNOFF PASS at both levels | tile OPEN (loop items on the tool row); top OPEN (level check) | tile OPEN (loop items on the tool row); top OPEN (level check, which follows from the tile) | R25, 89d52a3 | open |

The cluster count is 4, recomputed for release 1.2 in the specification,
section 2.1. The known misses of the testbench are listed in
[doc/verification.rst](doc/verification.rst), and the layout pictures of
each level (placement, clock tree, grid) are in [doc/images](doc/images).

## RTL freeze and outline

The RTL was frozen at commit bf01021. Four changes came after it, each with
its reason in the commit. The first is a named buffer at the tile's
`carry_out` (commit e874e51), because the sign-off's comparison of the RTL
with the layout cut the carry loop on opposite sides of the flow's port
buffer. The second is the reset level on the fabric's live flag (commit
4792e3f), because the top's gate-level runs of the synthesised netlist
failed at time 0 (R18, R19). The third and fourth are the stored form of
the configuration chains (commit b10958e) and of the user port registers
(commit 3ac2b6a), for the area recovery of release 1.2. Each of the last
two was reviewed by a reviewer who had no part in it (plan review record,
section 4). They are not an ECO: release 1.2 lays both levels out again on
a new outline. A later change needs a reason from a report, a review or a
failing test.

The die outline that the floorplan gives is 311.796 x 322.920 um, or
100,685 um2 (release 1.1: 313.362 x 323.460 um). The tile is sized from its
cell area at 62% utilization in a 2:1 rectangle on whole track and row
pitches, and raised to the next height that leaves a row channel of 10 um
or less, which gives 68.58 x 137.16 um. The width is two margins of
4.32 um, four tiles and three column channels of 9.612 um. The height is
the strip of 34.56 um with its gap to row 0 and the margin, two tiles, a
row channel of 9.72 um and a margin of 4.32 um. The derivation is given in
the specification, section 10.

## Build and test

The project needs the installed tools that [tools/README.rst](tools/README.rst)
lists (synthesis, place and route, simulation and equivalence), KLayout,
Verilator, ImageMagick for the pictures, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a
level off.

| Command | Result |
|---|---|
| `make check` | The landing checks (the test command): testbench and lock at both levels, mutants, the flow at full size through detailed routing with its checks, early constraint checks, equivalence |
| `make flow` | Both levels from RTL to GDS, with the tile's hand-off views |
| `make signoff` | Both levels to GDS, the full sign-off run at each level, and the project's own checks (flat timing, scan shift, four-state run, idle power, drop maps) |
| `make flat-timing` | Flat timing of the whole array in every mode at SS and FF |
| `make ir-maps` | Static drop maps of both levels at 1.25 times the virus power, with the worst drop per rail and the windows above their share |
| `make scan-shift` | Every scan chain of both routed netlists flushed in shift mode |
| `make four-state` | The testbench's runs in four states, on the RTL and on both routed netlists |
| `make doc-images` | The layout pictures of both levels in `doc/images/` (placement, clock tree, grid), from the final DEF files |
| `make views` | The hand-off views of both levels in `build/views/`, listed in the integration notes, section 7 |
| `make delay-table` | The tile's route delay table at SS and FF, written into the route delay table document |
| `make port-timing` | The block's clock insertion, setup and hold, clock-to-output and through paths at SS and FF from its timing models, written into the port timing document |
| `make idle-power` | Power of the whole array over the idle and the virus windows, on the routed netlists, against the 15% limit |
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
