Unit simulation of the AHB front end and the handshake
======================================================

``make check-handshake`` runs ``tests/handshake/zbs_hs_unit_tb.sv`` on ``zbs_rst_sync``, ``zbs_ahb_fe``,
``zbs_cdc_hs``, ``zbs_sync2`` and ``zbs_icg`` with the kit's cell models, in the four-state simulator
(``HANDSHAKE_RUN`` of ``tools/handshake.mk``, ``scripts/check_handshake.sh``). The compute side is a model of
``cready`` as ``zbs_seq`` makes it and a responder that answers a request seen in cycle R in cycle R + 1 + x.
The bench checks every data-phase cycle of every transfer against the timing of the interface description
(Transfers, ERROR responses, Resets) and every crossing access against the range that the specification derives
for its x and its start (Wait states of a crossing access). Neither ``eco/eco1.patch`` nor ``eco/eco2.patch``
touches these five files, so the released function has the same front end and handshake.

The runs
--------

With the files of commit 2def90c, in the checkout with its build folder, before that commit was made; the same
targets gave the same lines after it (the release run of 1.8, runs/release-1.8.rst).

.. code-block:: console

   $ make check-handshake
   handshake: pass, 32 runs, 4.7 s
   (exit 0)
   $ make check-handshake-probe
   handshake-probe: refusal_old (+refusal_timing=old) fails as it must: exit status 1, 'HS_UNIT FAIL 104',
   first miss: HS_UNIT MISS access 0 (mem_write write 0x40a8 size 1, accepted at hclk edge 8): refusal with 2 OKAY
   wait states, ERROR from the first data-phase cycle expected at 153.850 ns
   handshake-probe: max_waits_10 (+max_waits=10) fails as it must: exit status 1, 'HS_UNIT FAIL 97', first miss:
   HS_UNIT MISS access 85 (mem_read read 0x6248 size 0, accepted at hclk edge 277): 11 wait states, above
   max_waits 10 at 3848.078 ns
   handshake-probe: pass, both bad inputs fail
   (exit 0)

The probe's lines are one line each in the log, wrapped here. ``make check-handshake`` took 4.7 s of wall time
(17.7 s of processor time) and ``make check-handshake-probe`` 0.8 s. The check runs seeds 1 to 16 at each clock
pair, four runs at a time of one thread each. Each run ended in ``HS_UNIT PASS`` with the wait-state and bound
lines that the script requires.

The first bad input expects a refusal to be answered ERROR from its first data-phase cycle, as the interface
said before this change. The first access of each run is refused, with its address phase in the first ``hclk``
cycle after ``hresetn`` rises while ``rst_n`` is low, and has two OKAY wait states before ERROR. The second bad
input lowers the bound to 10, one below the bound stated for ``clk`` at 8.333 ns, which the run reaches.

Clocks and transfers
--------------------

``hclk`` runs at 13.333 ns and ``clk`` at 8.333 ns or 6.667 ns. Each clock starts at a random phase, and each
of its periods is drawn uniformly from the nominal period ±0.2 ns at 1 ps steps, with the high phase half the
period. Every clock edge therefore moves on, and the 0.2 ns lies within the setup uncertainty that the
constraints give each clock. A run makes 600 accesses with the interface's answer times (x = 0 for registers,
1 for memory writes and ERROR answers, 4 for memory reads), 600 with x drawn from 0 to 4, and 300 more with the
answer times. Kinds, addresses, sizes and ``htrans`` are random. A third of the accesses follow the one before
at once, and the others follow after 0 to 6 idle or unselected transfers. Of the accesses in these blocks,
8 in 100 are format errors.

Each run also makes 20 rounds with ``rst_n`` low, with refusals and format errors while the fabric side sees
the compute domain not ready and then an access around the first cycle in which it sees ``cready``, 16 rounds
with ``hresetn`` pulses at the minimum length and an access in the first ``hclk`` cycle after the release, 8
compute resets at the minimum length and 4 of two ``clk`` periods while an access waits, and the ERROR answers
of the compute side.

Wait states
-----------

Over the 16 runs at each period, all starts together, with the specification's range beside each.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Kind, answer
     - ``clk`` 8.333 ns, accesses
     - measured
     - derived
     - ``clk`` 6.667 ns, accesses
     - measured, derived
   * - register read, R + 1
     - 2,886
     - 7 to 9
     - 7 to 9
     - 2,872
     - 6 to 8, 6 to 8
   * - register write, R + 1
     - 2,840
     - 7 to 9
     - 7 to 9
     - 2,907
     - 6 to 8, 6 to 8
   * - memory write, R + 2
     - 2,844
     - 8 to 9
     - 8 to 9
     - 2,862
     - 7 to 9, 7 to 9
   * - memory ERROR answer, R + 2
     - 2,869
     - 8 to 9
     - 8 to 9
     - 2,855
     - 7 to 9, 7 to 9
   * - memory read, R + 5
     - 2,924
     - 9 to 11
     - 9 to 11
     - 2,918
     - 8 to 10, 8 to 10
   * - swept, R + 1
     - 1,750
     - 7 to 9
     - 7 to 9
     - 1,772
     - 6 to 8, 6 to 8
   * - swept, R + 2
     - 1,728
     - 8 to 9
     - 8 to 9
     - 1,719
     - 7 to 9, 7 to 9
   * - swept, R + 3
     - 1,799
     - 8 to 10
     - 8 to 10
     - 1,819
     - 7 to 9, 7 to 9
   * - swept, R + 4
     - 1,790
     - 9 to 11
     - 9 to 11
     - 1,769
     - 8 to 10, 8 to 10
   * - swept, R + 5
     - 1,764
     - 9 to 11
     - 9 to 11
     - 1,798
     - 8 to 10, 8 to 10

