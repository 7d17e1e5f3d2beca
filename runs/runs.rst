.. ==========================================================================
.. runs.rst: table of implementation runs
.. ==========================================================================

===============
Run table
===============

1 Runs
======

Each run that decided something is listed below, with its record. Slacks
are setup and hold at SS in mode ``user``, in ps, from the flow's own timing
report at the stage reached. Placement figures use ideal clocks and
estimated parasitics.

The runs are listed in the following table.

===  =====  ==================  ========  ========  ====  ========  ======  ======
Run  Level  Stage reached       WNS (ps)  TNS (ps)  Hold  Overflow  DRC     Cells
===  =====  ==================  ========  ========  ====  ========  ======  ======
R01  Tile   Synthesis           \-        \-        \-    \-        \-      67,825
R02  Tile   Placement           -121.5    \-        -7.5  \-        \-      48,794
R02  Top    Placement           -332.6    \-        24.0  \-        \-      7,838
R03  Tile   Detailed route      -72.1     -8,439    13.8  0         0       49,117
R03  Top    Detailed route      -102.7    -11,124   6.2   0         0       6,507
R04  Tile   Detailed route      -45.3     -142.4    8.0   0         0       \-
R04  Top    Detailed route      \-        \-        \-    \-        457     \-
R05  Tile   Detailed route      20.0      0.0       11.3  0         0       43,218
R05  Top    Detailed route      \-        \-        \-    \-        15      \-
R06  Top    Global route        \-        \-        \-    failed    \-      \-
R07  Top    GDS (estimated)     18.0      0.0       9.4   0         15      7,777
R08  Top    Reroute (trial)     \-        \-        \-    \-        53      \-
R09  Tile   Sign-off (partial)  pass      \-        pass  \-        pass    \-
R10  Tile   Sign-off (stopped)  pass      \-        pass  \-        pass    \-
R11  Top    GDS                 39.1      0.0       9.3   0         0       \-
R12  Top    GDS                 \-        \-        \-    0         \-      \-
R13  Top    GDS                 45.0      0.0       7.1   0         0       7,872
R14  Tile   GDS                 4.8       0.0       10.3  0         0       44,427
R14  Top    GDS                 4.8       0.0       6.8   0         0       6,945
R15  Tile   Sign-off            8.5       \-        6.9   \-        0       44,427
R16  Top    Sign-off            11.9      \-        7.7   \-        30,536  6,945
R17  Tile   GDS                 1.2       0.0       10.7  0         0       44,525
R17  Tile   Sign-off            6.4       \-        10.1  \-        0       44,525
R18  Top    GDS                 44.4      0.0       10.9  0         0       6,957
R18  Top    Sign-off            43.0      \-        11.4  \-        0       6,957
R19  Tile   GDS                 1.2       0.0       10.7  0         0       44,525
R19  Tile   Sign-off            6.4       \-        10.1  \-        0       44,525
R19  Top    GDS                 44.4      0.0       10.9  0         0       6,957
R19  Top    Sign-off            43.0      \-        11.4  \-        0       6,957
R20  Tile   Sign-off            6.4       \-        10.1  \-        0       44,525
R21  Top    GDS                 43.2      0.0       10.9  0         0       6,837
R21  Top    Sign-off            42.9      \-        10.3  \-        0       6,837
R22  Tile   Sign-off            6.4       \-        10.1  \-        0       44,525
R22  Top    Sign-off            42.9      \-        10.3  \-        0       6,837
R23  Top    GDS                 44.8      0.0       11.1  0         0       6,855
R23  Top    Sign-off            45.4      \-        10.1  \-        0       6,855
R24  Tile   GDS                 19.8      0.0       7.5   0         0       42,833
R24  Tile   Sign-off            25.2      \-        7.1   \-        0       42,833
R24  Top    GDS                 56.0      0.0       7.8   0         0       6,872
R24  Top    Sign-off (partial)  56.9      \-        8.6   \-        \-      6,872
R25  Tile   Sign-off            25.2      \-        7.1   \-        0       42,833
R25  Top    Sign-off            56.9      \-        8.6   \-        0       6,872
R26  Tile   GDS 1.15 GHz #0     -36.0     -7,005.6  14.2  \-        \-      \-
R26  Top    GDS 1.15 GHz #0     -13.8     -175.4    7.0   \-        \-      \-
R26  Tile   GDS 1.15 GHz #8     -5.7      -54.3     13.8  \-        0       42,760
R26  Top    GDS 1.15 GHz #8     52.1      0.0       7.0   \-        0       6,560
R27  Tile   Sign-off            25.2      \-        7.1   \-        0       42,833
R27  Top    Sign-off            56.9      \-        8.6   \-        0       6,872
R28  Tile   Sign-off 1.15 GHz   0.1       \-        13.3  \-        0       42,760
R29  Top    Sign-off 1.15 GHz   50.0      \-        8.0   \-        0       6,560
R30  Tile   Loop cuts (both)    \-        \-        \-    \-        \-      \-
R31  Tile   Sign-off            25.2      \-        7.1   \-        0       42,833
R31  Top    Sign-off            45.5      \-        9.4   \-        0       7,245
R32  Tile   Sign-off 1.15 GHz   0.1       \-        13.3  \-        0       42,760
R32  Top    Sign-off 1.15 GHz   29.6      \-        7.0   \-        0       6,772
===  =====  ==================  ========  ========  ====  ========  ======  ======

