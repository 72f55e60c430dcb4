Runs r17 to r19: release 1.1 from the patched synthesis
=======================================================

Runs r14 to r16 built release 1.1 with gates written into the ECO script by
hand. From r17 on, the ECO takes the changed registers' fan-in cones from the
patched RTL's synthesis, splices them into release 1.0's final netlist and
lets the layout tool's netlist update keep what still serves (doc/plan.rst,
Release 1.1). The same script now also mends two items of release 1.0's
layout: the slew of the state store's ``A_DIN[42]`` with switching
neighbours, and the 0.1 ns hold margin that the 7_eco stage missed by 4 ps.

r17 is ``make eco1-signoff`` in the working tree at commit bd3b07b, on a
machine shared with other jobs (load about 13). r18 is ``make signoff
ECO1_SIGNOFF_FLAGS=--record`` in a clean clone of commit abd3152: release
1.0 rebuilt, signed off and checked, then the ECO, its sign-off and its own
checks. r19 is the release run of ``usbl_chip-eco1`` in a clean clone of
commit b8b5904, with the bench of commit 1fdd55d.

The ECO
-------

The script first times release 1.0's final layout on its extraction, then
repairs it, then brings the new logic in. Its log in r18:

.. code-block:: text

   timing before worst         setup   0.711  hold   0.097
   timing repaired worst         setup   0.711  hold   0.101
   [INFO ECO-0020] Of 42006 inputs of registers, blocks and output ports 7 get another signal.
     15 gates of the new netlist come, 0 signals are mended by a few gates, 30 inputs of gates move.
     The solver proved 148 nets equal and gave up on 0.
   [INFO ECO-0023] Of 217889 cells 8 go and 23 come; 29 pins of cells that stay change nets; 59 nets have other pins.
   eco: 23 cells from the netlist, 3 from repair, 2 resized, 8 removed; scan link
     u_core.u_control.sync_previous$_DFF_PN0_ -> u_core.u_control.sync_falling$_DFFE_PN0P_ -> u_core.u_control.request_data\[15\]$_DFF_PN0_
   eco: slew repair resized eco16832 from sg13g2_inv_1 to sg13g2_inv_2
   eco: slew repair added load_slew16838 sg13g2_buf_1   (and three more)
   eco: 72 nets with changed pins to route
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.

