Run r12: release run of release 1.0
===================================

r12 is ``signoff run signoff/usbl_chip.toml --release`` on the layout of
run r11 (commit 80cd533), run once in the working tree, whose final DEF and
netlist equal the r11 clone's byte for byte. The release bars count every
open item as a failure, so the ``top_layer`` row of signoff/pending fails
it, as expected.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        57 of 57 items passed
   PASS  lvs          27 of 27 items passed, 1503 s
   PASS  drc          3 of 3 items passed, 1508 s
   FAIL  routing      5 of 6 items passed, 1633 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ... [open: tool: ...]
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL usbl_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Every check but ``routing`` passed, and its only failing item is
``top_layer``. The record check found every figure of r11 again. The
release left the kit's extra rules out, as it does above 10,000 cells; they
passed in a run of their own on r11's layout (runs/r11_eco.rst).

The run also reported these notes, none of them a failure:

* The mutants check set aside mutants 7 and 103 by its rule, and left three
  survivors (15, 97 and 98), which doc/verification.rst lists.
* The rtl check rests 282 of 25,843 compare points on 20,000 random cycles
  rather than a proof (284 of 25,842 on r05).
* The false paths on the scan data pins in ``func`` (constraints/func.sdc,
  the scan section) are not proved by sign-off. The SDC names the proof, the
  equivalence of the scan-inserted netlist with the RTL with ``scan_en`` at
  0, which passes in r11 and r12.
* The antenna check has no ``ANTENNAGATEAREA`` for the bond pads and output
  pads, and the DRC leaves 879 markers uncounted inside the kit's black
  boxes where a bond pad meets its pad cell.
* Power leaves out glitches and the pads' own current, and IR drop is
  static with ideal supplies at the 14 VDD and 6 VSS feed points.
