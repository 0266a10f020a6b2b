Clock-gate test enables in scan shift (release 1.1 layout)
==========================================================

In shift mode every clock gate must be open, so that the registers behind it shift. Each clock gate of
the block is a ``zbs_icg`` (``sg13g2_slgcp_1``) whose test enable ``SCE`` is ``scan_en``. Two checks
cover this, and each was seen to fail on a copy of the final netlist with one gate's test enable tied
low:

- ``scripts/check_scan_enable.py``, now the first step of ``make scan-sim``: the tree is traced from
  the port ``scan_en`` through buffers and inverters (cells of one input whose Liberty function is that
  input or its complement) and assign statements. Every cell that the Liberty marks
  ``clock_gating_integrated_cell`` must have its ``clock_gate_test_pin`` on that tree, through an even
  number of inverters. A gate fails where its test pin is open, tied to a constant or a tie cell, driven
  from off the tree or inverted, or where the cell has no test pin.
- ``make scan-sim-bad-gate`` (``scripts/scan_bad_gate.py``): in a copy of the hand-off netlist, the
  test enable of the first clock gate by name matching ``SCAN_BAD_GATE`` (``u_lane*``) is tied to
  ``1'b0``. The copy is read back and compared with the netlist, pin by pin: only that pin differs.
  The same scan shift simulation as ``make scan-sim`` (``scripts/scan_shift_sim.py`` with the same
  arguments, ``SCAN_SIM_ARGS``) then runs on the copy. The target passes only if the simulation fails,
  with a verdict for every chain, wrong bits on every chain that holds a register behind the gate and on
  no other chain, and the simulator's own count of failed chains equal to the number of those chains. It
  also requires the scan-enable check to fail on the copy, on that gate alone, as tied to logic 0. In
  every other case the script exits 1 (and make exits 2). The copy is written to
  ``build/zbs/scan_bad_gate/`` only; the hand-off netlist was not changed (its MD5 sum was the same
  before and after the runs below).

Build
-----

A checkout of commit 98dcd37 (release 1.1, commit 847733c, plus the scripts and rules named here; no
file that the flow reads was changed). ``build`` was an empty folder at the start. ``make finish
THREADS=4`` took 164 s, exit 0. Its ``final.def`` and ``final.gds`` have the SHA-256 that
``runs/release-1.1.rst`` gives for the release build (``636289bf5353...``, ``81a578496b02...``),
so the layout is the release 1.1 layout, although the release was built at 8 threads.

Runs
----

All at ``THREADS=4`` on that build, at commit 98dcd37.

1. ``make scan-sim``: 4 s, exit 0::

     scan-enable: tree from scan_en: 810 buffers and inverters, up to 22 deep, 4177 load pins
     scan-enable: u_lane0.u_icg.u_cell: SCE on net15987, 4 buffers and 10 inverters from scan_en: ok
     scan-enable: u_lane1.u_icg.u_cell: SCE on net15911, 6 buffers and 16 inverters from scan_en: ok
     scan-enable: u_lane2.u_icg.u_cell: SCE on net11012, 5 buffers and 8 inverters from scan_en: ok
     scan-enable: u_load.power_slot[0].u_icg.u_cell: SCE on net8970, 3 buffers and 4 inverters from scan_en: ok
     scan-enable: u_load.power_slot[1].u_icg.u_cell: SCE on net12615, 2 buffers and 4 inverters from scan_en: ok
     scan-enable: u_load.slot[0].u_icg.u_cell: SCE on net17930, 5 buffers and 10 inverters from scan_en: ok
     scan-enable: u_load.slot[1].u_icg.u_cell: SCE on net17930, 5 buffers and 10 inverters from scan_en: ok
     scan-enable: u_load.slot[2].u_icg.u_cell: SCE on net20102, 3 buffers and 10 inverters from scan_en: ok
     scan-enable: u_load.u_icg.u_cell: SCE on net23912, 5 buffers and 4 inverters from scan_en: ok
     scan-enable: PASS, 9 clock gates on the tree of scan_en
     chain 0 on clk: 579 flip-flops, 257 bits checked, 0 wrong
     ...
     chain 6 on clk: 578 flip-flops, 258 bits checked, 0 wrong
     chain 7 on hclk: 116 flip-flops, 720 bits checked, 0 wrong
     scan shift: PASS, 8 chains

   The tree's figures (810 cells, 4,177 pins, 22 deep) are those of ``runs/cells.rst``. The 4,177 load
   pins are the 4,168 scan flip-flops of the chain list and the 9 clock gates.

