Run r13: release 1.0 rebuilt on a replaced machine
===================================================

r13 is ``make signoff`` of commit 9ca911f from a clean clone, on a machine
that started with an empty build cache. The RTL, constraints and flow of
9ca911f are those of release 1.0 (commit 80cd533); the later commits changed
documents and tools/ only. The whole run, synthesis to the own checks,
took 38 minutes on 8 threads, 28 of them in the sign-off command.

Result
------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 164 s
   PASS  ir           2 of 2 items passed, 952 s
   PASS  lvs          27 of 27 items passed, 1535 s
   PASS  drc          3 of 3 items passed, 1597 s
   OPEN  routing      5 of 6 items passed, 1707 s
         fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1380.000 um, ... [open: tool: ...]
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN usbl_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the 16 figures that r11 recorded in
runs/signoff.csv and found each again: setup slack +0.713592 ns, hold slack
+0.09644 ns, 25.0731 mW, 38,132 cells after synthesis, 888,787 um2 of cells,
3,882,009 um of wire. ``lock`` is not applicable in a clone, which has no
locked limits beside it; the clone's limits are the committed copy.

The ``top_layer`` item was tried again with sign-off version 1.6d and found
the same 42 nets, one for each signal pad, each on TopMetal2 at its bond
pad. Its ``tool:`` row stands. scripts/check_wire_layers.py read 50,759
signal nets on the routed DEF, all on Metal1 to Metal5.

Own checks
----------

``make own-checks`` ran after the sign-off command and every check passed
with r11's figures:

=========================  ===================================================
check                      r13
=========================  ===================================================
shift simulation           SHIFT PASS in all three runs; 15,528 captured bits
                           compared, none differing
reset simulations          RESET PASS, synthesized and scan netlists
floorplan                  PASS; 8 chains of 971 to 972 flops
clock skew, func           clk_core 0.419 ns slow; adc_clk 0.172; spi_clk 0.084
clock skew, shift groups   A 0.342 ns, B 0.407 ns (slow)
ADC insertion delay        1.877 ns (slow), limit 3.5
hold buffers               742, 0.90% of cell area
IR drop, shift             3.92 / 4.17 mV at 1.25 x 56.40 mW (VDD / VSS)
IR drop, func              5.54 / 6.57 mV at 1.25 x 19.30 mW
wire layers                50,759 signal nets, Metal1 to Metal5
``spi_miso`` output hold   sclk high time + 2.330 ns (fast corner)
clock gating               4,740 of 7,773 registers (61.0%), 122 gates
=========================  ===================================================

The flow's final timing report (``make timing-report``) gave the same
slacks as in r11: worst setup +0.711 ns (func, slow), worst hold +0.097 ns
(fast, every mode).

The 33 ps at func fast setup
----------------------------

r11 left one difference above 3 ps between the flow's final report and
sign-off untraced: ``func`` fast setup, +3.560 ns against +3.593 ns. Both
name the same path, ``u_history.capture_0[49]`` to the group B lockup latch
``scan_lockup_6``, captured at the falling edge. The same DEF, fast
libraries, ``func.sdc`` and fast SPEF were timed once in the layout tool
with only the fast corner loaded, and once in OpenROAD's timer, which the
sign-off run uses:

=======================================  ===========  ==========  ==========
item                                     layout tool  OpenROAD    sign-off
=======================================  ===========  ==========  ==========
clock mux ``u_clock_mux_b``, fall delay  0.0862       0.0972      0.0972
clock reconvergence pessimism            0.1140       0.1375      0.1375
slack                                    3.5601       3.5934      3.5934
=======================================  ===========  ==========  ==========

With one corner loaded the layout tool still reads 3.5601, so the several
scenes of the flow's session are not the cause. The two timers differ on the
falling arc of the clock mux, whose select is held by case analysis in
``func``, and on the pessimism that they remove for a path launched at the
rising edge and captured at the falling one: 11 ps and 24 ps, on the
pessimistic side for the flow.

