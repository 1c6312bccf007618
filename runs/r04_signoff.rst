r04: whole sign-off of the routed layout, and the outline for the freeze
========================================================================

Commit @COMMIT@, ``make final`` then ``signoff run signoff/eyrie_frm.toml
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
sinks, against a die 3.4 mm wide with a 0.18 ns slew aim.

Sign-off
--------

@SIGNOFF@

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
