.. ==========================================================================
.. design_review.rst: faults found in the plan and their cover
.. ==========================================================================

==================================
Busanport-EFPGA plan review record
==================================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below gives the failing
case, its severity, the fix taken into the block specification and the test
or run that covers it. Bench runs are named by their plusargs
(``test=NAME``) and are described in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - A hop from a flop in ``u_tile_0`` through its switch box and
       ``u_tile_1``'s crossbar into LUT, F7 and F8 needs about 1.0 ns at SS,
       against 0.952 ns.
     - Serious
     - A timed hop ends at a bypass, CE or SR input. The crossbar's arcs
       from track inputs into LUT-input muxes are disabled (specification,
       section 8, point 4).
     - Flat timing at SS in ``user`` from ``u_tile_0`` ``e_out`` to a
       bypass-fed flop in ``u_tile_1``, after the first placement.
   * - DR-02
     - Fixed path 2 with a LUT as propagate, from the top cluster of
       ``u_tile_0`` into ``u_tile_4``, needs about 998 ps.
     - Serious
     - Carry operands reach dedicated propagate and generate gates from the
       crossbar. No LUT is on the carry path.
     - Flat timing from slice flops through ``u_tile_0`` ``carry_out`` into
       ``u_tile_4`` at SS; bench run ``test=carry``.
   * - DR-03
     - A 50/50/20 ps skew split leaves no room for derate on unshared
       insertion, and 50 ps inside a tile breaks the 47.6 ps port-register
       window.
     - Serious
     - At most 30 ps inside a tile and 40 ps between tile clock pins after
       insertion. The rest is left for derate.
     - Tile ``port_skew_ns`` at each corner and the flat skew script.
   * - DR-04
     - Tile power taken on the corner tile ``u_tile_0`` is about 12% under
       an interior tile's.
     - Serious
     - Tile power is counted on ``u_tile_1``. The virus toggles ``user_in``
       and every outgoing track.
     - Instance power of ``u_tile_0``, ``u_tile_1`` and ``u_tile_5`` in the
       top's power report.
   * - DR-05
     - Power averaged over a whole run with a long configuration load reads
       about a fifth of the virus power.
     - Serious
     - The workload prints ``FIGURE virus_start_ns`` and
       ``FIGURE virus_end_ns`` and power is windowed to them. The idle run
       does the same.
     - Sign-off power with the window; bench runs ``test=workload`` and
       ``test=idle``.
   * - DR-06
     - A readback shift in the cycle after the eighth read makes the next
       read return the previous frame's word.
     - Serious
     - A read returns the buffer as it stands after every shift that
       earlier transfers requested, through a bypass from
       ``cfg_frame_out`` while a shift is pending.
     - Back-to-back readback of a known bitstream, every word compared with
       the model (``test=readback``).
   * - DR-07
     - 88 of the 128 inputs reach logic only through switch boxes whose
       arcs are cut, so they had no signed-off path.
     - Serious
     - The timed input path is defined as the ten south wires that cluster
       0's crossbar reads. The others are routes in the delay table.
     - Input paths from every input register in ``user`` at SS, listed by
       class.
   * - DR-08
     - Eight enable synchronizers let two tiles start on different edges, so
       a counter split across them loses a carry.
     - Serious
     - One synchronized request loads one user-domain register that drives
       all eight gates and the live flag on the same edge.
     - Repeated start and stop with a counter split across tiles 0 and 4
       (``test=modes``).
   * - DR-09
     - Tile user clocks are stopped in configuration mode, so a synchronous
       user reset never reaches the slice flops before user mode.
     - Serious
     - The tiles' ``user_rst`` is held for the first two gated edges of
       every entry into user mode.
     - Reconfiguration and entry with no second user reset
       (``test=modes``).
   * - DR-10
     - Output registers sample ``s_out`` while switch-box bits shift.
     - Serious
     - Output registers hold 0 until the start-up reset has ended.
     - ``user_out`` checked at 0 through a full load (``test=modes``,
       ``test=workload``); crossings check in ``config``.
   * - DR-11
     - A configuration reset in user mode forced the hold gates at an
       arbitrary point of the user cycle and switched the memory clock.
     - Serious
     - ``fabric_live`` is user-domain. A configuration reset ends user mode
       through the ordinary handshake. The memory clock is the OR of two
       root-gated clocks with no select.
     - Configuration reset at several user-clock phases during RAM traffic,
       then readback (``test=resets``).
   * - DR-12
     - In scan shift a scan-flop clock select switched the memory clock on
       every cycle.
     - Serious
     - No select exists. In ``test_mode`` the memory gate is closed and the
       memory bits shift on ``cfg_clk``.
     - Scan shift simulation of the netlist through every chain.
   * - DR-13
     - The top's content gives 5,000 to 10,000 cells, not 30,000, so tiles
       sized against 30,000 miss the total by about 20,000.
     - Lower
     - The top's size comes from its first synthesis, and ``N_CLUSTERS`` is
       set against 310,000 less that figure. No logic is added.
     - Trial synthesis of ``efpga_top`` with the tiles as black boxes.

