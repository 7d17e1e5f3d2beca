.. ==========================================================================
.. specification.rst: Busanport-EFPGA block specification
.. ==========================================================================

===================================
Busanport-EFPGA block specification
===================================

1 Design
========

Busanport-EFPGA is an embedded FPGA array for a networking SoC. It contains
eight identical logic-cluster tiles in two rows of four and a configuration
top in a strip along the array's south edge. It is implemented in ASAP7 with
a 1.05 GHz user clock. The tile is a hardened block placed eight times in one
orientation (R0). The top contains the configuration controller, the register
port, the tile clock roots and the I/O blocks.

The design has two sign-off levels, listed in the following table.

=========  ===============  ===========================  ==========================
Level      Module           Sign-off configuration       Planned cells
=========  ===============  ===========================  ==========================
Tile       ``efpga_tile``   ``signoff/efpga_tile.toml``  35,000 at six clusters
Top        ``efpga_top``    ``signoff/efpga_top.toml``   From its first synthesis
=========  ===============  ===========================  ==========================

The top instantiates the tiles as ``u_tile_0`` to ``u_tile_7``, numbered row
by row from the south-west corner. Row 0 holds tiles 0 to 3 from west to east,
and row 1 holds tiles 4 to 7.

2 Parameters
============

The array is sized by one parameter. The other sizes are fixed.

================  =======================  ====================================================
Parameter         Value                    Note
================  =======================  ====================================================
``N_CLUSTERS``    4                        Clusters per tile, set from the first synthesis (section 2.1)
``TRACKS``        32                       Wires per direction on each side of a cluster
``CLUSTER_BITS``  1,395                    Configuration bits per cluster (section 3.7)
``CFG_BITS``      ``N_CLUSTERS * 1395``    Configuration bits per tile
``CHAIN_DEPTH``   ``ceil(CFG_BITS / 32)``  Frames per tile, 175 at four clusters
``SCAN_CHAINS``   8                        Scan chains per tile and at the top
================  =======================  ====================================================

2.1 Cluster count
-----------------

The plan allows 4 to 7 clusters per tile, and names 6. The first
synthesis of the tile at six clusters gave 67,825 cells (8,480 registers),
about 11,300 a cluster, against the plan's 35,000 a tile. The cost lies in
the 71 full 64-input crossbar muxes of each cluster, about 62 cells each,
since ASAP7 has no mux cells, and in the decoders of the crossbar's and the
switch box's selects, which need every select bit in both polarities. Eight
tiles must come nearest 310,000 cells less the top's own count, which gives
``N_CLUSTERS`` = 4.

Release 1.2 stores the configuration bits of odd frames and the user port
registers inverted (sections 4 and 5.5), which removes the inverter that
each kit flop's QN otherwise needed for the chain shift. The cells by class
are given in the following table, placed and routed, taps and fill
excluded (runs R23 and R24).

=====================  ===========  ===========  ===========  ===========
Class                  Tile, 1.1    Tile, 1.2    Array, 1.1   Array, 1.2
=====================  ===========  ===========  ===========  ===========
Flops                  5,792        5,792        47,164       47,164
Inverters              7,300        6,724        59,251       54,393
Buffers                2,597        2,414        23,714       22,520
Clock cells            320          238          2,690        2,030
Logic                  28,516       27,665       230,236      223,429
Total                  44,525       42,833       363,055      349,536
=====================  ===========  ===========  ===========  ===========

The crossbar's and switch box's 3,240 select flops a tile still drive an
inverter each, for the decoders. At four clusters the array has 349,536
cells, 13% above 310,000. Three clusters would give about 264,000, so four
remains the nearest, and no unit is shrunk to meet the figure.

3 Tile
======

3.1 Cluster column
------------------

The clusters of a tile are stacked in one column, with cluster 0 at the
south. Each cluster has 32 incoming and 32 outgoing wires on each of its four
sides. The north wires of cluster ``c`` connect to the south wires of cluster
``c+1``. The tile's south wires are those of cluster 0 and its north wires
those of cluster ``N_CLUSTERS-1``. The west and east wires of cluster ``c``
are bits ``32c`` to ``32c+31`` of ``w_in``, ``w_out``, ``e_in`` and
``e_out``.

Sides are numbered as follows: 0 south, 1 east, 2 north, 3 west.

3.2 Cluster
-----------

Each cluster contains two slices, an input crossbar, a switch box and its
configuration bits. Slice 0 is the memory slice.

The cluster has 24 outputs, which feed the crossbar and the switch box. They
are numbered as follows.

==========  ==========================================================
Output      Source
==========  ==========================================================
0 to 7      Flops 0 to 7 of slice 0
8 to 15     Flops 0 to 7 of slice 1
16 to 19    Combinational outputs 0 to 3 of slice 0, after the hold gates
20 to 23    Combinational outputs 0 to 3 of slice 1, after the hold gates
==========  ==========================================================

3.3 Crossbar
------------

The crossbar has 64 sources and 71 outputs. Each output selects one source
by a 6-bit value ``sel``. Sources 0 to 39 are track inputs and sources 40 to
63 are cluster outputs 0 to 23.

Track input ``t`` is the incoming wire with index ``3*(t mod 10) + side`` on
side ``floor(t / 10)``. The ten south inputs therefore read wires 0, 3, 6 to
27, the east inputs wires 1, 4 to 28, the north inputs wires 2, 5 to 29 and
the west inputs wires 3, 6 to 30.

The outputs are numbered as follows.