Hold is the worst of SS and FF once the clock tree is built. Cells exclude
taps and fill; the top's count excludes the tiles. From R11 on, the top's
slacks come from extracted parasitics. The sign-off runs give the command's
own worst slack over every mode and corner, and write their figures to
``runs/signoff.csv`` (``signoff run --record``). R01 is at six clusters
and the later runs at four. R06 changed only the halo round the tiles and
has no record of its own (R05 describes it). R19 is ``make signoff`` from a
clean checkout, and rebuilt the layouts of R17 and R18 unchanged; R20 is
the tile's sign-off run again on R19's build, and its record is R19's. R22
is ``make signoff`` from a clean checkout after the reset level was added,
and R23 the top laid out again after its timing exception was changed.
R24 is the area recovery of release 1.2 (stored form, reshaped tile, held
clock trunk), and R25 ``make signoff`` from a clean checkout of release
1.2, which rebuilt R24's layouts unchanged. R26 is the closure of the
1.15 GHz grade, whose tile slacks here are the flow's in its
implementation mode (both clocks running); its record gives the signed-off
modes. R27 and R28 are ``make signoff`` of release 1.3 from clean
checkouts, the 1.05 GHz part and the 1.15 GHz grade, and R29 the grade's
top sign-off again on R28's build after its configuration was corrected;
R28's record describes R29 too. R30 is the trace of the sign-off timer's
loop cuts on the tiles of both grades (``--only constrained``). R31 and R32
are ``make signoff`` of release 1.4 from clean checkouts, the 1.05 GHz part
and the 1.15 GHz grade, with the readback mend in the top; their tiles'
layouts are those of R27 and R28.
Overflow counts the gcell edges short of tracks after global routing; the
tracks over capacity that detailed routing absorbs are given in the
records.

2 Records
=========

.. toctree::

   r01_first_synthesis
   r02_first_placement
   r03_first_route
   r04_restructured_tile
   r05_routed_levels
   r07_top_routed
   r08_eco_reroute
   r09_tile_signoff
   r10_tile_signoff
   r11_top_fence
   r12_tile_clock_pins
   r13_top_balanced
   r14_port_buffers
   r15_tile_signoff
   r16_top_signoff
   r17_tile_signoff
   r18_top_signoff
   r19_release_signoff
   r21_reset_level
   r22_release_signoff
   r24_area_recovery
   r25_release_signoff
   r26_grade_closure
   r27_release_signoff
   r28_grade_signoff
   r30_loop_cuts
   r31_release_signoff
