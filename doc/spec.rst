===========================
Solenodon-ZBS specification
===========================

Function
========

Solenodon-ZBS (top module ``zbs_top``) is the Z-bus load-flow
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

The block has two layout levels of the same RTL and netlist: ``zbs``, the
outline frozen at the RTL freeze (Floorplan), and ``zbs_compact``, added in
release 1.3, the same netlist in the outline that the freeze's rule gives
for it (Derivative zbs_compact).

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit (module)
     - Function
   * - Step sequencer (``zbs_seq``)
     - Step state machine, iteration, row and column counters, the port
       registers of all seven memories, the capture registers of the Z
       memories, vmem and lmem, the operand prefetch, the output reads, step
       control ports, ``cready``.
   * - MAC lane × 3 (``zbs_lane``, ``zbs_cmul_cs``, ``zbs_mul_cs``,
       ``zbs_acc``)
     - Z half-word select, operand registers, complex multiplier with a
       carry-save result, one-cycle accumulate. Own clock gate, which is
       also the accumulator's enable.
   * - Current broadcast (``zbs_bcast``)
     - Captures the read words of both current buffers at their macros,
       selects the buffer of the iteration and the half, registers the
       current once in the spine and once at each lane.
   * - Row finalise (``zbs_rowfin``) and checksum (``zbs_chk``)
     - V0 addition, rounding and saturation of a finished row, sum of the
       row accumulators, checksum compare.
   * - Convergence (``zbs_conv``)
     - Voltage change of each row, running maximum, compare with the
       tolerance.
   * - Load-update unit (``zbs_load``, ``zbs_recip``)
     - Reciprocal of \|V\|², load model, current. One request every third
       cycle, fixed latency, four shared multipliers, slot register sets
       for the operands (three of V and Y, two of S). Own clock gate on the
       datapath and one on each slot set.
   * - Set-point input (``zbs_sp_in``)
     - Set-point stream, two-entry input buffer, staging of set points, 48
       pending bits.
   * - Voltage output (``zbs_vo_out``)
     - Voltage stream, four-entry output queue.
   * - Register file (``zbs_regs``)
     - Control, tolerance, status, sticky fault bits and step counters, on
       ``clk``. Decodes the accesses that cross from the AHB front end and
       requests the memory ports for them.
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

The accumulator (``zbs_acc``) has neither an enable nor a reset. The lane's
clock gate is its enable: the gate is open while a column is in the
lane's pipeline, and every gated edge accumulates. A cycle without a column
inside the gate's window loads a zero current into the operand register, so
its product adds nothing. The accumulator holds data only and is unknown
until the first row start after power-up clears it.

The lane pipeline is as follows. All registers that drive macro pins are on
ungated ``clk``; the capture registers at the macro outputs are each on a
clock gate opened by the read flag of the cycle before (Clock gates).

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

