r25: the reset-path mend, third pass
=====================================

r25 builds releases 2.0, 2.1 and 3.0 again with the third pass of
resets/rtl.patch (commits 9f0cd65 to 3b41eb1), each by its own flow at 8
threads in the build folder of r24, where make redid each stage whose inputs
had changed, and signs each off with ``--record``. The final DEFs are
0e7b0c74 (release 2.0), 96b8894e (release 2.1) and 604a30c3 (release 3.0).

Cause and fix
-------------

The clock monitor declares a loss after 16 quiet clk_sys cycles behind its
synchronizer, so a clk_tx gap of about 17 to 20 cycles can end before the
declaration. The transmit reset request took tx_clock_active, a clk_sys flop,
straight into its asynchronous clear, and the declared loss then cleared the
transmit port between clk_tx edges. On release 2.1 with a 213.4 ns gap,
mtx_valid fell 13.0 ns after the first clk_tx edge after the return. The
clk_rx loss term (rx_lost_q) had the same cause: it asserts when the drain
ends, and the drain can end after clk_rx has returned but before the monitor
declares it running.

Each monitor now gives a one-cycle quiet pulse when a quiet run reaches 8
cycles. On each modem clock a single flop (u_tx_ticked, u_rx_ticked),
cleared by that pulse and by the port reset, is set by the next edge. While
it is set the direct clear of a declared loss is off, and the loss reaches
the domain through a two-flop synchronizer instead: u_tx_active_sync on
tx_clock_active for clk_tx, and the existing u_rx_loss_sync for clk_rx. A
loss declared after the return therefore clears just after the second edge
after the declaration (``loss_gap_tb`` never saw the third). The interface's
Clock stop and loss, Resets and TX_DROP_FLUSH paragraphs say so, and the
design review lists it as RP-9.

loss_gap_tb stops clk_tx and clk_rx at 27.694 and 20.152 ns mid-codeword for
17.0 to 20.9 clk_sys cycles in steps of 0.1, with controls at 25 cycles and
3 us, and clk_rx for 22 to 40 cycles, whose drain ends after the return.
It fails a case when an ``mtx`` output, tx_rst_n or rx_rst_n changes other
than at its clock's rising edge while the clock runs:

==========================================  ==========  ==========  ==========
sources                                     2.0         2.1         3.0
==========================================  ==========  ==========  ==========
run r24's (commit a8d5dc1), cases failed    66 of 205   66 of 205   68 of 205
resets_loss_gap_damage.sed, cases failed    67 of 205   67 of 205   69 of 205
this pass                                   0 of 205    0 of 205    0 of 205
==========================================  ==========  ==========  ==========

Sign-off's reset scheme needs two stages and refuses ``stages = 1``, and a
second stage would let a loss declared one edge after the return clear
between edges, so the quiet pulses' crossing is listed as scheme other with
its reason (printed as not verified).

Layouts
-------

Release 2.1's clk_sys tree came out 7 levels deep at the tree step (latency
2.44 to 2.73 ns there), against 10 levels (2.86 to 3.13 ns) in r24, and its
clk_sys insertion at ss is 3.031 ns (``make check-clocks``), so its pending
row is gone. No layout script changed for it: the builder's depth follows
the placement, which moved with the new flops, and r22 to r24 read 3.266,
3.043 and 3.557 ns with the same tree steps.

Release 2.1's first r25 layout failed sign-off's hold by 0.5 ps at ff, on
the clk_cfg divider's scan output into a transmit buffer entry, where the
ECO's own extraction read +0.059 ns. Its ECO stage now keeps a hold margin
of 0.1 ns (ECO_HOLD_MARGIN in lp2/settings.tcl), put in 146 cells and reads
+0.137 ns, and sign-off reads +0.132 ns. Releases 2.0 and 3.0 kept their
ECO margin and their final DEFs.

Sign-off
--------

