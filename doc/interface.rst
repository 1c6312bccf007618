Eyrie-FRM interface
===================

Eyrie-FRM sits between the Ethernet switch core and the FEC codec of the
modem. Frames from the switch arrive on ``s_axis``, are wrapped in GFP-F and
packed into codeword payloads that leave on ``mtx``. Decoded payloads arrive on
``mrx``, and the good frames found in them leave on ``m_axis``. The control
master programs the block over AXI4-Lite. This page gives what can be seen at
the ports and registers, fully enough to verify from. The clocks, resets and
floorplan behind it are in the Eyrie-FRM plan.

Ports
-----

Every bus and its clock leave on the north edge, west to east in the order of
the table. Control, resets and test pins are on the east edge.

==================  =====  =====  =========  ==================================================
port                dir    width  clock      use
==================  =====  =====  =========  ==================================================
s_axis_tdata        in     64     clk_sys    frame bytes, byte n of a beat in bits 8n+7:8n
s_axis_tkeep        in     8      clk_sys    byte enables, all ones but on the last beat
s_axis_tlast        in     1      clk_sys    last beat of a frame
s_axis_tuser        in     11     clk_sys    frame length in bytes, on the first beat
s_axis_tvalid       in     1      clk_sys
s_axis_tready       out    1      clk_sys
m_axis_tdata        out    64     clk_sys    as s_axis
m_axis_tkeep        out    8      clk_sys
m_axis_tlast        out    1      clk_sys
m_axis_tuser        out    11     clk_sys    frame length in bytes, on every beat of the frame
m_axis_tvalid       out    1      clk_sys
m_axis_tready       in     1      clk_sys
clk_sys             in     1                 83.33 MHz system clock
mtx_data            out    32     clk_tx     codeword payload word, first byte in bits 7:0
mtx_valid           out    1      clk_tx
mtx_ready           in     1      clk_tx
mtx_last            out    1      clk_tx     last word of a codeword
mtx_profile         out    4      clk_tx     profile of the codeword, constant through it
mtx_stop_req        in     1      clk_tx     request to stop clk_tx for a retune
mtx_stop_ack        out    1      clk_tx     clk_tx may stop
clk_tx              in     1                 20 to 50 MHz, from the modulator
mrx_data            in     32     clk_rx     decoded payload word, first byte in bits 7:0
mrx_valid           in     1      clk_rx
mrx_last            in     1      clk_rx     last word of a codeword
mrx_bad             in     1      clk_rx     codeword uncorrectable, with mrx_last
clk_rx              in     1                 20 to 50 MHz, recovered, may stop at any time
cfg_aw*, cfg_w*,    both          clk_cfg    AXI4-Lite slave, 12-bit address, 32-bit data
cfg_b*, cfg_ar*,
cfg_r*
cfg_phase           out    1      clk_sys    high in each clk_sys cycle that ends on a rising
                                             edge of clk_cfg
rst_sys_n           in     1      none       clk_sys domain reset, asserted low
rst_cfg_n           in     1      none       clk_cfg domain reset
rst_tx_n            in     1      none       clk_tx domain reset
rst_rx_n            in     1      none       clk_rx domain reset
scan_clk            in     1                 25 MHz scan shift clock
test_mode           in     1      none       1 selects scan_clk on every tree and holds every
                                             reset off
scan_en             in     1      scan_clk   shift enable
scan_in             in     8      scan_clk   chain inputs
scan_out            out    8      scan_clk   chain outputs
==================  =====  =====  =========  ==================================================

clk_cfg is clk_sys divided by two inside the block. The control master runs
on clk_cfg, or on clk_sys with ``cfg_phase`` as its enable. test_mode must be
0 in functional operation and is static.

Frame format
------------

Every byte stream in the block is sent first byte first, and each byte most
significant bit first, as GFP sends it. A 64-bit word carries bytes 0 to 7 in
bits 7:0 up to 63:56, and a 32-bit word bytes 0 to 3. A codeword payload word
of 64 bits leaves ``mtx`` as its bits 31:0 followed by its bits 63:32, and
``mrx`` words are paired the same way.

A client frame is an Ethernet frame of 64 to 2,000 bytes with its FCS, which
the block passes through unchanged. It is sent as a GFP-F frame:

