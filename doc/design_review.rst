Eyrie-FRM design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
fault below was shown with its failing case and the plan was fixed. A second
review of the plan added the cases R2-1 to R2-6. The last column names the
bench run, assertion or layout run that covers each one. Bench runs are those
of the top-level testbench (``+test=NAME``), all of which pass. A planted
fault is a patch in tests/cases/ that the sign-off faults check applies to a
copy of the project; the bench caught all seven in run r07, and all eight
with release 1.1's ``rx_tail_stored`` in run r09. Layout figures come from the
released layout and its whole sign-off run (r07 for release 1.0, r09 for
release 1.1).

First review
------------

=====  ===========================================  ========  ==========================================  ===================================
id     failing case                                 severity  fix                                         covered by
=====  ===========================================  ========  ==========================================  ===================================
DR-1   A lone clk_sys reset sets the transmit       high      Each dual-clock buffer is reset as a        bench ``resets``: each domain
       write pointer from 300 to 0 while clk_tx               unit from the requests of both domains,     reset alone in mid-traffic, checked
       keeps its read pointer at 250, so clk_tx               and the modem side waits for the clk_sys    for duplicated and corrupt frames;
       reads 774 stale words and frames repeat.               side's release. The frame in progress is    planted fault ``one_sided_reset``
       The receive buffer breaks the same way.                dropped and counted.
DR-2   The clk_rx loss reset clears the clk_rx      high      Toggle, stop-request and acknowledge        bench ``stop_restart``; bench
       toggle flop, so the clock's return is                  flops are reset by their own domain's       ``resets`` with each soft reset
       never seen. The stop reset clears the                  port reset only, and the acknowledge
       acknowledge while the request is high. A               stays high until the request falls.
       held soft reset deadlocks the same way.                Soft resets are self-clearing pulses.
DR-3   soft_reset_sys resets the clk_cfg divider,   high      The divider and cfg_phase are cleared by    bench ``resets``: SOFT_RESET_SYS
       so clk_cfg stops, the write response never             rst_cfg_n only (see R2-1), and soft         alone, then an AXI4-Lite access
       returns and only rst_cfg_n can clear the               resets clear themselves.                    in the first cycle after it ends
       bit.
DR-4   In shift the per-unit release flops are      high      test_mode forces every reset off after      scan shift simulation of every
       stitched, so a 0101 pattern resets a unit              the release flops, and clk_cfg has its      chain on the final netlist;
       every other cycle. clk_cfg would be the                own scan mux after its buffer.              sign-off timing in mode shift
       divider clocked by scan_clk, 80 ns where
       40 ns is timed.
DR-5   A stop at beat 100 of a 1,920-byte           medium    The acknowledge follows the end of the      bench ``stop_restart``: every
       codeword ends it without mtx_last, and                 codeword in flight (at most 656 clk_tx      codeword at its profile's length,
       after a retune to 240 bytes the encoder                cycles). The stop-restart run uses the      acknowledge latency, total cycles
       sees a size change inside a codeword.                  240 and 480-byte profiles.
DR-6   Releasing a receive codeword by moving the   high      Gray pointers step by one word, and         assertion in both buffers: each
       Gray write pointer from 240 to 480 changes             codewords are released through the          synchronized Gray pointer changes
       four bits. A synchronizer catching one                 descriptor FIFO one entry at a time.        by at most one bit a cycle;
       reads Gray(239), an occupancy of 1,023.                                                            sign-off crossings; planted fault
                                                                                                          ``gray_jump``
DR-7   A flush discards about 56 short frames but   high      Each transmit descriptor carries its        bench ``stop_restart``:
       cannot tell how many it cut, so about                  frame-start count and a continuation        TX_DROP_FLUSH equals the frames
       1,400 frames over 25 stops go uncounted.               flag, and the flush sums them.              the bench saw cut or discarded
DR-8   After a restart a far receiver still in      medium    After any flush at least 2,016 bytes of     bench ``workload`` and
       SYNC in a 2,000-byte frame looks 2,000                 idle frames precede the next client         ``stop_restart`` (idle fill
       bytes into the new stream and skips 28                 frame, and a frame lost to descrambler      checked after every flush);
       intact frames uncounted.                               refill is counted as a tHEC error.          tHEC accounting in ``errors``;
                                                                                                          planted fault ``no_idle_fill``
DR-9   As an ordinary clk_sys sink the divider      high      The divider, its buffer and the clk_cfg     ``make check-clocks``, both
       gives clk_cfg about 5.6 ns of insertion                mux are fixed at the clk_sys root, off the  corners: clk_cfg 3.59 ns at
       against 4.0 ns.                                        balanced tree, with the clk_cfg registers   ss_100C_1v60 (6.2 ns with the
                                                              in a region beside them. Their logic and    divider at a leaf), run r07
                                                              the rest of the register file stay free.
DR-10  With the transmit pair in the south-west     medium    The transmit pair is in row A under the     ``make check-clocks``: clk_tx
       the clk_tx trunk is about 4.2 mm, 3.5 to               modem-transmit pins, and each modem         1.79 ns at ss_100C_1v60;
       3.8 ns against 3.5 ns.                                 domain stays within about 2 mm of its       floorplan check in CI
                                                              pins.
DR-11  Seven of nine read-address bits enter near   medium    Pin sides follow the LEF, every pin edge    floorplan check in CI (macro
       port 0, and with a flush row start port                faces a channel of at least 60 um, and      orientation, channels, keep-outs);
       0's clock and control face the core edge.              the reader's address buffers sit at the     global route with no overflow
                                                              far end of the channel.
DR-12  A local release flop makes removal a short   medium    The local reset nets are repaired for       sign-off slack at every corner
       path that fails by up to 0.16 ns at the                removal as hold is repaired, at both        and mode, recovery and removal
       fast corner.                                           corners.                                    included (run r07)
DR-13  In shift the four trees run on scan_clk      medium    Partly taken. The limits serve the          sign-off slack in mode shift
       but were balanced apart, so their                      functional budgets. In shift the spread     (hold); ``make check-clocks``
       latencies spread by 0.8 to 1.0 ns.                     is met by lockup latches and hold repair,   in shift: 0.36 ns at ss
                                                              with one balanced scan_clk trunk to the
                                                              four muxes.
=====  ===========================================  ========  ==========================================  ===================================

Second review
-------------

