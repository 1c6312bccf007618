r21: release 2.0's layout re-timed bank by bank
===============================================

r21 is ``make retime-banks`` on commit 65824b3. It takes release 2.0's
routed layout (DEF 7c61e385) with its sign-off extraction at ss, times it
with release 2.0's own constraints, and gives every register bank the worst
setup slack at its data pins. A bank gate sees the clock edge earlier than
its registers, so the enable that a gate takes over must arrive earlier than
the data mux in front of the registers used to need it. The script counts
that loss (0.6 ns for a gate at a leaf, 1.0 ns for one on release 3.0's trunk)
and 0.1 ns more setup for the gate's latch than for a flop, and credits
nothing for the mux that the enable no longer passes. The figure is a lower
bound on the enable's slack where the worst data path runs through the
enable, and a plain data slack where it does not.

Of the 49 banks that release 2.1 gates, 48 are in the layout (synthesis
merged u_rx_descramble.s1_lanes_q with equal registers). Three have a bound
under 0:

==============================  ====  =========  ==========  ==========  ======================================
bank                            bits  data (ns)  leaf (ns)   trunk (ns)  worst path starts at
==============================  ====  =========  ==========  ==========  ======================================
u_rx/u_rx_reasm/crc_q           32    +0.528     -0.172      -0.572      u_rx_reasm/align_shift_q (CRC data)
u_regs/count_q                  512   +0.532     -0.168      -0.568      u_rx_reasm/cnt_length_q (the carry)
u_rx/u_rx_egress/remaining_q    8     +0.677     -0.023      -0.423      u_rx_reasm/read_index_q (length data)
u_rx/u_rx_buffer/remaining_q    10    +1.164     +0.464      +0.064
u_rx/u_rx_egress/out_user_q     11    +1.359     +0.659      +0.259
==============================  ====  =========  ==========  ==========  ======================================

All three are data paths, not enables. The paths to crc_q and to the egress
remaining_q within 1.2 ns of slack all start at the one register named, so
every path through their enables has more than 1.2 ns and keeps at least
0.1 ns on the trunk. The counters' paths start at the event registers (the
cnt_* pulses) and run through the 32-bit carry; the gate takes the event
itself, one register away. Delineation's check stage, the 19-level cone that
missed at 11 ns in run r17, has +2.40 ns at its data pins at 12 ns (b_skip_q),
and the egress banks behind m_axis_tready +1.99 ns (fifo_data_q) and +2.62 ns
(out_data_q). No enable needs a register-derived replacement for timing at
12 ns on either tree; release 2.1 still takes one for delineation's check
stage and drops the credit terms of the egress banks, since those banks are
read only under their valid flags.

Not checked: the loss is the plan's, not a measured one. The gates' own
clock-gating checks are timed on release 2.1's layouts (run r22).
