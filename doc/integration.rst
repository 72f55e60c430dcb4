Integration notes
=================

``usbl_chip`` is a 2,760 um square die in IHP SG13G2 with 66 pads, 42 for
signals and 24 for supplies. It takes eight serial ADC lanes and a 117.5 MHz
core clock, is controlled by a host over SPI, and drives an interrupt and two
transmit keys. What the host sees at the ports and in the registers is given in
the Interface document. These notes cover what the board and the chip
integration need around it.

Supplies
--------

The core runs from VDD and VSS, the pad ring from IOVDD and IOVSS. Timing is
checked at 1.08 V and 125 C (slow) and at 1.32 V and -40 C (fast), and power is
estimated at 1.20 V and 25 C. The pads' Liberty takes 3.0 V, 3.3 V and 3.6 V on
IOVDD at these corners.

======  =======================  ====
rail    pad cell                 pads
======  =======================  ====
VDD     ``sg13g2_IOPadVdd``      6
VSS     ``sg13g2_IOPadVss``      6
IOVDD   ``sg13g2_IOPadIOVdd``    6
IOVSS   ``sg13g2_IOPadIOVss``    6
======  =======================  ====

Every core supply pad feeds the core ring through its own strap, and the IR
analysis takes current from all twelve, so every VDD and VSS pad must be
bonded.

Pads
----

South and north sides are listed from west to east, west and east sides from
south to north. Each clock pad sits at the middle of its side between a VDD and
a VSS pad. A 70 x 70 um bond pad lies on the outer edge of every pad cell, and
the seal ring runs inside the outer 70 um of the die. Pad and bond pad
coordinates come from the DEF and LEF views.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - side
     - pads in order
   * - west
     - IOVDD, ``adc_gain[0]``, ``adc_gain[1]``, ``adc_gain[2]``,
       ``adc_gain[3]``, ``adc_cnv``, IOVSS, ``adc_data[0]``, ``adc_data[1]``,
       ``adc_data[2]``, VDD, ``adc_clk``, VSS, ``adc_data[3]``,
       ``adc_data[4]``, ``adc_data[5]``, ``adc_data[6]``, ``adc_data[7]``,
       IOVDD, IOVSS (20)
   * - east
     - IOVSS, ``tx_key[0]``, ``tx_key[1]``, VSS, ``sync_in``, ``irq``, VDD,
       ``spi_sclk``, VSS, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD,
       IOVDD (14)
   * - south
     - IOVDD, ``scan_in[0]``, ``scan_in[1]``, ``scan_in[2]``, ``scan_in[3]``,
       VSS, ``rst_n``, ``test_mode``, VDD, ``clk_core``, VSS, ``scan_en``, VDD,
       ``scan_in[4]``, ``scan_in[5]``, ``scan_in[6]``, ``scan_in[7]``,
       IOVSS (18)
   * - north
     - IOVDD, IOVSS, ``scan_out[0]``, ``scan_out[1]``, ``scan_out[2]``,
       ``scan_out[3]``, VDD, VSS, ``scan_out[4]``, ``scan_out[5]``,
       ``scan_out[6]``, ``scan_out[7]``, IOVDD, IOVSS (14)

Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and
``spi_miso`` the tri-state ``sg13g2_IOPadTriOut16mA``. ``spi_miso`` is high
impedance while ``spi_cs_n`` is high. The chip has no unused pads.

Timing assumes that every input is driven like an ``sg13g2_buf_4`` and that
every output sees 5 pF. The output pads' Liberty limits their pad pin to about
2.1 pF, while their delay tables reach 15 pF, so the 5 pF load is timed from
the tables.

Clocks
------

========  ======  ====================  =========================================
clock     pad     frequency             source
========  ======  ====================  =========================================
clk_core  south   117.5 MHz (8.51 ns)   board, or the tester in test mode
adc_clk   west    50 MHz (20 ns)        board, and the converters change their
                                        data after its rising edge
spi_sclk  east    up to 10 MHz          host, SPI mode 0, only inside frames
========  ======  ====================  =========================================

The three clocks are asynchronous to each other and need no phase relation.
``sync_in`` is asynchronous too and enters through a two-flop synchronizer.

