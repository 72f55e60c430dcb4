USBL ranging and bearing processor: specification
===================================================

The chip tracks up to 12 transponders on an 8-element hydrophone array. Each
transponder replies with its own 511-chip code at 5 kchip/s, so one chip lasts
200 samples at 1 MS/s. For every channel (transponder and element, 96 in all)
we correlate one chip against its code replica in ``TAPS`` delayed copies,
rotate the chip sums by the channel's carrier phase and integrate them, close a
carrier loop, a code loop and an array-phase loop, and run a fixed-gain Kalman
update of range, bearing and rate for each transponder every chip.

The design is one flat level, ``usbl_chip``: a ring of 66 pads around
``usbl_core`` and 13 SRAMs in IHP SG13G2, clocked at 117.5 MHz (8.51 ns).
The planned size was about 32,000 cells. The synthesized design measures
38,132 cells, of which 36,265 are logic cells without buffers and ties
(sign-off size check, run r11). ``TAPS`` is 8, the accepted value nearest the
planned size at the first synthesis (run r01).

Data flow
---------

.. code-block:: text

   adc_data[7:0] -> adc_rx -> adc_cdc -> mixer -> sample_buffer (8 x 512x32)
                                                   |
                         code_store (256x32) -> correlator (TAPS taps)
                                                   |  holding bank
                                  history (3 x 512x64) <-> state_store (512x64)
                                                   |            ^
                                             loop_engine ------+--- kalman
   spi_* <-> spi_slave <-> control (registers, windows, irq, tx_key)

Channel numbering is ``c = 8 t + e`` with transponder ``t`` (0 to 11) and
element ``e`` (0 to 7). All arithmetic is two's complement. ``x >>> n`` is an
arithmetic shift right (floor division by 2^n). ``sat_n(x)`` clamps ``x`` to the
signed n-bit range. Sums wrap modulo 2^32 unless a saturation is stated.

Sample timeline
---------------

The core counts written sample frames in ``sample_count`` (32 bits, from 0 after
core reset). Frame ``n`` holds one sample of every element. It is written to
buffer address ``n mod 512``. A chip-grid counter ``grid = n mod 200`` is kept
beside it. The *chip tick* is the frame with ``grid == 0``.

ADC receive (``adc_rx``, adc_clk)
---------------------------------

A frame is 50 adc_clk cycles (1 us), counted by ``frame_cycle`` 0 to 49 from the
ADC domain's reset.

* ``adc_cnv`` is high while ``frame_cycle`` is 0 to 3, from a register.
* Lane ``e`` is sampled on the rising adc_clk edge that ends ``frame_cycle``
  8 + k for k = 0 to 15, most significant bit first, into a 16-bit shift
  register. The ADC changes its data after that edge.
* On the edge that ends ``frame_cycle`` 24 the eight samples are complete and
  are passed to ``adc_cdc`` (a one-cycle load strobe).
* ``adc_gain[3:0]`` is the ``ADC_GAIN`` register, brought into the ADC domain
  by a two-flop synchronizer per bit and driven from a register. The host
  changes it only while the ADC is idle or accepts one mixed frame.

``adc_cdc`` loads the eight samples into a 128-bit hold register and flips a
frame toggle, both on adc_clk and reset by ``rst_n`` alone. The core side
synchronizes the toggle with two flops and compares it with an edge register.
A difference is a new frame. The hold register is copied to the core side (its
enable follows from the synchronizer, so the data has been stable for at least
two core cycles) and ``frame_valid`` pulses for one cycle. The core reads a
frame 70 adc_clk cycles before the hold register changes again.

While the core domain is in reset, and while ``CTRL.adc_reset`` is set and for
four core cycles after it clears, the edge register copies the synchronized
toggle, so neither a one-sided reset nor its release creates or replays a
frame.

A frame watchdog counts core cycles since the last ``frame_valid``. At 160 it
sets ``STATUS.adc_frame_error`` and starts again. Frames normally arrive every
117 or 118 cycles.

Mixer (``mixer``)
-----------------

One NCO is shared by all elements. Its 32-bit phase ``phi`` starts at 0 after
core reset. For frame ``n`` the angle is ``a = phi[31:24]``. Then
``phi = phi + NCO_STEP``.

The sine table ``sincos`` (also used by ``history``) gives 12-bit signed values
of an 8-bit angle from a quarter-wave table ``q[0..64]``:

.. code-block:: text

   q = 0 50 100 151 201 251 300 350 399 449 497 546 594 642 690 737 783 830
       875 920 965 1009 1052 1095 1137 1179 1219 1259 1299 1337 1375 1411
       1447 1483 1517 1550 1582 1614 1644 1674 1702 1729 1756 1781 1805 1828
       1850 1871 1891 1910 1927 1944 1959 1973 1986 1997 2008 2017 2025 2032
       2037 2041 2045 2046 2047

   q[i] = floor(2047 sin(pi i / 128) + 0.5)
   sin(a): quadrant a[7:6], index i = a[5:0]
           0: q[i]   1: q[64 - i]   2: -q[i]   3: -q[64 - i]
   cos(a) = sin((a + 64) mod 256)

For element sample ``x`` (16-bit signed) the mixer gives

.. code-block:: text

   I = (x * cos(a)) >>> 15          12-bit signed, never out of range
   Q = (x * (-sin(a))) >>> 15

