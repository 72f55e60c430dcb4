Design review
=============

Two reviews of the specification against the requirements found the failing
cases below, the first before design work and the second on the
specification's second version. Release 1.1, the 130 MHz grade and the
spare cells of release 1.3 had reviews of their own. The ids start again in
each section, so the 130 MHz grade's rows are cited as grade review S1 to
S5 and the spare review's as B1 to B3. Each row gives a failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Bench runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The SPI reset synchronizer releases only on SPI clock edges, which run
       only inside frames, so the first frame after ``rst_n`` lost its first
       two bits: a read of 0x0010 became a write of junk to 0x0040.
     - high
     - Frame logic cleared asynchronously by ``rst_n`` and while ``spi_cs_n``
       is high, released at the fall of ``spi_cs_n`` with the clock idle.
       Persistent SPI flops reset by ``rst_n`` alone and first change at edge 16.
     - Bench ``test=resets``: the first frame after ``rst_n`` as a read and as
       a write, and frames aborted at bits 20 and 47 followed at once by a
       read. Sign-off crossings entry for ``spi_cs_n``.
   * - R2
     - A reset of one side of a toggle crossing made or replayed a transfer:
       an ADC reset with the frame toggle at 1 wrote eight bogus samples, and a
       soft reset with the SPI request toggle at 1 replayed the soft reset.
     - high
     - Sending toggles and hold registers under ``rst_n`` alone. The receiving
       edge register copies the synchronized toggle while its side is in
       reset, and for four cycles after an ADC reset. The soft-reset counter
       is reset by ``rst_n`` alone, and requests during a soft reset are
       dropped.
     - Bench ``test=resets``: soft reset with the request toggle at 0 and 1,
       ADC reset with the frame toggle at 0 and 1, each followed at once by an
       access, counting frames and writes exactly.
   * - R3
     - 32-bit host words against 64-bit entries rewritten every chip: a read of
       I then Q straddled a rewrite, a host write to loop state was lost, and
       36 result words spanned a Kalman update.
     - medium
     - Low-word read latches the whole entry, high-word write held until the
       low word stores the entry in one access. Engine sequences hold the
       state store, and host access falls between them. Results are copied
       into a snapshot area only while ``results_ready`` is clear.
     - Bench ``test=meeting``: reads of a channel's taps and of all results
       while updates run, and a host write of loop state during updates,
       checked against the model.
   * - R4
     - ``scan_en`` was held by case analysis in every mode, so nothing timed
       it, and group B could change mode before group A.
     - high
     - A register on group A's clock samples ``scan_en`` and drives group B's
       scan enables and clock-gate test enables. ``scan_en`` is free in
       ``capture`` and held to its 12 ns and 2 ns budget.
     - Sign-off timing of ``capture``. Shift simulation with ``scan_en``
       switching between shift and capture.
   * - R5
     - The rotated chip sum used all 32 bits, so a full-scale transponder
       wrapped its history entry on the third chip.
     - medium
     - 11 fraction bits dropped before the add, saturating add with a status
       bit, largest integration count 2,047.
     - Bench ``test=fullscale``: one full-scale transponder over 2,047 chips,
       checked against the model.
   * - R6
     - In shift and capture the ``spi_cs_n`` clear held the SPI frame flops at
       0, so every chain through the SPI slave shifted zeros.
     - medium
     - ``test_mode`` blocks the ``spi_cs_n`` clear.
     - Shift simulation with ``spi_cs_n`` held high.
   * - R7
     - The 30 mA output pad is slower than the 16 mA pad at 5 pF, on the
       tightest ports, the ADC outputs.
     - medium
     - 16 mA pads on every output. An ADC output miss is closed in the clock
       tree and by placing the output registers beside their pads.
     - Sign-off output budgets and slack of ``adc_cnv`` and ``adc_gain`` at the
       slow corner.
   * - R8
     - The planned size check passes 96,000 cells, three times the planned
       size.
     - medium
     - None. The cell count is an estimate, and ``TAPS`` is set nearest the
       planned size at the first synthesis.
     - Cell count of every synthesis in the run table, and the cells row of
       the README.

