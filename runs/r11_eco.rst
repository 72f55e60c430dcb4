Run r11: SPI output latch, clock gates and the post-route ECO stage
===================================================================

r11 is the whole flow and sign-off of commit 80cd533 from a clean clone,
``make signoff SIGNOFF_FLAGS=--record`` (35 minutes on 8 threads), so
runs/signoff.csv now holds its figures. It carries two RTL changes after
freeze, each for a failing or costly report, a new ECO stage between routing
and finishing, and the flow's own extraction and final timing report. A
whole sign-off of the working tree before the commit, with the same RTL,
constraints and flow, gave the same figures, and its final DEF and netlist
equal the clone's byte for byte.

SPI output hold
---------------

``spi_miso`` changed after the rising edge of ``spi_sclk``, which is also the
edge at which a mode 0 host samples the previous bit. The SDC's ``-min 40``
output delay put the host's hold requirement at -40 ns, so nothing checked
it. On r09's routed chip at the fast corner the line changed 2.24 ns after
the clock pad's edge (2.36 ns without derates), below the hold that common
hosts ask for.

The bit now leaves through a latch open while ``spi_sclk`` is low
(rtl/latch_low.v, ``sg13g2_dllrq_1``, cleared with the frame logic), so it
changes after the falling edge. The shift register and every SPI flop stay
on the rising edge, in test mode too. The SDC checks 10 ns of hold at the
host (``-min -10``), which r09's layout misses by 7.8 ns. The bench checks in
every read that the line keeps the sampled bit 1.5 ns and 48.5 ns after each
rising edge (``make bench-bad-spi-hold`` fails at edge 25 without the latch).

.. code-block:: text

   $ make spi-output-hold          (r11, fast corner, sign-off SPEF)
   spi_miso: 2.330 ns from the fall edge of spi_sclk at its pad to the spi_miso pad
   spi_miso: host hold after its sampling rising edge = spi_sclk high time + 2.330 ns

Clock gates
-----------

r10's power report gave the registers of ``loop_engine`` 3.67 mW, those of
``kalman`` 1.90 mW and those of ``adc_cdc`` 0.71 mW, of 31.73 mW, on a free
clock, while the workload writes them in under 2% of the cycles (loop
updates busy 1.6%, Kalman updates 0.2%, frame copies 0.35%). Each now takes
a ``clock_gate`` with the enable that writes it: ``busy``, the Kalman
sequence step and the ADC load and new frame. The bench passes unchanged.

=================================  ==========  ==========
figure                             r10         r11
=================================  ==========  ==========
power, workload (mW)               31.73       25.07
loop_engine, kalman, adc_cdc (mW)  6.28        1.26
clock power (mW)                   9.80        8.13
registers behind a gate            44.7%       61.0%
clock gates                        118         122
=================================  ==========  ==========