=====  ===========================================  ========  ==========================================  ===================================
id     failing case                                 severity  fix                                         covered by
=====  ===========================================  ========  ==========================================  ===================================
R2-1   rst_sys_n asserted 0.3 ns after the          high      The divider has no asynchronous reset. It   bench ``resets``: rst_sys_n at
       divider rises clears it at once, so a                  is cleared through its D input by           random phases, clk_cfg high and
       12 ns clk_cfg high phase becomes a runt                rst_cfg_n synchronized to clk_sys, so       low times measured, AXI4-Lite
       pulse that parts of the clk_cfg tree                   clk_cfg changes only on clk_sys edges and   accesses during the reset
       swallow, and clk_cfg stops while                       runs through every clk_sys reset.
       rst_sys_n is low.
R2-2   A buffer side cleared asynchronously by      high      A side whose own domain runs is cleared     not seen in RTL simulation, where
       the other domain's reset changes pointers              synchronously on its own clock from the     all bits change together; sign-off
       and empty flags under running delineation              other domain's reset through a              crossings (the reset reaches only
       or transmit logic, untimed.                            synchronizer, and the request is held       synchronizers) and timing
                                                              until both sides are clear.                 (recovery, removal)
R2-3   soft_reset_sys with 100 of 480 words sent    high      The transmit port finishes the codeword     bench ``resets``: every mtx
       leaves the encoder either 380 words short              in flight from the SRAM, or completes it    codeword at its profile's length
       or 580 long, and m_axis stops mid-frame                with idle words after a clk_tx reset.       through every soft reset, and no
       without tlast.                                         SOFT_RESET_SYS waits until neither packet   m_axis or s_axis frame cut by
                                                              stream is within a frame. The switch must   SOFT_RESET_SYS
                                                              be reset with rst_sys_n.
R2-4   clk_rx stops 400 bytes into a codeword of    medium    The words already written for the           bench ``loopback_stop``: five
       64-byte frames. Five frames are complete,              incomplete codeword pass through            frames whole and the sixth cut by
       the sixth is cut, and nothing counts it,               delineation as a bad codeword, so the cut   a clk_rx loss, drop counters equal
       in the plan and in a model written from it.            frame is counted in RX_DROP_LOSS.           the model's; planted fault
                                                                                                          ``uncounted_cut_frame``
R2-5   The stop-restart budget leaves out the       medium    Independent traffic in each direction,      bench ``stop_restart``: client
       2,016 idle bytes after each transmit stop,             transmit and receive stops overlap, up to   frames flowing again before each
       so 25 stops of each clock need 51,750                  2,000 cycles a stop, and client frames      stop, total cycles printed as a
       cycles, or stops fall in the idle fill and             must be flowing again before the next       figure
       cut no client frame.                                   stop of that clock.
R2-6   The plan did not say whether frames          medium    While the transmit buffer is held, the      bench ``stop_restart``: s_axis
       offered during a retune wait or are                    ingress accepts, discards and counts        never blocked beyond a bound,
       dropped, so the switch could be stalled                whole frames, and transfer resumes at the   discarded frames counted in
       for 1 ms by a modem clock.                             first frame after release.                  TX_DROP_FLUSH
=====  ===========================================  ========  ==========================================  ===================================

Review of the release 1.1 receive change
----------------------------------------

The change of release 1.1 to the receive port (a register that follows where
codewords start, cleared by rst_rx_n alone, and words taken only from a
codeword that starts once the port is ready) was reviewed from the
requirements, the interface and the change alone, without the RTL's history.
Cases were worked through cycle by cycle and in a scratch simulation of the
port, the receive buffer and the reset logic, against release 1.0's port as
well. The change agreed with the interface in every case; one older count
and five passages of the interface did not. The bench cases R1 to R5 are part
of ``rx_ready_mid_codeword`` (tb/README.rst, section Receive start cases).

=====  ===========================================  ========  ==========================================  ===================================
id     case                                         severity  outcome                                     covered by
=====  ===========================================  ========  ==========================================  ===================================
RC-1   clk_rx stops just before, on or just after   high      agrees: a codeword stopped before its       bench ``rx_ready_mid_codeword``
       the edge that takes a codeword's                       store passes as bad without its last        case R1, stop points 0 to 5;
       ``mrx_last``.                                          64-bit word, and the port then goes by the  ``stop_restart``, receive counters
                                                              last word it read before the stop.          after every clk_rx return
RC-2   ``mrx_last`` on the first word after the     medium    agrees: it closes a codeword that began     bench ``rx_ready_mid_codeword``
       port is ready.                                         before, which is discarded, unless the      case R2 (a tail of one word) for
                                                              word before it was also a last word.        each of the six entries
RC-3   A reset or clk_rx return while the           medium    agrees at the return. Older than the        bench ``rx_ready_mid_codeword``
       descriptor FIFO holds 16 codewords and one             change: a codeword discarded whole reached  case R3; ``make rx-overflow-loss``
       is discarded whole.                                    RX_OVERFLOW and the next codeword's bad     (run ``rx_overflow_loss``), which
                                                              mark only through that codeword's           fails on release 1.1 and passes on
                                                              descriptor, so a loss or a receive reset    1.2
                                                              before it lost both. Fixed in release 1.2:
                                                              the count has its own crossing, and a
                                                              reset drops the bad mark by design.
RC-4   1- and 2-word codewords back to back around  medium    agrees: no codeword is joined in its        bench ``rx_ready_mid_codeword``
       the moment the port is ready.                          middle, over 21 release phases at two       case R4, for four entries
                                                              clk_rx rates.
RC-5   SOFT_RESET_SYS or rst_sys_n during a clk_rx  medium    agrees in outcome. A clk_sys reset that     bench ``rx_ready_mid_codeword``
       return.                                                comes first takes the place of the loss     case R5, with rst_sys_n and
                                                              reset; the interface now says so.           SOFT_RESET_SYS, seven tails each
RC-6   rst_rx_n in mid-codeword with ``mrx_last``   medium    agrees; the register is cleared by          bench ``rx_ready_mid_codeword``,
       in the first cycles after it rises, and                rst_rx_n's own synchronizer, so power-up    entry rst_rx_n; ``make reset-x`` on
       power-up.                                              needs nothing more.                         RTL and the final netlist