Second review
-------------

Each case of the second review has a directed test, first run in run r08
on the design as it stood (RTL of the freeze, layout of run r07). All four
held for the reviewed specification but not for the design, which already
had the fix, so the design was left alone. Each test was also run on a copy
with the case's fault put back and failed there, as the last column says.
In runs r09 and r11 the tests ran again, the shift simulation on each run's
netlist and the bench runs on the RTL and on its routed netlist, and passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A lockup latch on the capturing group's clock at an entry into group B
       is transparent from the rising edge to group B's edge, so group B takes
       the group A register's new bit and its captured bit never leaves the
       chip. On a load, the two registers end up equal. A flush test still
       passes, since a latch at the chain's end adds the lost clock back.
     - high
     - Every chain runs through group A and then group B, so none starts in
       group B. The entry into group B is an extra scan register on group
       A's clock, from which group B takes the bit half a period later. A
       latch on group A's clock there would open at group B's edge and race
       it.
     - Shift pattern generator: after every load each functional register
       holds a scan_in bit of its own from that load, and every functional
       register's captured bit reaches a scan output in the next unload.
       Shift simulation, capture run: the 15,528 unloaded bits of two
       captures compared with the registers' contents after each capture
       (runs r08, r09 and r11). Both fail with ``scan_entry_0`` taken out (``make
       shift-sim-bad-input``).
   * - S2
     - A host write to loop state waited for the channel's next update, up to
       200 ms away with a count of 1,000, and a second write replaced the
       first, leaving a mixture of old and new state.
     - high
     - Host writes go to the state store as soon as it is free, between
       engine sequences, at most 60 cycles after the request, which is
       before the next frame can end. A request that arrives while one is
       pending waits for it.
     - Bench ``test=hostwrite``, part one: loop words 0 and 1 of a channel
       (count 1,000 of 2,047) and filter words 0 and 1 of its transponder
       written in eight back-to-back frames and read back at once, and the
       final state checked against the model. Fails on a copy where the
       write waits for a Kalman update and a new frame replaces it (``make
       bench-bad-replaced-request``).
   * - S3
     - No unit advanced the carrier phase between the chips of one
       integration, so a correct frequency of 50 Hz over 100 chips summed to
       about zero. With a step in each of two units instead, the phase
       advanced twice.
     - high
     - The history unit adds the channel's frequency to its phase after
       every chip, and the loop engine adds only the loop correction. The
       code phase advances by one chip at each completion and the loop's
       ``delta`` is its only correction.
     - Bench ``test=doppler``: 0.07 of a turn per chip over ten chips with
       the loop gains at zero. The model shows the ten prompt sums adding to
       0.998 of their magnitudes in run r08 (0.39 at one fixed angle), and
       the bench checks the history taps, the phase after four chips
       (phase0 + 4 freq) and after the loop update (phase0 + 10 freq)
       against it. Fails without the per-chip step (``make
       bench-bad-no-chip-step``).
   * - S4
     - A host write to a history entry between the accumulator's read and
       its write-back was lost, and the entry became the old value plus the
       chip sum.
     - medium
     - Host access to the history banks is granted only while the history
       unit and the loop engine are idle, so the write lands wholly before
       or after the accumulation.
     - Bench ``test=hostwrite``, part two: 48 writes of a prompt-tap entry,
       their low words issued in 7 ns steps (under one core cycle at either
       part's clock) across the job that accumulates it, around its turn at
       117.5 MHz and at 130 MHz. Every read-back is the written value or
       it plus the chip sum, and the sweep must see both and reach 205 ns
       past the last write before its job. Fails where the host may start during
       a job (``make bench-bad-host-during-job``).

Release 1.1 review
------------------

The plan of the release 1.1 ECO (specification, section Release 1.1) had a
review of its own before the layout change, on the requirements and the
specification alone. The plan and doc/interface.rst were fixed as given
below. Run r14 is the ECO's layout and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan took the new register's reset from ``sync_previous``, which
       is reset by ``rst_n`` alone. A soft reset would then leave
       ``SYNC_CTRL`` at 1. Had ``sync_previous`` been on the core reset
       instead, a soft reset with ``sync_in`` high and ``SYNC_CTRL`` at 1
       would make an edge that the pin never had.
     - high
     - The register takes its reset from ``irq``, on the core reset, and
       ``sync_previous`` stays on ``rst_n``, so a soft reset clears
       ``SYNC_CTRL`` with the level and the previous level left equal. The
       interface states that no soft reset makes an edge and what a chip
       reset with ``sync_in`` high does.
     - Bench ``test=release``: soft reset with ``SYNC_CTRL`` at 1 and
       ``sync_in`` low and high, reading 0 back and finding no
       ``sync_seen``. Equivalence of the ECO netlist with the patched RTL.
   * - E2
     - The bound of 40 added cells would not hold if fill cells counted,
       and about 40 nets, not 30, have changed pins.
     - medium
     - The bounds follow the sign-off's counts, which leave decap and fill
       cells out. Since run r17 they are derived from the growth of the
       changed registers' cones in synthesis (24 cells): 35 cells added,
       24 removed, 2 resized, none moved, 105 nets rerouted.
     - Sign-off ``frozen`` and ``goals`` of ``usbl_chip-eco1``.
   * - E3
     - A 15 um window around a starting place may hold no 35-site run for
       the scan flop.
     - medium
     - The script stops if a new cell cannot be placed, and logs every new
       cell's starting place, final place and displacement. In run r17 no
       new or resized cell moved more than 8.87 um from where the netlist
       update or the repair put it.
     - ECO script log, sign-off ``placement`` and ``frozen``.
   * - E4
     - A write of ``SYNC_CTRL`` in the same cycle as a pin change was not
       defined against the synchronized edge, and no pulse width was given.
     - medium
     - The meeting row names the synchronized edge, and ``sync_in`` must
       hold each level for two core cycles.
     - Bench ``test=release``: a write meeting a rising and a falling edge,
       swept one core cycle a step.
   * - E5
     - Several new behaviours had no named test: a polarity change with a
       steady level, writes to ``REVISION``, bits 31 to 1 of ``SYNC_CTRL``,
       a soft reset, the first access after each reset, ``REVISION`` during
       a soft reset, and address aliases of 0x0018 and 0x0019.
     - medium
     - Each is a check of the new bench run.
     - Bench ``test=release`` (aliases 0x0038, 0x0039, 0x00F8, 0x00F9,
       0x0179, 0x1119, 0x2419, 0x4C19, 0x7C18, 0x7C19), sign-off
       ``mutants`` on the patched RTL.
   * - E6
     - No target wrote the hand-off views of release 1.1, so its netlist
       could leave with release 1.0's chain definition.
     - medium
     - ``make eco1-views`` writes every view from the changed layout, the
       chain definition included.
     - Shift simulation on the changed netlist and chain definition
       (``make eco1-simulations``).
   * - E7
     - The plan counted four chains of 972 after the ECO. With 7,772
       registers in the chains before it, the result is five of 972 and
       three of 971. A chain definition traced from a miswired netlist
       could also pass.
     - low
     - The count is corrected. The changed definition is release 1.0's with
       the one insertion, and the script stops unless it inserts exactly
       once.
     - Shift simulation on the changed layout: 7,773 register values a
       load, none differing (run r14), and the floorplan check's chain
       balance.
   * - E8
     - Runs r14 to r16 mapped the change into gates by hand in the ECO
       script. A later change to the RTL patch would not reach the layout,
       and only the equivalence check would notice.
     - medium
     - The ECO takes the changed registers' fan-in cones from the patched
       RTL's synthesis, splices them into release 1.0's netlist and lets
       the layout tool's netlist update keep what still serves and remove
       what drives nothing.
     - Equivalence of the ECO netlist with the patched RTL (sign-off
       ``equiv`` and ``rtl``, ``make eco1-equivalence``), sign-off
       ``frozen``, run r17.
   * - E9
     - Release 1.0 left two layout items: the slew estimate with switching
       neighbours on the state store's ``A_DIN[42]`` at 0.556 ns against
       the repairs' 0.357 ns aim, and hold 4 ps under the flow's own
       0.1 ns margin.
     - low
     - The ECO sizes the ``A_DIN[42]`` driver up in place and pads the ends
       under the margin 20 ps past it, on the extracted wires.
     - ``make eco1-crosstalk`` (driver, slew and slew-repair trial before
       and after), ``make eco1-paths`` and ``make eco1-timing-report``,
       sign-off ``slack``; run r17.

130 MHz grade review
--------------------

The plan of the 130 MHz grade (specification, section Speed grade at
130 MHz) had a review of its own against the rest of the specification and
the requirements. The specification, the Interface document and the
Integration notes were fixed as given below. The grade's runs are recorded
under runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Key offsets and widths are core cycles, and ``REVISION`` reads
       0x00010001 on both parts. Host software written for 117.5 MHz
       writes 117,500 cycles for 1.000 ms, which the faster part clocked
       at 130 MHz keys at 0.904 ms.
     - high as reported, no fault on analysis
     - No register change. The core clock comes from the board through the
       ``clk_core`` pad, and the 130 MHz part also runs at 117.5 MHz, so
       the board's clock sets the key timing, not the part. The Interface
       document states that every count is in cycles of the clock at the
       ``clk_core`` pad, and the Integration notes give the conversion for
       each clock.
     - The locked bench's key timing run (``test=status``) at 7.69 ns,
       which takes its period from the grade's design description and
       checks the key offsets and widths in cycles of that clock, in CI's
       grade bench step and the grade's sign-off run (r25) and release run
       (r24).
   * - S2
     - A bench written for 8.51 ns would clock the 130 MHz netlist at
       117.5 MHz ratios (117.5 instead of 130 core cycles a frame, 11.75
       instead of 13 an SPI bit), and its workload would give 117.5 MHz
       activity to the power and IR checks.
     - high
     - The grade's design description gives ``clk_core`` 7.69 ns, which
       the sign-off passes to the bench as its period, so every run and
       the workload use the grade's clock ratios. The frame watchdog
       (160 cycles) stays above the 130 cycles of a frame.
     - The locked bench's 12 runs and the workload at 7.69 ns, in CI's
       grade bench step and the grade's sign-off run (r25) and release run
       (r24). The host write case's probe sweep was first calibrated at
       8.51 ns alone, and at 7.69 ns every probe fell after the job, so its
       sweep now crosses the job at both clocks (doc/verification.rst,
       Release 1.2).
   * - S3
     - One output delay of -2.31 ns on ``irq`` and ``tx_key`` would also
       set their minimum, so at the fast corner the outputs would have to
       hold until 2.36 ns after the pad edge, which the requirement does
       not ask and a fast clock tree could miss.
     - low
     - Only the maximum output delay becomes -2.31 ns. The minimum stays
       at 0, since the requirement bounds only the latest arrival. The
       timer warns that the minimum lies above the maximum and takes both
       as given.
     - Sign-off output budgets and output hold of ``irq`` and ``tx_key``
       at the fast corner, in the grade's sign-off run (r25).
   * - S4
     - An SRAM enable setup of at most 0.85 ns and an address setup of
       -0.2 ns or less, as first budgeted, are below the slow Liberty's
       0.97 ns on ``A_MEN`` and ``A_WEN`` (falling) and -0.07 ns on the
       address. With a 0.5 ns early SRAM clock an enable path loses
       1.47 ns, and the sample buffers' address crosses about 1.2 mm from
       the correlator.
     - low
     - Figures corrected from the Liberty. Every SRAM input is budgeted
       with the early offset plus 0.97 ns, which leaves the sample-buffer
       address about 5.3 ns for its logic and wire.
     - SRAM clock report (``make g130-sram-clock-report``), each macro's
       clock latency against its capture and launch registers, and
       sign-off setup on the SRAM inputs in the grade's sign-off run (runs
       r22 and r25).
   * - S5
     - The plan carried release 1.1's shift power forward, but a faster
       synthesis may grow the cells by about 10% within the 53 +- 2%
       utilization of the fixed outline, and shift power grows with them.
       The functional drop was also compared with 24 mV instead of the
       19.2 mV allowed at the workload's own power.
     - low
     - Both workloads are simulated and their IR drop is checked again on
       the grade's layout. The specification states the cell-area ceiling
       of 0.979 mm2 and compares each drop with the limit at the same
       power.
     - Shift simulation and both IR checks on the grade's layout, and the
       floorplan check's utilization row (``make g130-own-checks``, runs
       r22 and r25).

