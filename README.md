# windward-usbl: USBL ranging and bearing processor

`usbl_chip` tracks up to 12 transponders on an 8-element hydrophone array.
It receives eight serial ADC lanes, mixes them to baseband, correlates every
channel against its transponder's 511-chip code in 8 delayed taps, integrates
the rotated chip sums, closes carrier, code and array-phase loops and runs a
Kalman update of range, bearing and rate every chip. It is one flat level in
IHP SG13G2 at 117.5 MHz: 66 pads, 13 SRAMs and 36,265 logic cells, with full
scan in two staggered shift groups and clock gates on the rarely written
registers.

![layout of usbl_chip, run r11](doc/usbl_chip.png)

## Targets and results

Every figure is from run r11, the whole flow and sign-off of commit 80cd533
from a clean clone, which is the layout of release 1.0. Run r13 built and
signed off commit 9ca911f, which has the same RTL, constraints and flow,
from a clean clone on a replaced machine, and found each figure below
again. runs/ keeps the records (runs/r11_eco.rst, runs/r13_rebuild.rst).

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 8.51 ns, 250 ps setup uncertainty | setup slack +0.714 ns over all modes and corners | sign-off slack |
| hold, slow and fast corners | 50 ps uncertainty | +0.096 ns | sign-off slack |
| modes | func, shift, capture | 57 of 57 slack items pass | sign-off slack |
| skew per clock and shift group | 0.7 ns | 0.419 ns worst in func (clk_core, slow); shift groups 0.342 and 0.407 | scripts/check_clocks.tcl, extracted SPEF |
| ADC insertion delay | 3.5 ns | 1.88 ns | scripts/check_clocks.tcl, extracted SPEF |
| port budgets (ADC, SPI, keys, scan) | as specified | pass; `spi_miso` holds the sclk high time + 2.33 ns after the host's sampling edge | sign-off clocks, sdc, slack; scripts/spi_output_hold.tcl |
| hold buffers | under 10% of cell area | 0.90% | scripts/check_hold_area.tcl |
| utilization, square core | 53% | 52.8% routed, 2,030 um core | sign-off placement |
| outline | die at most 7,617,600 um2 | 2,760 um square, 7,617,600 um2 | sign-off goals |
| scan chains | 8, balanced | 971 to 972 registers; every functional register loaded with a bit of its own and its captured bit unloaded (15,528 bits compared, none differing) | shift pattern generator and simulation |
| static IR drop at 1.25 x power | 2% (24 mV) per rail | shift 3.92 / 4.17 mV, func 5.54 / 6.57 mV (VDD / VSS) | scripts/check_ir.tcl; sign-off ir passes at 0.15% |
| power, functional workload | none given | 25.07 mW at the typical corner (31.73 mW in r10, before the new clock gates) | sign-off power |
| clock gating | rarely written registers gated | 4,740 of 7,773 registers (61.0%) behind 122 gates | scripts/clock_gating.py |
| throughput | 23,500 cycles per chip period | 20,141 | bench `test=workload` |
| bench | 12 runs, 40 s at most | 11 runs, 24.9 s | sign-off bench |
| coverage | 90% of lines and branches | 100% and 99.5% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 and 18 | sign-off mutants |
| cells | about 32,000 planned (locked ceiling 64,000) | 38,132 after synthesis, 36,265 logic cells without buffers and ties | sign-off size |
| DRC, LVS, density | clean | pass; the kit's extra rules too, in a run of their own | sign-off drc, lvs |

## Status

**Not signed off.** Run r11 gave SIGNOFF OPEN with 27 checks passed, and
`routing` stayed open on its `top_layer` item. That item counts ports as
nets, and the chip's ports are its bond pads on TopMetal2, so it finds 42
nets above Metal5 at the signal pads. It stands in signoff/pending as a
fault of the check (`tool:`), and scripts/check_wire_layers.py stands in
for it. It finds every routed signal wire of r11 on Metal1 to Metal5. While
that item is open the chip is not signed off. Every own check passes on r11.
Run r13 gave the same verdict (28 passed, with the record check of r11's
figures), and every own check passed again. CI (`.ci/run` in a clean clone
of 9ca911f, with an empty `HOME`) ended 7 passed, 0 failed.

Open items:

* `routing:top_layer`, the fault of the check above.
* Three mutant survivors are held equivalent at the ports by argument. The
  sign-off's own proof was undecided for each (doc/verification.rst).