RC-7   The interface gave the receive release       low       the interface's reset and clock-loss        bench ``rx_ready_mid_codeword``,
       after rst_rx_n as about 200 ns (it is about            sections were corrected: release about 0.7  whose ready margin counts from the
       0.7 us), did not say when a codeword counts            us after rst_rx_n, a codeword stored two    reset's end; cases R1 and R5
       as stored, left out the clk_sys reset in               clk_rx cycles after its ``mrx_last``, a
       place of the loss reset, and did not say               clk_sys reset in place of the loss reset,
       which word the port goes by after a return.            the last word read before a stop.
RC-8   The interface gives no bound for when the    low       fixed in release 1.2's interface: 8         bench ``rx_ready_mid_codeword``
       receive port takes codewords after a                   clk_sys plus 8 clk_rx cycles after the      case R6, rst_sys_n and
       clk_sys reset ends.                                    reset ends, counted on the clock edges.     SOFT_RESET_SYS
RC-9   Release 1.0's port, which stores the rest    high      fixed in release 1.1.                       planted fault ``rx_tail_stored``,
       of a codeword joined in its middle.                                                                caught by the bench; bench runs
                                                                                                          ``rx_ready_mid_codeword`` and
                                                                                                          ``stop_restart`` fail on it
=====  ===========================================  ========  ==========================================  ===================================

Review of the release 1.2 overflow change
-----------------------------------------

The change of release 1.2 (a two-bit Gray count of overflowed codewords on
clk_rx, cleared by the clk_sys reset alone through its own synchronizer, and
synchronized to clk_sys into RX_OVERFLOW, in place of the count in the
descriptors) was reviewed from the requirements, the interface and the change
alone. Cases were worked cycle by cycle, and the port, the receive buffer and
the reset logic were run in a scratch simulation with one-word codewords on
every clk_rx edge. The change agreed with the interface in every case but
one, which also showed an older fault; one outcome was left open by the
interface and one check was at fault.

=====  ===========================================  ========  ==========================================  ===================================
id     case                                         severity  outcome                                     covered by
=====  ===========================================  ========  ==========================================  ===================================
RC-10  clk_rx stops just after, or just before,     high      agrees: after the edge the count has        ``make rx-overflow-loss``: clk_rx
       the edge that takes a codeword's first                 stepped and reaches RX_OVERFLOW within 60   loss at the first lost word and one
       lost word.                                             ns; before it nothing is taken or counted.  edge after, one and two discards
RC-11  rst_rx_n, SOFT_RESET_RX or the loss reset    high      agrees: the count is not on rx_rst_n; at    ``make rx-overflow-loss``: each
       at or just after that edge; a clk_sys reset            the edge only the stepping bit can be       event at the first lost word, one
       there.                                                 metastable. A clk_sys reset clears the      edge after, during the next codeword
                                                              count with every counter.                   and at its ``mrx_last``; planted
                                                                                                          fault ``count_reset_with_port``
RC-12  Two codewords discarded on consecutive       medium    agrees: one step a clk_rx edge, and         ``make rx-overflow-loss``: two
       edges at 50 MHz and at 20 MHz.                         clk_sys sees each (943 of 943 counted in    discards before each event (the
                                                              the scratch run at 50 MHz).                 20 MHz case worked by hand only)
RC-13  RX_OVERFLOW's 32-bit wrap and the two-bit    low       agrees: the count and its copy wrap         the two-bit wrap in every run with
       count's wrap.                                          together; RX_OVERFLOW wraps as every        more than three overflows; the
                                                              counter does.                               32-bit wrap is not reached
RC-14  SOFT_RESET_SYS asserted or released at a     medium    agrees: the loss reset holds the port       bench ``rx_ready_mid_codeword``
       clk_rx return.                                         until after the count is released.          case R5, SOFT_RESET_SYS entries
RC-15  rst_sys_n or SOFT_RESET_SYS while clk_rx is  high      fault, older than the change: the           bench ``rx_ready_mid_codeword``
       stopped, with clk_rx back before a loss is             buffer's clk_rx side kept its ready flag    case R7, which failed on the change
       declared.                                              and write pointers, since it was cleared    as first written (frames left
                                                              only on clk_rx edges, so old codewords      ``m_axis`` twice) and passes on the
                                                              were read again and the port took words     fix
                                                              before the count's reset released. Fixed:
                                                              the clk_sys reset clears that side at
                                                              once through the count's synchronizer.
                                                              The interface now says so, and that a stop
                                                              across SOFT_RESET_SYS is a loss.
RC-16  clk_rx stops while a step is in the          medium    agrees: the step is a steady level at the   ``make rx-overflow-loss``: a 120 ns
       synchronizer, or returns at another rate.              source, and the loss reset does not clear   stop at the first lost word
                                                              it.
RC-17  clk_rx returns during the loss drain, and a  low       the interface did not say; it now says      ``make rx-overflow-loss``: four
       codeword meets the still full FIFO before              that such a codeword counts in              drain cases, one or two discards
       the loss reset.                                        RX_OVERFLOW.                                at the return or 8 cycles after;
                                                                                                          planted fault
                                                                                                          ``count_masked_in_loss``, which
                                                                                                          only these cases catch. A full
                                                                                                          buffer there is not reached
RC-18  A random start with rst_rx_n alone, before   low       the count's assertion fired on unknown      ``make reset-x`` on the RTL, which
       any clk_sys reset.                                     values; it now waits for the first clk_sys  failed on the assertion before
                                                              reset. The counters are undefined until     the fix
                                                              then anyway.
RC-19  rx_rst_n asserting exactly at the edge of a  low       not shown: a netlist that builds the        not covered; RTL simulation cannot
       step, with a static hazard in the                      unchanged bit's enable with a hazard        show it
       synthesized enable of the count.                       could step the count back. Left as it is
                                                              and listed.
RC-20  A run of codewords after clk_rx returns      low       found by a probe run while RC-17's cases    not covered: the probe was not
       during the loss drain, back to back, while             were written: the port writes a codeword    committed, and no case checks how
       the drain frees the descriptor FIFO.                   that finds room until the loss reset, so    many of such a run are counted
                                                              such codewords fill the FIFO again and
                                                              about every other one counts (16 of 40 in
                                                              the probe). None is delivered. The
                                                              interface read as if they were never
                                                              stored; it now says that they are, and
                                                              that each that finds the FIFO full counts.
=====  ===========================================  ========  ==========================================  ===================================

Review of the release 2.0 plan
------------------------------

