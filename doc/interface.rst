.. ==========================================================================
.. interface.rst: ports, registers and their visible behaviour
.. ==========================================================================

=================================
Busanport-EFPGA interface
=================================

1 Ports
=======

The array is one block with a user port, a register port, two clocks, two
resets and test ports. The ports are listed in the following table.

================  =====  ===========  ==============================================
Port              Width  Clock        Function
================  =====  ===========  ==============================================
``user_clk``      1                   User clock, 0.952 ns
``cfg_clk``       1                   Configuration clock, 4.0 ns, asynchronous
``user_rst_n``    1      user_clk     User reset, synchronous, active low
``cfg_rst_n``     1      cfg_clk      Configuration reset, synchronous, active low
``user_in``       128    user_clk     User data into the array
``user_out``      128    user_clk     User data from the array
``reg_req``       1      cfg_clk      Transfer request
``reg_we``        1      cfg_clk      1 for a write, 0 for a read
``reg_addr``      16     cfg_clk      Word address
``reg_wdata``     32     cfg_clk      Write data
``reg_ack``       1      cfg_clk      Transfer acknowledge
``reg_rdata``     32     cfg_clk      Read data
``scan_en``       1      shift        Scan shift enable, 0 in functional use
``test_mode``     1      shift        Test mode, 0 in functional use
``scan_in``       8      shift        Scan chain inputs
``scan_out``      8      shift        Scan chain outputs
================  =====  ===========  ==============================================

The user ports are registered inside the block. Their input and output
delays are budgeted at 45% of the user period, and those of the register
port at 40% of the configuration period.

2 User port
===========

``user_in[32t+31:32t]`` feeds the incoming south wires of tile ``t``, for
``t`` = 0 to 3, through one input register. ``user_out[32t+31:32t]`` comes
from the outgoing south wires of tile ``t`` through one output register. A
value on ``user_in`` sampled at edge ``e`` is on the tile's wire from edge
``e``. A tile flop that loads it at edge ``e+1`` and drives a south wire is
seen on ``user_out`` from edge ``e+2``.

``user_out`` is 0 while the array is not in user mode and until the
start-up reset of each entry into user mode has ended. It is also 0 from the
first edge at which ``user_rst_n`` is sampled low until one edge after the
first edge at which it is sampled high again. Before the first ``user_clk``
edge after power-up, ``user_out`` is undefined.

3 Register port
===============

3.1 Transfers
-------------

A transfer completes on the rising edge of ``cfg_clk`` at which ``reg_req``
and ``reg_ack`` are both high. ``reg_we``, ``reg_addr`` and ``reg_wdata``
are sampled on that edge. ``reg_ack`` is low in every cycle in which ``cfg_rst_n`` is low, and high
from the first edge at which ``cfg_rst_n`` is sampled high while the reset
stays released. An access in the first cycle after the
configuration reset ends therefore completes. One transfer can complete on
every edge, so the port never stalls.

``reg_rdata`` carries a read's data in the cycle in which the read
completes, and is 0 in every other cycle.

3.2 Registers
-------------

The registers are listed in the following table, by word address.

=========  ===================  ======  ===========================================================
Address    Name                 Access  Content
=========  ===================  ======  ===========================================================
0x0000     ``ID``               R       0x45465041
0x0001     ``PARAMS``           R       [7:0] tiles (8), [15:8] clusters per tile, [31:16] frames
                                        per tile (``CHAIN_DEPTH``)
0x0002     ``CONTROL``          RW      [0] ``USER`` request, [15:8] ``TILE_ENABLE``, bit
                                        ``8+t`` enabling tile ``t`` (``u_tile_t``)
0x0003     ``STATUS``           R/W1C   [0] ``USER_ACTIVE``, [1] ``MODE_BUSY``,
                                        [2] ``READBACK_ACTIVE``, [3] ``ERROR``, [31:16]
                                        ``FRAME_COUNT``
0x0010     ``FRAME_DATA``       W       Next configuration word
0x0011     ``READBACK_START``   W       Any write starts a readback
0x0012     ``READBACK_DATA``    R       Next readback word
=========  ===================  ======  ===========================================================

Unlisted bits read 0. A read of an unlisted address returns 0, and a read of
a write-only register returns 0 and has no effect. A write to an unlisted
address or to ``ID`` or ``PARAMS`` completes and changes nothing. A write to
``STATUS`` clears ``ERROR`` when bit 3 is 1 and changes nothing else.

3.3 Configuration mode
----------------------

The block is in configuration mode when ``CONTROL.USER`` is 0 and
``STATUS.USER_ACTIVE`` is 0. ``FRAME_DATA`` and ``READBACK_START`` act only
there. Outside it, a write to either completes, changes nothing else and
sets ``STATUS.ERROR``.

3.4 Loading a bitstream
-----------------------

A bitstream is ``8 * CHAIN_DEPTH`` words, written to ``FRAME_DATA`` in
order. Word ``8f + t`` is frame ``f`` of tile ``t``. The frame format is
given in the block specification, section 4. The eighth word of each frame
makes every tile shift on the next edge. ``STATUS.FRAME_COUNT`` advances
on the edge that takes the eighth word. Words may be written on every edge.

