Eyrie-FRM plan
==============

Eyrie-FRM maps Ethernet frames into the codeword payloads of one microwave
carrier of up to 1.2 Gb/s and takes them out again. On transmit we wrap each
frame in GFP-F, scramble its payload area with x^43 + 1, fill gaps with idle
frames and cut the stream into codeword payloads of 240 to 1,920 bytes. On
receive we find the GFP headers in the decoded payloads, descramble, rebuild
frames that span codewords, check the FCS and drop every frame that touches an
uncorrectable codeword. What the ports and registers show is specified in the
Eyrie-FRM interface. This page is the rest of the specification: clocks,
resets, units, memories, floorplan and the sizes and margins behind them.

The block is one flat level, ``eyrie_frm``, in sky130hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. At about 28,000 placed cells a flat
layout takes minutes, so nothing is hardened separately.

Clocks and modes
----------------

=========  ========================  =======  ================================
clock      source                    timed    registers
=========  ========================  =======  ================================
clk_sys    port, chip PLL            12.0 ns  ingress, encapsulator, mapper,
                                              packet side of both buffers,
                                              delineation, reassembly, egress,
                                              counters
clk_cfg    clk_sys divided by two    24.0 ns  AXI4-Lite slave, register file,
                                              profile table
clk_tx     port, modulator PLL       20.0 ns  transmit buffer read side,
                                              transmit port
clk_rx     port, recovered           20.0 ns  receive port, receive buffer
                                              write side
scan_clk   port                      40.0 ns  every flop, in mode shift
=========  ========================  =======  ================================

clk_tx and clk_rx run from 20 to 50 MHz and are timed at 50 MHz. Two modes are
timed. In ``func`` test_mode is 0 and scan_clk is no clock. In ``shift``
test_mode is 1, a clock mux at each of the four functional roots selects
scan_clk, every reset is held off and scan_en is left free, so shift and
capture paths are both timed at 40 ns.

clk_cfg comes from a divide-by-two flop clocked at the clk_sys root, ahead of
the balanced tree. A clock buffer (u_clkrst/u_cfg_buf) follows it, and the
generated clock is defined on that buffer's output, which then passes its own
scan mux. The divider has no asynchronous reset, so clk_cfg only ever changes
on a clk_sys edge and a reset of either domain can never cut a clk_cfg pulse
short. It keeps running through every reset, its own included, so that every
clk_cfg flop sees clock edges while its reset is asserted, and it is cleared
through its D input once, in the first clk_sys cycle after rst_cfg_n
(synchronized to clk_sys) releases, which fixes its phase. cfg_phase is a clk_sys flop that is
high in the cycle that ends on a rising edge of clk_cfg.

The divider, its buffer and the clk_cfg mux stand at the clk_sys root, off the
balanced tree. Placed as an ordinary clk_sys sink, the divider would see about
3.0 ns of tree, and divider (0.65 ns), buffer (0.33 ns), mux (0.38 ns), clock
gate (0.45 ns) and the clk_cfg leaves (0.8 ns) would bring clk_cfg to about
5.6 ns from the clk_sys pin, against the 4.0 ns limit. At the root the trunk
after the divider has about 1.5 mm to spend, so the clk_cfg logic stands beside
the root.

The trees are built of clkinv_16 and clkbuf_16 with a slew aim of 0.18 ns at
the slow corner, which keeps the clock slew at the typical corner under
150 ps. Clock nets above the leaves run on met3 and met4 with double spacing.
Wire adds little: the insertion delay is almost all cell delay, about nine
stages of 0.2 to 0.5 ns, and the latest clk_sys sinks sit behind clock gates
(the transmit descriptors and the counter snapshots), to which the tree
balances every other sink. Every clock gate is therefore a sdlclkp_4. With
the smaller gates clk_sys came to 3.81 ns once the supply moved to met4 and
met5, and with them upsized to 3.42 ns (runs r05d and r07). Releases 2.0 and
3.0 lay out the top of the clk_sys tree as a trunk ahead of the builder
(clk_sys tree, under release 3.0 below), and release 2.1 copies its bank
gates to their registers.

Resets
------

Each domain has its own reset input. A two-flop reset synchronizer
(frm_reset_sync) asserts at once and releases on the second edge of the
domain's own clock. Only rst_sys_n, rst_tx_n, rst_rx_n and a loss declared
while its clock is still stopped assert a domain's reset at once. A request that another domain makes of a running
clock first passes a two-flop synchronizer on that clock: SOFT_RESET_TX and
SOFT_RESET_RX from the register file, and a loss reset that finds its clock
running. The monitor declares a loss about 18 clk_sys cycles after the last
edge, so a short gap can end first. A flop on the modem clock, cleared by the
monitor eight quiet cycles into the gap, records whether an edge came since,
and an edge turns the loss's direct clear off. The stop acknowledge is itself a clk_tx flop, and rst_cfg_n is
sampled on clk_sys, whose edges are clk_cfg's too, before it clears any flop
(its release sets that synchronizer at once, so the clk_cfg reset ends as it
would without it). Only the control port's outputs and handshakes follow
rst_cfg_n itself, through logic, so the port stops at once. Each clear
therefore lands just after an edge of the clock whose logic it clears.
A clear between edges would reach the transmit port's outputs inside the
encoder's 8 ns budget, or a profile entry in the setup window of the clk_sys
flops that load it, and neither path is timed. The synchronized clk_sys reset then passes one release
flop in each unit, which keeps recovery at the slow corner a local path and
lets the local reset nets be repaired for removal at the fast corner as hold
is repaired. test_mode forces every reset off at the last gate before the
reset pins, after every release flop, so scan data never reaches a reset pin.

