.. ==========================================================================
.. delay_table.rst: route delays of the routed tile and top, by grade
.. ==========================================================================

==================
Route delay table
==================

The constraints break the fabric's routes at the switch boxes, the
crossbar's track half, the carry selects and the hold gates (block
specification, section 8), so the flow leaves a route through any of them
untimed. Such a route is timed per bitstream by adding up the rows below,
from the launching flop's clock to the capturing register's setup or
hold. Each grade has its own tables, taken from its own routed tile and
top with their extracted parasitics, at SS and FF, in mode ``user``, with
the port drivers and loads of the tile's constraints, and with neither the
on-chip variation derate nor clock uncertainty.

1 Rows
======

1.1 Launch
----------

A launch row starts at the tile's ``user_clk`` pin, driven as the tile's
constraints drive it. It takes in the clock tree to a slice flop, the
flop's clock-to-output delay, the cluster output's wire and buffers, and
the cluster half of the first join, up to that join's output. The first
row ends at a switch-box output, where every route out of a cluster
starts. The second ends at a LUT input through the crossbar's cluster
half, and the third at a carry select output through the crossbar's
carry-in output, both within the flop's own cluster. The fourth runs
through the clock tree to a memory bit, and from it through the LUT read
and the hold gate to a combinational output. The I/O launch row starts
at the block's ``user_clk`` port and runs through an input register of
the I/O blocks to the south input pin of a tile in row 0.

1.2 Route stages
----------------

A route stage starts at the output of one break point, or at a tile input
pin, and ends at the output of the next break point of its kind, or at a
tile output pin. It takes in the wire, the select logic and any repair
buffers on the way, and the break point's own arc from the route input. A
switch-box hop ends at an outgoing wire, a crossbar input at the LUT input
that the track half feeds, and a carry stage at a slice's carry-out. The
carry operand row runs from LUT input 1 or 2 to its own slice's carry-out,
and the carry-in route rows from a route, or from a combinational output
of the same cluster, through the crossbar's carry-in output to the
carry-out of the slice that selects it. A tile output row ends at the
pin with the load of the tile's constraints (3 fF), and a channel row is
the top's wire from that pin to the neighbour's input pin. The latest
delay of a stage that ends at a break point adds the later edge of the
path and the later edge of the arc, so it can exceed that of a single
edge by a few ps.

1.3 Logic stages
----------------

A chain through the logic of several slices is cut at each hold gate. Its
stage into a combinational output starts at a LUT input, a carry select
output or a route into the crossbar's bypass or carry-in outputs, and
takes in the LUT read, F7, F8, carry sum or carry-out, the output select
and the hold gate. Its stage out of a combinational output runs through
the cluster half of a join to a switch-box output or a LUT input. The
hold gate's arc is disabled, so its delay and output slew are taken from
the delay calculation with the gate's real input slew and load.

1.4 Capture
-----------

A capture row starts where a route ends and runs through the logic in
front of the capturing register to its data pin. Its max figure is the
latest data arrival plus the setup time, less the earliest arrival of the
clock at that register from the tile's ``user_clk`` pin. Its min figure
is the earliest data arrival less the hold time and the latest clock
arrival. Both are taken over every register that the start reaches, so a
capture row is often negative. The LUT row passes the LUT read and the
F7, F8 and data-select enables that are folded in front of the flop. The
operand row passes the carry lookahead and sum of the operand's own
slice, and the carry rows the sum of the slice after a carry select or of
cluster 0's first slice. The control rows pass the crossbar's bypass, CE,
SR, carry-in and WE outputs, from a route or from a combinational output
of the same cluster, to a slice flop or a memory bit, and the memory row
the RAM64 write address. The I/O capture row counts its clock from the
block's ``user_clk`` port.

1.5 Clock
---------

Since the launch and capture rows count from the tile's clock pin, a route
within one tile needs no clock row. A route between tiles adds the
arrival of the user clock at the launching tile's pin and subtracts that
at the capturing tile's pin, from the rows of the top. The rows within
the tile are given for reference.

2 Summing a route
=================

A route from a flop of tile A to a register of tile B takes one launch
row, its route and logic stages in order, and one capture row. A route
that crosses a tile edge takes the output-pin row of the tile it leaves,
the channel row and the input-pin row of the tile it enters, in place of
one hop. With ``T`` the arrival at a tile's clock pin and ``P`` the
period, the route meets setup when the following holds, with latest
figures for A and the route, and the earliest arrival at B.

``T(A) + launch + stages + capture - T(B) <= P``

It meets hold when the same sum with earliest figures for A and the
route, and the latest arrival at B, is at least 0. Within one tile both
``T`` terms are left out. A route from an input register takes the I/O
launch row in place of ``T(A)`` and the launch row, and a route to an
output register the I/O capture row in place of the capture row and
``T(B)``. A bitstream timer adds its own margin for uncertainty and
on-chip variation. The tiles are signed off with 30 ps of setup and 8 ps
of hold uncertainty and a derate of 5%.