=============  =====  ===================================================
field          bytes  content
=============  =====  ===================================================
PLI            2      payload length, 4 + frame length (68 to 2,004)
cHEC           2      CRC-16 of the PLI
type           2      0x0001 (PTI 000, PFI 0, EXI 0000, UPI 0x01)
tHEC           2      CRC-16 of the type
frame          N      the Ethernet frame, FCS included
=============  =====  ===================================================

The CRC-16 has the generator x^16 + x^12 + x^5 + 1, a start value of zero and
no final inversion, over the two bytes most significant bit first. For
example the PLI 0x0044 (a 64-byte frame) has the cHEC 0x0840, the PLI 0x07D4
(2,000 bytes) has 0x126E, and the type 0x0001 has the tHEC 0x1021. The four
bytes of
PLI and cHEC, the core header, are XORed with B6 AB 31 E0 in that order. An
idle frame is a core header with PLI and cHEC zero, so it is sent as
B6 AB 31 E0.

The payload area (type, tHEC and frame) of every client frame is scrambled
with the self-synchronous x^43 + 1 scrambler. Counting only payload-area bits
in the order they are sent, the scrambled bit is s(n) = d(n) XOR s(n - 43).
Core headers neither pass through the scrambler nor advance it, so its state
runs on from one payload area to the next. The transmit scrambler starts from
zero after every transmit flush, and the receive descrambler from zero after a
clk_sys reset. The descrambler's history holds the last 43 payload-area bits
received while delineation was in PRESYNC or SYNC.

The FCS is the IEEE 802.3 CRC-32. A frame passes its FCS check when the CRC-32
of all its bytes, FCS included, gives the usual residue.

Transmit
--------

Encapsulation
~~~~~~~~~~~~~

A frame on ``s_axis`` gives its length in bytes on ``s_axis_tuser`` with its
first beat. Every beat but the last has all eight bytes, and the last beat's
``s_axis_tkeep`` is contiguous from bit 0. Frames are sent in the order
received, back to back, with no gap between the last byte of one GFP frame and
the core header of the next. An idle frame is sent whenever no client frame is
ready at a frame boundary, so the stream into the codewords never pauses.

The declared length is checked:

- A length outside 64 to 2,000 bytes discards the whole frame at the input
  and increments TX_DROP_LENGTH.
- A frame whose ``tlast`` comes before or after its declared length is sent at
  the declared length, padded with zero bytes or cut short (the extra beats
  are taken and discarded), and the last byte sent is inverted, so the far
  end fails its FCS. TX_DROP_LENGTH is incremented. A last beat whose
  ``s_axis_tkeep`` gives a length other than the declared one counts as a
  ``tlast`` before or after it.

TX_FRAMES counts every frame that ends on ``s_axis`` (every accepted beat
with ``tlast``), whatever happens to it afterwards.

Codewords
~~~~~~~~~

The GFP byte stream is cut into codeword payloads of the length that the
profile gives, regardless of frame boundaries, so frames span codewords. At
the start of every codeword the mapper takes the index in TX_PROFILE and the
length in the PROFILE entry it selects. Both hold for the whole codeword and
the index leaves on ``mtx_profile``. A write to TX_PROFILE or to a PROFILE
entry during a codeword therefore takes effect from the next codeword.

A codeword leaves ``mtx`` as 2L words for a PROFILE length of L 64-bit words
(60 to 480 words, 240 to 1,920 bytes), with ``mtx_last`` on the last. The
encoder takes a word when ``mtx_valid`` and ``mtx_ready`` are both high.
An offered word keeps ``mtx_data``, ``mtx_last`` and ``mtx_profile`` until
the encoder takes it. Only rst_tx_n, SOFT_RESET_TX and a clk_tx loss withdraw
it. ``mtx_valid`` may be low between codewords and, while the buffer is empty,
within one. TX_CODEWORDS counts codewords written into the transmit buffer.

Stop handshake
~~~~~~~~~~~~~~

