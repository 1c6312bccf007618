Eyrie-FRM chip integration
==========================

Eyrie-FRM is one flat hard block in sky130hd, 3,420.56 x 1,721.76 um
(5.889 mm2), with eight SRAMs inside. Its signals are routed on met1 to met4
and its supply straps run on met5, so nothing of the chip can be routed across
it. All signal pins are on the north and east edges, and the supply is fed
from the west and east ends of the met5 straps. Figures come from run r19,
the whole sign-off run of release 3.0, unless another run is named.

Release 3.0 is the 91 MHz speed grade of the block: release 2.0's function
and SRAM clock gates with clk_sys at 11.0 ns, in a new layout. Pins, their
order and places, the outline, the supply straps and every port budget in
nanoseconds are those of releases 1.2 and 2.0, and so are the registers and
what they show cycle by cycle. What moves is time: clk_cfg runs at 22.0 ns,
every count in clk_sys cycles is 11/12 as long, and the block keeps less of
each clk_sys port path (below). The views in views/ are release 3.0's. A chip
that runs clk_sys at 12.0 ns takes release 2.0; one at 11.0 ns takes release
3.0.

Pins
----

The wide buses leave on the north edge on met2, in the order of the shared bus
channel, with each modem clock among its own bus's pins. Control, resets and
test pins are on the east edge on met3, with scan_clk at its north end. Pins
are at least 2.76 um apart. Positions are pin centres in the layouts of every
release alike
(the outline fixed at RTL freeze), and the pin file of the hand-off views
lists every one.

North edge, west to east:

==============  ================================================  ====================
group           pins in order                                     x (um)
==============  ================================================  ====================
packet in       s_axis_tdata[0:63], s_axis_tkeep, s_axis_tuser,   544.87 to 1,014.07
                s_axis_tlast, s_axis_tvalid, s_axis_tready
packet out      m_axis_tdata[0:63], m_axis_tkeep, m_axis_tuser,   1,287.77 to 1,756.97
                m_axis_tlast, m_axis_tvalid, m_axis_tready
system clock    clk_sys                                           1,894.05
modem transmit  mtx_data[0:16], clk_tx, mtx_data[17:31],          1,982.83 to 2,548.63
                mtx_valid, mtx_ready, mtx_last, mtx_profile,      (clk_tx at 2,217.43)
                mtx_stop_req, mtx_stop_ack
modem receive   mrx_data[0:17], clk_rx, mrx_data[18:31],          3,016.45 to 3,402.85
                mrx_valid, mrx_last, mrx_bad                      (clk_rx at 3,215.17)
==============  ================================================  ====================

East edge, north to south:

==============  ================================================  ====================
group           pins in order                                     y (um)
==============  ================================================  ====================
scan clock      scan_clk                                          1,582.02
control         cfg_aw*, cfg_w*, cfg_b*, cfg_ar*, cfg_r*,         1,576.58 to 991.10
                cfg_phase
resets          rst_sys_n, rst_cfg_n, rst_tx_n, rst_rx_n          811.58 to 737.46
test            test_mode, scan_en, scan_in[0:7],                 712.30 to 290.02
                scan_out[0:7]
==============  ================================================  ====================

Clocks
------

=========  ==================  ==============  ==============================================
clock      source              timed at        relation
=========  ==================  ==============  ==============================================
clk_sys    chip PLL            11.0 ns         the reference of clk_cfg (12.0 ns in
                                               releases 1.x and 2.0)
clk_cfg    clk_sys divided by  22.0 ns         synchronous to clk_sys, made inside the block,
           two, inside                         its phase shown on cfg_phase
clk_tx     modulator PLL       20.0 ns         asynchronous, 20 to 50 MHz, stopped through
                                               the stop handshake
clk_rx     demodulator         20.0 ns         asynchronous, 20 to 50 MHz, may stop at any
           (recovered)                         time
