r10: the recording run of release 1.2
=====================================

Release 1.2 is release 1.1's routed layout with the receive overflow ECO,
derived from synthesis (the README, section Release 1.2). r10 is ``make
signoff-record`` on commit 9a56237, on 8 threads, in a build folder that
held the trial layouts of the ECO: each level's flow was made again from its
own layout stage on, the sign-off extraction and the hand-off views were
built on it, and ``signoff run signoff/eyrie_frm_rx_overflow.toml --record``
wrote release 1.2's rows of runs/signoff.csv (commit 460524e). It took two
hours, beside a CI run of the same commit. It is not a release run: the
committed views were release 1.1's when it started, and the project's own
checks were run apart from it (below). The whole ``make signoff`` from an
empty build folder with the record compared was not run in this session.

The closing lines of the report::

   FAIL  rebuilt      1 of 4 items passed, 1 s
     fail views/eyrie_frm_slow.lib: 123 entries differ from
       build/eco/rx_overflow/flow/handoff/eyrie_frm_slow.lib:
       eyrie_frm/clk_rx/timing/cell_rise/values (1.69274 against 1.53292) ...
   PASS  frozen       7 of 7 items passed, 139 s
   PASS  slack        42 of 42 items passed, 2580 s
   PASS  mutants      2 of 2 items passed, 4202 s
     note: survivor 2 (all): frm_tx_buffer.sv:284: u_tx.u_tx_buffer.release_now stuck at 0
     note: survivor 19 (all): frm_pkt_buffer.sv:81: u_rx.u_rx_egress.read_enable_q stuck at 1
   PASS  lvs          10 of 10 items passed, 4297 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 3062 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_carrier_mbps=1200 bench_stop_restart_cycles=43150
     synth_cells=18458 die_area_um2=5.8894e+06 core_area_um2=5.7805e+06
     cell_area_um2=3.0951e+05 wire_length_um=1.9152e+06 power_mw=91.565
     period_ns=12 setup_slack_ns=0.49703 hold_slack_ns=0.055674
   SIGNOFF FAIL eyrie_frm_rx_overflow (not signed off): 31 passed; failed: rebuilt;
     not applicable: levels, record

The one failure is the hand-off views: the ECO took seven clk_rx leaf
buffers away, so clk_rx reaches the ports 0.16 ns earlier at ss, and the
committed timing models were still release 1.1's. They were renewed from this
layout (commit b964827); the abstract did not change.

Since r10 the derivation takes a constant from the first tie net by name
(commit 8c80f80): two builds had tied one input of the new reset
synchronizer to different tie cells, by Python's hash order. The change's
cells, reconnections and swept cells are the same; the routing of that one
net differs.

The present commit's layout
---------------------------

After r10 the derivation was changed twice: it takes a constant from the
first tie net by name (commit 8c80f80), and it no longer lets a tie cell pull
a new cell's place (commit 3fb3c4c). With the first change alone, the new
reset synchronizer of the count was placed toward a far tie cell, its clk_rx
leaf sped up, and hold at shift ff fell to +0.025 ns, under the ECO's goal
of 0.040 ns; with the second it is +0.053 ns. The layout that the present
commit builds from an empty folder (make eco-flow-rx_overflow) was checked
by partial sign-off runs::

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      4 of 4 items passed      (views of commit after 3fb3c4c)
   PASS  crossings    15 of 15 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  record       4 of 4 items passed
   figures: period_ns=12 setup_slack_ns=0.49815 hold_slack_ns=0.052532

The project's own checks of ``make signoff`` passed on it (make -k, exit 0),
among them the clock checks on its sign-off extraction (clk_sys insertion
3.416 ns, skew 0.311 ns; clk_rx skew 0.239 ns), scan shift through all eight
chains, the four-state reset run, ten stop-restart seeds in 41,395 to 43,686
cycles and seed 2 on the netlist, the hand-off check, equiv-final,
rx-overflow-loss and the derivation's refusals, and the derived trial on
release 1.1's change (25,947 pins equal). Against release 1.1 it has 47
cells added, 580 removed, 2 resized, 0 moved. DRC, LVS, power, IR, routing,
gatesim, bench, coverage, mutants and faults were not run again on it; its
differences from r10's layout are the places of two flops and the routes of
the nets that touch them.