Elements are mixed one per cycle on one multiplier pair, in order 0 to 7, and
each result is written to its buffer as ``{8'b0, I[11:0], Q[11:0]}`` at address
``n mod 512``. After element 7 has been written, ``sample_count`` and ``grid``
advance and ``frame_done`` pulses.

Sample buffers (``sample_buffer``)
----------------------------------

Eight 512x32 SRAMs, one per element. Writes come from the mixer, reads from the
correlator. A write takes its buffer's port. A read of the same buffer in that
cycle is not issued, and the correlator inserts a bubble (it repeats the read in
the next cycle).

Code store (``code_store``)
---------------------------

One 256x32 SRAM. Transponder ``t``'s code chip ``k`` (0 to 510) is bit ``k mod
32`` of word ``16 t + k / 32``. Bit value 1 means a chip of -1. Words 192 to 255
and bit 31 of word ``16 t + 15`` are not used. The correlator has priority. A
host access waits for a free cycle, which comes within two cycles of a request.

Correlator (``correlator``)
---------------------------

Channel table
~~~~~~~~~~~~~

For every channel the correlator keeps, in flops:

============  =====  ==================================================
field         bits   meaning
============  =====  ==================================================
phase         8      chip-grid phase, 0 to 199
chip          9      index of the chip that completes next, 0 to 510
ready         1      a completed chip waits to be correlated
start         9      buffer address of that chip's first sample
adjust        2      pending code adjustment: 00 none, 01 +1, 11 -1
adjust_tag    2      low two bits of the chip index at which it applies
============  =====  ==================================================

The host writes ``phase`` and ``chip`` through the code-phase window, which also
clears ``ready`` and ``adjust``. A channel is active when its transponder's bit in
``TRACK_EN`` is set.

Completion
~~~~~~~~~~

After each ``frame_done`` (frame ``n``) a sweep visits the channels 0 to 95, one
per cycle (96 of the 117 cycles between frames). An active channel with
``phase == (n + 1) mod 200`` has completed chip ``chip``, whose samples are
``n - 199`` to ``n``:

* If ``ready`` is still set, the previous chip was never served. Set
  ``STATUS.overrun`` and replace it.
* Set ``ready``, ``start = (n - 199) mod 512``, and remember the completed index
  ``chip`` in the table entry's served index (``chip - 1`` afterwards).
* ``chip = (chip + 1) mod 511``.

A pending adjustment is applied in the channel's first sweep visit without a
completion in which ``adjust_tag`` equals the low bits of the last completed
chip index: ``phase = (phase + adjust) mod 200`` and ``adjust`` clears. That
visit comes in the next sweep after the tagged chip completed, which is the next
frame's while frames run, so a +1 makes the next chip complete 201 samples after
it and a -1 199 samples after it. Every chip is 200 consecutive samples, so a +1
skips a sample and a -1 reads one twice.

The history takes a job's sums from the holding bank only after a sweep has
ended since the job started. That sweep has applied any adjustment due at the
job's chip, so the loop engine's next adjustment for the channel cannot replace
a pending one. A job lasts at least about 206 cycles against 117.5 or 130 cycles
a frame, so while frames run this never delays the history. While
``CTRL.adc_reset`` stops the frames, the one job that started after the last
sweep waits in the holding bank until the first sweep after the frames
resume. A candidate that a completion renewed during a sweep (an overrun)
starts only after that sweep's end, like every other job, so the rule holds
for it too.

Scheduling
~~~~~~~~~~

The same sweep finds the ready channel with the oldest ``start``, that is the
largest ``(n - start) mod 512``, with ties to the lowest channel. At the end of
a sweep it becomes the candidate. When the tap array is free and the candidate
is still ready, its job starts and clears ``ready``. So chips are served in the
order of their completion frame, and within a frame by channel number. The
reference model relies on this order.

A candidate whose ``ready`` is clear is dropped in the next cycle. A code-phase
write drops every chip of its channel that the history has not taken: a
waiting one, also when the sweep has already entered the channel or made it
the candidate, the one in the tap array, whose sums then do not enter the
holding bank, and the one in the holding bank. The next sweep picks the
oldest other ready channel, and no channel that is not ready holds the tap
array. ``CHIPS_SERVED`` counts a dropped job that the tap array finished.

A job
~~~~~

A job for channel ``c``, chip ``m`` (the completed index), takes a 4-cycle switch
and 200 read cycles plus one bubble for each buffer write that meets a read.

* Switch: read code words ``16 t + m / 32`` and ``16 t + m2 / 32`` with
  ``m2 = (m - 2) mod 511``, and latch ``c0 = chip m``, ``c1 = chip (m - 1) mod
  511`` and ``c2 = chip m2``.
* Read ``j = 0`` to 199 at address ``(start + j) mod 512`` of buffer ``e``.
* Tap ``k`` (0 to ``TAPS`` - 1) uses the replica delayed by ``25 k`` samples.
  Its code bit at offset ``j`` is, for ``k < 8``, ``c0`` if ``j >= 25 k`` else
  ``c1``, and for ``k >= 8``, ``c1`` if ``j >= 25 (k - 8)`` else ``c2``.
* Each tap accumulates ``I`` and ``Q`` in 20-bit registers: add the sample for
  a code bit of 0, subtract it for 1. 200 samples of at most 2047 fit.

The read pipeline is four cycles from address to accumulated value: address
register, SRAM access into a capture register at each macro's pins, an 8:1
select into a distribution register (one copy for every four taps), and the tap
add or subtract.

At the end of a job the ``TAPS`` sums, ``c`` and ``m`` move to the holding
bank and the accumulators clear. If the holding bank is still full, the tap
array waits. Busy cycles (from a job's start to its sums entering the holding
bank, waits included) and served chips are counted in ``BUSY_CYCLES`` and
``CHIPS_SERVED``.

Code adjustments arrive from the loop engine as ``(c, delta, tag)`` and set the
channel's ``adjust`` and ``adjust_tag``. None arrives while one is pending
(section Completion).

History (``history``)
---------------------

Three 512x64 banks hold one entry for every channel and tap: bank ``c / 32``,
address ``(c mod 32) 16 + k``. An entry is ``{Q[31:0], I[31:0]}``.

For each holding-bank job (``c``, ``m``, sums ``s_k``) in order:

1. Read loop state word 0 of channel ``c`` (``phase``, ``freq``) and word 1
   (``count``). The rotation angle is ``w = phase[31:24]``.
2. For every tap, rotate by ``-w`` and drop 11 fraction bits:

   .. code-block:: text

      yI = (sI cos(w) + sQ sin(w)) >>> 11
      yQ = (sQ cos(w) - sI sin(w)) >>> 11

3. If ``count == 0`` write ``{yQ, yI}`` to the entry, else write
   ``{sat32(Q + yQ), sat32(I + yI)}``. A clamp sets ``STATUS.hist_saturated``.
4. Write word 0 back with ``phase + freq`` (the per-chip carrier step) and word
   1 with ``count + 1``, or 0 when the integration is complete (step 5).
5. When ``count + 1 >= INT_COUNT`` the integration is complete, and the loop
   engine runs for channel ``c`` before the next job is taken. ``INT_COUNT``
   values of 0 and 1 act as 2, because a code adjustment waits two chips and
   the next integration's adjustment must not replace it. The sweep rule of
   section Completion keeps this true while frames stop.
6. If ``e == 0`` the Kalman unit then updates transponder ``t``.

A full-scale chip adds at most 409,400 x 2047 x 2 / 2048 < 2^20 to a
component, so 2,047 chips always fit in 32 bits. ``INT_COUNT`` is 2 to 2,047.

Loop engine (``loop_engine``)
-----------------------------

One multiplier ``mul(a, b)``: a 32-bit signed by a 16-bit signed operand, giving
the low 32 bits of the product, in a two-stage pipeline. The engine reads the
channel's loop state after the history's write-back, so ``phase`` already
includes this chip's step. The per-chip carrier step belongs to the history
unit alone. Over an integration of ``N`` chips the phase advances by
``N freq`` there, and the loop engine adds only its correction, never the
interval's advance. The code phase is kept the same way. The correlator's
channel table advances one chip at every completion, and the loop engine's
``delta`` is the only correction. For channel ``c`` (chip ``m``) the taps are
``E = P - 2``, ``P = TAPS / 2`` and ``L = P + 2``:

.. code-block:: text

   ep  = Q_P                 if I_P >= 0
         min(I_P, Q_P)       if I_P < 0 and Q_P < 0
         max(~I_P, Q_P)      if I_P < 0 and Q_P >= 0
   e16 = sat16(ep >>> PLL_SHIFT)
   phase = phase + mul(e16, KP)
   freq  = freq  + mul(e16, KI)

   mag(X) = max(|I_X|, |Q_X|) + (min(|I_X|, |Q_X|) >>> 1)     33 bits
   ec     = mag(E) - mag(L)
   delta  = -1 if ec > DLL_THRESH, +1 if ec < -DLL_THRESH, else 0
   code_offset = code_offset + delta

The carrier carries no data, so the error must have one stable point, at the
signal's phase. Within a quarter turn it is ``Q_P``. Beyond it, it is the
larger of ``|I_P|`` and ``|Q_P|`` with the sign of ``Q_P``, at least 0.7 of
the amplitude, so a loop is pulled back from any start, half a turn
included, and a carrier offset cannot hold it near a quarter turn, as an
error of ``|I_P|`` alone would (it falls to 0 there). ``~I_P`` (bitwise,
``-I_P - 1``) stands for ``-I_P`` because it never overflows. Taking ``Q_P``
with the sign of ``I_P``, as releases 1.1 to 1.3 do, makes a second stable
point half a turn from the signal.

A nonzero ``delta`` goes to the correlator with tag ``((m + 2) mod 511)[1:0]``,
so it moves the completion of chip ``m + 3``. Every job completes well within
two chips of its chip's completion, and no later adjustment replaces this one
(section Completion), so every ``delta`` counted in ``code_offset`` moves the
replica by exactly one sample, unless a code-phase write clears it.

Array phase, for ``e != 0``, with ``A`` the transponder's array phase (filter
word 1, high half) and ``phase0`` the carrier phase of element 0 of ``t`` (its
loop state word 0, low half), both read in the same sequence, and ``phase`` the
value after this update:

.. code-block:: text

   d = phase - phase0 - mul(A, e)
   A = A + mul(sat16(d >>> 16), KA)

Word 2 of the channel's loop state is written with ``{sat32(ec), ep}``.

Kalman unit (``kalman``)
------------------------

After element 0's job of transponder ``t`` (and its loop update, if any), with
filter state ``r`` (range), ``v`` (rate) and ``b`` (bearing), all Q16.16, the
measurement ``z = code_offset << 16`` of channel ``8 t`` and the array phase
``A``:

.. code-block:: text

   rp = r + v
   dr = (z - rp) >>> 16
   r  = rp + mul(dr, KR)
   v  = v  + mul(dr, KV)
   b  = b  + mul((A - b) >>> 16, KB)

Results
~~~~~~~

At every chip tick with ``STATUS.results_ready`` clear, a copy window opens,
or starts again if it is still open, with no transponder copied. Within it,
each active transponder's next update is also written to its results entries.
When every active transponder has been copied, ``results_ready`` is set and the
window closes. With no active transponder the window closes at once and sets
``results_ready``. A set is therefore consistent, since no entry changes while
``results_ready`` is set.

State store (``state_store``)
-----------------------------

One 512x64 SRAM, one access per cycle, shared by history, loop engine, Kalman
unit and host. Each engine's read-to-write-back sequence for one channel or
transponder holds the store. The host is granted only between sequences, at
lowest priority. The longest sequence is under 60 cycles.