The plan for release 2.0 (the power section of the plan) was reviewed once
from the requirements, the plan and the project as it stood. Five faults were
shown, each checked against the RTL, run r08 and the SRAM's views, and the
plan was fixed. DR-19 was found later by run r12, when release 1.2's power
was broken down by group.

=====  ===========================================  ========  ==========================================  ===================================
id     failing case                                 severity  fix                                         covered by
=====  ===========================================  ========  ==========================================  ===================================
DR-14  The transmit port reads lo and hi in turn,   high      Each port of each macro has a gate of its   locked bench on 2.0's RTL and both
       so one gate for the pair opened by one                 own, opened by that macro port's select.    netlists (all 12 runs); planted
       macro's select never clocks the other,                                                             fault ``lo_enable_on_hi``, which
       and every second half-word is stale.                                                               fails all 12; the power breakdown
       Opened by the OR, each macro is clocked in                                                         gives each pin's clocked cycles
       about 75% of clk_tx cycles, not 38%.                                                               equal to its selected ones
DR-15  A gate outside frm_sram also gates the read  high      The gates sit inside frm_sram on the macro  locked bench (all 12 runs); planted
       capture, so after a codeword's last read               pins alone; read_pending_q and              fault ``capture_behind_gate``,
       the capture keeps word L-2 while L-1 is                read_data_q stay on the ungated clock.      which fails all 12; ``make
       marked valid, and the last transmit half                                                           lp-gate-check`` reads back every
       before mtx_stop_ack is never captured.                                                             word
DR-16  The transmit write gate goes in front of     high      The tree is balanced to the gates' clock    ``make check-clocks`` on the
       the latest clk_sys sink (the transmit                  inputs with each gate's delay counted,      sign-off extraction; the
       pair's clk0, 3.416 ns in r11), adding                  and that branch was estimated before        transmit pair's gates (run r13)
       about 0.3 ns at ss, so insertion would                 layout.
       reach about 3.7 ns.
DR-17  One gate for a pair drives clk0 pins at      high      One gate at each pin, sixteen in all, each  ``make sram-gate-check`` (each
       least 743 um apart: 0.37 ns of rise at tt              driving its pin alone.                      gate drives one pin, within 25
       against the 150 ps clock slew limit.                                                               um); ``make check-clock-slew``
DR-18  Spare gates and flops serve no function      low       No spare cells in release 2.0.              none needed
       and show as constant outputs and
       unclocked flops.
DR-19  The plan's estimate of 39 mW took the        high      The estimate is about 64 mW, over the       run r12 (the breakdown of r11);
       SRAMs' 65.3 mW as clocked power, but 32.0              goal. The goal stays open with its best     run r13 (three attempts on the
       mW of it is the 4.0 mW a macro that                    figure after three attempts (the            layout)
       sign-off adds for the specification's IR               README's open items).
       figure, which no gate changes.
=====  ===========================================  ========  ==========================================  ===================================

Review of the release 2.0 change
--------------------------------

The change of release 2.0 (lp/rtl.patch: a gate at each SRAM clock pin,
opened by its port's select, the capture on the ungated clock) was reviewed
from the requirements, the interface, the plan's power section and the
change alone. Every case was worked cycle by cycle, and the twelve bench runs
were run on the change and on release 1.2 with scratch checkers bound into
each frm_sram: every gated pin rose once in each selected cycle and never
otherwise, every captured word matched a copy of the array, and the port
outputs were the same as release 1.2's at every clock edge. No functional
fault was found. The scratch checkers were not committed.

=====  ===========================================  ========  ==========================================  ===================================
id     case                                         severity  outcome                                     covered by
=====  ===========================================  ========  ==========================================  ===================================
RC-21  The transmit port reads lo and hi in turn.   none      agrees: the lo gate opens on fetch_lo and   bench, all 12 runs; planted fault
                                                              the hi gate on fetch_hi, and each pin's     ``lo_enable_on_hi``; the power
                                                              edges equal its selects (3,622 of 3,622     breakdown's clocked cycles
                                                              in the workload), back to back across
                                                              codeword starts too.
RC-22  The capture after a codeword's last read,    none      agrees: the capture stays on the ungated    bench, all 12 runs (the stop in
       and the last transmit half before                      clock, so the edge after a read loads it.   ``stop_restart``,
       mtx_stop_ack.                                          The last fetch comes at least 4 clk_tx      ``loopback_stop``, ``tx_loss``);
                                                              edges before the acknowledge.               planted fault
                                                                                                          ``capture_behind_gate``
RC-23  The gate in front of the transmit pair's     low       the plan's figure was wrong: a gate input   ``make check-clocks`` on the
       clk0.                                                  at 3.1 ns puts the pin at about 3.49 ns,    sign-off extraction; run r13 (gate
                                                              so 0.1 ns to spare needs about 3.0 ns.      inputs at 2.78 and 2.90 ns)
                                                              Fixed in the plan.
RC-24  Each gate's load.                            low       each drives one 6.9 fF macro pin; the RTL   ``make sram-gate-check`` (the cell
                                                              wrapper has sdlclkp_2 and the plan said     and load of each gate)
                                                              _4. The plan now says that the layout
                                                              enters the tree with _4 and the tree
                                                              builder sizes each gate by its load.
RC-25  A write in the first cycle after rst_tx_n,   none      agrees: the gate has no reset and follows   bench ``resets``, ``reset_sweep``,
       rst_rx_n or a soft reset.                              its enable in every low phase. No buffer    ``tx_loss``,
                                                              is written in the first cycle after its     ``rx_ready_mid_codeword`` (the
                                                              own reset (4 clk_rx edges at the            other ports); ``make
                                                              earliest), and ports that the reset does    lp-gate-check`` (the first
                                                              not touch are right on the first edge.      selected cycle)
RC-26  A read request in the cycle that a clk_rx    none      agrees: the receive read port and its       bench ``stop_restart``,
       loss is declared.                                      gate run on clk_sys, and a loss only        ``loopback_stop``,
                                                              freezes the copied write pointer.           ``rx_ready_mid_codeword``
RC-27  Scan shift and capture with scan_en at each  none      agrees: in shift all sixteen gates open,    ``make scan-shift`` on the final
       value, and scan_en changing while a clock              and a change of scan_en with a clock high   netlist and ``make lp-gate-check``
       is high.                                               reaches the pin only in the next low        (scan_en in low phases only); a
                                                              phase.                                      change with a clock high is not
                                                                                                          covered by a committed check