============  =========================================  ===========================
domain reset  clears                                     requested by
============  =========================================  ===========================
sys           clk_sys datapath, counters, both           rst_sys_n,
              dual-clock buffers as units                CTRL.SOFT_RESET_SYS
cfg           AXI4-Lite slave, register file, profile    rst_cfg_n
              table, snapshots, clk_cfg divider
tx            clk_tx datapath, transmit buffer as a      rst_tx_n, SOFT_RESET_TX,
              unit                                       transmit stop, clk_tx loss
rx            clk_rx datapath, receive buffer as a       rst_rx_n, SOFT_RESET_RX,
              unit                                       clk_rx loss once drained
clock         the toggle flops of the clock monitors,    the port reset of the
control       the stop request and acknowledge flops     flop's own domain only
              and the transmit codeword sequencer
============  =========================================  ===========================

The clock-control flops are never cleared by a soft, stop or loss reset,
because they are what ends those resets. A loss reset that cleared the clk_rx
toggle flop would hide the clock's return, and a stop reset that cleared the
acknowledge would drop it while the request is still high.

Dual-clock buffers
~~~~~~~~~~~~~~~~~~

A dual-clock buffer is reset as a unit, since a lone reset of one side would
leave the two pointers apart (a clk_sys reset alone would set the transmit
write pointer from 300 to 0 while clk_tx keeps a read pointer of 250, and
clk_tx would read 774 stale words). Each side is cleared whenever either
domain's reset is active. A side whose own domain is in reset is cleared with
it, asynchronously. A side whose own domain keeps running is cleared
synchronously, through D inputs on its own clock, from the other domain's reset
seen through a synchronizer. An asynchronous clear of live logic would change
read pointers and empty flags between edges, and that path from a reset pin is
not timed. The request is held until both sides are clear, and the modem side
stays idle until a synchronized flag shows that the clk_sys side has been
released. The unit that feeds the buffer then drops and counts the frame in
progress.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every reset input must be low for at least 32 clk_sys cycles (384 ns). The
longest chain that a reset must clear is a dual-clock buffer whose far side
runs on a 20 MHz modem clock: the request crosses a two-flop synchronizer
(up to 3 cycles of 50 ns), the far side clears (1 cycle) and its release
crosses back (3 clk_sys cycles), about 200 ns in all. 384 ns covers that with
margin and also covers the 16-cycle soft-reset pulse of clk_cfg. Soft resets
are self-clearing pulses of exactly that length (16 clk_cfg cycles).

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of clk_sys alone clears the datapath, counters and both buffers. The
transmit port finishes its codeword in flight from the SRAM, whose contents
the reset does not touch, and then waits. clk_cfg and the control port keep
working. A reset of clk_cfg alone stops the control port and returns the
registers to their reset values, and the datapath runs on with the reset
profile from its next codeword. A reset of clk_tx alone clears the transmit
port and buffer and flushes what was buffered, and the encapsulator and ingress
run on, discarding whole frames until the buffer is released. They discard
after a clk_sys reset too, once the stop acknowledge or a declared clk_tx loss
is seen, since clk_tx may not run again before the hold ends. A reset of clk_rx
alone clears the receive port and buffer, and delineation starts again in
HUNT. SOFT_RESET_SYS waits until neither packet stream is within a frame, and
SOFT_RESET_TX lets the transmit port complete its codeword in flight with idle
words, so neither cuts a frame or codeword at a port.

Units and data flow
-------------------

=================  ====================  ===========  ===================================
unit               module                clock        job
=================  ====================  ===========  ===================================
ingress            frm_tx_ingress        clk_sys      AXI4-Stream slave, skid buffer,
                                                      length check, discard while held
encapsulator       frm_tx_encap          clk_sys      core and payload headers, x^43 + 1
                                                      scrambling, idle frames, packing
mapper             frm_tx_mapper         clk_sys      profile latch, codeword counting,
                                                      buffer writes, descriptors
transmit buffer    frm_tx_buffer         both         512 x 64 FIFO in two SRAMs, Gray
                                                      pointers, descriptor FIFO, flush
transmit port      frm_tx_port           clk_tx       64 to 32 bits, mtx handshake, stop
receive port       frm_rx_port           clk_rx       32 to 64 bits, codeword descriptor
receive buffer     frm_rx_buffer         both         512 x 64 FIFO in two SRAMs, Gray
                                                      pointers, descriptor FIFO, drain
delineation        frm_rx_delin          clk_sys      HUNT, PRESYNC, SYNC over eight
                                                      offsets a cycle
descrambler        frm_rx_descramble     clk_sys      x^43 + 1 over payload bytes only
reassembly         frm_rx_reasm          clk_sys      lane-0 alignment, tHEC, FCS, drops,
                                                      descriptor queue (DESC_DEPTH)
packet buffer      frm_pkt_buffer        clk_sys      1024 x 64 in four SRAMs, two banks
egress             frm_rx_egress         clk_sys      AXI4-Stream master
control            frm_cfg_axil,         clk_cfg,     AXI4-Lite slave, registers,
                   frm_regs              clk_sys      counters and snapshots
