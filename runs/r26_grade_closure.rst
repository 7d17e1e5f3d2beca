.. ==========================================================================
.. r26_grade_closure.rst: the 1.15 GHz grade closed at 869 ps
.. ==========================================================================

R26 1.15 GHz grade
==================

1 Start
=======

The 1.15 GHz grade was first built with the 1.05 GHz part's settings and
only the period changed to 869 ps (commit 3b9c6e4, 8 threads). The tile
missed on its port paths and the top on its paths between tiles, while
every path inside the tile met. The worst slacks, at SS in mode ``user``
with the flow's extracted parasitics, were::

  track_in -35.2  track_out -21.5  carry_in 87.2  carry_out -24.3  internal 7.3
  top: setup -13.8 (tile to tile -5.4), hold at FF 7.0

On the 1.05 GHz tile the same query gives 24.4 ps on ``track_out``, where
the sign-off command gave 25.2 ps (R27). On the grade's final tile the
flow's timing of the input paths came out about 6 ps worse than the
sign-off's (-5.6 against +0.1 ps), since the two timers take the mean
arrival that the port budgets count from a few picoseconds apart.

The worst input path showed where the time went::

  clock network delay (propagated)   302.7   launch reference, late
  input external delay               347.6   40% of 869 ps
  buf2963 (BUFx2_ASAP7_75t_R)         36.7   port buffer, fanout to 2 inverters
  rebuffer2108, rebuffer2107          26.3
  AO32, AO221 x3, AO332               151.2   crossbar, 64:1
  AO21, OR3, AND2x6                   91.9
  OA211, AO32, AO221, OR2, NOR2      132.6   LUT row and flop data select
  clock network delay (capture)      254.6   early
  library setup time                  36.0

The launch and capture clocks differ by 48 ps: the port budget counts from
the registers' mean arrival, and 5% on-chip variation acts on all of the
tile's 280 ps insertion on each side. The port buffer was the kit's BUFx2
RVT, which repair had left alone, in front of a net that fans out to many
crossbar muxes.

2 Clock tree
============

The review finding asked why the tile's user-clock tree is deep. The
grade's first tile was traced by a script of its own
(``make clock-levels``, ``flow/clock_levels.tcl``), at the tree stage:

==========  =========================================================
Clock       Sinks, levels and insertion at SS (min, mean, max)
==========  =========================================================
user_clk    1,216 sinks (1,024 memory bits, 192 slice registers);
            6 levels for 96 sinks, 7 for 1,120; 290.0, 292.3, 295.7 ps
cfg_clk     5,600 sinks (4,576 configuration bits, 1,024 memory bits);
            5 levels for 4,576, 6 for 1,024; 271.8, 279.6, 282.9 ps
==========  =========================================================

The depth comes from the design, not from the tree builder's options.
Three clock gates stand in series in front of 84% of the user-clock sinks,
from the RTL: the cluster gate, the memory gate and the OR that joins the
memory bits' two clocks. The root buffer stands at the centroid of the
four cluster gates, mid-tile, 79 um of wire from the south clock pin, so
each far cluster takes a repeater before its gate and each near one a
buffer after it, since the ICG cells are not allowed to be sized. Each
cluster's OR stands 18 to 30 um from its 256 memory bits, so a BUFx24 sits
between the OR and the leaf buffers. The 192 slice registers are padded
with 3 to 5 buffers to meet the memory branch within the 30 ps skew bound.
Release 1.2's tile had the same pattern with both the repeater and the
buffer after the gate in all four clusters, hence its 8 levels.

Ten runs of the tree stage on the grade's first placement tried the
builder's options, each from the trace:

==  ==============================================  ===========  ===========  ========
#   Options                                         user_clk SS  cfg_clk SS   Setup SS
==  ==============================================  ===========  ===========  ========
0   none                                            292.3 / 5.7  279.6        -44.8
1   slew aim 48 ps, clusters of up to 64            309.1 / 7.1  233.8        -43.4
2   as 1, cluster span 30 um                        297.6 / 7.8  271.9        -51.3
3   as 1, 80 um between buffers                     312.0 / 7.3  233.8        -38.7
4   slew aim 30 ps                                  306.7 / 4.4  251.7        -42.0
5   gate copies, full non-default rule, cap derate  as 0         as 0         as 0
8   BUFx24 root, only BUFx12f to BUFx24             293.4 / 4.8  268.1        -39.2
10  BUFx24 root                                     286.1 / 4.7  269.0        -43.0
==  ==============================================  ===========  ===========  ========

The user-clock figures are the mean insertion and the skew in ps, and the
setup slack is the tree stage's worst in the implementation mode. A wider
slew aim takes a level off ``cfg_clk`` but slows ``user_clk``, whose depth
is set by its gates. The BUFx24 root saved 6 ps at the tree stage and 3 ps
after routing, which lies within the spread that repair leaves from one
netlist to the next (attempts 5 and 6 below), so it was not kept. A real
cut of about two levels needs a change of the design: the memory gate and
OR placed at their bits, and a larger cluster gate. Neither was made in
this release, whose RTL and floorplan stay as released. The grade's routed
tile has about 270 ps at SS, against 8 levels and
310.7 ps in release 1.2, and the top's trunk is unchanged.

