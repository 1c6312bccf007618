# Eyrie-FRM

Eyrie-FRM is the GFP frame mapper and demapper of a packet microwave modem. On
transmit it wraps Ethernet frames from a 64-bit AXI4-Stream in GFP-F,
scrambles them with x^43+1, fills gaps with idle frames and packs the stream
into codeword payloads of 240 to 1,920 bytes for the FEC encoder. On receive it
finds the GFP headers in the decoded payloads, descrambles, rebuilds frames
that span codewords, checks the FCS and sends the good frames out on
AXI4-Stream. It is one flat block in sky130hd at 83.33 MHz, with eight
512x32 SRAMs, four clocks and a scan clk, and release 3.0 is its 91 MHz speed
grade (clk_sys at 11.0 ns).

![Routed layout](doc/images/eyrie_frm_routed.png)

The picture shows release 3.0's layout of run r27 (`make speed-picture`): the
packet buffer on the west of rows A and B, the transmit pair in row A and the
receive pair in row B on the east, the logic in the bands between them, and
the clock roots with the clk_cfg registers in the north band under the
clk_sys pin. The clk_sys trunk runs from the root down the channel between
the packet buffer and the transmit pair to the band between the rows. Each
SRAM's two clock gates, too small to see here, stand at its clock pins on its
west edge and at its north-east corner (south-east for the flipped bank 1).

## Reset paths

Releases 2.0, 2.1 and 3.0 carry a mend of the reset paths of the frozen RTL
(doc/design_review.rst, RP-1 to RP-9), and each has a layout with it
(releases 2.0 and 3.0 from run r27, runs/r27_shift_skew.rst; release 2.1
from run r26, runs/r26_release_2_1_rtl.rst):

- A clk_sys reset while clk_tx is held by a stop or a loss does not stall
  s_axis. It takes and discards whole frames within a few cycles of the
  reset's end, as in a hold without the reset.
- Every frame that a receive clear cuts counts in RX_DROP_LOSS, including a
  frame whose header check was still in delineation's output or the
  descrambler's first stage.
- SOFT_RESET_TX, SOFT_RESET_RX, the reset of the stop acknowledge and the
  loss reset of a running clk_rx pass two-flop synchronizers or come from a
  flop of that clock, so each clear lands just after an edge of the clock
  whose logic it clears.
- rst_cfg_n stops the control port at once: its ready, valid and response
  outputs go to their reset values as it falls, with or without clock edges.
  The port's flops and the registers that the datapath reads clear just
  after the second clk_sys edge at which rst_cfg_n is seen low, so the
  datapath never reads a register while it clears.
- The receive drain no longer waits for delineation, which could not change
  any port (RP-8). The planted fault of that wait is gone from these
  releases.
- A clock loss clears its modem domain at once only while the clock is
  still stopped (RP-9). A gap of about 17 to 20 clk_sys cycles can end
  before the monitor declares the loss, and the loss then clears just after
  the second or third edge after the declaration. A flop on each modem
  clock, cleared by the monitor's quiet pulse eight cycles into a gap,
  records whether an edge came since.

The change is resets/rtl.patch on release 2.0's sources, ahead of
lp2/rtl.patch and speed/rtl.patch. `make resets-checks` (in CI and in each
release's own checks) runs the own benches of the reset paths on each
release. hold_reset_tb, rx_reset_loss_tb and reset_phase_tb fail on the
sources without the patch (6 of 7, 9, 9 and 5 of 240, and 23 of 25 cases).
cfg_reset_tb fails 8 of 8 cases on a control port that takes the sampled
reset (tests/cases/resets_cfg_port_damage.sed). rx_loss_hold_tb, which
sign-off also runs as an extra bench, fails without the loss reset's hold.
loss_gap_tb runs 205 modem clock gaps around the loss timeout on each
release and fails on 66 to 69 of them without the RP-9 flop (run r24's
sources, and tests/cases/resets_loss_gap_damage.sed).
power_up_tb holds every reset low from power-up and fails on release 2.1's
counters when their gates stay shut in that reset
(tests/cases/power_up_counter_damage.sed); release 2.1 runs it as an extra
bench from four random starts.
Sign-off's crossings check lists the reset crossings of release 2.0 and
later in signoff/eyrie_frm.resets.toml.

Layout. Releases 2.0 and 3.0 lay out the top of the clk_sys tree as a trunk
ahead of the tree builder (doc/plan.rst, clk_sys tree), and a small gated
bank far from its gate gets a clkbuf_16 at its centre. Release 2.1 keeps
its gate copies and gives its clk_sys root mux a mux2_8 once the trees are
built. Releases 2.0 and 2.1 give each tie load its own tie cell
ahead of repair_design, and release 3.0 places its tie cells after it. In
all three, scan_clk reaches the clk_cfg, clk_tx and clk_rx muxes through a
delay cell each (lp/scan_delays.tcl), which keeps their registers within
1.2 ns of the mean arrival in mode shift. After the ECO stage, OpenROAD's
timer checks the routed DEF's slew at ss, and each net over the limit gets
a buffer halfway along it (flow/slew_check.tcl, flow/slew_eco.tcl): the
router's timer reads the slew at the end of a long wire well under
sign-off's on the same parasitics.

Sign-off of the layouts at this commit, each release's whole run with
`--record` on its final layout, one at a time, and then its own checks.
Releases 2.0 and 3.0 are run r27's layouts, signed off in r27's build folder
at commits 1a0d254 and 87707a8, whose figures commits 87707a8 and 0ac6095
record (later commits change the slew check's handling of ports, which
rebuilds the same DEFs, and the README and run texts). Release
2.1's flow gives run r26's final DEF again at this commit, and its figures
are r26's. Power at tt_025C_1v80 on the workload and slack on the sign-off
extraction are estimates on the typical-only SRAM model; clocks at ss from
`make check-clocks`:

| figure | release 2.0 | release 2.1 | release 3.0 |
|---|---|---|---|
| layout | run r27 | run r26 | run r27 |
| final DEF | 67ab5592 | 1cc5fdba | 086799d5 |
| sign-off verdict | SIGNOFF OPEN, 29 passed; goals open on the pending power row | SIGNOFF FAIL, 29 passed; goals failed on power; with that miss in signoff/pending, a run of bench, placement, power and goals reads goals OPEN | SIGNOFF PASS, 31 passed |
| own checks | all pass | all pass (hand-off check run again at this commit) | all pass |
| power | 64.15 mW (goal 50.0) | 57.57 mW (goal 55.0) | 66.74 mW (goal 66.8) |
| setup, hold (func) | +0.576, +0.054 ns (shift hold +0.117) | +0.622, +0.132 ns (shift hold +0.132) | +0.465, +0.061 ns (shift hold +0.061) |
| scan_clk port skew (shift, ss) | 0.490 ns of 1.2 | 0.636 ns of 1.2 | 0.392 ns of 1.2 |
| clk_sys insertion, skew | 3.150, 0.376 ns | 3.442, 0.414 ns | 3.125, 0.369 ns |
| clock slew at tt | 130 ps | 132 ps | 124 ps |
| hand-off views in a parent | within 12 ps | within 11 ps | within 12 ps |
| mutants | 28 of 30 (93.3%), 20 of 20 in control | 28 of 30 (93.3%), 20 of 20 in control | 29 of 30 (96.7%), 20 of 20 in control |
| planted faults | 13 of 13 | 15 of 15 | 13 of 13 |
| rtl | 6 of 6 | 7 of 7 (8 compare points on random cycles) | 7 of 7 (26 compare points on random cycles) |
| stop-restart in sign-off's bench | 43,328 cycles | 43,328 cycles | 47,997 cycles |
| synthesized, placed cells | 18,465, 26,760 | 18,695, 27,612 | 17,918, 26,434 |
| cell area, utilization | 308,697 um2, 45.7% | 326,796 um2, 46.0% | 314,070 um2, 45.8% |
| IR drop, 4 mW a SRAM | 0.13% | 0.12% | 0.13% |

What is open:

- Release 2.1's power goal: 57.57 mW against 55.0 mW (signoff/pending; what
  limits it is in runs r22 and r26). Release 2.0's power goal stays pending
  at 64.15 mW against 50.0 mW.