2. ``make scan-sim-bad-gate``: 7 s, exit 0. Gate chosen: ``u_lane0.u_icg.u_cell`` (first by name of the
   three lane gates ``u_lane0``, ``u_lane1``, ``u_lane2``), ``SCE`` on ``net15987`` in the netlist,
   ``1'b0`` in the copy. Behind it: 308 registers, reached through 57 clock-tree cells, all in chains;
   113 of the 579 flip-flops of chain 0 (positions 294 to 527) and 195 of the 579 of chain 1
   (positions 30 to 507). The log lists each register with its chain and position; by group:

   .. list-table::
      :header-rows: 1

      * - registers of ``u_lane0``
        - chain 0
        - chain 1
      * - ``z_re``, ``z_im``
        - 32
        - 0
      * - ``current_re``, ``current_im``
        - 18
        - 14
      * - ``product_re_sum``, ``product_re_carry``
        - 16
        - 64
      * - ``product_im_sum``, ``product_im_carry``
        - 35
        - 45
      * - ``u_acc.acc_re``, ``u_acc.acc_im``
        - 12
        - 68
      * - ``operand_first``, ``operand_last``, ``product_first``, ``product_last``
        - 0
        - 4

   The result lines::

     scan-bad-gate: simulation: chain 0 on clk: 579 flip-flops, 257 bits checked, 257 wrong
     scan-bad-gate: simulation: chain 1 on clk: 579 flip-flops, 257 bits checked, 257 wrong
     scan-bad-gate: simulation: chain 2 on clk: 579 flip-flops, 257 bits checked, 0 wrong
     scan-bad-gate: simulation: chain 3 on clk: 579 flip-flops, 257 bits checked, 0 wrong
     scan-bad-gate: simulation: chain 4 on clk: 579 flip-flops, 257 bits checked, 0 wrong
     scan-bad-gate: simulation: chain 5 on clk: 579 flip-flops, 257 bits checked, 0 wrong
     scan-bad-gate: simulation: chain 6 on clk: 578 flip-flops, 258 bits checked, 0 wrong
     scan-bad-gate: simulation: chain 7 on hclk: 116 flip-flops, 720 bits checked, 0 wrong
     scan-bad-gate: simulation: first error: chain 0: bit 0 out is x, 1 went in
     scan-bad-gate: simulation: first error: chain 1: bit 0 out is x, 0 went in
     scan-bad-gate: simulation exit 1: scan shift: FAIL, see build/zbs/scan_bad_gate/scan_sim/scan_shift.log
     scan-bad-gate: scan-enable check: scan-enable: u_lane0.u_icg.u_cell: SCE is tied to logic 0 (1'b0): FAIL
     scan-bad-gate: scan-enable check: scan-enable: FAIL, 1 of 9 clock gates off the tree of scan_en
     scan-bad-gate: scan-enable check exit 1: 8 gates ok, 1 failed
     scan-bad-gate: PASS, u_lane0.u_icg.u_cell with SCE held low: chains [0, 1] do not flush, the other 6 do; the scan-enable check fails on it alone

   The simulator's own line is ``scan shift: 2 of 8 chains failed``. Chains 0 and 1 do not flush and
   the other six do. So the failure is that of the gate held low, and the scan-enable check fails on the
   same copy for the same gate.

3. ``make scan-bad-gate-probes``: 21 s, exit 0. ``make scan-sim-bad-gate`` runs again with
   ``tests/scan/sim_stub.py`` as the simulator, which simulates nothing and prints verdicts for the
   chain list. Each run must end in the check's FAIL line, and did::

     pass: scan-bad-gate: the simulation passed on the copy
     pass: scan-bad-gate: FAIL, 3 expectations unmet, see build/zbs/scan_bad_gate
     fail-all: scan-bad-gate: chains [0, 1, 2, 3, 4, 5, 6, 7] failed, where chains [0, 1] hold the gate's registers
     fail-all: scan-bad-gate: FAIL, 2 expectations unmet, see build/zbs/scan_bad_gate
     crash: scan-bad-gate: the simulation gave verdicts for chains [], not for [0, 1, 2, 3, 4, 5, 6, 7]: it did not run through
     crash: scan-bad-gate: FAIL, 3 expectations unmet, see build/zbs/scan_bad_gate
     scan-bad-gate-probes: PASS, the check failed with each of the three stand-in simulators

   These runs overwrite ``build/zbs/scan_bad_gate/``; run 2 was repeated after them, with the same
   lines.

4. ``make scan-enable-probe``: under 1 s, exit 0. ``tests/scan/scan_enable_probe.py`` writes a netlist
   with eight gates and runs the scan-enable check on it. The check fails, 6 of 8. The two gates on the
   tree pass (through a buffer and two inverters, and through an assign). The check fails each of the
   other six for its own reason: ``SCE`` tied to ``1'b0``, tied by ``sg13g2_tielo``, driven by an
   ``sg13g2_and2_1``, on the tree inverted, open, and an ``sg13g2_lgcp_1`` with no test pin.

``make ci``
-----------

``make ci`` builds through placement only. ``scan-sim-bad-gate`` needs the final layout. Clock tree,
routing and finish took 121 s at 4 threads (the stamps of those three stages removed, ``make finish
THREADS=4``; the layout came out with the same SHA-256), and the check then took 7 s. That is 128 s
beyond what ci builds, over 2 minutes, so ``scan-sim-bad-gate`` is not in ``make ci``. The time at
ci's default of 8 threads was not measured. ``scan-enable-probe``, which needs no build, is in ``make
ci`` (``scripts/ci.sh``, step ``scan-enable-probe``). Its run in step 4 was made by hand with the
command that the step runs. The whole of ``make ci`` was not run.

Limits and open points
----------------------

- The simulation finds a gate held low through the unknown values that reach the gate's registers.
  At bit 0 the scan outputs of chains 0 and 1 are ``x``, not a wrong 0 or 1. One probe was run by hand
  and not committed: the bench with a monitor of the gate's enable net, in ``/tmp``. It showed the
  gate's functional enable (``in_valid | operand_valid | product_valid``) at ``x`` on some of the cycles
  sampled, because its ``in_valid`` input from the sequencer was ``x`` in shift mode. A gate whose
  functional enable were a known 1 in every shift cycle would flush its chains with ``SCE`` low. The
  simulation alone cannot find that gate; the scan-enable check can.
- Only ``u_lane0.u_icg.u_cell`` was held low. The other eight gates were not tried in the simulation.
- The scan-enable check checks the clock gates' test pins, not the flip-flops' ``SCE`` pins. The
  simulation covers those only through the chains' contents.
- The tree is traced through buffers, inverters and assigns only. A tree through any other cell
  (such as a gate with one input tied) is reported as off the tree.
- ``scripts/scan_netlist.py`` reads only a flat netlist of the layout tool's ``write_verilog`` form. It
  stops with an error on any other statement.
