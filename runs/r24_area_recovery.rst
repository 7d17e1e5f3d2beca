.. ==========================================================================
.. r24_area_recovery.rst: stored form, reshaped tile and held trunk
.. ==========================================================================

R24 Area recovery
=================

1 Cause
=======

The kit's flops and scan flops have only an inverted output (QN). Release
1.1's synthesised tile had 41,172 cells, 5,792 of them flops and 6,777
inverters, 5,774 of those on a flop's QN. The inverters on QN were
classified by what they drive, in the synthesised netlist of release 1.1:

==========================================  =========  ===================================
Flops behind the inverter                   Inverters  What needs the true value
==========================================  =========  ===================================
Crossbar and switch-box selects             3,240      The next chain bit and the decoders
LUT tables                                  2,048      The next chain bit and the LUT read
Slice and cluster control bits              261        The next chain bit and the decoders
Slice output flops (kept stored value)      192        A kept net, read through a second
                                                       inverter
Padding and others                          33         The next chain bit
==========================================  =========  ===================================

The chain's shift takes every bit as it is, so each flop's data input needs
the true value of the flop 32 bits up, which QN gives only inverted. The
decoders of the selects need every select bit in both polarities, and the
kit has no cell with an inverted input among those that the flow allows.

2 Attempts
==========

Each attempt was synthesised on its own, with the flow's settings unless
named. The tile's cells and the worst slack that synthesis estimates (ideal
clocks, wire loads by fanout) are given in the following table.

==  ================================================  ======  ==========  ===========  ========
#   Attempt                                           Cells   Inverters   Slack (ps)   Kept
==  ================================================  ======  ==========  ===========  ========
0   Release 1.1                                       41,172  6,777       -483         \-
1   Registers free to hold their complement           41,328  6,788       -478         no
2   Odd frames stored inverted                        39,728  6,186       -443         yes
3   As 2, no keep on the output flops' stored value   39,346  5,811       -453         yes
4   As 3, as-stored table bits read through the       39,238  5,750       -478         no
    inverted lines
==  ================================================  ======  ==========  ===========  ========

Attempt 1 let synthesis store any register's complement. The chain still
takes each bit as it is, so the inverters stayed, and the equivalence check
and the sign-off's RTL check would have lost the one-to-one pairing of
registers. Attempt 2 stores the bits of odd frames inverted (specification,
section 4): a bit that moves one frame changes its form, so the shift takes
QN as it is, and the logic reads the true value through a constant mask.
The inverters left on the LUT tables are those of even frames, whose bits
the LUT read takes true. Attempt 3 takes the keep off the slice output
flops' stored value. Synthesis keeps every register by its settings, so the
three copies stay apart, and the two inverters behind each of the 192
flops go. Attempt 4 read the table bits of even frames through an OR with
the inverted low lines, kept as a net of its own; it removed 531 more
inverters but added other logic, saving 108 cells for 25 ps of estimated
slack, and was not kept. The top's user port registers store their
complement in the same way (2,912 synthesised cells against 3,161).

3 Floorplan and grid
====================

At 62% the recovered tile's cell area after the scan swap (5,500.6 um2)
gives 68.31 by 136.62 um, for which the top has no row step: the next
multiple of 8.64 um above the height and 4 um leaves a channel of 10.26 um.
The floorplan now raises the height until a step with a channel of 10 um
or less exists, which gave 68.58 by 137.16 um and a row channel of
9.72 um. The top's die is 311.796 by 322.92 um (release 1.1: 313.362 by
323.46 um). Both grids are built by the same scripts on the new outlines.

Global routing of the tile left 20 tracks over capacity on 20 gcell edges,
with no edge short of tracks, and 12.1 ps of setup slack at SS; detailed
routing and the ECO ended with 0 violations and 19.8 ps. The top's global
routing left 4 tracks over on 4 edges, with 39.4 ps of setup slack.

4 Top clock tree
================

