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

====================  ==================================================================
Run                   Content
====================  ==================================================================
``logic``             Random fabric, F7 and F8 functions, routes across tile edges in
                      both rows, I/O registers, and a sweep of 22 bitstreams that take
                      every switch-box wire through its select values into a checked
                      output
``carry``             8-bit adds across two slices, a cluster and a tile boundary, with
                      the carry-in select both ways
``memory``            RAM64 written and read in the next cycle, SRL32, start-up with
                      enable flops at 1, every memory slice at all 64 addresses, and
                      disabled clusters and tiles that must not change, each followed
                      by a readback
``readback``          Back-to-back readback of every frame, twice, then user mode on
                      the kept configuration, and reads during a load
``resets``            Each reset alone, in mid-traffic, at its minimum length, both
                      together, in each cycle of the mode handshake, from a random
                      start state, and an access in the first cycle after each
``modes``             Configure, run, leave, reconfigure and enter with no second
                      reset; a counter split across tiles 0 and 4 started and stopped
                      at changing phases; ``user_out`` at 0 through a full load
``regport``           ID, PARAMS, unmapped and read-only accesses, ERROR set and
                      cleared, ``reg_ack`` low in reset
``workload``          A full bitstream at one word a cycle (``FIGURE cfg_stall_cycles``)
                      and the power virus between ``FIGURE virus_start_ns`` and
                      ``FIGURE virus_end_ns``, compared in every cycle
``idle``              User mode with every tile enable off, between
                      ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``
``readback_reset``    A configuration reset of 8 cycles on the edge after frame 2's
                      last read, then a full readback and user mode
``readback_user``     ``CONTROL`` = 0x0101 on the edge after frame 0's last read, with
                      ``user_out[16]`` = NOT ``user_in[0]`` through tile 0 compared in
                      every cycle, then a full readback
``readback_restart``  ``READBACK_START`` again after frames 0 to 4, then a full
                      readback and user mode
====================  ==================================================================

The last three runs leave a readback before its end. Each expects a full
readback to return the loaded bitstream from frame 0, and user mode to run
the configuration as loaded. They wait as software does, by polling
``STATUS`` (at most 2,000 reads): after the configuration reset until it
reads 0, after each ``READBACK_START`` until ``READBACK_ACTIVE`` reads 1
and ``MODE_BUSY`` 0, and after each change of ``CONTROL.USER`` until
``MODE_BUSY`` reads 0. They enter user mode with ``user_rst_n`` held low.
Once ``USER_ACTIVE`` reads 1, a second write of the same ``CONTROL`` value
starts the vectors, whose first 12 entries keep the reset low, so the
expected outputs do not depend on how many cycles the entry takes.

The testbench ties ``scan_en`` and ``test_mode`` low in its instance. With
them free, the simulator evaluated the switch-box loops at every event and
the runs took five times as long.

2 Results
=========

The results of the sign-off command's function checks in runs R31 (the
1.05 GHz part) and R32 (the 1.15 GHz grade, whose testbench runs at
0.869 ns), each ``make signoff`` from a clean checkout of release 1.4 with
the twelve runs, are given in the following table.

=====================================  ==============  ==============  ==============  ==============
Check                                  Tile 1.05 GHz   Top 1.05 GHz    Tile 1.15 GHz   Top 1.15 GHz
=====================================  ==============  ==============  ==============  ==============
Lock, design and bench                 pass            pass            pass            pass
Mutants, all modules (bar 85%)         100%            96.7%           100%            96.7%
Mutants, control logic (bar 70%)       100%            100%            100%            100%
Coverage (90% lines and branches)      100%, 100%      100%, 100%      100%, 100%      100%, 100%
Gate-level simulation                  24 of 24        24 of 24        24 of 24        24 of 24
=====================================  ==============  ==============  ==============  ==============

Until R21 the runs of the top's synthesised netlist stopped at time 0
from one random start, because the fabric's live flag could be high before
the first clock edge. The two reset levels now hold the fabric from
power-up.

The configuration load has no stall cycle. Without netlist models the
twelve runs take 82 to 90 s together in the sign-off's Verilator harness,
against the 40 s that the design file states, which the command notes as
slowing its gate-level and mutant checks.

3 Project checks
================

The project's own checks cover what the sign-off command does not. Their
results in run R31 (the 1.05 GHz part) are given in the following table,
and the 1.15 GHz grade's (R32) after it.

========================================  ===============================================================
Check                                     Result
========================================  ===============================================================
Scan shift (``make scan-shift``)          Every chain of the tile and of the top flushed with zeros, a
                                          marker, 0101, 0011 and a random section at 10 ns; lengths and
                                          polarity as the netlist gives (tile 933 or 934 flops on chains
                                          0 to 5 and 96 on 6 and 7; top 7,558 to 7,567 and 903); no wrong
                                          bit; ``fabric_live`` and every ``e_out`` and ``w_out`` bit at 0
                                          while ``test_mode`` is high
Four-state runs (``make four-state``)     Twelve of twelve on the RTL and on the routed netlists, with no
                                          unknown ``reg_ack`` or ``reg_rdata`` after the power-up reset
                                          and no unknown ``user_out`` once every tile has run
Flat timing (``make flat-timing``)        Setup 46.1 ps (SS), hold 7.6 ps (FF); skew across all
                                          user-clock registers 89.3 ps at SS against 120 ps, 63.2 ps at
                                          FF; shortest hop through a switch box 202.7 ps at SS and
                                          105.5 ps at FF, longer than the skew plus 8 ps
