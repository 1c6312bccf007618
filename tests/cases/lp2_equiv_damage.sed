# The encapsulator's scrambler history clocked without its clear, which the
# proof of release 2.1 against release 2.0 must reject.
# expect: equiv: frm_tx_encap not proved (exit 1)
s/assign history_load = ~rst_n | ~buffer_run | /assign history_load = ~rst_n | /
