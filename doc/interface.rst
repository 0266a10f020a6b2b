=======================
Solenodon-ZBS interface
=======================

The block has three interfaces on the compute clock ``clk`` (a set-point
stream in, a voltage stream out and the step control) and an AHB-Lite slave
on the fabric clock ``hclk``. The host loads Z, the checksum shares, Y, V0
and S over AHB-Lite, starts a step with ``step_start``, sends set points
during or between steps, and receives the 48 voltages of each step on the
voltage stream. This document specifies what is seen at these ports and in
the registers. The arithmetic and the step sequence are given in the
specification (``doc/spec.rst``).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 9 17 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``clk``
     - in
     - 1
     -
     - 120 MHz; 150 MHz for the speed grade ``zbs_150``
     - compute clock
   * - ``hclk``
     - in
     - 1
     -
     - 75 MHz
     - fabric clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous
     - compute reset, active low
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - in 6.0 ns (release)
     - fabric reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     -
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - see Test ports
     - in 2.5 ns (``func``), 16.0 ns (``shift``)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - see Test ports
     - out 2.5 ns (``func``), 16.0 ns (``shift``)
     - scan chain outputs
   * - ``sp_valid``
     - in
     - 1
     - ``clk``
     - in 3.3 ns
     - set-point beat valid
   * - ``sp_data``
     - in
     - 64
     - ``clk``
     - in 3.3 ns
     - set-point beat
   * - ``sp_ready``
     - out
     - 1
     - ``clk``
     - out 3.3 ns
     - set-point beat accepted when high with ``sp_valid``
   * - ``vo_valid``
     - out
     - 1
     - ``clk``
     - out 3.8 ns
     - voltage beat valid
   * - ``vo_data``
     - out
     - 64
     - ``clk``
     - out 3.8 ns
     - voltage beat
   * - ``vo_ready``
     - in
     - 1
     - ``clk``
     - in 3.8 ns
     - host takes the voltage beat
   * - ``step_start``
     - in
     - 1
     - ``clk``
     - in 4.2 ns
     - step request, a level
   * - ``step_busy``
     - out
     - 1
     - ``clk``
     - out 4.2 ns
     - a step is running
   * - ``step_done``
     - out
     - 1
     - ``clk``
     - out 4.2 ns
     - one-cycle pulse at the end of a step
   * - ``step_converged``
     - out
     - 1
     - ``clk``
     - out 4.2 ns
     - the last step converged
   * - ``step_fault``
     - out
     - 1
     - ``clk``
     - out 4.2 ns
     - OR of the checksum fault bits
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - in 6.0 ns
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - in 6.0 ns
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - in 6.0 ns
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - in 6.0 ns
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - in 6.0 ns
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - in 6.0 ns
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - in 6.0 ns
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - out 6.7 ns
     - slave ready, low for wait states
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - out 6.7 ns
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - out 6.7 ns
     - 1 for ERROR

An input budget is the latest time after a clock edge at which the outside
logic presents a new value at the pin. An output budget is the time before
the next clock edge that the outside logic needs for the value. Both are
counted from the mean arrival of the clock at the block's registers, and the
earliest time on either side is 0 ns. Every output comes straight from a
flip-flop.

Set-point stream
================

A beat is accepted at a ``clk`` edge at which ``sp_valid`` and ``sp_ready``
are both high. ``sp_valid`` may fall without a transfer, and the block does
not require ``sp_data`` to be held.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:40]
     - ignored
   * - [39:32]
     - bus-phase index k
   * - [31:16]
     - S real part, signed Q4.12
   * - [15:0]
     - S imaginary part, signed Q4.12

A beat with k from 0 to 47 is written into lmem word 64 + k. The half it goes
to is decided in the cycle in which the write is made.

- A write made while no step runs goes into the active half, and clears the
  pending bit of k.
- A write made while a step runs goes into the staging half, and sets the
  pending bit of k. The next step's initial pass copies the staging half into
  the active half and clears the bit.

