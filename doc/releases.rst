.. ==========================================================================
.. releases.rst: released designs with their commits and runs
.. ==========================================================================

========
Releases
========

1 Releases
==========

Each release is the design of one commit. ``make signoff`` in a clean
checkout of that commit rebuilds both levels and runs every check, so a
released design can be built again from its commit alone. The run record
(``runs/``) gives the figures of each run. No release is signed off: the
tile's loop items stay open on a fault of the sign-off command, and the
top's level check follows from them.

The releases are listed in the following table.

=======  ==============  ==================  ================================================
Release  Design commit   Runs                Change from the release before
=======  ==============  ==================  ================================================
1.0      9152045         R17, R18, R19       First release. Tile and top to GDS, hand-off
                                             views, drop maps and idle power
1.1      5eb496c         R21, R22, R23       The two reset levels hold the fabric from
                                             power-up, with the multicycle path of
                                             ``user_rst_n`` through their gate
1.2      89d52a3         R24, R25            Area recovery: configuration bits of odd
                                             frames and the user port registers stored
                                             inverted, the tile reshaped on its smaller
                                             area, the top laid out again
1.3      917c869 (1.05)  R26, R27, R28       The 1.15 GHz speed grade beside the 1.05 GHz
         eee6aff (1.15)                      part; committed hand-off views under the
                                             sign-off's rebuilt check; GDS without dates
1.4      6b14f5e         R30, R31, R32       The configuration controller returns the
                                             chains after a readback left before its
                                             end, and the top is laid out again in both
                                             grades; tile timing models with both
                                             clocks; route delay table for each grade
=======  ==============  ==================  ================================================

2 Release 1.0
=============

Release 1.0 is the layout of R17 (tile) and R18 (top). R19, one
``make signoff`` from a clean checkout of commit 9152045, rebuilt both
layouts with the same final DEF checksums. The tile passed 26 checks and
failed its record check on a power figure that had not been recorded, and
the top was OPEN on its gate-level runs of the synthesised netlist and the
level check. Every project check passed.

3 Release 1.1
=============

Release 1.1 adds the reset level on the fabric's live flag (commit 4792e3f),
after the top's gate-level runs of the synthesised netlist failed at time 0,
and times ``user_rst_n`` through it as a multicycle path (commit 5eb496c).
R22 was one ``make signoff`` from a clean checkout of commit 87e064b: the
tile was OPEN with 27 checks passed (the same layout as R17 and R19), and
the top OPEN with 29 passed, but the flat timing failed by 12.6 ps on the
bound that 5eb496c then replaced. R23 laid the top out again with the
multicycle path and ran its sign-off whole and every project check on that
build: OPEN with 28 checks passed, and every project check passed. The
release has 363,055 placed cells.

4 Release 1.2
=============

Release 1.2 is the area recovery. The configuration chains store the bits
of odd frames inverted (commit b10958e) and the user port registers their
complement (commit 3ac2b6a), so that the kit's QN-only flops drive their
loads with no inverter behind them. The tile is sized again from its
smaller area at 62% and raised to the next height that leaves the top a row
channel of 10 um or less (commit 06e5dc0). The top's clock trunk is held,
with its tile branches and the strip's delay chain, so that its skew
repeats from one netlist to the next (commits 51dd514 and 6524db3). The
function, the ports, the register map and the bitstreams are those of
release 1.1.

R24 laid both levels out and ran the tile's sign-off whole and the top's
record checks. R25, one ``make signoff`` from a clean checkout of commit
89d52a3, rebuilt R24's layouts with the same DEF checksums: the tile was
OPEN with 27 checks passed, the top OPEN with 29 passed, and every project
check passed. The release has 349,536 placed cells, 3.7% fewer than
release 1.1, on a die of 100,685 um2 (0.7% smaller).