RC-28  The gate latch's state at power-up.          none      agrees: with the clocks starting low the    ``make reset-x`` on the RTL and
                                                              random state is replaced before the first   the final netlist; ``make
                                                              rising edge. A pin is x only while its      lp-gate-check`` from random and
                                                              select is x, before the first reset.        all-ones starts; sign-off's gate
                                                                                                          simulation of both netlists
RC-29  Back-to-back reads across a codeword         none      agrees: the receive reader has a finish     bench: packet bank changes on
       boundary.                                              and a start cycle between codewords; the    consecutive edges in every run
                                                              packet buffer changes bank on consecutive   but ``registers``
                                                              edges and the data matched.
RC-30  Any other extra, missing or glitching edge.  none      agrees: a clock frozen high in mid-access   bench ``stop_restart``,
                                                              keeps the edge and ends the access on the   ``rx_ready_mid_codeword``,
                                                              late falling edge; a reset that drops the   ``tx_loss`` (clocks frozen high)
                                                              enable with the clock high cannot reach
                                                              the pin.
RC-31  No bench run checks the pin edges.           medium    a plain AND in place of each SRAM gate      ``make lp-gate-check``, outside the
                                                              gives thousands of extra and early pin      locked bench, which cannot change
                                                              edges and all twelve runs still pass,       in this release
                                                              since the model takes zero-width pulses.
RC-32  The order of the gated pin and the enables   none      agrees in the review's unit run on both     not covered by a committed check
       in the bench's second simulator.                       simulators.
RC-33  The plan's figure for the transmit write     low       wrong: the pair is 4.6 mW ungated, 3.5 mW   none needed; no port stays ungated
       ports left ungated.                                    more than gated. Fixed in the plan.
=====  ===========================================  ========  ==========================================  ===================================

Review of the release 3.0 plan
------------------------------

Release 3.0 (the 91 MHz grade, clk_sys at 11.0 ns with release 2.0's
function) was reviewed from the requirements, the interface, the plan's
section on the grade, run r17 and the RTL change, with the modem clocks,
scan_clk and the locked bench left as they are. The twelve bench runs, ``make
speed-margins``, ``make speed-equiv-releases``, ``make
speed-rx-overflow-loss``, ``make reset-x`` and ``make scan-shift`` were run on
the grade, other cases were probed in scratch copies of the bench and in a
bench of the clock monitor alone, which were not committed, and the layout
and sign-off were only read. The RTL change agreed in every case, but one own
check of the grade passes at 11 ns only on its seed, and two passages of the
documents do not hold at 11 ns.

=====  ===========================================  ========  ==========================================  ===================================
id     case                                         severity  outcome                                     covered by
=====  ===========================================  ========  ==========================================  ===================================
DR-20  The packet-stream and AXI4-Lite budgets      serious   fixed: the grade's constraints and limits   sign-off port budgets and slack of
       were scaled with the period, though they               keep 5.4 ns and 12 ns, so the block keeps   the grade's configuration in run r19
       are the neighbours' own delays, so sign-off            5.27 ns and 9.34 ns. In run r17             (packet out setup 1.591 ns at ss);
       would have left 0.45 ns (packets) and 1.0              m_axis_tready to outstanding_q missed by    run r17 (``make retime-2.0``)
       ns (AXI4-Lite) unchecked.                              0.296 ns with these budgets, and the RTL
                                                              change precomputes both counts.
DR-21  The interface gave the monitor bound and     medium    fixed: the counts stay in the RTL, and the  bench ``resets``, ``reset_sweep``,
       the shortest reset at 12 ns (192 ns and 384            interface and the integration notes give    ``stop_restart`` and ``tx_loss`` at
       ns), which last 176 ns and 352 ns at 11 ns.            both times. RC-35 checks the reset chain    11 ns
                                                              at 352 ns, and RC-34 finds the interface's
                                                              sentence on gaps of 176 to 192 ns too
                                                              broad.
DR-22  The power goal of 68.0 mW did not follow     medium    fixed: the grade's configuration sets       sign-off power goal on the workload
       its own derivation, 25.10 x 12/11 x 1.05 +             power_mw to at most 66.8 mW, and the plan   at 11 ns, run r19 (66.01 mW)
       38.05 = 66.8 mW.                                       gives the sum, which we recomputed.
DR-23  The set_max_delay of the reset,              low       fixed in the constraints: every             sign-off sdc and slack checks of
       stop-request and scan ports stayed at 12.0             set_max_delay takes one period variable of  the grade's configuration in run
       ns while max_delay_ns fell to 11.0 ns.                 11.0 ns, and the integration notes now      r19
                                                              give it (RC-43).
DR-24  The screen took one loss of 0.94 ns for      low       fixed: run r17 screened each group against  run r17 (``make retime-2.0``)
       every path, while each path group loses its            its own loss (clk_sys 0.97 ns, SRAM reads
       own share.                                             0.47 ns, AXI4-Lite 1.94 ns).
RC-34  A clk_rx gap between 176 and 192 ns at 11    low       the monitor counts whole clk_sys cycles     not covered by a committed check;
       ns, and whether a locked bench run makes               behind its synchronizer, so at 11 ns a gap  the interface and the plan now give
       one.                                                   between rising edges of up to 176 ns is     176 ns and 187 ns (17 cycles) as
                                                              never a loss, one of 187 ns or more always  the limits
                                                              is, and one in between depends on the
                                                              phase (177 ns in 3 of 48 phases, 181 ns in
                                                              25, 186 ns in 42, scratch bench of the
                                                              monitor). At 12 ns the limits are 192 and
                                                              204 ns. The interface (Clock stop and
                                                              loss) and the plan call every gap of 176
                                                              to 192 ns a loss in the grade, which fails
                                                              up to 186 ns. A declared loss runs as any
                                                              other, and a scratch ``stop_restart`` with
                                                              all 25 clk_rx stops at 169 ns (gaps of 189
                                                              ns) passes at 11 ns and fails at every
                                                              stop at 12 ns. No locked run makes such a
                                                              gap. Its losses stop clk_rx for 215 ns or
                                                              more, and its short stops last 120 ns
                                                              (``rx_overflow_loss``) or end in rst_sys_n
                                                              100 to 150 ns later (R7), well before a
                                                              declaration (198 ns).
