# windward-usbl: USBL ranging and bearing processor

`usbl_chip` tracks up to 12 transponders on an 8-element hydrophone array.
It receives eight serial ADC lanes, mixes them to baseband, correlates every
channel against its transponder's 511-chip code in 8 delayed taps, integrates
the rotated chip sums, closes carrier, code and array-phase loops and runs a
Kalman update of range, bearing and rate every chip. It is one flat level in
IHP SG13G2 at 117.5 MHz: 66 pads, 13 SRAMs and 36,700 logic cells, with full
scan in two staggered shift groups.

![layout of usbl_chip, run r09](doc/usbl_chip.png)

## Targets and results

Figures are from run r09 (layout and sign-off of commit f2eb7b3) unless
the row says otherwise. Run r10 (commit ddb674f) signed off the same layout
again with a mended metal fill and reproduced every recorded figure.
runs/ keeps the records.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 8.51 ns, 250 ps setup uncertainty | setup slack +0.250 ns over all modes and corners | sign-off slack |
| hold, slow and fast corners | 50 ps uncertainty | +0.084 ns | sign-off slack |
| modes | func, shift, capture | 57 of 57 slack items pass | sign-off slack |
| skew per clock and shift group | 0.7 ns | 0.349 ns worst in func (clk_core, slow); shift groups 0.313 and 0.368 | scripts/check_clocks.tcl, extracted SPEF |
| ADC insertion delay | 3.5 ns | 1.70 ns | scripts/check_clocks.tcl, extracted SPEF |
| port budgets (ADC, SPI, keys, scan) | as specified | pass | sign-off clocks, sdc |
| hold buffers | under 10% of cell area | 0.39% | scripts/check_hold_area.tcl |
| utilization, square core | 53% | 52.8% routed, 2,030 um core | scripts/check_floorplan.tcl |
| scan chains | 8, balanced | 971 to 972 registers; every functional register loaded with a bit of its own and its captured bit unloaded (15,528 bits compared, none differing) | shift pattern generator and simulation, r09 netlist |
| static IR drop at 1.25 x power | 2% (24 mV) per rail | shift 4.10 / 3.76 mV, func 5.05 / 4.92 mV (VDD / VSS) | scripts/check_ir.tcl; sign-off ir passes at 0.19% |
| throughput | 23,500 cycles per chip period | 20,141 | bench `test=workload` |
| bench | 12 runs, 40 s at most | 11 runs, 27.9 s | sign-off bench |
| coverage | 90% of lines and branches | 100% and 99.5% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 and 16 | sign-off mutants |
| cells | about 32,000 (locked ceiling 64,000) | 36,736 logic cells at TAPS 8 | synthesis, run r01 |
| DRC, LVS, density | clean | pass; the kit's extra rules too, in a run of their own | sign-off drc, lvs |

## Status

**Not signed off.** The whole sign-off run r10 gave SIGNOFF OPEN: 29
checks passed, the record check among them, and `routing` stayed open on its `top_layer` item. That item counts ports as
nets, and the chip's ports are its bond pads on TopMetal2, so it finds 42
nets above Metal5 at the signal pads; sign-off version 1.6d counts them as
before. It stands in signoff/pending as a fault of the check, and
scripts/check_wire_layers.py stands in for it: every routed signal wire is
on Metal1 to Metal5. Every own check passes on r09, the floorplan check on
the placed database too, now that the SRAMs' tie cells are placed in their
channels (runs/r09_tie_cells.rst).

The RTL is frozen at commit b3ff940 (runs/r06_signoff_open.rst). The four
cases of the second plan review (doc/design_review.rst, S1 to S4) each have
a directed test that passes on the frozen RTL and fails on a copy with the
case's fault put back: chain load and capture checks in the shift
simulation, and the bench runs `test=doppler` and `test=hostwrite`
(runs/r08_second_review.rst). No RTL change was needed. The
sign-off command leaves the kit's extra DRC rules out for a design of this
size; a run of its own with them found fill and slit faults on r06, which
r07 mends (runs/r07_extra_rules.rst), and two fill spacing faults on r09,
which r10 mends (runs/r09_tie_cells.rst). The routed database needed no ECO,
since no check finds a violation on it. doc/verification.rst lists the
five mutant survivors and why no bench run sees them. The IR maps of both
workloads are doc/ir_shift.png and doc/ir_func.png (run r09).

## Building and testing

The project needs the `signoff` command of the machine, which is its
sign-off, and the tools listed in tools/README.rst, which also says which
tool runs each step. Outputs go to `build/`, which can be a link to a cache
folder.

| command | does |
|---|---|
| `make ci` | the test command: model checks and cases, bench with coverage and mutants, bench bad inputs, layout through placement, early sign-off, floorplan check, equivalence of the placed netlist |
| `make bench` | the testbench on the RTL |
| `make gds picture` | synthesis and layout to GDS |
| `make signoff` | everything from a clean checkout, then the sign-off command and the own checks |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC, chain definition |
| `make own-checks` | after a sign-off run: shift, capture and reset simulations, clock, hold, floorplan, IR and wire-layer checks on the routed chip |
| `make bench-bad-input` | the review-case bench runs on RTL copies with each case's fault put back, which they must fail |
| `make checks-bad-input shift-sim-bad-input reset-sim-bad-input check-wire-layers-bad-input` | each own check on a spoiled input, which it must fail (the clock case needs `SPEF_SLOW` and `SPEF_FAST`); the equivalence check's bad inputs are in tools/ |

The specification is doc/plan.rst, the interface doc/interface.rst, the
review table doc/design_review.rst, the verification notes
doc/verification.rst and the integration notes doc/integration.rst.
