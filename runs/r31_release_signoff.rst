.. ==========================================================================
.. r31_release_signoff.rst: make signoff of both grades, release 1.4
.. ==========================================================================

R31 and R32 Release 1.4
=======================

1 Runs
======

R31 is ``make signoff SIGNOFF_ARGS=--record`` and R32 ``make signoff
GRADE=1150mhz SIGNOFF_ARGS=--record``, each on a fresh clone of commit
6b14f5e with an empty build folder and an empty home. Commit 6b14f5e holds
the configuration controller that returns the chains after a readback
left before its end, the three testbench runs that failed on the earlier
controller, the tile's timing models written in the implementation mode
and the committed views of both grades. R31 took 1 hour 44 minutes on 8
threads (from 16:10), beside CI and the grade's flow. R32's clone built its flow and views and ran its flat
timing, scan shift and four-state runs from 16:12 beside R31, and its
``make signoff`` started at 17:20, once R31's sign-off runs had ended, on
the grade's 4 threads.

The tiles' RTL and constraints are unchanged, so both tiles' final DEF
files have the checksums of R27 and R28 (1.05 GHz 66b71446, 1.15 GHz
f02de1bb) and their GDS the sums d57e2db0 and 437c8ff7. The tops were laid
out again: top DEF c5dbcc7b and GDS 9b23b334 at 1.05 GHz, DEF 159e011b and
GDS 7559822c at 1.15 GHz. The top has 838 scan flops, ten more than
before (the 8-bit count, the waiting READBACK_START and the written
``CONTROL.USER``).

The verdict lines were::

  SIGNOFF OPEN efpga_tile (not signed off): 27 passed; open: constrained;
  not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF OPEN efpga_top (not signed off): 29 passed; open: levels;
  not applicable: frozen, antenna, faults, record
  SIGNOFF OPEN efpga_tile_1150mhz (not signed off): 27 passed; open: constrained;
  not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF OPEN efpga_top_1150mhz (not signed off): 29 passed; open: levels;
  not applicable: frozen, antenna, faults, record

The record check is not applicable in a run that writes its figures, so
each level passed every check that it passed in release 1.3. The tiles'
constraint checks stay open on their loop items alone (511 and 440 cuts,
523 and 446 on the grade), as run R30 traced, and each top's level check
reads its tile's OPEN run. Both levels' bench, coverage, gate-level and
mutant checks ran the twelve testbench runs: 24 of 24 gate-level runs at
each level, coverage 168 of 168 lines and 91 of 91 branches at the top,
mutants 29 of 30 and 20 of 20 at the top (the known survivor at an edge
gate) and 30 of 30 and 20 of 20 at the tile. Every ``rebuilt`` check passed
7 of 7 views against the committed ones.

The tops' figures against release 1.3 are given in the following table.

==============================  ==============  ==============  ==============  ==============
Figure                          1.05 GHz, R27   1.05 GHz, R31   1.15 GHz, R29   1.15 GHz, R32
==============================  ==============  ==============  ==============  ==============
Setup slack, sign-off (ps)      56.9            45.5            50.0            29.6
Hold slack, sign-off (ps)       8.6             9.4             8.0             7.0
Synthesised cells               2,912           2,961           2,911           2,956
Placed cells                    6,872           7,245           6,560           6,772
Array power, sign-off (mW)      148.46          148.44          168.13          168.15
Top drop VDD / VSS (%)          1.09 / 1.26     1.13 / 1.26     1.27 / 1.43     1.27 / 1.43
Flat setup (SS), hold (FF)      54.9, 7.6       46.1, 7.6       35.7, 7.7       30.0, 7.0
==============================  ==============  ==============  ==============  ==============

2 Project checks
================

Every project check passed in both runs. The flat timing in mode
``user``::

  R31 user  SS  extracted  46.1  28.4  89.3  13.2  94.9  115.0  202.7  ...  met
  R31 user  FF  extracted 236.0   7.6  63.2  26.4  45.0   54.6  105.5  ...  met
  R32 user  SS  extracted  30.0  24.2  91.0  15.2  94.4  106.9  189.1  ...  met
  R32 user  FF  extracted 224.6   7.0  65.6  27.1  44.8   51.9   98.2  ...  met

The scan shift flushed every chain of both routed netlists with no wrong
bit, and the four-state runs passed 12 of 12 on the RTL and 12 of 12 on
the netlists in each grade. ``make idle-power`` gave 1.621 mW in the idle
window against 133.2 mW in the virus window, 1.22%, in R31, and
1.953 mW against 150.7 mW, 1.30%, in R32. ``make ir-maps`` gave, at 1.25 times the virus power::

  R31 array  VDD  12.18  1.740  3.0%  within u_tile_7 pins 9.32 mV and the tile's own 2.86 mV
  R31 array  VSS  13.99  1.998  3.0%  within u_tile_7 pins 11.05 mV and the tile's own 2.93 mV
  R32 array  VDD  14.04  2.006  3.0%  within u_tile_7 pins 10.56 mV and the tile's own 3.49 mV
  R32 array  VSS  15.96  2.280  3.0%  within u_tile_7 pins 12.52 mV and the tile's own 3.43 mV
  0 windows above their level's share in either run

The route delay table and its check were written again on these layouts
(``make delay-table`` and ``make delay-check``, both grades), and the
worked example's flat timing stayed within the table's sums.

3 Readback runs on the earlier controller
=========================================

The runs ``readback_reset``, ``readback_user`` and ``readback_restart``,
which R31 and R32 passed, were first run on the controller of release 1.3,
and failed in Verilator and in four states alike. That controller left
every chain rotated by the recirculating shifts made so far, so a full
readback after the reset returned frame ``f+3`` for frame ``f`` and one
after the restart frame ``f+6``, with every word wrong. In
``readback_user`` the tiles ran the configuration two frames on, so
``user_out`` differed from the model from the first cycle after the user
reset, and the readback after user mode had 906 of 1,400 words wrong. The
rotated fabrics of the other two runs closed loops that did not settle, so
after the readback's mismatches the simulator stopped in user mode
(Verilator did not converge, and the four-state simulator reported
processes that wake each other without end) or the run ended with ``BENCH
FAIL``. Each of those runs ended within 15 s.

4 Not checked
=============

The port timing document was written again from R31's views (``make
port-timing``), for the 1.05 GHz part only, as before. The configuration
clock's minimum period at SS rose from 893.3 to 1102.3 ps with the new
controller logic, against the 4 ns period. The layout pictures of the
1.05 GHz part were made again from its new top; the grade has none. The grade's worst tile path still meets by 0.1 ps at sign-off,
with no ECO margin added.
