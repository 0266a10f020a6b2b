ECO eco1: BN-1 corrected on the frozen layouts
==============================================

The functional ECO eco1 corrects fault BN-1 (doc/design_review.rst) on the final databases of release 1.3 at
both levels, ``zbs`` and ``zbs_compact``. The RTL change is the patch ``eco/eco1.patch``, applied to a copy of
the sources in ``build/eco1/src`` and synthesised there by the frozen script and settings
(``build/eco1/synth.v``). ``flow/eco_netlist.py`` takes the netlist difference between each layout and that
synthesis, and ``flow/eco1.tcl`` applies it to the level's ``final.odb``
(``make LEVEL=L ECO=eco1 finish``). Every figure below comes from the two ``--record`` runs of the ECO
configurations (``signoff run signoff/zbs_eco1.toml --record``, and the same for ``zbs_compact_eco1``) on the
layouts that ``make`` builds from the commit that records them, and from the ECO stage's own reports in
``build/L_eco1/reports/``. runs/release-1.5.rst gives the release run from a clean checkout.

Change
------

Two registers' next state changes in ``rtl/zbs_seq.v``, and with them the pending bits of ``rtl/zbs_sp_in.v``:

- ``sp_hold`` clears at the end of cycle 146 (slot 2 of the last read group, k = 47) instead of the end of
  cycle 149, so ``sp_ready`` is high in cycle 148 and held late beats are written from cycle 147.
- ``sp_clear_valid`` is the pass's slot 0 with a previous k (``pass_operands``) instead of the copy
  (``pass_copy``), with the same index (k - 1): each pending bit is cleared two cycles after the pass reads it,
  in every group, and a write in that cycle sets it.

In the netlists these are 50 endpoints whose function changes: the D pins of ``sp_hold`` and of the 48
``pending`` registers, and the enable of the pending bits' clock gate (``u_sp_in.u_pending_icg``). No register
is added or removed, so the scan chains and the clock tree keep every sink.

The form of the clear was chosen on the size of the netlist difference. ``flow/eco_netlist.py`` between the
frozen synthesis (``build/zbs/synth.v``) and the synthesis of each form of the patch gave:

.. list-table::
   :header-rows: 1

   * - Clear of pending bit k
     - Cells added
     - Cells removed
     - Pins rewired
   * - in slot 1 of group k, at the read (``sp_clear_valid = pass_slot1 & pass_has_k``, ``sp_clear_k = pass_k``)
     - 115
     - 118
     - 50
   * - in slot 0 of group k + 1 (eco1)
     - 3
     - 1
     - 11

The read-time form changes the index of the clear's decoder, which synthesis folds into each bit's logic, so
every bit's gates are new. eco1 keeps the index and changes only the decoded condition, which the layout
already has as a net.

Netlist difference
------------------

An endpoint is compared by the function of its net, from simulation of both netlists on the same random
states of the registers, memories and inputs (matched by name), 32,768 patterns a round in four blocks of
their own weights, at least three rounds and until a round changes nothing. A changed endpoint is mended first
where one net of the layout, or one load pin of it, can take a function that the layout or the synthesis has
(the rectification point), most endpoints first; what is left would be copied from the synthesis gate by
gate. Of the nets with the right function, the one with a pin nearest the load is taken, and a net that would
pass the fanout limit of 8 gets a buffer. Cells that then drive nothing are swept; cells that drove nothing in
the start layout (buffers of unread inputs) are left.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Cells removed
     - Pins rewired
   * - ``zbs``
     - ``eco1_g2`` inv_1 (the new clear condition, from ``u_seq._0083_``), ``eco1_g4`` nand3_1 (the pending
       clock gate's enable), ``eco1_g6`` a21oi_1 (``sp_hold``'s next state)
     - ``u_seq._3900_`` nor2_1 (the old next state of ``sp_hold``)
     - 7: ``rebuffer15822``, ``rebuffer6162``, ``u_sp_in._0376_``, ``u_sp_in._0419_``, ``u_sp_in._0706_`` to
       the inverter; the pending gate's enable; ``hold28818`` (the hold buffer in front of ``sp_hold``'s D)
       to the a21oi
   * - ``zbs_compact``
     - ``eco1_g2`` and ``eco1_g4`` buf_2 (loads past the fanout limit), ``eco1_g6`` nand3_1, ``eco1_g8``
       a21oi_1
     - ``rebuffer11778`` inv_1 (its function is now taken from ``rebuffer17945``), ``u_seq._3900_`` nor2_1
     - 10