RC-35  Each reset input and soft reset held         none      agrees: 352 ns is above the plan's chain    bench ``resets`` (each alone, the
       exactly 32 clk_sys cycles (352 ns), alone              of 233 ns, and the RTL does not rest on     soft resets, all together),
       and together, with the modem clocks at 50              it, because each dual-clock buffer's        ``reset_sweep``, ``tx_loss``,
       and at 20 MHz.                                         clk_sys side stays in its hold state until  ``rx_ready_mid_codeword`` at 11 ns;
                                                              the far side reports itself cleared. A      the 20 MHz case is not covered by a
                                                              rst_tx_n or rst_rx_n of 32 cycles always    committed check
                                                              has its clock declared stopped, within
                                                              about 19 cycles. The locked reset cases
                                                              run both modem clocks at 50 MHz (chain
                                                              about 113 ns). With both at 20 MHz a
                                                              scratch copy of the bench passed
                                                              ``reset_sweep``, and ``resets`` failed
                                                              only a wait for profile 0 sized for clk_tx
                                                              at 50 MHz, as it does at 12 ns.
RC-36  An access in the first cycle after each      none      agrees: no register moved, so every port    bench ``resets``, ``reset_sweep``,
       reset ends.                                            opens in the same cycle as in release 2.0.  ``rx_ready_mid_codeword`` at 11 ns;
                                                              The bench offers s_axis, m_axis and mtx at  the first cycle after a soft reset
                                                              once, a probe on mrx at the first clk_rx    is not covered by a committed check
                                                              edge and an AXI4-Lite write and read held
                                                              across rst_cfg_n, and reads the control
                                                              port through rst_sys_n. After a soft reset
                                                              it goes on only once CTRL reads 0. ``make
                                                              reset-x`` passes on the grade's RTL with
                                                              its own clk_sys of 12 ns.
RC-37  A clk_tx stop or clk_rx loss at a new        none      agrees: the proof of the three units        ``make speed-equiv-releases``;
       register stage. The change adds none, so               against release 2.0 passes again with the   bench ``stalls``, ``stop_restart``,
       the restructured cones were worked where               registers matched. A probe over the twelve  ``loopback_stop``, ``tx_loss`` at
       the counts wrap or saturate.                           runs at 11 ns saw the egress credit at its  11 ns; the proof at 64 entries is
                                                              limit of 5 with a read started and a beat   not covered by a committed check
                                                              taken in one cycle in eleven runs, the
                                                              queue full at 64 entries in ``stalls``
                                                              (3,748 cycles) and 45 carries into count
                                                              bit 7, four of them with TX_DROP_FLUSH
                                                              adding more than one. The FCS step is
                                                              linear, so its matrix is exact. The 32-bit
                                                              wrap is reached only in the proof. The
                                                              committed proof builds the reassembly with
                                                              its default of 32 entries, while the block
                                                              has 64, and a scratch proof at 64 entries
                                                              also passed.
RC-38  Scan shift and capture through the           none      agrees: no register was added, and          ``make scan-shift`` on the grade's
       restructured cones.                                    synthesis uses no enable flops, so the new  final netlist; capture is timed by
                                                              enables are muxes ahead of plain flops.     sign-off in mode shift, run r19
                                                              The grade's first routed netlist (no run
                                                              record yet) has the same eight chains of
                                                              5,623 flops as release 2.0's, and ``make
                                                              scan-shift`` passes on it. Mode shift
                                                              stays at 40 ns.
RC-39  ``make speed-rx-overflow-loss`` at 11 ns,    medium    a fault of the run at this period, not of   not covered by a committed check;
       its cases with a full receive buffer.                  the RTL. The run places the cut codeword's  the grade's run passes on its seed
                                                              first lost word at word 378 at the latest,  alone, and the locked bench cannot
                                                              from delineation reading one word per 12    change
                                                              ns cycle. At 11 ns delineation reads more,
                                                              and a probe found the first lost word
                                                              between words 406 and 411. The snapshot,
                                                              taken 9 to 12 cycles after word 378, then
                                                              loads 4 to 6 cycles after the real one,
                                                              and the count arrives 3 to 4 cycles after
                                                              it (within the interface's 8), so the two
                                                              can meet at one edge. Seed 13 passes, and
                                                              9 of 15 other seeds fail, for example
                                                              ``RX_OVERFLOW grew by 0 in a snapshot 101
                                                              ns after the last first lost word,
                                                              expected 1``. At 12 ns seeds 2, 4, 5 and 8
                                                              pass, and release 2.0's RTL fails the same
                                                              way at 11 ns.
RC-40  The second rst_tx_n of ``tx_loss``, swept    none      agrees: at 11 ns the clk_sys side left its  bench ``tx_loss`` at 11 ns
       in ns across the release that follows the              hold 390 to 412 ns after rst_tx_n rose and
       first.                                                 clk_tx read again 440 to 460 ns after it
                                                              (414 to 439 and 461 to 480 ns at 12 ns).
                                                              The 18 steps still land before, between
                                                              and after both.
RC-41  Counts in clk_sys cycles against the modem   none      agrees: a clock counts as running again     ``make speed-margins``, ``make
       clocks: the monitor's running rule, the                with a toggle change in every 8 cycles (88  stop-restart`` at 11 ns
       overflow count's sampling, the transmit                ns), and 20 MHz gives one every 50 ns.
       flush's two settle cycles and the bench's              clk_sys still samples the overflow count
       cycle bounds.                                          faster than clk_rx steps it, and a
                                                              crossing bound of one 11 ns cycle keeps
                                                              the settle within two cycles. The
                                                              stop-restart run takes up to 47,782 of
                                                              50,000 cycles (seed 9) and the slowest
                                                              restart 2,982 of 4,000, as in run r17. The
                                                              bench's watchdogs are in ns and gain
                                                              margin.
RC-42  cfg_phase, the clk_cfg divider and the       none      agrees: all three count clk_sys edges, so   bench ``registers``, ``resets``,
       soft-reset pulse of 16 clk_cfg cycles at 11            cfg_phase still marks each cycle that ends  ``rx_ready_mid_codeword`` (R7) at
       ns.                                                    on a clk_cfg edge, and the pulse lasts 352  11 ns; run r17
                                                              ns, exactly the minimum length. A clk_rx
                                                              stop across SOFT_RESET_SYS is still a
                                                              loss. Run r17 gives cfg_phase +1.316 ns
                                                              against its 5.4 ns budget on release 2.0's
                                                              layout.
RC-43  The wire bound of the reset inputs and       low       fixed after the review: the notes (Port     not covered by a committed check;
       mtx_stop_req in the integration notes.                 budgets) gave 12 ns and nothing for the     sign-off's sdc check covers the
                                                              grade, and now give one clk_sys period,     constraints
                                                              11.0 ns in the grade.
=====  ===========================================  ========  ==========================================  ===================================

Release 2.1 plan review
-----------------------

One reviewer read the plan for release 2.1 (load enables on the datapath)
with the requirements and the project as it stood, and hunted faults in
ordinary operation, at limits and mode changes, and against the budgets.

=====  ===========================================  ========  ==========================================  ===================================
id     failing case                                 severity  fix                                         covered by
=====  ===========================================  ========  ==========================================  ===================================
DR-25  The plan's own figures give about 54.8 mW,   serious   fixed in the plan: the sum is given, the    sign-off goals on the workload and
       and 43.1 mW lies outside the change, so                50.0 mW goal stays listed with it as what   make power-breakdown (registers
       release 2.0's 50.0 mW cannot be met by it.             limits it, and release 2.1 is held to       gated and free, clock trees by
                                                              55.0 mW                                     part); run r22
DR-26  An enable of "advance" alone loses the       serious   fixed: each enable is the OR of every term  bench ``stop_restart``,
       scrambler's clear while the buffer is not              of the bank's if-chain, the clears too      ``loopback_stop``, ``tx_loss``;
       running, and the mapper's word count.                                                              review cases RC-44 and RC-45
DR-27  A gate on the trunk sees the edge 0.8 to     serious   fixed: release 2.0's layout re-timed bank   run r21 (``make retime-banks``);
       1.0 ns early; delineation's check-stage                by bank with the loss of each tree before   sign-off slack at ss, gating
       cone missed at 11 ns.                                  the banks were chosen; the check stage      checks included
                                                              takes a register-derived superset
DR-28  The estimate took release 2.0's builder      serious   fixed: the tree is chosen by its power      runs r16 and r18 (7.47 against
       tree's power and release 3.0's trunk                   within the limits; the trunk and the        8.62 mW); run r22's layouts at
       together.                                              builder's own gated trees missed            the tree step; make
                                                              insertion, and the builder's tree with      power-breakdown by part
                                                              gate copies at the leaves is kept
