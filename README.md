# windward-usbl: USBL ranging and bearing processor

`usbl_chip` tracks up to 12 transponders on an 8-element hydrophone array.
It receives eight serial ADC lanes, mixes them to baseband, correlates every
channel against its transponder's 511-chip code in 8 delayed taps, integrates
the rotated chip sums, closes carrier, code and array-phase loops and runs a
Kalman update of range, bearing and rate every chip. It is one flat level in
IHP SG13G2 at 117.5 MHz: 66 pads, 13 SRAMs and 36,644 logic cells, with full
scan in two staggered shift groups and clock gates on the rarely written
registers.

The production databases are release 1.4 for both parts: `usbl_chip-eco2`
for the 117.5 MHz part and `usbl_chip_130-spares-eco1` for the 130 MHz
part, which also runs from a 117.5 MHz board clock. Release 1.4 repairs four
faults of release 1.1's function that releases 1.1 to 1.3 carry: a carrier
loop could lock half a turn from its signal, a code-phase write to a waiting
channel could stop the correlator, a code adjustment could be lost while
`CTRL.adc_reset` stopped the frames, and `CTRL.adc_reset` cleared the ADC
gain lines. Both parts are laid out anew from the repaired RTL in their
predecessors' pad rings, so each die replaces the one before it on the same
board, and `REVISION` reads 0x00010004 (section Release 1.4 below). Both
parts, and release 1.1, carry the ring space ECO, which moves the outer
core ring's TopMetal2 sides 2 um out to keep the kit's wide-metal space
(section Ring space ECO).

Earlier releases stay buildable exactly. Release 1.1 added `REVISION`
(0x00010001) and `SYNC_CTRL` to release 1.0 by a functional ECO on its
routed database. Release 1.2 is release 1.1's function laid out at 130 MHz
(7.69 ns), with its SRAMs clocked 0.3 to 0.5 ns ahead of their capture
registers, and release 1.3 is release 1.2 laid out again with 92 spare
clusters for metal-only changes.

![layout of usbl_chip release 1.4, run r33](doc/usbl_chip_eco2.png)

The picture is of the released DEF (run r33); the ring space ECO's 2 um
move is below its scale, and section Ring space ECO shows it close up.

## Targets and results

This table is the 117.5 MHz part's of release 1.4, after the ring space
ECO; the 130 MHz part's is in section Release 1.4. The figures are from run
r35 (runs/r35_ring_space.rst), commits 0ee5cab to aab11cb, whose changes in
between touch no file that the run read: one `make eco2-signoff
SIGNOFF_FLAGS=--record`, which built the stage on the released database
(DEF `2a5ca15c...`, rebuilt byte for byte) and ran the whole sign-off on
the changed DEF and GDS, then every own check and the ring checks. Every
sign-off figure that it records equals run r33's on the released layout.

| target | specification | measured (release 1.4, 117.5 MHz part) | source |
|---|---|---|---|
| core clock, slow corner with OCV | 8.51 ns, 250 ps setup uncertainty | setup slack +0.591 ns over all modes and corners | sign-off slack, r35 |
| hold, slow and fast corners | 50 ps uncertainty | +0.039 ns (fast corner, every mode) | sign-off slack, r35 |
| modes | func, shift, capture | 57 of 57 slack items pass | sign-off slack, r35 |
| skew per clock and shift group | 0.7 ns | clk_core 0.376 ns (slow); shift groups 0.290 and 0.330 ns | scripts/check_clocks.tcl, r35 |
| ADC insertion delay | 3.5 ns | 1.93 ns | scripts/check_clocks.tcl, r35 |
| port budgets (ADC, SPI, keys, scan) | as specified | pass; `spi_miso` holds the sclk high time + 2.53 ns after the host's sampling edge | sign-off clocks, sdc, slack; scripts/spi_output_hold.tcl, r35 |
| hold buffers | under 10% of cell area | 0.81% (745) | scripts/check_hold_area.tcl, r35 |
| utilization, square core | 53% | 52.9% (0.892 mm2 of cells), 2,030 um core | floorplan check, r35 |
| outline and pins | release 1.1's | ports, pins, pin order and outline unchanged | sign-off frozen, r35 |
| scan chains | 8, balanced | 972 to 973 registers, 7,777 in all; 15,538 captured bits compared, none differing | shift simulation, r35 |
| reset | no output unknown after reset | 202 samples, none unknown | reset simulation, r35 |
| static IR drop at 1.25 x power | 2% (24 mV) per rail | shift 4.84 / 4.24 mV, func 5.77 / 6.15 mV (VDD / VSS); released layout (r33): shift 4.83 mV on VDD, the rest equal | scripts/check_ir.tcl, r35 |
| power, functional workload | none given | 24.71 mW at the typical corner | sign-off power, r35 |
| clock gating | rarely written registers gated | 4,741 of 7,778 registers (61.0%) behind 122 gates | scripts/clock_gating.py, r35 |
| throughput | 23,500 cycles per chip period | 20,141 | bench `test=workload`, r35 |
| bench | 12 runs; the sign-off asks for under 40 s together | 12 runs pass: 86 s in r35, beside another whole sign-off (63 s in r33, 72 s in r34); the sign-off notes each as over 40 s | sign-off bench, r35 |
| coverage | 90% of lines and branches | 100% and 99.6% (1,424 of 1,424 lines, 679 of 682 branches) | sign-off coverage, r35 |
| mutants | 26 of 30, 14 of 20 in control | 29 and 17 (survivors 15, 97, 98, 103 as in earlier releases) | sign-off mutants, r35 |
| faults | release 1.1's three, the four repaired faults and the review's held chip fail the bench | 8 of 8 | sign-off faults, r35 |
| cells | about 32,000 planned (locked ceiling 64,000) | 38,444 after synthesis, 36,644 logic cells without buffers and ties | sign-off size, r35 |
| equivalence | final netlist equal to the repaired RTL, scan held off | equiv, rtl and our own proof pass | sign-off equiv, rtl; `make eco2-equivalence`, r35 |
| wire layers | Metal1 to Metal5 | 51,191 signal nets, Metal1 to Metal5 | scripts/check_wire_layers.py, r35 |
| DRC, LVS, density | clean | pass; the kit's extra rules pass too (863 rules, 3,272 s) | sign-off drc, lvs, r35; `make extra-rules RELEASE=1.4-117`, r35 |
| space beside wide lines | the kit's TM2.bR, M1.e, M1.f, Mn.e, Mn.f | no marker in 11 rules (released layout: 2 TM2.bR gaps) | scripts/wide_space.drc, r35 |
| ring space ECO | only supply wiring on the two top metals changed | 98 VDD shapes replaced, every other section and net equal | scripts/ring_change.py, r35 |