Release 3.0's and release 2.1's whole runs with ``--record`` ran in the
build folder of r24, one at a time. Release 2.0's whole run was made later,
in run r26's empty build folder, where its flow gave the same final DEF
0e7b0c74. Release 2.1's layout of this run was replaced by run r26's.

===========================  ======================  ====================  ====================
figure                       release 2.0             release 2.1           release 3.0
===========================  ======================  ====================  ====================
final DEF                    0e7b0c74                96b8894e              604a30c3
verdict                      SIGNOFF FAIL, 28        SIGNOFF FAIL; rtl     SIGNOFF PASS, 31
                             passed; clocks failed,  and goals failed      passed
                             goals open
power (tt, workload)         64.23 mW                57.23 mW              66.75 mW
setup, hold (func)           +0.538, +0.052 ns       +0.704, +0.132 ns     +0.905, +0.069 ns
clk_sys insertion, skew      3.150, 0.399 ns         3.031, 0.415 ns       3.121, 0.354 ns
mutants                      28 of 30, 20 of 20      passed (count not     29 of 30, 20 of 20
                             in control              read)                 in control
planted faults               13 of 13                not read              13 of 13
cell area                    313,323 um2             318,175 um2           315,152 um2
===========================  ======================  ====================  ====================

Release 2.0 failed one item of sign-off's clocks check, the scan_clk port
skew in mode shift at ss::

   FAIL  clocks       18 of 19 items passed
           fail port_skew/shift/ss_100C_1v60/scan_clk: 1.2778 ns (at most 1.2),
           u_regs/g_profile[8].words_q[0]$_DFF_PP0_/CLK at 2.123, mean 3.401;
           178 of 5642 port registers over

The clk_cfg registers take scan_clk early in mode shift; run r24's layout was
within 1.2 ns. No layout change was tried, and the item stands in
signoff/pending with its figure.

Release 2.1's run failed rtl (the RTL reader met ``$mem_v2`` in the egress
FIFO, see run r26) and goals (57.23 mW against 55.0 mW); its faults line and
verdict line were not read before the session ended, and its mutants count
was not noted.

Lines from the reports (release 3.0)::

   PASS  rebuilt      7 of 7 items passed
   PASS  crossings    18 of 18 items passed
   PASS  slack        42 of 42 items passed
   PASS  faults       13 of 13 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS eyrie_frm_91: 31 passed; not applicable: frozen, levels, record

Release 3.0's power rose from 65.91 mW in r24 to 66.75 mW against its goal
of 66.8 mW, which leaves 0.05 mW. Its hand-off views were rebuilt from the
final layout and copied to views/ ahead of the run. Release 3.0's own checks
all passed on this build. Release 2.0's ran in run r26's build folder and
all passed but ``make check-handoff``: its hand-off model reads
cfg_arvalid's hold in mode func at slow 1.776 ns in a parent against 1.815
ns in the block, 39 ps against the 20 ps allowed (pending as one of the
project's own figures).

What failed or went unchecked
-----------------------------

- Release 2.0's scan_clk port skew in mode shift, 1.278 ns against 1.2 ns,
  and its hand-off model of cfg_arvalid, 39 ps against 20 ps (both
  pending).
- Release 2.1's rtl check and power goal (run r26 mends the first; the
  second is pending).
- Release 3.0's power is within 0.05 mW of its goal of 66.8 mW.
- Two effects of the RP-9 flop are left as they are (design review, RP-9):
  after a loss cleared a modem domain while its clock was stopped, the clear
  of that domain's reset synchronizer is released for one clock cycle after
  the return, with the domain reset held low; and a modem clock edge within
  a flop's setup window of the clk_sys edge that declares the loss can leave
  a runt on the direct clear.
- Sign-off prints the quiet pulses' crossing, listed as scheme other, as not
  verified; loss_gap_tb is the check of it.
- Release 2.1's clk_sys insertion follows the tree builder's depth, which
  follows the placement: 3.266, 3.043, 3.557 and 3.031 ns in r22 to r25 with
  the same tree steps.
- No whole sign-off of this run started from an empty build folder.
