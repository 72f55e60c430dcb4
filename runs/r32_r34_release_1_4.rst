Runs r32 to r34: release 1.4, the functional repair of both parts
=================================================================

Release 1.4 repairs four faults of release 1.1's function (specification,
section Release 1.4). r32 is the work in the working tree: a metal-only
trial on release 1.3's spares, then three pairs of layouts, one for each
part. r33 is the whole sign-off of both parts with ``--record`` and every
own check, and r34 the bench and faults again once the bench had its fifth
scenario. Layout runs pin 8 threads (7 for the 130 MHz part when both ran
side by side), own checks 4.

r32: trials
-----------

**Metal-only trial.** A plan was written that finds, by the function of
each changed register input over random and directed words, the released
nets that the repair needs, and puts the new gates on the nearest spare
cells. On release 1.3's netlist it met every changed register input of the
first repaired RTL (carrier error ``Q_P``) with 12 spare cells: 2 flops, 7
gates and 3 tie nets. The carrier error was then changed (below), and its
new form needs two 32-bit compares and a select in the loop engine, which
the clusters within reach do not hold. The trial was dropped and its
scripts were not kept; both parts are laid out anew instead.

**First pair.** Carrier error ``~I_P`` with the sign of ``Q_P`` past a
quarter turn. The bench's ``carrier_lock`` had shown that ``Q_P`` alone
stalls an element that starts exactly half a turn away (element 5,
3.11 rad off after 40 chips). Both layouts reached GDS, and their partial
sign-offs were stopped when the release 1.4 review showed case C1:
that error falls to 0 at a quarter turn, so a carrier 1 degree a chip off
the NCO holds a loop there for 339 updates. The error became the larger of
``|I_P|`` and ``|Q_P|`` with the sign of ``Q_P``, and the review's C2 and
C3 changed the correlator too.

**Second pair.** The 117.5 MHz part's four-state reset simulation failed:

::

   UNKNOWN after reset at 252000: adc_cnv=1 adc_gain=0000 irq=0 tx_key=00 scan_out=x0000000 spi_miso=z
   reset: 202 output samples, 196 with an unknown output

Chain 7 ended on ``u_state_store.read_data[59]``, which loads the SRAM's
output every cycle and is unknown until the first read. The stitch already
kept spare flops off the chain ends. With ``SCAN_END_KNOWN=1`` (release 1.4
only, so that releases 1.0 to 1.3 stitch as before) it also keeps a
register loaded straight from an SRAM output off a strip's end.

**Third pair.** Shift simulation, reset simulation and equivalence (scan
held off) pass on both parts; the 130 MHz part's spare report passes on
the placed and final databases. Sign-off without the function checks
(``--only timing,logic,placement,macros,grid,routing,antenna,drc,lvs``)
passed 20 checks on each part, with only ``top_layer`` open: setup
+0.591 ns and +0.482 ns. r33 signs off these same layouts.

======================================  ==============  ==============
figure (flow's own estimate, 7_eco)     117.5 MHz part  130 MHz part
======================================  ==============  ==============
setup before the ECO stage's repair     +0.570 ns       +0.526 ns
hold before repair                      +0.026 ns       +0.078 ns
cells added by repair                   12              42
logic cells after synthesis             24,762          25,007
release 1.1 / 1.3 logic cells           24,701          24,957
======================================  ==============  ==============

r33: whole sign-off of both parts
---------------------------------

Working tree at commit 4bc02f4, ``make eco2-signoff SIGNOFF_FLAGS=--record``
and ``make g130s-eco1-signoff SIGNOFF_FLAGS=--record`` side by side. DEFs
``2a5ca15c...`` (117.5 MHz part) and ``adbbb820...`` (130 MHz part).

::

   SIGNOFF OPEN usbl_chip-eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record
   SIGNOFF OPEN usbl_chip_130-spares-eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record
   fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...
   PASS  faults       7 of 7 items passed
   SIGNOFF PARTIAL usbl_chip_130-spares-eco1-117 (not signed off): 8 passed

============================  ==================  ==================
figure                        117.5 MHz part      130 MHz part
============================  ==================  ==================
period                        8.51 ns             7.69 ns
setup slack                   +0.591 ns           +0.482 ns
hold slack                    +0.039 ns           +0.099 ns
power, workload               24.71 mW            28.81 mW
synthesis cells               38,444              38,788
utilization                   52.9%               53.4%
bench, 12 runs                63 s                60 s
coverage, lines / branches    99.9% / 99.4%       99.9% / 99.4%
mutants, all / control        29 of 30, 17 of 20  29 of 30, 17 of 20
============================  ==================  ==================

Every own check of both parts passes (README, sections Targets and results
and Release 1.4). The 130 MHz part at 117.5 MHz: setup +0.577 ns, hold
+0.099 ns. The hold of the 117.5 MHz part, +0.039 ns at the fast corner,
is under the flow's own 0.1 ns margin, as release 1.0's +0.096 ns was; the
sign-off asks for 0.

The ``record`` check is not applicable on a configuration's first run; the
run wrote 14 rows for each configuration into runs/signoff.csv.

A first ``make views RELEASE=1.4`` after r33 called release 1.0's views
target without the part's settings, so the stamps of placement and the
later stages differed and it rebuilt them into build/eco2/layout before it
was stopped at routing. ``make eco2-gds`` then ran placement to the ECO
stage again with the part's settings. The ECO stage's database came out
the same, so the final stage did not run and the DEF is still
``2a5ca15c...``. The views target now runs inside the part's settings, and
``make views RELEASE=1.4`` wrote both parts' views with the DEFs unchanged.

r34: bench and faults with ``restart_stop``
-------------------------------------------

Working tree at commit b0c1316, ``signoff run CONFIG --only
design,bench,faults`` for both configurations. The bench adds the
``restart_stop`` scenario (review row C2), and the faults add
``open_chips_kept``.

::

   PASS  bench        17 of 17 items passed, 418 s
         note: the runs took 72 s in all; over 40 s makes gatesim and mutants slow
   PASS  faults       8 of 8 items passed, 1322 s
   open_chips_kept: caught by bench:run/test=windows,also=restart_stop: BENCH FAIL ...
         restart_stop: channel 0 loop word 0, held chip dropped: entry 0 at 0x2000
         reads 0x0040000012745678, expected 0x0040000012345678

The 130 MHz part's configuration gave the same: bench 17 of 17 (75 s of
runs), faults 8 of 8.

Not run after r34: coverage, mutants and gatesim with the fifth scenario,
and ``--release`` runs of either configuration.
