.. ==========================================================================
.. r27_release_signoff.rst: make signoff of the 1.05 GHz part, release 1.3
.. ==========================================================================

R27 Release 1.3, 1.05 GHz part
==============================

1 Run
=====

R27 is one ``make signoff`` on a fresh clone of commit 917c869, with an
empty build folder and an empty home, on 8 threads. It started at 01:59
and ended at 06:01, 4 hours 2 minutes in all, beside the closure of the 1.15 GHz
grade (R26) and from 03:48 on beside R28, so its times are longer than
R25's. Commit 917c869 is the first with the committed views of the
1.05 GHz part and their ``rebuilt`` check. Both final DEF files have the
checksums of R25 (tile 66b71446, top 537fee98), so R27 rebuilt release
1.2's layouts.

The commits after 917c869 change the constraints' text (the port shares by
level), the stages' repair hook and the synthesis effort setting, none of
which the 1.05 GHz part sets. ``make flow`` and ``make views`` at commit
eee6aff, on a build of their own, gave the same DEF checksums, and the
sign-off's ``rebuilt`` check passed on both levels' views against the
committed ones.

The verdict lines were::

  SIGNOFF OPEN efpga_tile (not signed off): 28 passed; open: constrained;
  not applicable: frozen, macros, antenna, levels, faults

  SIGNOFF OPEN efpga_top (not signed off): 30 passed; open: levels;
  not applicable: frozen, antenna, faults

The tile's ``rebuilt`` check is new and passed (7 of 7 views), and its
constraint check stays open on its loop items alone, 511 cuts in user mode
and 440 in config and shift, on the tool row. The top passed 30 checks, its new
``rebuilt`` check among them, all 18 gate-level runs, DRC and LVS, and its
only open item is the level check, which reads the tile's OPEN run. Both
record checks passed (21 of 21 at the tile, 22 of 22 at the top), and
every figure equals R25's: setup 25.2 and 56.9 ps, hold 7.1 and 8.6 ps,
tile power 18.21 mW and the array's 148.46 mW.

2 Project checks
================

Every project check passed with release 1.2's figures. The flat timing in
mode ``user``::

  user  SS  extracted  54.9  34.1  92.0  13.3  101.0  115.0  197.9  ...  met
  user  FF  extracted 257.1   7.6  63.1  26.7   47.7   54.6  103.4  ...  met

The scan shift flushed every chain of both routed netlists with 0 bits
wrong, and the four-state runs passed 9 of 9 on the RTL and 9 of 9 on the
netlists. ``make idle-power`` gave 1.612 mW in the idle window against
133.2 mW in the virus window, 1.21%. ``make ir-maps`` gave, at 1.25 times
the virus power::

  array  VDD  12.18  1.740  3.0%  within u_tile_7 pins 9.32 mV and the tile's own 2.86 mV
  array  VSS  13.99  1.998  3.0%  within u_tile_7 pins 11.05 mV and the tile's own 2.93 mV
  0 windows above their level's share

3 Not checked
=============

The port timing and the route delay table were not written again: R27's
layouts and views are those of R25, from which they were written.