Each figure is the bound over every instance in the tile, so a sum bounds
every route of that shape, and the sum of one route's own instances can
only be smaller. ``make delay-check`` times the worked example's route in
flat timing of the array with that route's own break points enabled, and
fails where the table's sums do not bound it.

3 1.05 GHz part
===============

The figures of this section are of the layouts of run R31, written by
``make delay-table``. The user clock's period is 952 ps.

3.1 Launch, route and logic stages
----------------------------------

The following table gives the earliest and the latest delay of each
launch, route and logic stage in ps, over every instance (the column Ends
counts them), at each corner.

==============  ========================  ===========================  ====  ======  ======  ======  ======
Stage           From                      To                           Ends  SS min  SS max  FF min  FF max
==============  ========================  ===========================  ====  ======  ======  ======  ======
Launch          Tile ``user_clk`` pin     Switch-box output            512   442     699     231     353
Launch          Tile ``user_clk`` pin     LUT input                    192   493     794     255     399
Launch          Tile ``user_clk`` pin     Carry select output          8     580     889     301     467
Launch          Tile ``user_clk`` pin     Combinational output         16    617     1041    318     514
I/O launch      Block ``user_clk`` port   South input pin, row 0       128   613     717     317     365
Switch box      Switch-box output         Next switch-box output       448   70      460     38      241
Switch box      Track input pin           Switch-box output            512   102     253     55      135
Switch box      Switch-box output         Track output pin             320   33      84      16      43
Channel         Track output pin          Neighbour's track input pin  1776  0       1       0       1
Crossbar input  Switch-box output         LUT input                    192   149     514     75      277
Crossbar input  Track input pin           LUT input                    192   153     617     79      306
Carry operand   LUT input 1 or 2          Carry select output          8     61      195     36      100
Carry-in route  Switch-box output         Carry select output          8     170     497     97      274
Carry-in route  Track input pin           Carry select output          8     192     443     110     240
Carry-in route  Combinational output      Carry select output          8     167     566     90      302
Carry stage     Carry select output       Next carry select output     7     58      203     33      111
Carry stage     ``carry_in``              First carry select output    1     123     166     64      91
Carry stage     Last carry select output  ``carry_out``                1     22      24      13      14
Channel         ``carry_out``             ``carry_in`` above           4     0       0       0       0
Logic           LUT input                 Combinational output         32    204     719     91      351
Logic           Carry select output       Combinational output         32    113     430     50      204
Logic           ``carry_in``              Combinational output         4     223     388     108     194
Logic           Switch-box output         Combinational output         32    262     723     131     367
Logic           Track input pin           Combinational output         32    284     669     143     336
Logic           Combinational output      Switch-box output            512   48      458     26      229
Logic           Combinational output      LUT input                    192   191     608     91      312
==============  ========================  ===========================  ====  ======  ======  ======  ======

3.2 Capture stages
------------------

The following table gives each capture stage in ps. The min columns hold
the earliest data arrival less the hold time and the latest clock
arrival, and the max columns the latest data arrival plus the setup time
less the earliest clock arrival, over every capturing register.

=======================  ======================================================  ====  ======  ======  ======  ======
From                     Through                                                 Ends  SS min  SS max  FF min  FF max
=======================  ======================================================  ====  ======  ======  ======  ======
LUT input                LUT read, F7, F8 and data select to a flop              192   -180    216     -87     111
LUT input 1 or 2         Carry sum of its slice to a flop                        192   -203    31      -100    18
Carry select output      Carry sum of the next slice to a flop                   168   -259    -91     -126    -33
``carry_in``             Carry sum of the first slice to a flop                  24    -201    -72     -98     -30
Switch-box output        Bypass, CE, SR, carry-in or WE to a flop or memory bit  1216  -165    228     -90     147
Track input pin          Bypass, CE, SR, carry-in or WE to a flop or memory bit  1216  -144    148     -73     100
Combinational output     Bypass, CE, SR, carry-in or WE to a flop or memory bit  1216  -159    444     -76     247
LUT D input              RAM64 write address to a memory bit                     1024  -189    87      -105    36
South output pin, row 0  Strip to an output register, from the block's port      128   -534    -411    -279    -222
=======================  ======================================================  ====  ======  ======  ======  ======

3.3 Clock arrival
-----------------

The following table gives the earliest and the latest arrival of the
rising user clock in ps, within the tile and at each tile's clock pin.

