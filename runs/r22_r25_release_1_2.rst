Runs r22 to r25: release 1.2, the 130 MHz grade
================================================

Release 1.2 is ``usbl_chip_130``: release 1.1's RTL and bench, synthesized
and laid out anew at a core period of 7.69 ns in release 1.1's pad ring,
outline and macro placement (specification, section Speed grade at 130
MHz). r22 is the grade's trials in the working tree, from the first
synthesis to the layout that the later runs rebuild (commits b5764f6 to
b326f2a). Each trial rebuilt the stages from the one that changed, on 4 or
8 threads. r23 is ``make signoff G130_SIGNOFF_FLAGS=--record`` of commit
b326f2a in a clean clone, stopped in the grade's part. r24 is the grade's
release run, and r25 ``make eco1-gds g130-signoff
G130_SIGNOFF_FLAGS=--record`` of commit 719bc48 in a clean clone.

Constraints
-----------

The constraints read the core period and the bound of one core period from
``CORE_PERIOD_NS`` and ``CORE_BOUND_NS``, 8.51 and 8.5 ns without them, and
the key outputs' maximum delay is the period less 10 ns. ``write_sdc`` of
all three modes on release 1.0's final database gave the same file from the
old and the new constraints. Release 1.0 and the release 1.1 ECO then
rebuilt in the working tree with their recorded DEFs (``c6b73451...``,
``05cff245...``). With 7.69 the files differ in the clock, the key outputs'
-2.31 ns and every one-period bound, and in nothing else.

Synthesis
---------

=========================  ===============  ===============
figure                     release 1.1      grade, 7.69 ns
=========================  ===============  ===============
cells                      38,349           38,606
logic cells                36,514           36,851
standard-cell area (um2)   671,556          673,216
estimate (synthesis)       met by 0.05 ns   met by 0.12 ns
=========================  ===============  ===============

Placed trial
------------

The first placed database (``5_place``, ideal clocks, before timing repair,
placement parasitics), by ``scripts/path_families.tcl`` at the slow corner:

================  ===================  ========  ==============================================
family            failing endpoints    worst     worst path
================  ===================  ========  ==============================================
SRAM read         3                    -0.683    sample buffer 3 ``A_DOUT[1]`` to ``capture_data[73]``
history           13                   -0.545    reset recovery, before the reset tree is built
loop engine       5                    -0.639    state store ``read_data[38]`` to ``word_0_next[63]``
Kalman unit       4                    -0.457    state store ``read_data[38]`` to ``predicted_range[31]``
others            0                    +0.060
================  ===================  ========  ==============================================

After the clock tree and its repair, without an early SRAM clock, the worst
path was the SRAM read of history bank 1 (+0.086 ns), then the loop engine
(+0.237 ns) and the Kalman unit (+0.630 ns). With the SRAMs clocked about
0.4 ns early the tree stage read +0.458 ns, the SRAM reads +0.458 ns, the
loop engine +0.632 ns and the Kalman unit +0.624 ns. The multiply-adds met
at every stage with the flow's own placement and repair, so they took no
clusters of their own, and no path family reached an RTL change.

Early SRAM clock
----------------

Each trial below was judged by the SRAM clock report on its final layout
and its own extraction, and by the clock check.

====  ===========================================  ==============================  ==========
try   method                                       SRAMs in 0.3 to 0.5 ns          skew
====  ===========================================  ==============================  ==========
1     branch buffer beside a tree buffer, aimed    9 of 13, 0.36 to 0.64 ns        not run
      at 0.4 ns on placement estimates
2     as 1, and delay cells at ``A_CLK`` on the    13, 0.33 to 0.44 ns             0.732 FAIL
      extracted wires in the ECO stage down to
      0.47 ns
3     as 2, with the trim bounded by the skew      12, bank 0 at 0.27 ns           not run
4     sizing the branches on global routes         abandoned: global routes read
                                                   the registers' latency 0.15 ns
                                                   late, and sized branches moved
                                                   0.1 ns once routed
5     head and tail buffers, aimed at 0.5 ns;      10, state store at 0.06 ns      0.584
      trim behind the tail
6     as 5, each trim cell judged by its change    10, state store at 0.02 ns      0.582
      on estimated wires
7     as 6, the tree's delay cells ahead of the    12, bank 2 at 0.24 ns           0.647
      tail
8     as 7, trim with buffers of drive 2 and up,   13, 0.315 to 0.389 ns           0.638
      aimed at the middle of 0.32 ns and the
      bound
9     as 8, aimed at the middle of 0.34 ns and     13, 0.322 to 0.386 ns           0.638
      the bound
====  ===========================================  ==============================  ==========

