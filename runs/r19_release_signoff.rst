.. ==========================================================================
.. r19_release_signoff.rst: make signoff from a clean checkout
.. ==========================================================================

R19 Both levels and every project check from a clean checkout
==============================================================

R19 is one ``make signoff`` on a fresh clone of commit 9152045, with an
empty build folder and an empty home: both levels from RTL to GDS, the
sign-off command whole on the tile and then on the top, and the project's
own checks (flat timing, scan shift, four-state runs, idle power and the
drop maps). It ran on 8 threads and took 3 hours 4 minutes, of which the
flow took 5 minutes, the tile's sign-off 79 and the top's 36. The layouts
are those of R17 and R18: both final DEF files have the same checksums as
theirs. The first attempt at commit dc9f075 was stopped after 20 minutes,
because the run record still held the top's power from before each tile
was given its own power, which would have failed the top's record check.

1 Verdicts
==========

The verdict lines were::

  SIGNOFF FAIL efpga_tile (not signed off): 26 passed; failed: record;
  open: constrained; not applicable: frozen, macros, antenna, rebuilt,
  levels, faults

  SIGNOFF OPEN efpga_top (not signed off): 28 passed; open: gatesim,
  levels; not applicable: frozen, antenna, rebuilt, faults

The tile's record check failed on one line::

  fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

The tile's power check had never passed in a recorded run, so the record
held no power figure for it. ``signoff run --only power --record`` on the
same layout wrote 17.72 mW after R19 (commit 870622b). Everything else
that the tile left open stands on the tool row of its loop items.

2 Checks
========

The checks of both levels are listed in the following table.

=============================  ==================================  ==================================
Check                          Tile                                Top
=============================  ==================================  ==================================
slack                          45 of 45; setup 6.4 ps (``user``,   54 of 54; setup 43.0 ps (``user``,
                               SS), hold 10.1 ps (FF)              SS), hold 11.4 ps (FF)
clocks, sdc, exceptions        pass (audit 79 minutes)             pass
constrained                    open: 498 loop cuts in ``user``,    26 of 26
                               433 in ``config`` and ``shift``
                               (tool row)
bench, coverage                13 of 13; lines and branches 100%   13 of 13; lines and branches 100%
mutants                        30 of 30 and 20 of 20               29 of 30 and 20 of 20
gatesim                        18 of 18                            open: 9 of 18, the final netlist's
                                                                   nine pass, the synthesised
                                                                   netlist's nine stop at time 0
equiv, rtl                     6 of 6 each                         6 of 6 each
crossings                      7 of 7                              11 of 11
power                          17.72 mW (TT, ``test=workload``)    144.67 mW with each tile at
                                                                   17.72 mW
ir                             0.34% VDD, 0.32% VSS (limit 0.8%)   1.08% VDD, 1.24% VSS (limit 1.6%)
drc, lvs, routing, grid        pass                                pass
levels                         \-                                  open: the tile's run is not PASS
record                         fail: no power figure recorded      21 of 21
=============================  ==================================  ==================================

The top's surviving mutant is the known one: ``fabric_live`` stuck at 1 at
an east edge gate of ``u_tile_5``, which the scan shift simulation catches
in a netlist and which no functional run can show (verification plan,
section 4).

3 Project checks
================

The project's own checks on the same layouts are listed in the following
table.

==========================  ================================================================
Check                       Result
==========================  ================================================================
Flat timing                 PASS; setup 32.9 ps (``user``, SS), hold 10.7 ps (``config`` and
                            ``shift``, FF); skew 82.2 ps at SS with variation (14.4 ps
                            nominal), 57.6 ps at FF; shortest hop 216.4 ps (SS), 112.1 ps
                            (FF); no loop cut beside the break points in any mode
Scan shift                  PASS at both levels; every chain of the tile and the top flushed
                            with 0 bits wrong
Four-state runs             PASS; nine of nine on the RTL and nine of nine on the routed
                            netlists of both levels
Idle power                  PASS; 1.450 mW idle against 129.8 mW virus for the eight tiles
                            and the top, 1.12% (limit 15%); in the virus window all 1,536
                            slice flops and all 64 carry-ins and carry-outs toggle once a
                            cycle
Drop maps                   At 1.25 times the virus power: tile 0.43% VDD and 0.40% VSS
                            (share 1.0%), top 1.34% and 1.54% (share 2.0%), worst cell of
                            the array 1.66% VDD and 1.95% VSS against 3%; no window above
                            its level's share
==========================  ================================================================

4 Loop cuts in the two timers
=============================

The tile's loop items were tried again with signoff 1.6d and still fail.
To show where the fault lies, the routed tile of R19 (its DEF), the SS
libraries and each mode's constraints were loaded in a session of the
sign-off's timer (OpenROAD 26Q2) and in one of the flow's, which reads the
same commands, and the loop cuts of ``report_disabled_edges`` were
counted. A cut is covered when the constraints or a constant disable its
arc.

=======  ==================  ===========  ===================
Mode     Timer               Loop cuts    Of them not covered
=======  ==================  ===========  ===================
user     Sign-off (26Q2)     2,866        2,846
user     Flow                78           0
config   Sign-off (26Q2)     2,866        2,715
config   Flow                4,827        0
shift    Sign-off (26Q2)     2,866        2,715
shift    Flow                4,827        0
=======  ==================  ===========  ===================

The sign-off's timer cuts the same 2,866 arcs in every mode, whatever the
constraints disable, so no constraint set can place its cuts at the break
points. The flow's timer cuts only there in user mode (32 hold gates, 43
LUT joins, 2 carry selects and 1 switch-box join), and in config and shift
only at arcs that the held ``fabric_live`` makes constant. The flow's
timing, its repairs and the flat timing therefore time every arc beside
the break points, and the flat timing fails if any cut lies elsewhere.
The row in the pending list now cites these counts.

5 After the run
===============

After the power figure was recorded, the tile's sign-off ran whole again
on R19's build at commit 375a194 (R20, 72 minutes, its own output folder,
so the top's level check still reads R19's tile run). Its verdict was::

  SIGNOFF OPEN efpga_tile (not signed off): 27 passed; open: constrained;
  not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check passed 21 of 21, and every figure equalled R19's (setup
6.4 ps, hold 10.1 ps, 17.72 mW). The tile is now held only by the tool row
of its loop items (498 cuts in user mode, 433 in config and shift). The
top was not run again after R20. The hand-off views
were built within the run, since the idle power reads them. The route
delay table and the port timing were written after it from the same build
(``make delay-table RUN=R19`` and ``make port-timing RUN=R19``), and the
delay table came out equal to R17's.
