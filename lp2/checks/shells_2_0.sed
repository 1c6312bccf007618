# The shells as release 2.0 builds them: its delineation, descrambler and
# egress have no scan_en, and its packet buffer loads the output stage in
# every cycle.
/frm_rx_delin u_/,/);/{/\.scan_en/d}
/frm_rx_descramble u_/,/);/{/\.scan_en/d}
/frm_rx_egress u_/,/);/{/\.scan_en/d}
/data_load/d