The block is built with ``LANE_MULTS`` = 3, the default of ``zbs_top``. The
choice was made at the first synthesis, which gave 43,313 cells with four
multipliers per lane, 5,795 of them in each lane (synthesis in ``make
place`` at commit b0f84e4). With three products a lane takes 4,987 to
5,025 cells, and the block 30,830 cells outside the seven memory wrappers,
30,981 with them (synthesis in ``make finish`` at commit bae6223, which the
integration notes, section "Runs named in these notes", call
finish-bae6223; the total is also that of the size check of the whole
sign-off run on its layout, signoff-6). After scan insertion, repair, the
clock tree and the tie cells of the memory pins, 40,620 cells are placed in
the routed layout, including 527 tie cells and the 832 cells of the buffer
tree of ``scan_en`` (signoff-6's placement check; the split from the cell
table of finish-bae6223, run record "Cells of the layout: synthesised and
added"). This count replaces the plan's figure of about 33,000 placed
cells. No logic was added or removed to reach either number. The kit has no
full-adder cell, so the carry-save trees are built from XOR and AND-OR
gates. The load-update unit takes 7,419 cells with its four shared
multipliers and its clock gates (finish-bae6223, the same cell table),
within release 1.1's target of at most 7,500 cells; release 1.1's unit took
7,368 (finish-d6712b0), and release 1.0's, with ten multipliers, 13,086
(finish-1b5a202).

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
Small voltages saturate R in step 7 in the same way.

Load-update pipeline
--------------------

The unit takes a request (a bus-phase k with its V, Y and S) from the
register in front of it, which the sequencer loads. It computes the steps
above in 11 pipeline stages and four shared multipliers, and its current
enters the current buffer's port register in the cycle after stage 11.
Stage n is loaded n cycles after the register in front of the unit.

Entry rule. A request enters exactly three cycles after the previous one,
or into an empty unit. The sequencer keeps this rule by construction: in an
iteration it presents lane 0's row, then lane 1's three cycles later and
lane 2's six cycles later, and the next row comes 48 cycles after lane 0's;
the initial pass presents one bus-phase every third cycle. All requests in
flight therefore stand in stages of one residue modulo 3, and a multiplier
that serves only product steps of different residues is used at most once
in any cycle. At most four requests are in flight, from the register in
front of the unit to the port register.

Slot registers. The register in front of the unit holds a request until the
next one enters, three cycles at least. In the request's stage 3 its V and
Y are written from there into one of three slot register sets and its S
into one of two, each taken in turn, and each stage that needs an operand
reads it from the request's set: S in stages 8 and 9, Y in stages 9 and 10,
V in stages 9 and 10 into a holding register that serves stages 10 and 11.
A set of V and Y is written again by the third request after, in the cycle
after the request's stage 11; a set of S by the second request after, in
the request's stage 9, the cycle of its last read of S. Requests pass every
stage in the order in which they entered, so each operand has one read
pointer, which moves on to the next set after a request's last read of that
operand. The slots take the place of the operand delay lines of release
1.0. The bus-phase number k is not carried: results leave the unit in the
order k = 0 to 47 in every initial pass and every iteration, 48 of them
each, so the unit counts its results modulo 48 from a compute reset.

Multipliers. The four multipliers are radix-4 Booth multipliers to a
carry-save pair (``zbs_mul_cs``, the lanes' multiplier), each resolved with
its addend into a product register, and each sized to its widest product.
M0 is 25 × 16 bits signed, with the 16-bit operand Booth-coded (S or Vr;
the other operand is R, unsigned, or Vr). M1 is 17 × 17 bits signed (Vi²
and the unsigned Newton products). M2 and M3 are 16 × 16 bits signed; M2
takes Vr and M3 takes Vi in both of their stages. A multiplier can form
the negated product by changing the sign of every Booth digit: M0 forms
-(S_im · R), and Yeff_im = SAT(Y_im + RNE(-(S_im · R), 16), 16) is formed on
the adder of Yeff_re, since RNE(-x) = -RNE(x); M3 forms -(Vi · Yeff_im).
Rounding to nearest even is made by adding half of the last kept bit in the
multiplier's addend (2^15 for t, 2^14 for r1, 2^13 for I) and taking the bits
above it, with the last bit cleared where no bit below it is set (a tie).

.. list-table:: Schedule of the load-update unit (stage n is loaded n cycles
   after the register in front of the unit)
   :header-rows: 1
   :widths: 8 8 44 12 28

   * - Stage
     - Residue
     - Work
     - Multiplier
     - Operand widths
   * - 1
     - 1
     - Vr · Vr on M0 and Vi · Vi on M1, from the register in front of the
       unit
     - M0, M1
     - 16 × 16 signed (both)
   * - 2
     - 2
     - m = Vr² + Vi², 32 bits
     -
     -
   * - 3
     - 0
     - leading one p and mantissa; V, Y and S written into their slot sets
     -
     -
   * - 4
     - 1
     - seed table
     -
     -
   * - 5
     - 2
     - mant · SEED + 2^15, for t = RNE(mant · SEED, 16)
     - M1
     - 16 × 16 unsigned
   * - 6
     - 0
     - SEED · ~t + SEED + 2^14 = SEED · (2 - t) + 2^14, for r1
     - M1
     - 16 × 16 unsigned, 17-bit addend
   * - 7
     - 1
     - r1 and its scaling by 2^(28 - p): R, 24 bits, held for stages 8 and 9
     -
     -
   * - 8
     - 2
     - R · S_re
     - M0
     - 24 unsigned × 16 signed
   * - 9
     - 0
     - -(R · S_im); Yeff_re = SAT(Y_re + RNE(R · S_re, 16), 16)
     - M0
     - 24 unsigned × 16 signed
   * - 10
     - 1
     - Yeff_im = SAT(Y_im + RNE(-(R · S_im), 16), 16); Vr · Yeff_re + 2^13
       on M2 and Vi · Yeff_re + 2^13 on M3
     - M2, M3
     - 16 × 16 signed (both)
   * - 11
     - 2
     - M2: Vr · Yeff_im + (M3) = I_im; M3: -(Vi · Yeff_im) + (M2) = I_re,
       each with the other's stage-10 product as addend
     - M2, M3
     - 16 × 16 signed, 33-bit addend (both)
   * - port register
     - 0
     - I = SAT(RNE(·, 14), 16), into the current buffer's port register
     -
     -

Residue 1 holds four products (stages 1 and 10), residue 2 four (5, 8 and
11) and residue 0 two (6 and 9). M0 serves stages 1, 8 and 9, M1 stages 1, 5
and 6, M2 and M3 stages 10 and 11, so no multiplier serves two stages of one
residue. No stage has an operand multiplexer, the Yeff add with its
rounding and saturation and a multiply in series: Yeff_re and Yeff_im are
registered before the products that use them. The stages with a multiply
have an operand multiplexer and one multiply-add. The unit was synthesised
and its stages timed at the slow corner with the flow's margins before the
schedule was accepted (runs/load-schedule.rst).

Stage 7 rests on a property of the Newton step that is checked for every
mantissa from 2^15 to 2^16 - 1 (``test_newton_step_range`` in the model's
tests): t < 2^16 and 2^15 <= r1 < 2^16. So r1 << (28 - p) fits 24 bits
exactly for p from 20 to 28 and saturates for p below 20, and m = 0, whose
mantissa is 0 and whose p is 0, saturates as step 2 gives it, with no flag of
its own.

Stage registers are loaded in every cycle of the unit's clock; a value that
a later stage needs again is copied (p, and M1's first operand, loaded with
the mantissa in stage 4 and with SEED in stage 5), R is held by its load
enable, V held and Yeff by the operand clock below, and the multipliers'
product registers hold each product for the next stage alone. The operand
selects of M0 and M1 come from registers of the unit beside its valid bits,
so no select starts in the sequencer.

Idle cycles. In a cycle in which no step reads a multiplier's product, its
operands are held where the schedule allows it. M2 and M3 take V from the
holding register and Yeff, which are loaded only in stages 9 and 10, the
cycles whose values stages 10 and 11 read, and M3 negates its product in
every cycle but stage 10's; their operands therefore hold from a request's
stage 11 to the next request's stage 10. In a cycle with no step of its own
M0 takes Vr and M1 takes Vi from the register in front of the unit, which
changes only when a request enters, so their operands hold in such cycles
except in the first one after a step on other operands (stages 8 and 9 of
M0, 5 and 6 of M1): a request may enter in that cycle, and its stage 1
needs V at once, which a select from the unit's registers cannot foresee.
The counts of the workload run are in runs/load-operand-hold.rst.

The unit's datapath has one clock gate, open while a request is in flight;
V held and Yeff have one, the operand clock, open in stages 9 and 10; and
each slot set has a clock gate of its own, open in the cycle in which the
set is written. A compute reset clears the unit's
valid bits, slot pointers and result count, so the unit is empty after it.
The RTL asserts the entry rule in simulation.

The unit has no ports of its own that the host sees. Its latency is fixed,
and requests never wait: lane 0's current is written 14 cycles after its
accumulator holds the finished row, lane 1's 17 and lane 2's 20 (see Cycle
budget).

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

1. lmem word k and lmem word 64 + k are read, and the pending bit of k is
   read with word 64 + k. The pending bit is then cleared, whether it was set
   or not.
2. If the pending bit of k was set, the staging half of word 64 + k is
   written into its active half by a masked write.
3. If the step starts flat, vmem word k is written with V0 of k and a
   saturation flag of 0.
4. The load update of k runs with V from vmem word k (V0 when flat), Y from
   lmem word k and S from the active half of lmem word 64 + k, after the
   copy. The current is written into buffer A (``u_imem0``).

Cycles are counted from the start edge, the first cycle after it being
cycle 1. The pass begins in cycle 3 and gives each bus-phase a group of
three cycles of the lmem port (``PHASE_PASS`` in ``rtl/zbs_seq.v``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Use of the lmem port in group k
   * - 3k + 3
     - Read of word k (Y and V0), together with a read of vmem word k when
       the step does not start flat.
   * - 3k + 4
     - Read of word 64 + k (both halves of S) and of the pending bit of k.
   * - 3k + 5
     - Copy of k - 1, used only when the pending bit of k - 1 was set.

The reads therefore take 144 cycles, cycles 3 to 146, whatever is pending.
A 49th group of three cycles with no read, cycles 147 to 149, holds the
result and the copy of k = 47. Cycles 147 and 148 leave the lmem port free,
and cycle 149 holds the copy of k = 47 when its pending bit was set. The
pass ends in cycle 149.

The pending bit of k is cleared in the first cycle of group k + 1, at the
end of cycle 3k + 6, two cycles after the pass read it. A set-point write
of k in that cycle sets the bit, since a set wins over the clear.

The copy of k is presented to lmem at edge 3k + 8 and written by the macro
at edge 3k + 9. In cycles 3k + 7 and 3k + 8 the pending bit of a k whose
bit was set is already clear and its copy is not yet written, so the staged
value is neither pending nor in the active half. The sequencer reports
these two cycles to the register file (``sp_copy_in_flight``, added by
eco2), and a compute reset that takes effect at edge 3k + 7 or 3k + 8 sets
``FAULT.LOST`` (Compute reset).

In the two cycles before the pass the set-point input writes the beats (at
most two) that it accepted before the start edge and still holds. These go
to the staging half, and the pass copies them. Beats accepted at or after
the start edge are held, and ``sp_ready`` is held low, until the last read
group has ended, at the end of cycle 146. The hold is decoded from the
pass's state, the third cycle of group 47. ``sp_ready`` is therefore low
from cycle 2 up to and including cycle 147 and high in cycle 148 in every
step, whatever is pending, whether the step starts flat or not, and also
when the input buffer is full at the start edge. The held beats are written
into the staging half in the free lmem cycles from cycle 147, so a full
buffer has room for a beat again in cycle 148.

A held beat for k from 0 to 46 is written after the pass has read and
cleared the pending bit of its k, and stays pending for the next step. A
held beat for k = 47 written in cycle 147 or 148 keeps its pending bit
through the copy of k = 47 in cycle 149. That copy writes only the active
half (byte mask ``0F``), with the staging value read in cycle 145, and the
load update of k = 47 uses the same value. The step therefore uses the
value that was pending at the start edge, and the late beat stays staged
and pending for the next step.

Iteration 1 starts when the load update of k = 47 has delivered its
current, in cycle 161 after the start edge (Iterations).

This schedule is that of release 1.5, made by the functional ECO eco1 (RTL
freeze). The RTL up to release 1.4 ends the hold at the end of cycle 149,
so that ``sp_ready`` rises in cycle 151, and clears a pending bit only
when it was set, at its copy, at the end of cycle 3k + 8. Release 1.7's
functional ECO eco2 keeps the schedule and adds the report of the copies
in cycles 3k + 7 and 3k + 8 (Functional ECO eco2). Up to release 1.6 a
compute reset in those two cycles lost the staged value without setting
``LOST``.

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
unit takes lane 0's row first and lanes 1 and 2 three and six cycles later.
The load updates of the last three data rows are hidden behind the checksum
row.

The convergence decision is taken in the cycle in which the checksum row's
last column is issued, because every data row has reached the convergence
unit by then. When the step goes on, the next iteration's first column is
issued in the following cycle, so iterations start 17 × 48 = 816 cycles
apart. The checksum row leaves the lanes 8 cycles after its last column is
issued, and its compare is made in the cycle after that, while the next
iteration runs. The step goes on to the output stream when the iteration
converged or when it was the sixth, and the output begins in the cycle
after the last iteration's checksum compare. Iteration n issues its first
column in cycle 161 + 816 (n - 1) after the start edge and makes its
checksum compare in cycle 985 + 816 (n - 1). In a step of N iterations the
first voltage beat is valid from cycle 990 + 816 (N - 1).

Output
------

The 48 voltages are read from vmem in the order k = 0 to 47 and sent on the
voltage stream with the step's flags. ``step_busy`` stays high until the last
beat has been accepted, and the host's ``vo_ready`` sets the length of this
part.

Cycle budget
------------

The table gives the plan, the limit and the implemented figure of each part,
in ``clk`` cycles. Measured figures come from the bench workload run at
commit 1bde1bd, which reads ``STEP_CYCLES``, ``ITER_CYCLES`` and
``LOAD_CYCLES`` after each of its steps, keeps the largest value of each and
fails when one exceeds its limit; the bench workload run at commit 7e02cb9
gives the same three figures, as do the bench checks of the whole sign-off
runs signoff-5 at commit d6712b0, with release 1.1's load-update unit, and
signoff-6 at commit bae6223, with release 1.2's clock gates. The bench also checks ``STEP_CYCLES`` against
its own count of the cycles with ``step_busy`` high, and, from commit
7e02cb9, ``ITER_CYCLES`` and ``LOAD_CYCLES`` after every step of every run
against the schedule's 825 and 14. Figures marked "schedule" follow from the
sequencer's schedule in the RTL, and the output figure is what the measured
step count leaves after the scheduled parts.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - Plan
     - Limit
     - Implemented
   * - Start edge to the first column of iteration 1 (held set-point
       writes, initial pass, last load update)
     - about 170
     -
     - 161 (schedule)
   * - One iteration as ``ITER_CYCLES`` counts it, from its first column to
       its checksum compare
     - about 826
     - 900
     - 825 (measured)
   * - One iteration's first column to the next iteration's first column
     -
     -
     - 816, 17 rows of 48 columns (schedule)
   * - Output of the 48 beats with ``vo_ready`` held high
     -
     -
     - about 63
   * - Step of six iterations with ``vo_ready`` held high (``STEP_CYCLES``)
     - about 5,200
     - 6,000 (50 us)
     - 5,128 (measured)
   * - Load update, lane 0 (``LOAD_CYCLES``)
     - at most 22
     - 22
     - 14 (measured), with 17 and 20 for lanes 1 and 2 (schedule)

The load-update latency is counted from the first cycle in which lane 0's
accumulator holds a finished row up to the ``clk`` edge at which the row's
current is written, that is, the edge at which the write enable is taken
into the register at the current buffer's pins. For lane 0 the 14 cycles
are one in row finalise, one in the register in front of the load-update
unit, 11 in that unit's stages and one into the port register, whose input
also makes the current's final rounding and saturation (release 1.0 made
that in an 11th unit stage of its own, and its unit had no shared
multiplier). Rows of lanes 1 and 2 take three and six cycles more (17 and
20), because the unit takes them three and six cycles after lane 0's row
(Load-update pipeline). ``LOAD_CYCLES`` counts lane 0 only. The limit of 22
keeps the last data row's current ahead of the next iteration; lane 2's
current of the last data row is written 20 cycles after the row ends,
inside the checksum row.

Neither the iteration nor the load update can be stretched, so both figures
are fixed by the schedule and not by the case. The column counter runs its 17
rows of 48 columns from the iteration's start with no stall input, the column
pipeline, row finalise, the register in front of the load-update unit and the
unit itself advance in every cycle, and the current buffer's port register
takes the result in the cycle it arrives. No other request can take these
cycles from them:

- An AHB access to a memory is granted only while ``step_busy`` is low; during
  a step it is answered ERROR and never reaches a memory port.
- A set-point write takes the lmem port only in a cycle in which the sequencer
  does not use it, so the set point waits, never the sequencer.
- ``vo_ready`` acts only in the output stream, which begins after the last
  iteration's checksum compare; the load updates of the last data rows are
  finished by then.
- Saturation and checksum faults only set flags.

Every iteration therefore counts 825 cycles and every load update of lane 0
14, with or without contention, and the limit of 22 is never reached. The
longest iteration of a step is its first. ``LOAD_CYCLES`` shows 14 after
every step, so its bits 7 to 5 are always 0. The bench runs ahb (host writes
and reads of lmem and the other memories through a whole six-iteration
step), backpressure (``vo_ready`` held low for 300 cycles) and setpoints
(set points written during steps) read the two figures after their steps
and find 825 and 14.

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
the sequencer leaves free. Only beats accepted before the start edge are
written before the initial pass's last read group has ended (cycle 146 after
the start edge), in the two cycles before the pass reads the pending bits.
While no step runs, the lmem port serves a waiting AHB access before a
set-point write: the sequencer raises ``sp_host_wait`` (added by eco2)
while an AHB request for lmem waits, and the set-point input holds its
write off in that cycle.
An AHB access to any memory is therefore granted in the ``clk`` cycle
after its request reaches the register file. The other memories serve AHB
only. Up to release 1.6 the lmem port served a waiting set-point write
first (Functional ECO eco2).
AHB accesses to the memories during a step end in ERROR and change nothing.
The outcome of an AHB access that meets a start edge is given in the
interface description.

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

Wait states of a crossing access
--------------------------------

A crossing access holds ``ahb_hreadyout`` low from the edge that takes its
address phase until the handshake has completed. Its wait states are the
``hclk`` cycles with ``ahb_hreadyout`` low before its OKAY cycle, or before
its first ERROR cycle when the compute side answers ERROR. R is the ``clk``
cycle in which ``c_req`` is high, and the compute side raises ``c_done`` in
cycle R + 1 + x. x is 0 for a register access, 1 for a memory write and for
the ERROR while a step runs, and 4 for a memory read (interface
description, Transfers). The table gives the stages in order.

.. list-table::
   :header-rows: 1
   :widths: 56 12 16 16

   * - Stage
     - Domain
     - Least cycles
     - Most cycles
   * - Address phase taken, ``cross_go`` (``h_start``) in the first
       data-phase cycle, ``h_req`` high from the next edge
     - ``hclk``
     - 1
     - 1
   * - ``h_idle`` low while the access before returns to idle, or in the
       first cycle after ``hresetn`` rises (d)
     - ``hclk``
     - 0
     - 1
   * - Wait for the next ``clk`` edge, first stage of ``u_req_sync``
     - ``clk``
     - above 0
     - 1
   * - Second stage of ``u_req_sync`` (``c_req_s``)
     - ``clk``
     - 1
     - 1
   * - ``c_start``, ``c_req`` high in cycle R
     - ``clk``
     - 1
     - 1
   * - Answer, ``c_done`` high in cycle R + 1 + x
     - ``clk``
     - 1 + x
     - 1 + x
   * - ``c_answer``, ``c_ack`` high from the next edge
     - ``clk``
     - 1
     - 1
   * - Wait for the next ``hclk`` edge, first stage of ``u_ack_sync``
     - ``hclk``
     - above 0
     - 1
   * - Second stage of ``u_ack_sync`` (``h_ack_s``)
     - ``hclk``
     - 1
     - 1
   * - ``h_ack_seen``, ``h_done`` and the read data from the next edge,
       ``h_req`` low
     - ``hclk``
     - 1
     - 1
   * - ``okay_end``, ``ahb_hreadyout`` high from the next edge
     - ``hclk``
     - 1
     - 1

``c_ack`` rises p + (4 + x) T after the edge at which ``h_req`` rises,
where T is the ``clk`` period and the first wait p is above 0 and at most
T. Let n be the number of the first ``hclk`` edge after that time, counted
from the edge at which ``h_req`` rises. The access then has 4 + d + n wait
states. With H the ``hclk`` period and every period within J of its nominal
value, n lies between floor((4 + x)(T - J) / (H + J)) + 1 and
floor((5 + x)(T + J) / (H - J)) + 1.

d is 1 for an access whose address phase is in the first ``hclk`` cycle
after ``hresetn`` rises, since ``h_idle`` needs ``h_sync_valid[1]``. For an
access whose address phase is in the OKAY cycle of the crossing access
before it, ``h_idle`` waits for ``h_ack_s`` to fall. ``c_ack`` falls
p' + 2 T after ``h_req`` falls (two stages of ``u_req_sync``, then
``c_req_low``), and ``h_ack_s`` falls one ``hclk`` edge after the first
``hclk`` edge that follows. That first edge is the m-th after the fall of
``h_req``, with m between floor(2 (T - J) / (H + J)) + 1 and
floor(3 (T + J) / (H - J)) + 1. The access's first data-phase cycle begins
at the second edge, so d is m - 1, which is 1 with ``clk`` at 8.333 ns and
0 or 1 at 6.667 ns. After an ERROR answer, or with an idle cycle between the
two accesses, d is 0.

With ``hclk`` at 13.333 ns and J at 0.2 ns, within the setup uncertainty
that the constraints give each clock, the wait states are those of the
table. The columns for any d include the cases above.

.. list-table::
   :header-rows: 1
   :widths: 32 8 15 15 15 15

   * - Answer
     - x
     - ``clk`` 8.333 ns, d = 0
     - ``clk`` 8.333 ns, any d
     - ``clk`` 6.667 ns, d = 0
     - ``clk`` 6.667 ns, any d
   * - R + 1, register
     - 0
     - 7 to 8
     - 7 to 9
     - 6 to 7
     - 6 to 8
   * - R + 2, memory write, ERROR while a step runs
     - 1
     - 8
     - 8 to 9
     - 7 to 8
     - 7 to 9
   * - R + 3
     - 2
     - 8 to 9
     - 8 to 10
     - 7 to 8
     - 7 to 9
   * - R + 4
     - 3
     - 9 to 10
     - 9 to 11
     - 8 to 9
     - 8 to 10
   * - R + 5, memory read
     - 4
     - 9 to 10
     - 9 to 11
     - 8 to 9
     - 8 to 10

Some ends are reached only through the jitter. With exact periods the
d = 0 ranges of R + 1, R + 3 and R + 5 start one higher at 6.667 ns, that of
R + 5 starts one higher at 8.333 ns, and that of R + 4 ends one lower at
8.333 ns. The largest figures, 11 with
``clk`` at 8.333 ns and 10 at 6.667 ns, are below the 13 that the bench
checks. The unit simulation ``tests/handshake/zbs_hs_unit_tb.sv`` (``make
check-handshake``) checks every crossing access against its range for its x
and d (``runs/handshake-unit.rst``).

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
are clocked ahead of their port registers (see Clock tree), which keeps the
macro's hold on its inputs when the registers are reset.

The flag ``cready`` is 0 in reset and until the compute domain is ready
(interface description, Resets). ``sp_ready`` and ``vo_valid`` stay low and
no step starts until it is 1. The handshake brings it into ``hclk`` through a
two-flop synchronizer, and the AHB front end answers ERROR while it sees it
low.