scan_clk   tester              40.0 ns         test only, held low in functional operation
=========  ==================  ==============  ==============================================

The clk_cfg divider is a flop at the clk_sys root, ahead of the balanced tree,
and clk_cfg never leaves the block. cfg_phase is a clk_sys output that is high
in each clk_sys cycle that ends on a rising edge of clk_cfg. The control
master therefore runs on clk_sys and takes cfg_phase as its enable, so that it
launches and samples at the clk_sys edges that are clk_cfg rising edges.

Insertion delay counts from the block's clock pin to the register clock pins,
SRAM pins included, and for clk_cfg from the clk_sys pin. The mean is the mean
arrival at the registers, from which every port budget below counts.

=========  ============  ========  ========  ========  ========
clock      latest sink   skew      mean      mean      mean
           at ss         at ss     at ss     at tt     at ff
=========  ============  ========  ========  ========  ========
clk_sys    2.99 ns       0.35 ns   2.84 ns   1.57 ns   1.04 ns
clk_cfg    3.36 ns       0.08 ns   3.33 ns   1.75 ns   1.14 ns
clk_tx     1.90 ns       0.19 ns   1.73 ns   0.97 ns   0.66 ns
clk_rx     2.27 ns       0.09 ns   2.23 ns   1.26 ns   0.86 ns
scan_clk   3.56 ns       1.19 ns   3.34 ns   1.85 ns   1.23 ns
=========  ============  ========  ========  ========  ========

The latest sink and skew come from the project's clock check on the sign-off
extraction of the slow corner, the means from sign-off's clock check. The
SRAM clock pins count among the sinks, each behind its gate. In mode func
the registers on port paths lie within 0.21 ns of the mean (clk_sys, at ss).
In mode shift the clk_cfg registers take scan_clk about 1.13 ns before the
mean at ss, because scan_clk reaches their tree without the divider, against
sign-off's limit of 1.2 ns for the tester's timing. The scan_clk skew is the
spread of the means of its four trees. The chip's clock tree should reach
the block's clock pin early by the block's mean arrival at each corner, so
that the neighbour's registers and the block's registers see the same edge.

Port budgets
~~~~~~~~~~~~

Each budget counts from the edge at the block's mean register arrival. An
input must be valid at the pin by the time given after the edge, and an output
is valid at the pin by the time given before the next edge. Hold is 0 ns both
ways, so an input may change at the edge and an output changes no earlier than
the edge. The budgets are the neighbours' own delays and stay as they were at
12 ns, so at 11 ns the block keeps 5.27 ns of a packet-stream or cfg_phase
path (11.0 - 5.4 - 0.33) and 9.34 ns of an AXI4-Lite path (22.0 - 12.0 -
0.66).

===============  =========  ====================  =======================
interface        clock      input valid after     output valid before
                                                  the next edge
===============  =========  ====================  =======================
packet in, out   clk_sys    5.4 ns                5.4 ns
cfg_phase        clk_sys                          5.4 ns
modem transmit   clk_tx     8.0 ns                8.0 ns
modem receive    clk_rx     8.0 ns
control          clk_cfg    12.0 ns               12.0 ns
===============  =========  ====================  =======================

The reset inputs and mtx_stop_req are asynchronous and have no budget. Each
meets a synchronizer inside, and its wire to the first flop is bounded at one
clk_sys period, 11.0 ns in release 3.0 (12.0 ns before). Every set_max_delay
of the block's constraints, the crossings and the scan pins included, takes
that one period. test_mode, scan_en and scan_in must be tied low in functional
operation, and scan_out is left open.

Resets
------

Each reset input is active low, asserts at once and is released inside by a
two-flop synchronizer on its own domain's clock. Every input must be held low
for at least 32 clk_sys cycles (384 ns, or 352 ns in the 91 MHz grade) with
clk_sys running. The inputs need
no order among them, since each domain may be reset alone at any time (the
Eyrie-FRM interface, section Resets). At power-up all four should be asserted
together and released together once the clocks run, as the testbench does.

