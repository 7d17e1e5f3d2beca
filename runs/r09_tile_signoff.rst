.. ==========================================================================
.. r09_tile_signoff.rst: first whole sign-off run of the tile (partial)
.. ==========================================================================

R09 First sign-off run of the tile
==================================

The sign-off command ran whole on the routed tile of R05 (commit e34762c,
8 cores). The run had not finished when the session ended: ``ir``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``goals``, ``faults``
and ``record`` had not reported. The checks that reported are listed in
the following table.

===============  =======  ==============================================================
Check            Result   Lines of the report
===============  =======  ==============================================================
lock, design     pass
placement, size  pass
lvs, routing     pass     GDS metal and vias traced to the cells' pins
parasitics       pass
slack            pass     45 of 45 items, every mode at SS and FF
corners          pass
grid             pass
rtl, equiv       pass     compared with ``scan_en`` and ``test_mode`` at 0
coverage         pass     3 of 3 items
drc              pass     36 of 98 windows
mutants          pass     2 of 2 items
structure        fail     1 combinational loop not listed under [[allow]]
electrical       fail     slew 0.3203 ns at rebuffer31/A and rebuffer218/A (at most
                          0.32); 559 ports meet logic with no buffer
crossings        fail     196,608 unlisted crossings in ``user`` and 103,424 in
                          ``config``, into the memory slice's table bits
power            fail     the workload runs ``cfg_clk`` at 32 ns, against the 4 ns
                          at which ``user`` signs it off
gatesim          fail     0 of 18: from random starts a loop with no delay
                          oscillates (``DIDNOTCONVERGE``)
===============  =======  ==============================================================

Causes and next steps:

* The fabric's loops all pass through the hold gates (the documented break
  points), which the configuration does not yet list under ``[[allow]]``.
* The crossing entries name the slice flops as ``registered``, which the
  timing restructure renamed, so the memory slice's crossings are no longer
  matched.
* The tile's configuration clock arrives in bursts of one edge a frame, and
  the power check wants the signed-off period in the workload.
* In the netlist simulations a random start state gives the fabric loops no
  delay to settle on. The sign-off command's ``[sim]`` delays on the loop
  cells, or a held fabric from the first edge, are the candidates.