The compute reset alone resets every ``clk`` flop that has a reset, except
``FAULT.LOST``. The data registers of the lane and load-update datapaths and
the handshake's answer registers have no reset and are written before they
are used again. A step in progress is abandoned, the output queue and the
set-point input are emptied, and the pending bits are cleared. ``FAULT.LOST``
is set when, in the cycle before the reset takes effect, a pending bit is
set, the input buffer holds a beat, the set-point port accepts a beat (at
the edge at which the reset takes effect) or the initial pass holds a copy
that it has read and not yet written (``pending_seen`` in ``zbs_regs``;
interface description, Registers). ``CTRL.FLAT`` is set, so the next
step starts flat and rewrites vmem and buffer A before they are used. In the
fabric domain it stops AHB access to the compute domain for as long as
``cready`` is seen low there. An access waiting for its acknowledge then ends
in ERROR. ``cready`` falls with the internal compute reset, the fabric side
sees it low from the second ``hclk`` edge after (``u_ready_sync``), and
``h_ready_lost`` takes ``h_req`` low at the third edge, 26.7 ns to 40.0 ns
after the internal compute reset falls. At the minimum length of ``rst_n``
(40 ns) the internal compute reset is low for four or five ``clk`` periods
at 120 MHz (33.3 ns or 41.7 ns) and for five or six at 150 MHz (33.3 ns or
40.0 ns). The request can therefore still be high for up to 6.7 ns after
the compute side leaves reset. At 120 MHz it is low before the first
``clk`` edge after the release, which comes 8.3 ns later. At 150 MHz that
edge can come at the time of the latest withdrawal, and clock jitter can put
the withdrawal after it. The compute side does not start the request again
in either case. ``u_req_sync`` and ``c_sync_valid`` restart from zero,
``c_armed`` is set only by ``c_req_low``, which needs ``c_sync_valid[1]``
and the request seen low through ``u_req_sync``, and ``c_start`` needs
``c_armed``.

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
two ``clk`` stages, and for ``cready`` to be low at an ``hclk`` edge, so that
the fabric side sees it low through its own two stages and withdraws a
waiting request. The withdrawal can come after the compute reset has ended
(Compute reset). The fabric reset must be low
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

The block has full scan. Every flip-flop becomes a scan flip-flop at the
floorplan, and the chains are stitched by location after the timed global
placement, in a serpentine over stripes 40 um high. There are seven chains
on ``clk`` and one on ``hclk``, cut to equal lengths within each clock: six
of 579 and one of 578 flip-flops on ``clk``, 116 on ``hclk`` (the placement
of finish-bae6223, ``build/zbs/scan_chains.txt``). No chain crosses a
clock domain or ends on the first stage of a synchronizer, since each
second stage follows its first stage.
``scan_en`` reaches the chains through a buffer tree. With ``test_mode`` = 1 both reset
synchronizers are bypassed, and the reset inputs reach the flops directly
under the control of the tester. The scan ports are in the RTL, with
``scan_out`` tied low until the chains are inserted.

Scan shift changes the registers that drive the macro pins, so the memory
contents are lost. After shift, both resets are applied and the memories are
loaded again before functional use.

Clock gates
-----------

Every clock gate is a ``zbs_icg`` (the kit's integrated clock gate with a
test enable), whose test enable is ``scan_en``, so that every chain shifts
through it. A gate serves one bank: registers loaded under one enable. Its
enable is exactly the bank's load condition in the same cycle, computed
where the RTL computes it (an OR of the registers' conditions where a bank
has several); no enable is registered in front of its gate, since that would
move the load by a cycle. ``hclk`` banks are gated on ``hclk`` and ``clk``
banks on ``clk``; no enable crosses a domain.

A bank whose registers have a reset adds that reset to its enable (marked
\* below; ``crst_n`` unless stated). The gate is then open while the reset
is asserted, and the registers take their reset value at the clock edges of
the reset, as they do on a free clock; the asynchronous reset holds them as
well. This keeps the reset behaviour of release 1.1 in simulation, where a
reset that is low from power-up has no falling edge. Release 1.1 had 9
gates, and release 1.2 has 57.

Which banks have a gate follows from the measured duty of each enable over
the bench's workload run (``make enable-duty``, runs/enable-duty-1.1.rst, on
release 1.1's RTL at 559a1bf: 69,318 ``clk`` and 43,325 ``hclk`` cycles), not
from a rule: every bank of 8 or more flip-flops whose enable is high in
fewer than half of the cycles, except the exemptions below. The duty is the
share of rising clock edges at which the enable is 1. The same run on
release 1.2's RTL (``make enable-duty DUTY_GATES_ONLY=1``,
runs/enable-duty-1.2.rst) counts each gate's ``en`` and gives the same
duties to within 0.01 %, the difference being the cycles of the power-up
reset.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 22 10 14

   * - Gate
     - Unit
     - Registers
     - Enable
     - Flip-flops
     - Duty
   * - ``u_lane0..2.u_icg``
     - lane
     - operand, product and accumulator registers
     - ``in_valid | operand_valid | product_valid``
     - 308 each
     - 35.33 %
   * - ``u_load.u_icg``
     - load update
     - datapath stage registers
     - a request in a stage whose registers load
     - 310
     - 12.87 %
   * - ``u_load.slot[0..2].u_icg``
     - load update
     - V and Y slot sets
     - the set's write at stage 3
     - 64 each
     - 0.81 %
   * - ``u_load.power_slot[0..1].u_icg``
     - load update
     - S slot sets
     - the set's write at stage 3
     - 32 each
     - 1.21 %
   * - ``u_load.u_operand_icg``
     - load update
     - V held and Yeff, the operands of M2 and M3
     - ``valid[8] | valid[9]``
     - 48
     - 4.85 % (release 1.2)
   * - ``u_seq.u_vy0..2_icg``
     - sequencer
     - operands V0 and Y of lane p
     - ``take_vy[p]`` (lane 0 also ``pass_operands``)
     - 64 each
     - 1.04, 0.69, 0.69 %
   * - ``u_seq.u_s0..2_icg``
     - sequencer
     - operand S of lane p
     - ``take_s[p]``
     - 32 each
     - 0.69 % each
   * - ``u_seq.u_v_old0..2_icg``
     - sequencer
     - operand V old of lane p
     - ``take_v_old[p]`` (lane 0 also ``pass_operands``)
     - 32 each
     - 1.04, 0.69, 0.69 %
   * - ``u_seq.u_fin_icg``
     - sequencer
     - results register ``fin_*``
     - ``pass_result | fin_go[0] | fin_go[3] | fin_go[6]``
     - 135
     - 2.42 %
   * - ``u_seq.u_zmem0..2_capture_icg``
     - sequencer
     - zmem p capture register
     - ``zmem_captured[p]`` \*
     - 64 each
     - 17.66 % each
   * - ``u_seq.u_vmem_capture_icg``
     - sequencer
     - vmem capture register
     - ``vmem_captured`` \*
     - 64
     - 2.70 %
   * - ``u_seq.u_lmem_capture_icg``
     - sequencer
     - lmem capture register
     - ``lmem_captured`` \*
     - 64
     - 4.85 %
   * - ``u_seq.u_issue_icg``
     - sequencer
     - ``issue_row``, ``issue_col``, ``issue_zword``, ``issue_kbase``
     - ``iteration_begin | issue_valid`` \*
     - 26
     - 35.32 %
   * - ``u_seq.u_pass_k_icg``
     - sequencer
     - ``pass_k``, ``pass_has_k``, ``pass_has_previous``
     - ``phase == WAIT | (in_pass & pass_slot[2])`` \*
     - 8
     - 0.37 %
   * - ``u_seq.u_latency_icg``
     - sequencer
     - ``latency_count``, ``latency_k``
     - ``done_data | latency_run`` \*
     - 14
     - 9.69 %
   * - ``u_seq.u_latency_result_icg``
     - sequencer
     - ``load_latency``
     - ``latency_hit`` \*
     - 8
     - 0.69 %
   * - ``u_seq.u_step_icg``
     - sequencer
     - ``flat_step``, ``tol_step``
     - ``start`` \*
     - 17
     - 0.01 %
   * - ``u_bcast.u_imem0..1_capture_icg``
     - broadcast
     - imem p capture register
     - ``capture_en[p]`` \*
     - 64 each
     - 8.90 % each
   * - ``u_bcast.u_spine_icg``
     - broadcast
     - spine current
     - ``spine_en``
     - 32
     - 35.32 %
   * - ``u_bcast.u_lane0..2_icg``
     - broadcast
     - the current copy at lane p
     - ``lane_en``
     - 32 each
     - 35.32 % each
   * - ``u_vo_out.u_entry0..2_icg``
     - output queue
     - entry p
     - ``push & write_slot == p`` \*
     - 64 each
     - 0.35, 0.00, 0.00 %
   * - ``u_sp_in.u_entry1_icg``
     - set-point input
     - entry 1 (k, S)
     - ``sp_ready & write_slot`` \*
     - 40
     - 0.07 %
   * - ``u_sp_in.u_pending_icg``
     - set-point input
     - pending bits
     - ``write | clear_valid`` (the OR of the bits' conditions) \*
     - 48
     - 0.28 %
   * - ``u_regs.u_rdata_icg``
     - registers
     - ``c_rdata``
     - ``(c_req & register_region) | read_wait[2]`` \*
     - 32
     - 0.18 %
   * - ``u_regs.u_tol_icg``
     - registers
     - ``TOL``
     - ``tol_write`` \*
     - 16
     - 0.01 %
   * - ``u_regs.u_iteration_icg``
     - registers
     - iteration counter
     - ``iteration_restart | (step_busy & count != 0xFFFE)`` \*
     - 16
     - 36.99 %
   * - ``u_regs.u_status_icg``
     - registers
     - ``STEP_CYCLES``, ``ITER_CYCLES``, ``LOAD_CYCLES``, ``ITERATIONS``, saturation flag
     - ``step_end`` (from ``vo_ready``) \*
     - 45
     - 0.01 %
   * - ``u_cdc_hs.u_access_icg``
     - handshake, ``clk``
     - ``c_write``, ``c_addr``, ``c_size``, ``c_wdata``
     - ``c_start`` \*
     - 51
     - 3.92 %
   * - ``u_cdc_hs.u_answer_icg``
     - handshake, ``clk``
     - ``ack_rdata``, ``ack_err``
     - ``c_answer``
     - 33
     - 3.92 %
   * - ``u_cdc_hs.u_hold_icg``
     - handshake, ``hclk``
     - hold registers
     - ``h_start``
     - 51
     - 6.28 % of ``hclk``
   * - ``u_cdc_hs.u_answer_hclk_icg``
     - handshake, ``hclk``
     - ``h_rdata``, ``resp_err``
     - ``h_ack_seen`` \* (``hresetn``)
     - 33
     - 6.28 % of ``hclk``
   * - ``u_ahb_fe.u_accept_icg``
     - AHB front end, ``hclk``
     - address-phase fields
     - ``accept`` \* (``hresetn``)
     - 19
     - 6.28 % of ``hclk``
   * - ``u_rowfin0..2.u_icg``
     - row finalise
     - V, saturation flag
     - ``in_valid``
     - 33 each
     - 0.69 % each
   * - ``u_chk0..2.u_icg``
     - checksum
     - row totals
     - ``in_valid`` \*
     - 32 each
     - 0.74 % each
   * - ``u_conv.u_icg``
     - convergence
     - running maximum
     - ``delta_valid``
     - 16
     - 2.08 %

Registers that stay on ungated clocks, with the reason:

- The 306 registers that drive the memories' pins (addresses, data, byte
  enables, enables and the read and write flags). Their synchronised reset
  needs clock edges to leave the ports idle (Compute reset), which
  ``make check-macro-reset`` proves for every one of them.
- The reset synchronizers and the crossing synchronizers (two stages each),
  and ``cready``'s shift register: they must see every edge.
- The step sequencer's state (``phase``, ``step_busy``, ``step_done``,
  ``step_converged``, ``sp_hold``, ``wait_count``, the issue and pipeline
  valid bits), the state of both handshake sides (``h_req``, ``h_done``,
  ``h_abort``, ``h_sync_valid``, ``c_req``, ``c_busy``, ``c_armed``,
  ``c_ack``, ``c_sync_valid``) and of the AHB front end.
- Registers whose enable is high in nearly every cycle gain nothing: the
  voltage port register with ``vo_valid`` (``pop | !vo_valid``, 100.00 %),
  set-point entry 0 (``sp_ready & !write_slot``, 98.83 %), the output
  stream's counters (99.89 %), ``iteration_longest`` and ``load_longest``
  (cleared in every idle cycle, 63.02 %).
- Registers that load in every cycle (no enable): the column pipeline, the
  step counter, the convergence unit's differences, the fault flags.
- Banks under 8 flip-flops: ``done_kbase``, the final step flags,
  ``pass_slot``, ``mem_sel``, ``CTRL.FLAT``.

The iteration counter counts every busy cycle, but the workload run is busy
in 37 % of its cycles, so it has a gate.

The capture registers were on ungated ``clk`` in release 1.1. Each is now on
a gate opened by its memory's read flag (``zmem_captured``,
``vmem_captured``, ``lmem_captured``, ``imem_capture_en``), which is set in
the cycle after the memory was read; the flag and its reset are unchanged.
The capture registers keep their reset to zero by the compute reset. A read
under way when ``rst_n`` falls is captured, or not, exactly as in
release 1.1: its flag is set at the edge after the read unless the compute
reset has taken effect by then, and the register is loaded at the following
edge unless the reset has. Each capture register keeps its clock arrival
against its memory's clock pin (Clock tree).

The status bank's enable ``step_end`` is the step's last output beat,
``vo_valid & vo_ready`` with the pop count at 47 in the output phase. It
depends on the ``vo_ready`` port in the same cycle and cannot be registered,
since the status must be written at the edge at which ``step_busy`` falls.
It is timed like any other path, with the port's input delay and the gate's
earlier clock (Timing plan).

The load-update unit's multipliers M2 and M3 take their V and Yeff operands
from registers on a gate of their own, which is open only in the stages
whose steps read them (Load-update pipeline).