2 Second review
===============

A second reading of the plan gave the following cases. Each held for the
plan, and each fix is part of the block specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SR-1
     - A RAM whose write enable comes from a flop left at 1 is written on
       the first start-up edge, and an SRL32 shifts on every start-up edge.
     - Serious
     - The memory gate is closed while the tile's ``user_rst`` is high or
       ``fabric_live`` is low.
     - RAM and SRL32 with enable flops at init 1, contents read back after
       start-up (``test=memory``).
   * - SR-2
     - Readback began with an old frame, and reading the last frame rotated
       the chains by one.
     - Serious
     - A readback starts with one recirculating shift, and the last frame's
       eighth read makes none.
     - Readback of every frame twice, then user mode on the same
       configuration (``test=readback``).
   * - SR-3
     - In scan shift the live flag is a scan flop, so shifted data could
       release the fabric and let inverting LUT loops oscillate.
     - Serious
     - ``fabric_live`` is forced low while ``test_mode`` is high, after the
       live flag.
     - Scan shift simulation; four-state run with ``test_mode`` high.
   * - SR-4
     - At power-up nothing cleared the live flag and tile enables.
     - Serious
     - The request is a synchronized level. While it is 0, the live flag
       and every enable are cleared on every user clock. The configuration
       reset's minimum length covers this.
     - Resets from a random start state (``test=resets``) and the sign-off
       gate simulations from random starts.
   * - SR-5
     - A flop left at 1 by the previous run showed on ``user_out`` for one
       cycle at the start of user mode.
     - Serious
     - Output registers load 0 whenever the tiles' ``user_rst`` will be
       high after the edge.
     - Entry into user mode after a run that left flops at 1
       (``test=modes``).
   * - SR-6
     - A partial configuration during a load or readback closes rings of
       switch boxes, which hold circulating pulses while the fabric is held
       (seen as a simulation that never settles).
     - Serious
     - Every outgoing west and east wire of a tile passes an edge gate with
       ``fabric_live``. Every ring crosses such an edge.
     - Loads and readbacks from random start states in every bench run.
   * - SR-7
     - ``fabric_live`` taken from the ``user_rst_n`` port's level, which
       arrives at 45% of the period, reached the tiles' memory write gates
       and data selects through the top with 332 ps of negative slack at
       the first placement.
     - Serious
     - ``fabric_live`` is built from the live flag and a registered copy of
       ``user_rst_n``. The memory bits select their data by ``user_rst``.
       The fabric is now held from the first user clock edge with the reset
       sampled low, and a user reset releases the flops one edge later.
       Holding it from time zero came back as the reset level of section 3,
       on bounded paths.
     - Placement timing of the top; ``test=resets``; the release assertion
       in the clock root.

3 Reset level review
====================

