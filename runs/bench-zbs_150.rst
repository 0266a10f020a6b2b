Bench of the speed grade zbs_150 (finding SG-7)
===============================================

The speed grade ``zbs_150`` runs release 1.5's function with ``clk`` at 6.667 ns and ``hclk`` at 13.333 ns. Its
bench is the patched copy ``build/eco1/src`` (``make ECO=eco1 eco-source``), and its design file is
``eco/zbs_150_design.json``. The bench rounds each half period to a whole picosecond, so the clocks run at
6.668 ns and 13.334 ns. Two clk cycles are then 2 ps longer than one hclk cycle, and the hclk edges move by
2 ps a cycle against the clk edges.

The fault
---------

With ``rst_release_on_hclk`` set, the task ``compute_reset_driver`` in ``tb/zbs_tb_drive.svh`` released
``rst_n`` at RELEASE_NS (1.25 ns) after an hclk edge, and waited for the next hclk edge whenever that point
lay within 0.3 ns of a clk edge. At this ratio the point stays within 0.3 ns of a clk edge for up to 300 hclk
cycles (4 us) in a row, once every 3334 hclk cycles. A copy of the bench with a print at each such release,
run at 6.667 ns, measured waits of 143 to 301 hclk cycles in the run ``reset_sweep +seed=7``. The trials of
``reset_both`` start their accesses in the first hclk cycle after ``hresetn`` rises and expect the compute
domain to become ready within the sequence. In the runs ``reset_both +seed=8`` and ``+seed=9``, the printing
copy shows the driver's wait beginning 464 ns and 438 ns before the bench stopped, with ``rst_n`` still low.
Every access of the sequence answered ERROR, and the bench stopped with ``all 11 accesses after the reset
answered ERROR`` (seed 8) and ``all 10 accesses after the reset answered ERROR`` (seed 9). The run
``reset_sweep +seed=7`` passed with these long resets, because its accesses wait for the release of ``rst_n``.
At 8.333 ns each hclk edge lies 5.0 ns further along the clk cycle than the one before, so the old driver
waited at most one more hclk cycle.

The correction
--------------

The driver now releases ``rst_n`` in the hclk cycle of the first hclk edge after the minimum reset length,
and never waits for a later edge. At that hclk edge it computes the next clk edge from ``last_clk_edge`` and
``clk_period_ns``. The release comes at RELEASE_NS after the hclk edge as before, or 0.5 ns before that clk
edge if the edge lies within 0.3 ns of this point. The moved release therefore lies 0.45 to 1.05 ns after the
hclk edge. It stays at least 0.45 ns from both clocks' edges and comes before APPLY_NS (1.5 ns), where the bus
job that waits for the release looks at it. The function ``near_clk_edge``, which had no other caller, is
removed. No check of the bench changed. The same printing copy counted 3 to 9 moved releases in each of the
runs ``reset_both`` and ``reset_sweep``, at both 6.667 ns and 8.333 ns, all 0.48 to 1.04 ns after their hclk
edge.

Runs
----

All runs were made in a clone at commit 81b0a33 with the corrected ``tb/zbs_tb_drive.svh``, for the rows
marked after, or the file as committed at 81b0a33, for the rows marked before. The clone also held these files
as uncommitted copies. They are the same as in commit c0ab091, except that ``signoff/zbs_150.toml`` had no
``[frozen]`` section yet, which none of the checks below reads.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 12 digits)
   * - signoff/zbs_150.toml
     - 99e07d1135ad
   * - signoff/zbs_150.limits.toml
     - 94114fc2cbeb
   * - signoff/eco1.faults.toml
     - a16d97500682
   * - signoff/eco1.common.toml
     - b0b8b5c028bb
   * - signoff/modes.toml
     - fb22158b782a
   * - signoff/implementation.toml
     - cd0609db35b2
   * - signoff/common.toml
     - 7831ca51f056
   * - eco/zbs_150_design.json
     - cc926cf02940
   * - constraints/zbs_150_func.sdc
     - f159d70bd527

