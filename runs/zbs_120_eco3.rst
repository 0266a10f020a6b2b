ECO eco3: IF-6 corrected on zbs_120
===================================

The functional ECO eco3 corrects the fault IF-6 (doc/design_review.rst, Functional ECO eco3 and the bench of
release 1.10) on release 1.9's final database of the level ``zbs_120``. The change is the patch
``eco/eco3.patch``, applied after ``eco/eco1.patch`` and ``eco/eco2.patch`` to a copy of the sources in
``build/eco3/src`` (``make LEVEL=zbs_120 ECO=eco3 eco-source``). The copy is synthesised by the frozen script and
settings at ``constraints/zbs_func.sdc`` (``build/eco3/synth.v``), and ``flow/functional_eco.tcl`` applies the
netlist difference to ``build/zbs_120/final.odb`` (``make LEVEL=zbs_120 ECO=eco3 finish``). The start was rebuilt
from an empty build folder at commit 401f13c and its GDS equals release 1.9's digest (6e560ca81576). The
figures below come from the ``--record`` run of ``signoff/zbs_120_eco3.toml`` on the layout that commit 53c16b1
builds (run eco3-record), from the ECO stage's reports in ``build/zbs_120_eco3/reports/`` and from the own checks
run on the same layout. runs/release-1.10.rst gives the release run from a clean checkout.

The fault
---------

No step runs, the input buffer is empty and no pending bit is set. A beat accepted at the edge X at which the
compute reset takes effect is loaded into a free entry of the input buffer at X (``zbs_sp_in.v``:
``accept = sp_valid & sp_ready``), and the internal compute reset clears the entries just after X. The register
file samples ``pending_seen <= pending_any | sp_held | sp_copy_in_flight`` at X, the state of the cycle before X,
in which the beat is not yet held, and sets ``LOST`` at X + 1 only when ``pending_seen`` is set. The beat is lost
with ``LOST`` clear; a beat with k above 47 is lost the same way and sets no ``BADIDX``. The interface of release
1.9 stated this as intended, which the requirements' rule on resets does not allow.

Change
------

``zbs_sp_in.v`` drives a new output ``accepting`` (its ``accept``), ``zbs_top.v`` carries it as ``sp_accepting``,
and ``zbs_regs.v`` samples ``pending_seen <= pending_any | sp_held | sp_accepting | sp_copy_in_flight``. No
register, clock gate or port is added. The netlist difference names the D input of ``pending_seen`` for a copy of
the synthesis' logic (``ECO_NETLIST_OPTIONS_eco3``), as eco2 did: the new term changes the input's value only when
no pending bit, held beat or copy is present. The ECO stage's netlist report
(``build/zbs_120_eco3/reports/eco3_netlist.txt``):

.. code-block:: text

   cells added: 5
   cells removed: 4
   load pins rewired: 1
   copied the logic of the named endpoint u_regs.pending_seen$_DFF_PP0_/D
   round 1 of patterns: 5 changes
   round 2 of patterns: 0 changes
   round 3 of patterns: 0 changes
   problems: 0

The five logic cells are three ``nand4_1`` of the pending bits' tree, a ``nor4_1`` and a ``nand2b_1``; the four
removed cells are the old tree's ``or4_1`` and three ``nand4_1``. Four new nets run over 200 um, and each got a
``buf_4`` beside its driver (``ECO_BUFFER_SPAN_eco3``): the copies of the tree sit beside the old ones at about
(780, 700) um, the last two gates beside the set-point input at about (650 to 695, 918) um, and the register
behind ``LOST`` at (685, 1213) um. The router ended with 0 violations and the antenna check with none. The new
cells (highlighted) and their nets in the final layout (``make LEVEL=zbs_120 ECO=eco3 eco-picture``, reduced to
600 pixels across):

.. image:: pictures/zbs_120_eco3_cells.png

The ECO is not metal-only: ``zbs_120`` holds no spare cells, so the new cells take free sites in the rows, with
every start cell locked.

Bench
-----

