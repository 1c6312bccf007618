Runs
====

Each row is one run of the flow from a clean build folder, at 8 threads; the
r05 trials ran at 4 threads beside each other. Slack
is setup (WNS, TNS) and hold at ss_100C_1v60 in mode func, with 5% OCV, 10% on
the SRAM and the specification's uncertainty: with ideal clocks for placed
runs, and as sign-off reads it on the extracted layout for routed ones. Area is
the standard cells without taps. Hold is in ns. DRC counts the sign-off deck's errors.

=====  ========  ==============  ========  ========  ========  =========  =====  ===========  =================================
run    commit    stage reached   WNS (ns)  TNS (ns)  hold      overflow   DRC    area (um2)   record
=====  ========  ==============  ========  ========  ========  =========  =====  ===========  =================================
r01    7ad0d8d   synthesis       +0.18     n/a       n/a       n/a        n/a    n/a          r01_first_synthesis.rst
                 (estimate)
r02    7ad0d8d   detailed        -0.30     -1.21     +0.11     0 edges    not    268,663      r02_first_placement.rst
                 placement                                                run    (movable)
r03    3c9dfba   routed, GDS,    +0.58     0.00      +0.07     0 edges    4      276,210      r03_first_route.rst
                 sign-off                                                 npc.2  (cells)
r04    9f198bb   routed, GDS,    +0.47     0.00      +0.04     0 edges    0      323,708      r04_signoff.rst
                 SIGNOFF PASS                        (shift,                     (cells)
                                                     ff)
r05a   dbc8f70   routed, GDS,    n/a       n/a       n/a       9 edges    0      n/a          r05a_power_grid.rst
                 grid, IR,                                     over
                 DRC, LVS                                      adjusted
r05b   84d5227   routed,         +0.43     0.00      -0.015    n/a        not    n/a          r05b_shift_ports.rst
                 timing                              (shift,              run
                                                     ff)
r05c   d30e330   routed, ECO,    +0.43     0.00      +0.055    n/a        not    n/a          r05c_eco.rst
                 timing                                                   run
r05d   9eca747   routed,         +0.54     0.00      +0.07     n/a        not    n/a          r05d_clock_insertion.rst
                 timing,                                                  run
                 clocks
r06    2cd05ef   routed, GDS,    +0.50     0.00      +0.05     0 edges;   0      316,970      r07_release.rst
                 SIGNOFF FAIL                        (shift,   15 over              (cells)
                 (lock)                              ff)       adjusted
r07    4aa2fa5   routed, GDS,    +0.50     0.00      +0.05     0 edges;   0      316,970      r07_release.rst
                 SIGNOFF PASS                        (shift,   15 over              (cells)
                 (release 1.0)                       ff)       adjusted
r08    0c4a703   r07's layout,   n/a       n/a       n/a       n/a        n/a    n/a          r08_extracted_clocks.rst
                 clock checks
                 on extraction
r09    cc9594a   r07's layout    +0.50     0.00      +0.05     none       0      317,105      r09_release_1_1.rst
                 with the ECO,                       (shift,   (ECO                 (cells)
                 GDS, SIGNOFF                        ff)       routes 9
                 PASS (release                                 nets)
                 1.1)
r10    9a56237   r09's layout    +0.50     0.00      +0.06     none       0      309,511      r10_release_1_2.rst
                 with the                            (shift,   (ECO                 (cells)
                 derived ECO,                        ff)       routes
                 GDS, record;                                  176 nets)
                 FAIL (views
                 not yet
                 renewed)
r11    fd7d60a   make signoff    +0.50     0.00      +0.05     none       0      309,508      r11_release_1_2.rst
                 from empty:                         (shift,   (ECO                 (cells)
                 1.0, 1.1 and                        ff)       routes
                 1.2 built,                                    176 nets)
                 GDS,
                 SIGNOFF PASS
                 (release 1.2)
r12    fd7d60a   r11's power     n/a       n/a       n/a       n/a        n/a    n/a          r12_power_breakdown.rst
                 report by
                 group
r13    8326cd0   release 2.0:    +0.53     0.00      +0.067    none       0      305,673      r13_release_2_0_layouts.rst
       and       new layouts,                        (func,    (global              (cells)
       trials    tree trials,                        ff)       route)
                 three power
                 attempts
                 (63.14, 62.57,
                 63.59 mW)
