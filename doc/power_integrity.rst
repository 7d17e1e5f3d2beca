.. ==========================================================================
.. power_integrity.rst: power grid, bumps and static drop
.. ==========================================================================

===============================
Busanport-EFPGA power integrity
===============================

1 Supply and bumps
==================

The array runs from one 0.7 V supply. The package fixes the bumps: a 50 um
array over the whole outline, alternating VDD and VSS in a checkerboard,
with the first bump centre (VDD) 25 um from the die's south-west corner in
both axes. On the 313.632 x 324.000 um die this gives 36 bumps, 18 on each
net. Each bump lands on M9.

A bump feeds the M9 strap of its own net, 4 um west of its centre for VDD
and 4 um east for VSS. The pad is taken as 16 um across, so the drop
analysis feeds each bump at ten points 1.6 um apart along its own strap,
which include the strap's crossing with the bump's own M8 strap. The pad
size is not given by the package data at hand, and is an assumption of
these figures. ``make bumps`` writes the feed points into the top's sign-off
configuration from the floorplan's die.

2 Grid
======

The tile's grid is given in the following table.

=======  ==========  ========  ========  ===========================================
Layer    Direction   Width     Pitch     Use
=======  ==========  ========  ========  ===========================================
M1, M2   Horizontal  0.018 um  Rows      Cell rails, joined by via stacks
M5       Vertical    0.120 um  5.184 um  Straps over the rails, joined by stacks
M6       Horizontal  0.288 um  4.32 um   Straps, the tile's supply pins
=======  ==========  ========  ========  ===========================================

The top's grid is given in the following table. The VDD and VSS straps of
each pair alternate.

=======  ==========  ========  ===========  ============================================
Layer    Direction   Width     Pitch        Use
=======  ==========  ========  ===========  ============================================
M1, M2   Horizontal  0.018 um  Rows         The strip's cell rails
M7       Vertical    0.544 um  8.64 um      Over the strip and channels, with a pair in
                                            the middle of each column channel; over the
                                            tiles a second set a quarter pitch east
M8       Horizontal  2.0 um    16.67 um     Three pairs a bump pitch, one on each bump
                                            row, power only
M9       Vertical    2.0 um    16.67 um     Three pairs a bump pitch, one on each bump
                                            column, power only
=======  ==========  ========  ===========  ============================================

The vias from M2 to M7 in the strip and from M6 to M7 over the tiles use a
cut pitch of 0.078 um, and those from M8 to M9 of 0.114 um, because the
grid generator's default pitches break the kit's cut spacing rules.

3 Sizing from the current
=========================

The drop limit of 3% at 1.25 times the virus power is 2.4% at the virus
power. The top's share is 1.6% (11.2 mV), from the bumps to the tiles' M6
pins, and the tile's share is 0.8% (5.6 mV), from its pins to its cells.
At the virus power each tile draws about 26 mA and the array about 215 mA,
about 12 mA a bump.

The grid was sized on the top's power-grid stage at the floorplan of R14,
with each tile drawing 18.41 mW (R15) at its pins and the strip's cells left
out, in the sign-off command's drop solver. The drop of the trials is given
in the following table.

=================================  =================================  =======  =======
M8 and M9                          M7                                 VDD      VSS
=================================  =================================  =======  =======
One 1.6 um pair a bump pitch       8.64 um pitch                      2.24%    2.40%
Two 1.6 um pairs                   8.64 um pitch                      1.72%    1.93%
Two 2.0 um pairs                   8.64 um pitch                      1.48%    1.67%
Three 2.0 um pairs                 8.64 um pitch                      1.25%    1.45%
Two 2.0 um pairs                   4.32 um pitch everywhere           1.26%    1.23%
Three 2.0 um pairs                 4.32 um pitch everywhere           1.05%    1.07%
Three 2.0 um pairs                 8.64 um, doubled over the tiles    1.03%    1.30%
=================================  =================================  =======  =======

Half the M7 pitch over the strip and channels gave the lowest drop, but
each M7 strap there takes a via stack down to every rail. That took 7% of
the derated M3 tracks, 11% of M5 and 20% of M7 over the die, the tile clock
pins then spread 45.4 ps against 40, and setup failed by 2.6 ps between two
tiles. The grid therefore doubles M7 over the tiles only, where there are
no rails, and M8 and M9, which carry no signals, take the widest straps
that the kit allows.