The figures of release 1.2 are given in the following table, with the
run and commit of each. They stood in the README until release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 24 14 46 16

   * - Target
     - Limit
     - Release 1.2
     - Run and commit
   * - User clock, setup, every mode and corner
     - 0.952 ns, slack >= 0
     - sign-off: tile 25.2 ps, top 56.9 ps; flat 54.9 ps
     - R25, 89d52a3
   * - Hold, every mode and corner
     - slack >= 0
     - sign-off: tile 7.1 ps, top 8.6 ps; flat 7.6 ps
     - R25, 89d52a3
   * - Skew inside a tile
     - 30 ps
     - 7.8 ps (SS), 11.6 ps (FF)
     - R25, 89d52a3
   * - Skew between tile clock pins
     - 40 ps
     - 4.7 ps (SS), 11.2 ps (FF)
     - R25, 89d52a3
   * - Skew across all user-clock registers (flat)
     - 120 ps
     - 92.0 ps at SS with on-chip variation (13.3 ps nominal), 63.1 ps at FF
     - R25, 89d52a3
   * - User-clock insertion, port to registers
     - reported
     - 492.9 to 593.1 ps at SS; the tile's own tree grew by 38 ps and the held trunk by about 7 ps
     - R24, 89d52a3
   * - Shortest hop across a tile edge (flat)
     - skew + 8 ps
     - 197.9 ps against 100.0 ps (SS), 103.4 against 71.1 ps (FF)
     - R25, 89d52a3
   * - Port registers from their mean
     - 47.6 ps
     - tile 4.9 ps (SS), 6.9 ps (FF); top 2.4 ps (SS), 2.5 ps (FF)
     - R25, 89d52a3
   * - Clock slew at registers
     - 60 ps at TT
     - 33.9 ps at SS (tile), 30.2 ps (top)
     - R25, 89d52a3
   * - Tile utilization and shape
     - 62%, 2:1
     - 61.3% at the floorplan with scan flops, 64.0% placed, 65.7% routed; 68.58 x 137.16 um, height raised one step for the row channel
     - R25, 89d52a3
   * - Channels between tiles
     - 10 um
     - 9.61 um (columns), 9.72 um (rows)
     - R25, 89d52a3
   * - SLVT share
     - 32% per level
     - tile 8.9% of 42,038 cells, top 0.1% of 6,418, at placement (floorplan check)
     - R25, 89d52a3
   * - Placed cells
     - about 310,000
     - 349,536 (8 x 42,833 + 6,872), taps and fill excluded
     - R25, 89d52a3
   * - Configuration stalls
     - 0
     - 0 (``test=workload``)
     - R25, 89d52a3
   * - Router violations
     - 0
     - tile 0, top 0
     - R25, 89d52a3
   * - DRC
     - no class beyond a stock block's
     - tile and top none
     - R25, 89d52a3
   * - Equivalence, last netlist to RTL
     - proved
     - both levels (sign-off ``equiv`` and ``rtl``, and ``make equivalence`` in CI)
     - R25, 89d52a3
   * - Mutants caught
     - 85% and 70%
     - tile 100% and 100%, top 96.7% and 100%
     - R25, 89d52a3
   * - Coverage
     - 90% of lines and branches
     - 100% and 100% at both levels
     - R25, 89d52a3
   * - Scan shift
     - every chain
     - 0 bits wrong at both levels
     - R25, 89d52a3
   * - Four-state runs
     - no unknown control output after reset
     - 9 of 9 on the RTL, 9 of 9 on the netlists
     - R25, 89d52a3
   * - Power at the virus workload
     - reported
     - sign-off: tile 18.21 mW (leakage 0.049 mW), array 148.46 mW with each tile at that figure; ``make idle-power``: 133.2 mW for the eight tiles and the top
     - R25, 89d52a3
   * - Static IR drop at virus power
     - 0.8% tile, 1.6% top
     - tile 0.33% VDD, 0.34% VSS; top 1.09% VDD, 1.26% VSS
     - R25, 89d52a3
   * - Static IR drop at 1.25 times virus power
     - 3% for the array
     - worst cell 1.74% VDD, 2.00% VSS; tile 0.41% and 0.42%, top 1.37% and 1.58%; no window above its share (``make ir-maps``)
     - R25, 89d52a3
   * - Idle power over virus power
     - 15%
     - 1.21% (1.612 mW against 133.2 mW); the tiles' leakage rose with their SLVT cells
     - R25, 89d52a3
   * - Sign-off
     - SIGNOFF PASS at both levels
     - tile OPEN (loop items on the tool row); top OPEN (level check, which follows from the tile)
     - R25, 89d52a3

5 Release 1.3
=============

Release 1.3 adds the 1.15 GHz speed grade (``make signoff GRADE=1150mhz``)
to the 1.05 GHz part, which stays the default build. Both grades have one
RTL, die, tile outline, pins and channels. The grade's own settings
(``flow/grade_1150mhz.tcl``) set the period of 869 ps, the tile's port
shares, a longer synthesis and repair effort and strong SLVT port buffers
(run R26). Each grade's abstracts, timing models and constraints are
committed under ``views/`` and compared with the views of every whole
sign-off run, and the GDS is written without dates, so that its checksum
repeats.