Budgets count from the pad of the clock named, at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - budget
   * - ``adc_data[7:0]``
     - in
     - adc_clk
     - valid 13.0 ns after the rising edge, held 2.0 ns after it
   * - ``adc_cnv``, ``adc_gain[3:0]``
     - out
     - adc_clk
     - at the pad within 7.0 ns of the rising edge (13.0 ns before the next)
   * - ``spi_mosi``
     - in
     - spi_clk
     - 40 ns input delay
   * - ``spi_miso``
     - out
     - spi_clk
     - 40 ns output delay before the sampling rising edge. The bit changes
       after the falling edge, so the host's hold is the clock's high time
       plus at least 2.33 ns (fast corner, 5 pF, run r11).
   * - ``irq``, ``tx_key[1:0]``
     - out
     - clk_core
     - valid within 10 ns of the rising edge. At the pad 2.71 ns after
       the edge at the earliest (fast corner) and 8.16 ns at the latest
       (slow corner), with 5 pF and the SDC's board driver on ``clk_core``
       (run r13)
   * - ``scan_in[7:0]``, ``scan_en``
     - in
     - clk_core
     - valid 12 ns after the rising edge, held 2 ns after it (test mode)
   * - ``scan_out[7:0]``
     - out
     - clk_core
     - valid 12 ns after the rising edge, held until 2 ns after the next
       (test mode)

Reset
-----

``rst_n`` asserts reset asynchronously in every domain, and the clocks need not
run while it is low. In functional operation the board holds ``test_mode``,
``scan_en`` and every ``scan_in`` low.

1. Hold ``rst_n`` low. The host keeps ``spi_cs_n`` high until ``rst_n`` has
   risen, because the SPI frame logic is held clear by both and a frame must
   start with a fall of ``spi_cs_n`` while ``spi_sclk`` is low.
2. Release ``rst_n``. The core and ADC domains leave reset two edges of their
   own clock later, so ``clk_core`` and ``adc_clk`` must run by then.
3. The first SPI frame may follow at once. Registers come out of reset at 0
   except ``INT_COUNT`` (2). The SRAMs are not cleared, so the host loads the
   codes, the code phases and the loop and filter state before it sets
   ``TRACK_EN``.

A soft reset of the core alone (``CTRL.soft_reset``) and a reset of the ADC
domain alone (``CTRL.adc_reset``) are described in the Interface document,
section Resets.

Test mode
---------

``test_mode`` at 1 switches every clock to the ``clk_core`` pad and bypasses
the reset synchronizers, so ``rst_n`` drives every flop reset directly.
``adc_clk`` and ``spi_sclk`` are then not used. The flops form two shift
groups:

=====  ==================================================  ========================
group  units                                               clock edge
=====  ==================================================  ========================
A      correlator, sample buffers, code store, and the     rising pad edge
       clock and reset flops on clk_a
B      ADC receive and crossing, mixer, history, state     falling pad edge, 12.5 ns
       store, loop engine, Kalman unit, control, SPI       later at 40 MHz
       slave, and the other clock and reset flops
=====  ==================================================  ========================

The clock mux of group B switches between ``clk_core`` and its inverse, and a
change of ``test_mode`` while the clock is stopped makes an edge on group B.
``test_mode`` must therefore change only while ``rst_n`` is low, and the chip
is reset before functional use after a test session.

Shift runs at 40 MHz (25 ns) on the ``clk_core`` pad with ``scan_en`` at 1. The
tester changes ``scan_in`` and ``scan_en`` between 2 ns and 12 ns after a
rising edge, and strobes ``scan_out`` shortly before the next rising edge.
Group A shifts at the rising edge, group B at the falling edge. A chain is
loaded in as many cycles as it has registers, and the lockup latches add no
cycle.

A capture is a rising edge with ``scan_en`` at 0. Group A captures at that
edge. Group B takes its scan enable from a flop on group A's clock, so it
captures half a period later, after group A has taken its new state. This is a
skewed load, and pattern generation must model it, since paths from group A to
group B see the values that group A has just captured. Capture is timed at
40 MHz, which gives paths between the groups 12.5 ns.

While the chip is in test mode:

* ``rst_n`` stays high during shift and capture, and changes only while the
  scan clock is stopped.
* The functional inputs (``adc_data``, ``spi_cs_n``, ``spi_mosi``,
  ``sync_in``) change only while the scan clock is stopped.