=======================  =============================  ====  ======  ======  ======  ======
From                     To                             Ends  SS min  SS max  FF min  FF max
=======================  =============================  ====  ======  ======  ======  ======
Tile ``user_clk`` pin    Slice flops of cluster 0       48    306     320     157     165
Tile ``user_clk`` pin    Slice flops of cluster 1       48    303     318     156     165
Tile ``user_clk`` pin    Slice flops of cluster 2       48    305     322     156     166
Tile ``user_clk`` pin    Slice flops of cluster 3       48    304     319     158     166
Block ``user_clk`` port  ``u_tile_0`` ``user_clk`` pin  1     235     254     126     135
Block ``user_clk`` port  ``u_tile_1`` ``user_clk`` pin  1     234     253     126     134
Block ``user_clk`` port  ``u_tile_2`` ``user_clk`` pin  1     234     252     125     134
Block ``user_clk`` port  ``u_tile_3`` ``user_clk`` pin  1     235     253     125     134
Block ``user_clk`` port  ``u_tile_4`` ``user_clk`` pin  1     236     251     135     142
Block ``user_clk`` port  ``u_tile_5`` ``user_clk`` pin  1     239     254     137     144
Block ``user_clk`` port  ``u_tile_6`` ``user_clk`` pin  1     236     251     134     142
Block ``user_clk`` port  ``u_tile_7`` ``user_clk`` pin  1     235     250     134     141
=======================  =============================  ====  ======  ======  ======  ======

The latest arrival at a tile pin less the earliest at another is at most
20 ps at SS and 19 ps at FF.

3.4 Worked example
------------------

A flop of ``u_tile_0`` drives an east wire of its own cluster through
the cluster half of a switch box, which leaves the tile by ``e_out``.
In ``u_tile_1`` the wire enters by ``w_in`` and passes a second switch
box, whose output a crossbar reads into a LUT that feeds a flop. The
following table sums the route by the rule of section 2, in ps, with
the capturing tile's clock subtracted.

==============================  ========  =======  ========  =======
Stage                           SS setup  SS hold  FF setup  FF hold
==============================  ========  =======  ========  =======
Clock arrival at ``u_tile_0``   254       235      135       126
Launch in ``u_tile_0``          699       442      353       231
East output of ``u_tile_0``     84        33       43        16
Channel wire                    1         0        1         0
Switch box of ``u_tile_1``      253       102      135       55
Crossbar input of ``u_tile_1``  514       149      277       75
Capture in ``u_tile_1``         216       -180     111       -87
Clock arrival at ``u_tile_1``   -234      -253     -126      -134
Sum                             1787      529      929       281
==============================  ========  =======  ========  =======

The setup sum at SS exceeds the 952 ps period by 835 ps, so the table
does not pass a route of this shape at this grade.
The least hold sum is 281 ps. Both are before the bitstream timer's margin.

4 1.15 GHz grade
================

The figures of this section are of the layouts of run R32, written by
``make delay-table GRADE=1150mhz``. The user clock's period is 869 ps.

4.1 Launch, route and logic stages
----------------------------------

The following table gives the earliest and the latest delay of each
launch, route and logic stage in ps, over every instance (the column Ends
counts them), at each corner.

==============  ========================  ===========================  ====  ======  ======  ======  ======
Stage           From                      To                           Ends  SS min  SS max  FF min  FF max
==============  ========================  ===========================  ====  ======  ======  ======  ======
Launch          Tile ``user_clk`` pin     Switch-box output            512   406     624     213     323
Launch          Tile ``user_clk`` pin     LUT input                    192   439     756     231     379
Launch          Tile ``user_clk`` pin     Carry select output          8     574     885     301     457
Launch          Tile ``user_clk`` pin     Combinational output         16    548     1034    283     524
I/O launch      Block ``user_clk`` port   South input pin, row 0       128   567     650     294     332
Switch box      Switch-box output         Next switch-box output       448   66      489     34      257
Switch box      Track input pin           Switch-box output            512   91      262     51      143
Switch box      Switch-box output         Track output pin             320   19      60      12      35
Channel         Track output pin          Neighbour's track input pin  1792  0       1       0       1
Crossbar input  Switch-box output         LUT input                    192   147     552     75      286
Crossbar input  Track input pin           LUT input                    192   173     661     90      325
Carry operand   LUT input 1 or 2          Carry select output          8     61      164     36      86
Carry-in route  Switch-box output         Carry select output          8     177     464     101     260
Carry-in route  Track input pin           Carry select output          8     209     385     122     215
Carry-in route  Combinational output      Carry select output          8     180     601     99      325
Carry stage     Carry select output       Next carry select output     7     75      195     43      106
Carry stage     ``carry_in``              First carry select output    1     141     202     77      110
Carry stage     Last carry select output  ``carry_out``                1     19      21      12      13
Channel         ``carry_out``             ``carry_in`` above           4     0       0       0       0
Logic           LUT input                 Combinational output         32    179     715     84      346
Logic           Carry select output       Combinational output         32    98      426     45      206
Logic           ``carry_in``              Combinational output         4     234     394     115     201
Logic           Switch-box output         Combinational output         32    241     733     124     375
Logic           Track input pin           Combinational output         32    255     650     132     335
Logic           Combinational output      Switch-box output            512   53      440     29      237
Logic           Combinational output      LUT input                    192   130     601     65      319
==============  ========================  ===========================  ====  ======  ======  ======  ======

