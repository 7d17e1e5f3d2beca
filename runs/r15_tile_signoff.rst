.. ==========================================================================
.. r15_tile_signoff.rst: whole sign-off run of the tile on R14
.. ==========================================================================

R15 Sign-off run of the tile
============================

The sign-off command ran whole on the routed tile of R14 (8 cores, 105
minutes, with ``--record``). Its verdict line was::

  SIGNOFF FAIL efpga_tile (not signed off): 17 passed; failed: ir, clocks,
  sdc, constrained, exceptions; open: gatesim, equiv, rtl, power

The checks are listed in the following table.

==========================  =======  ============================================================
Check                       Result   Lines of the report
==========================  =======  ============================================================
lock, design, size          pass
placement, grid, routing    pass     0 router violations, 228,739 um of wire
lvs, drc                    pass     drc on 36 of 98 windows, 17,414 markers of stock rules
structure                   pass     the fabric's loop listed at the hold gates
crossings                   pass     7 of 7 items
electrical                  pass     19 of 19 items; every port buffered
parasitics, corners         pass
slack                       pass     45 of 45 items; worst setup 8.5 ps (``user``, SS), worst
                                     hold 6.9 ps (``shift``, FF)
bench, coverage             pass     lines 100%, branches 100%
mutants                     pass     100% of all, 100% of control
equiv, rtl                  open     ``1 of 353 outputs differ``: ``carry_out``
power                       open     ``the workload test=workload runs cfg_clk at 32 ns, and the
                                     mode user signs it off at 4 ns``
gatesim                     open     11 of 18: ``test=logic`` on the final netlist ``no verdict
                                     after 20 minutes``, and the later final runs not run
ir                          fail     ``the workload's power is not known``
sdc, exceptions, clocks,    fail     ``openroad had not finished after 60 minutes``, the audit of
constrained                          mode ``user``
==========================  =======  ============================================================

Some figures of report.json are given in the following table.

=======================  ============
Figure                   Value
=======================  ============
placed_cells             44,427
synth_cells              41,197
registers                5,792
die_area_um2             9,555.1
utilisation_pct          65.9
setup_slack_ns           0.008476
hold_slack_ns            0.006893
lines_percent            100.0
branches_percent         100.0
mutants_percent          100.0
=======================  ============

The power check computed 18.41 mW for ``u_tile_1`` over the virus window
(power/instances.tsv) but gives no figure while the period item fails,
and the drop check needs that figure. The top takes it as each tile's
power (R16). The constraint audit of mode ``user`` ran past the command's
60 minute limit, as it did in R10. The next run gives the command more
time with ``patience``. The items that fail or
stand open are listed in signoff/pending with these figures.