===========  ===================================================
Output       Destination
===========  ===================================================
0 to 23      Slice 0, LUT ``k`` input ``m`` at ``6k + m - 1``
24 to 31     Slice 0, bypass inputs 0 to 7
32, 33, 34   Slice 0, CE, SR, carry-in
35 to 69     Slice 1, in the same order as outputs 0 to 34
70           Memory slice write enable (WE)
===========  ===================================================

LUT inputs are numbered 1 to 6. The LUT-input outputs (0 to 23 and 35 to 58)
are built as a track half and a feedback half joined by an OR cell, so that
the arcs from track inputs can be disabled in timing (section 8).

3.4 Switch box
--------------

Each of the 128 outgoing wires, on side ``d`` with index ``i``, selects one
source by a 3-bit value ``v``.

=====  =====================================================
``v``  Source
=====  =====================================================
0      Incoming wire ``i`` on side ``(d+1) mod 4``
1      Incoming wire ``i`` on side ``(d+2) mod 4``
2      Incoming wire ``i`` on side ``(d+3) mod 4``
3      Cluster output ``i mod 24``
4      Cluster output ``(i + 8) mod 24``
5      Cluster output ``(i + 16) mod 24``
6, 7   Constant 0
=====  =====================================================

The incoming-wire half and the cluster-output half are joined by an OR cell,
so that the arcs from incoming wires can be disabled in timing.

3.5 Slice
---------

A slice contains four 6-input LUTs (A to D, numbered 0 to 3), two F7 muxes,
one F8 mux, a 4-bit carry chain and eight flops.

LUT ``k`` outputs bit ``i`` of its 64-bit truth table, where
``i = sum(in_m << (m-1))`` over its inputs ``m`` = 1 to 6.

The wide-function muxes are selected by bypass inputs:

* ``F7AB = bypass[1] ? LUT_B : LUT_A``
* ``F7CD = bypass[5] ? LUT_D : LUT_C``
* ``F8 = bypass[3] ? F7CD : F7AB``

The wide result of position ``k`` is ``F7AB``, ``F8``, ``F7CD`` and ``F8``
for ``k`` = 0 to 3.

Carry bit ``k`` takes its operands ``a_k`` and ``b_k`` from the crossbar
outputs that feed inputs 1 and 2 of LUT ``k``. Propagate is
``p_k = a_k ^ b_k`` and generate is ``g_k = a_k & b_k``. The slice computes
its four sums and its carry-out for a carry-in of 0 and of 1 by lookahead,
and selects both by its carry-in (carry select). The carry-out is
``cout0 | (cin & cout1)``, built as one AO21 cell whose ``cin`` arc is
disabled in timing. The sum bit is ``sum_k = p_k ^ c_k``.

The slice's carry-in is the crossbar's carry-in output when the slice's
``cin_select`` bit is 1, and otherwise the chain input. The chain input of
slice 1 is the carry-out of slice 0. The chain input of slice 0 is the
carry-out of slice 1 in the cluster below, or the tile's ``carry_in`` for
cluster 0. The tile's ``carry_out`` is the carry-out of slice 1 of the top
cluster.

Combinational output ``k`` is selected by the 2-bit ``out_select_k``: 0 LUT
``k``, 1 the wide result of position ``k``, 2 ``sum_k``, 3 the slice's
carry-out. It then passes a hold gate (section 3.8).

Flop ``j`` (0 to 7) sits at position ``k = floor(j / 2)``. Its data is
selected by the 2-bit ``data_select_j``: 0 LUT ``k``, 1 the wide result of
position ``k``, 2 ``sum_k``, 3 ``bypass[j]``. All eight flops share the
slice's CE and SR inputs. On each edge of the cluster's user clock a flop
loads its 1-bit ``init_j`` when the tile's ``user_rst`` is high, or when
``sr_used`` is 1 and SR is high. Otherwise it loads its data when
``ce_used`` is 0 or CE is high, and keeps its value otherwise.

3.6 Memory slice
----------------

Slice 0 of each cluster can run its LUTs as memory, by the cluster's 2-bit
``memory_mode``: 0 LUT, 1 RAM64, 2 SRL32, 3 LUT.

In RAM64 mode each LUT is a 64x1 RAM. The write address is the six inputs of
LUT D, the write data of LUT ``k`` is ``bypass[2k]``, and the write enable is
the crossbar's WE output. Writes happen on the rising user clock edge. Reads
are asynchronous through the LUT's own inputs, so a write is readable in the
next cycle.

In SRL32 mode each LUT's bits 0 to 31 form a shift register. On an enabled
edge, bit 0 loads ``bypass[2k]`` and bit ``n`` loads bit ``n-1``. Bits 32 to
63 keep their values. The read index ``i`` takes input 6 as 0.

A memory write or shift happens on an edge only when all of the following
hold: the mode is RAM64 or SRL32, WE is high, ``fabric_live`` is high, the
tile's ``user_rst`` is low, ``test_mode`` is low and the cluster is enabled.
The memory slice's bits are then clocked by the OR of the tile's
configuration clock and a gated copy of the cluster's user clock. Only one of
the two runs in any mode. The bits take the chain's data while the tile's
``user_rst`` is high, which covers every configuration shift, and the
write or shift data otherwise.

3.7 Configuration bits
----------------------

Every LUT, routing and mode bit is a flop, stored as section 4 gives. A
cluster's 1,395 bits are laid out as follows, with offsets within the
cluster.