The trees of the finished layouts are given in the following table,
before (the 1.05 GHz part of release 1.2, R27's layout) and after (the
grade's final tile and top), from ``make clock-levels`` and the flow's
clock reports with extracted parasitics, and from the flat timing in mode
``user``. Insertion is min, mean and max in ps.

==============================  ===============================  ===============================
Figure                          1.05 GHz part                    1.15 GHz grade
==============================  ===============================  ===============================
Tile user_clk levels            8 for all 1,216 sinks            5 for 48, 6 for 256, 7 for 912
Tile user_clk insertion, SS     307.9, 310.7, 315.6              264.0, 269.6, 273.6
Tile user_clk insertion, FF     158.9, 165.8, 170.5              135.7, 144.3, 148.4
Tile cfg_clk levels             4 for 4,079, 5 for 1,521         4 for 3,321, 5 for 2,279
Skew inside a tile, SS and FF   7.8 and 11.6                     9.6 and 12.8
Tile clock pins apart, SS, FF   4.7 and 11.2                     4.3 and 12.8
Array insertion, SS             482.8 (early) to 583.4 (late)    437.8 (early) to 536.2 (late)
Flat skew, SS with OCV          92.0 (13.3 nominal)              89.9 (14.6 nominal)
Flat skew, FF                   63.1                             65.7
==============================  ===============================  ===============================

The grade's tile came out one level shallower on most sinks with the
same settings, since its netlist and placement differ, and 41 ps earlier
at SS. Of the flat skew at SS, 75 ps is still on-chip variation on the
insertion that two registers in different halves of the array do not
share.

3 Attempts
==========

Each attempt was a whole flow of the grade, tile and top, at the settings
named, with 4 threads from attempt 2 on. The tile's worst slacks are those
of the query of section 1, and the top's the flow's final report.

==  ================================================  ========  =========  ========  =========  ========  ======
#   Change                                            track_in  track_out  carry_in  carry_out  internal  Top
==  ================================================  ========  =========  ========  =========  ========  ======
0   1.05 GHz settings at 869 ps                       -35.2     -21.5      87.2      -24.3      7.3       -13.8
1   high synthesis effort, carry shares 60/40         -34.4     -21.7      25.7      -18.5      0.1       \-
2   as 1, high repair effort, area weight 20          -43.6     -4.5       21.7      3.4        41.0      \-
3   as 2, BUFx24 clock root                           \-        -4.9       24.6      -2.2       21.5      4.4
4   as 3, useful skew 20 ps in the tree               as 3      as 3       as 3      as 3       as 3      4.4
5   as 3, BUFx4f SLVT port buffers                    -4.5      3.5        52.8      10.2       17.6      41.8
6   as 5, no BUFx24 root                              -12.8     1.8        51.5      10.5       33.3      50.7
7   as 6, setup margin 15 ps in repair                \-        -0.7       61.3      24.8       58.2      \-
8   as 6, track shares 41/59                          -5.6      5.7        50.1      5.9        35.7      52.1
==  ================================================  ========  =========  ========  =========  ========  ======

The tile's figures are the worst setup slack in ps from or to each group
of ports, and between registers, at SS in mode ``user`` with the flow's
extracted parasitics. The first query took the first path group's worst
instead of the worst of all groups, which hid the input paths' misses
behind their bound to the switch-box joins. It was corrected, and the
attempts whose layouts were still at hand were timed again. Attempts 3 and
7 were overwritten before that, so their ``track_in`` is not given. The
top's figure is its flow's final worst setup slack.

Synthesis reported the clock out of reach on the attempts checked (0, 1
and a trial), because its estimate times the fabric's routes between break
points (switch-box join to hold gate) against shares of the period and
misses them by some 600 ps, so it relaxes the whole clock. False paths on
those segments in the trial changed nothing in its estimate, so the
layout's repair does the work. The high repair effort with
an area weight of 20 (one percent of the period worth 20% of area) closed
the output side and the carry, and raised the slack inside the tile from
0.1 to 41 ps, but left the input side 44 ps short. The SLVT port buffers
closed most of that: the BUFx2 RVT buffer, which repair does not resize,
drove a net into many crossbar muxes through two more inverters. The
useful skew gave the layout of attempt 3 unchanged.
A wider setup margin moved the output side down. The last attempt moves
one percent of the period from the receiving to the driving side of a
track edge, which leaves the two sides about equal (specification,
section 14.1), and was kept. By the flow's timing its input side stays
5.6 ps short, and by the sign-off's it meets by 0.1 ps (R28).

Attempts 5 and 6 differ only in the clock root and come out 0.3 to 16 ps
apart on single classes, in both directions: that is the spread that the
tree and repair leave from one netlist to the next, and a change smaller
than it is not judged on one run.

4 Worst paths by class
======================

The worst path of each class before (attempt 0) and after (attempt 8) is
given in the following table, from ``make path-stages`` at SS in mode
``user`` with the flow's extracted parasitics, in ps. Clock is the launch
clock's arrival (for an input, the reference that its delay counts from),
and Rest holds the input or output delay's share, port buffers,
clock-to-Q, switch box, hold gate, the flop's data select and, at the top,
the tile's own arcs. A cell with no name of its own counts with the next
named point downstream.

=================  ======  ==========================================  =======  =====  ========  =====  =====  =====  =====  =====
Class              Run     Start and end                               Slack    Clock  Crossbar  LUT    F7/F8  Carry  Wire   Rest
=================  ======  ==========================================  =======  =====  ========  =====  =====  =====  =====  =====
Fixed path 1       #0      c2.s1.flop8 to c2.s0.flop22                     7.3  305.2     267.5  299.9   70.9    0.0   19.8  122.2
                   #8      c3.s1.flop11 to c3.s0.flop23                   35.7  289.4     274.0  278.4   67.5    0.0   13.0  126.6
Fixed path 2       #0      c1.s0.flop23 to c2.s0.flop4                    49.7  303.6     275.0    0.0    0.0  301.9   27.6  129.5
                   #8      c2.s0.flop19 to c3.s0.flop9                    50.4  294.6     275.0    0.0    0.0  298.5   15.4  120.7
One hop            #0      c2.s0.flop3 to c3.s1.flop3                     49.1  304.1     265.3    0.0  163.9    0.0   27.2  268.9
                   #8      c0.s1.flop2 to c1.s0.flop7                     59.8  293.6     294.3    0.0    0.0    0.0   34.5  383.4
Inputs             #0      e_in[19] to c0.s0.flop6                       -35.2  302.3     195.2    0.0  160.0    0.0    7.0  428.0
                   #8      e_in[65] to c2.s1.flop19                       -5.6  294.1     174.8    0.0  158.2    0.0    9.2  424.3
Memory             #0      c3.s0.table19 to c3.s0.flop15                 266.6  302.8       0.0  290.6   63.5    0.0    5.7  154.1
                   #8      c0.s0.table1 to c0.s0.flop22                  252.0  294.7       0.0  329.0   71.5    0.0    9.5  122.0
Output ports       #0      c3.s1.flop16 to carry_out                     -24.3  305.8     217.6    0.0    0.0  105.5    9.9  100.5
                   #8      c2.s1.flop5 to e_out[93]                        5.7  294.0       0.0    0.0    0.0    0.0    9.7  276.6
User inputs        #0      user_in[29] to u_iob.input_inverted[29]       176.7  523.7       0.0    0.0    0.0    0.0    1.0  561.3
                   #8      user_in[55] to u_iob.input_inverted[55]       150.8  517.4       0.0    0.0    0.0    0.0    1.3  591.8
User outputs       #0      u_iob.output_inverted[12] to user_out[12]     265.1  524.0       0.0    0.0    0.0    0.0    2.3  162.1
                   #8      u_iob.output_inverted[7] to user_out[7]       251.0  519.9       0.0    0.0    0.0    0.0    1.5  174.8
Into tiles         #0      u_tile_2/n_out[6] to u_tile_6/s_in[6]          -5.4  268.1       0.0    0.0    0.0    0.0    0.5  608.0
                   #8      u_clk_root.user_rst to u_tile_3/user_rst       74.2  523.0       0.0    0.0    0.0    0.0   13.7  283.7
Tile to tile       #0      u_tile_2/n_out[6] to u_tile_6/s_in[6]          -5.4  268.1       0.0    0.0    0.0    0.0    0.5  608.0
                   #8      u_tile_5/e_out[62] to u_tile_6/w_in[62]        76.7  266.6       0.0    0.0    0.0    0.0    0.3  543.8
=================  ======  ==========================================  =======  =====  ========  =====  =====  =====  =====  =====

At the tile, the launch clock came down by 8 to 16 ps on every class with
the new netlist's tree. The input class kept its crossbar and flop select,
and its port buffer fell from 36.5 to 25.3 ps with the two inverters behind
it gone, which with the larger input share left it 5.6 ps short by this
timing and 0.1 ps over at sign-off. The output class moved from the carry
to a track: the carry share of 60% took 43 ps of the carry-out's budget
back, and the worst output is now a switch-box path (149.6 ps of switch
box and 25.6 ps of hold gate). At the top, the tile-to-tile path gained
82 ps from the tiles' faster port paths, as their timing models give them,
and the worst path into a tile is now ``user_rst``.

5 Not checked
=============

Attempts 3 and 7 were not timed again after the query was corrected. The
experiments on the tree's options ran at the tree stage of the first
placement, and only the BUFx24 root was routed. Synthesis' own estimate was
not corrected for the fabric's routes, so its figures are not comparable
with the layout's.
