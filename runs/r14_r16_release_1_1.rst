Runs r14 to r16: the release 1.1 ECO
=====================================

Release 1.1 adds ``REVISION`` and ``SYNC_CTRL`` (specification, section
Release 1.1) by a script on release 1.0's final database. Each run below
first builds release 1.0 with ``make gds``, whose final DEF hashes as in r13
(``c6b73451...``), then the ECO stage (``eco/eco1_layout.tcl``), its GDS and
the sign-off of ``usbl_chip-eco1``.

r14: first layout of the ECO
----------------------------

r14 ran in the working tree at commit 255b25b (script) with the
configuration of 0801897. The stage took 7 s on 8 threads; the detailed
router cleared its 12 violations in one iteration. The sign-off failed:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 102 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core.u_control.request_address[0]$_DFF_PN0_/Q 9 (at most 8)
   FAIL  routing      5 of 6 items passed, 1454 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for usbl_chip-eco1: run once with --record, and commit it
   SIGNOFF FAIL usbl_chip-eco1 (not signed off): 28 passed; failed: routing, electrical, record

The fanout item failed at all nine mode and corner pairs. Address bit 0 of
the request register already drove six inputs, and the first netlist change
hung three more on it: the ``REVISION`` bit 16 gate, the ``SYNC_CTRL`` read
gate and the write enable. The kit's Liberty allows eight. The fix decodes
0x0019 once in an AND2 that alone reads bit 0 and feeds the other three
(16 cells instead of 15), and the script now stops when a net that a new
cell reads drives more than eight inputs. That guard, put into r14's script
on release 1.0's database, stopped it with
``eco: net u_core.u_control.request_address\[0\] drives 9 inputs, more
than 8``.

The ``top_layer`` item is release 1.0's fault of the check (42 bond pads on
TopMetal2) and got its own ``tool:`` row for the new configuration. The
record check needs one recorded run, which r15 is.

Everything else passed in r14, among it ``frozen`` (15 cells added, 44 nets
rerouted), ``equiv`` against the resynthesized patched RTL, ``rtl``,
``gatesim``, ``mutants`` and ``slack`` (+0.714 ns setup, +0.096 ns hold).

r15: the ECO from a clean clone, recorded
-----------------------------------------

r15 is ``make gds`` then ``make eco1-signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit 74a2ab7, with the build folder empty. The ECO stage
gave the same DEF in the working tree and in the clone. The sign-off took
30 minutes on the machine's 15 cores:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 113 s
   PASS  slack        57 of 57 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  bench        17 of 17 items passed, 173 s
   PASS  frozen       7 of 7 items passed, 209 s
   PASS  rtl          7 of 7 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 880 s
   PASS  drc          3 of 3 items passed, 1368 s
   PASS  lvs          27 of 27 items passed, 1427 s
   OPEN  routing      5 of 6 items passed, 1465 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ... [open: tool: ...]
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN usbl_chip-eco1 (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record

``lock`` is not applicable in a clone; it passed in the working tree. The
three faults of the configuration came in after r15 started and ran on
their own (``--only faults``, commit a40d209): each was caught by the
release run's bench run.

=========================  ===========  ===========  =========
item                       release 1.0  r14          r15
                           (r13)
=========================  ===========  ===========  =========
cells added (frozen)       n/a          15           16
cells removed, resized,    n/a          0            0
moved
nets rerouted              n/a          44           46
fanout over 8              0            1 pin        0
setup slack, ns            +0.714       +0.714       +0.714
hold slack, ns             +0.096       +0.096       +0.096
power, typical, mW         25.07        25.08        25.08
cell area, um2             888,787      889,009      889,016
cells after synthesis      38,132       38,312       38,312
registers in chains        7,772        7,773        7,773
=========================  ===========  ===========  =========

The new cells moved at most 9.27 um (the scan flop) from the mean place of
their pins. Their own paths, from ``make eco1-paths`` on r15's extraction,
are far from the chip's worst:

=======================================  ===========  ==========
endpoint                                 worst setup  worst hold
=======================================  ===========  ==========
``sync_falling`` D                       +4.807       +0.298
``sync_falling`` SCD (shift, capture)    +23.983      +0.198
``request_data[15]`` SCD (next in chain) +23.736      +0.191
``spi_read_data[0]`` D                   +1.922       +0.374
``spi_read_data[16]`` D                  +1.591       +0.349
=======================================  ===========  ==========

No hold cell was needed. The flow's final timing report on the ECO layout
reads the same worst slacks as release 1.0's (+0.711 ns setup, +0.097 ns
hold).

r16: release run
----------------

r16 is ``signoff run signoff/usbl_chip_eco1.toml --release`` on r15's
layout, in r15's clone brought to commit 6603b94, which adds the three
faults and the recorded figures. The release bars count every open item as
a failure, so the ``top_layer`` row fails it, as expected:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1538 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 262 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL usbl_chip-eco1 (not signed off): 30 passed; failed: routing; not applicable: lock, rebuilt, levels

Every other check passed, the three faults were caught, and the record check
found each of r15's figures again.

Own checks on r15
-----------------

=========================  ===================================================
check                      r15
=========================  ===================================================
shift simulation           SHIFT PASS in all three runs; 7,773 register values
                           a load, 15,530 captured bits, none differing
shift bad inputs           release 1.0's four and the ECO's two (release 1.0's
                           chain definition; the new register left out of
                           chain 5) each fail as they must
reset simulations          RESET PASS, synthesized and scan netlists
equivalence                EQUIVALENT, ECO netlist against the patched RTL
floorplan                  PASS; chains of 971 to 972 flops, 0 of 7,773 scan
                           flops outside the chains
clock skew, func           clk_core 0.419 ns slow; adc_clk 0.172; spi_clk 0.084
clock skew, shift groups   A 0.342 ns, B 0.407 ns (slow)
ADC insertion delay        1.877 ns (slow), limit 3.5
hold buffers               742, 0.90% of cell area
IR drop, shift             3.92 / 4.17 mV at 1.25 x 56.40 mW (VDD / VSS)
IR drop, func              5.54 / 6.57 mV at 1.25 x 19.30 mW
wire layers                50,775 signal nets, Metal1 to Metal5
``spi_miso`` output hold   sclk high time + 2.330 ns (fast corner)
clock gating               4,740 of 7,774 registers (61.0%), 122 gates
=========================  ===================================================

``make eco1-views`` wrote every hand-off view of release 1.1 in the clone,
with chain 5 at 972 registers in its chain definition.

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 7c2b5cc, with an empty ``HOME``, ran
beside r16 and ended ``8 passed, 0 failed`` in 48 minutes. The new step,
``ci-eco1-bench``, runs release 1.1's bench with coverage and mutants on the
patched sources. CI does not build the ECO's layout, which starts from
release 1.0's final database.

Not run
-------

The kit's extra DRC rules and the strict antenna deck were not run on the
ECO's GDS; they last ran on release 1.0's r13 GDS. The ECO's GDS was not
compared with r13's beyond the sign-off's DRC and LVS. The GDS of release
1.0 built in r15's clone differs from the working tree's only in the date
fields of its library and cell headers: a probe that blanks those fields
gave the same hash for both.