The top's gate-level runs of the synthesised netlist stopped at time 0 from
one random start (runs R18 and R19). Both flops behind ``fabric_live`` have
no reset value, so the flag was high before the first clock edge and rings
closed by random configuration bits ran with zero delay in the tiles' RTL.
The fix gates ``fabric_live`` with the OR of the two reset levels, so the
fabric is held while both resets are low, and times the paths from the reset
ports through that gate to the second edge after their launch
(``user_rst_n``) or to a bound (``cfg_rst_n``) instead of the next edge
(runs R21 to R23). The change was reviewed independently, against the
requirements and the specification alone. Its findings and their disposition
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Disposition
     - Cover
   * - RL-1
     - With both resets low the gate holds every ring, whatever the live
       flag, the registered reset and ``test_mode`` hold.
     - None
     - None needed.
     - The top's gate-level runs from three random starts and all ones.
   * - RL-2
     - The power-up rule asked for both resets held together, but not from
       the moment the supply is up, on which the hold depends.
     - Minor
     - Stated in the specification, section 6, and the integration notes.
     - Document only.
   * - RL-3
     - "Held from the fall" was incomplete: ``cfg_rst_n`` can fall later in
       the cycle, or rise and release the fabric before edge k.
     - Minor
     - The specification says the fabric can be held for part of the cycle
       before edge k, and that edge k captures undefined values.
     - Document only.
   * - RL-4
     - Write enable, address and data of a memory slice also pass the hold
       gates, and an SRL32 shifts in all four LUTs, so a memory slice that
       writes or shifts at edge k is left undefined, which readback shows.
     - Moderate
     - Stated in the specification, section 6, the interface description
       and the integration notes.
     - No bench case can compare undefined contents. ``test=resets`` runs
       both resets together over RAM traffic with the RTL's zero-delay
       behaviour.
   * - RL-5
     - A bound of one configuration cycle let a late rise of the level
       release the fabric after ``user_rst`` had freed the flops.
     - Moderate
     - Paths from ``user_rst_n`` through the gate are timed to the second
       edge after their launch (a multicycle path of two, hold at the
       launching edge). A bound of two user cycles by ``set_max_delay``,
       tried first, also bounded pins that have no check (the edge gates'
       disabled ``fabric_live`` arcs) and failed the flat timing by
       12.6 ps in R22. ``cfg_rst_n``, which moves the level only while
       ``user_rst_n`` is low, keeps one configuration cycle on a line of
       its own.
     - Sign-off timing of the top and the flat timing (R23).
   * - RL-6
     - The hold checks stand for ``user_rst_n`` only, since ``cfg_rst_n``'s
       hold is cleared with every crossing into the user clock, and the
       tile's 40% budget for ``fabric_live`` no longer describes this path.
     - Minor
     - Both are said in the constraint's comment.
     - Document only.
   * - RL-7
     - The first assertion added for the exception was true by construction
       and could not fail.
     - Moderate
     - Removed. The argument is written with the constraint and in the
       specification, section 8. No timed gate-level run of these
       sequences exists.
     - Listed as a known miss in the verification plan.
   * - RL-8
     - ``cfg_rst_n`` reaches the tiles' ``fabric_live`` pins with no
       synchronizer.
     - Moderate
     - Listed as a crossing with its reason in the top's sign-off
       configuration.
     - Sign-off crossing check of the top (R21).
   * - RL-9
     - ``test_mode`` holds ``fabric_live`` low in shift and capture, so scan
       patterns do not observe a fault of the gate.
     - Minor
     - Stated in the specification, section 9.
     - Listed as a known miss in the verification plan.
   * - RL-10
     - The specification still described ``fabric_live`` as built from
       registers only, and the gate was the only kit cell outside a
       wrapper.
     - Moderate
     - Section 5.4 rewritten. The gate stands in the wrapper
       ``efpga_reset_hold`` as ``u_cell``.
     - Document and RTL.

4 Stored form review
====================

