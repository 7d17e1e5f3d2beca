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
both axes. On the 311.796 x 322.920 um die of release 1.2 this gives 36
bumps, 18 on each net. Each bump lands on M9.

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
figures come from the sign-off command's power and drop checks in run R25,
the top's with each tile at its own 18.21 mW (the tile's power check in
R25), 148.46 mW in all, and the tile's fed over its M6 pins. Release 1.1's
figures (R22 and R23, tiles at 17.72 mW) are given beside them.

=======  =====  ========  ========  ========  ======  ===================================
Level    Rail   Drop      Drop      1.1       Share   Worst place
=======  =====  ========  ========  ========  ======  ===================================
Tile     VDD    2.29 mV   0.33%     0.34%     0.8%    A repair buffer at (17.98, 37.53) um
Tile     VSS    2.35 mV   0.34%     0.32%     0.8%    A cell at (20.20, 126.36) um
Top      VDD    7.66 mV   1.09%     1.22%     1.6%    A tile clock buffer of the trunk
Top      VSS    8.84 mV   1.26%     1.24%     1.6%    The pins of ``u_tile_7``, upper right
=======  =====  ========  ========  ========  ======  ===================================

``make ir-maps`` scales both solutions to 1.25 times the virus power, which
is exact for the static solver with fixed currents, and adds the tile's own
drop to the top's at each tile's pins. Its figures at 1.25 times in R25 are
given in the following table, with release 1.1's (R23) beside them.

=======  =====  ========  ========  ========  ======
Level    Rail   Drop      Drop      1.1       Share
=======  =====  ========  ========  ========  ======
Tile     VDD    2.86 mV   0.41%     0.43%     1.0%
Tile     VSS    2.93 mV   0.42%     0.40%     1.0%
Top      VDD    9.58 mV   1.37%     1.52%     2.0%
Top      VSS    11.05 mV  1.58%     1.54%     2.0%
Array    VDD    12.18 mV  1.74%     1.66%     3.0%
Array    VSS    13.99 mV  2.00%     1.95%     3.0%
=======  =====  ========  ========  ========  ======

The worst cell of the array on VSS is in ``u_tile_7``, with 11.05 mV at the
tile's pins and 2.93 mV inside it. The array's drop rose with each tile's
power (18.21 mW against 17.72 mW). The margin to the top's share is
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
its share, so no clock buffer had to move, and none does on the layouts of
R23 and R25. ``make ir-maps`` writes the list
of such windows with each run.

6 Maps
======

The maps below show the drop at 1.25 times the virus power in 5 um
windows, from blue (none) to red (the level's share), with magenta above
the share, on the layouts of release 1.2 (run R25). A tile in the top's
maps is drawn at the drop at its pins. No window of either level lies
above its share, before the recovery (R23) or after it (R25).

.. image:: images/ir_efpga_top_VDD.png
   :alt: Static drop of VDD at the top

.. image:: images/ir_efpga_top_VSS.png
   :alt: Static drop of VSS at the top

.. image:: images/ir_efpga_tile_VDD.png
   :alt: Static drop of VDD in the tile

.. image:: images/ir_efpga_tile_VSS.png
   :alt: Static drop of VSS in the tile

7 Power by part
===============

``make idle-power`` times the cell power of the eight tiles and the top
over the virus and the idle windows of the testbench, each from its own
run on the routed netlists, at TT with the extracted parasitics. The parts
of both windows are given in the following table, in mW, for release 1.1
(run R23) and release 1.2 (run R25).

==========  =============  ===========  ===========  ===========  ===========
Window      Part           Clock tree   Sequential   Logic        Leakage
==========  =============  ===========  ===========  ===========  ===========
Virus, R23  Eight tiles    3.014        4.519        118.924      0.328
Virus, R23  Top            0.674        0.929        1.425        0.003
Virus, R25  Eight tiles    2.902        4.586        122.439      0.412
Virus, R25  Top            0.665        0.958        1.280        0.004
Idle, R23   Eight tiles    0            0            0            0.457
Idle, R23   Top            0.490        0.515        0            0.003
Idle, R25   Eight tiles    0            0            0            0.596
Idle, R25   Top            0.498        0.515        0            0.004
==========  =============  ===========  ===========  ===========  ===========

The virus window totals 129.8 mW in R23 and 133.2 mW in R25, and the idle
window 1.465 mW and 1.612 mW, which is 1.13% and 1.21% of the virus power
against the limit of 15%. In the idle window every tile enable is off, so
no clock reaches a tile and the tiles only leak, while the top's clock tree
and registers keep running. In the virus window nine tenths of the power
is the logic of the tiles, since every slice flop and carry toggles each
cycle through the crossbars and switch boxes. The ratio is therefore the
top's clocked power and the tiles' leakage over the tiles' logic.

The inverters that release 1.2 removed held static configuration values
in user mode and switched only while frames shifted, so they saved no
dynamic power. The recovered tile's repair at placement chose 3,749 SLVT
cells where release 1.1's tile had 3,142, which raised each tile's leakage
from 0.057 to 0.075 mW in the idle window and its logic power in the virus
window, so release 1.2 gives area but no power.

8 The 1.15 GHz grade
====================

The 1.15 GHz grade has the same die, bumps and grids, and its power rises
with the clock: the testbench's workload runs at 0.869 ns, so every
toggle comes 9.5% more often. Its figures come from run R28 and are given
beside the 1.05 GHz part's (R27) in the following table.

======================================  ==================  ==================  ======
Figure                                  1.05 GHz (R27)      1.15 GHz (R28)      Limit
======================================  ==================  ==================  ======
Tile power, sign-off                    18.21 mW            20.63 mW            \-
Array power, sign-off                   148.46 mW           168.13 mW            \-
Tile drop, VDD and VSS                  0.33%, 0.34%        0.40%, 0.39%            0.8%
Top drop, VDD and VSS                   1.09%, 1.26%        1.27%, 1.43%            1.6%
Array at 1.25 times, VDD and VSS        1.74%, 2.00%        2.01%, 2.28%            3%
Windows above their share               0                   0            0
Virus power, ``make idle-power``        133.2 mW            150.7 mW            \-
Idle power, ``make idle-power``         1.612 mW (1.21%)    1.945 mW (1.29%)            15%
======================================  ==================  ==================  ======

The tile's power rose by 13%, more than the clock's 9.5%: the grade's
tile holds 13.0% SLVT cells at placement against the part's 8.9%, which
raised its leakage from 0.049 to 0.072 mW at TT, and its repair added
buffers on the port paths. The drop rose with it, and every level stays
within its share at 1.25 times the virus power: the tile 0.50% and 0.49%
against 1.0%, the top 1.59% and 1.79% against 2.0%, the array 2.01% and
2.28% against 3%. The worst places are those of the 1.05 GHz part: a
repair buffer in the tile, a tile clock buffer of the trunk on VDD and the
pins of ``u_tile_7`` on VSS at the top.