Continuous integration
----------------------

``.ci/run`` in a second clean clone of 9ca911f, with an empty ``HOME``, ran
beside r13 and ended ``7 passed, 0 failed`` in 44 minutes: model, bench with
coverage and mutants, the four bench bad-input runs, layout through
placement, early sign-off, floorplan check and the equivalence of the placed
netlist with the RTL.

Hand-off views
--------------

``make views`` ran in the r13 clone. Each corner's timing view is written
in a session of its own, and the fast view's clock-to-output differs from
the slow one's as it should: the first entry of the first rising-edge
arc's rise table, to ``adc_cnv``, is 1.724 ns in the fast view, 2.536 ns
in the typical and 4.263 ns in the slow.

A timing view can take the delay of the SDC's driving cell on the clock
port into every arc. The fast and slow views were written again from a
copy of the constraints without the ``set_driving_cell`` line. Both came
out byte for byte equal to the views of ``make views``, so that driver's
delay is in no arc of the hand-off views.

Probes on the final layout
--------------------------

Two warnings of the layout tool were followed on the r13 layout. Neither
changed the layout.

Output window of ``irq`` and ``tx_key[1:0]``. The SDC gives these outputs
``-max -1.49`` (valid within 10 ns of the edge) and ``-min 0.0``, and the
timer warns that the minimum lies over the maximum, which may flatter hold.
A timing run on the final database with the sign-off extraction measured the
pad arrival after the ``clk_core`` edge at its port, with the SDC's board
driver and 5 pF:

==========  ==================  ==================
output      fast corner, min    slow corner, max
==========  ==================  ==================
irq         2.728 ns            8.162 ns
tx_key[0]   2.706 ns            8.022 ns
tx_key[1]   2.756 ns            8.074 ns
==========  ==================  ==================

A receiver that samples at the 10 ns bound, 1.49 ns after the next edge,
still sees the earlier value for at least 1.2 ns, so the loose minimum
hides no hold miss. doc/integration.rst gives the window.

Crosstalk estimate. The layout tool's slew repair also estimates what
switching neighbours add to a net's slew. Trying ``repair_design`` on the
final database, and taking the trial back, it flagged one net:
``net15429``, from the ECO's hold buffer ``hold15938`` (sg13g2_buf_1) to
``A_DIN[42]`` of the state store SRAM, whose slew with its neighbours
switching it puts at 0.556 ns against the 0.357 ns that its repairs aim
at. It would size the buffer to sg13g2_buf_2 but found one site too few
beside it. No limit of the specification asks for crosstalk, the sign-off
command names no crosstalk check, and its slew, capacitance and slack items
all pass. The item is listed in the README as a weakness.

Strict antenna deck
-------------------

The layout tool's antenna check and sign-off's ``antenna`` item read the
LEF's antenna values, and the output pads' ``c2p`` pins have none, so the
nets into them are not counted there. A stricter run-time form of the kit's
antenna deck, which reads the gates in the GDS itself and gives no credit to
a diffusion that only a higher metal joins, ran on the r13 GDS, the
rebuilt release layout, in 37 minutes on one core and found no marker in
any of its 31 rules. It had last run on r09's GDS.

Extra rules
-----------

The kit's extra DRC rules, in a run-time copy of the configuration with
``extra_rules = true`` (``--only drc``, its own ``--out``), ran on the r13
GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3062 s
         note: not counted: 879 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   SIGNOFF PARTIAL usbl_chip_extra (not signed off): 1 passed; not run: ...

Not run
-------

r11's build is gone with the old machine, so r13's GDS and DEF were not
compared with r11's file for file; the record check compares the figures.
For later comparison, r13's files hash as follows (sha256):

.. code-block:: text

   8a28862ac9caf84dba08a5939aa6442d62eddbb0fee70e20dd3c6eeca88a0307  build/layout/usbl_chip.gds
   c6b73451a6530434223ca5579281311392e47e558a2d61a831ccc57260c35d61  build/layout/8_final.def
