.. ==========================================================================
.. r10_tile_signoff.rst: second whole sign-off run of the tile (stopped)
.. ==========================================================================

R10 Second sign-off run of the tile
===================================

The sign-off command ran whole on the routed tile of R05 again (commit
2f553cb, 8 cores), with the configuration of R09. It was stopped after
50 minutes, while the constraint audits of the modes ``user`` and
``shift`` were still running. The audit of ``config`` had taken 36 minutes.
The checks that reported are listed in the following table.

===============  =======  ==============================================================
Check            Result   Lines of the report
===============  =======  ==============================================================
lock, design     pass
placement, size  pass
grid, lvs        pass
equiv, rtl       pass     compared with ``scan_en`` and ``test_mode`` at 0
parasitics       pass
slack, corners   pass     45 of 45 and 14 of 14 items
bench, routing   pass
coverage, drc    pass     drc on 36 of 98 windows
mutants          pass
structure        fail     1 combinational loop not listed under [[allow]]
crossings        fail     196,608 unlisted in ``user`` from ``registered_inverted``
                          into the table bits, 103,424 in ``config`` from the track
                          inputs and ``user_rst``
electrical       fail     3 pins at 0.3203 ns against 0.32 ns; 559 ports with no
                          buffer
power            fail     ``the workload test=workload runs cfg_clk at 32 ns, and the
                          mode user signs it off at 4 ns``
gatesim          fail     0 of 18, ``DIDNOTCONVERGE`` from seeds 2 and 3
===============  =======  ==============================================================

The audit of ``config`` that had finished listed 3,083 loop cuts of the
timer's own choice and two unconstrained endpoints, ``scan_out[6]`` and
``scan_out[7]``, which shift on ``user_clk`` while that clock is held at 0
in this mode.

The power check counts 5,600 registers on ``cfg_clk`` and 1,216 on
``user_clk``, and asks for the clock with the most registers at its
signed-off period. A tile's ``cfg_clk`` is stopped at its root in user mode
and gives one edge a frame while loading, and a probe with ``cfg_clk`` at
4 ns in the tile's design file failed the bench check (``the runs applied
32.0, 32.01 ns``). The item is listed as a fault of the check, and the
other misses were mended in R14.
