.. ==========================================================================
.. r25_release_signoff.rst: make signoff of release 1.2
.. ==========================================================================

R25 Release 1.2 from a clean checkout
=====================================

1 Run
=====

R25 is one ``make signoff`` on a fresh clone of commit 89d52a3, with an
empty build folder and an empty home, on 8 threads. It started at 21:25 and
ended at 00:20, 2 hours 54 minutes in all: the flow took 6 minutes, the tile's sign-off
84, the top's 27, and the project's checks the rest. Both final DEF files
have the checksums of R24's (tile 66b71446, top 537fee98), so R25 rebuilt
R24's layouts. CI's checks (``.ci/run``) ran beside it on a second clean
clone of the same commit and passed 10 of 10 in 53 minutes.

The verdict lines were::

  SIGNOFF OPEN efpga_tile (not signed off): 27 passed; open: constrained;
  not applicable: frozen, macros, antenna, rebuilt, levels, faults

  SIGNOFF OPEN efpga_top (not signed off): 29 passed; open: levels;
  not applicable: frozen, antenna, rebuilt, faults

Both record checks passed (22 of 22 at each level). The tile's constraint
check stays open on its loop items alone, 511 cuts in user mode and 440 in
config and shift, on the tool row. The top passed all 18 gate-level runs,
DRC and LVS, and its only open item is the level check, which reads the
tile's OPEN run.

2 Project checks
================

The flat timing passed in every mode and corner::

  user  SS  extracted  54.9  34.1  92.0  13.3  101.0  115.0  197.9  ...  met
  user  FF  extracted 257.1   7.6  63.1  26.7   47.7   54.6  103.4  ...  met

The scan shift flushed every chain of both routed netlists with 0 bits
wrong, and the four-state runs passed 9 of 9 on the RTL and 9 of 9 on the
netlists. ``make idle-power`` gave 1.612 mW in the idle window against
133.2 mW in the virus window, 1.21% against 15%. ``make ir-maps`` gave, at
1.25 times the virus power::

  efpga_tile VDD   2.86  0.409  1.0%  within rebuffer879 (17.82, 37.53)
  efpga_tile VSS   2.93  0.419  1.0%  within _52243_ (20.09, 126.36)
  efpga_top  VDD   9.58  1.368  2.0%  within tile_clock_drive4329 (270.43, 32.67)
  efpga_top  VSS  11.05  1.579  2.0%  within u_tile_7 (273.19, 250.56)
  array      VDD  12.18  1.740  3.0%  within u_tile_7 pins 9.32 mV and the tile's own 2.86 mV
  array      VSS  13.99  1.998  3.0%  within u_tile_7 pins 11.05 mV and the tile's own 2.93 mV

  0 windows above their level's share

3 Figures
=========

The figures of release 1.2 against release 1.1 are given in the README's
targets table, each with its run. The cells by class are given in the
following table, from ``scripts/cell_classes.py`` on R25's build.

==========  ===========  ========  ========  ======  ======  =========  =========
Stage       Class        Tile 1.1  Tile 1.2  Top     Top     Array 1.1  Array 1.2
                                             1.1     1.2
==========  ===========  ========  ========  ======  ======  =========  =========
Synthesis   Flops        5,792     5,792     828     828     47,164     47,164
            Inverters    6,777     5,811     851     601     55,067     47,089
            Buffers      67        58        0       0       536        464
            Clock cells  12        12        17      17      113        113
            Logic        28,524    27,673    1,465   1,466   229,657    222,850
            Total        41,172    39,346    3,161   2,912   332,537    317,680
Placement   Flops        5,792     5,792     828     828     47,164     47,164
            Inverters    7,176     6,593     851     601     58,259     53,345
            Buffers      2,052     1,972     2,857   2,863   19,273     18,639
            Clock cells  15        15        17      17      137        137
            Logic        28,516    27,666    2,108   2,109   230,236    223,437
            Total        43,551    42,038    6,661   6,418   355,069    342,722
Routed      Flops        5,792     5,792     828     828     47,164     47,164
            Inverters    7,300     6,724     851     601     59,251     54,393
            Buffers      2,597     2,414     2,938   3,208   23,714     22,520
            Clock cells  320       238       130     126     2,690      2,030
            Logic        28,516    27,665    2,108   2,109   230,236    223,429
            Total        44,525    42,833    6,855   6,872   363,055    349,536
==========  ===========  ========  ========  ======  ======  =========  =========

4 Not checked
=============

The port timing and the route delay table were written from R24's build,
whose DEF files R25 reproduced. R25's hand-off views, built by the idle
power step, equal R24's but for the GDS files, which differ only in the
dates that their headers carry. No simulation here has delays, so the
reset level's multicycle argument is checked by timing and a zero-delay
assertion only. The tile's own user-clock insertion grew by 38 ps, which
put the flat skew at the top of the held trunk's band; the cause inside the
tree builder was not traced.
