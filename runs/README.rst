Runs
====

One row a run. WNS and hold are the worst setup and hold slack over every
mode and corner of the sign-off timing (r01: the synthesis estimate), TNS
the total negative setup slack, overflow that of global routing, DRC the
kit deck's markers that sign-off counts, area the standard-cell area.

=====  =======  ============  ========  =======  =======  ========  =====  ===============
run    commit   reached       WNS (ns)  TNS      hold     overflow  DRC    area (mm2)
=====  =======  ============  ========  =======  =======  ========  =====  ===============
r01    6f32db2  synthesis     +0.21     0        n/a      n/a       n/a    0.674 (TAPS 8)
r02    bfe3ccd  GDS           -2.98     -1069    -0.374   0         not    0.885
                                                                    run
r03    fc35af9  GDS           not run   not run  not run  0         not    0.890
                                                                    run
r04    7fa19db  GDS           +0.868    0        +0.078   0         0      0.889
r05    6c6cde5  GDS           +0.527    0        +0.098   0         0      0.890
r06    b3ff940  GDS           +0.527    0        +0.098   0         0      0.890
r07    30f622c  GDS           +0.843    0        +0.054   0         0      0.889
r08    5433554  sign-off      +0.843    0        +0.054   0         0      0.889
                (r07 layout)
r09    f2eb7b3  GDS           +0.250    0        +0.084   0         2      0.886
                                                                    extra
r10    ddb674f  sign-off      +0.250    0        +0.084   0         0      0.886
                (new fill)
r11    80cd533  GDS and       +0.714    0        +0.096   0         0      0.889
                sign-off
r12    80cd533  release run   +0.714    0        +0.096   0         0      0.889
                (r11 layout)
r13    9ca911f  GDS and       +0.714    0        +0.096   0         0      0.889
                sign-off
r14    255b25b  ECO GDS and   +0.714    0        +0.096   n/r       0      0.889
                sign-off
r15    74a2ab7  ECO GDS and   +0.714    0        +0.096   n/r       0      0.889
                sign-off
r16    6603b94  release run   +0.714    0        +0.096   n/r       0      0.889
                (r15 layout)
r17    bd3b07b  ECO GDS and   +0.714    0        +0.100   n/r       0      0.889
                sign-off
r18    abd3152  both GDS and  +0.714    0        +0.100   n/r       0      0.889
                sign-offs
r19    b8b5904  release run   +0.714    0        +0.100   n/r       0      0.889
                (ECO)
r20    329270f  both GDS and  +0.714    0        +0.100   n/r       0      0.889
                sign-offs
r21    72eb310  extra rules,  n/a       n/a      n/a      n/a       0      0.889
                strict
                antenna
                (1.1)
r22    b326f2a  130 MHz       +0.367    0        +0.100   n/r       n/r    0.893
                trials, GDS
r23    b326f2a  1.0 and 1.1   +0.714    0        +0.100   n/r       0      0.889
                sign-offs
r24    719bc48  release run   +0.369    0        +0.100   n/r       0      0.893
                (130 MHz)
r25    719bc48  130 MHz GDS   +0.369    0        +0.100   n/r       0      0.893
                and sign-off
r26    6a93a4c  extra rules,  n/a       n/a      n/a      n/a       0      0.893
                strict
                antenna
                (1.2)
r27    24f161f  1.3 trials,   +0.452    0        +0.098   n/r       0      0.914
       to       three
       7004048  layouts
r28    5acf22c  1.3 GDS and   +0.452    0        +0.098   n/r       0      0.914
                sign-off
r30    5acf22c  make          n/r       n/r      n/r      n/r       n/r    n/r
                signoff,
                stopped
r32    working  1.4 trials,   +0.591    0        +0.039   n/r       0      0.892
       tree     GDS, 3 pairs  +0.482             +0.099                    0.914
r33    4bc02f4  1.4 sign-off  +0.591    0        +0.039   n/r       0      0.892
                (both parts)  +0.482             +0.099                    0.914
r34    b0c1316  1.4 bench,    n/a       n/a      n/a      n/a       n/a    n/a
                faults
r35    0ee5cab  ring space    +0.714    0        +0.100   n/r       0      0.889
       to       ECO: 1.1,     +0.591             +0.039                    0.892
       aab11cb  1.4 (both)    +0.482             +0.099                    0.914
=====  =======  ============  ========  =======  =======  ========  =====  ===============