Release 1.2 recovers area from the kit's flops, which have only an inverted
output. The configuration chains store the bits of odd frames inverted, so
that each shift takes a flop's inverted output as it is, and the logic reads
the true value through a constant mask (specification, section 4). The user
port registers store their complement (section 5.5). Each change was
reviewed by one reviewer who had no part in it, against the requirements
and the specification alone. The reviewer of the chain also ran the locked
testbench and a side-by-side harness of the old and new tile at four to
seven clusters: every stored bit against its frame's parity, the value that
the logic reads for every field, readback by recirculation, and 500 user
cycles with RAM writes and SRL shifts, from three seeds at each size, with
no error; the same harness with the mask left off the user write failed
with 4,562 errors. The harness is not part of the project. The findings and
their disposition are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Disposition
     - Cover
   * - SF-1
     - The timing report's memory class named the table flops as enable
       flops. With the mask on the hold path they are plain flops, so the
       class matched no cell and reported paths from any start point.
     - Minor
     - The class finds the memory slice's table flops by hierarchy.
     - The tile's stage reports of R25.
   * - SF-2
     - The specification called the last frame even. It is even at four
       clusters only. At five to seven it is odd, and the tile inverts
       ``cfg_frame_in`` as it enters, which the RTL already does.
     - Minor
     - Section 4 corrected.
     - Document only. The harness passed at four to seven clusters.
   * - SF-3
     - A scan unload of a configured tile shows the bits of odd frames
       inverted, so "not visible at any port" was too broad.
     - Note
     - Section 4 says "functional port" and names the scan unload.
     - Document only.
   * - SF-4
     - A chain of zeros, as a simulation from a zero state gives, reads as
       ones in odd frames, so clusters 0 and 1 of a tile read as enabled
       with ``memory_mode`` 3. No bitstream loads zeros into every flop,
       and the specification gives no power-up contents.
     - Note
     - Section 4 says so. The fabric is held by the reset levels from
       power-up in either case.
     - Document only.
   * - SF-5
     - Readback passes only through the stored form, so the testbench
       cannot see a wrong mask on a bit that none of its cases uses in
       user mode.
     - Note
     - None for the change. The reviewer's harness checked every mask bit
       at four to seven clusters.
     - Listed as a known miss in the verification plan.
   * - IO-1
     - A scan unload of the top's user-clock chains shows the port
       registers' stored complement, which section 5.5 did not say.
     - Minor
     - Section 5.5 says so.
     - Document only.
   * - IO-2
     - The port timing document and the README's port figures were those
       of the old netlist, whose input register had an AND before it and
       whose output register an inverter behind it.
     - Minor
     - Both are written again from the release run's views.
     - ``make port-timing`` on R25's build.
   * - IO-3
     - A wrong reset value of the input registers passes every case, since
       no flop or output captures it; the same held before the change.
     - Note
     - The reviewer proved the old and new I/O block equal at their ports
       from the first edge on, for any sequence of the reset and the
       clear.
     - Listed as a known miss in the verification plan.
   * - IO-4
     - A simulation from a zero state shows ones on ``user_out`` and on the
       tiles' south inputs before the first edge, where the old registers
       showed zeros.
     - Note
     - The interface description says that ``user_out`` is undefined before
       the first edge after power-up.
     - Document only.
   * - IO-5
     - The output register's NAND takes the inverse of the clear, not the
       clear.
     - Note
     - Section 5.5 corrected.
     - Document only.
   * - IO-6
     - Both changes came after the RTL freeze.
     - Note
     - Each names its reason in its commit, and the README lists them. They
       are not an ECO: release 1.2 lays both levels out again on a new
       outline, so there is no frozen database to patch.
     - Document only.

5 Speed grade findings
======================