The flat skew of the user clock had moved between 82.2 ps (R19), 104.2 ps
(R22) and 90.8 ps (R23) on the same tile layout. The tree builder rebuilt
the nets below the held trunk for each netlist: the strip's delay chain
came out 9, 8 and 9 stages long, and R22's short chain left the strip's
registers 25 ps early after extraction, so that a strip register was the
earliest register of the array. In R19 the extreme registers shared the
node of columns 2 and 3, and in R23 only the root.

The trunk's tile branches and the strip's delay chain are now placed as
held cells, and their nets held, so the builder builds only the trees below
the strip's taps. The chain is trimmed by whole stages and then by faster
sizes to within 5 ps of its aim at SS. On R23's netlist the flat skew
became 84.1 ps, and on a second top netlist 84.0 ps, where the old flow
gave 99.4 ps. On R24's netlist it is 92.0 ps. The tile's own user-clock
insertion grew from 272.3 to 310.7 ps (mean at SS), since the tree builder
gave the recovered tile's tree 8 levels where release 1.1's had 6 to 7,
and on-chip variation on that insertion accounts for most of the rise. The
band for the top's tree is 84 to 92 ps on these netlists. The insertion
that two registers in different halves of the array do not share was not
shortened: it is the trunk below the root and the tiles' own trees.

5 Sign-off and project checks
=============================

The tile's sign-off ran whole with ``--record`` on the recovered tile::

  SIGNOFF OPEN efpga_tile (not signed off): 26 passed; open: constrained;
  not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its only open items are the loop cuts of the tool row, 511 in user mode and
440 in config and shift (release 1.1: 498 and 433), and ``make check-loops``
passed on the new netlist. The top, laid out again with the held trunk, ran
the checks that give the record's figures with ``--record`` (bench, size,
placement, routing, power, slack, clocks, electrical, corners, parasitics,
sdc, constrained, exceptions: 13 passed), after each tile's power at the
top was set to the tile's new 18.21 mW. Its whole run is part of R25.
Equivalence was proved at both levels (``make equivalence``). The flat
timing, the scan shift and the four-state runs were run on a second build
of the same commit, whose top and tile DEF files have the same checksums.

The figures against release 1.1 are given in the following table.

============================================  ===============  ===============
Figure                                        R22 and R23      R24
============================================  ===============  ===============
Tile setup slack, worst (ps)                  6.4              25.2
Tile hold slack, worst (ps)                   10.1             7.1
Tile cell area (um2)                          5,922.3          5,846.5
Tile outline (um)                             68.85 x 137.70   68.58 x 137.16
Tile power at the virus workload (mW)         17.72            18.21
Tile leakage (mW)                             0.039            0.049
Tile IR drop, worst rail                      0.34%            0.34%
Top setup slack, worst (ps)                   45.4             56.9
Top hold slack, worst (ps)                    10.1             8.6
Top die (um)                                  313.36 x 323.46  311.80 x 322.92
Array power, each tile at its figure (mW)     144.67           148.46
Flat setup slack, SS (ps)                     32.9             54.9
Flat hold slack, FF (ps)                      10.6             7.6
Flat skew, SS with variation (ps)             90.8             92.0
Flat skew, FF (ps)                            62.4             63.1
Shortest hop across an edge, SS / FF (ps)     220.5 / 111.4    197.9 / 103.4
Tile clock pins apart, SS (ps)                9.0              4.7
Placed cells, array                           363,055          349,536
Scan shift, bits wrong                        0                0
Four-state runs, RTL and netlists             9/9, 9/9         9/9, 9/9
============================================  ===============  ===============

The tile's power rose by 0.49 mW, nearly all of it internal power of logic
cells. Repair at placement gave the smaller tile 3,749 SLVT cells where
release 1.1's had 3,142, which also raised the leakage, so the recovery
gave area but no power. The inverters that went held static configuration
values and had no switching power to save.

6 Not checked
=============

The top's whole run (DRC, LVS, gate-level runs, mutants, crossings and the
level check) was not run in R24; it runs in R25. The idle power and the
drop maps need both levels' whole runs and were not run in R24.
