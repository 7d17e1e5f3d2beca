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

Release 1.0 is the design and layouts of commit 9152045, with the figures
of run R19: one `make signoff` from a clean checkout of that commit
([runs/r19_release_signoff.rst](runs/r19_release_signoff.rst)). Neither
level is signed off.

* The tile (`efpga_tile`) passed 26 checks. Its constraint check stays open
  on the loop items, which a fault of the sign-off command holds open
  (see below), and its record check failed because no power figure of the
  tile had been recorded. With the figure recorded from the same layout
  (commit 870622b), the tile's whole run R20 on R19's build gave
  SIGNOFF OPEN: 27 checks pass, and only the loop items stay open.
* The top (`efpga_top`) passed 28 checks. Its gate-level runs of the
  synthesised netlist stop at time 0, and its level check waits for a
  passing run of the tile.

Every row of [signoff/pending](signoff/pending) that R19 left open is
listed below with its cause.

| Row | Cause |
|---|---|
| `efpga_tile:constrained:loops/*` and its early twin | tool: the sign-off's timer cuts the same 2,866 loop arcs in every mode whatever the constraints disable, 2,846 of them beside the documented break points in user mode; the flow's timer, on the same layout and constraints, cuts only at the break points. `make check-loops` and `make flat-timing` stand in |
| `efpga_top:gatesim` | the two flops behind the fabric's live flag have no reset value, so from a random start the flag is high at time 0 and rings that the random configuration closes run with zero delay in the tiles' RTL; the nine runs on the final netlist pass. The design fix (clearing the flag from the reset level) puts the reset port on paths that missed timing by 332 ps at the first placement (review finding SR-7), whose fix accepted that the fabric is held only from the first user clock edge, and is not made |
| `efpga_top:levels` | the tile's runs are not PASS: R19 failed its record check on the power figure that has since been recorded, and R19 and R20 leave the loop items open on the first row |

## Targets and results

The figures below come from run R19 at commit 9152045: the sign-off
command's whole runs of both levels and the project's own checks on the
same layouts. Slacks are the sign-off command's worst over every mode and
corner. The clock figures come from the flow's clock reports at SS and FF
with extracted parasitics, and from the flat timing.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| User clock, setup, every mode and corner | 0.952 ns, slack >= 0 | sign-off: tile 6.4 ps, top 43.0 ps; flat 32.9 ps | R19 | met |
| Hold, every mode and corner | slack >= 0 | sign-off: tile 10.1 ps, top 11.4 ps; flat 10.7 ps | R19 | met |
| Skew inside a tile | 30 ps | 6.7 ps (SS), 9.3 ps (FF) | R19 | met |
| Skew between tile clock pins | 40 ps | 6.7 ps (SS), 12.3 ps (FF) | R19 | met |
| Skew across all user-clock registers (flat) | 120 ps | 82.2 ps at SS with on-chip variation (14.4 ps nominal), 57.6 ps at FF | R19 | met |
| Shortest hop through a switch box (flat) | skew + 8 ps | 216.4 ps against 90.2 ps (SS), 112.1 against 65.6 ps (FF) | R19 | met |
| Port registers from their mean | 47.6 ps | tile 3.4 ps (SS), 5.7 ps (FF) | R19 | met |
| Clock slew at registers | 60 ps at TT | 32.0 ps at SS (tile), 29.2 ps (top) | R19 | met |
| Tile utilization and shape | 62%, 2:1 | 62% at the floorplan with scan flops, 66% routed; 69.12 x 138.24 um | R19 | met |
| Channels between tiles | 10 um | 9.50 um (columns), 8.64 um (rows) | R19 | met |
| SLVT share | 32% per level | tile 7.2% of 43,551 cells, top 0.9% of 6,662, at placement (floorplan check) | R19 | met |
| Placed cells | about 310,000 | 363,157 (8 x 44,525 + 6,957, taps and fill excluded) | R19 | over; see the specification, section 2.1 |
| Configuration stalls | 0 | 0 (`test=workload`) | R19 | met |
| Router violations | 0 | tile 0, top 0 | R19 | met |
| DRC | no class beyond a stock block's | tile and top none | R19 | met |
| Equivalence, last netlist to RTL | proved | both levels (sign-off `equiv` and `rtl`) | R19 | met |
| Mutants caught | 85% and 70% | tile 100% and 100%, top 96.7% and 100% | R19 | met |
| Power at the virus workload | reported | sign-off: tile 17.72 mW, array 144.67 mW with each tile at that figure; `make idle-power`: 129.8 mW for the eight tiles and the top | R19 | \- |
| Static IR drop at virus power | 0.8% tile, 1.6% top | tile 0.34% VDD, 0.32% VSS; top 1.08% VDD, 1.24% VSS | R19 | met |
| Static IR drop at 1.25 times virus power | 3% for the array | worst cell 1.66% VDD, 1.95% VSS; tile 0.43% and 0.40%, top 1.34% and 1.54%; no window above its share (`make ir-maps`) | R19 | met |
| Idle power over virus power | 15% | 1.12%: 1.450 mW idle against 129.8 mW virus, eight tiles and the top (`make idle-power`) | R19 | met |
| Sign-off | SIGNOFF PASS at both levels | tile FAIL in R19 (record, since mended), OPEN in R20 (loop items on the tool row); top OPEN (gatesim, levels) | R19, R20 | open |

The cluster count is 4, set from the first synthesis
([runs/r01_first_synthesis.rst](runs/r01_first_synthesis.rst)). The known
misses of the testbench are listed in
[doc/verification.rst](doc/verification.rst).

## RTL freeze and outline

The RTL was frozen at commit bf01021. One change came after it, with its
reason in the commit: a named buffer at the tile's `carry_out` (commit
e874e51), because the sign-off's comparison of the RTL with the layout cut
the carry loop on opposite sides of the flow's port buffer. A later change
needs a reason from a report, a review or a failing test.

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