r14    2fe89e1   make signoff    +0.53     0.00      +0.067    none       0      305,673      r14_release_2_0.rst
                 from empty:                         (func,                         (cells)
                 release 2.0,                        ff)
                 SIGNOFF OPEN
                 (power goal);
                 own IR check
                 stopped on its
                 own pattern
r15    c6c9038   make signoff    +0.53     0.00      +0.067    none       0      305,673      r15_release_2_0.rst
                 from empty:                         (func,                         (cells)
                 SIGNOFF FAIL,                       ff)
                 faults not
                 copied (disk
                 full)
r16    c6c9038   make signoff    +0.53     0.00      +0.067    none       0      305,673      r16_release_2_0.rst
                 from empty:                         (func,                         (cells)
                 release 2.0,                        ff)
                 SIGNOFF OPEN
                 (power goal),
                 own checks
                 pass
r17    bce3eb3   r16's layout    -0.44     -9.51     +0.067    n/a        n/a    305,673      r17_release_3_0_screen.rst
                 re-timed at                         (func,                         (cells)
                 11 ns; bench                        ff)
                 at 11 ns on
                 release 2.0's
                 RTL
r18    bce3eb3   release 3.0:    +1.13     0.00      +0.058    none       n/a    302,037      r18_release_3_0_layouts.rst
       to        RTL patch,                          (func,    (global
       9fe9e08   clk_sys trunk                       ff)       route)
                 trials, four
                 layouts to GDS
r19    5ac73bd   make signoff    +1.10     0.00      +0.054    none       0      302,037      r19_release_3_0.rst
                 from empty:                         (func,                         (cells)
                 release 3.0,                        ff)
                 SIGNOFF PASS;
                 own checks
                 pass but
                 check-handoff
r20    4334bf5   r19's layout    n/a       n/a       n/a       n/a        n/a    302,037      r20_handoff_cfg_awvalid.rst
                 and views:                                                         (cells)
                 cfg_awvalid's
                 model against
                 the port load
r21    65824b3   r16's layout    +0.53     0.00      n/a       n/a        n/a    305,673      r21_release_2_1_retime.rst
                 re-timed bank                                                      (cells)
                 by bank for
                 gate clocks
                 0.6 and 1.0
                 ns early
r22    9e8267e   release 2.1:    +0.38     0.00      +0.077    none       n/a    323,020      r22_release_2_1_layouts.rst
       to        trees, gate                         (func,    (global              (cells)
       4d4934e   copies, both                        ff)       route)
                 modes in the
                 repairs; five
                 layouts to GDS
r23    b282610   reset-path      +1.08     0.00      +0.048    none       0      300,326      r23_reset_paths.rst
       to        mend: releases                      (func,                         (cells,
       a7413a3   2.0, 3.0 and                        ff)                            3.0)
                 2.1 to GDS,
                 whole sign-off
                 of each (3.0's
                 figures)
r24    8f0da73   second pass     +0.78     0.00      +0.080    none       0      303,829      r24_reset_paths.rst
       to        of the mend:                        (func,                         (cells,
       e8196de   releases 2.0,                       ff)                            3.0)
                 2.1 and 3.0 to
                 GDS, whole
                 sign-off of
                 each (3.0's
                 figures), in
                 r23's build
                 folder
r25    9f0cd65   third pass of   +0.91     0.00      +0.069    none       0      315,152      r25_loss_gap.rst
       to        the mend:                           (func,                         (cells,
       3b41eb1   releases 2.0,                       ff)                            3.0)
                 2.1 and 3.0 to
                 GDS, whole
                 sign-off of
                 each (3.0's
                 figures), in
                 r24's build
                 folder
r26    4327fbc   release 2.1's   +0.62     0.00      +0.132    none       0      326,796      r26_release_2_1_rtl.rst
                 egress FIFO                         (func,                         (cells,
                 entries as                          ff)                            2.1)
                 registers: 2.1
                 to GDS and
                 whole sign-off
                 from an empty
                 build folder
r27    0ac6095   scan delays,    +0.47     0.00      +0.061    none       0      314,070      r27_shift_skew.rst
                 hand-off                            (func,                         (cells,
                 setting, slew                       ff)                            3.0)
                 round: 2.0 and
                 3.0 to GDS,
                 whole sign-off
                 of each
=====  ========  ==============  ========  ========  ========  =========  =====  ===========  =================================