The review found no fault in the SRAM read budget with the early clock,
SRAM output hold at the fast corner, the SPI turnaround (104 cycles), the
chip period (26,008 cycles at 7.69 ns), the 312-frame window before a
completed chip is overwritten, or the shift, capture and lockup-latch
timing, which do not depend on the core period.

Spare cell review
-----------------

The spare plan of release 1.3 (specification, section Release 1.3) had a
review of its own against the rest of the specification and the built
floorplan's macro positions. The specification was fixed as given below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - B1
     - A 190 um grid cannot come from 48 clusters. Spread evenly, 48 give a
       243 um pitch, which leaves 16% of the cell area over 200 um from a
       cluster (worst about 490 um), and a cell in the north SRAM channel
       lies 382 um from the nearest grid cluster, since both channels fall
       between grid rows. The cluster also held 17 cells, not 18.
     - high
     - The grid is laid on the real free rectangles, found by query: the
       middle band, the strips beside the macro arrays, the gaps inside
       them and the two channels, each with the fewest grid cells whose
       half width plus half height is at most 190 um. That gives 92
       clusters, a cluster about every 280 um along each channel. Count,
       cells, area, chain lengths and sinks restated.
     - Spare report (``make g130s-spare-report``): the farthest
       standard-cell site from a complete cluster on the placed and the
       final databases, against 200 um, and its bad input with a channel
       cluster removed; the floorplan check's utilization row. Runs r27
       and r28, and CI's placed spare report.
   * - B2
     - Every spare flop was on the core clock's tree. A change that adds a
       flag register in ``adc_rx`` or ``spi_slave`` would have to move a
       spare flop's clock pin to the ADC or SPI tree, a new clock wire that
       loads the ADC tree, and in shift would put that flop on another tree
       inside a core-tree run of its chain with no lockup latch.
     - medium
     - Clusters with at least 4 of their 24 nearest registers on the ADC or
       SPI tree get a second flop on that tree, stitched by the ordinary
       stitch with the tree-crossing lockup latches that it already adds.
     - Spare report by clock tree and against the chain definition; shift
       simulation through every chain; ADC insertion delay in the clock
       check. Run r28.
   * - B3
     - The SRAM channels are placement regions from before global placement
       until the tree stage. Clusters that are not in a channel's group are
       legalized out of the channel, so a capture register at the south
       channel's floor would be at least 233 um from a cluster.
     - medium
     - Channel clusters join the channels' groups, and every cluster is
       placed on legal sites and fixed before global placement.
     - Spare report on the placed database, whose channel cluster lines
       give each cluster's place inside its channel, and the report's
       moved column on the final database. Runs r27 and r28, and CI's
       placed spare report.

