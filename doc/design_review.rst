===========================
Solenodon-ZBS design review
===========================

The plan of the block was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Each row below is a case shown to fail, with the change made and the test or
run that covers it. DR-1 to DR-7 were serious faults of the plan, and L-1 to
L-10 lesser points settled in the specification. R-1 to R-3 come from the
review of later changes to the specification, made in the same way.

A row stays open until the test or run that covers it has passed. The
testbench runs named here are workload, converge, saturate, fault,
setpoints, backpressure, ahb, reset_compute, reset_fabric, reset_sweep and
reset_both, twelve runs in all since reset_both runs with two seeds. All
pass in the sign-off run of ``runs/signoff-3.rst``. The project's own checks
named here are ``make check-macro-reset``, ``make check-fourstate`` and
``make scan-sim``, which pass at commit b12223d, and ``make check-floorplan``,
which passes after ``make place`` at commit c935be2. The layout runs are
recorded in ``runs/``, and the whole sign-off run on the layout of ``make
finish`` at commit b12223d, which passes, in ``runs/signoff-1.rst``. A row
whose case no run covers yet stays open.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - DR-1
     - The checksum row was split by columns across the lanes and run in all
       lanes at once. One broadcast current serves every lane, so two lanes
       multiplied the wrong currents and the fault flag set on good data.
     - high
     - Each lane holds the column sums of its own 16 rows for all 48
       columns, runs them as a 17th full row in broadcast order, and
       compares the result with the sum of its own row accumulators.
     - fault (a corrupted Z word and checksum word in each lane), workload
     - passing
   * - DR-2
     - An AHB write in the first ``hclk`` cycles after ``hresetn`` met a
       front end still held by its reset synchronizer and was lost with an
       OKAY response. A one-cycle ``step_start`` near ``rst_n`` was lost, and
       the host waited for a ``step_done`` that never came.
     - high
     - The AHB front end takes ``hresetn`` directly, released synchronously
       to ``hclk``. ``step_start`` is a level held until ``step_busy`` rises.
     - reset_fabric (an access in each of the first three ``hclk``
       cycles after ``hresetn``), reset_compute (``step_start`` raised in
       reset and in each of the first three cycles after it)
     - passing
   * - DR-3
     - After a compute reset alone, the S bank select returned to its reset
       value while the newest S was in the other bank. A flat start compared
       iteration 1 with the old contents of vmem and could report
       convergence.
     - high
     - A fixed active bank, a staging bank and 48 pending bits, copied by the
       next initial pass. Set points lost to a reset set ``FAULT.LOST``. The
       flat start writes V0 into vmem first.
     - setpoints (a reset with set points pending), reset_compute (a
       flat step after a reset in each part of a step)
     - passing
   * - DR-4
     - A reset asserted within about 1 ns of a ``clk`` edge during a memory
       write cleared the port registers inside the macro's setup and hold
       window, and the macro could write another word.
     - high
     - The port registers take a reset whose assertion is synchronised to
       ``clk``, so a write already presented completes.
     - reset_compute, reset_sweep, reset_both (resets in each phase of a
       set-point write and of AHB writes, memories checked); ``make
       check-macro-reset`` on the synthesised netlist (1,968 memory input
       pins, 306 registers)
     - passing
   * - DR-5
     - With the clock gates closed between steps, AHB reads of Z returned
       stale data from the gated capture register, writes through gated port
       registers were lost with OKAY, and set points through the gated load
       unit were lost.
     - high
     - Memory port and capture registers are on ungated ``clk``. The gates
       cover the MAC and load-update datapaths only.
     - ahb (every region written and read back between steps, byte and
       half-word writes), setpoints (set points written while idle)
     - passing
   * - DR-6
     - With 40 um halos the east column left about 287,000 um² for three
       lanes of 65,000 to 80,000 um² each, 70 to 85% density in the hardest
       routing of the block.
     - medium
     - Halos of 20 um on pin edges and at the macros' ends and 10 um on
       their back edges, ``u_zmem0`` on the south edge, lanes held in their
       channels and free to extend into the spine, open channel mouths, and
       a 20 um corridor west of the west column. ``u_zmem2`` stays in the
       east column, since lanes of about 62,000 um² fit.
     - ``runs/place-congestion.rst`` (``make place`` at c935be2: 30
       tracks of overflow at the route stage's capacities, no gcell above
       100%); ``make finish`` at b12223d (global route without overflow,
       no signal violation after detailed routing)
     - passing
   * - DR-7
     - A regular Metal5 strap pitch above about 17 um misses the 18.9 um
       ``VDDARRAY!`` band of some 64x64 macros, which leaves the array
       unpowered.
     - high
     - Straps over each macro are placed from its supply-pin geometry, with
       a ``VDD`` and a ``VSS`` strap in each ``VDDARRAY!`` band. Straps over
       logic are placed separately for the drop along the rails.
     - ``make check-floorplan`` (every Metal4 supply pin column of every
       macro reached by vias from Metal5); the grid and IR-drop checks of
       the whole sign-off run (static drop 0.08% on each rail)
     - passing
   * - L-1
     - The initial pass is bound by two lmem reads per bus-phase (about 120
       cycles, about 170 with the S copy), which the first step budget left
       out.
     - low
     - Counted in the step budget. The pass takes three cycles per
       bus-phase, and iteration 1 starts about 161 cycles after the start
       edge.
     - workload (5,128 cycles a step)
     - passing
   * - L-2
     - Fetching V0, Y, S and V_old when a row finishes delays the third of
       three rows that end together by 4 cycles instead of 2.
     - medium
     - These operands are fetched while the row runs.
     - workload (825 cycles an iteration, load update 14)
     - passing
   * - L-3
     - A carry-save pair extended to 40 bits term by term can be wrong by
       2^32.
     - medium
     - Pairs are formed at 40 bits or sign-corrected, as the specification
       requires.
     - saturate (extreme products)
     - passing
   * - L-4
     - Macro inputs need up to 0.92 ns (address) and 1.05 ns (data and bit
       mask) of hold at the slow corner, on about 900 pins.
     - medium
     - Memories are clocked ahead of their registers, with delay cells where
       that is not enough.
     - clock tree with a 0.95 ns memory lead; the whole sign-off run on the
       layout of ``make finish`` at b12223d (hold +0.068 ns at the fast
       corner, +0.261 ns at the slow one)
     - passing
   * - L-5
     - Voltages held at a saturation rail for two iterations give a change
       of zero and report convergence.
     - medium
     - A saturation flag per row in the voltage beat and
       ``STATUS.SATURATED``.
     - saturate
     - passing
   * - L-6
     - A set point's bank chosen at acceptance can disagree with the step
       state when its write is made.
     - low
     - Bank and pending bit are decided in the write cycle.
     - setpoints
     - passing
   * - L-7
     - A host that holds ``vo_ready`` low keeps the step running, and the
       behaviour of ``step_start``, AHB and status was not stated.
     - low
     - ``step_busy`` covers the output stream, ``step_start`` waits, memory
       regions answer ERROR, and ``FAULT.OVERRUN`` records the overrun.
     - backpressure
     - passing
   * - L-8
     - Scan shift changes the memory port registers and can write the
       memories.
     - low
     - After shift both resets are applied and the memories reloaded, as
       the integration notes state.
     - reset_both (test mode entered after a step: outputs fall with
       ``rst_n`` through the synchronizer bypass, shift at 40 ns with
       ``scan_in`` toggling, then both resets at their minimum lengths, the
       memories loaded again and a step checked against its case file).
       ``make scan-sim`` checks the chains of the hand-off netlist.
     - passing
   * - L-9
     - A zero voltage divides by zero in the load model.
     - low
     - The reciprocal saturates, and I = 0 at V = 0.
     - saturate (zero voltage rows)
     - passing
   * - L-10
     - One tie cell for each BIST and ``A_DLY`` pin adds about 1,000 cells.
     - low
     - Counted in the outline at one tie cell for each eight tied pins.
       The repair after global placement shares tie cells up to the fanout
       limit.
     - ``make place`` at c935be2 (1,490 tie cells among 49,104 placed
       cells)
     - passing