=============  =====  ======================================================
Offset         Bits   Field
=============  =====  ======================================================
0              291    Slice 0
291            291    Slice 1
582            426    Crossbar, 6 bits for each output 0 to 70, output 0 first
1008           384    Switch box, 3 bits for each outgoing wire
1392           1      Cluster enable
1393           2      ``memory_mode``
=============  =====  ======================================================

The switch box's wire on side ``d`` with index ``i`` takes bits
``1008 + 3*(32d + i)`` upwards. A slice's 291 bits are laid out as follows.

=============  =====  ==============================================================
Offset         Bits   Field
=============  =====  ==============================================================
0              256    Truth tables of LUT A to D, 64 bits each, bit ``i`` at ``64k + i``
256            24     Flop ``j``: ``data_select_j`` at ``256 + 3j``, ``init_j`` at ``258 + 3j``
280            8      ``out_select_k`` at ``280 + 2k``
288            1      ``ce_used``
289            1      ``sr_used``
290            1      ``cin_select``
=============  =====  ==============================================================

Multi-bit fields are stored least significant bit first. Cluster ``c``
starts at tile bit ``1395c``. Bits ``CFG_BITS`` to ``32*CHAIN_DEPTH - 1``
are padding flops that make every chain the same depth.

3.8 Hold gates
--------------

Each combinational output of a slice passes an AND gate with
``fabric_live`` before it reaches the switch box or the crossbar. The tile's
``carry_out`` and the paths from the LUTs to the slice's own flops do not
pass one. The gates are kit cells behind a wrapper, so their names are
stable.

Every outgoing west and east wire of the tile passes a second AND gate with
``fabric_live`` (edge gates). A tile is one column of clusters, and a switch
box never returns a wire to the side it came from, so every ring of switch
boxes crosses a tile's west or east edge. While the fabric is held, no ring
that a partial configuration forms can carry a pulse. A bitstream for user
mode must contain no ring.

3.9 Clocks in the tile
----------------------

The tile's ``user_clk`` is already gated at the top. A clock gate per cluster
stops it when the cluster's enable bit is 0. The cluster gate passes the
clock while ``test_mode`` is high. All configuration flops but the memory
slice's LUT bits are clocked by the tile's ``cfg_clk``, which the top gates
for each shift.

4 Configuration frames
======================

The tile's bits form 32 shift chains of ``CHAIN_DEPTH`` flops. Tile bit
``b`` belongs to chain ``b mod 32``. A frame is one 32-bit word for each
tile, and frame ``f`` (0 to ``CHAIN_DEPTH-1``) carries tile bits ``32f`` to
``32f + 31``, bit ``c`` of the word holding tile bit ``32f + c``.

Frames are loaded in order, frame 0 first. On each shift, bit ``c`` of
``cfg_frame_in`` enters chain ``c``, and the frame at the chains' far end
leaves on ``cfg_frame_out``. After ``CHAIN_DEPTH`` shifts the first frame
loaded stands at the far end, so frames leave in the order in which they
were loaded.

The kit's flops have only an inverted output, so the chains hold the bits
of odd frames inverted. The flop at tile bit ``b`` stores the
complement of its bit when ``floor(b / 32)`` is odd, and the bit itself
when it is even; the padding flops follow the same rule. A shift moves each
bit by one frame, so every bit changes its stored form on each shift, and
the inverted output of one flop drives the data input of the next with no
inverter between them. The tile's frame ports carry true values. Frame 0
is even, so ``cfg_frame_out`` leaves as it is. The last frame,
``CHAIN_DEPTH - 1``, is even at four clusters (frame 174), so
``cfg_frame_in`` enters as it is. At five to seven clusters it is odd,
and the tile inverts ``cfg_frame_in`` as it enters.

The logic of the tile reads the true value of every bit. A user write or
shift of a memory slice's LUT bits stores the true value in the form of
the bit's position. The stored form is not visible at any functional
port: the frame format, the bitstreams and readback are those of a chain
that stores every bit as it is. A scan unload shows the bits of odd frames
inverted, and a chain of zeros, which no bitstream loads, reads as ones in
odd frames.

5 Top
=====

5.1 Register port
-----------------

A transfer completes on the rising edge of ``cfg_clk`` at which ``reg_req``
and ``reg_ack`` are both high. ``reg_we`` selects a write. A read's
``reg_rdata`` is valid in the cycle in which the transfer completes, and is
0 in every other cycle. ``reg_ack`` is a register ANDed with the level of
``cfg_rst_n``, so it is low in every cycle in which the reset is held, and
high from the first edge at which the reset is sampled released. One transfer can complete in every cycle.

The registers are listed in the following table, by word address.

=========  ===================  ======  =======================================================
Address    Name                 Access  Content
=========  ===================  ======  =======================================================
0x0000     ``ID``               R       0x45465041
0x0001     ``PARAMS``           R       [7:0] tiles (8), [15:8] ``N_CLUSTERS``, [31:16] ``CHAIN_DEPTH``
0x0002     ``CONTROL``          RW      [0] ``USER`` request, [15:8] ``TILE_ENABLE``; other bits read 0
0x0003     ``STATUS``           R/W1C   [0] ``USER_ACTIVE``, [1] ``MODE_BUSY``, [2] ``READBACK_ACTIVE``,
                                        [3] ``ERROR`` (write 1 to clear), [31:16] ``FRAME_COUNT``
0x0010     ``FRAME_DATA``       W       Next configuration word
0x0011     ``READBACK_START``   W       Any write starts a readback
0x0012     ``READBACK_DATA``    R       Next readback word
=========  ===================  ======  =======================================================

