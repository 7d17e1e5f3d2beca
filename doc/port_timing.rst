.. ==========================================================================
.. port_timing.rst: written by scripts/port_timing.py (make port-timing); do not edit
.. ==========================================================================

===========================
Busanport-EFPGA port timing
===========================

The figures are read from the block's timing models at SS and FF, which
``make views`` writes from the layout of run R24, each at its own corner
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
``cfg_clk``   417.6        226.9        482.5      251.8      893.3           445.3
``user_clk``  492.9        267.6        593.1      317.2      869.0           488.0
============  ===========  ===========  =========  =========  ==============  ==============

2 Inputs
========

Setup and hold times at the pin, against the rising edge of the clock
at the block's clock pin. A negative setup time allows the data to
arrive after that edge; the hold times are that much after it.

==============  ============  ====  ========  ========  =======  =======
Input           Clock         Bits  Setup SS  Setup FF  Hold SS  Hold FF
==============  ============  ====  ========  ========  =======  =======
``cfg_rst_n``   ``cfg_clk``   1     394.9     169.7     340.4    189.6
``cfg_rst_n``   ``user_clk``  1     216.1     106.2     73.3     49.6
``reg_addr``    ``cfg_clk``   16    371.2     162.7     322.6    182.1
``reg_req``     ``cfg_clk``   1     344.9     144.4     286.5    163.5
``reg_wdata``   ``cfg_clk``   32    -57.7     -55.7     350.2    195.7
``reg_we``      ``cfg_clk``   1     346.4     145.6     283.0    163.5
``user_in``     ``user_clk``  128   -263.4    -148.2    433.7    237.3
``user_rst_n``  ``user_clk``  1     261.3     133.1     425.4    228.1
==============  ============  ====  ========  ========  =======  =======

3 Outputs
=========

Delay from the rising edge at the block's clock pin to the output pin,
earliest and latest.

=============  ============  ====  ===========  ===========  =========  =========
Output         Clock         Bits  Earliest SS  Earliest FF  Latest SS  Latest FF
=============  ============  ====  ===========  ===========  =========  =========
``reg_ack``    ``cfg_clk``   1     597.7        313.8        633.9      332.5
``reg_rdata``  ``cfg_clk``   32    576.0        304.6        1116.3     565.7
``reg_rdata``  ``user_clk``  32    797.9        420.2        1620.2     828.2
``user_out``   ``user_clk``  128   617.6        324.2        677.4      349.1
=============  ============  ====  ===========  ===========  =========  =========

4 Paths through the block
=========================

Combinational arcs from an input pin to an output pin, earliest and
latest.

=============  =============  ===========  ===========  =========  =========
From           To             Earliest SS  Earliest FF  Latest SS  Latest FF
=============  =============  ===========  ===========  =========  =========
``cfg_rst_n``  ``reg_ack``    124.4        64.2         143.8      73.2
``cfg_rst_n``  ``reg_rdata``  158.4        86.6         225.5      126.1
``reg_addr``   ``reg_rdata``  125.6        70.4         278.4      153.5
``reg_req``    ``reg_rdata``  129.0        71.3         184.4      106.1
``reg_we``     ``reg_rdata``  134.4        74.4         198.8      113.7
=============  =============  ===========  ===========  =========  =========
