# Busanport-EFPGA

Busanport-EFPGA is an embedded FPGA array for a networking SoC, implemented
in ASAP7 in two speed grades, with a 1.05 GHz or a 1.15 GHz user clock.
Eight identical logic-cluster tiles stand in two rows of four above a configuration strip, which holds the
register port, the configuration controller, the tile clock roots and the
registered 128-bit user ports. Each tile holds four clusters of two slices
(6-input LUTs, F7/F8, carry lookahead, flops, one slice as distributed RAM or
shift registers), a full input crossbar and a switch box. The configuration
is loaded as 32-bit frames over the register port, one word per
configuration cycle.

![Top-level layout](doc/images/efpga_top.png)

In release 1.4, after a readback left before its end, the configuration
controller returns the chains to their loaded place ahead of the next
readback or user mode, and the top is laid out again in both grades; the tiles' layouts are those of release
1.3. It also hands over the tile's timing models with both clocks and a
route delay table with launch, capture and clock rows for each grade.
Both grades, 1.05 GHz and 1.15 GHz, are built from the same RTL into the
same die, tile outline, pins and channels, so an SoC can place either in
the same hole, and each is signed off against its own limits with its own
views (specification, section 14; integration notes, section 8). Each release, with its commit and runs, is
listed in [doc/releases.rst](doc/releases.rst). Neither grade is signed
off at either level.

| Grade | Build | Release run | Commit | Tile | Top | Project checks |
|---|---|---|---|---|---|---|
| 1.05 GHz | `make signoff` | R31 | 6b14f5e | OPEN, 27 passed; open: loop items (tool row); record written | OPEN, 29 passed; open: level check; record written | all passed |
| 1.15 GHz | `make signoff GRADE=1150mhz` | R32 | 6b14f5e | OPEN, 27 passed; open: loop items (tool row); record written | OPEN, 29 passed; open: level check; record written | all passed (flat timing, scan shift, four-state runs, drop maps, idle power) |

Every row of [signoff/pending](signoff/pending) is listed below with its
cause. The sign-off session's loop cuts were traced on both grades' tiles
in run R30 (signoff 1.6d), whose record gives the reduced case.

| Row | Cause |
|---|---|
| `efpga_tile:constrained:loops/*` and its early twin | tool: the sign-off's timer cuts each loop at an arc of its own whatever the constraints disable, which a three-cell ring reproduces (`signoff/pending`); on the tile it cuts 511 arcs in user mode and 440 in config and shift that nothing disables, each on a loop that the break points already open, so paths through them go untimed in the sign-off session. The flow's timer times them (450 endpoints, worst setup slack 41.0 ps). `make check-loops` and `make flat-timing` stand in |
| `efpga_tile_1150mhz:constrained:loops/*` and its early twin | tool: as above, on the 1.15 GHz grade's tile, 523 cuts in user mode and 446 in config and shift; the flow's timer reaches 193 endpoints through them, worst setup slack 8.2 ps |
| `efpga_top:levels`, `efpga_top_1150mhz:levels` | tool: follow from the loop rows, the only items that each grade's tile leaves open; a tile run that is OPEN leaves the top's level check open |

## Targets and results

The figures come from R31 (1.05 GHz) and R32 (1.15 GHz), each one `make
signoff` from a clean checkout of commit 6b14f5e with an empty home,
unless a cell names another run. Earlier releases' figures are in the
release record. Slacks are the sign-off command's worst over every
mode and corner. The clock figures come from the flow's clock reports at
SS and FF with extracted parasitics, and from the flat timing.