Review of the specification changes
===================================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R-1
     - A set point accepted during the initial pass could be lost or used by
       the wrong step, because its staging entry could be read and rewritten
       in the same window.
     - high
     - ``sp_ready`` is held low through the initial pass. A beat accepted
       before the start edge is written before the pass reads the pending
       bits, and reaches the active bank in that step. A beat accepted at or
       after the start edge waits until the pass has ended.
     - setpoints, backpressure (set points in flight at start edges)
     - passing
   * - R-2
     - The logic feeding the memory port registers was reset asynchronously,
       so a reset near a ``clk`` edge could present a mixed address with the
       write enable still set.
     - high
     - The whole compute domain takes a reset whose assertion and release
       are synchronised to ``clk``.
     - reset_compute, reset_sweep, reset_both; ``make check-macro-reset``;
       ``make check-fourstate`` (every output known after both resets)
     - passing
   * - R-3
     - ``hresetn`` was described both as synchronised inside the block and
       as used directly, with no arrival budget.
     - medium
     - ``hresetn`` must be released synchronously to ``hclk``, is used
       directly by the AHB front end, and has the AHB input delay of 6.0 ns
       in the constraints and the hand-off SDC.
     - reset_fabric; the whole sign-off run on the layout of ``make
       finish`` at b12223d (recovery and removal at every corner)
     - passing

Review after the RTL freeze
===========================

The rows below come from reading the register file and the sequencer
against the coverage and mutant results of the sign-off run recorded as
"Sign-off run with the scan-mode exit in the bench". F-1 is the reason for a
change after the RTL freeze at commit b12223d. Both rows were checked by
``signoff run`` with ``--only lock,design,bench,coverage,mutants`` at commit
7e02cb9, which passed those five checks: 922 of 922 lines and 452 of 452
branches covered, 29 of 30 mutants caught over all modules and 17 of 20 in
control logic. Its survivors are the four of the record "Sign-off run on
the committed bench", F-2's among them. Synthesis, layout and equivalence
were not rerun on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - F-1
     - The register file kept a second iteration counter for the even
       iterations and took the longest-iteration figure from it when an even
       iteration was longer than every earlier one. No bench run reached
       that update, and no legal input can: the column counter runs 17 rows of
       48 columns with no stall input, the checksum compare follows the last
       column by a fixed 9 cycles, memory accesses over AHB answer ERROR
       during a step without reaching a port, set points take the lmem port
       only in free cycles, and ``vo_ready`` holds only the output stream.
       Every iteration counts 825 cycles, so the first is the longest.
     - low
     - The update and the second counter, which fed nothing else, are
       removed (commit 343be1b). ``ITER_CYCLES`` is unchanged.
     - every bench run now compares ``ITER_CYCLES`` with 825 after each
       step; ahb (memory accesses through a whole six-iteration step),
       backpressure, setpoints
     - passing
   * - F-2
     - The mutant that holds bit 5 of the load-update figure at 0 survives
       every bench run. The figure counts a path in which nothing waits (row
       finalise, the register in front of the load-update unit, its 11
       stages and the current buffer's port register), and no AHB access,
       set point or ``vo_ready`` level can stretch it, for the reasons of
       F-1. ``LOAD_CYCLES`` shows 14 after every step and 0 after a compute
       reset, so bit 5 is never set by a legal input.
     - low
     - None in the design. The mutant stays a survivor with this reason;
       the bench compares ``LOAD_CYCLES`` with 14 after each step.
     - every bench run (``LOAD_CYCLES`` against 14); ahb, backpressure,
       setpoints
     - survivor, unreachable

Review of the release 1.1 change
================================

Release 1.1 shrinks the load-update unit (specification, Load-update
pipeline) and changes nothing that the ports and registers show. The plan
of the change was reviewed by working cases through it, in the same way as
above: RV-1 to RV-3 were serious faults of the plan, RL-1 to RL-6 lesser
points. The testbench and its case files are locked for this release, so
the bench runs named here are the twelve of release 1.0, unchanged; the
faults are the sign-off configuration's ``[[fault]]`` entries, each a patch
under ``tests/faults/`` that the whole sign-off run applies to a copy of the
project and that must make the bench fail.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - RV-1
     - Counting from a row's last accumulate T, a time-shared unit runs
       lane 2's S x R near T+16 and its V x Yeff near T+18, while the
       sequencer's row operand registers take the next row's Y and S from
       about T+7; lane 2 would compute with another bus-phase's Y and S, and
       in the initial pass requests k and k + 3 would share one register set.
     - high
     - Each request's V, Y and S are written into a slot register set of
       the unit (three sets, taken in turn) while the register in front of
       the unit still holds them, and every stage reads its operands from
       the request's set through a read pointer.
     - all twelve bench runs; fault ``slot_read_late`` (Y read from the set
       of the request before)
     - passing
   * - RV-2
     - Release 1.0's product stages 1, 4, 5, 8 and 10 fall in residues 1, 1,
       2, 2 and 1 modulo 3, so four multipliers cannot serve them with one
       request every third cycle; keeping every gap needs 12 stages and
       moves ``LOAD_CYCLES`` to 15.
     - high
     - The steps are re-staged within lane 0's 14 cycles (schedule table of
       the specification): four products in residue 1, four in residue 2,
       two in residue 0, no multiplier on two stages of one residue, and the
       current's rounding and saturation in front of the port register. The
       unit's stages were timed at the slow corner before the schedule was
       accepted.
     - runs/load-schedule.rst; all twelve bench runs (``LOAD_CYCLES`` 14,
       ``ITER_CYCLES`` 825); fault ``multiplier_phases_swapped``
     - passing
   * - RV-3
     - The first target of 6,500 synthesised cells for the unit lay below
       what four multipliers, the stage registers and the slots need.
     - medium
     - The target is at most 7,500 cells; the multipliers are sized to
       their widest products (one 25 x 16, one 17 x 17, two 16 x 16).
     - runs/cells.rst, before and after in runs/release-1.1.rst
     - passing
   * - RL-1
     - Release 1.0 reads Y in stage 9, not stage 8, so every operand window
       is one cycle longer than first counted.
     - low
     - Covered by RV-1's slots: Y is read in stages 9 and 10 of the new
       schedule and its set is written again only after stage 11.
     - as RV-1
     - passing
   * - RL-2
     - "At most once in three cycles" is too weak: with mixed residues a
       request four cycles after another collides on a multiplier.
     - medium
     - A request enters exactly three cycles after the previous one or into
       an empty unit. The sequencer presents lanes 1 and 2 three and six
       cycles after lane 0, and the RTL asserts the rule.
     - all twelve bench runs (the assertion holds); fault
       ``entry_rule_broken`` (lanes one cycle apart) fails on the assertion
     - passing
   * - RL-3
     - The latency register counts lane 0 only; lanes 1 and 2 now take 17
       and 20 cycles.
     - low
     - ``LOAD_CYCLES`` still counts lane 0 (14); the specification's cycle
       budget states 17 and 20 for lanes 1 and 2.
     - all twelve bench runs (``LOAD_CYCLES`` against 14)
     - passing
   * - RL-4
     - The plan named the checksum row's result where the specification
       compares its accumulator.
     - low
     - A wording slip of the plan; the design already compares the
       accumulators (Checksum).
     - fault run of the bench
     - passing
   * - RL-5
     - The plan said both resets release through a synchroniser;
       ``hresetn`` is released synchronously to ``hclk``.
     - low
     - A wording slip of the plan; the specification's reset section and
       the design take ``hresetn`` directly, timed by recovery and removal.
     - reset_fabric, reset_both
     - passing
   * - RL-6
     - In the frozen outline the smaller netlist fills about 50%, and the
       floorplan check required 54%.
     - medium
     - The floorplan check holds die and core to the frozen figures and
       reports the utilisation, with bounds that state their reason.
     - ``make check-floorplan``
     - passing

