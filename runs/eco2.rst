ECO eco2: IF-1 and IF-2 corrected on the released layouts
=========================================================

The functional ECO eco2 corrects the faults IF-1 and IF-2 (doc/design_review.rst) on three released final
databases: release 1.5's ``zbs_eco1`` and ``zbs_compact_eco1`` and release 1.6's speed grade ``zbs_150``. The
change is the patch ``eco/eco2.patch``, applied after ``eco/eco1.patch`` to a copy of the sources in
``build/eco2/src`` (``make ECO=eco2 eco-source``). The copy is synthesised by the frozen script and settings at
120 MHz (``build/eco2/synth.v``) and at the grade's constraints (``build/eco2_zbs_150/synth.v``).
``flow/eco_netlist.py`` takes the difference between each start's netlist and its synthesis, and
``flow/functional_eco.tcl`` applies it to the start's ``final.odb`` (``make LEVEL=L ECO=eco2 finish`` for L in
``zbs``, ``zbs_compact`` and ``zbs_150``). The layout figures come from the ``--record`` runs of the three
configurations at commit 133940a (``signoff run signoff/NAME.toml --record``) on the layouts that make builds
from it, which the later commits up to the release leave unchanged, and from the ECO stage's reports in
``build/L_eco2/reports/``. runs/release-1.7.rst gives the release run from a clean checkout.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Fault
     - Release 1.5's function
     - eco2
   * - IF-1
     - The initial pass clears the pending bit of k at the end of cycle 3k + 6 and copies the staged S at
       edge 3k + 9. A compute reset that takes effect at edge 3k + 7 or 3k + 8 loses that S without setting
       ``FAULT.LOST``.
     - ``zbs_seq.v`` drives ``sp_copy_in_flight = (pass_result & pending_current) | pass_copy`` (cycles
       3k + 7 and 3k + 8 of a k that was pending), and ``zbs_regs.v`` counts it with the pending bits and the
       held beats for ``LOST``.
   * - IF-2
     - While no step runs, lmem serves a waiting set-point write before the host, so a back-to-back stream
       holds an AHB access to lmem, and the bus with it, as long as the stream runs.
     - ``zbs_seq.v`` drives ``sp_host_wait = mem_req & !step_busy & (mem_sel == SEL_LMEM)``, and
       ``zbs_sp_in.v`` holds its write request off while it is high, so the lmem arbitration as released
       (sequencer, set-point write, host) grants the host in the cycle after its request reaches the compute
       domain.

No register, clock gate or port is added. The form of IF-2 was chosen on the netlist difference: a first form
changed the lmem port's priority and the grant in ``zbs_seq.v`` and the set-point input's grant, and its
difference at ``zbs`` gave no result in over 30 minutes with the tool as it stood then; holding the write
request off in the set-point input gives the same behaviour at the ports and is mended at one net.

Bench
-----

The new checks are tasks of the bench, run after the test of the same subject in three of the twelve runs,
since the sign-off's bench takes at most twelve: ``+test=setpoints +seed=2`` runs ``outcomes`` (IF-3 to IF-5,
the staging-half write of a pending k, bad indices during the initial pass and among held late beats),
``+test=ahb +seed=4`` runs ``host_waits`` and ``host_stream`` (the wait-state range and IF-2), and
``+test=reset_sweep +seed=7`` runs ``lost_sweep`` (IF-1). The monitor requires ``OVERRUN`` after one edge
(IF-4) and keeps a staged S pending for ``LOST`` until its copy edge. ``test_ahb`` loads a case before its step:
in the four-state simulator used for the sustained figures the step read memory words that the run had never
written, their unknown values stopped the convergence decision, and the run ended at its watchdog.

Each of the twelve runs, in the sign-off's simulator with the bench of eco2, on release 1.5's RTL (eco1's
copy) and on eco2's:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5's function, clk 8.333 ns
     - Release 1.5's function, clk 6.667 ns
     - eco2, both periods
   * - ``ahb +seed=4``
     - fails: host stream 0, lmem read 0x60fc, address phase 1 clk cycle into the stream: 215 wait states,
       bound 13
     - fails: the same access, 173 wait states
     - passes
   * - ``reset_sweep +seed=7``
     - fails: compute reset at edge 3k + 7 = 7 after the start edge, k = 0: ``FAULT.LOST`` reads 0, expected 1
     - fails: the same check
     - passes
   * - the other ten
     - pass
     - pass
     - pass