The ECO
-------

The derivation on release 1.1's layout and netlist (log excerpt)::

   eco derive: 13955 endpoints compared, 63 changed; 10 registers added, 181 removed
   eco derive: 10881 endpoints: the same cells from the same registers and ports
   eco derive: 2893 endpoints: other cells, equal on every pattern
   eco derive: 118 endpoints: other cells, equal on every pattern, which seldom toggle
   eco derive: 23 cells and 10 registers added, 181 registers removed,
     63 pins reconnected, 392 further cells left without loads
   eco derive: 33 cells added, 580 removed (181 registers, 7 clock buffers),
     63 pins reconnected, 10 flops stitched and 181 chains bridged,
     176 nets routed again, 0 other cells moved
   eco derive: 0 router violations

The 63 changed endpoints are the count's pulse and the reset pins of the
receive buffer's clk_rx side, which now take the clk_sys reset too (RC-15).
The timing ECO then added 16 buffers for slew on the new reset net and met
every mode and corner in its own verification (setup +0.260 ns func slow,
hold +0.063 ns shift fast); the antenna check found no pin.

Against release 1.1 (``make ECO_NAME=rx_overflow eco-report``)::

   eco compare: instances 70675 -> 322596: 49 added, 252452 fill, decap and tap added,
     580 removed, 2 resized, 0 moved
   eco compare: nets 27490 -> 26951: 49 added, 588 removed, 144 reconnected,
     158 of the base's routed again
   eco compare: same die, rows, pins; differ none

Against release 1.0: 62 added, 580 removed, 4 resized, 0 moved. Chain 7,
which held most of the descriptors' overflow flops, is 568 flops long; the
other chains are 724 to 726.

Releases 1.0, 1.1 and 1.2
-------------------------

Sign-off figures at ss unless named; release 1.0's from r07 and r08, 1.1's
from r09, 1.2's from r10.

==========================================  ===================  ===================  ===================
figure                                      1.0 (r07, r08)       1.1 (r09)            1.2 (r10)
==========================================  ===================  ===================  ===================
setup slack, func ss                        +0.497 ns            +0.497 ns            +0.497 ns
hold slack, worst (shift ff)                +0.046 ns            +0.046 ns            +0.056 ns
setup slack, shift ss                       +9.53 ns             +9.53 ns             +9.53 ns
mean clock arrival, clk_rx (sign-off)       not recorded         1.99 ns              1.98 ns
mean clock arrival, clk_sys (sign-off)      not recorded         3.25 ns              3.25 ns
clock slew at tt (sign-off)                 130 ps               130 ps               130 ps
IR drop VDD (estimate)                      0.20%                0.20%                0.20%
DRC / LVS / antenna nets                    0 / clean / 0        0 / clean / 0        0 / clean / 0
power, workload run (estimate)              92.07 mW             92.09 mW             91.57 mW
cells synthesized (sign-off size)           19,066               19,069               18,458
registers                                   5,794                5,794                5,623
bench runs                                  17 of 17             18 of 18             18 of 18
planted faults                              7 of 7               8 of 8               10 of 10
mutants (of 30)                             28                   29                   28
stop-restart cycles, seed 2 (sign-off)      47,744               43,150               43,150
==========================================  ===================  ===================  ===================

The tests first
---------------

``make rx-overflow-loss`` on release 1.1's sources with release 1.2's tests
(commit 7a174db): BENCH FAIL, 69 errors in 41 cases, for example::

   ERROR descriptor FIFO full, 1 discard, rst_rx_n at the first lost word:
     RX_OVERFLOW grew by 0, the model counts 1

and BENCH PASS on release 1.2 (commit 68e4faf). Case R7 of
``rx_ready_mid_codeword`` failed on the change as first written (commit
b3b6efd, frames leaving m_axis twice after a clk_sys reset with clk_rx
stopped) and passes on the fix (commit ca561fd).