DR-29  A new gate without the reset term leaves     low       fixed: every enable on a bank with a        ``make reset-x``; two-state runs
       counters at their random start value in a              reset carries the reset term                from a random start (see RC-52)
       two-state simulation.
=====  ===========================================  ========  ==========================================  ===================================

Release 2.1 enables review
--------------------------

A second reviewer took the RTL patch of release 2.1 and its bank table, and
ran release 2.0's RTL beside release 2.1's under the locked bench: the 13
runs of the design description and rx_overflow_loss, each on its own seed and
seeds 101 to 105 (78 runs), with every port compared every 0.5 ns, data
fields included while their valid was low. No port differed in any run.

=====  ===========================================  ========  ==========================================  ===================================
id     case                                         severity  finding                                     covered by
=====  ===========================================  ========  ==========================================  ===================================
RC-44  The scrambler's history over a stop, a       none      agrees: the gate opens while the buffer is  bench ``stop_restart``, ``tx_loss``,
       clk_tx loss or a transmit soft reset, then             not running, so the first payload starts    ``loopback_stop``; planted fault
       the idles and the first payload.                       from zero; without the term 6 of 13 runs    ``scrambler_clear``
                                                              fail
RC-45  The mapper's word count after a stop in      low       agrees; without the clear term only the     bench ``stop_restart``,
       mid-codeword.                                          transmit drop count of two runs fails       ``tx_loss``; not otherwise covered
RC-46  Delineation's check stage loaded in HUNT     none      agrees: a true superset; b_valid_q stays    bench ``reset_sweep`` (one run)
       with no header found.                                  0 after each extra load
RC-47  A flush of the last held word at the end     none      agrees: the check stage's enable carries    bench ``loopback_stop`` (one run)
       of a clk_rx loss drain, and the recheck.               flush and the recheck term
RC-48  Delineation and descrambler outputs while    low       they differ from release 2.0 only while     not covered by a proof; a unit
       their valid is low; reassembly reads                   their valid is low; the reassembly's two    ``make lp2-pair-checks`` (the frame
       pay_data outside pay_valid twice.                      reads land on zeroed lanes or are           chain beside release 2.0's, outputs
                                                                                                          masked by their valid); proofs
                                                                                                          undecided
                                                              overwritten
RC-49  The egress gates without the credit term:    low       agrees by the inner holds; the locked       not covered by the locked bench;
       tready low on a last beat with the next                bench never reaches it, a unit run with     ``make lp2-pair-checks`` (egress and
       frame ready, and quiesce with a descriptor             random tready did                           packet buffer, 40 quiesce requests)
       waiting.
RC-50  The packet buffer's output stage on          none      agrees                                      bench
       data_load.
RC-51  Counters clocked only on their event, a      none      agrees, as release 2.0 in ``registers``     bench ``registers``, ``resets``,
       drop count of more than one, a snapshot in                                                         ``stop_restart``, ``tx_loss``
       the cycle of a count, a soft reset.
RC-52  Every reset low from time zero in a          low       agrees; a missing reset term shows in only  ``make lp2-reset-start`` (start
       two-state start.                                       one of six starts, and ``make reset-x``     random:4 catches it)
                                                              and the bench always drive a falling edge
RC-53  A four-state start and scan shift through    none      agrees: all 147 gates had known enables     ``make reset-x``, ``make
       every gate.                                            after reset and passed scan_clk in shift    scan-shift``
RC-54  Gates shared by banks that hold on           none      agrees: each bank keeps its own hold        bench
       different conditions.
RC-55  Data ports while their valid is low.         none      unchanged; the interface needs no new       bench
                                                              statement
RC-56  The receive buffer's count over a clear      none      agrees; the clear term guards a value that  bench ``stop_restart``,
       and a partial restart.                                 is never read                               ``loopback_stop``
RC-57  Coverage and mutants of the gated units.     low       branches 95.8%, 21 of 24 misses are arms    sign-off coverage and mutants
                                                              the gates made unreachable
RC-58  Gate-level runs: registers behind a gate     open      in a three-cell test one simulator takes    sign-off gatesim on release 2.1's
       sampling ungated ones at the same edge.                the old value and another the new one       netlists
=====  ===========================================  ========  ==========================================  ===================================

