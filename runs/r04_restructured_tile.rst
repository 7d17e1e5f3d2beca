.. ==========================================================================
.. r04_restructured_tile.rst: tile after the timing restructure
.. ==========================================================================

R04 Tile after the timing restructure
=====================================

The tile's RTL was restructured for the one-cycle fixed paths without any
change of function (complement-stored flops, three copies of each slice
flop, one-hot AND-OR crossbar, switch box and LUT reads, a short AND-OR in
front of each flop), and the flow gained a setup repair at placement.

===============  ==========  ==========  ==========
Class (ps, SS)   R02 place   R04 place   R04 routed
===============  ==========  ==========  ==========
Fixed path 1     -114.3      51.2        27.1
Fixed path 2     -86.9       118.7       53.0
One hop          -79.5       106.7       79.8
Inputs           -103.2      11.1        12.3
Output ports     -110.2      21.0        12.4
Memory           312.0       355.3       316.8
===============  ==========  ==========  ==========

The tile shrank from 77.49 x 154.98 um to 69.12 x 138.24 um at the same
62% utilization. The routed tile still missed by 45.3 ps outside these
classes: ``fabric_live`` into the memory write gates, whose input share
was still 65% of the period from the time when ``fabric_live`` came from a
port. It now comes from top registers, so its share became the 40% of
``user_rst`` (R05).

The top failed at detailed routing with 457 violations, all at the mouth of
the middle column channel under row 0, where the router reported more nets
than tracks. The column channels were set to 9.5 um and the strip's gap to
row 0 to one more row step (R05).