===========  ========  ==================================  ==========================
input        domain    clears                              reset with it
===========  ========  ==================================  ==========================
rst_sys_n    clk_sys   datapath, counters, both buffers    the switch's stream ports
rst_cfg_n    clk_cfg   control port, registers,            the AXI4-Lite master
                       snapshots, the divider's phase
rst_tx_n     clk_tx    transmit port and buffer            the encoder
rst_rx_n     clk_rx    receive port and buffer
===========  ========  ==================================  ==========================

A modem domain leaves reset only once its clock runs. After rst_tx_n or
rst_rx_n has been low for more than 16 clk_sys cycles, the block waits until
its clock monitor sees that clock running again, about 200 ns after the input
rises. For clk_rx the loss reset then holds the receive side 32 clk_sys cycles
more, and the receive port is ready at most 55 clk_sys cycles plus 12 clk_rx
cycles after rst_rx_n rises (1.26 us with clk_rx at 20 MHz).

The receive port follows where codewords start from the ``mrx_last`` of every
word it sees, through every reset but rst_rx_n, and takes the first codeword
that starts once it is ready. The rest of a codeword that it joins in its
middle is discarded and not counted. After rst_rx_n it discards words up to
and including the first ``mrx_last``, so the decoder loses at most that one
codeword; it needs no reset of its own with rst_rx_n. STATUS bits TX_CLOCK_ACTIVE and RX_CLOCK_ACTIVE show when both sides
are running, and no port accepts a transfer before its side is out of reset.

After rst_sys_n or SOFT_RESET_SYS the receive port takes codewords again at
most 8 clk_sys cycles plus 8 clk_rx cycles after the reset ends (about 0.5 us
at 20 MHz). A clk_sys reset clears the receive buffer at once on both sides,
even while clk_rx is stopped, so nothing received before it is delivered or
counted after it. A clk_rx stop across SOFT_RESET_SYS is a loss, and the
port is then ready as after a loss. (Releases 1.0 and 1.1 left the clk_rx
side of the buffer as it was when clk_sys was reset with clk_rx stopped, and
could deliver frames from before the reset a second time.)

Transmit stop and receive clock loss
------------------------------------

The modulator may stop clk_tx for a retune only through the stop handshake.

1. The modem controller raises mtx_stop_req.
2. The block finishes the codeword in flight with mtx_last, starts no other and
   raises mtx_stop_ack, at most 656 clk_tx cycles later when the encoder is
   ready in three of every four consecutive cycles (32.8 us at 20 MHz).
3. clk_tx may stop while mtx_stop_ack is high.
4. clk_tx is started again, and then mtx_stop_req is lowered. The request
   passes a synchronizer on clk_tx, so it must fall while clk_tx runs.
5. mtx_stop_ack falls and transfer resumes, with at least 2,016 bytes of idle
   frames ahead of the next client frame.

While the transmit buffer is held, s_axis keeps accepting and drops each whole
frame, so the switch is never stalled. A clk_tx stop without the handshake is
treated as a loss. The buffer is flushed as for a stop, and the cut codeword is
completed with idle words and mtx_last once clk_tx returns.

clk_rx may stop at any time without a handshake. The block declares it lost
after 16 clk_sys cycles (192 ns, or 176 ns in the 91 MHz grade) without a
toggle, finishes the codewords
already stored, passes the incomplete one on as a bad codeword, counts the cut
frame in RX_DROP_LOSS and resets the receive buffer for at least 32 clk_sys
cycles. Words that arrive before that reset ends are discarded. When clk_rx
runs again, the receive side is released in step with it and delineation
starts in HUNT. Words after the return up to the next ``mrx_last`` finish the
codeword that the loss cut and are discarded too; the first codeword stored
is the first that starts once the receive side is ready. The decoder needs to
do nothing. (Release 1.0 stored the rest of the cut codeword as a codeword of
its own, often a short or odd one counted in RX_BAD_CODEWORDS.)