| Target | Limit | 1.05 GHz (R31) | 1.15 GHz (R32) | Status |
|---|---|---|---|---|
| User clock, setup, every mode and corner | 0.952 ns (1.05 GHz), 0.869 ns (1.15 GHz); slack >= 0 | sign-off: tile 25.2 ps, top 45.5 ps; flat 46.1 ps | sign-off: tile 0.1 ps, top 29.6 ps; flat 30.0 ps | met |
| Hold, every mode and corner | slack >= 0 | sign-off: tile 7.1 ps, top 9.4 ps; flat 7.6 ps | sign-off: tile 13.3 ps, top 7.0 ps; flat 7.0 ps | met |
| Skew inside a tile | 30 ps | 7.8 ps (SS), 11.6 ps (FF) | 9.6 ps (SS), 12.8 ps (FF) | met |
| Skew between tile clock pins | 40 ps | 3.2 ps (SS), 10.9 ps (FF) | 5.3 ps (SS), 12.7 ps (FF) | met |
| Skew across all user-clock registers (flat) | 120 ps | 89.3 ps at SS with on-chip variation (13.2 ps nominal), 63.2 ps at FF | 91.0 ps at SS with on-chip variation (15.2 ps nominal), 65.6 ps at FF | met |
| User-clock insertion, port to registers | reported | 482.3 to 580.1 ps at SS (flat, earliest early to latest late) | 437.1 to 536.5 ps at SS (flat, earliest early to latest late); the tile's tree is 41 ps shorter (specification, section 14.2) | \- |
| Shortest hop across a tile edge (flat) | skew + 8 ps | 202.7 ps against 97.3 ps (SS), 105.5 against 71.2 ps (FF) | 189.1 ps against 99.0 ps (SS), 98.2 against 73.6 ps (FF) | met |
| Port registers from their mean | 5% of the period | tile 4.9 ps (SS), 6.9 ps (FF); top 1.9 ps (SS), 1.8 ps (FF), against 47.6 ps | tile 5.6 ps (SS), 8.6 ps (FF); top 4.5 ps (SS), 4.0 ps (FF), against 43.5 ps | met |
| Clock slew at registers | 60 ps at TT | 33.9 ps at SS (tile), 28.0 ps (top; `cfg_clk` 39.3 ps) | 34.3 ps at SS (tile), 30.7 ps (top; `cfg_clk` 37.7 ps) | met |
| Tile outline and utilization | 62%, 2:1, same in both grades | 68.58 x 137.16 um; 61.3% at the floorplan | 68.58 x 137.16 um (the same abstract); 61.3% at the floorplan | met |
| Channels between tiles | 10 um | 9.61 um (columns), 9.72 um (rows) | 9.61 um (columns), 9.72 um (rows) | met |
| SLVT share | 32% per level | tile 8.9% of 42,038 cells, top 1.5% of 6,607, at placement | tile 13.0% of 41,766 cells, top 4.2% of 6,298, at placement | met |
| Placed cells | about 310,000 | 349,909 (8 x 42,833 + 7,245), taps and fill excluded | 348,852 (8 x 42,760 + 6,772), taps and fill excluded | over by 12 to 13%; see the specification, section 2.1 |
| Configuration stalls | 0 | 0 (`test=workload`) | 0 (`test=workload`) | met |
| Router violations | 0 | tile 0, top 0 | tile 0, top 0 | met |
| DRC | no class beyond a stock block's | tile and top none beyond a stock block's | tile and top none beyond a stock block's | met |
| Equivalence, last netlist to RTL | proved | both levels (sign-off `equiv` and `rtl`) | both levels (sign-off `equiv` and `rtl`) | met |
| Mutants caught | 85% and 70% | tile 100% and 100%, top 96.7% and 100% | tile 100% and 100%, top 96.7% and 100% | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | met |
| Scan shift | every chain | 0 bits wrong at both levels | 0 bits wrong at both levels | met |
| Four-state runs | no unknown control output after reset | 12 of 12 on the RTL, 12 of 12 on the netlists | 12 of 12 on the RTL, 12 of 12 on the netlists, at 0.869 ns | met |
| Power at the virus workload | reported | sign-off: tile 18.21 mW, array 148.44 mW; `make idle-power`: 133.2 mW for the eight tiles and the top | sign-off: tile 20.63 mW (leakage 0.072 mW), array 168.15 mW; `make idle-power`: 150.7 mW for the eight tiles and the top | \- |
| Static IR drop at virus power | 0.8% tile, 1.6% top | tile 0.33% VDD, 0.34% VSS; top 1.13% VDD, 1.26% VSS | tile 0.40% VDD, 0.39% VSS; top 1.27% VDD, 1.43% VSS | met |
| Static IR drop at 1.25 times virus power | 3% for the array | worst cell 1.74% VDD, 2.00% VSS; tile 0.41% and 0.42%, top 1.41% and 1.58%; no window above its share (`make ir-maps`) | worst cell 2.01% VDD, 2.28% VSS; tile 0.50% and 0.49%, top 1.58% and 1.79%; no window above its share (`make ir-maps`) | met |
| Idle power over virus power | 15% | 1.22% (1.621 mW against 133.2 mW) | 1.30% (1.953 mW against 150.7 mW) | met |
| Hand-off views equal to the build | `rebuilt` passes | 7 of 7 views at each level | 7 of 7 views at each level | met |
| Sign-off | SIGNOFF PASS at both levels | tile OPEN (loop items, tool row), top OPEN (level check) | tile OPEN (loop items, tool row), top OPEN (level check) | open |