clocks and resets  frm_clkrst,           all          scan muxes, divider, reset
                   frm_clock_monitor                  synchronizers, clock monitors
=================  ====================  ===========  ===================================

The wrappers frm_sram, frm_clock_gate (sky130_fd_sc_hd__sdlclkp, test enable
on scan_en), frm_clock_mux, frm_sync and frm_reset_sync hold every macro, clock
gate and synchronizer. The register banks with a load enable (the descriptor
queue, the profile table and the counter snapshots) are clock gated.

Delineation is the hardest unit. The hunt checks all eight byte offsets of a
128-bit window (the current word and the next) every cycle. Each candidate is
XORed with B6AB31E0 and its cHEC compared with the CRC-16 of its PLI. The eight
results, their PLI values and the precomputed next-header positions are
registered, so the sync-state pointer loop is one cycle in which the pointer
selects one of eight precomputed values. A PLI of 1 to 67 is taken as an
invalid header, so at most two headers start in a word and the first of them
is an idle frame at offset 0 to 3. The second position is precomputed the same
way.

Every SRAM read is captured in a register beside the macro before any logic,
because the macro gives read data after the falling edge and so leaves half a
cycle to the capture flop. The packet buffer's bank 1 gets one more register,
because its read data is captured in the south band and reaches the egress a
cycle later.

Memories
--------

===============  =========================  ================  ================  ==========
buffer           SRAMs                      port 0 (write)    port 1 (read)     words
===============  =========================  ================  ================  ==========
transmit         u_tx/u_tx_buffer:          mapper, clk_sys   transmit port,    512 x 64
                 u_ram_lo, u_ram_hi                           clk_tx
receive          u_rx/u_rx_buffer:          receive port,     delineation,      512 x 64
                 u_ram_lo, u_ram_hi         clk_rx            clk_sys
packet           u_rx/u_pkt_buffer:         reassembly,       egress, clk_sys   1024 x 64
                 u_ram_b0_lo, u_ram_b0_hi,  clk_sys
                 u_ram_b1_lo, u_ram_b1_hi
===============  =========================  ================  ================  ==========

The SRAM views have typical timing only. Every figure that rests on them is an
estimate, and sign-off derates them by 10%.

Crossings and clock stop
------------------------

clk_sys and clk_cfg are one synchronous pair, timed normally. Each clk_cfg
rising edge follows a clk_sys rising edge by the divider, buffer and mux
delays, so in silicon a clk_cfg flop takes what a clk_sys flop held before that
edge, while a zero-delay simulation takes what it holds after it. To keep the
two alike, every clk_sys value that a clk_cfg flop reads comes from a clk_sys
register that loads only at a clk_sys edge that is a clk_cfg falling edge: the
counter snapshots (a clk_sys bank loaded halfway through the SNAPSHOT write's
clk_cfg cycle), the STATUS bits and the quiet flags of the soft-reset
sequencer. The other direction (the profile table to the mapper, the soft-reset
pulses) is sampled ahead of the late clk_cfg edge in both. The clk_sys to
clk_cfg paths are repaired for hold against the lag of the divided clock. Every other crossing passes a two-flop synchronizer, a Gray
pointer or a descriptor FIFO, and each is bounded by a set_max_delay of at most
12 ns. A Gray pointer steps by one word per write or read and never jumps.
Codewords reach the far side only through the codeword descriptor FIFO, one
entry at a time, so a reader starts a codeword when its descriptor arrives.
Releasing a whole codeword by moving the Gray pointer would step it by many
bits at once (240 to 480 is four), and a synchronizer catching one of them
would read a nearly full buffer.

A transmit descriptor holds the codeword's length in words, its profile, the
number of client frames that start in it and a flag for a frame that continues
into it from the codeword before. The mapper keeps the same two counts for its
open codeword. A flush sums them, so TX_DROP_FLUSH counts each cut or
discarded frame exactly once. A saturated transmit buffer holds about 56
minimum-size frames, so without these counts a run of 25 stops would lose
about 1,400 frames uncounted.

On a stop request the transmit port finishes the codeword in flight and then
raises the acknowledge. Once it is seen in clk_sys the transmit buffer is reset
as a unit. After any flush the encapsulator sends at least 2,016 bytes of idle
frames before the next client frame, so a far receiver that is still in SYNC
inside a 2,000-byte frame of the old stream looks into idle fill, loses sync
there and regains it without skipping client frames.

A clock-activity monitor in clk_sys watches a toggle flop in each modem
domain. When clk_rx stops, the receive side freezes its copy of the write
pointer, finishes the codewords already released, passes the words written for
the incomplete codeword through delineation as a bad codeword, so the frame it
cuts is counted, and only then resets the receive buffer as a unit. No clk_sys
handshake waits on a modem clock beyond the monitor's bound, so clk_sys is
never blocked.

Sizes and margins
-----------------

Carrier rate
   clk_tx at 50 MHz with the encoder ready three cycles in four takes 32 bits
   37.5 million times a second, which is 1.2 Gb/s. The transmit datapath
   moves 64 bits per clk_sys cycle (5.3 Gb/s), so it keeps the buffer full and
   no payload slot goes to an idle frame while the input is saturated.

Stop acknowledge
   The longest codeword is 480 words. When the encoder is ready in three of
   every four consecutive cycles it takes 640 clk_tx cycles, and 16 cycles
   cover the descriptor and pipeline, so the acknowledge follows the request
   within 656 clk_tx cycles (32.8 us at 20 MHz).