Reset paths
-----------

Faults of the reset paths were shown in releases 2.0, 2.1 and 3.0, each
with its failing case, and mended in all three (resets/rtl.patch). Each own
bench below fails on the sources without the mend and passes with it
(``make resets-checks``). ``cfg_reset_tb`` passes without the whole mend and
fails on the port reset that RP-6 alone gave, which its damage script puts
back. ``loss_gap_tb`` fails on the sources with the mend of RP-1 to RP-8
alone and on its damage script, which takes the RP-9 flop out again.

=====  ===========================================  ========  ==========================================  ===================================
id     failing case                                 severity  fix                                         covered by
=====  ===========================================  ========  ==========================================  ===================================
RP-1   rst_sys_n or SOFT_RESET_SYS while clk_tx is  high      fixed: the discard flag is also set while   ``hold_reset_tb``: a stop, a
       stopped by a stop or a loss: s_axis stalls             the stop acknowledge is seen in clk_sys or  declared loss and a stop in a
       for 2,997 of 3,000 cycles, for good after a            clk_tx is declared stopped                  power-up reset (6 of 7 cases fail
       lasting loss.                                                                                      without the fix)
RP-2   A receive reset that reaches clk_sys in the  high      fixed: a start held in delineation's        ``rx_reset_loss_tb``: rst_rx_n and
       two cycles after a header check: the frame             output or the descrambler's first stage     SOFT_RESET_RX at 30 phases on four
       is neither delivered nor counted.                      counts as a pending start                   streams (9, 9 and 5 of 240 cases
                                                                                                          fail without the fix)
RP-3   One clear cuts a closed frame whose          medium    fixed: each frame that a clear cuts counts  no failing case: the ports do not
       confirming header is in flight and the                 once, one a cycle                           show whether that header was
       frame that header starts: two frames count                                                         checked, so ``rx_reset_loss_tb``
       once.                                                                                              accepts 1 or 2 (21 of its cases
                                                                                                          count 2 with the fix, none
                                                                                                          without)
RP-4   SOFT_RESET_TX, or the reset of a stop        high      fixed: SOFT_RESET_TX passes a two-flop      ``reset_phase_tb``: 11 transmit
       acknowledge while clk_tx runs, clears the              synchronizer on clk_tx and the stop         cases; sign-off crossings
       transmit port between clk_tx edges: the                acknowledge, a clk_tx flop, requests the
       encoder takes 2L + 1 halves.                           reset itself
RP-5   SOFT_RESET_RX, or the loss reset after       medium    fixed: both pass two-flop synchronizers on  ``reset_phase_tb``: 5 receive
       clk_rx returns, clears clk_rx logic between            clk_rx; the loss reset clears at once only  cases; sign-off crossings
       its edges.                                             while clk_rx is still stopped (RP-9)
RP-6   rst_cfg_n falls in the setup window of the   high      fixed: rst_cfg_n is sampled on clk_sys      ``reset_phase_tb``: rst_cfg_n at
       clk_sys edge at which the mapper loads a               before it clears the clk_cfg registers;     seven phases, with a soft reset
       profile: the length and the index resolve              its release sets the sampler at once        pending or active in three
       bit by bit (180 and 30 words).
RP-7   rst_cfg_n with a write response and read     high      fixed: the control port's outputs and       ``cfg_reset_tb``: eight phases on
       data waiting, after the RP-6 fix:                      handshakes follow rst_cfg_n through         each release, outputs sampled
       cfg_bvalid and cfg_rvalid stay high until              logic; its flops and the registers still    100 ps after the fall and every
       the second clk_sys edge after the fall,                clear from the sampled copy                 cycle (8 of 8 fail with the port
       where the reset must assert at once.                                                               on the sampled reset,
                                                                                                          resets_cfg_port_damage.sed)
RP-8   The receive drain's wait for delineation     low       removed: the wait, delineation's busy       ``rx_loss_hold_tb``: six stops
       (delin_busy) changes nothing at a port.                output and the planted fault                after a codeword whose last word
       Delineation holds a word at the drain's end            drain_ignores_delineation in releases       delineation holds (run r24 saw
       only while the next core header runs past              2.0, 2.1 and 3.0                            the word reach reassembly at the
       it, and once clk_rx is lost that header                                                            clear's edge, and the same counts
       never completes, so the frame ending in the                                                        with the clear one or two cycles
       word counts in RX_DROP_LOSS whether or not                                                         early)
       the word reaches reassembly.
RP-9   A clk_tx gap of 17 to 20 clk_sys cycles      high      fixed: a flop on each modem clock, cleared  ``loss_gap_tb``: gaps of 17.0 to
       ends before the monitor declares the loss,             by the monitor's quiet pulse eight quiet    20.9 cycles in steps of 0.1 on
       which then clears the transmit port between            cycles into a gap and set by the next       both modem clocks, clk_rx gaps of
       clk_tx edges (``mtx_valid`` fell 13.0 ns               edge, turns the loss's direct clear off     22 to 40 cycles, 205 cases on each
       after the first edge after a 213.4 ns gap              once the clock has returned. The loss then  release (66, 66 and 68 fail with
       on release 2.1). The clk_rx loss term did              clears through a two-flop synchronizer on   RP-1 to RP-8 alone, 67, 67 and 69
       the same when the drain ended after clk_rx             that clock (u_tx_active_sync, or            on resets_loss_gap_damage.sed);
       returned and before it was declared                    u_rx_loss_sync), just after the second      sign-off crossings, which lists
       running.                                               edge after the declaration                  the quiet pulses as scheme other
=====  ===========================================  ========  ==========================================  ===================================

Two effects of the RP-9 flop are known and left as they are. When a loss
cleared a modem domain while its clock was stopped, the first edge after the
return sets the flop one edge before the synchronizer holds the loss, so the
clear of that domain's reset synchronizer is released for one clock cycle.
Its first stage is set at the second edge and cleared again at once, and its
output, the domain reset, stays low (``loss_gap_tb`` sees no change of
tx_rst_n or rx_rst_n there). A modem clock edge that comes within a flop's
setup window of the clk_sys edge that declares the loss can leave a runt on
the direct clear. The synchronizer then clears the domain fully from the
second edge, and ``mtx`` may carry a corrupt word until then. The
quiet pulse clears a single flop, which sign-off's reset scheme does not
take (it needs two stages), so the crossing is listed as scheme other with
its reason and is not verified by sign-off.
