Verification
============

The chip is tested at its top level, ``usbl_chip`` with its pads, by one
self-checking testbench (tb/usbl_chip_tb.sv). Its expected values come from
the reference model (model/usbl_model.py), which writes them into
tests/cases/. The sign-off command runs the bench on the RTL in Verilator,
measures coverage over all runs and draws mutants. The same bench runs on
the routed netlist in the sign-off's gate-level simulation.

Bench runs
----------

Each run is selected by a plusarg (``+test=NAME``). All eleven take 24.9 s
together in the whole sign-off run r11, against the 40 s allowed. They took
27.9 s in r09.

==========  ==============================================================
run         checks
==========  ==============================================================
registers   reset values, read-write and read-only fields, control bits,
            the code store and code-phase windows, unlisted addresses
windows     whole entries of the state store and history windows, held
            high words, frames aborted at edges 16, 20 and 47, two writes
            to one register in frame order
status      interrupt latency from ``sync_in``, transmit keys, a status
            clear in the same cycle as a new event, then saturation and
            code error limits on four channels against the model
resets      chip reset, soft reset and ADC reset, each in mid-traffic with
            an access at once after it, and the request and frame toggles
            at 0 and at 1
adc         gain pins, the frame watchdog after the ADC clock stops
overrun     all 96 channels on one phase with the shortest integration,
            and no overrun at their next completion
workload    12 transponders, sustained, against the model, and the sweep
            cycles
fullscale   one full-scale transponder over the largest integration count
meeting     the cases of the Interface document, section Meeting requests
doppler     0.07 of a turn per chip on the stored frequency over a
            ten-chip integration with the loop gains at zero, with history
            taps and loop words against the model, mid-integration and
            after the loop update (design review S3)
hostwrite   back-to-back host writes of loop and filter words read back at
            once, then 48 history-entry writes swept in 7 ns steps across
            the job that accumulates the entry, around its turn at
            117.5 MHz and at 130 MHz (design review S2, S4)
==========  ==============================================================

Every read in every run also checks the hold of ``spi_miso``. At 1.5 ns and
48.5 ns after each rising edge from the 17th to the 56th, the line must still
carry the bit sampled at that edge. With the output taken straight from the
shift register again (``make bench-bad-spi-hold``), the registers run ends in
BENCH FAIL at the 25th edge of its first read.

Bench bad inputs
----------------

The runs written for the second review's cases, and the hold check of
``spi_miso``, were each run on a copy of the RTL with the fault put back
(``make bench-bad-input``, in CI). Each ended in BENCH FAIL with the
expected message (runs r08 and r11, with the host write case's sweep of
that time, 13,750 to 14,126 ns in 8 ns steps; CI runs them with the
present sweep).

=========================  =========  ==========================================
fault put back             run        failure seen
=========================  =========  ==========================================
host may start a history   hostwrite  read-back neither the written value nor
access during a job                   it plus the chip sum (probes at 13,998 ns
                                      and later)
no per-chip carrier step   doppler    loop word 0 after four chips is phase0
                                      instead of phase0 + 4 freq
host request waits for a   hostwrite  loop and filter words read back as zero
Kalman update and a new
frame replaces it
spi_miso straight from     registers  spi_miso changes within 2 ns after edge
the shift register                    25 of a read
=========================  =========  ==========================================

Scan shift simulation
---------------------

The pattern generator (scripts/shift_patterns.py) simulates every chain
element at both pad edges from the chain definition and fails unless, after
every load, each functional register holds a scan_in bit of its own from
that load, and each functional register's captured bit reaches a scan
output in the next unload. The entry registers ahead of group B are exempt,
because each holds a copy of the next register's bit and loses its own
captured bit (the specification, section Scan). The simulation then checks
the netlist against it: every scan_out bit of the patterns, every register
after each load, and in the capture run every unloaded captured bit against
what the register held after the capture (15,528 bits on the r07, r09 and
r11 netlists, none differing). The bad inputs (``make shift-sim-bad-input``) swap two registers
in the definition, cut a scan input in the netlist, drop ``scan_entry_0``
from the definition and bypass it in the netlist. All four fail.