The rewire of the hold buffer's input rather than of ``sp_hold``'s D keeps the frozen layout's hold repair on
that path. The levels differ because their repair buffers differ: the same change is mended at the nets that
each layout has.

Placement and routing
---------------------

Every start cell is locked; each new cell is set at the median of the cells it connects to, the fill within
20 um is taken out, the legaliser places the new cells, and the fill that they leave free is put back under its
own name. The gaps are filled again (6 fill cells at ``zbs``, 11 at ``zbs_compact``, named ``eco1_fill_*``).
The wires of the changed nets (14 at ``zbs``, 16 at ``zbs_compact``) are destroyed, the global route updates
their guides, and the detailed router routes them from what is left, with antennas mended by metal bridges
only, so that no cell is added. The router reported 4 violations (``zbs``) and 1 (``zbs_compact``) in its first
pass and none after the next, and ``check_antennas`` none. The whole ECO stage takes about a minute at each level.

The new cells of ``zbs`` (highlighted) with their nets, in the final layout (``make LEVEL=zbs ECO=eco1
eco-picture``):

.. image:: pictures/zbs_eco1_cells.png

At ``zbs`` the inverter, the nand3 and the a21oi stand at (758.9, 510.3), (722.9, 517.9) and
(755.5, 510.3) um, beside the set-point input's logic; at ``zbs_compact`` the two buffers, the nand3 and the
a21oi at (721.0, 733.3), (681.6, 729.5), (586.6, 786.2) and (640.3, 748.4) um.

Frozen figures
--------------

The ``[frozen]`` check of each ECO configuration compares the final DEF with the level's release 1.3 DEF
(the layout tool's database is not readable by the sign-off's reader):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zbs``
     - ``zbs_compact``
   * - cells added / removed / resized / moved
     - 3 / 1 / 0 / 0
     - 4 / 2 / 0 / 0
   * - nets rerouted
     - 17
     - 17
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged (the swept cell under ``except``)
     - unchanged (the two swept cells under ``except``)

The frozen databases are rebuilt before the ECO and checked against their GDS digests (c8f48905586d and
6bf170b4510d); the ECO reads ``build/L/final.odb`` and writes only into ``build/L_eco1/``.

Timing
------

The layout tool's own timing after the ECO (its margins for the sign-off timer's factors) reads setup
+0.029 ns and hold +0.049 ns at ``zbs`` (release 1.3: +0.030 and +0.049) and +0.020 and +0.048 ns at
``zbs_compact`` (+0.020 and +0.048), so the ECO's timing called for no repair step.

By the sign-off timer, the changed endpoints at ``zbs`` before (``signoff run signoff/zbs.toml --only slack``
on release 1.3's layout) and after (the ECO configuration's run), from ``scripts/eco_slacks.py``:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, slow, before
     - Setup, slow, after
     - Hold, fast, before
     - Hold, fast, after
   * - ``u_seq.sp_hold$_DFFE_PP0P_/D``
     - +1.740 ns
     - +1.566 ns
     - +0.304 ns
     - +0.341 ns
   * - ``u_sp_in.pending*/D``
     - +3.482 ns
     - +3.104 ns
     - +0.288 ns
     - +0.291 ns
   * - ``u_sp_in.u_pending_icg.u_cell/GATE``
     - +4.026 ns
     - +4.082 ns
     - +0.678 ns
     - +0.550 ns
   * - every endpoint
     - +0.457 ns
     - +0.457 ns
     - +0.090 ns
     - +0.090 ns

At ``zbs_compact``, the same from ``signoff run signoff/zbs_compact.toml --only slack`` and the ECO
configuration's run:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, slow, before
     - Setup, slow, after
     - Hold, fast, before
     - Hold, fast, after
   * - ``u_seq.sp_hold$_DFFE_PP0P_/D``
     - +1.700 ns
     - +1.591 ns
     - +0.262 ns
     - +0.301 ns
   * - ``u_sp_in.pending*/D``
     - +3.272 ns
     - +3.226 ns
     - +0.311 ns
     - +0.311 ns
   * - ``u_sp_in.u_pending_icg.u_cell/GATE``
     - +4.221 ns
     - +4.253 ns
     - +0.664 ns
     - +0.680 ns
   * - every endpoint
     - +0.598 ns
     - +0.598 ns
     - +0.077 ns
     - +0.077 ns