## Status

**Not signed off.** Every configuration ends SIGNOFF OPEN with only
`routing` open, on its `top_layer` item. In run r35 (commits 0ee5cab to
aab11cb) release 1.1 and both release 1.4 parts, each after the ring space
ECO, passed 30 checks with `--record`, and every own check and ring check
of the three passed. The `top_layer` item counts ports as nets, and the
chip's ports are its bond pads on TopMetal2, so it finds 42 nets above
Metal5 at the signal pads. It stands in signoff/pending as a fault of the
check (`tool:`), one row for each configuration, tried again with sign-off
1.6d on release 1.4's layouts (r32, r33, r35), and
scripts/check_wire_layers.py stands in for it: it finds every routed
signal wire of all six layouts on Metal1 to Metal5. While that item is
open the chip is not signed off. Releases 1.0, 1.2 and 1.3 keep their
results of the runs named in their sections, and break TM2.bR (section
Known issues).

CI (`.ci/run` in a clean clone with an empty `HOME`) runs the model checks
and both case sets, the benches of release 1.0 and 1.1 and of release 1.4's
117.5 MHz part with coverage and mutants, release 1.4's bench at 7.69 ns,
the bench bad inputs, and the flow through placement with the early
sign-off and the equivalence of the placed netlist for release 1.0 and for
both release 1.4 parts (the 130 MHz part's with its spare report), and the
ring space ECO's stage with its DEF check and bad inputs on the placed
117.5 MHz database, in two lanes. Releases 1.2 and 1.3, whose stages the
130 MHz part of release 1.4 runs, are left to `make signoff`. In a clean
clone of commit aab11cb with an empty `HOME` it ended 17 passed, 0 failed
in 2,036 s (34 minutes, over the 20 minutes aimed at, beside r35's 130 MHz
sign-off): the three benches with mutants took 629, 855 and 889 s of it.

Open items:

* `routing:top_layer` of all six configurations, the fault of the check
  above.
* No single `make signoff` of one commit has signed off every
  configuration; release 1.1 and release 1.4's parts are signed off on
  commits 0ee5cab to aab11cb (r35). The release run (`--release`) of
  release 1.4 has not been made.
* Releases 1.0, 1.2 and 1.3 break the kit's TM2.bR (section Known issues).
* Release 1.4's twelve bench runs take 54 to 86 s, over the 40 s that the
  sign-off asks for. `carrier_lock` needs 40 chips of 200 frames, about
  14 s of it.
* The strict antenna deck has not been run on release 1.4's layouts. The
  kit's extra rules passed on both release 1.4 parts and on release 1.1
  after the ring space ECO (r35, `make extra-rules RELEASE=1.4-117`,
  `1.4-130` and `1.1`).
* The release 1.4 review's case C3 (an overrun that renews the candidate
  mid-sweep) has no test, since the cycle budgets leave no overrun in the
  specified workload, and it could not decide the gain at the first
  conversion when `adc_clk` stops during `CTRL.adc_reset`
  (doc/design_review.rst).
* Four mutant survivors (15, 97, 98, 103), as in earlier releases, are held
  equivalent at the ports by argument (doc/verification.rst).
* The layout tool's crosstalk trial counts one net ahead of a set or reset
  pin, or into a block, that switching neighbours could flip, on every
  layout, and names none (r21, r25, r28). No limit asks for crosstalk.
* The SRAM offsets of the 130 MHz parts come from a trim on the extracted
  wires whose cells land 0.01 to 0.05 ns later than it expects. In release
  1.4 (r35) one capture register of sample buffer 4 sits 0.296 ns behind its
  SRAM clock and one of sample buffer 6 0.298 ns, under the window's 0.3 ns,
  while the buffers' means are 0.349 and 0.365 ns; the report judges each
  SRAM's mean. Its shift clock skew is 0.687 ns of the
  0.7 ns limit.
* Spare flops have their reset tied off, so one on a clock that stands
  still (the SPI clock after reset) holds an unknown state. The stitch keeps
  them off the chain ends; a metal change that uses one joins its reset.

## Known issues

Rules of the kit that the layouts break, which the sign-off command does
not report. Each is named as `configuration:drc:rule/RULE`.

| item | figure | found by |
|---|---|---|
| `usbl_chip:drc:rule/TM2.bR` | release 1.0: the core ring's TopMetal2 sides 3.0 um apart, against 5.0 um, over 2,070 um on the south and north sides (two gaps, at (1380.24, 345.16) and (1380.24, 2418.02) um) | scripts/wide_space.drc on the rebuilt GDS (DEF `c6b73451...`), r35 |
| `usbl_chip_130:drc:rule/TM2.bR` | release 1.2: the same two gaps | scripts/wide_space.drc on the rebuilt GDS (DEF `320a9f74...`), r35 |
| `usbl_chip_130-spares:drc:rule/TM2.bR` | release 1.3: the same two gaps | scripts/wide_space.drc on the rebuilt GDS (DEF `b5e5e116...`), r35 |

Releases 1.0, 1.2 and 1.3 keep their released layouts; their successors,
release 1.1 and the two parts of release 1.4, carry the ring space ECO and
have no such marker (section Ring space ECO). The kit's deck checks the
space beside wide lines on Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f) the
same way as TM2.bR, so the sign-off's DRC may not show those either;
scripts/wide_space.drc finds none of them on the three changed layouts,
nor on release 1.4's released 117.5 MHz GDS (r35), and was not run for them
on releases 1.0, 1.2 and 1.3.

## Ring space ECO

The kit's rule TM2.bR asks 5.0 um beside a TopMetal2 line wider than
5.0 um over a parallel run of more than 50.0 um. The grid builder draws
the core ring's two 15 um rings 3 um apart, so on the north and south
sides, which are TopMetal2, every released layout breaks it over the whole
2,070 um run, at (1380.24, 345.16) and (1380.24, 2418.02) um. The
sign-off's DRC does not
report the rule, and the kit's own deck, run with its recommended rules,
finds nothing there either (doc/verification.rst, section Ring space ECO).

