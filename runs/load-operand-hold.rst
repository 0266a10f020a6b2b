Operand hold of the load-update unit's multipliers (release 1.2 work)
=====================================================================

Commit a1d8814 holds the operands of the shared multipliers M2 and M3 in the cycles in which no step reads
their products (specification, Load-update pipeline, "Idle cycles"): V held and Yeff move from the
datapath clock to a clock gate of their own (``u_load.u_operand_icg``, open in stages 9 and 10, the cycles
whose values stages 10 and 11 read), and M3's negate input is ``!valid[9]`` instead of ``valid[10]``, so it
stays at stage 11's value after stage 11 (no stage 10 stands beside a stage 11, by the entry rule). No
register was added. M0 and M1 are unchanged; the reason is below. The baseline is the RTL of 06595ff
(release 1.1). Every run below was made here with ``THREADS=4`` on four cores.

Operand changes in the workload run
-----------------------------------

``tests/probes/run_probe.sh LOG`` runs the bench's workload test (design.json's files and plusargs, as the
sustained-figures target runs it) with the probe ``tests/probes/load_operand_toggles.sv`` as a second top.
At each rising edge after the compute reset it compares each multiplier's operand inputs (a, b, and the
negate input of M0 and M3) with their values at the edge before. A cycle is used when the product register
loaded at its end is read by a step (M0: the register in front of the unit valid, stages 7 and 8 valid; M1:
in front valid, stages 4 and 5; M2 and M3: stages 9 and 10), idle otherwise. Of 69,311 cycles:

.. list-table::
   :header-rows: 1

   * - multiplier
     - idle cycles
     - idle cycles with a change, 06595ff
     - of these, first idle cycle after a used one
     - idle cycles with a change, a1d8814
     - operand bits toggled in idle cycles, 06595ff / a1d8814
     - used cycles with a change, 06595ff / a1d8814
   * - M0
     - 64,271
     - 1,455
     - 1,455
     - 1,455
     - 36,679 / 36,679
     - 5,039 / 5,039
   * - M1
     - 64,271
     - 970
     - 970
     - 970
     - 16,070 / 16,070
     - 5,040 / 5,040
   * - M2
     - 65,951
     - 3,618
     - 1,680
     - 0
     - 37,465 / 0
     - 3,150 / 3,150
   * - M3
     - 65,951
     - 3,618
     - 1,680
     - 0
     - 38,331 / 0
     - 3,360 / 3,360

The bench passed in both runs with 825 / 14 / 5128.

M0 and M1 are not held in every idle cycle. In an idle cycle they take V from the register in front of
the unit, which changes only when a request enters, so every change that the probe counts for them lies in
the first idle cycle after a step on other operands (M0's stage 8 and 9, M1's stage 5 and 6), when the
select returns to V. To hold there, the select would have to stay on R and S (or the Newton operands) and
turn to V in the cycle in which a request enters; that cycle is known only from the sequencer's valid bit,
which would then select 75 operand bits again, the path that release 1.1 moved to the unit's step
registers (runs/load-schedule.rst, first layout). Reasoned and not built: a select from registers could
stay on R and S in an idle cycle in which the entry rule lets no request enter (a request in flight, and
none three cycles ahead), and turn to V when one may enter. In an iteration's row that takes M0 from three
changes to two (the last one moves to the cycle in which the unit empties) and leaves M1 at two; it also
needs S's read pointer and M0's negate input to hold, which changes the slot read rule. It was not made.

Power
-----

``make finish THREADS=4`` on 06595ff and on a1d8814, each followed by
``signoff run signoff/zbs.toml --only power --out build/signoff/power-base`` and ``--out
build/signoff/power-hold`` (typical corner, the workload run, activity without cell delays), and
``scripts/unit_power.py build/signoff/<run>/power/instances.tsv`` for the unit's instances ``u_load.*``:

.. list-table::
   :header-rows: 1

   * - figure
     - 06595ff (power-base)
     - a1d8814 (power-hold)
   * - ``u_load.*`` combinational: cells, power
     - 5,975, 0.2932 mW
     - 6,226, 0.2542 mW
   * - ``u_load.*`` sequential (593 flip-flops)
     - 0.4797 mW
     - 0.4475 mW
   * - ``u_load.*`` clock gates
     - 6, 0.0121 mW
     - 7, 0.0140 mW
   * - ``u_load.*`` in all
     - 0.7851 mW
     - 0.7157 mW
   * - block: total; clock network, sequential, combinational, macros
     - 31.006 mW; 9.062, 15.543, 5.068, 1.332
     - 31.113 mW; 8.950, 15.538, 5.289, 1.335
   * - repair buffers (``rebuffer*``, not named after a unit): cells, power
     - 7,675, 1.662 mW
     - 8,145, 2.021 mW

The unit's own cells draw 0.039 mW less combinational and 0.032 mW less sequential power (48 flip-flops
clocked in two cycles of a request instead of every cycle of the datapath clock). The block as a whole
draws 0.107 mW more, because the layout of a1d8814 took 470 more repair buffers (0.359 mW more), which
carry no unit's name, so the sum over ``u_load.*`` leaves out those on the unit's paths. The two layouts
differ in placement and repair throughout (next section); the block figure is not a measure of the hold.

Timing
------

