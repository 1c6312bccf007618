r09: the whole sign-off run of release 1.1
==========================================

Release 1.1 is release 1.0's routed layout with a functional ECO of the
receive port (the README, section Release 1.1). r09 is ``make signoff`` from
an empty build folder in the project's own checkout on commit cc9594a, on 8
threads: release 1.0's layout rebuilt from commit 4aa2fa5 (``make base``), the
functional ECO, the timing ECO, antenna, fill and GDS stages, the sign-off
extraction, the hand-off views on it, ``signoff run signoff/eyrie_frm.toml``
with lock, goals and record applying, and then the project's own checks with
their failure tests. Before it, ``make signoff-record`` on the same layout
renewed runs/signoff.csv (commit cc9594a); that recording run failed one
planted fault, short_loss_reset, whose bench case the fixed port had made
blind, and which the bench of f6f2eed sees again.

r09 ended in SIGNOFF PASS in 70 minutes (under load from a CI run and a
bench run beside it), with every own check and failure test of ``make
signoff`` passing after it. The closing lines of the report::

   PASS  mutants      2 of 2 items passed, 2430 s
           note: survivor 2 (all): rtl/frm_tx_buffer.sv:284:
           u_tx.u_tx_buffer.release_now stuck at 0
   PASS  lvs          10 of 10 items passed, 2566 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 826 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_carrier_mbps=1200 bench_stop_restart_cycles=43150
     synth_cells=19069 die_area_um2=5.8894e+06 core_area_um2=5.7805e+06
     cell_area_um2=3.1711e+05 wire_length_um=1.9284e+06 power_mw=92.088
     period_ns=12 setup_slack_ns=0.49659 hold_slack_ns=0.045832
     timed_endpoints=38097 exceptions=25 excepted_endpoints=13282
     max_delays_ns=12
   SIGNOFF PASS eyrie_frm: 33 passed; not applicable: levels

The frozen check, which release 1.0 had no start for, now applies (33 checks
against 32). Coverage: 100% of lines, 99.8% of branches; mutants 29 of 30,
control 20 of 20. The own checks' clock sessions read the sign-off SPEF of
their corner; the ten stop-restart seeds on RTL took 41,395 to 43,686
clk_sys cycles, and seed 2 passed on the final netlist. The final DEF is
byte for byte that of the recording run before it.

The test first
--------------