Power
-----

The workload run at the typical corner gives 19.722 mW at ``zbs`` (release 1.3: 19.72 mW) and
19.987 mW at ``zbs_compact`` (19.99 mW). The pending bits' clock gate now opens in 48 cycles of every
step instead of only for the pending ones; its share is below the figures' last digit.

What failed on the way
----------------------

- The first difference compared the scan outputs (tied low in the synthesis, driven by the chains in the
  layout) and swept 26 buffers of unread inputs that had driven nothing from the start; both were mended in the
  tool.
- The first layout of ``zbs`` missed setup by 0.23 ns on the clock gate of ``u_zmem0``'s capture register: the
  new pending gate's enable had been tied to the compute reset's root net, whose wire grew from 5 um to 971 um.
  Taking, of the nets with one function, the one nearest the load cured it (+0.029 ns).
- The sign-off's ``[frozen]`` check cannot read the layout tool's database (schema 0.139 against 0.129); it
  reads the frozen DEF.
- The first ``zbs_compact`` ECO failed the sign-off's ``equiv``, ``rtl`` and ``gatesim`` on ``pending[31]`` and
  put nine loads on one net: its 16,384 patterns had never sensitised the difference, and a buffer added for the
  fanout limit was itself a ninth load. Weighted patterns in rounds found and mended the endpoint in the second
  round, and the loads that the ECO put on a full net now move behind the buffer. Both the sign-off's ``equiv``
  and ``rtl`` prove the final netlists of both levels; the difference's own simulation is not a proof.

Not done: no timing repair step was written into ``flow/eco1.tcl``, since neither level's timing called for
one.

Fanout check on a bad input
---------------------------

``make eco-fanout-probe`` (``tests/eco/fanout_probe.sh``) runs ``flow/eco_netlist.py`` with the kit's slow
Liberty on two small netlist pairs of ``tests/eco/fanout/``, each run with 2 GB of memory and 60 s at most. In
both pairs the registers load the input ``c`` in the start layout and ``a`` AND ``b`` in the synthesis. With nine
registers the difference rewires all nine data pins to the output of one new AND gate, and the fanout check must
fail the run. With eight registers the run must pass. In a clone at commit 9643da4 it printed:

.. code-block:: console

   $ make eco-fanout-probe
   mkdir -p build/eco_fanout_probe
   tests/eco/fanout_probe.sh build/eco_fanout_probe/work /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib 2>&1 | tee build/eco_fanout_probe/probe.log
   bad: exit 1, problems: 1
     net eco1_n1 has 9 loads, past the fanout limit of 8
   good: exit 0, problems: 0
   eco-fanout-probe: pass, the check failed the bad input and passed the good one

With the check's condition replaced by ``False`` in the clone's ``flow/eco_netlist.py``, the same command
printed ``bad: exit 0, problems: 0`` and ``eco-fanout-probe: fail, a case went the wrong way``, and make exited
with status 2. The script was then restored.

Open: the bad input shows that the difference keeps a net within the fanout limit only where it picks a net
that the layout already has. The output of a new gate that a rectification point's load pins move to gets no
buffer, so nine such pins fail the run at the check instead of being buffered. The difference's reports of both
levels (``reports/eco1_netlist.txt`` of the ECO runs at commit 2b85eee) list no problem, so neither level met
this case.

The kit's whole DRC deck
------------------------

The kit's extra DRC rules ran once on each ECO layout, in runs of their own at commit c0ab091, from the ECO
layouts of the release run of 1.5 (GDS SHA-256 d8b45308c337... and b2c7029da827..., the record runs' digests):

.. code-block:: sh

   signoff run signoff/zbs_eco1_fulldeck.toml --only drc --out build/signoff/zbs_eco1-fulldeck
   signoff run signoff/zbs_compact_eco1_fulldeck.toml --only drc --out build/signoff/zbs_compact_eco1-fulldeck

================  ====================  =======  ========  ==============================================
layout            GDS                   rules    time      result
================  ====================  =======  ========  ==============================================
zbs_eco1          d8b45308c337...       862      1,530 s   PASS, no marker; 0 shapes missing, 0 cells differ
zbs_compact_eco1  b2c7029da827...       862      1,384 s   PASS, no marker; 0 shapes missing, 0 cells differ
================  ====================  =======  ========  ==============================================

Not run: the density rules (the block has no fill), and DRC inside the SRAM macros, which the deck treats as
black boxes.
