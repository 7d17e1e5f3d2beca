.. ==========================================================================
.. port_timing.rst: written by scripts/port_timing.py (make port-timing); do not edit
.. ==========================================================================

===========================
Busanport-EFPGA port timing
===========================

The figures are read from the block's timing models at SS and FF, which
``make views`` writes from the layout of run R31, each at its own corner
from the constraints of mode ``user`` without port drivers. Every table
is read at a clock transition of 20 ps and a data transition of
20 ps at the block's pins, and outputs at a load of 3 fF. A bus is
given by its worst bit, and each figure by the worse of its rising and
falling tables. Times are in ps and count from the clock's edge at the
block's clock pin.

The scan ports are left out: they are timed in mode ``shift``, which the
models do not describe, with 40% of their chain's clock period outside
the block as the constraints give it. The paths from ``user_clk`` to
``reg_rdata`` start at the memory bits at the end of each configuration
chain, which are read back only in configuration mode once every user
clock has stopped (specification, sections 5.2 and 5.3), so the SoC need not time
them.

1 Clocks
========

Insertion delay from the clock pin to the block's registers: the earliest
arrival at any register and the latest, as the models give them.

============  ===========  ===========  =========  =========  ==============  ==============
Clock         Earliest SS  Earliest FF  Latest SS  Latest FF  Min. period SS  Min. period FF
============  ===========  ===========  =========  =========  ==============  ==============
``cfg_clk``   418.3        220.6        475.5      242.4      1102.3          544.8
``user_clk``  492.6        267.7        591.9      317.4      866.2           486.1
============  ===========  ===========  =========  =========  ==============  ==============

2 Inputs
========

Setup and hold times at the pin, against the rising edge of the clock
at the block's clock pin. A negative setup time allows the data to
arrive after that edge; the hold times are that much after it.

==============  ============  ====  ========  ========  =======  =======
Input           Clock         Bits  Setup SS  Setup FF  Hold SS  Hold FF
==============  ============  ====  ========  ========  =======  =======
``cfg_rst_n``   ``cfg_clk``   1     414.6     183.9     304.1    168.0
``cfg_rst_n``   ``user_clk``  1     231.7     103.5     52.4     38.9
``reg_addr``    ``cfg_clk``   16    387.8     183.5     307.2    168.0
``reg_req``     ``cfg_clk``   1     335.4     151.1     289.9    157.6
``reg_wdata``   ``cfg_clk``   32    -53.3     -42.9     333.4    182.2
``reg_we``      ``cfg_clk``   1     329.2     148.5     294.2    160.6
``user_in``     ``user_clk``  128   -259.8    -145.3    438.1    235.7
``user_rst_n``  ``user_clk``  1     282.4     133.9     433.4    227.9
==============  ============  ====  ========  ========  =======  =======

3 Outputs
=========

Delay from the rising edge at the block's clock pin to the output pin,
earliest and latest.

=============  ============  ====  ===========  ===========  =========  =========
Output         Clock         Bits  Earliest SS  Earliest FF  Latest SS  Latest FF
=============  ============  ====  ===========  ===========  =========  =========
``reg_ack``    ``cfg_clk``   1     570.9        294.1        603.2      310.7
``reg_rdata``  ``cfg_clk``   32    585.8        302.2        1157.8     581.1
``reg_rdata``  ``user_clk``  32    805.4        423.4        1374.1     713.4
``user_out``   ``user_clk``  128   617.3        324.6        701.6      360.5
=============  ============  ====  ===========  ===========  =========  =========

4 Paths through the block
=========================

Combinational arcs from an input pin to an output pin, earliest and
latest.

=============  =============  ===========  ===========  =========  =========
From           To             Earliest SS  Earliest FF  Latest SS  Latest FF
=============  =============  ===========  ===========  =========  =========
``cfg_rst_n``  ``reg_ack``    95.9         49.7         111.4      57.7
``cfg_rst_n``  ``reg_rdata``  165.8        87.9         245.5      133.9
``reg_addr``   ``reg_rdata``  152.9        81.3         301.1      164.5
``reg_req``    ``reg_rdata``  138.2        74.5         208.5      116.3
``reg_we``     ``reg_rdata``  142.3        77.4         218.8      121.4
=============  =============  ===========  ===========  =========  =========
