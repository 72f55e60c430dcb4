Runs r20 and r21: both releases on a replaced machine, extra decks on 1.1
========================================================================

The machine was replaced again, so the build cache started empty. r20 is
``make signoff`` of commit 329270f from a clean clone: release 1.0 rebuilt
and signed off, then the release 1.1 ECO built on it and signed off, each
with its own checks. It ran without ``--record``, so the record check of
each configuration compared its figures with runs/signoff.csv (r11 for
release 1.0, r18 for release 1.1). The whole run took 85 minutes on 8
threads.

r21 is the kit's extra DRC rules and the strict form of its antenna deck on
release 1.1's GDS, which had run only on release 1.0's (r13). Both ran from
the working tree at commit 72eb310, which adds ``make extra-rules`` and
``make strict-antenna`` for them, on a GDS streamed there from a DEF equal
to r20's.

Sign-off, r20
-------------

.. code-block:: text

   release 1.0:
   OPEN  routing      5 of 6 items passed, 1751 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN usbl_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

   release 1.1:
   PASS  frozen       7 of 7 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 1367 s
   OPEN  routing      5 of 6 items passed, 2023 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 224 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN usbl_chip-eco1 (not signed off): 30 passed; open: routing; not applicable: lock, rebuilt, levels

Both final DEFs hash as before: release 1.0 as r13's and r18's
(``c6b73451...``), release 1.1 as r17's and r18's (``05cff245...``). Each
record check found all 16 recorded figures again, among them setup
+0.7136 and +0.7135 ns and hold +0.0964 and +0.1004 ns for releases 1.0
and 1.1. The ``top_layer`` item, tried again with sign-off 1.6d, found
the same 42 bond pads on TopMetal2 in both configurations, so its
``tool:`` rows stand; scripts/check_wire_layers.py read 50,759 and 50,781
signal nets, all on Metal1 to Metal5.

The bench's twelve runs took 32.3 s in release 1.0's run and 32.5 s in
release 1.1's (the sign-off's ``rtl_simulation_s``), and the sign-off gave
no note on their time. A bench-only run of release 1.1 in the working tree
during r20's synthesis took 45.8 s and was noted as over 40 s, so the
figure still follows the machine's load.

Mutant 103 (Kalman ``busy``) was set aside by rule in release 1.0's run and
survived in release 1.1's, which gave 17 of 20 in control logic, against
the threshold of 14. This is the load-dependent outcome that
doc/verification.rst describes.

Own checks, r20
---------------

Every own check of both releases passed with the figures of r18: the shift
simulation in all three runs through all eight chains (``sync_falling``
loaded and unloaded in chain 5 of release 1.1), the four bad inputs and the
ECO's two each failing as they must, both reset simulations, the
equivalence of the ECO netlist with the patched RTL (exit 0), the floorplan
check (chains of 971 to 972 flops), skew (clk_core 0.420 ns, groups A 0.342
and B 0.408 ns, slow), 745 hold buffers (0.90%), IR drop shift 3.92 / 4.17 mV
and func 5.54 / 6.57 mV at 1.25 times the power, ``spi_miso`` hold of the
sclk high time + 2.330 ns and clock gating at 61.0%.

Extra rules and strict antenna deck, r21
----------------------------------------

.. code-block:: text

   make extra-rules RELEASE=1.1
   PASS  drc          3 of 3 items passed, 3371 s
         note: not counted: 879 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

   make strict-antenna RELEASE=1.1
   MARKERS PASS: 0 markers in 31 rules of build/strict_antenna_1.1/antenna.lyrdb

The 879 markers at the bond pads are inside the pad cells and were also
reported on release 1.0's GDS. The strict deck took 42 minutes on one core.
scripts/count_markers.py fails on a report with one marker and on a file
that is no report (``make strict-antenna-bad-input``, run ahead of each
deck run).

The GDS that r21 read was streamed in the working tree, not in r20's clone.
Its hash differs from r20's, and with the date fields of the library and
cell headers set to zero both hash the same (``78c5a380...``), so the two
files hold the same layout.

Crosstalk estimate
------------------

The layout tool's crosstalk trial (``make eco1-crosstalk``) still reports
one net ahead of a set or reset pin, or into a block, that switching
neighbours could flip, on both releases, and does not name it. ``make
eco1-crosstalk-probe`` tries to find it on the ECO's layout by repeating the
trial with only half of the 10,327 candidate pins connected (3,734 nets into
the SRAMs and onto set and reset pins). The count does not add up over the
halves: 10 nets are flagged with the first half alone and 4 with the second,
against 1 with all connected, since each disconnection changes what the
neighbours switch. The probe therefore stops with status 1 and the net stays
unnamed. No limit of the specification asks for crosstalk,
and the sign-off command names no such check.

Not run
-------

The extra rules and the strict deck were not run on r20's own GDS. The
release run was not repeated, since no design, constraint or flow file has
changed since r19.