=================  ===========================  =====================================
entry              use                          content
=================  ===========================  =====================================
4 c + 0            loop state word 0            ``{freq, phase}``
4 c + 1            loop state word 1            ``{code_offset, 16'b0, count}``
4 c + 2            loop state word 2            ``{ec, ep}`` of the last update
4 c + 3            loop state word 3            reserved, reads as written
384 + 8 t + 0      filter state word 0          ``{v, r}``
384 + 8 t + 1      filter state word 1          ``{A, b}``
384 + 8 t + 2..7   filter state                 reserved, reads as written
480 + 2 t + 0      results                      ``{v, r}``
480 + 2 t + 1      results                      ``{32'b0, b}``
=================  ===========================  =====================================

The high half of each entry is the high word. After core reset the store is
not cleared. The host initializes state before setting ``TRACK_EN``.

Host access and meeting requests
--------------------------------

Host writes to the state store and history take effect whole, either before
or after an engine's sequence on that entry, never inside it. An engine's update
is therefore computed from a value that includes every host write that came
before it. A host write after an engine's read and before its write-back cannot
occur. Host access to a history bank is granted only while ``history`` and
``loop_engine`` are idle.

A host write never waits for the update of its own channel or transponder.
It is applied as soon as the store or bank is free, at most 60 core cycles
after its request (SPI turnaround in the budgets). An SPI frame is 48 clocks
(4.8 us at 10 MHz, 564 core cycles), so every write is done before the next
frame can bring another. A request that arrives while one is still pending
waits for it and is never merged or dropped. There is one request at a time
and no queue. A host write to a history entry lands wholly before a chip's
accumulation of that entry (the entry becomes the written value plus the
chip's sum) or wholly after it (the written value).

Control and interfaces
----------------------

The SPI frame, registers, windows and resets are specified in the Interface
document, sections SPI frame, Registers, Memory windows and Resets. The core
domain runs the registers, the memory windows, the interrupt and the
transmit-key timer. ``sync_in`` is synchronized by two flops.

Clocks, resets and test
-----------------------

``clock_reset`` holds the clock muxes, the shift group B inversion, the reset
synchronizers, the soft-reset counter and the pipelined scan enable of group B.

=============  ==========================  =====================================
clock net      functional source           test mode source
=============  ==========================  =====================================
clk_a          ``clk_core``                ``clk_core``
clk_b          ``clk_core`` (mux)          inverted ``clk_core`` (mux)
clk_adc        ``adc_clk`` (mux)           ``clk_b`` (mux, group B)
clk_spi        ``spi_sclk`` (mux)          ``clk_b`` (mux, group B)
=============  ==========================  =====================================

Group A (clk_a) holds ``correlator``, ``sample_buffer`` and ``code_store``.
Group B (clk_b, clk_adc, clk_spi) holds ``adc_rx``, ``adc_cdc``, ``mixer``,
``history``, ``loop_engine``, ``kalman``, ``state_store``, ``control`` and
``spi_slave``. The first synthesis put 5,297 registers in group A and 2,816
in group B with the ADC units and the mixer in group A. The correlator alone
holds 4,373, more than half, so moving the ADC units and the mixer to group B
is the most even split by whole units. Every crossing between clk_a and clk_b
is synchronous, a full period in functional mode and half a period in test
mode.

Registers that the workload writes in a small share of the cycles take a
clock gate (``clock_gate``, ``sg13g2_slgcp_1``), with the enable that
writes them:

===============  ========================================  ==================
unit             registers behind the gate                 enable
===============  ========================================  ==================
``control``      host registers, request and read data     their writes
``correlator``   channel table rows, transferred tap sums  row load, transfer
``history``      capture registers of the three banks      bank read
``loop_engine``  tap errors and state store sequence       ``busy``
``kalman``       filter registers and write data           sequence step
``adc_cdc``      ADC hold register, core frame copy        load, new frame
===============  ========================================  ==================

On the routed netlist of run r11, 4,740 of 7,773 registers (61.0%) are
behind a gate. The sign-off power report of run r10 gave the ungated
registers of ``loop_engine``, ``kalman`` and ``adc_cdc`` 6.3 mW of 31.7 mW,
although the workload writes them in under 2% of the cycles. Gated, they
take 1.3 mW in run r11. The mixer's frame-rate registers (116 bits, 0.5 mW
in r11) stay on the free clock, because a gate would save under 2% of the
power. Its pipeline registers, the sample buffer's and state store's read
capture registers and the code store's load in every cycle by design. These
power figures come from typical-corner activity and are estimates.

=============  =====================================================
reset          source
=============  =====================================================
rst_a_n        ``rst_n`` through a two-flop synchronizer on clk_a, and
               the soft reset
rst_b_n        the same, synchronized on clk_b
rst_por_a_n    ``rst_n`` alone, synchronized on clk_a (soft-reset
               counter)
rst_por_b_n    ``rst_n`` alone, synchronized on clk_b (receiving sides
               of the ADC and SPI crossings, ``sync_in``)
rst_adc_n      ``rst_n`` or ``CTRL.adc_reset``, synchronized on clk_adc
rst_adc_por_n  ``rst_n`` alone, synchronized on clk_adc
rst_spi_n      ``rst_n`` alone, synchronized on clk_spi
=============  =====================================================

In test mode every synchronizer is bypassed and ``rst_n`` drives the resets
directly, and ``test_mode`` blocks the ``spi_cs_n`` clear of the SPI frame
logic.

A flop on clk_a, outside the chains, samples ``scan_en`` and drives group B's
scan enables and clock-gate test enables (``scan_en_b``). Group A takes
``scan_en`` directly. Clock gates are ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper with ``test_enable`` on their group's scan enable.

Scan
----

Scan flops are swapped in after the floorplan and stitched by placement into
eight chains balanced within one flop. Every chain runs through its group A
flops first and its group B flops after them, so it crosses from A to B once
and never back.

In shift, group A flops take their predecessor's value at the rising pad edge
and group B flops 12.5 ns later. A group B flop that follows a group A flop
directly would take the value that the A flop has just received, and the A
flop's captured bit would never leave the chip. A latch on the capturing
clock has the same fault, and one on group A's clock opens at group B's edge
and races it. The entry into group B is therefore an extra scan register on
group A's clock, outside the function (its data input follows its scan
input). It takes the last group A bit at the rising edge, and group B takes it
from there half a period later, with half a period of setup and hold. Its
own captured bit is lost, which costs nothing.

A chain without group B flops ends on a group A flop, which changes at the
rising pad edge. A chain that ends in group B ends in a latch on group B's
clock (``sg13g2_dllrq_1``, reset tied off), transparent while that clock is
low, so ``scan_out`` changes after the rising pad edge and holds for the
period. Where a chain passes between the ADC
or SPI tree and the core tree inside one group, the latch is on the launching
clock. No chain ends on a synchronizer's first stage, and the group B scan
enable flop is not in a chain.

Shift patterns are pseudo-random LFSR fill, the worst case for shift current
(Guo Bin, "Research on test generation methods for built-in self-test",
Electronic Test, 2010, section 1.3).

Floorplan
---------

The die is square, with the 66 pads in one ring and the 13 SRAMs in two bands
along the south and north edges of the core. The data flow runs from the ADC
pads on the west side to the host pads on the east side, and the scan pads lie
on the south and north sides, where the chains run.

Core and die
~~~~~~~~~~~~

The core is sized for the macros plus the planned cell area at 53%
utilization:

* Macros take 1,287,657 um2: eight 512x32 buffers of 416.64 x 191.34 um, the
  256x32 code store of 416.64 x 118.78 um and four 512x64 memories of
  784.48 x 191.34 um. The floorplan script sums them from the netlist.
* Placed cells are planned at 0.885 mm2 after scan, clock tree and repair,
  the routed cell area of the first routed layout (run r02). Synthesis gives
  673,772 um2 of standard cells before scan at ``TAPS`` 8 (run r01). The
  first sizing, from 0.70 mm2 of cells, gave 57.8% after routing (run r02).
* The core side is sqrt((1.288 + 0.885) mm2 / 0.53) = 2,024.7 um, rounded up
  to 2,030 um. The core corner is snapped to the site grid (0.48 um) and the
  row grid (3.78 um), which leaves 2,029.92 x 2,029.86 um of rows.

From the core edge outwards every side holds:

=========================================================  ==========
item                                                       depth (um)
=========================================================  ==========
space for the core supply ring                             45
pad cells (80 x 180 um)                                    180
bond pads (70 x 70 um), outside the outer pad edge         70
space for the seal ring, at the die edge                   70
total                                                      365
=========================================================  ==========

The die side is therefore 2,030 + 2 x 365 = 2,760 um (7.62 mm2). The kit's pad
cells contain no bond pad, so each pad gets one on its outer edge. The supply
ring (two 15 um rings, 5 um off the core) takes 38 um of its 45 um with its
sides 3 um apart, as the grid builder draws it, and 40 um on the north and
south sides after the ring space ECO (section Ring space ECO), which moves
the outer ring's TopMetal2 sides 2 um out.

At RTL freeze (run r06) the routed layout holds 0.890 mm2 of standard cells
(fill and decap cells left out), or 52.8% of the core with the SRAMs. The
same rule gives sqrt(2.178 mm2 / 0.53) = 2,027 um, so the 2,030 um core
stands.

Pad ring
~~~~~~~~

Every side has one pad row from 320 um to 2,440 um along the die. Pads are
spread evenly along it and never abut, because the kit's supply pads break
its spacing rules where they touch a neighbour. I/O fillers close the gaps and
``sg13g2_Corner`` cells fill the corners. Each clock pad sits at the middle of
its side (1,380 um) between a VDD and a VSS pad, and the pads on either side
of it are spread over their own half.

======  ===========  ========================  =====  =================
side    signal pads  VDD, VSS, IOVDD, IOVSS    pads   mean pitch (um)
======  ===========  ========================  =====  =================
west    14           1, 1, 2, 2                20     106.0
east    8            2, 2, 1, 1                14     151.4
south   12           2, 2, 1, 1                18     117.8
north   8            1, 1, 2, 2                14     151.4
======  ===========  ========================  =====  =================

The pad order of each side is listed in the Integration notes, section Pads.
The seal ring is added in the GDS along the die edge, inside the outer 70 um.

Macros
~~~~~~

The SRAMs have their signal pins on one long edge on Metal2, the lower edge in
R0. Only R0 and MX are used, and every macro is turned so that its pin edge
faces its logic. The macro script checks the pin edge of every macro after
placing it and stops if one faces the wrong way. Macros sit on the site and
row grid and are locked.

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 12 18

   * - macro
     - count
     - place
     - orientation
     - pins face
   * - 512x32 sample buffers
     - 4
     - south band, lower row on the core edge
     - MX
     - north, the channel
   * - 512x32 sample buffers
     - 4
     - south band, upper row
     - R0
     - south, the channel
   * - 512x64 history banks 0 and 1
     - 2
     - north band, outer row on the core edge
     - R0
     - south, the channel
   * - 512x64 history bank 2 and state store
     - 2
     - north band, inner row, bank 2 west and state store east
     - MX
     - north, the channel
   * - 256x32 code store
     - 1
     - centred, 240 um above the upper buffer row
     - R0
     - south, the correlator

* South band. The rows of sample buffers are 73.26 um apart (70 um rounded up
  to the row grid). The channel between them holds the capture registers and
  the write path. Each row parts by 60 um at the core centre, so the band is
  1,726.6 um wide and 455.9 um tall, with 106.6 um free at each end. The gap
  lets the clock, reset, test and scan inputs in from the south pads.
* North band. The history banks and the state store form the same two rows
  with a 73.26 um channel and a 60 um gap at the centre, which passes the scan
  outputs to the north pads. The band is 1,629 um wide. The state store takes
  the east place of the inner row, nearest the loop engine and the Kalman
  unit.
* Code store. It is centred over the buffers' gap, with its pins facing down
  to the correlator below it.

Rows stop 10 um short of each macro's sides and 5 um short of its long edges,
which leaves the pins room for access. Soft blockages keep cells out of both
60 um gaps, although repair buffers may still land there.

During placement each channel is a region that holds the SRAMs' capture
registers and their own tie cells (one for each tied test, mask or data pin,
1,780 in all in run r09). A region keeps out every cell that is not a
member, so a tie cell left out of it lands beyond the far edge of its SRAM.
The regions are removed before the clock tree, so that clock and repair
buffers can stand beside the registers.

Middle band
~~~~~~~~~~~

The logic lies in the middle band between the macro bands. It is 1,025.8 um
tall, from 455.9 um to 1,481.8 um above the core's south edge. We plan the
units in data-flow order:

* ADC receive, crossing and mixer at the west end, near the ADC pads.
* The correlator at the centre, above the buffers' gap, with the code store
  above it.
* History, loop engine and Kalman unit towards the east, below the north band.
* Control and the SPI slave at the east end, near their pads.

The placer gets no regions for this order, only for the channels. It follows
the pads and macros that the units connect to, so the order is not enforced,
and no recorded run has measured where the units land. The floorplan check
holds each macro's pin edge to the side where most of its connected cells
lie. On the placed database of run r09 every SRAM passes with 86% or more.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry the grid:

* a core ring on both top metals, VSS inside and VDD outside: TopMetal1 on
  the east and west sides, 3 um apart, and TopMetal2 on the north and south
  sides, 5 um apart after the ring space ECO
* straps on TopMetal1 (2.2 um) and TopMetal2 (5.0 um), both at a 75.6 um pitch
* Metal1 rails under the cell rows, joined to the TopMetal1 straps by via stacks
* Metal5 straps (3 um, 40 um pitch from 10 um) over every SRAM, joining its
  Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to TopMetal1

The periphery ``VDD!`` pins reach only 38.8 um in from the pin edge, so the
strap pitch and offset put a VDD strap inside that band in both orientations.
The kit's core supply pads offer no pin on their core edge to the grid
builder, so each of the six VDD and six VSS pads gets its own strap to the
ring.

Budgets
-------

Measured figures name their run. SRAM timing rests on the kit's
Liberty alone, and power on typical-corner activity with SRAM views that give
almost no internal power, so figures that depend on either are estimates.

Correlator cycles
~~~~~~~~~~~~~~~~~

A chip period is 200 us, or 23,500 cycles at 117.5 MHz. One job serves one
channel's chip:

==============================================================  ===========
part                                                            core cycles
==============================================================  ===========
switch (two code words, three chip bits)                        4
buffer reads                                                    200
write bubbles (one write per buffer every 117.5 cycles)         about 1.7
read pipeline drain before the sums enter the holding bank      4
total                                                           about 209.7
==============================================================  ===========

For 96 channels the switch, reads and bubbles take 96 x 205.7 = 19,750
cycles (84%), and the drain brings this to about 20,130 cycles, which is what
``BUSY_CYCLES`` counts. The bench run ``test=workload`` counted 224,908 busy
cycles for 1,072 chips (209.8 cycles a chip) and reports ``sweep_cycles``
20,141, 85.7% of the chip period. That leaves 3,359 cycles (14%) against the
limit of 23,500. The sign-off runs r07 and r09 record it as
``bench_sweep_cycles``, and run r10's record check found r09's value again.

The completion sweep after each frame takes 96 of the 117.5 cycles between
frames.

Sample buffer depth
~~~~~~~~~~~~~~~~~~~

A buffer holds 512 samples and a chip takes 200, so a completed chip can wait
312 frames (1.56 chip periods) before the writer overwrites its first sample.
The worst queue forms when all 96 channels complete in the same frame. Jobs
are served in completion order, so the last channel is served within about
96 x 210 = 20,160 cycles, or 172 frames. This leaves 140 frames of the 312.
Every job also ends before its channel's next chip completes 200 frames later,
so ``ready`` is clear again in time. This also covers the code adjustment,
which needs every job to end within two chips of its chip's completion.

History entry
~~~~~~~~~~~~~

* A chip sum is at most 200 x 2,047 = 409,400 per component, within the
  20-bit tap accumulator.
* The rotation by 12-bit sine and cosine, with 11 fraction bits dropped, adds
  at most 409,400 x 2,047 x 2 / 2,048 = 818,400 per component, below 2^20.
* ``INT_COUNT`` is 11 bits, so at most 2,047 chips are added. They sum to at
  most 1.675 x 10^9 against 2^31 - 1 = 2.147 x 10^9, so the entry keeps 22%
  of headroom and the saturation never acts on a valid input.

The bench run ``test=fullscale`` drives one full-scale transponder over 2,047
chips.

SPI turnaround
~~~~~~~~~~~~~~

A read is requested at the 16th rising edge of ``spi_sclk``, and its data is
loaded into the MISO shift register at the 24th. At 10 MHz the eight periods
between them are 800 ns, or 94 core cycles.

==========================================================  ===========
step                                                        core cycles
==========================================================  ===========
request crossing (two-flop synchronizer and edge register)  3
wait for the state store or a history bank                  at most 60
read and load of the read data register                     3
total                                                       66
spare                                                       28
==========================================================  ===========

The wait for the code store or the registers is at most 2 cycles. The read
data register then holds until the next request, and the 24th edge samples it.
A slower SPI clock only adds margin.

SPI output
~~~~~~~~~~

``spi_miso`` leaves the shift register through a latch that is open while
``spi_sclk`` is low, so each bit changes after a falling edge, and the host
samples it at the next rising edge. The host's hold after that rising edge
is the high time of ``spi_sclk`` plus the delay from the clock pad to the
data pad, at least 2.33 ns at the fast corner with 5 pF (run r11), so
52.3 ns at 10 MHz with equal halves. The SDC checks 10 ns of it
(``-min -10``). The 40 ns output delay of the port budget counts back from
the sampling edge, so at 10 MHz the bit must reach the pad within 10 ns of
the falling edge. Sign-off checks both.

SRAM read
~~~~~~~~~

The kit's slow-corner Liberty gives the 512x32 macro an access time of 6.38 to
6.69 ns, depending on the clock slew and the output load. Of the 8.51 ns
period this leaves 1.6 to 1.9 ns for the 0.25 ns uncertainty, the setup of the
capture register at the pins and any lateness of the macro clock. The figure
rests on the Liberty alone and is an estimate.

ADC port
~~~~~~~~

The ADC budgets count from the ``adc_clk`` pad in a 20 ns period.

* Inputs. Data is valid 13.0 ns after the edge, which leaves 7 ns for the data
  pad, the wire and the flop's setup, less 0.25 ns of uncertainty. The clock
  pad and tree delay the capturing edge and so add to this margin.
* Outputs. ``adc_cnv`` and ``adc_gain`` must be at their pads within 7 ns of
  the edge. The output pad (``sg13g2_IOPadOut16mA``) takes about 3.4 ns at
  5 pF at the slow corner, from its Liberty. With 0.25 ns of uncertainty about
  3.3 ns remain for the clock pad, the tree and the flop, so the ADC tree must
  stay near 2 ns, well inside its 3.5 ns insertion limit. The output registers
  are placed beside their pads.
* Input hold. Data may change 2.0 ns after the edge. The input pads of clock
  and data cancel, so the 2.0 ns must cover the ADC tree plus the flop's hold
  time and the 0.05 ns uncertainty. Delay cells on the data inputs fix any
  remainder, since input setup has about 8 ns to spare.

Key and interrupt outputs
~~~~~~~~~~~~~~~~~~~~~~~~~

``irq`` and ``tx_key`` must be valid within 10 ns of the ``clk_core`` pad edge
that launched them. In an 8.51 ns period this is an output delay of
8.51 - 10.0 = -1.49 ns. The output pad takes about 3.4 ns at 5 pF, which
leaves about 6.3 ns for the clock pad, the group B clock mux, the tree and the
flop after the 0.25 ns uncertainty.

Scan ports and groups
~~~~~~~~~~~~~~~~~~~~~

The scan clock has a 25 ns period on the ``clk_core`` pad.

* ``scan_in`` and ``scan_en`` are valid 12 ns after the rising pad edge. Every
  chain starts in group A, so they have 13 ns to the first group A flop and to
  group A's clock gates.
* Their 2 ns hold must cover the group A tree, since the pads cancel as on the
  ADC inputs. The core tree is longer than 2 ns at the slow corner (about
  2.9 ns of insertion in run r02), so hold repair adds delay on these
  inputs, which their 13 ns of setup allows.
* Group B's edge comes 12.5 ns after the rising pad edge, 0.5 ns after
  ``scan_en`` may still change. Group B therefore takes its scan enable from a
  flop on group A's clock, which gives that path 12.5 ns.
* ``scan_out`` must be valid 12 ns after the rising pad edge. The end latch of
  each chain opens at that edge, and the output pad takes about 3.4 ns, so
  about 9.3 ns remain for the clock pad, the tree and the latch. Its 2 ns hold
  comes from the same delays.

Between the groups every path has half a period, 12.5 ns, for setup and as
much for hold, in shift and in capture. The entry register hands each chain to
group B on these terms. In capture, functional paths between the groups get
12.5 ns instead of 8.51 ns.

IR drop
~~~~~~~

The limit is 2% per rail at 1.25 times the power of whichever workload draws
more, the functional bench or the shift simulation. Static drop is linear in
current, so the limit is 2 / 1.25 = 1.6% at the workload's own power. This is
the figure that the sign-off configuration holds. At the typical 1.2 V supply
it is 19.2 mV at the workload's power, or 24 mV at 1.25 times. Our own script
checks the shift workload (LFSR fill through all eight chains at 40 MHz) and
the functional bench's workload at 1.25 times their power against 2%. Power
comes from the typical corner and the SRAMs' Liberty, so every IR figure is
an estimate. In run r11 the shift workload draws 56.4 mW and drops at most
4.17 mV at 1.25 times, the functional one 19.3 mW and 6.57 mV.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

* Skew must stay within 0.7 ns in every clock and in each shift group. The
  tree builder is held to 0.4 ns, because it otherwise spends skew on timing,
  which leaves 0.3 ns for routing and repair.
* The ADC tree must stay within 3.5 ns of insertion delay, and near 2 ns for
  the ADC outputs (see ADC port above).
* Hold is repaired with 0.1 ns of margin, which the SRAM inputs need at the
  fast corner. Hold buffers must stay under 10% of the standard cell area,
  about 88,000 um2 at the routed cell area.
* The repairs after the tree and on global routes go by estimated wires,
  which missed r09's worst setup path by 0.69 ns (run r11). The
  ECO stage therefore times the routed layout with the sign-off run's
  extraction and corner scaling, and repairs slew and capacitance, setup
  below 0.3 ns and hold below 0.1 ns. The 0.3 ns of setup leave room for
  antenna diodes and a later metal change.

Run r11, with the parasitics that the sign-off run extracted, gives:

======================  ==========  ==========  =====
item                    slow (ns)   fast (ns)   limit
======================  ==========  ==========  =====
clk_core skew           0.419       0.188       0.7
adc_clk skew            0.172       0.069       0.7
spi_clk skew            0.084       0.032       0.7
scan_clk group A skew   0.342       0.115       0.7
scan_clk group B skew   0.407       0.173       0.7
adc_clk insertion       1.877       0.691       3.5
======================  ==========  ==========  =====

The first routed layout missed the ``spi_clk`` limit at the slow corner
(0.759 ns, with estimated parasitics) until the trees were balanced by the
clock check's own measure (run r04). In r11 the hold repairs, the ECO
stage's included, added 742 buffers of 8,022 um2, 0.90% of the cell area.

Release 1.1
-----------

Release 1.1 adds two host registers to the frozen release 1.0 (commit
80cd533) as a functional ECO on its routed database: ``REVISION`` at word
address 0x0018, read only, 0x00010001, and ``SYNC_CTRL`` at 0x0019, whose
bit 0 selects the falling edge of the synchronized ``sync_in`` (reset 0).
doc/interface.rst gives their behaviour. The released RTL, bench, flow and
database stay as they are, and ``make`` still builds release 1.0 exactly.

RTL change
~~~~~~~~~~

Only ``control`` changes, by a patch in eco/ that make applies to a copy of
the sources. Both registers are decoded on the whole 15-bit word address.

* One new register, ``sync_falling``, on the core clock without a gate,
  reset by the core reset, so a soft reset clears it. It is written at
  ``execute`` of a write to 0x0019.
* The sync edge becomes ``(level != previous) & (level != sync_falling)``,
  which is the rising edge at 0 and the falling edge at 1. A change of
  ``sync_falling`` with ``sync_in`` steady makes no edge.
* Both addresses lie outside the 24-entry register block, where the read
  mux gives zero, so their read words are ORed into the read data register's
  input. Only bits 0 and 16 of that register change.

Netlist change
~~~~~~~~~~~~~~

The patched RTL is synthesized with release 1.0's script, and the fan-in
cones of the registers that the patch changes are taken from that netlist:
``sync_falling``, bits 0 and 16 of the read data register, ``status[3]``
(``STATUS.sync_seen``) and the 24 bits of ``key_count``. The cones end at
registers, SRAMs, clock gates and pads, whose names are the same in both
netlists. They hold 345 cells in the patched synthesis against 321 in
release 1.0's, so the change itself is about 24 cells.

The cones are spliced into release 1.0's final netlist in place of its own,
with the new register after ``sync_previous`` in chain 5, and the layout
tool's netlist update takes the routed database onto that netlist. Its
solver pairs the new cones with the released logic net by net, keeps every
released cell that still serves, adds only what is new, and removes the
gates that no longer drive anything. In run r17 it proved 148 nets equal and
gave up on none:

=========================================  =====  ==========================================
change                                     cells  kind
=========================================  =====  ==========================================
new logic from the cones                   15     NAND, NOR, AOI, OAI, OR and AND-OR gates
inverters                                  6      polarity of paired nets
tie cell                                   1      a constant input of the cones
``sync_falling``                           1      scan flop with reset (``sdfrbpq_1``)
released gates that drive nothing          -8     4 gates of the old read-data and counter
                                                  cones, 4 repair inverters on them
=========================================  =====  ==========================================

The netlist update hangs the new register on whichever buffered copy of its
clock, scan enable and reset it finds first. The script moves them to
``sync_previous``'s clock leaf and scan enable, its neighbour in function
and in the chain, and to the reset net of ``irq``. ``sync_previous`` and the
synchronizer are reset by ``rst_n`` alone, so that a soft reset with
``sync_in`` high makes no edge, while ``sync_falling`` must follow the core
reset like every other register. A soft reset thus clears ``sync_falling``
with the level and ``sync_previous`` left equal, which makes no edge either.
The script stops if any net that a new cell reads, clock, scan enable and
reset included, drives more than eight inputs, the kit's limit (run r14, an
earlier hand-written form of the change, failed the sign-off's fanout item
on address bit 0).

