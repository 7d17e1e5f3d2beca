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

Release 1.1 is the design of commit 5eb496c. Its tile is the layout of
R17, R19 and R22, signed off whole in R22, one `make signoff` from a clean
checkout of commit 87e064b; the tile's inputs have not changed since. Its
top is the layout of R23, built after R22 had shown a timing exception to
be too broad, and signed off whole on that build together with the
project's own checks
([runs/r22_release_signoff.rst](runs/r22_release_signoff.rst)). A
`make signoff` from a clean checkout of 5eb496c has not been run. Neither
level is signed off.

* The tile (`efpga_tile`) passed 27 checks in R22. Only its loop items stay
  open, which a fault of the sign-off command holds open (see below).
* The top (`efpga_top`) passed 28 checks in R23, a run that wrote the
  record and so did not compare it, and 29 in R22, including all 18
  gate-level runs, which failed on the synthesised netlist until the
  two reset levels held the fabric from power-up (R21). Its level check
  stays open because the tile's run is OPEN.

Every row of [signoff/pending](signoff/pending) is listed below with its
cause.

| Row | Cause |
|---|---|
| `efpga_tile:constrained:loops/*` and its early twin | tool: the sign-off's timer cuts the same 2,866 loop arcs in every mode whatever the constraints disable, 2,846 of them beside the documented break points in user mode; the flow's timer, on the same layout and constraints, cuts only at the break points. `make check-loops` and `make flat-timing` stand in |
| `efpga_top:levels` | tool: follows from the first row, the only item that the tile leaves open; a tile run that is OPEN leaves the top's level check open |

## Targets and results

The figures below come from the tile's whole run in R22 and the top's in
R23, with the project's own checks on R23's build (the tile's layout is the
same in both). Slacks are the sign-off command's worst over every mode and
corner. The clock figures come from the flow's clock reports at SS and FF
with extracted parasitics, and from the flat timing.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| User clock, setup, every mode and corner | 0.952 ns, slack >= 0 | sign-off: tile 6.4 ps, top 45.4 ps; flat 32.9 ps | R22, R23 | met |
| Hold, every mode and corner | slack >= 0 | sign-off: tile 10.1 ps, top 10.1 ps; flat 10.6 ps | R22, R23 | met |
| Skew inside a tile | 30 ps | 6.7 ps (SS), 9.3 ps (FF) | R22 | met |
| Skew between tile clock pins | 40 ps | 9.0 ps (SS), 13.0 ps (FF) | R23 | met |
| Skew across all user-clock registers (flat) | 120 ps | 90.8 ps at SS with on-chip variation (14.9 ps nominal), 62.4 ps at FF | R23 | met |
| Shortest hop through a switch box (flat) | skew + 8 ps | 220.5 ps against 98.8 ps (SS), 111.4 against 70.4 ps (FF) | R23 | met |
| Port registers from their mean | 47.6 ps | tile 3.4 ps (SS), 5.7 ps (FF); top 1.8 ps (SS), 1.7 ps (FF) | R22, R23 | met |
| Clock slew at registers | 60 ps at TT | 32.0 ps at SS (tile), 29.6 ps (top) | R22, R23 | met |
| Tile utilization and shape | 62%, 2:1 | 62% at the floorplan with scan flops, 66% routed; 69.12 x 138.24 um | R22 | met |
| Channels between tiles | 10 um | 9.50 um (columns), 8.64 um (rows) | R23 | met |
| SLVT share | 32% per level | tile 7.2% of 43,551 cells, top 1.0% of 6,661, at placement (floorplan check) | R22, R23 | met |
| Placed cells | about 310,000 | 363,055 (8 x 44,525 + 6,855, taps and fill excluded) | R22, R23 | over; see the specification, section 2.1 |
| Configuration stalls | 0 | 0 (`test=workload`) | R23 | met |
| Router violations | 0 | tile 0, top 0 | R22, R23 | met |
| DRC | no class beyond a stock block's | tile and top none | R22, R23 | met |
| Equivalence, last netlist to RTL | proved | both levels (sign-off `equiv` and `rtl`) | R22, R23 | met |
| Mutants caught | 85% and 70% | tile 100% and 100%, top 96.7% and 100% | R22, R23 | met |
| Power at the virus workload | reported | sign-off: tile 17.72 mW, array 144.67 mW with each tile at that figure; `make idle-power`: 129.8 mW for the eight tiles and the top | R22, R23 | \- |
| Static IR drop at virus power | 0.8% tile, 1.6% top | tile 0.34% VDD, 0.32% VSS; top 1.22% VDD, 1.24% VSS | R22, R23 | met |
| Static IR drop at 1.25 times virus power | 3% for the array | worst cell 1.66% VDD, 1.95% VSS; tile 0.43% and 0.40%, top 1.52% and 1.54%; no window above its share (`make ir-maps`) | R23 | met |
| Idle power over virus power | 15% | 1.13%: 1.465 mW idle against 129.8 mW virus, eight tiles and the top (`make idle-power`) | R23 | met |
| Sign-off | SIGNOFF PASS at both levels | tile OPEN (loop items on the tool row); top OPEN (level check, which follows from the tile) | R22, R23 | open |

The cluster count is 4, set from the first synthesis
([runs/r01_first_synthesis.rst](runs/r01_first_synthesis.rst)). The known
misses of the testbench are listed in
[doc/verification.rst](doc/verification.rst).

## RTL freeze and outline

The RTL was frozen at commit bf01021. Two changes came after it, each with
its reason in the commit. The first is a named buffer at the tile's
`carry_out` (commit e874e51), because the sign-off's comparison of the RTL
with the layout cut the carry loop on opposite sides of the flow's port
buffer. The second is the reset level on the fabric's live flag (commit
4792e3f), because the top's gate-level runs of the synthesised netlist
failed at time 0 (R18, R19). A later change needs a reason from a report, a
review or a failing test.

The die outline that the floorplan gives is 313.632 x 324.000 um, or
101,616.8 um2. The tile is sized from its cell area at 62% utilization in a
2:1 rectangle on whole track and row pitches, which gives 69.12 x 138.24 um.
The width is two margins of 4.32 um, four tiles and three column channels
of 9.504 um. The height is the strip of 38.88 um with its gap to row 0 and
the margins, two tiles and a row channel of 8.64 um. The derivation is given
in the specification, section 10.

## Build and test

The project needs the installed tools that [tools/README.rst](tools/README.rst)
lists (synthesis, place and route, simulation and equivalence), KLayout and
Verilator, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs a level off.

| Command | Result |
|---|---|
| `make check` | The landing checks (the test command): testbench and lock at both levels, mutants, the flow at full size through detailed routing with its checks, early constraint checks, equivalence |
| `make flow` | Both levels from RTL to GDS, with the tile's hand-off views |
| `make signoff` | Both levels to GDS, the full sign-off run at each level, and the project's own checks (flat timing, scan shift, four-state run, idle power, drop maps) |
| `make flat-timing` | Flat timing of the whole array in every mode at SS and FF |
| `make ir-maps` | Static drop maps of both levels at 1.25 times the virus power, with the worst drop per rail and the windows above their share |
| `make scan-shift` | Every scan chain of both routed netlists flushed in shift mode |
| `make four-state` | The testbench's runs in four states, on the RTL and on both routed netlists |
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