Review of the release 1.2 change
================================

Release 1.2 cuts power by register-bank clock gates (specification, Clock
gates) and changes nothing that the ports and registers show, cycle for
cycle. The plan of the change was reviewed by working cases through it and
by recomputing its power estimate: PW-1 was a serious finding, PW-2 to PW-4
lesser ones. The testbench and its case files stay locked, so the bench runs
named here are the twelve of release 1.0, unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - PW-1
     - The plan's own estimate did not reach the 6.21 mW that 24.8 mW needs
       from 31.01 mW, and counted registers whose enable is high in nearly
       every cycle.
     - high
     - The gateable flip-flops are counted per enable from release 1.1's
       workload activity before the RTL; the always-loaded registers stay
       ungated and the memory capture registers are gated with their read
       flags.
     - runs/power-1.2.rst (measure first, and the power by part and unit
       before and after); ``[[goal]]`` on ``power_mw`` in
       signoff/zbs.toml; signoff-6: 19.72 mW
     - passing
   * - PW-2
     - The status bank's load condition depends on ``vo_ready`` in the same
       cycle; registering it would move the status past the edge at which
       ``step_busy`` falls.
     - low
     - The enable is the load condition as computed today and is timed as
       a path from the port to the gate.
     - the clock-gating setup check of ``u_regs.u_status_icg`` in the
       sign-off timing (signoff-6: +1.377 ns, slow); all twelve bench runs
       (the status figures)
     - passing
   * - PW-3
     - An enable registered in front of its gate loads a cycle late: row
       finalise would take the next row's first term.
     - low
     - No enable is registered; each is the bank's load condition in the
       same cycle, ORed with the bank's reset where it has one.
     - all twelve bench runs; equivalence of the synthesised netlist with
       the RTL; fault ``gate_enable_missing``
     - passing
   * - PW-4
     - The sign-off faults edit the text of the units that the change
       rewrites; a patch that no longer applies is a check that cannot run.
     - low
     - Each patch is derived again on the new text and must still make the
       locked bench fail.
     - the whole sign-off run's ``faults`` check (four patches; signoff-6:
       4 of 4 caught)
     - passing

Review of the release 1.3 change
================================