The test reset_accept (in the patch, ``tb/zbs_tb_reset_accept.svh``) runs after lost_sweep in the run
``+test=reset_sweep +seed=7`` and alone with ``+test=reset_accept``; the monitor now expects ``LOST`` and no
``BADIDX`` or lmem write for a beat accepted at the edge at which a compute reset takes effect. Runs in the
sign-off's simulator, ``clk`` at 8.333 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Outcome
   * - the twelve runs of ``eco/eco3_design.json``
     - eco3's copy
     - BENCH PASS in each
   * - ``+test=reset_sweep +seed=7 +keep_going``
     - eco3's bench with eco2's RTL (release 1.9's function)
     - BENCH FAIL, 8 checks: in each of the four trials at X, ``FAULT reads 0x00000000, expected 0x00000020``
       and the monitor's ``FAULT = 0x00: LOST, expected 1``; the two trials at X - 1 pass
   * - ``make eco3-bench-probe`` (``+test=reset_accept +seed=11``)
     - both
     - PASS: eco3's copy passes with 6 trials; eco2's RTL fails with 4 misses of ``LOST``

A beat accepted at X - 1 into an empty buffer while idle leaves the buffer at X with its lmem write registered at X
for the macro's edge X + 1, which the reset clears: the active half keeps its old value on both functions, and
``LOST`` is set on both (the beat is held in the cycle before X).

Sign-off
--------

``signoff run signoff/zbs_120_eco3.toml --record`` (eco3-record), excerpt:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 174 s
           note: placement: frozen.except allows 4 changes
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 50 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_iteration=825 bench_load_update_cycles=14 bench_step_cycles=5128 synth_cells=30965
   die_area_um2=2.5501e+06 core_area_um2=2.5004e+06 cell_area_um2=5.78e+05 wire_length_um=2.5728e+06
   power_mw=18.991 period_ns=8.333 setup_slack_ns=0.26352 hold_slack_ns=0.053936 timed_endpoints=20459
   exceptions=16 excepted_endpoints=354 max_delays_ns=48.333
   SIGNOFF PASS zbs_120_eco3: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zbs_120`` (record-120)
     - ``zbs_120_eco3`` (eco3-record)
   * - cells added / removed / resized / moved; nets rerouted
     -
     - 9 / 4 / 0 / 0; 41
   * - synthesised cells; standard-cell area
     - 30,975; 577,932 um²
     - 30,965; 577,995 um²
   * - power, workload run, typical corner
     - 18.99 mW
     - 18.99 mW (goal at most 19.4 mW)
   * - worst setup slack, slow corner
     - +0.264 ns (``hresetn`` into its synchronizer)
     - +0.264 ns (the same path)
   * - worst hold slack, fast corner
     - +0.056 ns (``sp_data[31]`` to ``u_sp_in.entry_s1[31]``)
     - +0.054 ns (the same path)
   * - wire length; static IR drop
     - 2.572 m; 0.081 %
     - 2.573 m; 0.081 %
   * - bench; line and branch coverage; mutants all and control; faults
     - 12 of 12; 100 %, 100 %; 29 of 30, 17 of 20; 4 of 4
     - 12 of 12; 100 %, 100 %; 29 of 30, 17 of 20; 4 of 4
   * - equivalence with the synthesised netlist
     - proved
     - proved: 104 outputs, 4,168 registers' next states, clocks and resets, 1,968 macro inputs

The worst hold path lost 0.002 ns; the ECO changed none of its cells or nets, and the cause (the coupling of a
rerouted net, or another) was not traced. ``zbs_120``'s figures are from its ``--only slack`` run on the
rebuilt start (setup +0.26351 ns, hold +0.055962 ns, the same paths) and from record-120.

The ECO stage's timing against the sign-off (``make LEVEL=zbs_120 ECO=eco3 check-eco-timer``): 39 endpoints
that the changed nets reach, setup offsets -0.056 to -0.022 ns, hold offsets -0.001 to +0.005 ns, within the
recorded offsets. The register behind ``LOST`` has +2.449 ns of setup slack at the slow corner in the sign-off
(+2.416 ns in the ECO stage).

Own checks
----------

Run with ``make LEVEL=zbs_120 ECO=eco3`` on the same layout: ``check-fourstate`` (outputs known in 400 clk and
250 hclk cycles), ``check-macro-reset`` (1,968 memory input pins, 306 registers), ``scan-sim`` (scan enable: 57
clock gates; scan shift: 8 chains), ``handoff`` and ``check-handoff`` (every view named ``zbs_top``),
``check-footprint`` (251 pins, 53 supply shapes, against ``zbs``'s LEF), ``check-gds-digest`` and
``check-eco-timer``: each PASS.

The kit's whole DRC deck with its extra rules (``signoff run signoff/zbs_120_eco3_fulldeck.toml --only drc --out
build/signoff/zbs_120_eco3-fulldeck``) on the same GDS: ``PASS  drc  3 of 3 items passed, 1045 s``, 862 rules
run, no marker; density not checked, the memories black boxes.

Repeatability
-------------

The ECO was built again in a second checkout of the same files, from copies of ``build/zbs_120`` and
``build/eco2``, at 8 threads: ``final.def`` (fad34364a7f5) and ``final.gds`` (ce45dd1757ca) are byte for byte
the same. ``tests/digests/zbs_120_eco3_final_gds.sha256`` holds the GDS digest.

Not checked
-----------

- The other released hand-offs keep IF-6: ``zbs_120``, ``zbs_eco2``, ``zbs_compact_eco2`` and ``zbs_150_eco2``.
- The bench checks reset_accept at 8.333 ns only; eco3 is made at 120 MHz alone.
- The monitor treats a beat accepted within 16 edges before the reset's edge as possibly lost (either value of
  ``LOST``); only reset_accept and lost_sweep check those cases exactly.
