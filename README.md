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
release 1.0 by a functional ECO on release 1.0's routed database. The
changed registers' logic comes from the patched RTL's synthesis: 23 cells
come and 8 go, one of them a new scan register, and no released cell moves.
The same ECO gives the state store's `A_DIN[42]` a stronger driver and
brings hold back over the flow's 0.1 ns margin.

![layout of usbl_chip release 1.1, run r18](doc/usbl_chip_eco1.png)

## Targets and results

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

## Status

**Not signed off.** In run r18 both configurations gave SIGNOFF OPEN:
release 1.0 with 28 checks passed and release 1.1 with 29, and in each only
`routing` stayed open, on its `top_layer` item. Run r20 gave the same
verdicts on a replaced machine (release 1.1 with 30 passed, its record
check among them). That item counts ports as
nets, and the chip's ports are its bond pads on TopMetal2, so it finds 42
nets above Metal5 at the signal pads. It stands in signoff/pending as a
fault of the check (`tool:`), one row for each configuration, tried again
with sign-off 1.6d in r17 to r20, and scripts/check_wire_layers.py stands
in for it: it finds every routed signal wire of both layouts on Metal1 to
Metal5. While that item is open the chip is not signed off. The release run
r19 of release 1.1 failed on that item alone, since its bars allow no open
item: every other check passed, the three faults were caught and the record
check found all 16 figures of r18 again.

Every own check passes on r18 and again on r20, among them the shift simulation through all
eight chains with the new register in chain 5 and the shift-mode IR check,
which the requirements name with the sign-off as the condition of done.
CI (`.ci/run` in a clean clone with an empty `HOME`) runs the model checks,
both releases' benches with coverage and mutants, the bench bad inputs and
the flow through placement in two lanes; in a clean clone of commit
7558a5b on the replaced machine it ended 8 passed, 0 failed in 11 minutes.

Open items:

* `routing:top_layer` of both configurations, the fault of the check above.
* The bench's time follows the machine's load. Its twelve runs took 40 to
  42 s inside the whole sign-off runs r18 and r19 (release 1.0's unchanged
  bench 41 s in r18) and 45.8 s beside a synthesis, and the sign-off noted
  each as over the 40 s that it asks for. Inside r20 they took 32.3 s
  (release 1.0) and 32.5 s (release 1.1), and alone on a quiet machine
  33.8 s. The margin is thin; r15 had measured 25.7 s.
* Three mutant survivors, the same as in release 1.0, are held equivalent
  at the ports by argument. Mutant 103 (Kalman `busy`) is set aside or
  survives by the machine's load, since the check's own proof runs on a
  24 CPU-second limit; no test can see it at the ports (doc/verification.rst).
  No mutant of the draw lies in the new logic, whose test is the release run
  and the three faults.
* The ECO's bounds were set after the first layout of the new method (r17)
  had shown its size, from the synthesized growth of the changed cones.
* The layout tool's crosstalk trial counts one net ahead of a set or reset
  pin, or into a block, that switching neighbours could flip, on both
  releases, and names none. `make eco1-crosstalk-probe` could not isolate
  it, since the count does not add up over halves of the candidate pins
  (r21). No limit asks for crosstalk.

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

The IR maps of both workloads on the release 1.1 layout are
doc/eco1_ir_func.png (19.3 mW, 4.44 / 5.25 mV at the workload's power, VDD /
VSS) and doc/eco1_ir_shift.png (56.4 mW, 3.14 / 3.34 mV), both from run r18.
`make views RELEASE=1.1` writes release 1.1's hand-off views
(doc/integration.rst).

## Release 1.0

Release 1.0 is commit 80cd533, laid out and signed off in run r11, again in
r13 on a replaced machine, a third time in r18 from a clean clone and a
fourth in r20 on another replaced machine (each SIGNOFF OPEN, 28 passed,
open: `routing:top_layer`). Its release run r12
failed on that item alone. `make gds` still builds it exactly: the final
DEF of r18's and r20's clones hashes as r13's. Its picture is doc/usbl_chip.png and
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
| `make ci` | the test command: model checks and cases, bench with coverage and mutants for release 1.0 and release 1.1 (with the lock check), bench bad inputs, layout through placement, early sign-off, floorplan check, equivalence of the placed netlist, in two lanes (about 11 minutes) |
| `make bench` | the testbench on the RTL |
| `make gds picture` | synthesis and layout of release 1.0 to GDS, through the post-route repair stage (`make route-eco`) |
| `make timing-report` | the flow's final timing report, with the sign-off run's extraction |
| `make signoff` | everything from a clean checkout, then the sign-off command, the own checks and the final timing report, for release 1.0 and then release 1.1 (`SIGNOFF_FLAGS=--record` records the figures) |
| `make eco1-bench` | release 1.1's bench on its patched RTL |
| `make eco` | release 1.1: the patched RTL's synthesis, the spliced netlist and the ECO on release 1.0's final database, to GDS |
| `make eco1-signoff` | release 1.1's sign-off, own checks, timing report, path report, crosstalk trial, cone sizes, equivalence and shift bad inputs |
| `make eco1-picture` | the whole release 1.1 layout and the cells around the ECO |
| `make extra-rules strict-antenna` | the kit's extra DRC rules and the strict antenna deck on the GDS of `RELEASE` (1.0 or 1.1), outside `make signoff` for their run time (about an hour each) |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC, chain definition of release 1.0; `RELEASE=1.1` gives release 1.1's in build/views_eco1 |
| `make own-checks` | after a sign-off run: shift, capture and reset simulations, clock, hold, floorplan, IR, wire-layer, output hold and clock gating figures on the routed chip |
| `make bench-bad-input` | the review-case and output hold bench runs on RTL copies with each fault put back, which they must fail |
| `make checks-bad-input shift-sim-bad-input reset-sim-bad-input check-wire-layers-bad-input clock-gating-bad-input` | each own check on a spoiled input, which it must fail (the clock case needs `SPEF_SLOW` and `SPEF_FAST`); the equivalence check's bad inputs are in tools/ |

The specification is doc/plan.rst, the interface doc/interface.rst, the
review table doc/design_review.rst, the verification notes
doc/verification.rst and the integration notes doc/integration.rst.
