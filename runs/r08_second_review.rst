Run r08: directed tests for the second plan review, on the r07 layout
======================================================================

The second review of the plan gave four failing cases (doc/design_review.rst,
rows S1 to S4). Each now has a directed test, run on the design as it stands:
RTL of the freeze (commit b3ff940) and the r07 layout (commit 30f622c). All
four held for the plan but not for the design, which already had the fix,
so neither the RTL nor the layout changed. Each test was also run on a copy
with the case's fault put back, and failed there.

==  ===========================  ==========================  ==================================
id  test                         result on the design        with the fault put back
==  ===========================  ==========================  ==================================
S1  pattern generator load and   pass: 7,764 functional      entry register dropped from the
    capture checks; capture run  registers each loaded and   definition: shared load bit and
    against captured bits        observed; 15,528 captured   lost captured bit reported;
                                 bits unloaded, none         bypassed in the netlist: 489 of
                                 differing                   15,528 captured bits differ
S2  bench ``test=hostwrite``,    pass: four entries written  write waits for a Kalman update
    part one                     in eight back-to-back       and a new frame replaces it:
                                 frames read back at once    entries read back as zero
S3  bench ``test=doppler``       pass: prompt sums add to    no per-chip step: loop word 0
                                 0.998 of their magnitudes   stays at phase0
                                 (model); phase0 + 10 freq
                                 after the loop update
S4  bench ``test=hostwrite``,    pass: 18 probes before the  host may start during a job:
    part two                     job, 30 after, none lost;   read-backs that are neither
                                 turn between 13,886 and     outcome from 13,998 ns on
                                 13,894 ns, sweep to 14,126
==  ===========================  ==========================  ==================================

The shift simulation figures are from the r07 netlist (build/dft, own
check). The bench figures are from the sign-off's bench group at commit
0c77541: eleven runs, 25.2 s together, coverage and mutants unchanged.

Whole sign-off
--------------

With the two new bench runs the whole sign-off ran again on the r07 layout
(command version 1.6d, commit 5433554). The gate-level simulation now runs
all eleven runs on the synthesis netlist and the routed netlist; the record
check compared every recorded figure with r07 and found them equal. Excerpt:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 100 s
   PASS  coverage     8 of 8 items passed, 177 s
   PASS  gatesim      22 of 22 items passed, 407 s
   PASS  mutants      2 of 2 items passed, 582 s
   OPEN  routing      5 of 6 items passed, 1412 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN usbl_chip (not signed off): 29 passed; open: routing

The eleven runs took 27.5 s in the RTL simulation of this run, against the
40 s that the sign-off allows. The ``top_layer`` item, a fault of the check
listed in signoff/pending, was tried again with version 1.6d, first alone
(``--only routing``) and then in the whole run, and counted the same 42
pad shapes. Timing, power and IR figures are those of r07, since the layout
did not change.