Loop check (``make check-loops``)         The break points cut every loop; the hold gates alone do too
Equivalence (``make equivalence``)        Both levels' last netlists proved equal to the RTL
Idle power (``make idle-power``)          1.621 mW idle against 133.2 mW virus for the eight tiles and the
                                          top, 1.22%; in the virus window all 1,536 slice flops and all 64
                                          carry-ins and carry-outs toggle once a cycle
Drop maps (``make ir-maps``)              At 1.25 times the virus power the worst cell of the array drops
                                          1.74% on VDD and 2.00% on VSS against 3%, and no 5 um window is
                                          above its level's share
========================================  ===============================================================

The 1.15 GHz grade's checks ran in R32 on its own layouts. The flat
timing met in every mode and corner, with setup 30.0 ps at SS and hold
7.0 ps at FF, a skew across all user-clock registers of 91.0 ps at SS and
65.6 ps at FF, and a shortest hop through a switch box of 189.1 ps at SS
and 98.2 ps at FF. The scan shift flushed every chain of both netlists with
no wrong bit, and the four-state runs passed 12 of 12 on the RTL and 12 of
12 on the netlists at 0.869 ns. At 1.25 times the virus power the worst cell of the array drops
2.01% on VDD and 2.28% on VSS, with no 5 um window above its level's
share. ``make idle-power`` gave 1.953 mW in the idle window against
150.7 mW in the virus window, 1.30%.

Each check was seen to fail on a bad input: for the scan shift a cut chain
link, flops swapped between chains, an open memory clock gate and a stuck
edge gate; for the four-state runs an RTL copy with one register's reset
removed; for the flat timing a missing tile SPEF, a damaged report and a
tighter skew limit; for the idle power a sign-off run of another layout, a
damaged SAIF line, and SAIF names that the engine could not match, which
left pins without activity; for the drop maps an unparsed voltage line, a
missing solution file and a missing sign-off run of the top.

``reg_ack`` and ``reg_rdata`` count as the control outputs. ``user_out`` is
exempt in user mode until every tile has run once, because a tile whose
user clock has never run keeps the power-up state of its slice flops.
``scan_out`` is judged by the scan shift simulation only, since in a
netlist it is the last register of its chain.

4 Known misses
==============

The following weaknesses are known and have no test in the sign-off
command's runs.

* The ``fabric_live`` input of the hold gates, the edge gates and the memory
  write gate is low only while ``user_rst`` is high and the output registers
  are cleared, so a gate stuck open never shows in a functional run. One
  such mutant survives at the top (an east edge gate of ``u_tile_5``). The
  scan shift simulation catches the same fault in a netlist built with it,
  but it does not run on the mutants.
* One crossbar input of one output stuck at 1 survives, because each output
  selects one of 64 sources in each bitstream and the runs cannot afford
  every pair.
* A mutant of one carry-lookahead term cannot be caught: where the term
  would matter, the carry is already 1 through the other input.
* The hold gates inside a tile are covered by the scan shift only through
  ``fabric_live`` at the tile pin. Capture mode and the crossings between
  the clocks in shift mode are not simulated.
* The OR gate of the reset levels in the clock root holds the fabric from
  power-up. Its paths are timed to the second edge after their launch or
  bounded, rather than timed to the next edge, on a written argument
  (specification, sections 6 and 8), and no run checks that argument with
  delays, since every simulation here has zero delay.
  The top's gate-level runs from random starts show only that the fabric
  is held at time 0.
* ``test_mode`` holds ``fabric_live`` low in shift and capture, so the scan
  shift simulation does not observe a fault of that gate. A functional run
  sees the gate stuck at 1 only when a random start raises both flags
  behind ``fabric_live``.
* An input register's reset value is held only between the edges that
  sample ``user_rst_n`` low and the fabric's start-up reset, and no flop
  or output captures it there, so a wrong reset value of the input
  registers passes every case. The review of the port registers' stored
  form proved the old and new ``efpga_iob`` equal at their ports from the
  first edge on, outside the project.
* The three runs that leave a readback early each leave it once, on the
  edge of a pending recirculating shift (after frames 0, 2 and 4). A
  readback left inside a frame, or in its last frames, is not run, and
  ``READBACK_ACTIVE`` after user mode has ended a readback is not checked.
* The reference model does not model the controller's return of the
  chains: for these runs it takes the chains back to their loaded frames
  at the point where the readback is left, so it predicts the outcome and
  not the cycles. The length of the ``MODE_BUSY`` wait (``CHAIN_DEPTH - k``
  cycles) is not checked by any run, and a ``READBACK_START`` or user mode
  before the first load, whose wait is unknown in four states, is not run.
  No mutant of the new count fell in the sign-off's draw of R31 and R32.
  Two further draws of the top's mutants (``--seed 2`` and ``--seed 3``,
  on R31's design) took five mutants of the new logic (the waiting
  ``READBACK_START``, the alignment term and the written ``CONTROL.USER``),
  and every one was caught, by ``regport``, ``readback_user`` or
  ``readback_reset``.
* In the draw of ``--seed 3``, the condition ``srl_mode`` of the memory
  slice's next table value stuck at 1 survives. That select differs from
  the true one only in the two LUT modes (0 and 3), where the memory write
  gate never opens (its enable requires RAM64 or SRL32), so the table never
  loads its next value there and no run can observe the mutant. The same draw left a
  crossbar term of one output stuck at 0, of the class of the crossbar
  survivor above. The draw of ``--seed 2`` left only the edge gate above.
* The configuration chains store the bits of odd frames inverted, and
  readback passes only through that stored form. A wrong mask on a bit
  that no case uses in user mode would therefore pass every run. The
  review of the change checked every mask bit with a harness outside the
  project (plan review record, section 4).