Idle fill
   2,016 bytes are the longest GFP frame (2,004 + 4 bytes) plus two idle
   frames, rounded up to whole idles (504 of 4 bytes).

Clock monitor
   A toggle flop on a 20 MHz clock changes every 50 ns, which is about four
   clk_sys cycles. 16 cycles (192 ns) without a change therefore means the
   clock has stopped, and 16 cycles with a change at least every 8 mean it
   runs again.

Stop-restart run
   A transmit stop costs up to one codeword before its acknowledge, and after
   it 2,016 idle bytes pass before client frames flow again, which is 672
   clk_tx cycles at 50 MHz with three ready cycles in four, or about 1,120
   clk_sys cycles, plus about 250 for the acknowledge and the first client
   codeword. A receive stop costs the codeword in flight and one more, about
   700 cycles at the 240 and 480-byte profiles. Run one after the other, 25 of
   each would need about 51,750 cycles, over the 50,000 allowed, so the run
   sends independent traffic in each direction and lets transmit and receive
   stops overlap, with up to 2,000 cycles a stop and client frames flowing
   again before the next stop of the same clock.

Descriptor queue
   Each entry holds one good frame's start and length, so DESC_DEPTH entries
   absorb DESC_DEPTH minimum-size frames during an egress stall. 32 entries
   were planned and 16 to 64 are accepted, and the block uses 64.

Size
   The first estimate of about 36,000 cells assumed simple gates. Synthesis
   maps the datapath to complex cells (a22o, a22oi, a221oi and the like), so
   with DESC_DEPTH at its upper bound of 64 the block is 19,066 synthesized
   cells and 27,854 placed standard cells after scan, the clock trees and
   repair (taps and fill aside, run r04). The planned size is therefore about
   28,000 placed cells. No logic is added or removed to move the count. The
   size check's ceiling of 72,000 cells is twice the first estimate, because
   synthesis settings alone move the count by half. It is a ceiling and not a
   target.

Buffers
   A transmit or receive buffer of 512 words holds two of the longest
   codewords (240 words) with 32 words of slack, and the receive descriptor
   FIFO holds 16 codewords, more than the 512 words can hold at the largest
   size. The 8 KB packet buffer holds four of the longest frames.

Floorplan
---------

The core is a 2:1 rectangle with the long side north, inside a die with
margins of about 10 um. Utilization counts the standard cells with taps (not
fill or decap) and the eight SRAMs over the core area, and is 46%.

The outline was fixed at RTL freeze from the routed areas of run r04:

=================================  ============
area                               um2
=================================  ============
standard cells (fill aside)        323,708
tap cells                          53,425
SRAMs (8 x 683.10 x 416.54 um)     2,276,308
total                              2,653,441
=================================  ============

At 46% this needs a core of 5.768 mm2, which is 3,396 x 1,698 um in 2:1. On
the row height of 2.72 um and the site width of 0.46 um we round it to 625
rows and 7,392 sites, a core of 3,400.32 x 1,700.00 um (45.9%). Margins of
10.12 um (22 sites) and 10.88 um (4 rows) give a die of 3,420.56 x 1,721.76
um, or 5.889 mm2. The flow takes these figures as stated settings.

In R0 an SRAM carries port 0's data on its bottom edge and its clock and
control on the lower left. Port 1's data and clock are on the top edge, but
seven of its nine address bits enter on the right and bottom edges near port
0. A buffer pair therefore stands side by side between its writer and its
reader, every edge with pins faces a channel of at least 60 um (row ends
included), and the reader's address buffers sit at the far end of the channel.

::

   north:  s_axis  m_axis  | clk_sys |  mtx clk_tx   mrx clk_rx
   +------------------------------------------------------------+
   | north band: ingress, egress output | clk roots, clk_cfg    |  east:
   |   logic, transmit port                                     |  scan_clk
   | row A: [pkt b0 lo][pkt b0 hi]  [tx lo][tx hi]          R0   |  cfg_*
   | middle band: reassembly, queue, encapsulator, mapper,      |  rst_*
   |   delineation                                              |  test_mode
   | row B: [pkt b1 lo][pkt b1 hi] MX  [rx lo][rx hi] R0         |  scan_en
   | south band: packet bank 1 read capture, receive port       |  scan_in/out
   +------------------------------------------------------------+

Each row is two pairs, about 2,912 um with its inner channels, placed from
x = 468 um, which leaves a west strip and channel and an east channel. Packet
bank 0 is read from the north band under the packet-out pins and written from
the middle band. Bank 1 is mirrored, so reassembly writes both banks from the
middle band. The transmit pair is read by the transmit port in the north band
under the modem-transmit pins and written by the mapper in the middle band.
The receive pair is read by delineation in the middle band and written from the
south band by the receive port, whose pins arrive down the east channel with
12 ns to spare on a 20 ns clock. The clk_tx and clk_rx trees then stay within
about 2 mm of their pins. Placing the transmit pair in the south-west instead
would stretch the clk_tx trunk to about 4.2 mm round the SRAMs, 3.5 to 3.8 ns
against 3.5 ns.