When ``mtx_stop_req`` rises, the transmit port finishes the codeword in
flight, ending it with ``mtx_last``, starts no other, and then raises
``mtx_stop_ack``. Between codewords it raises the acknowledge within 4 clk_tx
cycles, or after a codeword that starts within the first three of them. The
acknowledge follows the request by at most 656 clk_tx cycles when the encoder
is ready in three of every four consecutive cycles. It stays high until the
request falls, apart from rst_tx_n, and the modulator may stop clk_tx only
while it is high. The request must stay high until the acknowledge rises.

Once the acknowledge is seen in clk_sys the transmit buffer is flushed and held
in reset. Codewords that were buffered but not sent are discarded, together
with the mapper's open codeword and the frame being encapsulated. While the
buffer is held, ``s_axis`` keeps accepting: each whole frame that arrives is
taken and discarded, so the switch is never stalled by a retune. When the
request falls the acknowledge falls, the buffer is released in step with
clk_tx, and normal transfer resumes at the first frame that starts after the
release.

After every flush, and after every reset of clk_sys or clk_tx, at least 2,016
bytes of idle frames (504 of them) are sent ahead of the next client frame.
This is the longest GFP frame plus two idles, so a far receiver that is still
in SYNC on the old stream lands in idle fill and regains sync without skipping
client frames.

Transmit drop count
~~~~~~~~~~~~~~~~~~~

TX_DROP_FLUSH counts every client frame with at least one byte in a codeword
that does not leave ``mtx`` whole, every frame whose following core header
begins in a codeword that leaves ``mtx`` whole and ends in one that does not
(the far end cannot confirm its length, so it drops it), and every frame of a
length in range that is discarded at the input while the buffer is held. A
header wholly inside a discarded codeword gives way to the idle fill, which
confirms the frame. Each codeword descriptor carries the number of
client frames that start in it and a flag for a frame that continues into it
from the codeword before, so a flush can count what it discards exactly. A
frame is counted once, however many codewords it touches.

With a stop request the codeword in flight always finishes, so the count is
exact. A loss of clk_tx or a clk_tx reset cuts the codeword in flight when it
clears the transmit port (see Resets and Clock stop and loss), and every frame
that touches it is counted, though a short frame
that lay wholly in its sent part may still reach the far end.

A frame whose tlast is wrong is counted in TX_DROP_LENGTH once the block
passes its wrong end into the GFP stream. The wrong end is the early tlast of
a short frame, or the byte at the declared length of a long one. A flush can
stop a frame before that point, and the two counters then take a frame with a
length error as follows.

=============================================  ==============  =============
frame                                          TX_DROP_LENGTH  TX_DROP_FLUSH
=============================================  ==============  =============
length out of range, even while held           1               0
tlast wrong, taken while the buffer is held    0               1
tlast wrong, wrong end passed on, then cut     1               1
tlast wrong, cut before its wrong end passed   0               1
=============================================  ==============  =============

The ports do not show when the wrong end passes on. A frame taken whole into
an idle datapath well before the flush has passed it on, and one whose wrong
end is taken after the flush has begun has not. For a frame whose wrong end is
taken shortly before a flush, or behind a full buffer, either count is
correct.

Receive
-------

Codewords in
~~~~~~~~~~~~

``mrx`` has no ready. A codeword is the words from one ``mrx_last`` to the
next, and ``mrx_bad`` with ``mrx_last`` marks it uncorrectable.
``mrx_last`` and ``mrx_bad`` count only with ``mrx_valid``. A codeword must
hold an even number of words from 60 to 480. One of another length is stored as a
bad codeword, an odd last word with zero in its upper half, and words past the
480th are discarded. RX_CODEWORDS counts stored codewords as delineation
takes them, so one that a receive reset clears first is not counted.
RX_BAD_CODEWORDS counts the bad ones among them.

The receive buffer holds 512 words of 64 bits and up to 16 codewords. A word
that finds it full is discarded, and so is every later word of that codeword.
The codeword is then stored as bad with the words that fit. A codeword that
starts while 16 are already held is discarded whole, and the next stored
codeword is marked bad, so no frame is joined across the gap.

RX_OVERFLOW counts each codeword that loses words in either way, once. The
count belongs to the clk_rx edge at which the port takes the codeword's first
lost word, that is, finds the buffer or the descriptor FIFO full, and it
reaches RX_OVERFLOW within 8 clk_sys cycles of that edge, whatever follows:
a clk_rx loss, rst_rx_n or SOFT_RESET_RX after that edge does not lose it,
nor does a stop of clk_rx. Only a clk_sys reset, which clears every counter,
does. Two codewords discarded one after the other count 2.