RX_OVERFLOW counts each codeword that loses words to a full receive buffer or
descriptor FIFO once, within 8 clk_sys cycles of its first lost word, and a
later clk_rx loss, rst_rx_n or SOFT_RESET_RX no longer loses the count; only
a clk_sys reset clears it, with every counter. The link's control can
therefore read RX_OVERFLOW right after a loss of lock. (Releases 1.0 and 1.1
counted an overflow only with the next stored codeword, so a loss or receive
reset before that codeword lost it.)

Test
----

In test the tester sets test_mode to 1 and holds it, holds the four reset
inputs high and clk_sys, clk_tx and clk_rx low. A clock mux at each of the four
clock roots then selects scan_clk, and test_mode holds every reset off inside.
scan_en is 1 to shift and 0 to capture, and the clock gates are forced on by
scan_en while shifting. In release 3.0 the 5,623 flops form eight chains,
stitched by location, with lockup latches where a chain passes from one clock
tree to another (three in all). A latch adds no shift cycle.

======  ===========  ============  ======
chain   input        output        flops
======  ===========  ============  ======
0       scan_in[0]   scan_out[0]   702
1 to 7  scan_in[k]   scan_out[k]   703
======  ===========  ============  ======

A full load takes 703 shift cycles, which is 28.1 us at 25 MHz. The shift
constraints assume this tester timing on every pin, counted like every other
budget of the block from the mean arrival of scan_clk at the registers
(4.06 ns after the pin at ss, 1.55 ns at ff):

=======================  ===========================================
item                     timing
=======================  ===========================================
scan_clk                 40 ns period, high for the first 20 ns
inputs                   change 20 ns after the rising edge
outputs                  strobed 10 ns before the next rising edge
=======================  ===========================================

The functional inputs take the same timing although the tester holds them
steady, and the functional outputs are timed although they are not strobed.
The hand-off constraints of mode shift restate these delays against the
scan_clk pin. With the 1.2 ns setup and 0.05 ns hold uncertainty of
scan_clk, the worst pin slacks over the three corners are:

======================  =====================  =====================
pins                    setup slack            hold slack
======================  =====================  =====================
inputs (scan_en)        11.92 ns at ss         20.24 ns at ff
outputs (cfg_rdata,     14.46 ns at ss         10.12 ns at ff
m_axis_tdata)
======================  =====================  =====================

These are the block's own port slacks in the hand-off check of run r19.
Sign-off reports the worst hold end of the mode (inside the block) and not
the ports' own. The chip's pads and wires between the tester and the block,
on scan_clk and on the data pins alike, must keep within these slacks.

Power
-----

The block has one supply pair, VDD (1.8 V nominal) and VSS. Its met5 straps
are 8.0 um wide and run east to west across the whole die, each one a pin
along its full length. Each net has a strap every 38.4 um, VDD at
y = 39.68 + 38.4 k um (44 straps) and VSS at y = 20.48 + 38.4 k um
(45 straps). The met5 straps cross each SRAM and join the met4 sides of its
own supply ring, and nothing of the supply lies on met2 or met3. The chip grid must join every strap at
both its west end (x = 0) and its east end (x = 3,420.56 um), where the
block's drop was analysed.

The block takes 3% of the supply on each rail for its own static drop, from
the strap ends to the cells. With 4 mW added for each SRAM, as the
specification counts them, run r19 measured 0.14% (2.60 mV). The chip grid's drop
up to the strap ends comes on top of that and is not included.

The block draws 66.0 mW on the workload run at the typical corner with
clk_sys at 11.0 ns (release 2.0 at 12.0 ns: 63.1 mW), by group:

============================================  ========
group                                         mW
============================================  ========
SRAMs, 4.0 mW each added by sign-off          32.00
SRAMs, their own view, gated                  6.07
clock trees                                   10.58
registers                                     13.49
logic                                         3.88
============================================  ========