Release 1.0's own items
~~~~~~~~~~~~~~~~~~~~~~~

Two items of release 1.0's layout are mended in the same ECO, each at its
cause, before the new logic goes in. The script times release 1.0's final
layout on its extraction, as the 7_eco stage did.

* ``A_DIN[42]`` of the state store SRAM. Release 1.0's hold buffer on it
  (``hold15938``, ``sg13g2_buf_1``) drives about 350 um of wire, and the
  layout tool's estimate of what switching neighbours add put its slew at
  0.556 ns against the 0.357 ns that repairs aim at. Slew repair would have
  sized it up but found one site too few. The ECO takes the decap and fill
  cells around it out first, so slew repair sizes it to ``sg13g2_buf_2`` in
  place.
* The 0.1 ns hold margin. The 7_eco stage repaired hold to +0.101 ns on
  estimated wires for the nets that it changed, and the routed wires then
  took up to 4 ps back (+0.097 ns at ``A_DIN[5]``, +0.099 at a correlator
  scan input). The ECO repairs only the ends under the margin, on the
  extracted wires, and aims them 20 ps past it, more than the estimate's
  error. Three hold buffers and one buffer sized down did it.

Scan
~~~~

``control`` is in shift group B. The new register joins chain 5 directly
after ``sync_previous``, which is also in group B on the core clock tree, so
the link needs no lockup latch. Chain 5 grows from 971 to 972 registers, and the
7,773 chain registers stay within one register of each other (five chains
of 972, three of 971). The ECO script writes the changed chain definition, from which the
shift simulation's patterns are made.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Every gap of the released rows holds a decap or fill cell. New cells start
where the netlist update puts them, near their loads. The decap and fill
cells within 15 um of a new or resized cell are taken out, every other cell
is locked, and the detailed placer puts only those cells on legal sites.
Decaps go back where their place is still free, and fill cells close the
rest. Slew repair then runs on the new nets, with the same placement for
what it adds. Nets with a new, removed or changed pin lose their wires and
are routed again by the incremental global router and the detailed router,
which may also move the wires of neighbouring nets.