signoff.csv holds the figures of the last whole sign-off run of each
configuration, written by ``signoff run --record``: run r11 for release 1.0
(``usbl_chip``), run r18 for the release 1.1 ECO (``usbl_chip-eco1``) and
run r25 for the 130 MHz grade (``usbl_chip_130``), each from a clean clone.
Run r35 recorded release 1.1 and both release 1.4 parts again after the
ring space ECO; only the 130 MHz part's setup slack changed, by 1 fs. The sign-off's record check compares later runs
with them.

r14 to r16 are the release 1.1 ECO on release 1.0's final database
(runs/r14_r16_release_1_1.rst). Their incremental global route reports no
overflow figure (n/r); the detailed router ended with no violation in each.
DRC is the sign-off deck on the ECO's GDS. r14 failed the
fanout item, r15 is the fixed ECO from a clean clone, recorded, and r16 the
release run on r15's layout. r17 to r19 are the ECO from the patched
synthesis, which also mends release 1.0's ``A_DIN[42]`` driver and hold
margin (runs/r17_r19_release_1_1_eco.rst): r17 in the working tree, r18
``make signoff`` of both releases from a clean clone, recorded for
``usbl_chip-eco1``, and r19 the release run. The r18 row gives release
1.1's figures; its release 1.0 figures are r13's.
r20 is ``make signoff`` of both releases again from a clean clone on a
replaced machine, compared with the recorded figures, and r21 the kit's
extra DRC rules and the strict antenna deck on release 1.1's GDS
(runs/r20_r21_replaced_machine.rst). r21's DRC column counts the extra
rules' markers outside the pad cells.

r22 to r25 are release 1.2, the 130 MHz grade (runs/r22_r25_release_1_2.rst):
r22 the trials in the working tree, whose WNS and hold are the flow's final
timing on the sign-off extraction, r23 ``make signoff`` of both earlier
releases from a clean clone (its grade part stopped), r24 the grade's
release run on r22's layout, and r25 the grade from a clean clone with
``--record``. The overflow column is n/r where the log gives no final
figure.

Records: r01_taps_trial.rst, r02_first_routed_chip.rst, r04_r05_closure.rst,
r06_signoff_open.rst, r07_extra_rules.rst, r08_second_review.rst,
r09_tie_cells.rst, r11_eco.rst, r12_release.rst,
r13_rebuild.rst, r14_r16_release_1_1.rst, r17_r19_release_1_1_eco.rst,
r20_r21_replaced_machine.rst, r22_r25_release_1_2.rst,
r26_r31_release_1_3.rst, r32_r34_release_1_4.rst (release 1.4's rows
give the 117.5 MHz part first, the 130 MHz part below), r35_ring_space.rst
(release 1.1, then release 1.4's 117.5 MHz and 130 MHz parts, each after
the ring space ECO; DRC there counts the sign-off deck's markers, and the
wide-line space rules found none either). r08 is the
whole sign-off of the r07 layout again, with the bench runs of the second
plan review. r09 places the SRAMs' tie cells in their channels, which
clears the floorplan check's last miss, and r10 signs off r09's layout
with the fill mended (record in r09_tie_cells.rst). r11 brings the
``spi_miso`` output latch, the new clock gates and the post-route ECO stage,
laid out and signed off from a clean clone, and r12 is the release run on
that layout, which fails only on the ``top_layer`` item. r13 builds and
signs off release 1.0 again from a clean clone on a replaced machine, and
finds every recorded figure of r11 again. DRC counts the markers
of the sign-off's deck, without the kit's extra rules; those found 1,510
markers on r06, none on r07, two fill spacing markers on r09 and none on
r10 and r11.
r03 only checked the new core size (53% utilization after routing) and was
not signed off.

RTL freeze
----------

The RTL is frozen at commit b3ff940 (run r06): 100% of lines and 99.5% of
branches covered, 0.890 mm2 of routed standard cells, a 2,030 um square
core at 52.8% utilization. Later RTL changes need a reason from a report,
a review row or a failing test, and are listed here.

The four cases of the second plan review (doc/design_review.rst, S1 to S4)
each got a directed test in run r08. All passed on the frozen RTL, so none
called for a change.

Two changes followed in run r11 (runs/r11_eco.rst), each for a report:

=======  ==============================================  ==========================================
commit   change                                          reason
=======  ==============================================  ==========================================
6654e3e  ``spi_miso`` through a latch open while         on r09, 2.24 ns from the clock pad's edge
         ``spi_sclk`` is low (spi_slave, latch_low)      at which the host samples to a change of
                                                         the line, at the fast corner
3953474  clock gates in loop_engine, kalman and adc_cdc  r10's power report: 6.3 of 31.7 mW in
                                                         registers written in under 2% of cycles
=======  ==============================================  ==========================================
