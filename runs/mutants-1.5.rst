Mutants of release 1.5 (ECO eco1)
=================================

The mutants check of ``signoff/zbs_eco1.toml`` runs the default draw on the patched copy of the sources
(``build/eco1/src``, from ``eco/eco1.patch``), whose bench judges ``sp_ready`` in cycle 148 in every step of
every run and holds the new task ``late_beats_at_pass_end`` in the run ``setpoints``. It was run with
``signoff run signoff/zbs_eco1.toml --only mutants`` (71 s) and again inside the whole run of the ECO
configuration (the ``--record`` run of runs/eco1.rst), with the same result.

.. list-table::
   :header-rows: 1

   * - Set
     - Caught
     - Survivors
   * - all modules
     - 29 of 30
     - 5
   * - control logic
     - 17 of 20
     - 95, 100, 103

These are the four survivors of release 1.4's default draw (runs/mutants-1.4.rst). None of the fifty drawn
mutants lies in the lines that the ECO changes (``sp_hold``, ``pass_last_read``, ``sp_clear_valid`` and the
pending bits), so the ECO's own faults were planted by hand in copies outside the repository (below). Each
survivor still passes the run ``setpoints`` with the new task (``+signoff_mutant=N``). No new test was written
for them; the arguments of release 1.4 were checked again against the patched RTL, in which the lines of
``zbs_seq.v`` after the patch's hunks move by eight.

Survivors
---------

5 (``zbs_regs.v:300``, bit 5 of ``load_longest``'s next value stuck at 0 during a step)
   ``load_longest`` is cleared whenever ``step_busy`` is low, so it can take bit 5 only from a
   ``load_latency`` that has it. ``load_latency`` is 14 at every load: the load unit has no enable, and every
   pass and iteration presents its 48 requests in order, with the pass's result in slot 1 of each group,
   which the ECO does not change. The ECO changes the hold and the pending clears, which reach neither the
   row pipeline nor the load unit, and set-point writes still take only cycles in which
   ``sp_grant = !sequencer_lmem``; the ECO only moves held beats into the free cycles 147 and 148. Bit 5 is
   therefore always 0, and ``LOAD_CYCLES`` reads 14 in both designs.

95 (``zbs_seq.v:1077``, ``lmem_host`` stuck at 1 as the condition of ``lmem_addr <= mem_addr[7:0]``)
   ``lmem_addr`` differs only after edges at which both ``lmem_read`` and ``lmem_write`` are 0, and then
   ``lmem_men`` loads 0. The memory uses the address only while ``MEN`` is high, so its contents and
   ``A_DOUT`` are the same in both designs. The ECO's writes in cycles 147 and 148 go through the unchanged
   ``sp_write`` branch.

100 (``zbs_regs.v:154``, ``c_done`` never reset)
   The register differs only while ``crst_n`` is low. Its only readers in ``zbs_cdc_hs.v`` are gated by
   ``c_busy`` and ``c_armed``, which are held in reset, so no register outside reset changes. The ECO does
   not touch these files.

103 (``zbs_seq.v:781``, ``fin_write`` stuck at 1)
   In a cycle without ``fin_write`` the mutant computes ``saturated_iteration | fin_sat``, which equals
   ``saturated_iteration``, since ``fin_sat`` was already ORed in at its own write after the last
   ``fin_first``. The two differ only before the first ``fin_first`` after a reset, and
   ``final_saturated`` loads only in the tail phase, which always comes later. The ECO touches none of the
   ``fin_*`` logic.

Faults of the ECO's own lines, planted by hand
-----------------------------------------------

Each was built in a scratch copy of the patched sources with the sign-off's own Verilator command and run
through the twelve runs:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - the unpatched RTL (the hold to the end of cycle 149)
     - every run, in its first step: ``sp_ready low in cycle 148 after the start edge``
   * - the fix without the pending-bit protection (``sp_clear_valid = pass_copy``)
     - ``setpoints``: ``late beats, step B, after its pass: PENDING1 0x00000000 PENDING0 0x00018000, expected
       0x00008000 0x00018000``, and the next step's current of k = 47 recomputed from the lost S
   * - the hold released one cycle early
     - 35 steps: ``sp_ready high in cycle 147 after the start edge``
   * - clear winning over set in ``zbs_sp_in.v``
     - ``setpoints``, step B only
   * - the clear in slot 1 of the bit's own group
     - ``setpoints``, step B only

Weaknesses: step D of the task fails on none of these faults on its own, and no fault was found that only
step D catches. An index above 47 among the held late beats, and the order in which ``FAULT.BADIDX`` is set
against them, are still not checked.