Clock gating and output hold figures
------------------------------------

scripts/clock_gating.py counts, per unit of the routed netlist, the registers
whose clock pin is reached from a clock gate's output through the tree's
buffers, inverters and muxes. It stops with an error on a netlist that it
cannot read. On a netlist whose register has no clock net
(``make clock-gating-bad-input``) it exits 1 with ``has no clock net on pin
CLK``. scripts/spi_output_hold.tcl reports the shortest delay from the
``spi_sclk`` pad to the ``spi_miso`` pad at the fast corner and the edge
that launches it. It gives the figure of the Interface document, section
SPI frame, and is not a check. Sign-off's ``output_hold`` item holds the
SDC's 10 ns.

Coverage
--------

Coverage was measured by the sign-off's coverage group over all eleven
runs in run r11 (commit 80cd533).

=========  ================  =====
measure    covered           limit
=========  ================  =====
lines      1,384 of 1,384    90%
branches   653 of 656        90%
=========  ================  =====

The three open branches are the ``else`` arms at rtl/history.v line 131 and
rtl/loop_engine.v lines 308 and 316. Four exclusions in the sign-off
configuration take 13 points out, each with its reason there. They cover
values that the surrounding logic never produces, such as integration counts
below 2. The Kalman unit's default arms, excluded up to r10, are reached
since its filter registers moved to a gated clock, so that exclusion is gone.

Mutants
-------

In the whole sign-off run r11 (commit 80cd533) the mutants check caught 29
of 30 mutants drawn over all modules (limit 26) and 18 of 20 in control
logic (limit 14). One more was proved equivalent by the check itself (a
multiplier partial product without its reset), and one in each draw was set
aside by the check's rule without proof.

The output latch of ``spi_miso`` brought one new mutant into the draw, its
reset stuck at 1 (rtl/latch_low.v). It shows only while ``rst_n`` is low, in
the high half of an ``spi_sclk`` period, with ``spi_cs_n`` low. The
Interface document, section Resets, gives ``spi_miso`` as 0 while ``rst_n``
is low, and the resets run asserts ``rst_n`` 10 ns after the 26th edge of a
read of ID, where the bit is 1, and expects 0 on the line 2 ns later. That
check catches the mutant. The hold check of the SPI frame does not judge a
bit while ``rst_n`` is low.

Two survivors of earlier runs no longer count. The ADC frame copy is now
taken on a clock gated by the new-frame pulse, so the enable that the old
mutant changed is gone and that mutant is not drawn. ``busy`` stuck at 1 in
the Kalman unit's sequence advance is still drawn, but it now changes only
the enable of a clock gate. Whether the check sets it aside depends on the
machine's load, as the next paragraph shows.