* ``spi_cs_n`` does not clear the SPI frame logic, so those flops shift
  whatever level it has.
* The functional outputs are compared only at the end of a pattern.

The flop that drives group B's scan enable and the ``spi_miso`` output latch
are in no chain. No chain ends on a synchronizer's first stage.

Hand-off views
--------------

``make views`` builds the views of the routed chip in ``build/views``. For
release 1.0 it ran in the clean clone of run r11 (commit 80cd533), after
that run's ``make signoff``, and again in the clone of run r13. Each corner's
timing view is written in a session of its own, with only that corner's
libraries loaded. Each corner's SPEF is the sign-off run's extraction with
its scaling, which takes the kit's nominal rules and multiplies the
capacitance by 1.12 at the slow corner and 0.88 at the fast one.

===========  ==================================================  ==========================================
view         content                                             checked by
===========  ==================================================  ==========================================
GDS          ``usbl_chip.gds``, with seal ring and fill of       sign-off drc, lvs and density, r11 and
             Activ, GatPoly and every metal                      the release run r12, and the kit's extra
                                                                 rules in a run of their own
netlist      ``usbl_chip.v``, the scan-inserted netlist          sign-off equivalence with the RTL and gate
             without physical cells (fill, decap, I/O            simulation of the bench, r11, and shift
             fillers, corners, bond pads)                        simulation through all eight chains, r11
chains       ``scan_chains.txt``, the chain definition           shift simulation and floorplan check, r11
DEF          ``8_final.def``                                     the source of the sign-off run's layout
LEF          ``usbl_chip.lef``, abstract of the chip             not checked apart
Liberty      ``usbl_chip_slow.lib``, ``_typ`` and ``_fast``:     one arc against sign-off, below
             1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C
SPEF         ``usbl_chip_slow.spef``, ``_typ`` and ``_fast``     each equal line for line to the sign-off
                                                                 run's SPEF of its corner, r11
SDC          ``func.sdc``, ``shift.sdc`` and ``capture.sdc``,    sign-off sdc, constrained and exceptions
             with ``common.sdc`` and ``scan.sdc``                checks, r11
===========  ==================================================  ==========================================

The timing arcs start at the ports. The board's driving cell sets the input
slew there, but its own delay and the 5% derate of the SDC are not in the
arcs. In run r11 the slow view's rise arc from ``adc_clk`` to
``adc_gain[1]`` reads 5.30 ns at 5 pF and 0.398 ns of input slew. Sign-off
reports 5.89 ns for that path, which is 5.61 ns without the derate and
5.31 ns without the 0.30 ns of the board driver ahead of the pin, so the
view agrees within 0.01 ns.

In run r13 the fast and slow views were written again from a copy of the
constraints without the ``set_driving_cell`` line, and came out byte for
byte equal to those of ``make views``, so the board driver's delay is in no
arc (runs/r13_rebuild.rst).

Scan chain definition
---------------------

The layout writes the chains to ``build/layout/scan_chains.txt``. The file
starts with a comment line, then gives one line for each chain followed by one
line for each element in shift order, from ``scan_in``:

.. code-block:: text

   # chain scan_in scan_out registers
   chain N scan_in_N scan_out_N REGISTERS
     POS flop NAME GROUP TREE
     POS latch NAME GROUP

======================  ==============================================================
field                   meaning
======================  ==============================================================
``N``                   chain number, 0 to 7, west to east
``scan_in_N``           the pad of ``scan_in[N]``
``scan_out_N``          the pad of ``scan_out[N]``
``REGISTERS``           flops in the chain, which is the number of shift cycles
                        that loads it
``POS``                 position from ``scan_in``, from 0, latches included
``NAME``                instance name in the netlist, with its escapes
``GROUP``               shift group, ``A`` or ``B``
``TREE``                clock tree: ``a`` (clk_a), ``b`` (clk_b), ``adc`` (clk_adc)
                        or ``spi`` (clk_spi)
======================  ==============================================================

A chain runs through its group A flops first and its group B flops after them,
as the specification describes in section Scan. Two kinds of element are added
by the layout and have no function:

* ``scan_entry_N`` is the entry register into group B, one in each chain. It
  is a scan flop on group A's clock (``flop scan_entry_N A a``) whose data and
  scan inputs both follow the last group A flop. It counts as a register, and
  the bit that it captures carries no test information.