- Release 3.0's power is within 0.07 mW of its goal of 66.8 mW, and its
  setup slack fell from +0.905 to +0.465 ns with run r27's layout.
- The slew round checks mode func at ss alone, where slew is worst; sign-off
  checks every corner. It mends a net by one buffer halfway along it and
  gives up after three rounds.
- Release 2.1 was not signed off again at this commit: its layout is r26's,
  and of its own checks only the hand-off check was run again.
- Release 2.1's clk_sys insertion is 3.442 ns against 3.5 ns. It follows the
  tree builder's depth, which follows the placement: 3.266, 3.043, 3.557,
  3.031 and 3.442 ns in runs r22 to r26 with the same tree steps.
- One clear that cuts two frames has no failing test: the ports do not show
  whether the confirming header of the first was checked, so
  `rx_reset_loss_tb` accepts one or two counts there.
- Two effects of the RP-9 flop are left as they are (doc/design_review.rst,
  RP-9): after a loss cleared a modem domain while its clock was stopped,
  the clear of that domain's reset synchronizer is released for one clock
  cycle after the return, with the domain reset held low; and a modem clock
  edge within a flop's setup window of the clk_sys edge that declares the
  loss can leave a runt on the direct clear. Sign-off prints the quiet
  pulses' crossing, listed as scheme other, as not verified; loss_gap_tb is
  the check of it.
- The power-up bench catches its damage only from starts that leave the
  counters' reset flop low, about one random start in four. Sign-off's
  mutants check of release 2.1 caught the counter gate's mutant in r26 from
  one of the four starts that its extra bench names, and another build of
  the RTL may move the starts that catch it. About one random start in five
  also fails on the RTL's own Gray pointer assertions before the reset acts;
  the four starts pass.