The register shares come from scripts/clock_gating.py on the routed
netlists (r09's for r10). The mixer's frame-rate registers (0.5 mW) and the
SPI slave's (0.05 mW for the whole unit) stay on a free clock.

Where r09's setup margin went
-----------------------------

r09's worst setup path, ``delta[0]`` to ``state_write_data[63]`` in the loop
engine, was timed on each stage's database of r09 with that stage's
parasitics (scripts/path_stages.tcl, ``func`` at the slow corner):

=========================================  ============  ========  ========  =======
stage and parasitics                       launch flop   Q load    Q delay   slack
=========================================  ============  ========  ========  =======
after the tree, placement estimate         sdfrbpq_2     73 fF     0.571     +1.082
global routes after repair, estimate       sdfrbpq_1     50 fF     0.567     +0.934
routed, extracted, nominal capacitance     sdfrbpq_1     75 fF     0.677     +0.485
routed, extracted, slow scaling (1.12)     sdfrbpq_1     83 fF     0.712     +0.249
sign-off r10                               sdfrbpq_1     83 fF     0.712     +0.250
=========================================  ============  ========  ========  =======

Of the 0.83 ns that the path lost after the tree, 0.15 ns came at the repair
on global routes, which sized the launching flop down while its estimate
showed 0.9 ns to spare. 0.45 ns lie between the global-route estimate and the
extracted wires at nominal capacitance: every net of the 30-level chain came
out 10 to 60% heavier once routed, the flop's own output net 50 against
75 fF. The last 0.24 ns are the 1.12 capacitance scaling that sign-off applies
at the slow corner and the flow's estimates did not. The flow's extraction
then agrees with sign-off within 1 ps.

We tried the estimates with the slow scaling and the LEF's via resistance
(20 ohm a cut, against the platform's 2): on r09's global routes the path
then read -0.008 ns and the worst path -0.608 ns, 0.26 and 0.86 ns worse
than extracted, so the repair before routing would have added buffers that
the layout does not need. The estimates stay as they were, and the fix is
the ECO stage, which times the routed layout as sign-off does.

Extraction in the flow
----------------------

flow/extract.tcl extracts a routed DEF with OpenROAD and the kit's rules,
and writes slow and fast copies with the capacitance scaled by 1.12 and
0.88. On r09 its slow SPEF equals the sign-off run's line for line. The
router's own extraction was tried first and counted each pad's pin shapes as
wire (1.5 pF on every pad net), which put every pad path up to 2.5 ns behind
sign-off; tools/README.rst keeps the excerpt.

ECO stage
---------

flow/eco.tcl reads the routed database and the extracted SPEFs, times all
three modes at both corners, repairs slew and capacitance and then setup
below 0.3 ns and hold below 0.1 ns by sizing and buffering in place, frees
decap sites only beside the changed cells, reroutes the nets without wires,
and writes 7_eco.odb and 7_eco.def, from which the finishing stage and the
GDS follow. With no cell changed it copies the routed database and says so.
On r11's routed database:

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0046] Found 32 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 33 hold buffers.
   eco: 35 cells added, 10 resized, 0 removed, 2131 nets to reroute, 0 decaps given up
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

==============  ================  ================  ================  ================
mode            setup before      setup after       hold before       hold after
==============  ================  ================  ================  ================
func slow       +0.712            +0.711            +0.265            +0.348
func fast       +3.561            +3.560            +0.008            +0.097
shift slow      +1.894            +1.894            +0.265            +0.289
shift fast      +5.845            +5.844            +0.008            +0.097
capture slow    +1.894            +1.894            +0.265            +0.288
capture fast    +5.845            +5.844            +0.008            +0.097
==============  ================  ================  ================  ================

Slack in ns, before from 7_route with its extraction, after from the final
timing report (8_final_timing.rpt). The repair reached +0.101 ns of hold on
its estimates of the new nets, and +0.097 ns once they were routed and
extracted, 3 ps short of its margin. The router found no DRC violation after
its second pass, and sign-off's drc and antenna checks pass. On the layout
with only the SPI latch (no clock gates yet), the stage added 2 slew buffers
for four pins over the slow corner's 2.507 ns limit (an a22oi_1 driving
0.21 pF over 470 um) that the repair on global routes had not seen.

Flow against sign-off
---------------------

The flow's last timing report (flow/timing.tcl) reads the final database with
the same extraction. Against the sign-off run r11:

==============  ============  ============  ======  ============  ============  ======
mode, corner    setup flow    setup s-o     diff    hold flow     hold s-o      diff
==============  ============  ============  ======  ============  ============  ======
func slow       +0.711        +0.714        0.003   +0.348        +0.348        0.000
func fast       +3.560        +3.593        0.033   +0.097        +0.096        0.001
shift slow      +1.894        +1.895        0.001   +0.289        +0.288        0.001
shift fast      +5.844        +5.845        0.001   +0.097        +0.096        0.001
capture slow    +1.894        +1.895        0.001   +0.288        +0.288        0.000
capture fast    +5.844        +5.845        0.001   +0.097        +0.096        0.001
==============  ============  ============  ======  ============  ============  ======

The flow times all six scenes in one session and sign-off one corner a
session. The 33 ps at ``func`` fast setup is the only difference above 3 ps;
it was not traced in this run, and it lies on the side with 3.6 ns to
spare. Run r13 traced it to the two timers (runs/r13_rebuild.rst).

Views
-----

flow/views.tcl now takes each corner's SPEF from flow/extract.tcl, with the
sign-off run's scaling, where it used the nominal extraction for all three.
``make views`` ran in r11's clone after ``make signoff``, and each of its
three SPEFs equals the sign-off run's SPEF of that corner below the header.
The slow view's rise arc from ``adc_clk`` to ``adc_gain[1]`` reads 5.30 ns at
5 pF and 0.398 ns of input slew; sign-off reports 5.89 ns for that path,
5.61 ns without the 5% derate and 5.31 ns without the board driver's 0.30 ns
ahead of the pin.

Own checks
----------