A read of any other address returns 0. A write to any other address, or to a
read-only register, completes and changes nothing. ``CONTROL`` resets to 0.

5.2 Configuration loading
-------------------------

The controller is in configuration mode when ``CONTROL.USER`` is 0 and the
synchronized user-mode acknowledge is 0. Only then can a shift happen.

Each ``FRAME_DATA`` write in configuration mode stores its word in the
staging frame, for tile 0 first and tile 7 last, by a word index that counts
0 to 7. On the edge after the eighth word, every tile shifts once, in
parallel, taking its staging word. The frame that leaves each tile is
captured in that tile's readback buffer. The next frame's first word can be
written on that same edge, so a bitstream loads at one word per
configuration cycle with no stall. ``STATUS.FRAME_COUNT`` counts load shifts
since the configuration reset, modulo 65,536.

A ``FRAME_DATA`` write outside configuration mode changes nothing and sets
``STATUS.ERROR``.

5.3 Readback
------------

A ``READBACK_START`` write in configuration mode clears both word indexes,
sets ``STATUS.READBACK_ACTIVE`` and makes one recirculating shift on the
next edge. In a recirculating shift each tile's ``cfg_frame_out`` returns to
its ``cfg_frame_in``, and its readback buffer captures the frame that
leaves.

Each ``READBACK_DATA`` read returns the readback buffer word of the tile
given by the readback word index, and advances the index. While a readback
is active, the eighth read of a frame makes a recirculating shift on the
next edge, unless it ends frame ``CHAIN_DEPTH-1``. That read ends the
readback instead. Reading ``CHAIN_DEPTH`` frames therefore returns frames 0
to ``CHAIN_DEPTH-1`` and leaves every chain as it was.

A read returns the buffer as it stands after every shift that earlier
transfers requested. In the cycle before a pending shift, the read
therefore returns the tile's ``cfg_frame_out``, which that shift will
capture.

A ``READBACK_DATA`` read with no readback active returns the buffer of the
word index's tile, advances the index, and shifts nothing. The edge that
takes a frame's eighth word also clears the readback word index, so a read
in the next cycle returns the word that the load shift takes out of tile 0
and leaves the index at 1. Eight reads after a load shift therefore return
the frame that left each tile. A ``FRAME_DATA`` write ends an active
readback. A ``READBACK_START`` outside configuration mode changes nothing
and sets ``STATUS.ERROR``.

The controller counts the recirculating shifts made since the last load
shift, modulo ``CHAIN_DEPTH``, in an 8-bit register that the configuration
reset does not clear. A count ``k`` other than 0 means that a readback was
left before its end, by a configuration reset, by ``CONTROL.USER`` = 1 or
by another ``READBACK_START``, and that every chain stands ``k`` frames on
from where the load left it. The controller then returns the chains with
recirculating shifts, one per cycle, before they are used again:

* A ``READBACK_START`` with the count at ``k``, after any pending shift,
  keeps ``STATUS.MODE_BUSY`` high for ``CHAIN_DEPTH - k`` cycles, then makes
  its own shift, so the reads that follow return frame 0 onwards. While
  ``MODE_BUSY`` is high the word index stays at tile 0, a read returns
  tile 0's ``cfg_frame_out`` and advances nothing, and ``FRAME_DATA`` and
  ``READBACK_START`` are refused and set ``STATUS.ERROR``.
* A ``CONTROL`` write with ``USER`` = 1 ends any active readback. The
  request to the user domain rises ``CHAIN_DEPTH - k`` cycles later, once the
  chains stand as loaded (section 5.4).

With the count at 0 neither adds a cycle. A load shift clears the count,
because the load replaces the frames. The count has no reset value, so
after power-up it is undefined, like the configuration, until the first
load shift.

5.4 Modes and the mode change
-----------------------------

``CONTROL.USER`` is the user-mode request level. It crosses to the user
domain as a register that follows ``CONTROL.USER``, except that it rises
only once the chains stand as loaded (section 5.3), through a two-flop
synchronizer. The user-domain mode register holds
the array live flag and the eight tile enables:

* While the synchronized request is 0, the live flag and every tile enable
  are cleared on every user clock edge.
* On the edge at which the synchronized request is first seen at 1, the live
  flag is set and the tile enables load ``CONTROL.TILE_ENABLE``. A change of
  ``TILE_ENABLE`` in user mode takes effect at the next entry.

All eight tile user-clock gates and the live flag therefore change on one
edge. The live flag returns to the configuration domain through a two-flop
synchronizer as the user-mode acknowledge, read as ``STATUS.USER_ACTIVE``.
``STATUS.MODE_BUSY`` is high while ``CONTROL.USER`` and the acknowledge
differ, and while a ``READBACK_START`` waits for the chains (section 5.3).
The controller opens no configuration clock gate while the acknowledge is 1,
so a shift never overlaps a running tile user clock.

The user domain registers ``user_rst_n`` once (the released flag). The
tile's ``user_rst`` is one user-domain register for all tiles. It is high
while the live flag is low (from the edge at which the flag falls), from the
first edge at which ``user_rst_n`` is sampled low until one edge after it is
sampled high again, and for the first two gated edges after the live flag
rises. With edge T the one at which the live flag rises, the tiles' flops
load their initial values on edges T+1 and T+2 and run from T+3.

