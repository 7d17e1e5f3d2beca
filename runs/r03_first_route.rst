.. ==========================================================================
.. r03_first_route.rst: first routed layouts of both levels
.. ==========================================================================

R03 First routing of both levels
================================

Both levels were taken through clock trees, repair at SS and FF, global and
detailed routing, fill and GDS (flow at 8 threads, about 6 minutes for both).

===================  ==========  ==========  ==========  ==========
Stage (tile)         Setup SS    TNS SS      Hold SS     Hold FF
===================  ==========  ==========  ==========  ==========
Placement            -102.7      -8,429      9.1
Clock tree           -87.4       -13,204     9.1         7.6
Global route         -80.6       -14,270     26.3        13.1
Routed, extracted    -72.1       -8,439      27.8        13.8
===================  ==========  ==========  ==========  ==========

The tile routed with no overflow (32% of tracks used) and no router
violation. The user clock's skew is 5.1 ps at SS, with the port registers
3.1 ps from their mean and 34 ps of slew at the registers. The worst paths
are slice flops to ``w_out`` and ``e_in`` into slice flops, which miss
their 60% and 40% port shares, and fixed path 1 at -60.5 ps.

The top's global route overflowed three times before it routed:

* 434 nets crossed the 4.2 um column channels, which hold 372 tracks. The
  column channels were widened to 8.0 um.
* Nets under row 0 crowded the strip's edge. An 8.0 um gap now separates
  the strip from row 0.
* Repair buffers were placed in the channels, so nets had to cross the
  tiles, which block M1 to M6. New cells that reach no tile pin are now
  kept in the strip.

Repair after global route added 6,840 buffers against coupling at the top,
which no limit asks for, and was turned off there. Three shorts beside the
tiles' corners cleared with a macro halo of 1.08 um. The top then routed
with no router violation at -102.7 ps (SS). Its worst path runs from
``u_tile_7`` ``s_out`` to ``u_tile_3`` ``n_in``, where the tile's own
clock-to-output and input setup already exceed one period.
