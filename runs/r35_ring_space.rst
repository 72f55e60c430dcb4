Run r35: ring space ECO
=======================

The ring space ECO (specification, section Ring space ECO) on release 1.1
and both release 1.4 parts, on a machine whose build folder started empty.
Layout runs pin 8 threads, own checks 4.

Rebuild
-------

``make eco1-gds``, ``make eco2-gds``, ``make g130s-eco1-gds``, ``make gds``,
``make g130s-gds`` and ``make g130-gds`` at commit 3e22026 rebuilt all six
released layouts. Each DEF hashes as its release's record:

==========================  ==================  ============
configuration               release             DEF
==========================  ==================  ============
``usbl_chip``               1.0                 ``c6b73451``
``usbl_chip-eco1``          1.1                 ``05cff245``
``usbl_chip_130``           1.2                 ``320a9f74``
``usbl_chip_130-spares``    1.3                 ``b5e5e116``
``usbl_chip-eco2``          1.4, 117.5 MHz      ``2a5ca15c``
``usbl_chip_130-spares-eco1``  1.4, 130 MHz     ``adbbb820``
==========================  ==================  ============

The violation
-------------

On every released layout the core ring's TopMetal2 sides are 15 um wide
and 3 um apart over 2,069.92 um on the south side (VDD 328.66 to 343.66 um,
VSS 346.66 to 361.66 um) and on the north side (VSS 2,401.52 to
2,416.52 um, VDD 2,419.52 to 2,434.52 um), read from the databases.
The kit's TM2.bR asks 5.0 um.

* The kit's deck, ``run_drc.py --table=topmetal1 --table=topvia2
  --table=topmetal2`` (recommended rules on, 89 s), on the released GDS of
  the 117.5 MHz part: 0 markers in 9 rules, TM2.bR among them.
* The same deck on a GDS with only the two south ring sides: 0 markers.
  KLayout's two-layer check of the deck, with shielding, reports nothing
  there; with shielding off it reports the gap from both sides.
* ``scripts/wide_space.drc`` (the kit's check without shielding, 11 rules,
  7.5 minutes): TM2.bR 2 gaps on the released 117.5 MHz GDS, none on
  M1.e, M1.f, M2.e to M5.f. With ``rules=TM2.bR`` alone (9 s) on the
  rebuilt released GDS of releases 1.0, 1.1, 1.2, 1.3 and of the 130 MHz
  part of 1.4: 2 gaps each, at the same places.

Stage
-----

``eco/ring_space.tcl`` on each of the three final databases moved the VDD
ring's TopMetal2 sides 2.000 um out, from 3.000 to 5.000 um beside the
VSS sides, extended 29 TopMetal1 shapes and moved 29 vias on each side (27
mesh straps and their vias, 2 TopMetal1 ring sides and the 2 corner vias),
and ended 6 pad straps (south) and 3 (north) at the new inner edge. Both
nets passed the grid check (all shapes connected). The stage takes about
2 s.

``scripts/ring_change.py`` on each: every section but SPECIALNETS equal,
VDD 98 shapes left and 98 new, all on the top metals; VSS and every other
net equal. PASS on all three.

Sign-off and own checks
-----------------------

``make eco1-signoff SIGNOFF_FLAGS=--record`` and ``make eco2-signoff
SIGNOFF_FLAGS=--record`` side by side at commit 0ee5cab, then ``make
g130s-eco1-signoff SIGNOFF_FLAGS=--record`` at commit aab11cb (the commits
between change documents, the ring pictures target and the extra rules'
GDS paths, none read by these targets)::

   SIGNOFF OPEN usbl_chip-eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record
   SIGNOFF OPEN usbl_chip-eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record
   SIGNOFF OPEN usbl_chip_130-spares-eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record
   SIGNOFF PARTIAL usbl_chip_130-spares-eco1-117 (not signed off): 8 passed

Each ``routing`` is open on ``top_layer`` alone, the tool row of
signoff/pending. ``--record`` wrote runs/signoff.csv, and the rows of
release 1.1 (r18's) and of the 117.5 MHz part (r33's) came out byte for
byte as before; the 130 MHz part's differ in one figure, setup slack
0.481548 against 0.481549 ns. Timing, power, cells, wire length and bench
figures are those of the released layouts. In each, drc ran 591 rules with
no marker, lvs passed 27 items and ir 2 of 2. The 130 MHz part at
117.5 MHz: setup +0.577 ns, hold +0.099 ns, 8 of 8 timing checks.

Own checks (all pass):

================================  ==================  ==================  ==================
figure                            release 1.1         1.4, 117.5 MHz      1.4, 130 MHz
================================  ==================  ==================  ==================
IR shift, VDD / VSS (mV)          3.93 / 4.17         4.84 / 4.24         4.57 / 4.27
IR func, VDD / VSS (mV)           5.55 / 6.57         5.77 / 6.15         7.08 / 7.48
released layout, shift / func     3.92, 5.54 on VDD   4.83 on VDD         4.56 on VDD
wide_space.drc, 11 rules          0 markers           0 markers           0 markers
ring_change.py                    PASS                PASS                PASS
bench runs                        45 s                86 s                77 s
faults                            3 of 3              8 of 8              8 of 8
================================  ==================  ==================  ==================

Every other own check gave the figures that the README gives for the
released layouts (clocks, hold buffers, floorplan, shift and reset
simulations, output hold, wire layers, clock gating, equivalence; for the
130 MHz part also the spare report). The 130 MHz part's SRAM clock report
passes with means of 0.344 to 0.423 ns, as in r33; its smallest single
offsets are 0.296 ns (sample buffer 4) and 0.298 ns (sample buffer 6),
both under the window's 0.3 ns, which the report judges by each SRAM's
mean. The bench took 86 s in the 117.5 MHz part's run, beside the other
whole sign-off. Coverage of both release 1.4 parts is 100% of lines
(1,424) and 99.6% of branches (679 of 682); r33's 99.9% and 99.4% were
with the bench before r34 added ``restart_stop``.

Extra rules
-----------

``make extra-rules RELEASE=1.4-117`` and ``RELEASE=1.4-130`` side by side
at commit aab11cb, on the GDS after the ring space ECO (sign-off ``drc``
with ``extra_rules = true``)::

   PASS  drc          3 of 3 items passed, 3272 s     (117.5 MHz part, 863 KLayout rules)
   PASS  drc          3 of 3 items passed, 3154 s     (130 MHz part, 863 KLayout rules)

``make extra-rules RELEASE=1.1`` after them, at commit 24a0eb1, on release
1.1's GDS after the ECO: ``PASS  drc  3 of 3 items passed, 3267 s`` (863
KLayout rules). The strict antenna deck was not run: the ECO changes no
signal net.

Bad inputs
----------

``make ring-checks-bad-input`` at commit aab11cb::

   unchanged: FAIL as expected
   moved_cell: FAIL as expected
   moved_strap: FAIL as expected
   rule_left_out: FAIL as expected
   TM2.bR: 2 markers
   released GDS: FAIL as expected

CI
--

``.ci/run`` in a clean clone of commit aab11cb with an empty ``HOME``,
beside the 130 MHz part's sign-off::

   ci: ci-eco2-ring passed, 07:43:43 to 07:43:50, 7 s
   ci: done at 07:56:09 after 2036 s
   17 passed, 0 failed

The new step ran the stage on the placed 117.5 MHz database (same counts
as on the routed one), ``ring_change.py`` on it (PASS) and its three bad
inputs (each FAIL as expected). The three benches with mutants took 629,
855 and 889 s of the 2,036 s.