``fabric_live`` is the AND of the live flag, the released flag, the OR of
the two reset levels and the inverse of ``test_mode``. Apart from the reset
levels it is built from registers, so no port reaches the hold gates or the
memory write gates on a timed path within a cycle. It is low from the first
user clock edge while the user reset is held, low while both resets are
held, and low while ``test_mode`` is high. It rises only while ``user_rst``
is high, which an assertion checks, so the slice flops load their initial
values on the edge at which it is first seen high.

5.5 I/O blocks
--------------

``user_in[32t+31:32t]`` is registered and drives the 32 incoming south wires
of tile ``t`` (0 to 3). The 32 outgoing south wires of tile ``t`` are
registered and drive ``user_out[32t+31:32t]``. An input register loads 0 on
an edge at which ``user_rst_n`` is sampled low. An output register loads 0
whenever the tile's ``user_rst`` will be high after the edge, so
``user_out`` is 0 until the fabric has left its start-up reset.

Both registers store the complement of their value, because the kit's flops
have only an inverted output. The flop's output then drives the tile or the
port buffer with no inverter, and the complement at its input comes from a
NAND of the data with ``user_rst_n`` (input) or with the inverse of the
clear (output). A scan unload of the top's user-clock chains shows both
registers' stored complement.

Outgoing east wire ``i`` of tile ``t`` drives incoming west wire ``i`` of
tile ``t+1`` in the same row, and outgoing west wire ``i`` of tile ``t+1``
drives incoming east wire ``i`` of tile ``t``. Outgoing north wire ``i`` of
tile ``t`` in row 0 drives incoming south wire ``i`` of tile ``t+4``, and
outgoing south wire ``i`` of tile ``t+4`` drives incoming north wire ``i``
of tile ``t``. The ``carry_out`` of tile ``t`` in row 0 drives the
``carry_in`` of tile ``t+4``.

The array's other outer edges are tied off. Incoming west wires of tiles 0
and 4, incoming east wires of tiles 3 and 7, incoming north wires of tiles 4
to 7 and the carry-in of tiles 0 to 3 are driven low. The outgoing wires on
those edges and the carry-out of tiles 4 to 7 are left open.

5.6 Clock roots
---------------

Each tile has a user-clock gate, enabled by its tile enable, and a
configuration-clock gate, enabled for each shift. Both pass the clock while
``test_mode`` is high.

6 Resets
========

Both resets are synchronous to their own clocks and active low.

===============  ===================================  ==========================================================
Reset            Minimum length                       Effect alone
===============  ===================================  ==========================================================
``cfg_rst_n``    8 ``cfg_clk`` cycles, and 4          Clears ``CONTROL``, ``STATUS.ERROR``, ``FRAME_COUNT``,
                 ``user_clk`` cycles plus 3           both word indexes, the readback state, the staging
                 ``cfg_clk`` cycles, with             frame and the readback buffers. A shift pending at the
                 ``user_clk`` running                 edge that first samples the reset low does not happen,
                                                      so its frame is lost. ``reg_ack`` is low. In user mode
                                                      the request falls, so user mode ends through the
                                                      ordinary handshake. Configuration bits and the count
                                                      of recirculating shifts are kept, so the chains of a
                                                      readback that the reset ends are returned before the
                                                      next readback or user mode (section 5.3)
``user_rst_n``   2 ``user_clk`` cycles                With the port first sampled low at edge k, the I/O
                                                      registers load 0 from edge k, and the fabric is held
                                                      and every slice flop loads its initial value from
                                                      edge k+1, with no memory write. With the port first
                                                      sampled high again at edge m, the flops run from edge
                                                      m+2. The mode and the configuration bits are kept
===============  ===================================  ==========================================================

After the request falls, the live flag falls within four ``user_clk``
cycles (the request's synchronizer, which may resolve one edge late, and
the mode register), and the acknowledge within three ``cfg_clk`` cycles
after it. The configuration reset's length covers both, so the controller
leaves reset in configuration mode at any ``user_clk`` frequency. At
power-up both resets are held together for that length.

The live flag and the registered copy of ``user_rst_n`` have no reset value.
``fabric_live`` is therefore also gated by the OR of the two reset levels.
Both resets must be low from the moment the supply is up. The fabric is then
held before any clock edge, and no ring that the power-up configuration bits
close can run.

The OR is high whenever ``user_rst_n`` is high, so it changes nothing in any
case but one. When ``user_rst_n`` falls while ``cfg_rst_n`` is low, the
fabric can be held for part of the cycle before edge k, and edge k captures
undefined values. The slice flops still load their initial values from edge
k+1 and the I/O registers load 0 from edge k. A memory slice that writes or
shifts at edge k (RAM or SRL32 in any of its LUTs) is left with undefined
contents, which readback shows. The paths from the reset ports through the
OR gate are not timed to edge k (section 8).

7 Clocks and modes
==================

The clocks are listed in the following table.

============  ========  =================================================================
Clock         Period    Domain
============  ========  =================================================================
``user_clk``  0.952 ns  Slice flops, memory bits in user mode, I/O registers, mode register
``cfg_clk``   4.0 ns    Register port, controller, configuration chains
============  ========  =================================================================

The two clocks are asynchronous. The sign-off modes are ``user``,
``config`` and ``shift``, in that order, at both levels. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.

Each mode of the tile is constrained as the top drives the tile's ports.
In ``user`` the top stops ``cfg_clk`` at every tile root, so only
``user_clk`` runs and the configuration bits are static. In ``config`` the
user clock is stopped and ``fabric_live`` is 0. The tile is laid out in a
fourth mode of its constraints, ``implementation``, which is ``user`` with
``cfg_clk`` running, so that one session of the layout times every
register. Sign-off does not use that mode.

