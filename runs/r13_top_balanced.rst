.. ==========================================================================
.. r13_top_balanced.rst: top routed and extracted with balanced tile clocks
.. ==========================================================================

R13 Top routed and extracted with balanced tile clocks
======================================================

With the fence of R11 and the held delay buffers of R12 the top routed with
no violations and was extracted for the first time.

===================================  ====================
Figure                               Top
===================================  ====================
Router violations                    0
Setup SS / hold FF                   45.0 / 7.1 ps
Tile user_clk pins apart, SS / FF    20.6 / 17.7 ps
Port registers from their mean       2.9 ps (SS)
Cells (no taps, fill or tiles)       7,872
Die                                  313.632 x 324.000 um
===================================  ====================

The delay buffers move the tiles later, so the tiles' registers came about
60 to 80 ps after the strip's registers at SS, against the 120 ps budget
across all user-clock registers. R14 aligns the strip's registers too.
Sign-off was not run on this layout.
