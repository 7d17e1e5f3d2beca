.. ==========================================================================
.. port_timing.rst: written by scripts/port_timing.py (make port-timing); do not edit
.. ==========================================================================

===========================
Busanport-EFPGA port timing
===========================

The figures are read from the block's timing models at SS and FF, which
``make views`` writes from the layout of run R19, each at its own corner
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
``cfg_clk``   477.2        249.8        541.7      278.0      956.3           484.6
``user_clk``  444.0        245.7        527.6      294.2      907.8           508.9
============  ===========  ===========  =========  =========  ==============  ==============

2 Inputs
========

Setup and hold times at the pin, against the rising edge of the clock
at the block's clock pin. A negative setup time allows the data to
arrive after that edge; the hold times are that much after it.

==============  ============  ====  ========  ========  =======  =======
Input           Clock         Bits  Setup SS  Setup FF  Hold SS  Hold FF
==============  ============  ====  ========  ========  =======  =======
``cfg_rst_n``   ``cfg_clk``   1     372.4     167.5     384.7    210.8
``reg_addr``    ``cfg_clk``   16    374.5     177.4     390.4    211.4
``reg_req``     ``cfg_clk``   1     330.8     150.2     378.9    205.6
``reg_wdata``   ``cfg_clk``   32    -112.6    -74.6     398.7    218.9
``reg_we``      ``cfg_clk``   1     327.6     148.8     380.7    207.3
``user_in``     ``user_clk``  128   -225.8    -136.9    376.3    215.7
``user_rst_n``  ``user_clk``  1     -79.6     -39.8     369.6    208.6
==============  ============  ====  ========  ========  =======  =======

3 Outputs
=========

Delay from the rising edge at the block's clock pin to the output pin,
earliest and latest.

=============  ============  ====  ===========  ===========  =========  =========
Output         Clock         Bits  Earliest SS  Earliest FF  Latest SS  Latest FF
=============  ============  ====  ===========  ===========  =========  =========
``reg_ack``    ``cfg_clk``   1     677.9        349.5        723.2      370.4
``reg_rdata``  ``cfg_clk``   32    636.4        330.8        1203.1     610.0
``reg_rdata``  ``user_clk``  32    758.3        400.9        1568.0     810.8
``user_out``   ``user_clk``  128   589.3        315.5        676.2      355.6
=============  ============  ====  ===========  ===========  =========  =========

4 Paths through the block
=========================

Combinational arcs from an input pin to an output pin, earliest and
latest.

=============  =============  ===========  ===========  =========  =========
From           To             Earliest SS  Earliest FF  Latest SS  Latest FF
=============  =============  ===========  ===========  =========  =========
``cfg_rst_n``  ``reg_ack``    120.5        63.1         146.4      73.0
``cfg_rst_n``  ``reg_rdata``  154.1        84.6         219.7      125.8
``reg_addr``   ``reg_rdata``  129.6        71.5         282.9      159.0
``reg_req``    ``reg_rdata``  132.1        73.0         186.4      108.7
``reg_we``     ``reg_rdata``  131.2        73.6         196.0      113.6
=============  =============  ===========  ===========  =========  =========
