r03: clock trees, routing and the first whole sign-off runs
===========================================================

Commits 3c9dfba to 4dea630, ``make final`` and ``signoff run`` in full, 8
threads. This is the first pass of the block to GDS. The flow from the placed
database is: clock trees (``flow/cts.tcl``), repair behind the trees in mode
func and then hold in mode shift (``flow/cts_repair.tcl``), global route with
antenna repair and timing repair (``flow/global_route.tcl``), detailed route,
fill and the GDS merge. Each stage takes seconds, and the whole flow from
synthesis about a minute.

Clock trees
-----------

The first tree put clk_sys at 5.6 to 5.9 ns of latency, 18 levels deep. The
tree builder balanced every clk_sys register to the clk_cfg registers, which
hung behind the divider at a leaf of the clk_sys tree and then ran 1.3 mm to
the control logic by the east edge. We fixed the clk_sys mux, the divider, its
buffer and the clk_cfg mux together under the clk_sys pin (``flow/place.tcl``),
as DR-9 plans. A region that kept the clk_cfg registers beside them in the
north band overflowed 2,092 gcell edges and cost 4 ns of slack, so the clk_cfg
logic stays by its pins.

=====================================  ===============  ===============  ==========
tree (latency at ss_100C_1v60)         clk_sys          clk_cfg          tt slew
=====================================  ===============  ===============  ==========
divider at a leaf                      5.64 - 5.90 ns   6.0 - 6.2 ns     not read
divider at the root, clkbuf_8/16       4.19 - 4.45 ns   4.04 - 4.68 ns   213 ps
clkbuf_16 alone, 0.25 ns slew aim      3.67 - 3.89 ns   3.39 - 3.98 ns   167 ps
clkbuf_16 alone, 0.18 ns slew aim      3.97 - 4.32 ns   4.11 - 4.28 ns   136 ps
=====================================  ===============  ===============  ==========

The first two rows are the tree builder's own figures at placement, the last
two those of ``make check-clocks`` on the routed layout. The first whole
sign-off run failed the clock slew limit at the typical corner (150 ps), which
the 0.18 ns aim meets, at the price of about 0.4 ns of latency. Skew is 0.35 ns
on clk_sys and at most 0.21 ns on the other domains, within 0.6 ns. Insertion
misses the plan's 3.5 ns on clk_sys (4.32 ns) and 4.0 ns on clk_cfg
(4.28 ns), and both stand in signoff/pending. Building trees only from the
four mux outputs, so that the root nets kept no buffers, gave a 10 ns slew at
one register and was dropped. In shift the four trees' mean latencies spread
by 0.16 ns at the slow corner.

First whole sign-off runs
-------------------------

The first run (commit 3c9dfba) could not read the netlist, because each lockup
latch and its output net had the same name, so the netlist checks, power and
IR drop did not run. It found four npc.2 errors at and2_0 cells under another
cell, 96 ports without a buffer, the root muxes' select pins at 0.83 ns of
slew, and clock pins at 213 ps of slew at the typical corner. Setup, hold,
routing, antennas, the grid and LVS passed.

The second run (commit e732cfe, layout with DESC_DEPTH 64 and the receive
fixes) passed the bench, coverage, gate simulation, equivalence, rtl,
timing at every corner, clocks, power, IR drop, LVS, routing and antennas.
These failed:

* structure: the lockup latches, two constant response bits and 25 unread
  write-data bits were not listed, now listed with their reasons;
* crossings: no [[crossing]] entries yet, now written by scheme;
* electrical: 24 pins at 1.04 ns of slew behind the test_mode inverter, which
  repair_design leaves alone under case analysis, and scan_in[3] without a
  buffer, both fixed in commit 4dea630;
* mutants: 24 of 30 caught over all modules (26 needed); the control draw
  passes.

The DRC result of the second run is not usable, because the layout under it
was rebuilt while the deck ran.

Layout figures
--------------

=================================  =============================
figure                             value (layout of commit e732cfe)
=================================  =============================
standard cells (taps, fill aside)  26,223 (312,854 um2)
tap cells                          42,699 (53,425 um2)
SRAMs                              8 (2,276,300 um2)
utilization (check-utilization)    46.4%
setup / hold at ss (sign-off)      +0.58 ns / +0.07 ns (first run)
detailed route                     0 violations
=================================  =============================

Left open
---------

Insertion delay on clk_sys and clk_cfg, and the mutant score, stand in
signoff/pending. The whole run after commit 4dea630 is recorded in r04.