8 Timing
========

The timed paths are set by the following path classes, each within one user
cycle.

=================  ==================================================================================
Class              Path
=================  ==================================================================================
Fixed path 1       Slice flop, crossbar feedback, one LUT, F7, F8, flop of the same cluster
Fixed path 2       8-bit add from slice flops through the crossbar and carry gates, across two slices
                   and one cluster boundary, also across a tile boundary
One hop            Slice flop, switch box, one track, neighbour's crossbar, bypass, CE or SR, flop
Inputs             Input register, a south wire that cluster 0 reads, bypass, CE or SR, flop
Memory             RAM write, asynchronous read in the next cycle, slice flop
Ports              User ports at 45% of the period, register port at 40% of 4 ns
=================  ==================================================================================

The constraints disable timing at exactly these points:

1. the switch box's arcs from incoming wires (every switch-box loop is broken
   and a timed route is one hop);
2. both arcs of every hold gate (every loop through logic is broken), and
   the ``fabric_live`` arc of every edge gate, which rises while the slice
   flops are held in reset;
3. each slice's carry-in to carry-out arc (a timed carry spans two slices);
4. the crossbar's arcs from track inputs into the LUT-input muxes, which
   also feed the carry operands.

An incoming wire that no crossbar reads reaches only switch-box joins, and
so ends at break point 1. Its stretch from the tile pin to the join is
bounded by ``set_max_delay`` to one period, counted from the neighbour's
clock as a read wire's path to its flop is, so that every tile input has a
timed path.

At the top, the paths from ``user_rst_n`` through the OR gate of the reset
levels in the clock root (section 6) are timed to the second edge after
their launch, with their hold checks at the launching edge. A fall then
holds every gate by the edge after edge k, and a rise opens them while
``user_rst`` still holds the flops, which the clock root asserts in every
simulation run. The paths from ``cfg_rst_n``, which moves the level only
while ``user_rst_n`` is low, are bounded by ``set_max_delay`` to one
configuration cycle.

Longer routes and carry chains, and chains through the logic of several
slices, are timed per bitstream from the route delay table that is handed
over. A route is summed from its launch, route, logic and capture stages
and the clock arrival at the tiles it joins, as section 2 of that table
gives, with the figures of its section 3 for the 1.05 GHz part and of its
section 4 for the 1.15 GHz grade. Configuration bits are static in user
mode. The memory slice's bits are timed on ``user_clk``.

The handed-over data cannot time the following, which are known misses.

1. A route whose sum of bounds exceeds the period. Each row bounds every
   instance of its stage, and the figures of single instances are not
   handed over, so such a route is refused even where its own instances
   would meet.
   A route of two hops from a flop into a LUT of the neighbouring tile is
   one, at SS in both grades (Route delay table, sections 3.4 and 4.4).
2. The share of any route that comes from the top's own drivers and
   loads at the tile pins. The rows take each tile pin as the tile's
   constraints drive and load it (BUFx2 on a data pin, BUFx4 on the clock
   pin, 3 fF on an output), and the table does not bound the difference.

9 Test
======

Every flop becomes a scan flop. The tile has eight scan chains: chains 0 to 5
on ``cfg_clk`` and chains 6 and 7 on ``user_clk``. At the top, chain ``n``
runs from ``scan_in[n]`` through chain ``n`` of tiles 0 to 7 and the top's
own flops of that clock to ``scan_out[n]``. In the RTL the tile's scan
outputs are tied low, the top passes each chain through the tiles, and the
flow stitches the chains by location.

``test_mode`` holds ``fabric_live`` low in shift and capture, so a fault of
the OR gate of the reset levels is not observed by the scan patterns.

10 Floorplan
============

10.1 Tile
---------

The tile is sized from its synthesized and scan-swapped cell area at 62%
utilization, in a rectangle twice as tall as wide, with its sides on whole
track and row pitches. The width is rounded up to a multiple of 0.27 um (a
row and five sites), and the height is twice the width. The top steps its
rows of tiles by whole periods of 8.64 um with a channel of 4 to 10 um
between them, so a height that leaves no such step grows by 0.54 um at a
time until one does.

In release 1.2 the cell area after the scan swap is 5,500.6 um2. At 62%
the width is 68.31 um and the height 136.62 um, which leaves the top a
channel of 10.26 um on its step of 146.88 um. One more step gives 68.58 by
137.16 um with a channel of 9.72 um, and the cells fill 61.3% of the core
at the floorplan (run R24). Release 1.1 was 68.85 by 137.70 um. The
clusters fall into column order, cluster 0 at the south, without placement
regions.

The pins lie on the edges that the plan gives them. The south edge carries
the clocks, ``user_rst``, ``fabric_live``, the frame ports, ``carry_in``,
``s_in``, ``s_out`` and the test ports, with the frame and track bits
interleaved. ``n_in[i]`` and ``n_out[i]`` stand at the x of ``s_out[i]`` and
``s_in[i]``, and ``carry_out`` above ``carry_in``, so that a tile above
meets them straight. The west and east pins of cluster ``c`` stand at that
cluster's height, ``w_out[i]`` opposite ``e_in[i]``. Signals route on M1 to
M6.

10.2 Top
--------