``sp_ready`` is low while the compute domain is in reset or not yet ready,
and while the input buffer is full. While no step runs, an AHB access to
lmem holds the set-point write off for one cycle (Requests that meet), so
a stream with ``sp_valid`` high in every cycle fills the buffer, and
``sp_ready`` is low for one cycle for each such access. Around a step's
initial pass it is low from the second cycle after the start edge up to
and including the first
cycle after the pass's reads, cycle 147 after the start edge (cycles are
counted from the start edge, the first cycle after it being cycle 1). Beats
accepted before the start edge are written before the initial pass reads
the pending bits. Beats accepted at the start edge or in the cycle after it
wait in the input buffer until the pass's reads have ended, at the end of
cycle 146. From cycle 147 to the end of the step the buffer is written in
the cycles that the sequencer leaves free on the lmem port. A beat with k
from 0 to 47 leaves the buffer at the first edge after it reaches the head
at which the lmem port is free, and its write is made in the cycle that
ends at that edge. While no step runs only an AHB access to lmem takes the
port, for one cycle each, and from cycle 147 of a step the sequencer never
takes it in two cycles in a row.

The initial pass reads the pending bit of k in cycle 3k + 4 after the start
edge and clears it at the end of cycle 3k + 6, whether it was set or not.
When the bit was set, the pass copies the staging half into the active half
in cycle 3k + 8, and lmem takes the copy at edge 3k + 9 after the start
edge. A compute reset that takes effect at edge 3k + 7 or 3k + 8 therefore
finds the staged value neither pending nor in the active half, and sets
``FAULT.LOST`` for it (Registers). A write of k made in the cycle of the
clear sets the bit, since a set wins over the clear. Only a late beat for
k = 47 can meet the clear in this way, in cycle 147, and it is used by the
next step, as the outcome below gives. Up to release 1.4 the pass cleared
the bit at the end of cycle 3k + 8, and only when it was set. Up to
release 1.6 a compute reset at edge 3k + 7 or 3k + 8 lost the staged value
without setting ``LOST``.

These rules give the following outcome, which is the one to verify.

- A beat accepted at an edge before a step's start edge is used by that step.
- A beat accepted at the start edge or later is used by the next step.
- Of two beats for the same k, the one accepted later is used. A beat written
  while no step runs replaces a staged value of the same k, because it clears
  the pending bit.
- A beat with k from 48 to 255 is accepted and dropped, and sets
  ``FAULT.BADIDX``. It is dropped when it reaches the head of the input
  buffer, in order with the other beats, and changes no pending bit and no
  half of lmem. It leaves the buffer at the edge after it reaches the head,
  and the bit is set at the next edge. A beat accepted at edge A into an
  empty buffer therefore sets the bit at edge A + 2.
- Such a beat is not held with the beats accepted at or after a start
  edge. During the initial pass it is dropped as soon as it reaches the
  head of the buffer, and the valid beats behind it keep their order and
  wait as before. Behind a held valid beat it waits until that beat has
  been written, from cycle 147. Among the held late beats, those for
  k = 47 included, it is dropped in the same way and sets no pending bit.

The pending bits can be read in ``PENDING0`` and ``PENDING1``.

Voltage stream
==============

A step sends 48 beats in the order k = 0 to 47, after its last iteration. A
beat is accepted at a ``clk`` edge at which ``vo_valid`` and ``vo_ready`` are
both high. Once ``vo_valid`` is high it stays high, with ``vo_data``
unchanged, until the beat is accepted. ``vo_valid`` may be low between beats.
It is low outside the output part of a step. While ``vo_valid`` is low,
``vo_data`` carries no beat: its value is not defined and may change in any
cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:47]
     - zero
   * - [46:43]
     - iterations of the step, 1 to 6
   * - [42]
     - fault, the value of ``step_fault`` after the last iteration's
       checksum compare
   * - [41]
     - converged, 1 when the step's last iteration converged
   * - [40]
     - saturated, 1 when row k saturated in the step's last iteration
   * - [39:32]
     - bus-phase index k
   * - [31:16]
     - V real part, signed Q2.14
   * - [15:0]
     - V imaginary part, signed Q2.14

