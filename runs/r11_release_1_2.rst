r11: the release run of release 1.2
===================================

r11 is ``make signoff`` on commit fd7d60a, on 8 threads, from an empty build
folder. It built release 1.0's routed layout and checked its DEF digest
(810dc0e3, run r07's), built release 1.1 on it and checked its routed and
final DEFs (bf3ace9e and 415e5bc6, run r09's), derived release 1.2 on release
1.1's routed layout, and took it through the timing ECO, antennas, fill and
the GDS. On release 1.2 it ran the sign-off extraction, built the hand-off
views on it, ran ``signoff run signoff/eyrie_frm_rx_overflow.toml`` with the
committed record compared, and then the project's own checks and their
failure tests (make -k), and the derivation's trial on release 1.1's change.
Every step passed and make ended with exit 0. It took 69 minutes.

The same run on commit 2803780 had passed the same way (SIGNOFF PASS, 33
checks, make exit 0) in 76 minutes. The commits after it add four cases to
the run ``rx_overflow_loss``, the model's rule for them, the planted fault
``count_masked_in_loss`` and text in the interface and review; the layout
and every sign-off figure are the same in both runs.

The closing lines of the report::

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       7 of 7 items passed
     note: placement: frozen.except allows 580 changes
     note: clock_tree: frozen.except allows 198 changes
   PASS  crossings    15 of 15 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
     note: survivor 2 (all): frm_tx_buffer.sv:284: u_tx.u_tx_buffer.release_now stuck at 0
     note: survivor 19 (all): frm_pkt_buffer.sv:81: u_rx.u_rx_egress.read_enable_q stuck at 1
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       17 of 17 items passed
   figures: bench_carrier_mbps=1200 bench_stop_restart_cycles=43150
     synth_cells=18458 die_area_um2=5.8894e+06 core_area_um2=5.7805e+06
     cell_area_um2=3.0951e+05 wire_length_um=1.9135e+06 power_mw=91.562
     period_ns=12 setup_slack_ns=0.49815 hold_slack_ns=0.052532
   SIGNOFF PASS eyrie_frm_rx_overflow: 33 passed; not applicable: levels

The goals of release 1.2's configuration::

   bench_carrier_mbps         1200       (at least 1200)
   die_area_um2               5.8894e+06 (5.83e+06 to 5.95e+06)
   cells_moved                0          (at most 0)
   setup_slack_ns             0.49815    (at least 0.487)
   hold_slack_ns              0.052532   (at least 0.04)
   bench_stop_restart_cycles  43150      (at most 50000)

The record compared 17 figures with release 1.2's rows of runs/signoff.csv,
written by run r10 on a layout that differs from this one in the places of
two flops of the new reset synchronizer and the routes that touch them.

The project's own checks
------------------------

From the same make (log excerpts)::

   clock clk_sys at slow: 4973 sinks (12 SRAM), latency 3.105 to 3.416 ns, skew 0.311 ns, insertion 3.416 ns
   clock clk_cfg at slow: 193 sinks (0 SRAM), latency 3.278 to 3.497 ns, skew 0.219 ns, insertion 3.497 ns
   clock clk_tx at slow: 136 sinks (2 SRAM), latency 1.602 to 1.714 ns, skew 0.112 ns, insertion 1.714 ns
   clock clk_rx at slow: 339 sinks (2 SRAM), latency 1.765 to 2.004 ns, skew 0.239 ns, insertion 2.004 ns
   clock check: clean at slow in mode func
   clock slew check: clean at slow in mode func
   chain 7: 568 flops, 1181 bits compared, 0 wrong, 0 unknown: pass
   SCAN PASS
   reset/gates: RESET X PASS
   stop-restart seed 2: 41395 clk_sys cycles, under 50000
   bench/stop_restart_gates: BENCH PASS
   equiv-final: EQUIVALENT (exit 0)
   bench/rx_overflow_loss: BENCH PASS
   eco compare: instances 70675 -> 322595: 47 added, 252453 fill, decap and tap added,
     580 removed, 2 resized, 0 moved
   eco compare: nets 27490 -> 26949: 47 added, 588 removed, 144 reconnected,
     154 of the base's routed again
   eco compare: same die, rows, pins; differ none
   eco compare: 25947 register pins and output ports in both, 0 unequal apart
     from scan connections; 0 in one layout only

The ten stop-restart seeds on release 1.2's RTL took 41,395 to 43,686
clk_sys cycles, under the bound of 50,000. The hand-off views' check in a
parent design was clean at every corner, with the parent within 9 ps of the
block's own port slack. Each check's failure test rejected its damaged
input. ``rx_overflow_loss`` ran its 45 cases, the four drain cases of RC-17
among them.

Against release 1.0 the layout has 60 cells added, 580 removed, 4 resized
and 0 moved.

Releases 1.0, 1.1 and 1.2
-------------------------

Sign-off figures at ss unless named; release 1.0's from r07 and r08, 1.1's
from r09, 1.2's from r11.

==========================================  ===================  ===================  ===================
figure                                      1.0 (r07, r08)       1.1 (r09)            1.2 (r11)
==========================================  ===================  ===================  ===================
setup slack, func ss                        +0.497 ns            +0.497 ns            +0.498 ns
hold slack, worst (shift ff)                +0.046 ns            +0.046 ns            +0.053 ns
setup slack, shift ss                       +9.53 ns             +9.53 ns             +9.54 ns
clk_sys insertion (own check)               3.432 ns (r08)       3.432 ns             3.416 ns
clock slew at tt (sign-off)                 130 ps               130 ps               130 ps
IR drop VDD (estimate)                      0.20%                0.20%                0.20%
DRC / LVS / antenna nets                    0 / clean / 0        0 / clean / 0        0 / clean / 0
power, workload run (estimate)              92.07 mW             92.09 mW             91.56 mW
cells synthesized (sign-off size)           19,066               19,069               18,458
bench runs                                  17 of 17             18 of 18             18 of 18
planted faults                              7 of 7               8 of 8               11 of 11
mutants (of 30)                             28                   29                   28
stop-restart cycles, seed 2 (sign-off)      47,744               43,150               43,150
==========================================  ===================  ===================  ===================

Slack, power and IR drop rest on the typical-only SRAM model and are
estimates.

What was not run
----------------

The sign-off density check is left out by the sign-off command itself (its
note). ``make ci`` was run apart, on a clean clone (the README, section How
to build and test). The bench run ``rx_overflow_loss`` is not among the
sign-off bench's twelve runs, so coverage and mutants do not count it.