Run alone (``+test=lost_sweep``), the IF-1 task fails on release 1.5's function at edges 3k + 7 and 3k + 8 for
each of k = 0, one k between 1 and 46 and k = 47 (12 checks with ``+keep_going``) and passes at 3k + 5, 3k + 6,
3k + 9 and 3k + 10. Copies of the monitor with the copy edge at 3k + 8 or 3k + 10 fail it on eco2's function.
In the sign-off runs of the three configurations every run passes, coverage is 100 % of lines and branches
(with the exclusion below), 29 of 30 mutants and 17 of 20 in the control logic are caught, and the four faults,
rebuilt through both patches, are caught.

The exclusion (``signoff/eco2.coverage.toml``): eco2 makes the register file's branch for a memory request
that waits for its grant unreachable, since no request waits while no step runs. Without it branch coverage
of ``zbs_eco2`` was 99.8 % (493 of 494); the exclusion takes both points of that line and three lines, which
the bench covers.

Netlist difference
------------------

Endpoints are compared by function on random states of the registers, memories and inputs, as for eco1
(runs/eco1.rst). The IF-2 change is mended at one net of the set-point input's write request, which every
changed endpoint of the lmem port, the input buffer and the register file's request reaches. The IF-1 change
cannot be seen by the patterns: the new term changes the ``LOST`` register's input only when all 48 pending
bits and both buffer entries are clear, which random states never give. eco2 therefore names that register's
data input for a strict copy of the synthesis' logic (``ECO_NETLIST_OPTIONS_eco2`` in ``mk/eco.mk``): nets
that the patterns hold at one value in all but 64 of 32,768 are copied gate for gate rather than matched by
function. The old OR tree of that input is then swept. The sign-off's ``equiv`` and ``rtl`` checks prove the
three ECO netlists against the synthesis and the RTL of the copy.

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints changed
     - Cells added
     - Cells removed
     - Pins rewired
   * - ``zbs_eco2``
     - 104 at one net (3 load pins), and the ``LOST`` register
     - 16: 8 for the write request, 7 for the ``LOST`` input, 1 buffer
     - 7, the old ``LOST`` tree
     - 4
   * - ``zbs_compact_eco2``
     - 110 at one net (3 load pins), and the ``LOST`` register
     - 18: 8, 8 (one a buffer of a net at the fanout limit), 2 buffers
     - 8, the old tree with two repair cells (``hold33188``, ``remap21864``)
     - 5
   * - ``zbs_150_eco2``
     - 116 at one net (1 load pin), and the ``LOST`` register
     - 20: 8 and 8 (each with a buffer of a net at the fanout limit), 4 buffers
     - 7, the old tree
     - 4

The difference takes under 20 s a layout. Four faults of ``flow/eco_netlist.py`` showed on this ECO and are
mended: it tried every rectification option in a fixed order (the first form of IF-2 ran for over 30 minutes;
options are now tried most-reached first, with the same choice), it could take a rectification's source from
that rectification's own fanout (a loop, on which its simulation never ended), a fanout buffer could take its
own input as a load to move (a self-loop), and where too few of a full net's loads were new it stopped
(start loads nearest the new one now move behind the buffer). eco1's layouts rebuild to their released GDS with
the changed tools (d8b45308c337, b2c7029da827).

Placement, buffers and routing
------------------------------