Release 1.3 adds a second layout level, ``zbs_compact``: release 1.2's RTL
and netlist, unchanged, in the outline that the freeze's rule gives for
that netlist (specification, Derivative zbs_compact). The level ``zbs``
stays as released in 1.2. The plan of the change was reviewed by working
cases through it and recomputing its outline: CR-1 and CR-2 were serious
findings, CR-3 and CR-4 lesser ones. No RTL changes, so the bench runs and
faults are those of release 1.2; the runs named below are the derivative's
layout runs and the checks of the frozen level.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - CR-1
     - The spine between the macro columns shrinks from 415.04 x 1247.40 um
       (517,721 um²) to 318.56 x 1186.92 um (378,105 um²), while its cells,
       the lanes' cells that extend into it from their channels and the nets
       that cross it between the columns stay. Its cell density rises by
       about 1.4 times (1.37), while the core's utilisation by the freeze's
       count rises only from 49.00% to 54.10% (1.10 times). Release 1.2's
       placement holds 162,305 um² of cells in the frozen spine
       (``runs/compact-floorplan.rst``).
     - high
     - The derivative's floorplan moves units that have no reason to sit
       between the columns, the register file and the host interfaces
       first, out of the spine by placement regions, judged on the
       congestion map at global route before detailed routing. The macro
       arrangement changes only if the spine still overflows, with a
       review entry of its own.
     - the derivative's placement and global route: overflow, the spine's
       congestion map, and its cell area before and after the regions
       (``make LEVEL=zbs_compact area-report``), recorded in
       ``runs/compact-floorplan.rst``: seven floorplans, six with regions
       (297 to 12,433 tracks of overflow after placement) and one without
       (4 tracks, kept); no overflow at routing
     - closed without the fix: the spine's density did not rise (31.6%
       placed against 31.3%), its cells fell by 26.5% without regions, and
       every floorplan with regions overflowed more; the arrangement is
       unchanged
   * - CR-2
     - Nothing kept the frozen level from changing through a script that
       both levels share: a setting changed for the derivative in
       ``flow/floorplan.tcl`` or ``flow/place.tcl`` would have moved the
       frozen layout too.
     - high
     - Each level has its own settings file (``flow/levels/zbs.tcl``,
       ``flow/levels/zbs_compact.tcl``), which no other level reads. The
       macro positions of ``zbs`` are fixed figures equal to release 1.2's.
       CI compares the sha256 of ``zbs``'s placed DEF with one recorded from
       a9702fd (``tests/digests/zbs_place_def.sha256``, written by its
       generator). The release compares ``zbs``'s GDS with release 1.2's
       (c8f48905586d...).
     - the CI digest check, seen to fail once on a changed setting of
       ``zbs`` (``runs/place-digest-check.rst``); the release's GDS
       comparison, ``make check-gds-digest`` in ``make signoff``
       (``runs/release-1.3.rst``)
     - passing
   * - CR-3
     - The floorplan report's line for a derivative applied 1.6:1 to the
       core: 315 rows of 3,970 sites, a die of 1920.96 x 1205.82 um
       (2,316,332 um²), 1.593:1, which is not the freeze's rule.
     - medium
     - The line applies 1.6:1 to the die, the rows first and then the
       sites, each rounded to whole numbers: 314 rows (314.3) x 3975 sites
       (3974.8), a die of 1923.36 x 1202.04 um, 2,311,956 um², 1.600:1
       (specification, Derivative zbs_compact).
     - the floorplan report of ``zbs`` (``build/zbs/reports/floorplan.txt``,
       equal to release 1.2's but for this line); the sign-off goal on
       ``die_area_um2`` of ``zbs_compact`` (2,311,900 to 2,312,000 um²,
       ``signoff/zbs_compact.limits.toml``)
     - passing: report line corrected (commit 6684a61); the goal met,
       2,311,956 um² (``runs/release-1.3.rst``)
   * - CR-4
     - Both levels would hand off a cell named ``zbs_top`` with different
       sizes, and a library that holds both would take one for the other.
     - medium
     - The derivative's hand-off views carry the cell name ``zbs_compact``:
       the GDS top cell, the LEF macro, the Liberty cell, the netlist
       module, the SPEF, the SDC, the pin-order file and the loop report.
       The sign-off reads the layout under the RTL's top name ``zbs_top``,
       since it requires the layout's top to be the design's top. A check of
       the project's own compares the renamed views with the signed-off
       ones.
     - ``make check-handoff`` on both levels' builds in ``make signoff``,
       seen to fail on bad copies (``runs/handoff-names.rst``); the cell
       names read in ``runs/release-1.3.rst``
     - passing

Review of the release 1.4 bench
===============================

Release 1.4 changes only the bench (``tb/``): tests written from the
interface and the specification for the surviving mutants of three draws
(``runs/mutants-1.4.rst``). The RTL, the constraints, the flow and both
layouts stay as released in 1.3. One new check fails on the design itself;
it stays in the bench, listed in ``tb/pending``, and the design is not
changed in this release.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - BN-1
     - ``sp_ready`` rises too late after the initial pass. The interface
       (Step control) has it low from the second cycle after the start edge
       and high again from the second cycle after the initial pass; the
       specification (Initial pass) has the pass begin in the third cycle
       after the start edge and take 144 cycles, so ``sp_ready`` is high in
       cycle 148. The design keeps it low up to cycle 150 and raises it in
       cycle 151: its pass (``PHASE_PASS`` in ``rtl/zbs_seq.v``) runs a 49th
       group of three lmem cycles, cycles 147 to 149, for the result and the
       copy of k = 47, so the pass spans cycles 3 to 149, 147 cycles. The
       specification's own figure of about 161 cycles from the start edge to
       iteration 1 fits the 147. Set points are not lost: a beat waits
       with ``sp_valid`` high while ``sp_ready`` is low. A host that counts
       cycles from the start edge to its next beat waits three cycles longer
       than documented.
     - low
     - None in this release, whose RTL is frozen. The fix is a functional
       ECO on the frozen database in a release of its own, or a corrected
       specification (147 cycles, ``sp_ready`` high in cycle 151) if that
       release keeps the design's pass.
     - the check in ``tb/zbs_tb_pass_ready_mon.svh``: ``sp_ready`` low in
       cycles 2 to 147 of every step of every run (passing), and high in
       cycle 148 of every step of the run setpoints, which counts the miss in
       each of its 33 steps and fails at its end (``BENCH FAIL 33 checks
       failed``); a copy of the bench with the pass set to 147 cycles passes
       all twelve runs, and one with 150 cycles fails at cycle 151
     - answered by the functional ECO eco1 in release 1.5 (Review of the
       ECO plan), whose rows EC-1 to EC-3 give the tests and runs that
       cover it; open at the frozen levels, whose RTL keeps the fault
       (``tb/pending``)

Review of the ECO plan
======================

Release 1.5 corrects BN-1 by the functional ECO eco1 on release 1.3's final
databases of both levels (specification, Initial pass and RTL freeze,
Functional ECO eco1). The specification's schedule and the interface's
cycle 148 stand, and the design is changed to meet them. The plan of the
ECO was reviewed by working cases through it and reading the flow's
scripts against it: EC-1 and EC-2 were serious findings, EC-3 a lesser
one. The bench runs named here are those of the bench as ``eco/eco1.patch``
changes it, run on the patched copy in ``build/eco1/src``. The ECO run is
recorded in ``runs/eco1.rst`` and the release's sign-off in
``runs/release-1.5.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - EC-1
     - A plan that ended only the hold on ``sp_ready`` at the end of cycle
       146, and kept the hold on the late beats' writes to the end of
       cycle 149, still raises ``sp_ready`` in cycle 151 when the input
       buffer is full. Beats accepted at the start edge and at the next
       edge fill the buffer. The buffer's full state (``full_next`` in
       ``rtl/zbs_sp_in.v``) keeps ``sp_ready`` low in cycle 148, and the
       first held beat is written only in cycle 150.
     - high
     - Both holds end with the pass's last read group, at the end of cycle
       146. That opens a hazard on the pending bits. A late beat for
       k = 47 written in cycle 147 or 148 would have its pending bit
       cleared by the copy of k = 47 in cycle 149, and the next step would
       not use it. Each pending bit is therefore cleared two cycles after
       the pass reads it, in the first cycle of group k + 1, whether it
       was set or not, and a write in the same cycle sets it
       (specification, Initial pass).
     - the cycle-148 check (``tb/zbs_tb_pass_ready_mon.svh``) judged in
       every step of every run; a case with the input buffer full at the
       start edge; late beats for k = 47 and for another k written in
       cycles 147 and 148, with ``PENDING0`` and ``PENDING1`` checked;
       the bench check of both ECO configurations
       (``runs/release-1.5.rst``)
     - closed: the tests are in ``eco/eco1.patch`` (``late_beats_at_pass_end``
       in the run setpoints); the bench check passes 12 of 12 runs and
       gatesim 24 of 24 at both ECO configurations (``runs/eco1.rst``), and
       the unpatched RTL and the fix without the pending-bit protection
       each fail it (``runs/mutants-1.5.rst``)
   * - EC-2
     - The frozen flow's timing ECO (``flow/eco.tcl``) would run on the
       frozen database and move start cells. It reads the frozen level's
       sign-off parasitics, repairs the whole design with no cell locked,
       and writes the frozen level's ``final.odb`` and ``final.gds`` again,
       which are the ECO's start and the GDS that the digest check
       compares.
     - high
     - The functional ECO has its own script, ``flow/eco1.tcl``, with its
       own steps. Every start cell is locked around each legalisation,
       parasitics come from the ECO layout's own extraction, and every
       output goes to the ECO's build folder (``build/L_eco1``).
       ``flow/eco.tcl`` stays with the frozen flow.
     - the ECO run record (``runs/eco1.rst``: cells moved 0, the frozen
       levels' GDS digests unchanged after the ECO); the ``[frozen]``
       check and the goal on cells moved of both ECO configurations
       (``runs/release-1.5.rst``)
     - closed: cells moved 0 at both levels, the frozen GDS digests
       unchanged after the ECO, and the ``[frozen]`` check passes with
       only the swept cells excepted (``runs/eco1.rst``)
   * - EC-3
     - The project's four faults (``slot_read_late``,
       ``multiplier_phases_swapped``, ``entry_rule_broken``,
       ``gate_enable_missing``) would drop out of the signed-off run. They
       stand in the frozen configurations, which the release's sign-off
       no longer runs. Carried unchanged into the ECO configurations, each
       fault would be planted in ``rtl/`` while the ECO's bench compiles
       the patched copy in ``build/eco1/src``, which nothing makes again,
       so the bench would run without the fault.
     - medium
     - Both ECO configurations carry all four faults
       (``signoff/eco1.common.toml``), each with the build command ``make
       ECO=eco1 eco-source``, which makes the patched copy again from the
       faulted ``rtl/`` and the ECO's patch. Each fault patch applies
       beside the ECO's patch: each of the four, followed by
       ``eco/eco1.patch``, applies with ``patch -p1`` to a copy of
       ``rtl/``, ``tb/`` and ``tests/cases/`` of commit f539758.
     - the ``faults`` check of both ECO configurations
       (``runs/release-1.5.rst``)
     - closed: 4 of 4 faults caught at both ECO configurations
       (``runs/eco1.rst``)

Review of the speed grade plan
==============================

