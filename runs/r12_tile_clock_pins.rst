.. ==========================================================================
.. r12_tile_clock_pins.rst: delay buffers before the tile clock pins
.. ==========================================================================

R12 First delay buffers at the tile clock pins
==============================================

The tree builder gives each tile's gated branch its own tree and evens the
branches out only by where each gate sits in the root's tree. After the
tree of R07 the pins arrived at 252 to 301.5 ps at SS.

After the tree, a buffer was added before each tile clock pin that was over
20 ps earlier than the latest at SS, one a round. A trial at 10 ps, at the
clock tree stage alone, failed: one BUFx4 adds about 38 ps at SS, so the
pins overshot each other, and six rounds added 30 buffers and moved every
pin about 90 ps later.

At 20 ps six buffers were added, and the pins were 31.9 ps apart at SS and
22.0 ps at FF after extraction. Repair had moved the buffers of tiles 0 and
3 about 35 um from their pins, which raised their slew to 60 to 75 ps, and
global routing read 53.7 ps. The buffers are now fenced, legalized beside
their pins and held before repair (R13).