Every start cell is locked, and each new cell is set at the median of the start cells it connects to, or of
the new cells already placed where it connects to none. The host-wait term starts beside the register file
and ends at the set-point input, some 550 um away; in the first layout of ``zbs_eco2`` its first gate, a
nor3_1, drove that wire in 2.32 ns, and the flow's own timing read -2.746 ns on the path from the register
file's ``mem_sel`` to the lmem port's byte enables. A net that a new cell drives and whose pins span more than
200 um now gets a sg13g2_buf_4 beside its driver (``ECO_BUFFER_SPAN_eco2``): 1 at ``zbs``, 2 at
``zbs_compact`` and 4 at ``zbs_150``. The fill near new cells is taken out and put back where the cells leave it
free, and the gaps are filled again (``eco2_fill_*``). The changed nets' wires are destroyed and routed again
from what is left, with antennas mended by metal bridges; the router ends with no violation and
``check_antennas`` with none at all three layouts.

The new cells of ``zbs_eco2`` (highlighted) and their nets in the final layout (``make LEVEL=zbs ECO=eco2
eco-picture``); the long net runs from the register file (top left) to the set-point input and the lmem port
logic (bottom right):

.. image:: ../doc/pictures/zbs_eco2_cells.png

The ECO is not metal-only: none of the starts holds spare cells, so the new cells take free sites in the rows.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zbs_eco2``
     - ``zbs_compact_eco2``
     - ``zbs_150_eco2``
   * - cells added / removed / resized / moved
     - 16 / 7 / 0 / 0
     - 18 / 8 / 0 / 0
     - 20 / 7 / 0 / 0
   * - nets rerouted
     - 64
     - 73
     - 76
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged (the swept cells under ``except``)
     - unchanged (the swept cells under ``except``)
     - unchanged (the swept cells under ``except``)

Each start is rebuilt by make and checked against its GDS digest before the ECO; the ECO reads
``build/L_eco1/final.odb`` (``build/zbs_150/final.odb`` for the grade) and writes only into ``build/L_eco2/``.

Timing
------

By the sign-off timer, the changed endpoints before (``signoff run signoff/START.toml --only slack`` on the
start's layout) and after (the eco2 configuration's ``--record`` run), from ``scripts/eco_slacks.py``:

``zbs_eco2`` against ``zbs_eco1``:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, slow, before
     - Setup, slow, after
     - Hold, fast, before
     - Hold, fast, after
   * - ``u_regs.pending_seen*/D``
     - +5.766 ns
     - +4.900 ns
     - +0.263 ns
     - +0.342 ns
   * - ``u_seq.lmem_*/D``
     - +2.502 ns
     - +1.350 ns
     - +0.169 ns
     - +0.169 ns
   * - ``u_sp_in.pending*/D``
     - +3.104 ns
     - +1.858 ns
     - +0.291 ns
     - +0.291 ns
   * - ``u_sp_in.read_slot*/D``
     - +4.083 ns
     - +2.929 ns
     - +0.293 ns
     - +0.293 ns
   * - ``u_regs.mem_req*/D``
     - +4.928 ns
     - +3.540 ns
     - +0.461 ns
     - +0.461 ns
   * - ``u_regs.read_wait*/D``
     - +5.289 ns
     - +3.872 ns
     - +0.149 ns
     - +0.149 ns
   * - ``u_regs.c_done*/D``
     - +4.075 ns
     - +2.645 ns
     - +0.400 ns
     - +0.400 ns
   * - every endpoint
     - +0.457 ns
     - +0.457 ns
     - +0.090 ns
     - +0.090 ns

``zbs_compact_eco2`` against ``zbs_compact_eco1``:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, slow, before
     - Setup, slow, after
     - Hold, fast, before
     - Hold, fast, after
   * - ``u_regs.pending_seen*/D``
     - +5.483 ns
     - +4.534 ns
     - +0.303 ns
     - +0.315 ns
   * - ``u_seq.lmem_*/D``
     - +2.725 ns
     - +1.885 ns
     - +0.194 ns
     - +0.194 ns
   * - ``u_sp_in.pending*/D``
     - +3.226 ns
     - +2.567 ns
     - +0.311 ns
     - +0.311 ns
   * - ``u_sp_in.read_slot*/D``
     - +4.525 ns
     - +3.865 ns
     - +0.474 ns
     - +0.474 ns
   * - ``u_regs.mem_req*/D``
     - +5.441 ns
     - +4.445 ns
     - +0.370 ns
     - +0.370 ns
   * - ``u_regs.read_wait*/D``
     - +5.365 ns
     - +4.085 ns
     - +0.183 ns
     - +0.184 ns
   * - ``u_regs.c_done*/D``
     - +4.619 ns
     - +3.337 ns
     - +0.312 ns
     - +0.312 ns
   * - every endpoint
     - +0.598 ns
     - +0.598 ns
     - +0.077 ns
     - +0.077 ns

