.. ==========================================================================
.. r07_top_routed.rst: top routed to GDS with the restructured tile
.. ==========================================================================

R07 Top routed to GDS
=====================

The top was routed with column channels of 9.5 um, the strip's gap to row 0
one row step larger and a halo of 1.08 um round the tiles, on the views of
the R05 tile. The detailed router again left 15 shorts at the south
corners of the middle column channel. The extractor refuses a layout with
shorts, so the fill stage now falls back to placement estimates for its
timing report, and the flow reaches GDS.

=================================  ===================
Figure                             Top
=================================  ===================
Worst setup, SS (ps)               18.0 (estimated)
Worst hold, FF (ps)                9.4 (estimated)
Cells (no taps, fill or tiles)     7,777
SLVT share                         1.5%
Router violations                  15
I/O and strip registers, skew SS   5.1 ps
Tile user_clk pins, spread SS      57.1 ps
Tile user_clk pins, spread FF      21.4 ps
Die                                313.632 x 324.000 um
=================================  ===================

The spread of the tiles' clock pins at SS exceeds the 40 ps share, and its
cause has not been read from the tree yet. The 15 shorts need an ECO
reroute of the nets at the channel's mouth, or more room there.