When a clk_rx loss, rst_rx_n or SOFT_RESET_RX comes after a codeword
discarded whole and before the next codeword is stored, no codeword is marked
bad for that gap. The reset already starts delineation again in HUNT and
counts the frame in progress in RX_DROP_LOSS, so no frame is joined across
the gap, and a frame cut there is counted once, in RX_DROP_LOSS, and not in
RX_DROP_BAD_CODEWORD. The first codeword stored after the reset is bad only
for a reason of its own.

Releases 1.0 and 1.1 carry the overflow count with the next stored
codeword's descriptor, so that a clk_rx loss, rst_rx_n or SOFT_RESET_RX
before that codeword is stored loses the count. Release 1.2 counts as given
here.

Delineation
~~~~~~~~~~~

Delineation reads the stored codewords in order as one byte stream and runs
the GFP state machine with DELTA = 1. A core header is valid when, after the
XOR with B6 AB 31 E0, its cHEC equals the CRC-16 of its PLI and its PLI is 0
or at least 68. No header error is corrected. A PLI from 1 to 67 can belong to
no client frame, so such a header is invalid, and with this rule at most two
headers start in one word, the first of them an idle frame.

- HUNT checks every byte offset of each word. The valid header at the lowest
  offset moves delineation to PRESYNC, with the next header expected at
  4 + PLI bytes past the start of this one.
- PRESYNC checks the header at the expected place. A valid one moves
  delineation to SYNC, an invalid one back to HUNT.
- SYNC checks each header at the place that the previous PLI gives. An
  invalid one moves delineation to HUNT and increments RX_SYNC_LOSS.

After a failed header, HUNT resumes with the word after the one that holds
the header's first byte.
A header may lie in a bad codeword, and it is checked like any other.
Delineation starts in HUNT after every reset of clk_sys or clk_rx and after a
clk_rx loss.

Frames out
~~~~~~~~~~

A frame whose header was found in HUNT or PRESYNC or SYNC is collected, and it
is delivered only if the header right after it is valid, which confirms its
length. A frame whose confirming header lies wholly in the words received so
far is delivered without waiting for more words, so only a header that runs
on into a word not yet received waits for that word. Idle frames carry nothing. A frame that is not delivered increments
exactly one drop counter, the first of this list that applies:

==========================  ================================================
counter                     the frame
==========================  ================================================
RX_DROP_LOSS                was cut by a receive buffer reset or a clk_rx loss
RX_DROP_BAD_CODEWORD        has a byte in a bad codeword (header included)
RX_DROP_SYNC                is followed by an invalid header
RX_DROP_LENGTH              has a PLI over 2,004
RX_DROP_THEC                fails its tHEC or has a type other than 0x0001
RX_DROP_FCS                 fails its FCS
RX_DROP_FULL                found no room in the packet buffer or the queue
==========================  ================================================

Note that the descrambler refills its 43 bits after every resync, so the first
client frame after HUNT usually fails its tHEC and is counted in RX_DROP_THEC.

Good frames are written to the 8 KB packet buffer and queued (DESC_DEPTH
entries). They leave ``m_axis`` whole and in order, with their length on
``m_axis_tuser`` on every beat, ``m_axis_tkeep`` all ones but on the last beat
and contiguous from bit 0 there. A frame starts on ``m_axis`` only once it has
been received whole. ``m_axis_tvalid`` may fall within a frame. RX_FRAMES
counts frames that end on ``m_axis``.

Control port
------------

The slave accepts the write address and write data in either order or
together and answers with ``cfg_bresp`` once it has both. It holds one write
and one read at a time. ``cfg_awready`` and ``cfg_wready`` stay low from the
acceptance of each until its response is taken, and ``cfg_arready`` stays low
from a read's acceptance until its data is taken. Write and read run
independently. When a read is accepted at the clk_cfg edge at which a write to
the same register has its address and data both accepted, the read returns the
value from before the write. Bytes whose ``cfg_wstrb`` bit is low are not
written.

