.. ==========================================================================
.. releases.rst: released designs with their commits and runs
.. ==========================================================================

========
Releases
========

1 Releases
==========

Each release is the design of one commit. ``make signoff`` in a clean
checkout of that commit rebuilds both levels and runs every check, so a
released design can be built again from its commit alone. The run record
(``runs/``) gives the figures of each run. No release is signed off: the
tile's loop items stay open on a fault of the sign-off command, and the
top's level check follows from them.

The releases are listed in the following table.

=======  ==============  ==================  ================================================
Release  Design commit   Runs                Change from the release before
=======  ==============  ==================  ================================================
1.0      9152045         R17, R18, R19       First release. Tile and top to GDS, hand-off
                                             views, drop maps and idle power
1.1      5eb496c         R21, R22, R23       The two reset levels hold the fabric from
                                             power-up, with the multicycle path of
                                             ``user_rst_n`` through their gate
1.2      89d52a3         R24, R25            Area recovery: configuration bits of odd
                                             frames and the user port registers stored
                                             inverted, the tile reshaped on its smaller
                                             area, the top laid out again
=======  ==============  ==================  ================================================

2 Release 1.0
=============

Release 1.0 is the layout of R17 (tile) and R18 (top). R19, one
``make signoff`` from a clean checkout of commit 9152045, rebuilt both
layouts with the same final DEF checksums. The tile passed 26 checks and
failed its record check on a power figure that had not been recorded, and
the top was OPEN on its gate-level runs of the synthesised netlist and the
level check. Every project check passed.

3 Release 1.1
=============

Release 1.1 adds the reset level on the fabric's live flag (commit 4792e3f),
after the top's gate-level runs of the synthesised netlist failed at time 0,
and times ``user_rst_n`` through it as a multicycle path (commit 5eb496c).
R22 was one ``make signoff`` from a clean checkout of commit 87e064b: the
tile was OPEN with 27 checks passed (the same layout as R17 and R19), and
the top OPEN with 29 passed, but the flat timing failed by 12.6 ps on the
bound that 5eb496c then replaced. R23 laid the top out again with the
multicycle path and ran its sign-off whole and every project check on that
build: OPEN with 28 checks passed, and every project check passed. The
release has 363,055 placed cells.

4 Release 1.2
=============

Release 1.2 is the area recovery. The configuration chains store the bits
of odd frames inverted (commit b10958e) and the user port registers their
complement (commit 3ac2b6a), so that the kit's QN-only flops drive their
loads with no inverter behind them. The tile is sized again from its
smaller area at 62% and raised to the next height that leaves the top a row
channel of 10 um or less (commit 06e5dc0). The top's clock trunk is held,
with its tile branches and the strip's delay chain, so that its skew
repeats from one netlist to the next (commits 51dd514 and 6524db3). The
function, the ports, the register map and the bitstreams are those of
release 1.1.

R24 laid both levels out and ran the tile's sign-off whole and the top's
record checks. R25, one ``make signoff`` from a clean checkout of commit
89d52a3, rebuilt R24's layouts with the same DEF checksums: the tile was
OPEN with 27 checks passed, the top OPEN with 29 passed, and every project
check passed. The release has 349,536 placed cells, 3.7% fewer than
release 1.1, on a die of 100,685 um2 (0.7% smaller).