The check sets a survivor aside only when its own proof that the mutant
shows nowhere but at a clock gate's test pin ends in time. For mutant 103
(``busy`` stuck at 1 in the Kalman unit's ``sequence_advance``) that proof
is a PDR run on a limit of 24 CPU-seconds, loading included. It does the same
work in every run (each of 14 logs ends with the same 388-clause invariant
in frame 32) but took 13.4 to 20.3 s of CPU time on this machine, more the
busier the machine was. Two copies of the check's own command run side by
side were both killed at the limit, in frame 19. When the proof ends, 103 is
set aside and a redrawn mutant (110, caught by ``test=status``) takes its
place, which gives 18 of 20. When it is killed, 103 counts as a survivor and
nothing is redrawn, which gives 17 of 20. That the review's run lost the
proof this way is our reading: its log was not kept. Our own run r17, a
sign-off of the ECO beside other jobs at a load of about 13, did lose it
(17 of 20, survivors 97, 98 and 103).

=====================================  ====================  =================
run                                    control mutants       103
=====================================  ====================  =================
r11, release 1.0 (80cd533)             18 of 20              set aside
review run of c5409a9, clean clone     17 of 20              survived
r15, release 1.1 ECO                   18 of 20              set aside
r17, release 1.1 ECO, loaded machine   17 of 20              survived
r18, release 1.0                       18 of 20              set aside
r18, release 1.1                       17 of 20              survived
r19, release 1.1 release run           18 of 20              set aside
r20, release 1.0, replaced machine     18 of 20              set aside
r20, release 1.1, replaced machine     17 of 20              survived
=====================================  ====================  =================

No test can catch 103, since it never reaches a port. ``busy``,
``sequence_step`` and ``state_request`` are reset together by the core
reset, and every assignment that clears ``busy`` also sets
``sequence_step`` and ``state_request`` to 0, so ``busy`` low means both are
0 in every cycle after a reset. ``state_grant`` is the state store's grant
of ``state_request`` and is 0 then too. The original and the mutant
expression are thus both 0 while the unit is idle and are the same
expression while it is busy, so ``sequence_advance``, the clock gate's
enable and every register of the unit are equal in every cycle, in
functional and test mode. A difference needs a state that no reset reaches
(``busy`` low with a step other than 0), which only a scan load could give,
and the mutants check works on the RTL without scan. A proof of our own,
outside the repository, confirmed it for the unit's control outputs with
the grant and the test enable free (a miter with PDR, which fails as it
should when the mutant is made ``busy |`` instead); the 64-bit write data
was left out, since the proof did not end within 10 minutes with it, and
rests on the argument above.

Three mutants survived. We list them as equivalent at the chip's ports, by
the arguments below. None of them changes a port in any input sequence that
we found. An assertion on a unit's own signals would see them, but the
sign-off's design check fails a bench that reaches inside the design, and
the gate-level netlist has no units to reach. The check's own proof was
undecided for all three (empty proof logs at its 20 s limit), so the
equivalence rests on the arguments and is not proved.

* ``code_store``: the SRAM enable stuck at 1. The memory then also reads the
  host address in idle cycles. The capture register loads in every cycle,
  and each reader takes the word in the cycle in which it holds that
  reader's own read. An idle read reaches the capture register only one
  cycle later, so no reader sees it. The mutant costs power only.
* ``spi_slave``: ``request_read`` without its reset. It is written at edge 16
  of every frame and read only at edges 23, 24 and 48 and by the core after
  the request toggle, which changes only after that write. ``rst_n`` also
  clears the frame counter, so no frame reaches those edges with the old
  value, in test mode too.
* ``kalman``: the start condition inverted for ``state_address``. The address
  is then loaded in every idle and waiting cycle from the transponder number
  that the history presents. That number is stable from a cycle before
  ``kalman_start`` until the history moves to its next channel, well after
  the Kalman unit has read its state words, so the same address results.
  In the steps that set no address the unit does not request the store.

Release 1.1
-----------

Release 1.1 tests the patched RTL with the patched bench, both applied to
copies under build/eco1/src (``make eco1-sources``). The bench patch changes
one line of the released runs, the read of 0x0018 in the registers run's
list of unlisted addresses, which now reads 0x001A, and adds a twelfth run.

==========  ==============================================================
run         checks
==========  ==============================================================
release     ``REVISION`` and ``SYNC_CTRL`` after ``rst_n`` and after a soft
            reset, each in the first frame after the reset; writes to
            ``REVISION`` ignored; bits 31 to 1 of ``SYNC_CTRL`` read 0;
            aliases of both addresses unlisted; the falling edge against
            the rising one (``irq`` latency and both ``tx_key`` traces over
            120 cycles, equal); an edge of the other polarity neither
            starting nor stopping the count; a polarity change with
            ``sync_in`` steady high and low starting nothing; a
            ``SYNC_CTRL`` write meeting an edge, swept one core cycle a
            step; a soft reset with ``sync_in`` high making no edge; a
            write dropped during a soft reset; ``REVISION`` read during a
            soft reset giving zero with the reset flag; sync pulses of 2,
            3.5 and 20 core cycles at five phases of the core clock, the
            falling edge's ``tx_key`` and ``irq`` traces equal to the
            rising edge's bit for bit; a ``SYNC_CTRL`` write with
            ``sync_in`` held high and held low during a running count,
            which neither restarts nor stops it; ``rst_n`` and the soft
            reset each in mid-traffic (three cases each: during a
            ``REVISION`` read, a ``SYNC_CTRL`` write and a ``KEY0_WIDTH``
            write, with keys counting), then a ``REVISION`` read or a
            ``SYNC_CTRL`` read or write in the first frame after the reset;
            a sweep that finds the first core cycle after a soft reset in
            which a ``SYNC_CTRL`` write is applied
==========  ==============================================================

The run was written from the Interface document alone. Built against
release 1.0's RTL it fails 60 of its checks, so it tells the releases
apart. Its write-meets-edge sweep assumes that a write to ``SYNC_CTRL``
lands in the same core cycle after its request as a write to ``STATUS``,
which the Interface document implies but does not state, and it sweeps two
of the four write and edge combinations (0 to 1 with a rising edge, 1 to 0
with a falling edge). The traces assume the same latency at every phase in
a simulation without delays. The first-cycle check after a soft reset
covers writes only: with the core clock held, a read within about two SPI
clock periods of the reset's end is still refused (doc/interface.rst,
Resets), so reads are checked in the first frame after the shortest gap.

