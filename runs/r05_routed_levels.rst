.. ==========================================================================
.. r05_routed_levels.rst: both levels routed after the restructure
.. ==========================================================================

R05 Both levels routed after the restructure
============================================

=============================  ===========  ===========
Figure                         Tile         Top
=============================  ===========  ===========
Worst setup, SS (ps)           20.0         8.4 (global route)
Worst hold, FF (ps)            11.3         8.5 (global route)
Cells (no taps or fill)        43,218       see R07
Router violations              0            15
=============================  ===========  ===========

The tile meets setup and hold at both corners with extracted parasitics.
Its user clock reaches 1,216 registers with 7.7 ps of skew at SS and
12.9 ps at FF, the port registers within 4.4 ps of their mean, and 37.9 ps
of slew. The configuration clock's 5,600 registers have 10.2 ps of skew.

The top's violations fell from 457 to 15 shorts on M3, M5 and M7, still at
the south corners of the middle column channel. A halo of 2.16 um round the
tiles, tried next (R06), overflowed global routing at the same place, so
the halo went back to 1.08 um and the 15 shorts stand in the pending list.
The detailed routing stage now writes its database with any violations
left, so that the flow reaches GDS and the flow check judges the
violations.