Floorplan
=========

The floorplan follows the data flow. The Z memories form an east column,
each with its lane in the channel above its pins. The current buffers, vmem
and lmem form a west column around two channels: the current channel
between the two current buffers and the load channel between vmem and lmem.
A spine between the columns carries the broadcast of the currents to the
lanes and the paths between the columns. The floorplan script finds each
macro by its master and the unit that holds it, and places it at
coordinates computed from the kit's LEF sizes and the core.

.. code-block:: text

    north edge: sp_*  vo_*  step_*  ahb_*   (order as in flow/zbs.pins)
    +---+------------------------------+------------+--------------------------+
    |   | band under the north pins    |            | lane 2 channel           |
    |   |== u_lmem (pins south) =======|            |                          |
    | c |                              |  spine     |== u_zmem2 (pins north) ==|
    | o | load channel                 |            | lane 1 channel           |
    | r |                              |            |                          |
    | r |                              |            |== u_zmem1 (pins north) ==|
    | i |== u_vmem (pins north) =======|            | lane 0 channel           |
    | d |== u_imem1 (pins south) ======|            |                          |
    | o | current channel              |            |                          |
    | r |== u_imem0 (pins north) ======|            |== u_zmem0 (pins north) ==|
    +---+------------------------------+------------+--------------------------+
    west edge, above u_lmem: clk rst_n hclk hresetn test_mode scan_en scan_*

The drawing is not to scale. The macros are placed as follows (the
floorplan's report ``build/zbs/reports/floorplan.txt``, finish-bae6223).
Coordinates are in um from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 30 30

   * - Instance
     - Orientation
     - Pins face
     - x
     - y
   * - ``u_zmem0``
     - MX
     - north
     - 1227.36 to 2011.84
     - 7.56 to 198.90
   * - ``u_zmem1``
     - MX
     - north
     - 1227.36 to 2011.84
     - 423.36 to 614.70
   * - ``u_zmem2``
     - MX
     - north
     - 1227.36 to 2011.84
     - 839.16 to 1030.50
   * - ``u_imem0``
     - MX
     - north
     - 27.84 to 812.32
     - 7.56 to 71.92
   * - ``u_imem1``
     - R0
     - south
     - 27.84 to 812.32
     - 215.46 to 279.82
   * - ``u_vmem``
     - MX
     - north
     - 27.84 to 812.32
     - 302.40 to 366.76
   * - ``u_lmem``
     - R0
     - south
     - 27.84 to 812.32
     - 1062.18 to 1180.96

The kit's macros are 784.48 um wide, have all their pins on one long edge
and block Metal1 to Metal4. The east column stands at the core's east edge,
and ``u_zmem0`` and ``u_imem0`` stand at its south edge. The lane channels
divide the rest of the east column's height equally. The west column stands
20.16 um off the core's west edge. This corridor is the only north-south
way west of the spine for the west pins' nets and for the links between the
west channels, and it holds no cells. ``u_lmem`` is near the top of the west
column with its pins facing south into the load channel. Below the load
channel come ``u_vmem`` with its pins facing north, ``u_imem1`` back to back
with it, and ``u_imem0`` at the south edge, with a current channel of about
140 um between the pin edges of the two current buffers. Up to release 1.2 the
height left above ``u_vmem`` was split between the load channel and a band
above ``u_lmem`` in proportion to the area of the units planned for each,
which gave a band of 74.0 um under the north pins with the netlist of
finish-bae6223, from the core's top edge to that of ``u_lmem`` in the
floorplan's report (81.6 um with release 1.1's netlist, finish-d6712b0, and
58.9 um with release 1.0's, whose larger load-update unit took more of the
load channel). From release 1.3 every macro position of ``zbs`` is a fixed
figure of ``flow/levels/zbs.tcl``, equal to release 1.2's (``u_lmem`` at
27.84, 1062.18 um), which the floorplan check holds; a later netlist no
longer moves a macro.

Each macro has a placement blockage as its halo: 20 um on its pin edge and
at both ends, and 10 um on its back edge, cut at the core's boundary. The
wider ends leave the wires that turn round a macro's end into a channel
enough vertical tracks in the spine. The rows that touch a macro and the
rows in the west corridor are removed.

During the global placement each lane is held in its channel, from the
middle of the spine to the core's east edge. Every other unit is placed by
the timing-driven placement. Each register that captures a macro's read
data, and each register that drives the input pins of one macro only, is
held at those pins through the timed placement and then legalised. In the
final layout of finish-d6712b0 (release 1.1; the units' places have not
been read on the layout of finish-bae6223) the load-update unit lies in the
load channel (release 1.0's larger unit reached into the current channel), the
sequencer across the load channel and the spine, and the register file, the
host interfaces, row finalise, checksum and convergence in the spine. A
region that held the shared unit next to the way round ``u_vmem`` into the
current channel was tried and not kept (``runs/load-schedule.rst``). A band of host interfaces under the
north pins was tried and left out, because its wires to ``u_lmem``, whose
pins face south, overflowed the west corridor (``runs/place-congestion.rst``).

The main sizes of the plan and of the implementation are as follows. The
implemented figures are from finish-bae6223 (its floorplan and placement
reports, and the pins of its LEF abstract ``zbs.lef``) and from the whole
sign-off run on its layout, signoff-6 (cells and utilisation of the routed
layout).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Implemented
   * - 512x64 macro, 784.48 × 191.34 um, three of them
     - 450,307 um²
     - 450,307 um²
   * - 256x64 macro, 784.48 × 118.78 um, one
     - 93,181 um²
     - 93,181 um²
   * - 64x64 macro, 784.48 × 64.36 um, three of them
     - 151,467 um²
     - 151,467 um²
   * - All macros
     - 694,955 um²
     - 694,955 um²
   * - Standard cells
     - about 540,000 um² for about 33,000 placed cells
     - 545,708 um² at the floorplan, 629,062 um² for the 40,620 cells of
       the routed layout
   * - Die
     - about 1,913 × 1,196 um core
     - 2019.84 × 1262.52 um, core 2004.48 × 1247.40 um at (7.68, 7.56)
   * - Utilisation of the core, macros included
     - 54%
     - 49.0% for the synthesised netlist counted as the outline's
       derivation counts it, 49.6% at the floorplan, 51.1% placed
       (1,278,014 um² with the macros in the placement report
       ``place_timing.txt``), 53.0% routed (release 1.1: 50.5%, 51.1%,
       52.8% and 54.2%; release 1.0: 54.1%, 54.9%, 56.4% and 58.3%)
   * - Spine, between the two columns
     - about 324 um inside the halos
     - 415.04 um between the macros, 375.04 um inside the 20 um end halos
   * - Lane channel, each
     - about 164 um high
     - 224.46 um high
   * - Current channel and load channel
     -
     - 143.54 um and 695.42 um high
   * - North edge, 227 signal pins
     - about 8.4 um per pin
     - 8.52 um pitch, on Metal4
   * - West edge, 22 signal pins above ``u_lmem``
     -
     - 2.66 um pitch on average (1250.76 to 1194.90 um above the die's
       south edge), on Metal3

The outline was derived from the synthesised netlist of the RTL freeze
(commit b12223d), with every flip-flop counted as its scan flip-flop and one
tie cell for each eight tied pins, at a width to height ratio of 1.6 and a
core utilisation of 54% with the macros: a core of 330 rows of 4,176 sites
(2004.48 x 1247.40 um) at 7.68, 7.56 um in a die of 2019.84 x 1262.52 um
(2,550,088 um²). The floorplan script holds these figures fixed since the
freeze, and reports the utilisation that the current netlist reaches in that
outline (``build/zbs/reports/floorplan.txt``; 49.00% in finish-bae6223,
50.46% in finish-d6712b0, 54.10% in finish-1b5a202). It also gives the
outline that the outline's rule would give the current netlist. Up to
release 1.2 that line applied 1.6:1 to the core, which gave finish-bae6223
315 rows of 3,970 sites (1905.60 x 1190.70 um) in a die of 1920.96 x
1205.82 um (2,316,332 um², 1.593:1); from commit 6684a61 it applies 1.6:1 to
the die, as the freeze did, and gives the outline of the level
``zbs_compact`` (Derivative zbs_compact; design review, CR-3). The level
``zbs`` keeps the frozen outline; since commit 6684a61 its figures and macro
positions are fixed in ``flow/levels/zbs.tcl``.
The lanes, at about 62,000 um² each at synthesis, fit their channels, so
``u_zmem2`` stays in the east column.

Pins are on the north and west edges only. The north (long) edge carries the
set-point stream, the voltage stream, the step control and the AHB-Lite
slave, grouped by interface in bit order, 40 um in from each end. The west
edge carries the clocks, the resets and the scan ports, above ``u_lmem``.
The pin-order file ``flow/zbs.pins`` records the order, and the floorplan
script reads it.

Derivative zbs_compact
======================

The level ``zbs_compact`` is release 1.2's RTL and netlist, unchanged, in
the outline that the freeze's rule (Floorplan) gives for that netlist. Its
settings are ``flow/levels/zbs_compact.tcl``, which no other level reads; it
builds into ``build/zbs_compact/`` and is signed off by
``signoff/zbs_compact.toml`` with the locked limits
``signoff/zbs_compact.limits.toml``. Its hand-off views carry the cell name
``zbs_compact`` (design review, CR-4). The level ``zbs`` stays as released
in 1.2.

Outline
-------

The count is the floorplan's (``flow/floorplan.tcl``) on release 1.2's
synthesised netlist: every flip-flop as its scan flip-flop and one tie cell
for each eight tied pins, 530,133 um² of cells, and 694,955 um² of macros,
1,225,088 um² in all. These figures are those that
``flow/levels/zbs_compact.tcl`` quotes from the floorplan report of commit
6684a61; over the frozen core of 2,500,388 um² they give the 49.00% that
finish-bae6223 reported. The rule then goes as follows.

- Core area: 1,225,088 um² over 54% is 2,268,681 um².
- Rows: the margins are 16 sites (7.68 um) on the west and east and 2 rows
  (7.56 um) on the south and north. With the die 1.6 times as wide as high,
  a core h high is 1.6 (h + 15.12) − 15.36 wide, so h solves
  1.6 h² + 8.832 h = 2,268,681: h = 1188.01 um, 314.3 rows of 3.78 um,
  rounded to 314 rows (1186.92 um). The die is 1202.04 um high.
- Sites: a die of 1.6:1 at that height is 1923.26 um wide, a core of
  1907.90 um, 3,974.8 sites of 0.48 um, rounded to 3,975 sites (1908.00 um).
- Outline: core 1908.00 x 1186.92 um (2,264,643 um²) at 7.68, 7.56 um, die
  1923.36 x 1202.04 um (2,311,956 um², 1.600:1). The derivative's locked
  limits hold its die area to 2,311,900 to 2,312,000 um².

Frozen outline and derivative
-----------------------------

The spine and the channels of the derivative are those of its accepted
macro arrangement (Macros and regions below): the frozen level's
arrangement on the smaller core, the east column at the core's east edge
on the site grid (2,340 sites from the core's west edge, against 2,541),
the west column at the frozen level's places.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Frozen outline, ``zbs``
     - Derivative, ``zbs_compact``
   * - Core
     - 330 rows x 4,176 sites, 2004.48 x 1247.40 um (2,500,388 um²)
     - 314 rows x 3,975 sites, 1908.00 x 1186.92 um (2,264,643 um²)
   * - Die
     - 2019.84 x 1262.52 um (2,550,088 um², 1.600:1)
     - 1923.36 x 1202.04 um (2,311,956 um², 1.600:1)
   * - Spine width between the macro columns (west column's east edge at
       812.32 um in both)
     - 415.04 um (east column at 1227.36 um)
     - 318.56 um (east column at 1130.88 um)
   * - Spine area, its width over the core's height
     - 517,721 um²
     - 378,105 um² (73.0%)
   * - Lane channels, from each Z memory's pin edge to the next memory or
       the core's top edge (memories 191.34 um high)
     - 224.46, 224.46 and 224.46 um
     - 205.56, 205.56 and 201.78 um
   * - North pin pitch, (core width − 80) / 226 for 227 pins
     - 8.515 um
     - 8.088 um
   * - Utilisation of the core by the freeze's count (1,225,088 um²)
     - 49.00%
     - 54.10%
   * - Utilisation of the core at the floorplan (545,708 um² of cells of
       finish-bae6223's floorplan and 694,955 um² of macros)
     - 49.62%
     - 54.78%

The derivative's own floorplan report gives the same 54.78% (the same
netlist and grid), and its floorplan check holds it between 52% and 57%. The spine keeps all of its content: the cells placed there, the
lanes' cells that extend into it from their channels and the nets that
cross it between the columns; at the same content its cell density rises
by 517,721 / 378,105 = 1.37 times, while the core's utilisation rises by
54.10 / 49.00 = 1.10 times (design review, CR-1). That is the estimate at the same
content; placed, the derivative's spine held fewer cells, at nearly the
frozen density (Macros and regions).

Macros and regions
------------------

The accepted floorplan (floorplan G of ``runs/compact-floorplan.rst``) keeps
the frozen level's macro arrangement on the smaller core. The figures are
fixed in ``flow/levels/zbs_compact.tcl``, and the floorplan check holds them.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 10 18

   * - Instance
     - Master
     - Orientation
     - Pins
     - Lower-left corner (um)
   * - ``u_zmem0.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - MX
     - north
     - 1130.88, 7.56
   * - ``u_zmem1.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - MX
     - north
     - 1130.88, 404.46
   * - ``u_zmem2.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - MX
     - north
     - 1130.88, 801.36
   * - ``u_imem0.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - MX
     - north
     - 27.84, 7.56
   * - ``u_imem1.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - R0
     - south
     - 27.84, 215.46
   * - ``u_vmem.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - MX
     - north
     - 27.84, 302.40
   * - ``u_lmem.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - R0
     - south
     - 27.84, 1001.70

The east column stands at the core's east edge on the site grid (7.68 um
plus 2,340 sites); the three lane channels are equal before each memory's
foot is rounded up to a row. The west column keeps the frozen level's
places from ``u_imem0`` to ``u_vmem``; the band above ``u_lmem`` keeps the
frozen level's 74.00 um, so the load channel gets 634.94 um (695.42 um in
the frozen outline). The 22 west pins therefore keep their pitch of
2.667 um, from 1190.48 um above the die's south edge downwards; the 227
north pins stand 8.088 um apart from 47.68 um.