Step control
============

``step_start`` is a level request. A request may be withdrawn before its
start edge, and then starts nothing. A step starts at the first ``clk`` edge
(the start edge) at which ``step_start`` is high, ``step_busy`` is low and
the compute domain is ready. ``step_start`` is not remembered.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Seen at the ports
   * - After the start edge
     - ``step_busy`` high, ``step_converged`` low. ``sp_ready`` low from the
       second cycle.
   * - Initial pass, iterations
     - ``step_busy`` high. ``sp_ready`` high again from the second cycle
       after the initial pass's reads, cycle 148 after the start edge, in
       every step.
   * - Output
     - 48 beats on the voltage stream.
   * - After the edge at which the 48th beat is accepted
     - ``step_busy`` low and ``step_done`` high for one cycle. The step's
       results are in the registers and on ``step_converged``.
   * - Next edge
     - ``step_done`` low. If ``step_start`` is high at this edge, the next
       step starts here, and ``step_busy`` is low for one cycle only.

``step_converged`` is 0 after reset and from the start edge of a step, and
gives the result of the step from the cycle of its ``step_done``.
``step_fault`` is the OR of ``FAULT[2:0]``. It is loaded at the same edge as
those bits, so it changes in the same cycle as they do. The number of cycles
in each part is given in the specification, and the step counters in the
register file report it for the last step.

AHB-Lite slave
==============

Transfers
---------

The slave is a 32-bit AHB-Lite slave on ``hclk``. It takes an address phase
when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. An IDLE or
BUSY transfer gets a zero-wait OKAY. A SEQ transfer is handled as a NONSEQ
transfer, so ``ahb_htrans[0]`` is not used. An access that is not answered
in the ``hclk`` domain (see ERROR responses) crosses to ``clk`` through a
four-phase handshake, one access at a time, and ``ahb_hreadyout`` is low
until it completes. ERROR is the two-cycle AHB-Lite response. An access
with a format error (the first four rows of ERROR responses) gets it at
once, so its first data-phase cycle is the first ERROR cycle. A well-formed
access made while the fabric side sees the compute domain in reset or not
yet ready is refused in its first data-phase cycle, which is an OKAY wait
state, and its second and third data-phase cycles are the two ERROR cycles.
When its address phase is in the first ``hclk`` cycle after ``hresetn``
rises, the refusal comes one cycle later, so it has two OKAY wait states
before ERROR. ``ahb_hrdata`` is defined only in the last cycle of an OKAY
read.

The number of wait states of a crossing access depends on the phase of the
two clocks and on the time the compute side takes to answer, and the host
must not rely on it. Its bound is given in ``clk`` cycles from the cycle R
in which the request reaches the register file. A register access is
answered in cycle R + 1. A register write takes effect at the ``clk`` edge
that ends cycle R. While no step runs, a memory access is given the
memory's port in cycle R + 1, on lmem as on every other memory, and is
answered in cycle R + 2 for a write and in cycle R + 5 for a read. While a
step runs, a memory access is answered ERROR in cycle R + 2.

