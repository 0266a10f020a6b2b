===========================
Solenodon-ZBS specification
===========================

Function
========

Solenodon-ZBS (level ``zbs``, top module ``zbs_top``) is the Z-bus load-flow
solver of a real-time distribution-grid simulator. It solves the voltages of a
reduced three-phase feeder of 16 buses once in every simulation step of 50 us.
The 48 complex unknowns are numbered by bus-phase, k = 3 × bus + phase, from 0
to 47.

Each step iterates the equation ::

    V = V0 + Z · I(V)

to a fixed point. V0 is the vector of no-load voltages, Z is a 48 × 48 complex
matrix held in the block, and I(V) is the vector of load currents. Every
bus-phase carries a load that is the sum of a constant impedance and a constant
power, whose current is ::

    I_k = V_k · (Y_k + conj(S_k) / |V_k|^2)

with Y_k the load admittance and S_k the complex power. The block evaluates
the equation as written, with Z the bus impedance matrix. I is then the
current injected at each bus-phase, and the host gives Y and S with the sign
of an injection (a load's admittance and power negated). All quantities are
per-unit fixed-point numbers, and the host chooses the bases.

A step runs in three parts. The initial pass applies the set points that
arrived since the previous step and computes the currents of the starting
voltages. Each iteration then multiplies Z by the current vector of the
previous iteration, adds V0, and computes new currents from the new voltages.
Three multiply-accumulate lanes, one for each phase, share the rows of Z.
The step ends when the largest voltage change of an iteration is within the
tolerance register, or after the sixth iteration. The 48 voltages are then
sent on the voltage stream.

Each lane also runs one extra row per iteration, its share of a checksum row
of Z column sums. The low 16 bits of its result must equal those of the sum
of the lane's 16 row results, or a sticky fault flag sets. This is the
invariant-based concurrent check described in Low Cost Concurrent Test
Implementation for Linear Digital Systems, section 3.

The host writes Z, the checksum shares, Y, V0 and S over the AHB-Lite slave
before the first step, and updates S between or during steps through the
set-point stream. The ports, the registers and the order of events at the
ports are specified in the interface description (``doc/interface.rst``).

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit (module)
     - Function
   * - Step sequencer (``zbs_seq``)
     - Step state machine, iteration, row and column counters, addresses of
       all seven memories, step control ports, ``cready``.
   * - MAC lane × 3 (``zbs_lane``, ``zbs_cmul_cs``, ``zbs_mul_cs``,
       ``zbs_acc``)
     - Z half-word select, operand registers, complex multiplier with a
       carry-save result, one-cycle accumulate. Own clock gate.
   * - Current broadcast (``zbs_bcast``)
     - Reads the current buffer of the iteration, captures the word at the
       macro, selects the buffer and the half, registers the current once in
       the spine and once at each lane.
   * - Row finalise (``zbs_rowfin``) and checksum (``zbs_chk``)
     - V0 addition, rounding and saturation of a finished row, sum of the
       row accumulators, checksum compare.
   * - Convergence (``zbs_conv``)
     - Voltage change of each row, running maximum, compare with the
       tolerance.
   * - Load-update unit (``zbs_load``, ``zbs_recip``)
     - Reciprocal of \|V\|², load model, current. One bus-phase per cycle,
       fixed latency. Own clock gate.
   * - Set-point input (``zbs_sp_in``)
     - Set-point stream, staging of set points, 48 pending bits.
   * - Voltage output (``zbs_vo_out``)
     - Voltage stream, four-entry output queue.
   * - Register file (``zbs_regs``)
     - Control, tolerance, status, sticky fault bits and step counters, on
       ``clk``.
   * - AHB front end (``zbs_ahb_fe``) and handshake (``zbs_cdc_hs``)
     - AHB-Lite slave on ``hclk``. One access at a time crosses to ``clk``
       by a four-phase request and acknowledge handshake.
   * - Wrappers
     - ``zbs_sram_512x64``, ``zbs_sram_64x64``, ``zbs_sram_256x64`` (kit
       SRAM macros), ``zbs_icg`` (clock gate cell ``sg13g2_slgcp_1``),
       ``zbs_sync2`` (two-flop synchronizer), ``zbs_rst_sync`` (reset
       synchronizer with test-mode bypass).

Lane p (0, 1 or 2) owns the 16 rows with k mod 3 = p, and its local row j (0
to 15) is row k = 3j + p. Each lane reads Z from its own memory. The three
lanes run the same row index j and the same column c in the same cycle, so
one current I[c] from the current buffer serves all three. Columns run in
the order c = 0 to 47. A memory word holds two columns, and each Z memory and
the current buffer are read every second cycle.

A finished row goes to row finalise, which adds V0 and rounds the result to
a voltage. The new voltage is written to the voltage memory, compared with
the old one by the convergence unit, and passed with the row's Y and S to
the load-update unit. The load-update unit writes the row's new current into
the current buffer that the next iteration reads. Rows follow each other
without a gap, and the accumulator is cleared in the accumulate cycle of a
row's first column.

The lane pipeline is as follows. All registers that drive macro pins or
capture macro outputs are on ungated ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - Address
     - The sequencer loads the Z word address into the port register.
   * - Read
     - The macro takes the address at its clock edge.
   * - Capture
     - The read word is loaded into the capture register at the macro's
       outputs.
   * - Operand
     - The half of the word for column c is selected and loaded into the
       operand register, together with the broadcast current, which arrives
       aligned.
   * - Multiply
     - The complex product is formed as carry-save pairs and registered.
   * - Accumulate
     - The pairs are merged with the accumulator (or with zero at a row
       start) and the 40-bit sum is resolved in the same cycle.

Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Quantity
     - Format
     - Value of integer x
   * - Z, I, Y, S, Yeff, checksum entries
     - signed Q4.12, 16 bits
     - x / 4096
   * - V, V0
     - signed Q2.14, 16 bits
     - x / 16384
   * - Product
     - signed Q8.24, 32 bits
     - x / 2^24
   * - Accumulator
     - signed Q16.24, 40 bits
     - x / 2^24
   * - \|V\|² (m)
     - unsigned Q4.28, 32 bits
     - x / 2^28
   * - Reciprocal R
     - unsigned Q8.16, 24 bits
     - x / 2^16
   * - Tolerance, voltage change
     - unsigned, in units of 2^-14
     - x / 16384

Complex values are stored as a real part and an imaginary part of the same
format.

Arithmetic
==========

The model and the RTL agree to the bit at every point below. The following
notation is used for integers x and n ≥ 1.

- RNE(x, n) is x / 2^n rounded to the nearest integer, ties to even. It is
  symmetric, so RNE(-x, n) = -RNE(x, n).
- SAT(x, w) clamps x to [-2^(w-1), 2^(w-1) - 1].
- USAT(x, w) clamps x to [0, 2^w - 1].

Every sum and product not marked otherwise is exact.

Multiply-accumulate
-------------------

For one Z entry and one current the lane forms ::

    P_re = Zr · Ir - Zi · Ii
    P_im = Zr · Ii + Zi · Ir

and a row accumulates its 48 columns in broadcast order, acc = Σ_c P(Z[k][c],
I[c]), separately for the real and imaginary parts in 40-bit two's complement.
A product term is at most 2^31 in magnitude, so 48 of them cannot overflow 40
bits.

Products leave the multiplier as a carry-save pair (sum, carry) of 40 bits
each, with (sum + carry) mod 2^40 equal to the product as a 40-bit two's
complement number. A pair must be formed at 40 bits, or sign-corrected,
before it meets the accumulator. Extending each term of a narrower pair on
its own can be wrong by 2^32 (sum = 0x80000000 with carry = 0x80000001, for
example). In one cycle the accumulate stage merges the real pair with the
real accumulator, and the imaginary pair with the imaginary accumulator, and
resolves the 40-bit sum modulo 2^40. At a row start the accumulator term is
replaced by zero in that same cycle.

The parameter ``LANE_MULTS`` sets the multipliers per lane. With 4 the lane
forms the four products above. With 3 it forms ::

    k1 = Ir · (Zr + Zi)
    k2 = Zr · (Ii - Ir)
    k3 = Zi · (Ir + Ii)
    P_re = k1 - k3
    P_im = k1 + k2

with 17-bit pre-sums. Both give identical results.

Row finalise
------------

For a finished data row k with accumulators acc_re and acc_im ::

    V_re = SAT(RNE(acc_re + (V0_re << 10), 10), 16)
    V_im = SAT(RNE(acc_im + (V0_im << 10), 10), 16)

The sum is formed exactly in at least 41 bits. The row's saturation flag is
1 when either part was clamped.

Checksum row
------------

Words 384 to 407 of lane p's Z memory hold its checksum share ::

    c_p[c] = (Σ over lane p's 16 rows r of Z[r][c]) mod 2^16,   c = 0 .. 47

for the real and imaginary parts separately, read as signed Q4.12. The host
writes the shares with Z and must rewrite them whenever Z changes. Each lane
runs its share as a 17th row, local row 16, with the same columns, currents
and multiply-accumulate as its data rows.

Let A_p be the sum of lane p's 16 data-row accumulators modulo 2^16, taken
before V0 is added, and C_p the checksum-row accumulator modulo 2^16, both
for the real and the imaginary part. Lane p has a checksum fault when A_p ≠
C_p in either part. The compare is made in every iteration, and a fault sets
the lane's sticky fault bit. Agreement in all three lanes implies that the
whole checksum row agrees with the summed row accumulators.

Convergence
-----------

For each data row ::

    dV_k = max(|Vr_new - Vr_old|, |Vi_new - Vi_old|)

as a 17-bit unsigned number, where V_new is the row result after saturation
and V_old is the voltage memory's value from before the iteration. The
iteration has converged when the largest dV_k over the 48 rows is at most the
tolerance. The tolerance register is sampled at the step's start.

Load update
-----------

The load update takes V (Q2.14), Y (Q4.12) and S (Q4.12) of one bus-phase and
produces its current I (Q4.12) in the following steps.

1. m = Vr² + Vi², unsigned, 32 bits (Q4.28).
2. If m = 0, R = 2^24 - 1, and the next step is step 8. Otherwise p is the
   position of the leading one of m (0 to 31), and the mantissa is ::

       mant = (m << (31 - p)) >> 16

   taken in 32 bits. It is a 16-bit value in [2^15, 2^16), read as UQ1.15,
   with the low bits truncated.
3. The seed is read from a 64-entry table indexed by i = mant[14:9] ::

       SEED[i] = floor(2^23 / (129 + 2i) + 1/2)

   This is 1 / (1 + (i + 0.5) / 64) in UQ0.16, rounded to nearest. No ties
   occur. SEED[0] = 65028 and SEED[63] = 32897. The RTL holds the table as
   constants.
4. t = RNE(mant · SEED[i], 16), in UQ1.15.
5. d = 2^16 - t, in UQ1.15 (the value 2 - t), formed in 17 bits. The result
   fits 16 bits.
6. r1 = RNE(SEED[i] · d, 15), in UQ1.16 (17 bits). This is one Newton step,
   and r1 approximates 1 / mant in (0.5, 1].
7. The reciprocal is scaled to R (UQ8.16, 24 bits) with e = 28 - p. If e ≥ 0,
   R = USAT(r1 << e, 24). If e < 0 (e is then -1 to -3), R = RNE(r1, -e).
8. The effective admittance is Yeff = Y + conj(S) · R ::

       Yeff_re = SAT(Y_re + RNE(S_re · R, 16), 16)
       Yeff_im = SAT(Y_im - RNE(S_im · R, 16), 16)

   S · R is a signed 16-bit by unsigned 24-bit product, exact in 41 bits.
9. The current is I = V · Yeff ::

       I_re = SAT(RNE(Vr · Yeff_re - Vi · Yeff_im, 14), 16)
       I_im = SAT(RNE(Vr · Yeff_im + Vi · Yeff_re, 14), 16)

A zero voltage saturates the reciprocal and gives I = 0 whatever Yeff is.
Small voltages saturate R in step 7 in the same way. The unit is pipelined,
accepts one bus-phase per cycle and has a fixed latency, with at most one
product, or one pair of products of the same step, in each stage.

Step sequence
=============

Start
-----

A step starts at a ``clk`` edge at which ``step_start`` is high,
``step_busy`` is low and the compute domain is ready. At that edge the
tolerance and ``CTRL.FLAT`` are sampled and ``CTRL.FLAT`` is cleared. If
``FLAT`` was set, the step starts flat, from V0. This is always the case for
the first step after a compute reset, because the reset sets ``FLAT``.

Initial pass
------------

For k = 0 to 47 the initial pass does the following.

1. If the pending bit of k is set, lmem word 64 + k is read, its staging half
   is written into its active half by a masked write, and the pending bit is
   cleared.
2. If the step starts flat, vmem word k is written with V0 of k and a
   saturation flag of 0.
3. The load update of k runs with V from vmem word k (V0 when flat), Y from
   lmem word k and S from the active half of lmem word 64 + k, after the
   copy. The current is written into buffer A (``u_imem0``).

The pass is limited by the two lmem reads of each bus-phase, and by the copy
when set points are pending. Before the pass reads the first pending bit,
the set-point input writes the beats that it accepted before the start edge
and still holds. These go to the staging half, and the pass copies them.
Beats accepted at or after the start edge wait until the pass has ended, and
``sp_ready`` is low through the pass.

Iterations
----------

Iteration n (1 to 6) reads its currents from buffer A when n is odd and from
buffer B (``u_imem1``) when n is even, and the load updates write the other
buffer. The three lanes run local rows j = 0 to 15 together and then their
checksum rows. For each finished data row k the following is done.

- Row finalise computes V_new from the accumulators and V0 of k.
- The convergence unit compares V_new with V_old from vmem word k.
- vmem word k is written with V_new and the row's saturation flag.
- The load update of k runs with V_new and the Y and S of k, and its current
  is written into the other buffer.

V0, Y, S and V_old are fetched while the row runs, and no row waits for a
memory port. The three lanes finish a row in the same cycle. The load-update
unit takes lane 0's row first and lanes 1 and 2 one and two cycles later.
The load updates of the last three data rows are hidden behind the checksum
row. After the checksum row the checksum compare and the convergence decision
are made. The step goes on to the output stream when the iteration converged
or when it was the sixth.

Output
------

The 48 voltages are read from vmem in the order k = 0 to 47 and sent on the
voltage stream with the step's flags. ``step_busy`` stays high until the last
beat has been accepted, and the host's ``vo_ready`` sets the length of this
part.

Cycle budget
------------

The figures below are budgets from the design, in ``clk`` cycles. They are
replaced by measured figures from the testbench's workload run, which reads
them from the step counters in the register file and checks them against
its own count at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Budget
     - Limit
     - Measured
   * - Initial pass
     - about 170
     -
     - to be filled from the workload run
   * - One iteration (17 rows of 48 columns, pipeline fill, compare)
     - about 826
     - 900
     - to be filled from the workload run
   * - Step of six iterations with ``vo_ready`` held high
     - about 5,200
     - 6,000 (50 us)
     - to be filled from the workload run
   * - Load update, lane 0
     - at most 22
     - 22
     - to be filled from the workload run

The load-update latency is counted from the first cycle in which lane 0's
accumulator holds a finished row up to the ``clk`` edge at which the row's
current is written, that is, the edge at which the write enable is taken
into the register at the current buffer's pins. Rows of lanes 1 and 2 take
one and two cycles more. The limit of 22 keeps the last data row's current
ahead of the next iteration.

Memories
========

All seven memories are single-port kit macros behind wrappers. Their
contents survive both resets and are undefined after power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 32 20 32

   * - Instance
     - Master
     - Wrapper
     - Contents
   * - ``u_zmem0`` to ``u_zmem2``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``zbs_sram_512x64``
     - Z rows and checksum share of lane p, 408 of 512 words used
   * - ``u_imem0``, ``u_imem1``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - ``zbs_sram_64x64``
     - current buffers A and B, 24 words used
   * - ``u_vmem``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - ``zbs_sram_64x64``
     - voltages and saturation flags, 48 words used
   * - ``u_lmem``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``zbs_sram_256x64``
     - Y, V0 and S, 96 words used

The macro inside each wrapper is named ``u_macro``. Its hierarchical name is,
for example, ``u_zmem0/u_macro``.

Word layouts
------------

A complex entry is 32 bits, with the real part in [31:16] and the imaginary
part in [15:0].

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Memory
     - Word
     - Bits
   * - Z memory of lane p
     - 24j + floor(c / 2), j = 0 to 15 for row k = 3j + p, j = 16 for the
       checksum share
     - [31:0] entry of column c when c is even, [63:32] when c is odd
   * - Current buffer
     - floor(k / 2)
     - [31:0] I of k when k is even, [63:32] when k is odd
   * - vmem
     - k
     - [31:0] V, [32] saturation flag, [63:33] zero
   * - lmem
     - k
     - [31:0] Y, [63:32] V0
   * - lmem
     - 64 + k
     - [31:0] S active half, [63:32] S staging half

The other words are storage that steps do not use. The addresses at which
the host reaches these words are given in the interface description.

Ports and owners
----------------

While a step runs (``step_busy`` high), the sequencer owns every memory
port. The one exception is lmem, where set-point writes take the cycles that
the sequencer leaves free. During the initial pass only beats accepted before
the start edge are written, before the pass reads the pending bits. While no
step runs, the lmem port serves a set-point write before an AHB access, and
the other memories serve AHB only. AHB accesses to the memories during a
step end in ERROR and change nothing.

The wrappers tie every BIST input to 0 and ``A_DLY`` to 1. A read drives
``A_MEN`` and ``A_REN`` high with ``A_WEN`` low. A write drives ``A_MEN`` and
``A_WEN`` high with the bit mask ``A_BM``, which serves half-word writes of
currents and the staging copy, and byte and half-word writes over AHB. The
macro takes the address at its clock edge, its read data appears after that
edge (about 6.5 ns on the 512x64 macro at the slow corner), and a capture
register at its outputs takes the data at the next edge.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Frequency
     - Drives
   * - ``clk``
     - 120 MHz (8.333 ns)
     - All compute logic, the register file, the streams, the step control
       and the seven memories
   * - ``hclk``
     - 75 MHz (13.333 ns), asynchronous to ``clk``
     - The AHB front end and its side of the handshake

In scan shift both clock ports run at 25 MHz (40 ns).

The crossings between the domains are the handshake's request and
acknowledge, each through a two-flop synchronizer, the address, write data
and read data registers that the handshake qualifies, the compute domain's
ready flag seen in ``hclk``, and the fabric reset seen in ``clk``. They are
constrained by a maximum delay of one ``clk`` period without clock latency,
and have no hold check.

Resets
======

Both resets are active low. The reset lengths, the port behaviour in and
after each reset, and the outcomes of a reset that meets a transfer are given
in the interface description.

Compute reset
-------------

``rst_n`` enters a reset synchronizer (``zbs_rst_sync``) of two flops without
asynchronous reset, which makes the internal compute reset. Both its
assertion and its release are synchronised to ``clk``. It falls two ``clk``
edges after ``rst_n`` falls and rises two edges after ``rst_n`` rises. Every
``clk`` flop that has a reset takes the internal compute reset as its
asynchronous reset. Because that reset changes only just after a ``clk``
edge, its recovery and removal are timed like data.

The synchronised assertion protects the memories. The registers that drive
the macro pins are reset with the rest of the compute domain. Had the reset
reached them directly, a reset falling close to a ``clk`` edge could change
some address bits while the write enable was still set, inside the macro's
setup and hold window, and the macro could write another word. Z, Y, V0 and S
must survive the reset, and this is not allowed. With the synchronised
assertion, a write already presented at the macro pins is taken at the edge
at which the reset takes effect, and the port is idle from then on. Memories
are clocked slightly ahead of their port registers, which keeps the macro's
hold on its inputs when the registers are reset.

The flag ``cready`` is 0 in reset and rises two cycles after the internal
compute reset is released. ``sp_ready`` and ``vo_valid`` stay low and no step
starts until it is 1. The handshake brings it into ``hclk`` through a
two-flop synchronizer, and the AHB front end answers ERROR while it sees it
low.

The compute reset alone resets every ``clk`` flop except ``FAULT.LOST``. A
step in progress is abandoned, the output queue and the set-point input are
emptied, and the pending bits are cleared. ``CTRL.FLAT`` is set, so the next
step starts flat and rewrites vmem and buffer A before they are used. In the
fabric domain it stops AHB access to the compute domain for as long as
``cready`` is seen low there. An access waiting for its acknowledge then ends
in ERROR, and the fabric side withdraws its request before the compute side
leaves reset.

Fabric reset
------------

``hresetn`` is released synchronously to ``hclk``, as AHB-Lite requires, and
the AHB front end and the ``hclk`` side of the handshake take it directly as
their asynchronous reset. Its recovery and removal are timed with the AHB
input budget. A second reset synchronizer brings it into the ``clk`` domain,
where it resets only ``FAULT.LOST``. This keeps ``LOST`` through the compute
reset that it reports.

The fabric reset alone abandons an AHB access in flight, which the compute
side may or may not complete. Steps, streams and every other compute
register go on unchanged. The compute side of the handshake sees the request
withdrawn and returns to idle by itself.

Minimum lengths
---------------

The compute reset must be low long enough for its synchronizer to take it in
two ``clk`` stages, and for the fabric side to see ``cready`` low through its
own two stages and withdraw a waiting request. The fabric reset must be low
long enough for the ``hclk`` logic to clear, for its copy in ``clk`` to clear
``LOST``, and for the compute side of the handshake to see the request low.
Each minimum is therefore stated in cycles of both clocks.

Modes, scan and clock gates
===========================

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Conditions
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 120 MHz, ``hclk`` 75 MHz
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = ``hresetn`` = 1
     - both 25 MHz

Scan
----

The block has full scan. Every flip-flop becomes a scan flip-flop after the
floorplan, and the chains are stitched by location after global placement.
There are seven chains on ``clk`` and one on ``hclk``. No chain crosses a
clock domain or ends on the first stage of a synchronizer. ``scan_en``
reaches the chains through a buffer tree. With ``test_mode`` = 1 both reset
synchronizers are bypassed, and the reset inputs reach the flops directly
under the control of the tester. The scan ports are in the RTL, with
``scan_out`` tied low until the chains are inserted.

Scan shift changes the registers that drive the macro pins, so the memory
contents are lost. After shift, both resets are applied and the memories are
loaded again before functional use.

Clock gates
-----------

Each lane has one clock gate (``zbs_icg``) on its operand, multiplier and
accumulate registers, and the load-update unit has one on its datapath. The
gate enables are made from the valid bits in flight, and the test enable is
``scan_en``. The memory port registers and capture registers are on ungated
``clk``. AHB accesses and set-point writes therefore work while the units are
idle.

Floorplan
=========

The floorplan follows the data flow. The Z memories form an east column, each
with its lane in the channel above its pins. The current buffers, vmem and
lmem form a west column around the load-update unit and the current capture
logic. The broadcast, checksum and convergence logic sit in a spine between
the two columns. A north band holds the host interfaces next to their pins.

.. code-block:: text

    north edge: sp_*  vo_*  step_*  ahb_*   (order as in flow/zbs.pins)
    +---------------------------------------------------------------------+
    | north band: AHB front end, register file, set-point in, voltage out |
    +-----------------------------+-----------+---------------------------+
    | sequencer, reset sync       |           | lane 2 logic              |
    |== u_lmem (pins south) ======|  spine:   |== u_zmem2 (pins north) ===|
    | load unit, row finalise     | broadcast | lane 1 logic              |
    |== u_vmem (pins north) ======| fan-out,  |== u_zmem1 (pins north) ===|
    |== u_imem1 (pins south) =====| checksum, | lane 0 logic              |
    | current capture and select  | converge  |== u_zmem0 (pins north) ===|
    |== u_imem0 (pins north) =====|           |                           |
    +-----------------------------+-----------+---------------------------+
    west edge: clk rst_n hclk hresetn test_mode scan_*

The outline is a rectangle with a width to height ratio of 1.6 and a starting
utilisation of 54% counting the macros. The kit's macros are 784.48 um wide,
have all their pins on one long edge and block Metal1 to Metal4. Each macro
sits flush with the core's east or west edge, ``u_zmem0`` and ``u_imem0``
also with the south edge. Halos are 20 um on a macro's pin edge and 10 um on
its other edges. Each pin edge faces a logic channel. No blockage closes the
mouth of a lane channel, lanes may extend west into the spine at their own
height, and the spine keeps the block's north-south routing corridor. The
placement script finds the macros by master name and places them at computed
coordinates.

The main sizes follow from the kit's LEF sizes and the estimated cell area.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Size
   * - 512x64 macro, 784.48 × 191.34 um, three of them
     - 450,307 um²
   * - 256x64 macro, 784.48 × 118.78 um, one
     - 93,181 um²
   * - 64x64 macro, 784.48 × 64.36 um, three of them
     - 151,467 um²
   * - All macros
     - 694,955 um²
   * - Standard cells (estimate for about 33,000 placed cells)
     - about 540,000 um²
   * - Core at 54% utilisation
     - about 2.3 mm² (about 1,913 × 1,196 um)
   * - Spine, between the two columns and their 10 um halos
     - about 324 um wide
   * - East column, macro height (3 × 191.34 um) and halos (80 um)
     - 654 um, leaving about 542 um for three lane channels and the north
       band
   * - West column, macro height (3 × 64.36 + 118.78 um) and halos (110 um)
     - 422 um, leaving about 774 um for the current, load and sequencer
       channels and the north band
   * - North edge, 227 signal pins
     - about 8.4 um per pin on average

A lane with four multipliers is estimated at 65,000 to 80,000 um² of cells.
With a north band of 50 um each lane channel is about 164 um tall and 794 um
wide, so a lane fills it to 50 to 62% before it extends into the spine. If
the first synthesis gives lanes that the east column cannot hold below about
65% density, ``u_zmem2`` moves to the west column above ``u_lmem``.

The outline is fixed at RTL freeze from the synthesised and scan-inserted
area, and the figures above are then recomputed from it.

Pins are on the north and west edges only. The north (long) edge carries the
set-point stream, the voltage stream, the step control and the AHB-Lite
slave, grouped by interface in bit order. The west edge carries the clocks,
the resets and the scan ports, above ``u_lmem``. The pin-order file
``flow/zbs.pins`` records the order, and the pin placement script reads it.

Power grid
==========

The grid uses Metal1, Metal5 and TopMetal1. Metal1 carries the follow-pin
rails of the standard-cell rows. Vertical TopMetal1 straps cover the block
and are also its supply pins (``VDD`` and ``VSS``). Horizontal Metal5 straps
connect the TopMetal1 straps to the rails and to the macros.

Over each macro the Metal5 straps are placed from the macro's supply-pin
geometry (``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4), per master and
orientation. Each ``VDDARRAY!`` band gets a ``VDD`` and a ``VSS`` strap
inside it. On the 64x64 macros that band is only 18.9 um tall, at the top or
the bottom depending on the orientation, so a regular pitch would miss it on
some instances. Over the logic the Metal5 pitch and width are sized from the
power estimate for a static drop of at most 2% on each rail. Signals use
Metal1 to Metal5. TopMetal2 is left to the chip.

Clock tree
==========

``clk`` has one root at the west edge pin. A trunk runs to the spine, and
from there the tree branches to a gated subtree for each lane channel, one
for the load-update unit, and the ungated registers and memories. The
memories' clock pins are clocked about 0.5 to 1 ns ahead of their port and
capture registers, which lengthens the read path's cycle and covers the
macros' input hold. ``hclk`` has a small tree in the north band for the AHB
front end and the ``hclk`` side of the handshake. The fanout of every clock
net, like every other net, is at most 8.

Timing plan
===========

Setup and hold are checked at the slow corner (1.08 V, 125 °C) and at the
fast corner (1.32 V, -40 °C), with 5% early and late derates on cells and
nets. Setup is set by the slow corner, and hold mostly by the fast one. The
setup uncertainty is 250 ps on ``clk`` and 400 ps on ``hclk``, and the hold
uncertainty 50 ps. This leaves about 7.7 ns of logic in a ``clk``
cycle. The port budgets are the interface description's, counted from the
mean clock arrival at the block's registers. Every output comes straight
from a flip-flop, and every input meets at most a small amount of logic
before its first register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Plan
   * - Z memory read
     - 6.4 to 6.6 ns from the macro's clock to its outputs at the slow
       corner, straight into the capture registers at its pins.
   * - Current buffer read
     - 5.2 ns from clock to output, into the capture register and the
       buffer select.
   * - ``acc_loop``
     - The accumulate registers of the three lanes to themselves (a
       carry-save merge and a 40-bit carry-propagate add). Reported as its
       own path group at both corners, with positive slack and no timing
       exception.
   * - Load-update unit
     - One product, or one pair of products, per pipeline stage.
   * - Memory inputs, hold
     - Up to about 0.9 ns on addresses and 1.05 ns on data and bit masks at
       the slow corner, on about 900 functional pins. Clocking the memories
       early serves these and the read paths together.
   * - Internal compute reset
     - Recovery and removal at every ``clk`` flop.
   * - ``hresetn``
     - Recovery and removal at the ``hclk`` flops, with the AHB input
       budget.
   * - Crossings, ``rst_n`` into its synchronizer, ``hresetn`` into its
       ``clk`` synchronizer
     - Maximum delay of one ``clk`` period without clock latency, no hold
       check.

No multicycle path is planned. Any timing exception carries a comment that
gives its reason.
