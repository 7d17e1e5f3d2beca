.. ==========================================================================
.. r28_grade_signoff.rst: the 1.15 GHz grade's release runs
.. ==========================================================================

R28 and R29 Release 1.3, 1.15 GHz grade
=======================================

1 Runs
======

R28 is one ``make signoff GRADE=1150mhz SIGNOFF_ARGS=--record`` on a fresh
clone of commit eee6aff, with an empty build folder and an empty home. The
flow ran at the grade's 4 threads. It started at 03:48, beside R27, and its
tile's run ended at 05:58. As the grade's first whole run it wrote the
grade's figures into ``runs/signoff.csv``, so its record check was not
compared. The tile's rows are committed from this run. Both final DEF files
have the checksums of R26's last attempt (tile f02de1bb, top 33c2a892), so
R28 rebuilt R26's layouts.

The later commits change the grade's inputs only by the top's
configuration (the tile run's report file), the record rows and a comment
in the grade's settings. ``make flow GRADE=1150mhz`` with that comment
gave the same DEF checksums.

The tile's verdict line was::

  SIGNOFF OPEN efpga_tile_1150mhz (not signed off): 27 passed; open:
  constrained; not applicable: frozen, macros, antenna, levels, faults, record

The tile's constraint check stays open on its loop items alone, 523 cuts
in user mode and 446 in config and shift, on the tool row, and ``make
check-loops`` passes on its netlist. Its worst setup slack is 0.1 ps, on a
track input into a slice flop in mode ``user`` at SS, and its worst hold
slack 13.3 ps. Its power over the virus window is 20.63 mW at 0.87 ns
(18.21 mW for the 1.05 GHz part at 0.952 ns), with 0.072 mW of leakage,
and its drop 0.40% on VDD and 0.39% on VSS against 0.8%.

The top's run in R28 could not read the tile's run for its power and drop
check: the top's configuration named the tile run's folder where the
sign-off command wants its report file (commit 99f0afa corrects it). Both
checks ended in ERROR, and the run was stopped with the rest of
``make signoff`` there.

R29 is the top's whole sign-off run again, ``signoff run
signoff/efpga_top_1150mhz.toml --record`` on a fresh clone of commit
81755b9, which holds the corrected configuration and the tile's record
rows, with R28's build and tile run linked in. It started at 06:08 and ended at
06:34. Its verdict line was::

  SIGNOFF OPEN efpga_top_1150mhz (not signed off): 29 passed; open: levels;
  not applicable: frozen, antenna, faults, record

The top passed 29 checks, with all 18 gate-level runs, DRC, LVS and the
``rebuilt`` check of its views, and its only open item is the level check,
which reads the tile's OPEN run. Its worst setup slack is 50.0 ps and its
worst hold slack 8.0 ps. Its power check counts each tile at the tile run's
20.63 mW, 168.13 mW in all, and its drop is 1.27% on VDD and 1.43% on VSS
against 1.6%. R29 wrote the top's record rows, which are committed with
the tile's.

2 Project checks
================

The flat timing, the scan shift and the four-state runs ran on a linked
copy of R28's build at commit eee6aff while R28's sign-off ran, and gave
the figures of R26's last attempt, whose layouts R28 rebuilt. The flat
timing met in every mode and corner::

  user  SS  extracted  35.7  18.1  89.9  14.6  89.5  106.9  188.1  ...  met
  user  FF  extracted 238.4   7.7  65.7  26.3  42.8   51.9   98.2  ...  met

The scan shift flushed every chain of both netlists with 0 bits wrong, and
the four-state runs passed 9 of 9 on the RTL and 9 of 9 on the netlists at
0.869 ns. ``make ir-maps`` and ``make idle-power`` ran in R29's clone on
its top run and R28's tile run. The drop maps at 1.25 times the virus
power::

  efpga_tile VDD   3.49  0.498  1.0%  within rebuffer2267 (17.66, 85.05)
  efpga_tile VSS   3.43  0.491  1.0%  within rebuffer5553 (16.36, 125.28)
  efpga_top  VDD  11.10  1.586  2.0%  within tile_clock_drive3874 (270.43, 32.67)
  efpga_top  VSS  12.52  1.789  2.0%  within u_tile_7 (273.19, 250.56)
  array      VDD  14.04  2.006  3.0%  within u_tile_7 pins 10.56 mV and the tile's own 3.49 mV
  array      VSS  15.96  2.280  3.0%  within u_tile_7 pins 12.52 mV and the tile's own 3.43 mV
  0 windows above their level's share

``make idle-power`` gave 1.945 mW in the idle window against 150.7 mW in
the virus window, 1.29% against 15%. The tiles' leakage in the idle window
rose from 0.596 mW (R27) to 0.872 mW with their SLVT cells.

3 Not checked
=============

R28's own ``make signoff`` was stopped after the top's run failed on its
configuration, so its project checks did not run in that clone; they ran
as described above, each by its own make target on R28's layouts. The GDS
merge of the linked copy wrote its own GDS (with R28's checksums) and
overwrote R28's GDS merge log through the link. The grade's early checks
were not run on R28's placement. The port timing document and the route
delay table were not written for the grade.
