r08: clock checks of release 1.0 on the sign-off extraction
===========================================================

The clock checks of the routed layout (clock skew and insertion, clock slew
and the clock stages report) used to time it on parasitics estimated from the
global route. From commit 0c4a703 on, each session of a routed layout reads
the sign-off SPEF of its own corner instead, ss_100C_1v60 at slow and
ff_n40C_1v95 at fast. It stops when that SPEF is missing or cannot be read,
when the sign-off run did not extract the DEF beside the layout, or when a
routed net is left without parasitics. Placed and globally routed stages keep
the estimate.

What was run
------------

Both runs read release 1.0's routed layout of run r07 (commit 4aa2fa5) and
the sign-off extraction that came with it, without writing to either. The DEF
beside the layout has the hash that the extraction run lists. The estimate
figures come from commit 8fbffa3 and match the release's own logs line for
line. The extraction figures come from commit 9050767. With ``<release>``
for the release's build folder, the two runs were::

   make -k check-clocks check-clock-slew clock-stages \
     CHECK_LAYOUT=<release>/flow/final/eyrie_frm.odb CHECK_LOG_DIR=build/r08/estimate
   make -k layout-checks test-layout-checks clock-stages test-clock-stages \
     CHECK_LAYOUT=<release>/flow/final/eyrie_frm.odb \
     SIGNOFF_RUN=<release>/signoff/parasitics CHECK_LOG_DIR=build/r08/final

Every check and failure test passed in the second run. Each session's log
now names the SPEF that it read::

   parasitics: sign-off extraction .../parasitics/ss_100C_1v60.spef
   clock clk_sys at slow: 4986 sinks (12 SRAM), latency 3.105 to 3.432 ns, skew 0.327 ns, insertion 3.432 ns

Figures
-------

Insertion is the latest sink's latency, skew the spread of sink latencies
and slew the worst slew on any pin of the tree, all in ns. For scan_clk the
skew column holds the spread of the four root mux trees' mean latencies,
which has no limit, and insertion is the latest sink of any tree. clk_cfg
counts from the clk_sys pin.

========  ======  ===============  ===============  ===============  ==========
clock     corner  insertion        skew             slew             limits
                  est. / extr.     est. / extr.     est. / extr.     ins / skew
========  ======  ===============  ===============  ===============  ==========
clk_sys   ss      3.420 / 3.432    0.292 / 0.327    0.381 / 0.371    3.5 / 0.6
clk_cfg   ss      3.590 / 3.497    0.246 / 0.219    0.396 / 0.378    4.0 / 0.6
clk_tx    ss      1.794 / 1.714    0.132 / 0.112    0.275 / 0.230    3.5 / 0.6
clk_rx    ss      2.081 / 2.010    0.086 / 0.086    0.269 / 0.252    3.5 / 0.6
scan_clk  ss      4.545 / 4.307    0.356 / 0.223    0.381 / 0.371    none
clk_sys   ff      1.347 / 1.294    0.140 / 0.138    0.204 / 0.175    3.5 / 0.6
clk_cfg   ff      1.279 / 1.188    0.082 / 0.055    0.188 / 0.159    4.0 / 0.6
clk_tx    ff      0.710 / 0.652    0.052 / 0.045    0.138 / 0.111    3.5 / 0.6
clk_rx    ff      0.862 / 0.783    0.049 / 0.041    0.127 / 0.110    3.5 / 0.6
scan_clk  ff      1.813 / 1.636    0.113 / 0.051    0.204 / 0.175    none
========  ======  ===============  ===============  ===============  ==========

The slew limit is 0.75 ns on every pin. On the extraction clk_sys insertion
at ss is 3.432 ns, which is under the 3.5 ns limit by 68 ps, against 80 ps
on the estimate. Only clk_sys at ss got worse, in insertion and in skew
(0.292 to 0.327 ns).

Where the difference comes from
-------------------------------

The estimate prices every wire with the kit's fixed capacitance per micron of
each layer, and it uses the same values at both corners. The extraction uses
the kit's maximum rules at ss and its minimum rules at ff, and it sees the
wires' neighbours. Over the 549 clock nets (the trees and the clock ports'
nets) it finds 20.4 pF of wire at ss and 17.1 pF at ff, where the estimate
has 23.0 pF. Fitted by layer over the same nets, the capacitance per micron
comes out as follows (fF/um):

=====  ========  ================  ================
layer  estimate  extraction at ss  extraction at ff
=====  ========  ================  ================
met1   0.200     0.154             0.130
met2   0.169     0.154             0.120
met3   0.193     0.158             0.140
met4   0.131     0.170             0.145
=====  ========  ================  ================

So every clock but clk_sys at ss arrives earlier on the extraction, by 2 to
5% at ss and 4 to 10% at ff. Only met4 carries more capacitance than the
estimate gives it. We take the power grid's straps on met4 and met5 to be the
reason, since the estimate knows of neither, but we did not check it.

The latest clk_sys sink is the same SRAM clock pin on both
(``u_tx/u_tx_buffer/u_ram_hi/u_macro/clk0``), nine stages from the pin. The
two trunk nets nearest its leaf (838 and 529 um, mostly on met4) rise from
0.119 and 0.084 pF of wire to 0.141 and 0.093 pF, and the buffers that drive
them slow down by 15 and 18 ps. The first three trunk buffers speed up by 18,
10 and 15 ps, because their nets lose capacitance, but the wire delay of the
first trunk net (1,247 um) rises from 32 to 47 ps. In sum the sink ends 12 ps
later. Among the twenty latest sinks, the extraction now has the clock-gated
entries of the receive reassembly (``g_entry[61]``) at 3.395 ns, where the
estimate had ungated counter registers.

Left unchecked
--------------

The typical corner is not read, since the clock checks run at slow and fast
alone. The SRAM has a typical timing view only, at both corners. The cause
of the higher met4 capacitance is our reading of the figures.
A SPEF is matched to the layout by the DEF that lies beside it, so a layout
whose DEF was written apart from it would not be caught.