Regions: none. The plan (design review, CR-1) was to take the register file
and the host interfaces out of the spine by placement regions. Six trial
floorplans with such regions, in the band above ``u_lmem``, in the top of
the load channel or in both, with and without a region that holds the
load-update unit in its channel, each overflowed more at the global route
after placement (297 to 12,433 tracks) than the floorplan without regions
(4 tracks). The band is reached only round ``u_lmem``'s east end, and
units forced into the load channel push the load-update unit into the
spine and the current channel. Without regions the placer moves part of
the load-update unit into the current channel itself, and the spine's
cells fall from 162,305 um² (release 1.2, frozen spine) to 119,339 um²
placed, 26.5% less, at 31.6% of the spine's area against 31.3% in the
frozen outline (``runs/compact-floorplan.rst``).

Implemented figures of the derivative, from the release run of 1.3
(``runs/release-1.3.rst``, which gives them against the frozen level's):
utilisation 54.78% of the core at the floorplan, 56.55% placed and 58.88%
routed (cells and macros); the spine's cells 119,339 um² placed and
130,252 um² routed; global route after placement 4 tracks of overflow, none
at routing; 41,877 cells, 638,460 um² of cell area; wire length
2,651,021 um (2.6% more than the frozen level's 2,583,595 um); setup slack
+0.598 ns at the slow corner, hold +0.077 ns at the fast corner; power
19.99 mW; static drop 0.065% on VDD and 0.084% on VSS.

Power grid
==========

The grid uses Metal1, Metal5 and TopMetal1 (``flow/pdn.tcl``). The kit's
cell and macro supplies (``VDD``, ``VDD!`` and ``VDDARRAY!`` to ``VDD``,
``VSS`` and ``VSS!`` to ``VSS``) are joined to the two nets of the block.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Shapes
     - Placement and connection
   * - Metal1
     - 0.44 um rails
     - Follow-pin rails of the standard-cell rows.
   * - Metal5, over the logic
     - 1.2 um straps
     - A ``VDD`` and a ``VSS`` strap 2.58 um apart every 68.04 um (18
       rows), each over a rail of its own net. Each strap reaches its rail
       by single via stacks 7.2 um apart.
   * - Metal5, over the macros
     - 3.0 um straps
     - Pairs of ``VDD`` and ``VSS`` straps 2.0 um apart, placed in each
       master's ``VDDARRAY!`` band and in its ``VDD!`` band from the
       Metal4 pin geometry of its LEF, following the instance's
       orientation, about one pair for each 60 um of band. They are joined
       to the macro's Metal4 supply pins.
   * - TopMetal1
     - 2.2 um straps
     - Vertical straps over the whole block, a ``VDD`` and a ``VSS`` strap
       every 75.6 um, joined to the Metal1 rails and to both sets of Metal5
       straps. They are the block's supply pins.

A TopMetal1 pitch of 75.6 um for each net keeps the run of a rail between
via stacks under 38 um. The Metal5 straps over the logic join the TopMetal1
straps across the rows, so a strap that the chip feeds at a few points
still holds its voltage. They are joined to their rails by single via
stacks rather than by a via array along the whole strap, because such an
array lays a supply line on Metal2 to Metal4 across the die and closed
every vertical track at each strap's row (``runs/place-congestion.rst``).
The straps are 1.2 um wide because the technology LEF asks for two cuts in a
via to a wire of 1.4 um or more on Metal1 to Metal5: a Via4 of two cuts
needs a Metal4 landing across two vertical tracks, and the stacks' single
cuts are legal under a narrower strap. 1.2 um straps every 18 rows hold the
same Metal5 width per unit of height as 2.0 um straps every 30 rows, and
stacks every 7.2 um close about as many vertical tracks (a tenth more) as
stacks every 4.8 um did at the wider pitch. The router's own checker
reports 0 markers on the layouts of finish-1b5a202, finish-d6712b0 and
finish-bae6223 (``build/zbs/reports/route_summary.txt``), where the 2.0 um straps of
``make finish`` at commit b12223d left 6,872 Minimum Cut markers on the
single-cut supply vias on Via4 (``runs/grid-via4.rst``).

On the 64x64 macros the ``VDDARRAY!`` band is only 18.9 um tall, at the top
or the bottom depending on the orientation, so a regular pitch would miss it
on some instances. The straps placed from each band reach every Metal4
supply pin column of every macro. ``make check-floorplan`` counts the vias
from Metal5 on each column and passes: on ``u_zmem0``, for example, 68 of
68 ``VDD!`` columns with 144 vias, 64 of 64 ``VDDARRAY!`` columns with 128
vias and 68 of 68 ``VSS!`` columns with 272 vias (``make check-floorplan``
after ``make place`` at commit c935be2).

Signals use Metal1 to Metal5. TopMetal2 is left to the chip. The whole
sign-off run on the layout of finish-bae6223 (signoff-6) gives a static
drop of 0.069% (0.83 mV) on ``VDD`` and 0.085% (1.02 mV) on ``VSS`` with the
activity of the workload run, against the limit of 2% on each rail
(release 1.1's layout, signoff-5: 0.076% and 0.093%). It
feeds the grid at every TopMetal1 strap, as a chip grid on TopMetal2 that
crosses every strap does.

Clock tree
==========

The tree of ``clk`` is built by ``flow/cts.tcl`` from the placed design, in
which no buffer stands on a clock net.

- One root buffer at the ``clk`` pin on the west edge drives a trunk to the
  spine, at mid height between the macro columns.
- At the spine the memories branch off the registers' trunk, with one
  buffer for the west column and one for the east column.
- Each macro's clock pin hangs on a buffer in the channel in front of the
  pin, which also drives a group buffer for the macro's own registers: its
  capture registers, which stand behind the macro's capture gate, so that
  the group buffer drives that gate.
- The registers' trunk drives one tap for the ungated registers and branch
  buffers, held in the spine, over the gate buffers. A unit's gates are split
  into clusters by location (at most 8 gates within 300 um), and each
  cluster has one gate buffer, beside its gate or at the cluster's centre.
  Each gate stands at the centre of the registers that it clocks.
- Repeaters are placed every 300 um along these hand-built branches, which
  run along x first (the trunk) or along y first, so that no clock crosses
  a macro column.
- Below the taps, gates and groups the tree builder makes the leaf trees
  with at most 8 loads on a driver.
- ``hclk`` has its root at its west pin, one tap at the centre of its free
  registers and two gate buffers for its three gates (the handshake's hold
  and answer registers, the AHB front end's address phase), which lie in the
  upper part of the spine.

The tree is then balanced at the slow corner, on a global route of the
whole design. Every register subtree, each gate's on its own, is brought to
one latency by delay buffers placed before it (at a shared trunk, branch or
gate buffer where every subtree below it is short), and each macro's clock
is held 0.95 ns ahead of its group of registers; the group's latency is
counted through its capture gate. ``hclk``'s subtrees are balanced among
themselves. The lead covers most
of the macros' input hold (up to 1.05 ns) and adds to their read path's
cycle.

The routed tree gives the following figures
(``build/zbs/reports/route_clock.txt`` of ``make finish`` at bae6223, the
layout of signoff-6, extracted parasitics). Each gate's subtree is balanced
on its own; the sinks of one gated subtree spread by 0.059 ns at most (a
lane), 0.020 ns in every other, at the slow corner. The layout tool's
clock-gating checks of the 57 gates, with its margins, are positive by
0.56 ns (setup, slow) and 0.19 ns (hold, fast) at least.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow corner
     - Fast corner
   * - Insertion delay of the ``clk`` register subtrees (means)
     - 2.49 to 2.61 ns
     - 1.03 to 1.09 ns
   * - Insertion delay of the memories' clock pins
     - 1.47 to 1.60 ns
     - 0.63 to 0.69 ns
   * - Lead of each memory's clock over its capture registers
     - 0.93 to 1.03 ns
     - 0.39 to 0.43 ns
   * - Insertion delay of the ``hclk`` register subtrees
     - 1.14 to 1.19 ns
     - 0.48 to 0.50 ns
   * - Largest fanout of a clock net
     - 8
     - 8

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
     - Every path that ends at an accumulate register of the three lanes:
       from the accumulate registers themselves, from the product's
       carry-save registers and from the row-start clear, through the
       clear's select, the 3:2 merge of the carry-save terms and the 40-bit
       carry-propagate add, all in one ``clk`` cycle. Reported as its own
       path group (``group_path -to`` the accumulate registers) at both
       corners, with positive slack and no timing exception.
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

On the routed layout of finish-bae6223 the layout tool's own timing, which
adds margins for the sign-off timer's factors to the derates above, gives a
worst setup slack of +0.030 ns at the slow corner, in the ``clk`` group at
``u_load.m0_product[39]``, with +0.08 ns in ``acc_loop``, and a worst hold
slack of +0.049 ns at the fast corner
(``build/zbs/reports/final_timing.txt``). The whole sign-off run on the same
layout (signoff-6) passes with a worst setup slack of +0.457 ns, on the
maximum-delay path of ``hresetn`` into its ``clk`` synchronizer, +1.377 ns
in the ``clk`` group (the clock-gating check of ``u_regs.u_status_icg``,
from ``vo_ready``; +1.724 ns at the load-update unit's worst,
``u_load.m1_product[21]``, in the sign-off timer's list of every endpoint,
``build/signoff/zbs/timing/func/slow_1p08V_125C/sta.tsv``) and +1.648 ns in
``acc_loop`` at the slow corner (+5.483 ns at the fast one), and a worst
hold slack of +0.090 ns at the fast corner. On release 1.1's layout
(finish-d6712b0, signoff-5) the layout tool read +0.081 ns and the
sign-off timer +0.754 ns, and on release 1.0's (finish-1b5a202, signoff-4)
-0.005 ns and +0.765 ns.

RTL freeze
==========

The RTL was frozen at commit b12223d. The outline that 54% utilisation
(cells, taps and macros over the core) gives for the frozen, scan-inserted
netlist at 1.6:1 is a die of 2019.84 x 1262.52 um (2.550 mm²) and a core of
2004.48 x 1247.40 um (2.500 mm²) at 7.68, 7.56 um; the level ``zbs`` holds
these figures fixed (``flow/levels/zbs.tcl``, read by ``flow/floorplan.tcl``),
and the floorplan reports the utilisation that a later netlist reaches in
them. The changes after the freeze, each with its reason:

- Commit 343be1b removed the longest-iteration update from the second
  iteration counter of the register file, which no legal input reaches,
  since every iteration has the same length (design review, F-1).
- Release 1.1 (commits f874f8b to b10a90c) rewrote the load-update unit, for
  the reason of release 1.0's cell table (``runs/cells.rst`` of f2fb140):
  13,086 synthesised cells, 32% of the block, in a unit busy 3 cycles in 48
  during the iterations (design review, Review of the release 1.1 change).
- Release 1.2 (commits c392bff, be5ddd1 and 963d14b to 4846955) added
  register-bank clock gates, for the reason of release 1.1's power table
  (``runs/power-1.1.rst``, from the clean-checkout ``make signoff`` run of
  847733c): 31.01 mW in all, of which flip-flops 15.54 mW and the clock
  network 9.04 mW; an ungated flip-flop drew 4.88 uW whether it loaded or
  not, and 2,562 flip-flops sat on ungated ``clk``, among them banks loaded
  in 0.01% to 37% of the workload's cycles (``runs/enable-duty-1.1.rst``).
  The register values and port behaviour are unchanged, cycle for cycle
  (design review, Review of the release 1.2 change).
- Release 1.3 changes no RTL. It adds the layout level ``zbs_compact``,
  release 1.2's netlist in the outline that the freeze's rule gives for it
  (Derivative zbs_compact; design review, Review of the release 1.3 change).
- Release 1.4 changes no RTL. It adds bench tests, one of which fails on
  the design (design review, BN-1).
- Release 1.5 corrects BN-1 by the functional ECO eco1 on the final
  databases of release 1.3 (Functional ECO eco1).
- Release 1.6 changes no RTL. It adds the speed grade ``zbs_150`` with
  release 1.5's function (Speed grade zbs_150).
- Release 1.7 corrects IF-1 and IF-2 by the functional ECO eco2 on the
  final databases of release 1.5 and of the speed grade (Functional ECO
  eco2).
- Release 1.8 changes no RTL.
- Release 1.9 changes no RTL. It lays release 1.7's function out anew at
  120 MHz as the level ``zbs_120`` (Level zbs_120).
- Release 1.10 corrects IF-6 by the functional ECO eco3 on the final
  database of ``zbs_120`` (Functional ECO eco3).

Functional ECO eco1
-------------------

Release 1.4's bench found that the design raises ``sp_ready`` in cycle 151
after a step's start edge, where the interface (Step control) gives cycle
148 (design review, BN-1). The design is made to meet the interface, whose
cycle 148 stands, as does the schedule of Initial pass.

The change ends the hold on ``sp_ready`` and on the writes of late set
points with the initial pass's last read group, at the end of cycle 146,
and clears the pending bit of each k two cycles after the pass reads it,
whether it was set or not (Initial pass). It adds no register. The scan
chains, pins, pin order, outline and clock tree are those of release 1.3.
The clear is made in the first cycle of group k + 1 rather than at the
read, in the second cycle of group k, because that keeps the clear's index
k - 1, which the copy already uses, and decodes the condition from an
existing signal, the first cycle of a group that has a previous k, with no
register. ``flow/eco_netlist.py`` between the synthesis of the frozen RTL
and that of each form gave a netlist difference of 3 cells added, 1 removed
and 11 pins rewired for this form, against 115 added, 118 removed and 50
pins rewired for the clear at the read (``runs/eco1.rst``, Change).

``rtl/``, ``tb/``, ``tests/cases/`` and the flow's scripts and settings stay
at their release 1.4 content, so that make still rebuilds the final
databases and GDS of release 1.3 at both levels (GDS SHA-256 c8f48905586d...
for ``zbs``, equal to release 1.2's, and 6bf170b4510d... for
``zbs_compact``, in ``tests/digests/``). The change is one patch, ``eco/eco1.patch``, and the
ECO is made in the following steps (``mk/eco.mk``), each in a build folder
of its own. The frozen level's folder ``build/L`` is read and never
written.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Step
     - Command
     - What it does
   * - Patched copy
     - ``make ECO=eco1 eco-source``
     - Copies ``rtl/``, ``tb/`` and ``tests/cases/`` to ``build/eco1/src``
       and applies ``eco/eco1.patch`` to the copy.
   * - Synthesis
     - ``make ECO=eco1 eco-synth``
     - Synthesises the copy with the frozen synthesis script and settings
       into ``build/eco1/synth.v``, which both levels use.
   * - Netlist difference
     - part of the next step
     - ``flow/eco_netlist.py`` compares the level's final netlist with that
       synthesis. Registers, clock gates, memories and ports are matched
       by name, and other nets by function, from a simulation of both
       netlists on the same random states. An endpoint whose function
       changed is mended at a layout net where one rewire suffices, and
       otherwise by copying the synthesis's gates back to nets that the
       layout has. Gates that then drive nothing are swept.
   * - ECO layout
     - ``make LEVEL=L ECO=eco1 eco-layout``
     - ``flow/functional_eco.tcl`` (named ``flow/eco1.tcl`` in release
       1.5) applies the difference to ``build/L/final.odb``,
       release 1.3's final database, which make rebuilds first. New cells
       are placed near the cells that they connect to, with every start
       cell locked, and the filler cells under them are taken out. The
       wires of the changed nets are taken off and routed again
       incrementally, antennas are repaired by metal bridges, and the gaps
       are filled. The result is ``build/L_eco1/eco1.odb``.
   * - Final layout and views
     - ``make LEVEL=L ECO=eco1 finish``
     - The GDS and every hand-off view are built from the ECO database in
       ``build/L_eco1/``.

Each level's ECO has its own sign-off configuration. The limits are those
of the frozen level, unchanged. A ``[frozen]`` table compares the ECO's
final layout with the level's release 1.3 final layout (its DEF, which the
sign-off reads) and keeps its ports, pins, pin order, outline, placement and
clock tree; the cells that the ECO sweeps are listed under ``except``. The goals of the ECO are at most 100
cells added and 100 removed, no start cell moved, and a power of at most
24.8 mW. Both configurations carry the four faults of the frozen levels
(``signoff/eco1.common.toml``), each rebuilt through the patch by ``make
ECO=eco1 eco-source``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Configuration
     - Layout judged
     - Start database
   * - ``signoff/zbs_eco1.toml``
     - ``build/zbs_eco1/final.gds``
     - ``build/zbs/final.odb``
   * - ``signoff/zbs_compact_eco1.toml``
     - ``build/zbs_compact_eco1/final.gds``
     - ``build/zbs_compact/final.odb``

Release 1.5 is judged by these two configurations on the ECO layouts, after
both frozen databases have been rebuilt and their GDS checked against the
digests above. The frozen configurations ``signoff/zbs.toml`` and
``signoff/zbs_compact.toml``, whose RTL keeps BN-1, do not judge it. The
ECO run is recorded in ``runs/eco1.rst`` and the release's sign-off in
``runs/release-1.5.rst``.

Speed grade zbs_150
===================

Release 1.6 adds a faster speed grade of the block, the level ``zbs_150``,
named by its clock. It has release 1.5's function, the frozen RTL with
``eco/eco1.patch``, and is laid out anew for a compute clock of 150 MHz in
the frozen outline of ``zbs``, with its ports, pin shapes, pin order and
TopMetal1 supply straps, so that the chip can take either grade in the same
place. No RTL changes. The grade is built from the ECO's patched copy in
``build/eco1/src`` and judged by the same bench at its own period. ``zbs``,
``zbs_compact`` and their ECO layouts stay as released in 1.5.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``zbs`` with eco1
     - ``zbs_150``
   * - ``clk``, mode ``func``
     - 8.333 ns (120 MHz)
     - 6.667 ns (150 MHz)
   * - ``hclk``; shift mode
     - 13.333 ns; both clocks at 40 ns
     - the same
   * - Uncertainty, derates, corners
     - 250 ps setup on ``clk``, 400 ps on ``hclk``, 50 ps hold; 5% OCV
     - the same
   * - Port budgets
     - as in Timing plan
     - the same in nanoseconds, so the block's side of each ``clk`` port
       path is 1.666 ns shorter
   * - Sustained figures
     - 825 cycles an iteration, 14 a load update, 5,128 a step (42.7 us)
     - the same cycles; the step takes 34.2 us
   * - Settings; build folder
     - ``flow/levels/zbs.tcl``; ``build/zbs``
     - ``flow/levels/zbs_150.tcl``; ``build/zbs_150``
   * - Constraints
     - ``constraints/zbs_func.sdc``
     - ``constraints/zbs_150_func.sdc``; shift mode shares
       ``constraints/zbs_shift.sdc``
   * - Layout tool's timing set-up
     - ``tools/timing_aim.tcl``
     - ``tools/timing_matched.tcl``
   * - Sign-off configuration
     - ``signoff/zbs_eco1.toml``
     - ``signoff/zbs_150.toml``
   * - Hand-off cell name
     - ``zbs_top``
     - ``zbs_150``

Bounds derived for the grade's clock
------------------------------------

Every bound that the functional constraints of ``zbs`` write as one ``clk``
period is derived again from what the receiving logic needs. No multicycle
path is added, and ``acc_loop`` stays a path group of its own with no
exception.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Path
     - Bound
     - Reason
   * - ``rst_n`` into its synchronizer
     - 6.667 ns
     - The interface (Resets) gives the compute reset's effect at the second
       ``clk`` edge after ``rst_n`` changes, or one edge later. That holds
       only while the change reaches the first stage within one period.
   * - Handshake between ``clk`` and ``hclk``, both ways
     - 6.667 ns
     - One period of the faster clock. A strobe and the held data that it
       qualifies then reach their first registers within one period, so the
       data settle before the synchronised strobe loads them.
   * - ``hresetn`` into its ``clk`` synchronizer
     - 13.334 ns
     - The synchronizer passes a level that it has seen at two ``clk``
       edges, and the interface holds ``hresetn`` low for at least four
       ``clk`` periods (Resets). A path of up to two periods still clears
       ``FAULT.LOST`` before the minimum low time ends. The path's arrival
       counts the AHB input budget of 6.0 ns from ``hclk``'s arrival at the
       fabric registers, about 1.39 ns of tree, so against one period it
       failed with no wire at all (-0.403 ns at placement,
       ``runs/zbs_150-tables.rst``).

All three bounds carry ``-ignore_clock_latency`` and have no hold relation,
as at ``zbs``. Each reason is written beside its bound in the constraints.

Timing set-up
-------------

The layout tool's timing with the frozen levels' set-up read up to 1.57 ns
less setup slack than the sign-off timer on release 1.3's ``zbs``
(``runs/timer-correlation.rst``). Almost all of it is the layout tool's
own model, a factor of 1.15 on late data on top of the constraints' derates
and crosstalk terms, neither of which the sign-off timer applies. The
grade's set-up turns both off, so that the layout tool reads plain timing
on its own extraction. On the grade's final layout the flow's reading per
path group is within -0.074 to +0.070 ns of the sign-off timer's setup
slack at the slow corner, and within -0.169 to +0.060 ns on hold
(``runs/zbs_150-tables.rst``). These offsets are read as margins: a group
whose flow reading exceeds the sign-off's by up to 0.07 ns needs that much
in hand.

Floorplan and clock tree
------------------------

The grade keeps ``zbs``'s macro columns, positions, halos, rows, grid, pin
edges, pin layers and pin-order file; ``flow/levels/zbs_150.tcl`` differs
from ``flow/levels/zbs.tcl`` only in the memory lead. No macro moved, and no
placement region was added: with the derived ``hresetn`` bound, the first
placement of the grade met every group by the flow's timing (``clk``
+0.417 ns), and at sign-off the port paths of the stream and step controls
keep +0.358 ns (``vo_ready`` into the voltage queue), +0.484 ns
(``step_start`` into the step gate's enable), +1.214 ns (``sp_valid``) and
+0.934 ns on the outputs, while the worst paths (+0.235 ns) lie inside the
load-update unit, far from the pins. No report gave a reason to move the
sequencer's cells towards the pins.

The 512x64 memory's read takes 6.42 to 6.67 ns at the slow corner. With the
derate, the capture register's setup and the uncertainty it needs about
7.3 ns, more than the period, so each memory's clock must lead its capture
registers. The grade plans a lead of 1.10 ns (``level(memory_lead)``).
Placement and repair time the read paths with it as clock latency on each
memory's ``A_CLK`` (``flow/place.tcl``), and the clock tree pads each
memory's register group until its clock leads the group by that much
(``flow/cts.tcl``). Without the lead the Z memories' 192 capture
registers failed at placement by up to 0.683 ns; the tree built leads of
1.109 to 1.162 ns, and the read paths keep 0.371 to 1.713 ns of setup slack
at sign-off, the Z memories' the least (``runs/zbs_150-tables.rst``).
The paths into the memories pay the lead and keep 2.401 ns or more.

Figures
-------

The figures below are those of the grade's whole sign-off run
(``runs/zbs_150.rst``). The plan expected 5 to 15% more cells than ``zbs``
and 25 to 27 mW. The cell area came out 7% below ``zbs``'s: the frozen
levels' flow repaired against the larger delays of its own timing set-up,
and the grade's did not. The energy per cycle is 153 pJ, against 164 pJ at
``zbs``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``zbs`` with eco1
     - ``zbs_150``
   * - Worst setup slack, slow corner
     - +0.457 ns
     - +0.235 ns
   * - ``acc_loop`` setup, slow corner
     - +1.648 ns
     - +0.293 ns
   * - Worst hold slack, fast corner
     - +0.090 ns
     - +0.048 ns
   * - Synthesised cells; standard-cell area
     - 30,939; 629,078 um²
     - 31,439; 586,970 um²
   * - Wire length
     - 2.584 m
     - 2.571 m
   * - Power, workload run, typical corner
     - 19.72 mW
     - 22.94 mW (goal at most 27.0 mW)

Functional ECO eco2
===================

Release 1.7 corrects two faults of release 1.5's function (design review,
IF-1 and IF-2) by the functional ECO eco2. It is made on the final
databases of release 1.5's layouts ``zbs`` and ``zbs_compact`` with eco1
and of release 1.6's speed grade ``zbs_150``. The interface description
gives the corrected behaviour (Set-point stream, Transfers, Registers and
Requests that meet). The schedule of Initial pass stands, and so does the
clear of eco1.

Faults and changes
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Fault
     - Release 1.5's function
     - Change in ``eco/eco2.patch``
   * - IF-1
     - The initial pass clears the pending bit of k at the end of cycle
       3k + 6, two cycles before it copies the staged S into the active
       half in cycle 3k + 8. A compute reset that takes effect at edge
       3k + 7 or 3k + 8, with that bit the only one set and no beat held,
       loses the staged S and leaves ``FAULT.LOST`` clear.
     - ``zbs_seq.v`` drives ``sp_copy_in_flight = (pass_result &
       pending_current) | pass_copy``, which is high in cycles 3k + 7 and
       3k + 8 for a k whose pending bit was set when the pass read it.
       ``zbs_regs.v`` counts it for ``LOST`` with the pending bits and
       the held beats (``pending_seen <= pending_any | sp_held |
       sp_copy_in_flight``).
   * - IF-2
     - While no step runs, lmem serves a waiting set-point write before
       the host. A back-to-back set-point stream holds an AHB access to
       lmem, with ``ahb_hreadyout`` low, for as long as the stream runs.
     - ``zbs_seq.v`` drives ``sp_host_wait = mem_req & !step_busy &
       (mem_sel == SEL_LMEM)``, and ``zbs_sp_in.v`` holds its write
       request off while it is high. The existing lmem arbitration (the
       sequencer, then a set-point write, then the host) then grants the
       host.

The copy of k is presented to lmem at edge 3k + 8 and written by the macro
at edge 3k + 9 (Initial pass). A compute reset that takes effect at edge
3k + 7 or 3k + 8 loses it and now sets ``LOST``. A reset that takes effect
at edge 3k + 9 or later loses nothing and does not set ``LOST`` for it. The
clear at the end of cycle 3k + 6 stays, because a clear at the copy would
again let the copy of k = 47 in cycle 149 clear the pending bit of a late
beat for k = 47 written in cycle 147 or 148 (design review, EC-1).

A crossing request that rises in ``hclk`` reaches the register file three
``clk`` edges later, in a cycle R. While no step runs, every memory, lmem
included, is now granted in cycle R + 1. The answer comes in cycle R + 1 for
a register, R + 2 for a memory write and R + 5 for a memory read, and the
OKAY cycle follows four ``hclk`` edges after the acknowledge sets. The
set-point write that a host access to lmem holds off waits one cycle with
its beat at the head of the input buffer, which drops ``sp_ready`` when it
is full, so a stream loses one lmem cycle for each host access. While a
step runs nothing changes: memory accesses over AHB are answered ERROR, and
set-point writes take the cycles that the sequencer leaves free.

Neither change adds a register or a clock gate, so the scan chains, the
clock gates and the clock tree are those of the starts. The ECO is not
metal-only. None of the starts holds spare cells, so the new cells are
placed in the rows, as in eco1, with every start cell locked.

Form
----

``rtl/``, ``tb/``, ``tests/cases/`` and ``eco/eco1.patch`` stay as
released, so that make still rebuilds every released layout. The change is
one patch, ``eco/eco2.patch``, which applies after ``eco/eco1.patch``. The
ECO's steps are those of eco1 (``mk/eco.mk``), with
``flow/functional_eco.tcl``, the former ``flow/eco1.tcl``, which now serves
any ECO by name. Each start's folder is read and never written.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Step
     - Command
     - What it does
   * - Patched copy
     - ``make ECO=eco2 eco-source``
     - Copies ``rtl/``, ``tb/`` and ``tests/cases/`` to ``build/eco2/src``
       and applies ``eco/eco1.patch`` and then ``eco/eco2.patch`` to the
       copy.
   * - Synthesis
     - ``make ECO=eco2 eco-synth``; ``make LEVEL=zbs_150 ECO=eco2
       eco-synth``
     - Synthesises the copy with the frozen synthesis script and settings
       into ``build/eco2/synth.v`` for ``zbs`` and ``zbs_compact``, and at
       the grade's constraints (``constraints/zbs_150_func.sdc``) into
       ``build/eco2_zbs_150/synth.v`` for ``zbs_150``.
   * - ECO layout
     - ``make LEVEL=L ECO=eco2 eco-layout``
     - ``flow/functional_eco.tcl`` applies the netlist difference to the
       start's final database and writes ``build/L_eco2/eco2.odb``.
   * - Final layout and views
     - ``make LEVEL=L ECO=eco2 finish``
     - The GDS and every hand-off view are built from the ECO database in
       ``build/L_eco2/``, for L in ``zbs``, ``zbs_compact`` and
       ``zbs_150``.

The netlist difference compares endpoints by function on random patterns,
as for eco1. It cannot see the new ``LOST`` term, because that term changes
the input of the register behind ``FAULT.LOST`` only when all 48 pending
bits and both entries of the input buffer are clear, which no random
pattern gives. eco2 therefore names that register's data input for a strict
copy of the synthesis' logic (``ECO_NETLIST_OPTIONS_eco2 = --copy-endpoint
u_regs.pending_seen*/D`` in ``mk/eco.mk``). In the logic of a named
endpoint, nets that hold one value in all but fewer than 64 of the 32,768
patterns are copied gate for gate and not matched by function. The old OR tree of that
input then drives nothing and is swept. The IF-2 change is one
rectification at one net, the set-point input's write request, with 3 load
pins at ``zbs`` and ``zbs_compact`` and 1 at ``zbs_150``. Random patterns
are not a proof, so the sign-off's ``equiv`` and ``rtl`` checks prove each
of the three ECO netlists.

A net that a new cell drives and whose pins span more than 200 um gets a
``sg13g2_buf_4`` beside its driver (``ECO_BUFFER_SPAN_eco2`` and
``ECO_BUFFER_CELL`` in ``mk/eco.mk``). The host-wait term runs from the
register file to the set-point input, about 550 um. Without the buffer its
first new gate, a ``nor3_1``, drove that wire in 2.3 ns at the slow corner
by the flow's own timing. The buffers are 1 at ``zbs``, 2 at
``zbs_compact`` and 4 at ``zbs_150``.

The netlist step has four corrections in this release. Rectification
options are tried most-reached first, which gives the same choice as
before in less time. A source is no longer taken from a rectified pin's own
fanout, which closed a loop. A fanout buffer's own input is no longer moved
behind it, which made a self-loop. Where too few of a net's loads are new,
start loads are moved behind such a buffer. With the changed scripts,
eco1's layouts rebuild to their released GDS (SHA-256 d8b45308c337... for
``zbs`` and b2c7029da827... for ``zbs_compact``, in ``tests/digests/``).

