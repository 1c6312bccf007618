r22: release 2.1's layouts
==========================

r22 covers the layouts of release 2.1 from its first RTL patch (commit
9e8267e) to the fifth layout (commit 4d4934e), each built by the flow at 8
threads in a folder of its own and judged at the tree step, at global route
and then by sign-off's power, slack, clocks and electrical checks. The fourth
layout also had a whole sign-off run.

Trees
-----

On the first placement (cells 18,603 after synthesis, utilization 45.9%) the
tree was chosen before any route:

==========================================  =============================  =========================================
tree                                        clk_sys at the tree step (ss)  what decided
==========================================  =============================  =========================================
release 2.0's builder, its own trees        3.43 to 3.76 ns, 488 buffers   over 3.5 ns; two to four levels behind
behind the gates (flow 1)                                                  each gate, every branch balanced to them
release 3.0's trunk with the gates on it    about 4.1 ns (balance target   over 3.5 ns; the builder's trees behind
(flow 2)                                    3.82 ns)                       the gates again
builder, gates copied to clusters of 24     3.50 to 3.92 ns, 663 buffers   still a tree behind each copy
builder on the muxes alone, copies of       2.65 to 3.10 ns at the gates   slew at registers up to 1.03 ns
24, 12, 10 and 16 registers                 and 3.36 to 3.62 ns at the     (spread clusters); copies of at most
                                            registers                      ten within 40 um keep it at 0.21 ns
gate plus leaf buffers behind it            5.4 to 7.5 ns                  the gate's own net unbuffered
==========================================  =============================  =========================================

The builder on the four muxes alone with copies of at most ten registers
within 40 um (flow 3, lp2/gate_copies.tcl) reached global route with setup
+0.29 ns, hold +0.07 ns and 3.47 ns at the latest register.

Repairs in both modes
---------------------

Flow 3 routed with shift hold -0.185 ns at ff on the clk_cfg to mapper paths
(tx_profile_q to profile_q, words_q, remaining_q). The hold repair of mode
shift behind the tree had put four dlygate4sd3 cells on the shared segment,
global route's func setup repair had resized them to buffers, and the ECO's
single-corner shift repair then put 3.2 ns back and failed func setup at
-1.23 ns. With both modes at both corners in one session (REPAIR_SCENES,
flow/scenes.tcl), flow 4 routed with func setup +0.286 ns and shift hold
+0.113 ns, and the ECO only mended five slews.

Sign-off figures
----------------

================================  ==========  ==========  ==========
sign-off (power, slack, clocks)   flow 4      flow 4b     flow 5
================================  ==========  ==========  ==========
power (mW)                        57.75       57.71       57.76
setup (ns)                        +0.462      +0.319      +0.383
hold (ns)                         +0.052      +0.053      +0.077
clocks                            FAIL        pass        pass
clk_cfg insertion, own check      n/a         5.73 ns     3.62 ns
================================  ==========  ==========  ==========

Flow 4 failed the shift port skew (1.61 ns against 1.2 ns): in mode shift
the registers of clk_cfg, clk_tx and clk_rx take scan_clk through their short
trees. A delay cell in front of clk_cfg's mux alone left the clk_tx registers
1.31 ns ahead. A clkdlybuf4s50_1 in front of each of the three muxes' scan
input (flow 4b) brought it within the limit. The builder clocks the clk_cfg divider
at a leaf, so clk_cfg took 5.73 ns from the clk_sys pin against 4.0 ns in the
own clock check; a clkbuf_4 on the clk_sys mux's own output, put in after the
tree (lp2/clock_divider.tcl), took it to 3.62 ns in flow 5.

Flow 5's own checks on sign-off's extraction: clk_sys 2.942 to 3.266 ns
(skew 0.324 ns, 12 SRAM pins included), clk_cfg 3.408 to 3.618 ns, clk_tx
1.680 to 1.850 ns, clk_rx 2.053 to 2.138 ns at ss; clock slew within 0.75 ns
at every pin; utilization 45.88%; every output port on a net of its own.

Power by group (flow 5, sign-off's power check on the workload)::

   total clock      9.900   clk_sys buffers 5.938, gates 2.935; clk_rx 0.531,
                            clk_tx 0.320, clk_cfg 0.177
   total registers  5.783   4,367 behind gates 1.822, 1,310 free 3.961
   total logic      4.024
   total sram      38.055
   total           57.762

Against release 2.0 (run r16) the registers fell from 12.56 to 5.78 mW, and
the clk_sys tree rose from 7.47 to 8.87 mW: the gates went from 0.20 to 2.94
mW (1,067 gates, about 2.7 uW each, nearly all of it the clock pin's own
energy, which is the same for every size of the cell), while the buffers fell
from 7.27 to 5.94 mW. The tree in front of the gates still spans the die to
reach every copy. Power is 57.76 mW against the goal of 55.0 mW.

What limits it. A gate that drives its registers alone keeps insertion
within 3.5 ns, but the copies that the slew limit asks for (the banks' bits
are spread, so clusters are set by their span, not their count) put 2.9 mW
into gates and keep the tree's wire in front of them. A gate with a tree
behind it costs little, since that tree toggles only when the gate opens, but
the builder then balances every branch to it and insertion came to 3.76 ns.
Clusters of 16 within 35 um gave 1,149 gates and of 20 within 30 um 1,339
(tree step), so the count does not fall with a looser count limit.

The fourth layout's whole sign-off run (flow 4b) ended SIGNOFF FAIL
eyrie_frm_lp2 with 27 checks passed (DRC, LVS, gatesim 24 of 24, equiv,
faults 14 of 14, mutants, IR and the rest) and three failed::

   FAIL  rtl     read_slang: these cells are in no Liberty file and no
                 [[macro]]: $mem_v2; the fallback reader stops on an import
   FAIL  goals   power_mw 57.708 (at most 55)
   FAIL  record  runs/signoff.csv has no row for eyrie_frm_lp2

The rtl check cannot read release 2.1's RTL: the patch writes each entry of
u_regs' count_q and the egress fifo_data_q from a process of its own behind
its gate, and the reader then infers a memory. Per-entry registers inside the
generate blocks, as the register file's profile table has them, would avoid
it; that change, and rerunning the checks that name those registers, is not
done.

Not done: no whole sign-off of flow 5 and no release run; the trunk was not
tried with gate copies at its taps.
