.. ==========================================================================
.. r22_release_signoff.rst: make signoff after the reset level change
.. ==========================================================================

R22 and R23 Sign-off with the reset level
=========================================

1 R22
=====

R22 is one ``make signoff`` on a fresh clone of commit 87e064b, with an
empty build folder and an empty home, on 8 threads. The tile's layout is
that of R17 and R19 (the same final DEF checksum), and the top's that of
R21. The verdict lines were::

  SIGNOFF OPEN efpga_tile (not signed off): 27 passed; open: constrained;
  not applicable: frozen, macros, antenna, rebuilt, levels, faults

  SIGNOFF OPEN efpga_top (not signed off): 29 passed; open: levels;
  not applicable: frozen, antenna, rebuilt, faults

Both levels' record checks passed (21 of 21). The tile's constraint check
stays open on its loop items alone, with 498 cuts in user mode and 433 in
config and shift, as in R19. The top's gate-level runs passed 18 of 18, and
its only open item is the level check, which reads the tile's OPEN run.

The flat timing failed in user mode at SS::

  setup_slack_ps              -12.6  user_rst_n -> u_tile_4/gen_cluster[3].gen_edge[28].u_west_gate.u_cell/B

The ``set_max_delay`` of two user cycles through the reset level's gate made
every pin behind the gate an endpoint, including the edge gates'
``fabric_live`` pins, whose arcs are disabled and which no path from a
register is checked at. The tile's distribution of ``fabric_live`` to them
takes about 630 ps. The top's own sign-off, which times the tile through its
Liberty view, saw only the tile pins, with 448.0 ps of slack. The scan shift
simulation passed at both levels, and the four-state runs passed 9 of 9 on
the RTL and 9 of 9 on the netlists. The run was terminated during the idle
power step, so the idle power and the drop maps did not run in R22.

2 R23
=====

The bound on ``user_rst_n`` was replaced by a multicycle path of two, with
its hold check kept at the launching edge (specification, section 8). It
times every clocked endpoint behind the gate to the second edge after the
launch and leaves the pins without a check unconstrained, as the registered
path does. The top was laid out again from synthesis on the same tile, and
its sign-off run whole with ``--record``. The project's checks were run on
that build with the tile's R22 sign-off run: the flat timing, the scan shift
and the four-state runs by their scripts, and the idle power and drop maps
by their make targets.

The top's verdict line was::

  SIGNOFF OPEN efpga_top (not signed off): 28 passed; open: levels;
  not applicable: frozen, antenna, rebuilt, faults, record

The level check read no tile run in this build, and reads R22's OPEN run
of the same tile otherwise. The figures against R22 are given in the
following table. The reset level's paths were read from the routed
database at SS with the sign-off's constraints, and the flat figures are
user mode.

============================================  ==============  ==============
Figure                                        R22             R23
============================================  ==============  ==============
Top setup slack, worst (ps)                   42.9            45.4
Top hold slack, worst (ps)                    10.3            10.1
``user_rst_n`` through the gate, setup (ps)   448.0 (bound)   686.0
``user_rst_n`` through the gate, hold (ps)    398.6           353.5
``cfg_rst_n`` through the gate, bound (ps)    1,412.7         1,363.6
Flat setup slack, SS (ps)                     -12.6           32.9
Flat hold slack, FF (ps)                      10.4            10.6
Flat skew, SS with variation (ps)             104.2           90.8
Flat skew, SS nominal (ps)                    41.9            14.9
Flat skew, FF (ps)                            70.5            62.4
Shortest hop, SS (ps)                         208.5           220.5
Tile clock pins apart, SS / FF (ps)           \-              9.0 / 13.0
Top placed cells                              6,837           6,855
Top power (mW)                                144.59          144.67
Top IR drop VDD / VSS                         1.08% / 1.24%   1.22% / 1.24%
Top mutants caught                            96.7%, 100%     96.7%, 100%
Scan shift, bits wrong                        0               0
Four-state runs, RTL and netlists             9/9, 9/9        9/9, 9/9
============================================  ==============  ==============

The flat timing passed in every mode and corner, with no loop cut beside
the break points. The skew across the array is 90.8 ps on R23's clock tree
(82.2 ps in R19). In R22 it was 104.2 ps, with a strip input register
(``u_iob.input_register[11]``) earliest and a nominal spread of 41.9 ps;
the top's tree is built anew for each netlist, and R21's netlist gave the
wider spread. The cause inside the tree builder was not traced.
The idle power was 1.465 mW against 129.8 mW in the virus window, 1.13%
(R19: 1.12%). At 1.25 times the virus power the worst cell of the array
drops 1.66% on VDD and 1.95% on VSS against 3%, the top 1.52% and 1.54%
against its share of 2%, and no 5 um window is above its level's share.

3 Not checked
=============

No simulation here has delays, so the argument behind the multicycle path
and the bound on ``cfg_rst_n`` is not checked by a run. The tile's whole run
was not repeated in R23, since the tile's layout did not change.
