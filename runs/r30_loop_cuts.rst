.. ==========================================================================
.. r30_loop_cuts.rst: the sign-off timer's loop cuts traced on the tile
.. ==========================================================================

R30 Loop cuts of the sign-off timer
===================================

1 Runs
======

R30 is ``signoff run --only constrained`` (signoff 1.6d, 4 cores) on the
routed tiles of release 1.3, rebuilt at commit d6033f7 with the DEF
checksums of R27 and R28 (1.05 GHz 66b71446, 1.15 GHz f02de1bb), each in an
output folder of its own. The 1.05 GHz run took 61 minutes, the 1.15 GHz
run 68. Both gave the loop items of earlier runs::

  OPEN  constrained  23 of 26 items passed
    fail loops/user:   511 arcs, at which the timer cuts a loop, have no set_disable_timing
    fail loops/config: 440 arcs ...      fail loops/shift: 440 arcs ...

The grade's tile gave 523, 446 and 446. The session that the command
leaves reads the SS libraries, the final database and the SS parasitics,
then the tile's constraints in the run's mode, and lists the graph edges
that the timer marks as loop cuts and that neither a constraint nor a
constant disables. A session of the same commands outside the command gave
the same lists in all three modes.

2 Cut list
==========

The timer cuts 540 arcs at 1.05 GHz and 552 at 1.15 GHz, the same set with
and without the constraints and in every mode. Only 29 fall on a disabled
break point. The 511 of user mode at 1.05 GHz, grouped by the nearest named
signal after the cut, are given in the following table.

============================================  ====  ====================================
Group                                         Cuts  Cells
============================================  ====  ====================================
Slice output select, ahead of the hold gate   249   OA222, AO21, AO222, XOR2, OR2, XNOR2
Slice LUT read (lines, rows)                  148   OR4, AO32, AND3, OR2
Crossbar output terms and halves              79    OR4, AO32, AO221, OR2
Slice carry lookahead                         35    AO32, AO21, OR2, AND2
============================================  ====  ====================================

For each cut, the graph was searched for a way back from its output to its
input over enabled arcs alone. None exists for any of the 511: every loop
through a cut is opened by the constraints' break points, and the shortest
one passes a hold gate in all 511, with a carry select or a LUT join as well
in 26. The session has the break points' 1,032 arcs marked as disabled by
the constraints, so the disables are applied, and the timer cuts elsewhere
all the same. With the same SPEF and user-mode constraints, the sign-off
timer finds no path through the 511 cut inputs, while the flow's timer
reaches 450 endpoints through them, with worst setup slack 41.0 ps and hold
146.0 ps (193 endpoints, 8.2 ps and 116.0 ps on the grade's tile).

3 Reduced case
==============

A ring of two kit cells, opened at the AND gate, shows the same fault. The
netlist and constraints are::

  module ring (input clk, input a, input b, output q);
    wire and_y, or_y, qn;
    AND2x2_ASAP7_75t_R u_and (.A(or_y), .B(a), .Y(and_y));
    OR2x2_ASAP7_75t_R  u_or  (.A(and_y), .B(b), .Y(or_y));
    DFFHQNx1_ASAP7_75t_R u_ff (.CLK(clk), .D(or_y), .QN(qn));
    assign q = qn;
  endmodule

  create_clock -name clk -period 1000 [get_ports clk]
  set_input_delay 0 -clock clk [get_ports {a b}]
  set_disable_timing -from A -to Y [get_cells u_and]

The session reads the SS RVT INVBUF, SEQ and SIMPLE libraries, the design
(a database written from the netlist, or the netlist itself), the
constraints and ``set_propagated_clock [all_clocks]``, and then runs
``check_setup -loops``, ``report_disabled_edges`` and ``report_checks -from
[get_ports a] -to [get_pins u_ff/D]``. OpenROAD 26Q2, the sign-off's
timer, and sta 3.1.0 print::

  Warning: There is 1 combinational loop in the design.
  u_and A Y constraint
  u_or A Y loop
  No paths found.

The flow's timer prints::

  Warning: There is 1 combinational loop in the design.
  u_and A Y constraint, loop
  u_ff/D (DFFHQNx1_ASAP7_75t_R)         971.48   49.88  921.60 (MET)

The sign-off timer cuts ``u_or`` A to Y whichever of the four ring arcs is
disabled, before or after the first timing update, and with a disabled
pin, instance or library arc or a constant in place of the arc. A disable
of ``u_or`` A to Y therefore only coincides with its cut, which is why the
earlier reduced case, which disabled that arc, showed no fault.

4 Outcome
=========

No constraint can move the timer's cuts, so ``constraints/efpga_tile.sdc``
is unchanged and the loop rows of ``signoff/pending`` stay as tool rows,
now with this case and these figures. Disabling the cut arcs themselves
would stop the flow's timer and its repair from timing the paths through
them. ``make check-loops`` and ``make flat-timing``, both in the flow's
timer, stand in. Not run here: any layout, ``make check-loops`` or
``make flat-timing`` (the release runs R31 and R32 run the latter).
