.. ==========================================================================
.. r14_port_buffers.rst: port buffers, slew aim and strip clock alignment
.. ==========================================================================

R14 Port buffers at both levels and the strip's clocks aligned
==============================================================

Both levels were rebuilt from synthesis to GDS (8 threads for the tile, 4
for the final top) with four changes:

* Every switching port has a buffer of its own. The first try inserted
  them at placement only, and repair at global route took 296 of them out
  again on critical port paths (a whole tile sign-off on that layout,
  stopped after 26 minutes, still found 9 bare ports). They are now held,
  and a pass after the last repair buffers any port whose net reaches
  logic (none were left).
* Repair aims at 300 ps of slew against Liberty's 320 ps. The three pins
  at 0.3203 ns of R10 are gone.
* After the top's tree, delay buffers in front of the branches that hold
  only strip registers bring those registers level with the tiles'
  registers: the tree builder had left the strip's user-clock registers
  about 130 ps ahead of them at SS. With a tolerance of 20 ps they still
  ended 51 ps early after routing (591.3 ps against about 642 ps at SS),
  and the flat timing read 142.9 ps of skew across the array, so the strip
  takes a tolerance of 10 ps.
* The structure, crossing and netlist simulation entries of the tile's
  sign-off configuration were brought up to date.

The results are given in the following table.

==========================================  ==================  ==================
Figure                                      Tile                Top
==========================================  ==================  ==================
Setup SS / hold FF (extracted)              4.8 / 10.3 ps       4.8 / 6.8 ps
Router violations                           0                   0
Cells (no taps or fill; top without tiles)  44,427              6,945
Port buffers at placement / after repair    682 / 0             152 / 0
Clock skew, user_clk, SS / FF               5.4 / 11.7 ps       5.7 / 5.9 ps
Tile clock pins apart, SS / FF              \-                  35.8 / 15.4 ps
Strip registers, mean at SS / FF            \-                  624.9 / 326.7 ps
Tile registers, from pin and insertion, SS  \-                  about 620 to 658 ps
==========================================  ==================  ==================

The port buffers cost the tile 15 ps of setup against R05, where the worst
paths are the track inputs with 40% of the cycle outside the tile.

The same whole tile sign-off also failed ``rtl`` and ``equiv`` at
``carry_out``, which lies on a combinational loop through the slice's
output select and a hold gate. Five further runs of the ``rtl`` check on the
same RTL and the same synthesised netlist as in R10, where it passed, with
and without the new ``[[allow]]`` and ``[sim]`` entries, all reported
``carry_out``. The items stand in the pending list as faults of the check,
and ``make equivalence`` proves the final netlist equal to the RTL.
