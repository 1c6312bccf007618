r04: whole sign-off of the routed layout, and the outline for the freeze
========================================================================

Commit 9f198bb, ``make final`` then ``signoff run signoff/eyrie_frm.toml
--record`` (8 jobs), with ``make layout-checks sim-checks`` and their failure
tests on the same layout.

Changes since r03
-----------------

The second and third whole runs of r03 left structure, crossings, electrical,
coverage and mutants open. The configuration now lists the lockup latches,
the constant response bits and the unread write-data bits, and every crossing
by scheme. Each chain input has a buffer, the nets behind test_mode are
repaired with their case analysis lifted, and inputs that timing-driven
placement left bare get a buffer again. The bench gained the ``tx_loss`` run
and a work-round for a simulator fault that had made the coverage build drop
codewords, which took coverage to 100% and the mutant score to 26 of 30.

The clock roots were tightened too. A hold repair had turned the buffer on the
divider's output, which is also the divider's own data, into a 1.2 ns delay
cell, and the clk_sys tree was balanced to the late clk_cfg. The tree builder
now leaves the divider net and the few microns from each clock pin to its mux
alone, the divider is sdfxtp_4, and the 193 clk_cfg registers sit in a region
beside the clk_sys root.

==============================  =============  =============  =========
``make check-clocks``, ss       r03 (e732cfe)  r04            limit
==============================  =============  =============  =========
clk_sys insertion / skew        4.32 / 0.35    3.83 / 0.37    3.5 / 0.6
clk_cfg insertion / skew        4.28 / 0.17    3.60 / 0.18    4.0 / 0.6
clk_tx insertion / skew         2.19 / 0.21    2.03 / 0.06    3.5 / 0.6
clk_rx insertion / skew         2.52 / 0.14    2.73 / 0.08    3.5 / 0.6
shift spread of tree means      0.16           0.25           report
==============================  =============  =============  =========

clk_sys insertion still misses 3.5 ns by 0.33 ns and stays in
signoff/pending. Four attempts went into it (r03 and above): the clock roots
at the pin, a tree of clkbuf_16 alone, unbuffered root nets, and a short
clk_cfg tree. What is left is the 0.4 ns of the root mux and about 0.7 ns
under the clock gates of the transmit descriptors, which are the latest
sinks, against a die 3.4 mm wide with a 0.18 ns slew aim. A fifth trial built
trees only on the root nets and on the gate outputs with more than eight
loads, so that small gates drive their registers directly. The tree itself
came to 2.7 to 3.1 ns at placement, but the 512 snapshot registers behind
their gate arrived 3.8 ns after the rest, since the tree builder then no
longer balances gated branches, so it was not taken.

Sign-off
--------

The whole run on this layout ends::

   PASS  equiv        6 of 6 items passed, 364 s
   PASS  crossings    13 of 13 items passed, 364 s
   PASS  bench        17 of 17 items passed, 416 s
   PASS  electrical   19 of 19 items passed, 1165 s
   PASS  slack        39 of 39 items passed, 1167 s
   PASS  coverage     3 of 3 items passed, 1174 s
   PASS  lvs          10 of 10 items passed, 1174 s
   PASS  gatesim      22 of 22 items passed, 1224 s
   PASS  clocks       16 of 16 items passed, 1246 s
   PASS  ir           2 of 2 items passed, 1298 s
   PASS  mutants      2 of 2 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 2117 s
   SIGNOFF PASS eyrie_frm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run was made from a separate checkout of the commit, where the lock
comparison has no locked files to read and is not applicable. In the project's
own checkout ``signoff run --only lock`` passes (2 of 2 items) on the same
commit. The flow rebuilt in the project's checkout gives a byte-identical DEF.

=======================================  =====================================
figure (sign-off report)                 value
=======================================  =====================================
setup slack, func ss / tt / ff           +0.469 / +3.289 / +4.408 ns
hold slack, func ss / tt / ff            +0.201 / +0.105 / +0.058 ns
setup slack, shift ss                    +3.177 ns
hold slack, shift ss / tt / ff           +0.370 / +0.115 / +0.042 ns
mean clock arrival at ss                 clk_sys 3.56, clk_cfg 3.50,
                                         clk_tx 1.94, clk_rx 2.73 ns
clock slew (typical corner)              131 ps (limit 150 ps)
port skew                                0.12 ns
IR drop (static, 4 mW per SRAM)          0.70 mV, 0.04% (fed along the straps)
power (workload run)                     91.8 mW, 65.3 mW of it the SRAMs
DRC, router violations                   0, 0
coverage                                 100% of lines, 100% of branches
mutants                                  26 of 30 all, 20 of 20 control
utilization                              46.6%
placed cells                             27,854 (19,066 synthesized)
=======================================  =====================================

The SRAMs are black boxes to LVS and DRC, and the DRC run leaves density
out. Slack through the SRAMs, power and IR drop rest on their typical-only
view and are estimates.

This run read the IR drop with the supply along the whole of every met5
strap, since the straps are the block's pins. The plan feeds them at their
west and east ends, so the configuration now names those 176 points as
power.sources. ``signoff run --only power,ir`` on the same layout then reads
3.25 mV, 0.18% of the supply (limit 3%). The chip grid's own drop is not
included.

Outline
-------

The routed layout holds 27,854 standard cells, 42,699 taps and the eight
SRAMs:

=================================  ==============
area                               um2
=================================  ==============
standard cells (fill aside)        323,708
tap cells                          53,425
SRAMs (8 x 683.10 x 416.54 um)     2,276,308
total                              2,653,441
=================================  ==============

At 46% this needs a core of 5.768 mm2. In a 2:1 outline with the long side
north, on the row height of 2.72 um and the site width of 0.46 um, that is a
core of 3,400.32 x 1,700.00 um (625 rows, 45.9%), and with the flow's margins
of 10.12 and 10.88 um a die of 3,420.56 x 1,721.76 um. The layout of this run
was sized before routing and has a core of 3,386.98 x 1,680.96 um in a die of
3,407.36 x 1,703.68 um (46.6% by ``make check-utilization``).