An address that the register map does not name, or that is not a multiple of
four, answers SLVERR (read data 0). A write to a read-only register is ignored
and answers OKAY. Bits that a register does not define read 0 and ignore
writes.

Registers
---------

==============  ==========  ====  ===========================================
address         name        acc   content
==============  ==========  ====  ===========================================
0x000           ID          RO    0x46524D01
0x004           CTRL        RW    soft resets and counter snapshot
0x008           STATUS      RO    clock and delineation state
0x00C           TX_PROFILE  RW    bits 3:0, profile of the next codeword
0x040 + 4i      PROFILE     RW    bits 7:0, payload length in 64-bit words,
                                  i = 0 to 11
0x100 + 4k      counters    RO    snapshot of counter k, see below
==============  ==========  ====  ===========================================

CTRL:

====  ==================  =======================================================
bit   name                effect
====  ==================  =======================================================
0     SOFT_RESET_SYS      1 requests a clk_sys reset, read 1 until its pulse ends
1     SOFT_RESET_TX       1 requests a clk_tx reset, read 1 until its pulse ends
2     SOFT_RESET_RX       1 requests a clk_rx reset, read 1 until its pulse ends
8     SNAPSHOT            1 copies every counter into its snapshot, reads 0
====  ==================  =======================================================

Writing 0 to a soft reset bit has no effect. Each soft reset is a pulse of
the minimum reset length (16 clk_cfg cycles). SOFT_RESET_SYS waits until
neither ``s_axis`` nor ``m_axis`` is within a frame. From 8 clk_sys cycles
after the write is accepted, no new frame is accepted at ``s_axis``, and
``m_axis`` starts none but, at most, the frame after one that it is then
within, so both leave the reset between frames. The switch
must be reset together with rst_sys_n, which can cut a frame on either stream.

STATUS:

====  ==================  ================================================
bit   name                meaning
====  ==================  ================================================
0     RX_SYNC             delineation is in SYNC
1     RX_CLOCK_ACTIVE     clk_rx is running
2     TX_CLOCK_ACTIVE     clk_tx is running
3     TX_STOPPED          the stop acknowledge is seen in clk_sys
4     TX_HELD             the transmit buffer is held in reset
====  ==================  ================================================

TX_PROFILE resets to 0, and a write of 12 to 15 (in bits 3:0, whatever the
upper bits hold) is ignored. PROFILE entry i
resets to 30 (i + 1) words for i up to 7 and to 240 words above, so entry 0 is
240 bytes and entry 1 is 480 bytes. A write of a length outside 30 to 240 is
ignored. Only bits 7:0 are judged, so 0x1C is ignored and 0xFFFFFF3C sets 60.

Counters are 32 bits, count on clk_sys, wrap and are cleared by every clk_sys
reset. A read returns the snapshot taken by the last SNAPSHOT write, so
counters read one after another are consistent. An event in the clk_sys cycle
that takes the snapshot is counted, but appears only in the next snapshot.
Snapshots are cleared by rst_cfg_n only.

==  ========================  ==  ========================
k   counter                   k   counter
==  ========================  ==  ========================
0   TX_FRAMES                 8   RX_FRAMES
1   TX_CODEWORDS              9   RX_DROP_LOSS
2   TX_DROP_LENGTH            10  RX_DROP_SYNC
3   TX_DROP_FLUSH             11  RX_DROP_LENGTH
4   RX_CODEWORDS              12  RX_DROP_FCS
5   RX_BAD_CODEWORDS          13  RX_DROP_THEC
6   RX_OVERFLOW               14  RX_DROP_BAD_CODEWORD
7   RX_SYNC_LOSS              15  RX_DROP_FULL
==  ========================  ==  ========================

Resets
------

Every reset input asserts at once. As rst_cfg_n falls, the control port's
outputs go to their reset values, with or without clock edges, and its
flops and registers clear just after the second clk_sys edge at which it is
seen low, so the datapath never reads a register while it clears. The
logic behind each reset is released in step with its own clock. Every reset input must be held low for at least 32 clk_sys
cycles (384 ns), which covers every synchronizer, pipeline and handshake that
it clears with the modem clocks at 20 MHz or faster. In the 91 MHz grade
(release 3.0, clk_sys at 11.0 ns) the same 32 cycles last 352 ns. No port accepts a
transfer while the logic behind it is in reset. A port may accept a transfer
in the first cycle after its reset ends.