Each layout has its own sign-off configuration, whose locked limits are
those of its start. The goals are at most 100 cells added and 100 removed,
no start cell moved, and the start's power goal. A ``[frozen]`` table
compares the final layout with the start's and keeps its ports, pins, pin
order, outline, placement and clock tree. The cells that the ECO sweeps
are listed under ``except``. All three configurations carry
the project's four faults (``signoff/eco2.faults.toml``), each rebuilt
through both patches by ``make LEVEL=zbs ECO=eco2 eco-source``.

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - Configuration
     - Layout judged
     - Start database
     - Synthesis
   * - ``signoff/zbs_eco2.toml``
     - ``build/zbs_eco2/final.gds``
     - ``build/zbs_eco1/final.odb``
     - ``build/eco2/synth.v``
   * - ``signoff/zbs_compact_eco2.toml``
     - ``build/zbs_compact_eco2/final.gds``
     - ``build/zbs_compact_eco1/final.odb``
     - ``build/eco2/synth.v``
   * - ``signoff/zbs_150_eco2.toml``
     - ``build/zbs_150_eco2/final.gds``
     - ``build/zbs_150/final.odb``
     - ``build/eco2_zbs_150/synth.v``

``zbs_150_eco2`` is judged with its own design file,
``eco/zbs_150_eco2_design.json``, the grade's modes
(``signoff/zbs_150.modes.toml``) and the grade's timing set-up of the
layout flow, so that no part of it is read at 120 MHz. Its bench runs at
6.667 ns. The two 120 MHz configurations share ``signoff/eco2.common.toml``
and ``eco/eco2_design.json``.