Release 1.6 adds the speed grade ``zbs_150``, release 1.5's function at a
compute clock of 150 MHz in the outline of ``zbs`` (specification, Speed
grade zbs_150). SG-1 to SG-3 and SG-7 were serious findings, SG-4 to SG-6
lesser ones. SG-7 was found by running the bench at the grade's period. The
grade's layout and its figures are recorded in ``runs/zbs_150.rst``, and the
release's sign-off in ``runs/release-1.6.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - SG-1
     - ``hresetn`` into its ``clk`` synchronizer cannot be closed by
       placement. The AHB budget counts its 6.0 ns from ``hclk``'s arrival
       at the fabric registers, so the port's change arrives about 7.4 ns
       after the clock edge, beyond a one-period bound of 6.667 ns with no
       wire at all.
     - high
     - The bound is derived from what the synchronizer needs: it passes a
       level seen at two ``clk`` edges, and ``hresetn`` stays low for at
       least four ``clk`` periods, so a path of two periods (13.334 ns)
       still clears ``FAULT.LOST`` within the minimum low time
       (``constraints/zbs_150_func.sdc``; specification, Bounds derived for
       the grade's clock). The handshake keeps one period.
     - the grade's whole sign-off run (``path delay`` group, slow corner);
       the bench's reset_fabric and reset_both runs at 6.667 ns
     - closed: +4.940 ns at sign-off; against one period the path reads
       -0.403 ns placed and -1.772 ns routed (``runs/zbs_150.rst``). The
       bench applies ``hresetn`` at its minimum length in RTL and zero-delay
       gate simulation, which do not exercise the path's delay.
   * - SG-2
     - The flow's timer read up to 1.2 ns below the sign-off timer, so at
       150 MHz the flow would repair violations that sign-off does not see,
       or never meet its own pre-route gate.
     - high
     - Correlation of both timers on release 1.3's ``zbs``, group by group
       and endpoint by endpoint at both corners. The layout tool's factor on
       late data (1.15 with both corners loaded, on top of the derates) and
       its crosstalk terms account for nearly all of it. The grade's set-up
       (``tools/timing_matched.tcl``) reads plain timing; the remaining
       offsets of extraction are stated per group.
     - ``runs/timer-correlation.rst``; the grade's placed and routed figures
       by both timers (``runs/zbs_150-tables.rst``)
     - closed: on the grade's layout the flow reads within -0.074 to
       +0.070 ns of sign-off's setup slack per group at the slow corner
   * - SG-3
     - With ideal clocks every Z memory read path fails at placement: the
       512x64 read needs about 7.3 ns with the derate, the capture
       register's setup and the uncertainty.
     - high
     - A memory lead of 1.10 ns is planned (``flow/levels/zbs_150.tcl``),
       taken as clock latency on each memory's ``A_CLK`` by placement and
       repair (``flow/place.tcl``), and built by the clock tree
       (``flow/cts.tcl``).
     - the memory leads and read slacks of the grade's whole sign-off run
       (``runs/zbs_150.rst``)
     - closed: without the lead 192 capture registers fail by up to
       0.683 ns at placement; the tree builds leads of 1.109 to 1.162 ns
       and the read paths keep +0.371 ns or more at sign-off
   * - SG-4
     - A power ceiling of 31.0 mW scaled release 1.2's goal, not its
       measurement.
     - medium
     - The goal is at most 27.0 mW, in ``signoff/zbs_150.toml``.
     - the ``goals`` check of the grade's sign-off run
     - closed: 22.94 mW
   * - SG-5
     - "A 40 us step" did not follow from the 6,000-cycle goal.
     - low
     - The specification states the measured step, 5,128 cycles, 34.2 us
       at 6.667 ns.
     - the bench's step figure at 6.667 ns
     - closed: 5,128 cycles in the grade's sign-off run
   * - SG-6
     - A bench fault left in the locked bench at 6.667 ns would fail the
       run, and with it gate simulation, coverage and mutants.
     - medium
     - Such a fault is listed with its cause and the correction it needs,
       and the grade is then released as not signed off. None besides SG-7
       was found.
     - the bench at 6.667 ns, first of the grade's runs
       (``runs/bench-zbs_150.rst``)
     - closed: 12 of 12 runs pass at 6.667 ns after SG-7's correction
   * - SG-7
     - The bench failed reset_both seeds 8 and 9 at 6.667 ns: its compute
       reset driver waited for an ``hclk`` edge clear of the ``clk`` edges,
       which at the exact 2:1 ratio of the bench's whole-picosecond periods
       took up to 300 ``hclk`` cycles, so ``rst_n`` was still low when the
       accesses began.
     - high
     - The driver releases ``rst_n`` in the same ``hclk`` cycle, moved
       clear of both clocks' edges (``tb/zbs_tb_drive.svh``); no check
       changed.
     - the twelve runs before and after at 6.667 ns, whose
       whole-picosecond periods of 6.668 and 13.334 ns are an exact 2:1
       ratio, and at 8.333 ns, and the runs at 6.666 ns, where the phase
       drifts the other way (``runs/bench-zbs_150.rst``)
     - closed: 10 of 12 before and 12 of 12 after at 6.667 ns; 12 of 12 at
       8.333 ns at both ECO configurations, with coverage and mutants
       unchanged

Functional ECO eco2 and the bench of release 1.7
================================================

Release 1.7 corrects IF-1 and IF-2, two faults of release 1.5's function,
by the functional ECO eco2 on the final databases of ``zbs`` and
``zbs_compact`` with eco1 and of ``zbs_150`` (specification, Functional ECO
eco2). IF-3 to IF-5 are outcomes that the interface gives and that no run
checked. EF-1 to EF-3 are findings on the form of the ECO and of its bench.
IF-1, IF-2 and EF-2 are serious findings, the others lesser ones. The bench
runs named here are those of the bench as ``eco/eco1.patch`` and
``eco/eco2.patch`` change it, run on the patched copy in
``build/eco2/src``. The sign-off's bench takes at most twelve runs, so the
four checks of this release are tasks, not runs of their own. Each runs
after the test of the same subject in one of the twelve runs of release
1.5: ``+test=setpoints +seed=2`` runs the task outcomes, ``+test=ahb
+seed=4`` runs host_waits and then host_stream, and ``+test=reset_sweep
+seed=7`` runs lost_sweep. Each task can also be run alone
(``+test=outcomes``, ``+test=host_waits``, ``+test=host_stream``,
``+test=lost_sweep``). All twelve runs pass on eco2 with ``clk`` at
8.333 ns and at 6.667 ns. On release 1.5's function the runs ahb and
reset_sweep fail on IF-2 and IF-1, and the other ten pass. The faults named
"planted" are changes made in copies of the RTL outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - IF-1
     - eco1 clears the initial pass's pending bit of k at the end of cycle
       3k + 6 after the start edge, two cycles before the copy of the
       staged S into the active half (cycle 3k + 8, written by the macro
       at edge 3k + 9). A compute reset that takes effect at edge 3k + 7
       or 3k + 8, with that bit the only one set and no beat held, finds
       no pending bit and no held beat. It loses the staged S without
       setting ``FAULT.LOST``, which the interface (Registers) sets for
       every set point accepted and not yet in the active half.
     - high
     - The copy in flight counts for ``LOST`` at edges 3k + 7 and 3k + 8
       and not at 3k + 9 or later (``sp_copy_in_flight``; specification,
       Functional ECO eco2). The clear at the end of cycle 3k + 6 stays,
       since it keeps a late beat for k = 47 pending (EC-1). The
       interface's definition of ``LOST`` names the staged value that the
       pass has read and not yet written.
     - lost_sweep, in the run reset_sweep (seed 7): k = 0, one k from 1
       to 46 and k = 47, a compute reset taking effect at each edge from
       3k + 5 to 3k + 10, ``LOST`` and both halves of S read after each
     - closed: reset_sweep fails on release 1.5's function in lost_sweep
       with ``compute reset at edge 3k + 7 = 7 after the start edge,
       k = 0: FAULT.LOST reads 0, expected 1 (at 1027892.268 ns)`` at
       8.333 ns, and at 952568.502 ns at 6.667 ns. Run alone, lost_sweep
       fails there at edges 3k + 7 and 3k + 8 for all three k. Both pass
       on eco2. The monitor keeps a k whose bit was set at the start edge
       pending for ``LOST`` until its copy edge (start edge + 3k + 9), and
       restores the old active S in its model when a reset comes before.
       lost_sweep checks the monitor's expectation against its own. The
       sign-off's bench check passes on the three eco2 configurations.
   * - IF-2
     - While no step runs, lmem gives its port to a waiting set-point
       write before the host, so a back-to-back set-point stream holds an
       AHB access to lmem, with ``ahb_hreadyout`` low, for as long as the
       stream runs. The interface (Transfers) gives every crossing access
       6 to 13 wait states.
     - high
     - A waiting host access to lmem holds the set-point write off in the
       cycle in which it is granted (``sp_host_wait``), so the host is
       granted in the first cycle of its request in the compute domain, as
       on every other memory. The beat waits in the input buffer, and
       ``sp_ready`` falls when it is full. The interface's row for a host
       lmem access meeting a set-point write while no step runs changes to
       the host going first, and Transfers gives the bound in ``clk``
       cycles.
     - host_stream, in the run ahb (seed 4): four streams of 336 beats
       with ``sp_valid`` high throughout, host reads and writes of lmem
       words 0 to 47 during them, each access within 13 wait states,
       ``sp_ready`` low one cycle for each host access, S of each k and
       the host's words read back
     - closed: ahb fails on release 1.5's function in host_stream with
       ``host stream 0: lmem read 0x60fc, address phase 1 clk cycles into
       the stream: 215 wait states, bound 13 (at 1556371.333 ns)`` at
       8.333 ns, and with 173 wait states at 6.667 ns. It passes on eco2.
       Runs of host_stream alone (seeds 11 to 22) give at most 11 wait
       states at 8.333 ns and 10 at 6.667 ns over 96 streams. The
       sign-off's bench check passes on the three eco2 configurations.
   * - IF-3
     - The interface (Requests that meet) gives the outcome of a ``CTRL``
       or ``TOL`` write that takes effect at a start edge: the step uses
       the value held before the edge, and the written value holds after
       it. No run of release 1.6's bench aimed a write at a start edge.
     - low
     - None in the design. The task outcomes aims each write at the start
       edge and at one edge before and one after it, through the
       crossing's latency measured at ``step_fault``, and judges the
       step's voltage beats against reference steps and the register
       after the edge.
     - outcomes, in the run setpoints (seed 2)
     - closed: passes on release 1.5's function and on eco2. Two planted
       faults fail it, the start edge's clear of ``FLAT`` winning over the
       write (``register 0x004 reads 0x00000000, expected 0x00000001``)
       and ``TOL`` passed to the step at the edge of its write.
   * - IF-4
     - The bench's monitor accepted either value of ``FAULT.OVERRUN``
       after one ``clk`` edge with ``step_start`` and ``vo_valid`` high and
       ``vo_ready`` low, and required 1 only after two such edges in a
       row. The interface sets the bit at one such edge, so a design that
       needed two passed every run.
     - low
     - The monitor (``tb/zbs_tb_monitor.svh`` as ``eco/eco2.patch``
       changes it) requires ``OVERRUN`` after one such edge, except the
       edge at which a compute reset takes effect. The task outcomes makes
       exactly one such edge after ``FAULT`` is cleared and reads the bit.
     - outcomes; the monitor in every run
     - closed: with the monitor's rule, the tests of all twelve runs and
       the task outcomes pass on release 1.5's function, where ahb and
       reset_sweep then fail in host_stream and lost_sweep on IF-2 and
       IF-1. All twelve runs pass on eco2.
       A planted fault that sets the bit only after two edges fails
       outcomes (``FAULT = 0x00 (error 0) after one edge with step_start
       high and the beat waiting, OVERRUN expected``).
   * - IF-5
     - The interface (Requests that meet) gives that a setting event wins
       over a write of 1 in the same cycle. No run of release 1.6's bench
       aimed a write of 1 to ``FAULT.BADIDX`` at the edge at which a bad
       beat sets it.
     - low
     - None in the design. The task outcomes sweeps the edge of the write
       from two edges before to six after the accepting edge A of a bad
       beat and reads the bit after each. The interface gives the setting
       edge, A + 2.
     - outcomes
     - closed: the bit reads 1 for every write up to edge A + 2 and 0 for
       every later one, on release 1.5's function and on eco2. A planted
       fault in which the write wins fails it at A + 2.
   * - EF-1
     - Three layouts are made under the one ECO name eco2. A view under
       another cell name than its start's would not replace the start's
       view in a chip's library, and two views under ``zbs_top`` would
       clash as in CR-4.
     - medium
     - The eco2 views keep their starts' cell names, ``zbs_top``,
       ``zbs_compact`` and ``zbs_150``, and ``make signoff`` runs ``make
       check-handoff`` on each eco2 build.
     - ``make check-handoff`` on the three eco2 builds in ``make
       signoff``
     - closed: the project's own checks pass on the three eco2 layouts,
       with the hand-off names ``zbs_top``, ``zbs_compact`` and
       ``zbs_150``
   * - EF-2
     - Made with the settings of the 120 MHz ECOs, the speed grade's ECO
       would take its new gates from the synthesis at 120 MHz, be judged
       with the 120 MHz design file and modes and the frozen levels'
       timing set-up, and run its bench at 8.333 ns. Nothing would then
       read the new gates at the grade's period.
     - high
     - ``zbs_150_eco2`` takes its new gates from a synthesis of the eco2
       copy at the grade's constraints (``build/eco2_zbs_150/synth.v``,
       ``constraints/zbs_150_func.sdc``). It is judged with its own design
       file ``eco/zbs_150_eco2_design.json``, the grade's modes
       ``signoff/zbs_150.modes.toml`` and the grade's timing set-up of the
       layout flow, and its bench runs at 6.667 ns.
     - the whole sign-off run of ``signoff/zbs_150_eco2.toml``
     - closed: the run with ``--record`` at commit 133940a ends with
       SIGNOFF PASS, 31 checks passed, the bench at 6.667 ns and a worst
       setup slack of +0.235 ns at ``clk`` 6.667 ns
   * - EF-3
     - A stream check that read back S of each k without fixing which
       value each half holds, and let host writes fall on any lmem word,
       would judge outcomes that the interface does not fix. A host write
       of an S word meets set-point writes of the same half in the order
       that the phase of the clocks gives (Requests that meet), and a beat
       written while no step runs goes to the active half only.
     - medium
     - host_stream takes each k's last beat for the active half and the
       value before the stream for the staging half, ends each stream
       with two beats for every k, and makes its host writes to lmem words
       0 to 47 (Y and V0) only.
     - host_stream
     - closed: passes on eco2 at 8.333 ns and 6.667 ns