With ``hclk`` at 75 MHz, these answer times and every clock period within
0.2 ns of its nominal value, a crossing access has the wait states
(``hclk`` cycles with ``ahb_hreadyout`` low before the OKAY cycle) that the
table gives. A memory access answered ERROR while a step runs has as many
OKAY wait states before its two ERROR cycles as a memory write. The upper
ends include one wait state more for an access whose address phase is in
the OKAY cycle of the crossing access before it, or in the first ``hclk``
cycle after ``hresetn`` rises. The bound is derived in the specification
(Wait states of a crossing access) and checked by the unit simulation
``tests/handshake/zbs_hs_unit_tb.sv`` (``make check-handshake``), whose
runs reached both ends of every range (``runs/handshake-unit.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - ``clk`` 120 MHz (8.333 ns)
     - ``clk`` 150 MHz (6.667 ns)
   * - Register read or write
     - 7 to 9
     - 6 to 8
   * - Memory write, or ERROR while a step runs
     - 8 to 9
     - 7 to 9
   * - Memory read
     - 9 to 11
     - 8 to 10

The bench checks a looser range. Its task host_waits checks every access
that it makes against 6 to 13 wait states, and the task host_stream checks
every lmem access made during a set-point stream against 13. Both run
after the test of the run ahb
(``+test=ahb +seed=4``), and each can be run alone (``+test=host_waits``,
``+test=host_stream``). The table gives the wait states that runs of each
task alone measured with ``hclk`` at 13.333 ns. They are measurements, not
limits.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Access
     - ``clk`` 8.333 ns
     - ``clk`` 6.667 ns
     - Runs of the task alone
   * - Register read or write, no step running
     - 7 to 9
     - 7 to 8
     - host_waits, seeds 12 to 21
   * - Memory read, no step running
     - 10 to 11
     - 9 to 10
     - host_waits, seeds 12 to 21
   * - Memory write, no step running
     - 8 to 9
     - 7 to 9
     - host_waits, seeds 12 to 21
   * - lmem read or write during a set-point stream
     - at most 11
     - at most 10
     - host_stream, seeds 11 to 22

The task host_waits makes 300 accesses of each kind, a read and a write
of each memory and of the registers, with random idle gaps of 0 to 12
``hclk`` cycles between them, so its runs alone with seeds 12 to 21 give
3,000 of each kind at each period. The task host_stream makes four streams
of 336 beats with ``sp_valid`` high throughout, and host reads and writes
of lmem words 0 to 47 during them, so its runs alone with seeds 11 to 22
give 48 streams at each period.

An access whose address phase is in the first ``hclk`` cycle after
``hresetn`` rises waits one ``hclk`` cycle more than the same access made
one cycle later would. The fabric reset clears the handshake's valid flag
and the synchronizer of the compute domain's ready flag, so the access's
request to the compute domain rises one ``hclk`` edge later. In the runs of the
task host_waits alone (seeds 12 to 21, ``clk`` at 8.333 ns and 6.667 ns)
160 such accesses each
waited exactly one cycle more than the same access made at the phase of the
next ``hclk`` edge. Against the same access made later at the same phase of
``clk`` they waited 0 to 2 cycles more, 1 in 143 of them. Of 320 accesses
with their address phase in the second or third ``hclk`` cycle after the
release, 319 waited as long as the same access made later at the same
phase of ``clk``, and one waited one cycle more. The task prints these
figures and does not check them.

``ahb_hsize`` of 0, 1 and 2 selects a byte, a half-word and a word. An access
must be aligned to its size. Byte lanes are little-endian. The byte at
``ahb_haddr[1:0]`` = b is on bits [8b+7:8b] of ``ahb_hwdata`` and
``ahb_hrdata``. A byte or half-word read returns the whole 32-bit word of
its address. A byte or half-word write to a memory changes only the bytes
written.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Base
     - Size (bytes)
     - Region
   * - 0x0000
     - 0x1000
     - registers
   * - 0x1000
     - 0x1000
     - ``u_zmem0``, Z of lane 0
   * - 0x2000
     - 0x1000
     - ``u_zmem1``, Z of lane 1
   * - 0x3000
     - 0x1000
     - ``u_zmem2``, Z of lane 2
   * - 0x4000
     - 0x0200
     - ``u_imem0``, current buffer A
   * - 0x4400
     - 0x0200
     - ``u_imem1``, current buffer B
   * - 0x5000
     - 0x0200
     - ``u_vmem``, voltages
   * - 0x6000
     - 0x0800
     - ``u_lmem``, loads and no-load voltages

Every other address is unmapped.

Registers
---------

Registers are 32 bits wide and take word accesses only. Bits not listed read
0 and ignore writes. Writes to read-only registers are ignored and answered
OKAY. Addresses in the register region that hold no register read 0, ignore
writes and are answered OKAY. The registers are on ``clk`` and are reset by
the compute reset, except ``FAULT.LOST``, which the fabric reset clears
instead.

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 13 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5A425331
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``FLAT``. When it is 1 the next step starts flat. A write sets
       or clears it, and a start edge clears it.
   * - 0x008
     - ``TOL``
     - RW
     - 0x00000010
     - [15:0] tolerance of the largest voltage change, in units of 2^-14,
       unsigned. Sampled at the start edge.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] ``BUSY`` (``step_busy``), [1] ``CONVERGED``
       (``step_converged``, cleared at a start edge), [2] ``SATURATED`` (a
       row saturated in the last step's last iteration), [7:4] iterations
       of the last step
   * - 0x010
     - ``FAULT``
     - W1C
     - 0x00000000
     - [0], [1], [2] checksum fault of lane 0, 1, 2, [4] ``BADIDX``, [5]
       ``LOST``, [6] ``OVERRUN``
   * - 0x014
     - ``STEP_CYCLES``
     - RO
     - 0x00000000
     - [15:0] cycles with ``step_busy`` high in the last step, held at
       0xFFFF when longer
   * - 0x018
     - ``ITER_CYCLES``
     - RO
     - 0x00000000
     - [15:0] cycles of the longest iteration of the last step
   * - 0x01C
     - ``ITERATIONS``
     - RO
     - 0x00000000
     - [3:0] iterations of the last step
   * - 0x020
     - ``LOAD_CYCLES``
     - RO
     - 0x00000000
     - [7:0] largest load-update latency of lane 0's rows in the last step
   * - 0x024
     - ``PENDING0``
     - RO
     - 0x00000000
     - [31:0] pending bits of k = 0 to 31
   * - 0x028
     - ``PENDING1``
     - RO
     - 0x00000000
     - [15:0] pending bits of k = 32 to 47

The bits of ``FAULT`` are sticky and cleared by writing 1. They are set as
follows.

- A checksum fault bit is set when the lane's checksum compare fails in any
  iteration.
- ``BADIDX`` is set by a set-point beat with an index above 47, at the
  edge that Set-point stream gives.
- ``LOST`` is set by a compute reset that finds a set point accepted but
  not yet in the active half of lmem: a pending bit that is set, a beat
  still held in the input buffer, whatever its index, or a staged value
  that the initial pass has read and not yet written into the active half.
  The last is the case for a reset that takes effect at edge 3k + 7 or
  3k + 8 after the start edge, for a k whose pending bit was set at the
  pass's read (Set-point stream). A reset that takes effect at edge
  3k + 9 or later does not lose that value and does not set ``LOST`` for
  it. The state of the cycle before the reset takes effect counts, and so
  does a beat that the set-point port accepts at the edge at which the
  reset takes effect: the reset clears it with the input buffer, and it
  sets ``LOST``, whatever its index.
- ``OVERRUN`` is set when ``step_start`` and ``vo_valid`` are high and
  ``vo_ready`` is low at a ``clk`` edge. One such edge sets it. The bit
  reads 1 from the second cycle after that edge.

``ITER_CYCLES`` counts an iteration from the cycle in which its first column
is issued up to and including the cycle of its checksum compare. The next
iteration's first column is issued in the cycle after the checksum row's
last column, before that compare, so iterations start fewer cycles apart
than ``ITER_CYCLES`` shows. The load-update latency is counted as the
specification's cycle budget defines it.

Both figures are fixed by the schedule: after every step that ends,
``ITER_CYCLES`` reads 825 and ``LOAD_CYCLES`` reads 14 (bits [7:5] are
always 0), and both read 0 after a compute reset until a step ends. Nothing
at the ports changes them. A memory access over AHB during a step is
answered ERROR and does not reach the memory, so it takes no cycle from the
sequencer; a set point waits for a cycle in which the sequencer leaves the
lmem port free; ``vo_ready`` low holds only the output stream, which begins
after the last iteration; saturation and checksum faults set only their
flags. The longest iteration of a step is therefore its first.

``STATUS[1]`` and ``step_converged`` are cleared at the start edge and
written at the edge at which ``step_busy`` falls. The other results of a
step (``STATUS[2]``, ``STATUS[7:4]``, ``STEP_CYCLES``, ``ITER_CYCLES``,
``ITERATIONS`` and ``LOAD_CYCLES``) keep the previous step's values until
``step_busy`` falls and are written at that edge. ``PENDING0`` and
``PENDING1`` show the pending bits in the ``clk`` cycle in which the read's
request reaches the register file. During the initial pass the pending bit
of k reads cleared from cycle 3k + 7 after the start edge (Set-point stream),
until a later write of k sets it again. A read whose request reaches the
register file earlier shows the bit as it was. Which ``clk`` cycle a read's
request reaches depends on the crossing (Transfers). Up to release 1.4 a
pending bit read cleared from cycle 3k + 9.

Memory words over AHB
---------------------

Each memory word is 64 bits and appears as two 32-bit words. Word w of a
memory is at base + 8w for bits [31:0] and base + 8w + 4 for bits [63:32].
A complex entry has its real part in [31:16] and its imaginary part in
[15:0].

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Entry
     - Address
     - Notes
   * - Z[k][c], row k = 3j + p of lane p, j = 0 to 15
     - 0x1000 × (p + 1) + 8 × (24j + floor(c / 2)) + 4 × (c mod 2)
     -
   * - Checksum share c_p[c] of lane p
     - 0x1000 × (p + 1) + 8 × (384 + floor(c / 2)) + 4 × (c mod 2)
     - words 384 to 407
   * - Current I of k, buffer A or B
     - 0x4000 or 0x4400, + 8 × floor(k / 2) + 4 × (k mod 2)
     - overwritten by every step
   * - V of k
     - 0x5000 + 8k
     -
   * - Saturation flag of k
     - 0x5004 + 8k
     - bit 0, with bits [31:1] written as zero by steps
   * - Y of k
     - 0x6000 + 8k
     -
   * - V0 of k
     - 0x6004 + 8k
     -
   * - S of k, active half
     - 0x6200 + 8k
     -
   * - S of k, staging half
     - 0x6204 + 8k
     - used only when the pending bit of k is set

All other words of the memory regions are plain storage. Memory contents
are undefined after power-up and are kept through both resets. Before the
first step the host writes Z, the checksum shares (as the specification
defines them), Y, V0 and S of all 48 bus-phases. A step that does not start
flat takes its starting voltages from vmem. The host may write them there
and clear ``CTRL.FLAT``. Current buffers are rewritten by every step before
they are read.

ERROR responses
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Access
     - Response
     - Decided in
   * - ``ahb_hsize`` above 2
     - ERROR from the first data-phase cycle
     - ``hclk`` domain
   * - Address not aligned to the size
     - ERROR from the first data-phase cycle
     - ``hclk`` domain
   * - Byte or half-word access to the register region
     - ERROR from the first data-phase cycle
     - ``hclk`` domain
   * - Unmapped address
     - ERROR from the first data-phase cycle
     - ``hclk`` domain
   * - Any other access while the fabric side sees the compute domain in
       reset or not yet ready
     - ERROR from the second data-phase cycle, or from the third when the
       address phase is in the first ``hclk`` cycle after ``hresetn``
       rises
     - ``hclk`` domain
   * - Memory region while a step runs
     - ERROR, memory unchanged
     - ``clk`` domain
   * - Any other access
     - OKAY
     - ``clk`` domain

An access that waits for the compute domain when the compute reset comes
ends in ERROR.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the outcome depends on timing between the clocks, it says
which outcomes can occur.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AHB access to a memory region and a running step
     - ERROR, memory unchanged. Register accesses are served during a step.
   * - AHB access to a memory region and a start edge
     - An access that is given the memory's port in the last ``clk`` cycle
       before ``step_busy`` rises completes before the step uses that
       memory. An access still waiting for the port when ``step_busy``
       rises ends in ERROR with no effect. Which of the two occurs depends
       on the phase of the clocks.
   * - AHB write of ``CTRL`` or ``TOL`` and a start edge at the same
       ``clk`` edge
     - The step uses the value held before the edge. The written value
       holds after the edge. A ``FLAT`` written there applies to the next
       step.
   * - Write of 1 to a ``FAULT`` bit and a setting event in the same cycle
     - The bit is set. For ``BADIDX`` and a beat with k above 47 accepted
       at edge A into an empty input buffer, a write of 1 that takes
       effect at edge A + 2 or earlier leaves the bit set, and a later one
       clears it.
   * - Set point and a step
     - Accepted before the start edge, used by that step. Accepted at the
       start edge or later, used by the next step.
   * - Two set points for one k
     - The one accepted later is used.
   * - Set-point write of k and the initial pass's clear of the pending bit
       of k in the same cycle
     - The bit is set. This occurs only for a beat for k = 47 accepted at
       or after the start edge and written in cycle 147. The step uses the
       value that was pending at the start edge, and the beat stays staged
       and pending for the next step.
   * - Set-point write and AHB access to lmem while no step runs
     - The AHB access goes first. It is given the port in the ``clk`` cycle
       after its request reaches the register file, as on every other
       memory, and the set-point write waits one cycle with its beat at the
       head of the input buffer, which drops ``sp_ready`` when it is full.
       A set-point stream loses one lmem cycle for each such access. When
       both write the same half, the value written later stays. An AHB read
       of the half that a set point writes returns the old or the new value.
       Which of the two is later depends on the phase of the clocks unless
       the host orders them. Up to release 1.6 the set-point write went
       first, and a stream with ``sp_valid`` high in every cycle held the
       AHB access for as long as it ran.
   * - AHB write of the active half of S of k (``0x6200 + 8k``) while the
       pending bit of k is set
     - AHB writes leave the pending bits unchanged. The staged value
       replaces the active half at the next initial pass, whatever AHB
       wrote into the active half.
   * - AHB write of the staging half of S of k (``0x6204 + 8k``) while the
       pending bit of k is set
     - The bytes written replace those of the staged value, and the pending
       bit stays set. No flag is set. The next initial pass copies what the
       staging half holds then into the active half, so a byte or half-word
       write merges with the staged beat. A set point for k written while no
       step runs after the AHB write clears the bit, and the pass then does
       not copy the staging half of k.
   * - Set point with k above 47 and the initial pass's hold of the beats
       accepted at or after the start edge
     - The beat is not held. It is dropped when it reaches the head of the
       input buffer and sets ``BADIDX`` then (Set-point stream). Valid beats
       behind it keep their order and wait for the end of the hold.
   * - ``step_start`` while ``step_busy`` is high
     - The request waits. If it is still high when ``step_busy`` falls, the
       next step starts at the end of the ``step_done`` cycle.
   * - ``vo_ready`` held low across the end of a step
     - ``step_busy`` stays high until the 48th beat is accepted, a
       ``step_start`` request waits, memory regions answer ERROR, and
       ``FAULT.OVERRUN`` is set while ``step_start`` is high with the beat
       waiting.
   * - AHB read of a step result register and the end of the step
     - The read returns the old or the new value. Either can occur.
   * - A reset and a transfer
     - See Resets.

Resets
======

Both resets are active low and may be asserted at any time. ``rst_n`` may
also be released at any time. ``hresetn`` must be released synchronously to
``hclk``, within the AHB input budget. Both clocks must run while either
reset is low. Either clock may stop in ``func`` mode while both resets are
high and no AHB access is in flight.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Reset
     - Minimum low time
     - In its own domain
     - In the other domain
   * - ``rst_n``
     - 4 ``clk`` cycles and 3 ``hclk`` cycles
     - Every ``clk`` register except ``FAULT.LOST`` is reset. A running step
       is abandoned. Pending bits, the input buffer and the output queue are
       cleared, and ``LOST`` is set if a set point was lost. ``CTRL.FLAT``
       is set. Memory contents are kept.
     - AHB accesses end in ERROR while the compute domain is in reset or not
       yet ready. An access waiting for the compute domain ends in ERROR, and
       a write in it may or may not have taken effect.
   * - ``hresetn``
     - 2 ``hclk`` cycles and 4 ``clk`` cycles
     - The AHB front end and its side of the handshake are reset. An access
       in flight is abandoned, and a write in it may or may not take effect.
       If it does, it has taken effect before the first access whose address
       phase follows the release.
     - ``FAULT.LOST`` is cleared. Steps, streams and all other registers go
       on unchanged.

When ``hresetn`` is low at the fall of ``rst_n``, or falls after it,
``LOST`` is 0 once both resets have ended.

The minimum low times are durations: ``rst_n`` stays low for at least four
``clk`` periods and three ``hclk`` periods, and ``hresetn`` for at least two
``hclk`` periods and four ``clk`` periods.

No port accepts a transfer while the logic behind it is in reset. A
set-point beat accepted at the edge at which the compute reset takes effect
is cleared with the input buffer and sets ``LOST`` (Registers, ``FAULT``).

- The compute reset takes effect at the second ``clk`` edge after ``rst_n``
  falls and ends at the second ``clk`` edge after ``rst_n`` rises, or one
  edge later when ``rst_n`` changes close to a ``clk`` edge. The compute
  domain is ready from the second ``clk`` edge after the reset ends: a
  ``step_start`` held high through the reset starts a step at the third
  edge after the reset ends, and ``sp_ready`` is high from that edge. Until
  the domain is ready ``sp_ready``, ``vo_valid``, ``step_busy``,
  ``step_done``, ``step_converged`` and ``step_fault`` are low, and no step
  starts.
- The fabric side sees the compute domain ready at the second ``hclk`` edge
  after it becomes ready, or one edge later. An access whose first
  data-phase cycle begins before that edge ends in ERROR, a well-formed one
  after one OKAY wait state (Transfers). A well-formed access whose address
  phase is in the cycle that ends at that edge, or later, crosses to the
  compute domain. An access whose address phase is in the first ``hclk``
  cycle after ``hresetn`` rises is judged as one made a cycle later. The
  host can read ``ID`` until it is answered OKAY.
- While ``hresetn`` is low the slave takes no transfer, and
  ``ahb_hreadyout`` is high with ``ahb_hresp`` OKAY. An address phase in the
  first ``hclk`` cycle after ``hresetn`` rises is taken. The handshake's
  valid flag restarts with the fabric reset, so a crossing access made
  there waits one ``hclk`` cycle more than the same access made one cycle
  later, and a refusal made there has two OKAY wait states before ERROR. A
  format error made there is answered ERROR from its first data-phase
  cycle.

Memory writes are never corrupted by a reset. A write already presented to a
memory when the compute reset takes effect completes, and no other word
changes.

Test ports
==========

In ``func`` mode ``test_mode`` and ``scan_en`` must be held at 0, ``scan_in``
is ignored and ``scan_out`` has no function. In ``shift`` mode ``test_mode``
and ``scan_en`` are 1, ``rst_n`` and ``hresetn`` are 1, and both clocks run at
25 MHz. Chains 0 to 6 (``scan_in[6:0]`` to ``scan_out[6:0]``) are clocked by
``clk`` and chain 7 by ``hclk``. After scan shift, both resets are applied
and the memories are loaded again before functional use.