Each sign-off run was ``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 2 --out OUT`` (signoff
1.6d, Verilator 5.046, ``-j 4`` for ``b150-before``), after ``make ECO=eco1 eco-source``, with the default
mutant draw. Coverage is the percentage of lines and of branches reached. The lock check passed in all six runs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Period
     - Runs passed
     - Coverage (lines, branches)
     - Mutants caught (all, control)
     - Folder (``--out``)
   * - zbs_150
     - before
     - 6.667 ns
     - 10 of 12
     - not judged (a run fails)
     - not judged (a run fails)
     - build/signoff/b150-before
   * - zbs_150
     - after
     - 6.667 ns
     - 12 of 12
     - 100 %, 100 %
     - 29 of 30, 17 of 20
     - build/signoff/b150-after
   * - zbs_eco1
     - before
     - 8.333 ns
     - 12 of 12
     - 100 %, 100 %
     - 29 of 30, 17 of 20
     - build/signoff/eco1-before
   * - zbs_eco1
     - after
     - 8.333 ns
     - 12 of 12
     - 100 %, 100 %
     - 29 of 30, 17 of 20
     - build/signoff/eco1-after
   * - zbs_compact_eco1
     - before
     - 8.333 ns
     - 12 of 12
     - 100 %, 100 %
     - 29 of 30, 17 of 20
     - build/signoff/compact-eco1-before
   * - zbs_compact_eco1
     - after
     - 8.333 ns
     - 12 of 12
     - 100 %, 100 %
     - 29 of 30, 17 of 20
     - build/signoff/compact-eco1-after

The runs that failed before are ``reset_both +seed=8`` and ``reset_both +seed=9``. The survivors are mutants
5, 95, 100 and 103 in all five runs that judged mutants, the same as release 1.5's (runs/mutants-1.5.rst).
Coverage reached 1014 of 1014 lines and 494 of 494 branches in each of them.

The bench's binary from the run ``b150-after`` and from ``b150-before`` was also run at ``+period_ns=6.666``,
with the command lines of the sign-off's bench folder and only the period changed. There the clocks are
6.666 ns and 13.334 ns, and the hclk edges move by 2 ps a cycle the other way.

.. list-table::
   :header-rows: 1

   * - Bench
     - Period
     - Runs
     - Passed
   * - before
     - 6.666 ns
     - reset_both seeds 8 and 9, reset_compute seed 5, reset_sweep seed 7
     - 2 of 4 (both ``reset_both`` runs fail as at 6.667 ns)
   * - after
     - 6.666 ns
     - all 12
     - 12 of 12

The twelve runs were also made in the simulator used for the sustained figures (``BENCH_RUN`` of
``tools/back.mk``, one thread, seed 1, the kit's cell and memory models, as ``make`` runs the sustained
figures). With the bench before the correction, 10 of 12 passed at 6.667 ns and 11 of 12 at 8.333 ns.
With the bench after it, 11 of 12 passed at both periods. The run that fails in every case is
``ahb +seed=4``, below.

What was not run or not mended
------------------------------

- A run at an exact 2:1 ratio of two whole-picosecond periods was not made. The bench sets the hclk period
  in ``tb/zbs_tb_base.svh`` and reads no option for it, and that file is locked. With hclk at 13.334 ns, no clk
  period of whole picoseconds is exactly half of it, so the run at 6.666 ns, 2 ps a cycle off the other way,
  was made instead.
- In that simulator the run ``ahb +seed=4`` stops on its watchdog after 1500 us, at 6.667 ns and at
  8.333 ns, with the bench before and after the correction. It prints nothing after its first line. It
  passes in Verilator at both periods. Its cause was not traced. It fails at 8.333 ns as well, so the clock ratio is not its cause.
- No other run fails at 6.667 ns in Verilator, so no other correction for the faster clock was found to be
  needed.
- Gate-level simulation, the other sign-off checks and whole sign-off runs were not made with the corrected
  bench.
