Verification
============

The chip is verified at its top level, ``usbl_chip`` with its pads, by one
self-checking testbench (tb/usbl_chip_tb.sv). Its expected values come from
the reference model (model/usbl_model.py), which writes them into
tests/cases/. The sign-off command runs the bench on the RTL in Verilator,
measures coverage over all runs and draws mutants. The same bench runs on
the routed netlist in the sign-off's gate-level simulation.

Bench runs
----------

Each run is selected by a plusarg (``+test=NAME``). All eleven take 25.2 s
together in the sign-off's bench group (commit 0c77541), 27.5 s in the
whole sign-off run r08 and 27.9 s in r09, against the 40 s allowed.

==========  ==============================================================
run         checks
==========  ==============================================================
registers   reset values, read-write and read-only fields, control bits,
            the code store and code-phase windows, unlisted addresses
windows     whole entries of the state store and history windows, held
            high words, frames aborted at edges 16, 20 and 47, two writes
            to one register in frame order
status      interrupt latency from ``sync_in``, transmit keys, a status
            clear in the same cycle as a new event, then saturation and
            code error limits on four channels against the model
resets      chip reset, soft reset and ADC reset, each in mid-traffic with
            an access at once after it, and the request and frame toggles
            at 0 and at 1
adc         gain pins, the frame watchdog after the ADC clock stops
overrun     all 96 channels on one phase with the shortest integration;
            no overrun at their next completion
workload    12 transponders, sustained, against the model; sweep cycles
fullscale   one full-scale transponder over the largest integration count
meeting     the meeting cases of the interface specification
doppler     0.07 of a turn per chip on the stored frequency over a
            ten-chip integration with the loop gains at zero: history
            taps and loop words against the model, mid-integration and
            after the loop update (design review S3)
hostwrite   back-to-back host writes of loop and filter words read back at
            once, then 48 history-entry writes swept in 8 ns steps across
            the job that accumulates the entry (design review S2, S4)
==========  ==============================================================

Bench bad inputs
----------------

The runs written for the second review's cases were each run on a copy of
the RTL with the case's fault put back (``make bench-bad-input``, in CI).
Each ended in BENCH FAIL with the expected message; a copy with only a
comment changed passed, which shows the build itself.

=========================  =========  ==========================================
fault put back             run        failure seen
=========================  =========  ==========================================
host may start a history   hostwrite  read-back neither the written value nor
access during a job                   it plus the chip sum (probes at 13,998 ns
                                      and later)
no per-chip carrier step   doppler    loop word 0 after four chips is phase0
                                      instead of phase0 + 4 freq
host request waits for a   hostwrite  loop and filter words read back as zero
Kalman update and a new
frame replaces it
=========================  =========  ==========================================

Scan shift simulation
---------------------

The pattern generator (scripts/shift_patterns.py) simulates every chain
element at both pad edges from the chain definition and fails unless, after
every load, each functional register holds a scan_in bit of its own from
that load, and each functional register's captured bit reaches a scan
output in the next unload. The entry registers ahead of group B are exempt:
by the specification each holds a copy of the next register's bit and loses
its own captured bit. The simulation then checks the netlist against it:
every scan_out bit of the patterns, every register after each load, and in
the capture run every unloaded captured bit against what the register held
after the capture (15,528 bits on the r07 and r09 netlists, none differing). The
bad inputs (``make shift-sim-bad-input``) swap two registers in the
definition, cut a scan input in the netlist, drop ``scan_entry_0`` from the
definition and bypass it in the netlist; all four fail.

Coverage
--------

Coverage was measured by the sign-off's coverage group over all eleven
runs (commit 0c77541); the figures are the same as in run r06 (commit
b3ff940) over nine.

=========  ================  =====
measure    covered           limit
=========  ================  =====
lines      1,372 of 1,372    90%
branches   647 of 650        90%
=========  ================  =====

The three open branches are the ``else`` arms at rtl/history.v line 131 and
rtl/loop_engine.v lines 295 and 303. Five exclusions in the sign-off
configuration take 14 points out, each with its reason there. They cover
values that the surrounding logic never produces, such as integration counts
below 2 and Kalman step values above 10.

Mutants
-------

In run r06, and again with eleven runs at commit 0c77541, 29 of 30 mutants
drawn over all modules were caught (limit 26), and 16 of 20 in control logic
(limit 14). Five survived. For each, the reasoning below says why no bench
run can see it; no input sequence that would was found. These are
arguments, not proofs: the sign-off's own proof did not finish on any of
them.

* ``code_store``: the SRAM enable stuck at 1. The memory then also reads the
  host address in idle cycles. The capture register loads in every cycle,
  and each reader takes the word in the cycle in which it holds that
  reader's own read. An idle read reaches the capture register only one
  cycle later, so no reader sees it. The mutant costs power only.
* ``adc_cdc``: the copy of the ADC frame taken in every cycle except the one
  with the new-frame pulse. The holding register is written in the ADC
  domain at least two core cycles before the synchronized toggle arrives and
  holds for a whole frame (1 us), so the copy already holds the new frame
  when ``frame_valid`` rises.
* ``spi_slave``: ``request_read`` without its reset. It is written at edge 16
  of every frame and read only at edge 48 and by the core after the request
  toggle, which changes only after that write. ``rst_n`` also clears the
  frame counter, so no frame reaches edge 48 with the old value.
* ``kalman``: the start condition inverted for ``state_address``. The address
  is then loaded in every idle and waiting cycle from the transponder number
  that the history presents. That number is stable from a cycle before
  ``kalman_start`` until the history moves to its next channel, well after
  the Kalman unit has read its state words, so the same address results.
* ``kalman``: ``busy`` stuck at 1 in the sequence advance. The unit asserts
  its state store request only while busy, and the store grants only a
  request, so an idle unit never sees a grant and step 0 does not advance.

A bench run would catch the first four only if the surrounding units broke
their own timing, which the interface specification rules out.
