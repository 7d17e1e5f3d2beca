.. ==========================================================================
.. integration.rst: notes for placing the array in the SoC
.. ==========================================================================

=================================
Busanport-EFPGA integration notes
=================================

1 Block
=======

The array is delivered as one hard block, ``efpga_top``, of 311.796 by
322.920 um in both speed grades of release 1.3 (section 8), with the eight
tiles inside it. The SoC places it as a macro in orientation R0 and connects
its ports as the interface specification lists them. Every user, register
and test port lies on the block's south edge: the user ports of tile ``t``
under that tile, and the register port, clocks and test ports near the
middle.

2 Clocks and resets
===================

``user_clk`` runs at up to 1.05 GHz in the 1.05 GHz part and up to
1.15 GHz in the 1.15 GHz grade, and ``cfg_clk`` at up to 250 MHz in both. They
are asynchronous, and either may be stopped while the other runs, except as
the following rules require.

* ``cfg_rst_n`` is held for at least eight ``cfg_clk`` cycles, and at
  least four ``user_clk`` cycles plus three ``cfg_clk`` cycles, with
  ``user_clk`` running, so that the configuration reset can end user mode.
* At power-up both resets are held together for that length with both
  clocks running.
* ``user_rst_n`` is held for at least two ``user_clk`` cycles.
* Both resets must be low from the moment the supply is up. The two flops
  behind the fabric's live flag have no reset value, so the fabric is held
  by the two reset levels together, with or without a clock, and no ring
  that the power-up configuration bits close can run.
* A memory slice that writes or shifts in the cycle in which ``user_rst_n``
  falls while ``cfg_rst_n`` is low is left with undefined contents.
* After power-up a bitstream is loaded before the first readback or entry
  to user mode. Until the first load the count of recirculating shifts is
  undefined, so such a readback or entry can first wait up to 174
  ``cfg_clk`` cycles with ``STATUS.MODE_BUSY`` high, and in a four-state
  simulation its ``STATUS`` and mode request stay unknown.

Both resets are synchronous: the SoC drives them from registers on their own
clocks, with the input delays that the port budgets allow (45% of the user
period, 40% of the configuration period).

3 Configuration sequence
========================

Software configures the array through the register port, as follows:

1. Wait until ``STATUS.USER_ACTIVE`` and ``STATUS.MODE_BUSY`` read 0.
2. Write the ``8 * CHAIN_DEPTH`` words of the bitstream to ``FRAME_DATA``,
   one in every cycle if the interconnect allows.
3. Optionally write ``READBACK_START`` and read the same number of words from
   ``READBACK_DATA`` to compare with the bitstream.
4. Write ``CONTROL`` with ``USER`` = 1 and the wanted ``TILE_ENABLE``, and
   wait until ``STATUS.USER_ACTIVE`` reads 1 and ``STATUS.MODE_BUSY`` 0.

To reconfigure, write ``CONTROL.USER`` = 0, wait until both status bits read
0, and repeat from step 2. A bitstream for user mode must contain no ring of
switch boxes and no combinational loop. The project's assembler refuses
both.

4 Timing at the ports
=====================

The block's Liberty views give the port timing at the slow, typical and
fast corners, and the port timing document summarises them at SS and FF.
The user ports are registered in the block, so the SoC's
interconnect stage next to the array must meet the 45% budget on each side.
The budgets count from the mean arrival of each clock at the block's port
registers, not from its clock pin: the SoC's clock tree is balanced to the
block's insertion delay (port timing, section 1), so that the SoC's
interface registers see the clock edge at the same time as the block's.
Measured from the clock pin, the inputs' hold times are then large and
their setup times small or negative, as that document lists them.
The register port's ``reg_rdata`` and ``reg_ack`` are driven combinationally
from ``reg_addr`` and ``cfg_rst_n``.

5 Power
=======

The block's grid reaches M9, with straps aligned to the package's 50 um
bump array of alternating VDD and VSS. M8 and M9 carry power only, and the
SoC must not route signals over the block on those layers.

The block's power at TT in run R25 (release 1.2) is given in the following
table. The virus figure is the testbench's sustained run with every cluster
enabled and every slice flop and carry toggling each cycle, and the idle
figure is the array configured with the user clock running and every tile
enable off.

===============================  ============  ==========================================
Figure                           Value         Source
===============================  ============  ==========================================
Virus power, eight tiles and     133.2 mW      Cell power of the routed netlists
the top
Virus power, sign-off estimate   148.5 mW      Sign-off power check, each tile at 18.21 mW
Idle power                       1.61 mW       Cell power of the routed netlists, 1.21%
                                               of the virus power
Static drop at 1.25 times the    1.74% VDD,    Worst cell of the array, limit 3%
virus power                      2.00% VSS
===============================  ============  ==========================================

