.. ==========================================================================
.. r02_first_placement.rst: first placement of both levels
.. ==========================================================================

R02 First placement of both levels
==================================

Both levels were placed at four clusters with ideal clocks, SS, 5% derate
and 30 ps setup uncertainty.

===========  ==============  ===============================================
Level        Worst setup     Worst path
===========  ==============  ===============================================
Tile         -121.5 ps       ``e_in`` into a slice flop (inputs class)
Top          -332.6 ps       ``user_rst_n`` through ``fabric_live`` into the
                             tiles' memory write gates and data selects
===========  ==============  ===============================================

The top's worst path started at a port with 45% input delay and ran through
``fabric_live`` into every tile. The tile's view put 542 ps of setup on
that pin. ``fabric_live`` was rebuilt from the live flag and a registered
copy of ``user_rst_n``, and the memory bits now select their data by
``user_rst``. The fabric is held from the first user clock edge with the
reset sampled low (plan review entry SR-7).

The testbench found at the same time that rings of switch boxes closed by a
partial configuration carry pulses while the fabric is held. Edge gates on
every west and east wire now hold them (SR-6).
