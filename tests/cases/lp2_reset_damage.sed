# The statistics counters' gates opened by their events alone, without the
# reset term, so a reset held from power-up never clocks them.
# expect: counter [0-9]+ reads [0-9]+ after reset
s/\.enable    (counter_event\[k\] | ~counter_rst_n)/.enable    (counter_event[k])/