The ECO holds the released layout to these bounds, which the sign-off
configuration ``usbl_chip-eco1`` states as goals on its ``frozen`` figures:

* no released cell moved (the frozen check leaves decap and fill cells out
  of its counts),
* at most 35 cells added: the change's 24, three hold cells and up to eight
  slew buffers for the new nets,
* at most 24 released cells removed, no more than the new logic brings, and
  the frozen table names each one that the netlist update removes,
* at most 2 cells resized, the two buffers of the hold and slew items,
* at most 105 nets rerouted, three for each added cell,
* die, core, pins and pad ring unchanged, and the clock tree unchanged apart
  from the new sink.

Timing
~~~~~~

The new paths lie inside group B's clock: the address and request data to
``sync_falling`` and to the read data register, ``sync_falling`` to
``status[3]`` and ``key_count``, and the scan link from ``sync_previous``.
Setup is not repaired on the routed layout, which has 0.4 ns over the
0.3 ns margin, and the script stops if the margin is missed. The worst new
path, to read data bit 16, has +1.761 ns at the slow corner in run r17.

Verification
~~~~~~~~~~~~

* The bench, patched like the RTL, tests both registers and the falling
  edge (``test=release``), and every released run passes unchanged apart
  from the read of 0x0018, which is no longer an unlisted address.
* The changed layout's netlist is proved equal to the patched RTL with scan
  held off, by our own equivalence run and by the sign-off's equiv and rtl
  checks.
* The shift simulation runs through all eight chains of the changed
  netlist, and the own checks of release 1.0 run again on the changed layout.
* The sign-off configuration ``usbl_chip-eco1`` has release 1.0's limits, a
  ``frozen`` table that starts at release 1.0's final DEF, and the goals
  above.