clk_sys enters over the channel between the two pairs of row A, near the
middle of the north edge, with the packet groups west of it and the modem
groups east of it. A planned trunk runs down that channel into the middle
band, so no clk_sys sink is more than about 3.5 mm of wire from the pin. The
AXI4-Lite budget leaves 12 ns inside the block, which covers the 1.5 mm from
the clk_cfg logic at the clk_sys root to the east-edge pins. Channels carry
soft blockages, every macro's top edge sits about 0.8 um above a multiple of
6.9 um (the grid that routed cleanly in sky130), and the packet ports get
register slices beside their pins.

The four wide buses and their clocks leave on the north edge in the order of
the shared bus channel, west to east: packet in, packet out (then clk_sys),
modem transmit with clk_tx, modem receive with clk_rx. The control port,
resets and test pins are on the east edge, with scan_clk at its north end.

Power, scan and layers
----------------------

Signals use met1 to met4, and the supply uses met4 and met5 with met1 rails
along the cells. Nothing of the supply lies on met2 or met3 but via stacks.
The met5 straps cross every SRAM and join the met4 sides of the macro's own
supply ring, so no ring of ours is needed round it and its edge pins stay
free for signals. Static IR
drop is at most 3% on each rail, counting 4 mW for each SRAM, fed at the ends
of the met5 straps on the west and east edges where the chip grid joins.

Flops are swapped for scan flops after the floorplan and stitched by location
after global placement into eight chains. A chain that passes from one clock
tree to another gets a lockup latch, and no chain ends on a synchronizer's
first stage. In shift every flop runs on scan_clk through four trees that were
balanced apart, so their latencies spread by about 1 ns. Lockup latches and
hold repair in mode shift cover that spread, and it is reported beside the
functional skew. scan_clk enters at the north end of the east edge, and one
balanced trunk feeds the four clock muxes.

Timing budgets
--------------

=====================  ==========================================================
budget                 figure
=====================  ==========================================================
setup uncertainty      3% of the period: 0.36 ns at clk_sys, 0.72 ns at clk_cfg,
                       0.60 ns at the modem clocks, 1.2 ns at scan_clk
hold uncertainty       50 ps on every clock
packet streams         inputs valid 5.4 ns after clk_sys, outputs due 5.4 ns
                       before it
modem ports            8 ns each way on their own clocks
AXI4-Lite              12 ns each way on clk_cfg, and cfg_phase as a clk_sys
                       output at 5.4 ns
crossings              set_max_delay of at most 12 ns
clock skew             0.6 ns within each functional domain, SRAM clock pins
                       included
insertion delay        3.5 ns, and 4.0 ns for clk_cfg from the clk_sys pin
corners                setup and hold at ss_100C_1v60, hold at ff_n40C_1v95,
                       5% OCV
size                   about 28,000 placed cells, 5,648 flops
throughput             bench_carrier_mbps of at least 1,200
=====================  ==========================================================

Power: release 2.0
------------------

Release 2.0 is a new layout of release 1.2's function whose goal is at most
50.0 mW on the workload at the typical corner (``power_mw``). Nothing changes
at the ports or registers.

Where the power goes. Run r12 breaks release 1.2's sign-off power report (run
r11, 91.56 mW) down by group with ``scripts/power_breakdown.py``:

=============================================  ========  ===============================================
group                                          mW (r11)  what sets it
=============================================  ========  ===============================================
SRAMs, as the sign-off configuration adds      32.00     4.0 mW for each of the eight macros, the
                                                         specification's figure for the IR drop, which
                                                         sign-off also adds to the power; no clock or
                                                         select changes it
SRAMs, their own view                          33.33     the same energy for each edge at clk0 and clk1:
                                                         2.30 mW a clk_sys pin, 1.38 mW a modem-clock
                                                         pin, every pin clocked every cycle
clock trees                                    9.74      clk_sys 8.44, clk_rx 0.76, clk_tx 0.35,
                                                         clk_cfg 0.19
registers                                      12.54     about 3.6 uW for each flop on a free clk_sys
                                                         leaf, nearly all of it the clock pin; flops
                                                         behind the existing gates take almost nothing
logic                                          3.95      combinational cells, ports and repair buffers
=============================================  ========  ===============================================

In the same workload each macro port was selected in this share of its
cycles (csb low): transmit write (clk_sys) 0.239, transmit read (clk_tx) 0.373,
receive write (clk_rx) 0.352, receive read (clk_sys) 0.211, packet buffer
bank 0 0.099 and bank 1 0.095 on both ports (clk_sys).

Memory clock gates. Each port of each frm_sram gets its own gate on the macro
pin alone, sixteen in all: frm_clock_gate (sky130_fd_sc_hd__sdlclkp, test
enable on scan_en like the other gates), opened by that port's own select.

=================  ===================  ==================  =========================================
buffer             port 0 gate enable   port 1 gate enable  note
=================  ===================  ==================  =========================================
transmit lo, hi    word_write, clk_sys  fetch_lo, fetch_hi  the read port takes lo and hi in turn, so
                                        (clk_tx)            each macro's read gate has its own enable
receive lo, hi     write_valid, clk_rx  read_enable,
                                        clk_sys
packet b0 lo, hi   write_bank0          read_bank0          bank select from the address's top bit
packet b1 lo, hi   write_bank1          read_bank1
=================  ===================  ==================  =========================================