Every range was reached at both ends, for the accesses made with the handshake idle (d = 0) and for those made
in the OKAY cycle of the access before as well. For the accesses in the first ``hclk`` cycle after ``hresetn``
rises (20 to 33 of each kind at each period) some ends were not reached. At 8.333 ns memory reads gave 11 of
10 to 11. At 6.667 ns register reads and writes gave 8 of 7 to 8, memory reads 10 of 9 to 10, and memory writes
and ERROR answers 8 of 8 to 9. The bound that the interface states is the largest figure of each kind, 11 at
8.333 ns and 10 at 6.667 ns, below the 13 that the bench checks.

The same 32 runs with ``+jitter_ps=0`` (exact periods, not part of ``make check-handshake``), each run by hand
with the command of ``HANDSHAKE_RUN``, passed against the ranges that the derivation gives for J = 0. Their d = 0
ranges were 7 for R + 1, 7 to 8 for R + 2, 8 for R + 3, 8 to 9 for R + 4 and 9 for R + 5 at 6.667 ns, and 7 to
8, 8, 8 to 9, 9 and 10 at 8.333 ns, as the specification gives for exact periods.

Refusals, format errors and resets
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - ``clk`` 8.333 ns
     - ``clk`` 6.667 ns
   * - Refusals with ``rst_n`` low, one OKAY wait state then ERROR
     - 1,436
     - 1,403
   * - Refusals after ``rst_n`` rises, before the fabric side sees ``cready``
     - 118
     - 107
   * - Refusals in the first ``hclk`` cycle after ``hresetn``, two OKAY wait
       states then ERROR
     - 80
     - 80
   * - Format errors (size, alignment, register byte access, unmapped),
       ERROR from the first data-phase cycle
     - 655, 695, 661, 658
     - 659, 641, 634, 672
   * - Format errors in the first ``hclk`` cycle after ``hresetn``
     - 64
     - 64
   * - Crossing accesses in the first ``hclk`` cycle after ``hresetn``, of them
       after an access abandoned by ``hresetn``
     - 128, 61
     - 128, 63
   * - Accesses with the address phase in the first cycle in which the fabric
       side sees ``cready``, the cycle before, two cycles before (refused)
     - 116, 96, 54 (54)
     - 106, 102, 55 (55)

An access whose first data-phase cycle began before the edge at which the fabric side sees ``cready`` was refused,
and every later one crossed.

At each compute reset of the minimum length (40 ns) ``h_req`` fell at the third ``hclk`` edge after the internal
compute reset fell, and the access ended in ERROR. The internal compute reset was low for 32.70 ns to 42.25 ns at
8.333 ns and 33.47 ns to 46.36 ns at 6.667 ns. ``h_req`` fell from 15.08 ns before to 6.68 ns after the internal
compute reset rose at 8.333 ns, after it in 12 of 128 resets, and from 17.65 ns before to 6.48 ns after at 6.667
ns, after it in 5 of 128. After every short compute reset (two ``clk`` periods, below the interface's minimum)
``h_req`` was still high when the internal compute reset rose. No withdrawn request reached the responder again.

Changes tried on copies
-----------------------

Each change below was made with ``sed`` on a copy of the five files in a folder outside the checkout, and
``scripts/check_handshake.sh check`` ran on the copy with the same seeds. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Change
     - Runs failed
     - First miss
   * - ``!h_cready`` added to ``format_err`` (refusal at once)
     - 32 of 32
     - a refusal with no OKAY wait state
   * - ``h_idle`` without ``!h_ack_s``
     - 16 of 32, every run at 8.333 ns
     - 8 wait states where 9 are derived, back to back
   * - ``c_req_low`` without ``c_sync_valid[1]``
     - 32 of 32
     - an access started again after the short compute reset
   * - ``h_idle`` with ``h_sync_valid[0]``
     - 32 of 32
     - the refusal after ``hresetn`` with one OKAY wait state
   * - ``c_answer`` without ``c_done``
     - 32 of 32
     - too few wait states
   * - answer registers clocked every ``clk`` cycle
     - 32 of 32
     - read data not what the compute side gave
   * - ``h_err`` without ``h_abort``
     - 32 of 32
     - the access at a compute reset not answered ERROR
   * - hold registers clocked every ``hclk`` cycle
     - 25 of 32
     - a request after ``hresetn`` with the reset address

At 6.667 ns ``h_idle`` without ``!h_ack_s`` gives wait states within the range, since there ``d`` may be 0.
The change to ``c_req_low`` survived the first version of the bench, which had only compute resets of the minimum
length. At that length ``h_req`` falls before the compute side samples it at 120 MHz, and the short compute
reset was added for it. The change to the hold registers is seen only when ``hresetn`` comes while the compute
side takes the request, which the ``hresetn`` rounds aim at in two of three cases.

Not checked
-----------

- The compute side is a model. The register file's own answer times (R + 1, R + 2, R + 5) are those of the
  interface description and are not checked here.
- The simulation has no metastability. A synchronizer that samples a changing input takes the old value, so
  the one-edge-later case of the interface description is covered only through the phase of the clocks.
- ``hresetn`` is applied at its minimum length only, with the bus idle or while one crossing access waits.
- Clock periods other than 13.333 ns, 8.333 ns and 6.667 ns, and jitter above 0.2 ns a period.
- Metastability and timing of the crossings in the netlist. The simulation runs the RTL with the kit's
  clock-gate model only.