The bench run ``rx_ready_mid_codeword`` and the receive counters of
``stop_restart`` were committed while they failed on release 1.0's RTL, with
their rows in tb/pending. ``signoff run signoff/eyrie_frm.toml --only
lock,design,bench`` on commit 43cceb3 (release 1.0's RTL, the new bench)::

   OPEN  bench        16 of 18 items passed, 616 s
     fail run/test=stop_restart,seed=2: BENCH FAIL (48 errors), after:
       [32875.0 ns] ERROR after clk_rx stop 0 (117 of 120 words before the
       cut): RX_CODEWORDS grew by 3, the model counts 2
     fail run/test=rx_ready_mid_codeword,seed=12: BENCH FAIL (44 errors),
       after: [36283.0 ns] ERROR after rst_rx_n with a tail of 38 words:
       RX_CODEWORDS grew by 3, the model counts 2

The RTL change (commit 6931b63) made both pass, and their rows left.

The base
--------

``make base`` took the sources of 4aa2fa5 from the repository's history and
ran that commit's own flow to its routed, antenna-clean database. Its DEF has
release 1.0's digest::

   base: routed DEF 810dc0e3d1287c4500657979c2230c817c3a5f33bfc49653ce2edeb2be35ed0e, release 1.0's

The functional ECO
------------------

flow/eco_function.tcl on the base (log excerpt)::

   eco function: mrx_valid on net76 (1 loads), mrx_last on net75
   eco function: open_q u_rx\/u_rx_port\/open_q$_DFFE_PP0P_ on clock clknet_leaf_4__00578_,
     scan enable net5784, scan next u_rx\/u_rx_buffer\/u_desc_read_sync\/stage2_q\[1\]$_DFF_PP0_/SCD
   eco function: rx_port_rst_n on _13763_, driven by _26936_
   eco function: added u_rx\/u_rx_port\/start_q$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_1 at (2673.98, 777.92) R0
   eco function: added u_rx\/u_rx_port\/eco_start_mux sky130_fd_sc_hd__mux2_1 at (2673.98, 783.36) R0
   eco function: added u_rx\/u_rx_port\/eco_word_valid sky130_fd_sc_hd__o21a_2 at (3364.44, 1672.80) MX
   eco function: reconnected _17822_/A to u_rx\/u_rx_port\/word_valid
   eco function: reconnected u_rx\/u_rx_buffer\/u_desc_read_sync\/stage2_q\[1\]$_DFF_PP0_/SCD to u_rx\/u_rx_port\/start_q
   eco function: 3 instances added, 0 removed, 0 base instances moved; 3 nets added, 0 removed,
     2 pins reconnected, 9 nets routed again; clock clknet_leaf_4__00578_ 12 -> 13 pins;
     die, core and pins unchanged
   eco function: 9 nets routed, 0 router violations

The timing ECO that follows found slew and capacitance misses on the new long
nets at both corners (14 slew and 3 capacitance pins at ss, setup and hold
unchanged against the base: +0.261 and +0.071 ns on its own extraction),
buffered them in its first pass and passed its verification; the antenna
check found no pin (the base's diode from release 1.0 stays).

The changes of the final layout against the base (``make eco-report``)::

   eco compare: instances 70662 -> 322841: 13 added, 252166 fill, decap and tap added,
     0 removed, 2 resized, 0 moved
   eco compare: changed input75: buf_6 -> buf_2, same place
   eco compare: changed input76: buf_6 -> clkbuf_1, same place
   eco compare: nets 27477 -> 27490: 13 added, 0 removed, 6 reconnected, 10 of the base's routed again
   eco compare: clock nets 644: 1 with other sinks, 0 added
   eco compare: clock clknet_leaf_4__00578_: gained u_rx\/u_rx_port\/start_q$_DFFE_PP0P_/CLK; lost none
   eco compare: same die, rows, pins; differ none

The 13 added cells are the ECO's three and ten buffers of the timing ECO
(load_slew12475 to 12484) on mrx_valid, mrx_last, start_q and the
rx_port_rst_n net. Sign-off's frozen check, on the base's DEF, agrees
(cells_added 13, cells_removed 0, cells_resized 2, cells_moved 0,
nets_rerouted 23, the new clock sink excepted).

The committed abstract differs from release 1.0's only in the antenna gate
area of mrx_valid and mrx_last (0.495 to 0.197 and 0.159 um2), since their
input buffers were resized; the pin shapes and obstructions are the same. The
timing models were renewed with it (commit 5f1bb57).

Equivalence
-----------

Sign-off's equiv compares the final netlist with release 1.0's synthesized
netlist with the same change (flow/eco_netlist.py), and its rtl check with
the RTL. ``make equiv-final`` proves the final netlist equal to release
1.1's RTL with the equivalence tool (scan_en held 0, scan outputs left out,
registers not paired by name)::

   Verdict: EQUIVALENT (exit 0)

and ``make test-equiv-final`` sees it fail on release 1.0's synthesized
netlist (NOT-EQUIVALENT, exit 1).

Releases 1.0 and 1.1
--------------------

Clock figures at ss from the project's clock check, on parasitics estimated
from the global route (the check as release 1.0 ran it, at 8fbffa3) and on
the sign-off extraction (the check of release 1.1). Release 1.0's come from
run r08.

==========================================  ===================  ===================
figure                                      1.0 (r07, r08)       1.1 (r09)
==========================================  ===================  ===================
setup slack, func ss                        +0.497 ns            +0.497 ns
hold slack, worst (shift ff)                +0.046 ns            +0.046 ns
setup slack, shift ss                       +9.53 ns             +9.53 ns
clk_sys insertion at ss, estimate           3.420 ns             3.420 ns
clk_sys insertion at ss, extraction         3.432 ns             3.432 ns
clk_sys skew at ss, estimate / extraction   0.292 / 0.327 ns     0.292 / 0.327 ns
clk_cfg insertion at ss, extraction         3.497 ns             3.497 ns
clk_tx, clk_rx insertion at ss, extraction  1.714, 2.010 ns      1.714, 2.012 ns
clk_rx skew at ss, extraction               0.086 ns             0.088 ns
clock slew at ss, extraction, worst pin     0.378 ns             0.378 ns
clock slew at tt (sign-off)                 130 ps               130 ps
IR drop VDD (estimate)                      0.20%                0.20%
DRC / LVS / antenna nets                    0 / clean / 0        0 / clean / 0
power, workload run (estimate)              92.07 mW             92.09 mW
cells synthesized (sign-off size)           19,066               19,069
bench runs                                  17 of 17             18 of 18
planted faults                              7 of 7               8 of 8
mutants                                     28 of 30             29 of 30
stop-restart cycles, seed 2 (sign-off)      47,744               43,150
stop-restart cycles, ten seeds on RTL       seed 16: 52,669      41,395 to 43,686
==========================================  ===================  ===================