* ``scan_lockup_N`` is a lockup latch (``sg13g2_dllrq_1``, reset tied off),
  transparent while its clock is low. One ends every chain whose last flop is
  in group B, on group B's clock, so ``scan_out`` changes after the rising pad
  edge. Others sit where a chain passes from one clock tree to another inside
  group B, on the launching clock.

For example, chain 0 of the first routed layout (run r02) begins and changes
groups as follows:

.. code-block:: text

   chain 0 scan_in_0 scan_out_0 972
     0 flop u_core.u_sample_buffer.capture_data\[6\]$_DFF_PN0_ A a
     ...
     534 flop scan_entry_0 A a
     535 flop u_core.u_adc_cdc.hold\[23\]$_DFFE_PN0P_ B adc
     ...
     711 latch scan_lockup_0 B
     712 flop u_core.u_mixer.buffer_write_data\[4\]$_DFF_PN0_ B b
     ...
     973 latch scan_lockup_1 B

Release 1.1
-----------

Release 1.1 keeps release 1.0's die, core, pad ring, pins and clock tree;
the sign-off's frozen check compares each with release 1.0's final DEF and
finds no change but the one new clock sink. What an integrator sees:

* Two registers, ``REVISION`` (0x0018, 0x00010001) and ``SYNC_CTRL``
  (0x0019), given in the Interface document. Software can read
  ``REVISION`` to tell the releases apart, since release 1.0 reads 0 there.
* Chain 5 has 972 registers instead of 971. The new register,
  ``u_core.u_control.sync_falling$_DFFE_PN0P_``, follows
  ``u_core.u_control.sync_previous$_DFF_PN0_`` at position 546, and every
  later element of chain 5 moves up by one. Patterns made for release 1.0
  do not fit release 1.1.
* The new logic, 23 cells and 4 slew buffers, lies among the cells of
  ``control`` between 1,140 and 1,610 um in x and 1,170 and 1,650 um in y
  (die coordinates), and 8 released cells of the old read-data and
  counter cones are gone. Three hold buffers on the ends that release 1.0
  left under its 0.1 ns margin, the state store's ``A_DIN[5]`` among them,
  were added, ``hold15938`` on the state store's ``A_DIN[42]`` is a
  ``sg13g2_buf_2`` and ``load_slew13599`` a ``sg13g2_buf_1``, in their
  places. Hold is at least +0.1 ns in every mode at the fast corner.

Release 1.1's hand-off views come from ``make views RELEASE=1.1`` (the same
as ``make eco1-views``) into ``build/views_eco1``, from the same scripts as
release 1.0's and each corner's timing in a session of its own:

=========================================  ==========================================
view                                       files
=========================================  ==========================================
layout                                     ``usbl_chip.gds``, ``9_ring.def`` (after the ring space ECO)
netlist                                    ``usbl_chip.v`` (no fill or pad filler)
scan chain definition                      ``scan_chains.txt`` (chain 5 at 972)
abstract                                   ``usbl_chip.lef``
timing model per corner                    ``usbl_chip_slow.lib``, ``_typ``, ``_fast``
parasitics per corner                      ``usbl_chip_slow.spef``, ``_typ``, ``_fast``
constraints per mode                       ``func.sdc``, ``shift.sdc``, ``capture.sdc``
                                           and the files they read
=========================================  ==========================================

Release 1.1's GDS passes the sign-off's drc, lvs and density checks (runs
r18 and r20), and in run r21 also the kit's extra DRC rules and the strict
antenna deck (``make extra-rules strict-antenna RELEASE=1.1``), with no
marker outside the pad cells.

Release 1.2: 130 MHz grade
--------------------------

``usbl_chip_130`` is release 1.1's function, laid out anew for a core clock
of 130 MHz (7.69 ns). Its die, outline, pad ring, bond pads and pin
order are release 1.1's, and the sign-off's frozen check holds its ports,
pins, pin order and outline to release 1.1's final DEF. The part is
therefore pin-compatible with the 117.5 MHz part and takes its place on the
same board, with the same supplies, pads, board driver and 5 pF loads. Its
registers are release 1.1's, and ``REVISION`` reads 0x00010001 on both
parts.