The SRAMs' own figure follows their traffic, since each macro pin is clocked
only in the cycles with its port selected: on the workload at the full
carrier rate, 10% of clk_sys cycles on each packet buffer port, 21% to 24% on
the transmit and receive buffers' clk_sys ports and 35% to 37% of the modem
clocks on their modem ports. An idle block clocks no SRAM pin at all, and a
parent's own power analysis should take the SRAM power from its own traffic
in this way rather than from every clock edge. The 32.0 mW is the
specification's allowance for the IR drop and not a measured figure; a
parent should add it where it follows the same rule. The figures are
estimates, because the SRAM view has typical timing and power only.

Views
-----

``make handoff`` on release 3.0's level (run by ``make signoff``) writes the
views of the final layout into build/speed/flow/handoff,
and views/README.rst describes each file. The timing models and the abstract
are also committed in views/, and the whole sign-off run holds them to the
views rebuilt from the layout. The models time each input of a gate on its
own, as sign-off's timer does. Where one port reaches two inputs of a gate,
the model writer would otherwise count both as switching together, which
made an input's hold up to 39 ps pessimistic in a parent (run r27).

====================  =======================================  =======================
view                  content                                  corners
====================  =======================================  =======================
GDS                   the whole layout, SRAMs merged, pins
                      drawn on their metal
abstract LEF          outline, pins and blockages
Liberty               timing models of modes func and shift,   ss_100C_1v60,
                      written without the ports' driving cell  tt_025C_1v80,
                      and load, one corner a session, each     ff_n40C_1v95
                      gate input timed on its own
netlists              the final netlist, with and without
                      supply pins
SPEF                  parasitics of sign-off's extraction      each of the three
SDC                   modes func and shift for a parent that   each of the three
                      reads the models, the budgets restated
                      against the clock pins; mode shift for
                      a parent that reads the netlist
pin file              pin names, directions, layers, edges
                      and positions
====================  =======================================  =======================

``make check-handoff`` reads the LEF and each model in a small parent design
and times the ports with the budgets above, in both modes. For release 3.0
the parent's port slack was within 12 ps of the block's own at every corner
and in both modes, for example packet out setup 1.591 ns and packet in hold
0.455 ns in mode func at ss, with one exception: cfg_awvalid's setup slack
is 65 ps less in the parent than in the block at ss (39 ps at tt, within
20 ps at ff), in both modes. The model is pessimistic there, so a parent loses
that much margin on one control input and sees no false pass. The cause is
in the layout and the model writer together (run r20). A timing repair put
a NAND input of cfg_awvalid's path on the cfg_awready port net, and the model
writer times every input with the outputs loaded at about 0.2 pF, so the
slow slew of that net enters the arc. The block itself reads 6.071 ns at ss
with 0.2 pF on cfg_awready, the parent's 6.070 ns, and 6.134 ns at the
specification's 0.020 pF. A parent that loads cfg_awready with less than
0.2 pF has the margin the model gives, or more.

Estimates and open items
------------------------

- The SRAMs have typical timing only. Every arc through them, at every corner,
  is an estimate with a 10% derate, and so are the power and the IR drop.
- clk_sys insertion is 2.99 ns on the sign-off extraction against 3.5 ns, the
  grade's aim of 3.2 ns met. The trunk is laid out by the flow, so the figure
  rests on the trunk's taps and balance and not on the tree builder's shape.
- The power goal of release 3.0, 66.8 mW, is met with 0.8 mW to spare, and
  the SRAM part of it is the specification's allowance, not a measurement.
- The timing model of cfg_awvalid is 65 ps pessimistic at ss (above), since
  its path shares a gate with the cfg_awready port net. The
  resets, mtx_stop_req and the scan pins are bounded inside the block and are
  not in the models.
- No test patterns exist yet. The chains are checked only by shifting through
  them in simulation on the final netlist.