Open items of earlier releases
==============================

The rows below are the points that the records of releases 1.4 to 1.6 left
unchecked or unstated, with the run or task of release 1.7 that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - OP-1
     - The interface's 6 to 13 wait states of a crossing access (Transfers)
       rested on a unit simulation that is not part of the repository. No
       bench run measured or checked them.
     - low
     - None in the design. host_waits checks every access against the
       range and prints the range of each kind, and host_stream checks
       lmem accesses during a set-point stream against 13. The interface
       gives the measured figures with their runs.
     - runs of host_waits alone, seeds 12 to 21, and of host_stream
       alone, seeds 11 to 22, at 8.333 ns and 6.667 ns. Within the twelve
       runs both tasks run in ahb, seed 4.
     - closed: every access within 6 to 13
   * - OP-2
     - The first crossing access after ``hresetn`` was said to wait two
       ``hclk`` cycles more, which no run checked (``runs/mutants-1.4.rst``,
       Open).
     - low
     - The statement was wrong. The interface now gives the measured
       figure: only an access with its address phase in the first
       ``hclk`` cycle after the release waits longer, exactly one cycle
       more than the same access made at the phase of the next ``hclk``
       edge, and 0 to 2 more than the same access made later at the same
       phase of ``clk``.
     - runs of host_waits alone, seeds 12 to 21, at 8.333 ns and
       6.667 ns
     - closed: statement corrected. The figure is printed by the task and
       not checked, since the host must not rely on wait states.
   * - OP-3
     - The order in which ``FAULT.BADIDX`` is set against valid beats
       waiting in the input buffer during the initial pass, and an index
       above 47 among the held late beats, were not checked
       (``runs/mutants-1.4.rst``, Open; ``runs/mutants-1.5.rst``).
     - low
     - None in the design. The interface states that such a beat is not
       held, is dropped when it reaches the head of the input buffer and
       sets ``BADIDX`` then, and that valid beats keep their order.
     - outcomes: a bad beat behind and ahead of a held valid beat, and
       beside held late beats for k = 47, with ``PENDING0``,
       ``PENDING1``, ``BADIDX``, the staging halves and the next step's
       currents checked
     - closed: passes on release 1.5's function and on eco2, and two
       planted faults fail it. ``BADIDX`` during the pass is judged only
       where the bad beat waits behind a held valid beat (0). With the bad
       beat at the head the task prints the bit (1 in a run of outcomes
       alone with seed 12) and does not judge it.
   * - OP-4
     - The outcome of an AHB write of the staging half of S of a pending k
       was not stated (``runs/mutants-1.4.rst``, Open).
     - low
     - None in the design. The interface states it (Requests that meet).
       The bytes written replace those of the staged value, the bit stays
       set, and the next pass copies the staging half. A set point for k
       written while no step runs after the write clears the bit.
     - outcomes: a word and a half-word write of the staging half, a
       write of the active half of k = 47, and a set point after a
       staging write, with ``PENDING0``, ``PENDING1`` and both halves read
       before and after the next step
     - closed: passes on release 1.5's function and on eco2. A planted
       fault in which the AHB write clears the bit fails it (``PENDING
       0x800000000000 after the host's writes, expected
       0x804008000000``).
   * - OP-5
     - Step D of the task ``late_beats_at_pass_end`` (run setpoints) failed
       on none of the faults planted for eco1 on its own, and no fault was
       found that only step D catches (``runs/mutants-1.5.rst``).
     - low
     - None needed. A planted fault that only step D catches exists: the
       initial pass drops its copy of k when a set point for the same k
       was written in the cycle just before the copy. Only step D writes a
       beat for k = 47 in cycle 148, right before the copy in cycle 149.
     - setpoints (``+test=setpoints +seed=2``)
     - closed: setpoints fails on that fault (``read 0xc1db61ac at
       0x6378, expected 0xc20e617b``, the active half of k = 47), and the
       tests of the other eleven runs and the task outcomes pass on it.
       The fault was planted in release 1.5's function.
   * - OP-6
     - In the simulator used for the sustained figures the run ahb
       (``+test=ahb +seed=4``) stopped on its watchdog at 1500 us, at
       6.667 ns and at 8.333 ns, and its cause was not traced
       (``runs/bench-zbs_150.rst``).
     - low
     - A bench fault, not a fault of that simulator. The run started a step
       on memory words that it never wrote. That simulator is four-state
       and read them as unknown, which froze the step at the end of its
       first iteration. The run now loads the workload case before its
       step.
     - the tests of the twelve runs in that simulator at 6.667 ns and
       8.333 ns, on release 1.5's function and on eco2
     - closed: the twelve pass in each of the four cases. The tasks of
       release 1.7 were not run in that simulator.