Speed grade at 130 MHz
----------------------

Release 1.2 is a second part, ``usbl_chip_130``, with release 1.1's
function at a core clock of 7.69 ns (130.04 MHz) and pin-compatible with
the 117.5 MHz part. Its RTL and bench are release 1.1's, made by the patches in eco/, and
neither changes, so the grade cannot gain speed by a change of function or
test. The 117.5 MHz part is not touched, and ``make`` still builds both of
its releases exactly.

Changes
~~~~~~~

* The grade is a new layout, not an ECO. Synthesis runs at 7.69 ns, and
  floorplan, scan, power grid, placement, clock tree, routing, the 7_eco
  stage, fill and GDS follow in folders of their own. Pad ring, bond pads,
  outline and macro placement are release 1.1's. The sign-off configuration
  ``usbl_chip_130`` holds ports, pins, pin order and outline to release
  1.1's final DEF in its ``frozen`` table.
* ``clk_core`` has a period of 7.69 ns in ``func``, with release 1.0's
  uncertainty and OCV. The constraints are the 117.5 MHz part's, read with
  ``CORE_PERIOD_NS`` and ``CORE_BOUND_NS`` at 7.69 in the environment,
  which the grade's flow and sign-off modes set.
* Every SRAM takes its clock from a branch of its own, which reaches
  ``A_CLK`` 0.3 to 0.5 ns before the mean clock latency of the macro's
  capture registers at the slow corner (SRAM read below). The SRAM clock
  report checks each macro's clock latency against its capture and launch
  registers. The clock check counts the SRAMs' clock pins with the
  registers', so the 0.7 ns skew limit also holds each SRAM within 0.7 ns
  of the latest register. With the registers spread over about 0.45 ns,
  that leaves each SRAM about 0.3 to 0.4 ns of offset, and the flow aims at
  0.37 ns (Early SRAM clock below).
* The one-cycle multiply-adds of the loop engine and the Kalman unit are
  closed by placement (each multiplier near its operand registers), sizing
  and buffering. The repair margins stay at 0.3 ns of setup before the
  7_eco stage and 0.1 ns of hold.
* A path that three different attempts in the flow cannot close is changed
  in the RTL, as a patch on release 1.1's sources with the reason from its
  report. The locked bench must still pass unchanged, so no cycle count
  that the bench or this specification fixes may move.
* The bench runs at the period given in the grade's design description,
  7.69 ns. Every run and the workload therefore see 130 core cycles a frame
  and 13 an SPI bit, and the power and IR checks use 130 MHz activity.

Everything else holds as for release 1.0: the ADC clock at 50 MHz, the SPI
clock at 10 MHz, shift and capture at 40 MHz, every port budget, skew,
insertion, hold-buffer, utilization and IR target, the pad ring and the
outline. Shift, capture, the lockup latches and the group crossings do not
depend on the core period.

Counts in core cycles keep their meaning in cycles, so their time follows
the clock at the ``clk_core`` pad (Interface document, section Transmit
keys). The part runs at any core clock from 117.5 MHz to 130 MHz. The
cycle budgets of the specification hold at both clocks and between
them:

=============================  =========  =======  ====================================
budget                         117.5 MHz  130 MHz  need (core cycles)
=============================  =========  =======  ====================================
ADC frame, 1 us                117.5      130      under the frame watchdog's 160
completion sweep, one frame    117.5      130      96
SPI turnaround, 800 ns         94         104      66
chip period, 200 us            23,500     26,000   the sweep, 20,141 at 117.5 MHz (run r18)
=============================  =========  =======  ====================================

The throughput goal stays at 23,500 cycles a chip period. At the bench's
7.69 ns the chip period is 26,008 cycles.

SRAM read at 7.69 ns
~~~~~~~~~~~~~~~~~~~~

A read launches at the SRAM's ``A_CLK`` and ends at a capture register
beside the macro's pins, which scan insertion turns into an
``sg13g2_sdfrbpq_1``. With ``A_CLK`` level with the capture clock, the two
larger macros leave nothing for the wire at 7.69 ns:

===============================================  ============  ============  ============
term (ns)                                        512x64        512x32        256x32
===============================================  ============  ============  ============
period                                           7.69          7.69          7.69
setup uncertainty                                -0.25         -0.25         -0.25
access, largest table entry x 1.05 late derate   -7.06         -7.02         -5.71
capture register setup                           -0.41         -0.41         -0.41
OCV on the two clock branches (estimate)         -0.20         -0.20         -0.20
left, ``A_CLK`` level with the capture clock     -0.23         -0.19         +1.12
left, ``A_CLK`` 0.3 to 0.5 ns early              0.07 to 0.27  0.11 to 0.31  1.42 to 1.62
===============================================  ============  ============  ============

* Access is the slow Liberty's ``A_CLK`` to ``A_DOUT`` arc. Over the
  table's clock slews and loads it is 6.31 to 6.73 ns (512x64), 6.27 to
  6.69 ns (512x32) and 5.02 to 5.44 ns (256x32), and the budget takes the
  largest entry. The constraints' 5% late derate applies to the macro's
  arc as to any cell.
* Capture setup is the scan flop's D setup at the SRAM's largest output
  slew (0.23 ns) with a sharp clock: 0.39 ns rising and 0.41 ns falling.
  Before scan insertion the register is an ``sg13g2_dfrbpq_1`` with 0.28 ns.
* The SRAM's branch and its capture registers' branch part near the root,
  so the 5% late derate on the one and the 5% early derate on the other
  both count. With about 2 ns of each branch below the point where they
  part (the core tree has about 2.9 ns of insertion at the slow corner,
  run r02), this is about 0.2 ns. It is an estimate until the grade's tree
  exists.

An early clock of 0.3 ns is therefore the least that closes the 512x64
read, and it leaves 0.07 ns for the wire from the pins to the register. The
offset is taken against the mean of the capture registers, so a register
clocked earlier than that mean takes its difference off this margin. The
input side below sets the upper end at 0.5 ns. The code store would close
without the offset and gets the same early branch, which its inputs can
afford.

On the read side hold is easy. The fast Liberty gives an access of at least
1.84 ns (256x32) and 2.30 ns (512x32 and 512x64). With the 5% early derate,
a 0.5 ns early clock, the capture register's fast-corner hold of at most
0.10 ns and the 0.05 ns uncertainty, 1.10 ns remain before the OCV of the
two branches.

SRAM inputs at 7.69 ns
~~~~~~~~~~~~~~~~~~~~~~

Address, data, mask and enables come from registers on the core clock and
must set up before the early ``A_CLK``. We budget every SRAM input with the
largest setup in the slow Liberty, 0.97 ns on ``A_MEN`` and ``A_WEN``
(falling), although address setup is at most -0.07 ns and data setup at
most -0.22 ns:

===================================================  =====
term                                                 ns
===================================================  =====
period                                               7.69
setup uncertainty                                    -0.25
early SRAM clock, at most                            -0.50
enable setup, ``A_MEN`` and ``A_WEN``                -0.97
launching register, clock to output x 1.05           -0.46
OCV on the two clock branches (estimate)             -0.20
left for the logic and the wire                      5.31
===================================================  =====

The clock to output is the scan flop's ``CLK`` to ``Q`` at 0.1 ns of clock
slew and 23 fF (0.44 ns), with the late derate. The longest input is the
sample buffers' address. It leaves the correlator's address register, the
first stage of the read pipeline, and crosses about 1.2 mm to the buffer
rows, so its 5.3 ns must cover that buffered wire.

Hold at the SRAM inputs is long. The slow Liberty asks up to 1.38 ns on the
address and up to 1.22 ns on the data (512x64, and 1.08 ns on the 32-bit
macros), the fast Liberty 0.64 and 0.48 ns. The early clock takes its
offset off each of these, since the SRAM samples before its launching
registers change. With 0.3 ns of offset the slow-corner address hold needs
1.38 + 0.05 - 0.3 = 1.13 ns of clock to output and wire, plus the OCV of
the two branches. Hold repair keeps its 0.1 ns margin.

Early SRAM clock
~~~~~~~~~~~~~~~~

The clock check counts the SRAMs' clock pins with the registers', so the
0.7 ns skew limit bounds the offset from above as well. The registers of
``clk_core`` spread over about 0.45 ns at the slow corner (3.29 to 3.74 ns
of latency in run r22), and the capture registers are among the latest,
so an SRAM may be 0.3 ns to about 0.4 ns ahead of its capture registers'
mean. The flow builds the offset in two steps:

* The clock tree stage (``flow/sram_clock.tcl``) moves each SRAM's
  ``A_CLK`` off its leaf net onto a branch of its own: a head buffer beside
  a tree buffer higher up, which drives the long wire, and a tail buffer
  beside the macro. It takes the lowest tree net that brings the SRAM at
  least 0.43 ns ahead on estimated wires, aiming at 0.5 ns, and removes the
  tree buffers left without loads.
* The routed branches move an SRAM by up to 0.1 ns either way against that
  estimate, so the ECO stage (``flow/sram_clock_trim.tcl``) measures each
  offset on the extracted wires and puts buffers between the tail and
  ``A_CLK`` until the SRAM is at most 0.4 ns ahead, and at most 0.66 ns
  ahead of the latest register. Only the short net behind the tail is then
  routed again. Each buffer is chosen by the change it makes on estimated
  wires, aiming at the middle of 0.34 ns and that bound.

The SRAM clock report (``make g130-sram-clock-report``) judges the result
on the sign-off extraction against the plan's window of 0.3 to 0.5 ns, and
the clock check the skew.