The eight tiles stand in two rows of four, in orientation R0, on a grid of
whole track and row pitches. The die's width is two margins of 4.32 um,
four tiles and three column channels of 9.612 um, which gives 311.796 um.
Its height is the strip with its gap to row 0 and the margin (34.56 um), two
tiles, a row channel of 9.72 um and the top margin of 4.32 um, which gives
322.92 um (run R24). The die covers 100,685 um2, against 101,360 um2 in
release 1.1.

The column channels carry each tile's west and east tracks and the upper
row's nets from the strip. At 4.2 um global routing overflowed there (434
nets against 372 tracks), and at 8.2 um the detailed router left 457
violations at the mouth of the middle channel, so the channels take at least 9.5 um,
within the 10 um limit, and the strip's gap to row 0 one more row step.
The channels hold only repeaters, clock buffers, taps and ties. A repair
buffer stays outside the strip only where its tree joins tiles alone or
reaches the upper row, and every other buffer is kept in the strip: in the
channels' mouths such buffers had drawn 453 nets through the middle
channel's mouth, where the router left 15 shorts (run R11).

The top logic lies in the strip along the south edge. The user ports of
tile ``t`` stand under that tile, and the register port, clocks and test
ports near the middle. The top routes on M1 to M7 and reaches row 1 over
row 0 on M7.

11 Clock structure
==================

At the top, ``user_clk`` is balanced to the eight root gates and the I/O
registers. A tile's own insertion delay is added to its pin's arrival, so
the registers on both sides of a tile edge meet within the skew budget.
On-chip variation acts only on the insertion delay that two registers do
not share, and a tile's own tree holds about 280 ps of it at SS.
The skew budget of 120 ps is shared out as follows.

=========================================  =======
Share                                      Budget
=========================================  =======
Inside a tile                              30 ps
Between tile clock pins, after insertion   40 ps
On-chip variation on unshared insertion    50 ps
=========================================  =======

The clock runs from its port on an H-tree of buffers over the strip. Its
centre lies midway between the outer columns of tile clock pins, and each
level joins two neighbouring nodes with a buffer at their midpoint, so
that both branches of a node are of one length. The last level drives two
columns. Both root gates of a column stand side by side under its clock
pins, each with a buffer after it, and the strip's registers nearest the
column hang on a tap at the column. The taps are joined by an H-tree of
their own, which meets the gates' tree at its centre, so that the strip's
registers share the delay that brings them level with the tiles'
registers. The wire up to a tile of the upper row runs on M7 over the
lower tile. Every cell of this trunk is placed by the flow and held,
together with its nets: the gates' tree, the two buffers before each lower
gate, the repeater before each pin of the upper row, and a chain of
buffers in front of the taps' tree. The tree builder adds only the trees
below the strip's taps, so the trunk is the same for every netlist.
Registers in two halves of the array share the clock up to the centre, and
the tiles under one pair of columns up to its node.

After the tree, a delay buffer is placed in front of each tile clock pin
that arrives more than 20 ps before the latest at SS, for up to six rounds
(run R12). The strip's registers are then brought to the tiles' mean pin
arrival plus the tile's own insertion delay at SS, which the tile's clock
report gives, and 10 ps that routing adds to the strip over the estimate.
The chain in front of the taps' tree gains or loses whole stages, and then
its last stages are sized up, until the strip lies within 5 ps of that aim.

Before the trunk was held, the builder placed the chain and the branch
buffers anew for each netlist, and the flat skew at SS in user mode moved
between 82.2 ps (R19), 104.2 ps (R22) and 90.8 ps (R23) on one tile layout.
With the held trunk it came out 84.1 ps and 84.0 ps on two top netlists of
release 1.1's tile, and 92.0 ps on release 1.2 (run R24), of which 13.3 ps
is the nominal spread. The rest is on-chip variation on the insertion that
two registers in different halves do not share, about 79 ps against the
planned 50 ps, inside the same total of 120 ps. The tile's own user-clock
insertion is 310.7 ps at SS in release 1.2, where release 1.1's tile had
272.3 ps.

A tile's registers on port paths lie within 47.6 ps (5% of the period) of
their mean arrival. The clock trees are built with bounded skew and a slew
limit at the register pins of 60 ps at TT, since the tree builder would
otherwise spend skew on timing.

12 Power grid
=============

The tile's grid has M1 and M2 rails, M5 straps joined to the rails by via
stacks, and M6 straps as its pins. M3 straps, which the plan names, run the
same way as M5 in this kit and would need M4 to join them. Along a whole
strap that blocked every M4 track, and between the via stacks it left the
scan flops' M2 pins without access, so the grid has no M3 straps.

The top's grid has M9 and M8 straps aligned to the bumps, M7 straps down
onto the tiles' M6 straps and the strip's rails, and its own rails in the
strip. Each bump column has a VDD strap 4 um west and a VSS strap 4 um east
of the bump centres. Two more pairs stand between those in each bump pitch,
so the pairs repeat every 16.67 um, and all are 2 um wide, the widest that
M8 and M9 allow. The M7 straps are 0.544 um wide and alternate VDD and VSS
every 4.32 um. Over the tiles a second set beside them doubles the straps,
so that each tile M6 strap meets its own net's M7 twice in every 8.64 um.
Each bump feeds its own M9 strap over a pad taken as 16 um across.

The static drop limit of 3% at 1.25 times virus power is 2.4% at the virus
power, since static drop scales with current. It is shared out as 0.8% in
the tile, from its M6 pins to its cells, and 1.6% in the top, from the
bumps to the tiles' pins.

13 Power measurement
====================

