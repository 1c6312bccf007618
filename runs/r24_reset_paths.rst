r24: the reset-path mend, second pass
======================================

r24 builds releases 2.0, 2.1 and 3.0 again with the second pass of
resets/rtl.patch and the layout changes below (commits 8f0da73 to
e8196de), each by its own flow at 8 threads in r23's build folder, where
make redid each stage whose inputs had changed, and signs each off with
``--record``. The final DEFs are ad16c0b9 (release 2.0), f73d2cce (release
2.1) and d77ea6d7 (release 3.0).

Cause and fix
-------------

rst_cfg_n. The first pass sampled rst_cfg_n on clk_sys before it cleared
anything, so the control port also waited for the second clk_sys edge: with
a write response and read data waiting, cfg_bvalid and cfg_rvalid were still
high 100 ps after the fall in 8 of 8 cases on each release. frm_clkrst now
has a reset synchronizer on clk_cfg that rst_cfg_n clears at once
(u_cfg_port_reset). With cfg_rst_n it gates frm_cfg_axil's ready, valid and
response outputs and its handshakes. The port's flops and every register
keep the sampled reset, so reset_phase_tb's checks of the clk_cfg clear are
unchanged. A first version gated the outputs with rst_cfg_n through logic
alone. Its path from rst_cfg_n to the control outputs then had the 12 ns
output budget against a 12 ns bound and read -2.10 ns in the flow, and only
an unbounded exception would have passed it, so the synchronizer took its
place.

The drain's wait for delineation. With the first pass the loss reset's clear
arrives four clk_sys cycles after rx_drained. A probe of stops after a word
that delineation holds, with the descrambler empty, showed rx_drained at
edge N without the wait, the clear at N + 4 and the held word taken by
reassembly at N + 4. The word is held only because the next core header runs
past it, and that header never completes after a loss, so the frame that
ends in the word is never confirmed and counts in RX_DROP_LOSS whether or
not the word arrives. With the clear moved one or two cycles earlier the
counts stayed the same. The wait, delineation's busy output and the planted
fault of the wait are removed (RP-8), and rx_loss_hold_tb gains six such
stops.

Release 2.1's ``make equiv-final``. The fold of gate copies stopped where the
timing repair had put a bufbuf_8 between a copy's enable and its gate's.
tools/equiv_check.py now follows bufbuf and bufinv cells as buffers.

Release 2.1's mutants. The draw replaced the removed wait's mutant with one
that inverts the reset term of a statistics counter's gate enable, which
only a reset held from power-up can show. The new power_up_tb holds every
reset low from time 0. As release 2.1's extra bench from four random starts
it catches that mutant, and 26 of 30 are caught.

Layout changes
--------------

