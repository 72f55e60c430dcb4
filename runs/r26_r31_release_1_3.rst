Runs r26 to r31: release 1.3, the 130 MHz part with spare cells
================================================================

Release 1.3 is ``usbl_chip_130-spares``: the 130 MHz grade laid out again
with 92 spare clusters (specification, section Release 1.3). r26 runs the
kit's extra rules and the strict antenna deck on release 1.2's GDS, before
the new layout. r27 is the trials with spares in the working tree, from the
placed trial through three layouts, each signed off whole, whose faults
changed the scan stitch, the early SRAM clock and its trim. r28 is the
fourth layout and its sign-off with every own check, in the working tree.
r29 is the release run, r30
``make signoff`` of all four configurations from a clean clone with
``--record``, and r31 the extra rules and the strict antenna deck on
release 1.3's GDS. Every layout run pins 8 threads.

r26: release 1.2's GDS
----------------------

``make extra-rules strict-antenna RELEASE=1.2`` on the grade's GDS of run
r25 (DEF ``320a9f74...``), working tree at commit 6a93a4c, both decks side
by side on one core each.

=====================================  ======================================  ========
deck                                   result                                  time
=====================================  ======================================  ========
kit's extra rules (sign-off ``drc``)   PASS, 3 of 3 items                      3,319 s
strict antenna deck                    0 markers in 31 rules                   41.6 min
=====================================  ======================================  ========

::

   PASS  drc          3 of 3 items passed, 3319 s
         note: not counted: 879 markers inside black boxes, where a bond pad meets its I/O cell
   MARKERS PASS: 0 markers in 31 rules of build/strict_antenna_1.2/antenna.lyrdb

The 879 markers lie inside the kit's pad cells, where a bond pad meets its
I/O cell, and the sign-off does not count them, as for releases 1.0 and 1.1.
The marker counter failed on its two bad inputs (a report with one marker,
a file that is no report) ahead of the strict deck.

r27: trials with spares
-----------------------

The spare stage (flow/spares.tcl) runs inside the placement stage, before
and after global placement. The grid came out as planned: 92 clusters, 66
in the middle band, 4 in the south strips, 2 in the south gap, 6 in the
north strips, 2 in the north gap and 6 in each channel, 1,564 cells and
20,365 um2, with 10 more flops (5 on the ADC tree and 5 on the SPI tree,
688 um2) from the clock vote. The spare report on the placed database
found every cluster complete, 31 or 32 tie-low loads a cluster, and the
farthest site 172.9 um from a complete cluster, at 1,287.1 by 1,188.8 um
beside the code store.

Placed trial
~~~~~~~~~~~~

``scripts/path_families.tcl`` on both placed databases (ideal clocks,
placement parasitics, before the tree), functional mode, slow corner:

================  ===================  ===================  ==============================================
family            release 1.2 (ns)     release 1.3 (ns)     worst path in release 1.3
================  ===================  ===================  ==============================================
SRAM read         -0.683               -0.831               state store ``A_DOUT[37]`` to ``read_data[37]``
SRAM input        +0.333               -0.608               history ``host_phase[0]`` to bank 1 ``A_WEN``
history           -0.545               -1.193               state store ``read_data[32]`` to ``state_write_data[31]``
Kalman unit       -0.457               -1.316               state store ``read_data[32]`` to ``predicted_range[31]``
loop engine       -0.639               -1.409               state store ``read_data[32]`` to ``word_0_next[63]``
sample buffer     +0.725               -2.426               reset recovery of ``capture_data[32]``
correlator        +0.060               -0.148               ``read_host`` to ``row_start[3]``
state store       +0.419               -0.679               reset recovery of ``read_data[57]``
================  ===================  ===================  ==============================================

Two causes were read from the paths. The reset tree into the south channel
is the synthesis's buffer chain, which global placement spreads: in release
1.3 its last six buffers stand in a row along the top of the upper sample
buffers at y = 828 um and reach the channel registers 250 um below through
``buf_1`` cells at 0.9 to 1.3 ns of slew. The state store's read data
reach the loop engine's adder about 1 ns later than in release 1.2, in the
first five cells of the path, since global placement put the loop engine's
operand logic farther from the north channel. Both are placement spread,
not a spare in a path: no spare cell has a timed arc into the logic, and
the clusters take 2.2% of the cell area. The tree stage's repair rebuilds
such paths, so the trial went on to the tree before any change.

