r18: release 3.0's layouts and clock tree trials
================================================

r18 collects the layouts of the 91 MHz grade that decided something, from
the first synthesis at 11 ns to the layout that went into the release run,
on commits bce3eb3 to 66adfd6. Each ran on 8 threads in build/speed/flow.
The clock tree trials ran from the same detailed placement on 4 threads in
folders of their own, and were judged at the clock tree step (placement
estimate) or at global route. Clock figures are clk_sys at ss from ``make
check-clocks``.

RTL change against the flow alone
---------------------------------

Release 2.0's RTL with the grade's constraints, through the same flow,
reached -0.12 ns after the tree and -0.41 ns at global route, on
m_axis_tready to outstanding_q (the packet-stream input budget). With
speed/rtl.patch the same flow reached +0.92 ns after the tree and +0.85 ns
at global route, so the RTL change is worth about 1.25 ns at 11 ns.
Synthesis gave 17,840 cells against 18,472 for release 2.0's RTL.

The clk_sys tree
----------------

With the tree builder alone the patched layout had clk_sys at 3.70 ns at
global route, over the 3.5 ns limit (release 2.0: 3.45 ns at global route and
3.38 ns on its extraction). The path to the latest sinks had the root mux
(0.54 ns), seven clkbuf_16 levels of a binary tree, mostly with a fanout of 1
or 2, and a bank gate with two inverters behind it. First the builder's own
settings were tried, at the clock tree step:

=====================================  ==========  ========  =========
setting                                insertion   skew      result
=====================================  ==========  ========  =========
as release 2.0 (slew aim 0.18 ns)      3.609 ns    0.152 ns  reference
slew aim 0.25 ns                       3.975 ns    0.205 ns  worse
slew aim 0.30 ns                       3.811 ns    0.312 ns  worse
clusters of 32 sinks within 120 um     3.510 ns    0.311 ns  -0.10 ns
clusters of 64 within 250 um           3.554 ns    0.278 ns  -0.06 ns
buffers at most 600 um apart           3.865 ns    0.192 ns  worse
buffers at most 1,200 um apart         3.609 ns    0.152 ns  no change
gates copied by the builder            3.604 ns    0.234 ns  no change
=====================================  ==========  ========  =========

None came near the plan's 3.2 ns, because the depth comes from the builder's
binary top levels and not from the leaves. The top of the tree was then laid
out by speed/clock_trunk.tcl (the plan's clk_sys tree), and each step was
judged by its cause:

======================================================  ===============  ======================
trunk                                                   clk_sys (skew)   what it showed
======================================================  ===============  ======================
one trunk buffer a tap, at the root, taps of 480        2.09 to 3.95 ns  the root mux drove 13
sinks                                                   (1.86)           trunk buffers and
                                                                         0.17 pF, 0.77 ns
a root buffer beside the mux, early taps of 16 gates    2.36 to 2.98 ns  taps end 0.5 ns apart
                                                        (0.62)
the taps evened out by delay stages, gates driving      2.70 to 3.12 ns  clean at placement
their banks alone                                       (0.42)
taps of 240 sinks                                       2.73 to 3.05 ns
                                                        (0.32)
the same at global route                                2.88 to 3.42 ns  trunk wires to the
                                                        (0.54)           middle band go round
                                                                         the SRAM row
trunk buffers of the middle band at the foot of the     2.76 to 3.09 ns  kept
channel under the root, with a second root buffer       (0.33)
(global route)
======================================================  ===============  ======================

The first layout to GDS (flow 3) met setup by +0.604 ns and hold by +0.056
ns, with clk_sys at 2.611 to 3.085 ns on the sign-off extraction. Its whole
sign-off run failed on three things. The register clock pins of the 72 bank
gates took 328 ps of slew at tt, against 150 ps (1,497 of 5,626 pins),
because each gate drove its bank alone. One tie-high cell drove the D inputs
of the nineteen reset synchronizers across the die, with 1.045 ns of slew
at ss, which the flow's own slew count passed over because the net is
constant. Chain 7 now ends on the clk_rx monitor's toggle flop, which the
configuration's crossings had not listed. The trunk was changed so that the
tree builder completes each bank behind its gate, with the gates one stage
early on their trunk's own wire (global route: 2.76 to 3.16 ns, skew 0.40 ns,
every register clock pin within 150 ps at tt), detailed placement now gives
each tie load its own cell, and the crossing was listed.

That layout (flow 5) met setup by +1.125 ns and hold by +0.056 ns, with
clk_sys at 2.606 to 3.127 ns (skew 0.520 ns) on the extraction, but ``make
check-handoff`` found cfg_awvalid's hand-off model 74 ps pessimistic at ss
(20 ps allowed). Repairs behind the tree had shrunk the port's buffer to
clkbuf_1, whose delay follows the input slew closely. The port buffers are
now kept at the size that placement gave them, which took the difference to
56 ps (flow 6) but not under 20 ps. The model stays pessimistic on this one
port in both modes; its cause inside the model writer was not found, and the
check was not changed (an open item of the release).

Flow 6's whole sign-off run passed every check but crossings, whose entries
were then fixed, and its power table came to 35.47 mW, 67.47 mW with the
32.0 mW that sign-off adds, over the goal of 66.8 mW. By group the clock
branches' delay stages took 1.94 mW: 110 stages of clkbuf_16, most of them
ahead of single bank gates. With clkbuf_2 as the delay stage (flow 7) the
tree also came out earlier and tighter, clk_sys 2.633 to 2.987 ns (skew 0.353
ns) on the extraction, setup +1.128 ns and hold +0.058 ns, and this layout
went into the release run (r19).

=======================  =========  =========  =========  =========
layout                   flow 3     flow 5     flow 6     flow 7
=======================  =========  =========  =========  =========
setup, func ss           +0.604     +1.125     +1.241     +1.128
hold, func ff            +0.056     +0.056     +0.056     +0.058
clk_sys insertion        3.085      3.127      3.099      2.987
clk_sys skew             0.473      0.520      0.480      0.353
clk_cfg insertion        3.353      3.374      3.363      3.357
cfg_awvalid model error  within     -74 ps     -56 ps     -65 ps
                         20 ps
=======================  =========  =========  =========  =========

Figures are ns at ss on the sign-off extraction, from the flow's ECO check
and ``make check-clocks``.

Not judged in r18: power, which only the whole sign-off run measures, and
the insertion aim of 3.2 ns on anything but the extraction of each layout.