* The ECO stage left hold at +0.096 ns, 4 ps under its own 0.1 ns margin.
  Sign-off's hold passes.
* The layout tool's crosstalk estimate flags one net on the final layout,
  from an ECO hold buffer to `A_DIN[42]` of the state store SRAM: 0.556 ns
  of slew with its neighbours switching, against the 0.357 ns that its
  repairs aim at (r13). No limit asks for crosstalk, the sign-off command
  names no crosstalk check, and its slew and slack items pass.

The RTL changed twice after its freeze at commit b3ff940, each for a report
(runs/r11_eco.rst). `spi_miso` now changes after the falling edge of
`spi_sclk`, since on r09 it changed 2.24 ns after the edge at which the host
samples, and the loop engine, the Kalman unit and the ADC crossing gained
clock gates, which cut the workload's power by 21%. The flow gained a
post-route ECO stage that times the routed layout with the sign-off run's
extraction. The flow's final timing report agrees with sign-off within
3 ps, except 33 ps at one corner with 3.6 ns of slack, where the layout
tool's timer reads a clock mux's falling arc and the clock reconvergence
pessimism otherwise than OpenROAD's, which sign-off uses (r13).

## Release 1.0

Release 1.0 is commit 80cd533, whose figures are given above. The release
run's bars allow no open item, so the `top_layer` row fails it. Nothing
else failed, and it found every recorded figure of r11 again.

| item | result |
|---|---|
| whole sign-off, `make signoff` from a clean clone (r11) | SIGNOFF OPEN, 27 passed, open: `routing:top_layer` (tool row); lock and record not compared in the clone |
| release run, `signoff run --release` on the same layout (r12) | SIGNOFF FAIL, 29 passed, failed: `routing`, on `top_layer` alone; record 16 of 16 (runs/r12_release.rst) |
| shift simulation, release layout | SHIFT PASS in all three runs, 15,528 captured bits, none differing |
| shift-mode IR check, release layout | PASS, 4.17 mV of 24 mV at 1.25 x 56.4 mW |
| hand-off views, `make views` from the clean clone | GDS, netlist, chain definition, LEF, Liberty and SPEF per corner, SDC per mode (doc/integration.rst) |
| rebuild, `make signoff` of 9ca911f from a clean clone on a replaced machine (r13) | SIGNOFF OPEN, 28 passed, open: `routing:top_layer`; record 16 of 16, so every recorded figure of r11 again; own checks pass and `make views` builds every view (runs/r13_rebuild.rst) |

The requirements call the job done when the chip signs off and the shift
simulation and the shift-mode IR check both pass. The two own checks pass
on the release layout; the sign-off does not, for the `top_layer` item
alone.

The IR maps of both workloads, drawn on the release layout, are
doc/ir_func.png (19.3 mW, 4.44 / 5.25 mV at the workload's power, VDD /
VSS) and doc/ir_shift.png (56.4 mW, 3.14 / 3.34 mV), both from run r11.

## Building and testing

The project needs the `signoff` command of the machine, which is its
sign-off, and the tools listed in tools/README.rst, which also says which
tool runs each step. Outputs go to `build/`, which can be a link to a cache
folder.

| command | does |
|---|---|
| `make ci` | the test command: model checks and cases, bench with coverage and mutants, bench bad inputs, layout through placement, early sign-off, floorplan check, equivalence of the placed netlist |
| `make bench` | the testbench on the RTL |
| `make gds picture` | synthesis and layout to GDS, through the ECO stage |
| `make timing-report` | the flow's final timing report, with the sign-off run's extraction |
| `make signoff` | everything from a clean checkout, then the sign-off command, the own checks and the final timing report (`SIGNOFF_FLAGS=--record` records the figures) |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC, chain definition |
| `make own-checks` | after a sign-off run: shift, capture and reset simulations, clock, hold, floorplan, IR, wire-layer, output hold and clock gating figures on the routed chip |
| `make bench-bad-input` | the review-case and output hold bench runs on RTL copies with each fault put back, which they must fail |
| `make checks-bad-input shift-sim-bad-input reset-sim-bad-input check-wire-layers-bad-input clock-gating-bad-input` | each own check on a spoiled input, which it must fail (the clock case needs `SPEF_SLOW` and `SPEF_FAST`); the equivalence check's bad inputs are in tools/ |

The specification is doc/plan.rst, the interface doc/interface.rst, the
review table doc/design_review.rst, the verification notes
doc/verification.rst and the integration notes doc/integration.rst.