Tree, routing and ECO
~~~~~~~~~~~~~~~~~~~~~

=================================  ===================  ===================
stage, worst slack (ns)            release 1.2          release 1.3
=================================  ===================  ===================
tree and repair, setup / hold      +0.543 / +0.100      +0.407 / +0.100
global route and repair            +0.641 / +0.100      +0.542 / +0.100
final, flow's extraction           +0.367 / +0.100      +0.470 / +0.100
=================================  ===================  ===================

The tree stage balanced group A against group B to 0.400 ns at the slow
corner in shift (release 1.2: 0.404 ns). The 7_eco stage's SRAM trim left
the expected offsets at 0.349 to 0.429 ns. Six SRAMs stay above its
0.400 ns bound, since one more buffer would take each below the trim's
floor of 0.34 ns. The stage added 56 cells and resized 44 (release 1.2: 42
and 17).

First layout: a scan output unknown after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g130s-signoff`` on the first layout (DEF ``3b231409...``)::

   FAIL  routing      5 of 6 items passed, 1906 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for usbl_chip_130-spares: run once with --record, and commit it
   SIGNOFF FAIL usbl_chip_130-spares (not signed off): 30 passed; failed: routing, record

Setup +0.470 ns, hold +0.0998 ns, power 30.08 mW and 923,290 um2 of cells.
``record`` fails until a run with ``--record`` has written the
configuration's row, which r30 does.

The four-state reset simulation of the scan-inserted netlist then failed::

   UNKNOWN after reset at 158000: adc_cnv=0 adc_gain=0000 irq=0 tx_key=00 scan_out=00xx0000 spi_miso=z
   ERROR: tests/reset_sim/reset_tb.sv:106: RESET FAIL

Chains 4 and 5 ended on ``spare_51_flop_spi`` and ``spare_52_flop_spi``
ahead of their closing latches. A spare flop's reset is tied off, the SPI
clock stands still after reset, so the flop keeps its unknown start and
drives ``scan_out`` unknown in function. Functional flops with a reset, or
on a clock that runs, do not. The scan stitch now ends no strip on a spare
flop: the last other unit of the same tree takes its place, so the chain's
clock trees and latches stay as they were (commit dd7dca2). Layouts
without spares stitch exactly as before. The rest of the own checks were
not run on r27's layout, since the make target stops at the first failed
simulation.

Second layout: a clock leaf over its fanout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the stitch change the chains end on functional registers (chains 3 to
5 now end on SPI registers), and the placement and every later stage
changed a little: final setup +0.475 ns and hold +0.100 ns in the flow,
DEF ``38a9bfd9...``. ``make g130s-signoff``::

   FAIL  electrical   19 of 28 items passed, 131 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_3__00575_/X 10 (at most 8)
   SIGNOFF FAIL usbl_chip_130-spares (not signed off): 29 passed; failed: routing, electrical, record