Release 1.3 adds the 1.15 GHz grade. The findings below were carried over
from release 1.2 or found while the grade was closed (run R26), and each
is given with its disposition.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Disposition
     - Cover
   * - SG-1
     - The tile's user-clock tree was 8 levels deep in release 1.2, and on-chip
       variation on the array's insertion made most of the flat skew.
     - Major
     - Traced (specification, section 14.2): three gates in series from the
       RTL, the root mid-tile and a buffer behind each OR. The builder's
       options did not shorten it. The grade's tile has 6 to 7 levels and
       about 270 ps at SS. A shorter tree needs the gates placed at their
       bits and a larger cluster gate, not made in this release.
     - ``make clock-levels``; run R26, section 2.
   * - SG-2
     - The hand-off views were not under the sign-off's ``rebuilt`` check, and
       the GDS differed from run to run in its header dates.
     - Major
     - Each grade's abstracts, timing models and constraints are committed
       under ``views/`` and named under ``[[rebuilt]]``. The GDS is written
       without dates.
     - ``rebuilt`` in each whole run; GDS sums in the integration notes,
       section 8.
   * - SG-3
     - CI took 53 minutes against its aim of 30.
     - Minor
     - The grade adds only its configurations, lock and design files to CI
       (0.5 minutes alone, 1.3 on a loaded machine). Its tile's early check
       took 15 minutes on a loaded machine, so the grade's early checks are
       left out of CI.
     - CI time in the release record.
   * - SG-4
     - The grade's worst tile path, a track input into a slice flop, meets
       by 0.1 ps in the sign-off's timing. The flow's timer gives -5.6 ps
       on the same layout, so the flow alone does not show it met.
     - Major
     - Left as it stands: the check passes. A wider margin needs an ECO
       round aimed at the track inputs or the shorter tree of SG-1.
     - Sign-off ``slack`` in each whole run of the grade.
   * - SG-5
     - The grade's tile is sized by the part's rule from its own cell area,
       which gave the same outline. A grade whose area moved would get
       another outline.
     - Minor
     - The grade's committed abstract equals the part's, and the
       ``rebuilt`` check fails on any other.
     - ``rebuilt`` in each whole run of the grade.
   * - SG-6
     - Synthesis reports the clock out of reach, since its estimate times
       the fabric's routes between break points, so it relaxes the whole
       clock and the layout's repair does the work.
     - Minor
     - Recorded (run R26, section 3). False paths on those segments did not
       change the estimate.
     - None.
   * - SG-7
     - The layout flow repairs in the implementation mode, in which both
       clocks run, and its last report there is -5.7 ps on the grade's
       tile, while every signed-off mode meets.
     - Note
     - The sign-off modes are ``user``, ``config`` and ``shift``; the
       implementation mode is the flow's superset and is not signed off.
     - Sign-off ``slack``.

6 Readback and hand-off findings
================================

Release 1.4 answers the findings below, which concern the configuration
controller, the hand-off data and the landing checks of release 1.3. Each
is given with its disposition.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Disposition
     - Cover
   * - RB-1
     - A readback left before its end, by the configuration reset, by
       ``CONTROL.USER`` = 1 or by another ``READBACK_START``, left every
       chain as many frames on as it had read. A later readback returned
       the wrong frames and user mode ran a configuration that was never
       loaded.
     - Critical
     - Mended in the controller (specification, section 5.3): a count of
       the recirculating shifts since the last load survives the reset, and
       the chains are returned before the next readback and before the
       tiles start, with ``STATUS.MODE_BUSY`` high.
     - Runs ``readback_reset``, ``readback_user`` and
       ``readback_restart``, each failing on the earlier controller.
   * - RB-2
     - The tile's handed-over timing models were written in mode ``user``,
       in which ``cfg_clk`` is held, so they had no arc on ``cfg_clk``.
     - Major
     - The tile's models are written in the implementation mode, as the
       top was laid out and signed off with them (integration notes,
       section 7).
     - ``rebuilt`` in each whole run.
   * - RB-3
     - The route delay table had no launch, capture or clock rows, so no
       route could be summed end to end, and it was written for the
       1.05 GHz part only.
     - Major
     - Rows added and a table written for each grade, with the routes that
       the data cannot time listed as misses (specification, section 8).
     - ``make delay-check``.
   * - RB-4
     - The landing checks ran no coverage after the RTL freeze.
     - Minor
     - Coverage added to both levels' bench steps.
     - ``make check``.
   * - RB-5
     - The configuration reset's minimum length of eight ``cfg_clk`` cycles
       did not cover the mode handshake at a user clock below about
       200 MHz.
     - Major
     - The length is stated as eight ``cfg_clk`` cycles, and four
       ``user_clk`` cycles plus three ``cfg_clk`` cycles (specification,
       section 6).
     - None: the runs use the rated clocks.
   * - RB-6
     - The tool row of the tile's loop items rested on a reduced case that
       did not show a fault: with the OR gate's feedback arc disabled, the
       timer's cut coincides with the disabled arc.
     - Major
     - The sign-off session's cut list was traced on the routed tile of
       both grades. Every loop through each cut is already opened by the
       break points, the timer cuts the same arcs with and without the
       constraints, and a three-cell ring with the AND gate's arc disabled
       reproduces it. No constraint can name the cuts, so the row stays,
       with the new case and figures.
     - ``make check-loops`` and ``make flat-timing``, in the flow's timer.