The twelve runs took 33.8 s together in a bench-only run on a quiet
machine (the release run 2.4 s of it), and 30.7 to 36.1 s in the runs of
the bench's development. Inside the whole sign-off runs, where other checks
run beside the bench, they took 40 s (r18, release 1.1 with the earlier
bench), 41 s (r18, release 1.0's unchanged bench) and 41.7 s (the release
run r19, the release run 3.8 s of it), and the sign-off noted each as over
the 40 s that it asks for. In r20 they took 32.5 s inside the whole run
(32.3 s for release 1.0's bench) with no note, and 45.8 s in a bench-only
run beside a synthesis, with the note. In r19, lines are covered 1,390 of 1,390 and
branches 658 of 661 (the three ``else`` arms given above), and the mutants
check caught 29 of 30 overall and 18 of 20 in control logic, with 103 set
aside. No mutant of the draw lies in the new
logic of ``control``, so the mutants say nothing about it either way; the
release run's checks are its test. Three faults of the release 1.1
configuration spoil the patched ``control`` in the build's copy:
``SYNC_CTRL`` decoded on five address bits, a sync edge that ignores
``SYNC_CTRL``, and ``REVISION`` at 0x00010000. The release run failed on
each in the faults check of r18 and of the release run r19.

Release 1.2
-----------

The 130 MHz grade runs release 1.1's patched bench on release 1.1's patched
RTL, unchanged, at the period of its own design description
(design_130.json, 7.69 ns). Every run therefore sees 130 core cycles a
frame and 13 an SPI bit, the key offsets are computed from the period, and
the workload gives the power and IR checks 130 MHz activity (grade review
S1 and S2).

The first bench-only run at 7.69 ns failed the host write run's verdict:
every history probe came after the job that it races, since the case's
sweep had been calibrated at 8.51 ns and the job turns about 0.8 us earlier
at 7.69 ns. The case now sweeps in 7 ns steps around the turn at each
clock, 13,000 to 13,133 ns and 13,800 to 13,933 ns after the frame, then in
25 ns steps to 14,135 ns (model/make_cases.py). At 7.69 ns the probes split
14 before and 34 after the job, and at 8.51 ns 33 before and 15 after, in
both releases' benches (runs/r22_r25_release_1_2.rst). Releases 1.0 and
1.1 run the new case in CI with coverage and mutants.

In run r25 the twelve runs passed in 35.0 s, lines were covered 1,390 of
1,390 and branches 658 of 661 (the three ``else`` arms given above), the
mutants check caught 29 of 30 overall and 18 of 20 in control logic, with
the survivors 15, 97 and 98 of release 1.0 and mutant 103 set aside, and
release 1.1's three faults, planted in the grade's sources, each failed the
release run.

Release 1.3
-----------

Release 1.3 has the grade's RTL and bench, so the bench, coverage and
mutants at 7.69 ns are the grade's (section Release 1.2), run again in its
sign-off. What is new is in the netlist and the layout, and its checks run
on them:

* The spare flops are in the chains, so the shift simulation loads and
  unloads each of them with a bit of its own in every load (7,875 chain
  registers in run r28, none differing).
* In the four-state reset simulation every output is known after reset.
  The first layout failed it (run r27): a spare flop on the SPI tree ended
  two chains and left their ``scan_out`` unknown, since its reset is tied
  off and the SPI clock stands still. The stitch now ends no chain on a
  spare flop.
* The gate-level bench runs (the sign-off's ``gatesim``) pass on the final
  netlist with the spares in it.
* Equivalence with release 1.1's RTL holds with scan held off. The spare
  flops are registers that the RTL does not have, with constant data and
  outputs on scan inputs only, and the sign-off configuration holds their
  scan enables low with the other scan flops'.
* The spare report (scripts/spare_report.tcl) checks every spare cell
  against the list that placement wrote: its cell, place and orientation,
  its ties, a flop's clock tree, scan enable and chain, and the farthest
  standard-cell site from a complete cluster against 200 um. It fails on
  the final database with the first south channel cluster removed (a site
  391.2 um from a complete cluster, and 17 cells missing), and it failed
  on the real final database of r28 until it traced scan enables through
  the delay cells and inverter pairs that repair puts on them.

Release 1.4
-----------

Release 1.4's bench is release 1.1's with five scenarios added, one for
each repaired fault and one for the release 1.4 review's held chip (C2),
written from the specification. Each runs as the
second scenario of a run of its theme, after a chip reset, so the bench
keeps twelve runs:

* ``test=fullscale,also=carrier_lock``: one transponder, element phases
  80 + 20 e degrees, loops from 0. After 40 chips every element is within
  0.1 rad of its signal and ``A`` within 0.05 rad of the 20 degree spacing.
* ``test=overrun,also=candidate_drop``: a code-phase write to a waiting
  channel 30 cycles into a sweep, with one transponder and with twelve.
  Every other chip is served, with no overrun.
* ``test=resets,also=adjust_stop``: ``CTRL.adc_reset`` 90 cycles after the
  load of the frame that completes a tagged chip, held 6 frames. Each
  channel's code phase moves exactly as its ``code_offset``.
* ``test=windows,also=restart_stop``: the ``adjust_stop`` case with
  ``CTRL.adc_reset`` 90 cycles after the load of a frame in which channel 0
  completes a chip. In the stop, the chip is seen taken by a job and not
  integrated, and the host writes channel 0's code phase (next completion
  150 frames after the release) and loop state words 0 and 1 (count 0).
  20 frames after the release both words read as written. The same
  code-phase write then lands during the job of channel 0's next chip,
  with the frames running, and again neither word changes.
* ``test=adc,also=gain_reset``: ``ADC_GAIN`` 5 stays on ``adc_gain``
  through ``CTRL`` = 2 and at every ADC clock edge of the first
  convert-start pulse after it.

Each scenario passes on release 1.4's RTL at 8.51 ns and at 7.69 ns. The
first four fail on release 1.1's RTL at both periods. ``restart_stop``
depends on release 1.4's sweep rule to hold the chip, so on release 1.1's
RTL it fails only at its check in the stop (the chip is already
integrated, at 8.51 ns). It fails at both periods on release 1.4's RTL
with the drop removed (sums enter the holding bank and stay there whatever
the host writes), and with either half of it removed. Without the holding
bank's drop the restart in the stop fails, and without the tap array's
drop the restart during the job. The sign-off configurations plant each
fault back into the repaired sources as a ``[[fault]]`` that the bench
must catch. The scenes that the new carrier error changes (workload,
meeting, fullscale) have release 1.4 cases of their own, which the model
writes beside the released ones. The model checks the carrier error from
starts beyond a quarter turn, half a turn included, with and without a
carrier offset of 1 degree a chip, and refuses an adjustment delivered
over a pending one.

Weaknesses of these scenarios:

* The status run's loop word 2 has ``|Q_P| > |I_P|``, so it cannot tell
  the new error from ``Q_P`` alone. ``carrier_lock`` covers those
  branches: elements 4 to 7 start past a quarter turn, and element 5
  exactly half a turn away.
* ``candidate_drop`` and ``adjust_stop`` hit their faults only if the host
  access lands in a narrow window of the sweep. The failure on release
  1.1's RTL at both periods shows that it does; on release 1.4 nothing
  checks that the window was hit.
* The second scenario of a run inherits the first one's SRAM contents.
  Each writes the state that it depends on.
* ``restart_stop`` checks in the stop that channel 0's chip is in the
  correlator, but on release 1.4 nothing checks that its write during the
  next job met that job in the tap array and not in the holding bank. The
  failure with the tap array's drop removed, at both periods, shows that
  it did.
* The twelve runs take about 55 s on a quiet machine and 72 s in run r34,
  over the 40 s that the sign-off asks for, of which ``carrier_lock`` (40 chips) is about 14 s and
  ``restart_stop`` about 2 s.

Ring space ECO
--------------

The ring space ECO (specification, section Ring space ECO) changes only
supply wiring, so its checks are of layout, not of function. For each of
its three layouts (release 1.1 and both release 1.4 parts), ``make
<part>-ring-checks`` runs:

* ``scripts/ring_change.py``: the changed DEF against the released one.
  Every section but ``SPECIALNETS`` must be the same line for line
  (components, pins, nets with their wiring, vias, rows, regions and
  groups); in ``SPECIALNETS`` each net's shapes are compared as a set, and
  only VDD and VSS shapes on TopMetal1 and TopMetal2 and the vias between
  them may differ. A pair with nothing changed fails too.
* ``scripts/wide_space.drc`` on the changed GDS: the kit's rules for the
  space beside wide lines (TM2.bR, and M1.e, M1.f and Mn.e, Mn.f on Metal2
  to Metal5), with the kit's values and its own checks, run without
  shielding. ``scripts/count_markers.py --rule`` fails a report that does
  not name every rule, so a rule that did not run can't pass.

The sign-off then runs whole on the changed DEF and GDS, and the own
checks (shift and reset simulations, clocks, hold, floorplan, IR, output
hold, wire layers, SRAM clock and spare reports) read the changed
database. The timing report, the equivalence of the final netlist, the
clock gating count and the crosstalk trial read the released netlist or
database, whose netlist, placement and signal wiring ``ring_change.py``
shows to be the same. Run r35 ran all of these on the three layouts, the
crosstalk trial on release 1.1's alone, and the kit's extra rules in runs
of their own.

Bad inputs (``make ring-checks-bad-input``): ``ring_change.py`` fails the
released DEF against itself, the changed DEF with one cell moved, and with
one Metal5 supply strap moved; ``wide_space.drc`` fails the released GDS
of release 1.4's 117.5 MHz part on TM2.bR; ``count_markers.py`` fails a
report without TM2.bR. CI runs the stage on the placed database of that
part, which holds the whole grid, and ``ring_change.py`` with its three bad
inputs on it (``ci-eco2-ring``).

In run r35 the kit's own deck, on the tables of TopMetal1, TopVia2 and
TopMetal2 with its recommended rules (``run_drc.py --table``), gave no
TM2.bR marker on the released GDS of the 117.5 MHz part, nor on a GDS that
holds only the two TopMetal2 ring sides of one side (15 um wide, 3 um
apart, 2,070 um side by side); ``wide_space.drc`` gives one marker there.