The tree stage had left ``clknet_leaf_3__00575_`` with seven loads, five
correlator clock gates, a lower tree buffer and its driver's own leaf, and
the early SRAM clock then hung the head buffers of three SRAM branches on
it (sample buffers 2, 3 and 6). flow/sram_clock.tcl chose the first tree
net early enough for each SRAM without counting its loads. It now takes a
net only where the head buffer keeps it within the library's fanout limit
of 8, and otherwise goes one level up the tree, as it does for a net that
is not early enough. Release 1.2's chosen nets all stay within the limit
(its sign-off's fanout items pass), so its choices, buffer names and DEF do
not change; ``make g130-gds`` in the working tree rebuilt its DEF as
``320a9f74...`` to check it (r29).

The own checks of r28's layout were stopped when the layout was rebuilt,
and none of their results is used.

r28: fourth layout and its sign-off
-----------------------------------

Working tree at commit 5acf22c, DEF ``b5e5e116...``, GDS ``7beee8fd...``.
The flow's final timing on the sign-off's extraction gives setup +0.452 ns
and hold +0.098 ns (shift mode, fast corner). ``make g130s-signoff``:

::

   PASS  slack        57 of 57 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  electrical   28 of 28 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          27 of 27 items passed, 1651 s
   FAIL  routing      5 of 6 items passed, 1699 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...

The run was then killed by the kernel for memory, with r30's three lanes
and the extra rules beside it, so it printed no verdict and its faults,
goals and record items were not reached. It was run again on the same
layout with ``--record`` and its own ``--out``, beside CI and the decks::

   PASS  faults       3 of 3 items passed, 380 s
   figures: ... cell_area_um2=9.1422e+05 ... power_mw=28.957 period_ns=7.69 setup_slack_ns=0.45202 hold_slack_ns=0.097544 ...
   SIGNOFF OPEN usbl_chip_130-spares (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

Its figures are release 1.3's row of runs/signoff.csv. The first run's own
checks had run to the end:

=========================================  =========================  ==========================
check                                      release 1.2 (r25)          release 1.3 (r28)
=========================================  =========================  ==========================
clk_core skew, slow, SRAM pins counted     0.638 ns                   0.616 ns
shift groups A / B                         0.638 / 0.557 ns           0.599 / 0.572 ns
ADC insertion, slow                        1.98 ns                    2.08 ns
SRAM offsets                               0.322 to 0.386 ns          0.307 to 0.420 ns
hold buffers                               0.81% (644)                0.49% (402)
utilization                                52.9%                      53.4%
chains                                     971 to 972                 984 to 985
IR shift, VDD / VSS at 1.25 x              3.71 / 3.88 mV             3.78 / 3.77 mV
IR func, VDD / VSS at 1.25 x               4.99 / 5.72 mV             5.82 / 9.08 mV
clock gating                               60.9%                      60.2%
spare report, placed and final             none                       PASS, farthest 172.9 um
=========================================  =========================  ==========================

The shift simulation passed through all eight chains (15,734 captured bits
compared, none differing), the reset simulation passed (202 samples), the
``spi_miso`` hold is the ``spi_sclk`` high time + 2.45 ns, the wire layer
check found 51,519 signal nets on Metal1 to Metal5, the floorplan check
passed every row, our own equivalence proof passed, and every check's bad
input failed as it must. The crosstalk trial flags one net, as on every
earlier layout. The functional drop on VSS rose from 5.72 to 9.08 mV at
1.25 times the power, against 24 mV, while VDD's rose from 4.99 to
5.82 mV; the cause was not traced.

The make target stopped after the grade's part, which returned the sign-off
run's failure, so the spare report, its bad input and the 117.5 MHz timing
were run by hand on r28's layout with the same commands (the target now
runs them whatever that part returns). The spare report passed on the
placed and the final database, and failed on its bad input as it must. The
117.5 MHz configuration (``signoff/usbl_chip_130_spares_117.toml``,
``--only timing``, its own ``--out``) gave::

   figures: period_ns=8.51 setup_slack_ns=0.71545 hold_slack_ns=0.097544 ...
   SIGNOFF PARTIAL usbl_chip_130-spares-117 (not signed off): 8 passed

``make views RELEASE=1.3`` wrote the hand-off views with the spare list
(1,574 lines) into build/views_130s.

r30: make signoff from a clean clone
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
5acf22c, three lanes. The layouts rebuilt with the recorded DEFs of release
1.0 (``c6b73451...``), release 1.2 (``320a9f74...``) and release 1.3
(``b5e5e116...``, equal to r28's), and the sign-off runs had passed their
first items (release 1.0 to ``coverage``) when every run of the session
was stopped by a restart of the shell that had started them. No verdict
came from r30, and release 1.1's ECO was not reached.

r31: release 1.3's GDS
----------------------

``make extra-rules strict-antenna RELEASE=1.3`` on r28's GDS
(``7beee8fd...``), the first attempt stopped to give r30 memory and then
run again, beside the record run and CI.

=====================================  ======================================  ========
deck                                   result                                  time
=====================================  ======================================  ========
kit's extra rules (sign-off ``drc``)   PASS, 3 of 3 items                      3,122 s
strict antenna deck                    0 markers in 31 rules                   35.4 min
=====================================  ======================================  ========

As for release 1.2, the 879 markers inside the pad cells, where a bond pad
meets its I/O cell, are not counted by the sign-off.

r29: release run
----------------

``signoff run signoff/usbl_chip_130_spares.toml -j 4 --release --out
build/release_130s`` on r28's layout, working tree at commit 2ecc1dd::

   PASS  faults       3 of 3 items passed, 463 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL usbl_chip_130-spares (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels

It fails on ``routing:top_layer`` alone, since the release bars allow no
open item, as releases 1.1 and 1.2 did (r19, r24).