Key and interrupt outputs at 7.69 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``irq`` and ``tx_key`` must still be valid within 10 ns of the ``clk_core``
pad edge that launched them. At 7.69 ns this is a maximum output delay of
7.69 - 10.0 = -2.31 ns. The path keeps the 7.69 + 2.31 - 0.25 = 9.75 ns
that it had at 8.51 ns, and release 1.0's layout put the latest arrival at
the pad at 8.16 ns (run r13).

The minimum output delay stays at 0, because the requirement bounds only
the latest arrival. A single output delay of -2.31 ns would also set the
minimum, and the fast corner would then have to hold the outputs until
2.36 ns after the pad edge, which the requirement does not ask. The timer
of the layout flow warns that the minimum lies above the maximum on these
ports and takes both as given, which is the intent.

Crossings and asynchronous inputs at 7.69 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bound of one core period becomes 7.69 ns in every mode, through
``CORE_BOUND_NS``: ``rst_n``, ``sync_in`` and ``spi_cs_n``, the ADC and SPI
crossings into and out of the core, the scan outputs and scan data inputs
in ``func``, and the functional ports in ``shift`` and ``capture``. The
117.5 MHz part keeps its 8.5 ns. The receiving side of each qualified
crossing still waits two core cycles (15.4 ns at 130 MHz) before it takes
the data, so the bound stays below that wait.

Clock-gate enables at 7.69 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An enable must reach its ``sg13g2_slgcp_1`` within the period less the
setup uncertainty, 7.44 ns. The slow Liberty gives a ``GATE`` setup to
``CLK`` of 0.19 ns (falling) with sharp edges and at most 0.32 ns at data
slews up to the 0.357 ns that the repairs aim at. Only at the table's
2.5 ns slew does it reach 0.69 ns. This leaves 7.12 ns, against 7.94 ns at
8.51 ns, for the launching register, the enable logic and the gate's
earlier clock, since the gate sits above its registers in the tree.

Power and IR drop at 130 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Functional power rises about with the core clock, by 130 / 117.5 = 1.106.
Shift runs at 40 MHz in both parts, but its power grows with the cell
count, by up to 1.10 at the cell-area ceiling below. At the ceiling the
functional workload may take both factors (1.22). Static drop scales with
current, so we scale the figures of release 1.1's own IR check (run r18) by
the same factors. Power is the workload's own, and drop is VDD / VSS at
1.25 times that power:

==========  ==========================================  ==========  ==============
workload    case                                        power (mW)  drop (mV)
==========  ==========================================  ==========  ==============
functional  release 1.1, run r18                        19.3        5.54 / 6.57
functional  130 MHz, x 1.106                            21.4        6.13 / 7.27
functional  130 MHz at the cell-area ceiling, x 1.22    23.5        6.75 / 8.00
shift       release 1.1, run r18                        56.4        3.92 / 4.17
shift       at the cell-area ceiling, x 1.10            62.1        4.32 / 4.59
==========  ==========================================  ==========  ==============

The limit is 2% (24 mV) at 1.25 times the workload's power, which is 1.6%
(19.2 mV) at its own power, the figure in the sign-off configuration. The
worst estimate, 8.00 mV at 1.25 times, is 0.67% against 2%, or 6.39 mV
(0.53%) at the workload's own power against 1.6%. Neither release 1.1
figure carries over to a new netlist, so both workloads are simulated again
and both IR checks run on the grade's layout. Their measured figures are in
the README, section Release 1.2, and in the run records under runs/.

Cell area at 130 MHz
~~~~~~~~~~~~~~~~~~~~

A faster synthesis grows the cells, and the outline is fixed, so the
floorplan check's 53 +- 2% utilization caps the standard-cell area. The
check counts cells and macros over the core, as in section Core and die:

=============================================  ======
item                                           mm2
=============================================  ======
core rows, 2,029.92 x 2,029.86 um              4.120
55% of the core                                2.266
macros (1,287,657 um2)                         -1.288
standard cells, at most                        0.979
release 1.1's standard cells (run r18)         0.889
headroom                                       0.090
=============================================  ======

The ceiling is 10.1% above release 1.1. At 51% the floor is 0.814 mm2.

Liberty figures
~~~~~~~~~~~~~~~

The timing figures of this section come from the kit's Liberty and rest
on it alone, so the budgets are estimates. Slew and load ranges are those
of each table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 26 14

   * - figure
     - library, corner
     - pin and arc
     - value (ns)
   * - SRAM access
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, slow 1.08 V 125 C
     - ``A_CLK`` to ``A_DOUT``, rise and fall
     - 6.31 to 6.73
   * - SRAM access
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``, slow
     - ``A_CLK`` to ``A_DOUT``, rise and fall
     - 6.27 to 6.69
   * - SRAM access
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, slow
     - ``A_CLK`` to ``A_DOUT``, rise and fall
     - 5.02 to 5.44
   * - SRAM output slew
     - the three macros, slow
     - ``A_DOUT`` transition
     - up to 0.23
   * - SRAM access at the fast corner
     - the three macros, fast 1.32 V -55 C
     - ``A_CLK`` to ``A_DOUT``
     - from 1.84 (256x32), 2.30 (512x32, 512x64)
   * - enable setup
     - the three macros, slow
     - ``A_MEN``, ``A_WEN`` setup to ``A_CLK``, fall
     - up to 0.97
   * - read enable setup
     - the three macros, slow
     - ``A_REN`` setup to ``A_CLK``
     - up to 0.65
   * - address setup
     - the three macros, slow
     - ``A_ADDR`` setup to ``A_CLK``
     - -1.27 to -0.07
   * - data and mask setup
     - the three macros, slow
     - ``A_DIN``, ``A_BM`` setup to ``A_CLK``
     - up to -0.31 (512x64), -0.22 (32 bits)
   * - address hold
     - the three macros, slow and fast
     - ``A_ADDR`` hold to ``A_CLK``
     - up to 1.38 (slow), 0.64 (fast)
   * - data hold
     - the three macros, slow and fast
     - ``A_DIN`` hold to ``A_CLK``
     - up to 1.22 (512x64), 1.08 (32 bits) slow, 0.48 fast
   * - capture register setup
     - ``sg13g2_stdcell``, slow 1.08 V 125 C
     - ``sg13g2_sdfrbpq_1`` D setup to ``CLK``, at 0.23 ns data slew
     - 0.39 rise, 0.41 fall
   * - capture register setup before scan
     - ``sg13g2_stdcell``, slow
     - ``sg13g2_dfrbpq_1`` D setup to ``CLK``, at 0.23 ns data slew
     - 0.28
   * - capture register hold
     - ``sg13g2_stdcell``, fast 1.32 V -40 C
     - ``sg13g2_sdfrbpq_1`` D hold to ``CLK``
     - up to 0.10
   * - launching register
     - ``sg13g2_stdcell``, slow
     - ``sg13g2_sdfrbpq_1`` ``CLK`` to ``Q``, 0.1 ns slew, 23 fF
     - 0.44 rise and fall
   * - clock-gate enable setup
     - ``sg13g2_stdcell``, slow
     - ``sg13g2_slgcp_1`` ``GATE`` setup to ``CLK``
     - 0.19 (sharp edges), up to 0.32 at 0.357 ns slew, 0.69 at 2.5 ns

Verification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

* The sign-off configuration ``usbl_chip_130`` checks the grade with the
  locked limits of the 130 MHz part: setup and hold in every mode at both
  corners with ``clk_core`` at 7.69 ns, the port budgets with -2.31 ns on ``irq`` and
  ``tx_key``, the bench at 7.69 ns and the outline against release 1.1.
* The SRAM clock report measures each macro's clock offset against its
  capture and launch registers.
* The grade's own checks run on its layout: the shift simulation through
  every chain, both IR checks and the floorplan check with its utilization
  row.

Measured figures of the grade are given in the README, section Release 1.2,
with the run that made each, and in the run records under runs/.

Release 1.3: spare cells
------------------------

Release 1.3, ``usbl_chip_130-spares``, is release 1.2 laid out again with
spare clusters, so that
a later functional change can be made in the metal and via layers alone.
Its RTL, bench, constraints, design description, pad ring, outline and
macro placement are release 1.2's, its flow is release 1.2's with a spare
stage in placement, and it builds in folders of its own. Releases 1.0, 1.1
and 1.2 are not touched, and ``make`` still rebuilds each of them exactly.
The 130 MHz part also runs from a 117.5 MHz board clock, so this one die
serves both speeds.

Spare cells are not logic. They are counted apart from the logic cells,
with their own figures.

Spare cluster
~~~~~~~~~~~~~

A cluster holds the gates that a small register-level change needs, with
its own constants:

==================  =====  =========================================================
cell                count  use
==================  =====  =========================================================
``inv_2``           2      an inversion, or a polarity fix on a changed net
``nand2_1``         2      two-input logic, any function with the inverters
``nor2_1``          2      two-input logic, any function with the inverters
``and2_1``          1      an enable or a qualifier without an inversion
``or2_1``           1      a merged request or flag without an inversion
``a21oi_1``         1      a set or clear term of a flag register
``o21ai_1``         1      a set or clear term of a flag register
``a22oi_1``         1      a two-way select or a two-term compare
``mux2_1``          1      a hold-or-load path, a select between two sources
``xor2_1``          1      a compare, a parity or a toggle
``buf_4``           1      a drive for a longer or more loaded changed net
``sdfrbp_1``        1      a scanned register with reset, ``Q`` and ``Q_N``
``tiehi``           1      the flop's inactive reset
``tielo``           1      every gate input and the flop's data
==================  =====  =========================================================