``make load-stages`` (slow corner, the flow's margins), on the placed database (estimated wires, ideal
clocks) and on the final one (extracted slow-corner parasitics, propagated clocks). The 06595ff figures
equal those of runs/load-schedule.rst for d6712b0 to the last digit.

.. list-table::
   :header-rows: 1

   * - group
     - place, 06595ff
     - place, a1d8814
     - final, 06595ff
     - final, a1d8814
   * - M0 product
     - 0.371
     - 0.206
     - 0.905
     - 0.776
   * - M1 product
     - 0.325
     - 0.251
     - 0.860
     - 0.587
   * - m = Vr^2 + Vi^2
     - 0.503
     - 0.456
     - 0.934
     - 1.122
   * - mantissa, lead
     - 3.370
     - 2.987
     - 2.949
     - 2.846
   * - slot sets
     - 5.974
     - 5.570
     - 5.590
     - 5.173
   * - seed, copy of lead
     - 4.263
     - 3.834
     - 3.914
     - 3.404
   * - M1's first operand, copies
     - 4.953
     - 5.059
     - 4.846
     - 4.724
   * - R
     - 1.761
     - 0.998
     - 1.644
     - 1.272
   * - Yeff
     - 1.250
     - 0.728
     - 1.151
     - 1.281
   * - V held
     - 4.794
     - 4.293
     - 4.414
     - 3.933
   * - M2 and M3 products
     - 0.226
     - 0.198
     - 0.860
     - 0.901
   * - current buffers' port data
     - 2.138
     - 1.068
     - 1.924
     - 1.493

At placement the unit's worst path (M2 and M3 products) goes from +0.226 to +0.198 ns, 0.028 ns worse, and
the block's worst setup slack reads +0.05 ns (``build/zbs/reports/place_timing.txt``; +0.11 ns for d6712b0 in
runs/load-schedule.rst). M0's and M1's groups lose 0.165 and 0.074 ns at placement although their logic is
unchanged: the worst M0 path of a1d8814 starts at ``u_load.s_slot`` as before and runs through repair
buffers and remapped cells that the placement of 06595ff does not have. The final layout of a1d8814 is not
closed: the flow's final report (``build/zbs/reports/final_timing.txt``, both corners in one session) reads
-0.196 ns setup at the slow corner (total -1.391 ns), worst endpoint ``u_load.m1_product[27]``, against
+0.081 ns for 06595ff; hold reads +0.235 ns slow and +0.051 ns fast (06595ff: +0.159, +0.036). The worst M1
path in the final database starts at the step register ``u_load.newton_step`` and runs 6.3 ns through a
chain of repair buffers. The loop report (``make loop-report``) reads ``acc_loop`` +0.882 / +0.486 ns slow and
+4.892 / +0.170 ns fast, setup / hold (06595ff: +0.954 / +0.381, +4.940 / +0.116). No ECO and no sign-off
timing run was made on this layout; its cause (placement of the unit's Booth paths and the repair of them)
is open.

Faults
------

The patches ``tests/faults/multiplier_phases_swapped.patch`` and ``tests/faults/slot_read_late.patch`` were
derived again on a1d8814 with the same one-line change each (M0's real and imaginary S swapped between
stages 8 and 9; Y read from the set of the request before): the first no longer applied, since its context
held the V holding register's clock line, and the second applied only at an offset of 15 lines.
``tests/faults/entry_rule_broken.patch`` edits ``rtl/zbs_seq.v`` and was left as it was. All three pass
``git apply --check`` on a1d8814. ``signoff run signoff/zbs.toml --only faults --out
build/signoff/faults-hold``: faults 3 of 3 passed (the bench passed without a patch):

.. list-table::
   :header-rows: 1

   * - patch
     - how the bench failed (run test=workload)
   * - slot_read_late
     - BENCH FAIL, voltage beat 0 of step 1: 0x000030003d99fd02, expected 0x000030003dadfd3e, at 388,318.563 ns
   * - multiplier_phases_swapped
     - BENCH FAIL, voltage beat 0 of step 1: 0x000032003cb0ff43, expected 0x000030003dadfd3e, at 388,318.563 ns
   * - entry_rule_broken
     - the RTL's assertion of the entry rule failed (zbs_load.v line 78, in zbs_tb.dut.u_load)

Other checks on a1d8814
-----------------------

- ``python3 -m pytest model -q``: 55 passed.
- ``signoff run signoff/zbs.toml --only lock,design,bench,coverage,mutants --out build/signoff/fn-hold``:
  lock not applicable (no lock folder here), design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of
  2. The seven survivors are those of runs/signoff-5.rst; the clock gate's test enable held at 0
  (``rtl/zbs_icg.v:8``) is now reported at the new gate's pin.
- ``make sustained-figures``: 825 / 14 / 5128.
- ``make equivalence`` (placed netlist against the RTL): EQUIVALENT, exit 0.
- ``make check-fourstate``, ``make check-macro-reset``, ``make check-floorplan``: pass.
- ``signoff run signoff/zbs.toml --early build/zbs/place.def --out build/signoff/early-hold``: exceptions,
  constrained and sdc passed; lock and placement not applicable.
- Not run on a1d8814: the whole sign-off run, DRC and LVS, the scan shift simulation, an ECO.