The part runs at any core clock from 117.5 MHz to 130 MHz. The ADC
clock, the SPI clock, test mode and every port budget are as given above,
and ``irq`` and ``tx_key`` are still valid within 10 ns of the ``clk_core``
edge. Every count in core cycles follows the board's clock (Interface
document, section Transmit keys). A setting in cycles is the time multiplied
by the clock frequency:

========================================  ==============  ==============
count                                     117.5 MHz       130 MHz
========================================  ==============  ==============
one core cycle                            8.51 ns         7.69 ns
key offset or width of 1.000 ms           117,500 cycles  130,000 cycles
end of the 24-bit key counter             142.8 ms        129.1 ms
soft reset, 16 cycles                     136 ns          123 ns
SPI turnaround, 800 ns                    94 cycles       104 cycles
ADC frame, 1 us                           117.5 cycles    130 cycles
frame watchdog, 160 cycles                1.36 us         1.23 us
chip period, 200 us                       23,500 cycles   26,000 cycles
shortest ``sync_in`` level, 2 cycles      17.0 ns         15.4 ns
========================================  ==============  ==============

Software written for 117.5 MHz that writes 117,500 cycles for 1.000 ms
therefore keys at 0.904 ms on a board that clocks the part at 130 MHz. The
frame watchdog stays above a frame at either clock, so it does not fire
while the ADC runs.

The grade has its own scan insertion and placement, so its chains differ
from release 1.1's, and patterns made for release 1.1 do not fit it. Its
chain definition follows the format of section Scan chain definition.

``make views RELEASE=1.2`` writes the grade's hand-off views into
``build/views_130``, from its layout in ``build/g130/layout``, with the
scripts of release 1.0 and each corner's timing in a session of its own. The
set is release 1.0's:

=========================================  ==========================================
view                                       content
=========================================  ==========================================
layout                                     GDS with seal ring and fill, final DEF
netlist                                    the scan-inserted netlist, no fill or pad filler
scan chain definition                      the grade's own chains
abstract                                   LEF of the chip
timing model per corner                    Liberty, slow, typical and fast
parasitics per corner                      SPEF, slow, typical and fast
constraints per mode                       ``func.sdc``, ``shift.sdc``, ``capture.sdc``
                                           and the files they read
=========================================  ==========================================

The SDC files are the 117.5 MHz part's, which take the core period and the
bound of one core period from ``CORE_PERIOD_NS`` and ``CORE_BOUND_NS`` in
the environment. The grade's flow and sign-off set both to 7.69. In the
grade's views, ``common.sdc`` carries 7.69 ns as the default of both, so
the views read right without the environment.

The grade's measured figures and sign-off result are given in the README,
section Release 1.2, with the run that made each, and in the run records
under runs/.

Release 1.3: database with spare cells
--------------------------------------

``usbl_chip_130-spares`` is release 1.2's function, constraints and pad ring laid out again with 92
spare clusters, so that a later functional change can be made in the metal
and via layers alone. Die, outline, bond pads and pin order are release
1.1's, as for release 1.2, so both parts keep one footprint. The part runs
from a 117.5 MHz board clock too: the same layout is timed with the
117.5 MHz part's limits and constraints in a run of its own (README,
section Release 1.3), and the count table of section Release 1.2 holds.

Each cluster holds two ``inv_2``, two ``nand2_1``, two ``nor2_1``,
``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``mux2_1``,
``xor2_1``, ``buf_4``, one scan flop ``sdfrbp_1`` and its own ``tiehi`` and
``tielo``. Every gate input and the flop's ``D`` are on the cluster's
``tielo``, the flop's ``RESET_B`` on its ``tiehi``, and gate outputs are
open. Ten clusters beside the ADC and SPI logic hold a second flop, on the
ADC or SPI clock's tree. The specification gives the plan, section
Release 1.3.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change that uses the spares may redraw Metal1 to Metal5, TopMetal1,
TopMetal2 and the vias between them. Every layer below Metal1 stays, from
the wells and implants to Activ, GatPoly and Cont, and so does every cell's
place. The Activ and GatPoly fill is drawn round the cell outlines alone, so
it does not change either, while the metal fill is drawn again.

* A spare gate is taken by removing the wires from its inputs to the
  cluster's ``tielo`` and joining its pins to the changed nets. An input
  that the change leaves unused stays on the tie cell.