4 Static drop
=============

The static drop at the virus power is given in the following table. The
top's figures come from the sign-off command's power and drop checks on the
layout of R23, with each tile at its own 17.72 mW (the tile's power check on
R17), 144.67 mW in all. The tile's figures come from the tile's power and
drop checks on R17, fed over its M6 pins.

=======  =====  ========  ========  ======  ===================================
Level    Rail   Drop      Drop      Share   Worst place
=======  =====  ========  ========  ======  ===================================
Tile     VDD    2.38 mV   0.34%     0.8%    A repair buffer at (34.07, 19.17) um
Tile     VSS    2.26 mV   0.32%     0.8%    A repair buffer at (15.93, 120.42) um
Top      VDD    8.51 mV   1.22%     1.6%    A repair buffer in the strip
Top      VSS    8.65 mV   1.24%     1.6%    The pins of ``u_tile_7``, upper right
=======  =====  ========  ========  ======  ===================================

``make ir-maps`` scales both solutions to 1.25 times the virus power, which
is exact for the static solver with fixed currents, and adds the tile's own
drop to the top's at each tile's pins. Its figures at 1.25 times are given
in the following table.

=======  =====  ========  ========  ======
Level    Rail   Drop      Drop      Share
=======  =====  ========  ========  ======
Tile     VDD    2.97 mV   0.43%     1.0%
Tile     VSS    2.82 mV   0.40%     1.0%
Top      VDD    10.63 mV  1.52%     2.0%
Top      VSS    10.81 mV  1.54%     2.0%
Array    VDD    11.61 mV  1.66%     3.0%
Array    VSS    13.63 mV  1.95%     3.0%
=======  =====  ========  ========  ======

The worst cell of the array on VSS is in ``u_tile_7``, with 10.81 mV at the
tile's pins and 2.82 mV inside it. The margin to the top's share is
smallest on VSS. The band of the core between the upper tiles and the die's
north edge holds VSS M7 straps that the tiles' own grids cut, and reaches
the grid through its rails and the channel straps, so it is the first place
to strengthen if VSS needs more margin.

5 Hot spots
===========

The map is cut into 5 um windows, and a window lies above its share where
its worst cell pin's drop exceeds the level's share at 1.25 times the
virus power. Before the fixes, on R16's layout and drop solution with the
tiles at 18.41 mW, 8,183 windows of the top lay above the 2.0% share: 4,095
on VDD and 4,088 on VSS, which is nearly every window of the die. The worst
are given in the following table.

=====  ========================  ========  =====  ===========================
Rail   Window (um)               Drop      Drop   Worst cell
=====  ========================  ========  =====  ===========================
VDD    (290, 20) to (295, 25)    203.6 mV  29.1%  ``clkbuf_leaf_17_user_clk``
VDD    (285, 15) to (290, 20)    203.6 mV  29.1%  ``_07441_``
VSS    (305, 315) to (310, 320)  36.6 mV   5.2%   ``u_tile_7`` pins
=====  ========================  ========  =====  ===========================

The VDD drop came from the feed model, and both rails from the grid's size
(section 3). After the fixes, on R18, no window of either level lies above
its share, so no clock buffer had to move. ``make ir-maps`` writes the list
of such windows with each run.

6 Maps
======

The maps below show the drop at 1.25 times the virus power in 5 um
windows, from blue (none) to red (the level's share), with magenta above
the share, on the tile's layout of R17 (rebuilt unchanged in R19 and R22)
and the top's of R23. A tile in the top's maps is drawn at the drop at its
pins. The top's VDD drop grew from 1.34% on R18's layout to 1.52% on R23's,
where the worst cell is an output register of the strip.

.. image:: images/ir_efpga_top_VDD.png
   :alt: Static drop of VDD at the top

.. image:: images/ir_efpga_top_VSS.png
   :alt: Static drop of VSS at the top

.. image:: images/ir_efpga_tile_VDD.png
   :alt: Static drop of VDD in the tile

.. image:: images/ir_efpga_tile_VSS.png
   :alt: Static drop of VSS in the tile