The review found no fault in the cells' Liberty areas and the cluster's
221 um2, utilization within 53 +- 2% with spares, tie cells driving about 32
pins, the structure check with spares, equivalence with unmatched spare
registers whose outputs reach only scan inputs, spare flops kept free of
``dont_touch`` for the tree builder, a spare flop's tied data and reset in
every mode and in the four-state simulation, the hold-buffer check's
selection by name, or IR with spare flops switching in shift. It named the
0.062 ns skew margin, the SRAM window with its lowest offset of 0.322 ns,
and hold at +0.100 ns with the extra sinks as risks that only a run can
show.

The first layout (run r27) showed one case that the review had passed. A
spare flop on the SPI tree ended chains 4 and 5, and with its reset tied
off and the SPI clock still after reset it left ``scan_out[4]`` and
``scan_out[5]`` unknown in the four-state reset simulation. The scan stitch
now ends no chain on a spare flop (specification, section Release 1.3),
and the reset simulation passes on every later layout. Two of the named
risks then showed in r27 as well: three SRAM branches on one clock leaf
broke the fanout limit, and one SRAM stood 0.712 ns ahead of the latest
register against the 0.7 ns skew limit. The early SRAM clock and its trim
were changed for both (runs/r26_r31_release_1_3.rst), and r28 passes.

