.. ==========================================================================
.. verification.rst: testbench runs, results and known misses
.. ==========================================================================

===============================
Busanport-EFPGA verification
===============================

1 Testbench
===========

The top-level testbench (``tb/efpga_tb.sv``) drives the array at its ports
only. It configures it through the register port and compares ``user_out``
and ``reg_rdata`` in every cycle with vectors that the Python reference
model writes (``model/make_cases.py`` into ``tests/cases``). The model
assembles bitstreams from readable descriptions, refuses any combinational
loop or ring of switch boxes, and predicts the user domain cycle by cycle.
The testbench was written from the specification, not from the RTL.

The runs are listed in the following table.

==============  ==================================================================
Run             Content
==============  ==================================================================
``logic``       Random fabric, F7 and F8 functions, routes across tile edges in
                both rows, I/O registers, and a sweep of 22 bitstreams that take
                every switch-box wire through its select values into a checked
                output
``carry``       8-bit adds across two slices, a cluster and a tile boundary, with
                the carry-in select both ways
``memory``      RAM64 written and read in the next cycle, SRL32, start-up with
                enable flops at 1, every memory slice at all 64 addresses, and
                disabled clusters and tiles that must not change, each followed
                by a readback
``readback``    Back-to-back readback of every frame, twice, then user mode on
                the kept configuration, and reads during a load
``resets``      Each reset alone, in mid-traffic, at its minimum length, both
                together, in each cycle of the mode handshake, from a random
                start state, and an access in the first cycle after each
``modes``       Configure, run, leave, reconfigure and enter with no second
                reset; a counter split across tiles 0 and 4 started and stopped
                at changing phases; ``user_out`` at 0 through a full load
``regport``     ID, PARAMS, unmapped and read-only accesses, ERROR set and
                cleared, ``reg_ack`` low in reset
``workload``    A full bitstream at one word a cycle (``FIGURE cfg_stall_cycles``)
                and the power virus between ``FIGURE virus_start_ns`` and
                ``FIGURE virus_end_ns``, compared in every cycle
``idle``        User mode with every tile enable off, between
                ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``
==============  ==================================================================

The testbench ties ``scan_en`` and ``test_mode`` low in its instance. With
them free, the simulator evaluated the switch-box loops at every event and
the runs took five times as long.

2 Results
=========

The results of the sign-off command's function checks are given in the
following table (commit cd8a790).

=====================================  ==============  ================
Check                                  Tile            Top
=====================================  ==============  ================
Lock, design and bench                 pass            pass
Mutants, all modules (bar 85%)         30 of 30        28 of 30
Mutants, control logic (bar 70%)       20 of 20        20 of 20
Coverage                               not run         not run
Gate-level simulation                  not run         not run
=====================================  ==============  ================

The configuration load has no stall cycle, and the nine runs take about 25
to 31 s together.

3 Known misses
==============

The following weaknesses are known and have no test yet.

* The ``fabric_live`` input of the hold gates, the edge gates and the memory
  write gate is low only while ``user_rst`` is high and the output registers
  are cleared, so a gate stuck open never shows in a functional run. One
  such mutant survives at the top (an east edge gate of ``u_tile_5``). It
  would show only with ``test_mode`` high, in the scan shift simulation.
* One crossbar input of one output stuck at 1 survives, because each output
  selects one of 64 sources in each bitstream and the runs cannot afford
  every pair.
* A mutant of one carry-lookahead term cannot be caught: where the term
  would matter, the carry is already 1 through the other input.

The scan shift simulation, the four-state run of the netlist, flat timing
across the hierarchy, the IR drop and the idle ratio are not yet measured.