============  ============================================================
reset         seen at the ports
============  ============================================================
rst_sys_n     ``s_axis_tready`` and ``m_axis_tvalid`` low. All counters
              clear. Both buffers are reset, so every buffered frame is
              lost. The transmit port finishes the codeword in flight and
              then sends nothing until the clk_sys side is released.
              Receive words are discarded until then. clk_cfg keeps running
              and the control port keeps working.
rst_cfg_n     The control port stops at once: every ready and valid output
              falls and no transfer is taken or answered until the reset
              ends. clk_cfg keeps running with its flops held in reset.
              TX_PROFILE, PROFILE, CTRL and the snapshots return to their
              reset values. The datapath keeps running, and a codeword whose
              first word the mapper takes at the third clk_sys edge after
              the fall or later has the reset profile. A soft reset that is
              waiting or active ends with it.
rst_tx_n      The transmit port, the transmit buffer and the encoder's
              codeword are reset together, and ``mtx_valid`` falls at once.
              The encoder must be reset with it. ``mtx_stop_ack`` falls
              with it and rises again after it while the request is high.
rst_rx_n      The receive port and the receive buffer are reset. The frame
              in progress, which counts from the check of its header even
              before its payload begins, is counted in RX_DROP_LOSS and
              delineation starts again in HUNT. The port forgets where
              codewords start (see below).
============  ============================================================

The receive port takes the first codeword that starts once its side of the
buffer is ready again, at most 8 clk_rx cycles after rst_rx_n or the internal
receive reset ends. After a clk_sys reset (rst_sys_n or SOFT_RESET_SYS) it is
ready again at most 8 clk_sys cycles plus 8 clk_rx cycles after the reset
ends: after rst_sys_n rises, or after the clk_cfg edge that ends the
SOFT_RESET_SYS pulse, from which its bit reads 0. A codeword whose first word
comes later is taken. A clk_sys reset clears the clk_rx side of the receive
buffer at once, with or without clk_rx edges, so no codeword stored before
the reset is read or counted after it. When clk_rx is stopped during the
reset, the clk_rx cycles of the bound count from its return, unless the
clock monitor declares the stop a loss. The monitor keeps running through
SOFT_RESET_SYS, so a stop across it is a loss, and the port is then ready as
after a loss (see Clock stop and loss). rst_sys_n restarts the monitor, which
finds a clock still stopped 16 clk_sys cycles after the reset ends. Words that arrive before then are discarded, and so is the
rest of a codeword that began before then: a codeword that the port joins in
its middle is not stored, counted or delineated, however many words are left
of it. The port knows where a codeword starts from the ``mrx_last`` before it,
which it reads in every clk_rx cycle, ready or not, through soft resets, clk_sys
resets and clk_rx losses. Only rst_rx_n clears this: after rst_rx_n the port
discards every word up to and including the first ``mrx_last`` that it reads.
(It reads from the third clk_rx cycle after rst_rx_n rises, long before it is
ready.) A rst_tx_n or rst_rx_n held low for longer than 16 clk_sys cycles also
stops that domain's toggle flop, so the clock monitor reads the clock as
stopped and the domain stays in reset until the monitor sees it running again,
about 200 ns after the reset input rises. For clk_rx this is a loss, whose
reset holds the receive side 32 clk_sys cycles longer, and the receive port is
ready again at most 55 clk_sys cycles plus 12 clk_rx cycles after rst_rx_n
rises.

SOFT_RESET_SYS acts as rst_sys_n, but between frames as described above.
SOFT_RESET_TX acts as rst_tx_n, except that the transmit port completes the
codeword in flight to its length with idle words (B6AB31E0) and ``mtx_last``,
so the encoder never sees a short codeword. SOFT_RESET_RX acts as rst_rx_n,
except that the receive port keeps track of where codewords start. Both reach
their modem clock through a two-flop synchronizer, so the logic behind them
is cleared just after the second or third rising edge of that clock that
follows the start of the pulse, at the clk_cfg edge after the one at which the
CTRL write is accepted. ``mtx_valid``
falls then, and a word that the encoder takes at that edge still counts. The
loss reset and the reset that ``mtx_stop_ack`` requests also clear a modem
domain on an edge of its clock while that clock runs. Only a loss declared
while its clock is still stopped clears the domain at once.
None of them touches the control port. A reset of one domain alone leaves the
other domains running. A dual-clock buffer is reset as a unit whenever either
of its domains is.

