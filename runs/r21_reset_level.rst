.. ==========================================================================
.. r21_reset_level.rst: top with the reset level on fabric_live
.. ==========================================================================

R21 Top with the fabric held by the reset levels
=================================================

1 Cause
=======

In R18 and R19 the nine gate-level runs of the top's synthesised netlist
stopped at time 0 from seed 1, while the nine on the final netlist passed::

  %Error-DIDNOTCONVERGE: tb/efpga_tb.sv:7: Settle region did not converge after '--converge-limit' of 100 tries

The two flops behind ``fabric_live`` in the clock root (``live`` and
``reset_released``) have no reset value. From that random start both were
high, so the hold gates were open at time 0, and rings that the random
configuration bits close ran with zero delay in the tiles' RTL. The same
state can occur in silicon from power-up until the first user clock edge
with ``user_rst_n`` low.

2 Fix
=====

``fabric_live`` also takes the OR of ``cfg_rst_n`` and ``user_rst_n``, one
kit cell in the wrapper ``efpga_reset_hold``. Both resets are low from
power-up, so the fabric is held before any clock edge. The OR is high
whenever ``user_rst_n`` is, so it moves ``fabric_live`` only in the cycle
before the first edge that samples ``user_rst_n`` low while ``cfg_rst_n`` is
low. Timed to that edge, the path from ``user_rst_n`` would miss by about
200 ps (its port arrives at 45% of the period, against 143 ps of slack for
the registered path in R19). It is bounded instead, with the argument in
the constraints and in the specification, sections 6 and 8.

The change was first tried by editing a copy of R19's synthesised netlist
(the tiles' ``fabric_live`` pins ANDed with ``cfg_rst_n``) and rerunning the
failing runs: ``test=carry`` and ``test=logic`` then passed from seeds 1 to
3. With the change in the RTL, the nine testbench runs passed on the RTL.
An independent review of the change gave ten findings (plan review record,
section 3), which tightened the bound for ``user_rst_n`` from one
configuration cycle to two user cycles, gave ``cfg_rst_n`` a line and a
crossing entry of its own, wrapped the cell and removed an assertion that
could not fail.

3 Results
=========

The top was laid out again from synthesis on the unchanged tile (its final
DEF has R19's checksum) and run through the whole sign-off with
``--record``. The verdict line was::

  SIGNOFF FAIL efpga_top (not signed off): 27 passed; failed: gatesim;
  open: levels; not applicable: frozen, antenna, rebuilt, faults, record

All 18 gate-level runs passed. The check failed on its pending row alone,
which the run read before the row was removed::

  fail pending/*: nothing fails under the pending row efpga_top:gatesim: remove the row

The level check stays open because no whole run of the tile had judged the
tile's GDS in this build. The figures against R19 are given in the
following table.

======================================  ============  ============
Figure                                  R19           R21
======================================  ============  ============
Gate-level runs, synthesised netlist    0 of 9        9 of 9
Gate-level runs, final netlist          9 of 9        9 of 9
Setup slack, worst (ps)                 43.0          42.9
Hold slack, worst (ps)                  11.4          10.3
Reset level to ``user_rst_n`` bound     \-            448.0 ps (SS)
Reset level to ``cfg_rst_n`` bound      \-            1,412.7 ps (SS)
Hold, ``user_rst_n`` through the gate   \-            398.6 ps (SS)
Exceptions                              10            12
Placed cells (tiles excluded)           6,957         6,837
Power (mW)                              144.67        144.59
IR drop VDD / VSS                       1.08% / 1.24% 1.08% / 1.24%
Mutants caught                          96.7%, 100%   96.7%, 100%
Crossings                               11 of 11      12 of 12
======================================  ============  ============

The bounds were read from the routed database at SS with the sign-off's
constraints. The mutant draw included the gate: ``cfg_rst_n`` inverted at
its pin A was caught by ``test=memory``. Global routing ended with 2 tracks
over capacity on 2 gcell edges and none short of tracks (R19: 3 and 3), and
detailed routing with no violation.

4 Not checked
=============

No simulation here has delays, so the argument behind the bounds is not
checked by a run. The scan patterns cannot observe a fault of the gate,
since ``test_mode`` holds ``fabric_live`` low. The project's own checks
(flat timing, scan shift, four-state runs, idle power, drop maps) were not
run on this build; they run in the next ``make signoff``.