The 17 cells are 58.56 um of one row, 221.4 um2, and are placed as two
abutted rows about 30 um wide. The flop's ``SCD`` and ``Q`` are in its scan
chain, and its ``SCE`` is on its shift group's enable.

Grid
~~~~

Every standard-cell site must lie within 200 um (Manhattan) of a complete
cluster. The placement stage finds the free rectangles of the core by
query. Macros within 100 um of each other form one array (the sample
buffers with their channel and mid-row gap, the history banks with the
state store), and the arrays at the south and north edges leave the middle
band between them, a strip to the west and east of each, and the gap inside
each. The SRAM channels are the placement regions that already hold the
capture registers. Each rectangle gets the fewest grid cells whose half
width plus half height is at most 190 um, with a cluster at each cell's
centre, which leaves 10 um of the 200 um for moving a cluster onto legal
sites. A channel, 73 um high, so gets a cluster about every 280 um.

======================  ====================  =========  ========
rectangle               size (um)             grid       clusters
======================  ====================  =========  ========
middle band             2,029.9 x 1,116.5     11 x 6     66
south strips, each      151.7 x 455.9         1 x 2      4
south mid-row gap       60.0 x 455.9          1 x 2      2
north strips, each      200.2 x 457.4         1 x 3      6
north mid-row gap       60.3 x 457.4          1 x 2      2
south channel           1,726.6 x 73.3        6 x 1      6
north channel           1,629.3 x 73.3        6 x 1      6
total                                                    92
======================  ====================  =========  ========

Each cluster goes on the legal sites whose centre lies nearest its grid
point, on two rows that both hold its width, clear of every fixed cell.
Rows are cut round the macros, so the three grid points on the code store
move to the rows beside it. The clusters are placed and fixed before global
placement, so the placer works round them. A cluster in a channel joins the
channel's group, since the legalizer keeps every cell that is not a member
out of a channel region.

Ties and dont_touch
~~~~~~~~~~~~~~~~~~~

Gate inputs and the flop's ``D`` are on the cluster's ``tielo`` (31 pins,
32 where a cluster has a second flop), and the flop's ``RESET_B`` is on its
``tiehi``. Gate outputs are open. The tie nets are constants, which the
fanout limit does not hold, and they and the gates and ties are
``dont_touch``, so that repair, buffer removal and the 7_eco stage leave
them. The flops are not: the tree builder skips ``dont_touch`` sinks, and
the scan stitch and hold repair join their scan pins. Their fixed place
keeps them, and the spare report finds any that repair resized.

A spare flop's reset is never asserted. Its data is 0, so it holds 0 from
its first functional clock edge. In the four-state reset simulation it is
unknown until then, and drives only a scan input.

Spare flop clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop is an ordinary sink of the ungated tree of the clock whose
logic lies round it, so that a change that uses it needs no new clock wire.
After global placement the stage reads the 24 registers nearest each
cluster. The flop joins ``clk_core`` directly (group A) or through the
group B mux, whichever clocks more of them. A cluster with at least 4 of
those 24 on the ADC or the SPI tree gets a second flop on that tree, on the
row above it, since a change in those domains could not take a core-clock
flop without a new clock wire and a new lockup latch. Most flops are on
``clk_core``.

Each spare flop's ``SCE`` is on its shift group's enable (``scan_en`` for
group A, the group B scan enable register for group B and the ADC and SPI
trees), and the stitch then takes the spare flops into the chains like any
other scan register, with the lockup latches of section Scan. The chains
stay balanced within one register. No chain ends on a spare flop: a spare
flop on the SPI tree stays unknown after reset for as long as the SPI clock
stands still, and at a chain's end it would leave ``scan_out`` unknown in
function. The first layout ended chains 4 and 5 so, and the four-state
reset simulation failed on it (run r27).

Budgets with spares
~~~~~~~~~~~~~~~~~~~

==============================  =============================  =================
item                            plan                           limit
==============================  =============================  =================
spare cells                     92 clusters, about 1,570       none
spare area                      about 21,000 um2, 2.2%         none
utilization, cells and macros   about 53.4%                    53 +- 2%
chains                          about 984 registers            within one
clock sinks added               about 102, core, ADC and SPI   skew 0.7 ns
SRAM clock                      0.3 to 0.5 ns early            0.3 to 0.5 ns
IR drop, both workloads         below release 1.2's + 1%       2% at 1.25 x
setup and hold at 7.69 ns       0.3 ns and 0.1 ns in the flow  0 at sign-off
==============================  =============================  =================

* Clock: the extra sinks lie spread over the core, some in the strips and
  channels away from other registers. ``clk_core`` skew was 0.638 ns of
  0.7 ns in release 1.2 with the SRAM clock pins counted, so the tree and
  the SRAM clock trim are built again with the spare sinks, and the clock
  check and the SRAM clock report judge the result. The ADC tree keeps its
  insertion delay near 2 ns.
* Scan: the chains grow by about 13 registers each, and the shift
  simulation loads and unloads every spare flop.
* Timing: the spares take sites, so placement is read again by path family
  before the tree.
* IR: spare gates do not switch. Spare flops switch only in shift, where
  they are about 1% of the registers. Both workloads are simulated again on
  the new netlist.
* Equivalence: the final netlist against release 1.1's RTL with scan held
  off. The spare flops are registers that the RTL does not have, with
  constant data and no output outside the chains, and the sign-off
  configuration holds their scan enables low with the other scan flops'.

Measured figures are given in the README, section Release 1.3, with the
run that made each.


Release 1.4: functional repair of both parts
--------------------------------------------

Release 1.4 repairs four faults of release 1.1's function, which releases
1.1 to 1.3 carry. Its databases, ``usbl_chip-eco2`` for the 117.5 MHz part
and ``usbl_chip_130-spares-eco1`` for the 130 MHz part, are the production
databases of both parts. The repairs are in the sections named:

=====================================================  ==========================
repair                                                 section
=====================================================  ==========================
carrier error with one stable point                    Loop engine
a code-phase write drops the channel's open chips      Scheduling
sums go to the history only after a sweep              Completion, History
``adc_gain`` is reset by ``rst_n`` alone               Interface, Resets
``REVISION`` reads 0x00010004                          Interface, Registers
=====================================================  ==========================

The RTL and bench changes are patches on release 1.1's, and released
sources stay as they are. Release 1.4's bench reads its own cases for the
scenes that the new carrier error changes.

Layout
~~~~~~

Both parts are laid out anew from the repaired RTL, each with its release's
flow: release 1.0's at 8.51 ns for the 117.5 MHz part and release 1.3's,
spare clusters included, at 7.69 ns for the 130 MHz part. Pad ring, bond
pads, outline and macro placement are the parts' own, so each die replaces
its predecessor on the same board, and the sign-off's frozen check holds
ports, pins, pin order and outline to the database it replaces.

We did not take the change as an ECO. The carrier error adds two 32-bit
compares and a three-way select in place of a negation, across the whole
phase-error datapath, and synthesis gives 61 more logic cells and four more
registers than release 1.1 (24,762 and 7,770). The 117.5 MHz part has no
spare cells, so an ECO there changes every layer as a new layout does. On
the 130 MHz part a trial plan put the repairs of faults 2 to 4 and
``REVISION`` on 12 spare cells near their logic, but the carrier error's
gates, mapped onto the spare cells' few kinds, would take several times
what the clusters within reach of the loop engine hold. The new layout
keeps a complete set of spare clusters for the next change.

Ring space ECO
--------------

The kit's rule TM2.bR asks 5.0 um of space beside a TopMetal2 line wider
than 5.0 um where the two run side by side for more than 50.0 um. The grid
builder draws the core ring's two 15 um rings 3 um apart on both top
metals, so on the north and south sides, which are TopMetal2, each pair of
ring sides breaks the rule over their whole 2,070 um run. TopMetal1 has no
such rule, and its 3 um keeps the plain space (1.64 um).

The sign-off's DRC does not report the rule. The kit's deck lists it among
its recommended rules, and its check of the space to a line's wide part
lets the line's own shape shield that part, with which it coincides, from
every neighbour, so that it finds nothing even on two such lines alone. The
project's own check (``scripts/wide_space.drc``) runs the kit's check, with
the kit's values, without shielding. Within these distances no third line
fits between two lines at the plain space, so it can report no pair that
another line separates.

The repair is a scripted ECO on the routed databases of release 1.1
(``usbl_chip-eco1``) and of both parts of release 1.4 (``usbl_chip-eco2``
and ``usbl_chip_130-spares-eco1``, the production databases). The script
(``eco/ring_space.tcl``) moves the outer ring's (VDD's) TopMetal2 sides
2 um away from the core, to 5 um from the inner ring's, keeping their
15 um width. What meets them moves with them:

* the VDD TopMetal1 straps and the TopMetal1 ring sides, which end at the
  ring's outer edge, are extended 2 um
* the vias between TopMetal1 and the moved sides move 2 um
* the VDD pad straps on TopMetal2 from the north and south pads end at the
  side's new inner edge

Every other shape stays: placement, netlist, signal wiring, the inner
ring, the mesh and the pad straps of the east and west sides. The script
stops on any shape of the outer net that meets a side and is not one of
these. The moved side keeps 6.66 um from the pad row. Each part's sign-off and own checks
then read the changed database, and the released databases stay as they
were built.

Releases 1.0, 1.2 and 1.3 keep their rings 3 um apart; the README lists
them as known issues.