Clock stop and loss
-------------------

A clock-activity monitor on clk_sys declares clk_tx or clk_rx stopped after 16
clk_sys cycles (192 ns, or 176 ns in the 91 MHz grade) in which its toggle
flop did not change. Because the count is in whole cycles behind a
synchronizer, a gap between rising edges of up to 176 ns is never a loss in
the 91 MHz grade, one of 187 ns (17 cycles) or more always is, and one in
between depends on its phase to clk_sys (192 and 204 ns at 12 ns). It declares
the clock running again after 16 cycles in which the toggle changed at least
once in every 8. After a clk_sys port reset both clocks are taken to be
running, and a clock that is in fact stopped is found 16 cycles later. No
clk_sys handshake waits on a modem clock beyond this bound, so clk_sys is never
blocked.

A clk_rx loss finishes the codewords already stored, passes the words already
written for the incomplete codeword through delineation as a bad codeword,
counted in RX_CODEWORDS and RX_BAD_CODEWORDS (a codeword is stored two clk_rx
cycles after its ``mrx_last``; one that the stop cuts before then passes as
bad without its last 64-bit word),
counts the frame it cuts in RX_DROP_LOSS, and then resets the receive buffer
as a unit. A declared loss always ends in this reset, or in a clk_sys reset
(rst_sys_n or SOFT_RESET_SYS) that comes first and resets the buffer as a unit
too, even when clk_rx returns
before the drain has finished, and the reset then lasts at least 32 clk_sys
cycles. Words that arrive before it ends are discarded. Until then the port
still writes a codeword that finds room, and the reset drops it with the rest,
so such codewords can fill the descriptor FIFO again as the drain frees it. A
codeword that finds the descriptor FIFO or the buffer full, because clk_rx
returned before the drain finished or because such codewords filled it again,
counts in RX_OVERFLOW as any other overflow. When clk_rx is running
again, the clk_rx side is released in step with it and delineation starts in
HUNT. The port goes by the last word that it read before the clock stopped:
unless that word carried ``mrx_last``, the words after the return up to the
next ``mrx_last`` close the codeword that the loss cut, so they are discarded
too. The first codeword stored is the first that starts once the port is
ready. A clk_tx loss without a stop request
flushes the transmit buffer as a stop does. A loss declared while clk_tx is
still stopped clears the transmit port at once. Its codeword in flight is cut,
and when clk_tx returns the transmit port completes it with idle words and
``mtx_last``. A gap of about 17 to 20 clk_sys cycles can end before the loss
is declared. The loss then clears the transmit port just after the second or
third clk_tx edge after it is declared. The words that the encoder takes up to
that edge continue the old stream, and the codeword in flight at that edge is
the one that is cut and completed with idle words.

Where requests meet
-------------------

==========================================  ===================================
case                                        outcome
==========================================  ===================================
AXI4-Lite read accepted at the clk_cfg       the read returns the value from
edge at which a write to the same register  before the write
has its address and data both accepted
AXI4-Lite read and write of different       both complete, order free
registers
counter read while it increments            the snapshot is read, the increment
                                            appears in the next snapshot
SNAPSHOT write in the cycle of a count      the count is in the counter, not
                                            the snapshot
TX_PROFILE or PROFILE write during a        takes effect at the next codeword
codeword
soft reset during an AXI4-Lite transfer     the transfer completes normally
soft reset bit written while its reset      no effect, one reset
is pending or active
rst_sys_n while a soft reset is waiting or  the soft reset runs its course
active                                      after rst_sys_n
rst_cfg_n during an AXI4-Lite transfer      the transfer is lost, the master
                                            must be reset with it
stop request and clk_tx loss together       one flush, counted once
clk_rx loss during a codeword               its written words pass as a bad
                                            codeword
==========================================  ===================================
