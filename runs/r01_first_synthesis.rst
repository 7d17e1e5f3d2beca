.. ==========================================================================
.. r01_first_synthesis.rst: cluster count from the first synthesis
.. ==========================================================================

R01 First synthesis of the tile
===============================

The tile was synthesized at the planned six clusters with timing at
0.952 ns and the SS libraries (flow synthesis script, flat).

=============================  ==========  ==========
Figure                         Six         Four
=============================  ==========  ==========
Cells                          67,825      45,099
Registers                      8,480       5,664
Area (um2)                     10,043      6,694
=============================  ==========  ==========

The plan gives 35,000 cells a tile at six clusters. Per cluster the crossbar
takes about 4,800 cells, the switch box 1,700, the memory slice 1,900 and
the other slice 950. The crossbar's 71 full 64-input muxes cost about 62
cells each, because the kit has no mux cell, and every QN-only flop brings
an inverter.

Eight tiles must come nearest 310,000 cells less the top's own 3,278. Four
clusters give 45,099 a tile and 364,000 in all, the nearest that the
accepted range of 4 to 7 allows. ``N_CLUSTERS`` was set to 4. No unit was
shrunk, and the total stands about 17% over the plan.