``make signoff`` rebuilds the five released layouts (``zbs``,
``zbs_compact``, both with eco1, and ``zbs_150``) and checks their GDS
against their releases' digests, and then makes and signs off the three
eco2 layouts with the project's own checks. The configurations of eco1 and
of ``zbs_150`` judge RTL that keeps IF-1 and IF-2 and are not run by
``make signoff``.

Bench
-----

``eco/eco2.patch`` adds four tasks to the bench. The sign-off's bench takes
at most twelve runs, so the tasks are not runs of their own. Each runs after
the test of the same subject in one of the twelve runs of release 1.5
(``tb/zbs_tb.sv`` in ``build/eco2/src``), and the design files
``eco/eco2_design.json`` and ``eco/zbs_150_eco2_design.json`` list the same
twelve runs as release 1.5's. Each task can still be run alone, as
``+test=outcomes``, ``+test=host_waits``, ``+test=host_stream`` and
``+test=lost_sweep``. The watchdog of the run ahb is 3000 us, and that of
the run setpoints 4000 us.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Task
     - Run that makes it
     - What it checks
   * - outcomes
     - ``+test=setpoints +seed=2``, after ``test_setpoints``
     - ``CTRL.FLAT`` and ``TOL`` written at, one edge before and one edge
       after a start edge, a write of 1 to ``BADIDX`` swept from two edges
       before to six after the accepting edge of a bad beat, one edge that
       sets ``OVERRUN``, AHB writes of S of pending k, and beats with k
       above 47 among the beats held through the initial pass.
   * - host_waits
     - ``+test=ahb +seed=4``, after ``test_ahb``
     - Reads and writes of every memory and of the registers while no step
       runs, each against the 6 to 13 wait states of the interface, and
       the first crossing access after ``hresetn`` against the same access
       made later (printed, not checked).
   * - host_stream
     - ``+test=ahb +seed=4``, after host_waits
     - Four streams of 336 beats with ``sp_valid`` high throughout while
       no step runs, with host reads and writes of lmem words 0 to 47
       during them. Every access must end within 13 wait states,
       ``sp_ready`` must be low for one cycle for each host access given
       the port, and after each stream the active half of S of each k must
       read as its last beat and the host's words as written.
   * - lost_sweep
     - ``+test=reset_sweep +seed=7``, after ``test_reset_sweep``
     - One pending k (k = 0, one k between 1 and 46, and 47) and no beat
       held, with a compute reset taking effect at each edge from 3k + 5 to
       3k + 10 after the start edge. ``LOST`` must read 1 and the active
       half the old S up to edge 3k + 8, and ``LOST`` 0 and the new S from
       edge 3k + 9.

The monitor (``tb/zbs_tb_monitor.svh`` as the patch changes it) keeps a k
whose pending bit was set at the start edge pending for ``LOST`` until its
copy edge, the start edge + 3k + 9. When a compute reset takes effect
before that edge, the monitor restores the old active S of k in its model
of lmem. lost_sweep checks the monitor's expectation of ``LOST`` and of the
active S against its own in every trial. The patch also makes the monitor
require ``OVERRUN`` after a single edge with ``step_start`` and
``vo_valid`` high and ``vo_ready`` low, except at the edge at which a
compute reset takes effect, and makes the run ahb load the workload case
before its step (design review, Open items of earlier releases).

The twelve runs with the bench of eco2 give the following results on
release 1.5's function (the RTL of eco1) and on eco2's.

.. list-table::
   :header-rows: 1
   :widths: 19 33 30 18

   * - Run
     - Release 1.5's function, ``clk`` 8.333 ns
     - Release 1.5's function, ``clk`` 6.667 ns
     - eco2, 8.333 ns and 6.667 ns
   * - ``+test=ahb +seed=4``
     - fails in host_stream with ``host stream 0: lmem read 0x60fc,
       address phase 1 clk cycles into the stream: 215 wait states, bound
       13 (at 1556371.333 ns)``
     - fails at the same check with 173 wait states
     - passes
   * - ``+test=reset_sweep +seed=7``
     - fails in lost_sweep with ``compute reset at edge 3k + 7 = 7 after
       the start edge, k = 0: FAULT.LOST reads 0, expected 1 (at
       1027892.268 ns)``
     - fails at the same check (at 952568.502 ns)
     - passes
   * - the other ten runs
     - pass
     - pass
     - pass

eco2 makes one branch of the register file unreachable, the ``else`` of
``else if (mem_grant)`` in ``zbs_regs.v``, which a memory request takes
while it waits for its grant and no step runs. Since the set-point write is
held off while a host request for lmem waits, no memory request waits while
no step runs. ``signoff/eco2.coverage.toml``, which the three
configurations share, leaves that line out of the coverage with this
reason. The exclusion takes both branch points of the line and three lines
out of the counts. Without it the branch
coverage of each of the three configurations was 99.8 % (493 of 494) in the
record runs below. With it, the coverage check of ``zbs_eco2`` run alone
gives 100 % of lines (1011 of 1011) and of branches (492 of 492).

Figures
-------