Three causes were found on the way. The routed long branch wire comes out
up to 0.1 ns faster or slower than its estimate, in either the placement or
the global-route view, so the offset can only be set finally on the
extraction. The clock check counts the SRAMs' clock pins with the
registers', and the capture registers are among the latest (up to 3.74 ns
against 3.29 ns for the earliest register), so an SRAM may be at most about
0.4 ns ahead. And a trim cell inserted on a net keeps that net's extracted
network without its new input pin: the timer then read a weak driver's
delay up to 0.2 ns short, and a cell ahead of the tail rerouted the long
wire, which moved the SRAM by up to 0.1 ns. The final method aims the tree
stage high, so that the routed offsets all lie above the window's floor,
and trims each SRAM down behind its tail on the extraction (flow/sram_clock.tcl,
flow/sram_clock_trim.tcl). Strong trim buffers land 0.01 to 0.05 ns later
than expected, which the aim allows for.

The ECO stage's trim in the last trial, three of its thirteen lines:

.. code-block:: text

   sram clock trim: latest register clock latency 3.742 ns
   sram clock trim u_core.u_history.u_bank_1.u_macro: offset 0.596 before, 0.366 expected after, bound 0.400
   sram clock trim u_core.u_sample_buffer.u_ram_2.u_macro: offset 0.667 before, 0.414 expected after, bound 0.400
   sram clock trim u_core.u_state_store.u_ram.u_macro: offset 0.595 before, 0.367 expected after, bound 0.400

The final layout
----------------

The layout of commit b326f2a in the working tree (DEF ``320a9f74...``),
extracted as at sign-off:

.. code-block:: text

   timing final func_slow     setup   0.367  hold   0.347
   timing final func_fast     setup   3.311  hold   0.104
   timing final shift_slow    setup   2.153  hold   0.260
   timing final shift_fast    setup   5.428  hold   0.100
   timing final worst         setup   0.367  hold   0.100

================  ========  ==============================================
family            worst     worst path
================  ========  ==============================================
SRAM read         +0.405    history bank 1 ``A_DOUT[20]`` to ``capture_1[20]``
SRAM input        +1.701    correlator ``job_channel[0]`` to sample buffer 4 ``A_MEN``
correlator        +0.367    ``read_host`` to ``row_phase[1]``
history           +0.724
Kalman unit       +0.707
loop engine       +0.756
mixer             +0.933
ports             +0.863
crossings         +6.368
================  ========  ==============================================

.. code-block:: text

   sram                         A_CLK    capture mean   early mean  result
   u_code_store.u_ram           3.104    3.459          0.355       PASS
   u_history.u_bank_1           3.130    3.454          0.324       PASS
   u_sample_buffer.u_ram_2      3.219    3.605          0.386       PASS
   u_state_store.u_ram          3.258    3.581          0.322       PASS
   sram_clock_report: PASS   (13 of 13, 0.322 to 0.386 ns)
   clk_core  all      slow        7383     3.104     3.741    0.638    0.70  PASS

The host write case
-------------------

A bench-only run of the grade (``signoff run signoff/usbl_chip_130.toml
--only lock,design,bench``) failed one run at 7.69 ns, which the first
check of it had missed:

.. code-block:: text

   history probes: 0 wholly before the job, 48 wholly after; last before at -1 ns, afters from 13750 to 14126 ns
   BENCH FAIL ... script line 302: history probes do not cross a whole job: 0 before, 48 after, ...

The host write case issues its probes at fixed times after an ADC frame,
swept across the history job that they race. The sweep had been calibrated
on the RTL at 8.51 ns, where the job turns between 13.886 and 13.894 us. The
job lies about 1,000 core cycles into that time, so at 7.69 ns it turns
about 0.8 us earlier, and every probe fell after it. A coarse sweep (11.0
to 13.8 us in 60 ns steps) at 7.69 ns put the turn between 13.04 and
13.10 us. The bench is locked and unchanged; its case data comes from the
model (model/make_cases.py), which now sweeps in 7 ns steps around both
turns, with coarser steps past the slower part's job. The new case passed
at both clocks:

================  ======================================================================
bench             history probes
================  ======================================================================
grade, 7.69 ns    14 before, 34 after; last before 13,091 ns, afters 13,098 to 14,135 ns
release 1.0       33 before, 15 after; last before 13,884 ns, afters 13,891 to 14,135 ns
release 1.1       33 before, 15 after; last before 13,884 ns, afters 13,891 to 14,135 ns
================  ======================================================================

r23 had by then signed off releases 1.0 and 1.1 with the old case and was
stopped as it started the grade.

r23: releases 1.0 and 1.1
-------------------------

``make signoff`` of commit b326f2a in a clean clone rebuilt both layouts
with their recorded DEFs (``c6b73451...``, ``05cff245...``) and signed them
off as before:

.. code-block:: text

   SIGNOFF OPEN usbl_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN usbl_chip-eco1 (not signed off): 30 passed; open: routing; not applicable: lock, rebuilt, levels

Release 1.1's faults were 3 of 3 and its record 16 of 16. Every own check
of both passed with the figures of r18 and r20 (release 1.1: clk_core skew
0.420 ns, IR 3.92 / 4.17 mV shift and 5.54 / 6.57 mV func at 1.25 times),
the ECO's equivalence and both of its shift bad inputs among them.

r25: the grade from a clean clone
---------------------------------

``make eco1-gds g130-signoff G130_SIGNOFF_FLAGS=--record`` in a clean clone
of commit 719bc48 (61 minutes on 8 threads, beside r24 and CI) rebuilt
releases 1.0 and 1.1 (DEFs ``c6b73451...`` and ``05cff245...``) and the
grade, whose DEF ``320a9f74...`` equals r22's, then signed the grade off
and ran its own checks:

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  clocks       21 of 21 items passed
   PASS  bench        17 of 17 items passed       (rtl_simulation_s 34.99)
   PASS  mutants      2 of 2 items passed         (29 of 30, 18 of 20)
   PASS  ir           2 of 2 items passed         (VSS 0.167 %, 2.01 mV)
   FAIL  routing      5 of 6 items passed
           fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ... [open: tool: ...]
   PASS  faults       3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8.9337e+05 power_mw=27.971 period_ns=7.69 setup_slack_ns=0.36916 hold_slack_ns=0.1 ...
   SIGNOFF OPEN usbl_chip_130 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, record

The lock check is not applicable in a clone, which has no lock to compare;
CI and the working tree run it (LOCK PASS). Own checks of the grade, each
on r25's layout and the sign-off run's extraction:

==========================  ===========================================================
check                       result
==========================  ===========================================================
shift simulation            3 runs, 31,147 and 7,849 scan_out bits and 15,530 captured
                            bits compared, none differing; SHIFT PASS
reset simulation            202 output samples, none unknown, synthesized and scan
                            netlists
floorplan                   52.9% (0.893 mm2 of cells), chains 971 to 972, PASS
clock skew                  clk_core 0.638 ns, shift group A 0.638, group B 0.557,
                            ADC insertion 1.978 ns; PASS
hold buffers                644, 0.81%
IR, shift                   56.50 mW, 3.71 / 3.88 mV at 1.25 times
IR, func                    21.60 mW, 4.99 / 5.72 mV at 1.25 times
SRAM clock                  13 of 13 in 0.3 to 0.5 ns, 0.322 to 0.386; PASS
spi_miso output hold        2.48 ns after the host's sampling edge (sclk high time
                            counted from the falling edge)
wire layers                 every signal wire on Metal1 to Metal5
clock gating                4,738 of 7,774 registers (60.9%) behind 122 gates
equivalence                 EQUIVALENT with release 1.1's RTL, scan held off
crosstalk trial             ``A_DIN[42]`` driven by ``sg13g2_inv_4``; one net ahead of a
                            set or reset pin or into a block, unnamed, as on release 1.1
bad inputs                  clock, hold, floorplan (two), clock SPEF, IR, SRAM clock
                            (two) and the shift simulation's four: each failed as it must
==========================  ===========================================================

The functional IR check takes its activity from the sign-off run's
workload at 130 MHz and reads 21.6 mW, against 27.97 mW in the sign-off's
power figure; release 1.1 read 19.3 and 25.08 mW the same way (r18). The
two counts were not reconciled here.

r24: the release run
--------------------

``signoff run signoff/usbl_chip_130.toml --release -j 4 --out
build/g130/release`` in the working tree at commit 719bc48, on r22's layout
(whose DEF r25 rebuilt byte for byte), beside r25 and CI (92 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   FAIL  routing      5 of 6 items passed
           fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ...
   PASS  bench        17 of 17 items passed       (rtl_simulation_s 38.28)
   PASS  faults       3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL usbl_chip_130 (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels

The release bars allow no open item, so the `top_layer` row of
signoff/pending fails the run; every other check passed, the three faults
of release 1.1 failed the grade's bench each, and the record check found
r25's 16 figures again.

What was not run
----------------

* No single ``make signoff`` of one commit covered all three
  configurations (r23 and r25 above).
* Releases 1.0 and 1.1 ran the new host write case in bench, coverage and
  mutants (CI, and bench-only runs), not in ``gatesim``.
* The kit's extra DRC rules and the strict antenna deck were not run on the
  grade's GDS (``make extra-rules strict-antenna`` take RELEASE 1.0 or 1.1).
* ``make views RELEASE=1.2`` ran in r25's clone (28 s) and wrote the
  views; they were not read back by a tool.
