r17: release 2.0 at 11 ns, the screen for release 3.0
=====================================================

r17 is the first step of the 91 MHz grade, run before any design work on
commit bce3eb3's scripts (make retime-2.0). It has two parts: the locked bench at
``+period_ns=11`` on release 2.0's RTL, and release 2.0's routed layout from
run r16 re-timed with the grade's constraints on r16's sign-off extraction.

Bench at 11 ns
--------------

``signoff run signoff/eyrie_frm_91.toml --only lock,design,bench`` on
release 2.0's RTL with the grade's design description passed 18 of 18 items
(bench_carrier_mbps 1,200, stop-restart 44,946 cycles on seed 2). The
locked bench prints its clk_sys-cycle figures only in part, so ``make
speed-margins`` runs each bench run again with a monitor beside the bench
(speed/checks/grade_monitor.sv) and sums up each bound. On release 2.0's
RTL:

=====================================  =========  ========  ==============
bound (clk_sys cycles)                 limit      worst     share
=====================================  =========  ========  ==============
stop-restart total, ten seeds          50,000     47,782    95.6% (seed 9)
slowest restart in wait_tx_flowing     4,000      2,982     74.5%
longest s_axis stall in stop_restart   1,500      270       18.0%
s_axis stall while clk_tx is lost      16         0         0%
=====================================  =========  ========  ==============

The stop-restart total is the one bound within 5%. Its ten seeds took
44,866 to 47,782 cycles, against 41,395 to 43,686 at 12 ns in run r16, which
is the 12/11 that the plan scaled by. The slowest restart is 2,982 cycles,
under the plan's estimate of about 3,700. No locked check failed at 11 ns,
so nothing went to the pending list. Note that the bench's first line still
reads "clk_sys period 12.000 ns": it is printed before the clock process has
read the plusarg. Sign-off's own count of the run (49,505 clk_sys cycles in
544,561 ns) confirms 11 ns. The simulator under sign-off and the one in
make give different cycle counts for the same seed (44,946 and 46,561 on
seed 2), so the margins above come from make's runs alone.

Re-timing at 11 ns
------------------

speed/retime.tcl read r16's final database with its ss and ff extraction,
once with release 2.0's constraints and once with the grade's, and screened
every endpoint's worst path by path group. Each group lost what the plan
expects of it (the clk_sys period less its uncertainty, or the half period
for the SRAM reads). Hold at ff did not move (+0.067 ns).

=====================================  =========  =========  ========  ========
path group (ss, setup)                 12 ns      11 ns      loss      failing
=====================================  =========  =========  ========  ========
clk_sys register to register           +0.528     -0.442     0.970     43
packet-stream port (inputs)            +0.674     -0.296     0.970     4
packet-stream port (outputs)           +2.286     +1.316     0.970     0
SRAM read to clk_sys                   +2.953     +2.483     0.470     0
crossing clk_cfg to clk_sys            +3.546     +2.576     0.970     0
crossing clk_sys to clk_cfg            +3.423     +2.983     0.440     0
AXI4-Lite port (outputs)               +6.222     +4.282     1.940     0
SRAM input from clk_sys                +5.359     +4.389     0.970     0
AXI4-Lite port (inputs)                +7.001     +5.061     1.940     0
=====================================  =========  =========  ========  ========

The 47 failing endpoints, by unit and cause:

=======================  ==============================  =========
unit                     cause                           endpoints
=======================  ==============================  =========
u_rx/u_rx_reasm          logic depth (align_shift_q to   30
                         crc_q, 38 to 45 levels)
u_regs                   logic depth (counter event to   10
                         count_q bits 28 to 31)
u_rx/u_rx_egress,        port budget (m_axis_tready to   4
u_rx/u_rx_reasm          outstanding_q and count_q)
u_rx/u_rx_egress         logic depth (read_index_q to    2
                         remaining_q, 20 and 21 levels)
u_rx/u_rx_delin          logic depth (cur_data_q to      1
                         recheck_q, 19 levels)
=======================  ==============================  =========

The script tagged two of the counter paths as wire across the floorplan,
because they start in the transmit buffer over 1,000 um away. Their wire
delay is 0.06 ns and their cell delay 8.8 ns, so they are counted here as
logic depth. No endpoint failed on SRAM read capture.

The worst path of each of the ten worst groups:

=================================  ======  ================================  ========  =====  =====
group                              slack   start, end                        levels    cell   wire
=================================  ======  ================================  ========  =====  =====
clk_sys register to register       -0.442  align_shift_q[2], crc_q[22]       43        9.79   0.03
packet-stream port (inputs)        -0.296  m_axis_tready, outstanding_q[1]   10        4.51   0.04
packet-stream port (outputs)       +1.316  cfg_phase_q, cfg_phase            10        2.72   0.10
SRAM read to clk_sys               +2.483  u_ram_b1_lo dout1[12],            6         1.67   0.04
                                           read_data_q[12]
crossing clk_cfg to clk_sys        +2.576  tx_profile_q[2],                  19        6.33   0.02
                                           remaining_q[7]
crossing clk_sys to clk_cfg        +2.983  scan_lockup_1, ar_address_q[3]    2         0.23   0.01
scan_en (test input)               +3.787  scan_en, g_entry[35] SCE          20        6.40   0.25
AXI4-Lite port (outputs)           +4.282  r_data_q[27], cfg_rdata[27]       11        4.10   0.24
SRAM input from clk_sys            +4.389  write_q[4], u_ram_hi csb0         11        4.89   0.06
AXI4-Lite port (inputs)            +5.061  cfg_arvalid, ar_address_q[4]      7         3.24   0.19
=================================  ======  ================================  ========  =====  =====

Levels count from the launching register's output and include the repair
buffers. The FCS path has about 20 XOR gates in a chain, where a balanced
tree over its 96 inputs needs seven. The counter path is a carry chain of 16
and3 cells from the event through 32 bits. These two set the RTL changes of
release 3.0. The port path and the egress and delineation paths have no
logic that a register stage could take without moving a port's timing in
cycles, so they were left to synthesis, placement and sizing at 11 ns.

Not run in r17: the shift mode at 11 ns (scan_clk does not change) and the
re-timing at the typical corner.
