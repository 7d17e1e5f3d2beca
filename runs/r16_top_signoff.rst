.. ==========================================================================
.. r16_top_signoff.rst: first whole sign-off run of the top on R14
.. ==========================================================================

R16 First sign-off run of the top
=================================

The sign-off command ran whole on the routed top of R14 (6 cores, about 60
minutes, with ``--record``), after R15 had judged the tile. Its verdict
line was::

  SIGNOFF FAIL efpga_top (not signed off): 26 passed; failed: gatesim, drc,
  levels

The checks are listed in the following table.

==========================  =======  ============================================================
Check                       Result   Lines of the report
==========================  =======  ============================================================
lock, design, size          pass
placement, grid, macros     pass     eight tiles in R0
routing, lvs                pass     0 router violations
structure, crossings        pass     11 of 11 crossing items
electrical, parasitics      pass     19 of 19 items
slack, corners              pass     54 of 54 items; worst setup 11.9 ps, worst hold 7.7 ps
clocks, sdc, constrained,   pass     clock skew 10.7 ps at the top's own registers
exceptions
equiv, rtl                  pass
bench, coverage             pass     lines 100%, branches 100%
mutants                     pass     93.3% of all, 100% of control
power, ir                   pass     2.93 mW and 1.09% drop, without the tiles' power
gatesim                     fail     18 of 18 runs pass; the pending row written for it before
                                     the run had nothing left to cover
drc                         fail     ``30536 of 'Min. spacing between V6 : 45nm'``, in the grid's
                                     via arrays, on 212 of 1,056 windows
levels                      fail     ``no run of its own has judged this GDS``: the tile's R15
                                     is not PASS
==========================  =======  ============================================================

The power check notes that a tile's power is only what Liberty and
``power.macro_mw`` give, and the tile's Liberty views hold none, so the
drop of 1.09% left out the tiles. The tile's own run computes 18.41 mW for
``u_tile_1`` over the same window, and with that figure for each tile the
power and drop checks were run again alone (``--only power,ir``)::

  fail drop/VDD: 23.272 % (at most 1.6), 163 mV at clkbuf_leaf_17_user_clk (290.682, 20.79)
  fail drop/VSS: 4.1843 % (at most 1.6), 29.3 mV at u_tile_7 (274.752, 250.56)
  figures: power_mw=150.21

The VDD drop is nearly even over the die, from 0.573 V at the best cell pin
to 0.537 V at the worst, so most of it arises between the bump points on
M9 and the lower grid. The grid's V6 spacing and the drop are the next
work on the top's power grid, and stand in the pending list with these
figures. The configuration now gives each tile 18.41 mW.
