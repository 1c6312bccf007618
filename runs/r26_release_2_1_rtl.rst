r26: release 2.1's RTL read by sign-off
=======================================

r26 lays out release 2.1 again from commit 4327fbc, in an empty build folder
at 8 threads, and signs it off with ``--record``. Releases 2.0 and 3.0 were
rebuilt in the same folder from the same commit and gave their r25 final
DEFs again (0e7b0c74 and 604a30c3), so their layouts are r25's.

Cause and fix
-------------

Sign-off's rtl check reads the RTL with read_slang, then runs memory_collect
and memory_map. In release 2.1 the egress skid FIFO's four entries are
clocked by gates of their own, and each entry was written into one array,
``fifo_data_q``, from its own process. The reader took the array for a
memory with four write ports on four clocks, which memory_map leaves as
``$mem_v2``, and the check stopped before comparing anything (its fallback
reader then stops on a package import). The other arrays that the reader
meets, the receive buffer's descriptor fields and a small ROM, have one write
clock or none and become flops.

Each entry's word is now a register of its own block, ``g_fifo[i].data_q``,
and a net array ``fifo_data`` gathers the four for the read, as the transmit
buffer's descriptor entries do. ``make lp2-checks`` proves the egress equal to
release 2.0's unit (eqcheck exit 0, with the other six units), and the
reader, run with sign-off's own script, leaves no ``$mem_v2``.

At commit 3b41eb1, runs/signoff.csv still held run r24's rows for release
2.1, so a run without ``--record`` on r25's layout failed record on
excepted_endpoints, power_mw and setup_slack_ns as well. This run renews the
rows.

Layout
------

Synthesis gave 18,695 cells (18,695 in r25 too); the final DEF is 1cc5fdba,
with 27,612 placed cells, 326,796 um2 of cells and 45.98% utilization. The
ECO stage put in 271 new cells for hold at ff and read setup +0.365 ns at ss
and hold +0.142 ns at ff before sign-off.

Sign-off
--------

The whole run (46 minutes at ``-j 8``) ended::

   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       15 of 15 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed
   FAIL  goals        4 of 5 items passed
           fail power_mw: 57.566 (at most 55)
   SIGNOFF FAIL eyrie_frm_lp2 (not signed off): 29 passed; failed: goals;
   not applicable: frozen, rebuilt, levels, record

==============================  ==========================================
figure                          release 2.1, r26
==============================  ==========================================
power (tt, workload)            57.57 mW (goal 55.0 mW)
setup, hold (func)              +0.622 ns (ss), +0.132 ns (ff)
shift hold                      +0.132 ns (ff)
clock slew at tt                131.6 ps
mutants                         28 of 30 (93.3%), 20 of 20 in control
planted faults                  15 of 15
rtl                             7 of 7; 8 of 17,576 compare points rest on
                                20,000 random cycles (delineation's
                                b_skip_q, the descrambler's s1_rank_q)
gatesim                         24 of 24
IR drop, 4 mW a SRAM            0.12% (2.15 mV)
stop-restart in the bench       43,328 cycles
==============================  ==========================================

Figures that rest on the typical-only SRAM model (power, slack, IR drop) are
estimates.

The mutants survivors are the transmit buffer's ``release_now`` stuck at 0
in the Gray copy, and the egress's ``read_enable_q`` stuck at 1 in the
packet buffer's ``read_bank_q``.

Power
-----

Sign-off's power by group (``make power-breakdown`` on this run)::

   total clock      9.576   clk_sys buffers 5.591, gates 2.900; clk_rx 0.536,
                            clk_tx 0.308, clk_cfg 0.241
   total registers  5.791   4,366 behind gates 1.773, 1,336 free 4.018
   total logic      4.147
   total sram      38.051
   total           57.566

The goal of 55.0 mW is missed by 2.57 mW, and stands in signoff/pending with
this figure. What limits it is as in run r22: the SRAMs take 38.05 mW, the
1,057 clock gates' clock pins 2.90 mW, and the buffers in front of them 5.59
mW, since the copies that the slew and insertion limits ask for spread the
tree across the die.

What was run and what was not
-----------------------------

Release 2.1's own checks ran on this build after the sign-off and all
passed: clk_sys insertion 3.442 ns and skew 0.414 ns at ss (``make
check-clocks``), the hand-off views within 11 ps of the block in a parent,
``make equiv-final`` (eqcheck exit 0), ``make lp2-checks`` and the
reset-path benches. Releases 2.0 and 3.0 were not laid out again: their
flows rebuilt r25's DEFs. In this build folder, release 3.0's whole run
ended SIGNOFF PASS eyrie_frm_91 with 31 passed and wrote the same rows as
its r25 run, and its own checks all passed; release 2.0's ended SIGNOFF FAIL
with 28 passed, on the scan_clk port skew in mode shift (runs/r25_loss_gap.rst).

With the power row in signoff/pending, ``signoff run --only
bench,placement,power,goals`` on this layout read::

   OPEN  goals        4 of 5 items passed
           fail power_mw: 57.566 (at most 55) [open: ...]
