# windward-usbl: USBL ranging and bearing processor

`usbl_chip` tracks up to 12 transponders on an 8-element hydrophone array.
It receives eight serial ADC lanes, mixes them to baseband, correlates every
channel against its transponder's 511-chip code in 8 delayed taps, integrates
the rotated chip sums, closes carrier, code and array-phase loops and runs a
Kalman update of range, bearing and rate every chip. It is one flat level in
IHP SG13G2 at 117.5 MHz: 66 pads, 13 SRAMs and 36,436 logic cells, with full
scan in two staggered shift groups and clock gates on the rarely written
registers.

The current release is 1.1. It adds the `REVISION` register (0x0018,
0x00010001) and `SYNC_CTRL` (0x0019, falling or rising `sync_in` edge) to
release 1.0 by a functional ECO on release 1.0's routed database: 16 cells
and one scan register, with no released cell moved.

![layout of usbl_chip, run r11](doc/usbl_chip.png)

## Targets and results

Every figure is from run r15, `make gds` and `make eco1-signoff` of commit
74a2ab7 from a clean clone: release 1.0's layout rebuilt (its DEF equal to
r11's and r13's byte for byte), the release 1.1 ECO on it, the sign-off of
`usbl_chip-eco1` and the own checks. runs/r14_r16_release_1_1.rst keeps the
record; release 1.0's own figures are in runs/r13_rebuild.rst.

| target | specification | measured (release 1.1, r15) | source |
|---|---|---|---|
| core clock, slow corner with OCV | 8.51 ns, 250 ps setup uncertainty | setup slack +0.714 ns over all modes and corners | sign-off slack |
| hold, slow and fast corners | 50 ps uncertainty | +0.096 ns | sign-off slack |
| modes | func, shift, capture | 57 of 57 slack items pass | sign-off slack |
| skew per clock and shift group | 0.7 ns | 0.419 ns worst in func (clk_core, slow); shift groups 0.342 and 0.407 | scripts/check_clocks.tcl, extracted SPEF |
| ADC insertion delay | 3.5 ns | 1.88 ns | scripts/check_clocks.tcl, extracted SPEF |
| port budgets (ADC, SPI, keys, scan) | as specified | pass; `spi_miso` holds the sclk high time + 2.33 ns after the host's sampling edge | sign-off clocks, sdc, slack; scripts/spi_output_hold.tcl |
| hold buffers | under 10% of cell area | 0.90% | scripts/check_hold_area.tcl |
| utilization, square core | 53% | 52.8% routed, 2,030 um core | sign-off placement, floorplan check |
| outline | die at most 7,617,600 um2 | 2,760 um square, 7,617,600 um2, unchanged from release 1.0 | sign-off goals, frozen |
| scan chains | 8, balanced | 971 to 972 registers, 7,773 in all; every functional register loaded with a bit of its own and its captured bit unloaded (15,530 bits compared, none differing) | shift pattern generator and simulation |
| static IR drop at 1.25 x power | 2% (24 mV) per rail | shift 3.92 / 4.17 mV, func 5.54 / 6.57 mV (VDD / VSS) | scripts/check_ir.tcl; sign-off ir passes at 0.15% |
| power, functional workload | none given | 25.08 mW at the typical corner | sign-off power |
| clock gating | rarely written registers gated | 4,740 of 7,774 registers (61.0%) behind 122 gates | scripts/clock_gating.py |
| throughput | 23,500 cycles per chip period | 20,141 | bench `test=workload` |
| bench | 12 runs, 40 s at most | 12 runs pass, the new `test=release` among them, 25.7 s | sign-off bench |
| coverage | 90% of lines and branches | 100% and 99.5% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 and 18 | sign-off mutants |
| cells | about 32,000 planned (locked ceiling 64,000) | 38,312 after synthesis, 36,436 logic cells without buffers and ties | sign-off size |
| ECO bounds | none given; our own, from the plan | 16 cells added, none removed, resized or moved, 46 nets rerouted (at most 20, 0, 0, 0, 60) | sign-off frozen, goals |
| equivalence | ECO netlist equal to the patched RTL | equiv, rtl and our own proof pass | sign-off equiv, rtl; `make eco1-equivalence` |
| DRC, LVS, density | clean | pass | sign-off drc, lvs |

## Status

**Not signed off.** Run r15 gave SIGNOFF OPEN for release 1.1 with 28
checks passed, and `routing` stayed open on its `top_layer` item, as for
release 1.0. That item counts ports as nets, and the chip's ports are its
bond pads on TopMetal2, so it finds 42 nets above Metal5 at the signal pads.
It stands in signoff/pending as a fault of the check (`tool:`), one row for
each configuration, and scripts/check_wire_layers.py stands in for it: it
finds every routed signal wire of r15 on Metal1 to Metal5. While that item
is open the chip is not signed off. Every own check passes on r15, and the
three faults of the release 1.1 configuration are each caught (their own
partial run, and the release run r16). The release run r16 on r15's layout
failed on the `top_layer` item alone, since its bars allow no open item.
CI (`.ci/run` in a clean clone of 7c2b5cc, with an empty `HOME`) ended
8 passed, 0 failed in 48 minutes, the release 1.1 bench with its coverage
and mutants among them.

The requirements call the job done when the chip signs off and the shift
simulation and the shift-mode IR check both pass. On release 1.1 the two
own checks pass; the sign-off does not, for the `top_layer` item alone.