The drop figures assume that each bump feeds its strap along a 16 um pad.
The power integrity document gives the grid, the feed points and the maps.

6 Test
======

The block has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 5 are clocked by ``cfg_clk`` and chains 6 and 7 by
``user_clk``. ``scan_en`` and ``test_mode`` are held low in functional use.
While ``test_mode`` is high the fabric is held, so shifted data can never
start the fabric. The two flops behind the fabric's live flag keep their
shifted values when ``test_mode`` falls, so ``test_mode`` falls only while
both resets are held. The resets are then held for the power-up length
(section 2), and a bitstream is loaded before user mode.

7 Views
=======

The block is handed over as the views in the following table, which
``make views`` writes from the final databases of a grade (``make views
GRADE=1150mhz`` for the 1.15 GHz grade). The tile's views are written beside
them in the same form, for timing across the hierarchy.

===========================  ==============================================================
File                         Content
===========================  ==============================================================
``efpga_top.gds``            Layout with the tiles' and the kit's cells
``efpga_top.lef``            Abstract, every layer in use blocked over the block
``efpga_top.v``              Netlist without fill, decap and tap cells
``efpga_top.pg.v``           The same netlist with supply connections
``efpga_top_SS.lib``         Timing model at SS, and likewise at TT and FF
``efpga_top_SS.spef``        Extracted parasitics at SS, and likewise at TT and FF
``efpga_top_user.sdc``       Constraints of mode ``user``, and likewise ``config`` and ``shift``
``SHA256SUMS``               Sums of the files above
===========================  ==============================================================

Each timing model is written in a session of its own at its corner,
without port drivers, whose delay the model would otherwise add to every
arc. The top's models are written in mode ``user``. The tile's are written
in the implementation mode, in which ``user_clk`` and ``cfg_clk`` both run,
and are the models with which the top was laid out and signed off. They
hold the setup and hold of every input, the clock-to-output of every
output, and the period and pulse-width checks of both clock pins, so the
frame pins ``cfg_frame_in`` and ``cfg_frame_out`` are timed on ``cfg_clk``
and the fabric's pins on ``user_clk``. A mode's held clock or pin is set by
the constraints of that mode. One set of extraction rules serves every corner, so the
three SPEF files hold the same values. The constraints keep the port
drivers and loads with which the block was signed off.

8 Speed grades
==============

The block comes in two speed grades, 1.05 GHz and 1.15 GHz, of one RTL,
die, pin placement and grid. Their abstracts are the same file, so the
SoC's floorplan takes either in the same place. Their timing models and
constraints differ, and an SoC that takes both must time each with its own
views. ``cfg_clk`` runs at up to 250 MHz in both.

The small views of each grade (abstracts, timing models and constraints)
are committed under ``views/1050mhz`` and ``views/1150mhz``, and each whole
sign-off run proves them equal to the views that it builds. The netlists,
parasitics and GDS are written by ``make views`` and not committed. Their
sums, the first 16 digits of SHA-256, are given in the following table,
for the committed files and for the GDS of the release runs.

==============================  ==================  ==================
View                            1.05 GHz            1.15 GHz
==============================  ==================  ==================
``efpga_top.lef``               532f73b9793818a0    532f73b9793818a0
``efpga_top_SS.lib``            1e2d0969a9de7658    f7dc8a207a815dfd
``efpga_top_TT.lib``            476c3e1d285fb1e0    5edd8fefecf22078
``efpga_top_FF.lib``            83926a612d587d80    f289ffccd1824018
``efpga_top_user.sdc``          4349670c5b3436e2    9641e200253f1f57
``efpga_top_config.sdc``        002d8105c1bcf018    beffd81d73f159e8
``efpga_top_shift.sdc``         be68c99e6a73bad0    8f7521333d4d6c55
``efpga_tile.lef``              48d5263e1e2af779    48d5263e1e2af779
``efpga_tile_SS.lib``           58c9e3dbab55ead2    387d85c8d4971b72
``efpga_tile_TT.lib``           c3ef4072949fecd0    92bc946bad8af295
``efpga_tile_FF.lib``           01d9ad2351386800    b95d72c48d1c4bc0
``efpga_tile_user.sdc``         7db2818f9259d58a    1e0bfddb8e6666c7
``efpga_tile_config.sdc``       e32f944b609744be    39d9b7f264cf20d7
``efpga_tile_shift.sdc``        89755a4d39610046    76cc33c6aea391b7
``efpga_top.gds``               9b23b3344fd8e12f    7559822c33ad8b95
``efpga_tile.gds``              d57e2db0617f353e    437c8ff7f2668740
==============================  ==================  ==================

The GDS is written without dates in its headers, so that the same layout
gives the same file, and its sum repeats from run to run.
