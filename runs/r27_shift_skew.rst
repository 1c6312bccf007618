r27: release 2.0's shift port skew, hand-off model and slew
===========================================================

r27 lays out releases 2.0 and 3.0 again at 8 threads in a build folder that
the three flows filled at commit bbb67aa, where make redid each stage whose
inputs had changed, and signs each off with ``--record``. Release 2.1's flow
gives run r26's final DEF (1cc5fdba) again. The final DEFs are 67ab5592
(release 2.0) and 086799d5 (release 3.0).

Shift port skew
---------------

On run r25's layout of release 2.0, sign-off's clocks check read the scan_clk
port skew in mode shift at 1.278 ns against 1.2 ns at ss::

   fail port_skew/shift/ss_100C_1v60/scan_clk: 1.2778 ns (at most 1.2),
   u_regs/g_profile[8].words_q[0]$_DFF_PP0_/CLK at 2.123, mean 3.401;
   178 of 5642 port registers over

In mode shift every register takes scan_clk through its clock's root mux.
The clk_sys registers sit behind the trunk, while the clk_cfg, clk_tx and
clk_rx registers sit behind the builder's short trees. ``make check-clocks``
gave the tree means in shift at ss:

==========  =====  =========================
tree        sinks  latency, mean (ns)
==========  =====  =========================
clk_sys     4,982  1.040 to 3.659, 3.532
clk_cfg       195  2.124 to 2.230, 2.146
clk_tx        141  2.228 to 2.343, 2.260
clk_rx        344  2.628 to 2.738, 2.693
==========  =====  =========================

Release 2.1's tree step already had a delay cell (clkdlybuf4s50_1) in front
of the scan input of the clk_cfg, clk_tx and clk_rx muxes; releases 2.0 and
3.0 had none, and release 3.0's clk_tx registers were 1.083 ns early. The
step moved to lp/scan_delays.tcl, which release 2.1's gate copy step and the
clk_sys trunk step of releases 2.0 and 3.0 both source. Release 2.1's final
DEF keeps its digest, so the move changed nothing there.

Hand-off model
--------------

``make check-handoff`` read release 2.0's cfg_arvalid hold in func at ss
39 ps worse in a parent than in the block (1.776 against 1.815 ns on r25's
layout, 1.611 against 1.650 ns on this run's first layout). The path ends
at the enable gate of ar_address_q[5] (a32o_1), which cfg_arvalid reaches
twice: at A3 directly, and at B2 through an or3b. On a rise of cfg_arvalid,
A3 rises and B2 falls about 0.94 ns later. The router's model writer counts
two inputs that one port reaches as switching together, which speeds up the
early A3 arc by 39.5 ps; the router's timer counts that only for close edges,
and sign-off's timer never. ``set_joint_inputs 0`` took the difference to
0.000 ns, and so did moving B2 onto another net. Sign-off's timer, run on the
same netlist and SPEF, read cfg_awvalid's hold within 4 ps of the router's
with the term off, and 25 ps off with it on.

The hand-off sessions and both sides of the check now time each gate input
on its own (tools/timing_views.tcl). Every port of the three releases is
then within 12 ps in both modes at every corner.

Slew
----

The first whole run of release 2.0 on this run's layout failed electrical::

   fail slew/func/ss_100C_1v60: 1 pins over; worst
   u_tx/u_tx_buffer/u_ram_lo/u_macro/addr0[8] 0.7645 ns (at most 0.75)

and a run of electrical on release 3.0 found four loads of a 2.7 mm net at
0.874 ns. The ECO stage had read 0.556 ns and 0.430 ns at the same pins. The
router's extraction of the 3.0 net came within 3% of sign-off's (0.374
against 0.370 pF, 1,887 against 1,907 ohms), so the gap lies in how the
router's timer carries slew along a long wire. A slew round now follows the
ECO (lp/level.mk): OpenROAD's timer checks the routed DEF at ss, and each net
over the limit gets a buffer halfway between its driver and its loads. Both
releases were clean after one round with one buffer each; release 2.1's check
found no pin.

Sign-off
--------

Each release's whole run with ``--record``, one at a time (release 2.0 at
commit 1a0d254, 56 minutes; release 3.0 at 87707a8, 48 minutes), with
the release's own checks after it:

   SIGNOFF OPEN eyrie_frm_lp (not signed off): 29 passed; open: goals;
   not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS eyrie_frm_91: 31 passed; not applicable: frozen, levels,
   record

==============================  ====================  ====================
figure                          release 2.0           release 3.0
==============================  ====================  ====================
final DEF                       67ab5592 (r25:        086799d5 (r25:
                                0e7b0c74)             604a30c3)
scan_clk port skew, shift, ss   0.490 ns (1.278)      0.392 ns (1.083)
spread of the shift tree means  0.484 ns (1.386)      0.640 ns
slew at ss, worst pin           within 0.75 ns        within 0.75 ns
setup, func, ss                 +0.576 ns (+0.538)    +0.465 ns (+0.905)
hold, func, ff                  +0.054 ns (+0.052)    +0.061 ns (+0.069)
hold, shift, ff                 +0.117 ns (+0.094)    +0.061 ns (+0.101)
clk_sys insertion, skew, ss     3.150, 0.376 ns       3.125, 0.369 ns
clock slew at tt                130 ps (131)          124 ps (129)
power, workload at tt           64.15 mW (64.23)      66.74 mW (66.75)
hand-off views in a parent      within 12 ps (39)     within 12 ps (13)
mutants                         28 of 30, 20 of 20    29 of 30, 20 of 20
planted faults                  13 of 13              13 of 13
placed cells, cell area         26,760, 308,697 um2   26,434, 314,070 um2
IR drop, 4 mW a SRAM            0.13%                 0.13%
==============================  ====================  ====================

Figures in parentheses are run r25's. Power, slack and IR drop rest on the
typical-only SRAM model and are estimates. Release 3.0's setup slack fell by
0.44 ns with the new layout and its power stays 0.06 mW under its goal.

What was run and what was not
-----------------------------

Each release's own checks ran after its sign-off and all passed, with
``make test-slew-check`` among them. The first whole run of release 2.0 on
this run's layout (commit 8699e8e) failed electrical and is not recorded;
the run of release 3.0 started at commit 9bab605 was stopped when the
hand-off setting changed. Release 2.1's flow gave run r26's final DEF
(1cc5fdba) at every step of this run, so its r26 sign-off stands; only its
hand-off check was run again (within 11 ps). Releases 1.0 to 1.2 were not
rebuilt. The slew round checks mode func at ss alone.