R27 is one ``make signoff`` from a clean checkout of commit 917c869, the
1.05 GHz part with its committed views: it rebuilt release 1.2's layouts
with the same DEF checksums (tile 66b71446, top 537fee98), the tile was
OPEN with 28 checks passed, the top OPEN with 30 passed, both with the new
``rebuilt`` check, and every project check passed with release 1.2's
figures. The later commits change no input of the 1.05 GHz part's
layouts: ``make flow`` at commit eee6aff gave the same DEF checksums and
views. R28 is one ``make signoff GRADE=1150mhz SIGNOFF_ARGS=--record`` from
a clean checkout of commit eee6aff, the grade's first whole run, which
wrote the tile's record rows; the tile was OPEN with 27 checks passed on
its loop items alone. R28's top run could not read the tile's run, whose
report file the configuration named by its folder, and ended in ERROR on
its power and drop checks; the corrected configuration (commit 99f0afa)
ran the top whole again on R28's build as R29, OPEN with 29 checks passed
on its level check alone, and wrote the top's record rows. The grade's
project checks all passed on R28's layouts (run record R28).

The figures of release 1.3 are given in the README's targets table, each
grade's beside its run and commit. The GDS checksums of both grades are
listed in the integration notes,
section 8. Each GDS is written without dates, so its checksum repeats: R27
gave release 1.2's layouts the sums d57e2db0 (tile) and 77b6be2a (top),
equal to those of a rebuild of the same commit, and R28 the grade's
437c8ff7 and 2f60f448, equal to those of R26's last attempt.

CI (``.ci/run``) took 53 minutes on release 1.2 (R25). Release 1.3 adds
only the grade's configurations, lock and design files to it, which took
0.5 minutes on a clean clone of the landing commit with the machine
otherwise idle. CI was not run whole on release 1.3 in this session: a clean
run was started beside R27 and R28 and stopped after its first three
steps (the bench and lock at both levels, 2.6 minutes each, and the top's
mutants, 24.5 minutes at the lowest priority on a loaded machine), to give
the release runs the machine. The landing's own CI run gives its time.

Still open in release 1.3: neither grade is signed off, since each tile's
loop items stay open on the tool row and each top's level check follows
from them. The grade's worst tile path meets by 0.1 ps at sign-off. The
tile's clock tree keeps its three gates in series (specification, section
14.2). The placed cells stay 12 to 13% over the 310,000 of the plan in both
grades.

6 Release 1.4
=============

Release 1.4 mends the configuration controller. A readback left before its
end, by the configuration reset, by ``CONTROL.USER`` = 1 or by another
``READBACK_START``, left every chain rotated, so a later readback returned
the wrong frames and user mode ran a configuration that was never loaded.
The controller now counts the recirculating shifts since the last load and
returns the chains before the next readback and before the tiles start
(specification, section 5.3), and three testbench runs cover the three
ways. The change is in the top alone: both grades' tops are laid out
again, and their tiles keep the layouts of release 1.3. The tile's
handed-over timing models are now written in the implementation mode, with
both clocks, as the top was signed off with them. The route delay table
gains launch, capture and clock rows and a section for each grade, with
the routes that its data cannot time listed in the specification, section
8. The landing checks run the coverage check at both levels.

R30 traced the sign-off timer's loop cuts on both grades' tiles. The timer
cuts loops that the constraints already open, and a ring of two gates
reproduces it, so the loop rows stay as tool rows with that case. R31 and
R32 are ``make signoff`` of both grades from clean checkouts of commit
6b14f5e. Each level is OPEN with the open items of release 1.3 alone, and
every project check passed (run record R31). The later commits change
documents, run records, the pending rows' text and the route delay table.

CI (``.ci/run``) on a clean clone of commit 2133e3b with an empty home
passed 11 of 11 steps in 31 minutes, with the coverage check in each bench
step (1.3 to 1.4 minutes for each level's bench step). An earlier run on
commit 0d54212, beside R31 and R32, took 35.5 minutes.

Still open in release 1.4: neither grade is signed off, for the reasons of
release 1.3. The grade's worst tile path meets by 0.1 ps at sign-off. The
placed cells stay 12 to 13% over the 310,000 of the plan in both grades.