The enable is the inverse of the port's csb, so the gated pin has a rising
edge exactly in the cycles in which the port is selected. The latch of the gate
passes the whole high phase of an enabled cycle, so the macro also sees the
falling edge after which it drives read data. csb, web and wmask stay as in
release 1.2, so a gate stuck open costs power and not function. The read
capture (read_pending_q, read_data_q) stays on the ungated read clock, because
it loads on the edge after the read, which is usually not a selected one.

Not gated: the clk_cfg divider and the clock roots, the clock monitors' toggle
flops, synchronizers, reset synchronizers and the clock-control flops, which
must see every edge; and the datapath registers, which have no load enable
(below).

Clock tree. Each gate is placed just outside its macro at the pin that it
drives (clk0 on the macro's west edge, clk1 on its top edge near the east
corner, the bottom edge for the flipped bank 1) and is the leaf driver of
that pin. It enters the tree as sky130_fd_sc_hd__sdlclkp_4, and the tree
builder sizes it by its load like its own cells. The tree builder balances
the tree to the gates' clock inputs with each gate's delay counted. At the
slow corner a gate takes about 0.39 ns from its clock input to the macro pin. The latest clk_sys sink in release 1.2 was the transmit pair's
clk0 at 3.416 ns, so that branch must bring the gate's clock input in by about
3.0 ns for the pin to stay within 3.5 ns with 0.1 ns to spare. If it cannot,
the transmit write ports stay ungated (2 x 2.30 mW of the view's power, 3.5
mW more than gated).

Expected figures. With every macro port gated the SRAMs' own power falls to
about 6.1 mW (the selected shares of 33.3 mW). The 32.0 mW that the
configuration adds stays. The clock trees lose the leaf buffers at the twelve
clk_sys macro pins and gain sixteen gates, about the same power; registers and
logic stay. The estimate for release 2.0 is about 64 mW, not the goal's 50.0
mW: the plan first estimated 39 mW by taking the added 32.0 mW as clocked
power. The goal would need the clock trees and registers, 22.3 mW, to fall
to about 8 mW. Synthesis with clock gating finds load enables on 1,943 register
bits of release 1.2, and takes only the 256 read capture bits (the other sets
are late or untimed); gating all 1,943 bits and never loading them would save
at most about 7 mW of registers and 2 mW of leaf clock, still over 50 mW. The
other registers load every cycle. The goal is therefore held as open with its
best figure, and what limits it is stated with the release.

Release 3.0: the 91 MHz speed grade
-----------------------------------

Release 3.0 runs clk_sys at 11.0 ns (the chip PLL's 1,000 MHz divided by 11)
and clk_cfg at 22.0 ns, with release 2.0's function and SRAM clock gates. Its
limits are ``signoff/eyrie_frm_91.limits.toml`` and its configuration
``signoff/eyrie_frm_91.toml``. The modem clocks, scan_clk, the corners and the
outline stay. The bench is release 1.2's, run with ``+period_ns=11``.

Budgets. A share of the period scales with it, and a neighbour's own delay
does not:

=======================  ====================  ====================  ======================
budget                   12 ns                 11 ns                 the block keeps
=======================  ====================  ====================  ======================
clk_sys, setup           0.36 ns uncertainty   0.33 ns uncertainty   10.67 ns less skew
clk_cfg, setup           0.72 ns               0.66 ns               21.34 ns less skew
SRAM read capture        half a cycle, 6.0 ns  half a cycle, 5.5 ns  5.17 ns less the
                                                                     macro's 0.38 to
                                                                     0.53 ns
packet streams,          5.4 ns outside        5.4 ns outside        5.27 ns (6.24 ns at
cfg_phase                                                            12 ns)
AXI4-Lite                12 ns outside         12 ns outside         9.34 ns (11.28 ns)
set_max_delay            12.0 ns               11.0 ns, from the     the wire of each
                                               period                crossing, reset and
                                                                     test input
=======================  ====================  ====================  ======================

So each path group loses its own share: 0.97 ns on clk_sys paths and
packet-stream ports, 1.94 ns on clk_cfg paths and AXI4-Lite ports, and
0.47 ns on the SRAM reads. Hold at ff does not depend on the period.

What misses. Run r17 re-timed release 2.0's routed layout with the grade's
constraints on its sign-off extraction. clk_sys lost 0.97 ns as expected and
ended at -0.442 ns, with 43 failing register paths and 4 failing port paths.
Every SRAM read, crossing, clk_cfg and AXI4-Lite path still met.

==========================  =================================  ======  ==========================
path                        cause                              slack   change in release 3.0
==========================  =================================  ======  ==========================
align_shift_q to crc_q      the FCS step over 64 data bits     -0.442  each CRC bit as one
(reassembly, 30 ends)       unrolled into a chain of about             balanced parity tree of
                            20 XOR gates                               its 96 inputs, from a
                                                                       matrix worked out at
                                                                       elaboration
counter event to count_q    a 32-bit add whose carry runs      -0.438  the low seven bits take
bits 28 to 31 (registers,   from the event through 16                  the sum and their carry
10 ends)                    and3 cells                                 selects the upper bits
                                                                       or their precomputed
                                                                       increment
m_axis_tready to            a 3-bit add and subtract after     -0.296  one up or one down, each
outstanding_q, count_q      the port's 5.4 ns                          precomputed from the
(egress, reassembly)                                                   register; the port only
                                                                       selects
read_index_q to             the descriptor mux and the         -0.293  none: synthesis and sizing
remaining_q (egress)        word count                                 at 11 ns
cur_data_q to recheck_q     delineation's header compare       -0.111  none
(delineation)
==========================  =================================  ======  ==========================

None of the changes moves a register, so no port moves in cycles and the bench
sees the same cycles. The sync-state header pointer stays a one-cycle loop
that selects one of eight precomputed values, the SRAM read keeps half a
cycle, and the monitor and reset counts stay in cycles. The changes are one
patch, ``speed/rtl.patch``, on release 2.0's sources.

clk_sys tree. The tree builder alone made a binary tree of seven levels over
the die for release 2.0, 3.38 ns on the extraction, and balanced every
register to the branches behind the clock gates. The grade needs margin that
does not hang on the builder's choices, so the top of the clk_sys tree is
laid out by ``speed/clock_trunk.tcl`` ahead of the builder. Release 2.0 takes
the same trunk with the same settings:

#. The root mux drives two root buffers beside it and the clk_cfg divider.
#. The sinks on the root net (about 2,950 registers and the twelve clk_sys
   SRAM gates) are split into leaf taps of about 240 sinks each by location.
   Each tap buffer stands at its cluster's centre.