The frame that each shift pushes out of a tile is kept in that tile's
readback buffer. Eight ``READBACK_DATA`` reads after a load shift return it,
for tile 0 first, without shifting.

3.5 Readback
------------

A ``READBACK_START`` write begins a readback. The eight reads of
``READBACK_DATA`` that follow return frame 0 of tiles 0 to 7, the next eight
frame 1, and so on. The eighth read of frame ``CHAIN_DEPTH-1`` ends the
readback and clears ``STATUS.READBACK_ACTIVE``. A complete readback leaves
the configuration as it was, so user mode can follow at once. Reads may
complete on every edge from the cycle after the ``READBACK_START`` write,
or, where the chains are first returned, from the cycle after
``STATUS.MODE_BUSY`` reads 0.

A readback may be left before its end, by the configuration reset, by
``CONTROL.USER`` = 1 or by another ``READBACK_START``. Its chains then
stand ``k`` frames on, ``k`` being the frames whose shift has happened.
The next ``READBACK_START`` first returns them, with ``STATUS.MODE_BUSY``
high for ``CHAIN_DEPTH - k`` cycles, and its reads then return frame 0
onwards. Entry to user mode likewise waits for them (section 3.6). After a
complete readback or a load, ``k`` is 0 and nothing waits.

3.6 Entering and leaving user mode
----------------------------------

Writing ``CONTROL`` with ``USER`` = 1 requests user mode with the tiles
named by ``TILE_ENABLE``. ``STATUS.MODE_BUSY`` is high until the request has
taken effect, and ``STATUS.USER_ACTIVE`` then reads 1. The write ends any
active readback. After a readback left before its end, ``MODE_BUSY`` stays
high ``CHAIN_DEPTH - k`` cycles longer while the chains return (section
3.5), so the tiles always start on the configuration as loaded. All enabled tiles
start on the same user clock edge, with every slice flop at its initial
value. Writing ``USER`` = 0 stops all tiles on one edge. Configuration mode
returns once ``STATUS.USER_ACTIVE`` reads 0.

A write of ``TILE_ENABLE`` while user mode is active is stored and takes
effect at the next entry. A change of ``CONTROL.USER`` keeps the staged
words and the load's word index, so the words written after user mode
complete a partial frame.

Software must wait until ``STATUS.MODE_BUSY`` reads 0 after each change of
``CONTROL.USER`` before it changes ``CONTROL`` again or starts a load or a
readback, and after a ``READBACK_START`` that returns the chains (section
3.5) before its first ``READBACK_DATA`` read. A request withdrawn before its acknowledge has arrived can
otherwise raise the acknowledge after configuration mode has resumed.

4 Collisions
============

The outcome wherever two requests meet on one register or resource is
given in the following table.

=====================================================  =====================================================
Case                                                   Outcome
=====================================================  =====================================================
``FRAME_DATA`` write while a load shift is pending     The word is stored. The shift takes the earlier frame
``READBACK_DATA`` read while a shift is pending        The read returns the word index's tile in the frame
                                                       that the shift captures, and the next read the next
                                                       tile's. The index is at tile 0 after a frame's
                                                       eighth word, a frame's eighth read and a
                                                       ``READBACK_START``
``READBACK_DATA`` read in the cycle after              The read returns frame 0 of tile 0, unless the
``READBACK_START``                                     chains are returning (next row)
``READBACK_DATA`` read while a ``READBACK_START``      The read returns tile 0's ``cfg_frame_out``. The
waits for the chains (``STATUS.MODE_BUSY``)            readback stays at tile 0 of frame 0
``READBACK_START`` during an active readback           The readback starts again. The chains first
                                                       return, with ``STATUS.MODE_BUSY`` high for
                                                       ``CHAIN_DEPTH - k`` cycles, and the reads then
                                                       return frame 0 onwards
``FRAME_DATA`` write during a readback                 The readback ends. Loading continues from the
                                                       current word index, and the chains stand where the
                                                       readback left them until the load shifts replace
                                                       their frames
``READBACK_START`` with a partial frame staged         The staged words are dropped and the word index
                                                       returns to tile 0
``CONTROL.USER`` = 1 written during a readback         The readback ends. The request waits until the
                                                       chains have returned
``CONTROL.USER`` = 1 written while a shift is pending  The shift completes first. Only the shifts that
                                                       return the chains follow
``READBACK_DATA`` reads in user mode                   The word index advances and no shift happens. No
                                                       readback is active, since entry to user mode ends it
``FRAME_DATA`` or ``READBACK_START`` in user mode or   No effect. ``STATUS.ERROR`` is set
while ``STATUS.MODE_BUSY``
=====================================================  =====================================================

5 Resets
========

Each reset's effect alone and its minimum length are given in the block
specification, section 6. Seen at the ports:

* While ``cfg_rst_n`` is sampled low, ``reg_ack`` is low and ``reg_rdata``
  is 0. After it, every register reads its reset value, user mode has ended
  and the configuration is unchanged. The chains of a readback that the
  reset ends are returned before the next readback or user mode (section
  3.5).
* From the first edge at which ``user_rst_n`` is sampled low, ``user_out``
  is 0. The register port and the mode are not affected.
* If ``user_rst_n`` falls in user mode while ``cfg_rst_n`` is low, a memory
  slice that writes or shifts at the first edge that samples it low reads
  back undefined contents.