Open items:

* `routing:top_layer` of both configurations, the fault of the check above.
* Three mutant survivors, the same as in release 1.0, are held equivalent
  at the ports by argument. The sign-off's own proof was undecided for each
  (doc/verification.rst). No mutant of the draw lies in the new logic, whose
  test is the release run and the three faults.
* Hold stays at +0.096 ns, 4 ps under the flow's own 0.1 ns margin, as in
  release 1.0. Sign-off's hold passes.
* The layout tool's crosstalk estimate flags one net of release 1.0's layout
  (runs/r13_rebuild.rst), which the ECO did not touch. No limit asks for
  crosstalk.
* The kit's extra DRC rules and the strict antenna deck were not run on the
  release 1.1 GDS; both passed on release 1.0's (r13).

## Release 1.1

Release 1.1 is built by patches and a script on top of release 1.0, whose
RTL, bench, flow and database stay as they are (specification, section
Release 1.1; doc/interface.rst for the registers). `make eco1-sources`
applies eco/*.patch to copies of rtl/ and tb/ under build/eco1/src, and
`eco/eco1_layout.tcl` edits release 1.0's final database by name, places
the new cells among the decap and fill cells, routes the changed nets
incrementally and writes the changed chain definition (chain 5 now 972
registers). The sign-off configuration is signoff/usbl_chip_eco1.toml,
with release 1.0's locked limits, a `frozen` table that starts at release
1.0's final DEF, its bounds as goals and three faults. The plan had a review
of its own (doc/design_review.rst, E1 to E7).

![cells around the ECO, new ones in red, run r15](doc/eco1_area.png)

| item | result |
|---|---|
| r14, first ECO layout and sign-off | SIGNOFF FAIL: fanout of address bit 0 at 9 of 8, fixed by one more gate; the `top_layer` row was added for the new configuration |
| r15, clean clone, `make eco1-signoff` with `--record` | SIGNOFF OPEN, 28 passed, open: `routing:top_layer` (tool row); every own check passes |
| r16, release run `--release` on r15's layout | SIGNOFF FAIL, 30 passed, failed: `routing`, on `top_layer` alone; faults 3 of 3 caught, record 16 of 16 |
| shift simulation, release 1.1 layout | SHIFT PASS in all three runs, 15,530 captured bits, none differing |
| shift-mode IR check, release 1.1 layout | PASS, 4.17 mV of 24 mV at 1.25 x 56.4 mW |
| hand-off views, `make eco1-views` in r15's clone | GDS, netlist, chain definition, LEF, Liberty and SPEF per corner, SDC per mode |

The IR maps of both workloads on the release 1.1 layout are
doc/eco1_ir_func.png (19.3 mW, 4.44 / 5.25 mV at the workload's power, VDD /
VSS) and doc/eco1_ir_shift.png (56.4 mW, 3.14 / 3.34 mV), both from run r15.

## Release 1.0

Release 1.0 is commit 80cd533, laid out and signed off in run r11 and again
in r13 on a replaced machine (SIGNOFF OPEN, open: `routing:top_layer`). Its
release run r12 failed on that item alone. Its IR maps are doc/ir_func.png
and doc/ir_shift.png (run r11). `make gds` still builds it exactly: the
final DEF of r15's clone hashes as r13's.

## Building and testing

The project needs the `signoff` command of the machine, which is its
sign-off, and the tools listed in tools/README.rst, which also says which
tool runs each step. Outputs go to `build/`, which can be a link to a cache
folder.

| command | does |
|---|---|
| `make ci` | the test command: model checks and cases, bench with coverage and mutants for release 1.0 and release 1.1, bench bad inputs, layout through placement, early sign-off, floorplan check, equivalence of the placed netlist |
| `make bench` | the testbench on the RTL |
| `make gds picture` | synthesis and layout of release 1.0 to GDS, through the post-route ECO stage |
| `make timing-report` | the flow's final timing report, with the sign-off run's extraction |
| `make signoff` | everything from a clean checkout, then the sign-off command, the own checks and the final timing report, for release 1.0 and then release 1.1 (`SIGNOFF_FLAGS=--record` records the figures) |
| `make eco1-bench` | release 1.1's bench on its patched RTL |
| `make eco1-gds` | release 1.1: the patched RTL's synthesis and the ECO on release 1.0's final database, to GDS |
| `make eco1-signoff` | release 1.1's sign-off, own checks, timing report, path report, equivalence and shift bad inputs |
| `make eco1-views` | release 1.1's hand-off views in build/views_eco1 |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC, chain definition |
| `make own-checks` | after a sign-off run: shift, capture and reset simulations, clock, hold, floorplan, IR, wire-layer, output hold and clock gating figures on the routed chip |
| `make bench-bad-input` | the review-case and output hold bench runs on RTL copies with each fault put back, which they must fail |
| `make checks-bad-input shift-sim-bad-input reset-sim-bad-input check-wire-layers-bad-input clock-gating-bad-input` | each own check on a spoiled input, which it must fail (the clock case needs `SPEF_SLOW` and `SPEF_FAST`); the equivalence check's bad inputs are in tools/ |

The specification is doc/plan.rst, the interface doc/interface.rst, the
review table doc/design_review.rst, the verification notes
doc/verification.rst and the integration notes doc/integration.rst.