The layouts before these rebuild at earlier commits: run r25's of releases
2.0 and 3.0 (final DEFs 0e7b0c74 and 604a30c3) at commit bbb67aa, release
2.1's of run r25 (96b8894e) at commit 3b41eb1, run r24's (ad16c0b9, f73d2cce
and d77ea6d7) at commit 621c5f3, run r23's (afa993a7, 0d61c600 and
c8c6a3e1) at commit 657b51a, release 2.0's of run r16 (7c61e385) and
release 3.0's of run r19 (87230aaa) at commit bc4002d, releases 2.0 and 3.0
each with `make rebuild-2.0` and `make rebuild-3.0`. At this commit those
targets check run r27's digests. The re-timing runs r17 and r21 (`make
retime-2.0`, `make retime-banks`) read release 2.0's layout and were made on
r16's, at their own commits.

## Release 2.1

Release 2.1 is the low-power derivative's second step: release 2.0's function,
SRAM gates and clk_sys at 12.0 ns, with the datapath's banks and the
statistics counters clocked only when they change (lp2/rtl.patch on release
2.0's sources), in a new layout at release 1.2's outline. Its configuration is
signoff/eyrie_frm_lp2.toml with the goal power_mw at most 55.0. It is not
signed off: its layout of run r26 (final DEF 1cc5fdba) passes every check
but goals, where it takes 57.57 mW against 55.0 mW, a miss that
signoff/pending lists, and no release run was made. The table below compares
run r22's fifth layout, before the reset-path mend, with release 2.0; the
current figures are in Reset paths.

What changed, and why. Release 2.0 spent 12.56 mW in registers, almost all in
3,519 flops clocked in every cycle while the datapath moves a word in about
a fifth of them. lp2/banks.csv lists every bank with its change terms and
activity on the workload; 49 banks of clk_sys (2,270 flops) now sit behind 46
new gates, each opened by every term under which release 2.0 changes the bank
and by the reset. The builder's own trees behind the gates, and release 3.0's
trunk, put clk_sys over 3.5 ns, so each gate is copied to clusters of at most
ten registers within 40 um and the trees are built on the clock muxes alone
(doc/plan.rst, release 2.1). The repairs behind the tree and on the global
routes time both modes at both corners, since shift's hold cells broke func
setup when repaired apart.

| figure (ss unless noted) | release 2.0 (r16) | release 2.1 (r22, flow 5) |
|---|---|---|
| power, workload at tt | 63.14 mW | 57.76 mW (goal 55.0) |
| clk_sys tree: buffers, gates | 7.27, 0.20 mW | 5.94, 2.94 mW |
| registers: gated, free | 0.006 mW (2,106), 12.55 mW (3,546) | 1.82 mW (4,367), 3.96 mW (1,310) |
| logic, SRAMs | 3.93, 38.05 mW | 4.02, 38.06 mW |
| setup, hold (func) | +0.529, +0.067 ns | +0.383, +0.077 ns |
| clk_sys insertion, skew | 3.381, under 0.6 ns | 3.266, 0.324 ns |
| clk_cfg insertion from the clk_sys pin | within 4.0 ns | 3.618 ns |
| clock slew at tt | within 150 ps (sign-off) | 139 ps (flow 4b) |
| utilization | not compared | 45.88% |

Run r26 (with the reset-path mend, see Reset paths) gave 57.57 mW, setup
+0.622 ns, hold +0.132 ns and clk_sys at 3.442 ns (within 3.5 ns), and its
own checks, the hand-off views' check in a parent among them, all passed.
Open for release 2.1: the power goal (57.57 against 55.0 mW, pending; what
limits it is in runs r22 and r26) and the release run. Known and listed:

- Sign-off's mutants catch 28 of 30 and 20 of 20 in control in r26, with
  the loss-hold bench and the power-up bench as extra benches. The survivors
  are the transmit buffer's `release_now` stuck at 0 in the Gray copy's
  `put_gray_q`, and the egress's `read_enable_q` stuck at 1 in the packet
  buffer's `read_bank_q`. Each draw follows the RTL, and r24's draw left
  other survivors (runs/r24_reset_paths.rst).
- Sign-off's rtl check leaves 8 of 17,576 compare points (bits of
  delineation's `b_skip_q` and the descrambler's `s1_rank_q`) to 20,000
  random cycles rather than a proof.
- The proofs of delineation, the descrambler and the egress with the packet
  buffer against release 2.0 ended undecided; the pair benches of
  `make lp2-checks` cover them on random input instead.
- The two-state run with every reset low from power-up catches a missing
  reset term on one start of eight (random:4), which its failure test pins.
- Review cases RC-45, RC-49 and RC-52 are covered by no more than one bench
  run or by the own checks named in doc/design_review.rst.

## Release 3.0

Run r27 replaced release 3.0's layout with one that carries the reset-path
mend, the scan delay cells and the slew round (see Reset paths, and the
Targets table for its figures). The rest of
this section gives run r19's release as it was made.

Release 3.0 is the 91 MHz speed grade: release 2.0's function and SRAM clock
gates with clk_sys at 11.0 ns and clk_cfg at 22.0 ns, in a new layout at
release 1.2's outline, signed off against its own locked limits
(signoff/eyrie_frm_91.limits.toml) by signoff/eyrie_frm_91.toml. Its
release run is r19, `make signoff` from an empty build folder on commit
5ac73bd (runs/r19_release_3_0.rst): SIGNOFF PASS eyrie_frm_91, with 32
checks passed and the lock, the goals (power 66.01 mW against 66.8 mW) and
the record (17 figures) applying. make ended with exit 2 on one own check,
check-handoff: the hand-off model of cfg_awvalid is 65 ps pessimistic at ss
against the check's 20 ps (run r20 traced it; run r27's layout passes the
check). Every other own check and
every failure test passed in r19. The figures below are r19's unless a row
names another run.

What changed, and why. The locked bench at `+period_ns=11` passed on
release 2.0's RTL, and its clk_sys-cycle bounds held (run r17): the
stop-restart run took 44,866 to 47,782 of its 50,000 cycles on ten seeds,
the one bound within 5%, the slowest restart 2,982 of 4,000 and the longest
s_axis stall 270 of 1,500. Re-timed with the grade's constraints on its
sign-off extraction, release 2.0's layout lost what each path group should
(0.97 ns on clk_sys and packet ports, 0.47 ns on the SRAM reads, 1.94 ns on
AXI4-Lite) and missed by 0.442 ns on 47 endpoints. Two logic cones set that:
the reassembly's FCS, which synthesis had left as a chain of about 20 XOR
gates, and the statistics counters' 32-bit carry from the event. One port path
(m_axis_tready to the egress credit) missed its budget by 0.296 ns.
speed/rtl.patch computes each FCS bit as one balanced parity tree, steps the
counters' upper bits by the carry of the low seven, and steps the credit and
queue counts by precomputed increments. No register moves, the interface is
cycle for cycle release 2.0's, and each changed unit is proved equal to
release 2.0's (`make speed-equiv-releases`, exit 0). With the same flow the
change gained about 1.25 ns at global route.

The clk_sys tree was laid out by hand above the tree builder (run r18). The
builder alone made a binary top of seven levels, 3.70 ns at global route, and
none of its own settings came under 3.5 ns. speed/clock_trunk.tcl gives the
root mux two root buffers, one trunk buffer for each of 14 leaf taps of about
240 sinks, placed under the clk_cfg region for the north band and at the foot
of the channel under the root for the band between the SRAM rows, and hangs
the 72 bank gates one stage early on the trunk wires. The builder completes
two levels under each tap and a tree behind each gate, and
speed/clock_balance.tcl evens the branches out with small delay stages.
Detailed placement also gives each tie load its own cell, and the port
buffers keep their size.

Release 2.0 against release 3.0 (r16 and r19; power at
tt_025C_1v80 on the workload, slack on the sign-off extraction, port slack
from the block side of `make check-handoff`, clocks at ss from `make
check-clocks` on the extraction; power and slack are estimates on the
typical-only SRAM model):

| figure | release 2.0 (r16) | release 3.0 (r19) |
|---|---|---|
| clk_sys, clk_cfg period | 12.0, 24.0 ns | 11.0, 22.0 ns |
| setup slack, func at ss, tt, ff | +0.529, +3.424, +4.440 ns | +1.098, +3.323, +3.874 ns |
| hold slack, func at ss, tt, ff | +0.222, +0.113, +0.067 ns | +0.199, +0.094, +0.054 ns |
| setup slack, shift at ss, tt, ff | +10.789, +14.485, +15.918 ns | +11.869, +14.897, +16.278 ns |
| hold slack, shift at ss, tt, ff | +0.457, +0.184, +0.095 ns | +0.526, +0.220, +0.107 ns |
| port slack at ss (setup, hold), packet in | 2.720, 0.318 ns | 2.271, 0.455 ns |
| packet out | 0.738, 0.431 ns | 1.591, 0.387 ns |
| cfg_phase | 2.254, 2.872 ns | 2.282, 2.121 ns |
| modem transmit | 6.510, 0.796 ns | 6.473, 0.743 ns |
| modem receive | 6.696, 0.971 ns | 6.212, 0.875 ns |
| control (AXI4-Lite) | 6.024, 1.178 ns | 5.107, 1.186 ns |
| clk_sys insertion, skew | 3.381, 0.294 ns | 2.987, 0.353 ns |
| clk_cfg insertion (from the clk_sys pin), skew | 3.266, 0.186 ns | 3.357, 0.083 ns |
| clk_tx insertion, skew | 1.685, 0.095 ns | 1.899, 0.190 ns |
| clk_rx insertion, skew | 2.062, 0.070 ns | 2.272, 0.093 ns |
| clock slew at tt (worst register pin) | 122 ps | 136 ps |
| power, total | 63.14 mW | 66.01 mW (goal 66.8) |
| SRAMs, added by sign-off (8 x 4.0) | 32.00 mW | 32.00 mW |
| SRAMs, their own view | 6.05 mW | 6.07 mW |
| clock trees (clk_sys, clk_rx, clk_tx, clk_cfg) | 8.61 mW (7.47, 0.58, 0.30, 0.26) | 10.58 mW (9.40, 0.52, 0.38, 0.28) |
| registers | 12.56 mW | 13.49 mW |
| logic | 3.93 mW | 3.88 mW |
| synthesized cells | 18,495 | 17,832 |
| placed cells | 26,408 | 25,404 |
| cell area | 305,673 um2 | 302,037 um2 |
| utilization | 45.6% | 45.6% |
| scan chains | 8, 702 to 703 flops | 8, 702 to 703 flops |
| IR drop, 4 mW a SRAM | 0.12% | 0.14% |

Building the releases. `make speed-flow` builds release 3.0 through the GDS
and `make signoff-3.0` signs it off. `make rebuild-3.0` and `make
rebuild-2.0` rebuild releases 3.0 and 2.0 from this checkout, check their
final DEFs against run r27's digests (086799d5 and 67ab5592) and run their
lock, design and bench checks; at commit bbb67aa the same targets check run
r25's layouts (604a30c3 and 0e7b0c74), at commit 621c5f3 run
r24's layouts (d77ea6d7 and ad16c0b9), at commit 657b51a run
r23's layouts (c8c6a3e1 and afa993a7), and at commit bc4002d run r19's and
r16's (87230aaa and 7c61e385). `make signoff-2.0` is
release 2.0's whole sign-off. `make rebuild-1.2` rebuilds releases 1.0, 1.1
and 1.2 with their DEF digests checked (r07's, r09's and r11's) and runs
release 1.2's lock, design and bench checks; `make signoff-1.2` is release
1.2's whole sign-off. On commit 56c3afa `make rebuild-1.2` matched all five
digests of releases 1.0, 1.1 and 1.2 and passed release 1.2's lock, design
and bench checks; it was not run again after r24.

## Release 2.0

Run r27 replaced release 2.0's layout with one that carries the reset-path
mend, release 3.0's clk_sys trunk and its clock buffers for small gated
banks, the scan delay cells and the slew round (see Reset paths). The rest of this section gives run r16's release as
it was made.

Release 2.0 is the low-power derivative: exactly release 1.2's function, cycle
for cycle at the ports, in a new layout with a clock gate at each SRAM clock
pin. It is not signed off, because its power goal is not met. Its release
run is r16, `make signoff` (now `make signoff-2.0`) from an empty build folder on commit c6c9038
(runs/r16_release_2_0.rst): SIGNOFF OPEN, with 31 checks passed, lock and
the record (17 figures) applying, and goals open on the one pending row, the
power goal. make ended with exit 2 on one own check, test-equiv-final,
whose rule for release 1.2's netlist named no release in a build folder
without it; with the rule fixed (commit 0893af6) the check alone passed on
r16's build, and every other own check and failure test passed in r16. The
first release run, r14 on 2fe89e1 (runs/r14_release_2_0.rst), had the same
verdict and figures, but its own IR check stopped on a pattern of its own,
and r15 was stopped by a full disk in the faults check. The figures below
are r16's unless a row names another run.

What changed, and why. Release 1.2 took 91.56 mW on the workload at the
typical corner, and run r12 broke that down by group: 32.0 mW is the 4.0 mW
per SRAM that sign-off adds for the specification's IR figure, 33.3 mW the
SRAMs' own view, whose clk0 and clk1 take the same energy at every edge, and
26.2 mW the clock trees, registers and logic. Every macro pin was clocked in
every cycle of its domain, while a port is selected in 10% to 37% of them. In
release 2.0 each port of each frm_sram has a gate of its own on the macro pin
(sixteen sky130_fd_sc_hd__sdlclkp, opened by that port's select, test enable
on scan_en). The read capture stays on the ungated clock, and csb, web and
wmask are as in release 1.2, so a gate stuck open costs power and not
function. The change is lp/rtl.patch on release 1.2's sources. Each macro pin
is now clocked exactly in its selected cycles (for example the transmit lo
write pin in 3,869 of 16,180 cycles), and the SRAMs' own power fell from
33.33 to 6.05 mW.

The power goal is not met. The plan's first estimate of 39 mW took the 32.0
mW that sign-off adds as clocked power (review finding DR-19), and three
attempts on the layout (run r13) gave 63.14 mW (the gates alone, kept),
62.57 mW (with synthesis gating the read captures' load enables, against the
plan) and 63.59 mW (with smaller clock cells, which broke the insertion
limit). What limits it is the fixed 32.0 mW and 12.6 mW of registers and 8.6
mW of clock trees that have no load enable to gate: the datapath loads every
cycle, and synthesis finds enables on only 256 more bits. Even gating all
1,943 register bits with a load enable and never loading them would leave
about 55 mW. The goal stands in signoff/pending with the best figure. Not
tried: load enables from the data-valid signals on the datapath's 3,519
ungated flops (12.6 mW of registers in run r12), which would need an RTL
change of the datapath; the three attempts changed only the gates and the
clock cells.

Release 1.2 against release 2.0 (r11 and r16; power at tt_025C_1v80 on the
workload, slack on the sign-off extraction, clocks at ss from `make
check-clocks` on the extraction; power and slack are estimates on the
typical-only SRAM model):

| figure | release 1.2 | release 2.0 |
|---|---|---|
| power, total | 91.56 mW | 63.14 mW |
| SRAMs, added by sign-off (8 x 4.0) | 32.00 mW | 32.00 mW |
| SRAMs, their own view | 33.33 mW | 6.05 mW |
| clock trees (clk_sys, clk_rx, clk_tx, clk_cfg) | 9.74 mW (8.44, 0.76, 0.35, 0.19) | 8.61 mW (7.47, 0.58, 0.30, 0.26) |
| registers | 12.54 mW | 12.56 mW |
| logic | 3.95 mW | 3.93 mW |
| setup slack (func, ss) | +0.498 ns | +0.529 ns |
| hold slack (worst, mode and corner) | +0.053 ns (shift, ff) | +0.067 ns (func, ff) |
| clk_sys insertion, skew | 3.416 ns, 0.31 ns | 3.381 ns, 0.294 ns |
| clk_cfg insertion (from the clk_sys pin), skew | 3.497 ns, 0.22 ns | 3.266 ns, 0.186 ns |
| clk_tx insertion, skew | 1.714 ns, 0.11 ns | 1.685 ns, 0.095 ns |
| clk_rx insertion, skew | 2.004 ns, 0.24 ns | 2.062 ns, 0.070 ns |
| synthesized cells | 18,458 | 18,495 |
| cell area | 309,508 um2 | 305,673 um2 |
| utilization | 45.7% | 45.6% |
| scan chains | 8, 568 to 726 flops | 8, 702 to 703 flops |

How it was laid out. Release 2.0 is a new layout with release 1.0's flow,
in build/lp/flow, with lp/settings.tcl on top of flow/settings.tcl: die,
core, rows, pin order and SRAM places as in release 1.2. Ahead of detailed
placement lp/sram_gates.tcl moves each gate just outside its macro at the pin
that it drives (clk0 on the west edge, clk1 on the top edge near the east
corner, the bottom edge for the flipped bank 1) and makes it a
sky130_fd_sc_hd__sdlclkp_4, which the tree builder then sizes by its load.
The tree is balanced to the gates' clock inputs with each gate's delay
counted; held by dont_touch, the gates made the tree builder delay all of
clk_sys by about 0.5 ns (run r13). The transmit pair's write gates take
their clock at 2.90 and 2.78 ns at ss at global route, inside the plan's 3.0
ns, so every port is gated. The scan chains are stitched again, eight of 702 or 703
flops. `make sram-gate-check` finds each gate driving its pin alone, 12 to
19 um from it.

Building release 2.0: `make lp-flow` builds it through the GDS, and `make
signoff-2.0` signs it off (see the release 3.0 section for the rebuilds).

## Release 1.2

Release 1.2 was signed off by run r11, `make signoff` from an empty build
folder on commit fd7d60a (runs/r11_release_1_2.rst): SIGNOFF PASS with 33
checks, lock, goals (7 of 7) and the record against release 1.2's rows
applying, and every own check and failure test passing (make exit 0). The
figures below are r11's unless a row names another run. The recording run
r10 (runs/r10_release_1_2.rst) wrote the record rows on a layout that
differs in the places of two flops; r11's record check compared 17 figures
with them.

What changed in function, and why. RX_OVERFLOW, which the link's control
reads, counted an overflowed codeword only with the next stored codeword's
descriptor, so a clk_rx loss, rst_rx_n or SOFT_RESET_RX before that codeword
lost the count (design review RC-3). The interface (doc/interface.rst,
section Codewords in) now counts each codeword that loses words to a full
buffer or descriptor FIFO once, within 8 clk_sys cycles of its first lost
word, whatever follows, and drops the next codeword's bad mark when a reset
comes between, since the reset already starts delineation again. In release
1.2 the receive port steps a two-bit Gray count at the first lost word,
cleared only by the clk_sys reset through a reset synchronizer of its own,
and clk_sys counts its steps into RX_OVERFLOW; the descriptors no longer
carry a count (181 flops fewer). The interface also gives the receive port's
bound after a clk_sys reset (RC-8): 8 clk_sys plus 8 clk_rx cycles. A review
of the change from the requirements, the interface and the change alone
(doc/design_review.rst, RC-10 to RC-20) found one older fault: a clk_sys
reset with clk_rx stopped left the buffer's clk_rx side as it was, so frames
from before the reset could leave twice (RC-15). That side is now cleared by
the clk_sys reset at once. The bench run `rx_overflow_loss` (`make rx-overflow-loss`, 41 cases
then, 45 now) failed on release 1.1 with 69 errors and case R7 of
`rx_ready_mid_codeword` failed on the change as first written; both pass on
1.2. Release 1.1's count is planted as the fault `overflow_on_descriptor`, and
a count cleared with the receive port as `count_reset_with_port`, and
one that misses a codeword sent into the full FIFO after clk_rx returns
within a loss's drain (RC-17) as `count_masked_in_loss`.

How it reached the layout. The ECO is derived, not drawn: the patched sources
are synthesized, flow/eco_derive.py compares every endpoint of release 1.1's
layout netlist with the new netlist (registers matched by name, logic by
structure and on 4,096 random patterns), and flow/eco_derive.tcl copies the
changed cones into release 1.1's routed database, bridges the scan chains
round the removed flops, sweeps what they alone fed, places the new cells
beside their fan-in with every other cell locked and routes only the touched
nets. Against release 1.1 (run r11): 47 cells added (the derivation's 23 logic cells and 10 flops, and 14 buffers of the timing ECO), 580 removed (181 flops, the 392 cells that only they read, and 7 clock leaf buffers left without sinks), 2 resized, 0 moved; 47 nets added, 588 removed, 144 reconnected and 154 of release 1.1's routed again; the ten new flops on four clock leaves; die, rows and pins the same (`make ECO_NAME=rx_overflow eco-report`, which also compares with release 1.0; sign-off's frozen check holds placement, pins, pin order, outline, ports and clock trees, with the changed cells listed). The timing ECO, antenna, fill and
GDS stages follow unchanged. The netlist that sign-off compares with is the
synthesis of the patched sources, which its equivalence check proves equal
to the final netlist; `make equiv-final` proves the final netlist equal to
release 1.2's RTL and fails on release 1.1's netlist. On release 1.1's own
change the same method (`make ECO_NAME=rx_start eco-derive-trial`) gives a
layout equal to the drawn one at all 25,947 register pins and outputs, with
other cells and places, so release 1.1 keeps its drawn stage.

Building the releases. Release 1.0 is the frozen design in rtl/, tb/ and
flow/: `make base` builds its routed layout and checks its DEF digest against
run r07's. Release 1.1 is `make eco-flow-rx_start`, which checks its routed
and final DEFs against run r09's digests. Release 1.2 is `make
eco-flow-rx_overflow`. Each has its own sign-off configuration
(signoff/eyrie_frm.toml, signoff/eyrie_frm_rx_start.toml,
signoff/eyrie_frm_rx_overflow.toml).

## Release 1.1

Release 1.1 was signed off by run r09 on commit cc9594a (runs/r09_release_1_1.rst).
It changed the receive port so that it takes only a codeword that it saw
start after a reset or a clk_rx return (design review RC-1 to RC-9). It is
the ECO eco/rx_start on release 1.0's routed layout: three cells drawn by
eco/rx_start/layout.tcl beside their fan-in, nine nets routed again, then
the timing ECO's ten buffers and two resized input buffers; 13 cells added,
0 removed, 0 moved. Moved into the ECO form of this checkout, its bench
passes again with the same stop-restart figure (43,150 cycles), its eight
planted faults are caught on the patched copy, and its routed and final DEFs
rebuild to r09's digests; the rest of r09 was not run again.

## Targets and results

Release 3.0, its layout of run r27 (final DEF 086799d5), signed off and its
own checks run in run r27's build folder, unless a row names another run;
its limits are the 91 MHz grade's.

| target | specification | measured (release 3.0) | run | status |
|---|---|---|---|---|
| setup slack, every mode and corner, extracted, 5% OCV | 0 ns or more at clk_sys 11.0 ns | +0.465 ns (func, ss_100C_1v60); shift +10.469 ns | r27 | met |
| hold slack, every mode and corner | 0 ns or more | +0.061 ns (func, ff_n40C_1v95); shift +0.061 ns | r27 | met |
| recovery and removal on every asynchronous reset pin | met at both corners | met in every mode and corner (sign-off slack) | r27 | met |
| clock skew in each functional domain, SRAM pins included | 0.6 ns | clk_sys 0.369, clk_cfg 0.127, clk_tx 0.202, clk_rx 0.129 ns at ss, on the sign-off extraction | r27, check-clocks | met |
| insertion delay | 3.5 ns (the grade's plan aims at 3.2 ns for clk_sys); clk_cfg 4.0 ns from the clk_sys pin | clk_sys 3.125 ns, clk_cfg 3.779, clk_tx 1.937, clk_rx 2.165 ns at ss, on the sign-off extraction | r27, check-clocks | met |
| clock slew | 150 ps at the typical corner; 0.75 ns in the constraints | 124 ps | r27, clocks | met |
| port skew at port registers | sign-off's limits | clk_sys 0.19 ns of 0.5 in func; scan_clk 0.39 ns of 1.2 in shift | r27, clocks | met |
| outline | 46% in a 2:1 rectangle, long side north; die 5.83 to 5.95 mm2 | die 5.889 mm2, 45.8%; pins, rows and SRAM places as in release 1.2 | r27, goals | met |
| signals on met1 to met4, power on met4 and met5 | no other layer | as specified | r27, routing | met |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.13% (2.33 mV); at the SRAMs' measured power 0.12% on VDD and VSS (`make ir-measured`) | r27 | met |
| DRC, LVS, antennas, routing | clean | 0 DRC errors, LVS clean, 0 antenna nets, 0 router violations | r27 | met |
| equivalence of the final netlist | proved | sign-off's equiv and rtl pass; `make equiv-final` proves the final netlist equal to release 3.0's RTL, exit 0 | r27 | met |
| crossings | every crossing listed with its scheme | 18 of 18; the soft and loss resets into the modem clocks and rst_cfg_n into clk_sys meet synchronizers, and the quiet pulses' crossing, listed as scheme other, is printed as not verified | r27 | met |
| function against release 2.0 | the same at the ports | the locked bench passes unchanged at `+period_ns=11`; `make speed-equiv-releases` proves the three changed units equal to release 2.0's (exit 0) | r27 | met by unit |
| bench runs at 11 ns | all pass | 18 of 18 on RTL; gatesim on the synthesized and final netlists (24 of 24); `rx_overflow_loss` passes on its seed; the reset-path benches pass | r27 | met |
| the bench's clk_sys-cycle bounds at 11 ns | under each bound | stop-restart 44,733 to 48,342 of 50,000 (within 5%), restart 2,993 of 4,000, s_axis stall 270 of 1,500 | r27, speed-margins | met |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | r27 | met |
| mutants | 85%, 70% in control | 29 of 30 (96.7%), 20 of 20 in control, with the loss-hold bench as an extra bench | r27 | met |
| planted faults | each caught | 13 of 13 | r27 | met |
| SRAM clock gates | each macro pin clocked exactly in its selected cycles | 16 gates, each driving its pin alone within 20 um; `make lp-gate-check` on release 3.0's frm_sram | r27 | met |
| carrier throughput | at least 1,200 Mb/s | 1,200 Mb/s (workload run at 11 ns) | r27 | met |
| scan | eight chains, shift through every chain | 8 chains of 705 to 706 flops; every chain shifts on the final netlist | r27, scan-shift | met |
| control outputs after reset, four states | none unknown | none, on RTL and the final netlist (the run's own clk_sys of 12 ns) | r27, reset-x | met |
| stop-restart run | under 50,000 clk_sys cycles; passes on RTL and the final netlist | ten seeds on release 3.0's RTL at 11 ns in 44,733 to 48,342 cycles; seed 2 passes on the final netlist; 47,997 in sign-off's bench | r27, stop-restart | met |
| hand-off views | views that a parent can read, modes func and shift | within 12 ps of the block's port slack in a parent at every corner in both modes (20 ps allowed) | r27, check-handoff | met |
| size | ceiling 72,000 cells | 17,918 synthesized, 26,434 placed, 314,070 um2 of cells | r27 | met |
| power (workload run at 11 ns, typical corner) | release 3.0's goal: at most 66.8 mW | 66.74 mW, 38.07 mW of it the SRAMs (32.00 added by sign-off), 10.94 the clock trees (estimate) | r27 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS eyrie_frm_91, 31 checks passed, lock, goals and rebuilt views applying (a run with `--record`, so the record check writes the rows) | r27 | met |

Slack, power and IR-drop figures rest on the typical-only SRAM model and are
estimates.

## What is closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst with release
2.0's power section and release 3.0's grade section), the review table
(doc/design_review.rst, with the release 3.0 plan's DR-20 to DR-24, the
cases RC-34 to RC-43 and the reset-path faults RP-1 to RP-9) and the
integration notes (doc/integration.rst); all RTL units, with the reset-path
mend in releases 2.0, 2.1 and 3.0; the reference model and the top-level testbench, locked since commit
036c72e; constraints for modes func and shift with a reason on every
exception, and the 91 MHz grade's from one clk_sys period; the flow from
synthesis to GDS (scan flops and eight chains with lockup latches, clock
trees with the clk_cfg divider at the clk_sys root and, in releases 2.0 and
3.0, a clk_sys trunk laid out ahead of the tree builder, repair in both modes and
corners, routing on met1 to met4, an ECO stage, in releases 2.0 and later a
slew round checked by OpenROAD's timer, and an antenna round on the routed
layout, fill and the GDS merge); release 1.0's layout, the functional
ECOs of releases 1.1 and 1.2 rebuilt from this checkout to their digests;
releases 2.0, 2.1 and 3.0 laid out again with the mend (runs r26 and r27); release
3.0's RTL patch, its layout, configuration and own checks; the hand-off views of release 3.0 in modes func and shift and
their check in a parent design; the project's own checks (floorplan and
scan, supply layers, scan shift, four-state reset, the model's self-test,
stop-restart for ten seeds on RTL and one on the netlist, the bench's cycle
bounds at the grade's period, the receive overflow run, clock skew and
insertion and clock slew on the sign-off extraction, utilization, hand-off
views, antennas, the final netlist's equivalence, the SRAM gates' bench and
placement, the power breakdown, the IR drop at the SRAMs' measured power,
release 2.0 against release 1.2 and release 3.0 against release 2.0 unit by
unit, the reset-path benches), each seen to fail on a damaged input.

RTL freeze: rtl/ is release 1.0's RTL, frozen at commit 2d1b68b. Later RTL
changes are patches: in eco/ for the functional ECOs, lp/rtl.patch and
resets/rtl.patch for release 2.0, speed/rtl.patch for release 3.0 and
lp2/rtl.patch for release 2.1 (each on release 2.0's sources), applied by
make to a copy.

Open: signoff/pending holds release 2.0's power goal (64.15 mW in run r27,
63.14 mW in r16, against 50.0 mW after three attempts, run r13; what limits
it is in the release 2.0 section) and release 2.1's power goal (57.57 mW
against 55.0 mW in run r26; what limits it is in runs r22 and r26), so
neither release is signed off. These weaknesses
are known and listed:

- `make speed-rx-overflow-loss` (release 1.2's run `rx_overflow_loss` at 11
  ns) passes on its seed, 13, but its full-buffer cases assume the first lost
  word no later than word 378, which holds at 12 ns; at 11 ns it comes at
  words 406 to 411, and 9 of 15 other seeds fail on the snapshot (review
  finding RC-39). The bench is locked in this release, so the run is not
  changed; the RTL counts each overflow within 3 to 4 cycles, as the
  interface allows.
- The locked bench's stop-restart run comes within 5% of its bound at 11 ns
  (47,782 of 50,000 clk_sys cycles on seed 9), and its first line prints the
  default period of 12 ns before reading `+period_ns`; sign-off's own count
  confirms 11 ns.
- The review's cases with both modem clocks at 20 MHz for the shortest reset,
  a clk_rx gap between 176 and 187 ns, and the first cycle after a soft
  reset are not covered by a committed check (doc/design_review.rst, RC-34 to
  RC-36). `make reset-x` runs its own clk_sys of 12 ns. The release proof of
  the reassembly builds it with its default of 32 descriptor entries, while
  the block has 64.
- The locked bench does not see the SRAM pin edges: a plain AND in place of
  each SRAM gate passes all twelve runs, since the SRAM model takes pulses of
  zero width (review finding RC-31). `make lp-gate-check` covers it outside
  the bench, on frm_sram alone; the bench cannot change in this release. A
  change of scan_en while a clock is high (RC-27) and the order of the gated
  pin in the bench's second simulator (RC-32) were worked only in the
  review's scratch runs.
- Sign-off's rtl check leaves 26 of 17,576 compare points of release 3.0,
  bits of the reassembly's FCS register, and 8 of release 2.1 (delineation's
  `b_skip_q` and the descrambler's `s1_rank_q`) to 20,000 random cycles
  rather than a proof; `make equiv-final` proves each final netlist equal to
  its release's RTL (exit 0).
- The equivalence of release 2.0 with release 1.2 is proved unit by unit,
  for the four units that hold SRAMs, with a behavioural model of the macro
  that writes and reads at the rising edge; with the macros compared at their
  pins the releases differ only at the sixteen clock pins. The whole design
  with the model was undecided after 20 minutes (exit 2). Release 3.0 against
  2.0 is proved for the three units that it changes.
- Mutants, run r27's sign-off runs: 29 of 30 and 20 of 20 in control logic
  in release 3.0, 28 of 30 and 20 of 20 in release 2.0, each with the
  loss-hold bench as an extra bench (sign-off counts extra benches except at
  `--release`, which no make target uses). The survivors are the transmit
  buffer's release term in the Gray copy (`release_now` stuck at 0) in both,
  and the egress's read enable stuck at 1 in the packet buffer's
  `read_bank_q` in release 2.0 (release 2.1 has the same two).
  tb/README.rst argues that no sequence at the ports within the
  specification shows the first, so no test answers it; the argument is not
  proved by a tool. The run `rx_overflow_loss` is not one of the sign-off bench's
  twelve runs (its limit), so coverage and mutants do not count it; the
  count's logic is exercised in the sign-off runs only by `stalls` and
  `rx_ready_mid_codeword`.
- The receive overflow cases with a full buffer run clk_rx at 2.2 ns, outside
  the interface's rates, because delineation outruns the port at any legal
  rate, and place an event only near, not on, the first lost word. The drain
  cases (RC-17) return clk_rx at 50 MHz only and send one or two codewords;
  how many of a longer run sent during the drain are counted (RC-20) is not
  checked. The 32-bit wrap of RX_OVERFLOW is not reached (RC-13). A static
  hazard in the synthesized enable of the two-bit count at an rx_rst_n edge is
  not excluded (RC-19).
- R7's SOFT_RESET_SYS cases always include a declared loss; no case has
  SOFT_RESET_SYS with clk_rx stopped and no loss. The bench case for a return
  while 16 codewords are held (RC-3) cannot reach that state at a return. The
  rule that a codeword is stored two clk_rx edges after its `mrx_last` lives
  in the bench, not in the model.
- No bench run toggles scan_clk, so scan is covered by the scan shift
  simulation on the final netlist alone. No test patterns exist.
- The stop-restart run's bound of 50,000 clk_sys cycles is measured, not
  proven: its count of stops and its traffic are fixed and only the phases are
  random.
- Release 1.2's derivation compares endpoints on random patterns, and
  release 1.1 keeps its drawn stage, which the derivation reproduces in
  function but not in cells, names or places.
- A gate stuck open is a power fault and not a functional one, so the bench
  cannot catch it; only the power figure would show it.
- The router's own antenna check credits the driver's diffusion to nets into
  SRAM pins, where sign-off does not, so OpenROAD's check of the routed DEF
  stands in for it in the flow (tools/README.rst).
- The resets, mtx_stop_req and the scan pins are bounded inside the block by
  a maximum delay and are left out of the timing models.

## How to build and test

The repository holds the frozen design, release 1.0, the later functional
releases as ECOs in eco/ on the layout of the release before, release 2.0 in
lp/ and release 3.0, the 91 MHz grade, in speed/. An ECO's folder has an RTL patch and a test patch, which make
applies in order with those of the ECOs before it to a copy of rtl/, tb/,
model/ and design.json under build/eco/NAME/src, and a level.mk that gives
its layout stage. Release 2.0's sources are release 1.2's with lp/rtl.patch
on top, in build/lp/src, and its layout is a new one by release 1.0's flow in
build/lp/flow with lp/settings.tcl on top of flow/settings.tcl. Release
3.0's sources are release 2.0's with speed/rtl.patch, in build/speed/src,
with clk_sys at 11.0 ns in their design description and `+period_ns=11` on
every bench run; its layout is built in build/speed/flow with its own
constraints (speed/constraints) and speed/settings.tcl. Each release has its
own sign-off configuration: signoff/eyrie_frm.toml (1.0),
eyrie_frm_rx_start.toml (1.1), eyrie_frm_rx_overflow.toml (1.2),
eyrie_frm_lp.toml (2.0) and eyrie_frm_91.toml (3.0). They share
signoff/eyrie_frm.shared.toml and include the locked limits unchanged
(release 3.0 the grade's, signoff/eyrie_frm_91.limits.toml); an ECO's
configuration adds a [frozen] table on the layout it was applied to, and each
release has goals of its own.

The reset-path mend, resets/rtl.patch, is part of release 2.0's sources and
so of every release built on them; resets/checks holds its own benches and
resets/resets.mk their make rules, which also build each release's sources
without the patch for the benches' failure runs.

Release 2.1's sources are release 2.0's with lp2/rtl.patch, in build/lp2/src,
and its layout is built in build/lp2/flow with lp2/settings.tcl; `make
signoff` builds and signs it off, and `make signoff-3.0`, `signoff-2.0` and
`signoff-1.2` the earlier releases.

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on release
2.1's configuration and sources, the model's self-test, release 2.1's flow
through detailed placement with its checks in both modes (no unconstrained
endpoint, no constraint that matches nothing, legal macros, every supply
connected), equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed DEF, and the floorplan, scan and supply-layer check
together with its tests on damaged layouts, and the reset-path benches on
the RTL of releases 2.0, 2.1 and 3.0 with and without their mend (`make
resets-checks`). CI does not build the released layout. On a clean clone
of commit d4c7fb0 with an empty HOME, `.ci/run` passed in 9 minutes 41
seconds. On a clean clone of commit 3dd9e4f, before run r27, `make signoff`
ended SIGNOFF OPEN eyrie_frm_lp2 with 29
checks passed, record 17 of 17 and goals open on the pending power row
(lock not applicable outside the project's own folder), its own checks all
passing, make exit 0, in 50 minutes.

The whole flow and sign-off run outside CI with `make signoff`. It builds
release 2.1 through the GDS (`make lp2-flow`), runs the sign-off extraction
alone, builds the hand-off views on it, runs the sign-off command with the
committed record compared, and then the project's own checks and their
failure tests. `make signoff-record` renews runs/signoff.csv after a change
that moves the main figures. `make rebuild-2.0` rebuilds release 2.0 with
its final DEF digest checked and runs its lock, design and bench checks, and
`make signoff-2.0` is its whole sign-off (`make signoff-3.0` release 3.0's). `make rebuild-1.2` does the same
for releases 1.0, 1.1 and 1.2, and `make signoff-1.2` is release 1.2's whole
sign-off. `make equiv-releases` proves release 2.0's SRAM units equal to
release 1.2's (about 18 minutes on 4 threads), and `make
speed-equiv-releases` release 3.0's three changed units equal to release
2.0's. `make speed-margins` runs the bench with the grade's cycle monitor,
and `make retime-2.0` re-times release 2.0's layout at 11 ns (run r17, made
on run r16's layout).

Release 1.0 alone: `make base` gives its routed layout, `make final` its GDS
in build/flow/final, and `make signoff-level` signs it off with
signoff/eyrie_frm.toml. Release 1.1 alone: `make eco-flow-rx_start`, which
also checks that its routed and final DEFs have run r09's digests. Release
1.2 alone: `make eco-flow-rx_overflow`, with run r11's digests.

Single stages of the frozen design: `make synth`, `floorplan`, `pdn`, `scan`,
`place`, `stitch`, `dpl`, `cts`, `grt`, `drt`, `eco`, `antenna`, `final`.
On a level, `make ECO_NAME=NAME TARGET` (for example `make
ECO_NAME=rx_overflow eco-report`), and `make eco-sources-NAME` for the
patched sources alone; `make lp-sources` for release 2.0's and `make speed-sources` for release
3.0's. `make
rx-overflow-loss` runs the bench run `rx_overflow_loss` on release 1.2's
sources, `make lp-rx-overflow-loss` on release 2.0's and `make
speed-rx-overflow-loss` on release 3.0's at 11 ns. `make report` gives
placed timing and congestion, `make clock-stages` the stages of the latest
clk_sys sinks, `make power-sources` the sign-off feed points, and `make
speed-picture` the picture above (`make lp-picture` release 2.0's). A
stage is rebuilt when the content of a script, setting or source that it
reads changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. Synthesis, placement and routing,
simulation and equivalence run on the tools named in tools/README.rst, which
also gives their versions and which tool runs each step. OpenROAD draws the
pictures and checks antennas on the routed DEF, KLayout merges the GDS, and
Verilator runs the testbench as sign-off does.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL of the frozen design, release 1.0, one module per file |
| model/ | the reference model used by the testbench's scoreboard |
| tb/ | the top-level testbench and its run table, and the scan shift and reset benches |
| constraints/ | SDC for modes func and shift, and the hand-off constraints |
| flow/ | one script per stage, settings and make rules of the frozen design |
| eco/ | one folder per functional ECO: RTL and test patches, layout stage, planted faults |
| lp/ | release 2.0: its RTL patch, layout settings and gate placement, planted faults and own checks |
| speed/ | release 3.0, the 91 MHz grade: its RTL patch, constraints, clk_sys trunk, layout settings, re-timing and own checks |
| lp2/ | release 2.1: its RTL patch, bank table, gate copies, layout settings, planted faults and own checks |
| resets/ | the reset-path mend of releases 2.0, 2.1 and 3.0 and its own benches |
| scripts/ | the project's own checks: floorplan and scan, clocks, slew, utilization, hand-off views, simulations |
| tools/ | tool commands, router options, synthesis script and versions |
| signoff/ | sign-off configuration, locked limits and open items |
| views/ | the committed timing models and abstract, rebuilt by `make handoff` |
| doc/ | specification, plan, review table, integration notes, layout picture |
| runs/ | table of runs, a record of each run that decided something, sign-off figures |
| tests/cases/ | damaged inputs that the project's own checks must reject, and planted faults |