The splice held 345 cells in the cones of 28 registers (``make
eco1-cones``: 321 in release 1.0's synthesis). The netlist update found all
but 15 of the cones' gates among the released logic. The first detailed
route left 31 violations, which its next iteration cleared; two antenna
violations followed, and a diode repair with one more route left none. The
frozen check then reads:

=========================  ======  =====  ==========================================
frozen figure              r18     bound  from
=========================  ======  =====  ==========================================
cells added                30      35     23 of the netlist, 3 hold, 4 slew buffers
cells removed              8       24     4 gates and 4 repair inverters of the old cones
cells resized              2       2      ``hold15938`` up, ``load_slew13599`` down
cells moved                0       0
nets rerouted              96      105
ports, pins, pin order,    0       0      ``clock_tree`` allows the new sink
outline, placement, clock
tree changes
=========================  ======  =====  ==========================================

The bounds come from the cones' growth in synthesis (24 cells) and the
repairs (doc/plan.rst, Placement and routing). They were set after r17's
layout had shown what the netlist update and the repairs add, so they check
that later runs stay there rather than foretell the first. No new or resized
cell moved more than 8.87 um from where the netlist update or the repair put
it. The ECO's DEF hashes the same in r17's working tree and r18's clone
(``05cff245...``), on 4 and on 8 threads.

Release 1.0's items
-------------------

``make eco1-crosstalk`` in r18 shows the ``A_DIN[42]`` net on both layouts,
each on its own extraction, and a slew repair tried and taken back:

=====================================  ================  ================
item                                   release 1.0       release 1.1 (r18)
=====================================  ================  ================
driver (``hold15938``)                 ``sg13g2_buf_1``  ``sg13g2_buf_2``
slew at the pin, slow corner           0.442 ns          0.227 ns
slew at the pin, fast corner           0.151 ns          0.083 ns
estimate with switching neighbours     0.556 ns (7_eco   no net flagged
                                       stage's log)
trial slew repair                      one net into a    nothing to
                                       block needing a   change
                                       sharper edge,
                                       driver resized
=====================================  ================  ================

Both trials also report one net ahead of set or reset pins that switching
neighbours could flip, which they leave as it is; we did not find which net
it is (see runs/r20_r21_replaced_machine.rst for a later attempt).

Hold, from the sign-off's slack items of r18 (ns, at least 0):

==============================  ===========  ===========
mode and corner                 release 1.0  release 1.1
==============================  ===========  ===========
func, fast                      0.0964       0.1129
shift, fast                     0.0964       0.1004
capture, fast                   0.0964       0.1004
func, slow                      0.3482       0.3482
shift and capture, slow         0.2884       0.2909
func, typical                   0.1970       0.1970
shift and capture, typical      0.1693       0.1723
==============================  ===========  ===========

Setup moved by at most 1.8 ps in any mode and corner (func slow 0.7136 to
0.7135 ns, shift and capture slow 4.2588 to 4.2570 ns). The two ends under
0.1 ns in release 1.0, ``A_DIN[5]`` and a correlator scan input, end at
0.136 and 0.135 ns; the hold repair aimed them at 0.12 ns. The worst hold is
now an end that the ECO did not touch, ``request_data[26]`` in shift and
capture at 0.1004 ns. The flow's own timing report on the ECO's extraction
reads +0.711 ns setup and +0.101 ns hold.

Sign-off
--------

.. code-block:: text

   r18, release 1.0:
   OPEN  routing      5 of 6 items passed, 1766 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...
   SIGNOFF OPEN usbl_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

   r18, release 1.1:
   PASS  frozen       7 of 7 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 172 s
   OPEN  routing      5 of 6 items passed, 1711 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 208 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN usbl_chip-eco1 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, record

The release 1.0 layout of r18 hashes as r13's (``c6b73451...``). r17 gave
the same verdict for release 1.1 as r18. ``top_layer`` is the fault of the
check given in signoff/pending, with the same 42 bond pads in both
configurations; scripts/check_wire_layers.py finds every routed signal wire
of both DEFs on Metal1 to Metal5. In both runs the sign-off noted that the
bench's runs took 40 to 41 s together, over the 40 s that it asks for, on a
loaded machine; release 1.0's unchanged bench took 25.7 s in r15.

r18 recorded the figures of ``usbl_chip-eco1`` that moved: hold 0.0964 to
0.1004 ns, setup 0.7136 to 0.7135 ns, cell area 889,016 to 889,032 um2,
power 25.080 to 25.081 mW and wire length 3.884 to 3.886 m.

Release run r19
---------------

r19 is ``make eco1-gds`` then ``signoff run signoff/usbl_chip_eco1.toml
--release`` in a clean clone of commit b8b5904, which carries r18's
recorded figures and the bench of commit 1fdd55d. It rebuilt release 1.0
and the ECO, whose DEF hashed as r18's. The release bars count every open
item as a failure, so the ``top_layer`` row fails it, as in r16:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 351 s
         note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     7 of 7 items passed, 671 s
   PASS  mutants      2 of 2 items passed, 1193 s
   FAIL  routing      5 of 6 items passed, 1764 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 182 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL usbl_chip-eco1 (not signed off): 30 passed; failed: routing; not applicable: lock, rebuilt, levels

Every other check passed: lines 1,390 of 1,390 and branches 658 of 661
covered, mutants 29 of 30 and 18 of 20 in control logic (103 set aside),
each of the three faults caught by the release run, and every figure that
r18 recorded found again. ``lock`` is not applicable in a clone, which has
no locked copy beside it; it passed in r17 in the working tree. A
bench-only run right after, on the quiet machine, took 33.8 s for the
twelve runs and raised no note.

Own checks in r18
-----------------

=========================  ===============================================
check                      release 1.1, r18
=========================  ===============================================
shift simulation           SHIFT PASS in all three runs through all eight
                           chains, ``sync_falling`` loaded and unloaded
                           in chain 5
shift bad inputs           release 1.0's four and the ECO's two each fail
reset simulations          RESET PASS, synthesized and scan netlists
equivalence                EQUIVALENT, ECO netlist against the patched RTL
floorplan                  PASS; chains of 971 to 972 flops
clock skew, func           clk_core 0.420 ns slow; adc_clk 0.172; spi_clk
                           0.084
clock skew, shift groups   A 0.342 ns, B 0.408 ns (slow)
ADC insertion delay        1.877 ns (slow), limit 3.5
hold buffers               745, 0.90% of cell area
IR drop, shift             3.92 / 4.17 mV at 1.25 x 56.40 mW (VDD / VSS)
IR drop, func              5.54 / 6.57 mV at 1.25 x 19.30 mW
wire layers                50,781 signal nets, Metal1 to Metal5
``spi_miso`` output hold   sclk high time + 2.330 ns (fast corner)
clock gating               4,740 of 7,774 registers (61.0%), 122 gates
=========================  ===============================================

Release 1.0's own checks in r18 gave its figures of r13 again.

Mutants
-------

Mutant 103 of the control draw (``busy`` stuck at 1 in the Kalman unit)
was a survivor in r17 and in r18's release 1.1 run (17 of 20 caught in
control logic) and set aside in r18's release 1.0 run (18 of 20). The
check's proof that sets it aside runs on a limit of 24 CPU-seconds, which
it passes or misses with the machine's load; doc/verification.rst gives the
measurements and the argument that no test can see the mutant at the ports.

Not run
-------

The kit's extra DRC rules and the strict antenna deck were not run on the
release 1.1 GDS of r18; they last ran on release 1.0's r13 GDS. r18 ran
release 1.1's sign-off with the bench of commit abd3152; the bench of
commit 1fdd55d, which adds the release run's new checks, ran in r19 and in
the partial runs of its development. The hand-off views of release 1.1 were
not written in r18.