Review of the released function after release 1.7
=================================================

The released function of release 1.7, both ECO patches applied, was worked
through by reading the RTL with concrete cases: the AHB-Lite slave, the
crossing, the register file and the resets, and step control, the
iteration loop, convergence, the checksum row, the arithmetic against the
model and the voltage stream out. No serious fault was found. The review of
the release's records added R7-3 to R7-5. None of the five items changes
the function or a layout. Release 1.8 answers them with the rows below, and
the three eco2 layouts rebuild to release 1.7's GDS digests
(``runs/release-1.8.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R7-1
     - ``hresetn`` high, the compute domain in reset or not yet ready, a
       word read of 0x0000 with no access in flight. The front end takes it
       as a crossing access, refuses it in the first data-phase cycle and
       raises ``ahb_hresp`` at the next edge, so the first data-phase
       cycle is an OKAY wait state and ERROR runs in the second and third.
       In the first ``hclk`` cycle after ``hresetn`` rises one more OKAY
       wait state comes first. The interface said that the first
       data-phase cycle is the first ERROR cycle.
     - low
     - The RTL is frozen. The interface (Transfers, ERROR responses,
       Resets) states the refusal's timing as the RTL gives it, in both
       cases, and the format errors' ERROR from the first data-phase cycle.
     - ``make check-handshake`` (``runs/handshake-unit.rst``): every
       refusal and format error of 32 runs checked cycle by cycle;
       ``make check-handshake-probe`` fails on the old timing
     - closed
   * - R7-2
     - At the minimum ``rst_n`` length the internal compute reset can end
       before the ``hclk`` side has dropped ``h_req``. The specification
       (Compute reset, Minimum lengths) said that the request is withdrawn
       before the compute side leaves reset and gave that as a reason for
       the minimum length.
     - low
     - Both passages say what the handshake does: ``h_req`` falls at the
       third ``hclk`` edge after the internal reset falls, up to 6.7 ns
       after the compute side leaves reset at 40 ns of ``rst_n``, and
       ``c_armed`` is set only once the request is seen low, so no request
       is started again.
     - the unit simulation's withdrawal rounds: up to 6.68 ns late in 12 of
       128 resets at 8.333 ns and 6.48 ns in 5 of 128 at 6.667 ns, none
       started again
     - closed
   * - R7-3
     - The interface's range of 6 to 13 wait states rested on a unit
       simulation that was not in the repository.
     - low
     - The specification derives the range from the handshake's stages
       (Wait states of a crossing access): 7 to 9, 8 to 9 and 9 to 11 wait
       states for a register access, a memory write and a memory read at
       8.333 ns, 6 to 8, 7 to 9 and 8 to 10 at 6.667 ns. The interface
       states it and names the unit simulation. 13 stays the bench's check
       figure, since the bench is locked.
     - ``make check-handshake``: every crossing access within its derived
       range, both ends of every range reached; ``make
       check-handshake-probe`` fails on a bound of 10
     - closed
   * - R7-4
     - On ``zbs_eco2`` the flow's own timing after the ECO read -1.194 ns
       setup on the new lmem-port path (-0.247 ns on ``zbs_compact_eco2``)
       where the sign-off timer reads +1.350 ns and +1.885 ns, beyond the
       recorded offsets, with no cause given.
     - medium
     - The cause was the flow's: the ECO stage timed its result with the
       frozen levels' set-up, the aim with its share of 1.15, crosstalk
       terms and stacked inputs, which the sign-off timer does not apply
       (2.505 ns on that path, in its cell delays). The ECO stage and an
       ECO build's finish now report with the matched set-up after their
       database is written, and the stage writes its changed endpoints'
       slacks. The layout steps keep their set-up, since the router
       depends on it.
     - ``runs/eco-timer.rst``; ``make check-eco-timer`` in make signoff
       on each eco2 layout (offsets -0.085 to +0.068 ns setup and -0.022
       to +0.041 ns hold), with its probe
     - closed
   * - R7-5
     - doc/spec.rst, doc/design_review.rst and several run records cited
       files in tools/ whose names named the layout tool.
     - low
     - ``tools/timing_aim.tcl`` and ``tools/timing_matched.tcl``, renamed
       in a commit of tools/ alone (8b4e94d); the citations follow. No
       other file in tools/ is cited from outside it by a name that names a
       tool.
     - the eight GDS digests of make signoff; the frozen hand-off digests,
       whose loop report names the hook's path, with release 1.3's digest
       for the old path
     - closed

Review of the release 1.9 change and of release 1.8
===================================================

The plan of release 1.9, the level ``zbs_120`` (specification, Level
zbs_120), was reviewed against the requirements, the project as released,
the Makefile, the route stage and the sign-off configurations, with the
margins, the power and area goals, the memory paths at 8.333 ns, the
utilisation and the CI time recomputed. It found three serious and two
lesser items (RC-1 to RC-5), and a reading of release 1.8 found one more
(R8-1). Release 1.9 answers them with the rows below
(``runs/zbs_120.rst``, ``runs/release-1.9.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - RC-1
     - The plan named the views ``zbs_120`` and said that the level takes
       ``zbs_eco2``'s place with no change at the chip level, but the chip
       instantiates ``zbs_top``. The footprint check compares pins and
       supply shapes only and would have passed.
     - high
     - The views carry the cell name ``zbs_top`` (``HANDOFF_CELL_zbs_120``),
       in the level's own folder ``build/zbs_120/handoff``.
     - ``make LEVEL=zbs_120 check-handoff`` in make signoff
     - closed
   * - RC-2
     - The plan compared the grade's 153 pJ a cycle with ``zbs_eco2``'s
       164 pJ, but the workload run's length is set by the AHB loading on
       ``hclk``, so the grade's run has more ``clk`` cycles, most of them
       idle.
     - high
     - The grade's final layout was measured on the 120 MHz workload first
       (``signoff/zbs_150_eco2_at_120.toml``, power check alone): 19.24 mW
       against ``zbs_eco2``'s 19.72 mW. The goal is 19.4 mW.
     - that power check, and ``zbs_120``'s whole sign-off run: 18.99 mW
     - closed
   * - RC-3
     - The offsets describe the flow's extraction of a finished layout, but
       the route stage repaired on the extracted wires only while a slack
       was negative, so a margin met on global routes could be lost after
       routing.
     - high
     - The margins apply to the flow's reading on its extraction of the
       routed layout, and the route stage repairs on the extracted wires
       whenever a slack is below its margin (``flow/route.tcl``). The
       level's extraction found a further cause: the flow gave each cut
       2 ohms where the sign-off gives 20, and read up to 0.225 ns more
       setup slack than the sign-off on long nets. ``zbs_120`` extracts
       with the tech LEF's cut resistance.
     - the route and final reports of ``zbs_120`` beside its sign-off run:
       setup +0.234 against +0.264 ns, hold at the fast corner +0.060
       against +0.056 ns
     - closed
   * - RC-4
     - The hold offsets quoted were the slow corner's; a fast-corner margin
       set from them would pad hold cells that the recovery means to
       remove.
     - low
     - Each corner has its own margin: setup 0.08 ns, hold 0.08 ns at the
       slow corner (every endpoint of the speed grade's layout read up to
       +0.072 ns there, beyond the +0.060 ns of the group record) and
       0.04 ns at the fast corner.
     - ``make LEVEL=zbs_120 check-endpoints``: hold offsets at most
       +0.070 ns (slow) and +0.025 ns (fast) over every endpoint
     - closed
   * - RC-5
     - Release 1.8's ECO timing check fails on any setup offset below
       -0.102 ns, but the matched set-up reads ``clk`` output checks up to
       0.135 ns below the sign-off, which is pessimism and costs no margin.
     - low
     - ``make check-endpoints`` fails only on an offset above the recorded
       maximum and lists those below the recorded minimum by kind of
       endpoint with their cause (output ports: the reference pin of the
       port delays is derated and chosen differently by the two timers).
     - ``make LEVEL=zbs_120 check-endpoints`` and its probe, which fails on
       the flow's slacks shifted by 0.1 ns
     - closed
   * - R8-1
     - ``runs/eco-timer.rst`` quoted the layout tool's message numbers, the
       option string it prints and its timing command with options.
     - low
     - The record names the set-ups and their terms in the project's words
       and cites ``tools/timing-settings.rst`` (Set-ups of the ECO timing
       record), which holds the tool's command, options and messages; no
       figure changed.
     - commits 8930c3b (tools/ alone) and 5441010
     - closed

Functional ECO eco3 and the bench of release 1.10
=================================================

A reading of the released function against the requirements' rule that no
port accepts a transfer while the logic behind it is in reset, and against
the interface's ``FAULT.LOST``, found one serious fault (IF-6). Release
1.10 corrects it by the functional ECO eco3 on the final database of
release 1.9's ``zbs_120`` (specification, Functional ECO eco3). The bench
named here is the bench as the three patches change it, run on the patched
copy in ``build/eco3/src``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - IF-6
     - No step runs, the input buffer is empty and no pending bit is set.
       A set-point beat accepted at the edge X at which the compute reset
       takes effect is loaded into the input buffer at X, and the reset
       clears it just after X. ``pending_seen`` samples at X the state of
       the cycle before, in which the beat is not yet held, so ``LOST``
       stays 0 and the beat is lost (any k, one above 47 included, which
       sets no ``BADIDX`` either). A host that reads ``LOST`` = 0 keeps
       the old S of that k.
     - high
     - eco3: ``zbs_sp_in`` drives ``accepting`` (``sp_valid &
       sp_ready``) and ``zbs_regs`` samples ``pending_seen <= pending_any
       | sp_held | sp_accepting | sp_copy_in_flight``. The interface
       states that such a beat sets ``LOST`` (Registers, Resets).
     - bench test reset_accept in the run reset_sweep (seed 7): beats
       at X with k = 40 and S = 0xF7CE0902, with a k above 47 and with a
       random k, and at X - 1 for contrast; ``FAULT``, ``PENDING0``,
       ``PENDING1`` and both halves of S read after the reset. It fails on
       release 1.9's function in the four trials at X (``FAULT`` reads 0,
       0x20 expected), and ``make eco3-bench-probe`` requires that outcome
       and a pass on eco3.
     - closed on ``zbs_120_eco3``; open on ``zbs_120``, ``zbs_eco2``,
       ``zbs_compact_eco2`` and ``zbs_150_eco2``, which stay as released
       (README)