``zbs_150_eco2`` against ``zbs_150``:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, slow, before
     - Setup, slow, after
     - Hold, fast, before
     - Hold, fast, after
   * - ``u_regs.pending_seen*/D``
     - +4.063 ns
     - +2.868 ns
     - +0.201 ns
     - +0.288 ns
   * - ``u_seq.lmem_*/D``
     - +1.038 ns
     - +0.277 ns
     - +0.162 ns
     - +0.162 ns
   * - ``u_sp_in.pending*/D``
     - +1.942 ns
     - +1.235 ns
     - +0.297 ns
     - +0.297 ns
   * - ``u_sp_in.read_slot*/D``
     - +2.624 ns
     - +1.938 ns
     - +0.267 ns
     - +0.267 ns
   * - ``u_regs.mem_req*/D``
     - +3.400 ns
     - +2.493 ns
     - +0.256 ns
     - +0.257 ns
   * - ``u_regs.read_wait*/D``
     - +3.053 ns
     - +1.870 ns
     - +0.181 ns
     - +0.181 ns
   * - ``u_regs.c_done*/D``
     - +2.751 ns
     - +1.529 ns
     - +0.363 ns
     - +0.363 ns
   * - every endpoint
     - +0.235 ns
     - +0.235 ns
     - +0.048 ns
     - +0.049 ns

The changed paths lose up to 1.43 ns of setup slack at ``zbs``, 1.28 ns at ``zbs_compact`` and 1.22 ns at the
grade, where the lmem port's registers keep +0.277 ns; no hold slack of them falls; the worst slack of each
layout is its start's (the grade's hold reads +0.049 against +0.048 ns, a difference in the third decimal). The flow's own timing, with its
margins for the sign-off's factors, reads -1.194 ns setup at ``zbs_eco2`` and -0.247 ns at
``zbs_compact_eco2`` on the new path, where the sign-off finds +1.350 and +1.885 ns; no repair step beyond the
long-net buffers was written, since the sign-off timing of every layout equals its start's. Release 1.8 traced that
difference to the flow's timing set-up and mended the ECO stage's report (``runs/eco-timer.rst``).

Whole DRC deck
--------------

The kit's whole DRC deck, its extra rules included, on the three final layouts of the record commit
(``signoff run signoff/NAME_fulldeck.toml --only drc --out build/signoff/NAME-fulldeck``): 862 rules, no marker,
at ``zbs_eco2`` (1,274 s), ``zbs_compact_eco2`` (1,158 s) and ``zbs_150_eco2`` (1,270 s). The density rules are
left out, since the chip adds the fill.

Power
-----

The workload run at the typical corner gives 19.723 mW at ``zbs_eco2`` (start 19.72 mW), 19.989 mW at
``zbs_compact_eco2`` (19.99 mW) and 22.939 mW at ``zbs_150_eco2`` (22.94 mW). IR drop: 0.085, 0.084 and
0.105 %.

Not checked
-----------

- The difference's random patterns are not a proof: the ``LOST`` term is mended only because it was named.
  The sign-off's ``equiv`` and ``rtl`` checks prove the results.
- The bench's host-wait and stream figures come from the tasks run alone at both periods with seeds 11 to 22;
  within the twelve runs they run once each, with the seeds of ``ahb`` and ``reset_sweep``.
- The monitor's branches for a pending bit that may or may not be set at the start edge, and for a beat
  accepted just before it, run in no run.
- No gate-level run of the new tasks in the simulator used for the sustained figures was made beyond the
  sign-off's own gate simulation of the twelve runs.