Power is taken from the workload run over the window between
``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns``, and the idle figure
over the window between ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``.
Tile power is counted on ``u_tile_1``, an interior tile whose four sides are
all live.

The sign-off command counts ``u_tile_1`` alone and takes its figure for
every tile at the top. The project's own power run counts all eight tiles
and the top, each window from one simulation of both routed netlists, with
the sign-off's engine, corner and parasitics. The idle figure must be at
most 15% of the virus figure.

14 Speed grades
===============

The array is built in two speed grades from the same RTL, floorplan, die
and tile outline, pins and channels, so that an SoC can place either in the
same hole. Each grade has its own limits, constraints values, layouts,
views and sign-off runs. The grades are listed in the following table.

=========  ============  ===========  =====================================
Grade      ``user_clk``  Period       Build
=========  ============  ===========  =====================================
1.05 GHz   1.05 GHz      952 ps       ``make signoff``, the default
1.15 GHz   1.15 GHz      869 ps       ``make signoff GRADE=1150mhz``, 4 threads
=========  ============  ===========  =====================================

``cfg_clk`` stays at 250 MHz, and shift mode at 10 ns, in both grades. The
1.15 GHz grade's settings differ from the 1.05 GHz part's only in the
period, the tile's port shares, a longer synthesis and repair effort, and a
BUFx4f SLVT buffer at each tile port in place of BUFx2 RVT. Its layouts
were drawn at 4 threads, and the flow repeats them exactly only at that
count.

14.1 Tile port budgets
----------------------

A user-clock path across a tile edge must fit one period, counted from the
mean arrival of the clock at the registers on each side. The share of the
period outside the tile is its port budget, and the two sides of an edge
add up to one period. In the 1.05 GHz part the driving tile of a track
takes 40% and the receiving tile 60%, and a carry 55% and 45%, which left
both sides with slack at 952 ps.

At 869 ps the 1.05 GHz split left a carry's driving side short, and a
track edge short on its receiving side. The 1.15 GHz shares follow the
delays of each side, measured at SS in mode ``user`` with extracted
parasitics on the grade's tiles (run R26), as the following table shows.

==========  =============  =============  ==========  ==========
Edge        Driving side   Receiving      1.05 GHz    1.15 GHz
            delay (ps)     side (ps)      shares      shares
==========  =============  =============  ==========  ==========
Track       345.8          534.2          40 / 60     41 / 59
Carry       502.3          303.9          55 / 45     60 / 40
==========  =============  =============  ==========  ==========

A track edge needs 880 ps by the flow's timing, 11 ps more than the period,
so no split meets both sides there. The split of 41/59 leaves the two sides
about equal, at -5.6 and +5.7 ps by the flow's timing on the final tile,
and the sign-off's timing, whose input side comes out about 6 ps better,
meets both with the input side worst at +0.1 ps (run R28). The carry split
was set on the grade's first layout, where 60/40 leaves the driving side
19 ps and the receiving side 44 ps. It is not the proportional split,
which would be 62/38. The other shares (``user_rst``, ``fabric_live``,
frames and scan) are those of the 1.05 GHz part, since each keeps at least
39 ps of slack at 869 ps.

14.2 Clock tree
---------------

Both grades build the tile's trees with the same settings. The tile's
user-clock tree is 8 levels deep in the 1.05 GHz part (310.7 ps mean
insertion at SS) and 5 to 7 in the 1.15 GHz grade (269.6 ps), since their
netlists and placements differ. 84% of its 1,216 sinks are memory
bits behind three gates in series from the RTL (cluster gate, memory gate
and the OR of the two clocks), the root buffer stands at the centroid of
the four cluster gates, and each OR stands 18 to 30 um from its bits, so a
buffer sits between the OR and the leaves (run R26). The builder's options
did not shorten it. A cut of about two levels needs the memory gate and
OR placed at their bits and a larger cluster gate, which neither grade has.
The top's trunk, its strip delay chain and the skew shares of section 11
are those of the 1.05 GHz part.

14.3 Tile path budgets
----------------------

Each path class of section 8 must fit one period at SS with 5% on-chip
variation and 30 ps of setup uncertainty. The worst slack of each class
on the grade's tile, by the flow's timing in mode ``user`` with extracted
parasitics (run R26), is given in the following table, beside the 1.05 GHz
part's sign-off slack of its tile (25.2 ps over all classes, run R27).

=================  ===========  =================================================
Class              Slack (ps)   Largest stages
=================  ===========  =================================================
Fixed path 1       35.7         crossbar 274, LUT 278, F7/F8 68
Fixed path 2       50.4         crossbar 275, carry 299
One hop            59.8         crossbar 294, switch box 173
Inputs             -5.6         crossbar 175, F7/F8 and flop select 158, port buffer 25
Memory             252.0        LUT read 329, F7/F8 72
Output ports       5.7          switch box 150, hold gate 26, port buffer 20
=================  ===========  =================================================

The sign-off command times the input class about 6 ps better than the flow,
and its worst path of the tile meets by 0.1 ps (run R28).

14.4 Vt share, power and drop
-----------------------------

The grade's repair takes more SLVT cells: 13.0% of the tile's cells and
3.7% of the top's at placement, against the part's 8.9% and 0.1%, and
within the limit of 32% per level. At 1.15 GHz the tile draws 20.63 mW
over the virus window and the array 168.13 mW by the sign-off's power
check, and the static drop at 1.25 times the virus power is 2.01% on VDD
and 2.28% on VSS for the array, against 3%, with the grid of section 12
unchanged (run R29).