The figures below come from the three configurations' whole sign-off runs
with ``--record`` (``signoff run signoff/NAME.toml --record``) at commit
133940a, on the layouts that make builds from that commit. The layouts are
unchanged at d9614d2, the release commit, whose sign-off is recorded in
``runs/release-1.7.rst``. Each run ends with SIGNOFF PASS and 31 checks
passed. The checks rebuilt and levels are N/A, and so is record on the
first ``--record`` run. The ``[frozen]`` check finds the ports, pins, pin
order, outline, placement (the swept cells excepted) and clock tree of each
start unchanged. The project's own checks pass on all three layouts: the
four-state simulation, the macro reset (306 registers), the scan enable
(57 gates), the scan shift (8 chains), the sustained figures, the hand-off
names (``zbs_top``, ``zbs_compact`` and ``zbs_150``) and the grade's
footprint against ``zbs``.

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - Figure
     - ``zbs`` with eco2
     - ``zbs_compact`` with eco2
     - ``zbs_150`` with eco2
   * - Cells added (netlist difference and buffers)
     - 16 (15 and 1)
     - 18 (16 and 2)
     - 20 (16 and 4)
   * - Cells removed / resized / start cells moved
     - 7 / 0 / 0
     - 8 / 0 / 0 (the old tree and two repair cells, ``hold33188`` and
       ``remap21864``)
     - 7 / 0 / 0
   * - Nets rerouted
     - 64
     - 73
     - 76
   * - Worst setup slack, ``func``, slow corner (start)
     - +0.457 ns (+0.457 ns)
     - +0.598 ns (+0.598 ns)
     - +0.235 ns (+0.235 ns), ``clk`` 6.667 ns
   * - ``acc_loop`` setup, slow corner
     - +1.648 ns
     - +1.660 ns
     - +0.293 ns
   * - Worst hold slack, ``func``, fast corner (start)
     - +0.090 ns (+0.090 ns)
     - +0.077 ns (+0.077 ns)
     - +0.049 ns (+0.048 ns)
   * - Power, workload run, typical corner (start)
     - 19.723 mW (19.72 mW), goal at most 24.8 mW
     - 19.989 mW (19.99 mW), goal at most 24.8 mW
     - 22.939 mW (22.94 mW), goal at most 27.0 mW
   * - Static drop, worse of ``VDD`` and ``VSS``
     - 0.085 %
     - 0.084 %
     - 0.105 %
   * - Placed cells (synthesised cells)
     - 40,631 (30,975)
     - 41,889 (30,975)
     - 36,514 (31,349, at the grade's constraints)
   * - Wire length
     - 2.586 m
     - 2.653 m
     - 2.573 m
   * - DRC violations
     - 0
     - 0
     - 0
   * - Mutants caught, all / control logic
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - Faults caught
     - 4 of 4
     - 4 of 4
     - 4 of 4
   * - Sustained figures, cycles an iteration / a load update / a step
     - 825 / 14 / 5,128
     - 825 / 14 / 5,128
     - 825 / 14 / 5,128

No timing repair step was needed beyond the long-net buffers. The sign-off
timer's worst setup and hold slacks of each layout are those of its start
within 0.001 ns. The flow's own timing, with its margins for the sign-off's
factors, is more pessimistic than the sign-off on these paths. It reads
-1.194 ns of setup slack at ``zbs`` with eco2 and -0.247 ns at
``zbs_compact`` with eco2 on the new lmem-port path, from the register
file through the set-point input to the lmem port registers. On the same
layouts the sign-off timer finds no path below the start's worst slack.

Level zbs_120
=============

Release 1.9 lays the released function out anew at 120 MHz as the level
``zbs_120``. Its netlist is a synthesis of the RTL with ``eco/eco1.patch``
and ``eco/eco2.patch``, the patched copy in ``build/eco2/src``, at the
functional constraints of ``zbs`` with the frozen synthesis script; no ECO
runs on it. The level keeps the outline of ``zbs``, its macro places and
orientations, pin sides, pin order and TopMetal1 supply straps, and its
hand-off views carry the cell name ``zbs_top``, so that it can take the place
of ``zbs_eco2`` in the chip with no change at the chip level. ``zbs``,
``zbs_compact``, the speed grade and their ECO layouts stay as released.

The layouts of ``zbs`` and its ECOs were placed, repaired and routed with the
frozen levels' timing set-up, which reads 1.57 ns (worst paths) to 2.5 ns
(the lmem-port path of eco2) less slack than the sign-off timer
(``runs/timer-correlation.rst``, ``runs/eco-timer.rst``), so they carry more
repair than the clock needs. ``zbs_120`` is timed at every stage as the
sign-off times it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``zbs_eco2``
     - ``zbs_120``
   * - Function
     - release 1.7's (eco2), as an ECO on release 1.5's layout
     - the same, laid out from its synthesis
   * - ``clk``; ``hclk``; shift mode
     - 8.333 ns; 13.333 ns; both clocks at 40 ns
     - the same
   * - Outline, macros, pins, supply straps
     - those of ``zbs``
     - the same (``make LEVEL=zbs_120 check-footprint``)
   * - Settings; build folder
     - ``flow/levels/zbs.tcl`` and ``flow/functional_eco.tcl``; ``build/zbs_eco2``
     - ``flow/levels/zbs_120.tcl``; ``build/zbs_120``
   * - Constraints
     - ``constraints/zbs_func.sdc``, ``constraints/zbs_shift.sdc``
     - the same
   * - Layout tool's timing set-up
     - ``tools/timing_aim.tcl`` (reports of the ECO stage: ``tools/timing_matched.tcl``)
     - ``tools/timing_matched.tcl``
   * - Extraction in the flow
     - the kit's rules; the cut layers' resistance of the estimates
     - the kit's rules; the cut layers' resistance of the tech LEF, as the
       sign-off extracts
   * - Sign-off configuration
     - ``signoff/zbs_eco2.toml``
     - ``signoff/zbs_120.toml``
   * - Hand-off cell name; folder
     - ``zbs_top``; ``build/zbs_eco2/handoff``
     - ``zbs_top``; ``build/zbs_120/handoff``

Extraction and margins
----------------------

The flow's extraction had given each cut (Via1 to Via4) 2 ohms, the value
that the kit's estimate script sets for the placement estimates, where the
tech LEF and the sign-off's extraction give 20 ohms (4 and 2.2 ohms on the
top vias). On long nets the flow then read about a quarter of the sign-off's
resistance. With the flow's extraction as it was, the offsets over every
endpoint of the level's first layouts reached +0.225 ns for setup at the
slow corner, on the Z memories' write data (``runs/zbs_120.rst``, Endpoint
offsets). ``zbs_120`` sets the cut layers to the tech LEF's resistance for
its extraction (``level(extraction)``, ``flow/open_stage.tcl``) and sets the
estimates' values back afterwards. Both extractions scale the capacitance by
1.12 at the slow corner and 0.88 at the fast corner.

The margins come from the offsets recorded for the matched set-up, flow slack
less sign-off slack on the flow's extraction of a finished layout. A flow
slack of S gives a sign-off slack of at least S less the largest offset, so
each margin is that offset rounded up to 10 ps, at each corner on its own.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Check, corner
     - Largest offset recorded
     - Margin
     - Source
   * - Setup, slow
     - +0.074 ns
     - 0.08 ns
     - ``runs/timer-correlation.rst``, asynchronous group
   * - Hold, slow
     - +0.072 ns
     - 0.08 ns
     - every endpoint of the speed grade's final layout (``runs/zbs_120.rst``);
       its group worst slacks gave +0.060 ns
   * - Hold, fast
     - +0.037 ns
     - 0.04 ns
     - ``runs/zbs_150-tables.rst``, the 100 worst hold endpoints

Setup at the fast corner keeps more than 1.4 ns at every stage and has no
margin of its own. The margins apply to the flow's reading on its own
extraction of the routed layout, not to global routes, whose clock latencies
differed from the routed ones by up to 0.095 ns (``runs/clock-tree-1.2.rst``).
The route stage repairs on the extracted wires, in up to three rounds,
whenever a slack is below its margin, not only when it is negative; a round
pads hold to the slow corner's margin where the slow corner is short of it,
else to the fast corner's. The repair on global routes aims at the setup
margin. The cts stage repairs setup to 0.05 ns and no hold. The endpoint
check (``make LEVEL=zbs_120 check-endpoints``) compares every endpoint's slack
in the flow's last reading with the sign-off's at both corners, fails on an
offset above the largest recorded and lists those below the least recorded
with their cause.

Memory lead
-----------

At 8.333 ns the 512x64 read with its 5 % derate (6.74 ns), the capture
register's setup (0.33 ns) and the uncertainty (0.25 ns) take 7.32 ns, so
the read needs no lead with no wire. The lead serves the memories' input
hold, up to 1.38 ns at the slow corner and 0.64 ns at the fast corner on the
address pins, which the registers' clock would otherwise meet with hold
cells, and the paths into the memories pay it. ``zbs_120`` keeps the lead
of ``zbs``, 0.95 ns (``level(memory_lead)``), which placement takes as the
memories' clock latency and the clock tree builds. At sign-off
(``runs/zbs_120.rst``, record-120) the read paths keep +1.846 ns of setup
slack at the slow corner, the paths into the memories +4.378 ns, and their
hold keeps +0.085 ns at the fast corner with no hold cell on them.

Repair by class
---------------

Each class of the cell table (``make cell-table``) was taken at its cause.
The changes are the level's settings and are read by no other level.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Class
     - Change in ``zbs_120``
   * - Rebuffering, rebuilt logic, chains
     - Every stage times with the matched set-up, so the repairs see the
       sign-off's slack and not the aim's 1.15 share and crosstalk terms.
   * - Hold cells
     - Hold is repaired only on the extracted wires of the route stage
       (``level(hold_repair_stages)``): not on the cts stage's placement
       estimates nor on global routes, which read up to 0.1 ns less hold
       slack at the fast corner than the extracted layout.
   * - Scan-enable net
     - Built once as a tree of fanout 8 by location after the timed
       placement, its own nets kept from the later repairs
       (``flow/fanout_trees.tcl``). Its buffers from synthesis go, and the
       timed placement leaves the net alone.
   * - Reset nets
     - Each net that reaches more than 64 reset pins gets a tree of fanout 8
       over its reset pins before the timed placement, which then times the
       recovery paths through it; a synchronizer's data input keeps its
       direct path. In ``zbs`` the compute reset reached its pins through
       chains of up to 37 repair cells.
   * - Tie cells
     - After the placement's repair, tie cells of one value with loads to
       spare are merged into the nearest such cell within 150 um, up to 8
       loads (``level(tie_share_span)``).

Figures
-------

The figures below are those of the whole sign-off run of the level's final
layout (``runs/zbs_120.rst``), beside ``zbs_eco2``'s of release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``zbs_eco2``
     - ``zbs_120``
   * - Placed cells; standard-cell area
     - 40,631; 629,158 um²
     - 35,617; 577,932 um² (goal at most 600,000 um²)
   * - Power, workload run, typical corner
     - 19.72 mW
     - 18.99 mW (goal at most 19.4 mW)
   * - Worst setup slack, slow corner
     - +0.457 ns
     - +0.264 ns
   * - Worst hold slack, fast corner
     - +0.090 ns
     - +0.056 ns
   * - Wire length
     - 2.586 m
     - 2.572 m

Functional ECO eco3
===================

Release 1.10 corrects a fault of the released function (design review,
IF-6) by the functional ECO eco3 on the final database of release 1.9's
level ``zbs_120``, the 120 MHz hand-off. The interface description gives
the corrected behaviour (Registers, ``FAULT``; Resets).

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Fault
     - Release 1.9's function
     - Change in ``eco/eco3.patch``
   * - IF-6
     - A set-point beat accepted at the edge X at which the compute reset
       takes effect is loaded into the input buffer at X and cleared with
       it just after X. ``pending_seen`` samples at X the state of the cycle
       before, in which the beat is not yet held, so a reset that finds no
       other set point leaves ``FAULT.LOST`` clear. A beat with k above 47
       is lost in the same way and sets no ``BADIDX``.
     - ``zbs_sp_in.v`` drives ``accepting = accept`` (``sp_valid &
       sp_ready``), and ``zbs_regs.v`` counts it with the pending bits,
       the held beats and the copy in flight (``pending_seen <=
       pending_any | sp_held | sp_accepting | sp_copy_in_flight``).
       ``LOST`` is set at edge X + 1, as for a held beat.

A beat accepted at X - 1 is held in the cycle before X and sets ``LOST`` as
before. When it reaches the head of an empty buffer while no step runs, it
leaves at X and its lmem write is registered at X for the macro's edge
X + 1, which the reset clears, so the active half keeps its old value.

The change adds no register and no clock gate, so the scan chains, the
clock gates and the clock tree are those of ``zbs_120``. The ECO is not
metal-only: ``zbs_120`` holds no spare cells, so the new cells are placed
in the rows with every start cell locked, as in eco1 and eco2.

Form
----

``rtl/``, ``tb/``, ``tests/cases/`` and the patches of eco1 and eco2 stay
as released. The change is one patch, ``eco/eco3.patch``, which applies
after ``eco/eco2.patch`` (``ECO_PATCHES_eco3``); it holds the RTL change
and the bench's test of it. eco3 is an ECO of the level ``zbs_120`` alone
(``ECOS_zbs_120``), with the steps of eco1 and eco2 (``mk/eco.mk``,
``flow/functional_eco.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``zbs_120_eco3``
   * - Patched copy; synthesis
     - ``build/eco3/src``; ``build/eco3/synth.v``, the frozen script at
       ``constraints/zbs_func.sdc``
   * - Start; build folder
     - ``build/zbs_120/final.odb`` (release 1.9's GDS digest);
       ``build/zbs_120_eco3``
   * - Netlist difference
     - the input of the register behind ``LOST`` named for a copy of the
       synthesis' logic (``ECO_NETLIST_OPTIONS_eco3``), since its new term
       changes its value only when no pending bit, held beat or copy is
       present, which random patterns never make
   * - New nets longer than 200 um
     - a ``sg13g2_buf_4`` beside the driver (``ECO_BUFFER_SPAN_eco3``)
   * - Sign-off configuration
     - ``signoff/zbs_120_eco3.toml`` (locked limits
       ``signoff/zbs_120_eco3.limits.toml``, the goals of ``zbs_120``, the
       ECO's cell goals, ``[frozen]`` against ``zbs_120``'s final layout)
   * - Hand-off views; cell name
     - ``build/zbs_120_eco3/handoff``, files named ``zbs_120.*``;
       ``zbs_top``

``zbs_120``, ``zbs_eco2``, ``zbs_compact_eco2`` and ``zbs_150_eco2`` keep
IF-6: they stay as released, and make signoff checks them against their
digests and signs them off as before.

Bench
-----

The test reset_accept runs after lost_sweep in the run reset_sweep (seed
7), or alone with ``+test=reset_accept``. Each trial starts while no step
runs, with the input buffer empty, no pending bit and ``FAULT`` read as 0
after a write of 0x20; ``rst_n`` falls inside the ``clk`` cycle that ends
at edge X - 1, and one beat is offered in the cycle that ends at X, or at
X - 1. The trials are a beat at X with k = 40 and S = 0xF7CE0902, a beat
at X with a k from 48 to 255, a beat at X - 1 with k = 40, and the same
three with a k drawn from 0 to 47. After the reset each reads ``FAULT``
(0x20 expected), ``PENDING0`` and ``PENDING1`` (0) and both halves of S of
the k watched (their values before the trial), and checks that the
monitor expects ``LOST`` set. The monitor expects ``LOST`` set and no
``BADIDX`` or lmem write for every beat accepted at the edge at which a
compute reset takes effect.

Figures
-------

From the whole sign-off run of ``zbs_120_eco3`` at commit 53c16b1
(``runs/zbs_120_eco3.rst``), beside ``zbs_120``'s record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``zbs_120``
     - ``zbs_120_eco3``
   * - Cells added, removed, moved; nets rerouted
     -
     - 9 (5 logic, 4 buffers), 4, 0; 41
   * - Standard-cell area
     - 577,932 um²
     - 577,995 um²
   * - Power, workload run, typical corner
     - 18.99 mW
     - 18.99 mW
   * - Worst setup slack, slow corner
     - +0.264 ns
     - +0.264 ns
   * - Worst hold slack, fast corner
     - +0.056 ns
     - +0.054 ns
   * - Setup slack of the register behind ``LOST``, slow corner
     -
     - +2.449 ns
   * - Wire length
     - 2.572 m
     - 2.573 m