Release 1.1's layout and both release 1.4 parts carry a scripted ECO on
their routed databases (specification, section Ring space ECO):
eco/ring_space.tcl moves the outer (VDD) ring's TopMetal2 sides 2 um out,
to 5 um from the inner ring's, with the TopMetal1 straps and ring sides
that end at them, their vias and the north and south VDD pad straps.
`make eco1-ring`, `make eco2-ring` and `make g130s-eco1-ring` build each
part's released layout and then the stage into build/<part>/ring
(9_ring.odb, 9_ring.def and the GDS); the released databases stay as they
were built (DEFs `05cff245...`, `2a5ca15c...` and `adbbb820...`). The
sign-off configurations of the three layouts read the changed DEF and GDS,
and so do their own checks.

![ring corner of release 1.4's 117.5 MHz part before the ECO, TopMetal1 light blue, TopMetal2 red, TopVia2 black](doc/ring_space_released.png)
![the same corner after the ECO](doc/ring_space_eco.png)

The pictures show the south-west corner, 120 x 80 um (`make
ring-pictures`, from the GDS of run r35).

| layout | released DEF | wide-line space (11 rules) | ring change | sign-off, r35 | IR drop, shift / func, VDD / VSS (mV) |
|---|---|---|---|---|---|
| release 1.1, `usbl_chip-eco1` | `05cff245...` | 0 markers (released: 2 TM2.bR gaps) | PASS, 98 VDD shapes | SIGNOFF OPEN, 30 passed, `routing:top_layer` alone; recorded figures equal to r18's | 3.93 / 4.17, 5.55 / 6.57 |
| release 1.4, 117.5 MHz, `usbl_chip-eco2` | `2a5ca15c...` | 0 markers (released: 2 TM2.bR gaps) | PASS, 98 VDD shapes | SIGNOFF OPEN, 30 passed, `routing:top_layer` alone; recorded figures equal to r33's | 4.84 / 4.24, 5.77 / 6.15 |
| release 1.4, 130 MHz, `usbl_chip_130-spares-eco1` | `adbbb820...` | 0 markers (released: 2 TM2.bR gaps) | PASS, 98 VDD shapes | SIGNOFF OPEN, 30 passed, `routing:top_layer` alone; recorded figures equal to r33's but setup slack, 1 fs less | 4.57 / 4.27, 7.08 / 7.48 |

The IR drop of the released layouts differed only on VDD: 3.92 and
5.54 mV (release 1.1), 4.83 mV in shift (117.5 MHz part), 4.56 mV in
shift (130 MHz part). Every other own check gave the released layouts'
figures. `make ring-checks-bad-input` passed: ring_change.py failed the
released DEF against itself, a moved cell and a moved Metal5 strap, and
wide_space.drc failed the released 117.5 MHz GDS on TM2.bR
(runs/r35_ring_space.rst).

## Release 1.4

Release 1.4 repairs both parts (specification, section Release 1.4, and
its review rows C1 to C4 in doc/design_review.rst). Its RTL and bench are
patches in eco/release_1_4/ on release 1.1's, which `make eco2-sources`
applies to copies under build/eco2/src. The carrier error has one stable
point and pulls a loop back from any start, a code-phase write drops every
chip of its channel that the history has not taken, a job's sums reach the
history only after a sweep has ended since the job started, and
`adc_gain` keeps `ADC_GAIN` through `CTRL.adc_reset`. The bench gains five
scenarios, each folded into a run of its theme (doc/verification.rst), and
reads release 1.4's own cases in tests/cases/release_1_4. Both parts are
laid out anew with their releases' flows: `make eco2-gds` for the 117.5 MHz
part (release 1.0's stages at 8.51 ns, build/eco2) and `make
g130s-eco1-gds` for the 130 MHz part (release 1.3's, spare clusters
included, at 7.69 ns, build/g130s_eco1). The specification says why the
change was not made as an ECO. The sign-off configurations are
signoff/usbl_chip_eco2.toml and signoff/usbl_chip_130_spares_eco1.toml,
with their parts' locked limits, `frozen` tables on the databases that they
replace, and eight faults: release 1.1's three, the four repaired faults
and the review's held chip. Both configurations read the parts' layouts
after the ring space ECO (`make eco2-ring`, `make g130s-eco1-ring`).

The 130 MHz part's figures are from run r35, after the ring space ECO, in
one `make g130s-eco1-signoff` with `--record` at commit aab11cb on the
changed layout (released DEF `adbbb820...`, rebuilt byte for byte). The
pictures are of the released DEF (run r33).

![layout of usbl_chip_130-spares-eco1, run r33](doc/usbl_chip_130_spares_eco1.png)

![spare cells of release 1.4's 130 MHz part in red over the core, run r33](doc/usbl_chip_130_spares_eco1_map.png)

| target | specification | measured (release 1.4, 130 MHz part) | source |
|---|---|---|---|
| core clock, slow corner with OCV | 7.69 ns, 250 ps setup uncertainty | setup slack +0.482 ns over all modes and corners | sign-off slack, r35 |
| hold, slow and fast corners | 50 ps uncertainty | +0.099 ns | sign-off slack, r35 |
| modes | func, shift, capture | 57 of 57 slack items pass | sign-off slack, r35 |
| 117.5 MHz board clock | the 117.5 MHz part's limits and constraints | setup +0.577 ns, hold +0.099 ns, 8 of 8 timing checks pass | `make g130s-eco1-timing-117`, r35 |
| SRAM clock | 0.3 to 0.5 ns ahead of the capture registers | 13 of 13, means 0.344 to 0.423 ns | scripts/sram_clock_report.tcl, r35 |
| skew per clock and shift group | 0.7 ns | clk_core 0.640 ns (slow, SRAM clock pins included); shift groups 0.584 and 0.630 ns, 0.687 ns over both | scripts/check_clocks.tcl, r35 |
| ADC insertion delay | 3.5 ns | 2.04 ns | scripts/check_clocks.tcl, r35 |
| spare cells | every site within 200 um of a complete cluster | 92 clusters, 92 complete; farthest site 172.9 um, placed and final | scripts/spare_report.tcl, r35 |
| spare count and area | counted apart from the logic | 1,570 cells, 20,779 um2; flops on clk_core group A 45, group B 47, ADC 4, SPI 2 | scripts/spare_report.tcl, r35 |
| logic cells | locked ceiling 64,000 | 38,788 after synthesis, 37,024 logic cells | sign-off size, r35 |
| hold buffers | under 10% of cell area | 0.29% (310) | scripts/check_hold_area.tcl, r35 |
| utilization, square core | 53 +- 2% | 53.4% (0.914 mm2 of cells) | floorplan check, r35 |
| scan chains | 8, balanced | 984 to 985 registers, 7,875 in all with the 98 spare flops; 15,734 captured bits compared, none differing | shift simulation, r35 |
| reset | no output unknown after reset | 202 samples, none unknown | reset simulation, r35 |
| static IR drop at 1.25 x power | 2% (24 mV) per rail | shift 4.57 / 4.27 mV, func 7.08 / 7.48 mV (VDD / VSS); released layout (r33): shift 4.56 mV on VDD, the rest equal | scripts/check_ir.tcl, r35 |
| power, functional workload | none given | 28.81 mW at the typical corner, 130 MHz activity | sign-off power, r35 |
| clock gating | rarely written registers gated | 4,740 of 7,876 registers (60.2%) behind 122 gates | scripts/clock_gating.py, r35 |
| `spi_miso` hold | held past the host's sampling edge | `spi_sclk` high time + 2.46 ns | scripts/spi_output_hold.tcl, r35 |
| throughput | 23,500 cycles per chip period | 20,123 at 7.69 ns | bench `test=workload`, r35 |
| bench, coverage, mutants | 12 runs; 90%; 26 of 30, 14 of 20 | 12 runs pass (77 s); 100% lines, 99.6% branches; 29 of 30, 17 of 20 | sign-off bench, coverage, mutants, r35 |
| faults | release 1.1's three, the four repaired faults and the review's held chip fail the bench | 8 of 8 | sign-off faults, r35 |
| equivalence | final netlist equal to the repaired RTL, scan held off | equiv, rtl and our own proof pass | sign-off equiv, rtl; `make g130s-eco1-equivalence`, r35 |
| outline and pins | release 1.3's | ports, pins, pin order and outline unchanged | sign-off frozen, r35 |
| wire layers | Metal1 to Metal5 | 51,704 signal nets, Metal1 to Metal5 | scripts/check_wire_layers.py, r35 |
| DRC, LVS | clean | pass; the kit's extra rules pass too (863 rules, 3,154 s) | sign-off drc, lvs, r35; `make extra-rules RELEASE=1.4-130`, r35 |
| space beside wide lines | the kit's TM2.bR, M1.e, M1.f, Mn.e, Mn.f | no marker in 11 rules (released layout: 2 TM2.bR gaps) | scripts/wide_space.drc, r35 |

| run | result |
|---|---|
| r32, trials in the working tree before commit 897a397 | a metal-only trial plan on release 1.3's spares, set aside for the carrier error; three layout pairs: the first (error `|I_P|` past a quarter turn) replaced after review row C1, the second's 117.5 MHz part failed the reset simulation (a chain ending on the state store's read data), the third passed the simulations and equivalence, and its partial sign-offs passed 20 checks each with `top_layer` open |
| r33, working tree at 4bc02f4, `make eco2-signoff` and `make g130s-eco1-signoff` with `--record` | 117.5 MHz part SIGNOFF OPEN, 30 passed; 130 MHz part SIGNOFF OPEN, 30 passed; each open on `routing:top_layer` alone; faults 7 of 7; every own check of both passes; record written |
| r34, working tree at b0c1316, `--only design,bench,faults` | both parts: design and bench pass (72 s and 75 s of runs), faults 8 of 8 with `open_chips_kept` caught by `test=windows,also=restart_stop` |
| r35, commits 0ee5cab (117.5 MHz) and aab11cb (130 MHz), `make eco2-signoff` and `make g130s-eco1-signoff` with `--record`, after the ring space ECO | both parts SIGNOFF OPEN, 30 passed, open on `routing:top_layer` alone; faults 8 of 8; every own check and both ring checks pass; recorded figures as r33's (the 130 MHz part's setup slack 1 fs less) |

`make views RELEASE=1.4` writes both parts' hand-off views, with the 130 MHz
part's spare list (doc/integration.rst).

## Release 1.3

Release 1.3 is `usbl_chip_130-spares`, the 130 MHz part's production
database until release 1.4: release 1.2 laid out again with spare cells (specification,
section Release 1.3). `make g130s-gds` synthesizes the same patched sources
at 7.69 ns into build/g130s and runs release 1.2's stages with a spare
stage inside placement (flow/spares.tcl). It lays 92 clusters on a grid
derived from the core's free rectangles, fixed before global placement,
and joins each spare flop to the ungated root of the tree of the registers
around it. The sign-off configuration is signoff/usbl_chip_130_spares.toml
with the grade's locked limits, the `frozen` table on release 1.1's final
DEF and release 1.1's three faults. runs/r26_r31_release_1_3.rst records
the trials and the sign-off runs.

The figures are from run r28, the working tree at commit 5acf22c (layout
DEF `b5e5e116...`): its whole sign-off run, run again with `--record`
after the first was killed for memory, ended SIGNOFF OPEN with 30 checks
passed and only `routing:top_layer` open, and every own check passed. The
clean clone of the same commit (r30) rebuilt the same DEF before it was
stopped.

![layout of usbl_chip_130-spares, run r28](doc/usbl_chip_130_spares.png)

![spare cells of release 1.3 in red over the core, run r28](doc/usbl_chip_130_spares_map.png)

| target | specification | measured (release 1.3) | source |
|---|---|---|---|
| core clock, slow corner with OCV | 7.69 ns, 250 ps setup uncertainty | setup slack +0.452 ns over all modes and corners | sign-off slack, r28 |
| hold, slow and fast corners | 50 ps uncertainty | +0.098 ns | sign-off slack, r28 |
| modes | func, shift, capture | 57 of 57 slack items pass | sign-off slack, r28 |
| 117.5 MHz board clock | the 117.5 MHz part's limits and constraints | setup +0.715 ns, hold +0.098 ns, 8 of 8 timing checks pass | `make g130s-timing-117`, r28 |
| spare cells | every site within 200 um of a complete cluster | 92 clusters, 92 complete; farthest site 172.9 um, placed and final | scripts/spare_report.tcl, r28 |
| spare count and area | counted apart from the logic | 1,574 cells, 21,054 um2 (1,564 in the clusters, 10 more flops on the ADC and SPI trees) | scripts/spare_report.tcl, r28 |
| logic cells | locked ceiling 64,000 | 38,569 after synthesis, 36,851 logic cells, as release 1.2 | sign-off size, r28 |
| spare flops by clock | the tree of the logic around them | clk_core group A 44, group B 48, ADC 5, SPI 5; none removed, resized or moved | scripts/spare_report.tcl, r28 |
| SRAM clock | 0.3 to 0.5 ns ahead of the capture registers | 13 of 13, 0.307 to 0.420 ns | scripts/sram_clock_report.tcl, r28 |
| skew per clock and shift group | 0.7 ns | clk_core 0.616 ns (slow, SRAM clock pins included); shift groups 0.599 and 0.572 ns | scripts/check_clocks.tcl, r28 |
| ADC insertion delay | 3.5 ns | 2.08 ns | scripts/check_clocks.tcl, r28 |
| hold buffers | under 10% of cell area | 0.49% (402) | scripts/check_hold_area.tcl, r28 |
| utilization, square core | 53 +- 2% | 53.4% (0.914 mm2 of cells) | floorplan check, r28 |
| scan chains | 8, balanced | 984 to 985 registers, 7,875 in all with the 102 spare flops; 15,734 captured bits compared, none differing | shift simulation, r28 |
| reset | no output unknown after reset | 202 samples, none unknown | reset simulation, r28 |
| static IR drop at 1.25 x power | 2% (24 mV) per rail | shift 3.78 / 3.77 mV (57.1 mW), func 5.82 / 9.08 mV (22.3 mW) (VDD / VSS) | scripts/check_ir.tcl, r28 |
| power, functional workload | none given | 28.96 mW at the typical corner, 130 MHz activity | sign-off power, r28 |
| clock gating | rarely written registers gated | 4,738 of 7,876 registers (60.2%) behind 122 gates | scripts/clock_gating.py, r28 |
| `spi_miso` hold | held past the host's sampling edge | `spi_sclk` high time + 2.45 ns | scripts/spi_output_hold.tcl, r28 |
| wire layers | Metal1 to Metal5 | 51,519 signal nets, Metal1 to Metal5 | scripts/check_wire_layers.py, r28 |
| equivalence | final netlist equal to release 1.1's RTL, scan held off | equiv, rtl and our own proof pass | sign-off equiv, rtl; `make g130-equivalence` in `g130s-signoff`, r28 |
| outline and pins | release 1.1's | ports, pins, pin order and outline unchanged | sign-off frozen, r28 |
| DRC, LVS | clean | pass; the kit's extra rules pass and the strict antenna deck finds no marker | sign-off drc, lvs, r28; `make extra-rules strict-antenna RELEASE=1.3`, r31 |
| faults | release 1.1's three fail the bench | 3 of 3 | sign-off faults, r28 |

| run | result |
|---|---|
| r26, extra rules and strict antenna deck on release 1.2's GDS | drc PASS (3 of 3, 3,319 s); 0 markers in 31 rules (41.6 min) |
| r27, trials in the working tree | placed trial by path family; three layouts, which failed the reset simulation (a spare flop ending a chain), sign-off's fanout items (a clock leaf with 10 loads) and the clock check (0.712 ns); each fixed in the flow |
| r28, fourth layout in the working tree, commit 5acf22c | first sign-off run killed for memory after its routing check; run again with `--record`: SIGNOFF OPEN, 30 passed, open `routing:top_layer`; every own check, the spare report and the 117.5 MHz timing pass |
| r29, release run of `usbl_chip_130-spares` on r28's layout, working tree at 2ecc1dd | SIGNOFF FAIL, 31 passed, failed: `routing`, on `top_layer` alone; faults 3 of 3, record 16 of 16 |
| r31, extra rules and strict antenna deck on release 1.3's GDS (`7beee8fd...`) | drc PASS (3 of 3, 3,122 s); 0 markers in 31 rules (35.4 min) |
| r30, clean clone of 5acf22c, `make signoff` with `--record` | stopped after the layouts: DEFs of releases 1.0 (`c6b73451...`), 1.2 (`320a9f74...`) and 1.3 (`b5e5e116...`) as recorded; no verdict |

`make views RELEASE=1.3` writes release 1.3's hand-off views and the spare
list (`spare_cells.txt`) into build/views_130s (doc/integration.rst).

## Release 1.2

Release 1.2 is the 130 MHz grade `usbl_chip_130`, a new layout of release
1.1's function (specification, section Speed grade at 130 MHz). `make
g130-gds` synthesizes the patched sources of build/eco1/src at 7.69 ns and
runs release 1.0's stages into build/g130, with the core period in every
run's environment (the constraints read `CORE_PERIOD_NS` and
`CORE_BOUND_NS`, and release 1.0's read as before). The clock tree stage
gives each SRAM a branch of its own and the ECO stage trims it on the
extracted wires (flow/sram_clock.tcl, flow/sram_clock_trim.tcl). The
sign-off configuration is signoff/usbl_chip_130.toml, with the grade's
locked limits, a `frozen` table on release 1.1's final DEF (ports, pins,
pin order, outline) and release 1.1's three faults.
runs/r22_r25_release_1_2.rst records the trials, the SRAM clock method and
the sign-off runs. The figures are from run r25, a clean clone of commit
719bc48, whose grade DEF (`320a9f74...`) equals r22's and r23's layouts.

![layout of usbl_chip_130, run r25](doc/usbl_chip_130.png)

| target | specification | measured (130 MHz grade) | source |
|---|---|---|---|
| core clock, slow corner with OCV | 7.69 ns, 250 ps setup uncertainty | setup slack +0.369 ns over all modes and corners (correlator `read_host` to `row_phase[1]`) | sign-off slack, r25 |
| hold, slow and fast corners | 50 ps uncertainty | +0.100 ns | sign-off slack, r25 |
| modes | func, shift, capture | 57 of 57 slack items pass | sign-off slack, r25 |
| `irq`, `tx_key` | valid within 10 ns of the `clk_core` pad edge (-2.31 ns), minimum 0 | pass at every corner, output hold included | sign-off slack, sdc, r25 |
| one-period bounds | 7.69 ns in every mode | 29 exceptions, largest bound 7.69 ns | sign-off sdc, constrained, r25 |
| SRAM clock | 0.3 to 0.5 ns ahead of the capture registers | 13 of 13, 0.322 to 0.386 ns | scripts/sram_clock_report.tcl, r25 |
| skew per clock and shift group | 0.7 ns | clk_core 0.638 ns (slow, SRAM clock pins included); shift groups 0.638 and 0.557 ns | scripts/check_clocks.tcl, r25 |
| ADC insertion delay | 3.5 ns | 1.98 ns | scripts/check_clocks.tcl, r25 |
| hold buffers | under 10% of cell area | 0.81% (644) | scripts/check_hold_area.tcl, r25 |
| utilization, square core | 53 +- 2% | 52.9% (0.893 mm2 of cells) | floorplan check, r25 |
| outline and pins | release 1.1's | ports, pins, pin order and outline unchanged | sign-off frozen, goals, r25 |
| scan chains | 8, balanced | 971 to 972 registers, 7,773 in all, 15,530 captured bits compared, none differing | shift simulation, r25 |
| static IR drop at 1.25 x power | 2% (24 mV) per rail | shift 3.71 / 3.88 mV (56.5 mW), func 4.99 / 5.72 mV (21.6 mW) (VDD / VSS) | scripts/check_ir.tcl, r25; sign-off ir 0.17% |
| power, functional workload | none given | 27.97 mW at the typical corner, 130 MHz activity | sign-off power, r25 |
| clock gating | rarely written registers gated | 4,738 of 7,774 registers (60.9%) behind 122 gates | scripts/clock_gating.py, r25 |
| throughput | 23,500 cycles per chip period | 20,123 (a chip period is 26,000 cycles at 130 MHz) | bench `test=workload` at 7.69 ns, r25 |
| bench | 12 runs at 7.69 ns, under 40 s | 12 runs pass, 35.0 s | sign-off bench, r25 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines, 99.5% branches; 29 of 30, 18 of 20 | sign-off coverage, mutants, r25 |
| faults | release 1.1's three fail the bench | 3 of 3 | sign-off faults, r25 |
| cells | locked ceiling 64,000 | 38,569 after synthesis, 36,851 logic cells | sign-off size, r25 |
| equivalence | final netlist equal to release 1.1's RTL | equiv, rtl and our own proof pass | sign-off equiv, rtl; `make g130-equivalence`, r25 |
| DRC, LVS, density | clean | pass | sign-off drc, lvs, r25 |

| run | result |
|---|---|
| r22, trials in the working tree, commits b5764f6 to b326f2a | placed trial by path family, eight SRAM clock methods, final layout setup +0.367 ns, hold +0.100 ns, 13 SRAMs in the window |
| r23, clean clone of b326f2a, `make signoff` | release 1.0 SIGNOFF OPEN (28 passed), release 1.1 SIGNOFF OPEN (30 passed), DEFs as recorded, every own check passes; grade part stopped (host write case) |
| r24, release run of the grade, working tree at 719bc48 | SIGNOFF FAIL, 31 passed, failed: `routing`, on `top_layer` alone; lock passes, faults 3 of 3, record 16 of 16 against r25; bench 38.3 s |
| r25, clean clone of 719bc48, `make eco1-gds g130-signoff` with `--record` | SIGNOFF OPEN, 29 passed, open: `routing:top_layer`; every own check passes; record written |

`make views RELEASE=1.2` writes the grade's hand-off views into
build/views_130 (doc/integration.rst).

## Release 1.1

Release 1.1 is built by patches and a script on top of release 1.0, whose
RTL, bench, flow and database stay as they are (specification, section
Release 1.1; doc/interface.rst for the registers). `make eco1-sources`
applies eco/*.patch to copies of rtl/ and tb/ under build/eco1/src. `make
eco` synthesizes the patched RTL, splices the changed registers' fan-in
cones into release 1.0's final netlist (scripts/splice_cones.py) and runs
eco/eco1_layout.tcl on release 1.0's final database. The script repairs
release 1.0's two layout items on its extraction, takes the database onto
the spliced netlist, which keeps every released cell that still serves,
places the new cells among the decap and fill cells with everything else
locked, repairs the new nets' slew, routes the changed nets incrementally
and writes the changed chain definition (chain 5 now 972 registers) and the
GDS. The sign-off configuration is signoff/usbl_chip_eco1.toml, with
release 1.0's locked limits, a `frozen` table that starts at release 1.0's
final DEF, its bounds as goals and three faults.

The figures are release 1.1's, from run r18: `make signoff` of commit
abd3152 in a clean clone, which rebuilt release 1.0 (its DEF equal to r13's
byte for byte), signed it off, built the ECO on it and signed that off with
`--record`, with every own check of both. Bench, coverage and mutants are
from the release run r19 (commit b8b5904), whose bench has the release
run's newest checks. runs/r17_r19_release_1_1_eco.rst is the record;
release 1.0's own figures are in section Release 1.0 below. Run r20,
`make signoff` of commit 329270f in a clean clone on a replaced machine,
rebuilt both layouts with the same DEF hashes and found every recorded
figure of both releases again, and every own check passed with the same
figures (runs/r20_r21_replaced_machine.rst).

Release 1.1's layout now carries the ring space ECO (section Ring space
ECO). Run r35 (`make eco1-signoff SIGNOFF_FLAGS=--record`, commit 0ee5cab)
signed off the changed layout: SIGNOFF OPEN, 30 passed, open on
`routing:top_layer` alone, faults 3 of 3, and every recorded figure equal
to r18's. Every own check passed with r18's figures but the IR drop on
VDD: 3.93 mV in shift and 5.55 mV in func (3.92 and 5.54 mV on the
released layout). The
kit's extra rules pass on the changed GDS too (863 rules, r35, `make
extra-rules RELEASE=1.1`); the strict antenna deck ran on the released GDS
(r21) and not again, since the ECO changes no signal net.

| target | specification | measured (release 1.1) | source |
|---|---|---|---|
| core clock, slow corner with OCV | 8.51 ns, 250 ps setup uncertainty | setup slack +0.714 ns over all modes and corners | sign-off slack, r18 |
| hold, slow and fast corners | 50 ps uncertainty | +0.100 ns (shift and capture, fast), +0.113 ns in func | sign-off slack, r18 |
| modes | func, shift, capture | 57 of 57 slack items pass | sign-off slack, r18 |
| skew per clock and shift group | 0.7 ns | 0.420 ns worst in func (clk_core, slow); shift groups 0.342 and 0.408 | scripts/check_clocks.tcl, r18 |
| ADC insertion delay | 3.5 ns | 1.88 ns | scripts/check_clocks.tcl, r18 |
| port budgets (ADC, SPI, keys, scan) | as specified | pass; `spi_miso` holds the sclk high time + 2.33 ns after the host's sampling edge | sign-off clocks, sdc, slack; scripts/spi_output_hold.tcl, r18 |
| hold buffers | under 10% of cell area | 0.90% (745) | scripts/check_hold_area.tcl, r18 |
| utilization, square core | 53% | 52.8% routed, 2,030 um core | sign-off placement, floorplan check, r18 |
| outline | die at most 7,617,600 um2 | 2,760 um square, 7,617,600 um2, unchanged from release 1.0 | sign-off goals, frozen, r18 |
| scan chains | 8, balanced | 971 to 972 registers, 7,773 in all; every functional register loaded with a bit of its own and its captured bit unloaded (15,530 bits compared, none differing) | shift pattern generator and simulation, r18 |
| static IR drop at 1.25 x power | 2% (24 mV) per rail | shift 3.92 / 4.17 mV, func 5.54 / 6.57 mV (VDD / VSS) | scripts/check_ir.tcl, r18; sign-off ir passes |
| power, functional workload | none given | 25.08 mW at the typical corner | sign-off power, r18 |
| clock gating | rarely written registers gated | 4,740 of 7,774 registers (61.0%) behind 122 gates | scripts/clock_gating.py, r18 |
| throughput | 23,500 cycles per chip period | 20,141 | bench `test=workload`, r18 |
| bench | 12 runs; the sign-off asks for under 40 s together | 12 runs pass, the `test=release` checks among them; 32.5 s inside r20's sign-off and 33.8 s alone on a quiet machine, but 41.7 s inside the release run r19 and 45.8 s beside a synthesis, which the sign-off notes as over 40 s | sign-off bench, r19, r20 and bench-only runs |
| coverage | 90% of lines and branches | 100% and 99.5% (1,390 of 1,390 lines, 658 of 661 branches) | sign-off coverage, r19 |
| mutants | 26 of 30, 14 of 20 in control | 29 and 18 (mutant 103 set aside; 17 of 20 in r18, where it survived) | sign-off mutants, r19 |
| cells | about 32,000 planned (locked ceiling 64,000) | 38,312 after synthesis, 36,436 logic cells without buffers and ties | sign-off size, r18 |
| ECO bounds | none given; ours, derived in the run record | 30 cells added, 8 removed, 2 resized, none moved, 96 nets rerouted (at most 35, 24, 2, 0, 105) | sign-off frozen, goals, r18 |
| equivalence | ECO netlist equal to the patched RTL | equiv, rtl and our own proof pass | sign-off equiv, rtl; `make eco1-equivalence`, r18 |
| DRC, LVS, density | clean | pass; the kit's extra rules and the strict antenna deck find no marker outside the pad cells | sign-off drc, lvs, r18; `make extra-rules strict-antenna RELEASE=1.1`, r21 |

![cells around the ECO, new ones in red, run r18](doc/eco1_area.png)

| item | release 1.0 | release 1.1 |
|---|---|---|
| state store `A_DIN[42]` driver, slew at the pin (slow) | `sg13g2_buf_1`, 0.442 ns, flagged at 0.556 ns with switching neighbours | `sg13g2_buf_2`, 0.227 ns, nothing flagged |
| worst hold, fast corner (sign-off) | +0.0964 ns | +0.1004 ns |
| worst setup (sign-off) | +0.7136 ns | +0.7135 ns |
| cells added, removed, resized, moved | | 30, 8, 2, 0 |
| nets rerouted | | 96 |

| run | result |
|---|---|
| r14 to r16, first form of the ECO (gates written by hand) | r15 SIGNOFF OPEN, r16 release run FAIL on `top_layer` alone (runs/r14_r16_release_1_1.rst) |
| r17, ECO from the patched synthesis, working tree | SIGNOFF OPEN, open: `routing:top_layer`; every own check passes |
| r18, clean clone, `make signoff` with `--record` | release 1.0 SIGNOFF OPEN (28 passed), release 1.1 SIGNOFF OPEN (29 passed), each open on `routing:top_layer` alone; every own check of both passes |
| r19, release run `--release`, clean clone of b8b5904 | SIGNOFF FAIL, 30 passed, failed: `routing`, on `top_layer` alone; faults 3 of 3, record 16 of 16 |
| r20, clean clone of 329270f on a replaced machine, `make signoff` | release 1.0 SIGNOFF OPEN (28 passed), release 1.1 SIGNOFF OPEN (30 passed, record 16 of 16), each open on `routing:top_layer` alone; both DEFs hash as r18's; every own check of both passes |
| r21, extra rules and strict antenna deck on the release 1.1 GDS, commit 72eb310 | extra rules PASS (3,371 s), strict antenna deck 0 markers in 31 rules (42 minutes) |
| r23, clean clone of b326f2a, `make signoff` (constraints now read the core period) | release 1.0 SIGNOFF OPEN (28 passed), release 1.1 SIGNOFF OPEN (30 passed, faults 3 of 3, record 16 of 16), each open on `routing:top_layer` alone; both DEFs hash as r18's; every own check of both passes |
| r35, commit 0ee5cab, `make eco1-signoff` with `--record` on the layout after the ring space ECO | SIGNOFF OPEN (30 passed), open on `routing:top_layer` alone; recorded figures equal to r18's; every own check and both ring checks pass |

The IR maps of both workloads on the release 1.1 layout are
doc/eco1_ir_func.png (19.3 mW, 4.44 / 5.25 mV at the workload's power, VDD /
VSS) and doc/eco1_ir_shift.png (56.4 mW, 3.14 / 3.34 mV), both from run r18.
`make views RELEASE=1.1` writes release 1.1's hand-off views
(doc/integration.rst).

## Release 1.0

Release 1.0 is commit 80cd533, laid out and signed off in run r11, again in
r13 on a replaced machine, a third time in r18 from a clean clone, a
fourth in r20 on another replaced machine and a fifth in r23 from a clean
clone (each SIGNOFF OPEN, 28 passed, open: `routing:top_layer`). Its release run r12
failed on that item alone. `make gds` still builds it exactly: the final
DEF of r18's, r20's, r23's and r25's clones hashes as r13's. Its picture is doc/usbl_chip.png and
its IR maps doc/ir_func.png and doc/ir_shift.png (run r11).

| figure | release 1.0 (r18, as r13) |
|---|---|
| setup slack, all modes and corners | +0.714 ns |
| hold slack | +0.096 ns, 4 ps under the flow's own 0.1 ns margin |
| skew, func and shift groups | clk_core 0.419 ns; groups 0.342 and 0.407 ns |
| hold buffers | 742, 0.90% of cell area |
| IR drop at 1.25 x power | shift 3.92 / 4.17 mV, func 5.54 / 6.57 mV |
| power, functional workload | 25.07 mW |
| mutants | 29 of 30, 18 of 20 in control |

## Building and testing

The project needs the `signoff` command of the machine, which is its
sign-off, and the tools listed in tools/README.rst, which also says which
tool runs each step. Outputs go to `build/`, which can be a link to a cache
folder.

| command | does |
|---|---|
| `make ci` | the test command: model checks and both case sets, bench with coverage and mutants for release 1.0, release 1.1 and release 1.4's 117.5 MHz part (with the lock check), release 1.4's bench at 7.69 ns, bench bad inputs, layout through placement, early sign-off and equivalence of the placed netlist for release 1.0 and both release 1.4 parts (the 130 MHz part's with its spare report), floorplan check, the ring space ECO's stage and DEF check on the placed 117.5 MHz database, in two lanes |
| `make bench` | the testbench on the RTL |
| `make gds picture` | synthesis and layout of release 1.0 to GDS, through the post-route repair stage (`make route-eco`) |
| `make timing-report` | the flow's final timing report, with the sign-off run's extraction |
| `make signoff` | everything from a clean checkout, then the sign-off command, the own checks and the final timing report, for releases 1.0, 1.1 and 1.4's 117.5 MHz part, for 1.2, and for 1.3 and 1.4's 130 MHz part, in three lanes side by side (`SIGNOFF_FLAGS=--record` records the figures of all six) |
| `make eco2-gds eco2-signoff` | release 1.4's 117.5 MHz part in build/eco2: the repaired sources' synthesis and release 1.0's stages to GDS, then its sign-off, own checks, timing report and equivalence (every stage target of the grade has an `eco2-` twin) |
| `make g130s-eco1-gds g130s-eco1-signoff` | release 1.4's 130 MHz part in build/g130s_eco1 with release 1.3's stages, then its sign-off, own checks with the SRAM clock report, timing report, equivalence, spare report and its timing at 117.5 MHz |
| `make g130-gds g130-picture` | release 1.2, the 130 MHz grade: synthesis at 7.69 ns and layout into build/g130; `G130_LAYOUT=DIR` builds a trial elsewhere |
| `make g130-signoff` | the grade's sign-off, own checks (with the SRAM clock report), timing report, equivalence, crosstalk trial and the checks' bad inputs |
| `make g130-bench g130-early g130-path-families` | the grade's bench at 7.69 ns; its early sign-off on the placed database; its worst paths by family for `G130_FAMILY_STAGE` |
| `make g130s-gds g130s-signoff` | release 1.3, the 130 MHz part with spare cells, in build/g130s: the grade's targets (every `g130-` target has a `g130s-` twin) with the spare stage in placement, then its sign-off, own checks, spare report and its bad input, and its timing at 117.5 MHz (`make g130s-timing-117`) |
| `make g130s-spare-report g130s-spare-map` | the spare report on the placed and final databases; the map of the spare cells over the core |
| `make eco1-bench` | release 1.1's bench on its patched RTL |
| `make eco` | release 1.1: the patched RTL's synthesis, the spliced netlist and the ECO on release 1.0's final database, to GDS |
| `make eco1-signoff` | release 1.1's sign-off, own checks, timing report, path report, crosstalk trial, cone sizes, equivalence and shift bad inputs |
| `make eco1-picture` | the whole release 1.1 layout and the cells around the ECO |
| `make eco1-ring eco2-ring g130s-eco1-ring` | the ring space ECO on release 1.1's and the release 1.4 parts' final databases, into build/<part>/ring, with its GDS (each part's sign-off target runs it first) |
| `make eco1-ring-checks eco2-ring-checks g130s-eco1-ring-checks` | scripts/ring_change.py and scripts/wide_space.drc on a part's changed layout (part of its sign-off target) |
| `make ring-checks-bad-input ring-pictures` | the ring checks on their bad inputs; the close-up pictures of the ring corner |
| `make wide-space WIDE_SPACE_GDS=FILE WIDE_SPACE_OUT=DIR` | the wide-line space rules on any GDS (`WIDE_SPACE_RULES=TM2.bR` for one rule) |
| `make extra-rules strict-antenna` | the kit's extra DRC rules and the strict antenna deck on the GDS of `RELEASE` (1.0 to 1.3, 1.4-117 or 1.4-130), outside `make signoff` for their run time (about an hour each) |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC, chain definition of release 1.0; `RELEASE=1.1` gives release 1.1's in build/views_eco1, `RELEASE=1.2` the grade's in build/views_130, `RELEASE=1.3` release 1.3's with the spare list in build/views_130s, `RELEASE=1.4` both release 1.4 parts' in build/views_eco2 and build/views_g130s_eco1 |
| `make own-checks` | after a sign-off run: shift, capture and reset simulations, clock, hold, floorplan, IR, wire-layer, output hold and clock gating figures on the routed chip |
| `make bench-bad-input` | the review-case and output hold bench runs on RTL copies with each fault put back, which they must fail |
| `make checks-bad-input shift-sim-bad-input reset-sim-bad-input check-wire-layers-bad-input clock-gating-bad-input` | each own check on a spoiled input, which it must fail (the clock case needs `SPEF_SLOW` and `SPEF_FAST`); the equivalence check's bad inputs are in tools/ |

The specification is doc/plan.rst, the interface doc/interface.rst, the
review table doc/design_review.rst, the verification notes
doc/verification.rst and the integration notes doc/integration.rst.