The floorplan check took every ``sg13g2_dllrq_1`` on a chain's net for a
chain element, so the new ``spi_miso`` latch on chain 5's last net read as a
broken chain. Only the lockup latches count now (commit ba6ae5d); all eight
chains trace pad to pad.

=============================  =================================  ==========
check                          r11                                limit
=============================  =================================  ==========
floorplan, placed              pass, 8 chains traced, 971 to 972  all
shift simulation               3 runs pass, 15,528 captured bits  no mismatch
                               compared, none differing
reset simulation               202 output samples, 0 unknown      0
skew, func                     0.419 ns clk_core slow             0.7 ns
skew, shift groups             A 0.342 ns, B 0.407 ns slow        0.7 ns
ADC insertion                  1.88 ns slow                       3.5 ns
hold buffers                   742, 0.90% of cell area            10%
IR, shift, 1.25 x 56.4 mW      3.92 mV VDD, 4.17 mV VSS           24 mV
IR, func, 1.25 x 19.3 mW       5.54 mV VDD, 6.57 mV VSS           24 mV
signal wire layers             Metal1 to Metal5 (50,759 nets)     Metal5
spi_miso output hold           high time + 2.33 ns                10 ns
=============================  =================================  ==========

Whole sign-off
--------------

The run ended in SIGNOFF OPEN with 27 checks passed and ``routing`` open.
The lock check had nothing to compare in the clone's folder, which has no
lock beside it, and the record check wrote the figures instead of comparing
them. The trial run of the working tree passed the lock check.

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  electrical   28 of 28 items passed
   PASS  power        5 of 5 items passed      25.07 mW
   PASS  ir           2 of 2 items passed      VDD 0.148%, VSS 0.148%
   PASS  mutants      2 of 2 items passed      29 of 30, 18 of 20
   PASS  lvs          27 of 27 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...
   PASS  goals        2 of 2 items passed      die_area_um2 7.6176e+06 (at most 7.6176e+06)

==========================  ==========  ==========
figure                      r10         r11
==========================  ==========  ==========
setup slack (ns)            +0.250      +0.714
hold slack (ns)             +0.084      +0.096
wire length (mm)            3,878       3,882
standard-cell area (mm2)    0.886       0.889
synthesis cells             38,607      38,132
power, workload (mW)        31.73       25.07
IR drop, sign-off           0.19%       0.15%
bench, RTL simulation (s)   30.5        24.9
==========================  ==========  ==========

Other figures of r11
--------------------

=====================================  ==========================================
figure                                 r11
=====================================  ==========================================
coverage, lines                        1,384 of 1,384
coverage, branches                     653 of 656 (history.v 131, loop_engine.v
                                       308 and 316, each an ``else``)
mutants, all                           29 of 30 caught, 1 proved equivalent by the
                                       check, 1 set aside by its rule
mutants, control                       18 of 20 caught, 1 set aside by its rule
equivalence                            7,765 registers' clocks and resets, 2,538
                                       macro inputs proved equal
gate-level bench                       11 runs on the synthesized and final
                                       netlists, 4 seeds each, pass
registers behind a clock gate          4,740 of 7,773 (scripts/clock_gating.py)
hold buffers                           742, 8,022 um2
clock skew, fast corner                clk_core 0.188, adc_clk 0.069,
                                       spi_clk 0.032, group A 0.115, group B
                                       0.173 ns
clock skew, slow corner                adc_clk 0.172, spi_clk 0.084 ns
ADC insertion, fast corner             0.691 ns
=====================================  ==========================================

``make clock-gating-bad-input`` was run once and failed as it must:
``clock_pin_missing.v: line 28: sg13g2_dfrbpq_1 u_core.u_control.flag$_DFF_PN0_
has no clock net on pin CLK``.

Extra rules
-----------

The kit's extra DRC rules, in a run-time copy of the configuration with
``extra_rules = true`` (``--only drc``), ran on the GDS of the working tree's
build, whose final DEF equals r11's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2749 s

What failed or went unchecked
-----------------------------

* ``routing:top_layer`` stays open as a fault of the check (signoff/pending):
  it counts the 42 bond pads on TopMetal2 as nets.
* The trial sign-off of the working tree failed its record check on
  power, setup slack and excepted endpoints against r09's recorded figures,
  as the changes above intend; r11 records the new figures.
* The ECO stage left hold at +0.096 ns against its 0.1 ns margin.
* The three mutant survivors rest on arguments; the mutants check's own
  proof was undecided for each (doc/verification.rst).
* The 33 ps between the flow and sign-off at ``func`` fast setup is not
  traced.