4.2 Capture stages
------------------

The following table gives each capture stage in ps. The min columns hold
the earliest data arrival less the hold time and the latest clock
arrival, and the max columns the latest data arrival plus the setup time
less the earliest clock arrival, over every capturing register.

=======================  ======================================================  ====  ======  ======  ======  ======
From                     Through                                                 Ends  SS min  SS max  FF min  FF max
=======================  ======================================================  ====  ======  ======  ======  ======
LUT input                LUT read, F7, F8 and data select to a flop              192   -156    210     -75     117
LUT input 1 or 2         Carry sum of its slice to a flop                        192   -165    78      -79     46
Carry select output      Carry sum of the next slice to a flop                   168   -224    -24     -109    -4
``carry_in``             Carry sum of the first slice to a flop                  24    -180    -50     -84     -16
Switch-box output        Bypass, CE, SR, carry-in or WE to a flop or memory bit  1216  -146    237     -58     149
Track input pin          Bypass, CE, SR, carry-in or WE to a flop or memory bit  1216  -126    161     -64     103
Combinational output     Bypass, CE, SR, carry-in or WE to a flop or memory bit  1216  -109    473     -49     274
LUT D input              RAM64 write address to a memory bit                     1024  -158    96      -85     42
South output pin, row 0  Strip to an output register, from the block's port      128   -491    -388    -258    -206
=======================  ======================================================  ====  ======  ======  ======  ======

4.3 Clock arrival
-----------------

The following table gives the earliest and the latest arrival of the
rising user clock in ps, within the tile and at each tile's clock pin.

=======================  =============================  ====  ======  ======  ======  ======
From                     To                             Ends  SS min  SS max  FF min  FF max
=======================  =============================  ====  ======  ======  ======  ======
Tile ``user_clk`` pin    Slice flops of cluster 0       48    264     280     136     144
Tile ``user_clk`` pin    Slice flops of cluster 1       48    265     279     137     144
Tile ``user_clk`` pin    Slice flops of cluster 2       48    264     281     139     147
Tile ``user_clk`` pin    Slice flops of cluster 3       48    255     276     131     140
Block ``user_clk`` port  ``u_tile_0`` ``user_clk`` pin  1     233     252     125     134
Block ``user_clk`` port  ``u_tile_1`` ``user_clk`` pin  1     236     255     127     136
Block ``user_clk`` port  ``u_tile_2`` ``user_clk`` pin  1     235     253     125     133
Block ``user_clk`` port  ``u_tile_3`` ``user_clk`` pin  1     232     250     123     132
Block ``user_clk`` port  ``u_tile_4`` ``user_clk`` pin  1     235     251     134     142
Block ``user_clk`` port  ``u_tile_5`` ``user_clk`` pin  1     239     254     136     144
Block ``user_clk`` port  ``u_tile_6`` ``user_clk`` pin  1     235     250     133     141
Block ``user_clk`` port  ``u_tile_7`` ``user_clk`` pin  1     233     248     132     140
=======================  =============================  ====  ======  ======  ======  ======

The latest arrival at a tile pin less the earliest at another is at most
23 ps at SS and 21 ps at FF.

4.4 Worked example
------------------

A flop of ``u_tile_0`` drives an east wire of its own cluster through
the cluster half of a switch box, which leaves the tile by ``e_out``.
In ``u_tile_1`` the wire enters by ``w_in`` and passes a second switch
box, whose output a crossbar reads into a LUT that feeds a flop. The
following table sums the route by the rule of section 2, in ps, with
the capturing tile's clock subtracted.

==============================  ========  =======  ========  =======
Stage                           SS setup  SS hold  FF setup  FF hold
==============================  ========  =======  ========  =======
Clock arrival at ``u_tile_0``   252       233      134       125
Launch in ``u_tile_0``          624       406      323       213
East output of ``u_tile_0``     60        19       35        12
Channel wire                    1         0        1         0
Switch box of ``u_tile_1``      262       91       143       51
Crossbar input of ``u_tile_1``  552       147      286       75
Capture in ``u_tile_1``         210       -156     117       -75
Clock arrival at ``u_tile_1``   -236      -255     -127      -136
Sum                             1724      486      912       265
==============================  ========  =======  ========  =======

The setup sum at SS exceeds the 869 ps period by 855 ps, so the table
does not pass a route of this shape at this grade.
The least hold sum is 265 ps. Both are before the bitstream timer's margin.