#. Each tap has its own trunk buffer, which drives one wire to it. The trunk
   buffers of the north band stand in a row just below the clk_cfg region.
   Those of the taps below the upper SRAM row stand at the foot of the
   channel through that row nearest the root, so no trunk wire goes round a
   macro. The second root buffer drives the channel wire to that row alone.
#. The gates of the register banks (64 reassembly descriptor gates, 8
   transmit descriptor gates) hang on early taps of at most 16 gates, one
   stage before the registers, because a gate adds about as much as the two
   levels that the builder puts under a leaf tap. The counter snapshot gate
   (512 registers) stays on the root buffer with a buffer behind it that
   drives its own tree.
#. The tree builder completes each leaf tap and the snapshot bank, about two
   levels each. The SRAM gates are leaf drivers among the registers of their
   cluster, each beside its macro pin.
#. ``speed/clock_balance.tcl`` then evens out the branches. A branch more than
   0.13 ns earlier than the latest gets a buffer ahead of its trunk buffer,
   one a round.

At global route this gave clk_sys 2.76 to 3.09 ns at ss (skew 0.33 ns), against
3.42 ns for the builder alone on the same placement, and clk_cfg 3.39 to
3.49 ns from the clk_sys pin. Stage by stage at ss: mux 0.44 ns, root buffer
and trunk buffer 0.6 to 0.8 ns with the wire, tap 0.3 ns, two levels 0.6 to
0.8 ns, and the SRAM gate 0.3 ns to its pin. The aim is 3.2 ns or less at ss
on the sign-off extraction, with skew within 0.6 ns per domain, the SRAM pins
included. clk_tx, clk_rx and clk_cfg keep the builder's trees, and scan_clk
reaches the four root muxes through one buffer beside its pin. The clk_cfg,
clk_tx and clk_rx muxes take it through a delay cell each
(clkdlybuf4s50_1), because their short trees would otherwise take scan_clk
in mode shift up to 1.3 ns ahead of the mean of all registers at ss, where
sign-off allows 1.2 ns. Release 2.1 has the same cells.

What stays. The die, core, rows, pin order and SRAM places are release 1.2's,
the registers on the packet-stream ports stand near their north pins as
before, and the power grid and the eight scan chains are built by the same
scripts. Power: release 2.0's clock trees, registers and logic (25.10 mW in
run r16) scaled by 12/11 and by 1.05 for upsizing, 28.75 mW, plus the 32.0 mW
that sign-off adds for the SRAMs and their own 6.05 mW, set by the accesses,
make the goal of at most 66.8 mW.

Times that move. The counts in cycles stay, so their times follow clk_sys. A
modem clock is declared stopped after 16 clk_sys cycles without a toggle,
176 ns at 11 ns (192 ns at 12 ns). Behind the monitor's synchronizer a clk_rx
gap of up to 176 ns is never a loss at 11 ns, one of 187 ns or more always
is, and one in between depends on its phase; at 12 ns the same limits are 192
and 204 ns. Each reset input must be held low for at least
32 clk_sys cycles, 352 ns. The longest chain that a reset clears is a
dual-clock buffer with its far side on a 20 MHz modem clock: three cycles of
50 ns through the synchronizer, one cycle to clear and three clk_sys cycles
back, 233 ns at 11 ns. The 16-cycle soft-reset pulse on clk_cfg lasts 352 ns.

Release 2.1: load enables on the datapath
-----------------------------------------

Release 2.1 is release 2.0's function with the datapath's banks and the
statistics counters clocked only when they change. Its goal is at most 55.0
mW on the workload at the typical corner, and its configuration is
``signoff/eyrie_frm_lp2.toml``. The RTL change is lp2/rtl.patch on release
2.0's sources, and the layout is a new one at release 1.2's outline.

Banks. lp2/banks.csv lists every register bank of release 2.0 with its unit,
width, reset, the terms of its if-chain under which it changes, and the share
of clk_sys cycles of the workload (``+test=workload +seed=1``, 16,180
cycles) in which its value changed. A bound counter in that run counts the
changes (``make lp2-banks``). At about 3.6 uW for a flop clocked in every
cycle, the largest banks are:

====================================  =====  ========  ========  ====================
bank                                  bits   changes   uW today  release 2.1
====================================  =====  ========  ========  ====================
u_regs.count_q (16 counters)          512    1.8%      1,843     gate each counter
u_rx_egress.fifo_data_q (4 entries)   256    0.0%      922       gate each entry
u_rx_delin.b_skip_q                   112    20.3%     403       check-stage gate
u_pkt_buffer.read_data_q              64     19.4%     230       gate
u_rx_delin b/cur/out_data_q           3x64   19.5%     3x230     gate
u_rx_descramble s1_bytes_q, pay_data  2x64   20.2%     2x230     gate
u_rx_reasm held_q, write_data_q       2x64   19.5%     2x230     gate
u_tx_encap built/scrambled/out data   3x64   19.6%     3x230     gate
u_tx_ingress head/spare_data_q        2x64   32.5%     2x230     gate
u_tx_encap.carry_q                    56     19.6%     202       gate
u_tx_encap, u_rx_descramble history   2x43   19.5%     2x155     gate, with the clear
u_rx_buffer.desc_length_mem (clk_rx)  128    0.2%      277       not gated (clk_rx)
====================================  =====  ========  ========  ====================

Of 5,664 flops, 2,104 sit behind release 2.0's gates and 3,560 are clocked in
every cycle (clk_sys 2,969, clk_cfg 121, clk_tx 133, clk_rx 337). Release 2.1
gates 49 banks of clk_sys, 2,270 flops, behind 46 new gates, and leaves 1,290
flops clocked in every cycle. Weighted by the shares above the gated flops
come to about 300 flops clocked in every cycle, and the gates themselves open
for the equivalent of 343 (``make lp2-gate-counts``).

Enables. Each enable is the OR of every term under which release 2.0 changes
the bank to a value that is read later: the stage's advance, and also every
clear, flush, rewind and restart. The scrambler's history and the mapper's
word count are cleared in every cycle while the buffer is not running, so
their gates stay open then. A bank with a reset has the reset term in its
enable too, so that a start with the reset low clocks the reset value in.
Existing holds stay in the RTL, so a gate in front of a hold changes nothing
at the ports. Two kinds of enable are taken from registers instead of the
late combinational advance. Delineation's check stage is read only under
b_valid_q, and its gate opens on the advance with the hunt's header search
taken as true. The egress banks drop the credit and out_free terms that come
from m_axis_tready, since each still holds under its own enable.

Not gated: the divider and clock roots, the monitors' toggle flops,
synchronizers and reset synchronizers, clock control, buffer pointers and
Gray counts, each stage's valid flag, every state machine, banks under eight
bits, the SRAM read captures (they load on the edge after a read, which is
usually not a selected one) and every bank of clk_tx, clk_rx and clk_cfg.

Timing of the enables. A gate sees the edge before its registers do, about
one cell (0.4 to 0.6 ns at ss) at a leaf and 0.8 to 1.0 ns on release 3.0's
trunk. ``make retime-banks`` re-timed release 2.0's layout bank by bank with
that loss (run r21). Every gated bank keeps a positive enable slack on either
tree; the three banks whose bound goes under 0 (crc_q, the counters,
egress remaining_q) have their worst paths on data, not on the enable.

Clock tree. The builder's own trees behind the gates add two to four levels
after each gate, and the builder balances every branch to the latest of them:
clk_sys came to 3.43 to 3.76 ns at the tree step on the first placement,
against 3.16 to 3.40 ns for release 2.0. Release 3.0's trunk with the gates
on it came to about 4.1 ns, and its tree took 8.62 mW at 12 ns against the
builder's 7.47 mW (runs r16 and r18). Release 2.1 therefore keeps the
builder's tree and makes each gate a leaf driver. Ahead of the builder every
gate with more than ten registers, or whose registers span more than 40 um,
is copied, one copy for each cluster of at most ten registers within 40 um,
placed at the cluster's centre (lp2/gate_copies.tcl). Every copy reads the
gate's own clock, enable and test enable, so it opens in exactly the cycles
the gate does, and the final netlist's equivalence check folds the copies
back into their gates. The builder then builds trees on the four clock muxes
alone. At global route this gave clk_sys 2.65 to 2.92 ns at the gates and
3.47 ns at the latest register at ss, with clock slew up to 0.21 ns at
registers. Once the trees are built the clk_sys root mux becomes a mux2_8,
which brings the rising edge about 0.2 ns earlier at every sink; its falling
edge stays 0.25 ns behind the rising one, and the lockup latches and SRAM
pins that take that edge are the latest sinks.

Power sum. In release 2.0 (run r16, 63.14 mW) the 32.0 mW that sign-off adds
for the SRAMs, their own 6.05 mW, logic 3.93 mW and the clk_tx, clk_rx and
clk_cfg trees (1.14 mW) are outside this change: 43.1 mW. That leaves 6.9 mW
for the clk_sys tree and the registers if release 2.0's goal of 50.0 mW were
to be met, against 20.0 mW in release 2.0. About 1,290 flops must still see
every edge (about 4.6 mW with the other clocks' registers), so 50.0 mW is out
of reach by this change, and release 2.0's goal stays listed with this sum
as what limits it. The estimate for release 2.1 was about 54 mW: registers
about 5.3 mW, the clk_sys tree about 5.4 mW with the gates.

Floorplan, scan and the rest. The die, core, rows, pin order and SRAM places
are release 1.2's, the SRAM gates stand at their pins as in release 2.0, and
eight scan chains are stitched as before; every gate opens on scan_en.