The cluster count is 4 (specification, section 2.1). The known misses of
the testbench are listed in [doc/verification.rst](doc/verification.rst),
and the layout pictures of each level of the 1.05 GHz part (placement,
clock tree, grid) are in [doc/images](doc/images).

## RTL freeze and outline

The RTL was frozen at commit bf01021. Five changes came after it, each with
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
a new outline. Release 1.3 changes no RTL. The fifth change, in release
1.4, is the configuration controller's return of the chains after a
readback left before its end (commits 3b7451b and baf47fc), for the
finding RB-1 (plan review record, section 6). It changes the top alone, whose
layout is made again in both grades; the tiles' layouts are unchanged. A
later change needs a reason from a report, a review or a failing test.

The die outline that the floorplan gives is 311.796 x 322.920 um, or
100,685 um2, in both grades (release 1.1: 313.362 x 323.460 um). The tile is sized from its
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
| `make check` | The landing checks (the test command): testbench, coverage and lock at both levels, mutants, the flow at full size through detailed routing with its checks, early constraint checks, equivalence, all of the 1.05 GHz part, and the 1.15 GHz grade's configurations, lock and design files |
| `make flow` | Both levels from RTL to GDS, with the tile's hand-off views |
| `GRADE=1150mhz` | Given to any target, builds the 1.15 GHz grade in `build/1150mhz` from `flow/grade_1150mhz.tcl` and signs it off with `signoff/*_1150mhz.toml`; without it the 1.05 GHz part is built |
| `make signoff` | Both levels to GDS, the full sign-off run at each level, and the project's own checks (flat timing, scan shift, four-state run, idle power, drop maps) |
| `make flat-timing` | Flat timing of the whole array in every mode at SS and FF |
| `make ir-maps` | Static drop maps of both levels at 1.25 times the virus power, with the worst drop per rail and the windows above their share |
| `make scan-shift` | Every scan chain of both routed netlists flushed in shift mode |
| `make four-state` | The testbench's runs in four states, on the RTL and on both routed netlists |
| `make doc-images` | The layout pictures of both levels in `doc/images/` (placement, clock tree, grid), from the final DEF files |
| `make views` | The hand-off views of both levels in `build/views/`, listed in the integration notes, section 7 |
| `make commit-views` | The views, with the small ones (abstracts, timing models, constraints) copied into `views/GRADE/`, which every whole sign-off run compares with its own build |
| `make clock-levels` | Sinks, levels, cells by level and insertion of each clock tree of both finished levels |
| `make path-stages` | The worst path of each timing class with its delay by stage (clock, crossbar, LUT, F7/F8, carry, wire and the rest) |
| `make delay-table` | The grade's launch, route, logic, capture and clock delays at SS and FF from the routed tile and top, written into that grade's section of the route delay table document |
| `make delay-check` | The route delay table's worked example timed flat on the same layouts, failing where the table's sums do not bound it |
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
| `flow/` | One Tcl script per stage, the level settings and the speed grade's settings |
| `tools/` | Tool commands, the synthesis script and tool notes |
| `signoff/` | Sign-off configurations of both grades, locked limits and the pending list |
| `views/` | The committed hand-off views of each grade (`1050mhz`, `1150mhz`) |
| `doc/` | Specification, interface, plan review, integration notes |
| `runs/` | Run table and records of deciding runs |
