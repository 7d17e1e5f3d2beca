.. ==========================================================================
.. port_timing.rst: written by scripts/port_timing.py (make port-timing); do not edit
.. ==========================================================================

===========================
Busanport-EFPGA port timing
===========================

The figures are read from the block's timing models at SS and FF, which
``make views`` writes from the layout of run R23, each at its own corner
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
``cfg_clk``   526.7        277.2        605.2      304.9      931.2           461.0
``user_clk``  443.4        245.5        526.7      295.0      907.2           509.2
============  ===========  ===========  =========  =========  ==============  ==============

2 Inputs
========

Setup and hold times at the pin, against the rising edge of the clock
at the block's clock pin. A negative setup time allows the data to
arrive after that edge; the hold times are that much after it.

==============  ============  ====  ========  ========  =======  =======
Input           Clock         Bits  Setup SS  Setup FF  Hold SS  Hold FF
==============  ============  ====  ========  ========  =======  =======
``cfg_rst_n``   ``cfg_clk``   1     320.1     136.1     422.6    229.3
``cfg_rst_n``   ``user_clk``  1     231.3     116.6     91.5     54.8
``reg_addr``    ``cfg_clk``   16    302.1     131.4     422.3    223.6
``reg_req``     ``cfg_clk``   1     274.1     110.9     405.4    220.1
``reg_wdata``   ``cfg_clk``   32    -137.7    -83.7     453.5    243.8
``reg_we``      ``cfg_clk``   1     277.0     112.6     405.1    219.8
``user_in``     ``user_clk``  128   -223.8    -138.2    380.8    219.0
``user_rst_n``  ``user_clk``  1     249.2     128.3     361.0    203.2
==============  ============  ====  ========  ========  =======  =======

3 Outputs
=========

Delay from the rising edge at the block's clock pin to the output pin,
earliest and latest.

=============  ============  ====  ===========  ===========  =========  =========
Output         Clock         Bits  Earliest SS  Earliest FF  Latest SS  Latest FF
=============  ============  ====  ===========  ===========  =========  =========
``reg_ack``    ``cfg_clk``   1     715.4        367.4        749.6      385.8
``reg_rdata``  ``cfg_clk``   32    690.5        357.6        1244.4     628.4
``reg_rdata``  ``user_clk``  32    766.2        406.6        1275.1     680.0
``user_out``   ``user_clk``  128   592.5        317.9        663.9      350.5
=============  ============  ====  ===========  ===========  =========  =========

4 Paths through the block
=========================

Combinational arcs from an input pin to an output pin, earliest and
latest.

=============  =============  ===========  ===========  =========  =========
From           To             Earliest SS  Earliest FF  Latest SS  Latest FF
=============  =============  ===========  ===========  =========  =========
``cfg_rst_n``  ``reg_ack``    132.5        67.1         148.3      75.3
``cfg_rst_n``  ``reg_rdata``  174.9        91.3         297.1      155.8
``reg_addr``   ``reg_rdata``  132.2        73.1         330.3      177.7
``reg_req``    ``reg_rdata``  139.7        74.1         252.8      134.8
``reg_we``     ``reg_rdata``  154.7        82.3         272.3      144.2
=============  =============  ===========  ===========  =========  =========
