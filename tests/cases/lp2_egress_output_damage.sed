# The egress output stage clocked only for a word from the FIFO, not for one
# that arrives with the FIFO empty.
# expect: m_axis_tdata: release 2.0
/u_output_gate (/,/);/s/\.enable    (load_possible | ~rst_n)/.enable    (!fifo_empty | ~rst_n)/