Release 1.4 review
------------------

The repairs of release 1.4 (specification, section Release 1.4) changed the
loop engine's carrier error, the correlator's scheduling and completion
rules and the ADC gain reset, so they had a review of their own against the
specification, the Interface document and the RTL patch. The specification
was fixed as given below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The first carrier error past a quarter turn was ``|I_P|`` with the
       sign of ``Q_P``, which falls to 0 at a quarter turn with the same
       slope as at lock. With a carrier 1 degree a chip off the NCO
       (13.9 Hz), a loop starting 100 degrees from its signal (PLL_SHIFT 3,
       KP 6000, KI 20) stays near a quarter turn for 339 updates, and with
       KI 0 for good. The array phase and the bearing follow it.
     - high
     - Past a quarter turn the error is the larger of ``|I_P|`` and
       ``|Q_P|`` with the sign of ``Q_P``, at least 0.7 of the amplitude
       and continuous at a quarter turn.
     - Model check ``test_carrier_loop_settles_with_an_offset`` (starts 100
       to 170 degrees either side, plus and minus 1 degree a chip), which
       fails on the first error at 1.62 rad. Bench run ``carrier_lock``.
   * - C2
     - While ``CTRL.adc_reset`` stops the frames, the chip whose job
       started after the last sweep waits in the holding bank. A host that
       restarts its channel in the stop (code-phase write, loop state
       words) then gets that old chip rotated by the new phase and counted
       as the first chip of the new integration after the release, where
       release 1.1 had finished it before the host's next SPI frame.
     - medium
     - A code-phase write drops every chip of its channel that the history
       has not taken: waiting, in the tap array or in the holding bank.
       The Interface's Resets section names the held chip.
     - Bench run ``restart_stop``.
   * - C3
     - In an overrun, a completion renews the candidate's chip in the
       middle of a sweep, and its job can start right after the channel's
       visit. That sweep's end then counts for the new job, so with the
       frames stopped after it the history takes the sums before the next
       sweep applies the adjustment due at that chip.
     - low
     - A candidate renewed by a completion starts only after the sweep's
       end.
     - None: the case needs an overrun, which the cycle budgets rule out in
       the specified workload. Held by the rule's statement in the
       specification, section Completion.
   * - C4
     - The loop engine section said that every ``delta`` counted in
       ``code_offset`` moves the replica, but a code-phase write clears a
       pending adjustment that ``code_offset`` already holds.
     - low
     - The sentence names the code-phase write.
     - None: wording.

The review found no fault in the carrier error's RTL against the
specification, ``~I_P`` at -2^31, host writes against the sweep and the
candidate, the history's wait while frames run (a sweep ends every 117.5
or 130 cycles, a job takes at least 208), the cycle budgets and the sample
buffer depth, ``INT_COUNT`` 0 and 1, deadlock with the history waiting
(the history is idle then, so the host is still granted), a stop of any
length or a release in mid-frame, a soft reset in the stop, or the gain
lines' reset. It could not decide the gain on the lines at the first
conversion when ``adc_clk`` stops during the reset and the host writes
``ADC_GAIN`` in the stop; the Interface does not say whether ``adc_clk``
runs then.