Release 2.0's first layout of r24 had 3.788 ns of clk_sys insertion at ss
(r23: 3.570). It now lays out release 3.0's clk_sys trunk ahead of the tree
builder. With the trunk, sign-off read 168.8 ps of clock slew at tt on the
PROFILE entries and 1.2046 ns of scan_clk port skew in mode shift, because
an entry's eight registers lay in one column up to 134 um long with the gate
at one end. Release 3.0's clock buffer for such banks moved to release 2.0's
detailed placement with a span of 150 um and a reach of 50 um, which both
releases now use (clocks at ss from ``make check-clocks`` on the sign-off
extraction, and sign-off's clocks check):

==========================================  ========================================
layout                                      result
==========================================  ========================================
the tree builder alone (first r24 layout)   clk_sys 3.788 ns, clk_cfg 3.819 ns
release 3.0's trunk                         clk_sys 2.790 to 3.078 ns (skew 0.288),
                                            clk_cfg 3.407 ns; sign-off: slew
                                            168.8 ps at tt on the PROFILE entries,
                                            scan_clk port skew 1.2046 ns in shift
and bank buffers within a 100 um span       slew 169.7 ps (the entries not
                                            buffered), port skew 1.122 ns
span 150 um, reach half of it (75 um)       clocks 19 of 19; release 3.0 then
                                            buffered 4 banks where it had 13
span 150 um, reach 50 um (kept)             clocks 19 of 19 on both releases;
                                            clk_sys 3.068 ns, skew 0.329 ns
==========================================  ========================================

Release 2.1's own layout with the second pass came to 3.598 ns of clk_sys
insertion at ss, at a lockup latch behind a transmit buffer gate copy, on the
falling edge. Its tree builder's top runs four inverter stages from the
north root to the die's centre and back, and the root mux makes the falling
edge 0.14 to 0.25 ns later than the rising one. Four changes were tried on
the routed flow:

==========================================  ========================================
change                                      clk_sys insertion at ss
==========================================  ========================================
release 2.0's trunk above the gate copies   latest tap 3.908 ns at global route,
                                            hold -1.507 ns (not kept)
mux2_8 at the root once the tree is built   rising sinks 0.2 ns earlier; 3.557 ns
(kept)                                      at the latch's falling edge
and the lockup latches on their gate's      3.518 ns at a transmit SRAM pin's
clock                                       falling edge; sign-off read 169 ps
                                            of clock slew at tt at the moved
                                            latch (not kept)
and the SRAM gates, which the builder had   3.543 ns (not kept)
left at sdlclkp_1, back at sdlclkp_4
==========================================  ========================================

The miss of 57 ps stands in signoff/pending.

Release 3.0's layout changed with the span.


Sign-off
--------

Each release was signed off with ``--record`` on its final layout, one
whole run at a time, and its own checks ran on the same build:

===========================  ====================  ====================  ====================
figure                       release 2.0           release 2.1           release 3.0
===========================  ====================  ====================  ====================
final DEF                    ad16c0b9              f73d2cce              d77ea6d7
verdict                      SIGNOFF OPEN, 29      SIGNOFF FAIL, 28      SIGNOFF PASS, 31
                             passed                passed                passed
failed or open               goals (power)         rtl, goals            none
power (tt, workload)         64.30 mW              58.46 mW              65.91 mW
setup, hold (func)           +0.387, +0.055 ns     +0.410, +0.080 ns     +0.779, +0.080 ns
clk_sys insertion, skew      3.068, 0.329 ns       3.557, 0.582 ns       3.101, 0.347 ns
clock slew at tt             120 ps                118 ps                135 ps
mutants                      29 of 30              26 of 30              28 of 30
planted faults               13 of 13              15 of 15              13 of 13
cell area                    310,517 um2           320,719 um2           303,829 um2
===========================  ====================  ====================  ====================

Release 2.1's rtl check still cannot read its RTL ($mem_v2 from count_q and
fifo_data_q), and its power goal stays missed; both were open before the
mend. Its first whole run of r24 failed faults because the planted fault
uncounted_cut_frame no longer built (resets/rtl.patch met it with fuzz), and
its mutants stood at 25 of 30; both were mended before the runs above.

Lines from the reports (release 3.0)::

   PASS  rebuilt      7 of 7 items passed
   PASS  clocks       19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       13 of 13 items passed
   SIGNOFF PASS eyrie_frm_91: 31 passed; not applicable: frozen, levels, record

Release 3.0's hand-off views were rebuilt from its final layout and copied to
views/ ahead of the run; its first whole run of r24 read the views of r23 and
failed rebuilt, and was stopped. Its ``make check-handoff`` now passes, at
most 18 ps from the block's own port slack.

What failed or went unchecked
-----------------------------

- Release 2.1's ``make check-clocks`` fails on the insertion above (pending).
- Release 2.1's other own checks passed, ``make equiv-final`` included
  (eqcheck exit 0, the gate copies folded).
- Release 2.0's own checks and release 3.0's all passed.
- The six stops after a held word in rx_loss_hold_tb fail on the loss
  reset's hold damage but pass with the clear one cycle early, because the
  frame that ends in the held word counts in RX_DROP_LOSS either way; a
  white-box check at reassembly's input would be needed to see the clear's
  edge, and none was added.
- power_up_tb catches its damage only from starts that leave the counters'
  reset flop low (seeds 4, 6, 8, 13, 15, 16, 22, 25, 26 and 31 of 1 to 40 in
  the plain build); about one random start in five also fails on the RTL's
  own Gray pointer assertions before the reset acts.
- No whole sign-off ran from an empty build folder. The CI command passed on
  a clean clone of commit 5f85212 in 9 min 16 s.