* A spare flop already stands on the ungated root of its clock tree
  (``clk_core`` in group A or B, the ADC clock or the SPI clock), so it is
  used without a new clock wire. Its ``D`` is joined to the new logic and
  its ``RESET_B`` to the reset of its domain in place of the ``tiehi``.
  ``CLK``, ``SCE`` and ``SCD`` stay as they are.
* A used flop keeps its place in its scan chain and its shift group (group
  A for ``clk_core`` group A, group B for the group B, ADC and SPI trees),
  with the lockup latches that the chain already has. The chain definition
  does not change, and the flop then captures its functional data in
  capture mode.
* Unused spares stay tied and count as before, since they neither switch
  nor draw more than leakage.

The flops' clocks were chosen from the registers round each cluster after
global placement (specification, section Release 1.3). A change in a
domain takes a flop on that domain's tree, from the nearest cluster that
has one.

``make views RELEASE=1.3`` writes release 1.3's hand-off views into
``build/views_130s``, the same set as release 1.2's, with the spare list
``spare_cells.txt`` beside them. Each line gives an instance, its cell, its
lower-left corner in um, its orientation, its cluster, the area of the grid
that the cluster was laid in (``band``, ``strip``, ``gap``,
``south_channel`` or ``north_channel``) and, for a flop, its clock tree
(``a``, ``b``, ``adc`` or ``spi``). The spare report writes it from the
final database after checking that every listed cell stands there
unchanged.

The chains of release 1.3 are its own (984 to 985 registers, the spare
flops included), so patterns made for releases 1.1 and 1.2 do not fit it.

Release 1.4: repaired function, production databases
-----------------------------------------------------

Release 1.4 gives both parts a repaired function (specification, section
Release 1.4). ``usbl_chip-eco2`` is the production database of the
117.5 MHz part and ``usbl_chip_130-spares-eco1`` that of the 130 MHz part.
Each is a new layout in its predecessor's pad ring, outline, bond pads and
pin order, so each die drops into the same board as the one it replaces.
Hosts tell the releases apart by ``REVISION``, which reads 0x00010004 on
both parts of release 1.4 (Interface, section Registers).

What a host sees differently from releases 1.1 to 1.3:

* A carrier loop settles at its signal's phase from any start, so no
  element needs to be restarted near its phase to avoid a half-turn lock.
* A code-phase write to a channel whose chip waits drops that chip, and the
  correlator goes on with the other channels in the same sweep.
* While ``CTRL.adc_reset`` stops the frames, finished sums wait in the
  holding bank, so ``CHIPS_SERVED`` and the loop updates pause until the
  first sweep after the release. No code adjustment is lost, and range
  keeps no offset.
* ``adc_gain`` holds ``ADC_GAIN`` through ``CTRL.adc_reset``.

The 130 MHz part keeps a complete set of spare clusters, placed as in
release 1.3, with the same rules for metal-only changes, and ``make views
RELEASE=1.4`` writes both parts' views (``build/views_eco2`` and
``build/views_g130s_eco1``) with the 130 MHz part's spare list. Both parts'
chains are their own, so scan patterns are made again from each part's
chain definition.

Ring space ECO
~~~~~~~~~~~~~~

Release 1.1's layout and both release 1.4 parts' carry the ring space ECO
(specification, section Ring space ECO): the outer (VDD) ring's TopMetal2
sides, north and south, lie 2 um further out, 5 um from the inner ring's,
and the VDD pad straps of the north and south pads end 2 um shorter. Pins,
bond pads, outline, placement, netlist, timing and the chain definitions
are unchanged, so a board or scan pattern made for the released layout
serves. The views of these releases carry the changed GDS and its DEF
(``9_ring.def``) in place of ``8_final.def``; their netlist, Liberty, LEF
(each occupied layer obstructed whole) and SPEF are written from the
released database, whose cells and signal wiring are the same.

Open items
----------

* The sign-off result and its pending items are given in the README,
  section Status.
* The IR drop of the functional and shift workloads is given in the
  README, section Targets and results, and its maps (doc/ir_func.png and
  doc/ir_shift.png) in section Release 1.0.

The outline, a 2,030 um core in a 2,760 um die, was fixed at RTL freeze
(run r06).
