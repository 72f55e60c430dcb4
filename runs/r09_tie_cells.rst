Run r09: SRAM tie cells placed in their channels
================================================

Up to r08 the floorplan check on the placed database failed one item:
sample buffer 6 had 49% of its connected cells on its pin side, against
over 50%. We listed the cells of that buffer and of buffer 5 on the r07
placement. Most of them were tie cells, one for each of the SRAM's tied
test, mask and unused data pins (119 for a 512x32 buffer, 207 for a 512x64
bank). On buffers 5 and 6, 68 and 78 of them stood just above the SRAM's
north edge, while the pins are on its south edge. By the
routed database the same cells stood in the channel, at the pins.

The cause was the channel regions of the placement stage. Each channel is
a region that holds the capture registers at the SRAMs' pins, and a region
keeps out every cell that is not a member. Global placement therefore put
the inner rows' tie cells on the far side of their SRAM. The detailed
placement of the clock tree stage, after the regions are removed, moved
all 1,780 of them next to their pins (its log reports 1,780 moves), so the
routed layout never had the fault. On the placed database the tied pins'
wires were led round the SRAM, and the timing-driven placement saw them so.

The fix adds each SRAM's own tie cells to the group of the channel that its
pins face (flow/place.tcl, commit e25cff4): 952 cells in the south channel
and 828 in the north one. Nothing else in the flow changed. r09 was laid out
from commit f2eb7b3, which also gives the final DEF an empty make recipe, so
that the GDS is streamed again whenever the DEF changes.

Placement
---------

=====================================  ==========  ==========
figure, placed database                r07         r09
=====================================  ==========  ==========
pins face logic, sample buffer 6       49%         88%
pins face logic, worst SRAM            49%         86%
half-perimeter wire length (mm)        3,436       3,096
worst setup slack, estimate (ns)       -1.204      -1.392
worst setup slack after the tree (ns)  +0.618      +0.719
=====================================  ==========  ==========

Whole sign-off
--------------

The sign-off command (version 1.6d) ran whole on r09 with ``--record``, so
runs/signoff.csv now holds r09's figures:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 132 s
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed   VDD 0.190%, VSS 0.188%
   PASS  lvs          27 of 27 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      5 of 6 items passed, 1424 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN usbl_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

==========================  ==========  ==========
figure                      r07         r09
==========================  ==========  ==========
setup slack (ns)            +0.843      +0.250
hold slack (ns)             +0.054      +0.084
wire length (mm)            3,943       3,878
standard-cell area (mm2)    0.889       0.886
power, workload (mW)        31.82       31.73
IR drop, sign-off           0.20%       0.19%
bench, RTL simulation (s)   27.5        27.9
==========================  ==========  ==========

Setup slack fell by 0.59 ns and still meets. The worst path is now in the
loop engine, from ``delta[0]`` to ``state_write_data[63]`` at the slow
corner in ``func``: a 30-level carry chain of two-input gates that takes
7.55 ns of the 8.51 ns period, with 0.71 ns in the first flop's clock to
output at a load of 83 fF. After the clock tree the flow's estimate of the
worst setup slack was +0.72 ns, so the loss comes from routing onward. The worst hold path is in
``shift`` and ``capture`` at the fast corner. No ECO was needed, since no
check finds a violation on the routed database.

The ``top_layer`` item was tried again with version 1.6d, alone on the r07
layout at the start of this run (``--only routing``, 1,306 s) and in the
whole run on r09, and counted the same 42 bond pads both times.

Own checks on r09
-----------------

=============================  =================================  ==========
check                          r09                                limit
=============================  =================================  ==========
floorplan, placed              pass, every SRAM 86% or more       over 50%
floorplan, routed              pass, sample buffer 6 at 98%       over 50%
shift simulation               3 runs pass, 15,528 captured bits  no mismatch
                               compared, none differing
reset simulation               202 output samples, 0 unknown      0
skew, func                     0.349 ns clk_core slow             0.7 ns
skew, shift groups             A 0.313 ns, B 0.368 ns slow        0.7 ns
ADC insertion                  1.70 ns slow                       3.5 ns
hold buffers                   320, 0.39% of cell area            10%
utilization, routed            52.8%, core 2,030 um square        53%
IR, shift, 1.25 x 56.2 mW      4.10 mV VDD, 3.76 mV VSS           24 mV
IR, func, 1.25 x 23.8 mW       5.05 mV VDD, 4.92 mV VSS           24 mV
signal wire layers             Metal1 to Metal5 (50,801 nets)     Metal5
=============================  =================================  ==========

The clock and IR checks read the SPEF that the sign-off run extracted. The
functional VSS drop fell from 8.53 to 4.92 mV. Its worst point is now at
the clock delay buffers beside the ``clk_core`` pad. We did not locate
r07's worst point, since its maps were drawn at one scale for the whole
rail.

A stricter run-time form of the kit's antenna deck, which gives no credit
to a diffusion that only a higher metal joins, ran on the r09 GDS in 34
minutes and found no marker in any of its 31 rules.

Extra rules and run r10
-----------------------

The kit's extra rules, in a run-time copy of the configuration with
``extra_rules = true`` (``--only drc``, 2,985 s), found two markers on the
r09 GDS:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2985 s
         fail rule/M2Fil.b: 2 of 'Min. Metal2:filler space = 0.42' at (1945.92, 1019.34) in usbl_chip

Two pieces of one Metal2 fill square, cut by a wire, faced each other
diagonally across the wire's corner, 0.14 um apart in x and 0.35 um in y.
Each piece keeps its largest rectangle, and nothing held the rectangles of
one square apart. The fill script now drops the smaller box of every pair
of fill boxes closer than 0.42 um (commit ddb674f). On r09 that removed one
box of 2 um2 on Metal2 and changed nothing else.

Run r10 is the whole sign-off again on r09's layout with the new GDS
(commit ddb674f, without ``--record``), and the extra-rules run on that GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1847 s
   PASS  lvs          27 of 27 items passed, 1844 s
   OPEN  routing      5 of 6 items passed, 2034 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN usbl_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The extra-rules run on r10's GDS (``--only drc``) found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3582 s

Every recorded figure equalled r09's. The bench's eleven runs took 30.5 s
in r10's RTL simulation, against 27.9 s in r09. The extra-rules run shared
the machine with it.
