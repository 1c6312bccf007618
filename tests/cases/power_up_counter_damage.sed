# The statistics counters' gates open outside the reset instead of inside it,
# so a counter reset from power-up without a falling edge keeps its start value.
# expect: ERROR counters: [A-Z_]+ reads [0-9]+ after the power-up, not 0
s/\.enable    (counter_event\[k\] | ~counter_rst_n)/.enable    (counter_event[k] | counter_rst_n)/
