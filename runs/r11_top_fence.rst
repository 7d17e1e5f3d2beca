.. ==========================================================================
.. r11_top_fence.rst: top with repair buffers fenced by buffer tree
.. ==========================================================================

R11 Top fence by buffer tree
============================

In R07 the legalizer kept every repair buffer outside the strip's group out
of the strip's region, so the buffers of the strip's nets to the lower row
stood just inside the channels' mouths. There 453 nets crossed the mouth of
the middle channel (213 on M3, 139 on M5, 103 on M7), about 95% of the
usable tracks, and 396 of them joined only cells, mostly the tiles' frame
outputs on their way to the readback multiplexer under the mouth. The
global router had shown ``capacity:32 usage:37`` at (152.2, 34.2) um.

The top was rerun from placement with a new fence rule. A buffer tree stays
free only where it joins tiles alone or reaches the upper row, and every
other tree is fenced into the strip.

=====================================  ==========  ==========
Figure                                 R07         R11
=====================================  ==========  ==========
Router violations                      15          0
Nets across the middle channel mouth   453         245
Setup SS / hold FF (ps)                18.0 / 9.4  39.1 / 9.3
Tile clock pins apart, SS (ps)         57.1        55.6
=====================================  ==========  ==========

R07's slacks use placement estimates and R11's extracted parasitics. The
tile clock pins were still too far apart, now with tiles 1 and 2 late.
